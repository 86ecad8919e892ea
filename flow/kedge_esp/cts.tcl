# kedge_esp clock trees, then setup and hold repair against them
source [file dirname [info script]]/session.tcl
# This stage runs on 8 threads, pinned so that its result repeats; the shared session sets 4.
set_thread_count 8
source $flow_dir/common/report.tcl
source $flow_dir/common/tree.tcl
source $flow_dir/kedge_esp/clock_groups.tcl
open_top_stage $top_dir/stitch.odb {SS FF}
source $flow_dir/kedge_esp/sizes.tcl
set_dont_use $flow_dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The trunk and the trees' upper levels are routed on M5 to M7, and their long runs along the
# spine on M6, whose resistance is well under the platform's clock estimate; they are estimated
# on M6.
set_wire_rc -clock -layer M6

# Gate clones
# The slot FIFO entries and the map's rows put up to 129 registers behind one gate.
clone_clock_gates 16 18.0
detailed_placement -max_displacement {1000 160}

# Trunk
# The core_clk pin stands at the die's south edge, in the channel below the spine's centre. Its
# wire goes to a root buffer in the spine's lowest row, the nearest place to the pin, and an
# H-tree of BUFx16f along the spine's middle line takes it to four taps, one under the centre of
# each partition column: through a repeater 76 um out to the middles of the west and east
# halves, 152 um away, then 76 um on to the taps. Every tap is the same three buffers and
# 228 um of wire from the root. Without the repeaters the root net's two 152 um legs took
# 181 ps at SS on the fifth pass's global route, on M2 to M6, and their layers differed between
# the halves (runs/top_fifth_route.rst).
set centre_y [expr {round(($rows_bottom + $rows_top) / 2 * $dbu)}]
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set delay_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set tap_x {}
for {set column 0} {$column < 4} {incr column} {
    lappend tap_x [expr {round(([column_x $column] + $part_width / 2) * $dbu)}]
}
lassign $tap_x x0 x1 x2 x3

set port_net [[$block findBTerm core_clk] getNet]
set sinks [$port_net getITerms]
foreach iterm $sinks { $iterm disconnect }
set root_net [clock_buffer core_clk_root $trunk_master $port_net [expr {($x1 + $x2) / 2}] \
    [expr {round($rows_bottom * $dbu)}]]
set root_x [expr {($x1 + $x2) / 2}]
set west_x [expr {($x0 + $x1) / 2}]
set east_x [expr {($x2 + $x3) / 2}]
set west_repeated [clock_buffer core_clk_west_repeater $trunk_master $root_net [expr {($root_x + $west_x) / 2}] $centre_y]
set east_repeated [clock_buffer core_clk_east_repeater $trunk_master $root_net [expr {($root_x + $east_x) / 2}] $centre_y]
set west_net [clock_buffer core_clk_west $trunk_master $west_repeated $west_x $centre_y]
set east_net [clock_buffer core_clk_east $trunk_master $east_repeated $east_x $centre_y]
set tap_nets {}
foreach column {0 1 2 3} x $tap_x half [list $west_net $west_net $east_net $east_net] {
    lappend tap_nets [clock_buffer core_clk_tap$column $trunk_master $half $x $centre_y]
}

