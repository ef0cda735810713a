source flow/settings.tcl
set database $::env(EQUIV_DATABASE)
set netlist $::env(EQUIV_NETLIST)
file mkdir [file dirname $netlist]

if {[file extension $database] eq ".def"} {
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_def $database
} else {
    read_db $database
}

# fill, decap and antenna cells carry no logic
write_verilog -remove_cells $physical_cells $netlist
