# -----------------------------------------------------------------------------
# test_layout.mk : release 1.4 layout
# -----------------------------------------------------------------------------

# Included by the Makefile after scripts/test_function.mk, which synthesizes
# release 1.4 from the copies in build/test/src. The netlist is laid out
# anew on the floorplan of 1.0 with the settings of flow/test, which are those
# of the 1.3 base with a capture-mode hold step after the shift-mode one.
# Everything it builds lies in build/test.

TEST_CONFIG      := $(CURDIR)/flow/test/config.mk
TEST_FLOW        := $(TEST)/flow
TEST_RESULTS     := $(TEST_FLOW)/results
TEST_SPARE_RECORD := $(TEST_FLOW)/reports/spare_groups.tsv
TEST_SPARE_COUNT := $(TEST_FLOW)/reports/spare_count.txt
TEST_FUNC_SDC    := constraints/badlands_func.sdc
TEST_FLOW_SDC    := constraints/badlands_flow.sdc
TEST_SHIFT_SDC   := constraints/badlands_test_shift.sdc
TEST_CAPTURE_SDC := constraints/badlands_capture.sdc
TEST_FLOW_VARS    = DESIGN_CONFIG=$(TEST_CONFIG) BUILD_DIR=$(TEST) NUM_CORES=$(NUM_CORES) \
                    WORK_HOME=$(TEST_FLOW) RESULTS_DIR=$(TEST_RESULTS) LOG_DIR=$(TEST_FLOW)/logs \
                    REPORTS_DIR=$(TEST_FLOW)/reports OBJECTS_DIR=$(TEST_FLOW)/objects \
                    SYNTH_NETLIST_FILES=$(TEST_NETLIST) SPARE_RECORD=$(TEST_SPARE_RECORD) \
                    SPARE_COUNT_RECORD=$(TEST_SPARE_COUNT)
TEST_KEEP         = -o $(TEST_RESULTS)/1_2_yosys.v -o $(TEST_RESULTS)/1_2_yosys.sdc
TEST_SETTINGS     = $(TEST_CONFIG) flow/test/spares.mk flow/test/group.tsv $(SPARE_SETTINGS)
TEST_GDS         := $(TEST_RESULTS)/$(TOP).gds

# a DEF beside each database of a stage: STAGE
TEST_DEFS = for odb in $(TEST_RESULTS)/$(1)*.odb; do \
                ODB=$$odb DEF=$${odb%.odb}.def \
                $(call LAYOUT_CMD,scripts/write_def.tcl,$(TEST_FLOW)/logs/$$(basename $${odb%.odb})_def.log) > /dev/null; \
            done

.PHONY: floorplan-test place-test cts-test grt-test route-test finish-test gds-test layout-test \
        stage-report-test pictures-test power-sources-test check-floorplan-test floorplan-utilization-test \
        capture-hold-report-test channel-report-test capture-crossings-test \
        test-capture-crossings-test

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

floorplan-test: $(TEST_RESULTS)/2_floorplan.def

$(TEST_RESULTS)/2_floorplan.def: $(TEST_NETLIST) $(LP_FLOORPLAN_HOOKS) $(TEST_SETTINGS) $(TEST_FUNC_SDC) $(TEST_FLOW_SDC)
	rm -rf $(TEST_FLOW)
	mkdir -p $(TEST_FLOW)/reports
	$(FLOW_MAKE) $(TEST_FLOW_VARS) synth
	$(FLOW_MAKE) $(TEST_FLOW_VARS) $(TEST_KEEP) floorplan
	$(call TEST_DEFS,2_)

# The spare groups go in after global placement, by the plan of flow/test.
# Their count follows this placement by the rules of the 1.3 plan and is
# written to the reports.
place-test: $(TEST_RESULTS)/3_place.def

$(TEST_RESULTS)/3_place.def: $(TEST_RESULTS)/2_floorplan.def flow/scan_stitch.tcl flow/host_group.tcl \
                             flow/test/place_spares.tcl
	rm -f $(TEST_RESULTS)/3_* $(TEST_SPARE_COUNT)
	$(FLOW_MAKE) $(TEST_FLOW_VARS) $(TEST_KEEP) place
	$(call TEST_DEFS,3_)
	cat $(TEST_SPARE_COUNT)

# The tree and timing repair in the layout constraints, hold repair in the
# shift mode's constraints, then in the capture mode's.
cts-test: $(TEST_RESULTS)/4_cts.def

