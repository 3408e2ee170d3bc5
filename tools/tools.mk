# Synthesis, layout and equivalence commands

PIN := taskset -c $(CPUS)
PNR := $(PIN) laypnr -exit -no_splash -threads $(THREADS)
COMMON_TCL := flow/common/kit.tcl flow/common/stage.tcl flow/common/scan.tcl tools/layout.tcl

# Four-state simulation for the project's own checks; the script fills in the fields
FOUR_STATE_SIM := $(PIN) poppy sim -f {files} --top {top} {plusargs}
export FOUR_STATE_SIM

# Bench run in four states with one parameter of its top: $(1) file list, $(2) top, $(3) NAME=VALUE, $(4) plusargs
BENCH_SIM = $(PIN) poppy sim --threads 4 -f $(1) --top $(2) -G $(3) $(4)

# Synthesis of a level: $(1) top, $(2) build folder, $(3) sources, $(4) constraints, $(5) black boxes,
# $(6) modules kept whole
define synthesize
	@mkdir -p $(2)/synth
	@printf '%s\n' $(3) >$(2)/synth/files.txt
	@rm -rf $(2)/synth/stages
	@echo "synthesis: $(1)"
	@SYNTH_TOP=$(1) SYNTH_OUT=$(2)/synth SYNTH_FILES=$(2)/synth/files.txt SYNTH_SDC=$(4) \
		SYNTH_THREADS=$(THREADS) SYNTH_BLACKBOX='$(5)' SYNTH_KEEP='$(6)' \
		$(PIN) gatesyn tools/synth.tcl >$(2)/synth/synth.log 2>&1 \
		|| { tail -30 $(2)/synth/synth.log; exit 1; }
	@grep -E "FLOW-04[0-2]|OUT-0|Error" $(2)/synth/synth.log || true
endef

# Partition synthesis
$(PART_BUILD)/synth/inputs.sha: FORCE
	$(call stamp,$(PART_FILES) constraints/$(PART).sdc tools/synth.tcl flow/common/kit.tcl,$(PART_FILES))

$(PART_BUILD)/synth/$(PART).v: $(PART_BUILD)/synth/inputs.sha
	$(call synthesize,$(PART),$(PART_BUILD),$(PART_FILES),constraints/$(PART).sdc,)

# Top synthesis, with the partitions as black boxes
# The writer's link gathers stay whole, so that each keeps its stage of the
# line chain and is placed beside its partition.
$(TOP_BUILD)/synth/inputs.sha: FORCE
	$(call stamp,$(TOP_FILES) constraints/$(TOP).sdc tools/synth.tcl flow/common/kit.tcl,$(TOP_FILES))

$(TOP_BUILD)/synth/$(TOP).v: $(TOP_BUILD)/synth/inputs.sha
	$(call synthesize,$(TOP),$(TOP_BUILD),$(TOP_FILES),constraints/$(TOP).sdc,$(PART),tensor_writer_link)

# Partition layout stages, each from the database of the one before
part_input_1_floorplan := $(PART_BUILD)/synth/$(PART).v
part_input_2_grid := $(PART_BUILD)/1_floorplan.odb
part_input_3_pins := $(PART_BUILD)/2_grid.odb
part_input_4_scan := $(PART_BUILD)/3_pins.odb
part_input_5_place := $(PART_BUILD)/4_scan.odb
part_input_6_stitch := $(PART_BUILD)/5_place.odb
part_input_7_report := $(PART_BUILD)/6_stitch.odb
part_input_8_cts := $(PART_BUILD)/6_stitch.odb
part_input_9_repair := $(PART_BUILD)/8_cts.odb
part_input_10_hold := $(PART_BUILD)/9_repair.odb
part_input_11_hold_shift := $(PART_BUILD)/10_hold.odb
part_input_12_route_global := $(PART_BUILD)/11_hold_shift.odb
part_input_13_route_detail := $(PART_BUILD)/12_route_global.odb
part_input_14_eco := $(PART_BUILD)/13_route_detail.odb
part_input_15_final := $(PART_BUILD)/14_eco.odb
part_input_16_views := $(PART_BUILD)/15_final.odb
part_input_17_abstract := $(PART_BUILD)/15_final.odb
part_input_report_clock := $(PART_BUILD)/15_final.odb

# Scripts that a stage sources beside its own, settings and the common ones
part_sources_8_cts := flow/$(PART)/clock.tcl
part_sources_14_eco := flow/$(PART)/clock.tcl
part_sources_report_clock := flow/$(PART)/clock.tcl

PART_STAGES := 1_floorplan 2_grid 3_pins 4_scan 5_place 6_stitch 8_cts 9_repair 10_hold 11_hold_shift \
	12_route_global 13_route_detail 14_eco 15_final

$(patsubst %,$(PART_BUILD)/%.sha,$(PART_STAGES) 7_report 16_views 17_abstract report_clock): $(PART_BUILD)/%.sha: \
		FORCE $$(part_input_$$*)
	$(call stamp,flow/$(PART)/$*.tcl flow/$(PART)/settings.tcl $(part_sources_$*) $(COMMON_TCL) constraints/$(PART).sdc \
		$(part_input_$*),$*)

