# ECO SYNTHESIS
# The patched copy of the sources through the base's synthesis script, with the
# base's settings. The ECO's make include sets the paths. The stamp hashes the
# copy's files once the copy stands, so a renewed copy with the same content
# is not synthesized again.
$(ECO_DB)/synth.sha: FORCE $(ECO_SOURCE_STAMP) $(ECO_BLOCK_VIEWS)
	$(call stamp,$(eco_files) tools/synth.tcl $(TOOL_FILES) $(plb_top_SDC_ALL) $(ECO_BLOCK_VIEWS))

$(ECO_DB)/synth/plb_top.v: $(ECO_DB)/synth.sha
	@mkdir -p $(@D)
	SYNTH_TOP=plb_top SYNTH_OUT=$(@D) SYNTH_FILES="$(eco_files)" SYNTH_SDC=$(plb_top_SDC) \
	SYNTH_MACROS="$(plb_top_MACROS)" SYNTH_BLOCK_LEFS="$(plb_top_BLOCK_LEFS)" SYNTH_BLOCK_LIBS="$(plb_top_BLOCK_LIBS)" \
	SYNTH_VT="$(SYNTH_VT)" SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) \
	SYNTH_THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(GATESYN) tools/synth.tcl > $(@D)/log.txt 2>&1 || (tail -20 $(@D)/log.txt; exit 1)
	@grep -h "FLOW-040" $(@D)/log.txt
