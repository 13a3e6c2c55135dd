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

.PHONY: synth floorplan place equivalence early check-floorplan test-check-floorplan ci-flow reports pictures clean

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
                    scan_swap.tcl macros.tcl rows.tcl pdn.tcl)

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

$(RESULTS)/3_place.def: $(RESULTS)/2_floorplan.def flow/scan_stitch.tcl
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
SIGNOFF_CHECKS := $(OWN_CHECKS)

.PHONY: signoff
signoff: $(RESULTS)/$(TOP).gds
	mkdir -p $(BUILD)/signoff
	status=0; \
	signoff run signoff/$(TOP).toml --out $(BUILD)/signoff/$(TOP) > $(BUILD)/signoff/$(TOP).log 2>&1 || status=1; \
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

equivalence: $(RESULTS)/3_place.def
	rm -rf $(BUILD)/equivalence
	mkdir -p $(BUILD)/equivalence/in
	ODB=$(RESULTS)/3_place.odb NETLIST=$(BUILD)/equivalence/in/layout.v \
	    $(call LAYOUT_CMD,scripts/write_netlist.tcl,$(BUILD)/equivalence/write_netlist.log) > /dev/null
	$(call SYNTH_REF_CMD,$(TOP),$(BUILD)/equivalence/in/ref.v,$(RTL_FILES)) > $(BUILD)/equivalence/ref.log 2>&1
	$(call EQCHECK_JOB,$(BUILD)/equivalence,$(SYNTH_DIR)/stages)
	$(call EQCHECK_CMD,$(BUILD)/equivalence) 2>&1 | tee $(BUILD)/equivalence/equivalence.log

ci-flow: $(RESULTS)/3_place.def
	mkdir -p $(FLOW_OUT)/gate
	ODB=$(RESULTS)/3_place.odb SDC=constraints/badlands_flow.sdc LIBS="$(KIT_SLOW_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	    OUT=$(FLOW_OUT)/gate $(call LAYOUT_CMD,scripts/flow_gate.tcl,$(FLOW_OUT)/gate/flow_gate.log)

# The routed chip for the README, drawn from the final DEF.
doc/layout.png: $(RESULTS)/6_final.def scripts/pictures.tcl
	DEF=$< OUT=$(FLOW_OUT)/pictures PIXELS=600 LEFS="$(CHECK_LEFS)" CONGESTION=0 ROUTED=1 \
	    $(call PICTURE_CMD,scripts/pictures.tcl)
	cp $(FLOW_OUT)/pictures/layout.png $@

doc/pads.rst: flow/pads.tcl scripts/pads_doc.tcl
	tclsh scripts/pads_doc.tcl flow/pads.tcl $@

reports: $(RESULTS)/3_place.def
	ODB=$(RESULTS)/3_place.odb SDC=constraints/badlands_flow.sdc OUT=$(FLOW_OUT)/reports FLOW_DIR=$(CURDIR)/flow \
	    SLOW_LIBS="$(KIT_SLOW_LIBS)" FAST_LIBS="$(KIT_FAST_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) MIN_ROUTING_LAYER=Metal1 MAX_ROUTING_LAYER=Metal5 \
	    $(call LAYOUT_CMD,scripts/report_placed.tcl,$(FLOW_OUT)/logs/placed_report.log) > /dev/null
	cat $(FLOW_OUT)/reports/placed_summary.txt

pictures: $(RESULTS)/3_place.def
	DEF=$< OUT=$(FLOW_OUT)/pictures PIXELS=$(PICTURE_PIXELS) LEFS="$(CHECK_LEFS)" CONGESTION=1 ROUTING_LAYERS=Metal1-Metal5 \
	    $(call PICTURE_CMD,scripts/pictures.tcl)

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_OUT) $(BUILD)/equivalence $(BUILD)/signoff-early

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

.PHONY: ci
ci:
	bash scripts/ci.sh
