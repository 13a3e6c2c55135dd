# -----------------------------------------------------------------------------
# test_bench.mk : release 1.4 bench, SRAM models and planted misses
# -----------------------------------------------------------------------------

# Included by the Makefile after scripts/test_function.mk. The runs take the
# copies and the bench that build/test/design.json names, with the project's
# SRAM models in place of the kit's, and write below build/test. Sign-off's
# bench check on the configuration of 1.4 stays the judge of the bench.

TEST_RUN_TIMEOUT := timeout 600
TEST_BENCH_DIR   := $(TEST)/bench
SRAM_MODELS      := tb/sram_models.v

# bench top, files, data folders and the first clock's period
TEST_DESIGN_KEY   = $(shell python3 -c 'import json; d = json.load(open("$(TEST_DESIGN)")); print($(1))')
TEST_BENCH_TOP    = $(call TEST_DESIGN_KEY,d["bench"]["top"])
TEST_BENCH_FILES  = $(call TEST_DESIGN_KEY," ".join(d["bench"]["files"]))
TEST_BENCH_DATA   = $(call TEST_DESIGN_KEY," ".join(d["bench"]["data"]))
TEST_BENCH_PERIOD = $(call TEST_DESIGN_KEY,d["clocks"][0]["period_ns"])
TEST_PLUSARGS     = python3 -c 'import json; print("\n".join(json.load(open("$(TEST_DESIGN)"))["bench"]["plusargs"]))'

# The SRAM models, RTL and bench, with each RTL file of build/test/src that
# FILES names replaced by the one of the same path below DIR: DIR FILES
# (both empty for the copies as patched)
TEST_BENCH_SOURCES = $(CURDIR)/$(SRAM_MODELS) \
                     $(foreach file,$(TEST_RTL_FILES) $(TEST_BENCH_FILES),$(if $(filter \
                         $(addprefix $(TEST_SRC_PATH)/,$(2)),$(file)),$(1)/$(patsubst $(TEST_SRC_PATH)/%,%,$(file)),$(CURDIR)/$(file)))

# One bench run in its own folder, which holds links to the bench's data
# folders because the bench reads them from where it runs. The simulator is
# kept off standard input, which lists the runs: SOURCES DIR PLUSARGS
TEST_BENCH_RUN = rm -rf $(2); \
                 mkdir -p $(2); \
                 $(foreach data,$(TEST_BENCH_DATA),mkdir -p $(2)/$(dir $(data)); ln -s $(CURDIR)/$(data) $(2)/$(data);) \
                 ( cd $(2) && $(TEST_RUN_TIMEOUT) $(call SIM_RTL_CMD,$(TEST_BENCH_TOP),$(1)) $(3) \
                       +period_ns=$(TEST_BENCH_PERIOD) ) < /dev/null > $(2)/run.log 2>&1

# A run passes when it exits with 0 and ends with its pass line, with no
# failure of the bench and no error or assertion report: DIR STATUS
TEST_BENCH_PASSED = test $(2) -eq 0 \
                    && test "$$(tail -n 1 $(1)/run.log)" = "BENCH PASS" \
                    && ! grep -q 'BENCH FAIL' $(1)/run.log \
                    && ! grep -Eq '$(SIM_ERROR_LINE)' $(1)/run.log

# Runs of a list of plusargs, one a line, each named as sign-off names it
# (test=resets,seed=2) and picked by the pattern RUNS: TARGET SOURCES DIR
# PLUSARGS-COMMAND RUNS
TEST_BENCH_LOOP = status=0; \
                  runs=0; \
                  while IFS= read -r plusargs; do \
                      name=$$(echo "$$plusargs" | sed -E 's/^\+//; s/ +\+/,/g'); \
                      echo "$$name" | grep -Eq '$(5)' || continue; \
                      runs=$$((runs + 1)); \
                      dir=$(3)/$$name; \
                      start=$$SECONDS; \
                      run=0; \
                      $(call TEST_BENCH_RUN,$(2),$$dir,$$plusargs) || run=$$?; \
                      if $(call TEST_BENCH_PASSED,$$dir,$$run); then \
                          echo "$(1): PASS $$name ($$((SECONDS - start)) s)"; \
                      else \
                          echo "$(1): FAIL $$name (exit $$run), see $$dir/run.log"; \
                          grep -Em 3 'BENCH FAIL|$(SIM_ERROR_LINE)' $$dir/run.log | sed 's/^/    /' || true; \
                          status=1; \
                      fi; \
                  done < <($(4)); \
                  test $$runs -gt 0 || { echo "$(1): FAIL, no run matches '$(5)'"; exit 1; }; \
                  exit $$status

