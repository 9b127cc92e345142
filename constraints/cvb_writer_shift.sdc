create_clock -name clk -period 10000 [get_ports clk]

# shift mode holds every scan mux on scan_in and every clock gate open
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] cvb_writer_ports.sdc]
