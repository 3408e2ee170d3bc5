# Top floorplan and placement

.PHONY: floorplan-top place-top cts-top route-top gds-top picture-top signoff-top check-floorplan \
	check-floorplan-top check-floorplan-part check-floorplan-cases

floorplan-top: $(TOP_BUILD)/4_scan.odb
place-top: $(TOP_BUILD)/reports/placed_timing_func.rpt check-floorplan-top
cts-top: $(TOP_BUILD)/8_cts.odb
route-top: $(TOP_BUILD)/$(TOP)_final.def
gds-top: $(TOP_BUILD)/$(TOP).gds $(TOP_BUILD)/$(TOP)_own.gds

# Top layout stages, each from the database of the one before
top_input_1_floorplan := $(TOP_BUILD)/synth/$(TOP).v $(PART_BUILD)/$(PART).lef
top_input_2_pins := $(TOP_BUILD)/1_floorplan.odb
top_input_3_grid := $(TOP_BUILD)/2_pins.odb
top_input_4_scan := $(TOP_BUILD)/3_grid.odb
top_input_5_place := $(TOP_BUILD)/4_scan.odb $(PART_BUILD)/$(PART)_slow.lib
top_input_6_stitch := $(TOP_BUILD)/5_place.odb $(PART_BUILD)/$(PART)_slow.lib
top_input_7_report := $(TOP_BUILD)/6_stitch.odb $(PART_BUILD)/$(PART)_slow.lib

# Stages after placement read the partition's views of every corner they time
TOP_PART_VIEWS := $(PART_BUILD)/$(PART)_slow.lib $(PART_BUILD)/$(PART)_typical.lib $(PART_BUILD)/$(PART)_fast.lib
TOP_PART_CLOCK := $(PART_BUILD)/reports/clock_SS.rpt $(PART_BUILD)/reports/clock_FF.rpt
top_input_8_cts := $(TOP_BUILD)/6_stitch.odb $(TOP_PART_VIEWS) $(TOP_PART_CLOCK)
top_input_9_repair := $(TOP_BUILD)/8_cts.odb $(TOP_PART_VIEWS)
top_input_10_hold := $(TOP_BUILD)/9_repair.odb $(TOP_PART_VIEWS) $(TOP_PART_CLOCK)
top_input_11_hold_shift := $(TOP_BUILD)/10_hold.odb $(TOP_PART_VIEWS)
top_input_12_route_global := $(TOP_BUILD)/11_hold_shift.odb $(TOP_PART_VIEWS)
top_input_13_route_detail := $(TOP_BUILD)/12_route_global.odb $(TOP_PART_VIEWS)
top_input_14_eco := $(TOP_BUILD)/13_route_detail.odb $(TOP_PART_VIEWS) $(TOP_PART_CLOCK)
top_input_15_final := $(TOP_BUILD)/14_eco.odb $(TOP_PART_VIEWS) $(TOP_PART_CLOCK)

# Scripts that a stage sources beside its own, settings and the common ones
TOP_STAGE_TCL := flow/$(TOP)/stage.tcl
TOP_CLOCK_TCL := $(TOP_STAGE_TCL) flow/$(TOP)/clock.tcl flow/$(PART)/clock.tcl
top_sources_6_stitch := $(TOP_STAGE_TCL)
top_sources_8_cts := $(TOP_CLOCK_TCL) flow/$(TOP)/scan_order.tcl
top_sources_9_repair := $(TOP_STAGE_TCL)
top_sources_10_hold := $(TOP_CLOCK_TCL)
top_sources_11_hold_shift := $(TOP_STAGE_TCL)
top_sources_12_route_global := $(TOP_STAGE_TCL)
top_sources_13_route_detail := $(TOP_STAGE_TCL)
top_sources_14_eco := $(TOP_CLOCK_TCL) tools/layout_eco.tcl
top_sources_15_final := $(TOP_CLOCK_TCL)

TOP_STAGES := 1_floorplan 2_pins 3_grid 4_scan 5_place 6_stitch 8_cts 9_repair 10_hold 11_hold_shift \
	12_route_global 13_route_detail 14_eco 15_final

