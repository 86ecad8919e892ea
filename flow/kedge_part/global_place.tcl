# kedge_part timing-driven global placement
source [file dirname [info script]]/../common/session.tcl
source $flow_dir/common/report.tcl
set part_dir $env(PART_DIR)
open_stage $part_dir/scan.odb $project_dir/constraints/kedge_part.func.sdc

set_dont_use $flow_dont_use

# Synthesis buffers go, and every port gets a buffer of its own at the edge.
remove_buffers
buffer_ports

global_placement -timing_driven -density 0.60

estimate_parasitics -placement
report_timing_summary $part_dir/reports/global_place.timing
report_area_summary $part_dir/reports/global_place.area
save_stage $part_dir/global_place.odb
