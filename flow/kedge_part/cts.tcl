# kedge_part clock tree, then setup and hold repair against it
source [file dirname [info script]]/../common/session.tcl
source $flow_dir/common/report.tcl
source $flow_dir/common/tree.tcl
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
# 70 to 150 registers of the wide enables within the clock slew limit.
clone_clock_gates 16 18.0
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
repair_after_tree 10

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
