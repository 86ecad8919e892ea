# Global and detailed routing of a level

# Any overflow stops the stage, with the congestion report and the failed database.
proc route_global {dir} {
    pin_access
    if {[catch {global_route -congestion_report_file $dir/reports/congestion.rpt -congestion_iterations 100 -verbose} message]} {
        write_db $dir/global_route_failed.odb
        error "global route: $message"
    }
}

# Detailed routing starts only when timing at global route is within limit_ps of closure at
# every corner.
proc check_route_start {limit_ps} {
    estimate_parasitics -global_routing
    set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "global route: setup WNS %.1f ps, hold WNS %.1f ps" $setup_wns $hold_wns]
    if {$setup_wns < -$limit_ps || $hold_wns < -$limit_ps} {
        error "timing too far from closure; detailed routing not started"
    }
}

# Any violation left by the router stops the stage, with the failed database.
proc route_detailed {dir} {
    detailed_route -output_drc $dir/reports/route_drc.rpt -output_maze $dir/logs/route_maze.log \
        -save_guide_updates -verbose 1
    set channel [open $dir/reports/route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    puts "detailed route: $violations violations"
    if {$violations > 0} {
        write_db $dir/route_failed.odb
        error "detailed route left $violations violations"
    }
}

# Electrical, setup and hold repair on the routed estimate, each followed by an incremental
# route. scan_en is left free, as at the tree, so the shift paths keep their hold.
proc repair_on_global_route {dir hold_margin} {
    unset_case_analysis [get_ports scan_en]
    set_max_fanout 32 [current_design]
    repair_design -slew_margin 20 -cap_margin 20
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $dir/reports/congestion_repair_design.rpt

    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin 5 -repair_tns 100
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 50
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $dir/reports/congestion_repair_timing.rpt
    set_case_analysis 0 [get_ports scan_en]
    check_placement -verbose
}
