# ECO REVISION
# The ECO revision is built from a copy of the sources with the patches in
# eco/ applied. A hunk that needs fuzz is rejected, and any reject stops make.
ECO := $(BUILD)/eco
ECO_SOURCE := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl model tb tests macros sim designs design.json
# A speed grade's copy takes the grade's design file.
ECO_DESIGN ?= design.json
ECO_INPUTS := $(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*') $(ECO_PATCHES)

.PHONY: eco-source eco-cases
eco-source: $(ECO)/source.done

eco-cases: $(ECO)/cases.log

# The copy is made again only when the content of its inputs changes (see the
# stamp in tools/), so that the ECO stages behind it keep their results.
$(ECO)/source.sha: FORCE
	$(call stamp,$(ECO_INPUTS) $(ECO_DESIGN) eco/eco.mk eco/design_paths.py)

$(ECO)/source.done: $(ECO)/source.sha
	rm -rf $(ECO_SOURCE) $@
	mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	cp $(ECO_DESIGN) $(ECO_SOURCE)/design.json
	find $(ECO_SOURCE) -name __pycache__ -prune -exec rm -rf {} +
	@for patch in $(ECO_PATCHES); do \
	  echo "patch $$patch"; \
	  patch -d $(ECO_SOURCE) -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$patch \
	    || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@if find $(ECO_SOURCE) -name '*.rej' -o -name '*.orig' | grep -q .; then echo "eco: rejects left"; exit 1; fi
	$(PYTHON) eco/design_paths.py --copy $(ECO_SOURCE) --design $(ECO_SOURCE)/design.json
	cd $(ECO_SOURCE) && $(PYTHON) model/gen_cases.py --eco > $(abspath $(ECO)/cases.log).new 2>&1 \
	  || { tail -20 $(abspath $(ECO)/cases.log).new; exit 1; }
	@tail -1 $(ECO)/cases.log.new
	mv $(ECO)/cases.log.new $(ECO)/cases.log
	touch $@

# The ECO revision's expected lists are written by its own model into the copy
# with the sources, since the copy brings the base revision's cases.
$(ECO)/cases.log: $(ECO)/source.done
