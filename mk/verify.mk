# Verification targets

BENCH_DIR ?= build/bench
MODEL_DIR := build/models
SRAM_MODEL_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog
BENCH_FILES := tb/dph_tb_pkg.sv tb/dph_tb.sv
CELL_MODELS := tb/cells/sky130_fd_sc_hd__sdlclkp_4.sv

.PHONY: model-test bench bench-75 bench-misses-test bench-build equivalence signoff-function signoff-function-75 grade-design-test ci views \
  signoff readme-picture bench-sweep bench-sweep-ci bench-sweep-test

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

# Run every bench run of design.json and count the results. A run that signoff/pending lists as a miss at the period
# must fail there.
BENCH_MISSES := signoff/pending

bench: $(BENCH_DIR)/obj/Vdph_tb
	python3 scripts/run_bench.py --design design.json --program $< --out $(BENCH_DIR) --misses $(BENCH_MISSES)

# See a listed miss pass as listed, and an unlisted failure, a stale row, a row of no run and an unread row fail
bench-misses-test:
	python3 tests/test_bench_misses.py --out build/bench_misses

# Run the twelve bench runs at every clk_core period from the 100 MHz grade to the 75 MHz grade with the bench's default
# first edges of pclk and clk_fab, and at both grades with every pair of first edges below. None of these first edges
# falls on a clk_core edge at 10.0 or 13.333 ns. The sweep reads no pending list, so every run must pass everywhere.
BENCH_SWEEP_DIR ?= build/bench_sweep
BENCH_SWEEP_GRID := 10.0:13.333:0.05
BENCH_SWEEP_GRADES := 10.0 13.333
BENCH_SWEEP_DEFAULT_PAIR := 7.9:4.1
BENCH_SWEEP_PCLK_PHASES := 7.9 14.55 22.2 38.85
BENCH_SWEEP_FAB_PHASES := 4.1 7.35 15.6 19.05
BENCH_SWEEP_PAIRS := $(foreach pclk,$(BENCH_SWEEP_PCLK_PHASES),$(foreach fab,$(BENCH_SWEEP_FAB_PHASES),$(pclk):$(fab)))
BENCH_SWEEP_CI_PAIR := 22.2:15.6
BENCH_SWEEP_TIMEOUT ?= 120
bench_sweep = python3 scripts/bench_sweep.py --design design.json --jobs $(THREADS) --timeout $(BENCH_SWEEP_TIMEOUT) \
  --default-pair $(BENCH_SWEEP_DEFAULT_PAIR)

bench-sweep: $(BENCH_DIR)/obj/Vdph_tb
	$(bench_sweep) --program $< --out $(BENCH_SWEEP_DIR) --period-grid $(BENCH_SWEEP_GRID) \
	  --phase-periods "$(BENCH_SWEEP_GRADES)" --phase-pairs "$(BENCH_SWEEP_PAIRS)"

# See the sweep fail on a run that fails at one period, at one phase pair, that crashes, hangs or ends early
bench-sweep-test:
	python3 tests/test_bench_sweep.py --out build/bench_sweep_test

# Prove the placed netlist equal to the RTL
equivalence: $(FLOW_DIR)/3_placed.v
	$(run_equivalence)

# Run the sign-off's function checks that every landing must pass, at the 100 MHz grade and at the 75 MHz grade,
# whose design file runs the same bench runs at 13.333 ns
SIGNOFF_CI_CHECKS ?= lock,design,bench,mutants,coverage
SLOW_SIGNOFF_CONFIG ?= signoff/dph_top.toml

signoff-function:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only $(SIGNOFF_CI_CHECKS) --out build/signoff/dph_top_100.function

signoff-function-75:
	signoff run $(SLOW_SIGNOFF_CONFIG) -j $(THREADS) --only $(SIGNOFF_CI_CHECKS) --out build/signoff/dph_top.function

# Run the twelve bench runs at the 75 MHz grade's clk_core period, outside the sign-off
bench-75: $(BENCH_DIR)/obj/Vdph_tb
	python3 scripts/run_bench.py --design design.json --program $< --out $(BENCH_DIR)/period_13.333 --period-ns 13.333 \
	  --misses $(BENCH_MISSES)

# Compare the two grades' design files, which must differ in the clk_core period alone
grade-design-test:
	python3 tests/test_grade_design.py --out build/grade_design

# Run every step that a landing must pass, each to its end, and count them
CI_STEPS ?= model-test grade-design-test bench-misses-test bench-sweep-test bench-sweep-ci signoff-function \
  signoff-function-75 bench-probes bench-checks-test timing-study-test flow-ci equivalence regs-test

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

