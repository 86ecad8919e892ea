# kedge_part detailed route
source [file dirname [info script]]/../common/session.tcl
set part_dir $env(PART_DIR)
set ::clock_tree_built 1
open_stage $part_dir/global_route.odb $project_dir/constraints/kedge_part.func.sdc {SS FF}

# Detailed routing starts only when timing at global route is within 20 ps of closure at both
# corners.
estimate_parasitics -global_routing
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "global route: setup WNS %.1f ps, hold WNS %.1f ps" $setup_wns $hold_wns]
if {$setup_wns < -20 || $hold_wns < -20} { error "timing too far from closure; detailed routing not started" }

# Detailed route
# open_stage has set the layers to M2 to M6.
detailed_route -output_drc $part_dir/reports/route_drc.rpt -output_maze $part_dir/logs/route_maze.log \
    -save_guide_updates -verbose 1

set channel [open $part_dir/reports/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "detailed route: $violations violations"
if {$violations > 0} {
    write_db $part_dir/route_failed.odb
    error "detailed route left $violations violations"
}
save_stage $part_dir/route.odb
