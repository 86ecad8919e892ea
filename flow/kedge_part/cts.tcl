# kedge_part clock tree, then setup and hold repair against it
source [file dirname [info script]]/../common/session.tcl
source $flow_dir/common/report.tcl
set part_dir $env(PART_DIR)
set func_sdc $project_dir/constraints/kedge_part.func.sdc
open_stage $part_dir/stitch.odb $func_sdc {SS FF}
set_dont_use $flow_dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock wires go on M5, whose resistance is well under the platform's clock estimate.
set_wire_rc -clock -layer M5

# Gate clones
# A gate drives its registers with no buffer behind it, and a single ICGx4 cannot drive the
# 70 to 150 registers of the wide enables within the clock slew limit. Each gate is therefore
# cloned once for every group of at most gate_fanout registers within gate_span um, the groups
# cut by halving the longer side of their bounding box. Clones share the gate's enables and clock.
set gate_fanout 16
set gate_span [expr {round(18.0 * $dbu)}]

proc cut_by_place {sinks limit span} {
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] == 1 || ([llength $sinks] <= $limit && $width <= $span && $height <= $span)} {
        return [list $sinks]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [cut_by_place [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
        [cut_by_place [lrange $sorted $half end] $limit $span]]
}

# The wrapper instantiates the RVT ICGx4. The gates become LVT ICGx4, like the clock buffers,
# since the RVT gate is the slowest stage of the tree.
set gates {}
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[[$inst getMaster] getName] eq "ICGx4_ASAP7_75t_R"} { $inst swapMaster $gate_master }
    lappend gates $inst
}
set clones 0
foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isOutputSignal]} continue
        set box [[$iterm getInst] getBBox]
        lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set groups [cut_by_place $sinks $gate_fanout $gate_span]
    foreach group $groups index [lsearch -all $groups *] {
        set xs [lmap sink $group { lindex $sink 1 }]
        set ys [lmap sink $group { lindex $sink 2 }]
        set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
        set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
        if {$index == 0} {
            $gate setLocation $x $y
            $gate setPlacementStatus PLACED
            continue
        }
        set name [$gate getName]_clone$index
        set clone [odb::dbInst_create $block [$gate getMaster] $name]
        foreach pin {CLK ENA SE} { [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet] }
        set net [odb::dbNet_create $block ${name}_gclk]
        $net setSigType CLOCK
        [$clone findITerm GCLK] connect $net
        foreach sink $group {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $net
        }
        $clone setLocation $x $y
        $clone setPlacementStatus PLACED
        incr clones
    }
}
puts "clock gates: [llength $gates] gates, $clones clones, at most $gate_fanout registers each"
detailed_placement

# Banks
# The tree builder puts macros on a tree of their own, which clocks them well ahead of the
# registers. Their clock pins come off before the tree is built and go onto the register tree
# after it.
set bank_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    lappend bank_pins $iterm
    $iterm disconnect
}

# Tree
# The tree is built on core_clk alone, so it ends at the gates' clock pins and puts nothing
# behind a gate. The builder takes the gates as a macro tree of its own, and clusters of eight
# gates within 25 um keep its leaf nets short. No dummy loads are added, since they would be
# cells that drive nothing.
set root_net [[$block findBTerm core_clk] getNet]
clock_tree_synthesis -clk_nets [$root_net getName] -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx12_ASAP7_75t_L} -sink_clustering_enable -dont_use_dummy_load \
    -macro_clustering_size 8 -macro_clustering_max_diameter 25 \
    -sink_clustering_size 16 -sink_clustering_max_diameter 40

# Each bank gets a clock buffer of its own beside its clock pin, which sits at the bank's
# north-west corner. The ungated registers all lie far to the south, so the buffer hangs on the
# tree net whose driver is nearest, most often a leaf that feeds the gates of the bank's own
# write registers, so the bank is clocked about when those registers are.
set leaves {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    lappend leaves [list $net {*}[$inst getLocation]]
}
if {![llength $leaves]} { error "no net in the clock tree" }
set bank_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
foreach iterm $bank_pins {
    set box [$iterm getBBox]
    set best {}
    foreach leaf $leaves {
        lassign $leaf net x y
        set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
        if {$best eq "" || $distance < [lindex $best 1]} { set best [list $net $distance] }
    }
    set bank [[$iterm getInst] getName]
    set name [string map {\\ {} [ _ ] {} . _} $bank]_clock
    set buffer [odb::dbInst_create $block $bank_buffer ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [lindex $best 0]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation [expr {[$box xMin] - round(3.0 * $dbu)}] [expr {[$box yMin] - round(1.0 * $dbu)}]
    $buffer setPlacementStatus PLACED
    puts [format "bank clock %s from %s, %.1f um away" $bank [[lindex $best 0] getName] \
        [expr {[lindex $best 1] / double($dbu)}]]
}

detailed_placement

# Constraints against the built tree
# Port delays count from the mean clock arrival, which needs the propagated tree.
set ::clock_tree_built 1
read_constraints $func_sdc
estimate_parasitics -placement
report_timing_summary $part_dir/reports/cts_before_repair.timing

# Repair
# scan_en is left free here, so that the shift paths from each QN to the next SI are timed as
# data paths at the functional period. The SI hold checks hold in either mode, and neighbours in
# a chain often hang on different gates, so most shift paths take a hold buffer; the buffer
# budget is raised for them.
unset_case_analysis [get_ports scan_en]
# The extracted wires of the scan enable tree are slower than the estimate: with 112 gate SE
# pins on one net its far pins came out 60 ps over the slew limit. The repair here splits such
# nets and keeps a slew margin.
set_max_fanout 32 [current_design]
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 50
repair_timing -setup -setup_margin 5 -repair_tns 100
set_case_analysis 0 [get_ports scan_en]

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_timing_summary $part_dir/reports/cts.timing
foreach corner {SS FF} {
    report_checks -path_delay max -corner $corner -format end -endpoint_path_count 1 >> $part_dir/reports/cts.timing
    report_checks -path_delay min -corner $corner -format end -endpoint_path_count 1 >> $part_dir/reports/cts.timing
}
report_area_summary $part_dir/reports/cts.area
save_stage $part_dir/cts.odb