$(TEST_RESULTS)/4_cts.def: $(TEST_RESULTS)/3_place.def flow/clock_tree.mk flow/cts_repair.tcl flow/shift_hold.tcl \
                           flow/sram_hold.tcl $(TEST_SHIFT_SDC) $(wildcard flow/lp/cts*.tcl) \
                           flow/lp/shift_hold.tcl flow/test/spare_flops.tcl flow/test/capture_hold.tcl $(TEST_CAPTURE_SDC)
	rm -f $(TEST_RESULTS)/4_*
	$(FLOW_MAKE) $(TEST_FLOW_VARS) $(TEST_KEEP) $(TEST_RESULTS)/4_1_cts.odb
	$(FLOW_MAKE) $(TEST_FLOW_VARS) run RUN_SCRIPT=$(CURDIR)/flow/lp/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold
	$(FLOW_MAKE) $(TEST_FLOW_VARS) run RUN_SCRIPT=$(CURDIR)/flow/test/capture_hold.tcl RUN_LOG_NAME_STEM=4_3_capture_hold
	cp $(TEST_RESULTS)/4_3_capture_hold.odb $(TEST_RESULTS)/4_cts.odb
	$(call TEST_DEFS,4_)
	grep -h '^capture hold:' $(TEST_FLOW)/logs/4_3_capture_hold.log

grt-test: $(TEST_RESULTS)/5_1_grt.def

$(TEST_RESULTS)/5_1_grt.def: $(TEST_RESULTS)/4_cts.def flow/routing.mk flow/global_route.tcl
	rm -f $(TEST_RESULTS)/5_* $(TEST_RESULTS)/route.guide
	$(FLOW_MAKE) $(TEST_FLOW_VARS) $(TEST_KEEP) $(TEST_RESULTS)/5_1_grt.odb
	$(call TEST_DEFS,5_1_grt)

route-test: $(TEST_RESULTS)/5_route.def

$(TEST_RESULTS)/5_route.def: $(TEST_RESULTS)/5_1_grt.def flow/test/spare_release.tcl
	rm -f $(TEST_RESULTS)/5_2_* $(TEST_RESULTS)/5_3_* $(TEST_RESULTS)/5_route.*
	$(FLOW_MAKE) $(TEST_FLOW_VARS) $(TEST_KEEP) $(TEST_RESULTS)/5_route.odb $(TEST_RESULTS)/5_route.sdc
	$(call TEST_DEFS,5_2_route)
	$(call TEST_DEFS,5_route)

finish-test: $(TEST_RESULTS)/6_final.def

$(TEST_RESULTS)/6_final.def: $(TEST_RESULTS)/5_route.def flow/finishing.mk
	rm -f $(TEST_RESULTS)/6_* $(TEST_FLOW)/logs/6_*
	$(FLOW_MAKE) $(TEST_FLOW_VARS) $(TEST_KEEP) $(TEST_FLOW)/logs/6_report.log

gds-test: $(TEST_GDS)
layout-test: $(TEST_GDS)

$(TEST_GDS): $(TEST_RESULTS)/6_final.def flow/finishing.mk flow/gds_fill.py
	rm -f $@ $(TEST_RESULTS)/6_1_merged.gds $(TEST_RESULTS)/6_final.gds $(TEST_FLOW)/objects/sealring.gds
	$(call SEAL_RING_CMD,$(TEST_FLOW)/objects/sealring.gds,$(TEST_RESULTS)/6_final.def)
	$(FLOW_MAKE) $(TEST_FLOW_VARS) $(TEST_KEEP) $(TEST_RESULTS)/6_final.gds
	$(call GDS_FILL_CMD,flow/gds_fill.py,$(TEST_RESULTS)/6_final.gds,$@,$(TEST_FLOW)/logs/6_2_gds_fill.log)

# -----------------------------------------------------------------------------
# Floorplan checks
# -----------------------------------------------------------------------------

# The placed layout against the plan's rules and the settings of 1.0.
check-floorplan-test: $(TEST_RESULTS)/3_place.def
	tclsh scripts/check_floorplan.tcl $< flow/config.mk $(CHECK_LEFS)

