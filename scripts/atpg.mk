# -----------------------------------------------------------------------------
# atpg.mk : stuck-at scan patterns and their checks
# -----------------------------------------------------------------------------

# Included by the Makefile after scripts/test_function.mk. The generator reads
# a final netlist, its final DEF and the stitching report, all named by the
# variables below, so that make's command line can point it at any layout.
# Every target writes under ATPG_OUT.

ATPG_NAME        ?= $(TOP)
ATPG_NETLIST     ?= $(FINAL_NETLIST)
ATPG_DEF         ?= $(FINAL_DEF)
ATPG_CHAINS      ?= $(SCAN_REPORT)
ATPG_OUT         ?= $(BUILD)/atpg/$(ATPG_NAME)
# Instance patterns of flip-flops whose unload is masked, such as the first
# receiving flip-flop of a crossing
ATPG_MASKS       ?=
# Load bits that every pattern takes unless its test needs the other value,
# as PATTERN=VALUE over chain flip-flop names
ATPG_PREFER      ?=
ATPG_SEED        ?= 1
# Seed of the drawn patterns and of the fault sample of the checks
ATPG_CHECK_SEED  ?= 1
ATPG_FAULTS      ?= 200
ATPG_LIBS        ?= $(KIT_TYP_LIBS)
ATPG_MACROS      ?= RM_.*
ATPG_SIM_MODELS  ?=
ATPG_LIBRARY     := $(BUILD)/atpg/libfaultsim.so
ATPG_TIMEOUT     := timeout 3600
ATPG_PYTHON      := python3 scripts/atpg

.PHONY: atpg atpg-library atpg-patterns atpg-forced atpg-verdicts atpg-chain atpg-checks atpg-chip \
        test-atpg test-atpg-patterns test-atpg-forced test-atpg-verdicts test-atpg-chain test-atpg-reset \
        test-atpg-checks \
        atpg-case atpg-case-checks test-atpg-case

# -----------------------------------------------------------------------------
# Fault simulator
# -----------------------------------------------------------------------------

# -march=native is left out on purpose: the compiler miscompiles under it on
# some hosts.
$(ATPG_LIBRARY): scripts/atpg/faultsim.cpp
	mkdir -p $(dir $@)
	g++ -O2 -std=c++17 -shared -fPIC -pthread -Wall -o $@ $<

atpg-library: $(ATPG_LIBRARY)

# -----------------------------------------------------------------------------
# Patterns
# -----------------------------------------------------------------------------

ATPG_MASK_ARGS = $(if $(strip $(ATPG_MASKS)),--mask $(ATPG_MASKS))
ATPG_PREFER_ARGS = $(if $(strip $(ATPG_PREFER)),--prefer '$(ATPG_PREFER)')
ATPG_MODEL_ARGS = --netlist $(ATPG_NETLIST) --def $(ATPG_DEF) --liberty $(ATPG_LIBS) --macros '$(ATPG_MACROS)' \
                  $(ATPG_MASK_ARGS) --library $(ATPG_LIBRARY)

# the generator on a netlist and DEF: OUT NETLIST DEF CHAIN_REPORT
ATPG_RUN = mkdir -p $(1); \
           $(ATPG_TIMEOUT) $(ATPG_PYTHON)/atpg.py --netlist $(2) --def $(3) $(if $(4),--chain-report $(4)) \
               --liberty $(ATPG_LIBS) --macros '$(ATPG_MACROS)' $(ATPG_MASK_ARGS) $(ATPG_PREFER_ARGS) \
               --library $(ATPG_LIBRARY) --seed $(ATPG_SEED) --threads $(NUM_CORES) --name $(ATPG_NAME) --out $(1)

atpg: $(ATPG_LIBRARY)
	@$(call REQUIRE,atpg,$(ATPG_NETLIST))
	@$(call REQUIRE,atpg,$(ATPG_DEF))
	@mkdir -p $(ATPG_OUT)
	@$(call VERDICT,atpg,$(call ATPG_RUN,$(ATPG_OUT),$(ATPG_NETLIST),$(ATPG_DEF),$(ATPG_CHAINS)),$(ATPG_OUT).log)
	@cat $(ATPG_OUT)/report.txt

# -----------------------------------------------------------------------------
# Checks against the simulator
# -----------------------------------------------------------------------------

