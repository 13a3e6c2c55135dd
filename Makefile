# -----------------------------------------------------------------------------
# Makefile : synthesis, layout and checks of the chip
# -----------------------------------------------------------------------------

include tools/tools.mk

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

TOP         := badlands
NUM_CORES   := 4
PICTURE_PIXELS ?= 640
BUILD       := $(CURDIR)/build
RTL_FILES   ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

SYNTH_DIR   := $(BUILD)/synth
FLOW_OUT    := $(BUILD)/flow
RESULTS     := $(FLOW_OUT)/results
NETLIST     := $(SYNTH_DIR)/$(TOP).synth.v

FLOW_VARS    = DESIGN_CONFIG=$(CURDIR)/flow/config.mk BUILD_DIR=$(BUILD) NUM_CORES=$(NUM_CORES) \
               WORK_HOME=$(FLOW_OUT) RESULTS_DIR=$(RESULTS) LOG_DIR=$(FLOW_OUT)/logs \
               REPORTS_DIR=$(FLOW_OUT)/reports OBJECTS_DIR=$(FLOW_OUT)/objects
FLOW_KEEP    = -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

.PHONY: synth floorplan place equivalence early check-floorplan test-check-floorplan test-check-floorplan-pads power-sources \
        test-power-sources ci-flow reports pictures clean

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

synth: $(NETLIST)

$(NETLIST): $(RTL_FILES) constraints/badlands_flow.sdc constraints/badlands_func.sdc tools/synth.tcl tools/tools.mk
	mkdir -p $(SYNTH_DIR)
	$(call SYNTH_CMD,$(TOP),constraints/badlands_flow.sdc,$(SYNTH_DIR),$(NUM_CORES),$(RTL_FILES)) \
	    2>&1 | tee $(SYNTH_DIR)/synth.log

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

# Every stage leaves a database and a DEF of it. A stage removes its own
# results first, so that it runs again whenever its inputs or settings change.
STAGE_DEF  = ODB=$(RESULTS)/$(1).odb DEF=$(RESULTS)/$(1).def \
             $(call LAYOUT_CMD,scripts/write_def.tcl,$(FLOW_OUT)/logs/$(1)_def.log) > /dev/null
STAGE_DEFS = for odb in $(RESULTS)/$(1)_*.odb; do \
                 ODB=$$odb DEF=$${odb%.odb}.def \
                 $(call LAYOUT_CMD,scripts/write_def.tcl,$(FLOW_OUT)/logs/$$(basename $${odb%.odb})_def.log) > /dev/null; \
             done

FLOORPLAN_HOOKS = $(addprefix flow/,floorplan.tcl pad_ring.tcl pads.tcl tracks.tcl route_layers.tcl \
                    scan_swap.tcl macros.tcl rows.tcl pdn.tcl pad_straps.tcl)

.PHONY: cts grt route finish gds layout

floorplan: $(RESULTS)/2_floorplan.def

$(RESULTS)/2_floorplan.def: $(NETLIST) $(FLOORPLAN_HOOKS) flow/config.mk constraints/badlands_flow.sdc \
                            constraints/badlands_func.sdc
	rm -rf $(FLOW_OUT)
	mkdir -p $(FLOW_OUT)
	$(FLOW_MAKE) $(FLOW_VARS) synth
	$(FLOW_MAKE) $(FLOW_VARS) $(FLOW_KEEP) floorplan
	$(call STAGE_DEFS,2)

place: $(RESULTS)/3_place.def

$(RESULTS)/3_place.def: $(RESULTS)/2_floorplan.def flow/scan_stitch.tcl flow/host_group.tcl
	rm -f $(RESULTS)/3_*
	$(FLOW_MAKE) $(FLOW_VARS) $(FLOW_KEEP) place
	$(call STAGE_DEFS,3)

# The tree and timing repair in the layout constraints, then hold repair in
# the shift mode's constraints.
cts: $(RESULTS)/4_cts.def

