# METAL REVISION SYNTHESIS
# The metal copy of the sources through the base's synthesis script, with the
# base's settings, for sign-off's equivalence of the rewired netlist.
$(METAL_DB)/synth.sha: FORCE $(METAL)/source.done $(ECO_BLOCK_VIEWS)
	$(call stamp,$(metal_files) tools/synth.tcl $(TOOL_FILES) $(plb_top_SDC_ALL) $(ECO_BLOCK_VIEWS))

$(METAL_DB)/synth/plb_top.v: $(METAL_DB)/synth.sha
	@mkdir -p $(@D)
	SYNTH_TOP=plb_top SYNTH_OUT=$(@D) SYNTH_FILES="$(metal_files)" SYNTH_SDC=$(plb_top_SDC) \
	SYNTH_MACROS="$(plb_top_MACROS)" SYNTH_BLOCK_LEFS="$(plb_top_BLOCK_LEFS)" SYNTH_BLOCK_LIBS="$(plb_top_BLOCK_LIBS)" \
	SYNTH_VT="$(SYNTH_VT)" SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) \
	SYNTH_THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(GATESYN) tools/synth.tcl > $(@D)/log.txt 2>&1 || (tail -20 $(@D)/log.txt; exit 1)
	@grep -h "FLOW-040" $(@D)/log.txt
