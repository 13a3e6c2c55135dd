# -----------------------------------------------------------------------------
# test_spares.mk : trial rewire of every spare group of a base
# -----------------------------------------------------------------------------

# Included by the Makefile after scripts/test_function.mk. A trial takes a
# scratch copy of a base's routed database, rewires one logic spare of every
# group (flow/test/trial_rewire.tcl) and routes the touched nets with every
# other net held, as the metal ECO stage of 1.3 does. It fails on any router
# violation. The layouts are read, never built, so a trial of a released base
# can name a build that make must not touch. Everything it writes lies in
# build/spares-trial.

TRIAL       := $(BUILD)/spares-trial
TRIAL_ROLE  ?= ao21
TRIAL_INPUT ?= spare

# Routed results of the bases that a trial reads
TRIAL_SPARE_RESULTS ?= $(SPARE_RESULTS)
TEST_RESULTS        ?= $(TEST)/flow/results
TRIAL_TEST_RESULTS  ?= $(TEST_RESULTS)

.PHONY: trial-spares trial-spares-spare trial-spares-plan trial-spares-test test-trial-spares spare-plan-trial

# -----------------------------------------------------------------------------
# Trial
# -----------------------------------------------------------------------------

# the trial of a routed base: NAME RESULTS
TRIAL_RUN = $(call REQUIRE,trial-spares,$(2)/5_route.odb); \
            $(call REQUIRE,trial-spares,$(2)/5_route.def); \
            out=$(TRIAL)/$(1)-$(TRIAL_INPUT); rm -rf $$out; mkdir -p $$out; \
            START_ODB=$(2)/5_route.odb TRIAL_ROLE=$(TRIAL_ROLE) TRIAL_INPUT=$(TRIAL_INPUT) TRIAL_REPORT=$$out/trial.txt \
            TRIAL_RECORD=$$out/trial_groups.tsv SPLIT_NETS=$$out/touched_nets.txt DROPPED_NETS=$$out/dropped_nets.txt \
            OUT_DEF=$$out/trial_rewire.def \
                $(call LAYOUT_CMD,flow/test/trial_rewire.tcl,$$out/trial_rewire.log) > /dev/null 2>&1 \
                || { tail -n 5 $$out/trial_rewire.log; echo "trial-spares: FAIL, the rewiring of $(1) stopped"; exit 1; }; \
            LEFS="$(CHECK_LEFS)" DEF=$$out/trial_rewire.def SPLIT_NETS=$$out/touched_nets.txt OUT_DEF=$$out/trial_routed.def \
            GUIDE_FILE=$$out/touched_nets.guide DRC_REPORT=$$out/trial_route_drc.rpt ROUTE_REPORT=$$out/route_touched.txt \
            FLOW_DIR=$(CURDIR)/flow MIN_ROUTING_LAYER=Metal1 MAX_ROUTING_LAYER=Metal5 \
                $(call LAYOUT_CMD,flow/grade_110_eco/route_split.tcl,$$out/trial_route.log) > /dev/null 2>&1 \
                || { tail -n 5 $$out/trial_route.log; echo "trial-spares: FAIL, the route of $(1) stopped"; exit 1; }; \
            status=0; \
            python3 scripts/checks/trial_route.py $$out/trial_groups.tsv $$out/trial_route_drc.rpt $$out/trial_groups.rst \
                > $$out/judge.log 2>&1 || status=1; \
            cat $$out/judge.log; \
            grep -q '^trial-spares: ' $$out/judge.log || { echo "trial-spares: FAIL, the judge ended without a verdict"; exit 1; }; \
            python3 scripts/splice_wiring.py --dropped $$out/dropped_nets.txt $$out/trial_rewire.def $$out/trial_routed.def \
                $$out/touched_nets.txt $(2)/5_route.def $$out/trial_spliced.def \
                || { echo "trial-spares: FAIL, the routed nets of $(1) do not splice into its DEF"; exit 1; }; \
            exit $$status

