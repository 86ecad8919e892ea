# kedge_part scan chains, stitched by location
source [file dirname [info script]]/../common/session.tcl
source $flow_dir/common/scan_stitch.tcl
source $flow_dir/common/report.tcl
set part_dir $env(PART_DIR)
open_stage $part_dir/detail_place.odb $project_dir/constraints/kedge_part.func.sdc
set_dont_use $flow_dont_use

# Four chains to the port edge. The partition has no synchronizer, so no flop is kept off a
# chain end.
stitch_scan_chains scan_in scan_out scan_en BUFx2_ASAP7_75t_R $part_dir/scan_chains.txt

# Scan enable
# The functional mode holds scan_en at 0, and the repair skips a constant net, so the case is
# lifted here. The enable then gets its port buffer and a buffer tree to every SE pin.
scan_port_buffer [[ord::get_db_block] findBTerm scan_en] [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_en
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_timing_summary $part_dir/reports/stitch.timing
report_area_summary $part_dir/reports/stitch.area
save_stage $part_dir/stitch.odb
