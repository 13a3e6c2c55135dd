# -----------------------------------------------------------------------------
# lp_tests.mk : bench, gate assertion and reset runs of release 1.2
# -----------------------------------------------------------------------------

# Included by the Makefile after scripts/lp.mk. The runs take the patched
# copies and the bench that build/lp/design.json names, and write below
# build/lp. Sign-off's bench check on the configuration of 1.2 stays the
# judge of the bench.

LP_RUN_TIMEOUT := timeout 300
LP_SRC_PATH     = $(patsubst $(CURDIR)/%,%,$(LP_SRC))

# bench top, files, data folders and the first clock's period
LP_DESIGN_KEY   = $(shell python3 -c 'import json; d = json.load(open("$(LP_DESIGN)")); print($(1))')
LP_BENCH_TOP    = $(call LP_DESIGN_KEY,d["bench"]["top"])
LP_BENCH_FILES  = $(call LP_DESIGN_KEY," ".join(d["bench"]["files"]))
LP_BENCH_DATA   = $(call LP_DESIGN_KEY," ".join(d["bench"]["data"]))
LP_BENCH_PERIOD = $(call LP_DESIGN_KEY,d["clocks"][0]["period_ns"])
LP_PLUSARGS     = python3 -c 'import json; print("\n".join(json.load(open("$(LP_DESIGN)"))["bench"]["plusargs"]))'

# RTL and bench, with one file of build/lp/src replaced by the one of the
# same path below DIR: DIR FILE (both empty for the copies as patched)
LP_BENCH_SOURCES = $(foreach file,$(LP_RTL_FILES) $(LP_BENCH_FILES),$(if $(filter $(LP_SRC_PATH)/$(2),$(file)),$(1)/$(2),$(CURDIR)/$(file)))

# One bench run in its own folder, which holds links to the bench's data
# folders because the bench reads them from where it runs. The simulator is
# kept off standard input, which lists the runs of bench-lp: SOURCES DIR
# PLUSARGS
LP_BENCH_RUN = rm -rf $(2); \
               mkdir -p $(2); \
               $(foreach data,$(LP_BENCH_DATA),mkdir -p $(2)/$(dir $(data)); ln -s $(CURDIR)/$(data) $(2)/$(data);) \
               ( cd $(2) && $(LP_RUN_TIMEOUT) $(call SIM_RTL_CMD,$(LP_BENCH_TOP),$(1)) $(3) +period_ns=$(LP_BENCH_PERIOD) ) \
                   < /dev/null > $(2)/run.log 2>&1

# A run passes when it exits with 0 and ends with its pass line, with no
# failure of the bench and no error or assertion report: DIR STATUS
LP_BENCH_PASSED = test $(2) -eq 0 \
                  && test "$$(tail -n 1 $(1)/run.log)" = "BENCH PASS" \
                  && ! grep -q 'BENCH FAIL' $(1)/run.log \
                  && ! grep -Eq '$(SIM_ERROR_LINE)' $(1)/run.log

.PHONY: bench-lp test-gate-assertions-lp reset-start-lp test-reset-start-lp

# -----------------------------------------------------------------------------
# Chip bench
# -----------------------------------------------------------------------------

# A run is named after its plusargs as sign-off names it (test=resets,seed=2).
LP_BENCH_DIR := $(LP)/bench

bench-lp: $(LP_DESIGN)
	@status=0; \
	runs=0; \
	while IFS= read -r plusargs; do \
	    runs=$$((runs + 1)); \
	    name=$$(echo "$$plusargs" | sed -E 's/^\+//; s/ +\+/,/g'); \
	    dir=$(LP_BENCH_DIR)/$$name; \
	    start=$$SECONDS; \
	    run=0; \
	    $(call LP_BENCH_RUN,$(call LP_BENCH_SOURCES,,),$$dir,$$plusargs) || run=$$?; \
	    if $(call LP_BENCH_PASSED,$$dir,$$run); then \
	        echo "bench-lp: PASS $$name ($$((SECONDS - start)) s)"; \
	    else \
	        echo "bench-lp: FAIL $$name (exit $$run), see $$dir/run.log"; \
	        grep -Em 3 'BENCH FAIL|$(SIM_ERROR_LINE)' $$dir/run.log | sed 's/^/    /' || true; \
	        status=1; \
	    fi; \
	done < <($(LP_PLUSARGS)); \
	test $$runs -gt 0 || { echo "bench-lp: FAIL, no run is listed in $(LP_DESIGN)"; exit 1; }; \
	exit $$status

# -----------------------------------------------------------------------------
# Gate assertions
# -----------------------------------------------------------------------------

# Each case plants a copy of one gated module in which the gate's enable
# misses one load term, and its bench run must fail on an immediate
# assertion in that module's file. The FIFO case holds the gate of word 5
# closed. The workload run is taken because the host run leaves the sweep
# gate's assertion silent.
LP_GATE_DIR   := $(LP)/gate-assertions
LP_GATE_TEST  := +test=workload
LP_GATE_CASES := packet sweep cell word

LP_GATE_FILE_packet := rtl/command_processor.v
LP_GATE_EDIT_packet := s/^(\s*wire packet_enable = take_field) \| execute_read \|/\1 |/
LP_GATE_NOTE_packet := packet_enable without execute_read

LP_GATE_FILE_sweep  := rtl/sweep_control.v
LP_GATE_EDIT_sweep  := s/^(\s*wire sweep_enable = arm \| sweep_start) \| swap \|/\1 |/
LP_GATE_NOTE_sweep  := sweep_enable without swap