# The specification's utilization figure on the floorplan, before any
# routed layout exists. The floorplan DEF stands in for the routed one, so
# the second figure of the verdict is the floorplan's as well.
floorplan-utilization-test: $(TEST_RESULTS)/2_floorplan.def $(TEST_NETLIST)
	@mkdir -p $(TEST)/utilization
	@rm -f $(TEST)/utilization/floorplan.tsv
	@$(call UTILIZATION_RUN,$<,$(TEST_NETLIST),$(TEST)/utilization/floorplan.tsv,$(TEST)/utilization/floorplan.log)
	@$(call VERDICT,utilization,tclsh scripts/checks/utilization.tcl judge $(TEST)/utilization/floorplan.tsv \
	    $(TEST)/utilization/floorplan.tsv,$(TEST)/utilization/utilization.log)

# -----------------------------------------------------------------------------
# Reports and pictures
# -----------------------------------------------------------------------------

# Timing of a stage on global routes. TEST_REPORT_SDC names the mode whose
# constraints are read: the layout constraints, or those of shift or
# capture.
TEST_REPORT_STAGE ?= 5_1_grt
TEST_REPORT_SDC   ?= $(TEST_FLOW_SDC)
TEST_REPORT_NAME  ?= $(TEST_REPORT_STAGE)

stage-report-test: $(TEST_RESULTS)/$(TEST_REPORT_STAGE).def scripts/report_stage.tcl
	ODB=$(TEST_RESULTS)/$(TEST_REPORT_STAGE).odb SDC=$(TEST_REPORT_SDC) OUT=$(TEST_FLOW)/reports/$(TEST_REPORT_NAME) \
	    FLOW_DIR=$(CURDIR)/flow SLOW_LIBS="$(KIT_SLOW_LIBS)" FAST_LIBS="$(KIT_FAST_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	    MIN_ROUTING_LAYER=Metal1 MAX_ROUTING_LAYER=Metal5 \
	    $(call LAYOUT_CMD,scripts/report_stage.tcl,$(TEST_FLOW)/logs/$(TEST_REPORT_NAME)_report.log) > /dev/null
	cat $(TEST_FLOW)/reports/$(TEST_REPORT_NAME)/summary.txt

# Hold in the capture mode and timing and power in the functional mode
# after the tree, after the shift-mode hold step and after the capture-mode
# one, on placement parasitics. The power is at the timer's default
# activity, not at the workload.
TEST_HOLD_STAGES = 4_1_cts 4_2_shift_hold 4_3_capture_hold

capture-hold-report-test: $(TEST_RESULTS)/4_cts.def scripts/report_hold_step.tcl flow/test/hold_census.tcl
	mkdir -p $(TEST_FLOW)/reports/capture_hold
	for stage in $(TEST_HOLD_STAGES); do \
	    for mode in capture flow; do \
	        ODB=$(TEST_RESULTS)/$$stage.odb SDC=constraints/badlands_$$mode.sdc SLOW_LIBS="$(KIT_SLOW_LIBS)" \
	            FAST_LIBS="$(KIT_FAST_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(CURDIR)/flow HOLD_MARGIN=0.1 \
	            RESULT=$(TEST_FLOW)/reports/capture_hold/$${stage}_$$mode.txt \
	            $(call LAYOUT_CMD,scripts/report_hold_step.tcl,$(TEST_FLOW)/logs/$${stage}_$${mode}_report.log) > /dev/null; \
	        echo "$$stage, $$mode constraints: $$(cat $(TEST_FLOW)/reports/capture_hold/$${stage}_$$mode.txt)"; \
	    done; \
	done

# Hold of the function's crossings in the capture mode on sign-off's
# database and fast-corner parasitics, from a run with the slack check:
# TEST_SIGNOFF_TIMING names its folder.
TEST_SIGNOFF_TIMING ?= $(BUILD)/so-test-timing

capture-crossings-test: scripts/capture_crossings.tcl flow/test/hold_census.tcl
	@$(call REQUIRE,capture-crossings,$(TEST_SIGNOFF_TIMING)/layout/final.odb)
	@$(call REQUIRE,capture-crossings,$(TEST_SIGNOFF_TIMING)/parasitics/fast_1p32V_m40C.spef)
	LIBS="$(KIT_FAST_LIBS)" ODB=$(TEST_SIGNOFF_TIMING)/layout/final.odb \
	    SPEF=$(TEST_SIGNOFF_TIMING)/parasitics/fast_1p32V_m40C.spef SDC=$(TEST_CAPTURE_SDC) \
	    FLOW_DIR=$(CURDIR)/flow MARGIN=0.1 \
	    $(call TIMING_CMD,scripts/capture_crossings.tcl,$(TEST_FLOW)/logs/capture_crossings.log) \
	    | grep -E '^(  |capture-crossings: )'

