include tools/sim.mk

.PHONY: own-checks four-state four-state-lane four-state-top scan-lane scan-top slvt-lane slvt-top spare-check

own-checks: four-state four-state-lane four-state-top scan-lane scan-top slvt-lane slvt-top spare-check idle-power

CHECKS := $(BUILD)/own_checks

# SOURCES
MACRO_MODELS := $(foreach macro,$(plb_top_MACROS),macros/$(macro).v)
KIT_MODELS := $(addprefix $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
LANE_ONLY_FILES := rtl/plb_lane.sv rtl/plb_pair_tester.sv
# The lane as CI stitches it, and the top with the lane that it places
LANE_STAGE ?= 4_global_place
TOP_STAGE ?= 4_global_place
TOP_LANE_STAGE ?= $(plb_lane_ABSTRACT_STAGE)

# The kit has Verilog models for its RVT cells only, so the copy of a netlist
# that the simulator reads names every LVT and SLVT cell by its RVT twin,
# which has the same function.
$(CHECKS)/netlists/%.v: $(BUILD)/%.odb
	@mkdir -p $(@D)
	sed -E 's/(_ASAP7_75t_)(L|SL)\b/\1R/g' $(BUILD)/$*.v > $@

LANE_NETLIST := $(CHECKS)/netlists/plb_lane/$(LANE_STAGE).v
TOP_NETLIST := $(CHECKS)/netlists/plb_top/$(TOP_STAGE).v
TOP_LANE_NETLIST := $(CHECKS)/netlists/plb_lane/$(TOP_LANE_STAGE).v

# BENCH RUN
# $(1) check, $(2) bench module, $(3) files, $(4) simulation rule, $(5) plusargs file, $(6) line that passes
define run_bench
	@mkdir -p $(CHECKS)/$(1)
	@printf '%s\n' $(3) > $(CHECKS)/$(1)/files.f
	@start=$$(date +%s%N); \
	$(call $(4),$(CHECKS)/$(1)/files.f,$(2),$(CHECKS)/$(1)/log.txt,$(5)) || { tail -20 $(CHECKS)/$(1)/log.txt; exit 1; }; \
	echo "$(1): ran $$(( ($$(date +%s%N) - start) / 1000000 )) ms"
	@grep -h "^four-state:\|^chain \|ERROR" $(CHECKS)/$(1)/log.txt | head -40
	@grep -q "^$(6)" $(CHECKS)/$(1)/log.txt || { echo "$(1): no '$(6)' line"; exit 1; }
endef

# FOUR-STATE RUNS
# No control output of the top may be unknown after both resets at their
# minimum length. The RTL run takes a clock gate model that stays unknown
# while its latch is, and the netlists bring the kit's own.
FOUR_STATE_BENCH := tests/four_state_tb.sv

four-state: $(plb_top_FILES) $(MACRO_MODELS) $(wildcard tests/cells/*.v) $(FOUR_STATE_BENCH)
	$(call run_bench,four_state,four_state_tb,$^,SIMULATE,,FOUR-STATE PASS)

four-state-lane: $(filter-out $(LANE_ONLY_FILES),$(plb_top_FILES)) $(MACRO_MODELS) $(LANE_NETLIST) $(KIT_MODELS) $(FOUR_STATE_BENCH)
	$(call run_bench,four_state_lane,four_state_tb,$^,SIMULATE_NETLIST,,FOUR-STATE PASS)

four-state-top: $(TOP_NETLIST) $(TOP_LANE_NETLIST) $(MACRO_MODELS) $(KIT_MODELS) $(FOUR_STATE_BENCH)
	$(call run_bench,four_state_top,four_state_tb,$^,SIMULATE_NETLIST,,FOUR-STATE PASS)

# SCAN SHIFT
# Every chain of the stitched netlist, with scan_en and test_mode high, against
# the lengths that stitching listed.
SCAN_CHECK := tests/scan_chain_check.sv

scan-lane: $(LANE_NETLIST) macros/fakeram_256x64.v $(KIT_MODELS) $(SCAN_CHECK) tests/scan_lane_tb.sv
	@mkdir -p $(CHECKS)/scan_lane
	$(PYTHON) scripts/scan_lengths.py --level plb_lane --netlist $(BUILD)/plb_lane/$(LANE_STAGE).v --build $(BUILD) \
	  --out $(CHECKS)/scan_lane/lengths.f
	$(call run_bench,scan_lane,scan_lane_tb,$^,SIMULATE_NETLIST,$(CHECKS)/scan_lane/lengths.f,SCAN PASS)

scan-top: $(TOP_NETLIST) $(TOP_LANE_NETLIST) $(MACRO_MODELS) $(KIT_MODELS) $(SCAN_CHECK) tests/scan_top_tb.sv
	@mkdir -p $(CHECKS)/scan_top
	$(PYTHON) scripts/scan_lengths.py --level plb_top --netlist $(BUILD)/plb_top/$(TOP_STAGE).v --build $(BUILD) \
	  --out $(CHECKS)/scan_top/lengths.f
	$(call run_bench,scan_top,scan_top_tb,$^,SIMULATE_NETLIST,$(CHECKS)/scan_top/lengths.f,SCAN PASS)

# SLVT SHARE
# Each level on its last layout. The top is placed but not routed yet.
LANE_FINAL_DEF := $(BUILD)/plb_lane/10_fill.def
TOP_FINAL_DEF ?= $(BUILD)/plb_top/6_detail_place.def

slvt-lane: $(LANE_FINAL_DEF)
	$(PYTHON) scripts/check_slvt.py --level plb_lane --def $<

slvt-top: $(TOP_FINAL_DEF)
	$(PYTHON) scripts/check_slvt.py --level plb_top --def $<

# SPARE CELLS
# Both levels' spare groups on their final layouts, every spare where global
# placement left it.
spare-check: $(SPARE_LANE_DEF) $(SPARE_TOP_DEF)
	$(PYTHON) scripts/check_spares.py --level plb_lane --def $(SPARE_LANE_DEF) --placed $(BUILD)/plb_lane/4_global_place.def
	$(PYTHON) scripts/check_spares.py --level plb_top --def $(SPARE_TOP_DEF) --placed $(BUILD)/plb_top/4_global_place.def

# LANDING CHECKS
.PHONY: check
check:
	scripts/check_all.sh

# CONSTRAINT GATE CASE
# The stage report's gate on a small netlist whose SDC bounds one input without
# an input delay, bounds another on one of its two paths and leaves a third
# open. It passes when the gate stops and names exactly the last two.
GATE_CASE := $(BUILD)/ci/constraint_gate

.PHONY: constraint-gate-case
constraint-gate-case: tests/constraint_gate_case.tcl flow/constraint_gate.tcl
	@mkdir -p $(GATE_CASE)
	PLATFORM_DIR=$(PLATFORM_DIR) CASE_OUT=$(GATE_CASE) $(RUN_LAYOUT) tests/constraint_gate_case.tcl \
	  > $(GATE_CASE)/log.txt 2>&1; test $$? -eq 1 || { tail -5 $(GATE_CASE)/log.txt; exit 1; }
	@tail -4 $(GATE_CASE)/log.txt
	sed -n '/check_setup: Warning: There are 3 input ports missing set_input_delay/,$$p' $(GATE_CASE)/log.txt \
	  | tail -n +2 | tr '\n' ' ' | grep -qx 'late_in split_in '

# FLAT TIMING
# The top with its lanes read flat from both levels' sign-off runs, whose
# netlists and extracted wires it takes, at SS and FF in both modes. Every
# worst slack, of the whole top and of the paths that end in each lane copy,
# must be there and not negative: ten a run.
FLAT := $(BUILD)/flat_timing
FLAT_TOP_OUT ?= $(BUILD)/signoff/plb_top
FLAT_LANE_OUT ?= $(BUILD)/signoff/plb_lane
FLAT_RUNS := $(foreach mode,func shift,$(foreach corner,SS FF,$(FLAT)/$(mode).$(corner).txt))
FLAT_SLACKS := 40

.PHONY: flat-timing
flat-timing: $(FLAT_RUNS) scripts/flat_verdict.py
	@cat $(FLAT_RUNS)
	@$(PYTHON) scripts/flat_verdict.py --expect $(FLAT_SLACKS) $(FLAT_RUNS) > $(FLAT)/verdict.log; status=$$?; \
	cat $(FLAT)/verdict.log; if [ $$status -ne 0 ]; then echo "$@: FAIL"; exit 1; fi
	@echo "$@: PASS"

$(FLAT)/%.txt: scripts/flat_timing.tcl scripts/read_levels.tcl $(plb_top_SDC_ALL) \
  $(FLAT_TOP_OUT)/layout/final.v $(FLAT_LANE_OUT)/layout/final.v
	@mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) FLAT_MODE=$(word 1,$(subst ., ,$*)) FLAT_CORNER=$(word 2,$(subst ., ,$*)) \
	FLAT_TOP_OUT=$(FLAT_TOP_OUT) FLAT_LANE_OUT=$(FLAT_LANE_OUT) FLAT_REPORT=$(FLAT)/$* \
	FLAT_SDC=$(if $(filter shift.%,$*),$(word 2,$(plb_top_SDC_ALL)),$(plb_top_SDC)) \
	$(RUN_LAYOUT) scripts/flat_timing.tcl > $(FLAT)/$*.log 2>&1 || (tail -20 $(FLAT)/$*.log; exit 1)
	@test -s $@

# IDLE POWER
# Standard-cell power of the routed top with its four lanes at the typical
# corner, idle with both clocks running against the sustained workload. Each
# window is a run of the testbench on the sign-off netlists that dumps the
# window alone and ends with it.
IDLE := $(BUILD)/idle_power
IDLE_TOP_OUT ?= $(BUILD)/signoff/plb_top
IDLE_LANE_OUT ?= $(BUILD)/signoff/plb_lane
IDLE_SCOPE ?= plb_tb/dut
IDLE_FROM_NS := 2000
IDLE_CYCLES := 3000
IDLE_WINDOW_NS ?= $(IDLE_CYCLES)
IDLE_LIMIT_PCT := 15
IDLE_ANNOTATED_PCT := 90

.PHONY: idle-power
.PRECIOUS: $(IDLE)/%.vcd $(IDLE)/%.txt
idle-power: $(IDLE)/verdict.txt

# The stamp holds the inputs' paths as well, so that reading another run's
# outputs redoes every step even where its files are older.
IDLE_INPUTS := $(foreach out,$(IDLE_TOP_OUT) $(IDLE_LANE_OUT),$(out)/layout/final.v $(out)/parasitics/TT.spef)

$(IDLE)/inputs.sha: FORCE
	$(call stamp,$(IDLE_INPUTS))

$(IDLE)/netlists/plb_top.v: $(IDLE)/inputs.sha
	@mkdir -p $(@D)
	sed -E 's/(_ASAP7_75t_)(L|SL)\b/\1R/g' $(IDLE_TOP_OUT)/layout/final.v > $@

$(IDLE)/netlists/plb_lane.v: $(IDLE)/inputs.sha
	@mkdir -p $(@D)
	sed -E 's/(_ASAP7_75t_)(L|SL)\b/\1R/g' $(IDLE_LANE_OUT)/layout/final.v > $@

IDLE_BENCH_FILES := $(IDLE)/netlists/plb_top.v $(IDLE)/netlists/plb_lane.v $(MACRO_MODELS) $(KIT_MODELS) \
  rtl/plb_pkg.sv tb/plb_tb.sv tests/power_dump.sv

# The clock period is the bench's default of 1 ns, so the window is IDLE_CYCLES ns
# long. A speed grade gives the bench its period and the window's length.
$(IDLE)/%.vcd: $(IDLE_BENCH_FILES) tb/plb_tb_tests.svh
	@mkdir -p $(IDLE)/$*
	@rm -f $@
	@printf '%s\n' +incdir+tb $(IDLE_BENCH_FILES) > $(IDLE)/$*/files.f
	@printf '%s\n' +test=$* +power_from_ns=$(IDLE_FROM_NS) +power_cycles=$(IDLE_CYCLES) $(IDLE_BENCH_PLUSARGS) +power_vcd=$@.part \
	  > $(IDLE)/$*/plusargs.f
	$(call SIMULATE_NETLIST,$(IDLE)/$*/files.f,plb_tb,$(IDLE)/$*/log.txt,$(IDLE)/$*/plusargs.f) \
	  || { tail -20 $(IDLE)/$*/log.txt; exit 1; }
	@grep -h "power window\|ERROR" $(IDLE)/$*/log.txt | head -20
	@grep -q "^POWER WINDOW PASS" $(IDLE)/$*/log.txt || { echo "$*: no 'POWER WINDOW PASS' line"; exit 1; }
	@mv $@.part $@

$(IDLE)/%.txt: $(IDLE)/%.vcd $(IDLE)/inputs.sha scripts/idle_power.tcl scripts/read_levels.tcl $(plb_top_SDC)
	PLATFORM_DIR=$(PLATFORM_DIR) IDLE_TOP_OUT=$(IDLE_TOP_OUT) IDLE_LANE_OUT=$(IDLE_LANE_OUT) IDLE_SDC=$(plb_top_SDC) \
	IDLE_WINDOW=$* IDLE_VCD=$< IDLE_SCOPE=$(IDLE_SCOPE) IDLE_WINDOW_NS=$(IDLE_WINDOW_NS) IDLE_REPORT=$(IDLE)/$* \
	$(RUN_LAYOUT) scripts/idle_power.tcl > $(IDLE)/$*.log 2>&1 || { tail -20 $(IDLE)/$*.log; exit 1; }

$(IDLE)/verdict.txt: $(IDLE)/idle.txt $(IDLE)/workload.txt scripts/idle_power_ratio.tcl
	IDLE_OUT=$(IDLE) IDLE_LIMIT_PCT=$(IDLE_LIMIT_PCT) IDLE_ANNOTATED_PCT=$(IDLE_ANNOTATED_PCT) \
	$(RUN_LAYOUT) scripts/idle_power_ratio.tcl > $@.log 2>&1; status=$$?; \
	grep "^idle power:\|^IDLE POWER" $@.log; \
	if [ $$status -ne 0 ] || [ "$$(tail -1 $@.log)" != "IDLE POWER PASS" ]; then exit 1; fi; \
	grep "^idle power:\|^IDLE POWER" $@.log > $@

# LIST LOOP
# The base top's loop report on its last repair stage, whose rule fails below
# the allowance. The ECO may spend the allowance (at least 0 ps), which its
# sign-off slack holds.
LOOP_SUMMARY := $(BUILD)/plb_top/reports/11_repair.loop_summary.txt
LOOP_ALLOWANCE_PS := 60

.PHONY: loop-check
loop-check: $(LOOP_SUMMARY) scripts/loop_verdict.py
	$(PYTHON) scripts/loop_verdict.py --allowance $(LOOP_ALLOWANCE_PS) $(LOOP_SUMMARY) || { echo "$@: FAIL"; exit 1; }
	@echo "$@: PASS"

# VERDICT CASES
# Each verdict on a bad input: a negative lane slack and a missing lane line in
# flat timing, a loop short of its allowance and a loop summary without one
# of its loops. The landing checks expect each to fail, and the good inputs to pass.
VERDICT_CASES := tests/cases/flat_verdict tests/cases/loop_verdict

.PHONY: verdict-cases
verdict-cases: scripts/flat_verdict.py scripts/loop_verdict.py
	$(PYTHON) scripts/flat_verdict.py --expect $(FLAT_SLACKS) tests/cases/flat_verdict/good/*.txt
	$(PYTHON) scripts/loop_verdict.py --allowance $(LOOP_ALLOWANCE_PS) tests/cases/loop_verdict/good.txt
	@for case in negative missing; do \
	  $(PYTHON) scripts/flat_verdict.py --expect $(FLAT_SLACKS) tests/cases/flat_verdict/$$case/*.txt; \
	  test $$? -eq 1 || { echo "$@: flat timing passed the $$case case"; exit 1; }; \
	done
	@for case in short missing; do \
	  $(PYTHON) scripts/loop_verdict.py --allowance $(LOOP_ALLOWANCE_PS) tests/cases/loop_verdict/$$case.txt; \
	  test $$? -eq 1 || { echo "$@: the loop verdict passed the $$case case"; exit 1; }; \
	done
	@echo "$@: PASS"

# SIGN-OFF
# Both speed grades side by side, each chain in its own build folders with its
# own log. Each chain takes every level to GDS and its whole sign-off run, lane
# first, then the project's own checks on the routed layouts and flat timing
# across the levels, then the same for each revision's top. The 1.0 GHz chain
# also compares its routed layouts with release 1.3's.
SIGNOFF_LOGS := $(BUILD)/logs

.PHONY: signoff signoff-1000 signoff-grade released-defs
signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@echo "signoff: 1.0 GHz chain in $(SIGNOFF_LOGS)/signoff_1000.log, 1.1 GHz chain in $(SIGNOFF_LOGS)/signoff_1100.log"
	@$(MAKE) --no-print-directory signoff-1000 > $(SIGNOFF_LOGS)/signoff_1000.log 2>&1 & first=$$!; \
	$(MAKE) --no-print-directory GRADE=1100 signoff-grade > $(SIGNOFF_LOGS)/signoff_1100.log 2>&1 & second=$$!; \
	wait $$first; first_status=$$?; wait $$second; second_status=$$?; \
	grep -h "SIGNOFF \|: PASS\|: FAIL\|^released: \|Error" $(SIGNOFF_LOGS)/signoff_1000.log $(SIGNOFF_LOGS)/signoff_1100.log; \
	echo "signoff: 1.0 GHz chain exit $$first_status, 1.1 GHz chain exit $$second_status"; \
	[ $$first_status -eq 0 ] && [ $$second_status -eq 0 ]

# Each chain builds its layouts first, so that they go on while the other
# chain's sign-off runs hold the lock.
signoff-1000:
	$(MAKE) lane-gds lane-abstract top-gds eco-gds eco-route metal-gds metal-route metal-synth
	$(MAKE) lane-signoff
	$(MAKE) top-signoff
	$(MAKE) own-checks LANE_STAGE=10_fill TOP_STAGE=11_repair TOP_FINAL_DEF=$(BUILD)/plb_top/11_repair.def
	$(MAKE) flat-timing
	$(MAKE) loop-check
	$(MAKE) eco-signoff
	$(MAKE) -k eco-own-checks
	$(MAKE) metal-signoff
	$(MAKE) -k metal-own-checks
	$(MAKE) released-defs

signoff-grade:
	$(MAKE) lane-gds lane-abstract top-gds eco-gds eco-route
	$(MAKE) lane-signoff
	$(MAKE) top-signoff
	$(MAKE) own-checks LANE_STAGE=10_fill TOP_STAGE=11_repair TOP_FINAL_DEF=$(BUILD)/plb_top/11_repair.def
	$(MAKE) flat-timing
	$(MAKE) loop-check
	$(MAKE) eco-signoff
	$(MAKE) -k eco-own-checks

# RELEASED LAYOUTS
# The 1.0 GHz grade is released, and its metal revision is a change of base
# 1.3's metal alone, so its four routed layouts must stay byte for byte as
# release 1.3 built them.
RELEASED_DEFS := runs/release_1_3_defs.sha256

released-defs: $(RELEASED_DEFS)
	@cd $(BUILD)/.. && sha256sum --check --strict $(abspath $(RELEASED_DEFS)) \
	  | sed 's/^/released: /' || { echo "released: FAIL, a 1.0 GHz layout differs from release 1.3's"; exit 1; }
	@echo "released: PASS, $$(wc -l < $(RELEASED_DEFS)) layouts equal release 1.3's"
