# -----------------------------------------------------------------------------
# grade_110.mk : release 2.0, the 110 MHz speed grade
# -----------------------------------------------------------------------------

# Included by the Makefile after scripts/eco_signoff.mk. The grade is the
# function of release 1.1, from the patched copies that make eco-sources
# leaves in build/eco/src, synthesized with the released settings and laid
# out from the start with the settings of flow/grade_110 and the constraints
# at 9.09 ns. Everything it builds lies in build/grade_110. No file that
# builds release 1.0 or 1.1 is read with other values.

GRADE         := $(BUILD)/grade_110
GRADE_NAME    := $(TOP)_110
GRADE_DESIGN  := $(GRADE)/design.json
GRADE_CONFIG  := $(CURDIR)/flow/grade_110/config.mk
GRADE_FUNC_SDC := constraints/badlands_110_func.sdc
GRADE_FLOW_SDC := constraints/badlands_110_flow.sdc

.PHONY: grade-design synth-110 floorplan-110 place-110 cts-110 grt-110 route-110 eco-110 finish-110 \
        gds-110 layout-110 reports-110 stage-report-110 pictures-110 power-sources-110 fill-extraction-110 check-floorplan-110 test-check-floorplan-110

grade-design: $(GRADE_DESIGN)

$(GRADE_DESIGN): $(ECO_DESIGN) scripts/grade_design.py
	mkdir -p $(GRADE)
	python3 scripts/grade_design.py $(ECO_DESIGN) 9.09 flow/grade_110/config.mk $(GRADE_FUNC_SDC) > $@.tmp
	mv $@.tmp $@

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# The released settings, so the netlist equals that of release 1.1 and the
# floorplan figure stays within the target.
GRADE_SYNTH_DIR := $(GRADE)/synth
GRADE_NETLIST   := $(GRADE_SYNTH_DIR)/$(TOP).synth.v

synth-110: $(GRADE_NETLIST)

$(GRADE_NETLIST): $(call PATCHED_RTL,$(ECO_PATCHES)) constraints/badlands_flow.sdc tools/synth.tcl tools/tools.mk \
                   | $(ECO_DESIGN)
	mkdir -p $(GRADE_SYNTH_DIR)
	$(call SYNTH_CMD,$(TOP),constraints/badlands_flow.sdc,$(GRADE_SYNTH_DIR),$(NUM_CORES),$(ECO_RTL_FILES)) \
	    > $(GRADE_SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(GRADE_SYNTH_DIR)/synth.log; exit 1; }

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

GRADE_FLOW      := $(GRADE)/flow
GRADE_RESULTS   := $(GRADE_FLOW)/results
GRADE_FLOW_VARS  = DESIGN_CONFIG=$(GRADE_CONFIG) BUILD_DIR=$(GRADE) NUM_CORES=$(NUM_CORES) \
                   WORK_HOME=$(GRADE_FLOW) RESULTS_DIR=$(GRADE_RESULTS) LOG_DIR=$(GRADE_FLOW)/logs \
                   REPORTS_DIR=$(GRADE_FLOW)/reports OBJECTS_DIR=$(GRADE_FLOW)/objects
GRADE_KEEP       = -o $(GRADE_RESULTS)/1_2_yosys.v -o $(GRADE_RESULTS)/1_2_yosys.sdc
GRADE_SETTINGS   = $(GRADE_CONFIG) flow/config.mk
GRADE_GDS       := $(GRADE_RESULTS)/$(TOP).gds

# a DEF beside each database of a stage: STAGE
GRADE_DEFS = for odb in $(GRADE_RESULTS)/$(1)*.odb; do \
                 ODB=$$odb DEF=$${odb%.odb}.def \
                 $(call LAYOUT_CMD,scripts/write_def.tcl,$(GRADE_FLOW)/logs/$$(basename $${odb%.odb})_def.log) > /dev/null; \
             done

GRADE_FLOORPLAN_HOOKS = flow/grade_110/floorplan.tcl $(filter-out flow/floorplan.tcl,$(FLOORPLAN_HOOKS))

floorplan-110: $(GRADE_RESULTS)/2_floorplan.def

$(GRADE_RESULTS)/2_floorplan.def: $(GRADE_NETLIST) $(GRADE_FLOORPLAN_HOOKS) $(GRADE_SETTINGS) $(GRADE_FUNC_SDC) $(GRADE_FLOW_SDC)
	rm -rf $(GRADE_FLOW)
	mkdir -p $(GRADE_FLOW)
	$(FLOW_MAKE) $(GRADE_FLOW_VARS) synth
	$(FLOW_MAKE) $(GRADE_FLOW_VARS) $(GRADE_KEEP) floorplan
	$(call GRADE_DEFS,2_)

place-110: $(GRADE_RESULTS)/3_place.def

