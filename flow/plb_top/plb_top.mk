# Reports, picture and early sign-off of the top's placement. The stages
# themselves come from the level rules, with the settings in flow/plb_top/.

.PHONY: top-report top-picture top-early top-ci top-route top-gds top-signoff top-route-picture

top-report: $(BUILD)/plb_top/reports/6_detail_place.top.txt

top-picture: runs/plb_top_placed$(PICTURE_SUFFIX).png

top-early: $(BUILD)/plb_top/4_global_place.def
	signoff run signoff/$(TOP_CONFIG).toml --early $< -j $(THREADS)

# CI: the early sign-off of the top on its synthesized netlist, which reads the
# lane by its abstract and timing views.
top-ci: $(BUILD)/plb_top/synth/plb_top.v lane-abstract
	signoff run signoff/$(TOP_CONFIG).toml --early $< -j $(THREADS)

# TIMING, LOOP, UTILIZATION AND CHANNEL
# The router's own overflow total is taken from the log, and a report without it fails.
$(BUILD)/plb_top/reports/%.top.txt: $(BUILD)/plb_top/%.odb flow/plb_top/report.tcl flow/plb_top/loop.tcl
	@mkdir -p $(@D) $(BUILD)/plb_top/logs
	LEVEL=plb_top BUILD_DIR=$(BUILD)/plb_top PLATFORM_DIR=$(PLATFORM_DIR) REPORT_STAGE=$* \
	$(RUN_LAYOUT) flow/plb_top/report.tcl > $(BUILD)/plb_top/logs/report_top_$*.log 2>&1 \
	  || (tail -20 $(BUILD)/plb_top/logs/report_top_$*.log; exit 1)
	@awk '/^Total/ && NF >= 8 { total = $$NF } END { if (total == "") exit 1; print "overflow", total }' \
	  $(BUILD)/plb_top/logs/report_top_$*.log >> $@
	@cat $@

# PICTURE
# The layout viewer draws cells only where they are a few pixels wide, so the
# picture is drawn large and then scaled down to a small palette image.
TOP_IMAGE_WIDTH := 1500

$(BUILD)/plb_top/plb_top_placed.png: $(BUILD)/plb_top/6_detail_place.def flow/plb_top/picture.tcl
	@mkdir -p $(BUILD)/plb_top/logs
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(plb_top_MACROS)" BLOCK_LEFS="$(plb_top_BLOCK_LEFS)" \
	  DEF=$< IMAGE=$@ IMAGE_WIDTH=$(TOP_IMAGE_WIDTH) openroad -no_splash -exit flow/plb_top/picture.tcl \
	  > $(BUILD)/plb_top/logs/picture.log 2>&1
	@test -s $@

runs/plb_top_placed$(PICTURE_SUFFIX).png: $(BUILD)/plb_top/plb_top_placed.png
	magick $< -resize 1000x -colors 64 $@

# MACRO VIEWS
# The register file's LEF with its M4 obstruction widened to the whole cell.
# The rule fails unless exactly that one line changed.
TOP_LEF_COPIES := $(BUILD)/plb_top/macros/fakeregfile_128x64.lef
plb_top_FLOW += $(TOP_LEF_COPIES) flow/plb_top/scan_order.tcl flow/plb_top/clock_gates.tcl

$(BUILD)/plb_top/1_floorplan.sha: $(TOP_LEF_COPIES)

$(BUILD)/plb_top/macros/fakeregfile_128x64.lef: $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
	@mkdir -p $(@D)
	sed '/^  OBS/,/^  END/s/^    RECT 0.1 0 8.260 33.600 ;/    RECT 0 0 8.360 33.600 ;/' $< > $@
	@test "$$(diff $< $@ | grep -c '^[<>]')" -eq 2 || (rm -f $@; echo "fakeregfile_128x64.lef: obstruction not found"; exit 1)

# ROUTE, GDS AND SIGN-OFF
top-route: $(foreach mode,$(REPORT_MODES),$(BUILD)/plb_top/reports/11_repair.$(mode).txt) $(BUILD)/plb_top/reports/11_repair.loop_summary.txt

top-gds: $(BUILD)/plb_top/plb_top.gds

# Every check of the sign-off command on the routed top, both modes, which
# reads the lanes by their own routed layout and views.
top-signoff: top-gds lane-gds lane-abstract
	$(SIGNOFF_RUN) signoff/$(TOP_CONFIG).toml -j 6

# The routed DEF with the kit's cell layouts and the lanes' own GDS merged in.
# The SRAMs have no layout in the kit, so their cells stay empty.
TOP_EMPTY_CELLS := $(filter fakeram% fakeregfile%,$(plb_top_MACROS))
TOP_MACRO_LEFS := $(foreach macro,$(plb_top_MACROS),$(or $(filter %/$(macro).lef,$(TOP_LEF_COPIES)),$(PLATFORM_DIR)/lef/$(macro).lef))

