# Feeder build

PART := decode_part
TOP := feeder_top
BUILD_DIR := build
PART_BUILD := $(BUILD_DIR)/$(PART)
TOP_BUILD := $(BUILD_DIR)/$(TOP)

# Cores and threads for every tool run
CPUS ?= 4-7
THREADS ?= 4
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

.PHONY: all synth-part synth-top place-part views-part picture-part equiv-part early early-part early-top \
	signoff-design ci clean-part FORCE
.SECONDEXPANSION:

all: place-part views-part synth-top

synth-part: $(PART_BUILD)/synth/$(PART).v
synth-top: $(TOP_BUILD)/synth/$(TOP).v
place-part: $(PART_BUILD)/reports/placed_timing_func.rpt
views-part: $(PART_BUILD)/$(PART)_slow.lib $(PART_BUILD)/$(PART)_typical.lib $(PART_BUILD)/$(PART)_fast.lib

include tools/tools.mk
-include flow/feeder_top.mk

# Picture of the placed partition
picture-part: $(PART_BUILD)/$(PART).def
	QT_QPA_PLATFORM=offscreen taskset -c $(CPUS) openroad -exit -no_splash flow/$(PART)/picture.tcl

# Constraints and taps of each level before routing
early: early-part early-top

early-part: $(PART_BUILD)/$(PART).def
	taskset -c $(CPUS) signoff run signoff/$(PART).toml --early $(PART_BUILD)/$(PART).def

early-top: $(TOP_BUILD)/synth/$(TOP).v views-part
	taskset -c $(CPUS) signoff run signoff/$(TOP).toml --early $(TOP_BUILD)/synth/$(TOP).v

# Design descriptions, lock and bench; the partition is tested where it stands, by the top's bench
signoff-design:
	taskset -c $(CPUS) signoff run signoff/$(PART).toml --only lock,design,bench,mutants \
		--out $(BUILD_DIR)/signoff/ci-$(PART) -j $(THREADS)
	taskset -c $(CPUS) signoff run signoff/$(TOP).toml --only lock,design,bench,mutants \
		--out $(BUILD_DIR)/signoff/ci-$(TOP) -j $(THREADS)

# Pieces that CI runs
ci: signoff-design place-part equiv-part early
ifneq ($(wildcard flow/feeder_top.mk),)
ci: check-floorplan-part check-floorplan-cases
endif

FORCE:

clean-part:
	rm -rf $(PART_BUILD)
