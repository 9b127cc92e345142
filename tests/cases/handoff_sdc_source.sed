# sign-off's SDC procedures, which compute the arrivals, sourced again
1i source /opt/signoff/sdc.tcl
