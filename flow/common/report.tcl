# Area and timing summaries of a stage

proc report_area_summary {path} {
    set block [ord::get_db_block]
    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    set flops 0
    set scan_flops 0
    set taps 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            incr taps
            set cell_area [expr {$cell_area + $area}]
        } else {
            incr cells
            set cell_area [expr {$cell_area + $area}]
            set name [$master getName]
            if {[string match DFF* $name] || [string match SDF* $name]} { incr flops }
            if {[string match SDF* $name]} { incr scan_flops }
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / 1e6}]
    set lines [list \
        [format "cells          %8d" $cells] \
        [format "flops          %8d (%d scan)" $flops $scan_flops] \
        [format "taps           %8d" $taps] \
        [format "cell area      %10.1f um2 (taps included)" $cell_area] \
        [format "macro area     %10.1f um2" $macro_area] \
        [format "core           %8.3f x %.3f um, %.1f um2" [expr {[$core dx] / 1e3}] [expr {[$core dy] / 1e3}] $core_area] \
        [format "utilization    %8.1f %%" [expr {$core_area > 0 ? 100 * ($cell_area + $macro_area) / $core_area : 0}]]]
    puts [join $lines \n]
    set channel [open $path w]
    puts $channel [join $lines \n]
    close $channel
}

proc report_timing_summary {path} {
    set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set summary [format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, %d slew and %d capacitance violations" \
        $wns $tns $hold [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    puts $summary
    set channel [open $path w]
    puts $channel $summary
    close $channel
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint \
        -fields {slew cap fanout input_pins} -digits 1 >> $path
    report_checks -path_delay min -group_path_count 3 -fields {slew cap} -digits 1 >> $path
    report_tns -digits 1 >> $path
}
