set previous 5_power_grid
source flow/open.tcl

# SRAM read flops
# read data arrive 5.5 ns after the clock, so every flop that an SRAM output feeds alone is set in the two
# rows just past the pin keep-out, under its pin, and held there. neighbouring bits take the two rows by
# turns, since the output pins stand closer than a flop is wide.
set scan_masters [dict values $scan_twins]
set keepout [expr {round($sram_pin_keepout * $dbu)}]
set site [expr {round($site_width * $dbu)}]
set held 0
foreach sram [$block getInsts] {
    if {![$sram isBlock]} {
        continue
    }
    set box [$sram getBBox]
    set pins_south [expr {[$sram getOrient] eq "R0"}]
    set facing {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
            continue
        }
        if {$pins_south && [$row_box yMax] <= [$box yMin] - $keepout} {
            lappend facing [list [expr {-[$row_box yMax]}] $row]
        } elseif {!$pins_south && [$row_box yMin] >= [$box yMax] + $keepout} {
            lappend facing [list [$row_box yMin] $row]
        }
    }
    set facing [lmap entry [lrange [lsort -integer -index 0 $facing] 0 1] {lindex $entry 1}]

    set reads {}
    foreach iterm [$sram getITerms] {
        set net [$iterm getNet]
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || $net eq "NULL" || [$net getITermCount] != 2} {
            continue
        }
        foreach load [$net getITerms] {
            if {$load ne $iterm && [[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] getName] in $scan_masters} {
                lappend reads [list [[$iterm getBBox] xCenter] [$load getInst]]
            }
        }
    }

    set next_free [dict create]
    set turn 0
    foreach read [lsort -integer -index 0 $reads] {
        lassign $read pin_x flop
        set row [lindex $facing [expr {$turn % 2}]]
        set row_box [$row getBBox]
        set width [[$flop getMaster] getWidth]
        set x [expr {[$row_box xMin] + $site * round(double($pin_x - $width / 2 - [$row_box xMin]) / $site)}]
        if {[dict exists $next_free $row] && $x < [dict get $next_free $row]} {
            set x [dict get $next_free $row]
        }
        $flop setOrient [$row getOrient]
        $flop setLocation $x [$row_box yMin]
        $flop setPlacementStatus FIRM
        dict set next_free $row [expr {$x + $width}]
        incr turn
        incr held
    }
}
puts "global placement: $held SRAM read flops held at their pins"

set_routing_layers -signal $signal_layers -clock $signal_layers
global_placement -timing_driven -density $place_density

write_db $build_dir/6_global_place.odb
