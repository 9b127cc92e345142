# the timer and the simulator of the project's own checks, four threads each
CHECK_TIMER := laypnr -threads 4 -exit
CHECK_SIMULATOR := poppy sim --threads 4 --build-threads 4

# netlists run from unknown values with the kit's cell models and no timing
CHECK_GATE_SIMULATOR := $(CHECK_SIMULATOR) -nospecify

# the top of a simulation
check_sim_top = --top $(1)
