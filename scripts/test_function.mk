# -----------------------------------------------------------------------------
# test_function.mk : release 1.4 sources with the memory test
# -----------------------------------------------------------------------------

# Included by the Makefile after scripts/spare_signoff.mk. Release 1.4 is the
# function of release 1.3 with a memory test of the twelve SRAMs. Its sources
# are the released RTL with the patches of eco/, eco_lp/, eco_metal/ and
# eco_test/ applied in that order to copies in build/test/src. Everything
# here lies in build/test.

TEST           := $(BUILD)/test
TEST_NAME      := $(TOP)_test
TEST_SRC       := $(TEST)/src
TEST_SRC_PATH   = $(patsubst $(CURDIR)/%,%,$(TEST_SRC))
TEST_PATCHES   := $(sort $(wildcard eco_test/*.patch))
TEST_DESIGN    := $(TEST)/design.json
TEST_RTL_FILES  = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(TEST_DESIGN)"))["files"]))')

.PHONY: test-sources synth-test

# -----------------------------------------------------------------------------
# Patched copies
# -----------------------------------------------------------------------------

test-sources: $(TEST_DESIGN)

# Copies in DIR of the files that PATCHES change, with the patches applied
# in their order. The shell ends with an error at a patch that does not
# apply: TARGET DIR PATCHES
TEST_PATCH_COPIES = rm -rf $(2); \
                    mkdir -p $(2); \
                    for patch in $(3); do \
                        for file in $$(sed -nE 's/^\+\+\+ b\/(\S+).*/\1/p' $$patch); do \
                            test -e $(2)/$$file || test ! -e $$file || install -D -m 644 $$file $(2)/$$file; \
                        done; \
                        patch --quiet --forward --no-backup-if-mismatch -p1 -d $(2) < $$patch \
                            || { echo "$(1): $$patch does not apply"; exit 1; }; \
                    done

$(TEST_DESIGN): $(ECO_PATCHES) $(LP_PATCHES) $(METAL_PATCHES) $(TEST_PATCHES) $(PATCH_ORIGINALS) design.json \
                scripts/eco_design.py
	$(call TEST_PATCH_COPIES,test-sources,$(TEST_SRC),$(ECO_PATCHES) $(LP_PATCHES) $(METAL_PATCHES) $(TEST_PATCHES))
	python3 scripts/eco_design.py design.json $(TEST_SRC_PATH) > $@.tmp
	mv $@.tmp $@

# -----------------------------------------------------------------------------
# Synthesis of the 1.4 RTL
# -----------------------------------------------------------------------------

# With the settings of release 1.2, so that cells and area compare with the
# 1.3 netlist of synth-metal.
TEST_SYNTH_DIR := $(TEST)/synth
TEST_NETLIST   := $(TEST_SYNTH_DIR)/$(TOP).synth.v

synth-test: $(TEST_NETLIST)

$(TEST_NETLIST): $(call PATCHED_RTL,$(ECO_PATCHES) $(LP_PATCHES) $(METAL_PATCHES) $(TEST_PATCHES)) $(LP_FLOW_SDC) \
                 $(TEST_SYNTH_FILES) | $(TEST_DESIGN)
	mkdir -p $(TEST_SYNTH_DIR)
	$(call TEST_SYNTH_CMD,$(TOP),$(LP_FLOW_SDC),$(TEST_SYNTH_DIR),$(NUM_CORES),$(TEST_RTL_FILES)) \
	    > $(TEST_SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(TEST_SYNTH_DIR)/synth.log; exit 1; }
	grep -h '$(SYNTH_SUMMARY_NOTE)' $(TEST_SYNTH_DIR)/synth.log

