# SDC for the view check tests, in the form of a hand-off copy for ports.v
set_units -time ps -capacitance fF

create_clock -name core_clk -period 1250 [get_ports core_clk]
set_propagated_clock [all_clocks]
set outside [list -clock core_clk -reference_pin [get_pins valid_q/CLK]]

set_input_delay {*}$outside -max 750 [get_ports {in_valid in_dest*}]
set_input_delay {*}$outside -min 0 [get_ports {in_valid in_dest*}]
set_output_delay {*}$outside -max 750 [get_ports {out_valid head_valid*}]
set_output_delay {*}$outside -min 0 [get_ports {out_valid head_valid*}]
