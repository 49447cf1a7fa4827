GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
PYTHON ?= python3

# Runs one layout script, for rules outside this folder.
RUN_LAYOUT = $(LAYPNR) -exit

SYNTH_VT := LVT RVT SLVT
SYNTH_CLOCK_GATE := ICGx1_ASAP7_75t_L
EQ_BUDGET_S := 1800

# Libraries that eqcheck reads: every cell library of synthesis, at the slow corner, and the macros.
EQ_CELL_LIBS := $(foreach vt,$(SYNTH_VT),\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

TOOL_FILES := tools/tools.mk
FLOW_COMMON := flow/common.tcl flow/scan.tcl flow/extract_rcx.tcl

.PHONY: FORCE
FORCE:

# A stamp holds the hash of its inputs and is rewritten only when that changes,
# so a stage is redone when the content of its inputs changes, not their dates.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# LEVEL: $(1) level
define LEVEL_RULES
$(1)_B := $(BUILD)/$(1)

# SYNTHESIS
$(1)_BLOCK_LEFS := $$(foreach block,$$($(1)_BLOCKS),$(BUILD)/$$(block)/views/$$(block).lef)
$(1)_BLOCK_LIBS := $$(foreach block,$$($(1)_BLOCKS),$(BUILD)/$$(block)/views/$$(block)_SS.lib)
$(1)_BLOCK_VIEWS := $$($(1)_BLOCK_LEFS) $$(foreach block,$$($(1)_BLOCKS),$$(foreach corner,$(VIEW_CORNERS),$(BUILD)/$$(block)/views/$$(block)_$$(corner).lib))

$(1)_FLOW := $(FLOW_COMMON) flow/$(1)/config.tcl flow/$(1)/floorplan.tcl $$($(1)_SDC_ALL) $(TOOL_FILES) $$($(1)_BLOCK_VIEWS)

$$($(1)_B)/synth.sha: FORCE $$($(1)_BLOCK_LEFS) $$($(1)_BLOCK_LIBS)
	$$(call stamp,$$($(1)_FILES) $$($(1)_SDC_ALL) $$($(1)_DESIGN) tools/synth.tcl $(TOOL_FILES) $$($(1)_BLOCK_LEFS) $$($(1)_BLOCK_LIBS))

$$($(1)_B)/synth/$(1).v: $$($(1)_B)/synth.sha
	@mkdir -p $$(@D)
	SYNTH_TOP=$(1) SYNTH_OUT=$$(@D) SYNTH_FILES="$$($(1)_FILES)" SYNTH_SDC=$$($(1)_SDC) \
	SYNTH_MACROS="$$($(1)_MACROS)" SYNTH_BLOCK_LEFS="$$($(1)_BLOCK_LEFS)" SYNTH_BLOCK_LIBS="$$($(1)_BLOCK_LIBS)" \
	SYNTH_VT="$(SYNTH_VT)" SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) \
	SYNTH_THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(GATESYN) tools/synth.tcl > $$(@D)/log.txt 2>&1 || (tail -20 $$(@D)/log.txt; exit 1)
	@grep -h "FLOW-040" $$(@D)/log.txt

# REPORTS
$$($(1)_B)/reports/%.summary.txt: $$($(1)_B)/%.odb flow/report.tcl
	@mkdir -p $$(@D) $$($(1)_B)/logs
	LEVEL=$(1) BUILD_DIR=$$($(1)_B) PLATFORM_DIR=$(PLATFORM_DIR) REPORT_STAGE=$$* \
	$(LAYPNR) -exit flow/report.tcl > $$($(1)_B)/logs/report_$$*.log 2>&1 || (tail -20 $$($(1)_B)/logs/report_$$*.log; exit 1)
	@awk '/^Total/ && NF >= 8 { total = $$$$NF } END { if (total == "") exit 1; print "overflow", total }' \
	  $$($(1)_B)/logs/report_$$*.log >> $$@
	@cat $$@

# FINAL TIMING
# One session for each mode, on the extracted wires, at every corner.
$$($(1)_B)/reports/10_fill.%.txt: $$($(1)_B)/10_fill.odb flow/final_report.tcl
	@mkdir -p $$(@D) $$($(1)_B)/logs
	LEVEL=$(1) BUILD_DIR=$$($(1)_B) PLATFORM_DIR=$(PLATFORM_DIR) REPORT_STAGE=10_fill REPORT_MODE=$$* \
	$(LAYPNR) -exit flow/final_report.tcl > $$($(1)_B)/logs/report_10_fill_$$*.log 2>&1 || (tail -20 $$($(1)_B)/logs/report_10_fill_$$*.log; exit 1)
	@cat $$@

# ABSTRACT
$$($(1)_B)/views/$(1).lef: $$($(1)_B)/$$($(1)_ABSTRACT_STAGE).odb flow/abstract.tcl
	LEVEL=$(1) BUILD_DIR=$$($(1)_B) PLATFORM_DIR=$(PLATFORM_DIR) ABSTRACT_STAGE=$$($(1)_ABSTRACT_STAGE) \
	$(LAYPNR) -exit flow/abstract.tcl > $$($(1)_B)/logs/abstract.log 2>&1 || (tail -20 $$($(1)_B)/logs/abstract.log; exit 1)

