# Unit bench of the FP units and protocol models

FPU_BUILD = build/fpu/verilator
FPU_SOURCES = rtl/common/trsv_pkg.sv rtl/lane/trsv_fmul.sv rtl/lane/trsv_fadd.sv tb/unit/trsv_fpu_tb.sv

.PHONY: fpu-unit model model-faults

# Build and run the FP unit bench on the committed vectors
fpu-unit: $(FPU_SOURCES) $(wildcard tests/cases/fpu/*.vec)
	@mkdir -p $(FPU_BUILD)
	verilator --binary --timing -j $(NUM_THREADS) -Wno-fatal --top-module trsv_fpu_tb \
	  -Mdir $(FPU_BUILD) -o trsv_fpu_tb $(FPU_SOURCES) > $(FPU_BUILD)/build.log 2>&1
	$(FPU_BUILD)/trsv_fpu_tb | tee $(FPU_BUILD)/run.log
	@grep -qx "BENCH PASS" $(FPU_BUILD)/run.log && ! grep -q "BENCH FAIL" $(FPU_BUILD)/run.log

# Check the protocol models, and that each broken rule fails
model:
	@command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	$(MAKE) -C formal

model-faults: model
	$(MAKE) -C formal faults
