# -----------------------------------------------------------------------------
# survivors.mk : mutants of a sign-off draw compared with the chip
# -----------------------------------------------------------------------------

# Included by the Makefile after scripts/checks.mk. The comparison reads the
# mutants folder that sign-off's mutant check leaves, with its report.json one
# folder up, and writes only below build/survivor-compare.
#
#   make survivor-compare MUTANTS=build/mut-110/mutants MUTANT_IDS="none 0 8 24 30 19 23" [RUNS="test=limits"]

MUTANTS          ?=
MUTANT_IDS       ?=
RUNS             ?=
SURVIVOR_TIMEOUT ?= 300
SURVIVOR_DIR     := $(BUILD)/survivor-compare
SURVIVOR_OUT     ?= $(SURVIVOR_DIR)/$(notdir $(patsubst %/,%,$(dir $(abspath $(MUTANTS)))))
SURVIVOR_TESTS   := $(SURVIVOR_DIR)/tests

# MUTANTS IDS RUNS OUT TIMEOUT
SURVIVOR_COMPARE = python3 scripts/survivors/survivor_compare.py --mutants $(1) --ids "$(2)" --runs "$(3)" \
                   --out $(4) --jobs $$(( $(NUM_CORES) / $(SIM_ZERO_THREADS) )) --timeout $(5) --simulate "$(call SIM_ZERO_CMD,{top},{files})"

# the comparison must fail with its message: NAME MUTANTS IDS RUNS TIMEOUT PATTERN
SURVIVOR_MUST_FAIL = status=0; $(call SURVIVOR_COMPARE,$(2),$(3),$(4),$(SURVIVOR_TESTS)/$(1),$(5)) \
                         > $(SURVIVOR_TESTS)/$(1).log 2>&1 || status=$$?; \
                     if [ $$status -eq 0 ]; then echo "test-survivor-compare: FAIL, $(1) passed, see $(SURVIVOR_TESTS)/$(1).log"; exit 1; fi; \
                     grep -E '$(6)' $(SURVIVOR_TESTS)/$(1).log | head -n 1 | sed 's/^/test-survivor-compare: $(1) failed as it must: /'; \
                     grep -Eq '$(6)' $(SURVIVOR_TESTS)/$(1).log \
                         || { echo "test-survivor-compare: FAIL, $(1) failed without the expected line, see $(SURVIVOR_TESTS)/$(1).log"; exit 1; }

.PHONY: survivor-compare test-survivor-compare

survivor-compare:
	@test -n "$(MUTANTS)" || { echo "survivor-compare: FAIL, MUTANTS names no mutants folder of sign-off"; exit 1; }
	@$(call SURVIVOR_COMPARE,$(MUTANTS),$(MUTANT_IDS),$(RUNS),$(SURVIVOR_OUT),$(SURVIVOR_TIMEOUT))

# Mutant 0 of a draw, which the limits run of the chip bench catches, must
# differ there and the design without a mutant must not. Then the comparison
# must refuse a folder that does not exist, a folder without the mutated
# design, a line of mutants.csv that it cannot read, a mutant outside the draw
# and a run cut at its time limit.
test-survivor-compare:
	@test -n "$(MUTANTS)" || { echo "test-survivor-compare: FAIL, MUTANTS names no mutants folder of sign-off"; exit 1; }
	@rm -rf $(SURVIVOR_TESTS)
	@mkdir -p $(SURVIVOR_TESTS)/no-design/mutants $(SURVIVOR_TESTS)/bad-line/mutants
	@$(call SURVIVOR_COMPARE,$(MUTANTS),none 0,test=limits,$(SURVIVOR_TESTS)/caught,$(SURVIVOR_TIMEOUT)) \
	    > $(SURVIVOR_TESTS)/caught.log 2>&1 \
	    || { echo "test-survivor-compare: FAIL, the comparison of mutant 0 did not run, see $(SURVIVOR_TESTS)/caught.log"; exit 1; }
	@grep -q '^survivor-compare: mutant none: 0 of 1 finished runs differed' $(SURVIVOR_TESTS)/caught.log \
	    || { echo "test-survivor-compare: FAIL, the design without a mutant differed, see $(SURVIVOR_TESTS)/caught.log"; exit 1; }
	@grep -Eq '^survivor-compare: mutant 0, .*: 1 of 1 finished runs differed, [1-9][0-9]* samples' $(SURVIVOR_TESTS)/caught.log \
	    || { echo "test-survivor-compare: FAIL, mutant 0 did not differ in the limits run, see $(SURVIVOR_TESTS)/caught.log"; exit 1; }
	@grep -E '^survivor-compare: mutant (none|0)' $(SURVIVOR_TESTS)/caught.log | sed 's/^survivor-compare: /test-survivor-compare: /'
	@$(call SURVIVOR_MUST_FAIL,no-folder,$(SURVIVOR_TESTS)/absent/mutants,0,,$(SURVIVOR_TIMEOUT),mutants folder .* does not exist)
	@cp $(MUTANTS)/../report.json $(SURVIVOR_TESTS)/no-design/
	@cp $(MUTANTS)/mutants.csv $(SURVIVOR_TESTS)/no-design/mutants/
	@$(call SURVIVOR_MUST_FAIL,no-design,$(SURVIVOR_TESTS)/no-design/mutants,0,,$(SURVIVOR_TIMEOUT),mutated\.v does not exist)
	@cp $(MUTANTS)/../report.json $(SURVIVOR_TESTS)/bad-line/
	@cp $(MUTANTS)/mutated.v $(SURVIVOR_TESTS)/bad-line/mutants/
	@sed '3s/,/;/g' $(MUTANTS)/mutants.csv > $(SURVIVOR_TESTS)/bad-line/mutants/mutants.csv
	@$(call SURVIVOR_MUST_FAIL,bad-line,$(SURVIVOR_TESTS)/bad-line/mutants,0,,$(SURVIVOR_TIMEOUT),mutants\.csv line 3 is not understood)
	@outside=$$(python3 -c 'import csv, sys; drawn = {int(row[0]) for row in list(csv.reader(open(sys.argv[1])))[1:]}; \
	    print(min(set(range(len(drawn) + 1)) - drawn))' $(MUTANTS)/mutants.csv); \
	$(call SURVIVOR_MUST_FAIL,outside,$(MUTANTS),$$outside,,$(SURVIVOR_TIMEOUT),mutant [0-9]+ is not in the draw)
	@$(call SURVIVOR_MUST_FAIL,time-limit,$(MUTANTS),none,test=limits,1,did not finish: killed at the time limit)
	@echo "test-survivor-compare: PASS"
