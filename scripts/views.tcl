source flow/settings.tcl
set views $::env(VIEWS_DIR)
file mkdir $views

foreach lib $slow_libs {
    read_liberty $lib
}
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

# a routed database has its clock tree, and the port budgets then count from the mean clock arrival
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set ::clock_tree_built $routed

# abstract
write_abstract_lef -bloat_occupied_layers $views/dseq.lef

# netlists
write_verilog -remove_cells $physical_cells $views/dseq.v
write_verilog -include_pwr_gnd $views/dseq_physical.v

# constraints by mode
# written back from the session, so that the port budgets arrive as plain commands with their
# reference pins and the files need no helper script
read_sdc -mode func constraints/func.sdc
read_sdc -mode shift constraints/shift.sdc
write_sdc -mode func $views/dseq_func.sdc
write_sdc -mode shift $views/dseq_shift.sdc
