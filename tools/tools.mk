# -----------------------------------------------------------------------------
# tools.mk : command lines of synthesis, layout, equivalence and simulation
# -----------------------------------------------------------------------------

PLATFORM_DIR  := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR      := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# -----------------------------------------------------------------------------
# Kit views
# -----------------------------------------------------------------------------

KIT_SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                 $(SRAM_DIR)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
                 $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
KIT_FAST_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                 $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                 $(SRAM_DIR)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib \
                 $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
KIT_LEFS      := $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
                 $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                 $(PLATFORM_DIR)/lef/sg13g2_io.lef \
                 $(SRAM_DIR)/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef \
                 $(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
MACRO_MODELS  := $(SRAM_DIR)/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
                 $(SRAM_DIR)/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
KIT_TYP_LIBS  := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                 $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                 $(SRAM_DIR)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib \
                 $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
KIT_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
                 $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v \
                 $(MACRO_MODELS) \
                 $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# -----------------------------------------------------------------------------
# Synthesis (gatesyn)
# -----------------------------------------------------------------------------

GATESYN       ?= gatesyn
SYNTH_DONT_USE = sg13g2_IOPad* sg13g2_Corner sg13g2_Filler* sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 \
                 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*

# synthesize TOP SDC OUT THREADS RTL...
SYNTH_CMD      = SYNTH_TOP=$(1) SYNTH_SDC=$(2) SYNTH_OUT=$(3) SYNTH_THREADS=$(4) SYNTH_RTL="$(5)" \
                 SYNTH_LIBS="$(KIT_SLOW_LIBS)" SYNTH_LEFS="$(KIT_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
                 $(GATESYN) tools/synth.tcl

# equivalence reference: TOP OUT RTL...
SYNTH_REF_CMD  = $(GATESYN) ref --top $(1) $(foreach l,$(KIT_SLOW_LIBS),--lib $(l)) \
                 --ignore-assertions --all-boxes --remove-port scan_out --findings $(2).found -o $(2) $(3)

# -----------------------------------------------------------------------------
# Layout (laypnr under OpenROAD-flow-scripts)
# -----------------------------------------------------------------------------

LAYPNR        ?= $(shell command -v laypnr)
OPENROAD_GUI  ?= openroad
# laypnr's tree builder spends skew on data paths unless -max_skew bounds it.
# Without the bound it clocked the SRAMs 1.1 ns before their read registers,
# and with 0.25 ns the two lay 0.06 ns apart at a bank read path.
LAYPNR_CTS    ?= -max_skew 0.25
FLOW_MAKE      = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(LAYPNR) \
                 CTS_TOOL_ARGS="$(LAYPNR_CTS)"

# the kit's extraction rules
RCX_RULES_FILE = $(PLATFORM_DIR)/IHP_rcx_patterns.rules

# a script on a saved database: SCRIPT LOG
LAYOUT_CMD     = $(LAYPNR) -no_init -no_splash -exit -threads $(NUM_CORES) -log $(2) $(1)

# pictures need the GUI build of OpenROAD, which laypnr does not have
PICTURE_CMD    = QT_QPA_PLATFORM=offscreen $(OPENROAD_GUI) -no_init -no_splash -exit -gui $(1)

# Parasitics of the hand-off come from OpenROAD's extractor on the final DEF,
# the one that sign-off runs. laypnr's own extractor read 6% more wire
# capacitance on run r09: SCRIPT LOG
OPENROAD      ?= openroad
EXTRACT_CMD    = $(OPENROAD) -no_init -no_splash -exit -threads 1 -log $(2) $(1)

# Timing on the final DEF in OpenROAD's timer, the one that sign-off runs.
# laypnr's timer on its database read the grade's port and latch paths up to
# 21 ps away from sign-off with the same parasitics: SCRIPT LOG
TIMING_CMD     = $(OPENROAD) -no_init -no_splash -exit -threads 1 -log $(2) $(1)

# -----------------------------------------------------------------------------
# Equivalence (eqcheck)
# -----------------------------------------------------------------------------

EQCHECK       ?= eqcheck

# the job in a work folder, against the synthesis stages, in mode replace
# unless another is named: WORK STAGES [MODE]
EQUIV_JOB      = tclsh tools/eqcheck_job.tcl $$(realpath $(1)) $$(realpath $(2)) "$(KIT_SLOW_LIBS)" $(3)

# the proof of that job: WORK
EQUIV_CMD      = cd $$(realpath $(1)) && $(EQCHECK) --config job.yaml

# the exit status of a proof that found a difference, where 2 is no answer
EQUIV_DIFFERS := 1

# Release 1.4 is proved from reset first, then from any power-up. On a
# netlist with one gate swapped behind host_rx_ready, the first proved the
# difference in 24 s, while the second found no answer in 6.6 minutes.
EQUIV_MODES   := reset replace

# -----------------------------------------------------------------------------
# Simulation (poppy)
# -----------------------------------------------------------------------------

POPPY         ?= poppy
SIM_CMD        = $(POPPY) sim
SIM_FLAGS     ?=
SIM_SEED      ?= 1

# The kit's cell and SRAM models are read as libraries from the kit, in their
# functional form. A netlist runs with the cells' specify blocks off, so it
# starts from X and every cell is a zero-delay gate: TOP FILES...
SIM_KIT_MODELS = -DFUNCTIONAL $(addprefix -v ,$(KIT_CELL_MODELS))
SIM_RTL_CMD    = $(SIM_CMD) $(SIM_FLAGS) --top $(1) --seed $(SIM_SEED) --threads $(NUM_CORES) \
                 --timescale 1ns/1ps $(SIM_KIT_MODELS) $(2)
# an RTL testbench with one module started in two states, all ones (1) or
# random (random:SEED): TOP FILES START MODULE
SIM_START_CMD  = $(call SIM_RTL_CMD,$(1),$(2)) --two-state=$(3) --two-state-module $(4)
SIM_GATES_CMD  = $(SIM_CMD) $(SIM_FLAGS) --top $(1) --seed $(SIM_SEED) --threads $(NUM_CORES) \
                 --timescale 1ns/1ps -nospecify $(SIM_KIT_MODELS) $(2)

# An RTL testbench from a start state of zeros in every register, memory and
# sequential cell table, on one simulation thread: TOP FILES
SIM_ZERO_CMD   = $(SIM_CMD) $(SIM_FLAGS) --top $(1) --seed $(SIM_SEED) --threads 1 --build-threads 1 \
                 --timescale 1ns/1ps --x-initial 0 -initreg 0 $(SIM_KIT_MODELS) $(2)
# Such a run still keeps a second thread of poppy's own busy for about half
# of its time, so it counts as two of NUM_CORES.
SIM_ZERO_THREADS := 2

# The same with the cells' timing on and one corner's routed delays from an
# SDF annotated on the instance dut of the testbench, as minimum or maximum
# values. Port wires take their delays too, and a violated timing check makes
# the register unknown: TOP FILES SDF min|max
SIM_GATES_SDF_CMD = $(SIM_CMD) $(SIM_FLAGS) --top $(1) --seed $(SIM_SEED) --threads $(NUM_CORES) \
                    --timescale 1ns/1ps $(SIM_KIT_MODELS) -sdf_port_wires -tchk_xgen -sdf $(4):$(1).dut=$(3) $(2)

# The annotation and timing check lines of a timed run, rewritten as plain
# counts for the project's checks, one line each, and nothing where poppy did
# not report them: LOG
SIM_SDF_SUMMARY = sed -nE -e '/^\[sdf\] /{h; \
    s/.*: cells ([0-9]+)\/([0-9]+) matched \(([0-9]+) not found, ([0-9]+) CELLTYPE mismatch\).*/cells \1 of \2, missing \3, wrong type \4/p; g; \
    s/.*; IOPATH ([0-9]+) \(([0-9]+) applied\).*/cell delays \2 of \1/p; g; \
    s/.*; INTERCONNECT\/PORT ([0-9]+) \(([0-9]+) applied, ([0-9]+) unresolved\).*/wire delays \2 of \1, unresolved \3/p; g; \
    s/.*; TIMINGCHECK ([0-9]+) \(([0-9]+) applied\).*/checks \2 of \1/p; g; \
    s/.*; skipped constructs ([0-9]+); parse errors ([0-9]+);.*/skipped \1, unparsed \2/p}' \
    -e 's/^\[tchk\] timing checks .*: ([0-9]+) violation\(s\) on ([0-9]+) instance\(s\).*/violated checks \1 on \2 instances/p' $(1)
