# -----------------------------------------------------------------------------
# test_signoff.mk : sign-off, checks and hand-off of release 1.4
# -----------------------------------------------------------------------------

# Included by the Makefile after scripts/test_spares.mk. The own checks of the
# 1.3 base run on the layout of 1.4 in a make of their own whose command line
# names its files, as for 1.3. The bench runs and the scan pattern set of 1.4
# are built by their own rules, which are named here (bench-test,
# patterns-test).

TEST_RESULTS     ?= $(TEST)/flow/results
TEST_NETLIST     ?= $(TEST)/synth/$(TOP).synth.v
TEST_GDS         ?= $(TEST_RESULTS)/$(TOP).gds
TEST_SIGNOFF_OUT ?= $(BUILD)/signoff/$(TEST_NAME)
TEST_CHECKS      := $(TEST)/checks
TEST_SETTINGS_MK := flow/test/config.mk
TEST_SPARE_TABLE := flow/test/group.tsv

# The 22 clock gates of 1.2 and the 13 of the memory test: the eight bank
# read gates, the four of the transform RAMs' reads and the controller's own.
TEST_GATE_COUNT  := 35

TEST_PATHS = FINAL_ODB=$(TEST_RESULTS)/6_final.odb \
             FINAL_DEF=$(TEST_RESULTS)/6_final.def \
             FINAL_NETLIST=$(TEST_RESULTS)/6_final.v \
             FINAL_GDS=$(TEST_GDS) \
             SCAN_REPORT=$(TEST_RESULTS)/scan_chains.tsv \
             UTILIZATION_NETLIST=$(TEST_NETLIST) \
             FLOORPLAN_DEF=$(TEST_RESULTS)/2_floorplan.def \
             FUNC_SDC=$(LP_FUNC_SDC) \
             SHIFT_SDC=$(TEST_SHIFT_SDC) \
             RTL_FILES="$(TEST_RTL_FILES)" \
             CHECKS_DIR=$(TEST_CHECKS) \
             X_RESET_ID=BADC5003 \
             HANDOFF=$(TEST)/handoff \
             HANDOFF_MODES="func shift capture" \
             BANK_TABLE=runs/bank_distance_test.rst

TEST_MAKE = $(MAKE) --no-print-directory $(TEST_PATHS)

.PHONY: signoff-test tests-test release-test patterns-test bench-test $(addsuffix -test,$(LEVEL_TARGETS))

$(addsuffix -test,$(LEVEL_TARGETS)): %-test: $(TEST_DESIGN)
	@$(TEST_MAKE) $*

# -----------------------------------------------------------------------------
# Reset check against the ID of 1.3
# -----------------------------------------------------------------------------

# The 1.4 RTL must fail the reset check when it is told to expect the ID of
# release 1.3.
.PHONY: test-x-reset-id-test

test-x-reset-id-test: $(TEST_DESIGN)
	@rm -rf $(TEST_CHECKS)/tests/x-reset-id; mkdir -p $(TEST_CHECKS)/tests
	@$(call MUST_FAIL,x-reset,$(TEST_MAKE) X_RESET_ID=BADC5002 CHECKS_DIR=$(TEST_CHECKS)/tests/x-reset-id x-reset,$(TEST_CHECKS)/tests/x-reset-id.log,^x-reset: FAIL$(comma) the ID read after reset did not return 5200 5002 badc$$)

# -----------------------------------------------------------------------------
# Floorplan, drop-in, spare, fill, port and clock gate checks
# -----------------------------------------------------------------------------

# The floorplan check on the placed DEF of 1.4 (check-floorplan-test) must
# refuse a copy with one bank turned by 90 degrees.
.PHONY: test-check-floorplan-test

