PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD := build
THREADS := 4
PYTHON ?= python3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))

design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# LEVELS
LEVELS := plb_lane plb_top

plb_lane_DESIGN := designs/plb_lane.json
plb_lane_FILES := $(call design_files,$(plb_lane_DESIGN))
plb_lane_MACROS := fakeram_256x64
plb_lane_SDC := constraints/plb_lane.sdc
plb_lane_SDC_ALL := constraints/plb_lane.sdc constraints/plb_lane_shift.sdc
plb_lane_CLOCKS := clk
plb_lane_SCAN_ENABLE := scan_en
plb_lane_SCAN_OUTPUTS := scan_out
plb_lane_ABSTRACT_STAGE := 10_fill
plb_lane_EMPTY_CELLS := fakeram_256x64

plb_top_DESIGN := design.json
plb_top_FILES := $(call design_files,$(plb_top_DESIGN))
plb_top_MACROS := fakeram_256x64 fakeram_256x128 fakeram7_64x256 fakeram7_256x32 fakeregfile_128x64
plb_top_BLOCKS := plb_lane
plb_top_SDC := constraints/plb_top.sdc
plb_top_SDC_ALL := constraints/plb_top.sdc constraints/plb_top_shift.sdc
plb_top_CLOCKS := clk pclk
plb_top_SCAN_ENABLE := scan_en test_mode
plb_top_SCAN_OUTPUTS := scan_out
plb_top_ABSTRACT_STAGE := 11_repair

# SPEED GRADES
# The 1.1 GHz grade (make GRADE=1100 ...) runs the same rules in a folder of its
# own, whose level folders are links to the grade's build folders. The grade's
# settings come from each level's grade_1100.tcl, read after its config.tcl.
GRADE ?=
LANE_CONFIG := plb_lane
TOP_CONFIG := plb_top
ECO_CONFIG := plb_top_eco
SIGNOFF_OUT := $(BUILD)/signoff
# A whole sign-off run of a top takes up to about 30 GB, so when both grades
# build side by side their sign-off runs take turns, while layouts go on.
SIGNOFF_LOCK := $(SIGNOFF_OUT)/.lock
SIGNOFF_RUN = mkdir -p $(SIGNOFF_OUT) && flock $(SIGNOFF_LOCK) signoff run
ifneq ($(GRADE),)
export GRADE
BUILD := $(BUILD)/grade_$(GRADE)
LANE_CONFIG := plb_lane_$(GRADE)
TOP_CONFIG := plb_top_$(GRADE)
ECO_CONFIG := plb_top_$(GRADE)_eco
plb_lane_DESIGN := designs/plb_lane_$(GRADE).json
plb_lane_SDC := constraints/plb_lane_$(GRADE).sdc
plb_lane_SDC_ALL := $(plb_lane_SDC) constraints/plb_lane_$(GRADE)_shift.sdc
plb_top_DESIGN := designs/plb_top_$(GRADE).json
plb_top_SDC := constraints/plb_top_$(GRADE).sdc
plb_top_SDC_ALL := $(plb_top_SDC) constraints/plb_top_$(GRADE)_shift.sdc
FLAT_TOP_OUT := $(SIGNOFF_OUT)/$(TOP_CONFIG)
FLAT_LANE_OUT := $(SIGNOFF_OUT)/$(LANE_CONFIG)
IDLE_TOP_OUT := $(SIGNOFF_OUT)/$(TOP_CONFIG)
IDLE_LANE_OUT := $(SIGNOFF_OUT)/$(LANE_CONFIG)
ECO_SIGNOFF_OUT := $(SIGNOFF_OUT)/$(ECO_CONFIG)
IDLE_BENCH_PLUSARGS := +period_ns=0.909
IDLE_WINDOW_NS := 2727
HANDOFF_REVISIONS := base eco
# The grade's pictures stand beside the released grade's in runs/.
PICTURE_SUFFIX := _1100
# The grade's ECO revision takes the metal revision's patches as well, from
# the metal copy of the sources.
ECO_DESIGN := $(plb_top_DESIGN)
GRADE_LANE_FLOW := flow/plb_lane/grade_$(GRADE).tcl
GRADE_TOP_FLOW := flow/plb_top/grade_$(GRADE).tcl tools/repair_options.tcl
ECO_REVISION_SOURCE := $(BUILD)/metal/src
ECO_SOURCE_STAMP := $(BUILD)/metal/source.done
GRADE_LINKS := plb_lane:plb_lane_$(GRADE) plb_top:plb_top_$(GRADE) plb_top_eco:plb_top_$(GRADE)_eco \
  eco:plb_top_$(GRADE)_eco/eco metal:plb_top_$(GRADE)_eco/metal
