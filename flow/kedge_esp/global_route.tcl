# kedge_esp first global route: overflow, congestion map and timing on routed wire estimates
source [file dirname [info script]]/session.tcl
source $flow_dir/common/report.tcl
open_top_stage $top_dir/detail_place.odb

# The route may finish with overflow, so that its congestion map shows where. The figure stands
# in the final congestion report of the log.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -verbose \
    -congestion_report_file $top_dir/reports/global_route.congestion.rpt

estimate_parasitics -global_routing
report_timing_summary $top_dir/reports/global_route.timing
save_stage $top_dir/global_route.odb

save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {{Heat Maps/Routing Congestion} true} \
    $top_dir/congestion.png
