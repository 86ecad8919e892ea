# kedge_esp flow check: constraints, partitions and supplies of a placed database
source [file dirname [info script]]/session.tcl
source $flow_dir/common/checks.tcl

# A constraint that matches nothing already stops open_top_stage.
open_top_stage $env(CHECK_DB)
estimate_parasitics -placement

set failures {}
lappend failures {*}[check_constrained]
lappend failures {*}[check_macros]
lappend failures {*}[check_supplies {VDD VSS}]

if {[llength $failures]} {
    foreach failure $failures { puts "FAIL $failure" }
    error "flow check: [llength $failures] failures in $env(CHECK_DB)"
}
puts "flow check: constraints, partitions and supplies of $env(CHECK_DB) pass"
