# -----------------------------------------------------------------------------
# eco.mk : release 1.1, the error interrupt as a functional ECO
# -----------------------------------------------------------------------------

# Included by the Makefile after scripts/checks.mk. The released RTL, bench
# and model stay as they are. The patches in eco/ are applied to copies in
# build/eco/src, and build/eco/design.json names the copies in place of the
# files they replace.

ECO          := $(BUILD)/eco
ECO_SRC      := $(ECO)/src
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_DESIGN   := $(ECO)/design.json

.PHONY: eco-sources

# Patched copies
eco-sources: $(ECO_DESIGN)

$(ECO_DESIGN): $(ECO_PATCHES) design.json scripts/eco_design.py
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	for patch in $(ECO_PATCHES); do \
	    for file in $$(sed -nE 's/^\+\+\+ b\/(\S+).*/\1/p' $$patch); do \
	        test -e $(ECO_SRC)/$$file || install -D -m 644 $$file $(ECO_SRC)/$$file; \
	    done; \
	    patch --quiet --forward --no-backup-if-mismatch -p1 -d $(ECO_SRC) < $$patch \
	        || { echo "eco-sources: $$patch does not apply"; exit 1; }; \
	done
	python3 scripts/eco_design.py design.json $(patsubst $(CURDIR)/%,%,$(ECO_SRC)) > $@.tmp
	mv $@.tmp $@