test-check-floorplan-test: $(TEST_RESULTS)/3_place.def
	mkdir -p $(TEST)/check-floorplan
	sed -E '/u_bank0\.u_macro RM_/ s/\) (N|FS) ;/) W ;/' $< > $(TEST)/check-floorplan/rotated.def
	grep -q 'u_bank0.u_macro RM_.*) W ;' $(TEST)/check-floorplan/rotated.def
	status=0; tclsh scripts/check_floorplan.tcl $(TEST)/check-floorplan/rotated.def flow/config.mk $(CHECK_LEFS) \
	    > $(TEST)/check-floorplan/rotated.log || status=$$?; \
	test $$status -eq 1
	grep 'u_bank0.u_macro is turned by 90 degrees' $(TEST)/check-floorplan/rotated.log

TEST_DROP_IN = python3 scripts/checks/drop_in.py $(SPARE_START_PLACED) $(1) flow/config.mk $(TEST_SETTINGS_MK)

.PHONY: drop-in-test test-drop-in-test spares-test test-spares-test fill-timing-test test-fill-timing-test \
        port-paths-test test-port-paths-test gate-timing-test test-gate-timing-test

drop-in-test: $(TEST_RESULTS)/6_final.def $(SPARE_START_PLACED)
	@$(call VERDICT,drop-in,$(call TEST_DROP_IN,$(TEST_RESULTS)/6_final.def),$(TEST)/drop_in.log)

test-drop-in-test: $(TEST_RESULTS)/6_final.def $(SPARE_START_PLACED)
	@rm -rf $(TEST)/tests/drop-in; mkdir -p $(TEST)/tests/drop-in
	@$(call LEVEL_BANK_MOVED,$(TEST_RESULTS)/6_final.def,$(TEST)/tests/drop-in/moved.def)
	@$(call MUST_FAIL,drop-in,$(call TEST_DROP_IN,$(TEST)/tests/drop-in/moved.def),$(TEST)/tests/drop-in/check.log,$(LEVEL_DROP_IN_FAILS))

# The spares of 1.4 against the group table of its own plan
spares-test:
	@$(MAKE) --no-print-directory check-spares DEF=$(TEST_RESULTS)/6_final.def SPARES_TABLE=$(TEST_SPARE_TABLE) \
	    SPARES_CONFIG=$(TEST_SETTINGS_MK)

test-spares-test:
	@$(MAKE) --no-print-directory test-check-spares

TEST_FILL_VARS = FINAL_DEF=$(TEST_RESULTS)/6_final.def FINAL_GDS=$(TEST_GDS) FUNC_SDC=$(LP_FUNC_SDC) SHIFT_SDC=$(TEST_SHIFT_SDC) \
                 CHECKS_DIR=$(TEST_CHECKS) FILL_RELEASE=1.4 FILL_INPUT_HOLD_BAR_NS=0.10 \
                 FILL_SIGNOFF_REPORT=$(TEST_SIGNOFF_OUT)/report.json

fill-timing-test:
	@$(MAKE) --no-print-directory $(TEST_FILL_VARS) fill-timing

test-fill-timing-test:
	@status=0; \
	$(MAKE) --no-print-directory $(TEST_FILL_VARS) test-fill-timing || status=1; \
	$(MAKE) --no-print-directory $(TEST_FILL_VARS) test-fill-input-hold || status=1; \
	exit $$status

port-paths-test test-port-paths-test: SHIFT_SDC = $(TEST_SHIFT_SDC)

port-paths-test:
	@$(call LEVEL_PORT_PATHS,$(TEST),$(TEST_RESULTS),$(TEST_SIGNOFF_OUT))

test-port-paths-test:
	@$(call REQUIRE,test-port-paths,$(TEST)/checks/port-paths/port_paths.rst)
	@$(call MUST_FAIL,port-paths,$(call LP_PORT_JUDGE,5.0,$(TEST)/checks/port-paths/hold.rst,$(TEST)/checks/port-paths),$(TEST)/checks/port-paths/hold.log,^port-paths: FAIL.*: .* shift hold \+[0-9.]+ ns with fill against \+5\.000 ns)

