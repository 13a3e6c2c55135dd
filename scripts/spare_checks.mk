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

# -----------------------------------------------------------------------------
# Masks of the metal-only ECO
# -----------------------------------------------------------------------------

MASKS_DIR   := $(BUILD)/masks
MASKS_TESTS := $(MASKS_DIR)/tests
MASKS_LYP   := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
# Both files must come from make's command line. The second is named
# CHANGED_GDS, since ECO_GDS of scripts/eco.mk names the GDS of release 1.1
# and its rule would then claim the file given.
MASKS_GIVEN  = $(if $(filter command line,$(origin $(1))),$($(1)))
MASKS_BASE   = $(call MASKS_GIVEN,BASE_GDS)
MASKS_ECO    = $(call MASKS_GIVEN,CHANGED_GDS)

# the mask comparison: BASE ECO
MASKS_CMD    = $(CHECK_TIMEOUT) $(KLAYOUT_PYTHON) scripts/checks/masks.py $(1) $(2) $(MASKS_LYP) $(NUM_CORES)

check-masks:
	@test -n "$(MASKS_BASE)" -a -n "$(MASKS_ECO)" || { echo "masks: FAIL, BASE_GDS and CHANGED_GDS must both be given"; exit 1; }
	@mkdir -p $(MASKS_DIR)
	@$(call JUDGE,masks,$(call MASKS_CMD,$(MASKS_BASE),$(MASKS_ECO)),$(MASKS_DIR)/masks.log)

# Each ECO GDS of the generator against its base: the check must exit as
# listed and print the listed line.
test-check-masks:
	@rm -rf $(MASKS_TESTS)
	@mkdir -p $(MASKS_TESTS)
	@$(KLAYOUT_PYTHON) scripts/checks/mask_cases.py $(MASKS_TESTS) $(MASKS_LYP)
	@status=0; \
	cases=0; \
	while IFS=$$'\t' read -r name eco expected line; do \
	    cases=$$((cases + 1)); \
	    log=$(MASKS_TESTS)/$$name.log; \
	    run=0; \
	    $(call MASKS_CMD,$(MASKS_TESTS)/base.gds,$$eco) > $$log 2>&1 || run=$$?; \
	    if [ $$run -eq $$expected ] && grep -qF -- "$$line" $$log; then \
	        echo "test-check-masks: $$name gave: $$(grep -F -- "$$line" $$log | head -n 1)"; \
	    else \
	        echo "test-check-masks: FAIL, case $$name (exit $$run) did not exit with $$expected and print '$$line', see $$log"; \
	        status=1; \
	    fi; \
	done < $(MASKS_TESTS)/cases.tsv; \
	test $$cases -gt 0 || { echo "test-check-masks: FAIL, the generator listed no case"; exit 1; }; \
	exit $$status

# A copy of a chip's GDS with one Metal2 shape moved must pass with Metal2
# as its only difference, and a copy with one gate poly shape moved must
# fail, naming that layer. It takes a chip's GDS, so it runs in the release
# build and not in CI: GDS
MASKS_PLANTED := $(MASKS_DIR)/planted

# one planted copy: LAYER NAME
MASKS_PLANT    = $(KLAYOUT_PYTHON) scripts/checks/plant_mask_shape.py $(GDS) $(MASKS_PLANTED)/$(2).gds $(MASKS_LYP) $(1) \
                     || { echo "test-check-masks-gds: FAIL, the $(2) fault was not planted"; exit 1; }; \
                 run=0; $(call MASKS_CMD,$(GDS),$(MASKS_PLANTED)/$(2).gds) > $(MASKS_PLANTED)/$(2).log 2>&1 || run=$$?

test-check-masks-gds:
	@test -n "$(GDS)" || { echo "test-check-masks-gds: FAIL, GDS must be given"; exit 1; }
	@$(call REQUIRE,test-check-masks-gds,$(GDS))
	@rm -rf $(MASKS_PLANTED)
	@mkdir -p $(MASKS_PLANTED)
	@$(call MASKS_PLANT,Metal2.drawing,metal); \
	test $$run -eq 0 && grep -q '^masks: PASS, .* 1 differ on metal' $(MASKS_PLANTED)/metal.log \
	    && grep -q '^  10/0 .*differs (allowed)$$' $(MASKS_PLANTED)/metal.log \
	    || { echo "test-check-masks-gds: FAIL, the copy with a Metal2 shape moved did not pass on Metal2 alone (exit $$run), see $(MASKS_PLANTED)/metal.log"; exit 1; }; \
	echo "test-check-masks-gds: the metal copy gave: $$(grep '^masks: PASS' $(MASKS_PLANTED)/metal.log)"
	@$(call MASKS_PLANT,GatPoly.drawing,gatpoly); \
	test $$run -eq 1 && grep -q '^masks: FAIL, GatPoly.drawing 5/0 differs' $(MASKS_PLANTED)/gatpoly.log \
	    && grep -q '^masks: FAIL, .* 0 differ on metal, via and metal fill layers, 1 elsewhere' $(MASKS_PLANTED)/gatpoly.log \
	    || { echo "test-check-masks-gds: FAIL, the copy with a gate poly shape moved did not fail on that layer alone (exit $$run), see $(MASKS_PLANTED)/gatpoly.log"; exit 1; }; \
	echo "test-check-masks-gds: the gate poly copy gave: $$(grep '^masks: FAIL' $(MASKS_PLANTED)/gatpoly.log | tr '\n' ' ')"
