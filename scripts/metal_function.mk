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

.PHONY: metal-sources bench-metal test-bench-metal

# -----------------------------------------------------------------------------
# Patched copies
# -----------------------------------------------------------------------------

metal-sources: $(METAL_DESIGN)

$(METAL_DESIGN): $(ECO_PATCHES) $(LP_PATCHES) $(METAL_PATCHES) $(PATCH_ORIGINALS) design.json scripts/eco_design.py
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

# -----------------------------------------------------------------------------
# Chip bench
# -----------------------------------------------------------------------------

METAL_RUN_TIMEOUT := timeout 600
METAL_BENCH_DIR   := $(METAL)/bench

# bench top, files, data folders and the first clock's period
METAL_DESIGN_KEY   = $(shell python3 -c 'import json; d = json.load(open("$(METAL_DESIGN)")); print($(1))')
METAL_BENCH_TOP    = $(call METAL_DESIGN_KEY,d["bench"]["top"])
METAL_BENCH_FILES  = $(call METAL_DESIGN_KEY," ".join(d["bench"]["files"]))
METAL_BENCH_DATA   = $(call METAL_DESIGN_KEY," ".join(d["bench"]["data"]))
METAL_BENCH_PERIOD = $(call METAL_DESIGN_KEY,d["clocks"][0]["period_ns"])
METAL_PLUSARGS     = python3 -c 'import json; print("\n".join(json.load(open("$(METAL_DESIGN)"))["bench"]["plusargs"]))'

# RTL and bench, with each file of build/metal_eco/src that FILES names
# replaced by the one of the same path below DIR: DIR FILES (both empty for
# the copies as patched)
METAL_BENCH_SOURCES = $(foreach file,$(METAL_RTL_FILES) $(METAL_BENCH_FILES),$(if $(filter \
                          $(addprefix $(METAL_SRC_PATH)/,$(2)),$(file)),$(1)/$(patsubst $(METAL_SRC_PATH)/%,%,$(file)),$(CURDIR)/$(file)))

# One bench run in its own folder, which holds links to the bench's data
# folders because the bench reads them from where it runs. The simulator is
# kept off standard input, which lists the runs of bench-metal: SOURCES DIR
# PLUSARGS
METAL_BENCH_RUN = rm -rf $(2); \
                  mkdir -p $(2); \
                  $(foreach data,$(METAL_BENCH_DATA),mkdir -p $(2)/$(dir $(data)); ln -s $(CURDIR)/$(data) $(2)/$(data);) \
                  ( cd $(2) && $(METAL_RUN_TIMEOUT) $(call SIM_RTL_CMD,$(METAL_BENCH_TOP),$(1)) $(3) \
                        +period_ns=$(METAL_BENCH_PERIOD) ) < /dev/null > $(2)/run.log 2>&1

# A run passes when it exits with 0 and ends with its pass line, with no
# failure of the bench and no error or assertion report: DIR STATUS
METAL_BENCH_PASSED = test $(2) -eq 0 \
                     && test "$$(tail -n 1 $(1)/run.log)" = "BENCH PASS" \
                     && ! grep -q 'BENCH FAIL' $(1)/run.log \
                     && ! grep -Eq '$(SIM_ERROR_LINE)' $(1)/run.log

# A run is named after its plusargs as sign-off names it (test=resets,seed=2).
# METAL_RUNS, a pattern, picks runs by name while working on the bench.
METAL_RUNS ?= .

bench-metal: $(METAL_DESIGN)
	@status=0; \
	runs=0; \
	while IFS= read -r plusargs; do \
	    name=$$(echo "$$plusargs" | sed -E 's/^\+//; s/ +\+/,/g'); \
	    echo "$$name" | grep -Eq '$(METAL_RUNS)' || continue; \
	    runs=$$((runs + 1)); \
	    dir=$(METAL_BENCH_DIR)/$$name; \
	    start=$$SECONDS; \
	    run=0; \
	    $(call METAL_BENCH_RUN,$(call METAL_BENCH_SOURCES,,),$$dir,$$plusargs) || run=$$?; \
	    if $(call METAL_BENCH_PASSED,$$dir,$$run); then \
	        echo "bench-metal: PASS $$name ($$((SECONDS - start)) s)"; \
	    else \
	        echo "bench-metal: FAIL $$name (exit $$run), see $$dir/run.log"; \
	        grep -Em 3 'BENCH FAIL|$(SIM_ERROR_LINE)' $$dir/run.log | sed 's/^/    /' || true; \
	        status=1; \
	    fi; \
	done < <($(METAL_PLUSARGS)); \
	test $$runs -gt 0 || { echo "bench-metal: FAIL, no run of $(METAL_DESIGN) matches '$(METAL_RUNS)'"; exit 1; }; \
	exit $$status