LP_GATE_FILE_cell   := rtl/plane_dump.v
LP_GATE_EDIT_cell   := s/^(\s*wire cell_enable = idle_load \| idle_dump) \| data_return \|/\1 |/
LP_GATE_NOTE_cell   := cell_enable without data_return

LP_GATE_FILE_word   := rtl/async_fifo.v
LP_GATE_EDIT_word   := s/^(\s*wire word_enable = word_load);/\1 \&\& (w != 5);/
LP_GATE_NOTE_word   := the enable of word 5 stuck low

# One planted case: CASE
LP_GATE_CASE = dir=$(LP_GATE_DIR)/$(1); \
               file=$(LP_GATE_FILE_$(1)); \
               rm -rf $$dir; \
               mkdir -p $$(dirname $$dir/$$file); \
               sed -E '$(LP_GATE_EDIT_$(1))' $(LP_SRC)/$$file > $$dir/$$file; \
               changed=$$(diff $(LP_SRC)/$$file $$dir/$$file | grep -c '^>' || true); \
               if [ "$$changed" -ne 1 ]; then \
                   echo "test-gate-assertions-lp: FAIL, $(1): the edit changed $$changed lines of $$file, not one"; \
                   status=1; \
               else \
                   run=0; \
                   $(call LP_BENCH_RUN,$(call LP_BENCH_SOURCES,$$dir,$(LP_GATE_FILE_$(1))),$$dir/run,$(LP_GATE_TEST)) || run=$$?; \
                   fired=$$(grep -Em 1 '$(call SIM_ASSERT_LINE,/$(notdir $(LP_GATE_DIR))/$(1)/$(LP_GATE_FILE_$(1)))' $$dir/run/run.log || true); \
                   if [ $$run -ne 0 ] && [ -n "$$fired" ]; then \
                       echo "test-gate-assertions-lp: $(1) ($(LP_GATE_NOTE_$(1))) failed as it must: $$fired"; \
                   elif [ $$run -ne 0 ]; then \
                       echo "test-gate-assertions-lp: FAIL, $(1) ($(LP_GATE_NOTE_$(1))) failed without an assertion in $$file, see $$dir/run/run.log"; \
                       grep -Em 2 'BENCH FAIL|$(SIM_ERROR_LINE)' $$dir/run/run.log | sed 's/^/    /' || true; \
                       status=1; \
                   else \
                       echo "test-gate-assertions-lp: FAIL, $(1) ($(LP_GATE_NOTE_$(1))) passed, see $$dir/run/run.log"; \
                       status=1; \
                   fi; \
               fi

# The unplanted copies run first and must pass with no assertion report,
# since a planted run is judged by its assertions alone.
test-gate-assertions-lp: $(LP_DESIGN)
	@status=0; \
	dir=$(LP_GATE_DIR)/unplanted; \
	run=0; \
	$(call LP_BENCH_RUN,$(call LP_BENCH_SOURCES,,),$$dir,$(LP_GATE_TEST)) || run=$$?; \
	if ! $(call LP_BENCH_PASSED,$$dir,$$run); then \
	    echo "test-gate-assertions-lp: FAIL, the unplanted sources failed (exit $$run), see $$dir/run.log"; \
	    grep -Em 3 'BENCH FAIL|$(SIM_ERROR_LINE)' $$dir/run.log | sed 's/^/    /' || true; \
	    exit 1; \
	fi; \
	echo "test-gate-assertions-lp: the unplanted sources pass with no assertion report"; \
	$(foreach case,$(LP_GATE_CASES),$(call LP_GATE_CASE,$(case));) \
	exit $$status

# -----------------------------------------------------------------------------
# Reset from a random start
# -----------------------------------------------------------------------------

# The released run of the Makefile on the copies of 1.2, so that the gated
# registers and the assertions beside the gates start from the same states:
# START DIR PLUSARGS
LP_RESET_DIR   := $(LP)/reset-start
LP_RESET_START = rm -rf $(2); \
                 mkdir -p $(2); \
                 ( cd $(2) && $(LP_RUN_TIMEOUT) $(call SIM_START_CMD,reset_start_tb,$(CURDIR)/tb/reset_start_tb.sv \
                       $(addprefix $(CURDIR)/,$(LP_RTL_FILES)),$(1),badlands) $(3) ) > $(2)/run.log 2>&1 \
                 && grep -q '^RESET START END' $(2)/run.log \
                 && ! grep -Eq '$(SIM_ERROR_LINE)' $(2)/run.log

reset-start-lp: $(LP_DESIGN)
	@status=0; \
	for start in $(RESET_STARTS); do \
	    dir=$(LP_RESET_DIR)/$${start/:/_}; \
	    if $(call LP_RESET_START,$$start,$$dir,); then echo "reset-start-lp: PASS from $$start"; \
	    else echo "reset-start-lp: FAIL from $$start, see $$dir/run.log"; status=1; fi; \
	done; \
	exit $$status

# The drift loop's shift planted out of range, as in the released test
test-reset-start-lp: $(LP_DESIGN)
	@dir=$(LP_RESET_DIR)/planted; \
	if $(call LP_RESET_START,1,$$dir,+plant); then echo "test-reset-start-lp: FAIL, the planted shift passed, see $$dir/run.log"; exit 1; fi; \
	grep -Eq '$(call SIM_ASSERT_LINE,/drift_loop.v)' $$dir/run.log \
	    || { echo "test-reset-start-lp: FAIL, the run failed without the drift loop's assertion, see $$dir/run.log"; exit 1; }; \
	echo "test-reset-start-lp: PASS, the planted shift failed its assertion"
