# the helper that computes the arrivals sourced again
1i source /opt/signoff/sdc.tcl
