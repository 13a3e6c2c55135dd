# -----------------------------------------------------------------------------
# grade_110_eco.mk : release 2.1, input hold delay on the grade
# -----------------------------------------------------------------------------

# Included by the Makefile after scripts/grade_110.mk. Release 2.1 is the
# routed layout of release 2.0 with a delay cell on each input port that is
# short of shift-mode hold, inserted and routed with every other net held.
# Everything it builds lies in build/grade_110_eco.

ECO110         := $(BUILD)/grade_110_eco
ECO110_NAME    := $(TOP)_110_eco
ECO110_FLOW    := $(ECO110)/flow
ECO110_RESULTS := $(ECO110)/results
ECO110_GDS     := $(ECO110_RESULTS)/$(TOP).gds

# Checksums of the routed and final DEF of release 2.0 (run r29)
ECO110_START   := 5_route.def=d6dc79b13aff7c43688e10943798a8d245fd09421ab60a4b0ece1e14567bf6d3 \
                  6_final.def=78ced07fb878cffb2af3cde08509275c09383073f43fffefb1c3820062d28990

# Ports whose shift-mode hold to a register is below the bar at the slow or
# fast corner, with or without fill, get a delay cell that leaves at least
# the target with fill by the layout tool's estimate. The target stands
# 0.10 ns above the 2.1 bar of +0.10 ns, for the estimate and the fill that
# is redone around the new wires.
HOLD_SELECTION_BAR_NS := 0.20
HOLD_TARGET_NS        := 0.20
ECO_REACH_UM          := 50

.PHONY: eco-110-start test-eco-110-start eco-110-selection eco-110 eco-110-route eco-110-finish \
        check-floorplan-110-eco test-check-floorplan-110-eco eco-110-picture

# -----------------------------------------------------------------------------
# Start
# -----------------------------------------------------------------------------

