# -----------------------------------------------------------------------------
# handoff.mk : hand-off views and board timing of the routed chip
# -----------------------------------------------------------------------------

# Included by the Makefile after scripts/checks.mk, whose names of the final
# layout files and corner libraries it uses. Every view is built from the
# routed and filled layout that make signoff leaves in build/flow/results,
# or that those names point at, without remaking it, and a missing input
# fails the target.

HANDOFF          := $(BUILD)/handoff
HANDOFF_WORK     := $(HANDOFF)/work
HANDOFF_CORNERS  := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
# Release 1.4 hands off its capture mode as well, by its own HANDOFF_MODES.
HANDOFF_MODES    := func shift
MODE_SDC_func    = $(FUNC_SDC)
MODE_SDC_shift   = $(SHIFT_SDC)
MODE_SDC_capture = $(CAPTURE_SDC)
HANDOFF_LEFS     := $(KIT_LEFS) $(PLATFORM_DIR)/lef/bondpad_70x70.lef
BOARD_CORNERS    := slow_1p08V_125C fast_1p32V_m40C

# The kit's extraction rules are nominal. Sign-off takes max and min RC as
# the nominal capacitance times 1.12 and 0.88, and so do the corner files.
SPEF_SCALES      := slow_1p08V_125C 1.12 typ_1p20V_25C 1 fast_1p32V_m40C 0.88

# the specification's limit on clock insertion from the pin
INSERTION_LIMITS := host_clk 3.5

HANDOFF_VIEWS = gds               $(HANDOFF)/gds/$(TOP).gds \
                lef               $(HANDOFF)/lef/$(TOP).lef \
                $(foreach corner,$(HANDOFF_CORNERS),liberty_$(corner) $(HANDOFF)/liberty/$(TOP)_$(corner).lib) \
                netlist           $(HANDOFF)/netlist/$(TOP).v \
                netlist_physical  $(HANDOFF)/netlist/$(TOP)_physical.v \
                $(foreach corner,$(HANDOFF_CORNERS),spef_$(corner) $(HANDOFF)/spef/$(TOP)_$(corner).spef) \
                $(foreach mode,$(HANDOFF_MODES),sdc_$(mode) $(HANDOFF)/sdc/$(TOP)_$(mode).sdc) \
                board_timing      $(HANDOFF)/board_timing.txt

# a layout script that must succeed: SCRIPT LOG
HANDOFF_RUN = $(call LAYOUT_CMD,$(1),$(2)) > /dev/null \
              || { echo "handoff: $(notdir $(1)) failed, see $(2)"; tail -n 5 $(2); exit 1; }

.PHONY: handoff handoff-gds handoff-lef handoff-liberty handoff-netlist handoff-spef handoff-sdc \
        handoff-check test-handoff-check board-timing

handoff: handoff-gds handoff-lef handoff-liberty handoff-netlist handoff-spef handoff-sdc board-timing
	@$(MAKE) --no-print-directory handoff-check

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

handoff-gds:
	@$(call REQUIRE,handoff,$(FINAL_GDS))
	mkdir -p $(HANDOFF)/gds
	cp -p $(FINAL_GDS) $(HANDOFF)/gds/$(TOP).gds

handoff-lef:
	@$(call REQUIRE,handoff,$(FINAL_ODB))
	mkdir -p $(HANDOFF)/lef $(HANDOFF_WORK)
	ODB=$(FINAL_ODB) OUT=$(HANDOFF)/lef/$(TOP).lef \
	    $(call HANDOFF_RUN,scripts/handoff/abstract.tcl,$(HANDOFF_WORK)/abstract.log)

handoff-netlist:
	@$(call REQUIRE,handoff,$(FINAL_ODB))
	mkdir -p $(HANDOFF)/netlist $(HANDOFF_WORK)
	ODB=$(FINAL_ODB) FULL=$(HANDOFF)/netlist/$(TOP)_physical.v LOGIC=$(HANDOFF)/netlist/$(TOP).v \
	    $(call HANDOFF_RUN,scripts/handoff/netlist.tcl,$(HANDOFF_WORK)/netlist.log)

# Parasitics come from the final DEF, as sign-off extracts them. The own
# timing checks read the same files. They are extracted again only when the
# DEF's content differs from the one last extracted.
handoff-spef:
	@$(call REQUIRE,handoff,$(FINAL_DEF))
	@mkdir -p $(HANDOFF)/spef $(HANDOFF_WORK)
	@sum=$$(sha256sum < $(FINAL_DEF) | cut -c1-64); \
	if [ "$$sum" != "$$(cat $(HANDOFF)/spef/source.sha256 2>/dev/null)" ]; then \
	    rm -f $(HANDOFF)/spef/source.sha256; \
	    echo "extracting the parasitics of $(patsubst $(CURDIR)/%,%,$(FINAL_DEF))"; \
	    DEF=$(FINAL_DEF) LEFS="$(HANDOFF_LEFS)" RCX_RULES=$(RCX_RULES_FILE) CORNER_SCALES="$(SPEF_SCALES)" \
	        TOP=$(TOP) OUT=$(HANDOFF)/spef $(call EXTRACT_CMD,scripts/handoff/extract.tcl,$(HANDOFF_WORK)/extract.log) > /dev/null \
	        || { echo "handoff: extract.tcl failed, see $(HANDOFF_WORK)/extract.log"; tail -n 5 $(HANDOFF_WORK)/extract.log; exit 1; }; \
	    echo "$$sum" > $(HANDOFF)/spef/source.sha256; \
	fi