# Groups
# Each tap drives its column's two partition clock pins directly, since the partitions' own
# trees make them the latest group. It drives the clock gates in its stretch of the spine, and
# the ungated registers there, each group through a buffer of its own. A stretch runs to halfway
# between taps. The tree builder gets one root for each group of gates or registers, so that it
# never mixes gates and registers in one tree, and the groups are balanced below by delay
# buffers ahead of their roots.
set groups {}
foreach column {0 1 2 3} tap $tap_nets x $tap_x {
    dict set groups core_clk_parts$column [dict create net $tap column $column kind parts pins {}]
    foreach kind {gates registers} {
        set name core_clk_${kind}$column
        set net [clock_buffer $name $trunk_master $tap $x $centre_y]
        dict set groups $name [dict create net $net column $column kind $kind pins {}]
    }
}
set bounds [list [expr {($x0 + $x1) / 2}] [expr {($x1 + $x2) / 2}] [expr {($x2 + $x3) / 2}]]
proc stretch_of {x} {
    global bounds
    set column 0
    foreach bound $bounds { if {$x >= $bound} { incr column } }
    return $column
}
foreach iterm $sinks {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    set column [stretch_of [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {$master eq "kedge_part"} {
        set kind parts
    } elseif {[string match ICG* $master]} {
        set kind gates
    } else {
        set kind registers
    }
    set name core_clk_${kind}$column
    $iterm connect [dict get $groups $name net]
    # The registers whose arrival the group is judged by
    if {$kind eq "gates"} {
        foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$load isInputSignal]} { dict with groups $name { lappend pins [sta_pin_name $load] } }
        }
    } else {
        dict with groups $name { lappend pins [sta_pin_name $iterm] }
    }
}
foreach name [dict keys $groups] {
    if {![llength [dict get $groups $name pins]]} { error "clock group $name has no sink" }
}
detailed_placement -max_displacement {1000 160}

# Trees
# No dummy loads are added, since they would be cells that drive nothing. ref_clk clocks three
# flops and gets a tree of its own.
set roots [list ref_clk]
dict for {name group} $groups {
    if {[dict get $group kind] ne "parts"} { lappend roots $name }
}
clock_tree_synthesis -clk_nets $roots -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx12_ASAP7_75t_L} -sink_clustering_enable -dont_use_dummy_load \
    -sink_clustering_size 16 -sink_clustering_max_diameter 40
set channel [open $top_dir/reports/cts_far_sinks.txt w]
mend_far_sinks [lrange $roots 1 end] 30.0 $channel
close $channel
detailed_placement -max_displacement {1000 160}

# Balance
# Each group's mean register arrival at SS is brought to the partitions' by delay buffers ahead
# of its buffer. The global route stage reports the balance on its own estimate.
set view_delay [view_tree_delay $part_views/kedge_part_SS.lib]

set ::clock_tree_built 1
read_constraints $top_sdc
set channel [open $top_dir/reports/cts_balance.txt w]
set arrivals [balance_groups $groups $view_delay [$delay_master getName] $channel {estimate_parasitics -placement} {} \
    {detailed_placement -max_displacement {1000 160}}]
report_trunk $channel
close $channel
set spread [group_spread $arrivals]
puts [format "clock balance: group means within %.1f ps" $spread]
if {$spread > 40.0} {
    write_db $top_dir/cts_failed.odb
    error [format "clock groups' means spread over %.1f ps after balancing" $spread]
}

# Port delays count from the mean clock arrival, which the delay buffers moved.
read_constraints $top_sdc
estimate_parasitics -placement
report_timing_summary $top_dir/reports/cts_before_repair.timing

write_db $top_dir/cts_tree.odb

# Repair
# Setup is repaired in the functional mode. Only the hold repair leaves scan_en free, so that the
# shift paths from each QN to the next SI get their hold buffers too: with scan_en free, the setup
# repair spent its time on paths that no mode times.
# repair_design skips a net under case analysis, so it runs with scan_en free: the tree stage
# clones clock gates, whose SE pins load scan_en, and 100 of the first routed top's 185 slew
# misses were such pins (runs/top_fourth_route.rst).
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 10 -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10 -max_buffer_percent 50
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 5 -repair_tns 100

detailed_placement -max_displacement {1000 160}
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_timing_summary $top_dir/reports/cts.timing
foreach corner {SS FF} {
    report_checks -path_delay max -corner $corner -format end -endpoint_path_count 1 >> $top_dir/reports/cts.timing
    report_checks -path_delay min -corner $corner -format end -endpoint_path_count 1 >> $top_dir/reports/cts.timing
}
report_area_summary $top_dir/reports/cts.area
save_stage $top_dir/cts.odb
