# kedge_esp, functional mode (ps, fF)

# Clocks
create_clock -name core_clk -period 1250 [get_ports core_clk]
create_clock -name ref_clk -period 10000 [get_ports ref_clk]
set_clock_uncertainty -setup 35 [get_clocks {core_clk ref_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ref_clk}]

# Scan shift is off in this mode. The gates' test enables and the flops' scan selects follow it.
set_case_analysis 0 [get_ports scan_en]

# OCV
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# fakeram_256x128 has only a typical view, so its delays are an estimate at SS and FF. It is
# derated by 10% each way in place of the 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Boundary cells
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ref_outside [at_mean_arrival ref_clk]

# Neighbours' clock
# The query engine and transport clock their port registers at the 590 ps insertion cap at SS,
# and at 452 and 375 ps at TT and FF, where our own mean arrival is 0.766 and 0.636 of its SS
# figure. The core_clk budgets count from our mean arrival, so each is moved by theirs less ours,
# and before the tree ours is taken as that of the last built tree. The flow's stages set
# planned_port_offsets and take ours as planned throughout, because their estimated wires can put
# the mean far from the extracted one (540 ps at SS on the placement estimate of a tree stage's
# database, where top sign-off 7 read 415.4 ps on its own tree's extracted wires). With several
# corners in one session the input budgets take the largest move, which binds setup at SS, and the
# output hold budgets the move at the fastest corner, where hold binds.
set neighbour_arrival {SS 590 TT 452 FF 375}
set planned_arrival {SS 415 TT 318 FF 264}
if {[info exists ::SIGNOFF_CORNER]} {
    set port_corners [list $::SIGNOFF_CORNER]
} elseif {[info exists ::timing_corners]} {
    set port_corners $::timing_corners
} elseif {[info exists ::env(TIMING_CORNERS)]} {
    set port_corners $::env(TIMING_CORNERS)
} else {
    set port_corners [sta::scenes]
}
# The SDC is read at the global level, so the loop keeps its names out of the caller's.
set planned_only [expr {[info exists ::planned_port_offsets] && $::planned_port_offsets}]
lassign [apply {{corners neighbours planned planned_only} {
    foreach corner $corners {
        if {![dict exists $neighbours $corner]} { error "no neighbour clock arrival for corner '$corner': set timing_corners" }
    }
    set offsets {}
    foreach corner {SS TT FF} {
        if {$corner ni $corners} continue
        set ours [expr {$planned_only ? 0 : [mean_clock_arrival core_clk $corner]}]
        if {$ours == 0} { set ours [dict get $planned $corner] }
        lappend offsets [expr {[dict get $neighbours $corner] - $ours}]
    }
    return [list [tcl::mathfunc::max {*}$offsets] [lindex $offsets end]]
}} $port_corners $neighbour_arrival $planned_arrival $planned_only] input_offset output_offset

# Ingress row ports
set_input_delay {*}$core_outside -max [expr {560 + $input_offset}] [get_ports {row0_tvalid row0_tdata* row0_tuser* row0_tlast row1_tvalid row1_tdata* row1_tuser* row1_tlast}]
set_input_delay {*}$core_outside -min 0 [get_ports {row0_tvalid row0_tdata* row0_tuser* row0_tlast row1_tvalid row1_tdata* row1_tuser* row1_tlast}]
set_output_delay {*}$core_outside -max 560 [get_ports {row0_tready row1_tready}]
set_output_delay {*}$core_outside -min [expr {-$output_offset}] [get_ports {row0_tready row1_tready}]

# Credit return
set_input_delay {*}$core_outside -max [expr {625 + $input_offset}] [get_ports {cr_tvalid cr_tdata*}]
set_input_delay {*}$core_outside -min 0 [get_ports {cr_tvalid cr_tdata*}]
set_output_delay {*}$core_outside -max 625 [get_ports cr_tready]
set_output_delay {*}$core_outside -min [expr {-$output_offset}] [get_ports cr_tready]

# Transport
set_output_delay {*}$core_outside -max 500 [get_ports {tx0_tvalid tx0_tdata* tx0_tlast tx1_tvalid tx1_tdata* tx1_tlast}]
set_output_delay {*}$core_outside -min [expr {-$output_offset}] [get_ports {tx0_tvalid tx0_tdata* tx0_tlast tx1_tvalid tx1_tdata* tx1_tlast}]
set_input_delay {*}$core_outside -max [expr {500 + $input_offset}] [get_ports {tx0_tready tx1_tready}]
set_input_delay {*}$core_outside -min 0 [get_ports {tx0_tready tx1_tready}]

# Scan data
# The chain ends move data only while scan_en is 1, which this mode holds at 0, so their paths
# are false here. They keep the scan mode's delays, and that mode times them.
set_input_delay {*}$core_outside -max 5000 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 5000 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
set_input_delay {*}$ref_outside -max 5000 [get_ports scan_ref_in]
set_input_delay {*}$ref_outside -min 0 [get_ports scan_ref_in]
set_output_delay {*}$ref_outside -max 5000 [get_ports scan_ref_out]
set_output_delay {*}$ref_outside -min 0 [get_ports scan_ref_out]
set_false_path -from [get_ports {scan_in* scan_ref_in}]
set_false_path -to [get_ports {scan_out* scan_ref_out}]

# ref_clk to core_clk
# The ref_clk toggle flop into the first stage of its kedge_sync is the crossing between the
# clocks. It is bounded to one core_clk period from the toggle flop's clock pin, whatever the
# trees' latencies, so that a change reaches the synchronizer within one core cycle. Being
# asynchronous, it has no hold relation.
set toggle_sync [get_pins u_tick.u_toggle_sync.meta*/D]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ref_clk] -to $toggle_sync
set_false_path -hold -from [get_clocks ref_clk] -to $toggle_sync

# Resets
# Both reset pins are asynchronous to the clocks and reach only the reset inputs of their
# synchronizers. Each release is bounded to one core_clk period and has no hold relation.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {core_rst_n ref_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ref_rst_n}]