# -----------------------------------------------------------------------------
# Planted misses
# -----------------------------------------------------------------------------

# Each case runs the 1.3 bench on RTL with the files that it names taken
# from the 1.2 copies in build/lp/src, with the failure limit raised so that
# every case reports. A case must fail, show each of its messages, and fail
# on nothing outside its pattern where it has one. Its clean runs must pass.
# Without the 1.3 RTL patch the arm leaves DONE set, and ID reads the 1.2
# value. With the command processor's part alone, an end mark that settles
# in the cycle after the arm still sets DONE.
METAL_MISS_DIR  := $(METAL)/misses
METAL_MISS_ARGS := +max_errors=100

METAL_MISS_FILES_release12 := rtl/command_processor.v rtl/sweep_control.v
METAL_MISS_RUNS_release12  := host errors limits
METAL_MISS_SEEN_release12  := ID reads badc5001;ARM with DONE set after an end mark;ARM then a write of 1 to DONE;\
                              from the end mark:;from the end mark settling at a retirement:;\
                              ARM with DONE set after the last retire;from the last retire:
METAL_MISS_ONLY_release12  :=
METAL_MISS_CLEAN_release12 :=

METAL_MISS_FILES_command-only := rtl/sweep_control.v
METAL_MISS_RUNS_command-only  := errors limits
METAL_MISS_SEEN_command-only  := arm +0 cycles from the end mark:;arm -1 cycles from the end mark settling at a retirement:
METAL_MISS_ONLY_command-only  := BENCH FAIL arm (\+0 cycles from the end mark|-1 cycles from the end mark settling at a retirement):
METAL_MISS_CLEAN_command-only := limits