$(BUILD)/plb_top/plb_top.gds: $(BUILD)/plb_top/11_repair.def $(BUILD)/plb_lane/plb_lane.gds $(plb_top_BLOCK_LEFS) flow/gds.py
	$(KLAYOUT_PYTHON) flow/gds.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(abspath $(TOP_MACRO_LEFS) $(plb_top_BLOCK_LEFS)) \
	  --gds $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --blocks $(BUILD)/plb_lane/plb_lane.gds \
	  --allow-empty '$(subst $(space),|,$(TOP_EMPTY_CELLS))' --out $@ > $(BUILD)/plb_top/logs/gds.log 2>&1 \
	  || (tail -5 $(BUILD)/plb_top/logs/gds.log; exit 1)

# PICTURE OF THE ROUTED TOP
top-route-picture: runs/plb_top_routed$(PICTURE_SUFFIX).png

$(BUILD)/plb_top/plb_top_routed.png: $(BUILD)/plb_top/11_repair.def flow/plb_top/picture.tcl
	@mkdir -p $(BUILD)/plb_top/logs
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(plb_top_MACROS)" BLOCK_LEFS="$(plb_top_BLOCK_LEFS)" \
	  DEF=$< IMAGE=$@ IMAGE_WIDTH=$(TOP_IMAGE_WIDTH) openroad -no_splash -exit flow/plb_top/picture.tcl \
	  > $(BUILD)/plb_top/logs/picture_routed.log 2>&1
	@test -s $@

runs/plb_top_routed$(PICTURE_SUFFIX).png: $(BUILD)/plb_top/plb_top_routed.png
	magick $< -resize 640x -colors 32 $@

# ECO
# The filled top timed on its extracted wires, with its reset bypasses checked;
# a violation is repaired there, and only the nets of new and resized cells are
# routed again.
$(BUILD)/plb_top/11_repair.odb: $(BUILD)/plb_top/10_fill.odb flow/plb_top/final_repair.tcl flow/spares.tcl
	LEVEL=plb_top BUILD_DIR=$(BUILD)/plb_top PLATFORM_DIR=$(PLATFORM_DIR) \
	$(RUN_LAYOUT) flow/plb_top/final_repair.tcl > $(BUILD)/plb_top/logs/11_repair.log 2>&1 || (tail -20 $(BUILD)/plb_top/logs/11_repair.log; exit 1)
	@grep -h "^repair:" $(BUILD)/plb_top/logs/11_repair.log

$(BUILD)/plb_top/11_repair.def: $(BUILD)/plb_top/11_repair.odb
	@test -s $@ && touch $@

$(BUILD)/plb_top/reports/11_repair.%.txt: $(BUILD)/plb_top/11_repair.odb flow/final_report.tcl
	@mkdir -p $(@D)
	LEVEL=plb_top BUILD_DIR=$(BUILD)/plb_top PLATFORM_DIR=$(PLATFORM_DIR) REPORT_STAGE=11_repair REPORT_MODE=$* \
	$(RUN_LAYOUT) flow/final_report.tcl > $(BUILD)/plb_top/logs/report_11_repair_$*.log 2>&1 || (tail -20 $(BUILD)/plb_top/logs/report_11_repair_$*.log; exit 1)
	@cat $@

# LIST LOOP AFTER ROUTING
# A summary whose loop is short of the allowance is set aside, so that the
# next run reports it again.
$(BUILD)/plb_top/reports/%.loop_summary.txt: $(BUILD)/plb_top/%.odb flow/plb_top/loop_report.tcl flow/plb_top/loop.tcl \
  scripts/loop_verdict.py
	@mkdir -p $(@D)
	LEVEL=plb_top BUILD_DIR=$(BUILD)/plb_top PLATFORM_DIR=$(PLATFORM_DIR) REPORT_STAGE=$* \
	$(RUN_LAYOUT) flow/plb_top/loop_report.tcl > $(BUILD)/plb_top/logs/report_loop_$*.log 2>&1 || (tail -20 $(BUILD)/plb_top/logs/report_loop_$*.log; exit 1)
	@cat $@
	@$(PYTHON) scripts/loop_verdict.py --allowance $(LOOP_ALLOWANCE_PS) $@ || { mv $@ $@.short; exit 1; }

# CENSUS OF ADDED CELLS
# Timing-repair, design-rule and port buffers at SS, hold buffers at FF, each
# with its net, span, units, worst path and, for hold, the clock-gate branches
# and skew of its registers (run record *Top area recovery*). One corner a
# session, on the extracted wires of the last repair stage.
CENSUS_STAGE ?= 11_repair
CENSUS := $(BUILD)/plb_top/reports/census

.PHONY: top-census
top-census: $(CENSUS)/summary.txt $(foreach class,repair design_rule hold,runs/plb_top_census_$(class).png)

