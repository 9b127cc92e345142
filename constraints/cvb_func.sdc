create_clock -name clk -period 889 [get_ports clk]

# function mode keeps the scan muxes and the clock-gate test enables off
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] cvb_ports.sdc]

# Function mode holds scan_en at 0, so no scan flop takes SI and no value
# that arrives at a scan input is captured. The kit's scan flop keeps one
# setup check on SI that no condition on SE turns off, and the partitions'
# timing views carry it to their scan_in pins, which would time each hop
# between partition segments (a lockup latch that opens at the falling edge
# to the next segment's first flop) as a half-period path in function mode.
# The setup check is taken off the paths into the top's own scan inputs and
# into the partitions' scan_in pins; shift mode times them at 10 ns, and
# their hold check stays in both modes. scripts/scan_chains.py shows on the
# routed netlists that each of these nets reaches nothing but the chain's
# next SI pin, lockup latch or segment, and that every SE pin hangs on the
# scan_en tree.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -through [get_pins {u_tile*/scan_in* u_writer/scan_in*}]