$(patsubst %,$(TOP_BUILD)/%.sha,$(TOP_STAGES) 7_report): $(TOP_BUILD)/%.sha: FORCE $$(top_input_$$*)
	$(call stamp,flow/$(TOP)/$*.tcl flow/$(TOP)/settings.tcl $(top_sources_$*) $(COMMON_TCL) \
		constraints/$(TOP).sdc $(top_input_$*),$*)

$(patsubst %,$(TOP_BUILD)/%.odb,$(TOP_STAGES)): $(TOP_BUILD)/%.odb: $(TOP_BUILD)/%.sha
	@echo "layout: $(TOP) $*"
	@$(PNR) flow/$(TOP)/$*.tcl >$(TOP_BUILD)/$*.log 2>&1 || { tail -30 $(TOP_BUILD)/$*.log; exit 1; }
	@grep -E "^(scan|timing|floorplan|clock|route):" $(TOP_BUILD)/$*.log || true

$(TOP_BUILD)/$(TOP).def $(TOP_BUILD)/$(TOP)_placed.v: $(TOP_BUILD)/6_stitch.odb
$(TOP_BUILD)/$(TOP)_final.def $(TOP_BUILD)/$(TOP)_final.v: $(TOP_BUILD)/15_final.odb

# GDS of the routed top, once with the partitions' layouts merged in and once with them left empty
TOP_GDS_LEFS = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(KIT_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PART_BUILD)/$(PART).lef

$(TOP_BUILD)/$(TOP).gds: $(TOP_BUILD)/$(TOP)_final.def $(TOP_BUILD)/15_final.odb $(PART_BUILD)/$(PART).gds flow/common/gds.py
	@echo "layout: $(TOP) gds with the partitions"
	@taskset -c $(CPUS) klayout -zz -r flow/common/gds.py -rd def_file=$< -rd out_file=$@ -rd top=$(TOP) \
		-rd tech_file=$(KIT_DIR)/KLayout/asap7.lyt -rd lef_files="$(TOP_GDS_LEFS)" \
		-rd gds_files="$(PART_CELL_GDS) $(PART_BUILD)/$(PART).gds" -rd allow_empty='fake.*' \
		>$(TOP_BUILD)/gds.log 2>&1 || { tail -20 $(TOP_BUILD)/gds.log; exit 1; }
	@grep -E "^gds: wrote" $(TOP_BUILD)/gds.log

$(TOP_BUILD)/$(TOP)_own.gds: $(TOP_BUILD)/$(TOP)_final.def $(TOP_BUILD)/15_final.odb flow/common/gds.py
	@echo "layout: $(TOP) gds of the top alone"
	@taskset -c $(CPUS) klayout -zz -r flow/common/gds.py -rd def_file=$< -rd out_file=$@ -rd top=$(TOP) \
		-rd tech_file=$(KIT_DIR)/KLayout/asap7.lyt -rd lef_files="$(TOP_GDS_LEFS)" \
		-rd gds_files="$(PART_CELL_GDS)" -rd allow_empty='$(PART)' \
		>$(TOP_BUILD)/gds_own.log 2>&1 || { tail -20 $(TOP_BUILD)/gds_own.log; exit 1; }
	@grep -E "^gds: wrote" $(TOP_BUILD)/gds_own.log

# Whole sign-off of the routed top; the partition's own run must stand on the same GDS and RTL
signoff-top: route-top gds-top
	taskset -c $(CPUS) signoff run signoff/$(TOP).toml $(SIGNOFF_FLAGS)

$(TOP_BUILD)/reports/placed_timing_func.rpt: $(TOP_BUILD)/7_report.sha
	@echo "layout: $(TOP) 7_report"
	@$(PNR) flow/$(TOP)/7_report.tcl >$(TOP_BUILD)/7_report.log 2>&1 || { tail -30 $(TOP_BUILD)/7_report.log; exit 1; }
	@grep -E "^(timing|density|route):" $(TOP_BUILD)/7_report.log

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

# Picture of the routed top for the README
picture-top: runs/$(TOP).png

runs/$(TOP).png: $(TOP_BUILD)/$(TOP)_final.def flow/$(TOP)/picture.tcl
	QT_QPA_PLATFORM=offscreen taskset -c $(CPUS) openroad -exit -no_splash flow/$(TOP)/picture.tcl
