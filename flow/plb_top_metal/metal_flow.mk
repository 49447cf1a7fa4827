# METAL STAGES
# The metal revision on the routed ECO top: spare cells that the base placed
# are rewired by a patch of pins and nets, and the changed nets are routed
# again. No cell is added, moved, resized or removed.
METAL_DB ?= $(BUILD)/plb_top_metal
METAL_START ?= $(ECO_DB)/e7_fill
METAL_PATCH_SOURCE := flow/plb_top_metal/patch.txt
METAL_PATCH := $(METAL_DB)/patch/resolved.txt
METAL_LAYOUT = LEVEL=plb_top BUILD_DIR=$(METAL_DB) PLATFORM_DIR=$(PLATFORM_DIR)
METAL_FLOW := flow/common.tcl flow/corners.tcl flow/extract_rcx.tcl flow/plb_top/config.tcl $(TOOL_FILES)

.PHONY: metal-synth metal-route metal-gds metal-signoff
metal-synth: $(METAL_DB)/synth/plb_top.v

metal-route: $(foreach mode,$(REPORT_MODES),$(METAL_DB)/reports/m2_route.$(mode).txt) \
  $(METAL_DB)/reports/m2_route.loop_summary.txt $(METAL_DB)/reports/m2_route.changes.txt \
  $(METAL_DB)/reports/m2_route.moved_summary.txt

metal-gds: $(METAL_DB)/plb_top.gds

metal-signoff: metal-gds metal-route metal-synth lane-gds lane-abstract
	$(SIGNOFF_RUN) signoff/plb_top_metal.toml -j 6

# M1 SYNTHESIS
include tools/metal.mk

