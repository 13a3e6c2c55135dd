# -----------------------------------------------------------------------------
# config.mk : layout settings of the chip, by stage of the flow
# -----------------------------------------------------------------------------

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD_DIR   ?= $(PROJECT_DIR)/build

export FLOW_DIR        = $(PROJECT_DIR)/flow
export DESIGN_NAME     = badlands
export DESIGN_NICKNAME = badlands
export PLATFORM        = ihp-sg13g2

# -----------------------------------------------------------------------------
# Netlist, constraints and views
# -----------------------------------------------------------------------------

export SYNTH_NETLIST_FILES = $(BUILD_DIR)/synth/badlands.synth.v
export VERILOG_FILES       = $(SYNTH_NETLIST_FILES)
export SDC_FILE            = $(PROJECT_DIR)/constraints/badlands_flow.sdc

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef \
                              $(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
export ADDITIONAL_GDS       = $(SRAM_DIR)/gds/RM_IHPSG13_1P_1024x64_c2_bm_bist.gds \
                              $(SRAM_DIR)/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
                              $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib \
                              $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_DIR)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib \
                              $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
export CORNERS              = slow fast

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

export PRE_FLOORPLAN_TCL       = $(FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL           = $(FLOW_DIR)/pad_ring.tcl
export MAKE_TRACKS             = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL           = $(FLOW_DIR)/route_layers.tcl
export POST_FLOORPLAN_TCL      = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL     = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL             = $(FLOW_DIR)/rows.tcl
export PDN_TCL                 = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL            = $(FLOW_DIR)/pad_straps.tcl

# The die is the outline at RTL freeze, a 3,225 um square, and no longer
# follows the netlist. The core is still sized for the target utilization.
export DIE_SIDE                = 3225
export CORE_TARGET_UTILIZATION = 0.52
export RING_CHANNEL            = 60
export CELL_STRIP              = 60
export SPINE_WIDTH             = 400
export BANK_CHANNEL            = 140
export BANK_CORRIDOR           = 80
export FRONT_END_WIDTH         = 250
export RAM_GAP                 = 100
export RAM_CHANNEL             = 80
export RAM_MARGIN              = 30
export RAM_SPACING             = 320
export MACRO_HALO              = 10

# The pads are the ports, so no buffer goes between them.
export DONT_BUFFER_PORTS       = 1

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(FLOW_DIR)/host_group.tcl
export HOST_GROUP_DENSITY            = 0.5
export POST_GLOBAL_PLACE_TCL         = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_BAND                     = 60

export PLACE_DENSITY           = 0.62
export GPL_TIMING_DRIVEN       = 1
export GPL_ROUTABILITY_DRIVEN  = 1

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

export MIN_ROUTING_LAYER       = Metal1
export MAX_ROUTING_LAYER       = Metal5

# -----------------------------------------------------------------------------
# Later stages
# -----------------------------------------------------------------------------

# Each stage after placement keeps its settings in a file of its own, so that
# a change there restarts the flow from that stage.
include $(FLOW_DIR)/clock_tree.mk
include $(FLOW_DIR)/routing.mk
include $(FLOW_DIR)/finishing.mk
