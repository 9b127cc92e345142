create_clock -name clk -period 889 [get_ports clk]

# function mode keeps the scan muxes and the clock-gate test enables off
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] cvb_writer_ports.sdc]

# Function mode holds scan_en at 0, so every scan flop takes D and no value
# from scan_in reaches a register. The kit's scan flop keeps one setup check
# on SI that no condition on SE turns off, which would time these ports in
# function mode as if they were captured. The setup check is therefore taken
# off the paths from scan_in here; shift mode times them at 10 ns, and their
# hold check stays in both modes. scripts/scan_chains.py shows on the routed
# netlist that each scan_in reaches nothing but its chain's first SI pin and
# that every SE pin hangs on the scan_en tree.
set_false_path -setup -from [get_ports scan_in*]