$$($(1)_B)/views/$(1)_%.lib: $$($(1)_B)/$$($(1)_ABSTRACT_STAGE).odb flow/timing_view.tcl
	LEVEL=$(1) BUILD_DIR=$$($(1)_B) PLATFORM_DIR=$(PLATFORM_DIR) ABSTRACT_STAGE=$$($(1)_ABSTRACT_STAGE) VIEW_CORNER=$$* \
	$(LAYPNR) -exit flow/timing_view.tcl > $$($(1)_B)/logs/view_$$*.log 2>&1 || (tail -20 $$($(1)_B)/logs/view_$$*.log; exit 1)

# EQUIVALENCE
# eqcheck refuses paths through a link and inputs in its working folder, so it
# runs in the real folder with its inputs one folder below.
$(1)_EQ = $$(realpath $(BUILD)/$(1))/eq
$$($(1)_B)/eq.sha: $$($(1)_B)/4_global_place.sha FORCE
	$$(call stamp,$$($(1)_B)/4_global_place.sha $$($(1)_FILES) tools/eqcheck.job.in tools/strip_ports.py $(TOOL_FILES))

$$($(1)_B)/eq/verdict.txt: $$($(1)_B)/eq.sha | $$($(1)_B)/4_global_place.odb
	rm -rf $$($(1)_EQ) && mkdir -p $$($(1)_EQ)/in
	$(GATESYN) ref --top $(1) $$(foreach lib,$$(EQ_CELL_LIBS) $$(foreach macro,$$($(1)_MACROS),$(PLATFORM_DIR)/lib/NLDM/$$(macro).lib),--lib $$(lib)) \
	  $$(foreach port,$$($(1)_SCAN_OUTPUTS),--remove-port $$(port)) \
	  --findings $$($(1)_EQ)/in/findings.txt -o $$($(1)_EQ)/in/reference.v $$($(1)_FILES) > $$($(1)_EQ)/ref.log 2>&1
	$(PYTHON) tools/strip_ports.py $$($(1)_B)/4_global_place.v $$($(1)_EQ)/in/candidate.v $$($(1)_SCAN_OUTPUTS)
	cp -r $$($(1)_B)/synth/hints $$($(1)_EQ)/in/hints
	sed -e "s|@TOP@|$(1)|g" \
	  -e "s|@LIBS@|$$(subst $$(space),$$(comma) ,$$(foreach lib,$$(EQ_CELL_LIBS) $$(foreach macro,$$($(1)_MACROS),$(PLATFORM_DIR)/lib/NLDM/$$(macro).lib),'$$(lib)'))|" \
	  -e "s|@CLOCKS@|$$(subst $$(space),$$(comma) ,$$(foreach clock,$$($(1)_CLOCKS),'$$(clock)'))|" \
	  -e "s|@CONSTANTS@|$$(call held_low,$$($(1)_SCAN_ENABLE))|" \
	  -e "s|@BUDGET@|$(EQ_BUDGET_S)|" -e "s|@THREADS@|$(THREADS)|" \
	  tools/eqcheck.job.in > $$($(1)_EQ)/job.yaml
	cd $$($(1)_EQ) && $(EQCHECK) --config job.yaml > run.txt 2>&1 || (tail -5 run.txt; exit 1)
	grep -h "Verdict" $$($(1)_EQ)/run.txt | tee $$@
endef

# LAYOUT STAGE: $(1) level, $(2) stage, $(3) stage before
stage_output = $(if $(filter synth,$(2)),synth/$(1).v,$(2).odb)

define STAGE_RULES
$$($(1)_B)/$(2).sha: $$($(1)_B)/$(3).sha FORCE
	$$(call stamp,$$($(1)_B)/$(3).sha $$($(2)_SCRIPT) $$($(2)_SOURCES) $$($(1)_FLOW))

$$($(1)_B)/$(2).odb: $$($(1)_B)/$(2).sha | $$($(1)_B)/$(call stage_output,$(1),$(3))
	@mkdir -p $$($(1)_B)/logs
	LEVEL=$(1) BUILD_DIR=$$($(1)_B) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(LAYPNR) -exit $$($(2)_SCRIPT) > $$($(1)_B)/logs/$(2).log 2>&1 || (tail -20 $$($(1)_B)/logs/$(2).log; exit 1)
	@grep -h "^floorplan:\|^scan:" $$($(1)_B)/logs/$(2).log || true

# The stage writes its DEF beside its database. Make keeps the DEF's date from
# before the stage ran, so the date is renewed here, or a rule that reads the
# DEF would keep an older layout.
$$($(1)_B)/$(2).def: $$($(1)_B)/$(2).odb
	@test -s $$@ && touch $$@
endef

comma := ,
empty :=
space := $(empty) $(empty)
held_low = $(subst @, ,$(subst $(space),$(comma)$(space),$(foreach port,$(1),$(port):@0)))

$(foreach level,$(LEVELS),$(eval $(call LEVEL_RULES,$(level))))
$(foreach level,$(LEVELS),$(foreach link,$(LAYOUT_CHAIN),\
  $(eval $(call STAGE_RULES,$(level),$(word 2,$(subst :, ,$(link))),$(word 1,$(subst :, ,$(link)))))))
