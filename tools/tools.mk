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

define run_stage
	FLOW_DIR=$(FLOW_DIR) THREADS=$(THREADS) $(PNR_TOOL) -threads $(THREADS) -exit -no_init flow/$(1).tcl \
	  > $(FLOW_DIR)/$(1).log 2>&1 || (tail -40 $(FLOW_DIR)/$(1).log; exit 1)
	! grep -E '$(UNMATCHED_CONSTRAINT)' $(FLOW_DIR)/$(1).log
endef

# Tool versions, for the run records.
tool-versions:
	@$(SYNTH_TOOL) --version
	@$(PNR_TOOL) -version