$(shell mkdir -p $(BUILD) $(foreach link,$(GRADE_LINKS),$(BUILD)/../$(word 2,$(subst :, ,$(link)))))
$(foreach link,$(GRADE_LINKS),$(shell ln -sfn ../$(word 2,$(subst :, ,$(link))) $(BUILD)/$(word 1,$(subst :, ,$(link)))))
endif

# LAYOUT STAGES
LAYOUT_CHAIN := synth:1_floorplan 1_floorplan:2_scan 2_scan:3_pdn 3_pdn:4_global_place \
  4_global_place:5_repair 5_repair:6_detail_place 6_detail_place:7_cts 7_cts:8_global_route \
  8_global_route:9_detail_route 9_detail_route:10_fill
1_floorplan_SCRIPT := flow/floorplan.tcl
2_scan_SCRIPT := flow/scan_insert.tcl
3_pdn_SCRIPT := flow/pdn.tcl
4_global_place_SCRIPT := flow/global_place.tcl
5_repair_SCRIPT := flow/repair.tcl
6_detail_place_SCRIPT := flow/detail_place.tcl
7_cts_SCRIPT := flow/cts.tcl
8_global_route_SCRIPT := flow/global_route.tcl
9_detail_route_SCRIPT := flow/detail_route.tcl
10_fill_SCRIPT := flow/fill.tcl
4_global_place_SOURCES := flow/spares.tcl
7_cts_SOURCES := flow/corners.tcl
8_global_route_SOURCES := flow/corners.tcl
9_detail_route_SOURCES := flow/corners.tcl

VIEW_CORNERS := SS TT FF
REPORT_MODES := func shift
IMAGE_WIDTH := 640
ROUTED_IMAGE_WIDTH := 480

include tools/tools.mk
include eco/eco.mk
include eco/metal.mk

.PHONY: all lane-synth lane-floorplan lane-place lane-abstract lane-picture lane-check lane-ci \
  lane-early lane-route lane-gds lane-signoff lane-route-picture top-synth top-floorplan top-place top-check clean-lane

all: lane-place lane-abstract

lane-synth: $(BUILD)/plb_lane/synth/plb_lane.v

lane-floorplan: $(BUILD)/plb_lane/3_pdn.def

lane-place: $(BUILD)/plb_lane/reports/6_detail_place.summary.txt lane-picture lane-check

lane-route: $(foreach mode,$(REPORT_MODES),$(BUILD)/plb_lane/reports/10_fill.$(mode).txt)

lane-gds: $(BUILD)/plb_lane/plb_lane.gds

lane-abstract: $(BUILD)/plb_lane/views/plb_lane.lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/plb_lane/views/plb_lane_$(corner).lib)

# CI: the lane through global placement, its netlist proved equal to the RTL,
# the floorplan and scan targets, the spare groups, and the early sign-off of
# its constraints and taps.
lane-ci: $(BUILD)/plb_lane/reports/4_global_place.summary.txt $(BUILD)/plb_lane/eq/verdict.txt lane-check-global \
  lane-spare-check-global lane-early

lane-check: $(BUILD)/plb_lane/6_detail_place.def
	$(PYTHON) scripts/check_floorplan.py --level plb_lane --def $< --chains $(BUILD)/plb_lane/scan_chains.txt

.PHONY: lane-check-global
lane-check-global: $(BUILD)/plb_lane/4_global_place.def
	$(PYTHON) scripts/check_floorplan.py --level plb_lane --def $< --chains $(BUILD)/plb_lane/scan_chains.txt --unlegalized

.PHONY: lane-spare-check-global
lane-spare-check-global: $(BUILD)/plb_lane/4_global_place.def
	$(PYTHON) scripts/check_spares.py --level plb_lane --def $<

lane-early: $(BUILD)/plb_lane/4_global_place.def
	signoff run signoff/$(LANE_CONFIG).toml --early $<

