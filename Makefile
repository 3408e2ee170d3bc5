# Feeder build

PART := decode_part
TOP := feeder_top
BUILD_DIR := build
PART_BUILD := $(BUILD_DIR)/$(PART)
TOP_BUILD := $(BUILD_DIR)/$(TOP)

# Cores and threads for every tool run
# Layout runs repeat exactly only at a fixed thread count, so the count is
# pinned and only the cores it runs on may change. The sign-off command's
# simulations are independent runs and may take more cores.
CPUS ?= 0-7
override THREADS := 8
SIGNOFF_CPUS ?= 0-14
SIGNOFF_JOBS ?= 12
export CPUS THREADS

# RTL file lists, kept in the design descriptions
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
PART_FILES ?= $(call design_files,designs/$(PART).json)
TOP_FILES ?= $(call design_files,design.json)

# Rewrite a stamp only when the hash of its inputs' content changes
# A stage that depends on a stamp is then redone on a change of content, not of dates.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

.PHONY: all synth-part synth-top place-part route-part views-part picture-part signoff-part equiv-part early \
	early-part early-top signoff-design signoff ci clean-part FORCE
.SECONDEXPANSION:

all: place-part route-part views-part synth-top

synth-part: $(PART_BUILD)/synth/$(PART).v
synth-top: $(TOP_BUILD)/synth/$(TOP).v
place-part: $(PART_BUILD)/reports/placed_timing_func.rpt
route-part: $(PART_BUILD)/$(PART)_final.def $(PART_BUILD)/reports/clock_SS.rpt
views-part: $(PART_BUILD)/$(PART).gds $(PART_BUILD)/$(PART).lef $(PART_BUILD)/$(PART)_func.sdc \
	$(PART_BUILD)/$(PART)_shift.sdc $(PART_BUILD)/$(PART)_slow.lib $(PART_BUILD)/$(PART)_typical.lib \
	$(PART_BUILD)/$(PART)_fast.lib

include tools/tools.mk
-include flow/feeder_top.mk
include scripts/checks.mk
include flow/handoff.mk
include protocol/model.mk

# GDS of the routed partition, from the kit's cell layouts; the macros have none and stay empty
KIT_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
PART_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(KIT_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(patsubst %,$(KIT_DIR)/lef/%.lef,fakeram_256x128 fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64)
PART_CELL_GDS := $(KIT_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

$(PART_BUILD)/$(PART).gds: $(PART_BUILD)/$(PART)_final.def $(PART_BUILD)/15_final.odb flow/common/gds.py
	@echo "layout: $(PART) gds"
	@taskset -c $(CPUS) klayout -zz -r flow/common/gds.py -rd def_file=$< -rd out_file=$@ -rd top=$(PART) \
		-rd tech_file=$(KIT_DIR)/KLayout/asap7.lyt -rd lef_files="$(PART_LEFS)" -rd gds_files="$(PART_CELL_GDS)" \
		-rd allow_empty='fake.*' >$(PART_BUILD)/gds.log 2>&1 || { tail -20 $(PART_BUILD)/gds.log; exit 1; }
	@grep -E "^gds: wrote" $(PART_BUILD)/gds.log

# Picture of the routed partition for the README
picture-part: runs/$(PART).png

runs/$(PART).png: $(PART_BUILD)/$(PART)_final.def flow/$(PART)/picture.tcl
	QT_QPA_PLATFORM=offscreen taskset -c $(CPUS) openroad -exit -no_splash flow/$(PART)/picture.tcl

# Whole sign-off of the routed partition
# SIGNOFF_FLAGS passes options to both levels' runs, such as --record.
SIGNOFF_FLAGS ?=
signoff-part: route-part views-part
	taskset -c $(CPUS) signoff run signoff/$(PART).toml $(SIGNOFF_FLAGS)

# Every level from its sources to GDS, each level's whole sign-off run, then the project's own checks
# Each step runs even when an earlier one fails, and the target fails if any did.
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-part || status=1; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	exit $$status

# Constraints and taps of each level before routing
early: early-part early-top

early-part: $(PART_BUILD)/$(PART).def
	taskset -c $(CPUS) signoff run signoff/$(PART).toml --early $(PART_BUILD)/$(PART).def

early-top: $(TOP_BUILD)/synth/$(TOP).v views-part
	taskset -c $(CPUS) signoff run signoff/$(TOP).toml --early $(TOP_BUILD)/synth/$(TOP).v

# Design descriptions, lock, bench, mutants and coverage; the partition is tested where it stands, by the top's bench
signoff-design:
	taskset -c $(SIGNOFF_CPUS) signoff run signoff/$(PART).toml --only lock,design,bench,mutants,coverage \
		--out $(BUILD_DIR)/signoff/ci-$(PART) -j $(SIGNOFF_JOBS)
	taskset -c $(SIGNOFF_CPUS) signoff run signoff/$(TOP).toml --only lock,design,bench,mutants,coverage \
		--out $(BUILD_DIR)/signoff/ci-$(TOP) -j $(SIGNOFF_JOBS)

# Pieces that CI runs
ci: signoff-design place-part equiv-part early xcheck xcheck-bad switch-check segment-end six-decoders unloaded-outputs
ifneq ($(wildcard flow/feeder_top.mk),)
ci: check-floorplan-part check-floorplan-cases
endif

FORCE:

clean-part:
	rm -rf $(PART_BUILD)
