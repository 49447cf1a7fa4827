# ECO STAGES
# The functional ECO on the base top's routed database: the patched RTL is
# synthesized as the base was, the changed cones are copied into a copy of the
# base database, placed with every base cell locked, clocked from existing
# leaves, stitched into the chains, routed again where pins changed, filled
# and merged into a GDS with the lanes' own.
ECO_DB ?= $(BUILD)/plb_top_eco
ECO_SOURCE ?= $(BUILD)/eco/src
ECO_REVISION_SOURCE ?= $(ECO_SOURCE)
ECO_SOURCE_STAMP ?= $(BUILD)/eco/source.done
ECO_BASE ?= $(BUILD)/plb_top
ECO_BASE_STAGE ?= 11_repair
ECO_BASE_DB ?= $(ECO_BASE)/$(ECO_BASE_STAGE).odb
ECO_BASE_REGISTERS ?= $(ECO_BASE)/synth/registers.tsv
ECO_BASE_CHAINS ?= $(ECO_BASE)/scan_chains.txt
ECO_BASE_MACROS ?= $(ECO_BASE)/macros
ECO_BLOCK_VIEWS ?= $(plb_top_BLOCK_LEFS) $(plb_top_BLOCK_LIBS)
ECO_BLOCK_GDS ?= $(BUILD)/plb_lane/plb_lane.gds
# Scan pins and ports differ between a netlist and the routed design by design.
ECO_SCAN_PINS := scan_in*
ECO_SCAN_PORTS := scan_out*

ECO_FLOW := flow/common.tcl flow/corners.tcl flow/scan.tcl flow/spares.tcl flow/plb_top/config.tcl \
  flow/plb_top_eco/eco.tcl flow/plb_top_eco/config.tcl $(GRADE_TOP_FLOW)
