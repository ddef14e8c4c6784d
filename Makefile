# Wimborne-DPH build

FLOW_DIR ?= build/flow
THREADS ?= 8
DOPPLER_CMULT ?= 2
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SIGNOFF_CONFIG ?= signoff/dph_top_100.toml

MACRO_NAMES := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
MACRO_LIBS := $(foreach name,$(MACRO_NAMES),$(FLOW_DIR)/macros/$(name).lib)
MACRO_LEFS := $(foreach name,$(MACRO_NAMES),$(FLOW_DIR)/macros/$(name).lef)

include tools/tools.mk
include mk/content.mk
include mk/verify.mk
include mk/checks.mk

.PHONY: synth floorplan place flow-ci check-floorplan picture cts global-route route gds eco final-picture

synth: $(FLOW_DIR)/synth.v
floorplan: $(FLOW_DIR)/1_floorplan.def
place: $(FLOW_DIR)/3_placed.def
cts: $(FLOW_DIR)/4_cts.def
global-route: $(FLOW_DIR)/5_global_route.def
route: $(FLOW_DIR)/6_final.def
gds: $(FLOW_DIR)/7_eco.gds
eco: $(FLOW_DIR)/7_eco.def

$(MACRO_LIBS) $(MACRO_LEFS) &:
	python3 flow/macro_views.py $(FLOW_DIR)/macros

# Each stage depends on the content of its inputs through a stamp, so that a touched file redoes nothing.
FLOW_STAMP = $(subst /,_,$(FLOW_DIR))

$(FLOW_DIR)/synth.v: $(call content,$(FLOW_STAMP)-synth,$(RTL_FILES) constraints/func.sdc tools/synth.tcl $(MACRO_LIBS) $(MACRO_LEFS))
	mkdir -p $(FLOW_DIR)
	$(run_synthesis)

$(FLOW_DIR)/1_floorplan.def: $(call content,$(FLOW_STAMP)-floorplan,$(FLOW_DIR)/synth.v flow/floorplan.py flow/macros.py flow/pins.py flow/footprint_release_1_1_1.txt flow/floorplan.tcl flow/settings.tcl flow/scan_swap.tcl flow/power_grid.tcl flow/gate_places.tcl flow/spare_cells.tcl flow/floorplan_checks.tcl)
	python3 flow/floorplan.py $(FLOW_DIR)
	python3 flow/macros.py $(FLOW_DIR)
	python3 flow/pins.py $(FLOW_DIR)
	$(call run_stage,floorplan)

$(FLOW_DIR)/2_global.def: $(call content,$(FLOW_STAMP)-global,$(FLOW_DIR)/1_floorplan.def flow/global_place.tcl flow/scan_stitch.tcl constraints/func.sdc $(STAGE_HOOK_FILES))
	$(call run_stage,global_place)

$(FLOW_DIR)/3_placed.def: $(call content,$(FLOW_STAMP)-placed,$(FLOW_DIR)/2_global.def flow/detail_place.tcl $(STAGE_HOOK_FILES))
	$(call run_stage,detail_place)

$(FLOW_DIR)/4_cts.def: $(call content,$(FLOW_STAMP)-cts,$(FLOW_DIR)/3_placed.def flow/clock_tree.tcl flow/reset_tree.tcl constraints/func.sdc $(STAGE_HOOK_FILES))
	$(call run_stage,clock_tree)

$(FLOW_DIR)/5_global_route.def: $(call content,$(FLOW_STAMP)-global-route,$(FLOW_DIR)/4_cts.def flow/global_route.tcl $(STAGE_HOOK_FILES))
	$(call run_stage,global_route)

$(FLOW_DIR)/6_final.def: $(call content,$(FLOW_STAMP)-route,$(FLOW_DIR)/5_global_route.def flow/detail_route.tcl $(STAGE_HOOK_FILES))
	$(call run_stage,detail_route)

# Merge the cell and SRAM layouts into the routed DEF.
$(FLOW_DIR)/6_final.gds: $(call content,$(FLOW_STAMP)-gds,$(FLOW_DIR)/6_final.def flow/gds.py)
	python3 flow/gds.py $(FLOW_DIR) $(FLOW_DIR)/6_final.def $@ > $(FLOW_DIR)/gds.log 2>&1 || (tail -20 $(FLOW_DIR)/gds.log; exit 1)

# Repair the routed layout once more, on its parasitics extracted as the sign-off extracts them, and protect the pins
# that the antenna check finds over their ratio.
ECO_SPEF_DIR = $(FLOW_DIR)/eco_parasitics
$(FLOW_DIR)/7_eco.def: $(call content,$(FLOW_STAMP)-eco,$(FLOW_DIR)/6_final.def flow/eco.tcl flow/antenna_check.tcl scripts/extract_parasitics.tcl $(STAGE_HOOK_FILES))
	rm -rf $(ECO_SPEF_DIR) && mkdir -p $(ECO_SPEF_DIR)
	for pair in slow:max fast:min; do \
	  FLOW_DIR=$(FLOW_DIR) LAYOUT_DEF=$(FLOW_DIR)/6_final.def RC_CORNER=$${pair##*:} SPEF=$(ECO_SPEF_DIR)/6_final.$${pair%%:*}.spef \
	    openroad -threads $(THREADS) -exit -no_init scripts/extract_parasitics.tcl > $(ECO_SPEF_DIR)/$${pair%%:*}.log 2>&1 \
	    || { tail -20 $(ECO_SPEF_DIR)/$${pair%%:*}.log; exit 1; }; \
	done
	$(run_eco)

# Merge the cell and SRAM layouts into the repaired DEF.
$(FLOW_DIR)/7_eco.gds: $(call content,$(FLOW_STAMP)-eco-gds,$(FLOW_DIR)/7_eco.def flow/gds.py)
	python3 flow/gds.py $(FLOW_DIR) $(FLOW_DIR)/7_eco.def $@ > $(FLOW_DIR)/gds.log 2>&1 || (tail -20 $(FLOW_DIR)/gds.log; exit 1)

# Check the floorplan and scan targets on the legalised placement.
check-floorplan: $(FLOW_DIR)/3_placed.def
	python3 scripts/check_floorplan.py --floorplan $(FLOW_DIR)/1_floorplan.def --placed $(FLOW_DIR)/3_placed.def

# Run synthesis through global placement and its legalisation, with the checks that stop a landing.
flow-ci: $(FLOW_DIR)/3_placed.def check-floorplan
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(FLOW_DIR)/3_placed.def --out build/signoff/dph_top.early

picture: $(FLOW_DIR)/3_placed.png

$(FLOW_DIR)/3_placed.png: $(FLOW_DIR)/3_placed.def flow/picture.tcl
	FLOW_DIR=$(FLOW_DIR) QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -exit -no_init flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1

final-picture: $(FLOW_DIR)/6_final.png

$(FLOW_DIR)/6_final.png: $(FLOW_DIR)/6_final.def flow/picture.tcl
	FLOW_DIR=$(FLOW_DIR) PICTURE_STAGE=6_final QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -exit -no_init flow/picture.tcl > $(FLOW_DIR)/final_picture.log 2>&1