# M1 REWIRE
# The patch names its nets by what they carry; they are found by function in
# the routed ECO's netlist, and the patch with those names is what the layout
# applies. The new flop follows the last flop of chain 8 in the ECO's chain
# list, and the spares are those of the group at the register file.
METAL_SCRIPTS := $(wildcard flow/plb_top_metal/*.py)

$(METAL_DB)/patch.sha: FORCE | $(METAL_START).v
	$(call stamp,$(METAL_START).v $(ECO_DB)/scan_chains.txt $(METAL_PATCH_SOURCE) $(METAL_SCRIPTS))

$(METAL_PATCH): $(METAL_DB)/patch.sha
	@mkdir -p $(@D) $(METAL_DB)/logs
	$(PYTHON) flow/plb_top_metal/find_nets.py --netlist $(METAL_START).v --patch $(METAL_PATCH_SOURCE) \
	  --chains $(ECO_DB)/scan_chains.txt --group regs=spare_g00 --resolve $@ \
	  > $(METAL_DB)/logs/find_nets.log 2>&1 || (tail -20 $(METAL_DB)/logs/find_nets.log; rm -f $@; exit 1)
	@grep -h "^find_nets:" $(METAL_DB)/logs/find_nets.log

# PATCH CHECK
# The resolved patch applied to a copy of the ECO's netlist, and every D pin
# that it changes compared with the metal revision's register file by
# simulation and by a miter, every other endpoint with the ECO's.
.PHONY: metal-patch-check
metal-patch-check: $(METAL_PATCH)
	$(PYTHON) flow/plb_top_metal/apply_patch.py --netlist $(METAL_START).v --patch $(METAL_PATCH) \
	  --out $(METAL_DB)/patch/patched.v > $(METAL_DB)/logs/apply_patch.log 2>&1 \
	  || (tail -20 $(METAL_DB)/logs/apply_patch.log; exit 1)
	@grep -h "^apply_patch:" $(METAL_DB)/logs/apply_patch.log
	$(PYTHON) flow/plb_top_metal/check_patch.py --netlist $(METAL_DB)/patch/patched.v --reference $(METAL_START).v \
	  --formal $(METAL_DB)/patch/formal > $(METAL_DB)/logs/check_patch.log 2>&1; status=$$?; \
	grep -h "agree\|differ\|carries\|takes\|endpoints\|quivalent\|problem\|error\|check_patch:" $(METAL_DB)/logs/check_patch.log; \
	[ $$status -eq 0 ] && grep -q "^check_patch: PASS" $(METAL_DB)/logs/check_patch.log

# The stages read the base's copy of the register file macro's LEF, as the
# ECO's do.
METAL_LEF_COPIES = $(addprefix $(METAL_DB)/macros/,$(notdir $(TOP_LEF_COPIES)))

$(METAL_DB)/macros/%.lef: $(ECO_BASE_MACROS)/%.lef
	@mkdir -p $(@D)
	cp $< $@

$(METAL_DB)/m1_rewire.sha: $(METAL_DB)/patch.sha FORCE $(METAL_LEF_COPIES) | $(METAL_PATCH)
	$(call stamp,$(METAL_PATCH) $(METAL_START).odb $(ECO_DB)/scan_chains.txt flow/plb_top_metal/rewire.tcl $(METAL_FLOW))

$(METAL_DB)/m1_rewire.odb: $(METAL_DB)/m1_rewire.sha
	$(METAL_LAYOUT) METAL_START=$(METAL_START).odb METAL_PATCH=$(METAL_PATCH) METAL_CHAINS_IN=$(ECO_DB)/scan_chains.txt \
	  $(RUN_LAYOUT) flow/plb_top_metal/rewire.tcl > $(METAL_DB)/logs/m1_rewire.log 2>&1 \
	  || (tail -20 $(METAL_DB)/logs/m1_rewire.log; exit 1)
	@grep -h "^rewire:" $(METAL_DB)/logs/m1_rewire.log

# M2 ROUTE
$(METAL_DB)/m2_route.sha: $(METAL_DB)/m1_rewire.sha FORCE
	$(call stamp,$(METAL_DB)/m1_rewire.sha flow/plb_top_metal/route.tcl $(METAL_FLOW))

$(METAL_DB)/m2_route.odb: $(METAL_DB)/m2_route.sha | $(METAL_DB)/m1_rewire.odb
	$(METAL_LAYOUT) $(RUN_LAYOUT) flow/plb_top_metal/route.tcl > $(METAL_DB)/logs/m2_route.log 2>&1 \
	  || (tail -20 $(METAL_DB)/logs/m2_route.log; exit 1)
	@grep -h "^route:" $(METAL_DB)/logs/m2_route.log

$(METAL_DB)/m2_route.def $(METAL_DB)/m2_route.v: $(METAL_DB)/m2_route.odb
	@test -s $@ && touch $@

# REPORTS
# Timing of both modes at every corner and the list loop on extracted wires;
# the cells against the routed ECO, which must all stand as they were, the
# spares used and the nets with new wires; and every path through those nets.
$(METAL_DB)/reports/m2_route.%.txt: $(METAL_DB)/m2_route.odb flow/final_report.tcl
	@mkdir -p $(@D)
	$(METAL_LAYOUT) REPORT_STAGE=m2_route REPORT_MODE=$* $(RUN_LAYOUT) flow/final_report.tcl \
	  > $(METAL_DB)/logs/report_m2_route_$*.log 2>&1 || (tail -20 $(METAL_DB)/logs/report_m2_route_$*.log; exit 1)
	@cat $@

$(METAL_DB)/reports/m2_route.loop_summary.txt: $(METAL_DB)/m2_route.odb flow/plb_top/loop_report.tcl flow/plb_top/loop.tcl
	@mkdir -p $(@D)
	$(METAL_LAYOUT) REPORT_STAGE=m2_route $(RUN_LAYOUT) flow/plb_top/loop_report.tcl \
	  > $(METAL_DB)/logs/report_loop_m2_route.log 2>&1 || (tail -20 $(METAL_DB)/logs/report_loop_m2_route.log; exit 1)
	@cat $@

$(METAL_DB)/reports/m2_route.changes.txt: $(METAL_START).def $(METAL_DB)/m2_route.def scripts/metal_changes.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/metal_changes.py --eco $(METAL_START).def --metal $(METAL_DB)/m2_route.def \
	  --moved $(METAL_DB)/reports/m2_route.moved_nets.txt --spares $(METAL_DB)/reports/m2_route.spares.txt > $@.new; \
	status=$$?; cat $@.new; mv $@.new $@; exit $$status

$(METAL_DB)/reports/m2_route.moved_summary.txt: $(METAL_DB)/reports/m2_route.changes.txt flow/plb_top_metal/moved_report.tcl
	$(METAL_LAYOUT) MOVED_NETS=$(METAL_DB)/reports/m2_route.moved_nets.txt $(RUN_LAYOUT) flow/plb_top_metal/moved_report.tcl \
	  > $(METAL_DB)/logs/moved_report.log 2>&1 || (tail -20 $(METAL_DB)/logs/moved_report.log; exit 1)
	@grep -h "^moved:" $(METAL_DB)/logs/moved_report.log | tee $@

# GDS
# The metal revision's DEF with the kit's cell layouts and the lanes' GDS.
$(METAL_DB)/plb_top.gds: $(METAL_DB)/m2_route.def $(ECO_BLOCK_GDS) $(ECO_BLOCK_VIEWS) flow/gds.py
	$(KLAYOUT_PYTHON) flow/gds.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(abspath $(TOP_MACRO_LEFS) $(plb_top_BLOCK_LEFS)) \
	  --gds $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --blocks $(ECO_BLOCK_GDS) \
	  --allow-empty '$(subst $(space),|,$(TOP_EMPTY_CELLS))' --out $@ > $(METAL_DB)/logs/gds.log 2>&1 \
	  || (tail -5 $(METAL_DB)/logs/gds.log; exit 1)

# PICTURE
# The routed metal revision with the spares that it uses marked, over the
# whole die and close round them.
.PHONY: metal-picture
metal-picture: runs/plb_top_metal_routed.png runs/plb_top_metal_spares.png

$(METAL_DB)/picture/cells.txt: $(METAL_DB)/reports/m2_route.changes.txt
	@mkdir -p $(@D)
	awk '!/^#/ { print "added", $$1, $$2 }' $(METAL_DB)/reports/m2_route.spares.txt | sort -u > $@
	@test -s $@

$(METAL_DB)/plb_top_metal_routed.png $(METAL_DB)/plb_top_metal_spares.png: $(METAL_DB)/plb_top_metal_%.png: \
  $(METAL_DB)/m2_route.def $(METAL_DB)/picture/cells.txt flow/plb_top_eco/picture.tcl
	@mkdir -p $(METAL_DB)/logs
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(plb_top_MACROS)" BLOCK_LEFS="$(plb_top_BLOCK_LEFS)" \
	  DEF=$< CELLS=$(METAL_DB)/picture/cells.txt IMAGE=$@ \
	  IMAGE_WIDTH=$(if $(filter spares,$*),800,$(TOP_IMAGE_WIDTH)) $(if $(filter spares,$*),VIEW=cells) \
	  openroad -no_splash -gui -exit flow/plb_top_eco/picture.tcl > $(METAL_DB)/logs/picture_$*.log 2>&1 \
	  || (tail -5 $(METAL_DB)/logs/picture_$*.log; exit 1)
	@test -s $@

runs/plb_top_metal_routed.png runs/plb_top_metal_spares.png: runs/%.png: $(METAL_DB)/%.png scripts/census_dots.py
	$(PYTHON) scripts/census_dots.py --census $<.cells.tsv --classes added --def $(METAL_DB)/m2_route.def \
	  --area $<.area --picture $< --radius 4 --out $@
