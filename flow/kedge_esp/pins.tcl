# kedge_esp pins
source [file dirname [info script]]/session.tcl
open_top_stage $top_dir/partitions.odb
source $flow_dir/kedge_esp/sizes.tcl

proc edge_span {edge low high} {
    return [format "%s:%.3f-%.3f" $edge $low $high]
}

# Ingress on the west edge, row0 above row1, inside the spine's height
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set_io_pin_constraint -pin_names [get_ports row0_*] \
    -region [edge_span left [expr {$spine_middle + 0.5}] [expr {$spine_top - 1.0}]]
set_io_pin_constraint -pin_names [get_ports row1_*] \
    -region [edge_span left [expr {$spine_bottom + 1.0}] [expr {$spine_middle - 0.5}]]

# Transport and credit return on the east edge: tx0 above, credits between, tx1 below
set credit_low [expr {$spine_middle - 4.0}]
set credit_high [expr {$spine_middle + 4.0}]
set_io_pin_constraint -pin_names [get_ports tx0_*] \
    -region [edge_span right [expr {$credit_high + 0.5}] [expr {$spine_top - 1.0}]]
set_io_pin_constraint -pin_names [get_ports cr_*] \
    -region [edge_span right $credit_low $credit_high]
set_io_pin_constraint -pin_names [get_ports tx1_*] \
    -region [edge_span right [expr {$spine_bottom + 1.0}] [expr {$credit_low - 0.5}]]

# Clocks and resets at the middle of the south edge, test ports at the middle of
# the north edge. The pin placer keeps pins off the partitions, so both groups
# stand in the middle channel of their row.
proc channel_between {west east} {
    set block [ord::get_db_block]
    set low [ord::dbu_to_microns [[[$block findInst $west] getBBox] xMax]]
    set high [ord::dbu_to_microns [[[$block findInst $east] getBBox] xMin]]
    return [list [expr {$low + 0.5}] [expr {$high - 0.5}]]
}
set_io_pin_constraint -pin_names [get_ports {core_clk ref_clk core_rst_n ref_rst_n}] \
    -region [edge_span bottom {*}[channel_between u_part5 u_part6]]
set_io_pin_constraint -pin_names [get_ports scan_*] \
    -region [edge_span top {*}[channel_between u_part1 u_part2]]

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks

save_stage $top_dir/pins.odb
