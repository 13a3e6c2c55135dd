# -----------------------------------------------------------------------------
# metal_function.mk : release 1.3 sources, bench and planted misses
# -----------------------------------------------------------------------------

# Included by the Makefile after scripts/lp_tests.mk. Release 1.3 is the
# function of release 1.2 with the arm clearing DONE. Its sources are the
# released RTL with the patches of eco/, eco_lp/ and eco_metal/ applied in
# that order to copies in build/metal_eco/src. Everything here lies in
# build/metal_eco.

METAL          := $(BUILD)/metal_eco
METAL_SRC      := $(METAL)/src
METAL_SRC_PATH  = $(patsubst $(CURDIR)/%,%,$(METAL_SRC))
METAL_PATCHES  := $(sort $(wildcard eco_metal/*.patch))
METAL_DESIGN   := $(METAL)/design.json
METAL_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(METAL_DESIGN)"))["files"]))')

.PHONY: metal-sources

# -----------------------------------------------------------------------------
# Patched copies
# -----------------------------------------------------------------------------

metal-sources: $(METAL_DESIGN)

$(METAL_DESIGN): $(ECO_PATCHES) $(LP_PATCHES) $(METAL_PATCHES) design.json scripts/eco_design.py
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	for patch in $(ECO_PATCHES) $(LP_PATCHES) $(METAL_PATCHES); do \
	    for file in $$(sed -nE 's/^\+\+\+ b\/(\S+).*/\1/p' $$patch); do \
	        test -e $(METAL_SRC)/$$file || install -D -m 644 $$file $(METAL_SRC)/$$file; \
	    done; \
	    patch --quiet --forward --no-backup-if-mismatch -p1 -d $(METAL_SRC) < $$patch \
	        || { echo "metal-sources: $$patch does not apply"; exit 1; }; \
	done
	python3 scripts/eco_design.py design.json $(METAL_SRC_PATH) > $@.tmp
	mv $@.tmp $@
