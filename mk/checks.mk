# Design checks beyond the sign-off

CHECKS_DIR ?= build/checks
SIMULATOR_HOOK ?= tools/simulate.sh
MODEL_DIR ?= build/models
ROUTED_DEF ?= $(FLOW_DIR)/7_eco.def
ROUTED_NAME = $(basename $(notdir $(ROUTED_DEF)))

# The routed layout once it exists, else the placed one. Extracted parasitics go only with the routed layout.
LAYOUT_DEF ?= $(if $(wildcard $(ROUTED_DEF)),$(ROUTED_DEF),$(FLOW_DIR)/3_placed.def)
LAYOUT_IS_ROUTED = $(filter $(ROUTED_DEF),$(LAYOUT_DEF))
CHECKS_NETLIST = $(CHECKS_DIR)/netlist/$(basename $(notdir $(LAYOUT_DEF))).v
CHECKS_MODELS = $(MODEL_DIR)/sram_models.v

.PHONY: scan-sim xcheck clock-report clock-report-tree clock-tables idle-power read-path checks-test bench-probes bench-checks-test
.PHONY: irq-check irq-check-test check-floorplan-layout

# Take the flow's outputs as they stand. No check names them as prerequisites, so that make never reruns a flow
# stage for a check. A netlist or SPEF is written again when its layout is newer.
define layout_netlist
	@test -f $(LAYOUT_DEF) || (echo "missing layout $(LAYOUT_DEF)"; echo FAIL; exit 1)
	@mkdir -p $(CHECKS_DIR)/netlist
	@[ $(CHECKS_NETLIST) -nt $(LAYOUT_DEF) ] || (echo "writing $(CHECKS_NETLIST)" && \
	  FLOW_DIR=$(FLOW_DIR) LAYOUT_DEF=$(LAYOUT_DEF) NETLIST=$(CHECKS_NETLIST) openroad -threads $(THREADS) -exit -no_init \
	  scripts/write_netlist.tcl > $(CHECKS_DIR)/netlist/write_netlist.log 2>&1 || \
	  (tail -20 $(CHECKS_DIR)/netlist/write_netlist.log; rm -f $(CHECKS_NETLIST); echo FAIL; exit 1))
endef

# Extract the routed layout with the kit's rules for one corner, $(1) being max or nom
define routed_parasitics
	@test -f $(ROUTED_DEF) || (echo "missing routed layout $(ROUTED_DEF)"; echo FAIL; exit 1)
	@mkdir -p $(CHECKS_DIR)/parasitics
	@[ $(CHECKS_DIR)/parasitics/$(ROUTED_NAME).$(1).spef -nt $(ROUTED_DEF) ] || \
	  (echo "extracting $(ROUTED_DEF) with the $(1) rules" && \
	  FLOW_DIR=$(FLOW_DIR) LAYOUT_DEF=$(ROUTED_DEF) RC_CORNER=$(1) SPEF=$(CHECKS_DIR)/parasitics/$(ROUTED_NAME).$(1).spef \
	  openroad -threads $(THREADS) -exit -no_init scripts/extract_parasitics.tcl \
	  > $(CHECKS_DIR)/parasitics/$(ROUTED_NAME).$(1).log 2>&1 || (tail -20 $(CHECKS_DIR)/parasitics/$(ROUTED_NAME).$(1).log; \
	  rm -f $(CHECKS_DIR)/parasitics/$(ROUTED_NAME).$(1).spef; echo FAIL; exit 1))
endef

# Spare cells that an ECO used, one "instance<TAB>role" a line, which the spare checks then judge as functional cells
USED_SPARES ?=
USED_SPARES_OPTION = $(if $(USED_SPARES),--used-spares $(USED_SPARES))

# Shift a pattern through every scan chain of the stitched netlist
SCAN_FLOW_LOG ?= $(FLOW_DIR)/global_place.log

scan-sim: $(CHECKS_MODELS)
	$(layout_netlist)
	THREADS=$(THREADS) python3 scripts/scan_shift.py --netlist $(CHECKS_NETLIST) --models $(CHECKS_MODELS) \
	  --flow-log $(SCAN_FLOW_LOG) --simulator $(SIMULATOR_HOOK) --out $(CHECKS_DIR)/scan $(USED_SPARES_OPTION)

# Check the floorplan, scan and spare rules on the layout as it stands. An ECO's folder holds no floorplan of its own,
# so give it the release's with FLOORPLAN_DEF.
FLOORPLAN_DEF ?= $(FLOW_DIR)/1_floorplan.def

check-floorplan-layout:
	@test -f $(LAYOUT_DEF) || (echo "missing layout $(LAYOUT_DEF)"; echo FAIL; exit 1)
	@test -f $(FLOORPLAN_DEF) || (echo "missing floorplan $(FLOORPLAN_DEF)"; echo FAIL; exit 1)
	python3 scripts/check_floorplan.py --floorplan $(FLOORPLAN_DEF) --placed $(LAYOUT_DEF) --macros $(FLOW_DIR)/macros \
	  $(USED_SPARES_OPTION)

