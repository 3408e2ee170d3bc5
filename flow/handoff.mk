# Hand-off views of both levels

.PHONY: handoff handoff-part handoff-top handoff-clock handoff-readback handoff-check-cases

HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_PART := $(HANDOFF_DIR)/$(PART)
HANDOFF_TOP := $(HANDOFF_DIR)/$(TOP)
HANDOFF_READ := $(HANDOFF_DIR)/readback
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_DB := $(TOP_BUILD)/15_final.odb
handoff_role = $(if $(filter SS,$(1)),slow,$(if $(filter TT,$(1)),typical,fast))

# Pin map of the top's abstract
HANDOFF_PIN_MAP := --west 's_axis_*' rst_n 'scan_*' --notch 'tbuf_*' 'cpl_*' --south clk

handoff: handoff-part handoff-top handoff-clock handoff-readback handoff-check-cases
	@echo "handoff: every view in $(HANDOFF_DIR) is written and read back"

# Partition views, copied from its own targets
HANDOFF_PART_VIEWS := $(HANDOFF_PART)/$(PART).lef $(HANDOFF_PART)/$(PART).v \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PART)/$(PART)_$(call handoff_role,$(corner)).lib \
		$(HANDOFF_PART)/parasitics/$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_PART)/$(PART)_$(mode).sdc)

handoff-part: $(HANDOFF_PART_VIEWS)

$(HANDOFF_PART)/$(PART).lef: $(PART_BUILD)/$(PART).lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_PART)/$(PART)_%.lib: $(PART_BUILD)/$(PART)_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_PART)/$(PART)_%.sdc: $(PART_BUILD)/$(PART)_%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_PART)/$(PART).v: $(PART_BUILD)/$(PART)_final.v
	@mkdir -p $(@D)
	cp $< $@

# The partition's views session writes each corner's parasitics beside its model
$(HANDOFF_PART)/parasitics/%.spef: $(PART_BUILD)/$(PART)_$$(call handoff_role,$$*).lib
	@mkdir -p $(@D)
	cp $(PART_BUILD)/$(PART)_$(call handoff_role,$*).spef $@

# Top views
HANDOFF_TOP_MODELS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/$(TOP)_$(call handoff_role,$(corner)).lib)
HANDOFF_TOP_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/parasitics/$(corner).spef)
HANDOFF_TOP_VIEWS := $(HANDOFF_TOP)/$(TOP).lef $(HANDOFF_TOP)/$(TOP).v $(HANDOFF_TOP)/$(TOP).gds \
	$(HANDOFF_TOP)/$(TOP)_flat.gds $(HANDOFF_TOP_MODELS) $(HANDOFF_TOP_SPEF) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TOP)/$(TOP)_$(mode).sdc)

handoff-top: $(HANDOFF_TOP_VIEWS)

$(HANDOFF_TOP)/$(TOP).v: $(TOP_BUILD)/$(TOP)_final.v
	@mkdir -p $(@D)
	cp $< $@

# Abstract of the L, drawn from the final layout
$(HANDOFF_TOP)/$(TOP).lef: $(HANDOFF_DB) flow/handoff/top_abstract.tcl
	@mkdir -p $(@D)
	@echo "handoff: $(TOP) abstract"
	@HANDOFF_DB=$< HANDOFF_LEF=$@ $(PNR) flow/handoff/top_abstract.tcl >$(HANDOFF_TOP)/abstract.log 2>&1 \
		|| { tail -20 $(HANDOFF_TOP)/abstract.log; rm -f $@; exit 1; }
	@grep -E "^handoff:" $(HANDOFF_TOP)/abstract.log