$(GRADE_RESULTS)/3_place.def: $(GRADE_RESULTS)/2_floorplan.def flow/scan_stitch.tcl flow/host_group.tcl \
                              flow/grade_110/read_registers.tcl
	rm -f $(GRADE_RESULTS)/3_*
	$(FLOW_MAKE) $(GRADE_FLOW_VARS) $(GRADE_KEEP) place
	$(call GRADE_DEFS,3_)

cts-110: $(GRADE_RESULTS)/4_cts.def

$(GRADE_RESULTS)/4_cts.def: $(GRADE_RESULTS)/3_place.def flow/clock_tree.mk flow/cts_repair.tcl flow/shift_hold.tcl \
                            flow/sram_hold.tcl constraints/badlands_shift.sdc $(wildcard flow/grade_110/*.tcl)
	rm -f $(GRADE_RESULTS)/4_*
	$(FLOW_MAKE) $(GRADE_FLOW_VARS) $(GRADE_KEEP) $(GRADE_RESULTS)/4_1_cts.odb
	$(FLOW_MAKE) $(GRADE_FLOW_VARS) run RUN_SCRIPT=$(CURDIR)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold
	cp $(GRADE_RESULTS)/4_2_shift_hold.odb $(GRADE_RESULTS)/4_cts.odb
	$(call GRADE_DEFS,4_)

grt-110: $(GRADE_RESULTS)/5_1_grt.def

$(GRADE_RESULTS)/5_1_grt.def: $(GRADE_RESULTS)/4_cts.def flow/routing.mk flow/global_route.tcl
	rm -f $(GRADE_RESULTS)/5_* $(GRADE_RESULTS)/route.guide
	$(FLOW_MAKE) $(GRADE_FLOW_VARS) $(GRADE_KEEP) $(GRADE_RESULTS)/5_1_grt.odb
	$(call GRADE_DEFS,5_1_grt)

route-110: $(GRADE_RESULTS)/5_route.def

$(GRADE_RESULTS)/5_route.def: $(GRADE_RESULTS)/5_1_grt.def
	rm -f $(GRADE_RESULTS)/5_2_* $(GRADE_RESULTS)/5_3_* $(GRADE_RESULTS)/5_route.*
	$(FLOW_MAKE) $(GRADE_FLOW_VARS) $(GRADE_KEEP) $(GRADE_RESULTS)/5_route.odb $(GRADE_RESULTS)/5_route.sdc
	$(call GRADE_DEFS,5_2_route)
	$(call GRADE_DEFS,5_route)

finish-110: $(GRADE_RESULTS)/6_final.def

$(GRADE_RESULTS)/6_final.def: $(GRADE_RESULTS)/5_route.def flow/finishing.mk
	rm -f $(GRADE_RESULTS)/6_* $(GRADE_FLOW)/logs/6_*
	$(FLOW_MAKE) $(GRADE_FLOW_VARS) $(GRADE_KEEP) $(GRADE_FLOW)/logs/6_report.log

gds-110: $(GRADE_GDS)
layout-110: $(GRADE_GDS)

$(GRADE_GDS): $(GRADE_RESULTS)/6_final.def flow/finishing.mk flow/gds_fill.py
	rm -f $@ $(GRADE_RESULTS)/6_1_merged.gds $(GRADE_RESULTS)/6_final.gds $(GRADE_FLOW)/objects/sealring.gds
	$(call SEAL_RING_CMD,$(GRADE_FLOW)/objects/sealring.gds,$(GRADE_RESULTS)/6_final.def)
	$(FLOW_MAKE) $(GRADE_FLOW_VARS) $(GRADE_KEEP) $(GRADE_RESULTS)/6_final.gds
	$(call GDS_FILL_CMD,flow/gds_fill.py,$(GRADE_RESULTS)/6_final.gds,$@,$(GRADE_FLOW)/logs/6_2_gds_fill.log)

# -----------------------------------------------------------------------------
# Placed reports and pictures
# -----------------------------------------------------------------------------

reports-110: $(GRADE_RESULTS)/3_place.def
	ODB=$(GRADE_RESULTS)/3_place.odb SDC=$(GRADE_FLOW_SDC) OUT=$(GRADE_FLOW)/reports FLOW_DIR=$(CURDIR)/flow \
	    SLOW_LIBS="$(KIT_SLOW_LIBS)" FAST_LIBS="$(KIT_FAST_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	    MIN_ROUTING_LAYER=Metal1 MAX_ROUTING_LAYER=Metal5 \
	    $(call LAYOUT_CMD,scripts/report_placed.tcl,$(GRADE_FLOW)/logs/placed_report.log) > /dev/null
	cat $(GRADE_FLOW)/reports/placed_summary.txt

# Timing of a stage's database on fresh global routes, with each bank's read
# registers and the estimator apart.
GRADE_REPORT_STAGE ?= 5_1_grt

stage-report-110: $(GRADE_RESULTS)/$(GRADE_REPORT_STAGE).def scripts/report_stage.tcl
	ODB=$(GRADE_RESULTS)/$(GRADE_REPORT_STAGE).odb SDC=$(GRADE_FLOW_SDC) OUT=$(GRADE_FLOW)/reports/$(GRADE_REPORT_STAGE) \
	    FLOW_DIR=$(CURDIR)/flow SLOW_LIBS="$(KIT_SLOW_LIBS)" FAST_LIBS="$(KIT_FAST_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	    MIN_ROUTING_LAYER=Metal1 MAX_ROUTING_LAYER=Metal5 \
	    $(call LAYOUT_CMD,scripts/report_stage.tcl,$(GRADE_FLOW)/logs/$(GRADE_REPORT_STAGE)_report.log) > /dev/null
	cat $(GRADE_FLOW)/reports/$(GRADE_REPORT_STAGE)/summary.txt

# STAGE names the DEF to draw (3_place by default).
GRADE_PICTURE_STAGE ?= 3_place

pictures-110: $(GRADE_RESULTS)/$(GRADE_PICTURE_STAGE).def scripts/pictures.tcl
	DEF=$< IMAGE=$(GRADE_FLOW)/pictures/$(GRADE_PICTURE_STAGE).png \
	    CONGESTION_IMAGE=$(GRADE_FLOW)/pictures/$(GRADE_PICTURE_STAGE)_congestion.png \
	    PIXELS=$(PICTURE_PIXELS) LEFS="$(CHECK_LEFS)" ROUTING_LAYERS=Metal1-Metal5 \
	    $(call PICTURE_CMD,scripts/pictures.tcl)
	$(call SMALL_PICTURE,$(GRADE_FLOW)/pictures/$(GRADE_PICTURE_STAGE).png)
	$(call SMALL_PICTURE,$(GRADE_FLOW)/pictures/$(GRADE_PICTURE_STAGE)_congestion.png)

# The routed grade for the README, drawn from its final DEF.
doc/layout_110.png: $(GRADE_RESULTS)/6_final.def scripts/pictures.tcl
	DEF=$< IMAGE=$(GRADE_FLOW)/pictures/layout.png PIXELS=600 LEFS="$(CHECK_LEFS)" \
	    $(call PICTURE_CMD,scripts/pictures.tcl)
	$(call SMALL_PICTURE,$(GRADE_FLOW)/pictures/layout.png)
	cp $(GRADE_FLOW)/pictures/layout.png $@

# -----------------------------------------------------------------------------
# Supply feed points
# -----------------------------------------------------------------------------

# The [power] sources of the grade's sign-off configuration, printed from its
# final database.
power-sources-110: $(GRADE_RESULTS)/6_final.def
	mkdir -p $(GRADE)/power-sources
	ODB=$(GRADE_RESULTS)/6_final.odb $(call LAYOUT_CMD,scripts/power_sources.tcl,$(GRADE)/power-sources/final.log) \
	    | grep '^sources\.'

# -----------------------------------------------------------------------------
# Metal fill and extraction
# -----------------------------------------------------------------------------

# The final DEF holds the router's metal fill. Its parasitics are extracted as
# the hand-off and sign-off extract them, with the fill, without it, and
# without it on a copy whose first Metal3 segment runs 20 um further. The
# last must differ, or the comparison could not see a change at all.
FILL_WORK = $(GRADE)/fill-extraction
FILL_SPEF = grep -v '^\*DATE' $(FILL_WORK)/$(1)/$(TOP)_typ_1p20V_25C.spef

fill-extraction-110: $(GRADE_RESULTS)/6_final.def
	rm -rf $(FILL_WORK)
	mkdir -p $(FILL_WORK)
	fills=$$(sed -nE 's/^FILLS ([0-9]+) ;/\1/p' $<); test -n "$$fills"; echo "$$fills" > $(FILL_WORK)/fills.txt
	awk '/^FILLS /{skip = 1} !skip {print} /^END FILLS/{skip = 0}' $< > $(FILL_WORK)/without.def
	awk '!done && match($$0, /NEW Metal3 \( [0-9]+ [0-9]+ \) \( [0-9]+ \* \)/) { \
	         split(substr($$0, RSTART, RLENGTH), part, " "); \
	         sub(/\( [0-9]+ \* \)/, "( " part[7] + 20000 " * )"); done = 1 } {print}' \
	    $(FILL_WORK)/without.def > $(FILL_WORK)/planted.def
	! cmp -s $(FILL_WORK)/without.def $(FILL_WORK)/planted.def
	for variant in with without planted; do \
	    def=$(FILL_WORK)/$$variant.def; [ $$variant = with ] && def=$<; \
	    DEF=$$def LEFS="$(HANDOFF_LEFS)" RCX_RULES=$(RCX_RULES_FILE) CORNER_SCALES="typ_1p20V_25C 1" TOP=$(TOP) \
	        OUT=$(FILL_WORK)/$$variant $(call EXTRACT_CMD,scripts/handoff/extract.tcl,$(FILL_WORK)/$$variant.log) \
	        > /dev/null & \
	done; wait
	test -s $(FILL_WORK)/with/$(TOP)_typ_1p20V_25C.spef -a -s $(FILL_WORK)/without/$(TOP)_typ_1p20V_25C.spef \
	    -a -s $(FILL_WORK)/planted/$(TOP)_typ_1p20V_25C.spef
	! cmp -s <($(call FILL_SPEF,without)) <($(call FILL_SPEF,planted)) \
	    || { echo "fill-extraction: the planted wire changed nothing, so the comparison cannot tell"; exit 1; }
	if cmp -s <($(call FILL_SPEF,with)) <($(call FILL_SPEF,without)); then \
	    echo "fill-extraction: $$(cat $(FILL_WORK)/fills.txt) fill shapes change no parasitic, the planted wire does"; \
	else \
	    echo "fill-extraction: the fill shapes change the parasitics, see $(FILL_WORK)"; \
	fi

# -----------------------------------------------------------------------------
# Floorplan and scan check of the grade
# -----------------------------------------------------------------------------

# The placed layout against the plan's rules, which the grade keeps.
check-floorplan-110: $(GRADE_RESULTS)/3_place.def
	tclsh scripts/check_floorplan.tcl $< flow/config.mk $(CHECK_LEFS)

# A copy of the placed DEF with one bank turned by 90 degrees must fail.
test-check-floorplan-110: $(GRADE_RESULTS)/3_place.def
	mkdir -p $(GRADE)/check-floorplan
	sed -E '/u_bank0\.u_macro RM_/ s/\) (N|FS) ;/) W ;/' $< > $(GRADE)/check-floorplan/rotated.def
	grep -q 'u_bank0.u_macro RM_.*) W ;' $(GRADE)/check-floorplan/rotated.def
	status=0; tclsh scripts/check_floorplan.tcl $(GRADE)/check-floorplan/rotated.def flow/config.mk $(CHECK_LEFS) \
	    > $(GRADE)/check-floorplan/rotated.log || status=$$?; \
	test $$status -eq 1
	grep 'u_bank0.u_macro is turned by 90 degrees' $(GRADE)/check-floorplan/rotated.log

# -----------------------------------------------------------------------------
# Own checks and hand-off on the grade's layout
# -----------------------------------------------------------------------------

# As for release 1.1, the own checks and the hand-off of 1.0 run in a make of
# their own whose command line names the grade's files and folders.
GRADE_PATHS    = FINAL_ODB=$(GRADE_RESULTS)/6_final.odb \
                 FINAL_DEF=$(GRADE_RESULTS)/6_final.def \
                 FINAL_NETLIST=$(GRADE_RESULTS)/6_final.v \
                 FINAL_GDS=$(GRADE_GDS) \
                 SCAN_REPORT=$(GRADE_RESULTS)/scan_chains.tsv \
                 UTILIZATION_NETLIST=$(GRADE_NETLIST) \
                 FLOORPLAN_DEF=$(GRADE_RESULTS)/2_floorplan.def \
                 FUNC_SDC=$(GRADE_FUNC_SDC) \
                 RTL_FILES="$(ECO_RTL_FILES)" \
                 CHECKS_DIR=$(GRADE)/checks \
                 HANDOFF=$(GRADE)/handoff \
                 BANK_TABLE=runs/bank_distance_110.rst

GRADE_MAKE     = $(MAKE) --no-print-directory $(GRADE_PATHS)

GRADE_TARGETS := own-checks test-own-checks $(OWN_CHECKS) $(addprefix test-,$(OWN_CHECKS)) \
                 handoff handoff-check test-handoff-check

.PHONY: signoff-110 $(addsuffix -110,$(GRADE_TARGETS))

$(addsuffix -110,$(GRADE_TARGETS)): %-110: $(GRADE_DESIGN)
	@$(GRADE_MAKE) $*

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

signoff-110: $(GRADE_GDS) $(GRADE_DESIGN)
	mkdir -p $(BUILD)/signoff
	status=0; \
	signoff run signoff/$(GRADE_NAME).toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(GRADE_NAME) \
	    > $(BUILD)/signoff/$(GRADE_NAME).log 2>&1 || status=1; \
	tail -n 60 $(BUILD)/signoff/$(GRADE_NAME).log; \
	$(GRADE_MAKE) own-checks || status=1; \
	$(MAKE) --no-print-directory check-floorplan-110 || status=1; \
	exit $$status