# Trace irq back to its register, the register's clock and the reset AND in the routed netlist
irq-check:
	$(layout_netlist)
	python3 scripts/check_irq.py --netlist $(CHECKS_NETLIST)

# Show that no control output is unknown after the minimum resets, in the RTL and the synthesized netlist
XCHECK_DESIGN ?= design.json
XCHECK_BENCH ?= tb/dph_xcheck_tb.sv

xcheck: $(CHECKS_MODELS)
	THREADS=$(THREADS) python3 scripts/xcheck.py --design $(XCHECK_DESIGN) --bench $(XCHECK_BENCH) --netlist $(FLOW_DIR)/synth.v \
	  --models $(CHECKS_MODELS) --simulator $(SIMULATOR_HOOK) --out $(CHECKS_DIR)/xcheck

# Report the clock trees of the routed layout with extracted parasitics
clock-report:
	$(call routed_parasitics,max)
	THREADS=$(THREADS) python3 scripts/clock_report.py --layout $(ROUTED_DEF) \
	  --spef $(CHECKS_DIR)/parasitics/$(ROUTED_NAME).max.spef \
	  --flow-dir $(FLOW_DIR) --out $(CHECKS_DIR)/clock

# Estimate the same figures once the tree is built, with parasitics from the placement
clock-report-tree:
	THREADS=$(THREADS) python3 scripts/clock_report.py --layout $(FLOW_DIR)/4_cts.def --flow-dir $(FLOW_DIR) \
	  --out $(CHECKS_DIR)/clock

# Compare idle and workload standard-cell power of the layout at each clk_core period and corner, with the extraction
# rules that go with the corner (ss max, tt nom, ff min), from one simulation of each scenario at each period. Both
# speed grades are judged, because idle power scales less with clk_core than the workload does and so the slower
# grade has the higher ratio. IDLE_INPUT=zero holds the sample inputs low while idle.
IDLE_PERIODS ?= 10.0 13.333
POWER_CORNERS ?= ss_100C_1v60 tt_025C_1v80
IDLE_INPUT ?= live
power_rules = $(sort $(foreach corner,$(POWER_CORNERS),$(if $(filter ss_%,$(corner)),max,$(if $(filter ff_%,$(corner)),min,nom))))

idle-power: $(CHECKS_MODELS)
	$(layout_netlist)
	$(if $(LAYOUT_IS_ROUTED),$(if $(filter max,$(power_rules)),$(call routed_parasitics,max)))
	$(if $(LAYOUT_IS_ROUTED),$(if $(filter nom,$(power_rules)),$(call routed_parasitics,nom)))
	$(if $(LAYOUT_IS_ROUTED),$(if $(filter min,$(power_rules)),$(call routed_parasitics,min)))
	THREADS=$(THREADS) python3 scripts/idle_power.py --netlist $(CHECKS_NETLIST) --layout $(LAYOUT_DEF) \
	  --periods "$(IDLE_PERIODS)" --corners "$(POWER_CORNERS)" --idle-input $(IDLE_INPUT) \
	  $(if $(LAYOUT_IS_ROUTED),$(foreach rules,$(power_rules),--spef $(rules)=$(CHECKS_DIR)/parasitics/$(ROUTED_NAME).$(rules).spef)) \
	  --flow-dir $(FLOW_DIR) --models $(CHECKS_MODELS) --simulator $(SIMULATOR_HOOK) --out $(CHECKS_DIR)/power

# Report the worst path into the presum macro's read registers, its cells and routed wire, on extracted parasitics
read-path:
	$(call routed_parasitics,max)
	python3 scripts/read_path.py --layout $(ROUTED_DEF) --spef $(CHECKS_DIR)/parasitics/$(ROUTED_NAME).max.spef \
	  --flow-dir $(FLOW_DIR) --out $(CHECKS_DIR)/read_path

# See each check fail on its bad input
checks-test: $(CHECKS_MODELS)
	THREADS=$(THREADS) python3 tests/test_checks.py

# See the interrupt check fail on its bad netlists, and the used-spares options on theirs
irq-check-test:
	THREADS=$(THREADS) CHECKS_DIR=$(CHECKS_DIR) SIMULATOR_HOOK=$(SIMULATOR_HOOK) python3 tests/test_irq_check.py

# Build the testbench with its internal checks bound in, as the sign-off builds the bench, and run every run at both
# clk_core periods
PROBE_DIR ?= $(CHECKS_DIR)/bench_probes
PROBE_FILES := tb/dph_tb_probes.sv tb/dph_tb_resets.svh

