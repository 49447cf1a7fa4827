# CELLS BY UNIT
# The top through the production synthesis script with every module kept and
# logic optimized across their borders (tools/unit_cells.tcl), beside the same
# run on the RTL of an earlier commit, summed by unit. The netlists of these
# runs feed nothing else.
UNITS := $(BUILD)/units
UNIT_BASELINE ?= 4409a41

.PHONY: unit-cells
unit-cells: $(UNITS)/compare.txt

define UNIT_RUN
$(UNITS)/$(1)/units.txt: $(2) tools/unit_cells.tcl tools/synth.tcl $(plb_top_SDC_ALL) $(plb_top_BLOCK_LEFS) $(plb_top_BLOCK_LIBS)
	@mkdir -p $$(@D)
	cd $(3) && SYNTH_TOP=plb_top SYNTH_OUT=$$(abspath $$(@D)) SYNTH_FILES="$(plb_top_FILES)" \
	SYNTH_SDC=$$(abspath $(plb_top_SDC)) SYNTH_MACROS="$(plb_top_MACROS)" \
	SYNTH_BLOCK_LEFS="$$(abspath $(plb_top_BLOCK_LEFS))" SYNTH_BLOCK_LIBS="$$(abspath $(plb_top_BLOCK_LIBS))" \
	SYNTH_VT="$(SYNTH_VT)" SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) SYNTH_THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(GATESYN) $$(abspath tools/unit_cells.tcl) > $$(abspath $$(@D))/log.txt 2>&1 || (tail -20 $$(abspath $$(@D))/log.txt; exit 1)
	@test -s $$@
endef

$(UNITS)/baseline/src/done: tools/units.mk
	rm -rf $(@D) && mkdir -p $(@D)
	git archive $(UNIT_BASELINE) rtl | tar -x -C $(@D)
	touch $@

$(eval $(call UNIT_RUN,baseline,$(UNITS)/baseline/src/done,$(UNITS)/baseline/src))
$(eval $(call UNIT_RUN,current,$(plb_top_FILES),.))

$(UNITS)/compare.txt: $(UNITS)/baseline/units.txt $(UNITS)/current/units.txt scripts/unit_cells.py
	$(PYTHON) scripts/unit_cells.py $(UNITS)/baseline/units.txt $(UNITS)/current/units.txt --depth 3 > $@.new
	@mv $@.new $@
	@cat $@