TEST_GATE_PATHS = FINAL_DEF=$(TEST_RESULTS)/6_final.def HANDOFF=$(TEST)/handoff CHECKS_DIR=$(TEST_CHECKS) SHIFT_SDC=$(TEST_SHIFT_SDC) \
                  GATE_NETLIST=$(TEST_NETLIST) GATE_COUNT=$(TEST_GATE_COUNT) GATE_RELEASE=1.4

gate-timing-test test-gate-timing-test: %-test:
	@$(MAKE) --no-print-directory $(TEST_GATE_PATHS) $*

# -----------------------------------------------------------------------------
# Released layouts beside 1.4
# -----------------------------------------------------------------------------

# Releases 1.0 to 1.3 keep the layouts of their runs while 1.4 is built in
# the same checkout: the base and 1.3 those of run r41.
TEST_GUARD_DEFS  = $(METAL_GUARD_DEFS) \
                   1.3-base=r41=cd1eccbb9479697876ad874a4da10c40038a523c8f4081eb6a6e9c0765fabfbb=$(SPARE_RESULTS)/5_route.def \
                   1.3-base=r41=6e1c8e9ab1edf487f89f3577bbd92c3f7f61816e7ec478877a5c3896e23bdbdc=$(SPARE_RESULTS)/6_final.def \
                   1.3=r41=a7575d2b969721ebf6fc70cb647dfc9cba2a0007d8930908f3a4ebbd55ddc074=$(METAL_RESULTS)/6_final.def
TEST_GUARD_FILES = $(foreach entry,$(TEST_GUARD_DEFS),$(lastword $(subst =, ,$(entry))))
TEST_LAYOUTS     = python3 scripts/checks/release_layouts.py guard-test $(1)

.PHONY: guard-test test-guard-test

guard-test: $(TEST_GUARD_FILES)
	@$(call TEST_LAYOUTS,$(TEST_GUARD_DEFS))

# A copy of the final DEF of 1.3 with one wire point moved by one database
# unit must fail the guard, which must name that copy alone.
test-guard-test: $(TEST_GUARD_FILES)
	@rm -rf $(TEST)/tests/guard; mkdir -p $(TEST)/tests/guard
	@awk '!done && match($$0, /NEW Metal2 \( [0-9]+ /) { \
	          split(substr($$0, RSTART, RLENGTH), part, " "); \
	          sub(/NEW Metal2 \( [0-9]+ /, "NEW Metal2 ( " part[4] + 1 " "); done = 1 } {print}' \
	    $(METAL_RESULTS)/6_final.def > $(TEST)/tests/guard/6_final.def
	@! cmp -s $(METAL_RESULTS)/6_final.def $(TEST)/tests/guard/6_final.def \
	    || { echo "test-guard-test: FAIL, the wire was not moved"; exit 1; }
	@$(call MUST_FAIL,guard-test,$(call TEST_LAYOUTS,$(subst $(METAL_RESULTS)/6_final.def,$(TEST)/tests/guard/6_final.def,$(TEST_GUARD_DEFS))),$(TEST)/tests/guard/check.log,^guard-test: FAIL$(comma) 1 of 11 DEFs differ from their runs: release 1\.3 \S*tests/guard/6_final\.def has sha256 [0-9a-f]{8}\.\.\.$(comma) run r41 has a7575d2b\.\.\.$$)

# -----------------------------------------------------------------------------
# Rebuild question
# -----------------------------------------------------------------------------

