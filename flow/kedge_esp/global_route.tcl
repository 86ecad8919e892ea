# kedge_esp global route, with repair on its parasitics
source [file dirname [info script]]/session.tcl
source $flow_dir/common/report.tcl
source $flow_dir/common/route.tcl
set ::clock_tree_built 1
open_top_stage $top_dir/cts.odb {SS FF}
set_dont_use $flow_dont_use

# Layers
# Signals run on M2 to M7 and clocks on M4 to M7, as open_top_stage sets them. The partitions
# block M1 to M6 under them, so only M7 crosses them.
set_global_routing_layer_adjustment M2-M7 0.25

# Global route
route_global $top_dir
estimate_parasitics -global_routing
report_timing_summary $top_dir/reports/global_route_before_repair.timing

# Repair on the routed estimate
# As at the tree, only the hold repair leaves scan_en free.
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement -max_displacement {1000 160}
global_route -end_incremental -congestion_report_file $top_dir/reports/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10 -max_buffer_percent 50
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement -max_displacement {1000 160}
global_route -end_incremental -congestion_report_file $top_dir/reports/congestion_repair_timing.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_timing_summary $top_dir/reports/global_route.timing
foreach corner {SS FF} {
    report_checks -path_delay max -corner $corner -group_path_count 5 -format end >> $top_dir/reports/global_route.timing
    report_checks -path_delay min -corner $corner -group_path_count 5 -format end >> $top_dir/reports/global_route.timing
}
report_area_summary $top_dir/reports/global_route.area
write_guides $top_dir/route.guide
save_stage $top_dir/global_route.odb

save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {{Heat Maps/Routing Congestion} true} \
    $top_dir/congestion.png
