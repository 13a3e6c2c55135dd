# -----------------------------------------------------------------------------
# power_compare.mk : release 1.1 against release 1.2, power and clocks
# -----------------------------------------------------------------------------

# Included by the Makefile after scripts/lp.mk. Every input is a plain
# variable, which make's command line can point at another layout or
# sign-off folder. Nothing here remakes a layout or a power report, and a
# missing one fails the target.

COMPARE_DIR          := $(BUILD)/power-compare
COMPARE_REPORT       := runs/power_compare_12.rst
COMPARE_CLOCKS       := core_clk adc_clk host_clk
COMPARE_LIBS         := $(filter $(PLATFORM_DIR)/%,$(KIT_TYP_LIBS))

COMPARE_11_DEF       := $(ECO_RESULTS)/6_final.def
COMPARE_11_POWER     := $(BUILD)/signoff/$(ECO_NAME)_power
COMPARE_11_SLACK     := $(BUILD)/signoff/$(ECO_NAME)_slack
COMPARE_11_FLOORPLAN := $(FLOW_OUT)/logs/2_1_floorplan.log
COMPARE_12_DEF       := $(LP_RESULTS)/6_final.def
COMPARE_12_POWER     := $(BUILD)/signoff/$(LP_NAME)
COMPARE_12_SLACK     := $(BUILD)/signoff/$(LP_NAME)
COMPARE_12_FLOORPLAN := $(LP_FLOW)/logs/2_1_floorplan.log

# an input that another target writes: FILE TARGET
COMPARE_INPUT = test -e $(1) || { echo "power-compare: FAIL, $(patsubst $(CURDIR)/%,%,$(1)) does not exist, make $(2) writes it"; exit 1; }

# the census of one DEF: DEF CLOCKS RESULT
CLOCK_CENSUS  = DEF=$(1) LEFS="$(CHECK_LEFS)" LIBS="$(COMPARE_LIBS)" CLOCKS="$(2)" RESULT=$(3) \
                $(CHECK_TIMEOUT) $(call TIMING_CMD,scripts/clock_census.tcl,$(3:.tsv=.log)) > /dev/null \
                || { tail -n 5 $(3:.tsv=.log); echo "power-compare: FAIL, the census of $(1) did not finish, see $(3:.tsv=.log)"; exit 1; }

# the table of two releases: OUT TARGET DIR NAME DEF POWER SLACK FLOORPLAN NAME DEF POWER SLACK FLOORPLAN
POWER_COMPARE = python3 scripts/power_compare.py $(strip $(1)) $(strip $(2)) \
                --release $(strip $(4)) $(5) $(strip $(3))/census_$(strip $(4)).tsv $(6) $(7) $(8) \
                --release $(strip $(9)) $(10) $(strip $(3))/census_$(strip $(9)).tsv $(11) $(12) $(13)

.PHONY: power-compare-lp

# -----------------------------------------------------------------------------
# Release 1.1 against release 1.2
# -----------------------------------------------------------------------------

# The slack of 1.1 comes from a sign-off run of its own, made here once. A
# run whose slack check fails still writes its figures, which the table
# then shows, so only a run without a report stops the target.
power-compare-lp:
	@$(call COMPARE_INPUT,$(COMPARE_11_DEF),eco-finish)
	@$(call COMPARE_INPUT,$(COMPARE_11_POWER)/report.json,power-breakdown)
	@$(call COMPARE_INPUT,$(COMPARE_11_FLOORPLAN),floorplan)
	@$(call COMPARE_INPUT,$(COMPARE_12_DEF),finish-lp)
	@$(call COMPARE_INPUT,$(COMPARE_12_POWER)/report.json,signoff-lp)
	@$(call COMPARE_INPUT,$(COMPARE_12_SLACK)/report.json,signoff-lp)
	@$(call COMPARE_INPUT,$(COMPARE_12_FLOORPLAN),floorplan-lp)
	@if [ ! -e $(COMPARE_11_SLACK)/report.json ]; then \
	    mkdir -p $(dir $(COMPARE_11_SLACK)); \
	    echo "power-compare: sign-off of the slack of release 1.1 into $(COMPARE_11_SLACK)"; \
	    signoff run signoff/$(ECO_NAME).toml --only slack --out $(COMPARE_11_SLACK) > $(COMPARE_11_SLACK).log 2>&1 || true; \
	    tail -n 3 $(COMPARE_11_SLACK).log; \
	    test -s $(COMPARE_11_SLACK)/report.json \
	        || { echo "power-compare: FAIL, the slack run of 1.1 wrote no report, see $(COMPARE_11_SLACK).log"; exit 1; }; \
	fi
	@rm -rf $(COMPARE_DIR)
	@mkdir -p $(COMPARE_DIR)
	@$(call CLOCK_CENSUS,$(COMPARE_11_DEF),$(COMPARE_CLOCKS),$(COMPARE_DIR)/census_1.1.tsv)
	@$(call CLOCK_CENSUS,$(COMPARE_12_DEF),$(COMPARE_CLOCKS),$(COMPARE_DIR)/census_1.2.tsv)
	@$(call POWER_COMPARE,$(COMPARE_REPORT),power-compare-lp,$(COMPARE_DIR), \
	    1.1,$(COMPARE_11_DEF),$(COMPARE_11_POWER),$(COMPARE_11_SLACK),$(COMPARE_11_FLOORPLAN), \
	    1.2,$(COMPARE_12_DEF),$(COMPARE_12_POWER),$(COMPARE_12_SLACK),$(COMPARE_12_FLOORPLAN))
