# METAL REVISION
# The metal revision is built from a copy of the ECO's patched copy with the
# patches in eco/metal/ applied after the ECO's. A hunk that needs fuzz is
# rejected, and any reject stops make.
METAL := $(BUILD)/metal
METAL_SOURCE := $(METAL)/src
METAL_PATCHES := $(sort $(wildcard eco/metal/*.patch))
METAL_CASES_ARGS := --metal

.PHONY: metal-source metal-cases
metal-source: $(METAL)/source.done

metal-cases: $(METAL)/cases.log

# The ECO's stamp stands for the content of the ECO copy, so the metal copy is
# made again only when that, its own patches or its rules change. Every metal
# make include is hashed.
$(METAL)/source.sha: FORCE $(ECO)/source.done
	$(call stamp,$(ECO)/source.sha $(METAL_PATCHES) $(wildcard eco/metal*.mk) eco/design_paths.py)

# The ECO copy's design file names the ECO copy's files. Its paths are taken
# back to the project's root before the patches, so that a patch of the design
# file sees the project's text, and then pointed at the metal copy.
$(METAL)/source.done: $(METAL)/source.sha
	rm -rf $(METAL_SOURCE) $@
	mkdir -p $(METAL_SOURCE)
	cp -r $(ECO_SOURCE)/. $(METAL_SOURCE)/
	find $(METAL_SOURCE) -name __pycache__ -prune -exec rm -rf {} +
	sed -i -e 's| +cases=$(ECO_SOURCE)/tests/cases"|"|g' -e 's|"$(ECO_SOURCE)/|"|g' $(METAL_SOURCE)/design.json
	@if grep -q '$(ECO_SOURCE)/' $(METAL_SOURCE)/design.json; then echo "metal: design file still names $(ECO_SOURCE)"; exit 1; fi
	@for patch in $(METAL_PATCHES); do \
	  echo "patch $$patch"; \
	  patch -d $(METAL_SOURCE) -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$patch \
	    || { echo "metal: $$patch does not apply"; exit 1; }; \
	done
	@if find $(METAL_SOURCE) -name '*.rej' -o -name '*.orig' | grep -q .; then echo "metal: rejects left"; exit 1; fi
	$(PYTHON) eco/design_paths.py --copy $(METAL_SOURCE) --design $(METAL_SOURCE)/design.json
	cd $(METAL_SOURCE) && $(PYTHON) model/gen_cases.py $(METAL_CASES_ARGS) > $(abspath $(METAL)/cases.log).new 2>&1 \
	  || { tail -20 $(abspath $(METAL)/cases.log).new; exit 1; }
	@tail -1 $(METAL)/cases.log.new
	mv $(METAL)/cases.log.new $(METAL)/cases.log
	touch $@

# The metal revision's expected lists are written by its own model into the
# copy, over the ECO revision's that the copy brings.
$(METAL)/cases.log: $(METAL)/source.done

# The copy's design file names its sources from the copy's root or from the
# project's.
metal_files = $(shell $(PYTHON) -c 'import json, os, sys; root = sys.argv[1]; \
  print(" ".join(os.path.join(root, f) if os.path.exists(os.path.join(root, f)) else f \
  for f in json.load(open(os.path.join(root, "design.json")))["files"]))' $(METAL_SOURCE))
