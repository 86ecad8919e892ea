# kedge_part, functional mode (ps, fF)

# core_clk
create_clock -name core_clk -period 1250 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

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
set outside [at_mean_arrival core_clk]

# Every partition port is registered on both sides. Of the 1250 ps cycle the spine keeps 750 ps
# (60%) and the partition 500 ps. The spine side carries the register's clock to output (about
# 50 ps), up to 120 um of wire from the slot register to the pin (48 um across the spine and 70 um
# along the edge, about 120 ps buffered) and the 100 ps skew allowed between the levels. The
# partition side carries only the pin's wire to its port register at the edge, its setup and the
# 35 ps uncertainty.
set spine_share 750

# Lane from the ingress crossbar
set lane_inputs [get_ports {in_valid in_first in_last in_cfg in_dest* in_beats* in_bytes* in_data*}]
set_input_delay {*}$outside -max $spine_share $lane_inputs
set_input_delay {*}$outside -min 0 $lane_inputs
set_output_delay {*}$outside -max $spine_share [get_ports in_credit]
set_output_delay {*}$outside -min 0 [get_ports in_credit]

# Seal arbiter
set_output_delay {*}$outside -max $spine_share [get_ports {head_valid* head_busy}]
set_output_delay {*}$outside -min 0 [get_ports {head_valid* head_busy}]
set_input_delay {*}$outside -max $spine_share [get_ports {grant_valid grant_dest*}]
set_input_delay {*}$outside -min 0 [get_ports {grant_valid grant_dest*}]

# Egress slot
set_output_delay {*}$outside -max $spine_share [get_ports {out_valid out_last out_data*}]
set_output_delay {*}$outside -min 0 [get_ports {out_valid out_last out_data*}]
set_input_delay {*}$outside -max $spine_share [get_ports out_credit]
set_input_delay {*}$outside -min 0 [get_ports out_credit]

# Tick, identity and reset
# core_rst_n comes from the last stage of the top's registered reset tree and is timed like
# any other crossing. Inside the partition it fans out to the synchronous reset of every flop,
# so its buffer tree has to fit in the partition's 500 ps.
set_input_delay {*}$outside -max $spine_share [get_ports {cfg_tick cfg_index* core_rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_tick cfg_index* core_rst_n}]

# Scan data
# The chain ends move data only while scan_en is 1, which this mode holds at 0, so their paths
# are false here. They keep the scan mode's delays, and that mode times them.
set_input_delay {*}$outside -max 5000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 5000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]