# The kit's models run the final netlist in four states without delays, as
# in the scan shift check: TOP FILES
ATPG_SIM = $(call SIM_GATES_CMD,$(1),$(2))

# (a) Patterns loaded through both chains, captured once and unloaded, with
# no mismatch: PATTERNS NETLIST DIR CHECK
ATPG_SERIAL = mkdir -p $(3); rm -f $(3)/simulation.log; \
              $(ATPG_PYTHON)/bench.py select $(1) --first 8 --drawn 8 --seed $(ATPG_CHECK_SEED) \
                  --out $(3)/selection.txt > $(3)/select.log && \
              $(ATPG_PYTHON)/bench.py serial $(1) $(2) $(3)/selection.txt $(3) $(5) && \
              ( cd $(3) && $(CHECK_TIMEOUT) $(call ATPG_SIM,atpg_bench,$(abspath $(3))/atpg_bench.sv $(abspath $(2)) \
                  $(ATPG_SIM_MODELS)) ) > $(3)/simulation.log 2>&1; \
              $(ATPG_PYTHON)/bench.py judge-serial $(4) $(3)/simulation.log

atpg-patterns:
	@$(call REQUIRE,atpg-patterns,$(ATPG_OUT)/patterns.txt)
	@$(call VERDICT,atpg-patterns,$(call ATPG_SERIAL,$(ATPG_OUT)/patterns.txt,$(ATPG_NETLIST),$(ATPG_OUT)/patterns,atpg-patterns),$(ATPG_OUT)/patterns.log)

# (b) One fault that the patterns find by capture, forced on its net for the
# whole run of the pattern that finds it first, must make that pattern fail.
# The fault lies off the shift path, so that only its capture can show it.
atpg-forced: $(ATPG_LIBRARY)
	@$(call REQUIRE,atpg-forced,$(ATPG_OUT)/patterns.txt)
	@$(call VERDICT,atpg-forced,$(call ATPG_FORCED,$(ATPG_OUT),$(ATPG_NETLIST),$(ATPG_OUT)/forced,DT,atpg-forced),$(ATPG_OUT)/forced.log)

# RUN NETLIST DIR CLASS CHECK
ATPG_FORCED = mkdir -p $(3); rm -f $(3)/simulation.log; \
              $(ATPG_PYTHON)/bench.py target $(5) $(1) $(3) --class $(4) --seed $(ATPG_CHECK_SEED) $(ATPG_MODEL_ARGS) && \
              $(ATPG_PYTHON)/bench.py serial $(1)/patterns.txt $(2) $(3)/selection.txt $(3) --fault "$$(cat $(3)/fault.txt)" && \
              ( cd $(3) && $(CHECK_TIMEOUT) $(call ATPG_SIM,atpg_bench,$(abspath $(3))/atpg_bench.sv $(abspath $(2)) \
                  $(ATPG_SIM_MODELS)) ) > $(3)/simulation.log 2>&1; \
              $(ATPG_PYTHON)/bench.py judge-forced $(5) $(3) $(3)/simulation.log

# (c) The fault simulator's differences for a sample of faults, found and not
# found, against the simulator with each fault forced during the capture of
# the pattern that finds it and of three selected patterns: RUN NETLIST DIR CHECK
ATPG_VERDICTS = mkdir -p $(3); rm -f $(3)/simulation.log; \
                $(ATPG_PYTHON)/bench.py select $(1)/patterns.txt --first 8 --drawn 8 --seed $(ATPG_CHECK_SEED) \
                    --out $(3)/selection.txt > $(3)/select.log && \
                $(ATPG_PYTHON)/bench.py predict $(4) $(1) $(3)/selection.txt $(3)/predictions.txt \
                    --count $(ATPG_FAULTS) --seed $(ATPG_CHECK_SEED) $(ATPG_MODEL_ARGS) && \
                $(ATPG_PYTHON)/bench.py parallel $(1)/patterns.txt $(1)/chains.tsv $(2) $(3)/predictions.txt $(3) && \
                ( cd $(3) && $(CHECK_TIMEOUT) $(call ATPG_SIM,atpg_bench,$(abspath $(3))/atpg_bench.sv $(abspath $(3))/netlist.v \
                    $(ATPG_SIM_MODELS)) ) > $(3)/simulation.log 2>&1; \
                $(ATPG_PYTHON)/bench.py judge-parallel $(4) $(1)/patterns.txt $(3)/predictions.txt $(3)/flops.txt \
                    $(3)/simulation.log