.PHONY: bench-test bench-metal-models test-bench-test

# -----------------------------------------------------------------------------
# Chip bench
# -----------------------------------------------------------------------------

# TEST_RUNS, a pattern, picks runs by name while working on the bench.
TEST_RUNS ?= .

bench-test: $(TEST_DESIGN) $(SRAM_MODELS)
	@$(call TEST_BENCH_LOOP,bench-test,$(call TEST_BENCH_SOURCES,,),$(TEST_BENCH_DIR),$(TEST_PLUSARGS),$(TEST_RUNS))

# The bench and RTL of release 1.3 on the project's SRAM models, which must
# behave as the kit's where no fault is planted.
bench-metal-models: $(METAL_DESIGN) $(SRAM_MODELS)
	@$(call TEST_BENCH_LOOP,bench-metal-models,$(CURDIR)/$(SRAM_MODELS) $(call METAL_BENCH_SOURCES,,),$(TEST)/bench_metal,$(METAL_PLUSARGS),$(METAL_RUNS))

# -----------------------------------------------------------------------------
# Planted misses
# -----------------------------------------------------------------------------

# Each case runs the 1.4 bench on a planted design with the failure limit
# raised, so that every check reports, and must fail with each of its
# messages in a BENCH FAIL line. Without the 1.4 RTL patch ID reads the 1.3
# value and the test registers read 0. The controller cases take a copy of
# the memory test controller in which exactly one line differs, a weaker or
# a wrong march that the planted faults must expose. The verdict case takes
# a copy of the bench itself.
TEST_MISS_DIR  := $(TEST)/misses
TEST_MISS_ARGS := +max_errors=100
TEST_MISS_HOST := ^test=host

TEST_MISS_RUNS_release13 := ^test=(host|rows|testmode)
TEST_MISS_SEEN_release13 := ID reads badc5002;reset value: register 13 reads 00000000, expected 00000004;\
                            TEST_STATUS 00000000 after the start, expected BUSY;\
                            start in test mode: register 13 reads 00000000, expected 00000014

TEST_MISS_EDIT_element := s/bank_mismatch \& \{8\{bank_check\}\}/bank_mismatch \& {8{bank_check \& (check_block != 4'd3) \& (check_block != 4'd4)}}/
TEST_MISS_NOTE_element := the banks' reads of element M2 not compared
TEST_MISS_RUNS_element := $(TEST_MISS_HOST)
TEST_MISS_SEEN_element := TEST_FAIL 00000a00 in cycle 3955 of the test, expected a40

TEST_MISS_EDIT_port := s/assign ram_port      = segment_q\[0\];/assign ram_port      = 1'b0;/
TEST_MISS_NOTE_port := the port B segments written on port A
TEST_MISS_RUNS_port := $(TEST_MISS_HOST)
TEST_MISS_SEEN_port := memory test with planted faults: TEST_FAIL;memory test with planted faults: TEST_FIRST

TEST_MISS_EDIT_background := s/ram_check_checker   = ~ram_check_segment\[1\];/ram_check_checker   = ~ram_check_segment[0];/
TEST_MISS_NOTE_background := the port B checkerboard segment compared against the solid background
TEST_MISS_RUNS_background := ^test=(host|rows)
TEST_MISS_SEEN_background := memory test with planted faults: TEST_FAIL;memory test of good memories: TEST_PASS

TEST_MISS_EDIT_order := s/for \(macro = 11; macro >= 0; macro = macro - 1\)/for (macro = 0; macro <= 11; macro = macro + 1)/
TEST_MISS_NOTE_order := the highest macro kept of those mismatching in one cycle
TEST_MISS_RUNS_order := $(TEST_MISS_HOST)
TEST_MISS_SEEN_order := memory test with planted faults: TEST_FIRST: register 16 reads 8000ec30, expected 8000e430

TEST_CONTROLLER := rtl/memory_test.v

# A failure count that starts at -2, one failure planted at the end of the
# sequence and one raised by a monitor in the last time step of the cases.
# The count is back at zero after both, so only the failure flag fails the
# run, and the second failure shows only because the verdict waits out the
# last time step.
TEST_MISS_EDIT_verdict := -e 's/^(  int  errors     = )0;/\1-2;/' \
                          -e 's/^    \/\/ The verdict waits out the last time step.*/    fail("planted failure of the sequence");\n    -> planted_end;\n&/' \
                          -e 's/^  task automatic note\(/  event planted_end;\n  always @(planted_end) fail("planted failure in the last time step");\n\n&/'