# After a build, a second make of the same files must build nothing: make's
# question mode answers it, and a dry run with --trace names each target
# that would be built and the prerequisite that made it. Question mode still
# runs recipe lines that call make, so both run with MAKE set to true:
# NAME FILES FLAGS
REBUILD_QUESTION = out=$(BUILD)/rebuild-question/$(1); rm -rf $$out; mkdir -p $$out; \
                   status=0; \
                   $(MAKE) --no-print-directory -q MAKE=true $(3) $(2) > $$out/question.log 2>&1 || status=$$?; \
                   if [ $$status -eq 0 ]; then \
                       echo "rebuild-question: PASS, make would build none of the $(words $(2)) files of $(1)"; exit 0; \
                   fi; \
                   $(MAKE) --no-print-directory -n --trace MAKE=true $(3) $(2) 2>&1 \
                       | sed -nE "s|^([^:]+:[0-9]+): update target '$(CURDIR)/?([^']*)' due to: (.*)|\2 (\1) due to \3|p" \
                       | sed "s|$(CURDIR)/||g" > $$out/would_build.txt; \
                   test $$status -eq 1 || echo "rebuild-question: FAIL, make's question mode ended with $$status, see $$out/question.log"; \
                   echo "rebuild-question: FAIL, make would build $$(grep -c . $$out/would_build.txt) targets of $(1), first $$(head -n 1 $$out/would_build.txt)"; \
                   head -n 20 $$out/would_build.txt; \
                   exit 1

# The files that the release run of 1.4 builds, and those of the release run
# of 1.3, for a question after each
TEST_BUILT  = $(TEST_DESIGN) $(TEST_NETLIST) $(TEST_GDS) $(SPARE_START_PLACED)
METAL_BUILT = $(LP_DESIGN) $(METAL_DESIGN) $(SPARE_GDS) $(METAL_GDS) $(SPARE_START_PLACED) $(METAL_GUARD_FILES)
QUESTION_TOUCHED ?= $(TEST_NETLIST)

.PHONY: rebuild-question-test test-rebuild-question-test rebuild-question-metal

rebuild-question-test:
	@$(call REBUILD_QUESTION,1.4,$(TEST_BUILT),)

rebuild-question-metal:
	@$(call REBUILD_QUESTION,1.3,$(METAL_BUILT),)

# With one prerequisite taken as just changed (-W), the question must fail
# and name the target that it makes out of date.
test-rebuild-question-test:
	@mkdir -p $(BUILD)/rebuild-question
	@$(call MUST_FAIL,rebuild-question,$(call REBUILD_QUESTION,1.4-touched,$(TEST_BUILT),-W $(QUESTION_TOUCHED)),$(BUILD)/rebuild-question/touched.log,^rebuild-question: FAIL$(comma) make would build [0-9]+ targets of 1\.4-touched$(comma) first .* due to .*$(notdir $(QUESTION_TOUCHED)))

# -----------------------------------------------------------------------------
# Power and drop of the memory test
# -----------------------------------------------------------------------------

# Sign-off's power and drop checks alone on the final layout of 1.4, with the
# activity of the bench run that executes the memory test in place of the
# functional workload. MEMORY_TEST_RUN gives that run (its plusargs), and
# MEMORY_TEST_FROM and MEMORY_TEST_TO the window of the test in it (a time in
# ns or a figure that the run prints), by default the rows run's test of good
# memories from its start to the cycle before DONE, whose times the bench
# prints. Each supply's drop must stay within the specification's 3%, which
# sign-off's ir check holds.
MEMORY_TEST_RUN    ?= +test=rows
MEMORY_TEST_FROM   ?= memory_test_from_ns
MEMORY_TEST_TO     ?= memory_test_to_ns
MEMORY_TEST_CONFIG := signoff/$(TEST_NAME)_memory.toml
MEMORY_TEST_OUT    := $(BUILD)/signoff/$(TEST_NAME)_memory

.PHONY: power-mbist-test