# The stage stops on any layout of 2.0 but that of run r29: FOLDER
ECO110_START_CHECK = for pair in $(ECO110_START); do \
                         file=$${pair%%=*}; sum=$${pair\#\#*=}; \
                         test -e $(1)/$$file || { echo "eco-110: STOP, $(1)/$$file does not exist"; exit 1; }; \
                         actual=$$(sha256sum < $(1)/$$file | cut -c1-64); \
                         [ "$$actual" = "$$sum" ] || { echo "eco-110: STOP, $(1)/$$file has sha256 $$actual, not $$sum of release 2.0"; exit 1; }; \
                     done; \
                     echo "eco-110: start $(1) is release 2.0 (5_route.def and 6_final.def of run r29)"

eco-110-start: $(GRADE_GDS)
	@$(call ECO110_START_CHECK,$(GRADE_RESULTS))

# A copy of the routed DEF with one wire point moved by one database unit
test-eco-110-start: $(GRADE_GDS)
	@rm -rf $(ECO110)/tests/start; mkdir -p $(ECO110)/tests/start
	@cp $(GRADE_RESULTS)/6_final.def $(ECO110)/tests/start/
	@awk '!done && match($$0, /NEW Metal2 \( [0-9]+ /) { \
	          split(substr($$0, RSTART, RLENGTH), part, " "); \
	          sub(/NEW Metal2 \( [0-9]+ /, "NEW Metal2 ( " part[4] + 1 " "); done = 1 } {print}' \
	    $(GRADE_RESULTS)/5_route.def > $(ECO110)/tests/start/5_route.def
	@! cmp -s $(GRADE_RESULTS)/5_route.def $(ECO110)/tests/start/5_route.def \
	    || { echo "test-eco-110-start: FAIL, the wire was not moved"; exit 1; }
	@status=0; ( $(call ECO110_START_CHECK,$(ECO110)/tests/start) ) > $(ECO110)/tests/start/check.log 2>&1 || status=$$?; \
	grep -q '^eco-110: STOP, .*5_route.def has sha256' $(ECO110)/tests/start/check.log && [ $$status -ne 0 ] \
	    || { echo "test-eco-110-start: FAIL, the changed DEF did not stop the stage, see $(ECO110)/tests/start/check.log"; exit 1; }; \
	echo "test-eco-110-start: PASS, the changed DEF gave: $$(cat $(ECO110)/tests/start/check.log)"

# -----------------------------------------------------------------------------
# Selection
# -----------------------------------------------------------------------------

# The shift mode of 2.0 at the slow and fast corners, with sign-off's own
# parasitics and with those of the fill timing check's extraction, which
# joins the router's and the GDS step's fill to VSS. Fill delays the long
# capture clock of these registers by 0.18 to 0.22 ns and some of their
# short data paths by far less, so a bar on sign-off's parasitics alone
# would leave ports under the target with fill. The report is committed, and the stage
# runs only while the build's report equals it, since the goals of sign-off
# are set from its count.
ECO110_SELECT      := $(ECO110)/selection
ECO110_SELECTION   := $(ECO110_SELECT)/selection.tsv
ECO110_FILL        := $(ECO110_SELECT)/fill
SELECTION_REPORT   := runs/selection_110.rst
SELECT_CORNERS     := slow_1p08V_125C fast_1p32V_m40C
SELECT_SPEF_signoff = $(ECO110_SELECT)/signoff/parasitics/$(1).spef
SELECT_SPEF_fill    = $(ECO110_FILL)/with/$(TOP)_$(1).spef

# one session: CORNER EXTRACTION
SELECT_SESSION = DEF=$(GRADE_RESULTS)/6_final.def LEFS="$(HANDOFF_LEFS)" LIBS="$(CORNER_LIBS_$(1))" SDC=$(SHIFT_SDC) \
                 SPEF=$(call SELECT_SPEF_$(2),$(1)) CORNER=$(1) EXTRACTION=$(2) RESULT=$(ECO110_SELECT)/$(1)_$(2).tsv \
                 $(CHECK_TIMEOUT) $(call TIMING_CMD,scripts/select_inputs.tcl,$(ECO110_SELECT)/$(1)_$(2).log) > /dev/null 2>&1 \
                 || echo "select-inputs: the session at $(1) with $(2) parasitics ended with an error, see $(ECO110_SELECT)/$(1)_$(2).log"
SELECT_RESULTS = $(foreach extraction,signoff fill,$(foreach corner,$(SELECT_CORNERS),$(1)/$(corner)_$(extraction).tsv))

eco-110-selection: $(ECO110_SELECTION)

$(ECO110_SELECTION): $(GRADE_GDS) $(call PATCHED_RTL,$(ECO_PATCHES)) scripts/grade_design.py scripts/select_inputs.tcl \
                     $(SHIFT_SDC) scripts/checks/fill_shapes.py scripts/checks/fill_extract.tcl | $(GRADE_DESIGN)
	@$(call ECO110_START_CHECK,$(GRADE_RESULTS))
	rm -rf $(ECO110_SELECT)
	mkdir -p $(ECO110_SELECT)
	signoff run signoff/$(GRADE_NAME).toml --only slack --out $(ECO110_SELECT)/signoff > $(ECO110_SELECT)/signoff.log 2>&1 \
	    || { tail -n 20 $(ECO110_SELECT)/signoff.log; echo "select-inputs: FAIL, sign-off's slack run on 2.0 failed"; exit 1; }
	$(call FILL_ADDED,$(GRADE_RESULTS)/6_final.gds,$(GRADE_GDS),$(ECO110_FILL))
	DEF=$(GRADE_RESULTS)/6_final.def LEFS="$(HANDOFF_LEFS)" RCX_RULES=$(RCX_RULES_FILE) CORNER_SCALES="$(SPEF_SCALES)" \
	TOP=$(TOP) OUT=$(ECO110_FILL)/without FILL_OUT=$(ECO110_FILL)/with FILL_SHAPES=$(ECO110_FILL)/gds_added.txt \
	SUMMARY=$(ECO110_FILL)/extraction.tsv \
	    $(CHECK_TIMEOUT) $(call EXTRACT_CMD,scripts/checks/fill_extract.tcl,$(ECO110_FILL)/extraction.log) > /dev/null 2>&1 \
	    || { echo "select-inputs: FAIL, the extraction with fill did not finish, see $(ECO110_FILL)/extraction.log"; exit 1; }
	$(foreach extraction,signoff fill,$(foreach corner,$(SELECT_CORNERS),\
	    $(call REQUIRE,select-inputs,$(call SELECT_SPEF_$(extraction),$(corner)));))
	$(foreach extraction,signoff fill,$(foreach corner,$(SELECT_CORNERS),( $(call SELECT_SESSION,$(corner),$(extraction)) ) &)) wait
	RESULTS="$(call SELECT_RESULTS,$(ECO110_SELECT))" BAR_NS=$(HOLD_SELECTION_BAR_NS) \
	    SELECTION=$@.tmp REPORT=$(ECO110_SELECT)/selection_110.rst tclsh scripts/select_inputs.tcl
	mv $@.tmp $@
	@cmp -s $(ECO110_SELECT)/selection_110.rst $(SELECTION_REPORT) \
	    && echo "select-inputs: the report equals $(SELECTION_REPORT)" \
	    || echo "select-inputs: the report differs from $(SELECTION_REPORT): compare $(ECO110_SELECT)/selection_110.rst"

# -----------------------------------------------------------------------------
# ECO layout
# -----------------------------------------------------------------------------

ECO110_FLOW_VARS = DESIGN_CONFIG=$(GRADE_CONFIG) BUILD_DIR=$(GRADE) NUM_CORES=$(NUM_CORES) \
                   WORK_HOME=$(ECO110_FLOW) RESULTS_DIR=$(ECO110_RESULTS) LOG_DIR=$(ECO110_FLOW)/logs \
                   REPORTS_DIR=$(ECO110_FLOW)/reports OBJECTS_DIR=$(ECO110_FLOW)/objects

eco-110: $(ECO110_GDS)
eco-110-route: $(ECO110_RESULTS)/5_route.def
eco-110-finish: $(ECO110_RESULTS)/6_final.def

# Cells and nets on the routed database of 2.0
$(ECO110_RESULTS)/eco_insert.def: $(ECO110_SELECTION) flow/grade_110_eco/insert_hold.tcl flow/route_layers.tcl
	@$(call ECO110_START_CHECK,$(GRADE_RESULTS))
	@cmp -s $(ECO110_SELECT)/selection_110.rst $(SELECTION_REPORT) \
	    || { echo "eco-110: STOP, the selection differs from $(SELECTION_REPORT), on which the goals rest"; exit 1; }
	rm -rf $(ECO110_RESULTS) $(ECO110_FLOW)
	mkdir -p $(ECO110_RESULTS) $(ECO110_FLOW)/logs $(ECO110_FLOW)/reports $(ECO110_FLOW)/objects
	START_ODB=$(GRADE_RESULTS)/5_route.odb SELECTION=$(ECO110_SELECTION) SHIFT_SDC=$(CURDIR)/$(SHIFT_SDC) \
	FLOW_DIR=$(CURDIR)/flow HOLD_TARGET_NS=$(HOLD_TARGET_NS) ECO_REACH_UM=$(ECO_REACH_UM) ECO_REPORT=$(ECO110_FLOW)/reports/insert_hold.txt \
	SPLIT_NETS=$(ECO110_RESULTS)/split_nets.txt OUT_ODB=$(ECO110_RESULTS)/eco_insert.odb OUT_DEF=$@ \
	    $(FLOW_MAKE) $(ECO110_FLOW_VARS) run RUN_SCRIPT=$(CURDIR)/flow/grade_110_eco/insert_hold.tcl RUN_LOG_NAME_STEM=eco_1_insert
	test -e $@

# The split nets routed in a scratch session, their wiring spliced into the
# patched DEF, and the routed database made from it
$(ECO110_RESULTS)/5_route.def: $(ECO110_RESULTS)/eco_insert.def flow/grade_110_eco/route_split.tcl scripts/splice_wiring.py \
                                flow/grade_110_eco/routed_database.tcl
	rm -f $(ECO110_RESULTS)/eco_routed.def $@ $(ECO110_RESULTS)/5_route.odb
	LEFS="$(CHECK_LEFS)" DEF=$< SPLIT_NETS=$(ECO110_RESULTS)/split_nets.txt OUT_DEF=$(ECO110_RESULTS)/eco_routed.def \
	GUIDE_FILE=$(ECO110_FLOW)/objects/split_nets.guide DRC_REPORT=$(ECO110_FLOW)/reports/eco_route_drc.rpt \
	ROUTE_REPORT=$(ECO110_FLOW)/reports/route_split.txt FLOW_DIR=$(CURDIR)/flow \
	MIN_ROUTING_LAYER=Metal1 MAX_ROUTING_LAYER=Metal5 \
	    $(call LAYOUT_CMD,flow/grade_110_eco/route_split.tcl,$(ECO110_FLOW)/logs/eco_2_route.log) > /dev/null
	python3 scripts/splice_wiring.py $< $(ECO110_RESULTS)/eco_routed.def $(ECO110_RESULTS)/split_nets.txt \
	    $(GRADE_RESULTS)/5_route.def $@.tmp > $(ECO110_FLOW)/reports/splice.txt \
	    || { cat $(ECO110_FLOW)/reports/splice.txt; exit 1; }
	cat $(ECO110_FLOW)/reports/splice.txt
	mv $@.tmp $@
	START_ODB=$(ECO110_RESULTS)/eco_insert.odb DEF=$@ SPLIT_NETS=$(ECO110_RESULTS)/split_nets.txt \
	ODB=$(ECO110_RESULTS)/5_route.odb OUT_DEF=$(ECO110_RESULTS)/5_route_written.def \
	    $(call LAYOUT_CMD,flow/grade_110_eco/routed_database.tcl,$(ECO110_FLOW)/logs/eco_3_database.log) > /dev/null
	python3 scripts/splice_wiring.py --same $@ $(ECO110_RESULTS)/5_route_written.def
	cp $(GRADE_RESULTS)/5_route.sdc $(ECO110_RESULTS)/5_route.sdc
	cp $(GRADE_RESULTS)/scan_chains.tsv $(ECO110_RESULTS)/scan_chains.tsv

# The router's fill of 2.0, redone in windows around the split nets' wiring,
# then the final database and the GDS with its fill
REFILL_MARGIN_UM := 10

$(ECO110_RESULTS)/6_final.def: $(ECO110_RESULTS)/5_route.def flow/finishing.mk flow/grade_110_eco/refill.tcl
	rm -f $(ECO110_RESULTS)/6_* $(ECO110_FLOW)/logs/6_*
	ROUTED_ODB=$(ECO110_RESULTS)/5_route.odb ROUTED_DEF=$< START_DEF=$(GRADE_RESULTS)/5_route.def \
	START_FINAL_DEF=$(GRADE_RESULTS)/6_final.def SPLIT_NETS=$(ECO110_RESULTS)/split_nets.txt \
	FILL_CONFIG=$(PLATFORM_DIR)/fill.json REFILL_MARGIN_UM=$(REFILL_MARGIN_UM) FILL_ODB=$(ECO110_RESULTS)/6_1_fill.odb \
	    $(call LAYOUT_CMD,flow/grade_110_eco/refill.tcl,$(ECO110_FLOW)/logs/6_1_fill.log) > /dev/null
	grep '^refill: ' $(ECO110_FLOW)/logs/6_1_fill.log
	$(FLOW_MAKE) $(ECO110_FLOW_VARS) do-6_1_fill.sdc do-6_final.sdc do-6_report
	python3 scripts/splice_wiring.py --held $(GRADE_RESULTS)/6_final.def $@ $(ECO110_RESULTS)/split_nets.txt

$(ECO110_GDS): $(ECO110_RESULTS)/6_final.def flow/gds_fill.py
	rm -f $@ $(ECO110_RESULTS)/6_1_merged.gds $(ECO110_RESULTS)/6_final.gds
	$(FLOW_MAKE) $(ECO110_FLOW_VARS) do-gds
	$(call GDS_FILL_CMD,flow/gds_fill.py,$(ECO110_RESULTS)/6_final.gds,$@,$(ECO110_FLOW)/logs/6_2_gds_fill.log)

# -----------------------------------------------------------------------------
# Floorplan and scan check of the ECO layout
# -----------------------------------------------------------------------------

ECO110_CHECK_DIR := $(ECO110)/check-floorplan

check-floorplan-110-eco: $(ECO110_RESULTS)/6_final.def scripts/strip_routes.awk
	mkdir -p $(ECO110_CHECK_DIR)
	awk -f scripts/strip_routes.awk $< > $(ECO110_CHECK_DIR)/final_unrouted.def
	tclsh scripts/check_floorplan.tcl $(ECO110_CHECK_DIR)/final_unrouted.def flow/config.mk $(CHECK_LEFS)

# A copy with the scan input of the host's rx_byte_q[7] cut from its net must
# break the chain there.
test-check-floorplan-110-eco: $(ECO110_RESULTS)/6_final.def scripts/strip_routes.awk
	mkdir -p $(ECO110_CHECK_DIR)
	awk -f scripts/strip_routes.awk $< \
	    | sed -E 's/ \( u_core\.u_host\.rx_byte_q\\\[7\\\]\$$_DFF_PN0_ SCD \)//' > $(ECO110_CHECK_DIR)/cut.def
	! grep -q 'u_core.u_host.rx_byte_q\\\[7\\\]$$_DFF_PN0_ SCD' $(ECO110_CHECK_DIR)/cut.def
	status=0; tclsh scripts/check_floorplan.tcl $(ECO110_CHECK_DIR)/cut.def flow/config.mk $(CHECK_LEFS) \
	    > $(ECO110_CHECK_DIR)/cut.log || status=$$?; \
	test $$status -eq 1
	grep -F 'breaks after' $(ECO110_CHECK_DIR)/cut.log

# -----------------------------------------------------------------------------
# Pictures of the new cells
# -----------------------------------------------------------------------------

eco-110-picture: $(ECO110_RESULTS)/6_final.def scripts/eco_110_picture.tcl
	DEF=$< IMAGE=$(ECO110)/pictures/eco_cells.png PIXELS=600 LEFS="$(CHECK_LEFS)" CELLS='eco2_hold_*' \
	    $(call PICTURE_CMD,scripts/eco_110_picture.tcl)
	for image in $(ECO110)/pictures/eco_cells_*.png; do $(call SMALL_PICTURE,$$image); done

# The routed layout of 2.1 for the README, drawn from its final DEF
doc/layout_110_eco.png: $(ECO110_RESULTS)/6_final.def scripts/pictures.tcl
	DEF=$< IMAGE=$(ECO110)/pictures/layout.png PIXELS=600 LEFS="$(CHECK_LEFS)" \
	    $(call PICTURE_CMD,scripts/pictures.tcl)
	$(call SMALL_PICTURE,$(ECO110)/pictures/layout.png)
	cp $(ECO110)/pictures/layout.png $@

# -----------------------------------------------------------------------------
# Own checks and hand-off on the ECO layout
# -----------------------------------------------------------------------------

ECO110_PATHS   = FINAL_ODB=$(ECO110_RESULTS)/6_final.odb \
                 FINAL_DEF=$(ECO110_RESULTS)/6_final.def \
                 FINAL_NETLIST=$(ECO110_RESULTS)/6_final.v \
                 FINAL_GDS=$(ECO110_GDS) \
                 SCAN_REPORT=$(ECO110_RESULTS)/scan_chains.tsv \
                 UTILIZATION_NETLIST=$(GRADE_NETLIST) \
                 FLOORPLAN_DEF=$(GRADE_RESULTS)/2_floorplan.def \
                 FUNC_SDC=$(GRADE_FUNC_SDC) \
                 RTL_FILES="$(ECO_RTL_FILES)" \
                 CHECKS_DIR=$(ECO110)/checks \
                 HANDOFF=$(ECO110)/handoff \
                 BANK_TABLE=runs/bank_distance_110_eco.rst

ECO110_MAKE    = $(MAKE) --no-print-directory $(ECO110_PATHS)

ECO110_TARGETS := own-checks test-own-checks $(OWN_CHECKS) $(addprefix test-,$(OWN_CHECKS)) \
                  handoff handoff-check test-handoff-check

.PHONY: signoff-110-eco tests-110-eco $(addsuffix -110-eco,$(ECO110_TARGETS))

$(addsuffix -110-eco,$(ECO110_TARGETS)): %-110-eco: $(GRADE_DESIGN)
	@$(ECO110_MAKE) $*

# -----------------------------------------------------------------------------
# Clock wiring and timing with metal fill of 2.1
# -----------------------------------------------------------------------------

# Every clock net keeps the wiring of 2.0. Fill timing takes its sign-off
# table from this build's own sign-off report, and holds shift-mode input
# hold to +0.10 ns with fill.
ECO110_FILL_VARS = FINAL_DEF=$(ECO110_RESULTS)/6_final.def FINAL_GDS=$(ECO110_GDS) FUNC_SDC=$(GRADE_FUNC_SDC) \
                   CHECKS_DIR=$(ECO110)/checks FILL_RELEASE=2.1 FILL_INPUT_HOLD_BAR_NS=0.10 \
                   FILL_SIGNOFF_REPORT=$(BUILD)/signoff/$(ECO110_NAME)/report.json

.PHONY: clock-wiring-110-eco test-clock-wiring-110-eco fill-timing-110-eco test-fill-timing-110-eco

clock-wiring-110-eco test-clock-wiring-110-eco: %-110-eco:
	@$(MAKE) --no-print-directory FINAL_DEF=$(ECO110_RESULTS)/6_final.def CLOCK_WIRING_START=$(GRADE_RESULTS)/6_final.def \
	    FUNC_SDC=$(GRADE_FUNC_SDC) CHECKS_DIR=$(ECO110)/checks $*

fill-timing-110-eco:
	@$(MAKE) --no-print-directory $(ECO110_FILL_VARS) fill-timing

# The planted period, fill and GDS step of fill-timing, and a planted input
# hold between 0 and the bar
test-fill-timing-110-eco:
	@status=0; \
	$(MAKE) --no-print-directory $(ECO110_FILL_VARS) test-fill-timing || status=1; \
	$(MAKE) --no-print-directory $(ECO110_FILL_VARS) test-fill-input-hold || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Selected ports on the 2.1 layout
# -----------------------------------------------------------------------------

# Each selected port's worst setup and hold to a register in both modes at
# slow and fast, with sign-off's parasitics of 2.1 and with those of its fill
# timing. Shift-mode hold must keep the 2.1 bar, and setup 5 ns in both modes.
ECO110_SIGNOFF_OUT = $(BUILD)/signoff/$(ECO110_NAME)
PORT_PATHS_DIR     = $(ECO110)/checks/port-paths
PORT_SPEF_signoff  = $(ECO110_SIGNOFF_OUT)/parasitics/$(1).spef
PORT_SPEF_fill     = $(ECO110)/checks/fill-timing/with/$(TOP)_$(1).spef
PORT_SDC_func      = $(GRADE_FUNC_SDC)
PORT_SDC_shift     = $(SHIFT_SDC)
PORT_SETUP_BAR_NS := 5.0
PORT_HOLD_BAR_NS  := 0.10
PORT_SESSIONS      = $(foreach mode,func shift,$(foreach corner,$(SELECT_CORNERS),$(foreach extraction,signoff fill,\
                         $(mode):$(corner):$(extraction))))

# one session: MODE CORNER EXTRACTION
PORT_SESSION = DEF=$(ECO110_RESULTS)/6_final.def LEFS="$(HANDOFF_LEFS)" LIBS="$(CORNER_LIBS_$(2))" SDC=$(PORT_SDC_$(1)) \
               SPEF=$(call PORT_SPEF_$(3),$(2)) PORTS="$$(cut -f1 $(ECO110_SELECTION) | tail -n +2)" MODE=$(1) CORNER=$(2) \
               EXTRACTION=$(3) RESULT=$(PORT_PATHS_DIR)/$(1)_$(2)_$(3).tsv \
               $(CHECK_TIMEOUT) $(call TIMING_CMD,scripts/port_paths.tcl,$(PORT_PATHS_DIR)/$(1)_$(2)_$(3).log) > /dev/null 2>&1 \
               || echo "port-paths: $(1) at $(2) with $(3) parasitics ended with an error, see $(PORT_PATHS_DIR)/$(1)_$(2)_$(3).log"
PORT_JUDGE   = python3 scripts/port_margins.py $(ECO110_SELECTION) $(1) $(2) $(3) \
                   $(foreach session,$(PORT_SESSIONS),$(PORT_PATHS_DIR)/$(subst :,_,$(session)).tsv)

.PHONY: port-paths-110-eco test-port-paths-110-eco

port-paths-110-eco:
	@$(call REQUIRE,port-paths,$(ECO110_SELECTION))
	@$(foreach corner,$(SELECT_CORNERS),$(foreach extraction,signoff fill,\
	    $(call REQUIRE,port-paths,$(call PORT_SPEF_$(extraction),$(corner)));))
	@rm -rf $(PORT_PATHS_DIR); mkdir -p $(PORT_PATHS_DIR)
	@$(foreach mode,func shift,$(foreach corner,$(SELECT_CORNERS),\
	    ( $(call PORT_SESSION,$(mode),$(corner),signoff) ) & ( $(call PORT_SESSION,$(mode),$(corner),fill) ) &) wait;)
	@$(call PORT_JUDGE,$(PORT_HOLD_BAR_NS),$(PORT_SETUP_BAR_NS),$(PORT_PATHS_DIR)/port_paths.rst)

# The results of port-paths-110-eco judged with a setup bar above every
# port's setup, and with a hold bar above every port's hold, must fail.
test-port-paths-110-eco:
	@$(call REQUIRE,test-port-paths,$(PORT_PATHS_DIR)/port_paths.rst)
	@$(call MUST_FAIL,port-paths,$(call PORT_JUDGE,$(PORT_HOLD_BAR_NS),50,$(PORT_PATHS_DIR)/setup.rst),$(PORT_PATHS_DIR)/setup.log,^port-paths: FAIL.* ns of func setup)
	@$(call MUST_FAIL,port-paths,$(call PORT_JUDGE,1.5,$(PORT_SETUP_BAR_NS),$(PORT_PATHS_DIR)/hold.rst),$(PORT_PATHS_DIR)/hold.log,^port-paths: FAIL.* ns of shift-mode hold)

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# Sign-off, then every own check, the floorplan check, the clock wiring
# check and the timing with metal fill on the 2.1 layout, and its hand-off.
# Each runs whether or not an earlier one failed.
signoff-110-eco: $(ECO110_GDS) $(GRADE_DESIGN)
	mkdir -p $(BUILD)/signoff
	status=0; \
	signoff run signoff/$(ECO110_NAME).toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(ECO110_NAME) \
	    > $(BUILD)/signoff/$(ECO110_NAME).log 2>&1 || status=1; \
	tail -n 60 $(BUILD)/signoff/$(ECO110_NAME).log; \
	$(ECO110_MAKE) own-checks || status=1; \
	$(MAKE) --no-print-directory check-floorplan-110-eco || status=1; \
	$(MAKE) --no-print-directory clock-wiring-110-eco || status=1; \
	$(MAKE) --no-print-directory fill-timing-110-eco || status=1; \
	$(MAKE) --no-print-directory port-paths-110-eco || status=1; \
	$(ECO110_MAKE) handoff || status=1; \
	exit $$status

# The planted failure of every check that signoff-110-eco runs
tests-110-eco: $(ECO110_GDS) $(GRADE_DESIGN)
	status=0; \
	$(MAKE) --no-print-directory test-eco-110-start || status=1; \
	$(ECO110_MAKE) test-own-checks || status=1; \
	$(MAKE) --no-print-directory test-check-floorplan-110-eco || status=1; \
	$(MAKE) --no-print-directory test-clock-wiring-110-eco || status=1; \
	$(MAKE) --no-print-directory test-fill-timing-110-eco || status=1; \
	$(MAKE) --no-print-directory test-port-paths-110-eco || status=1; \
	$(ECO110_MAKE) test-handoff-check || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Tests of the stage's own scripts, without a layout
# -----------------------------------------------------------------------------

# The selection's judge on the session results of the committed selection
# must give the committed report. With the slow fill slack of adc_data[7]
# planted at +0.150 ns it must select one port more, and an unreadable slack
# must fail.
ECO110_CASES  := tests/cases/eco_110
ECO110_TESTS   = $(ECO110)/tests
SELECT_JUDGE   = RESULTS="$(call SELECT_RESULTS,$(1))" BAR_NS=$(HOLD_SELECTION_BAR_NS) \
                 SELECTION=$(2)/selection.tsv REPORT=$(2)/selection_110.rst tclsh scripts/select_inputs.tcl
SELECT_COUNT   = $$(($$(grep -c . $(ECO110_CASES)/selection/selection.tsv) - 1))

.PHONY: test-select-inputs test-splice-wiring

test-select-inputs:
	@rm -rf $(ECO110_TESTS)/select; mkdir -p $(ECO110_TESTS)/select/same $(ECO110_TESTS)/select/planted $(ECO110_TESTS)/select/unread
	@$(call SELECT_JUDGE,$(ECO110_CASES)/selection,$(ECO110_TESTS)/select/same) > $(ECO110_TESTS)/select/same.log 2>&1 \
	    || { cat $(ECO110_TESTS)/select/same.log; echo "test-select-inputs: FAIL, the committed results were not judged"; exit 1; }
	@cmp -s $(ECO110_TESTS)/select/same/selection_110.rst $(SELECTION_REPORT) \
	    && cmp -s $(ECO110_TESTS)/select/same/selection.tsv $(ECO110_CASES)/selection/selection.tsv \
	    || { echo "test-select-inputs: FAIL, the committed results do not give $(SELECTION_REPORT)"; exit 1; }
	@echo "test-select-inputs: the committed results give $(SELECTION_REPORT): $$(cat $(ECO110_TESTS)/select/same.log)"
	@cp $(ECO110_CASES)/selection/*.tsv $(ECO110_TESTS)/select/planted/
	@awk -F'\t' -v OFS='\t' '$$1 == "port" && $$2 == "adc_data[7]" {$$4 = "0.1500"} {print}' \
	    $(ECO110_CASES)/selection/slow_1p08V_125C_fill.tsv > $(ECO110_TESTS)/select/planted/slow_1p08V_125C_fill.tsv
	@$(call SELECT_JUDGE,$(ECO110_TESTS)/select/planted,$(ECO110_TESTS)/select/planted) > $(ECO110_TESTS)/select/planted.log 2>&1; \
	grep -q "^select-inputs: $$(($(SELECT_COUNT) + 1)) of 27 input ports below .*adc_data\[7\] +0.150" $(ECO110_TESTS)/select/planted.log \
	    || { echo "test-select-inputs: FAIL, the planted slack of adc_data[7] was not selected, see $(ECO110_TESTS)/select/planted.log"; exit 1; }
	@echo "test-select-inputs: the planted slack gave: $$(cat $(ECO110_TESTS)/select/planted.log)"
	@cp $(ECO110_CASES)/selection/*.tsv $(ECO110_TESTS)/select/unread/
	@sed -E '0,/^port\t/s/^(port\t[^\t]+\t[^\t]+\t)[^\t]+/\1n\/a/' $(ECO110_CASES)/selection/slow_1p08V_125C_signoff.tsv \
	    > $(ECO110_TESTS)/select/unread/slow_1p08V_125C_signoff.tsv
	@status=0; $(call SELECT_JUDGE,$(ECO110_TESTS)/select/unread,$(ECO110_TESTS)/select/unread) > $(ECO110_TESTS)/select/unread.log 2>&1 || status=$$?; \
	[ $$status -ne 0 ] && grep -q "^select-inputs: FAIL, unparsed value 'n/a'" $(ECO110_TESTS)/select/unread.log \
	    || { echo "test-select-inputs: FAIL, the unreadable slack did not fail, see $(ECO110_TESTS)/select/unread.log"; exit 1; }
	@echo "test-select-inputs: PASS, the unreadable slack gave: $$(cat $(ECO110_TESTS)/select/unread.log)"

# The splice on a small case must keep the held net and take the split
# nets' wiring, and its result must pass the final comparison. A held net
# whose wiring differs from the start DEF, in the splice and in the final
# comparison, and a split net with other pins in the routed DEF, must fail.
SPLICE_CASE    = $(ECO110_CASES)/splice

test-splice-wiring:
	@rm -rf $(ECO110_TESTS)/splice; mkdir -p $(ECO110_TESTS)/splice
	@python3 scripts/splice_wiring.py $(SPLICE_CASE)/patched.def $(SPLICE_CASE)/routed.def $(SPLICE_CASE)/split_nets.txt \
	    $(SPLICE_CASE)/start.def $(ECO110_TESTS)/splice/spliced.def
	@grep -q 'ROUTED Metal2 ( 29000 14000 )' $(ECO110_TESTS)/splice/spliced.def \
	    && grep -q 'NEW Metal3 ( 1000 9000 ) ( 12000 \* ) ;' $(ECO110_TESTS)/splice/spliced.def \
	    || { echo "test-splice-wiring: FAIL, the spliced DEF lacks the held or the split wiring"; exit 1; }
	@python3 scripts/splice_wiring.py --held $(SPLICE_CASE)/start.def $(ECO110_TESTS)/splice/spliced.def $(SPLICE_CASE)/split_nets.txt
	@sed 's/( 12000 \* )/( 12480 * )/' $(SPLICE_CASE)/patched.def > $(ECO110_TESTS)/splice/moved.def
	@status=0; python3 scripts/splice_wiring.py --held $(SPLICE_CASE)/start.def $(ECO110_TESTS)/splice/moved.def \
	    $(SPLICE_CASE)/split_nets.txt > $(ECO110_TESTS)/splice/held.log 2>&1 || status=$$?; \
	[ $$status -ne 0 ] && grep -q '^splice-wiring: FAIL, 1 nets other than the split nets differ from .*start.def, first held' \
	    $(ECO110_TESTS)/splice/held.log || { echo "test-splice-wiring: FAIL, a moved held wire passed the final comparison"; exit 1; }
	@echo "test-splice-wiring: a moved held wire in a final DEF gave: $$(cat $(ECO110_TESTS)/splice/held.log)"
	@status=0; python3 scripts/splice_wiring.py $(ECO110_TESTS)/splice/moved.def $(SPLICE_CASE)/routed.def \
	    $(SPLICE_CASE)/split_nets.txt $(SPLICE_CASE)/start.def $(ECO110_TESTS)/splice/out.def \
	    > $(ECO110_TESTS)/splice/moved.log 2>&1 || status=$$?; \
	[ $$status -ne 0 ] && grep -q '^splice-wiring: FAIL, 1 nets other than the split nets differ from the start DEF, first held' \
	    $(ECO110_TESTS)/splice/moved.log || { echo "test-splice-wiring: FAIL, a moved held wire passed"; exit 1; }
	@echo "test-splice-wiring: a moved held wire gave: $$(cat $(ECO110_TESTS)/splice/moved.log)"
	@sed 's/( u_register D )/( u_other D )/' $(SPLICE_CASE)/routed.def > $(ECO110_TESTS)/splice/repinned.def
	@status=0; python3 scripts/splice_wiring.py $(SPLICE_CASE)/patched.def $(ECO110_TESTS)/splice/repinned.def \
	    $(SPLICE_CASE)/split_nets.txt $(SPLICE_CASE)/start.def $(ECO110_TESTS)/splice/out.def \
	    > $(ECO110_TESTS)/splice/repinned.log 2>&1 || status=$$?; \
	[ $$status -ne 0 ] && grep -q '^splice-wiring: FAIL, split net delayed has other pins in the routed DEF' \
	    $(ECO110_TESTS)/splice/repinned.log || { echo "test-splice-wiring: FAIL, a split net with other pins passed"; exit 1; }
	@echo "test-splice-wiring: PASS, a split net with other pins gave: $$(cat $(ECO110_TESTS)/splice/repinned.log)"