# Every check of the sign-off command on the routed lane, both modes.
lane-signoff: lane-gds lane-abstract
	$(SIGNOFF_RUN) signoff/$(LANE_CONFIG).toml -j $(THREADS)

# GDS
# The routed DEF with the kit's cell layouts merged in. The SRAMs have no layout
# in the kit, so their cells stay empty.
$(BUILD)/plb_lane/plb_lane.gds: $(BUILD)/plb_lane/10_fill.def flow/gds.py
	$(KLAYOUT_PYTHON) flow/gds.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(foreach macro,$(plb_lane_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) \
	  --gds $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --allow-empty '$(subst $(space),|,$(plb_lane_EMPTY_CELLS))' --out $@ > $(BUILD)/plb_lane/logs/gds.log 2>&1 \
	  || (tail -5 $(BUILD)/plb_lane/logs/gds.log; exit 1)

# PICTURE
lane-picture: $(BUILD)/plb_lane/plb_lane_placed.png

lane-route-picture: runs/plb_lane_routed$(PICTURE_SUFFIX).png

runs/plb_lane_routed$(PICTURE_SUFFIX).png: $(BUILD)/plb_lane/plb_lane_routed.png
	cp $< $@

$(BUILD)/plb_lane/plb_lane_routed.png: $(BUILD)/plb_lane/10_fill.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(plb_lane_MACROS)" DEF=$< IMAGE=$@ \
	  IMAGE_WIDTH=$(ROUTED_IMAGE_WIDTH) openroad -no_splash -exit flow/picture.tcl > $(BUILD)/plb_lane/logs/picture_routed.log 2>&1
	@test -s $@

$(BUILD)/plb_lane/plb_lane_placed.png: $(BUILD)/plb_lane/6_detail_place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(plb_lane_MACROS)" DEF=$< IMAGE=$@ \
	  IMAGE_WIDTH=$(IMAGE_WIDTH) openroad -no_splash -exit flow/picture.tcl > $(BUILD)/plb_lane/logs/picture.log 2>&1
	@test -s $@

# TOP
# The top reads the lane by its abstract and timing views, and its floorplan hook
# and settings stand in flow/plb_top/.
top-synth: $(BUILD)/plb_top/synth/plb_top.v

top-floorplan: $(BUILD)/plb_top/3_pdn.def

top-place: $(BUILD)/plb_top/reports/6_detail_place.summary.txt top-check

# The top's chains take their last order once the tree stands.
top-check: $(BUILD)/plb_top/7_cts.def
	$(PYTHON) scripts/check_floorplan.py --level plb_top --def $< --chains $(BUILD)/plb_top/scan_chains.txt

clean-lane:
	rm -rf $(BUILD)/plb_lane

# SPARE CELLS
# The committed list of each level's spare groups, from its final layout.
SPARE_LANE_DEF ?= $(BUILD)/plb_lane/10_fill.def
SPARE_TOP_DEF ?= $(BUILD)/plb_top/11_repair.def

.PHONY: spare-list
spare-list: $(SPARE_LANE_DEF) $(SPARE_TOP_DEF)
	$(PYTHON) scripts/spare_groups.py --level plb_lane --def $(SPARE_LANE_DEF) --out runs/spare_groups_plb_lane.txt
	$(PYTHON) scripts/spare_groups.py --level plb_top --def $(SPARE_TOP_DEF) --out runs/spare_groups_plb_top.txt

include flow/handoff.mk
include flow/plb_top/plb_top.mk
include flow/plb_top_eco/eco_flow.mk
include flow/plb_top_metal/metal_flow.mk
include flow/cells.mk
include tools/units.mk
include checks.mk
include eco/checks.mk
include eco/metal_checks.mk
include flow/grade_measure.mk

# The stage report's constraint gate stands in a file of its own, which the
# landing checks also run on a bad case.
$(foreach level,$(LEVELS),$(foreach stage,4_global_place 6_detail_place,$(BUILD)/$(level)/reports/$(stage).summary.txt)): \
  flow/constraint_gate.tcl

# The grade's settings join each level's stage stamps.
plb_lane_FLOW += $(GRADE_LANE_FLOW)
plb_top_FLOW += $(GRADE_TOP_FLOW)