$(patsubst %,$(PART_BUILD)/%.odb,$(PART_STAGES)): $(PART_BUILD)/%.odb: $(PART_BUILD)/%.sha
	@echo "layout: $(PART) $*"
	@$(PNR) flow/$(PART)/$*.tcl >$(PART_BUILD)/$*.log 2>&1 || { tail -30 $(PART_BUILD)/$*.log; exit 1; }
	@grep -E "^(scan|timing|floorplan|clock|route):" $(PART_BUILD)/$*.log || true

$(PART_BUILD)/$(PART).def $(PART_BUILD)/$(PART)_placed.v: $(PART_BUILD)/6_stitch.odb
$(PART_BUILD)/$(PART)_final.def $(PART_BUILD)/$(PART)_final.v: $(PART_BUILD)/15_final.odb

$(PART_BUILD)/reports/placed_timing_func.rpt: $(PART_BUILD)/7_report.sha
	@echo "layout: $(PART) 7_report"
	@$(PNR) flow/$(PART)/7_report.tcl >$(PART_BUILD)/7_report.log 2>&1 || { tail -30 $(PART_BUILD)/7_report.log; exit 1; }
	@if grep -E "STA-0366|STA-0471|not found" $(PART_BUILD)/7_report.log; then \
		echo "constraints name objects that do not exist"; exit 1; fi
	@grep -E "^timing:" $(PART_BUILD)/7_report.log

# Clock targets of the routed partition, one corner a session
PART_CORNERS := SS TT FF

$(patsubst %,$(PART_BUILD)/reports/clock_%.rpt,$(PART_CORNERS)) &: $(PART_BUILD)/report_clock.sha
	@for corner in $(PART_CORNERS); do \
		echo "layout: $(PART) report_clock $$corner"; \
		REPORT_CORNER=$$corner REPORT_DB=$(PART_BUILD)/15_final.odb $(PNR) flow/$(PART)/report_clock.tcl \
			>$(PART_BUILD)/report_clock_$$corner.log 2>&1 || { grep -E "^clock:" $(PART_BUILD)/report_clock_$$corner.log; \
			tail -5 $(PART_BUILD)/report_clock_$$corner.log; exit 1; }; \
		grep -E "^clock:" $(PART_BUILD)/report_clock_$$corner.log; \
	done

# Timing views of the routed partition, one corner a session, from constraints without the port driver
PART_VIEWS := SS:slow TT:typical FF:fast

$(foreach view,$(PART_VIEWS),$(PART_BUILD)/$(PART)_$(lastword $(subst :, ,$(view))).lib) &: $(PART_BUILD)/16_views.sha
	@for view in $(PART_VIEWS); do \
		corner=$${view%%:*}; \
		echo "layout: $(PART) 16_views $$corner"; \
		VIEW_CORNER=$$corner TIMING_VIEW=1 $(PNR) flow/$(PART)/16_views.tcl >$(PART_BUILD)/16_views_$$corner.log 2>&1 \
			|| { tail -30 $(PART_BUILD)/16_views_$$corner.log; exit 1; }; \
		grep -E "^views:" $(PART_BUILD)/16_views_$$corner.log; \
	done

# Abstract and hand-off constraints of the routed partition, one mode a session
$(PART_BUILD)/$(PART).lef $(PART_BUILD)/$(PART)_func.sdc $(PART_BUILD)/$(PART)_shift.sdc &: $(PART_BUILD)/17_abstract.sha
	@for mode in func shift; do \
		echo "layout: $(PART) 17_abstract $$mode"; \
		SIGNOFF_MODE=$$mode $(PNR) flow/$(PART)/17_abstract.tcl >$(PART_BUILD)/17_abstract_$$mode.log 2>&1 \
			|| { tail -30 $(PART_BUILD)/17_abstract_$$mode.log; exit 1; }; \
		grep -E "^views:" $(PART_BUILD)/17_abstract_$$mode.log; \
	done

# Equivalence of the partition's last flow netlist with its RTL
equiv-part: $(PART_BUILD)/6_stitch.odb
	tools/eqcheck.sh $(PART) $(PART_BUILD)/6_stitch.odb $(PART_BUILD)/synth/stages $(PART_BUILD)/synth/files.txt

# Equivalence of the top's synthesized netlist with its RTL, the partitions as black boxes
.PHONY: equiv-top-synth
equiv-top-synth: $(TOP_BUILD)/synth/$(TOP).v
	tools/eqcheck.sh $(TOP) $< $(TOP_BUILD)/synth/stages $(TOP_BUILD)/synth/files.txt $(PART)

# Scan shift simulation of a netlist, in four states and without timing; the script fills in the fields
SCAN_SIM := $(PIN) poppy sim --threads $(THREADS) -nospecify --timescale 1ns/1ps -f {files} --top {top} {plusargs}
export SCAN_SIM

# Name that hold repair gives the buffers it inserts (hold1, hold2, ...)
HOLD_BUFFER_PREFIX := hold

# Static timing of the flat runs
FLAT_TIMER := $(PNR)
