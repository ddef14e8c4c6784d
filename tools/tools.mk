# Tool commands

SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr

# Run the synthesis script with its words; see tools/synth.tcl.
define run_synthesis
	$(SYNTH_TOOL) --run-record $(FLOW_DIR)/synth.record.json tools/synth.tcl \
	  -out $(FLOW_DIR) -threads $(THREADS) -cmult $(DOPPLER_CMULT) -sdc constraints/func.sdc \
	  -rtl "$(RTL_FILES)" -macro_libs "$(MACRO_LIBS)" -macro_lefs "$(MACRO_LEFS)" \
	  > $(FLOW_DIR)/synth.log 2>&1 || (tail -30 $(FLOW_DIR)/synth.log; exit 1)
endef

# Run one layout stage script in batch; $(1) is the stage name. The timer only warns of a constraint that matches
# nothing, so the stage fails on those warnings in its log.
UNMATCHED_CONSTRAINT := WARNING STA-[0-9]+\] .*(not found|does nothing)

STAGE_HOOKS := tools/hooks
STAGE_HOOK_FILES := $(wildcard $(STAGE_HOOKS)/*.tcl)

define run_stage
	FLOW_DIR=$(FLOW_DIR) THREADS=$(THREADS) STAGE_HOOKS=$(STAGE_HOOKS) $(PNR_TOOL) -threads $(THREADS) -exit -no_init flow/$(1).tcl \
	  > $(FLOW_DIR)/$(1).log 2>&1 || (tail -40 $(FLOW_DIR)/$(1).log; exit 1)
	! grep -E '$(UNMATCHED_CONSTRAINT)' $(FLOW_DIR)/$(1).log
endef

# Tool versions, for the run records.
tool-versions:
	@$(SYNTH_TOOL) --version
	@$(PNR_TOOL) -version

# Prove a netlist equal to the RTL. The checker refuses a path through a link and inputs in its own folder, so it
# runs in the real build folder with its inputs one level below. The scan outputs come off both designs, and
# scan_en is held low.
EQUIVALENCE_DIR = $(realpath $(FLOW_DIR))/equivalence
SCAN_OUTPUTS := scan_core_out scan_pclk_out scan_fab_out
CELL_LIB_SLOW := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
empty :=
space := $(empty) $(empty)
comma := ,
EQUIVALENCE_LIBS = $(subst $(space),$(comma)$(space),$(foreach lib,$(CELL_LIB_SLOW) $(realpath $(MACRO_LIBS)),'$(lib)'))

define run_equivalence
	rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/in
	gatesyn ref --top dph_top -G DOPPLER_CMULT=$(DOPPLER_CMULT) --lib $(CELL_LIB_SLOW) $(foreach lib,$(MACRO_LIBS),--lib $(lib)) \
	  $(foreach port,$(SCAN_OUTPUTS),--remove-port $(port)) --all-boxes -o $(EQUIVALENCE_DIR)/in/reference.v $(RTL_FILES) \
	  > $(EQUIVALENCE_DIR)/reference.log 2>&1 || (cat $(EQUIVALENCE_DIR)/reference.log; exit 1)
	python3 scripts/remove_ports.py $(FLOW_DIR)/3_placed.v $(EQUIVALENCE_DIR)/in/netlist.v --top dph_top \
	  $(foreach port,$(SCAN_OUTPUTS),--port $(port))
	cp -r $(FLOW_DIR)/stages $(EQUIVALENCE_DIR)/in/stages
	printf '%s\n' "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: 'dph_top'" \
	  "verilog_design2_top: 'dph_top'" \
	  "liberty_files: [$(EQUIVALENCE_LIBS)]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk_core', 'clk_fab', 'pclk']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "budget_wall_s: 1800" \
	  "threads: $(THREADS)" > $(EQUIVALENCE_DIR)/job.yaml
	cd $(EQUIVALENCE_DIR) && eqcheck --config job.yaml > check.log 2>&1; code=$$?; grep -E 'Verdict' check.log; \
	  if [ $$code -ne 0 ]; then grep -E 'diagnosis|difference' check.log | head -20; exit 1; fi
endef

# Write the hand-off views of one corner, $(1), with the extraction rules $(2), in a session of their own
define run_views
	FLOW_DIR=$(FLOW_DIR) VIEW_DIR=$(VIEW_DIR) VIEW_CORNER=$(1) VIEW_RC=$(2) VIEW_LAYOUT=$(VIEW_LAYOUT) \
	  $(PNR_TOOL) -threads $(THREADS) -exit -no_init flow/views.tcl > $(VIEW_DIR)/views.$(1).log 2>&1
endef

# Check the antennas of a routed DEF with OpenROAD; ANTENNA_DEF names the layout and ANTENNA_OUT the report and list.
ANTENNA_CHECK = FLOW_DIR=$(FLOW_DIR) openroad -threads $(THREADS) -exit -no_init flow/antenna_check.tcl

# Check the routed layout, then repair it and check again, up to ECO_ROUNDS times. A round puts diodes on the pins
# that the last check listed, and the rounds end once the check is clean or finds no fewer pins.
ECO_ROUNDS ?= 3

define run_eco
	rm -f $(FLOW_DIR)/7_eco_antenna_* $(FLOW_DIR)/eco.*.log
	ANTENNA_DEF=$(FLOW_DIR)/6_final.def ANTENNA_OUT=$(FLOW_DIR)/7_eco_antenna_0 $(ANTENNA_CHECK) \
	  > $(FLOW_DIR)/7_eco_antenna_0.log 2>&1 || (tail -20 $(FLOW_DIR)/7_eco_antenna_0.log; exit 1)
	@grep '^antenna:' $(FLOW_DIR)/7_eco_antenna_0.log
	@input=6_final; before=$$(wc -l < $(FLOW_DIR)/7_eco_antenna_0.txt); \
	for round in $$(seq $(ECO_ROUNDS)); do \
	  echo "eco: round $$round on $$input, $$before pins to protect"; \
	  FLOW_DIR=$(FLOW_DIR) THREADS=$(THREADS) STAGE_HOOKS=$(STAGE_HOOKS) ECO_SPEF_DIR=$(ECO_SPEF_DIR) ECO_ROUND=$$round ECO_INPUT=$$input \
	    ECO_VIOLATIONS=$(FLOW_DIR)/7_eco_antenna_$$((round - 1)).txt \
	    $(PNR_TOOL) -threads $(THREADS) -exit -no_init flow/eco.tcl > $(FLOW_DIR)/eco.$$round.log 2>&1 \
	    || { tail -40 $(FLOW_DIR)/eco.$$round.log; exit 1; }; \
	  if grep -E '$(UNMATCHED_CONSTRAINT)' $(FLOW_DIR)/eco.$$round.log; then exit 1; fi; \
	  grep -E '^(eco:|worst slack|tns)' $(FLOW_DIR)/eco.$$round.log; \
	  ANTENNA_DEF=$(FLOW_DIR)/7_eco.def ANTENNA_OUT=$(FLOW_DIR)/7_eco_antenna_$$round $(ANTENNA_CHECK) \
	    > $(FLOW_DIR)/7_eco_antenna_$$round.log 2>&1 || { tail -20 $(FLOW_DIR)/7_eco_antenna_$$round.log; exit 1; }; \
	  grep '^antenna:' $(FLOW_DIR)/7_eco_antenna_$$round.log; \
	  after=$$(wc -l < $(FLOW_DIR)/7_eco_antenna_$$round.txt); \
	  if [ $$after -eq 0 ] || [ $$after -ge $$before ]; then break; fi; \
	  before=$$after; input=7_eco; \
	done
endef