atpg-verdicts: $(ATPG_LIBRARY)
	@$(call REQUIRE,atpg-verdicts,$(ATPG_OUT)/patterns.txt)
	@$(call VERDICT,atpg-verdicts,$(call ATPG_VERDICTS,$(ATPG_OUT),$(ATPG_NETLIST),$(ATPG_OUT)/verdicts,atpg-verdicts),$(ATPG_OUT)/verdicts.log)

# (d) Faults credited to the chain test, drawn with the seed, each placed
# through a whole load, capture and unload of pattern 0, must make it fail:
# RUN NETLIST DIR CHECK SAMPLE_COMMAND
ATPG_FLUSH = mkdir -p $(3); rm -f $(3)/simulation.log; \
             $(5) && \
             $(ATPG_PYTHON)/bench.py flush $(1)/patterns.txt $(2) $(3)/sample.txt $(3) && \
             ( cd $(3) && $(CHECK_TIMEOUT) $(call ATPG_SIM,atpg_bench,$(abspath $(3))/atpg_bench.sv $(abspath $(3))/netlist.v \
                 $(ATPG_SIM_MODELS)) ) > $(3)/simulation.log 2>&1; \
             $(ATPG_PYTHON)/bench.py judge-flush $(4) $(3)/sample.txt $(3)/simulation.log

ATPG_CHAIN_FAULTS ?= 8
ATPG_CHAIN_SAMPLE  = $(ATPG_PYTHON)/bench.py chain-sample atpg-chain $(ATPG_OUT) $(ATPG_OUT)/chain/sample.txt \
                         --count $(ATPG_CHAIN_FAULTS) --seed $(ATPG_CHECK_SEED) $(ATPG_MODEL_ARGS)

atpg-chain: $(ATPG_LIBRARY)
	@$(call REQUIRE,atpg-chain,$(ATPG_OUT)/patterns.txt)
	@$(call VERDICT,atpg-chain,$(call ATPG_FLUSH,$(ATPG_OUT),$(ATPG_NETLIST),$(ATPG_OUT)/chain,atpg-chain,$(ATPG_CHAIN_SAMPLE)),$(ATPG_OUT)/chain.log)

atpg-checks:
	@status=0; \
	for check in atpg-patterns atpg-forced atpg-verdicts atpg-chain; do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

# The whole chip: patterns, then the four checks, on the layout that the
# ATPG variables name
atpg-chip:
	@$(MAKE) --no-print-directory atpg
	@$(MAKE) --no-print-directory atpg-checks

# -----------------------------------------------------------------------------
# Pattern sets of the releases
# -----------------------------------------------------------------------------

# Release 1.4 on its final layout into build/test/patterns, and the base of
# 1.3 and 1.3 into the patterns folders of their builds, for the figures
# beside it. The patterns of 1.4 load the memory test's capture hold with 1
# wherever their tests allow, so that the SRAM read registers keep their
# shifted values through the capture.
TEST_PATTERNS     := $(TEST)/patterns
TEST_PATTERN_VARS  = ATPG_NAME=$(TEST_NAME) ATPG_OUT=$(TEST_PATTERNS) ATPG_NETLIST=$(TEST_RESULTS)/6_final.v \
                     ATPG_DEF=$(TEST_RESULTS)/6_final.def ATPG_CHAINS=$(TEST_RESULTS)/scan_chains.tsv \
                     ATPG_PREFER='u_core.u_memory_test.capture_hold_q*=1'
SPARE_PATTERN_VARS = ATPG_NAME=$(SPARE_NAME) ATPG_OUT=$(SPARE)/patterns ATPG_NETLIST=$(SPARE_RESULTS)/6_final.v \
                     ATPG_DEF=$(SPARE_RESULTS)/6_final.def ATPG_CHAINS=$(SPARE_RESULTS)/scan_chains.tsv
METAL_PATTERN_VARS = ATPG_NAME=$(METAL_NAME) ATPG_OUT=$(METAL)/patterns ATPG_NETLIST=$(METAL_RESULTS)/6_final.v \
                     ATPG_DEF=$(METAL_RESULTS)/6_final.def ATPG_CHAINS=$(METAL_RESULTS)/scan_chains.tsv

