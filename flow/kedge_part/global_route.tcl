# kedge_part global route, with repair on its parasitics
source [file dirname [info script]]/../common/session.tcl
source $flow_dir/common/report.tcl
source $flow_dir/common/route.tcl
set part_dir $env(PART_DIR)
set func_sdc $project_dir/constraints/kedge_part.func.sdc
set ::clock_tree_built 1
open_stage $part_dir/cts.odb $func_sdc {SS FF}
set_dont_use $flow_dont_use

# Layers
# Signals stay on M2 to M6, clocks on M4 to M6, as open_stage sets them. Nothing is routed
# above M6, where the top's own wiring and straps run.
set_global_routing_layer_adjustment M2-M6 0.25

# Global route
route_global $part_dir
estimate_parasitics -global_routing
report_timing_summary $part_dir/reports/global_route_before_repair.timing

# Repair on the routed estimate
# The hold margin is 20 ps: the first sign-off run read 0.2 ps of hold slack at FF in scan mode
# after a 10 ps margin here, and timing of the whole hierarchy reads hold inside a partition a few
# picoseconds worse than the partition alone.
repair_on_global_route $part_dir 20

estimate_parasitics -global_routing
report_timing_summary $part_dir/reports/global_route.timing
report_area_summary $part_dir/reports/global_route.area
write_guides $part_dir/route.guide
save_stage $part_dir/global_route.odb
