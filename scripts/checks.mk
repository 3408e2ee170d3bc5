# Own checks

.PHONY: own-checks own-checks-part check-scripts switch-check segment-end six-decoders \
	scan-shift-part utilization-part vt-share-part hold-share-part \
	scan-shift-final-part scan-shift-top utilization-final-part utilization-top vt-share-final \
	hold-share-final-part hold-share-top clock-arrivals clock-correlation flat-timing \
	unloaded-outputs unloaded-part unloaded-top unloaded-final-part unloaded-final-top

CHECKS_DIR := $(BUILD_DIR)/checks
FLAT_DIR := $(CHECKS_DIR)/flat

# Kit views that the checks read
CHECK_KIT := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
CHECK_CELL_LEFS := $(CHECK_KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(CHECK_KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
CHECK_MACRO_LEFS := $(patsubst %,$(CHECK_KIT)/lef/%.lef,fakeram_256x128 fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64)
CHECK_LIBERTY := $(sort $(wildcard $(CHECK_KIT)/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*)) \
	$(sort $(wildcard $(CHECK_KIT)/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*))
CHECK_MODELS := $(wildcard sram/*.sv tb/cells/*.sv)

# Inputs of the final checks, as the sign-off runs export them
PART_FINAL_NETLIST ?= $(BUILD_DIR)/signoff/$(PART)/layout/final.v
PART_FINAL_DEF ?= $(BUILD_DIR)/signoff/$(PART)/layout/final.def
TOP_FINAL_NETLIST ?= $(BUILD_DIR)/signoff/$(TOP)/layout/final.v
TOP_FINAL_DEF ?= $(BUILD_DIR)/signoff/$(TOP)/layout/final.def

# Run a check with its output kept in the checks folder, and pass on its exit code: $(1) log name, $(2) command
define run_check
	@mkdir -p $(CHECKS_DIR)
	@{ $(2); echo $$? >$(CHECKS_DIR)/$(1).code; } 2>&1 | tee $(CHECKS_DIR)/$(1).log; exit $$(cat $(CHECKS_DIR)/$(1).code)
endef

scan_shift = python3 scripts/scan_shift.py --liberty $(CHECK_LIBERTY) --models $(CHECK_MODELS)
utilization = python3 scripts/utilization.py
vt_share = python3 scripts/vt_share.py
hold_share = python3 scripts/hold_share.py --prefix $(HOLD_BUFFER_PREFIX)
part_lefs = --lef $(CHECK_CELL_LEFS) $(CHECK_MACRO_LEFS)
top_lefs = --lef $(CHECK_CELL_LEFS) $(CHECK_MACRO_LEFS) $(PART_BUILD)/$(PART).lef

# Cell outputs without a load
# A full adder in the top column of a sum is used for its sum alone, because
# the kit has no three-input XOR and two XOR2 cells take more area. The context
# RAM's bits 255 to 201 and the zero fields of the first-level lookup entries
# (bits 15 to 0, 29 and 28 of each) are never read.
UNLOADED_PINS := 'FAx1_*/CON'
UNLOADED_PART_BITS := u_engine.u_context_memory.u_macro/rd_out=255:201 \
	u_engine.u_first_level.u_macro/rd_out=15:0,29:28,47:32,61:60,79:64,93:92,111:96,125:124
unloaded_outputs = python3 scripts/unloaded_outputs.py --lef $(CHECK_CELL_LEFS) $(CHECK_MACRO_LEFS) \
	--allow-pins $(UNLOADED_PINS)

unloaded-outputs: unloaded-part unloaded-top

unloaded-part: $(PART_BUILD)/synth/$(PART).v
	$(call run_check,unloaded_part,$(unloaded_outputs) --netlist $< --top $(PART) --allow-bits $(UNLOADED_PART_BITS))

unloaded-top: $(TOP_BUILD)/synth/$(TOP).v $(PART_BUILD)/synth/$(PART).v
	$(call run_check,unloaded_top,$(unloaded_outputs) --netlist $^ --top $(TOP) --boundary $(PART))

unloaded-final-part:
	$(call run_check,unloaded_final_part,$(unloaded_outputs) --netlist $(PART_FINAL_NETLIST) --top $(PART) \
		--allow-bits $(UNLOADED_PART_BITS))

unloaded-final-top:
	$(call run_check,unloaded_final_top,$(unloaded_outputs) --netlist $(TOP_FINAL_NETLIST) $(PART_FINAL_NETLIST) \
		--top $(TOP) --boundary $(PART))

# Checks that run on the placed partition
own-checks-part: scan-shift-part utilization-part vt-share-part hold-share-part

scan-shift-part: $(PART_BUILD)/$(PART)_placed.v
	$(call run_check,scan_shift_part,$(scan_shift) --netlist $< --top $(PART) --chains 8 \
		--out $(CHECKS_DIR)/scan_shift/$(PART)_placed)

utilization-part: $(PART_BUILD)/$(PART).def
	$(call run_check,utilization_part,$(utilization) --level $(PART) --def $< $(part_lefs))

vt-share-part: $(PART_BUILD)/$(PART).def
	$(call run_check,vt_share_part,$(vt_share) --def $< $(part_lefs))

hold-share-part: $(PART_BUILD)/$(PART).def
	$(call run_check,hold_share_part,$(hold_share) --level $(PART) --def $< $(part_lefs))

# Checks of the final layouts of both levels
# Their inputs come from the sign-off runs, so a missing one fails in the script rather than starting a build.
own-checks: xcheck switch-check segment-end six-decoders scan-shift-final-part scan-shift-top utilization-final-part utilization-top vt-share-final \
	hold-share-final-part hold-share-top clock-arrivals clock-correlation flat-timing unloaded-final-part unloaded-final-top

# Four-state reset check of the RTL, and its failure when reset is released too early
xcheck:
	python3 scripts/xcheck.py

xcheck-bad:
	! python3 scripts/xcheck.py --release-early --out $(BUILD_DIR)/bench/xcheck-bad

# Context switch distances, measured by run switch through its own top, which the sign-off bench can't take
# The run reads the symbol loops' table reads inside the partitions, and the
# sign-off bench allows no such reference and twelve runs at most.
SWITCH_DIR := $(BUILD_DIR)/bench/switch
switch-check:
	@mkdir -p $(SWITCH_DIR)
	@python3 -c "import glob, json; design = json.load(open('design.json')); \
		print('\n'.join(design['files'] + sorted(glob.glob('sram/*.sv')) + design['bench']['files'] + ['tb/switch_tb.sv']))" \
		>$(SWITCH_DIR)/files.f
	@echo "switch: building the bench with top switch_tb"
	@$(PIN) verilator --binary --timing -Wno-fatal -j $(THREADS) --timescale 1ns/1ps --top-module switch_tb \
		--Mdir $(SWITCH_DIR)/obj -o switch_tb -f $(SWITCH_DIR)/files.f >$(SWITCH_DIR)/build.log 2>&1 \
		|| { tail -20 $(SWITCH_DIR)/build.log; exit 1; }
	@echo "switch: running +test=switch"
	@$(SWITCH_DIR)/obj/switch_tb +test=switch +period_ns=1.111 >$(SWITCH_DIR)/run.log 2>&1; status=$$?; \
		grep -E '^(switch|summary|BENCH)' $(SWITCH_DIR)/run.log; \
		test $$status -eq 0 && grep -q '^BENCH PASS' $(SWITCH_DIR)/run.log

# Judge a bench run from its exit code and log: $(1) check name, $(2) log, $(3) line that the log must hold
define bench_verdict
	status=$$?; grep -E '^(feeder_tb: bench|FAULT|summary|BENCH)' $(2); \
		test $$status -eq 0 && grep -q '^$(3)' $(2) && ! grep -q '^FAULT' $(2) && grep -q '^BENCH PASS' $(2) \
		|| { echo "$(1): FAIL, see $(2)"; exit 1; }
endef

# Segment ends one byte into a line after a stuffed pair, checked by run segment_end
# The sign-off bench takes twelve runs at most and the design description has
# twelve, so this run is built and judged here, in both simulators.
SEGMENT_END_DIR := $(BUILD_DIR)/bench/segment_end
segment-end:
	@mkdir -p $(SEGMENT_END_DIR)
	@python3 -c "import glob, json; design = json.load(open('design.json')); \
		print('\n'.join(design['files'] + sorted(glob.glob('sram/*.sv')) + design['bench']['files']))" \
		>$(SEGMENT_END_DIR)/files.f
	@echo "segment-end: building the bench"
	@$(PIN) verilator --binary --timing -Wno-fatal -j 4 --timescale 1ns/1ps --top-module feeder_tb \
		--Mdir $(SEGMENT_END_DIR)/obj -o feeder_tb -f $(SEGMENT_END_DIR)/files.f >$(SEGMENT_END_DIR)/build.log 2>&1 \
		|| { tail -20 $(SEGMENT_END_DIR)/build.log; exit 1; }
	@echo "segment-end: running +test=segment_end"
	@$(SEGMENT_END_DIR)/obj/feeder_tb +test=segment_end +period_ns=1.111 >$(SEGMENT_END_DIR)/run.log 2>&1; \
		$(call bench_verdict,segment-end,$(SEGMENT_END_DIR)/run.log,feeder_tb: bench built for 8 decoders)
	@echo "segment-end: running +test=segment_end in four states"
	@$(call BENCH_SIM,$(SEGMENT_END_DIR)/files.f,feeder_tb,DECODERS=8,+test=segment_end +period_ns=1.111) \
		>$(SEGMENT_END_DIR)/four_state.log 2>&1; \
		$(call bench_verdict,segment-end,$(SEGMENT_END_DIR)/four_state.log,feeder_tb: bench built for 8 decoders)

# The top at six decoders, the smallest count that it accepts, checked by run six_decoders
# The sign-off bench may not override the design's parameters, so tb/feeder_tb.sv
# leaves the count of its dut at the default, and this check compiles a copy of it
# that passes DECODERS on. The run goes through both simulators, because an
# out-of-range select at six decoders shows in the first one alone.
SIX_DECODERS_DIR := $(BUILD_DIR)/bench/six_decoders
six-decoders:
	@mkdir -p $(SIX_DECODERS_DIR)
	@python3 -c "import glob, json, sys; design = json.load(open('design.json')); \
		bench = open('tb/feeder_tb.sv').read(); instance = '    feeder_top dut (\n'; \
		bench.count(instance) == 1 or sys.exit('six-decoders: tb/feeder_tb.sv has no single dut instance'); \
		copy = '$(SIX_DECODERS_DIR)/feeder_tb.sv'; \
		open(copy, 'w').write(bench.replace(instance, '    feeder_top #(.NUM_DECODERS(DECODERS)) dut (\n')); \
		files = design['files'] + sorted(glob.glob('sram/*.sv')) + design['bench']['files']; \
		print('\n'.join(copy if path == 'tb/feeder_tb.sv' else path for path in files))" \
		>$(SIX_DECODERS_DIR)/files.f
	@echo "six-decoders: building the bench with DECODERS=6"
	@$(PIN) verilator --binary --timing -Wno-fatal -j 4 --timescale 1ns/1ps --top-module feeder_tb -GDECODERS=6 \
		--Mdir $(SIX_DECODERS_DIR)/obj -o feeder_tb -f $(SIX_DECODERS_DIR)/files.f >$(SIX_DECODERS_DIR)/build.log 2>&1 \
		|| { tail -20 $(SIX_DECODERS_DIR)/build.log; exit 1; }
	@echo "six-decoders: running +test=six_decoders"
	@$(SIX_DECODERS_DIR)/obj/feeder_tb +test=six_decoders +period_ns=1.111 >$(SIX_DECODERS_DIR)/run.log 2>&1; \
		$(call bench_verdict,six-decoders,$(SIX_DECODERS_DIR)/run.log,feeder_tb: bench built for 6 decoders)
	@echo "six-decoders: running +test=six_decoders in four states"
	@$(call BENCH_SIM,$(SIX_DECODERS_DIR)/files.f,feeder_tb,DECODERS=6,+test=six_decoders +period_ns=1.111) \
		>$(SIX_DECODERS_DIR)/four_state.log 2>&1; \
		$(call bench_verdict,six-decoders,$(SIX_DECODERS_DIR)/four_state.log,feeder_tb: bench built for 6 decoders)

scan-shift-final-part:
	$(call run_check,scan_shift_final_part,$(scan_shift) --netlist $(PART_FINAL_NETLIST) --top $(PART) --chains 8 \
		--out $(CHECKS_DIR)/scan_shift/$(PART)_final)

scan-shift-top:
	$(call run_check,scan_shift_top,$(scan_shift) --netlist $(TOP_FINAL_NETLIST) $(PART_FINAL_NETLIST) \
		--top $(TOP) --chains 72 --out $(CHECKS_DIR)/scan_shift/$(TOP))

utilization-final-part:
	$(call run_check,utilization_final_part,$(utilization) --level $(PART) --def $(PART_FINAL_DEF) $(part_lefs))

utilization-top:
	$(call run_check,utilization_top,$(utilization) --level $(TOP) --def $(TOP_FINAL_DEF) $(top_lefs))

vt-share-final:
	$(call run_check,vt_share_final,$(vt_share) --netlist $(TOP_FINAL_NETLIST) $(PART_FINAL_NETLIST) --top $(TOP) \
		$(top_lefs))

hold-share-final-part:
	$(call run_check,hold_share_final_part,$(hold_share) --level $(PART) --def $(PART_FINAL_DEF) $(part_lefs))

hold-share-top:
	$(call run_check,hold_share_top,$(hold_share) --level $(TOP) --def $(TOP_FINAL_DEF) $(top_lefs))

# Flat runs, one session for each corner and mode
$(FLAT_DIR)/clock_arrivals_%.txt: FORCE
	@mkdir -p $(FLAT_DIR)
	@rm -f $@
	@echo "flat: clock arrivals at $*"
	@FLAT_CORNER=$(firstword $(subst _, ,$*)) FLAT_MODE=$(or $(word 2,$(subst _, ,$*)),func) FLAT_REPORT=$@ \
		$(FLAT_TIMER) flow/flat/clock_arrivals.tcl >$(FLAT_DIR)/clock_arrivals_$*.log 2>&1 \
		|| { tail -20 $(FLAT_DIR)/clock_arrivals_$*.log; rm -f $@; exit 1; }
	@grep "^flat:" $(FLAT_DIR)/clock_arrivals_$*.log

$(FLAT_DIR)/flat_%.rpt: FORCE
	@mkdir -p $(FLAT_DIR)
	@rm -f $@
	@echo "flat: timing of $*"
	@FLAT_MODE=$(firstword $(subst _, ,$*)) FLAT_CORNER=$(lastword $(subst _, ,$*)) FLAT_REPORT=$@ \
		$(FLAT_TIMER) flow/flat/flat_timing.tcl >$(FLAT_DIR)/flat_$*.log 2>&1 \
		|| { tail -20 $(FLAT_DIR)/flat_$*.log; rm -f $@; exit 1; }
	@grep "^flat:" $(FLAT_DIR)/flat_$*.log

# Clock arrivals in mode func at SS and FF, then in mode shift
CLOCK_RUNS := SS FF SS_shift FF_shift
clock-arrivals: $(foreach run,$(CLOCK_RUNS),$(FLAT_DIR)/clock_arrivals_$(run).txt)
	$(call run_check,clock_arrivals,python3 scripts/clock_arrivals.py \
		--report $(foreach run,$(CLOCK_RUNS),$(run)=$(FLAT_DIR)/clock_arrivals_$(run).txt) \
		--handoff $(FLAT_DIR)/clock_arrivals_handoff.tsv)

# The flow's clock arrivals after extraction in the ECO and at the final stage, against the flat run on the sign-off's parasitics
clock-correlation: $(FLAT_DIR)/clock_arrivals_SS.txt $(FLAT_DIR)/clock_arrivals_FF.txt
	$(call run_check,clock_correlation,python3 scripts/clock_correlation.py --bound 3 \
		$(foreach stage,extracted final,$(foreach corner,SS FF,\
			--pair $(TOP_BUILD)/reports/clock_arrivals_$(stage)_$(corner).txt=$(FLAT_DIR)/clock_arrivals_$(corner).txt)))

flat-timing: $(foreach run,func_SS func_FF shift_SS shift_FF,$(FLAT_DIR)/flat_$(run).rpt)
	$(call run_check,flat_timing,python3 scripts/flat_timing.py --report \
		$(foreach run,$^,$(subst _,:,$(patsubst flat_%.rpt,%,$(notdir $(run))))=$(run)))

# Every check on its good and bad cases, and on a copy of the placed partition with one chain broken
check-scripts: $(PART_BUILD)/$(PART)_placed.v
	python3 scripts/test_own_checks.py --liberty $(CHECK_LIBERTY) --models $(CHECK_MODELS) \
		--placed-netlist $< --timer "$(FLAT_TIMER)" --out $(CHECKS_DIR)/cases
