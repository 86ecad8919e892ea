# kedge_esp global route, with repair on its parasitics
source [file dirname [info script]]/session.tcl
# This stage runs on 8 threads, pinned so that its result repeats; the shared session sets 4.
set_thread_count 8
source $flow_dir/common/report.tcl
source $flow_dir/common/route.tcl
source $flow_dir/kedge_esp/clock_groups.tcl
set ::clock_tree_built 1
open_top_stage $top_dir/cts.odb {SS FF}
set_dont_use $flow_dont_use

# Layers
# Signals run on M2 to M7 and the clock nets above the leaves on M5 to M7, as open_top_stage sets
# them. The partitions block M1 to M6 under them, so only M7 crosses them.
# The spine's centre, where the buses from every slot meet the arbiter, carries the most
# west-to-east wires: 1,708 nets cross x = 300 um inside the spine after the tree, against the
# plan's estimate of about 720. With 0.25 of every layer kept in reserve the route after the tree
# ended with 255 gcells of overflow on M2, M4 and M6, all between x = 250 and 350 um, where the
# tracks were 95% used (runs/top_second_route.rst). The reserve is 0.15 here. A reserve for the
# spine's centre alone (set_global_routing_region_adjustment) made the router warn of capacity
# underflow in over 1,000 gcells, so it is not used.
set_global_routing_layer_adjustment M2-M7 0.15

# The tree's root nets come with a double-spacing rule. The router could not remove the
# overflow of the one that runs through the spine's centre (clknet_0_core_clk_gates2) and
# dropped its rule itself after 14 extra iterations (GRT-0273). The rule is taken off all of
# them, so that the centre's tracks are shared evenly; the slew of these nets is checked at
# sign-off and by make flat-clock.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ndr_nets
    }
}
puts "double-spacing rule taken off $ndr_nets clock nets"

# Global route
route_global $top_dir
estimate_parasitics -global_routing
report_timing_summary $top_dir/reports/global_route_before_repair.timing

# Clock balance on the routed estimate
# The router takes the trunk's nets through M2 to M4 on one side of the centre and M6 on the
# other, though the clock layers are M5 to M7 (a root on the spine's middle line turned the
# asymmetry round): at the fifth pass's global route the east taps came 49 ps after the west
# ones at SS, and hold repair then spent 9,559 buffers (runs/top_fifth_route.rst). The trunk is
# repeated since. The balance is only reported here: delay buffers added or taken out on this
# estimate made the incremental route take the trunk's nets again on other layers (the east
# half 28 ps later after one round), and a removal left the parasitics inconsistent for
# repair_design (EST-0104) (runs/top_sixth_pass.rst).
set channel [open $top_dir/reports/global_route_balance.txt w]
report_trunk $channel
set arrivals [group_arrivals [tree_groups] [view_tree_delay $part_views/kedge_part_SS.lib]]
report_groups $channel "groups" $arrivals
close $channel
puts [format "clock balance at global route: group means within %.1f ps" [group_spread $arrivals]]

# Repair on the routed estimate
# As at the tree, repair_design and the hold repair leave scan_en free; repair_design skips a net
# under case analysis, and the scan_en net to the cloned clock gates' SE pins carried 100 of the
# first routed top's 185 slew misses (runs/top_fourth_route.rst).
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement -max_displacement {1000 160}
global_route -end_incremental -congestion_report_file $top_dir/reports/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -repair_tns 100
# The hold margin is 10 ps. The fourth routed top lost 17.2 ps of hold at FF between this stage
# (+9.3 ps) and its extracted route (-7.9 ps), all on scan shift paths between the trees of two
# taps, which the chains no longer cross. Before the tree stage's repair 5,243 SI pins had less
# than 10 ps of hold, 4,392 of them inside the margin rather than failing. At 20 ps the fifth
# pass's repair here inserted 9,559 buffers, each routed again, and the stage took 11,122 s
# (runs/top_sixth_pass.rst).
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10 -max_buffer_percent 50

# Scan port hold
# The functional SDC holds the paths from the scan inputs and to the scan outputs false, so the
# repair above gives them no hold buffer. The partition's first sign-off read -4.3 ps of hold at
# FF in scan mode on such a path inside the partition (runs/part_second_signoff.rst); at the top
# the chain ends run from the ports straight to the partitions' scan pins. Their hold check is
# opened here, with scan_en free and setup still false, for one more hold repair at the same
# margin. The scan SDC gives these ports the same minimum delays as the functional one.
set scan_from [get_ports {scan_in* scan_ref_in}]
set scan_to [get_ports {scan_out* scan_ref_out}]
unset_path_exceptions -from $scan_from
unset_path_exceptions -to $scan_to
set_false_path -setup -from $scan_from
set_false_path -setup -to $scan_to
report_checks -path_delay min -from $scan_from -format end -group_path_count 12 -endpoint_path_count 1
report_checks -path_delay min -to $scan_to -format end -group_path_count 12 -endpoint_path_count 1
repair_timing -hold -hold_margin 10 -max_buffer_percent 50
set_case_analysis 0 [get_ports scan_en]
set_false_path -from $scan_from
set_false_path -to $scan_to
global_route -start_incremental
detailed_placement -max_displacement {1000 160}
global_route -end_incremental -congestion_report_file $top_dir/reports/congestion_repair_timing.rpt

# Second setup pass
# Setup was met by the first pass's own figure and lost again after the hold buffers and the
# incremental route (-31.2 ps). A trial of one more pass here, run outside the flow from the
# same tree database, ended the stage at -17.3 ps (runs/top_second_route.rst).
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -repair_tns 100
global_route -start_incremental
detailed_placement -max_displacement {1000 160}
global_route -end_incremental -congestion_report_file $top_dir/reports/congestion_repair_setup.rpt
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

# Congestion map of the global route, drawn by the GUI from the router's grid in this session.
# It is a picture for the run records, not a check, so a failure is reported and the stage goes
# on with its database saved.
set ::congestion_png $top_dir/congestion.png
file delete -force $::congestion_png
if {[catch {gui::show "source $flow_dir/kedge_esp/congestion_image.tcl" false} message] ||
    ![file exists $::congestion_png]} {
    puts "WARNING: congestion map not written: $message"
}
