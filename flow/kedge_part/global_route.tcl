# kedge_part global route, with repair on its parasitics
source [file dirname [info script]]/../common/session.tcl
source $flow_dir/common/report.tcl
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
# Any overflow stops the stage here, with the congestion report and the failed database.
pin_access
if {[catch {global_route -congestion_report_file $part_dir/reports/congestion.rpt -congestion_iterations 100 -verbose} message]} {
    write_db $part_dir/global_route_failed.odb
    error "global route: $message"
}
estimate_parasitics -global_routing
report_timing_summary $part_dir/reports/global_route_before_repair.timing

# Repair on the routed estimate
# scan_en is left free, as at the tree, so the shift paths keep their hold.
unset_case_analysis [get_ports scan_en]
set_max_fanout 32 [current_design]
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $part_dir/reports/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 50
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $part_dir/reports/congestion_repair_timing.rpt
set_case_analysis 0 [get_ports scan_en]

check_placement -verbose
estimate_parasitics -global_routing
report_timing_summary $part_dir/reports/global_route.timing
report_area_summary $part_dir/reports/global_route.area
write_guides $part_dir/route.guide
save_stage $part_dir/global_route.odb
