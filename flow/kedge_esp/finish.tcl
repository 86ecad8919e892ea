# kedge_esp antennas, fill, final checks and the final views
source [file dirname [info script]]/session.tcl
# This stage runs on 8 threads, pinned so that its result repeats; the shared session sets 4.
set_thread_count 8
source $flow_dir/common/report.tcl
source $flow_dir/common/finish.tcl
source $flow_dir/kedge_esp/names.tcl
set ::clock_tree_built 1
# The finish reads the clock gate ECO's database, whose wires are the drive ECO's route. That
# route may carry the router's faults (reports/eco_drive.faults); they are named here again, and
# sign-off judges them.
set channel [open $top_dir/reports/eco_drive.faults]
set route_faults [string trim [read $channel]]
close $channel
if {$route_faults > 0} { puts "WARNING: the route carries $route_faults faults of the detailed router" }
set route_db $top_dir/eco_skew.odb
open_top_stage $route_db {SS FF}

check_antenna_rules $top_dir/reports/antenna.rpt
fill_rows
check_rows_filled

# Instances named like a net: the route stage renames them (flow/kedge_esp/names.tcl); this is
# a guard, and finds none after it.
rename_net_named_instances

# Final views and timing on extracted parasitics
write_final_views $top_dir
report_timing_summary $top_dir/reports/final.timing
foreach corner {SS FF} {
    report_checks -path_delay max -corner $corner -group_path_count 5 -format end >> $top_dir/reports/final.timing
    report_checks -path_delay min -corner $corner -group_path_count 5 -format end >> $top_dir/reports/final.timing
}
report_area_summary $top_dir/reports/final.area
file delete -force $top_dir/finish.odb
file link -hard $top_dir/finish.odb $top_dir/final.odb

# Picture of the routed top, without the power grid that would cover it
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $top_dir/routed.png
