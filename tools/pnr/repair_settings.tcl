# Cell area counts for little in either partition, so repair may spend more
# of it on period. Without -close_reachable it stopped at the first end that
# it took to be out of reach (RSZ-9960) and left the rest missed too.
set_opt_config -area_per_period 20 -close_reachable 1 -wide_late_nets 1
