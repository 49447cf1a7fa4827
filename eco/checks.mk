# PATHS
ECO_CHECKS := $(BUILD)/own_checks_eco
ECO_DB ?= $(BUILD)/plb_top_eco
# The checks read their layout and sources through names of their own, so that
# the metal revision can run them on its build and copy without renaming the
# ECO's (eco/metal_checks.mk).
ECO_CHECK_DB ?= $(ECO_DB)
ECO_CHECK_SOURCE ?= $(ECO_REVISION_SOURCE)
ECO_CHECK_STAGE ?= $(ECO_FINAL_STAGE)
ECO_FINAL_STAGE ?= e7_fill
ECO_BASE ?= $(BUILD)/plb_top
ECO_BASE_STAGE ?= 11_repair
ECO_SOURCE_STAMP ?= $(ECO)/source.done
ECO_LANE_DB ?= $(BUILD)/plb_lane
ECO_LANE_STAGE ?= $(plb_lane_ABSTRACT_STAGE)
ECO_SIGNOFF_OUT ?= $(BUILD)/signoff/plb_top_eco

ECO_DEF := $(ECO_CHECK_DB)/$(ECO_CHECK_STAGE).def
ECO_CHAINS := $(ECO_CHECK_DB)/scan_chains.txt

.PHONY: eco-own-checks eco-four-state eco-four-state-lane eco-four-state-top eco-scan eco-slvt eco-floorplan \
  eco-changes eco-flat-timing eco-idle-power

# The lanes are the base revision's, so their own checks are not run again.
eco-own-checks: eco-four-state eco-four-state-lane eco-four-state-top eco-scan eco-slvt eco-floorplan eco-changes \
  eco-flat-timing eco-idle-power

# SOURCES
# The copy's files are listed when a check runs, after the copy is made. The
# copy's design file names them from the project's root, as the ECO's
# synthesis reads them.
eco_rtl = $(shell $(PYTHON) -c 'import json, os, sys; root = sys.argv[1]; \
  print(" ".join(os.path.join(root, f) if os.path.exists(os.path.join(root, f)) else f \
  for f in json.load(open(os.path.join(root, "design.json")))["files"]))' $(ECO_CHECK_SOURCE))
ECO_MACRO_MODELS = $(foreach macro,$(plb_top_MACROS),$(ECO_CHECK_SOURCE)/macros/$(macro).v)

$(ECO_CHECKS)/netlists/plb_top.v: $(ECO_CHECK_DB)/$(ECO_CHECK_STAGE).v
	@mkdir -p $(@D)
	sed -E 's/(_ASAP7_75t_)(L|SL)\b/\1R/g' $< > $@

$(ECO_CHECKS)/netlists/plb_lane.v: $(ECO_LANE_DB)/$(ECO_LANE_STAGE).odb
	@mkdir -p $(@D)
	sed -E 's/(_ASAP7_75t_)(L|SL)\b/\1R/g' $(ECO_LANE_DB)/$(ECO_LANE_STAGE).v > $@

ECO_NETLISTS := $(ECO_CHECKS)/netlists/plb_top.v $(ECO_CHECKS)/netlists/plb_lane.v

# BENCH RUN
# $(1) target, $(2) folder, $(3) bench module, $(4) files, $(5) simulation rule, $(6) plusargs file, $(7) line that passes
define eco_bench
	@mkdir -p $(ECO_CHECKS)/$(2)
	@printf '%s\n' $(4) > $(ECO_CHECKS)/$(2)/files.f
	@$(call $(5),$(ECO_CHECKS)/$(2)/files.f,$(3),$(ECO_CHECKS)/$(2)/log.txt,$(6)) \
	  || { tail -20 $(ECO_CHECKS)/$(2)/log.txt; echo "$(1): FAIL"; exit 1; }
	@grep -h "^four-state:\|^chain \|ERROR" $(ECO_CHECKS)/$(2)/log.txt | head -40
	@grep -q "^$(7)" $(ECO_CHECKS)/$(2)/log.txt || { echo "$(1): FAIL, no '$(7)' line"; exit 1; }
	@echo "$(1): PASS"
endef

# FOUR-STATE RUNS
# The base bench on the patched RTL, on the patched RTL with the lane's
# netlist, and on the ECO's netlist with the lane's. The bench's build is held
# to the ECO revision's own case, whose list drops entries and sets DROPPED.
define eco_cases
	@mkdir -p $(ECO_CHECKS)/$(1)
	@printf '%s\n' +cases=$(ECO_CHECK_SOURCE)/tests/cases > $(ECO_CHECKS)/$(1)/plusargs.f
endef