# The models are written in the functional mode, one session a corner, from
# its constraints without the board's driving cells. Those name a cell that
# every corner's library holds, and would count its delay into every arc.
MODEL_SDC = $(HANDOFF_WORK)/badlands_func_model.sdc

handoff-liberty: handoff-spef
	@$(call REQUIRE,handoff,$(FINAL_ODB))
	mkdir -p $(HANDOFF)/liberty $(HANDOFF_WORK)
	grep -v '^set_driving_cell' $(FUNC_SDC) > $(MODEL_SDC)
	$(foreach corner,$(HANDOFF_CORNERS),\
	    ODB=$(FINAL_ODB) LIBS="$(CORNER_LIBS_$(corner))" SPEF=$(HANDOFF)/spef/$(TOP)_$(corner).spef SDC=$(MODEL_SDC) \
	    CORNER=$(corner) TOP=$(TOP) OUT=$(HANDOFF)/liberty/$(TOP)_$(corner).lib \
	    $(call HANDOFF_RUN,scripts/handoff/timing_model.tcl,$(HANDOFF_WORK)/model_$(corner).log);)

handoff-sdc:
	mkdir -p $(HANDOFF)/sdc
	$(foreach mode,$(HANDOFF_MODES),cp -p $(MODE_SDC_$(mode)) $(HANDOFF)/sdc/$(TOP)_$(mode).sdc;)

# -----------------------------------------------------------------------------
# Board timing
# -----------------------------------------------------------------------------

BOARD_WORK = $(HANDOFF_WORK)/board

