source flow/settings.tcl
# a later release's layout reads its own overrides after the shared settings
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    source $::env(FLOW_SETTINGS)
}
set build_dir $::env(BUILD_DIR)

# stages that repair hold load the fast corner beside the slow one
if {[info exists both_corners]} {
    define_corners slow fast
    foreach lib $slow_libs {
        read_liberty -corner slow $lib
    }
    foreach lib $fast_libs {
        read_liberty -corner fast $lib
    }
} else {
    foreach lib $slow_libs {
        read_liberty $lib
    }
}
read_db $build_dir/$previous.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[$db getTech] getDbUnitsPerMicron]

set scan_en_free 1
read_sdc constraints/func.sdc
source $wire_rc
set_dont_use $layout_dont_use
set_thread_count $::env(THREADS)

proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

proc find_sram {wrapper} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isBlock] && [string first $wrapper. [plain_name $inst]] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one SRAM in $wrapper, found [llength $found]"
    }
    return [lindex $found 0]
}

proc area_under {prefixes} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isBlock]} {
            continue
        }
        set name [plain_name $inst]
        foreach prefix $prefixes {
            if {[string first $prefix. $name] == 0} {
                set master [$inst getMaster]
                set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
                break
            }
        }
    }
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    return [expr {$area / $dbu / $dbu}]
}

proc free_density {} {
    set block [ord::get_db_block]
    set cells 0.0
    set srams 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        if {[$inst isBlock]} {
            set srams [expr {$srams + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    set core [$block getCoreArea]
    return [expr {$cells / (double([$core dx]) * [$core dy] - $srams)}]
}
