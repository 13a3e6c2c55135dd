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

.PHONY: bench-test bench-metal-models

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

