# kedge_esp scan chains of the top's own flops, stitched by location
source [file dirname [info script]]/session.tcl
source $flow_dir/common/scan_stitch.tcl
source $flow_dir/common/report.tcl
open_top_stage $top_dir/detail_place.odb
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
set channel [open $top_dir/scan_chains.txt w]
stitch_chain_set [lrange $inputs $first end] [lrange $outputs $first end] $core_flops BUFx2_ASAP7_75t_R \
    $channel $first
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
