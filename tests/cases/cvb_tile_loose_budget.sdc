source [file join [file dirname [info script]] .. .. constraints cvb_tile_func.sdc]

# the left step as if the launch registers stood at the tile's edge
set_input_delay {*}$outside -max 0 $left_control
