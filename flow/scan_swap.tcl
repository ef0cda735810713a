set previous 1_floorplan
source flow/open.tcl

# scan flop swap
# scan_replace crashes on this kit once the power grid exists, and swapMaster refuses twins with more
# pins, so each flop is rebuilt as its scan twin under the same name and nets. SCE joins scan_en, and SCD
# stays open until the chains are stitched after global placement.
set scan_enable [$block findNet scan_en]
set flops {}
foreach inst [$block getInsts] {
    if {[dict exists $scan_twins [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

foreach inst $flops {
    set name [$inst getName]
    set twin [$db findMaster [dict get $scan_twins [[$inst getMaster] getName]]]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
}
puts "scan swap: [llength $flops] flops"

write_db $build_dir/2_scan_swap.odb
