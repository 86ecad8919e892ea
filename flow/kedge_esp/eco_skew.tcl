# kedge_esp clock gate ECO on the drive ECO's route: a setup miss left at a register behind a
# clock gate is mended by delaying that gate's clock, with the gate swapped for its RVT twin
source [file dirname [info script]]/session.tcl
# This stage runs on 8 threads, pinned so that its result repeats; the shared session sets 4.
set_thread_count 8
source $flow_dir/common/report.tcl
source $flow_dir/kedge_esp/names.tcl
source $flow_dir/kedge_esp/eco_checks.tcl
source $flow_dir/kedge_esp/eco_skew_checks.tcl
set ::clock_tree_built 1
open_top_stage $top_dir/eco_drive.odb {SS FF}
set block [ord::get_db_block]
suppress_message STA 1652

# Why a clock gate
# The drive ECO of the new top left setup misses of up to 7.0 ps at three arbiter credit
# counters, at the end of a path of LVT cells only (a credit beat register, its fanout tree and
# the counters' next-state logic), so no swap of the data path's threshold voltage is left. Each
# counter is clocked by a clock gate of its own, which the tree stage made the LVT ICGx4 (the
# wrapper's RVT ICGx4 is the slowest stage of the tree, flow/common/tree.tcl). The RVT twin has
# the same footprint and pins, so the swap moves no wire: the gate's eight registers are clocked
# later, their data paths gain that delay, and the paths that they launch and the hold at their
# inputs lose it. Every swap is judged on all of these paths and kept only if their worst setup
# slack grows and their hold stays above the floor. The wires are those of the drive ECO's
# route, so its extracted parasitics (eco_drive.spef) stay exact after a swap.
set setup_margin 5.0
set hold_floor 2.0

proc read_drive_spef {} {
    global top_dir
    foreach corner {SS FF} { read_spef -corner $corner $top_dir/eco_drive.spef }
}
read_drive_spef
report_timing_summary $top_dir/reports/eco_skew_before.timing

set footprints_before [footprint_state]
set masters_before [master_state]

# Pins of an instance by their cell's pin name
proc pin_named {inst name} {
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin lib_pin_name] eq $name} { return $pin }
    }
    error "eco skew: [get_full_name $inst] has no pin $name"
}

# The registers that a clock gate drives, or nothing if its output drives anything else
proc gate_registers {gate} {
    set registers {}
    foreach pin [get_pins -of_objects [get_nets -of_objects [pin_named $gate GCLK]]] {
        if {[get_property $pin direction] ne "input"} continue
        if {![get_property $pin is_register_clock]} { return {} }
        lappend registers [get_cells -of_objects $pin]
    }
    return $registers
}

# Worst setup slack (ps, scan_en held at 0) of every path through the gate's enable and into or
# out of its registers, and worst hold slack (ps, scan_en free) into them
proc gate_slacks {gate registers} {
    set setup_pins [list [pin_named $gate ENA]]
    set hold_pins {}
    foreach register $registers {
        foreach pin [get_pins -of_objects $register] {
            if {[get_property $pin is_register_clock]} continue
            lappend setup_pins $pin
            if {[get_property $pin direction] eq "input"} { lappend hold_pins $pin }
        }
    }
    set setup {}
    foreach pin $setup_pins {
        set slack [get_property $pin slack_max]
        if {$setup eq {} || $slack < $setup} { set setup $slack }
    }
    unset_case_analysis [get_ports scan_en]
    set hold {}
    foreach pin $hold_pins {
        set slack [get_property $pin slack_min]
        if {$hold eq {} || $slack < $hold} { set hold $slack }
    }
    set_case_analysis 0 [get_ports scan_en]
    return [list $setup $hold]
}

proc worst_setup {} { return [sta::time_sta_ui [sta::worst_slack_cmd max]] }
proc worst_hold {} {
    unset_case_analysis [get_ports scan_en]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set_case_analysis 0 [get_ports scan_en]
    return $hold
}