# The scripts that the dumps and the patch stage source, which the ECO's own
# settings (flow/plb_top_eco/config.tcl) do not reach.
ECO_DUMP_FLOW := flow/common.tcl flow/spares.tcl flow/plb_top/config.tcl $(GRADE_TOP_FLOW)
ECO_PATCH_FLOW := $(ECO_DUMP_FLOW) flow/scan.tcl flow/plb_top_eco/eco.tcl
ECO_LAYOUT = LEVEL=plb_top BUILD_DIR=$(ECO_DB) PLATFORM_DIR=$(PLATFORM_DIR)
ECO_CELL_LIBS = $(foreach vt,$(SYNTH_VT),\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
ECO_PATCH_ARGUMENTS = --liberty $(ECO_CELL_LIBS) --clocks $(plb_top_CLOCKS) \
  --ignore-pins '$(ECO_SCAN_PINS)' --ignore-ports '$(ECO_SCAN_PORTS)'

# The patched copy's design file names its sources from the copy's root or
# from the project's.
eco_files = $(shell $(PYTHON) -c 'import json, os, sys; root = sys.argv[1]; \
  print(" ".join(os.path.join(root, f) if os.path.exists(os.path.join(root, f)) else f \
  for f in json.load(open(os.path.join(root, "design.json")))["files"]))' $(ECO_REVISION_SOURCE))

.PHONY: eco-synth eco-route eco-gds eco-signoff
eco-synth: $(ECO_DB)/synth/plb_top.v

eco-route: $(foreach mode,$(REPORT_MODES),$(ECO_DB)/reports/e7_fill.$(mode).txt) \
  $(ECO_DB)/reports/e7_fill.loop_summary.txt $(ECO_DB)/reports/e7_fill.check.txt $(ECO_DB)/reports/e7_fill.cells.txt \
  $(ECO_DB)/reports/e7_fill.frozen.txt

eco-gds: $(ECO_DB)/plb_top.gds

eco-signoff: eco-gds eco-route lane-gds lane-abstract
	$(SIGNOFF_RUN) signoff/$(ECO_CONFIG).toml -j 6

# E1 SYNTHESIS
# The rule stands with the tools' own; it synthesizes the patched sources into $(ECO_DB)/synth.
include tools/eco.mk

# E2 PATCH
# Both designs are dumped, the changed cones are found and copied into the
# base database, and the dead gates behind the old cones go. The cone finder
# runs with a fixed string hash, because the order of its sets names the new
# cells and nets, and a run-to-run change of names changed placement and
# repair (383 to 417 repair cells on one patch).
ECO_PYTHON := PYTHONHASHSEED=0 $(PYTHON)

$(ECO_DB)/macros/%.lef: $(ECO_BASE_MACROS)/%.lef
	@mkdir -p $(@D)
	cp $< $@

ECO_LEF_COPIES = $(addprefix $(ECO_DB)/macros/,$(notdir $(TOP_LEF_COPIES)))

# Each step has a stamp of its inputs' content, as the base's stages have, so
# that a step is redone only when the content of its inputs changes: the base
# database, the new netlist, the patch and the scripts.
$(ECO_DB)/patch/base.sha: FORCE | $(ECO_BASE_DB)
	$(call stamp,$(ECO_BASE_DB) flow/plb_top_eco/dump.tcl $(ECO_DUMP_FLOW))

$(ECO_DB)/patch/new.sha: FORCE $(ECO_LEF_COPIES) | $(ECO_DB)/synth/plb_top.v
	$(call stamp,$(ECO_DB)/synth/plb_top.v $(ECO_DB)/synth/registers.tsv flow/plb_top_eco/dump.tcl $(ECO_DUMP_FLOW) $(ECO_LEF_COPIES))

# The cone finder's arguments are kept in a file of their own, rewritten only
# when they change, so that its stamp reads them and not this whole file.
$(ECO_DB)/patch/arguments.txt: FORCE
	@mkdir -p $(@D)
	@echo '$(ECO_PATCH_ARGUMENTS)' > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(ECO_DB)/patch/cones.sha: $(ECO_DB)/patch/base.sha $(ECO_DB)/patch/new.sha $(ECO_DB)/patch/arguments.txt FORCE
	$(call stamp,$(ECO_DB)/patch/base.sha $(ECO_DB)/patch/new.sha $(ECO_BASE_REGISTERS) flow/plb_top_eco/patch_cones.py \
	  $(ECO_DB)/patch/arguments.txt)

$(ECO_DB)/patch/base.tsv: $(ECO_DB)/patch/base.sha
	@mkdir -p $(@D) $(ECO_DB)/logs
	$(ECO_LAYOUT) DUMP_DB=$(ECO_BASE_DB) DUMP_OUT=$@ $(RUN_LAYOUT) flow/plb_top_eco/dump.tcl > $(ECO_DB)/logs/dump_base.log 2>&1 \
	  || (tail -20 $(ECO_DB)/logs/dump_base.log; exit 1)

$(ECO_DB)/patch/new.tsv: $(ECO_DB)/patch/new.sha
	@mkdir -p $(@D) $(ECO_DB)/logs
	$(ECO_LAYOUT) DUMP_NETLIST=$(ECO_DB)/synth/plb_top.v DUMP_OUT=$@ $(RUN_LAYOUT) flow/plb_top_eco/dump.tcl > $(ECO_DB)/logs/dump_new.log 2>&1 \
	  || (tail -20 $(ECO_DB)/logs/dump_new.log; exit 1)

$(ECO_DB)/patch/patch.tsv: $(ECO_DB)/patch/cones.sha | $(ECO_DB)/patch/base.tsv $(ECO_DB)/patch/new.tsv
	$(ECO_PYTHON) flow/plb_top_eco/patch_cones.py --base $(ECO_DB)/patch/base.tsv --base-registers $(ECO_BASE_REGISTERS) \
	  --new $(ECO_DB)/patch/new.tsv --new-registers $(ECO_DB)/synth/registers.tsv \
	  $(ECO_PATCH_ARGUMENTS) --patch $@ > $(ECO_DB)/logs/patch_cones.log 2>&1 \
	  || (tail -20 $(ECO_DB)/logs/patch_cones.log; rm -f $@; exit 1)
	@grep -h "^patch: [0-9]" $(ECO_DB)/logs/patch_cones.log

# The patch itself is hashed, so that a cone finder that finds the same patch
# again leaves the layout stages as they are.
$(ECO_DB)/e2_patch.sha: $(ECO_DB)/patch/base.sha FORCE | $(ECO_DB)/patch/patch.tsv
	$(call stamp,$(ECO_DB)/patch/base.sha $(ECO_DB)/patch/patch.tsv flow/plb_top_eco/patch.tcl $(ECO_PATCH_FLOW))

$(ECO_DB)/e2_patch.odb: $(ECO_DB)/e2_patch.sha
	$(ECO_LAYOUT) ECO_BASE_DB=$(ECO_BASE_DB) ECO_PATCH=$(ECO_DB)/patch/patch.tsv $(RUN_LAYOUT) flow/plb_top_eco/patch.tcl \
	  > $(ECO_DB)/logs/e2_patch.log 2>&1 || (tail -20 $(ECO_DB)/logs/e2_patch.log; exit 1)
	@grep -h "^patch:" $(ECO_DB)/logs/e2_patch.log

# E3 TO E7
# $(1) stage, $(2) stage before, $(3) script, $(4) prefix of its log lines
define ECO_STAGE
$(ECO_DB)/$(1).sha: $(ECO_DB)/$(2).sha FORCE
	$$(call stamp,$(ECO_DB)/$(2).sha flow/plb_top_eco/$(3) $(ECO_FLOW) $(ECO_BASE_CHAINS))

$(ECO_DB)/$(1).odb: $(ECO_DB)/$(1).sha | $(ECO_DB)/$(2).odb
	$(ECO_LAYOUT) ECO_BASE_CHAINS=$(ECO_BASE_CHAINS) $(RUN_LAYOUT) flow/plb_top_eco/$(3) \
	  > $(ECO_DB)/logs/$(1).log 2>&1 || (tail -20 $(ECO_DB)/logs/$(1).log; exit 1)
	@grep -h "^$(4):" $(ECO_DB)/logs/$(1).log

$(ECO_DB)/$(1).def: $(ECO_DB)/$(1).odb
	@test -s $$@ && touch $$@
endef
$(eval $(call ECO_STAGE,e3_place,e2_patch,place.tcl,place))
$(eval $(call ECO_STAGE,e4_scan_clock,e3_place,scan_clock.tcl,scan_clock))
$(eval $(call ECO_STAGE,e5_repair,e4_scan_clock,repair.tcl,repair))
$(eval $(call ECO_STAGE,e6_route,e5_repair,route.tcl,route))
$(eval $(call ECO_STAGE,e7_fill,e6_route,fill.tcl,fill))

$(ECO_DB)/e7_fill.v: $(ECO_DB)/e7_fill.odb

# REPORTS
# Timing of both modes at every corner and the list loop, on extracted wires,
# and the patched database compared with the new netlist at every end point.
$(ECO_DB)/reports/e7_fill.%.txt: $(ECO_DB)/e7_fill.odb flow/final_report.tcl
	@mkdir -p $(@D)
	$(ECO_LAYOUT) REPORT_STAGE=e7_fill REPORT_MODE=$* $(RUN_LAYOUT) flow/final_report.tcl \
	  > $(ECO_DB)/logs/report_e7_fill_$*.log 2>&1 || (tail -20 $(ECO_DB)/logs/report_e7_fill_$*.log; exit 1)
	@cat $@

$(ECO_DB)/reports/e7_fill.loop_summary.txt: $(ECO_DB)/e7_fill.odb flow/plb_top/loop_report.tcl flow/plb_top/loop.tcl
	@mkdir -p $(@D)
	$(ECO_LAYOUT) REPORT_STAGE=e7_fill $(RUN_LAYOUT) flow/plb_top/loop_report.tcl \
	  > $(ECO_DB)/logs/report_loop_e7_fill.log 2>&1 || (tail -20 $(ECO_DB)/logs/report_loop_e7_fill.log; exit 1)
	@cat $@

$(ECO_DB)/reports/e7_fill.check.txt: $(ECO_DB)/e7_fill.odb $(ECO_DB)/patch/new.tsv flow/plb_top_eco/patch_cones.py
	@mkdir -p $(@D)
	$(ECO_LAYOUT) DUMP_DB=$< DUMP_OUT=$(ECO_DB)/patch/final.tsv $(RUN_LAYOUT) flow/plb_top_eco/dump.tcl \
	  > $(ECO_DB)/logs/dump_final.log 2>&1 || (tail -20 $(ECO_DB)/logs/dump_final.log; exit 1)
	$(ECO_PYTHON) flow/plb_top_eco/patch_cones.py --base $(ECO_DB)/patch/final.tsv \
	  --base-registers $(ECO_BASE_REGISTERS) $(ECO_DB)/synth/registers.tsv \
	  --new $(ECO_DB)/patch/new.tsv --new-registers $(ECO_DB)/synth/registers.tsv \
	  $(ECO_PATCH_ARGUMENTS) --check > $@.new 2>&1 || (cat $@.new; exit 1)
	mv $@.new $@
	@tail -1 $@

# Cells added against the specification's budget for added or moved cells.
# The placement and repair stages stop if a base cell moves, so every change
# of the budget is a new cell. A miss is written to the report and printed,
# and the flow goes on, so that the layout can still be judged; the ECO's own
# checks fail on it.
ECO_CELL_BUDGET := 250

$(ECO_DB)/reports/e7_fill.cells.txt: $(ECO_DB)/e7_fill.odb
	@mkdir -p $(@D)
	@awk '/^fill: [0-9]+ cells added/ { print "cells_added", $$2; print "cells_removed", $$5; found = 1 } \
	  END { if (!found) exit 1 }' $(ECO_DB)/logs/e7_fill.log > $@.new || (echo "no cell count in $(ECO_DB)/logs/e7_fill.log"; exit 1)
	@echo "cell_budget $(ECO_CELL_BUDGET)" >> $@.new
	@awk '$$1 == "cells_added" { print "cell_budget_met", ($$2 <= $(ECO_CELL_BUDGET) ? "yes" : "no") }' $@.new >> $@.new.met
	@cat $@.new.met >> $@.new && rm $@.new.met
	@cat $@.new
	@grep -q "^cell_budget_met yes" $@.new || echo "eco: over the cell budget of $(ECO_CELL_BUDGET)"
	@mv $@.new $@

# The sign-off configuration includes a committed copy of the fill stage's
# frozen exceptions, so that it reads without a build. A fresh list that
# differs from it stops here.
ECO_FROZEN := signoff/$(ECO_CONFIG).frozen.toml

$(ECO_DB)/reports/e7_fill.frozen.txt: $(ECO_DB)/e7_fill.odb $(ECO_FROZEN)
	@mkdir -p $(@D)
	@test -f $(ECO_DB)/frozen.toml || (echo "eco: no $(ECO_DB)/frozen.toml from the fill stage"; exit 1)
	@diff $(ECO_FROZEN) $(ECO_DB)/frozen.toml > $@.new \
	  || (head -20 $@.new; echo "eco: $(ECO_DB)/frozen.toml differs from $(ECO_FROZEN), copy it over"; exit 1)
	@echo "frozen exceptions $$(grep -c "^  '" $(ECO_FROZEN)), as committed" >> $@.new
	@mv $@.new $@
	@cat $@

# GDS
# The ECO's DEF with the kit's cell layouts and the lanes' unchanged GDS.
$(ECO_DB)/plb_top.gds: $(ECO_DB)/e7_fill.def $(ECO_BLOCK_GDS) $(ECO_BLOCK_VIEWS) flow/gds.py
	$(KLAYOUT_PYTHON) flow/gds.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(abspath $(TOP_MACRO_LEFS) $(plb_top_BLOCK_LEFS)) \
	  --gds $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --blocks $(ECO_BLOCK_GDS) \
	  --allow-empty '$(subst $(space),|,$(TOP_EMPTY_CELLS))' --out $@ > $(ECO_DB)/logs/gds.log 2>&1 \
	  || (tail -5 $(ECO_DB)/logs/gds.log; exit 1)

# PICTURE
# The routed ECO top with every added cell highlighted, from a cell-change
# list of its own (the budget is judged by the own checks, not here).
.PHONY: eco-picture
eco-picture: runs/plb_top_eco_routed$(PICTURE_SUFFIX).png runs/plb_top_eco_east$(PICTURE_SUFFIX).png

$(ECO_DB)/picture/cells.txt: $(ECO_BASE)/$(ECO_BASE_STAGE).def $(ECO_DB)/e7_fill.def scripts/eco_changes.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/eco_changes.py --base $(ECO_BASE)/$(ECO_BASE_STAGE).def --eco $(ECO_DB)/e7_fill.def \
	  --limit 1000000 --list $@

$(ECO_DB)/plb_top_eco_routed.png: $(ECO_DB)/e7_fill.def $(ECO_DB)/picture/cells.txt flow/plb_top_eco/picture.tcl
	@mkdir -p $(ECO_DB)/logs
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(plb_top_MACROS)" BLOCK_LEFS="$(plb_top_BLOCK_LEFS)" \
	  DEF=$< CELLS=$(ECO_DB)/picture/cells.txt IMAGE=$@ IMAGE_WIDTH=$(TOP_IMAGE_WIDTH) \
	  openroad -no_splash -gui -exit flow/plb_top_eco/picture.tcl > $(ECO_DB)/logs/picture_routed.log 2>&1 \
	  || (tail -5 $(ECO_DB)/logs/picture_routed.log; exit 1)
	@grep -h "^picture:" $(ECO_DB)/logs/picture_routed.log
	@test -s $@

# A close view of the east strip, where the ring banks and the changed logic lie
$(ECO_DB)/plb_top_eco_east.png: $(ECO_DB)/e7_fill.def $(ECO_DB)/picture/cells.txt flow/plb_top_eco/picture.tcl
	@mkdir -p $(ECO_DB)/logs
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(plb_top_MACROS)" BLOCK_LEFS="$(plb_top_BLOCK_LEFS)" \
	  DEF=$< CELLS=$(ECO_DB)/picture/cells.txt IMAGE=$@ IMAGE_WIDTH=800 VIEW=east \
	  openroad -no_splash -gui -exit flow/plb_top_eco/picture.tcl > $(ECO_DB)/logs/picture_east.log 2>&1 \
	  || (tail -5 $(ECO_DB)/logs/picture_east.log; exit 1)
	@grep -h "^picture:" $(ECO_DB)/logs/picture_east.log
	@test -s $@

# The whole die at 1,500 pixels and the east strip at 800, each added cell
# drawn as a dot over the viewer's faint highlight.
runs/plb_top_eco_routed$(PICTURE_SUFFIX).png runs/plb_top_eco_east$(PICTURE_SUFFIX).png: runs/%$(PICTURE_SUFFIX).png: $(ECO_DB)/%.png scripts/census_dots.py
	$(PYTHON) scripts/census_dots.py --census $<.cells.tsv --classes added --def $(ECO_DB)/e7_fill.def \
	  --area $<.area --picture $< --radius 3 --out $@