board-timing: handoff-spef
	@$(call REQUIRE,board-timing,$(FINAL_ODB))
	mkdir -p $(BOARD_WORK)
	rm -f $(BOARD_WORK)/*.tsv
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(BOARD_CORNERS),\
	    ODB=$(FINAL_ODB) LIBS="$(CORNER_LIBS_$(corner))" SPEF=$(HANDOFF)/spef/$(TOP)_$(corner).spef \
	    SDC=$(MODE_SDC_$(mode)) MODE=$(mode) CORNER=$(corner) RESULT=$(BOARD_WORK)/$(mode)_$(corner).tsv \
	    $(call LAYOUT_CMD,scripts/handoff/board_timing.tcl,$(BOARD_WORK)/$(mode)_$(corner).log) > /dev/null \
	    || echo "board-timing: $(mode) at $(corner) ended with an error, see $(BOARD_WORK)/$(mode)_$(corner).log";))
	OUT=$(HANDOFF)/board_timing.txt INSERTION_LIMITS="$(INSERTION_LIMITS)" tclsh scripts/handoff/board_timing.tcl \
	    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(BOARD_CORNERS),$(BOARD_WORK)/$(mode)_$(corner).tsv))

# -----------------------------------------------------------------------------
# Read-back check and manifest
# -----------------------------------------------------------------------------

# Every view is read back by the tool that would use it, and the results are
# judged together. A read-back that fails leaves no result, which the judge
# counts as a fault: VIEWS_DIR WORK_DIR
HANDOFF_READ = mkdir -p $(2); rm -f $(2)/*.tsv; \
    VIEW=lef TOP=$(TOP) TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef FILE=$(1)/lef/$(TOP).lef RESULT=$(2)/lef.tsv \
        $(call LAYOUT_CMD,scripts/handoff/check_views.tcl,$(2)/lef.log) > /dev/null || true; \
    $(foreach corner,$(HANDOFF_CORNERS),\
        VIEW=liberty TOP=$(TOP) CORNER=$(corner) FILE=$(1)/liberty/$(TOP)_$(corner).lib RESULT=$(2)/liberty_$(corner).tsv \
            $(call LAYOUT_CMD,scripts/handoff/check_views.tcl,$(2)/liberty_$(corner).log) > /dev/null || true;) \
    VIEW=netlist TOP=$(TOP) LEFS="$(HANDOFF_LEFS)" LIBS="$(KIT_TYP_LIBS)" FILE=$(1)/netlist/$(TOP).v RESULT=$(2)/netlist_logic.tsv \
        $(call LAYOUT_CMD,scripts/handoff/check_views.tcl,$(2)/netlist_logic.log) > /dev/null || true; \
    $(foreach mode,$(HANDOFF_MODES),\
        VIEW=netlist TOP=$(TOP) LEFS="$(HANDOFF_LEFS)" LIBS="$(KIT_TYP_LIBS)" FILE=$(1)/netlist/$(TOP).v \
            SDCS=$(1)/sdc/$(TOP)_$(mode).sdc RESULT=$(2)/sdc_$(mode).tsv \
            $(call LAYOUT_CMD,scripts/handoff/check_views.tcl,$(2)/sdc_$(mode).log) > /dev/null || true;) \
    VIEW=netlist TOP=$(TOP) LEFS="$(HANDOFF_LEFS)" LIBS="$(KIT_TYP_LIBS)" FILE=$(1)/netlist/$(TOP)_physical.v \
        SPEFS="$(foreach corner,$(HANDOFF_CORNERS),$(1)/spef/$(TOP)_$(corner).spef)" RESULT=$(2)/netlist_full.tsv \
        $(call LAYOUT_CMD,scripts/handoff/check_views.tcl,$(2)/netlist_full.log) > /dev/null || true; \
    klayout -b -r scripts/handoff/check_gds.py -rd gds=$(1)/gds/$(TOP).gds -rd result=$(2)/gds.tsv > $(2)/gds.log 2>&1 || true

# the judge over the read-back results: VIEWS_DIR WORK_DIR VIEWS
HANDOFF_JUDGE = TOP=$(TOP) CHECKS=$(2) OUT=$(1) CORNERS="$(HANDOFF_CORNERS)" MODES="$(HANDOFF_MODES)" \
    COMMIT="$$(git rev-parse HEAD)$$(git diff --quiet HEAD || echo ', with uncommitted changes')" \
    SOURCE="$(patsubst $(CURDIR)/%,%,$(FINAL_DEF)), sha256 $$(sha256sum $(FINAL_DEF) | cut -c1-64)" \
    tclsh scripts/handoff/check_views.tcl $(3)

handoff-check:
	@$(call REQUIRE,handoff-check,$(FINAL_DEF))
	@$(call HANDOFF_READ,$(HANDOFF),$(HANDOFF_WORK)/check)
	@$(call HANDOFF_JUDGE,$(HANDOFF),$(HANDOFF_WORK)/check,$(HANDOFF_VIEWS))

# The check must refuse a copy of the views in which the LEF is missing, the
# typical SPEF is empty and the fast model is the slow one renamed, as it
# would be if both corners had been loaded in one session.
HANDOFF_PLANTED = $(CHECK_TESTS)/handoff

test-handoff-check:
	@$(call REQUIRE,test-handoff-check,$(HANDOFF)/MANIFEST.txt)
	@rm -rf $(HANDOFF_PLANTED)
	@mkdir -p $(HANDOFF_PLANTED)
	@cp -rs $(HANDOFF)/gds $(HANDOFF)/liberty $(HANDOFF)/netlist $(HANDOFF)/spef $(HANDOFF)/sdc $(HANDOFF_PLANTED)/
	@cp -s $(HANDOFF)/board_timing.txt $(HANDOFF_PLANTED)/
	@rm $(HANDOFF_PLANTED)/spef/$(TOP)_typ_1p20V_25C.spef $(HANDOFF_PLANTED)/liberty/$(TOP)_fast_1p32V_m40C.lib
	@touch $(HANDOFF_PLANTED)/spef/$(TOP)_typ_1p20V_25C.spef
	@sed 's/$(TOP)_slow_1p08V_125C/$(TOP)_fast_1p32V_m40C/' $(HANDOFF)/liberty/$(TOP)_slow_1p08V_125C.lib \
	    > $(HANDOFF_PLANTED)/liberty/$(TOP)_fast_1p32V_m40C.lib
	@$(call HANDOFF_READ,$(HANDOFF_PLANTED),$(HANDOFF_PLANTED)/check)
	@status=0; $(call HANDOFF_JUDGE,$(HANDOFF_PLANTED),$(HANDOFF_PLANTED)/check,$(subst $(HANDOFF)/,$(HANDOFF_PLANTED)/,$(HANDOFF_VIEWS))) \
	    > $(HANDOFF_PLANTED)/judge.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ]; then echo "test-handoff-check: FAIL, the check passed on the planted views, see $(HANDOFF_PLANTED)/judge.log"; exit 1; fi; \
	for pattern in 'lef is missing' 'spef_typ_1p20V_25C is empty' 'fast_1p32V_m40C model.s first delay' '1 of 3 SPEF files were read back'; do \
	    grep -Eq "$$pattern" $(HANDOFF_PLANTED)/judge.log \
	        || { echo "test-handoff-check: FAIL, no fault '$$pattern', see $(HANDOFF_PLANTED)/judge.log"; exit 1; }; \
	done; \
	echo "test-handoff-check: PASS, the planted views gave: $$(grep -h '^handoff-check: ' $(HANDOFF_PLANTED)/judge.log)"