# Rounds: the clock gate of every register whose setup slack at SS is under the margin is tried
# once, worst endpoint first, and each swap is judged alone.
set tried [dict create]
set kept {}
for {set round 1} {$round <= 3} {incr round} {
    set ends [find_timing_paths -path_delay max -corner SS -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $setup_margin]
    set gates {}
    set end_names {}
    foreach path_end $ends {
        lappend end_names [list [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
    }
    puts [format "eco skew round %d: %d endpoints under %.1f ps at SS, setup WNS %.1f ps, hold WNS %.1f ps" \
        $round [llength $end_names] $setup_margin [worst_setup] [worst_hold]]
    set tried_before [dict size $tried]
    foreach item $end_names {
        lassign $item name slack
        set register [get_cells -of_objects [get_pins $name]]
        set clock_pin {}
        foreach pin [get_pins -of_objects $register] {
            if {[get_property $pin is_register_clock]} { set clock_pin $pin }
        }
        if {$clock_pin eq {}} {
            puts "eco skew: $name ([format %.1f $slack] ps) is at no register's data pin"
            continue
        }
        set gate {}
        foreach pin [get_pins -of_objects [get_nets -of_objects $clock_pin]] {
            if {[get_property $pin direction] eq "output"} { set gate [get_cells -of_objects $pin] }
        }
        if {$gate eq {} || ![string match ICG* [get_property $gate ref_name]]} {
            puts "eco skew: $name ([format %.1f $slack] ps) is clocked by no clock gate"
            continue
        }
        set gate_name [get_full_name $gate]
        if {[dict exists $tried $gate_name]} continue
        dict set tried $gate_name 1
        set db_gate [sta::sta_to_db_inst $gate]
        set master [[$db_gate getMaster] getName]
        if {![string match *_ASAP7_75t_L $master]} {
            puts "eco skew: $name ([format %.1f $slack] ps): its gate $gate_name is $master already"
            continue
        }
        set twin [[ord::get_db] findMaster [string range $master 0 end-1]R]
        set registers [gate_registers $gate]
        if {$twin eq "NULL" || ![llength $registers]} {
            puts "eco skew: $name ([format %.1f $slack] ps): its gate $gate_name drives more than registers, or has no RVT twin"
            continue
        }
        set setup_before [worst_setup]
        lassign [gate_slacks $gate $registers] local_setup local_hold
        $db_gate swapMaster $twin
        lassign [gate_slacks $gate $registers] local_setup_after local_hold_after
        set setup_after [worst_setup]
        set line [format "%s (%s ps at %s): %s to %s, %d registers, setup %.1f -> %.1f ps, hold %.1f -> %.1f ps, setup WNS %.1f -> %.1f ps" \
            $gate_name [format %.1f $slack] $name $master [$twin getName] [llength $registers] \
            $local_setup $local_setup_after $local_hold $local_hold_after $setup_before $setup_after]
        if {$local_setup_after > $local_setup && $local_hold_after >= min($hold_floor, $local_hold) \
                && $setup_after >= $setup_before - 0.05} {
            puts "eco skew: kept $line"
            lappend kept $gate_name
        } else {
            $db_gate swapMaster [[ord::get_db] findMaster $master]
            puts "eco skew: undone $line"
        }
    }
    # A round that tries no gate ends them: the endpoints left are at gates tried already, or at
    # none that the rule can swap.
    if {![llength $end_names] || [dict size $tried] == $tried_before} break
}

# The stage's guards: nothing moved or grew, every route is kept, and only clock gates changed
check_footprints_kept $footprints_before
if {![design_is_routed -verbose]} { error "eco skew: nets lost their routes in the swaps" }
set channel [open $top_dir/reports/eco_skew_swaps.txt.tmp w]
foreach item [check_only_gates_swapped $masters_before] { puts $channel [join $item] }
close $channel
file rename -force $top_dir/reports/eco_skew_swaps.txt.tmp $top_dir/reports/eco_skew_swaps.txt
puts "eco skew: [llength $kept] clock gates swapped to RVT"

# Timing on the drive ECO's extraction, read again, which is exact for swaps
read_drive_spef
puts [format "eco skew: setup WNS %.1f ps, hold WNS %.1f ps (scan_en free)" [worst_setup] [worst_hold]]
report_timing_summary $top_dir/reports/eco_skew.timing
foreach corner {SS FF} {
    report_checks -path_delay max -corner $corner -group_path_count 5 -format end >> $top_dir/reports/eco_skew.timing
    report_checks -path_delay min -corner $corner -group_path_count 5 -format end >> $top_dir/reports/eco_skew.timing
}
rename_net_named_instances
save_stage $top_dir/eco_skew.odb
