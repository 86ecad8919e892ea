# kedge_esp detailed route
source [file dirname [info script]]/session.tcl
# This stage runs on 14 threads, pinned so that its result repeats; the shared session sets 4.
# It runs alone on the machine's 15 cores. Its first iterations used 7.4 cores of 8 on average
# (cpu time against elapsed time in the router's log, runs/top_second_route.rst).
set_thread_count 14
source $flow_dir/common/route.tcl
source $flow_dir/kedge_esp/names.tcl
set ::clock_tree_built 1
open_top_stage $top_dir/global_route.odb {SS FF}

# Detailed routing starts within 20 ps of closure at global route. It takes about three hours
# here, and the extracted route has lost setup against the global route's estimate in every
# pass (-17.9 ps at global route and -81.2 ps extracted in the fourth, runs/top_fourth_route.rst),
# so a pass that reaches it further off is mended at global route first.
check_route_start 20

# Detailed route, with a limit on its iterations
# The two earlier routes of the top on eight threads took five hours to reach one fault and did
# not end: 35,169 violations after the first iteration, 80 after the eleventh (at 3 h), 39 after
# the nineteenth and 1 from the forty-third on, in the spine's crowded centre
# (runs/top_second_route.rst). The third stopped after 12 iterations with 61 faults, 59 of them
# in the arbiter at the spine's centre (runs/top_third_route.rst). The router stops after 12
# iterations here too, writing its faults every four iterations (reports/route_drc.rpt-N).
# A route from a new session does not take up where this one stopped (flow/kedge_esp/eco.tcl),
# so the faults that it leaves stay in the layout: the stage saves its database with them,
# names their count in reports/route.faults, and sign-off's routing, drc and lvs checks judge
# them. The flow goes on to the GDS, so that a sign-off run shows them.
set route_iterations 12
detailed_route -output_drc $top_dir/reports/route_drc.rpt -output_maze $top_dir/logs/route_maze.log \
    -save_guide_updates -verbose 1 -droute_end_iter $route_iterations -drc_report_iter_step 4
set channel [open $top_dir/reports/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "detailed route: $violations violations after at most $route_iterations iterations"
set channel [open $top_dir/reports/route.faults w]
puts $channel $violations
close $channel
if {$violations > 0} {
    puts "WARNING: the detailed route left $violations violations (reports/route_drc.rpt)"
}

# Database and its extracted parasitics for the ECO stage, with the clock tree's instances
# renamed first (flow/kedge_esp/names.tcl)
rename_net_named_instances
save_stage $top_dir/route.odb
write_extracted_spef $top_dir/route.spef
