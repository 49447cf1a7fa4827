# METAL REVISION BENCH
# The metal revision's copy holds the ECO revision's sources with the patches
# in eco/metal/ applied, and the cases that its model writes there in its
# metal mode.
METAL ?= $(BUILD)/metal
METAL_SOURCE ?= $(METAL)/src
METAL_BENCH := $(BUILD)/metal_bench

# The runs of the ECO revision, as its design file lists them. Sign-off takes
# at most 12 runs a design, so the metal revision adds none: its open-z checks
# run in periodic and its CONFIG_REFUSED checks in apb. The copy's design
# file, which sign-off reads, must list the same runs.
bench_runs = $(shell $(PYTHON) -c 'import json, sys; \
  print(" ".join(arguments.split()[0].removeprefix("+test=") for arguments in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(1))
METAL_RUNS := $(call bench_runs,$(plb_top_DESIGN))
METAL_RUN_COUNT := 12

# The copy's sources by the project's own list, so that no run can read the
# ECO revision's copy.
METAL_BENCH_FILES = +incdir+$(METAL_SOURCE)/tb \
  $(addprefix $(METAL_SOURCE)/,$(plb_top_FILES) $(MACRO_MODELS) $(wildcard tests/cells/*.v) tb/plb_tb.sv)

# A case that only the metal mode writes
METAL_CASE_MARK := $(METAL_SOURCE)/tests/cases/periodic_z_refused.cfg.hex

.PHONY: metal-bench $(addprefix metal-bench-,$(METAL_RUNS))

# Each run goes on after a failed one, so that every run prints its line.
metal-bench: metal-source
	@test "$(words $(METAL_RUNS))" = "$(METAL_RUN_COUNT)" \
	  || { echo "metal-bench: FAIL, $(words $(METAL_RUNS)) runs in $(plb_top_DESIGN), expected $(METAL_RUN_COUNT)"; exit 1; }
	@test "$(call bench_runs,$(METAL_SOURCE)/design.json)" = "$(METAL_RUNS)" \
	  || { echo "metal-bench: FAIL, the copy's design file lists other runs than $(METAL_RUNS)"; exit 1; }
	@failed=""; \
	for run in $(METAL_RUNS); do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory metal-bench-$$run || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "metal-bench: FAIL,$$failed"; exit 1; fi; \
	echo "metal-bench: PASS, $(words $(METAL_RUNS)) runs"

$(addprefix metal-bench-,$(METAL_RUNS)): metal-bench-%: metal-source
	@test -s $(METAL_CASE_MARK) || { echo "$@: FAIL, no metal cases in $(METAL_SOURCE)/tests/cases"; exit 1; }
	@mkdir -p $(METAL_BENCH)/$*
	@printf '%s\n' $(METAL_BENCH_FILES) > $(METAL_BENCH)/$*/files.f
	@printf '%s\n' +test=$* +cases=$(METAL_SOURCE)/tests/cases > $(METAL_BENCH)/$*/plusargs.f
	@$(call SIMULATE,$(METAL_BENCH)/$*/files.f,plb_tb,$(METAL_BENCH)/$*/log.txt,$(METAL_BENCH)/$*/plusargs.f) \
	  || { tail -20 $(METAL_BENCH)/$*/log.txt; echo "$@: FAIL"; exit 1; }
	@grep -h " ERROR \| MISMATCH\|^BENCH FAIL" $(METAL_BENCH)/$*/log.txt | head -40
	@grep -q "^BENCH PASS" $(METAL_BENCH)/$*/log.txt || { echo "$@: FAIL, no 'BENCH PASS' line"; exit 1; }
	@echo "$@: PASS, $$(grep -c ': as specified$$' $(METAL_BENCH)/$*/log.txt) findings as specified"

# OWN CHECKS
# The ECO revision's own checks on the metal revision's layout, netlist and
# sign-off run, each into a folder of its own, and the metal revision's cell
# count against the routed ECO top. The lanes are the base's.
METAL_CHECK_VARS = ECO_CHECK_DB=$(METAL_DB) ECO_CHECK_STAGE=m2_route ECO_CHECK_SOURCE=$(METAL_SOURCE) \
  ECO_SOURCE_STAMP=$(METAL)/source.done ECO_CHECKS=$(BUILD)/own_checks_metal \
  ECO_SIGNOFF_OUT=$(BUILD)/signoff/plb_top_metal ECO_FLAT=$(BUILD)/flat_timing_metal

.PHONY: metal-own-checks metal-changes
metal-own-checks: metal-changes metal-patch-check
	$(MAKE) --no-print-directory -k eco-four-state eco-four-state-top eco-scan eco-slvt eco-floorplan \
	  eco-flat-timing eco-idle-power $(METAL_CHECK_VARS)

metal-changes: $(METAL_DB)/reports/m2_route.changes.txt
	@echo "$@: PASS"