# One planted case: CASE
METAL_MISS_CASE = dir=$(METAL_MISS_DIR)/$(1); \
                  rm -rf $$dir; \
                  failed=0; \
                  for test in $(METAL_MISS_RUNS_$(1)); do \
                      run=0; \
                      $(call METAL_BENCH_RUN,$(call METAL_BENCH_SOURCES,$(LP_SRC),$(METAL_MISS_FILES_$(1))),$$dir/test=$$test,+test=$$test $(METAL_MISS_ARGS)) || run=$$?; \
                      if $(call METAL_BENCH_PASSED,$$dir/test=$$test,$$run); then \
                          case " $(METAL_MISS_CLEAN_$(1)) " in \
                              *" $$test "*) ;; \
                              *) echo "test-bench-metal: $(1), run $$test passed";; \
                          esac; \
                      else \
                          failed=1; \
                          case " $(METAL_MISS_CLEAN_$(1)) " in \
                              *" $$test "*) echo "test-bench-metal: FAIL, $(1): run $$test must pass, see $$dir/test=$$test/run.log"; status=1;; \
                          esac; \
                      fi; \
                  done; \
                  missing=""; \
                  IFS=';' read -ra seen <<< '$(METAL_MISS_SEEN_$(1))'; \
                  for message in "$${seen[@]}"; do \
                      message=$$(echo "$$message" | sed -E 's/^ +//'); \
                      grep -hF 'BENCH FAIL' $$dir/*/run.log | grep -qF -- "$$message" || missing="$$missing [$$message]"; \
                  done; \
                  other=0; \
                  if [ -n '$(METAL_MISS_ONLY_$(1))' ]; then \
                      other=$$(grep -hF 'BENCH FAIL' $$dir/*/run.log | grep -vEc -- '$(METAL_MISS_ONLY_$(1))' || true); \
                  fi; \
                  if [ $$failed -eq 0 ]; then \
                      echo "test-bench-metal: FAIL, $(1) passed every run, see $$dir"; status=1; \
                  elif [ -n "$$missing" ]; then \
                      echo "test-bench-metal: FAIL, $(1) failed without$$missing, see $$dir"; status=1; \
                  elif [ "$$other" -ne 0 ]; then \
                      echo "test-bench-metal: FAIL, $(1) failed on $$other other checks, see $$dir"; \
                      grep -hF 'BENCH FAIL' $$dir/*/run.log | grep -vE -- '$(METAL_MISS_ONLY_$(1))' | head -n 3 | sed 's/^/    /'; \
                      status=1; \
                  else \
                      echo "test-bench-metal: $(1) failed as it must, $$(cat $$dir/*/run.log | grep -cF 'BENCH FAIL') failure lines, among them:"; \
                      for message in "$${seen[@]}"; do \
                          message=$$(echo "$$message" | sed -E 's/^ +//'); \
                          echo "    $$(cat $$dir/*/run.log | grep -F 'BENCH FAIL' | grep -cF -- "$$message") with '$$message'"; \
                      done; \
                  fi

# The assertions of the 1.3 patch each fire on a copy of their file with one
# term taken out, in the errors run. Without arm_q in the clear of DONE, the
# set of an end mark one cycle before the arm reaches DONE after it. Without
# the arm on the settled end, the end mark in the cycle before the arm sets
# DONE two cycles after it.
METAL_ASSERT_RUN := +test=errors

METAL_ASSERT_FILE_clear  := rtl/command_processor.v
METAL_ASSERT_EDIT_clear  := s/\& ~\(arm_write \| arm_q\);/\& ~arm_write;/
METAL_ASSERT_NOTE_clear  := DONE cleared by the arm write alone

METAL_ASSERT_FILE_settle := rtl/sweep_control.v
METAL_ASSERT_EDIT_settle := s/\(end_settled \& ~arm\)/end_settled/
METAL_ASSERT_NOTE_settle := settled end without the arm

# One planted assertion case: CASE
METAL_ASSERT_CASE = dir=$(METAL_MISS_DIR)/assert-$(1); \
                    file=$(METAL_ASSERT_FILE_$(1)); \
                    rm -rf $$dir; \
                    mkdir -p $$(dirname $$dir/src/$$file); \
                    sed -E '$(METAL_ASSERT_EDIT_$(1))' $(METAL_SRC)/$$file > $$dir/src/$$file; \
                    changed=$$(diff $(METAL_SRC)/$$file $$dir/src/$$file | grep -c '^>' || true); \
                    if [ "$$changed" -ne 1 ]; then \
                        echo "test-bench-metal: FAIL, $(1): the edit changed $$changed lines of $$file, not one"; \
                        status=1; \
                    else \
                        run=0; \
                        $(call METAL_BENCH_RUN,$(call METAL_BENCH_SOURCES,$$dir/src,$(METAL_ASSERT_FILE_$(1))),$$dir/run,$(METAL_ASSERT_RUN)) || run=$$?; \
                        fired=$$(grep -Em 1 '$(call SIM_ASSERT_LINE,/assert-$(1)/src/$(METAL_ASSERT_FILE_$(1)))' $$dir/run/run.log || true); \
                        if [ $$run -ne 0 ] && [ -n "$$fired" ]; then \
                            echo "test-bench-metal: $(1) ($(METAL_ASSERT_NOTE_$(1))) failed as it must: $$fired"; \
                        else \
                            echo "test-bench-metal: FAIL, $(1) ($(METAL_ASSERT_NOTE_$(1))) exit $$run without an assertion in $$file, see $$dir/run/run.log"; \
                            status=1; \
                        fi; \
                    fi

test-bench-metal: $(METAL_DESIGN) $(LP_DESIGN)
	@status=0; \
	$(foreach case,release12 command-only,$(call METAL_MISS_CASE,$(case));) \
	$(foreach case,clear settle,$(call METAL_ASSERT_CASE,$(case));) \
	exit $$status
