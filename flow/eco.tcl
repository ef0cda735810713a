set previous 12_fill
set ::clock_tree_built 1
set both_corners 1
source flow/open.tcl
source flow/parasitics.tcl

set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}

# last misses on the routed design
# the repair works on routed parasitics read as sign-off reads them, with eco_margin of setup slack and
# eco_cap_margin percent of capacitance in hand
remove_fillers
read_routed_parasitics eco

# port budgets count from the mean clock arrival, so the constraints are read again on the routed
# parasitics. read on the estimates of the layout's first session, the reference register stood 0.117 ns
# early, and a fec_ready path that the flow read at +0.12 ns met sign-off by 0.025 ns.
read_sdc constraints/func.sdc
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# slack before the repair
set reports $build_dir/reports
report_worst_slack -max -digits 3 > $reports/eco_before_summary.txt
report_worst_slack -min -digits 3 >> $reports/eco_before_summary.txt
foreach corner {slow fast} {
    report_checks -path_delay min_max -corner $corner -format slack_only -digits 3 >> $reports/eco_before_summary.txt
}
report_checks -path_group asynchronous -path_delay max -corner slow -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $reports/eco_before_recovery_slow.txt

# setup repair mends hold again after it, with the hold margin that the design was last given, which is
# the global route stage's route_hold_margin. a hold repair with eco_hold_margin first sets the margin
# that the routed reading needs, so that ends which meet it are not padded again.
global_route -start_incremental
repair_design -cap_margin $eco_cap_margin -slew_margin $design_margin
repair_timing -hold -hold_margin $eco_hold_margin
repair_timing -setup -setup_margin $eco_margin
detailed_placement

# nets of every cell that was added, resized or moved lose their wires and are routed again
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -or_seed $route_seed -verbose 0

filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $build_dir/13_eco.odb
