# HAND-OFF VIEWS
# One folder for each revision and level. The ECO and metal revisions take
# the top from their last stages and keep the base lane.
HANDOFF := $(BUILD)/handoff
ECO_DB ?= $(BUILD)/plb_top_eco
ECO_FINAL_STAGE := e7_fill
METAL_DB ?= $(BUILD)/plb_top_metal
METAL_FINAL_STAGE := m2_route

.PHONY: handoff handoff-base handoff-eco handoff-metal top-abstract
# The 1.1 GHz grade has no metal revision.
HANDOFF_REVISIONS ?= base eco metal
handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS))

top-abstract: $(BUILD)/plb_top/views/plb_top.lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/plb_top/views/plb_top_$(corner).lib)

# EXTRACTED WIRES
# $(1) level, $(2) build folder, $(3) last stage
define SPEF_RULES
$(2)/views/$(1)_%.spef: $(2)/$(3).odb flow/spef.tcl
	@mkdir -p $(2)/logs
	LEVEL=$(1) BUILD_DIR=$(2) PLATFORM_DIR=$(PLATFORM_DIR) ABSTRACT_STAGE=$(3) VIEW_CORNER=$$* \
	$(RUN_LAYOUT) flow/spef.tcl > $(2)/logs/spef_$$*.log 2>&1 || (tail -20 $(2)/logs/spef_$$*.log; exit 1)
endef
$(foreach level,$(LEVELS),$(eval $(call SPEF_RULES,$(level),$(BUILD)/$(level),$($(level)_ABSTRACT_STAGE))))
$(eval $(call SPEF_RULES,plb_top,$(ECO_DB),$(ECO_FINAL_STAGE)))
$(eval $(call SPEF_RULES,plb_top,$(METAL_DB),$(METAL_FINAL_STAGE)))

# ECO TOP VIEWS
# The abstract, and the timing view of each corner in a session of its own,
# from the ECO's last stage. The timing views read the lane's own.
ECO_VIEW = LEVEL=plb_top BUILD_DIR=$(ECO_DB) PLATFORM_DIR=$(PLATFORM_DIR) ABSTRACT_STAGE=$(ECO_FINAL_STAGE)

$(ECO_DB)/views/plb_top.lef: $(ECO_DB)/$(ECO_FINAL_STAGE).odb flow/abstract.tcl
	@mkdir -p $(ECO_DB)/logs
	$(ECO_VIEW) $(RUN_LAYOUT) flow/abstract.tcl > $(ECO_DB)/logs/abstract.log 2>&1 || (tail -20 $(ECO_DB)/logs/abstract.log; exit 1)

$(ECO_DB)/views/plb_top_%.lib: $(ECO_DB)/$(ECO_FINAL_STAGE).odb flow/timing_view.tcl $(plb_top_BLOCK_VIEWS)
	@mkdir -p $(ECO_DB)/logs
	$(ECO_VIEW) VIEW_CORNER=$* $(RUN_LAYOUT) flow/timing_view.tcl > $(ECO_DB)/logs/view_$*.log 2>&1 || (tail -20 $(ECO_DB)/logs/view_$*.log; exit 1)

# METAL TOP VIEWS
# The same from the metal revision's last stage.
METAL_VIEW = LEVEL=plb_top BUILD_DIR=$(METAL_DB) PLATFORM_DIR=$(PLATFORM_DIR) ABSTRACT_STAGE=$(METAL_FINAL_STAGE)

$(METAL_DB)/views/plb_top.lef: $(METAL_DB)/$(METAL_FINAL_STAGE).odb flow/abstract.tcl
	@mkdir -p $(METAL_DB)/logs
	$(METAL_VIEW) $(RUN_LAYOUT) flow/abstract.tcl > $(METAL_DB)/logs/abstract.log 2>&1 || (tail -20 $(METAL_DB)/logs/abstract.log; exit 1)

