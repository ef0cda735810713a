# routed parasitics as sign-off reads them
# the platform's wire values set every via to a tenth of the resistance that the technology LEF gives, and
# the kit's rules hold one nominal model. extraction here takes the LEF's via resistance, and each corner
# reads its own copy with wire capacitance 12% up at the slow corner and 12% down at the fast corner, the
# spread of the kit's other rule sets. on the first routed layout this read a reset recovery path 0.06 ns
# worse than sign-off, where the stock reading was 0.2 ns better.
proc lef_cut_resistance {lef} {
    set file [open $lef]
    regsub -all {#[^\n]*} [read $file] {} text
    close $file
    set found {}
    foreach {match layer body} [regexp -all -inline {LAYER\s+(\S+)\s+((?:(?!\nEND).)*)} $text] {
        if {[regexp {TYPE\s+CUT} $body] && [regexp {RESISTANCE\s+([0-9.eE+-]+)\s*;} $body -> ohms]} {
            lappend found $layer $ohms
        }
    }
    if {[llength $found] == 0} {
        error "no cut resistance in $lef"
    }
    return $found
}

proc read_routed_parasitics {name} {
    set tech [ord::get_db_tech]
    foreach {layer ohms} [lef_cut_resistance $::tech_lef] {
        [$tech findLayer $layer] setResistance $ohms
    }
    set nominal $::build_dir/$name.spef
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef $nominal
    set corners [expr {[info exists ::both_corners] ? {slow fast} : {slow}}]
    foreach corner $corners {
        set scale [dict get {slow 1.12 fast 0.88} $corner]
        set spef $::build_dir/${name}_$corner.spef
        exec sed "1,/^\\*D_NET/ s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $nominal > $spef
        if {[exec grep -m 1 {^\*C_UNIT} $spef] ne "*C_UNIT $scale PF"} {
            error "$spef did not take the capacitance scale $scale"
        }
        if {[llength $corners] > 1} {
            read_spef -corner $corner $spef
        } else {
            read_spef $spef
        }
    }
}
