# the stall budget of the tile raised by about 70 ps
/-max -add_delay \[get_ports {stall}\]/s/^set_input_delay [0-9.]*/set_input_delay 900.0000/
