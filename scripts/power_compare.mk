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

.PHONY: power-compare-lp test-power-compare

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

# -----------------------------------------------------------------------------
# Failing test on a small case
# -----------------------------------------------------------------------------

# The case is one clock pad, a buffer, a gate with a buffer below it and two
# registers, with its own power, slack and floorplan files, given as both
# releases. It must give one gated bit and 36 um of clock wire. An unread
# power line, a slack report without the shift mode, a wire that goes on
# past its via, a layout other than the reports' and a missing report must
# each fail with the file, and the line where there is one.
COMPARE_CASE  := tests/cases/power_compare
COMPARE_TESTS := $(BUILD)/checks/tests/power-compare

# the case with the DEF, the power or the slack folder of the old release
# taken from the test's own folder: TEST def|power|slack|none
COMPARE_PLANTED = $(call POWER_COMPARE,$(COMPARE_TESTS)/$(1)/table.rst,test-power-compare,$(COMPARE_TESTS), \
                  old,$(if $(filter def,$(2)),$(COMPARE_TESTS)/$(1)/case.def,$(COMPARE_CASE)/case.def), \
                  $(if $(filter power,$(2)),$(COMPARE_TESTS)/$(1),$(COMPARE_CASE)/power), \
                  $(if $(filter slack,$(2)),$(COMPARE_TESTS)/$(1),$(COMPARE_CASE)/slack),$(COMPARE_CASE)/floorplan.log, \
                  new,$(COMPARE_CASE)/case.def,$(COMPARE_CASE)/power,$(COMPARE_CASE)/slack,$(COMPARE_CASE)/floorplan.log)

# the planted case must fail with its message: TEST FOLDER PATTERN
COMPARE_MUST_FAIL = status=0; $(call COMPARE_PLANTED,$(1),$(2)) > $(COMPARE_TESTS)/$(1).log 2>&1 || status=$$?; \
                    if [ $$status -eq 0 ]; then echo "test-power-compare: FAIL, the $(1) case passed"; exit 1; fi; \
                    grep -Eq '$(3)' $(COMPARE_TESTS)/$(1).log \
                        || { echo "test-power-compare: FAIL, the $(1) case failed without its message, see $(COMPARE_TESTS)/$(1).log"; exit 1; }; \
                    echo "test-power-compare: the $(1) case gave: $$(cat $(COMPARE_TESTS)/$(1).log)"

test-power-compare:
	@rm -rf $(COMPARE_TESTS)
	@mkdir -p $(COMPARE_TESTS)
	@$(call CLOCK_CENSUS,$(COMPARE_CASE)/case.def,core_clk,$(COMPARE_TESTS)/census_old.tsv)
	@cp $(COMPARE_TESTS)/census_old.tsv $(COMPARE_TESTS)/census_new.tsv
	@$(call COMPARE_PLANTED,good,none) > $(COMPARE_TESTS)/good.log 2>&1 \
	    || { cat $(COMPARE_TESTS)/good.log; echo "test-power-compare: FAIL, the case itself failed"; exit 1; }
	@grep -Eq '^u_core\.u_unit\.u_gate\.u_cell +1 +1 +1 +1$$' $(COMPARE_TESTS)/good/table.rst \
	    && grep -Eq '^all layers +36 +36 ' $(COMPARE_TESTS)/good/table.rst \
	    || { echo "test-power-compare: FAIL, the case's table lacks its gated bit or its clock wire"; exit 1; }
	@echo "test-power-compare: the case gave: $$(cat $(COMPARE_TESTS)/good.log)"

	@mkdir -p $(COMPARE_TESTS)/instances/power
	@cp $(COMPARE_CASE)/power/report.json $(COMPARE_TESTS)/instances/
	@sed '3s/\t[^\t]*$$/\tn\/a/' $(COMPARE_CASE)/power/power/instances.tsv > $(COMPARE_TESTS)/instances/power/instances.tsv
	@$(call COMPARE_MUST_FAIL,instances,power,instances/power/instances\.tsv:3: unparsed number .n/a.)

	@mkdir -p $(COMPARE_TESTS)/shift
	@sed '/_shift_/d' $(COMPARE_CASE)/slack/report.json > $(COMPARE_TESTS)/shift/report.json
	@$(call COMPARE_MUST_FAIL,shift,slack,shift/report\.json has no figure setup_slack_shift_)

	@mkdir -p $(COMPARE_TESTS)/wire
	@sed 's/( 30000 201000 ) Via2_YX/( 30000 201000 ) Via2_YX ( 30000 209000 )/' $(COMPARE_CASE)/case.def > $(COMPARE_TESTS)/wire/case.def
	@$(call COMPARE_MUST_FAIL,wire,def,wire/case\.def:[0-9]+: unread a point after a via or patch in clock net clk_root)

	@mkdir -p $(COMPARE_TESTS)/layout
	@sed 's/( 54720 200000 )/( 55200 200000 )/' $(COMPARE_CASE)/case.def > $(COMPARE_TESTS)/layout/case.def
	@$(call COMPARE_MUST_FAIL,layout,def,power/report\.json was made on .* not on .*layout/case\.def)

	@mkdir -p $(COMPARE_TESTS)/missing
	@$(call COMPARE_MUST_FAIL,missing,power,missing/report\.json cannot be read)
