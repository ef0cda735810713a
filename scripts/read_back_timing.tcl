set views $::env(READ_BACK_VIEWS)
set corner $::env(READ_BACK_CORNER)
set mode $::env(READ_BACK_MODE)

# netlist, parasitics and constraints of one corner and mode
foreach lib [split $::env(READ_BACK_LIBS)] {
    read_liberty $lib
}
read_verilog $views/dseq.v
link_design dseq
read_spef $views/dseq_$corner.spef
read_sdc $views/dseq_$mode.sdc

report_parasitic_annotation -report_unannotated
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
puts "read back: dseq_$corner.spef with dseq_$mode.sdc done"