TEST_MISS_LINES_verdict := 6
TEST_MISS_RUNS_verdict  := ^test=testmode
TEST_MISS_SEEN_verdict  := planted failure of the sequence;planted failure in the last time step;\
                           run ended after failures, 0 counted
TEST_BENCH_COPIED        = $(patsubst $(TEST_SRC_PATH)/%,%,$(TEST_BENCH_FILES))

# The runs of a case on SOURCES, each of which must fail, and its messages:
# CASE SOURCES
TEST_MISS_RUNS = dir=$(TEST_MISS_DIR)/$(1); \
                 failed=0; \
                 passed=""; \
                 while IFS= read -r plusargs; do \
                     name=$$(echo "$$plusargs" | sed -E 's/^\+//; s/ +\+/,/g'); \
                     echo "$$name" | grep -Eq '$(TEST_MISS_RUNS_$(1))' || continue; \
                     run=0; \
                     $(call TEST_BENCH_RUN,$(2),$$dir/$$name,$$plusargs $(TEST_MISS_ARGS)) || run=$$?; \
                     if $(call TEST_BENCH_PASSED,$$dir/$$name,$$run); then passed="$$passed $$name"; else failed=$$((failed + 1)); fi; \
                 done < <($(TEST_PLUSARGS)); \
                 missing=""; \
                 IFS=';' read -ra seen <<< '$(TEST_MISS_SEEN_$(1))'; \
                 for message in "$${seen[@]}"; do \
                     message=$$(echo "$$message" | sed -E 's/^ +//'); \
                     grep -hF 'BENCH FAIL' $$dir/*/run.log | grep -qF -- "$$message" || missing="$$missing [$$message]"; \
                 done; \
                 if [ $$failed -eq 0 ]; then \
                     echo "test-bench-test: FAIL, $(1) passed every run, see $$dir"; status=1; \
                 elif [ -n "$$passed" ]; then \
                     echo "test-bench-test: FAIL, $(1) passed$$passed, see $$dir"; status=1; \
                 elif [ -n "$$missing" ]; then \
                     echo "test-bench-test: FAIL, $(1) failed without$$missing, see $$dir"; status=1; \
                 else \
                     echo "test-bench-test: $(1) failed as it must, $$(cat $$dir/*/run.log | grep -cF 'BENCH FAIL') failure lines, among them:"; \
                     for message in "$${seen[@]}"; do \
                         message=$$(echo "$$message" | sed -E 's/^ +//'); \
                         echo "    $$(cat $$dir/*/run.log | grep -F 'BENCH FAIL' | grep -cF -- "$$message") with '$$message'"; \
                     done; \
                 fi

# The 1.4 bench on the 1.3 RTL
TEST_MISS_RELEASE13 = rm -rf $(TEST_MISS_DIR)/release13; \
                      $(call TEST_MISS_RUNS,release13,$(CURDIR)/$(SRAM_MODELS) \
                          $(addprefix $(CURDIR)/,$(METAL_RTL_FILES) $(TEST_BENCH_FILES)))

# The 1.4 bench on the 1.4 sources without the RTL patch that mends blocks
# owed at an arm, the trigger held through the ADC reset and the
# measurements that an arm leaves. The sources are patched again below the
# case's folder without it, and a file that only the mend changes is taken
# as released.
TEST_MEND_PATCH        := eco_test/04-arm-trigger-clear-rtl.patch
TEST_MEND_FILES         = $(shell sed -nE 's/^\+\+\+ b\/(\S+).*/\1/p' $(TEST_MEND_PATCH) 2>/dev/null)
TEST_MISS_RUNS_unmended := ^test=(drift|errors|resets)
TEST_MISS_SEEN_unmended := measurements after an arm at DONE: register 0c;\
                           measurements after an arm at DONE: register 0e;\
                           measurements after an arm at DONE: register 11 reads 44444444;\
                           arm with block 4 in transform, after block 4 retired: register 0e;\
                           arm +0 cycles from an end mark with block 1 owed: row 1: 128 of 128 cells differ from the model;\
                           arm +10 cycles from an end mark with block 1 owed: row 1: 128 of 128 cells differ from the model;\
                           arm -5 cycles from a start mark with block 1 owed, before the new block 1: row 1: 128 of 128;\
                           arm -2 cycles from a start mark with block 1 owed, end of the new integration: register 0d reads 00030000;\
                           arm with block 63 owed: row 63: 128 of 128 cells differ from zero;\
                           ADC reset with sweep_trig high in sweep 0: register 0d reads 00000001, expected 00000000;\
                           ADC reset with sweep_trig high while armed: register 03 reads 00000003, expected 00000001

TEST_MISS_UNMENDED = dir=$(TEST_MISS_DIR)/unmended; \
                     rm -rf $$dir; \
                     if [ ! -f $(TEST_MEND_PATCH) ]; then \
                         echo "test-bench-test: FAIL, unmended: $(TEST_MEND_PATCH) is missing"; \
                         status=1; \
                     elif ! ( $(call TEST_PATCH_COPIES,test-bench-test,$$dir/src,$(filter-out $(TEST_MEND_PATCH), \
                                  $(ECO_PATCHES) $(LP_PATCHES) $(METAL_PATCHES) $(TEST_PATCHES))) ); then \
                         echo "test-bench-test: FAIL, unmended: the sources without $(TEST_MEND_PATCH) were not made"; \
                         status=1; \
                     else \
                         for file in $(TEST_MEND_FILES); do \
                             test -e $$dir/src/$$file || install -D -m 644 $$file $$dir/src/$$file; \
                         done; \
                         echo "test-bench-test: unmended, the 1.4 sources without $(TEST_MEND_PATCH)"; \
                         $(call TEST_MISS_RUNS,unmended,$(call TEST_BENCH_SOURCES,$(TEST_MISS_DIR)/unmended/src,$(TEST_MEND_FILES))); \
                     fi

# One controller case: CASE
TEST_MISS_CONTROLLER = rm -rf $(TEST_MISS_DIR)/$(1); \
                       mkdir -p $(TEST_MISS_DIR)/$(1)/src/$(dir $(TEST_CONTROLLER)); \
                       sed -E "$(TEST_MISS_EDIT_$(1))" $(TEST_SRC)/$(TEST_CONTROLLER) > $(TEST_MISS_DIR)/$(1)/src/$(TEST_CONTROLLER); \
                       changed=$$(diff $(TEST_SRC)/$(TEST_CONTROLLER) $(TEST_MISS_DIR)/$(1)/src/$(TEST_CONTROLLER) | grep -c '^>' || true); \
                       if [ "$$changed" -ne 1 ]; then \
                           echo "test-bench-test: FAIL, $(1): the edit changed $$changed lines of $(TEST_CONTROLLER), not one"; \
                           status=1; \
                       else \
                           echo "test-bench-test: $(1), $(TEST_MISS_NOTE_$(1))"; \
                           $(call TEST_MISS_RUNS,$(1),$(call TEST_BENCH_SOURCES,$(TEST_MISS_DIR)/$(1)/src,$(TEST_CONTROLLER))); \
                       fi

# The verdict case on a copy of the bench
TEST_MISS_VERDICT = rm -rf $(TEST_MISS_DIR)/verdict; \
                    mkdir -p $(TEST_MISS_DIR)/verdict/src/$(dir $(TEST_BENCH_COPIED)); \
                    sed -E $(TEST_MISS_EDIT_verdict) $(TEST_SRC)/$(TEST_BENCH_COPIED) > $(TEST_MISS_DIR)/verdict/src/$(TEST_BENCH_COPIED); \
                    changed=$$(diff $(TEST_SRC)/$(TEST_BENCH_COPIED) $(TEST_MISS_DIR)/verdict/src/$(TEST_BENCH_COPIED) | grep -c '^>' || true); \
                    if [ "$$changed" -ne $(TEST_MISS_LINES_verdict) ]; then \
                        echo "test-bench-test: FAIL, verdict: the edit gave $$changed new lines of the bench, not $(TEST_MISS_LINES_verdict)"; \
                        status=1; \
                    else \
                        echo "test-bench-test: verdict, a failure count started at -2 and a failure in the last time step"; \
                        $(call TEST_MISS_RUNS,verdict,$(call TEST_BENCH_SOURCES,$(TEST_MISS_DIR)/verdict/src,$(TEST_BENCH_COPIED))); \
                    fi

test-bench-test: $(TEST_DESIGN) $(METAL_DESIGN) $(SRAM_MODELS)
	@status=0; \
	$(TEST_MISS_RELEASE13); \
	$(TEST_MISS_UNMENDED); \
	$(foreach case,element port background order,$(call TEST_MISS_CONTROLLER,$(case));) \
	$(TEST_MISS_VERDICT); \
	exit $$status
