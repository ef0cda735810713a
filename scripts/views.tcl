source flow/settings.tcl
set views $::env(VIEWS_DIR)
file mkdir $views/work

# both corners, for the parasitics of each
set both_corners 1
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_db $::env(VIEWS_DATABASE)
set_thread_count $::env(THREADS)

set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {!$routed} {
    error "$::env(VIEWS_DATABASE) is not routed"
}
set ::clock_tree_built 1

# abstract with the antenna data of every signal pin
write_abstract_lef -bloat_occupied_layers $views/work/abstract.lef
source scripts/pin_antenna.tcl
write_pin_antenna $views/work/abstract.lef $views/dseq.lef

# netlists
# the antenna diodes stay in the netlist, since the parasitics reach their pins and timing counts their load
write_verilog -remove_cells [lsearch -all -inline -not -exact $physical_cells $antenna_cell] $views/dseq.v
write_verilog -include_pwr_gnd $views/dseq_physical.v

# routed parasitics of each corner, as sign-off reads them
# the nominal extraction is only the source of the two corner copies
source flow/parasitics.tcl
set build_dir $views
read_routed_parasitics dseq
file delete $views/dseq.spef

# constraints by mode
# written back from the session, so that the port budgets arrive as plain commands with their
# reference pins and the files need no helper script
read_sdc -mode func constraints/func.sdc
read_sdc -mode shift constraints/shift.sdc
# write_sdc names the slow library in set_driving_cell, which the fast corner does not load, so the
# driving cells are left to be found in whichever library is read
foreach mode {func shift} {
    write_sdc -mode $mode $views/work/dseq_$mode.sdc
    set source [open $views/work/dseq_$mode.sdc]
    set text [read $source]
    close $source
    regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
    set copy [open $views/dseq_$mode.sdc w]
    puts -nonewline $copy $text
    close $copy
}