.PHONY: patterns-test patterns-spare patterns-metal test-patterns-test

patterns-test:
	@$(MAKE) --no-print-directory atpg-chip $(TEST_PATTERN_VARS)

patterns-spare:
	@$(MAKE) --no-print-directory atpg-chip $(SPARE_PATTERN_VARS)

patterns-metal:
	@$(MAKE) --no-print-directory atpg-chip $(METAL_PATTERN_VARS)

# The failing tests of the generator and its checks on the results of
# patterns-test
test-patterns-test:
	@$(MAKE) --no-print-directory test-atpg-checks $(TEST_PATTERN_VARS)

# -----------------------------------------------------------------------------
# Failing tests of the generator and its checks
# -----------------------------------------------------------------------------

ATPG_TESTS = $(ATPG_OUT)/tests

# The generator must refuse a DEF in which two scan inputs of chain 0 trade
# their drivers, since the chains of the DEF and of the netlist then differ.
test-atpg: $(ATPG_LIBRARY)
	@$(call REQUIRE,test-atpg,$(ATPG_DEF))
	@mkdir -p $(ATPG_TESTS)
	@$(ATPG_PYTHON)/plant.py swap-scan $(ATPG_DEF) $(ATPG_OUT)/chains.tsv $(ATPG_TESTS)/swapped.def \
	    || { echo "test-atpg: FAIL, the swap was not planted"; exit 1; }
	@$(call MUST_FAIL,atpg,$(call ATPG_RUN,$(ATPG_TESTS)/swapped,$(ATPG_NETLIST),$(ATPG_TESTS)/swapped.def,),$(ATPG_TESTS)/swapped.log,^atpg: FAIL$(comma) chain 0 differs at position)

# (a) must fail where one expected unload bit of a selected pattern is turned.
test-atpg-patterns:
	@$(call REQUIRE,test-atpg-patterns,$(ATPG_OUT)/patterns.txt)
	@mkdir -p $(ATPG_TESTS)
	@$(ATPG_PYTHON)/plant.py turn-unload $(ATPG_OUT)/patterns.txt $(ATPG_TESTS)/turned.txt \
	    || { echo "test-atpg-patterns: FAIL, the turned bit was not planted"; exit 1; }
	@$(call MUST_FAIL,atpg-patterns,$(call ATPG_SERIAL,$(ATPG_TESTS)/turned.txt,$(ATPG_NETLIST),$(ATPG_TESTS)/patterns,atpg-patterns),$(ATPG_TESTS)/patterns.log,^atpg-patterns: FAIL$(comma) 1 of [0-9]+ compared bits differ)

# (b) must fail where the forced fault is one that no pattern finds.
test-atpg-forced: $(ATPG_LIBRARY)
	@$(call REQUIRE,test-atpg-forced,$(ATPG_OUT)/patterns.txt)
	@mkdir -p $(ATPG_TESTS)
	@$(call MUST_FAIL,atpg-forced,$(call ATPG_FORCED,$(ATPG_OUT),$(ATPG_NETLIST),$(ATPG_TESTS)/forced,TM,atpg-forced),$(ATPG_TESTS)/forced.log,^atpg-forced: FAIL$(comma) pattern [0-9]+ passed)

# (c) must fail where the fault simulator's differences of one run are
# taken away, as a fault simulator that missed them would.
test-atpg-verdicts:
	@$(call REQUIRE,test-atpg-verdicts,$(ATPG_OUT)/verdicts/predictions.txt)
	@$(call REQUIRE,test-atpg-verdicts,$(ATPG_OUT)/verdicts/simulation.log)
	@mkdir -p $(ATPG_TESTS)
	@$(ATPG_PYTHON)/plant.py quiet-run $(ATPG_OUT)/verdicts/predictions.txt $(ATPG_TESTS)/predictions.txt \
	    || { echo "test-atpg-verdicts: FAIL, the quiet run was not planted"; exit 1; }
	@$(call MUST_FAIL,atpg-verdicts,$(ATPG_PYTHON)/bench.py judge-parallel atpg-verdicts $(ATPG_OUT)/patterns.txt \
	    $(ATPG_TESTS)/predictions.txt $(ATPG_OUT)/verdicts/flops.txt $(ATPG_OUT)/verdicts/simulation.log,$(ATPG_TESTS)/verdicts.log,^atpg-verdicts: FAIL$(comma) 1 of [0-9]+ runs differ)

