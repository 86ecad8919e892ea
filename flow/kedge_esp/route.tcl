# kedge_esp detailed route
source [file dirname [info script]]/session.tcl
# This stage runs on 14 threads, pinned so that its result repeats; the shared session sets 4.
# It runs alone on the machine's 15 cores. Its first iterations used 7.4 cores of 8 on average
# (cpu time against elapsed time in the router's log, runs/top_second_route.rst).
set_thread_count 14
source $flow_dir/common/route.tcl
set ::clock_tree_built 1
open_top_stage $top_dir/global_route.odb {SS FF}

# Detailed routing starts within 40 ps of closure at global route. The first whole pass of the
# top reached the route at -31.2 ps on five arbiter and transport endpoints, after the hold
# repair's 821 buffers and the incremental route that followed it (runs/top_second_route.rst);
# the miss is carried to sign-off and listed, rather than holding the pass back.
check_route_start 40

# Detailed route, with a limit on its iterations
# The two earlier routes of the top on eight threads took five hours to reach one fault and did
# not end: 35,169 violations after the first iteration, 80 after the eleventh (at 3 h), 39 after
# the nineteenth and 1 from the forty-third on, in the spine's crowded centre
# (runs/top_second_route.rst). This first whole pass stops the router after 12 iterations, so
# that the top reaches its GDS and a sign-off run; what it leaves is written with its places
# (reports/route_drc.rpt, and reports/route_drc.rpt-N every four iterations), the stage stops
# with the failed database, and make top-finish-failed-route takes that on to the GDS.
set route_iterations 12
detailed_route -output_drc $top_dir/reports/route_drc.rpt -output_maze $top_dir/logs/route_maze.log \
    -save_guide_updates -verbose 1 -droute_end_iter $route_iterations -drc_report_iter_step 4
set channel [open $top_dir/reports/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "detailed route: $violations violations after at most $route_iterations iterations"
if {$violations > 0} {
    write_db $top_dir/route_failed.odb
    error "detailed route left $violations violations"
}
save_stage $top_dir/route.odb
