source flow/settings.tcl
set views $::env(READ_BACK_VIEWS)

# netlist with supplies, linked against the kit's cell and SRAM LEF alone
# the kit's Liberty has no supply pins, and with it loaded the link drops every VDD and VSS connection.
# the netlist is read as a physical flow reads it, so the warning for each master without Liberty is off.
suppress_message ORD 2011
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_verilog $views/dseq_physical.v
link_design dseq
set block [ord::get_db_block]
set instances [llength [$block getInsts]]
puts "read back: dseq_physical.v has $instances instances"

set expected $::env(READ_BACK_INSTANCES)
if {$instances != $expected} {
    error "dseq_physical.v has $instances instances and the layout $expected"
}
foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    if {$net eq "NULL"} {
        error "dseq_physical.v has no net $supply"
    }
    set pins [llength [$net getITerms]]
    puts "read back: $supply reaches $pins cell pins"
    if {$pins < $instances} {
        error "$supply reaches $pins cell pins, fewer than the $instances instances"
    }
}
puts "read back: physical netlist PASS"
