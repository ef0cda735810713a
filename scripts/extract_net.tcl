# OpenROAD's extraction of a small DEF, as the layout's sign-off extraction runs it, to a SPEF
#   openroad -exit scripts/extract_net.tcl   with DEF, SPEF and FLOW_HOME in the environment
# reads the platform's technology and cell LEFs and the kit's extraction rules
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_def $::env(DEF)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