# Timing models and parasitics, one corner a session, from constraints without the port driver
$(HANDOFF_TOP_MODELS) $(HANDOFF_TOP_SPEF) &: $(HANDOFF_DB) $(TOP_PART_VIEWS) flow/handoff/top_views.tcl \
		constraints/$(TOP).sdc
	@mkdir -p $(HANDOFF_TOP)
	@for corner in $(HANDOFF_CORNERS); do \
		echo "handoff: $(TOP) timing model $$corner"; \
		VIEW_CORNER=$$corner HANDOFF_TOP=$(HANDOFF_TOP) HANDOFF_DB=$(HANDOFF_DB) $(PNR) flow/handoff/top_views.tcl \
			>$(HANDOFF_TOP)/views_$$corner.log 2>&1 || { tail -20 $(HANDOFF_TOP)/views_$$corner.log; \
			rm -f $(HANDOFF_TOP_MODELS); exit 1; }; \
		grep -E "^views:" $(HANDOFF_TOP)/views_$$corner.log; \
	done

# Constraints of each mode with every budget resolved, one mode a session
$(HANDOFF_TOP)/$(TOP)_%.sdc: $(HANDOFF_DB) $(TOP_PART_VIEWS) flow/handoff/top_constraints.tcl constraints/$(TOP).sdc
	@mkdir -p $(@D)
	@echo "handoff: $(TOP) constraints $*"
	@SIGNOFF_MODE=$* HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SDC=$@ $(PNR) flow/handoff/top_constraints.tcl \
		>$(HANDOFF_TOP)/constraints_$*.log 2>&1 || { tail -20 $(HANDOFF_TOP)/constraints_$*.log; rm -f $@; exit 1; }
	@grep -E "^views:" $(HANDOFF_TOP)/constraints_$*.log

# GDS of the top alone and flat, each with the L drawn as its outline
define handoff_outline
	@mkdir -p $(@D)
	@echo "handoff: $(@F) outline"
	@taskset -c $(CPUS) klayout -zz -r flow/handoff/outline.py -rd gds_in=$(1) -rd gds_out=$@ \
		-rd def_file=$(TOP_BUILD)/$(TOP)_final.def -rd top=$(TOP) >$@.log 2>&1 || { tail -20 $@.log; rm -f $@; exit 1; }
	@grep -E "^outline:" $@.log
endef

$(HANDOFF_TOP)/$(TOP).gds: $(TOP_BUILD)/$(TOP)_own.gds $(TOP_BUILD)/$(TOP)_final.def flow/handoff/outline.py
	$(call handoff_outline,$<)

$(HANDOFF_TOP)/$(TOP)_flat.gds: $(TOP_BUILD)/$(TOP).gds $(TOP_BUILD)/$(TOP)_final.def flow/handoff/outline.py
	$(call handoff_outline,$<)

# Clock arrivals at every register and macro clock pin, from a flat run on the hand-off netlists and parasitics
# The table is the view. The check's verdict on the clock limits is printed
# and kept in the log, and a miss there does not stop the hand-off.
handoff-clock: $(HANDOFF_DIR)/clock_arrivals.tsv

HANDOFF_FLAT := FLAT_TOP_NETLIST=$(HANDOFF_TOP)/$(TOP).v FLAT_PART_NETLIST=$(HANDOFF_PART)/$(PART).v \
	FLAT_TOP_PARASITICS=$(HANDOFF_TOP)/parasitics FLAT_PART_PARASITICS=$(HANDOFF_PART)/parasitics

# A run is named by its corner for mode func, or CORNER_MODE
handoff_clock_corner = $(firstword $(subst _, ,$(1)))
HANDOFF_CLOCK_RUNS := SS FF SS_shift FF_shift

$(HANDOFF_DIR)/clock/clock_arrivals_%.txt: $(HANDOFF_TOP)/$(TOP).v $(HANDOFF_PART)/$(PART).v \
		$(HANDOFF_TOP)/parasitics/$$(call handoff_clock_corner,$$*).spef \
		$(HANDOFF_PART)/parasitics/$$(call handoff_clock_corner,$$*).spef flow/flat/clock_arrivals.tcl \
		flow/flat/load.tcl flow/flat/settings.tcl constraints/$(TOP).sdc
	@mkdir -p $(@D)
	@echo "handoff: flat clock arrivals at $*"
	@$(HANDOFF_FLAT) FLAT_CORNER=$(call handoff_clock_corner,$*) FLAT_MODE=$(or $(word 2,$(subst _, ,$*)),func) \
		FLAT_REPORT=$@ $(FLAT_TIMER) flow/flat/clock_arrivals.tcl \
		>$(@D)/clock_arrivals_$*.log 2>&1 || { tail -20 $(@D)/clock_arrivals_$*.log; rm -f $@; exit 1; }
	@grep "^flat:" $(@D)/clock_arrivals_$*.log

