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
TEST_BUILT  = $(TEST_DESIGN) $(TEST_NETLIST) $(TEST_GDS) $(SPARE_START_PLACED) $(TEST_GUARD_FILES)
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
	@$(call MUST_FAIL,rebuild-question,$(call REBUILD_QUESTION,1.4-touched,$(TEST_BUILT),-W $(QUESTION_TOUCHED)),$(BUILD)/rebuild-question/touched.log,^rebuild-question: FAIL$(comma) make would build [0-9]+ targets of 1\.4-touched$(comma) first .* due to .*$(notdir $(QUESTION_TOUCHED)))

