# a budget on a port that the tile does not have, which the placement check must refuse
set_input_delay -clock clk -max 100 [get_ports left_column_extra]
