source flow/settings.tcl
set views $::env(READ_BACK_VIEWS)
set def $::env(READ_BACK_DEF)

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $views/dseq.lef

set failures 0
proc fail {message} {
    puts "read back: $message"
    incr ::failures
}

set db [ord::get_db]
set master [$db findMaster dseq]
if {$master eq "NULL"} {
    error "no macro dseq in $views/dseq.lef"
}
set dbu [[$db getTech] getDbUnitsPerMicron]
if {[$master getType] ne "BLOCK"} {
    fail "dseq is of class [$master getType], not BLOCK"
}

# pins and outline against the layout's DEF
read_def $def
set block [ord::get_db_block]
set die [$block getDieArea]
if {[$die xMin] != 0 || [$die yMin] != 0 || [$die xMax] != [$master getWidth] || [$die yMax] != [$master getHeight]} {
    fail "LEF size [expr {[$master getWidth] / double($dbu)}] x [expr {[$master getHeight] / double($dbu)}] um is\
        not the die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
}
puts "read back: dseq size [expr {[$master getWidth] / double($dbu)}] x [expr {[$master getHeight] / double($dbu)}] um"

set pins 0
set with_model 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        fail "port $name has no LEF pin"
        continue
    }
    incr pins
    if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
        fail "pin $name is [$mterm getIoType] [$mterm getSigType] in the LEF and\
            [$bterm getIoType] [$bterm getSigType] in the DEF"
    }
    if {[$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set layout {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend layout [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set abstract {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend abstract [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[lsort $layout] ne [lsort $abstract]} {
        fail "pin $name has [lsort $abstract] in the LEF and [lsort $layout] in the DEF"
    }
    if {[$mterm hasDefaultAntennaModel]} {
        incr with_model
    }
}
if {$pins != [llength [$master getMTerms]]} {
    fail "the LEF has [llength [$master getMTerms]] pins and the DEF $pins ports"
}
puts "read back: $pins pins, $with_model with an antenna model"

if {$failures > 0} {
    error "$failures differences between $views/dseq.lef and $def"
}
puts "read back: LEF PASS"
