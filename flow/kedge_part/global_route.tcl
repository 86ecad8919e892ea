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

# Scan-input hold
# The functional SDC holds the paths from the scan inputs false, so the repair above gives them
# no hold buffer, and the partition's sign-off read -4.3 ps of hold at FF in scan mode from
# scan_in[3] to the first flop of its chain (runs/part_second_signoff.rst). Their hold check is
# opened here, with scan_en free and setup still false, for one more hold repair at the same
# margin. The scan SDC gives these ports the same minimum input delay as the functional one.
unset_case_analysis [get_ports scan_en]
unset_path_exceptions -from [get_ports scan_in*]
set_false_path -setup -from [get_ports scan_in*]
estimate_parasitics -global_routing
report_checks -path_delay min -from [get_ports scan_in*] -format end -group_path_count 8 -endpoint_path_count 1
repair_timing -hold -hold_margin 20 -max_buffer_percent 50
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $part_dir/reports/congestion_scan_hold.rpt
estimate_parasitics -global_routing
report_checks -path_delay min -from [get_ports scan_in*] -format end -group_path_count 8 -endpoint_path_count 1
set_case_analysis 0 [get_ports scan_en]
set_false_path -from [get_ports scan_in*]
check_placement -verbose

estimate_parasitics -global_routing
report_timing_summary $part_dir/reports/global_route.timing
report_area_summary $part_dir/reports/global_route.area
write_guides $part_dir/route.guide
save_stage $part_dir/global_route.odb
