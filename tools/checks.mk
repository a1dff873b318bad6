# Tools of the project's own checks

# Flat timing and netlists from the final databases, on four threads
CHECK_TIMING_TOOL ?= laypnr
CHECK_TIMING_RUN = $(CHECK_TIMING_TOOL) -threads 4 -no_splash -exit

# Four-state simulation of a file list; netlists run without their specify
# blocks
# $(1) file list, $(2) top module, $(3) include folder, $(4) plusargs
CHECK_SIMULATOR ?= poppy
check_sim = $(CHECK_SIMULATOR) sim --threads 4 --seed 1 -f $(1) --top $(2) +incdir+$(3) $(4)
check_sim_netlist = $(CHECK_SIMULATOR) sim --threads 4 --seed 1 -nospecify -f $(1) --top $(2) +incdir+$(3) $(4)
