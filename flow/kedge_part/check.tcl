# kedge_part flow check: constraints, macros and supplies of a placed database
source [file dirname [info script]]/../common/session.tcl
source $flow_dir/common/checks.tcl
set part_dir $env(PART_DIR)

# A constraint that matches nothing already stops open_stage.
open_stage $env(CHECK_DB) $project_dir/constraints/kedge_part.func.sdc
estimate_parasitics -placement

set failures {}
lappend failures {*}[check_constrained]
lappend failures {*}[check_macros]
lappend failures {*}[check_supplies {VDD VSS}]

if {[llength $failures]} {
    foreach failure $failures { puts "FAIL $failure" }
    error "flow check: [llength $failures] failures in $env(CHECK_DB)"
}
puts "flow check: constraints, macros and supplies of $env(CHECK_DB) pass"
