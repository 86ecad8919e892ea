# small_esp, scan shift mode with one clock gate's test enable held at 1 (ps, fF)

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ref_clk -period 10000 [get_ports ref_clk]
set_clock_uncertainty -setup 35 [get_clocks {core_clk ref_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ref_clk}]

# The gate's test enable is held on by name. The timer then passes only the falling edge through
# the gate, so its registers see no active edge.
set_case_analysis 1 [get_pins u_part0/bank_gate/SE]

# OCV
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Boundary cells
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Ports
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ref_outside [at_mean_arrival ref_clk]
set_input_delay {*}$core_outside -max 5000 [get_ports row_in]
# row_reg's hold time and the hold uncertainty need about 40 ps from outside.
set_input_delay {*}$core_outside -min 100 [get_ports row_in]
set_output_delay {*}$core_outside -max 5000 [get_ports tx_out]
set_output_delay {*}$core_outside -min 0 [get_ports tx_out]
set_output_delay {*}$ref_outside -max 5000 [get_ports tick_out]
set_output_delay {*}$ref_outside -min 0 [get_ports tick_out]