# The capture constraints with a 2 ns hold requirement into the first stage
# of the ADC FIFO's read pointer synchronizer must fail, naming a crossing.
test-capture-crossings-test: scripts/capture_crossings.tcl flow/test/hold_census.tcl
	@$(call REQUIRE,test-capture-crossings,$(TEST_SIGNOFF_TIMING)/layout/final.odb)
	@mkdir -p $(TEST)/tests/capture-crossings
	@cp $(TEST_CAPTURE_SDC) $(TEST)/tests/capture-crossings/planted.sdc
	@echo 'set_min_delay 2.0 -to [get_cells {u_core.u_adc.u_fifo.u_rd_gray_sync.chain*}]' \
	    >> $(TEST)/tests/capture-crossings/planted.sdc
	@$(call MUST_FAIL,capture-crossings,LIBS="$(KIT_FAST_LIBS)" ODB=$(TEST_SIGNOFF_TIMING)/layout/final.odb \
	    SPEF=$(TEST_SIGNOFF_TIMING)/parasitics/fast_1p32V_m40C.spef SDC=$(TEST)/tests/capture-crossings/planted.sdc \
	    FLOW_DIR=$(CURDIR)/flow MARGIN=0.1 \
	    $(call TIMING_CMD,scripts/capture_crossings.tcl,$(TEST)/tests/capture-crossings/run.log),$(TEST)/tests/capture-crossings/check.log,^capture-crossings: FAIL.* worst -)

# Standard cells and global-route overflow in each bank channel and corridor
# of the globally routed layout.
channel-report-test: $(TEST_RESULTS)/5_1_grt.def scripts/channel_cells.tcl
	ODB=$(TEST_RESULTS)/5_1_grt.odb CONGESTION=$(TEST_FLOW)/reports/congestion.rpt \
	    $(call LAYOUT_CMD,scripts/channel_cells.tcl,$(TEST_FLOW)/logs/channel_cells.log) | grep -E '^(channel|corridor) '

TEST_PICTURE_STAGE ?= 3_place

pictures-test: $(TEST_RESULTS)/$(TEST_PICTURE_STAGE).def scripts/pictures.tcl
	DEF=$< IMAGE=$(TEST_FLOW)/pictures/$(TEST_PICTURE_STAGE).png \
	    CONGESTION_IMAGE=$(TEST_FLOW)/pictures/$(TEST_PICTURE_STAGE)_congestion.png \
	    PIXELS=$(PICTURE_PIXELS) LEFS="$(CHECK_LEFS)" ROUTING_LAYERS=Metal1-Metal5 \
	    $(call PICTURE_CMD,scripts/pictures.tcl)
	$(call SMALL_PICTURE,$(TEST_FLOW)/pictures/$(TEST_PICTURE_STAGE).png)
	$(call SMALL_PICTURE,$(TEST_FLOW)/pictures/$(TEST_PICTURE_STAGE)_congestion.png)

# The [power] sources of the sign-off configuration, from the final database.
power-sources-test: $(TEST_RESULTS)/6_final.def
	mkdir -p $(TEST)/power-sources
	ODB=$(TEST_RESULTS)/6_final.odb $(call LAYOUT_CMD,scripts/power_sources.tcl,$(TEST)/power-sources/final.log) \
	    | grep '^sources\.'

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------

# The placed netlist, with the spare groups and scan chains that the layout
# hooks add after synthesis, against the patched RTL. Each proof of
# EQUIV_MODES runs in a folder of its own below WORK on the netlist and
# reference in WORK/in, and the first that does not pass ends the check
# with its status: WORK
TEST_EQUIV         := $(TEST)/equivalence
TEST_EQUIV_PLANTED := $(TEST)/tests/equivalence
TEST_EQUIV_PROOFS   = for mode in $(EQUIV_MODES); do \
                          mkdir -p $(1)/$$mode && cp -r $(1)/in $(1)/$$mode/ && \
                          $(call EQUIV_JOB,$(1)/$$mode,$(TEST_SYNTH_DIR)/stages,$$mode) && \
                          start=$$SECONDS && status=0 && \
                          ( $(call EQUIV_CMD,$(1)/$$mode) ) > $(1)/$$mode/equivalence.log 2>&1 || status=$$?; \
                          echo "$$mode: status $$status in $$((SECONDS - start)) s"; \
                          test $$status -eq 0 || exit $$status; \
                      done

