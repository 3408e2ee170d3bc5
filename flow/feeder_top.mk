# Top floorplan and placement

.PHONY: floorplan-top place-top check-floorplan check-floorplan-top check-floorplan-part \
	check-floorplan-cases

floorplan-top: $(TOP_BUILD)/4_scan.odb
place-top: $(TOP_BUILD)/reports/placed_timing_func.rpt check-floorplan-top

# Top layout stages, each from the database of the one before
top_input_1_floorplan := $(TOP_BUILD)/synth/$(TOP).v $(PART_BUILD)/$(PART).lef
top_input_2_pins := $(TOP_BUILD)/1_floorplan.odb
top_input_3_grid := $(TOP_BUILD)/2_pins.odb
top_input_4_scan := $(TOP_BUILD)/3_grid.odb
top_input_5_place := $(TOP_BUILD)/4_scan.odb $(PART_BUILD)/$(PART)_slow.lib
top_input_6_stitch := $(TOP_BUILD)/5_place.odb $(PART_BUILD)/$(PART)_slow.lib
top_input_7_report := $(TOP_BUILD)/6_stitch.odb $(PART_BUILD)/$(PART)_slow.lib

TOP_STAGES := 1_floorplan 2_pins 3_grid 4_scan 5_place 6_stitch

$(patsubst %,$(TOP_BUILD)/%.sha,$(TOP_STAGES) 7_report): $(TOP_BUILD)/%.sha: FORCE $$(top_input_$$*)
	$(call stamp,flow/$(TOP)/$*.tcl flow/$(TOP)/settings.tcl $(COMMON_TCL) constraints/$(TOP).sdc \
		$(top_input_$*),$*)

$(patsubst %,$(TOP_BUILD)/%.odb,$(TOP_STAGES)): $(TOP_BUILD)/%.odb: $(TOP_BUILD)/%.sha
	@echo "layout: $(TOP) $*"
	@$(PNR) flow/$(TOP)/$*.tcl >$(TOP_BUILD)/$*.log 2>&1 || { tail -30 $(TOP_BUILD)/$*.log; exit 1; }
	@grep -E "^(scan|timing|floorplan):" $(TOP_BUILD)/$*.log || true

$(TOP_BUILD)/$(TOP).def $(TOP_BUILD)/$(TOP)_placed.v: $(TOP_BUILD)/6_stitch.odb

$(TOP_BUILD)/reports/placed_timing_func.rpt: $(TOP_BUILD)/7_report.sha
	@echo "layout: $(TOP) 7_report"
	@$(PNR) flow/$(TOP)/7_report.tcl >$(TOP_BUILD)/7_report.log 2>&1 || { tail -30 $(TOP_BUILD)/7_report.log; exit 1; }
	@grep -E "^(timing|density):" $(TOP_BUILD)/7_report.log

# Floorplan and scan checks of each level's placed DEF
KIT_LEF_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lef
CELL_LEFS := $(KIT_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEFS := $(patsubst %,$(KIT_LEF_DIR)/%.lef,fakeram_256x128 fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64)

check-floorplan: check-floorplan-part check-floorplan-top

check-floorplan-top: $(TOP_BUILD)/$(TOP).def
	python3 scripts/check_floorplan.py --level $(TOP) --def $< --settings flow/$(TOP)/settings.tcl \
		--lef $(CELL_LEFS) $(PART_BUILD)/$(PART).lef

check-floorplan-part: $(PART_BUILD)/$(PART).def
	python3 scripts/check_floorplan.py --level $(PART) --def $< --settings flow/$(PART)/settings.tcl \
		--lef $(CELL_LEFS) $(MACRO_LEFS)

# The check must fail on each bad case and pass on the baselines
check-floorplan-cases:
	python3 scripts/test_check_floorplan.py

# Picture of the placed top
picture-top: $(TOP_BUILD)/$(TOP).def
	QT_QPA_PLATFORM=offscreen taskset -c $(CPUS) openroad -exit -no_splash flow/$(TOP)/picture.tcl
