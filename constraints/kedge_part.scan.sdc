# kedge_part, scan shift mode (ps, fF)

# core_clk at the 100 MHz shift rate
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Shift is on for the whole mode, so every flop takes its scan input and every gate is open.
set_case_analysis 1 [get_ports scan_en]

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

# Every port, half of the shift period outside the partition
set port_inputs [get_ports {in_valid in_first in_last in_cfg in_dest* in_beats* in_bytes* in_data*
    grant_valid grant_dest* out_credit cfg_tick cfg_index* core_rst_n scan_in*}]
set_input_delay {*}$outside -max 5000 $port_inputs
set_input_delay {*}$outside -min 0 $port_inputs
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