.PHONY: equivalence-test test-equivalence-test

equivalence-test: $(TEST_RESULTS)/3_place.def $(TEST_NETLIST) $(TEST_DESIGN)
	rm -rf $(TEST_EQUIV)
	mkdir -p $(TEST_EQUIV)/in
	ODB=$(TEST_RESULTS)/3_place.odb NETLIST=$(TEST_EQUIV)/in/layout.v \
	    $(call LAYOUT_CMD,scripts/write_netlist.tcl,$(TEST_EQUIV)/write_netlist.log) > /dev/null
	$(call SYNTH_REF_CMD,$(TOP),$(TEST_EQUIV)/in/ref.v,$(TEST_RTL_FILES)) > $(TEST_EQUIV)/ref.log 2>&1 \
	    || { tail -n 20 $(TEST_EQUIV)/ref.log; exit 1; }
	@status=0; ( $(call TEST_EQUIV_PROOFS,$(TEST_EQUIV)) ) || status=$$?; \
	if [ $$status -ne 0 ]; then echo "equivalence-test: FAIL, a proof ended with status $$status, see its equivalence.log in $(TEST_EQUIV)"; exit 1; fi; \
	echo "equivalence-test: PASS, the placed netlist of 1.4 equals its RTL in every proof"

# A copy of the placed netlist with one two-input gate swapped for another
# behind host_rx_ready must be proved different, with the same reference and
# proofs. The gate is the nearest one to the pad, back through the data
# input of its register.
test-equivalence-test:
	@$(call REQUIRE,test-equivalence-test,$(TEST_EQUIV)/in/layout.v)
	@$(call REQUIRE,test-equivalence-test,$(TEST_EQUIV)/in/ref.v)
	@rm -rf $(TEST_EQUIV_PLANTED)
	@mkdir -p $(TEST_EQUIV_PLANTED)/in
	@cp $(TEST_EQUIV)/in/ref.v* $(TEST_EQUIV_PLANTED)/in/
	@python3 scripts/plant_gate.py $(TEST_EQUIV)/in/layout.v host_rx_ready $(TEST_EQUIV_PLANTED)/in/layout.v \
	    > $(TEST_EQUIV_PLANTED)/planted.txt || { echo "test-equivalence-test: FAIL, no gate was planted"; exit 1; }
	@status=0; ( $(call TEST_EQUIV_PROOFS,$(TEST_EQUIV_PLANTED)) ) > $(TEST_EQUIV_PLANTED)/proofs.log 2>&1 || status=$$?; \
	planted=$$(cat $(TEST_EQUIV_PLANTED)/planted.txt); \
	if [ $$status -eq 0 ]; then echo "test-equivalence-test: FAIL, the proofs passed with $$planted"; exit 1; fi; \
	if [ $$status -ne $(EQUIV_DIFFERS) ]; then echo "test-equivalence-test: FAIL, a proof ended with status $$status, not with a difference, see $(TEST_EQUIV_PLANTED)/proofs.log"; exit 1; fi; \
	echo "test-equivalence-test: PASS, $$planted, proved different ($$(tail -n 1 $(TEST_EQUIV_PLANTED)/proofs.log))"

# -----------------------------------------------------------------------------
# Early sign-off
# -----------------------------------------------------------------------------

# The constraints of the three modes against the placed DEF, with its chains
# stitched and its spare groups in.
.PHONY: early-test

early-test: $(TEST_RESULTS)/3_place.def $(TEST_DESIGN)
	signoff run signoff/$(TEST_NAME).toml --early $< --out $(BUILD)/signoff-early-test

# -----------------------------------------------------------------------------
# Picture for the documents
# -----------------------------------------------------------------------------

# The final layout with a cross on each spare group, drawn for the README and
# the releases document.
doc/layout_test.png: $(TEST_RESULTS)/6_final.def scripts/pictures.tcl
	DEF=$< IMAGE=$(TEST)/pictures/layout.png PIXELS=600 LEFS="$(CHECK_LEFS)" SPARE_MARKS=1 \
	    $(call PICTURE_CMD,scripts/pictures.tcl)
	$(call SMALL_PICTURE,$(TEST)/pictures/layout.png)
	cp $(TEST)/pictures/layout.png $@
