# CELL COUNTS
# Each level's placed cells by kind, from its last stage, beside its synthesized netlist.
.PHONY: cells
cells: $(foreach level,$(LEVELS),$(BUILD)/$(level)/reports/cells.txt)

define CELL_RULES
$(BUILD)/$(1)/reports/cells.txt: $(BUILD)/$(1)/$($(1)_ABSTRACT_STAGE).odb $(BUILD)/$(1)/synth/$(1).v flow/cell_report.tcl
	@mkdir -p $$(@D) $(BUILD)/$(1)/logs
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) REPORT_STAGE=$($(1)_ABSTRACT_STAGE) \
	$(RUN_LAYOUT) flow/cell_report.tcl > $(BUILD)/$(1)/logs/cell_report.log 2>&1 || (tail -20 $(BUILD)/$(1)/logs/cell_report.log; exit 1)
	@cat $$@
endef
$(foreach level,$(LEVELS),$(eval $(call CELL_RULES,$(level))))
