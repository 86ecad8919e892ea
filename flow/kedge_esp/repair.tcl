# kedge_esp electrical and setup repair on the global placement
source [file dirname [info script]]/session.tcl
source $flow_dir/common/report.tcl
open_top_stage $top_dir/global_place.odb

set_dont_use $flow_dont_use
estimate_parasitics -placement

repair_design
repair_timing -setup -repair_tns 100

report_timing_summary $top_dir/reports/repair.timing
report_area_summary $top_dir/reports/repair.area
save_stage $top_dir/repair.odb
