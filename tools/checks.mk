# Tools of the project's own checks

# Flat timing and netlists from the final databases, on four threads
CHECK_TIMING_TOOL ?= laypnr
CHECK_TIMING_RUN = $(CHECK_TIMING_TOOL) -threads 4 -no_splash -exit

# Four-state simulation; netlists run without their specify blocks
CHECK_SIMULATOR ?= poppy
CHECK_SIM_RUN = $(CHECK_SIMULATOR) sim --threads 4 --seed 1
CHECK_SIM_NETLIST = -nospecify
