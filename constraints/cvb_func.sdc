create_clock -name clk -period 889 [get_ports clk]

# function mode keeps the scan muxes and the clock-gate test enables off
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] cvb_ports.sdc]
