# kedge_esp electrical and setup repair on the global placement
source [file dirname [info script]]/session.tcl
source $flow_dir/common/scan_stitch.tcl
source $flow_dir/common/report.tcl
open_top_stage $top_dir/global_place.odb

set_dont_use $flow_dont_use
estimate_parasitics -placement

# Scan enable
# The functional mode holds scan_en at 0, and repair skips a constant net, so buffer_ports left
# it bare on 12,000 SE and gate pins. The case is lifted for the electrical repair, which then
# gives the port buffer a tree to every pin.
scan_port_buffer [[ord::get_db_block] findBTerm scan_en] [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_en
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]

repair_timing -setup -repair_tns 100

report_timing_summary $top_dir/reports/repair.timing
report_area_summary $top_dir/reports/repair.area
save_stage $top_dir/repair.odb
