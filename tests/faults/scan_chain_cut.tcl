# deliberate test bug: chain 3 is cut halfway, because the scan input of its middle flop is left open.
# The scan shift simulation must fail on the netlist written after this edit.
set report [open $::env(SCAN_CHAINS_REPORT)]
set members {}
foreach line [split [read $report] \n] {
    if {[regexp {^3 \S+ (\S+) (\S+)$} $line -> name clock] && $clock ne "lockup"} {
        lappend members $name
    }
}
close $report

set name [lindex $members [expr {[llength $members] / 2}]]
set flop [[ord::get_db_block] findInst $name]
if {$flop eq "NULL"} {
    error "no instance $name"
}
[$flop findITerm SCD] disconnect
puts "chain 3 cut at $name"
