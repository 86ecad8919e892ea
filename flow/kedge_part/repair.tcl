# kedge_part electrical and setup repair on the global placement
source [file dirname [info script]]/../common/session.tcl
source $flow_dir/common/report.tcl
set part_dir $env(PART_DIR)
open_stage $part_dir/global_place.odb $project_dir/constraints/kedge_part.func.sdc

set_dont_use $flow_dont_use
estimate_parasitics -placement

# The functional constraints hold scan_en at 0, and the resizer leaves a constant net alone. The
# enable switches in the scan mode, so it is set free while its loads on every flop are buffered.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

repair_timing -setup -repair_tns 100

report_timing_summary $part_dir/reports/repair.timing
report_area_summary $part_dir/reports/repair.area
save_stage $part_dir/repair.odb