# Hand-off views: GDS, LEF, Liberty at ss, tt and ff, both netlists, SPEF at each sign-off corner, SDC of both modes
VIEW_DIR ?= build/views

# The views come from the repaired routed layout.
VIEW_FLOW_DIR := $(FLOW_DIR)
VIEW_LAYOUT := 7_eco
VIEW_CORNERS := ss_100C_1v60:max tt_025C_1v80:nom ff_n40C_1v95:min
VIEW_MODEL_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_CHECK_DIR = $(VIEW_DIR)/work/check
VIEW_RUN ?= R07

.PHONY: views-check views-test pin-table

# The views take the layout as it stands, so that asking for them never reruns a flow stage. Old views are removed
# first, so that a view that fails to be written is never checked in its place. The parasitics come from the routed
# DEF, extracted as the sign-off extracts them, and the timing models are timed with them.
views: private FLOW_DIR = $(VIEW_FLOW_DIR)
views: flow/views.tcl scripts/extract_parasitics.tcl constraints/func.sdc constraints/shift.sdc
	for kind in odb def gds; do \
	  test -f $(VIEW_FLOW_DIR)/$(VIEW_LAYOUT).$$kind || { echo "views: missing $(VIEW_FLOW_DIR)/$(VIEW_LAYOUT).$$kind"; exit 1; }; \
	done
	rm -rf $(VIEW_DIR)/work && rm -f $(VIEW_DIR)/dph_top.* $(VIEW_DIR)/*.sdc $(VIEW_DIR)/views.*.log
	mkdir -p $(VIEW_DIR)/work
	cp constraints/func.sdc constraints/shift.sdc $(VIEW_DIR)/
	cp $(VIEW_FLOW_DIR)/$(VIEW_LAYOUT).gds $(VIEW_DIR)/dph_top.gds
	for pair in $(VIEW_CORNERS); do \
	  corner=$${pair%%:*}; rc=$${pair##*:}; \
	  echo "views: $$corner parasitics with the $$rc extraction rules"; \
	  FLOW_DIR=$(VIEW_FLOW_DIR) LAYOUT_DEF=$(VIEW_FLOW_DIR)/$(VIEW_LAYOUT).def RC_CORNER=$$rc \
	    SPEF=$(VIEW_DIR)/dph_top.$$corner.spef openroad -threads $(THREADS) -exit -no_init scripts/extract_parasitics.tcl \
	    > $(VIEW_DIR)/work/spef.$$corner.log 2>&1 || { tail -20 $(VIEW_DIR)/work/spef.$$corner.log; exit 1; }; \
	done
	grep -v 'set_driving_cell' constraints/func.sdc > $(VIEW_DIR)/work/func_model.sdc
	for pair in $(filter $(addsuffix :%,$(VIEW_MODEL_CORNERS)),$(VIEW_CORNERS)); do \
	  corner=$${pair%%:*}; rc=$${pair##*:}; \
	  echo "views: $$corner timing model"; \
	  $(call run_views,$$corner,$$rc) || { tail -20 $(VIEW_DIR)/views.$$corner.log; exit 1; }; \
	  grep '^views:' $(VIEW_DIR)/views.$$corner.log; \
	  if grep -E '$(UNMATCHED_CONSTRAINT)' $(VIEW_DIR)/views.$$corner.log; then exit 1; fi; \
	done
	$(MAKE) --no-print-directory views-check

# Read every view once with the tool that the chip's integration would use
views-check:
	python3 scripts/check_views.py --views $(VIEW_DIR) --pnr "$(PNR_TOOL)" --threads $(THREADS) --out $(VIEW_CHECK_DIR)

# See the view check fail on a LEF without a pin, on a truncated Liberty and on a GDS with a second top cell
views-test:
	python3 tests/test_views.py --views $(VIEW_DIR) --pnr "$(PNR_TOOL)" --threads $(THREADS) --out $(VIEW_DIR)/work/bad

# Footprint of release 1.1.1, which every later layout must keep
FOOTPRINT_REFERENCE := flow/footprint_release_1_1_1.txt
FOOTPRINT_SOURCE ?= release 1.1.1, commit 3669b29, run R23

.PHONY: footprint-check footprint-reference footprint-test

# Compare the LEF of the views with the footprint of release 1.1.1
footprint-check:
	python3 scripts/check_footprint.py --reference $(FOOTPRINT_REFERENCE) --lef $(VIEW_DIR)/dph_top.lef

# Generate the committed footprint reference from RELEASE_LEF, the LEF of the views of release 1.1.1
footprint-reference:
	@test -n "$(RELEASE_LEF)" || { echo "footprint-reference: give RELEASE_LEF, the LEF of release 1.1.1's views"; exit 1; }
	python3 scripts/check_footprint.py --write-reference $(RELEASE_LEF) --source "$(FOOTPRINT_SOURCE)" \
	  --out $(FOOTPRINT_REFERENCE)

# See the footprint check fail on a moved pin, a pin on another layer, a missing pin and a changed size
footprint-test:
	python3 tests/test_footprint.py --lef $(VIEW_DIR)/dph_top.lef --out build/footprint

# Write the pin table of the integration notes from the LEF and the SDC of the views of run VIEW_RUN
pin-table:
	python3 scripts/pin_table.py --lef $(VIEW_DIR)/dph_top.lef --func-sdc $(VIEW_DIR)/func.sdc \
	  --shift-sdc $(VIEW_DIR)/shift.sdc --run $(VIEW_RUN) --out doc/pins.inc

# Rebuild every stage to GDS, then run the whole sign-off of the layout at the 100 MHz grade and at the 75 MHz grade
# side by side, and the project's own checks, each to its end. The own checks start once both sign-offs have timed
# their bench runs, so that they do not load the timed runs.
SIGNOFF_OUT ?= build/signoff/dph_top_100
SLOW_SIGNOFF_OUT ?= build/signoff/dph_top
SIGNOFF_FLAGS ?=

# A release is judged with the sign-off's release bars, under which an open item fails. SIGNOFF_BARS= leaves them out
# for a working run.
SIGNOFF_BARS ?= --release
OWN_CHECKS ?= checks-test bench-probes bench-checks-test check-floorplan scan-sim xcheck clock-report idle-power regs-test \
  irq-check irq-check-test timing-study-test grade-design-test bench-misses-test bench-sweep views views-test \
  footprint-check footprint-test

signoff: gds
	@passed=0; failed=0; pids=""; mkdir -p build/signoff; \
	for run in $(SIGNOFF_CONFIG):$(SIGNOFF_OUT) $(SLOW_SIGNOFF_CONFIG):$(SLOW_SIGNOFF_OUT); do \
	  echo "signoff: whole run of $${run%%:*} $(SIGNOFF_BARS) into $${run##*:}, log $${run##*:}.log"; \
	  signoff run $${run%%:*} -j $(THREADS) --out $${run##*:} $(SIGNOFF_BARS) $(SIGNOFF_FLAGS) > $${run##*:}.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	until grep -qE '^[A-Z/]+ +bench ' $(SIGNOFF_OUT).log && grep -qE '^[A-Z/]+ +bench ' $(SLOW_SIGNOFF_OUT).log; do \
	  running=0; for pid in $$pids; do kill -0 $$pid 2>/dev/null && running=1; done; \
	  [ $$running -eq 1 ] || break; sleep 30; \
	done; \
	echo "signoff: both sign-offs have timed their bench runs, the own checks start"; \
	$(MAKE) --no-print-directory $(CHECKS_MODELS); \
	( for step in $(OWN_CHECKS); do \
	    echo "signoff: make $$step"; \
	    if $(MAKE) --no-print-directory $$step; then echo "signoff: $$step passed"; \
	    else echo "signoff: $$step FAILED"; fi; \
	  done ) > build/signoff/own_checks.log 2>&1; \
	for pid in $$pids; do \
	  if wait $$pid; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	for run in $(SIGNOFF_OUT) $(SLOW_SIGNOFF_OUT); do \
	  cat $$run.log; \
	  grep -q '^SIGNOFF PASS' $$run.log || echo "signoff: the sign-off command did not sign off into $$run"; \
	done; \
	cat build/signoff/own_checks.log; \
	passed=$$((passed + $$(grep -c '^signoff: .* passed$$' build/signoff/own_checks.log))); \
	failed=$$((failed + $$(grep -c '^signoff: .* FAILED$$' build/signoff/own_checks.log))); \
	expected=$$((2 + $(words $(OWN_CHECKS)))); \
	if [ $$((passed + failed)) -ne $$expected ]; then \
	  echo "signoff: $$((expected - passed - failed)) steps gave no verdict"; failed=$$((expected - passed)); \
	fi; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Draw the small picture of the routed layout that the README shows
readme-picture:
	test -f $(FLOW_DIR)/7_eco.def
	FLOW_DIR=$(FLOW_DIR) PICTURE_STAGE=7_eco PICTURE_RESOLUTION=5.0 PICTURE_FILE=doc/layout.png \
	  QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -exit -no_init flow/picture.tcl > $(FLOW_DIR)/readme_picture.log 2>&1
