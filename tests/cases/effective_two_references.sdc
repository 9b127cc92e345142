# Constraints as a sign-off run might write them, but with port delays from
# two reference registers: the budget check must refuse to choose one.
create_clock -name clk -period 0.889000 [get_ports {clk}]
set_input_delay 0.320000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_input.data[176]$_DFF_P_/CLK}] [get_ports {config_offset[0]}]
set_input_delay 0.320000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_input.data[249]$_DFF_P_/CLK}] [get_ports {config_offset[1]}]
