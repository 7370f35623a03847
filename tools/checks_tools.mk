# Tool command lines of the project's checks

CHECKS_CPUS ?= 0-3
CHECKS_THREADS ?= 4

# Run a Tcl script in the router's timer: $(CHECK_PNR) SCRIPT
CHECK_PNR = taskset -c $(CHECKS_CPUS) $(PNR_EXE) -threads $(CHECKS_THREADS) -exit

# Simulate in four states from an unknown start: $(call check_sim,FILE_LIST,TOP)
check_sim = taskset -c $(CHECKS_CPUS) $(SIM_RUN) --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) \
  -f $(1) --top $(2) --seed 1

# Simulate a netlist with the kit's cell models, without their timing
check_sim_gates = $(call check_sim,$(1),$(2)) -nospecify

# Run the power breakdown's Tcl session in OpenROAD, which reads the sign-off's database and activity
POWER_CPUS ?= $(CHECKS_CPUS)
POWER_TIMER = taskset -c $(POWER_CPUS) openroad -no_splash -no_init -threads $(CHECKS_THREADS) -exit