$(RESULTS)/4_cts.def: $(RESULTS)/3_place.def flow/clock_tree.mk flow/cts_repair.tcl flow/shift_hold.tcl flow/sram_hold.tcl \
                      constraints/badlands_shift.sdc
	rm -f $(RESULTS)/4_*
	$(FLOW_MAKE) $(FLOW_VARS) $(FLOW_KEEP) $(RESULTS)/4_1_cts.odb
	$(FLOW_MAKE) $(FLOW_VARS) run RUN_SCRIPT=$(CURDIR)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold
	cp $(RESULTS)/4_2_shift_hold.odb $(RESULTS)/4_cts.odb
	$(call STAGE_DEFS,4)

# Global routing with its repairs and antenna diodes.
grt: $(RESULTS)/5_1_grt.def

$(RESULTS)/5_1_grt.def: $(RESULTS)/4_cts.def flow/routing.mk flow/global_route.tcl
	rm -f $(RESULTS)/5_* $(RESULTS)/route.guide
	$(FLOW_MAKE) $(FLOW_VARS) $(FLOW_KEEP) $(RESULTS)/5_1_grt.odb
	$(call STAGE_DEF,5_1_grt)

# Detailed routing, antenna repair and fill cells.
route: $(RESULTS)/5_route.def

$(RESULTS)/5_route.def: $(RESULTS)/5_1_grt.def
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route.*
	$(FLOW_MAKE) $(FLOW_VARS) $(FLOW_KEEP) $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc
	$(call STAGE_DEF,5_2_route)
	$(call STAGE_DEF,5_route)

# Metal fill in the database, the final database, its DEF, netlist and
# parasitics.
finish: $(RESULTS)/6_final.def

$(RESULTS)/6_final.def: $(RESULTS)/5_route.def flow/finishing.mk
	rm -f $(RESULTS)/6_* $(FLOW_OUT)/logs/6_*
	$(FLOW_MAKE) $(FLOW_VARS) $(FLOW_KEEP) $(FLOW_OUT)/logs/6_report.log