# A base given by its results folder: make trial-spares TRIAL_NAME=NAME TRIAL_RESULTS=FOLDER
trial-spares:
	@test -n "$(TRIAL_NAME)" -a -n "$(TRIAL_RESULTS)" || { echo "trial-spares: FAIL, TRIAL_NAME and TRIAL_RESULTS must be given"; exit 1; }
	@$(call TRIAL_RUN,$(TRIAL_NAME),$(TRIAL_RESULTS))

# The 1.3 base, the trial layout of the 1.4 spare plan and the 1.4 base
trial-spares-spare:
	@$(call TRIAL_RUN,spare,$(TRIAL_SPARE_RESULTS))

trial-spares-plan:
	@$(call TRIAL_RUN,plan,$(TRIAL_PLAN_RESULTS))

trial-spares-test:
	@$(call TRIAL_RUN,test,$(TRIAL_TEST_RESULTS))

# The judge must fail on a report with one short on a touched net of group
# 01, naming that group, and pass on an empty report.
TRIAL_CASES := $(TRIAL)/tests

test-trial-spares:
	@rm -rf $(TRIAL_CASES); mkdir -p $(TRIAL_CASES)
	@printf 'group\tspare\tx_um\ty_um\tnets\n00\tspare_00_ao21\t100.00\t100.00\tspare_00_lo,trial_00_out\n01\tspare_01_ao21\t400.00\t100.00\tspare_01_lo,trial_01_out\n' \
	    > $(TRIAL_CASES)/groups.tsv
	@printf 'violation type: Short\n\tsrcs: net:clknet_leaf_4 net:spare_01_lo\n\tbbox = (401.1000, 101.0750) - (401.3000, 101.3650) on Layer Metal2\n' \
	    > $(TRIAL_CASES)/short.rpt
	@: > $(TRIAL_CASES)/clean.rpt
	@python3 scripts/checks/trial_route.py $(TRIAL_CASES)/groups.tsv $(TRIAL_CASES)/clean.rpt > $(TRIAL_CASES)/clean.log 2>&1 \
	    && grep -q '^trial-spares: PASS, 2 groups' $(TRIAL_CASES)/clean.log \
	    || { echo "test-trial-spares: FAIL, the empty report did not pass, see $(TRIAL_CASES)/clean.log"; exit 1; }
	@$(call MUST_FAIL,trial-spares,python3 scripts/checks/trial_route.py $(TRIAL_CASES)/groups.tsv $(TRIAL_CASES)/short.rpt,$(TRIAL_CASES)/short.log,^trial-spares: FAIL$(comma) 1 router violation in 1 of 2 groups: 01 \(1\)$$)

# -----------------------------------------------------------------------------
# Trial layout of the 1.4 spare plan
# -----------------------------------------------------------------------------

# The netlist of release 1.2 laid out as the 1.3 base with the spare plan of
# release 1.4 in place of that of 1.3, to try the plan on a known netlist
# before the 1.4 base exists. It is a trial and no release.
TRIAL_PLAN          := $(TRIAL)/plan
TRIAL_PLAN_CONFIG   := $(CURDIR)/flow/test/trial_config.mk
TRIAL_PLAN_RESULTS  ?= $(TRIAL_PLAN)/flow/results
TRIAL_PLAN_SETTINGS  = $(TRIAL_PLAN_CONFIG) $(SPARE_PLAN_FILES) \
                       $(SPARE_CONFIG) $(LP_SETTINGS)

spare-plan-trial:
	@$(MAKE) --no-print-directory SPARE=$(TRIAL_PLAN) SPARE_CONFIG=$(TRIAL_PLAN_CONFIG) \
	    SPARE_SETTINGS="$(TRIAL_PLAN_SETTINGS)" route-spare

# The files of the 1.4 spare plan, for the placement rule of a layout that
# includes flow/test/spares.mk in its settings
SPARE_PLAN_FILES = $(addprefix flow/test/,spares.mk group.tsv place_spares.tcl spare_release.tcl spare_flops.tcl)