$(PROBE_DIR)/obj/Vdph_tb: $(call content,bench-probes,$(RTL_FILES) $(BENCH_FILES) tb/dph_tb_runs.svh $(PROBE_FILES) $(CELL_MODELS)) $(CHECKS_MODELS)
	mkdir -p $(PROBE_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -j $(THREADS) \
	  --top-module dph_tb -Itb --Mdir $(PROBE_DIR)/obj $(CHECKS_MODELS) $(CELL_MODELS) $(RTL_FILES) \
	  $(BENCH_FILES) tb/dph_tb_probes.sv > $(PROBE_DIR)/build.log 2>&1 || (tail -20 $(PROBE_DIR)/build.log; exit 1)

bench-probes: $(PROBE_DIR)/obj/Vdph_tb
	python3 scripts/run_bench.py --design design.json --program $< --out $(PROBE_DIR) --misses $(BENCH_MISSES)
	python3 scripts/run_bench.py --design design.json --program $< --out $(PROBE_DIR)/period_13.333 --period-ns 13.333 \
	  --misses $(BENCH_MISSES)

# Run the bench sweep at both grades, at the default first edges and at one other pair. CI takes the bench with its
# internal checks, which it builds for bench-probes, to spare a second build of the same runs.
bench-sweep-ci: $(PROBE_DIR)/obj/Vdph_tb
	$(bench_sweep) --program $< --out $(BENCH_SWEEP_DIR)/ci --periods "$(BENCH_SWEEP_GRADES)" \
	  --phase-periods "$(BENCH_SWEEP_GRADES)" --phase-pairs $(BENCH_SWEEP_CI_PAIR)

# See each internal check fail on its bad input, in the four-state simulator
bench-checks-test: $(CHECKS_MODELS)
	THREADS=$(THREADS) CHECKS_DIR=$(CHECKS_DIR) MODEL_DIR=$(MODEL_DIR) SIMULATOR_HOOK=$(SIMULATOR_HOOK) \
	  python3 tests/test_bench_checks.py

# Write the clock plan's stage and region tables from the routed clock report of run CLOCK_RUN
CLOCK_RUN ?= $(error name the run with CLOCK_RUN=)
clock-tables:
	python3 scripts/clock_tables.py --report $(CHECKS_DIR)/clock/routed.txt --run $(CLOCK_RUN)

# Compare the pclk register file with its ungated reference at every edge, and see it fail on each bad input
.PHONY: regs-test

regs-test:
	THREADS=$(THREADS) CHECKS_DIR=$(CHECKS_DIR) SIMULATOR_HOOK=$(SIMULATOR_HOOK) python3 tests/test_regs_gates.py

# List every setup path end below STUDY_SLACK at ss on a routed layout, by unit, endpoint group and loop, timed with
# the current constraints. STUDY_FLOW_DIR and STUDY_DEF name another layout, such as an earlier release's database.
STUDY_FLOW_DIR ?= $(FLOW_DIR)
STUDY_DEF ?= $(STUDY_FLOW_DIR)/7_eco.def
STUDY_SLACK ?= 0.6
STUDY_DIR ?= $(CHECKS_DIR)/timing_study
STUDY_TITLE ?= timing study of $(STUDY_DEF) with constraints/func.sdc

.PHONY: timing-study timing-study-test

timing-study:
	@test -f $(STUDY_DEF) || (echo "missing layout $(STUDY_DEF)"; exit 1)
	mkdir -p $(STUDY_DIR)
	FLOW_DIR=$(STUDY_FLOW_DIR) LAYOUT_DEF=$(STUDY_DEF) RC_CORNER=max SPEF=$(STUDY_DIR)/layout.max.spef \
	  openroad -threads $(THREADS) -exit -no_init scripts/extract_parasitics.tcl > $(STUDY_DIR)/spef.log 2>&1 \
	  || (tail -20 $(STUDY_DIR)/spef.log; exit 1)
	FLOW_DIR=$(STUDY_FLOW_DIR) LAYOUT_DEF=$(STUDY_DEF) NETLIST=$(STUDY_DIR)/layout.v \
	  openroad -threads $(THREADS) -exit -no_init scripts/write_netlist.tcl > $(STUDY_DIR)/netlist.log 2>&1 \
	  || (tail -20 $(STUDY_DIR)/netlist.log; exit 1)
	FLOW_DIR=$(STUDY_FLOW_DIR) LAYOUT_DEF=$(STUDY_DEF) SPEF=$(STUDY_DIR)/layout.max.spef STUDY_SDC=constraints/func.sdc \
	  STUDY_SLACK=$(STUDY_SLACK) STUDY_OUT=$(STUDY_DIR)/paths.tsv \
	  openroad -threads $(THREADS) -exit -no_init scripts/timing_study.tcl > $(STUDY_DIR)/timing.log 2>&1 \
	  || (tail -20 $(STUDY_DIR)/timing.log; exit 1)
	grep -E '^(wns|tns)' $(STUDY_DIR)/timing.log
	python3 scripts/timing_study.py --paths $(STUDY_DIR)/paths.tsv --netlist $(STUDY_DIR)/layout.v \
	  --out $(STUDY_DIR)/study --title "$(STUDY_TITLE)"
	cat $(STUDY_DIR)/study.summary.txt

# See the study's sorting find a loop, a path into a loop and a feed-forward path, and stop on an unread line
timing-study-test:
	python3 tests/test_timing_study.py --out $(CHECKS_DIR)/timing_study_test