$(HANDOFF_DIR)/clock_arrivals.tsv: $(foreach run,$(HANDOFF_CLOCK_RUNS),$(HANDOFF_DIR)/clock/clock_arrivals_$(run).txt) \
		scripts/clock_arrivals.py
	@rm -f $@
	@python3 scripts/clock_arrivals.py \
		--report $(foreach run,$(HANDOFF_CLOCK_RUNS),$(run)=$(HANDOFF_DIR)/clock/clock_arrivals_$(run).txt) --handoff $@ \
		>$(HANDOFF_DIR)/clock/clock_arrivals.log 2>&1; echo "handoff: clock check exit $$?"
	@grep -E "insertion delay|skew across|PASS|FAIL" $(HANDOFF_DIR)/clock/clock_arrivals.log
	@test -s $@ || { echo "handoff: no arrival table written"; tail -5 $(HANDOFF_DIR)/clock/clock_arrivals.log; exit 1; }

# Read every view back into the tool that takes it, and fail on any error it reports
# Fillers and taps have no timing view, so the timer's black boxes for them are expected.
HANDOFF_FAULTS := [Ee]rror|ERROR|not found|STA-0366|STA-0471
HANDOFF_EXPECTED := module (FILLER|TAPCELL)[A-Za-z0-9_]* not found

define handoff_read
	@mkdir -p $(HANDOFF_READ)
	@$(2) >$(1).log 2>&1 || { tail -20 $(1).log; echo "handoff: read back failed, see $(1).log"; exit 1; }
	@if grep -E '$(HANDOFF_FAULTS)' $(1).log | grep -vE '$(HANDOFF_EXPECTED)' | head -5 | grep .; then \
		echo "handoff: faults in $(1).log"; exit 1; fi
	@grep -E "^(handoff|gds|abstract):|internal clock latency" $(1).log
	@touch $(1).done
endef

# Technology with the overlap layer, which the kit's file leaves commented out
HANDOFF_TECH := $(HANDOFF_DIR)/tech/asap7_tech_overlap.lef

HANDOFF_KIT := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7

$(HANDOFF_TECH): $(HANDOFF_KIT)/lef/asap7_tech_1x_201209.lef
	@mkdir -p $(@D)
	@sed -e 's/^#LAYER OVERLAP/LAYER OVERLAP/' -e 's/^#  TYPE OVERLAP ;/  TYPE OVERLAP ;/' -e 's/^#END OVERLAP/END OVERLAP/' \
		$< >$@
	@grep -q "^  TYPE OVERLAP ;" $@ || { echo "handoff: no overlap layer to free in $<"; rm -f $@; exit 1; }

HANDOFF_READS := $(foreach level,$(PART) $(TOP),$(foreach corner,$(HANDOFF_CORNERS), \
		$(HANDOFF_READ)/block_$(level).$(corner).done \
		$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_READ)/netlist_$(level).$(corner).$(mode).done))) \
	$(HANDOFF_READ)/abstract_$(TOP).done $(HANDOFF_READ)/gds_$(TOP).done $(HANDOFF_READ)/gds_$(TOP)_flat.done

handoff-readback: $(HANDOFF_READS)

# Names of a read: level, corner and mode, such as feeder_top.SS.func
handoff_level = $(word 1,$(subst ., ,$(1)))
handoff_corner = $(word 2,$(subst ., ,$(1)))
handoff_mode = $(word 3,$(subst ., ,$(1)))
handoff_view = $(HANDOFF_DIR)/$(call handoff_level,$(1))/$(call handoff_level,$(1))$(2)
handoff_model = $(call handoff_view,$(1),_$(call handoff_role,$(call handoff_corner,$(1))).lib)

