# kedge_part legal placement
source [file dirname [info script]]/../common/session.tcl
source $flow_dir/common/report.tcl
set part_dir $env(PART_DIR)
open_stage $part_dir/repair.odb $project_dir/constraints/kedge_part.func.sdc

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_timing_summary $part_dir/reports/detail_place.timing
report_area_summary $part_dir/reports/detail_place.area
save_stage $part_dir/detail_place.odb
