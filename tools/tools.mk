# Installed tools

# Versions, hashed into every stage's inputs
TOOL_VERSIONS := $(shell gatesyn --version 2>&1 | head -1; laypnr -version 2>&1 | head -1; eqcheck --version 2>&1 | head -1)

# Hooks that the flow's stages source from the router
export HOOK_DIR = $(CURDIR)/tools/hooks

# Synthesis
SYNTH_SCRIPT = tools/synth.tcl
define run_synth
	gatesyn $(SYNTH_SCRIPT)
endef

# Router
# A stage reads STAGE_IN and writes STAGE_OUT.odb and .def.
define run_router
	laypnr -threads $(NUM_THREADS) -exit $(1)
endef

# Equivalence reference
# The reference is the RTL without its scan outputs, which are only tied low there.
define run_reference
	gatesyn ref --top $(1) $(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),--lib $(lib)) --remove-port scan_out \
	  --threads $(NUM_THREADS) --findings $(2).findings -o $(2) $(3)
endef

# Equivalence check
# eqcheck refuses a path through a link and inputs in its own folder, so it runs in the real
# folder with its inputs one below.
define run_equivalence
	(cd $(realpath $(1)) && rm -f report.json eqcheck.log && eqcheck --config job.yaml)
endef

define equivalence_job
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$(1)'
verilog_design2_top: '$(1)'
liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),'$(lib)'))]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/stages']
threads: $(NUM_THREADS)
budget_wall_s: 900
report_json: report.json
log_file: eqcheck.log
endef

empty :=
space := $(empty) $(empty)
comma := ,