# Abstract and timing model, with a small top that instantiates the block
$(HANDOFF_READ)/block_%.done: $(HANDOFF_TECH) $$(call handoff_view,$$*,.lef) $$(call handoff_model,$$*) \
		flow/handoff/read_block.tcl
	$(call handoff_read,$(HANDOFF_READ)/block_$*,READ_CELL=$(call handoff_level,$*) READ_TECH=$(word 1,$^) \
		READ_LEF=$(word 2,$^) READ_LIB=$(word 3,$^) READ_WRAPPER=$(HANDOFF_READ)/block_$*.v \
		taskset -c $(CPUS) openroad -exit -no_splash flow/handoff/read_block.tcl)

# Netlist with each corner's parasitics and each mode's constraints; the top links over the partition's model
handoff_block_libs = $(if $(filter $(TOP),$(call handoff_level,$(1))),$(call handoff_model,$(PART).$(call handoff_corner,$(1))))

$(HANDOFF_READ)/netlist_%.done: $$(call handoff_view,$$*,.v) \
		$(HANDOFF_DIR)/$$(call handoff_level,$$*)/parasitics/$$(call handoff_corner,$$*).spef \
		$$(call handoff_view,$$*,_$$(call handoff_mode,$$*).sdc) $$(call handoff_block_libs,$$*) \
		flow/handoff/read_netlist.tcl
	$(call handoff_read,$(HANDOFF_READ)/netlist_$*,READ_TOP=$(call handoff_level,$*) \
		READ_CORNER=$(call handoff_corner,$*) READ_NETLIST=$(word 1,$^) READ_SPEF=$(word 2,$^) READ_SDC=$(word 3,$^) \
		READ_BLOCK_LIBS="$(call handoff_block_libs,$*)" taskset -c $(CPUS) sta -exit -no_splash flow/handoff/read_netlist.tcl)

# Outline and pin sides of the top's abstract
$(HANDOFF_READ)/abstract_$(TOP).done: $(HANDOFF_TOP)/$(TOP).lef flow/handoff/check_lef.py
	$(call handoff_read,$(HANDOFF_READ)/abstract_$(TOP),python3 flow/handoff/check_lef.py --lef $< --macro $(TOP) \
		$(HANDOFF_PIN_MAP))

# GDS in KLayout, against the abstract's outline
$(HANDOFF_READ)/gds_%.done: $(HANDOFF_TOP)/%.gds $(HANDOFF_TOP)/$(TOP).lef flow/handoff/read_gds.py
	$(call handoff_read,$(HANDOFF_READ)/gds_$*,taskset -c $(CPUS) klayout -zz -r flow/handoff/read_gds.py \
		-rd gds_file=$< -rd top=$(TOP) -rd lef_file=$(HANDOFF_TOP)/$(TOP).lef -rd allow_empty='fake.*|$(PART)')

# The abstract check on broken copies of the abstract, and the GDS check on the top's GDS before its outline is drawn
handoff-check-cases: $(HANDOFF_TOP)/$(TOP).lef $(TOP_BUILD)/$(TOP)_own.gds
	python3 flow/handoff/test_check_lef.py --lef $< --macro $(TOP) --out $(HANDOFF_DIR)/cases \
		--west-pin rst_n --notch-pin tbuf_valid --south-pin clk --supply-pin VDD -- $(HANDOFF_PIN_MAP)
	@echo "handoff: the GDS check must fail on the top's GDS before its outline is drawn"
	@! taskset -c $(CPUS) klayout -zz -r flow/handoff/read_gds.py -rd gds_file=$(TOP_BUILD)/$(TOP)_own.gds \
		-rd top=$(TOP) -rd lef_file=$(HANDOFF_TOP)/$(TOP).lef -rd allow_empty='fake.*|$(PART)' \
		>$(HANDOFF_DIR)/cases/gds_before_outline.log 2>&1
	@grep -E "miss:|FAIL" $(HANDOFF_DIR)/cases/gds_before_outline.log | head -5