# (d) must fail where the sample's first fault is a clear pin held at its
# inactive value, which neither the shift nor the capture can see.
test-atpg-chain:
	@$(call REQUIRE,test-atpg-chain,$(ATPG_OUT)/chain/sample.txt)
	@mkdir -p $(ATPG_TESTS)/chain
	@$(ATPG_PYTHON)/plant.py harmless $(ATPG_OUT)/chain/sample.txt $(ATPG_OUT)/chains.tsv RESET_B 1 \
	    $(ATPG_TESTS)/chain/sample.txt || { echo "test-atpg-chain: FAIL, the harmless fault was not planted"; exit 1; }
	@$(call MUST_FAIL,atpg-chain,$(call ATPG_FLUSH,$(ATPG_OUT),$(ATPG_NETLIST),$(ATPG_TESTS)/chain,atpg-chain,true),$(ATPG_TESTS)/chain.log,^atpg-chain: FAIL$(comma) 1 of [0-9]+ faults credited to the chain test left it passing)

# (d) must also fail where one known bit of the reset state that chain 0
# returns after the chain test's reset pulse is turned.
test-atpg-reset:
	@$(call REQUIRE,test-atpg-reset,$(ATPG_OUT)/chain/sample.txt)
	@mkdir -p $(ATPG_TESTS)/reset
	@$(ATPG_PYTHON)/plant.py turn-reset $(ATPG_OUT)/patterns.txt $(ATPG_TESTS)/reset/patterns.txt \
	    || { echo "test-atpg-reset: FAIL, the turned reset bit was not planted"; exit 1; }
	@$(call MUST_FAIL,atpg-chain,$(call ATPG_FLUSH,$(ATPG_TESTS)/reset,$(ATPG_NETLIST),$(ATPG_TESTS)/reset,atpg-chain,cp $(ATPG_OUT)/chain/sample.txt $(ATPG_TESTS)/reset/sample.txt),$(ATPG_TESTS)/reset.log,^atpg-chain: FAIL$(comma) the chain test fails without a fault \(1 of [0-9]+ bits wrong\))

test-atpg-checks:
	@status=0; \
	for check in test-atpg test-atpg-patterns test-atpg-forced test-atpg-verdicts test-atpg-chain test-atpg-reset; do \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# -----------------------------------------------------------------------------
# Small case for continuous integration
# -----------------------------------------------------------------------------

# A netlist of a few dozen cells with two chains, a lockup latch, a clock
# multiplexer, a clock gate and a black box, with a DEF written from its
# connections. Every check and failing test above runs on it.
ATPG_CASE      := tests/cases/atpg
ATPG_CASE_OUT  := $(BUILD)/atpg/case
ATPG_CASE_VARS  = ATPG_NAME=atpg_case ATPG_OUT=$(ATPG_CASE_OUT) ATPG_NETLIST=$(ATPG_CASE)/atpg_case.v \
                  ATPG_DEF=$(ATPG_CASE_OUT)/atpg_case.def ATPG_CHAINS= ATPG_MACROS='box_.*' ATPG_FAULTS=60 \
                  ATPG_CHAIN_FAULTS=20 \
                  ATPG_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(CURDIR)/$(ATPG_CASE)/box_2x2.lib" \
                  ATPG_SIM_MODELS=$(CURDIR)/$(ATPG_CASE)/box_2x2.v

$(ATPG_CASE_OUT)/atpg_case.def: $(ATPG_CASE)/atpg_case.v $(ATPG_CASE)/box_2x2.lib scripts/atpg/connectivity_def.py
	mkdir -p $(dir $@)
	$(ATPG_PYTHON)/connectivity_def.py $< $@ --macros 'box_.*' \
	    --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ATPG_CASE)/box_2x2.lib

atpg-case: $(ATPG_CASE_OUT)/atpg_case.def $(ATPG_LIBRARY)
	@$(MAKE) --no-print-directory atpg-chip $(ATPG_CASE_VARS)

test-atpg-case: $(ATPG_CASE_OUT)/atpg_case.def $(ATPG_LIBRARY)
	@$(MAKE) --no-print-directory test-atpg-checks $(ATPG_CASE_VARS)
