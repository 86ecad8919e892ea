# Bad input of the SDC check: the reference register is of another layout and not in ports.v
set_units -time ps -capacitance fF

create_clock -name core_clk -period 1250 [get_ports core_clk]
set_propagated_clock [all_clocks]
set outside [list -clock core_clk -reference_pin [get_pins {u_table.g_timer[1].count[2]$_SDFF_PP0_/CLK}]]

set_input_delay {*}$outside -max 750 [get_ports {in_valid in_dest*}]
set_input_delay {*}$outside -min 0 [get_ports {in_valid in_dest*}]
set_output_delay {*}$outside -max 750 [get_ports {out_valid head_valid*}]
set_output_delay {*}$outside -min 0 [get_ports {out_valid head_valid*}]
