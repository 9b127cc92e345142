# no routed net meets a transition limit of 5 ps
set_max_transition 5 [current_design]
