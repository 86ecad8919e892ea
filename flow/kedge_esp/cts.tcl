# kedge_esp clock trees, then setup and hold repair against them
source [file dirname [info script]]/session.tcl
source $flow_dir/common/report.tcl
source $flow_dir/common/tree.tcl
open_top_stage $top_dir/stitch.odb {SS FF}
source $flow_dir/kedge_esp/sizes.tcl
set_dont_use $flow_dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock wires go on M5, whose resistance is well under the platform's clock estimate.
set_wire_rc -clock -layer M5

# Gate clones
# The slot FIFO entries and the map's rows put up to 129 registers behind one gate.
clone_clock_gates 16 18.0
detailed_placement -max_displacement {1000 160}

# Root
# The core_clk pin stands at the die's south edge, in the channel below the spine's centre. One
# buffer at the spine's centre takes the pin's wire, and the tree is built from its output, so
# the spine's two halves and the two rows of partitions hang on it alike.
set root_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set port_net [[$block findBTerm core_clk] getNet]
set root [odb::dbInst_create $block $root_master core_clk_root]
set root_net [odb::dbNet_create $block core_clk_root]
$root_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $root_net
}
[$root findITerm A] connect $port_net
[$root findITerm Y] connect $root_net
$root setLocation [expr {round($die_width / 2 * $dbu)}] [expr {round(($rows_bottom + $rows_top) / 2 * $dbu)}]
$root setPlacementStatus PLACED
detailed_placement -max_displacement {1000 160}

# Trees
# The tree builder reads each partition's clock tree delay from its Liberty view and balances
# the partitions' pins against the top's own registers. It ends at the gates' clock pins and
# puts nothing behind a gate. No dummy loads are added, since they would be cells that drive
# nothing. ref_clk clocks three flops and gets a tree of its own.
clock_tree_synthesis -clk_nets [list core_clk_root ref_clk] -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx12_ASAP7_75t_L} -sink_clustering_enable -dont_use_dummy_load \
    -macro_clustering_size 8 -macro_clustering_max_diameter 25 \
    -sink_clustering_size 16 -sink_clustering_max_diameter 40
detailed_placement -max_displacement {1000 160}

# Constraints against the built tree
# Port delays count from the mean clock arrival, which needs the propagated tree.
set ::clock_tree_built 1
read_constraints $top_sdc
estimate_parasitics -placement
report_timing_summary $top_dir/reports/cts_before_repair.timing

# Balance
# Each partition's registers are clocked at its pin's arrival plus the tree delay of its view,
# and should be clocked with the top's own registers. The report gives both at SS.
proc view_tree_delay {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $text -> delay]} {
        error "no max_clock_tree_path in $path"
    }
    return $delay
}
proc report_balance {path} {
    global part_views
    set view_delay [view_tree_delay $part_views/kedge_part_SS.lib]
    set port_arrival [get_property [sta::get_port_pin [get_ports core_clk]] arrival_max_rise]
    set arrivals {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq "kedge_part"} continue
        lappend arrivals [expr {[get_property $pin arrival_max_rise] - $port_arrival}]
    }
    set arrivals [lsort -real $arrivals]
    set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$arrivals]] / [llength $arrivals]}]
    set lines [list [format "top registers   %d, %.1f to %.1f ps, mean %.1f ps" [llength $arrivals] \
        [lindex $arrivals 0] [lindex $arrivals end] $mean]]
    lappend lines [format "partition view  tree delay %.1f ps" $view_delay]
    foreach part [lsort [get_full_name [get_cells -filter "ref_name == kedge_part"]]] {
        set arrival [expr {[get_property [get_pins $part/core_clk] arrival_max_rise] - $port_arrival}]
        lappend lines [format "%-8s pin %6.1f ps, registers %6.1f ps, %+6.1f ps from the top's mean" $part \
            $arrival [expr {$arrival + $view_delay}] [expr {$arrival + $view_delay - $mean}]]
    }
    set channel [open $path w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
}
report_balance $top_dir/reports/cts_balance.txt

# Repair
repair_after_tree 10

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
