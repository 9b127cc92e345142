# the timer and the simulator of the project's own checks, four threads each
CHECK_TIMER := laypnr -threads 4 -exit
CHECK_SIMULATOR := poppy sim --threads 4 --build-threads 4