# The kit's seal ring for the die of a DEF: OUT DEF
KIT_KLAYOUT   = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
SEAL_RING_CMD = die=$$(awk '/^UNITS DISTANCE MICRONS/ {unit = $$4} /^DIEAREA/ {print ($$7 - $$3) / unit; exit}' $(2)); \
                $(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/sealring.py \
                    -rd width=$$die -rd height=$$die -rd output=$(1)

# Front-end and metal fill of a GDS, 45 um inside the die edge and so inside
# the seal ring: SCRIPT IN OUT LOG
GDS_FILL_CMD  = klayout -zz -r $(1) -rd input=$(2) -rd output=$(3) -rd seal=45 -rd threads=$(NUM_CORES) > $(4) 2>&1

# GDS merged from the final DEF with the seal ring, then front-end and metal
# fill.
gds: $(RESULTS)/$(TOP).gds

$(RESULTS)/$(TOP).gds: $(RESULTS)/6_final.def flow/finishing.mk flow/gds_fill.py
	rm -f $@ $(RESULTS)/6_1_merged.gds $(RESULTS)/6_final.gds $(FLOW_OUT)/objects/sealring.gds
	$(call SEAL_RING_CMD,$(FLOW_OUT)/objects/sealring.gds,$(RESULTS)/6_final.def)
	$(FLOW_MAKE) $(FLOW_VARS) $(FLOW_KEEP) $(RESULTS)/6_final.gds
	$(call GDS_FILL_CMD,flow/gds_fill.py,$(RESULTS)/6_final.gds,$@,$(FLOW_OUT)/logs/6_2_gds_fill.log)

layout: $(RESULTS)/$(TOP).gds

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# The project's own sign-off checks, as make targets, each run after the
# sign-off command whether or not an earlier one failed.
include scripts/checks.mk
include scripts/handoff.mk
include scripts/eco.mk
include scripts/eco_signoff.mk
include scripts/power_breakdown.mk
include scripts/grade_110.mk
include scripts/grade_110_eco.mk
include scripts/survivors.mk
include tools/tools_lp.mk
include scripts/lp.mk
include scripts/lp_tests.mk
include scripts/metal_function.mk
include scripts/power_compare.mk
include scripts/gate_timing.mk
include scripts/lp_signoff.mk
include scripts/spare.mk
include scripts/metal_eco.mk
include scripts/spare_checks.mk
include scripts/spare_signoff.mk
include tools/tools_test.mk
include scripts/test_function.mk
include scripts/test_layout.mk
include scripts/test_bench.mk
include scripts/test_spares.mk
include scripts/test_signoff.mk
include scripts/atpg.mk
SIGNOFF_CHECKS := $(OWN_CHECKS)

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run.
SIGNOFF_FLAGS ?=

.PHONY: signoff
signoff: $(RESULTS)/$(TOP).gds
	mkdir -p $(BUILD)/signoff
	status=0; \
	signoff run signoff/$(TOP).toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(TOP) > $(BUILD)/signoff/$(TOP).log 2>&1 || status=1; \
	tail -n 60 $(BUILD)/signoff/$(TOP).log; \
	for check in $(SIGNOFF_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

early: $(RESULTS)/3_place.def
	signoff run signoff/$(TOP).toml --early $< --out $(BUILD)/signoff-early

CHECK_LEFS = $(KIT_LEFS) $(PLATFORM_DIR)/lef/bondpad_70x70.lef

check-floorplan: $(RESULTS)/3_place.def
	tclsh scripts/check_floorplan.tcl $< flow/config.mk $(CHECK_LEFS)

# The check must refuse a copy of the placed DEF with one bank turned by 90
# degrees, and say why.
test-check-floorplan: $(RESULTS)/3_place.def
	mkdir -p $(BUILD)/check-floorplan
	sed -E '/u_bank0\.u_macro RM_/ s/\) (N|FS) ;/) W ;/' $< > $(BUILD)/check-floorplan/rotated.def
	grep -q 'u_bank0.u_macro RM_.*) W ;' $(BUILD)/check-floorplan/rotated.def
	status=0; tclsh scripts/check_floorplan.tcl $(BUILD)/check-floorplan/rotated.def flow/config.mk $(CHECK_LEFS) \
	    > $(BUILD)/check-floorplan/rotated.log || status=$$?; \
	test $$status -eq 1
	grep 'u_bank0.u_macro is turned by 90 degrees' $(BUILD)/check-floorplan/rotated.log

# The check must also refuse a copy with two east pads at each other's lead,
# and name the pad that left its lead.
SWAPPED_DEF = $(BUILD)/check-floorplan/swapped.def
PAD_PLACE   = sed -nE 's/.*- $(1) .*FIXED \( ([0-9]+ [0-9]+) \).*/\1/p' $(2)

test-check-floorplan-pads: $(RESULTS)/3_place.def
	mkdir -p $(BUILD)/check-floorplan
	first=$$($(call PAD_PLACE,u_pad_host_tx_data_0,$<)); second=$$($(call PAD_PLACE,u_pad_host_tx_data_1,$<)); \
	test -n "$$first" -a -n "$$second"; \
	sed -E -e "/- u_pad_host_tx_data_0 /s/\( $$first \)/( $$second )/" \
	       -e "/- u_pad_host_tx_data_1 /s/\( $$second \)/( $$first )/" $< > $(SWAPPED_DEF); \
	test "$$($(call PAD_PLACE,u_pad_host_tx_data_0,$(SWAPPED_DEF)))" = "$$second"
	status=0; tclsh scripts/check_floorplan.tcl $(SWAPPED_DEF) flow/config.mk $(CHECK_LEFS) \
	    > $(BUILD)/check-floorplan/swapped.log || status=$$?; \
	test $$status -eq 1
	grep 'pad u_pad_host_tx_data_0 is at lead 49 on the east side, the pad list has lead 48' $(BUILD)/check-floorplan/swapped.log

# Feed points of the twelve core supply pads for the [power] sources of the
# sign-off configuration, from the final database.
POWER_SOURCES_DIR = $(BUILD)/power-sources

power-sources: $(RESULTS)/6_final.def
	mkdir -p $(POWER_SOURCES_DIR)
	ODB=$(RESULTS)/6_final.odb $(call LAYOUT_CMD,scripts/power_sources.tcl,$(POWER_SOURCES_DIR)/final.log) \
	    | grep '^sources\.'

# The script must list twelve points on the floorplan, and refuse a copy of
# it with the strap of one north VSS pad removed, naming the pad.
test-power-sources: $(RESULTS)/2_floorplan.def
	mkdir -p $(POWER_SOURCES_DIR)
	ODB=$(RESULTS)/2_floorplan.odb $(call LAYOUT_CMD,scripts/power_sources.tcl,$(POWER_SOURCES_DIR)/floorplan.log) \
	    | grep '^sources\.' > $(POWER_SOURCES_DIR)/floorplan.txt
	test $$(grep -o '\["TopMetal' $(POWER_SOURCES_DIR)/floorplan.txt | wc -l) -eq 12
	ODB=$(RESULTS)/2_floorplan.odb PAD=u_pad_vss_1 OUT=$(POWER_SOURCES_DIR)/unstrapped.odb \
	    $(call LAYOUT_CMD,scripts/unstrap_pad.tcl,$(POWER_SOURCES_DIR)/unstrap.log) > /dev/null
	status=0; ODB=$(POWER_SOURCES_DIR)/unstrapped.odb \
	    $(call LAYOUT_CMD,scripts/power_sources.tcl,$(POWER_SOURCES_DIR)/unstrapped.log) \
	    > $(POWER_SOURCES_DIR)/unstrapped.out 2>&1 || status=$$?; \
	test $$status -eq 1
	grep 'pad u_pad_vss_1 of VSS has no strap to the core ring' $(POWER_SOURCES_DIR)/unstrapped.out

equivalence: $(RESULTS)/3_place.def
	rm -rf $(BUILD)/equivalence
	mkdir -p $(BUILD)/equivalence/in
	ODB=$(RESULTS)/3_place.odb NETLIST=$(BUILD)/equivalence/in/layout.v \
	    $(call LAYOUT_CMD,scripts/write_netlist.tcl,$(BUILD)/equivalence/write_netlist.log) > /dev/null
	$(call SYNTH_REF_CMD,$(TOP),$(BUILD)/equivalence/in/ref.v,$(RTL_FILES)) > $(BUILD)/equivalence/ref.log 2>&1
	$(call EQUIV_JOB,$(BUILD)/equivalence,$(SYNTH_DIR)/stages)
	$(call EQUIV_CMD,$(BUILD)/equivalence) 2>&1 | tee $(BUILD)/equivalence/equivalence.log

ci-flow: $(RESULTS)/3_place.def
	mkdir -p $(FLOW_OUT)/gate
	ODB=$(RESULTS)/3_place.odb SDC=constraints/badlands_flow.sdc LIBS="$(KIT_SLOW_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	    OUT=$(FLOW_OUT)/gate $(call LAYOUT_CMD,scripts/flow_gate.tcl,$(FLOW_OUT)/gate/flow_gate.log)

# The pictures are cut to 48 colours without dithering, which keeps each
# near 50 kB: PICTURE
SMALL_PICTURE = convert $(1) -dither None -colors 48 $(1)

# The routed chip of release 1.0, drawn from the final DEF.
doc/layout.png: $(RESULTS)/6_final.def scripts/pictures.tcl
	DEF=$< IMAGE=$(FLOW_OUT)/pictures/layout.png PIXELS=600 LEFS="$(CHECK_LEFS)" \
	    $(call PICTURE_CMD,scripts/pictures.tcl)
	$(call SMALL_PICTURE,$(FLOW_OUT)/pictures/layout.png)
	cp $(FLOW_OUT)/pictures/layout.png $@

# The pad list and bonding map, with the bond pads of the floorplan.
doc/pads.rst: flow/pads.tcl scripts/pads_doc.tcl $(RESULTS)/2_floorplan.def
	tclsh scripts/pads_doc.tcl flow/pads.tcl $(RESULTS)/2_floorplan.def $@ $(CHECK_LEFS)

reports: $(RESULTS)/3_place.def
	ODB=$(RESULTS)/3_place.odb SDC=constraints/badlands_flow.sdc OUT=$(FLOW_OUT)/reports FLOW_DIR=$(CURDIR)/flow \
	    SLOW_LIBS="$(KIT_SLOW_LIBS)" FAST_LIBS="$(KIT_FAST_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) MIN_ROUTING_LAYER=Metal1 MAX_ROUTING_LAYER=Metal5 \
	    $(call LAYOUT_CMD,scripts/report_placed.tcl,$(FLOW_OUT)/logs/placed_report.log) > /dev/null
	cat $(FLOW_OUT)/reports/placed_summary.txt

# Placement and congestion of the placed design, for the run records.
pictures: $(RESULTS)/3_place.def scripts/pictures.tcl
	DEF=$< IMAGE=$(FLOW_OUT)/pictures/placement.png CONGESTION_IMAGE=$(FLOW_OUT)/pictures/congestion.png \
	    PIXELS=$(PICTURE_PIXELS) LEFS="$(CHECK_LEFS)" ROUTING_LAYERS=Metal1-Metal5 \
	    $(call PICTURE_CMD,scripts/pictures.tcl)
	$(call SMALL_PICTURE,$(FLOW_OUT)/pictures/placement.png)
	$(call SMALL_PICTURE,$(FLOW_OUT)/pictures/congestion.png)

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_OUT) $(BUILD)/equivalence $(BUILD)/signoff-early

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

.PHONY: ci
ci:
	bash scripts/ci.sh

# -----------------------------------------------------------------------------
# Assertions from a random start
# -----------------------------------------------------------------------------

# The chip runs from a start state of all ones and of two random seeds for
# about 30 core cycles before rst_n falls, and no assertion may fire.
RESET_STARTS := 1 random:2 random:4
RESET_START   = mkdir -p $(2); \
                ( cd $(2) && $(call SIM_START_CMD,reset_start_tb,$(CURDIR)/tb/reset_start_tb.sv \
                      $(addprefix $(CURDIR)/,$(RTL_FILES)),$(1),badlands) $(3) ) > $(2)/run.log 2>&1 \
                && grep -q '^RESET START END' $(2)/run.log

.PHONY: reset-start test-reset-start
reset-start:
	@status=0; \
	for start in $(RESET_STARTS); do \
	    dir=$(BUILD)/reset-start/$${start/:/_}; \
	    if $(call RESET_START,$$start,$$dir,); then echo "reset-start: PASS from $$start"; \
	    else echo "reset-start: FAIL from $$start, see $$dir/run.log"; status=1; fi; \
	done; \
	exit $$status

# With +plant the drift loop's shift leaves its range for one cycle after
# reset, and the run must fail on its assertion.
test-reset-start:
	@dir=$(BUILD)/reset-start/planted; \
	if $(call RESET_START,1,$$dir,+plant); then echo "test-reset-start: FAIL, the planted shift passed, see $$dir/run.log"; exit 1; fi; \
	grep -qi 'assert' $$dir/run.log || { echo "test-reset-start: FAIL, the run failed without an assertion, see $$dir/run.log"; exit 1; }; \
	echo "test-reset-start: PASS, the planted shift failed its assertion"
