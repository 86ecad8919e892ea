# kedge_esp scan chains of the top's own flops, stitched by location
source [file dirname [info script]]/session.tcl
source $flow_dir/common/scan_stitch.tcl
source $flow_dir/common/report.tcl
open_top_stage $top_dir/detail_place.odb
source $flow_dir/kedge_esp/sizes.tcl
set_dont_use $flow_dont_use

set block [ord::get_db_block]

# Domains
# The ref_clk flops take a chain of their own, so no chain mixes clocks. The synchronizers
# have no scan twin and stay off every chain.
set ref_names [dict create]
foreach cell [all_registers -clock ref_clk -cells] { dict set ref_names [get_full_name $cell] 1 }
set core_flops {}
set ref_flops {}
foreach flop [scan_flops scan_en] {
    if {[dict exists $ref_names [[lindex $flop 0] getName]]} {
        lappend ref_flops $flop
    } else {
        lappend core_flops $flop
    }
}
puts "scan flops: [llength $core_flops] on core_clk, [llength $ref_flops] on ref_clk"
if {![llength $ref_flops]} { error "no scan flop on ref_clk" }

# Chains
# scan_in[0] to scan_in[31] and their outputs belong to the partitions' own chains, which the
# RTL ties straight to the ports. The top's eight chains take the last eight bits.
set inputs [scan_port_bits scan_in]
set outputs [scan_port_bits scan_out]
set first [expr {[llength $inputs] - 8}]

# Two chains for each tap
# The tree stage gives each partition column's tap the flops of its stretch of the spine, which
# ends halfway to the next tap, and the clocks of two taps meet only at the trunk's root. Each
# stretch takes two chains, west half and east half, so that no shift path runs from one tap's
# tree to another's: with chains cut by flop count alone, the worst hold path of the fifth
# pass's global route, before repair, was such a path (-41.2 ps at FF, runs/top_fifth_route.rst).
set dbu [$block getDbUnitsPerMicron]
set tap_x [lmap column {0 1 2 3} { expr {round(([column_x $column] + $part_width / 2) * $dbu)} }]
set bounds [lmap west [lrange $tap_x 0 2] east [lrange $tap_x 1 3] { expr {($west + $east) / 2} }]
set stretches [lrepeat 4 {}]
foreach flop $core_flops {
    set column 0
    foreach bound $bounds { if {[lindex $flop 1] >= $bound} { incr column } }
    lset stretches $column [concat [lindex $stretches $column] [list $flop]]
}
set chain_flops [dict create]
set by_port [lsort -integer -index 1 [lmap chain {0 1 2 3 4 5 6 7} {
    list $chain [lindex [scan_centre [[lindex $inputs [expr {$first + $chain}]] getBBox]] 0]
}]]
foreach column {0 1 2 3} {
    set halves [scan_split [lsort -integer -index 1 [lindex $stretches $column]] 2]
    foreach half $halves entry [lrange $by_port [expr {2 * $column}] [expr {2 * $column + 1}]] {
        dict set chain_flops [lindex $entry 0] $half
    }
    puts "scan: stretch $column holds [llength [lindex $stretches $column]] flops"
}
set channel [open $top_dir/scan_chains.txt w]
foreach chain {0 1 2 3 4 5 6 7} {
    set bit [expr {$first + $chain}]
    stitch_chain_set [lrange $inputs $bit $bit] [lrange $outputs $bit $bit] [dict get $chain_flops $chain] \
        BUFx2_ASAP7_75t_R $channel $bit
}
stitch_chain_set [list [$block findBTerm scan_ref_in]] [list [$block findBTerm scan_ref_out]] $ref_flops \
    BUFx2_ASAP7_75t_R $channel [llength $inputs]
close $channel

detailed_placement -max_displacement {1000 160}
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_timing_summary $top_dir/reports/stitch.timing
report_area_summary $top_dir/reports/stitch.area
save_stage $top_dir/stitch.odb
