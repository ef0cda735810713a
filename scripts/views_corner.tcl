source flow/settings.tcl
set views $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
file mkdir $views/work

# one corner a session
# with two corners loaded, write_timing_model gives the fast view the slow clock-to-output
set libs [set ${corner}_libs]
foreach lib $libs {
    read_liberty $lib
}
regexp {sg13g2_stdcell_(.*)\.lib} [file tail [lindex $libs 0]] -> corner_name
set database $::env(VIEWS_DATABASE)
if {[file extension $database] eq ".def"} {
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_def $database
} else {
    read_db $database
}
set_thread_count $::env(THREADS)

# a routed database has its clock tree
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set ::clock_tree_built $routed

# parasitics
# the kit's extraction rules hold one nominal model. the slow corner takes 12% more wire capacitance and
# the fast corner 12% less, the spread of the kit's other rule sets.
set spef $views/dseq_$corner.spef
if {$routed} {
    extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
    write_spef $spef
} else {
    source $wire_rc
    estimate_parasitics -placement -spef_file $spef
}
set capacitance_scale [dict get {slow 1.12 fast 0.88} $corner]
exec sed -i "1,/^\\*D_NET/ s/^\\*C_UNIT 1 PF\$/*C_UNIT $capacitance_scale PF/" $spef
set unit [exec grep -m 1 {^\*C_UNIT} $spef]
if {$unit ne "*C_UNIT $capacitance_scale PF"} {
    error "$spef has '$unit' where '*C_UNIT $capacitance_scale PF' was written"
}
read_spef $spef

# constraints without drivers
# write_timing_model counts the driving cell of the clock port into every arc, so the model is timed from
# a copy of the functional constraints without set_driving_cell
set model_sdc $views/work/model_$corner.sdc
set source [open constraints/func.sdc]
set copy [open $model_sdc w]
while {[gets $source line] >= 0} {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
        puts $copy $line
    }
}
close $source
close $copy
read_sdc $model_sdc
if {$routed} {
    set_propagated_clock [all_clocks]
}

# loads set by the constraints are timed right only once the parasitics are read again
read_spef $spef

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_timing_model -library_name dseq_$corner_name -cell_name dseq $views/dseq_$corner.lib
