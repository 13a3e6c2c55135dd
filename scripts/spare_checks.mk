# -----------------------------------------------------------------------------
# spare_checks.mk : spare cell and mask checks of release 1.3
# -----------------------------------------------------------------------------

# Included by the Makefile after scripts/checks.mk, whose REQUIRE and JUDGE
# it uses. The checks read the layouts that make's command line names.

SPARES_DIR    := $(BUILD)/spares
SPARES_TESTS  := $(SPARES_DIR)/tests
SPARES_DEF     = $(or $(DEF),$(BUILD)/spare/flow/results/6_final.def)
SPARES_TABLE  := flow/spare/group.tsv
SPARES_CONFIG := flow/spare/config.mk
SPARES_LEFS    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef

# SPARES_USED names the spares that an ECO may use (comma-separated, or a
# file of one a line), and SPARES_ECO=1 lets it use any.
SPARES_USED   ?=
SPARES_ECO    ?=
SPARES_OPTIONS = $(if $(SPARES_USED),--used $(SPARES_USED)) $(if $(SPARES_ECO),--eco)

# the spare check on a DEF: DEF SPARE_CONFIG OPTIONS
SPARES_CMD     = python3 scripts/checks/spares.py $(1) --groups $(SPARES_TABLE) --spare-config $(2) \
                 --flow-config flow/config.mk $(addprefix --lef ,$(SPARES_LEFS)) $(3)

.PHONY: check-spares test-check-spares check-masks test-check-masks test-check-masks-gds

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

check-spares:
	@$(call REQUIRE,spares,$(SPARES_DEF))
	@mkdir -p $(SPARES_DIR)
	@$(call JUDGE,spares,$(call SPARES_CMD,$(SPARES_DEF),$(SPARES_CONFIG),$(SPARES_OPTIONS)),$(SPARES_DIR)/spares.log)

# Each case of the generator runs with its options. A case passes when the
# check exits as its verdict says, its last line holds the listed ending and
# its output the listed line, so that every planted case fails on its own
# rule alone.
test-check-spares:
	@rm -rf $(SPARES_TESTS)
	@mkdir -p $(SPARES_TESTS)
	@python3 scripts/checks/spare_cases.py $(SPARES_TESTS) $(SPARES_TABLE) tests/cases/spare/config.mk flow/config.mk
	@status=0; \
	cases=0; \
	while IFS=$$'\t' read -r name options ending line; do \
	    cases=$$((cases + 1)); \
	    [ "$$options" = - ] && options=; \
	    log=$(SPARES_TESTS)/$$name.log; \
	    run=0; \
	    $(call SPARES_CMD,$(SPARES_TESTS)/$$name.def,tests/cases/spare/config.mk,$$options) > $$log 2>&1 || run=$$?; \
	    if [ "$$ending" = PASS ]; then expected=0; else expected=1; fi; \
	    if [ $$run -eq $$expected ] && tail -n 1 $$log | grep -qF -- "$$ending" && grep -qF -- "$$line" $$log; then \
	        echo "test-check-spares: $$name gave: $$(grep -F -- "$$line" $$log | head -n 1)"; \
	    else \
	        echo "test-check-spares: FAIL, case $$name (exit $$run) did not end with '$$ending' and the line '$$line', see $$log"; \
	        status=1; \
	    fi; \
	done < $(SPARES_TESTS)/cases.tsv; \
	test $$cases -gt 0 || { echo "test-check-spares: FAIL, the generator listed no case"; exit 1; }; \
	exit $$status