power-mbist-test: $(TEST_GDS) $(TEST_DESIGN)
	@test -n "$(MEMORY_TEST_RUN)" -a -n "$(MEMORY_TEST_TO)" \
	    || { echo "power-mbist-test: FAIL, MEMORY_TEST_RUN and MEMORY_TEST_TO must name the bench run of the memory test and its end"; exit 1; }
	@python3 -c 'import json, sys; runs = json.load(open("$(TEST_DESIGN)"))["bench"]["plusargs"]; \
	    sys.exit(0 if "$(MEMORY_TEST_RUN)" in runs else 1)' \
	    || { echo "power-mbist-test: FAIL, the bench of $(TEST_DESIGN) has no run '$(MEMORY_TEST_RUN)'"; exit 1; }
	@mkdir -p $(dir $(MEMORY_TEST_OUT))
	@status=0; \
	signoff run $(MEMORY_TEST_CONFIG) --only power,ir -j $(NUM_CORES) --out $(MEMORY_TEST_OUT) \
	    -D memory_test_run="$(MEMORY_TEST_RUN)" -D memory_test_from="$(MEMORY_TEST_FROM)" -D memory_test_to="$(MEMORY_TEST_TO)" \
	    > $(MEMORY_TEST_OUT).log 2>&1 || status=1; \
	tail -n 12 $(MEMORY_TEST_OUT).log; \
	python3 scripts/power/memory_test_power.py $(MEMORY_TEST_OUT)/report.json "$(MEMORY_TEST_RUN)" || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# Sign-off, then every own check of the 1.3 base on 1.4: the own checks, the
# floorplan, drop-in and spare checks, the timing with metal fill, the port
# paths, the clock gates' enable timing, the reset check's planted ID of 1.3
# and the hand-off. Each runs whether or not an earlier one failed.
signoff-test: $(TEST_GDS) $(TEST_DESIGN)
	mkdir -p $(dir $(TEST_SIGNOFF_OUT))
	status=0; \
	signoff run signoff/$(TEST_NAME).toml $(SIGNOFF_FLAGS) --out $(TEST_SIGNOFF_OUT) \
	    > $(TEST_SIGNOFF_OUT).log 2>&1 || status=1; \
	tail -n 60 $(TEST_SIGNOFF_OUT).log; \
	$(TEST_MAKE) own-checks || status=1; \
	$(MAKE) --no-print-directory check-floorplan-test || status=1; \
	$(MAKE) --no-print-directory drop-in-test || status=1; \
	$(MAKE) --no-print-directory spares-test || status=1; \
	$(MAKE) --no-print-directory fill-timing-test || status=1; \
	$(MAKE) --no-print-directory port-paths-test || status=1; \
	$(MAKE) --no-print-directory gate-timing-test || status=1; \
	$(MAKE) --no-print-directory test-x-reset-id-test || status=1; \
	$(TEST_MAKE) handoff || status=1; \
	exit $$status

# The planted failure of every check that signoff-test runs
tests-test: $(TEST_GDS) $(TEST_DESIGN)
	status=0; \
	$(TEST_MAKE) test-own-checks || status=1; \
	$(MAKE) --no-print-directory test-check-floorplan-test || status=1; \
	$(MAKE) --no-print-directory test-drop-in-test || status=1; \
	$(MAKE) --no-print-directory test-spares-test || status=1; \
	$(MAKE) --no-print-directory test-fill-timing-test || status=1; \
	$(MAKE) --no-print-directory test-port-paths-test || status=1; \
	$(MAKE) --no-print-directory test-gate-timing-test || status=1; \
	$(MAKE) --no-print-directory test-trial-spares || status=1; \
	$(MAKE) --no-print-directory test-rebuild-question-test || status=1; \
	$(MAKE) --no-print-directory test-patterns-test || status=1; \
	$(TEST_MAKE) test-handoff-check || status=1; \
	exit $$status

# Release 1.4 from RTL: its layout and the patterns and coverage of its final
# netlist, then the memory test's bench runs, sign-off with every own check,
# the trial rewire of its spares, the memory test's power and drop and the
# planted failures, in turn, so that one sign-off runs at a time. A second
# make of the same targets in the same checkout must then build nothing
# (make rebuild-question-test). The earlier releases' layouts are held to
# their runs by make guard-test, which builds them all and so runs apart.
release-test: $(TEST_GDS) patterns-test
	status=0; \
	$(MAKE) --no-print-directory bench-test || status=1; \
	$(MAKE) --no-print-directory signoff-test || status=1; \
	$(MAKE) --no-print-directory trial-spares-test || status=1; \
	$(MAKE) --no-print-directory power-mbist-test || status=1; \
	$(MAKE) --no-print-directory tests-test || status=1; \
	exit $$status