$(CENSUS)/buffers_SS.tsv $(CENSUS)/hold_FF.tsv: $(CENSUS)/%.tsv: $(BUILD)/plb_top/$(CENSUS_STAGE).odb flow/plb_top/census.tcl
	@mkdir -p $(@D) $(BUILD)/plb_top/logs
	LEVEL=plb_top BUILD_DIR=$(BUILD)/plb_top PLATFORM_DIR=$(PLATFORM_DIR) REPORT_STAGE=$(CENSUS_STAGE) \
	  CENSUS_KIND=$(word 1,$(subst _, ,$*)) CENSUS_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(RUN_LAYOUT) flow/plb_top/census.tcl > $(BUILD)/plb_top/logs/census_$*.log 2>&1 \
	  || (tail -20 $(BUILD)/plb_top/logs/census_$*.log; exit 1)
	@grep -h "^census:" $(BUILD)/plb_top/logs/census_$*.log

$(CENSUS)/summary.txt: $(CENSUS)/buffers_SS.tsv $(CENSUS)/hold_FF.tsv scripts/census.py
	$(PYTHON) scripts/census.py $(CENSUS) > $@.new && mv $@.new $@

census_file = $(if $(filter hold,$(1)),$(CENSUS)/hold_FF.tsv,$(CENSUS)/buffers_SS.tsv)

$(CENSUS)/plb_top_census_%.png: $(BUILD)/plb_top/$(CENSUS_STAGE).def flow/plb_top/census_picture.tcl $(CENSUS)/buffers_SS.tsv $(CENSUS)/hold_FF.tsv
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(plb_top_MACROS)" BLOCK_LEFS="$(plb_top_BLOCK_LEFS)" \
	  DEF=$< CENSUS=$(call census_file,$*) CLASSES=$* IMAGE=$@ IMAGE_WIDTH=$(TOP_IMAGE_WIDTH) \
	  openroad -no_splash -gui -exit flow/plb_top/census_picture.tcl > $(BUILD)/plb_top/logs/census_picture_$*.log 2>&1 \
	  || (tail -5 $(BUILD)/plb_top/logs/census_picture_$*.log; exit 1)
	@grep -h "^census_picture:" $(BUILD)/plb_top/logs/census_picture_$*.log

# The layout viewer's highlight is faint at this size, so each cell of the class
# is also drawn as a dot over the scaled picture.
runs/plb_top_census_%.png: $(CENSUS)/plb_top_census_%.png $(BUILD)/plb_top/$(CENSUS_STAGE).def scripts/census_dots.py
	magick $< -resize 1000x $(CENSUS)/$*_scaled.png
	$(PYTHON) scripts/census_dots.py --census $(call census_file,$*) --classes $* --def $(BUILD)/plb_top/$(CENSUS_STAGE).def \
	  --picture $(CENSUS)/$*_scaled.png --out $@

.PRECIOUS: $(CENSUS)/plb_top_census_%.png

# PORT-FED REGISTERS
# The clock arrival of every register that an input port feeds, against the
# mean arrival at its clock's registers, the hold buffers by endpoint class and
# the slack of the port paths, at the tree stage and the last repair stage. One
# corner a session: arrivals and hold at FF, setup at SS.
PORT_CLOCKS := $(BUILD)/plb_top/reports/port_clocks
PORT_CLOCK_STAGES := 7_cts 11_repair

.PHONY: top-port-clocks
top-port-clocks: $(foreach stage,$(PORT_CLOCK_STAGES),$(foreach corner,FF SS,$(PORT_CLOCKS)/$(stage)_$(corner).txt))

$(PORT_CLOCKS)/%_FF.txt: $(BUILD)/plb_top/%.odb flow/plb_top/port_clocks_report.tcl flow/plb_top/port_registers.tcl
	@mkdir -p $(@D) $(BUILD)/plb_top/logs
	LEVEL=plb_top BUILD_DIR=$(BUILD)/plb_top PLATFORM_DIR=$(PLATFORM_DIR) REPORT_STAGE=$* REPORT_CORNER=FF \
	  $(RUN_LAYOUT) flow/plb_top/port_clocks_report.tcl > $(BUILD)/plb_top/logs/port_clocks_$*_FF.log 2>&1 \
	  || (tail -20 $(BUILD)/plb_top/logs/port_clocks_$*_FF.log; exit 1)
	@cat $@

$(PORT_CLOCKS)/%_SS.txt: $(BUILD)/plb_top/%.odb flow/plb_top/port_clocks_report.tcl flow/plb_top/port_registers.tcl
	@mkdir -p $(@D) $(BUILD)/plb_top/logs
	LEVEL=plb_top BUILD_DIR=$(BUILD)/plb_top PLATFORM_DIR=$(PLATFORM_DIR) REPORT_STAGE=$* REPORT_CORNER=SS \
	  $(RUN_LAYOUT) flow/plb_top/port_clocks_report.tcl > $(BUILD)/plb_top/logs/port_clocks_$*_SS.log 2>&1 \
	  || (tail -20 $(BUILD)/plb_top/logs/port_clocks_$*_SS.log; exit 1)
	@cat $@
