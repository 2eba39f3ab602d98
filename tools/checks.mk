# Simulator and timer of the project's own checks

SIM_SEED ?= 1

# Simulation: file list, top module, include folder
define run_simulator
	poppy sim --threads $(NUM_THREADS) --build-threads $(NUM_THREADS) -f $(1) --top $(2) --seed $(SIM_SEED) \
	  $(if $(3),+incdir+$(3))
endef

# Gate-level simulation runs with zero delays, so the cells' specify blocks are left out.
define run_gate_simulator
	poppy sim --threads $(NUM_THREADS) --build-threads $(NUM_THREADS) -nospecify -f $(1) --top $(2) --seed $(SIM_SEED) \
	  $(if $(3),+incdir+$(3))
endef

# Flat timing
define run_timer
	laypnr -threads $(NUM_THREADS) -exit $(1)
endef
