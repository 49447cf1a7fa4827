# RELEASED LAYOUTS AT THE GRADE PERIOD
# The lane alone, and the base and ECO tops flat with their lanes, read from the
# sign-off folders' netlists and extracted wires, with the released constraints
# at the grade's clk period. Setup is judged at SS and hold at FF.
MEASURE_PERIOD ?= 909
MEASURE_SIGNOFF ?= $(BUILD)/signoff
MEASURE := $(BUILD)/grade_measure/$(MEASURE_PERIOD)
MEASURE_LEVELS := plb_lane plb_top plb_top_eco
MEASURE_RUNS := $(foreach level,$(MEASURE_LEVELS),$(foreach corner,SS FF,$(MEASURE)/$(level).$(corner).txt))

.PHONY: grade-measure
grade-measure: $(MEASURE_RUNS)
	@cat $^

# LEVEL: $(1) sign-off name
define MEASURE_RULES
$(MEASURE)/$(1).%.txt: scripts/grade_timing.tcl constraints/plb_top.sdc constraints/plb_lane.sdc \
  $(MEASURE_SIGNOFF)/$(1)/layout/final.v $(MEASURE_SIGNOFF)/plb_lane/layout/final.v
	@mkdir -p $$(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) MEASURE_LEVEL=$(1) MEASURE_CORNER=$$* MEASURE_PERIOD=$(MEASURE_PERIOD) \
	MEASURE_TOP_OUT=$(MEASURE_SIGNOFF)/$(1) MEASURE_LANE_OUT=$(MEASURE_SIGNOFF)/plb_lane \
	MEASURE_REPORT=$(MEASURE)/$(1).$$* MEASURE_THREADS=$(THREADS) \
	$(RUN_LAYOUT) scripts/grade_timing.tcl > $(MEASURE)/$(1).$$*.log 2>&1 || (tail -20 $(MEASURE)/$(1).$$*.log; exit 1)
	@test -s $$@
endef

$(foreach level,$(MEASURE_LEVELS),$(eval $(call MEASURE_RULES,$(level))))