eco-four-state: $(ECO_SOURCE_STAMP)
	$(call eco_cases,four_state)
	$(call eco_bench,$@,four_state,four_state_tb,$(eco_rtl) $(ECO_MACRO_MODELS) \
	  $(wildcard $(ECO_CHECK_SOURCE)/tests/cells/*.v) $(ECO_CHECK_SOURCE)/$(FOUR_STATE_BENCH),SIMULATE,$(ECO_CHECKS)/four_state/plusargs.f,FOUR-STATE PASS)

eco-four-state-lane: $(ECO_SOURCE_STAMP) $(ECO_CHECKS)/netlists/plb_lane.v
	$(call eco_cases,four_state_lane)
	$(call eco_bench,$@,four_state_lane,four_state_tb,$(filter-out $(addprefix $(ECO_CHECK_SOURCE)/,$(LANE_ONLY_FILES)),$(eco_rtl)) \
	  $(ECO_MACRO_MODELS) $(ECO_CHECKS)/netlists/plb_lane.v $(KIT_MODELS) $(ECO_CHECK_SOURCE)/$(FOUR_STATE_BENCH),SIMULATE_NETLIST,\
	  $(ECO_CHECKS)/four_state_lane/plusargs.f,FOUR-STATE PASS)

eco-four-state-top: $(ECO_SOURCE_STAMP) $(ECO_NETLISTS)
	$(call eco_cases,four_state_top)
	$(call eco_bench,$@,four_state_top,four_state_tb,$(ECO_NETLISTS) $(ECO_MACRO_MODELS) $(KIT_MODELS) \
	  $(ECO_CHECK_SOURCE)/$(FOUR_STATE_BENCH),SIMULATE_NETLIST,$(ECO_CHECKS)/four_state_top/plusargs.f,FOUR-STATE PASS)

# SCAN SHIFT
# Every chain of the ECO's netlist against the lengths that the ECO's scan
# stage listed, with the new flops in their chains.
eco-scan: $(ECO_SOURCE_STAMP) $(ECO_NETLISTS) $(ECO_CHAINS)
	@mkdir -p $(ECO_CHECKS)/scan
	$(PYTHON) scripts/scan_lengths.py --level plb_top --netlist $(ECO_CHECK_DB)/$(ECO_CHECK_STAGE).v --build $(BUILD) \
	  --chains $(ECO_CHAINS) --out $(ECO_CHECKS)/scan/lengths.f || { echo "$@: FAIL"; exit 1; }
	$(call eco_bench,$@,scan,scan_top_tb,$(ECO_NETLISTS) $(ECO_MACRO_MODELS) $(KIT_MODELS) \
	  $(ECO_CHECK_SOURCE)/$(SCAN_CHECK) $(ECO_CHECK_SOURCE)/tests/scan_top_tb.sv,SIMULATE_NETLIST,$(ECO_CHECKS)/scan/lengths.f,SCAN PASS)

# LAYOUT
# SLVT share, the floorplan and scan targets with the utilization among them,
# and the cells that the ECO changed against the base layout.
ECO_CHANGE_LIMIT := 250

eco-slvt: $(ECO_DEF)
	$(PYTHON) scripts/check_slvt.py --level plb_top --def $< || { echo "$@: FAIL"; exit 1; }
	@echo "$@: PASS"

eco-floorplan: $(ECO_DEF) $(ECO_CHAINS)
	@mkdir -p $(ECO_CHECKS)/floorplan
	$(PYTHON) scripts/check_floorplan.py --level plb_top --def $(ECO_DEF) --chains $(ECO_CHAINS) --build $(BUILD) \
	  > $(ECO_CHECKS)/floorplan/log.txt 2>&1; status=$$?; \
	grep -h "utilization\|^FAIL\|passed, .* failed" $(ECO_CHECKS)/floorplan/log.txt; \
	if [ $$status -ne 0 ]; then echo "$@: FAIL"; exit 1; fi
	@echo "$@: PASS"

eco-changes: $(ECO_BASE)/$(ECO_BASE_STAGE).def $(ECO_DEF) scripts/eco_changes.py
	@mkdir -p $(ECO_CHECKS)/changes
	$(PYTHON) scripts/eco_changes.py --base $(ECO_BASE)/$(ECO_BASE_STAGE).def --eco $(ECO_DEF) \
	  --limit $(ECO_CHANGE_LIMIT) --list $(ECO_CHECKS)/changes/cells.txt || { echo "$@: FAIL"; exit 1; }
	@echo "$@: PASS"

# FLAT TIMING
# The base rule and its verdict on the ECO's sign-off run, into a folder of its own.
ECO_FLAT := $(BUILD)/flat_timing_eco

eco-flat-timing:
	@test -s $(ECO_SIGNOFF_OUT)/layout/final.v || { echo "$@: FAIL, no sign-off netlist in $(ECO_SIGNOFF_OUT)"; exit 1; }
	$(MAKE) --no-print-directory flat-timing FLAT=$(ECO_FLAT) FLAT_TOP_OUT=$(ECO_SIGNOFF_OUT) || { echo "$@: FAIL"; exit 1; }
	@echo "$@: PASS"

# IDLE POWER
# The base check on the ECO's sign-off netlist and wires with the lanes', run
# with the ECO revision's testbench and cases. The windows are the base ones.
ECO_IDLE := $(ECO_CHECKS)/idle_power
ECO_IDLE_INPUTS := $(foreach out,$(ECO_SIGNOFF_OUT) $(IDLE_LANE_OUT),$(out)/layout/final.v $(out)/parasitics/TT.spef)

.PRECIOUS: $(ECO_IDLE)/%.vcd $(ECO_IDLE)/%.txt

eco-idle-power: $(ECO_IDLE)/verdict.txt
	@echo "$@: PASS"

$(ECO_IDLE)/inputs.sha: FORCE
	@for input in $(ECO_IDLE_INPUTS); do test -s $$input || { echo "eco-idle-power: FAIL, no $$input"; exit 1; }; done
	$(call stamp,$(ECO_IDLE_INPUTS))

$(ECO_IDLE)/netlists/plb_top.v: $(ECO_IDLE)/inputs.sha
	@mkdir -p $(@D)
	sed -E 's/(_ASAP7_75t_)(L|SL)\b/\1R/g' $(ECO_SIGNOFF_OUT)/layout/final.v > $@

$(ECO_IDLE)/netlists/plb_lane.v: $(ECO_IDLE)/inputs.sha
	@mkdir -p $(@D)
	sed -E 's/(_ASAP7_75t_)(L|SL)\b/\1R/g' $(IDLE_LANE_OUT)/layout/final.v > $@

ECO_IDLE_BENCH = $(ECO_IDLE)/netlists/plb_top.v $(ECO_IDLE)/netlists/plb_lane.v $(ECO_MACRO_MODELS) $(KIT_MODELS) \
  $(ECO_CHECK_SOURCE)/rtl/plb_pkg.sv $(ECO_CHECK_SOURCE)/tb/plb_tb.sv $(ECO_CHECK_SOURCE)/tests/power_dump.sv

$(ECO_IDLE)/%.vcd: $(ECO_IDLE)/netlists/plb_top.v $(ECO_IDLE)/netlists/plb_lane.v $(ECO_SOURCE_STAMP)
	@mkdir -p $(ECO_IDLE)/$*
	@rm -f $@
	@printf '%s\n' +incdir+$(ECO_CHECK_SOURCE)/tb $(ECO_IDLE_BENCH) > $(ECO_IDLE)/$*/files.f
	@printf '%s\n' +test=$* +cases=$(ECO_CHECK_SOURCE)/tests/cases +power_from_ns=$(IDLE_FROM_NS) +power_cycles=$(IDLE_CYCLES) $(IDLE_BENCH_PLUSARGS) \
	  +power_vcd=$@.part > $(ECO_IDLE)/$*/plusargs.f
	$(call SIMULATE_NETLIST,$(ECO_IDLE)/$*/files.f,plb_tb,$(ECO_IDLE)/$*/log.txt,$(ECO_IDLE)/$*/plusargs.f) \
	  || { tail -20 $(ECO_IDLE)/$*/log.txt; echo "eco-idle-power: FAIL"; exit 1; }
	@grep -h "power window\|ERROR" $(ECO_IDLE)/$*/log.txt | head -20
	@grep -q "^POWER WINDOW PASS" $(ECO_IDLE)/$*/log.txt || { echo "eco-idle-power: FAIL, no 'POWER WINDOW PASS' line in $*"; exit 1; }
	@mv $@.part $@

$(ECO_IDLE)/%.txt: $(ECO_IDLE)/%.vcd $(ECO_IDLE)/inputs.sha scripts/idle_power.tcl scripts/read_levels.tcl $(plb_top_SDC)
	PLATFORM_DIR=$(PLATFORM_DIR) IDLE_TOP_OUT=$(ECO_SIGNOFF_OUT) IDLE_LANE_OUT=$(IDLE_LANE_OUT) IDLE_SDC=$(plb_top_SDC) \
	IDLE_WINDOW=$* IDLE_VCD=$< IDLE_SCOPE=$(IDLE_SCOPE) IDLE_WINDOW_NS=$(IDLE_WINDOW_NS) IDLE_REPORT=$(ECO_IDLE)/$* \
	$(RUN_LAYOUT) scripts/idle_power.tcl > $(ECO_IDLE)/$*.log 2>&1 || { tail -20 $(ECO_IDLE)/$*.log; echo "eco-idle-power: FAIL"; exit 1; }

$(ECO_IDLE)/verdict.txt: $(ECO_IDLE)/idle.txt $(ECO_IDLE)/workload.txt scripts/idle_power_ratio.tcl
	IDLE_OUT=$(ECO_IDLE) IDLE_LIMIT_PCT=$(IDLE_LIMIT_PCT) IDLE_ANNOTATED_PCT=$(IDLE_ANNOTATED_PCT) \
	$(RUN_LAYOUT) scripts/idle_power_ratio.tcl > $@.log 2>&1; status=$$?; \
	grep "^idle power:\|^IDLE POWER" $@.log; \
	if [ $$status -ne 0 ] || [ "$$(tail -1 $@.log)" != "IDLE POWER PASS" ]; then echo "eco-idle-power: FAIL"; exit 1; fi; \
	grep "^idle power:\|^IDLE POWER" $@.log > $@
