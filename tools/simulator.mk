# Simulator command lines

SIM ?= poppy
SIM_RUN ?= $(SIM) sim
SIM_VERILATE ?= $(SIM) verilate

# Compile and run a bench in four states: $(call unit_sim,FILES,TOP,DEFINES)
unit_sim = $(SIM_RUN) --threads 1 --build-threads 1 $(1) --top $(2) --seed 1 $(addprefix -D,$(3))
