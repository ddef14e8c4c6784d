# Verification targets

BENCH_DIR ?= build/bench
MODEL_DIR := build/models
SRAM_MODEL_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog
BENCH_FILES := tb/dph_tb_pkg.sv tb/dph_tb.sv
CELL_MODELS := tb/cells/sky130_fd_sc_hd__sdlclkp_4.sv

.PHONY: model-test bench bench-build equivalence signoff-function ci views signoff readme-picture

# Quiet run-time copies of the SRAM models, which print every access as shipped
$(MODEL_DIR)/sram_models.v: $(call content,sram-models,$(wildcard $(SRAM_MODEL_DIR)/sky130_sram_*_1rw1r_32x*_8.v))
	mkdir -p $(MODEL_DIR)
	sed 's/parameter VERBOSE = 1\b/parameter VERBOSE = 0/' $(SRAM_MODEL_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.v \
	  $(SRAM_MODEL_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.v > $@

# Check the reference model against its own tests
model-test:
	python3 tests/test_model.py

# Build the testbench in Verilator as the sign-off does
$(BENCH_DIR)/obj/Vdph_tb: $(call content,bench-sources,$(RTL_FILES) $(BENCH_FILES) tb/dph_tb_runs.svh $(CELL_MODELS)) $(MODEL_DIR)/sram_models.v
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -j $(THREADS) \
	  --top-module dph_tb -Itb --Mdir $(BENCH_DIR)/obj $(MODEL_DIR)/sram_models.v $(CELL_MODELS) $(RTL_FILES) \
	  $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 || (tail -20 $(BENCH_DIR)/build.log; exit 1)

bench-build: $(BENCH_DIR)/obj/Vdph_tb

# Run every bench run of design.json and count the results
bench: $(BENCH_DIR)/obj/Vdph_tb
	python3 scripts/run_bench.py --design design.json --program $< --out $(BENCH_DIR)

# Prove the placed netlist equal to the RTL
equivalence: $(FLOW_DIR)/3_placed.v
	$(run_equivalence)

# Run the sign-off's function checks that every landing must pass
SIGNOFF_CI_CHECKS ?= lock,design,bench,mutants,coverage

signoff-function:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only $(SIGNOFF_CI_CHECKS) --out build/signoff/dph_top.function

# Run every step that a landing must pass, each to its end, and count them
CI_STEPS ?= model-test signoff-function flow-ci equivalence

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: make $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "ci: $$step passed"; \
	  else failed=$$((failed + 1)); echo "ci: $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
$(FLOW_DIR)/3_placed.v: $(FLOW_DIR)/3_placed.def ;

# Hand-off views: GDS, LEF, Liberty and SPEF for each corner, netlist and the constraints of both modes
VIEW_DIR ?= build/views
VIEW_LAYOUT ?= 7_eco
VIEW_CORNERS := ss_100C_1v60:max tt_025C_1v80:nom ff_n40C_1v95:min

# The views take the layout as it stands, so that asking for them never reruns a flow stage.
views: flow/views.tcl constraints/func.sdc constraints/shift.sdc
	test -f $(FLOW_DIR)/$(VIEW_LAYOUT).odb && test -f $(FLOW_DIR)/$(VIEW_LAYOUT).gds
	mkdir -p $(VIEW_DIR)
	grep -v 'set_driving_cell' constraints/func.sdc > $(VIEW_DIR)/func_views.sdc
	cp constraints/func.sdc constraints/shift.sdc $(VIEW_DIR)/
	cp $(FLOW_DIR)/$(VIEW_LAYOUT).gds $(VIEW_DIR)/dph_top.gds
	for pair in $(VIEW_CORNERS); do \
	  corner=$${pair%%:*}; rc=$${pair##*:}; \
	  $(call run_views,$$corner,$$rc) || exit 1; \
	done
	ls -l $(VIEW_DIR)

# Rebuild every stage to GDS, then run the whole sign-off and the project's own checks, each to its end
SIGNOFF_OUT ?= build/signoff/dph_top
SIGNOFF_FLAGS ?=
OWN_CHECKS ?= checks-test scan-sim xcheck clock-report idle-power

signoff: gds
	@passed=0; failed=0; \
	echo "signoff: whole run into $(SIGNOFF_OUT)"; \
	if signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS); then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); echo "signoff: the sign-off command FAILED"; fi; \
	for step in $(OWN_CHECKS) views; do \
	  echo "signoff: make $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "signoff: $$step passed"; \
	  else failed=$$((failed + 1)); echo "signoff: $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Draw the small picture of the routed layout that the README shows
readme-picture:
	test -f $(FLOW_DIR)/7_eco.def
	FLOW_DIR=$(FLOW_DIR) PICTURE_STAGE=7_eco PICTURE_RESOLUTION=5.0 PICTURE_FILE=doc/layout.png QT_QPA_PLATFORM=offscreen \
	  openroad -threads $(THREADS) -exit -no_init flow/picture.tcl > $(FLOW_DIR)/readme_picture.log 2>&1