$(METAL_DB)/views/plb_top_%.lib: $(METAL_DB)/$(METAL_FINAL_STAGE).odb flow/timing_view.tcl $(plb_top_BLOCK_VIEWS)
	@mkdir -p $(METAL_DB)/logs
	$(METAL_VIEW) VIEW_CORNER=$* $(RUN_LAYOUT) flow/timing_view.tcl > $(METAL_DB)/logs/view_$*.log 2>&1 || (tail -20 $(METAL_DB)/logs/view_$*.log; exit 1)

# FOLDERS
define copy_file
	@mkdir -p $(@D)
	cp $< $@
endef

# $(1) revision, $(2) level, $(3) build folder, $(4) last stage
define HANDOFF_RULES
$(1)_$(2)_VIEWS := $(addprefix $(HANDOFF)/$(1)/$(2)/$(2),.lef $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef))

handoff-$(1): $$($(1)_$(2)_VIEWS) $(addprefix $(HANDOFF)/$(1)/$(2)/$(2),.gds .v _func.sdc _shift.sdc)

$$($(1)_$(2)_VIEWS): $(HANDOFF)/$(1)/$(2)/%: $(3)/views/%
	$$(copy_file)

$(HANDOFF)/$(1)/$(2)/$(2).gds: $(3)/$(2).gds
	$$(copy_file)

# The last stage writes its netlist beside its database.
$(HANDOFF)/$(1)/$(2)/$(2).v: $(3)/$(4).odb
	@mkdir -p $$(@D)
	cp $(3)/$(4).v $$@

$(HANDOFF)/$(1)/$(2)/$(2)_func.sdc: $$($(2)_SDC)
	$$(copy_file)

# The shift constraints source the functional ones under their new name. The
# rule fails unless exactly that one line changed.
$(HANDOFF)/$(1)/$(2)/$(2)_shift.sdc: $$(word 2,$$($(2)_SDC_ALL))
	@mkdir -p $$(@D)
	sed 's/\b$$(subst .,\.,$$(notdir $$($(2)_SDC)))\]/$(2)_func.sdc]/' $$< > $$@
	@test "$$$$(diff $$< $$@ | grep -c '^[<>]')" -eq 2 || (rm -f $$@; echo "$$@: source line not found"; exit 1)
endef
$(foreach level,$(LEVELS),$(eval $(call HANDOFF_RULES,base,$(level),$(BUILD)/$(level),$($(level)_ABSTRACT_STAGE))))
$(eval $(call HANDOFF_RULES,eco,plb_lane,$(BUILD)/plb_lane,$(plb_lane_ABSTRACT_STAGE)))
$(eval $(call HANDOFF_RULES,eco,plb_top,$(ECO_DB),$(ECO_FINAL_STAGE)))
$(eval $(call HANDOFF_RULES,metal,plb_lane,$(BUILD)/plb_lane,$(plb_lane_ABSTRACT_STAGE)))
$(eval $(call HANDOFF_RULES,metal,plb_top,$(METAL_DB),$(METAL_FINAL_STAGE)))

# TIMING-MODEL ARCS
# Every arc of the top's timing view at each corner, with the worse of its
# rising and falling tables (integration notes, section *Timing model*).
.PHONY: timing-model
timing-model: $(foreach revision,$(HANDOFF_REVISIONS),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(revision)/plb_top/arcs_$(corner).tsv))

$(HANDOFF)/%/plb_top/arcs_SS.tsv $(HANDOFF)/%/plb_top/arcs_TT.tsv $(HANDOFF)/%/plb_top/arcs_FF.tsv: \
  $(HANDOFF)/%/plb_top/plb_top_SS.lib $(HANDOFF)/%/plb_top/plb_top_TT.lib $(HANDOFF)/%/plb_top/plb_top_FF.lib scripts/liberty_arcs.py
	for corner in $(VIEW_CORNERS); do \
	  $(PYTHON) scripts/liberty_arcs.py $(HANDOFF)/$*/plb_top/plb_top_$$corner.lib > $(HANDOFF)/$*/plb_top/arcs_$$corner.tsv || exit 1; \
	done
