# -----------------------------------------------------------------------------
# checks.mk : the project's own sign-off checks and their failing tests
# -----------------------------------------------------------------------------

# Included by the Makefile once tools/tools.mk and the Makefile's own paths
# (BUILD, RESULTS, TOP, RTL_FILES, NETLIST) are set. Each check prints one
# line with PASS or FAIL and its figure, and fails when it cannot run. Each
# test-NAME target plants a bad input in a copy under build/checks/tests and
# requires the check to fail on it with its message. The files that the
# checks read and the folders that they write are plain variables, which
# make's command line can point at another layout.

OWN_CHECKS    := scan-shift x-reset bank-distance host-insertion utilization tm2-spacing clock-slew
CHECKS_DIR    := $(BUILD)/checks
CHECK_TESTS   := $(CHECKS_DIR)/tests
CHECK_TIMEOUT := timeout 1800

FINAL_ODB     := $(RESULTS)/6_final.odb
FINAL_DEF     := $(RESULTS)/6_final.def
FINAL_NETLIST := $(RESULTS)/6_final.v
FINAL_GDS     := $(RESULTS)/$(TOP).gds
SCAN_REPORT   := $(RESULTS)/scan_chains.tsv

FUNC_SDC      := constraints/badlands_func.sdc
SHIFT_SDC     := constraints/badlands_shift.sdc
CAPTURE_SDC   := constraints/badlands_capture.sdc

CHECK_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
CORNER_LIBS_slow_1p08V_125C := $(KIT_SLOW_LIBS)
CORNER_LIBS_typ_1p20V_25C   := $(KIT_TYP_LIBS)
CORNER_LIBS_fast_1p32V_m40C := $(KIT_FAST_LIBS)

# a file that a check reads, or its FAIL line naming it: CHECK FILE
REQUIRE       = test -e $(2) || { echo "$(1): FAIL, $(patsubst $(CURDIR)/%,%,$(2)) does not exist, so the check cannot run"; exit 1; }

# a command whose output holds the check's verdict line: CHECK COMMAND LOG
VERDICT       = status=0; ( $(2) ) > $(3) 2>&1 || status=$$?; \
                grep -h '^$(1): ' $(3) || { echo "$(1): FAIL, the check ended without a verdict (exit $$status), see $(3)"; exit 1; }; \
                exit $$status

# a judging step whose whole output is shown, with a FAIL line of its own
# if it ends without a verdict: CHECK COMMAND LOG
JUDGE         = status=0; ( $(2) ) > $(3) 2>&1 || status=$$?; cat $(3); \
                grep -q '^$(1): ' $(3) || { echo "$(1): FAIL, the check ended without a verdict (exit $$status), see $(3)"; exit 1; }; \
                exit $$status

# the check must fail on a planted input with its message: CHECK COMMAND LOG
# PATTERN. The commas of a pattern split it into further arguments, which
# MESSAGE joins again, so a pattern holds no single quote.
comma         := ,
MESSAGE        = $(4)$(if $(5),$(comma)$(5))$(if $(6),$(comma)$(6))$(if $(7),$(comma)$(7))$(if $(8),$(comma)$(8))
MUST_FAIL     = status=0; ( $(2) ) > $(3) 2>&1 || status=$$?; \
                if [ $$status -eq 0 ]; then echo "test-$(1): FAIL, the check passed on the planted input, see $(3)"; exit 1; fi; \
                grep -Eq '$(MESSAGE)' $(3) || { echo "test-$(1): FAIL, the check failed without the expected message, see $(3)"; exit 1; }; \
                echo "test-$(1): PASS, the planted input gave: $$(grep -h '^$(1): ' $(3))"

# The timing checks read the parasitics of the hand-off, which come from the
# same extraction as sign-off's, with its max and min RC at the slow and fast
# corners: CHECK
ROUTED_SPEF   = $(HANDOFF)/spef/$(TOP)_$(1).spef
PARASITICS    = mkdir -p $(CHECKS_DIR); \
                $(MAKE) --no-print-directory handoff-spef > $(CHECKS_DIR)/parasitics.log 2>&1 \
                || { echo "$(1): FAIL, the parasitics of the final layout were not extracted, see $(CHECKS_DIR)/parasitics.log"; exit 1; }

# one corner of a routed database in the layout tool: SCRIPT ODB SDC CORNER RESULT LOG
ROUTED_RUN    = ODB=$(2) SDC="$(3)" CORNER=$(4) LIBS="$(CORNER_LIBS_$(4))" RESULT=$(5) SPEF=$(call ROUTED_SPEF,$(4)) \
                $(CHECK_TIMEOUT) $(call LAYOUT_CMD,$(1),$(6)) > /dev/null 2>&1 \
                || echo "$(4): the measurement ended with an error, see $(6)"

.PHONY: own-checks test-own-checks $(OWN_CHECKS) $(addprefix test-,$(OWN_CHECKS))

# Every check runs whether or not an earlier one failed. CHECKS_MAKE names
# the makefile that includes this one, where that is not the Makefile.
CHECKS_MAKE ?= $(MAKE) --no-print-directory

own-checks:
	@status=0; \
	for check in $(OWN_CHECKS); do $(CHECKS_MAKE) $$check || status=1; done; \
	exit $$status

test-own-checks:
	@status=0; \
	for check in $(OWN_CHECKS); do $(CHECKS_MAKE) test-$$check || status=1; done; \
	exit $$status

# -----------------------------------------------------------------------------
# Scan shift
# -----------------------------------------------------------------------------

# Each corner's routed delays are read as the simulator's maximum or minimum
# values, the later and the earlier of the two.
SCAN_CORNERS := slow_1p08V_125C=max fast_1p32V_m40C=min
SCAN_CORNER   = $(word 1,$(subst =, ,$(1)))
SCAN_MINMAX   = $(word 2,$(subst =, ,$(1)))

# routed delays of the shift mode at each corner: ODB DIR
SCAN_SDF = mkdir -p $(2); rm -f $(2)/*.sdf; \
           $(foreach item,$(SCAN_CORNERS),$(call ROUTED_RUN,scripts/checks/scan_sdf.tcl,$(1),$(SHIFT_SDC),$(call SCAN_CORNER,$(item)),$(2)/$(call SCAN_CORNER,$(item)).sdf,$(2)/$(call SCAN_CORNER,$(item)).log);)

# The netlist is run first without cell delays, and only if the pattern
# passes there, with each corner's delays: NETLIST REPORT SDF_DIR DIR
SCAN_SHIFT = mkdir -p $(4); rm -f $(4)/*.log $(4)/*.summary; \
             plusargs=$$(tclsh scripts/checks/scan_chains.tcl $(2) $(1)) || { echo "$$plusargs"; exit 1; }; \
             ( cd $(4) && $(CHECK_TIMEOUT) $(call SIM_GATES_CMD,scan_shift_tb,$(CURDIR)/scripts/checks/scan_shift_tb.sv $(1)) $$plusargs ) \
                 > $(4)/zero_delay.log 2>&1; \
             if grep -q '^scan-shift: PASS' $(4)/zero_delay.log; then \
                 $(foreach item,$(SCAN_CORNERS),( cd $(4) && $(CHECK_TIMEOUT) $(call SIM_GATES_SDF_CMD,scan_shift_tb,$(CURDIR)/scripts/checks/scan_shift_tb.sv $(1),$(3)/$(call SCAN_CORNER,$(item)).sdf,$(call SCAN_MINMAX,$(item))) $$plusargs ) \
                     > $(4)/$(call SCAN_CORNER,$(item)).log 2>&1; \
                     $(call SIM_SDF_SUMMARY,$(4)/$(call SCAN_CORNER,$(item)).log) > $(4)/$(call SCAN_CORNER,$(item)).summary;) \
             fi; \
             $(call VERDICT,scan-shift,tclsh scripts/checks/scan_sdf.tcl judge $(1) zero_delay==$(4)/zero_delay.log= \
                 $(foreach item,$(SCAN_CORNERS),$(call SCAN_CORNER,$(item))=$(3)/$(call SCAN_CORNER,$(item)).sdf=$(4)/$(call SCAN_CORNER,$(item)).log=$(4)/$(call SCAN_CORNER,$(item)).summary),$(4)/scan_shift.log)

scan-shift:
	@$(call PARASITICS,scan-shift)
	@$(call REQUIRE,scan-shift,$(FINAL_NETLIST))
	@$(call REQUIRE,scan-shift,$(SCAN_REPORT))
	@$(call REQUIRE,scan-shift,$(FINAL_ODB))
	@$(call SCAN_SDF,$(FINAL_ODB),$(CHECKS_DIR)/scan-shift/sdf)
	@$(call SCAN_SHIFT,$(FINAL_NETLIST),$(SCAN_REPORT),$(CHECKS_DIR)/scan-shift/sdf,$(CHECKS_DIR)/scan-shift)

# One flip-flop in the middle of chain 0 is bypassed in a copy of the netlist,
# so the chain is one shorter than the report says. Then the first scan data
# wire of a copy of the slow corner's delays takes 45 ns, longer than the
# shift period.
test-scan-shift:
	@$(call PARASITICS,scan-shift)
	@$(call REQUIRE,test-scan-shift,$(FINAL_NETLIST))
	@$(call REQUIRE,test-scan-shift,$(SCAN_REPORT))
	@$(call REQUIRE,test-scan-shift,$(FINAL_ODB))
	@mkdir -p $(CHECK_TESTS)/scan-shift
	@python3 scripts/checks/plant_scan_bypass.py $(SCAN_REPORT) $(FINAL_NETLIST) $(CHECK_TESTS)/scan-shift/bypassed.v \
	    || { echo "test-scan-shift: FAIL, the fault was not planted"; exit 1; }
	@$(call MUST_FAIL,scan-shift,$(call SCAN_SHIFT,$(CHECK_TESTS)/scan-shift/bypassed.v,$(SCAN_REPORT),$(CHECK_TESTS)/scan-shift/sdf,$(CHECK_TESTS)/scan-shift/run),$(CHECK_TESTS)/scan-shift/check.log,^scan-shift: FAIL, the pattern did not leave after exactly the chain length)
	@$(call SCAN_SDF,$(FINAL_ODB),$(CHECK_TESTS)/scan-shift/sdf)
	@sed -i -E '0,/^(\s*\(INTERCONNECT \S+ \S+\/SCD) .*$$/s//\1 (45.0::45.0) (45.0::45.0))/' $(CHECK_TESTS)/scan-shift/sdf/slow_1p08V_125C.sdf
	@grep -q 'SCD (45.0::45.0)' $(CHECK_TESTS)/scan-shift/sdf/slow_1p08V_125C.sdf || { echo "test-scan-shift: FAIL, the slow scan wire was not planted"; exit 1; }
	@$(call MUST_FAIL,scan-shift,$(call SCAN_SHIFT,$(FINAL_NETLIST),$(SCAN_REPORT),$(CHECK_TESTS)/scan-shift/sdf,$(CHECK_TESTS)/scan-shift/slow_wire),$(CHECK_TESTS)/scan-shift/slow_check.log,^scan-shift: FAIL, .*in the run slow_1p08V_125C)

# -----------------------------------------------------------------------------
# Unknown outputs after reset
# -----------------------------------------------------------------------------

# RTL files and work folder: FILES DIR. A release whose ID differs from
# 0xBADC5001 names it in X_RESET_ID (hex digits).
X_RESET_ID ?=
X_RESET = mkdir -p $(2); \
          cd $(2) && $(call VERDICT,x-reset,$(CHECK_TIMEOUT) \
              $(call SIM_RTL_CMD,x_reset_tb,$(if $(X_RESET_ID),-DEXPECTED_ID=32\'h$(X_RESET_ID)) \
                  $(CURDIR)/scripts/checks/x_reset_tb.sv $(1)),$(2)/x_reset.log)

x-reset:
	@$(call X_RESET,$(addprefix $(CURDIR)/,$(RTL_FILES)),$(CHECKS_DIR)/x-reset)

# The copy of the host link loses the reset of the register behind
# host_rx_ready. The host link is the file of RTL_FILES, which a release's
# patch set may have replaced by a patched copy.
HOST_LINK_RTL = $(filter %/host_link.v,$(RTL_FILES))

test-x-reset:
	@test $(words $(HOST_LINK_RTL)) -eq 1 || { echo "test-x-reset: FAIL, RTL_FILES name $(words $(HOST_LINK_RTL)) host links"; exit 1; }
	@mkdir -p $(CHECK_TESTS)/x-reset/rtl
	@sed '/rx_ready_q *<= *1.b0;/d' $(HOST_LINK_RTL) > $(CHECK_TESTS)/x-reset/rtl/host_link.v
	@! cmp -s $(HOST_LINK_RTL) $(CHECK_TESTS)/x-reset/rtl/host_link.v || { echo "test-x-reset: FAIL, the reset of rx_ready_q was not found in $(HOST_LINK_RTL)"; exit 1; }
	@$(call MUST_FAIL,x-reset,$(call X_RESET,$(foreach file,$(RTL_FILES),$(if $(filter $(HOST_LINK_RTL),$(file)),$(CHECK_TESTS)/x-reset/rtl/host_link.v,$(CURDIR)/$(file))),$(CHECK_TESTS)/x-reset/run),$(CHECK_TESTS)/x-reset/check.log,^x-reset: FAIL, a control output was unknown after reset: host_rx_ready)

# -----------------------------------------------------------------------------
# Bank distances and slacks
# -----------------------------------------------------------------------------

BANK_CORNERS := slow_1p08V_125C fast_1p32V_m40C
BANK_TABLE   := runs/bank_distance.rst

# routed database, its constraints, the table and a work folder: ODB SDC TABLE DIR
BANK_DISTANCE = mkdir -p $(4); rm -f $(4)/*.tsv; \
                $(foreach corner,$(BANK_CORNERS),$(call ROUTED_RUN,scripts/checks/bank_distance.tcl,$(1),$(2),$(corner),$(4)/$(corner).tsv,$(4)/$(corner).log);) \
                $(call JUDGE,bank-distance,tclsh scripts/checks/bank_distance.tcl $(3) $(foreach corner,$(BANK_CORNERS),$(4)/$(corner).tsv),$(4)/judge.log)

bank-distance:
	@$(call PARASITICS,bank-distance)
	@$(call REQUIRE,bank-distance,$(FINAL_ODB))
	@$(call BANK_DISTANCE,$(FINAL_ODB),$(FUNC_SDC),$(BANK_TABLE),$(CHECKS_DIR)/bank-distance)

# A copy of the functional constraints cuts the core clock period to 6 ns,
# which the bank read paths cannot meet.
test-bank-distance:
	@$(call PARASITICS,bank-distance)
	@$(call REQUIRE,test-bank-distance,$(FINAL_ODB))
	@mkdir -p $(CHECK_TESTS)/bank-distance
	@sed -E 's/-name core_clk -period [0-9.]+ /-name core_clk -period 6.0 /' $(FUNC_SDC) > $(CHECK_TESTS)/bank-distance/func.sdc
	@! cmp -s $(FUNC_SDC) $(CHECK_TESTS)/bank-distance/func.sdc || { echo "test-bank-distance: FAIL, the core clock was not found in $(FUNC_SDC)"; exit 1; }
	@$(call MUST_FAIL,bank-distance,$(call BANK_DISTANCE,$(FINAL_ODB),$(CHECK_TESTS)/bank-distance/func.sdc,$(CHECK_TESTS)/bank-distance/bank_distance.rst,$(CHECK_TESTS)/bank-distance/run),$(CHECK_TESTS)/bank-distance/check.log,^bank-distance: FAIL, .*u_bank[0-7] setup -[0-9.]+ ns at slow)

# -----------------------------------------------------------------------------
# Host clock insertion
# -----------------------------------------------------------------------------

# routed database and work folder: ODB DIR
HOST_INSERTION = mkdir -p $(2); rm -f $(2)/*.tsv; \
                 $(foreach corner,$(CHECK_CORNERS),$(call ROUTED_RUN,scripts/checks/host_insertion.tcl,$(1),$(FUNC_SDC),$(corner),$(2)/$(corner).tsv,$(2)/$(corner).log);) \
                 $(call JUDGE,host-insertion,tclsh scripts/checks/host_insertion.tcl $(foreach corner,$(CHECK_CORNERS),$(2)/$(corner).tsv),$(2)/judge.log)

host-insertion:
	@$(call PARASITICS,host-insertion)
	@$(call REQUIRE,host-insertion,$(FINAL_ODB))
	@$(call HOST_INSERTION,$(FINAL_ODB),$(CHECKS_DIR)/host-insertion)

# In a copy of the routed database a chain of eight delay cells goes between
# the host_clk pad and its tree.
test-host-insertion:
	@$(call PARASITICS,host-insertion)
	@$(call REQUIRE,test-host-insertion,$(FINAL_ODB))
	@mkdir -p $(CHECK_TESTS)/host-insertion
	@ODB=$(FINAL_ODB) OUT=$(CHECK_TESTS)/host-insertion/slow_tree.odb \
	    $(call LAYOUT_CMD,scripts/checks/plant_slow_host_tree.tcl,$(CHECK_TESTS)/host-insertion/plant.log) > /dev/null \
	    || { echo "test-host-insertion: FAIL, the fault was not planted, see $(CHECK_TESTS)/host-insertion/plant.log"; exit 1; }
	@$(call MUST_FAIL,host-insertion,$(call HOST_INSERTION,$(CHECK_TESTS)/host-insertion/slow_tree.odb,$(CHECK_TESTS)/host-insertion/run),$(CHECK_TESTS)/host-insertion/check.log,^host-insertion: FAIL, [0-9.]+ ns at slow_1p08V_125C against 3.5 ns)

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------

UTILIZATION_LEFS     = $(KIT_LEFS) $(PLATFORM_DIR)/lef/bondpad_70x70.lef
FLOORPLAN_DEF       := $(RESULTS)/2_floorplan.def
UTILIZATION_NETLIST := $(NETLIST)

# one DEF measured, with the netlist whose instances count where one is
# given: DEF NETLIST RESULT LOG
UTILIZATION_RUN = DEF=$(1) NETLIST=$(2) LEFS="$(UTILIZATION_LEFS)" RESULT=$(3) \
                  $(CHECK_TIMEOUT) $(call LAYOUT_CMD,scripts/checks/utilization.tcl,$(4)) > /dev/null 2>&1 \
                  || echo "$(notdir $(1)): the measurement ended with an error, see $(4)"

# floorplan DEF, synthesized netlist, final DEF and work folder:
# FLOORPLAN NETLIST FINAL DIR
UTILIZATION = mkdir -p $(4); rm -f $(4)/*.tsv; \
              $(call UTILIZATION_RUN,$(1),$(2),$(4)/floorplan.tsv,$(4)/floorplan.log); \
              $(call UTILIZATION_RUN,$(3),,$(4)/routed.tsv,$(4)/routed.log); \
              $(call VERDICT,utilization,tclsh scripts/checks/utilization.tcl judge $(4)/floorplan.tsv $(4)/routed.tsv,$(4)/utilization.log)

utilization:
	@$(call REQUIRE,utilization,$(UTILIZATION_NETLIST))
	@$(call REQUIRE,utilization,$(FLOORPLAN_DEF))
	@$(call REQUIRE,utilization,$(FINAL_DEF))
	@$(call UTILIZATION,$(FLOORPLAN_DEF),$(UTILIZATION_NETLIST),$(FINAL_DEF),$(CHECKS_DIR)/utilization)

# The copy of the floorplan DEF keeps only the rows in the lower half of the
# core, so the core is about half its size and the figure must rise past 90%.
test-utilization:
	@$(call REQUIRE,test-utilization,$(UTILIZATION_NETLIST))
	@$(call REQUIRE,test-utilization,$(FLOORPLAN_DEF))
	@$(call REQUIRE,test-utilization,$(FINAL_DEF))
	@mkdir -p $(CHECK_TESTS)/utilization
	@awk '/^ROW / {rows[NR] = $$5} {lines[NR] = $$0} END { \
	        low = 1e18; high = -1e18; \
	        for (n in rows) { if (rows[n] < low) low = rows[n]; if (rows[n] > high) high = rows[n] } \
	        for (n = 1; n <= NR; n++) if (!(n in rows) || rows[n] <= (low + high) / 2) print lines[n] }' \
	    $(FLOORPLAN_DEF) > $(CHECK_TESTS)/utilization/half_core.def
	@$(call MUST_FAIL,utilization,$(call UTILIZATION,$(CHECK_TESTS)/utilization/half_core.def,$(UTILIZATION_NETLIST),$(FINAL_DEF),$(CHECK_TESTS)/utilization/run),$(CHECK_TESTS)/utilization/check.log,^utilization: FAIL, floorplan ([9][0-9]|[1-9][0-9]{2,})\.[0-9]+%)

# -----------------------------------------------------------------------------
# TopMetal2 spacing
# -----------------------------------------------------------------------------

KLAYOUT_PYTHON ?= $(PYTHON_EXE)

tm2-spacing:
	@$(call REQUIRE,tm2-spacing,$(FINAL_GDS))
	@mkdir -p $(CHECKS_DIR)/tm2-spacing
	@$(call VERDICT,tm2-spacing,$(CHECK_TIMEOUT) $(KLAYOUT_PYTHON) scripts/checks/tm2_spacing.py $(FINAL_GDS),$(CHECKS_DIR)/tm2-spacing/tm2_spacing.log)

# A 6 um line 200 um long is planted 3 um beside a strap or ring line.
test-tm2-spacing:
	@$(call REQUIRE,test-tm2-spacing,$(FINAL_GDS))
	@mkdir -p $(CHECK_TESTS)/tm2-spacing
	@$(KLAYOUT_PYTHON) scripts/checks/plant_tm2_line.py $(FINAL_GDS) $(CHECK_TESTS)/tm2-spacing/planted.gds \
	    || { echo "test-tm2-spacing: FAIL, the fault was not planted"; exit 1; }
	@$(call MUST_FAIL,tm2-spacing,$(KLAYOUT_PYTHON) scripts/checks/tm2_spacing.py $(CHECK_TESTS)/tm2-spacing/planted.gds,$(CHECK_TESTS)/tm2-spacing/check.log,^tm2-spacing: FAIL, [0-9]+ gaps under 5.0 um.*smallest 3.000 um)

# -----------------------------------------------------------------------------
# Clock slew
# -----------------------------------------------------------------------------

CLOCK_SLEW_MODES := func=$(FUNC_SDC) shift=$(SHIFT_SDC)

# routed database, modes and work folder: ODB MODES DIR
CLOCK_SLEW = mkdir -p $(3); rm -f $(3)/*.tsv; \
             tclsh scripts/checks/clock_slew.tcl limits $(2) > $(3)/limits.txt || { cat $(3)/limits.txt; exit 1; }; \
             $(call REQUIRE,clock-slew,$(1)); \
             $(foreach mode,$(2),$(foreach corner,$(CHECK_CORNERS),MODE=$(word 1,$(subst =, ,$(mode))) \
                 $(call ROUTED_RUN,scripts/checks/clock_slew.tcl,$(1),$(word 2,$(subst =, ,$(mode))),$(corner),$(3)/$(word 1,$(subst =, ,$(mode)))_$(corner).tsv,$(3)/$(word 1,$(subst =, ,$(mode)))_$(corner).log);)) \
             sed 's/^/  limit /' $(3)/limits.txt; \
             $(call JUDGE,clock-slew,tclsh scripts/checks/clock_slew.tcl judge $(foreach mode,$(2),$(foreach corner,$(CHECK_CORNERS),$(3)/$(word 1,$(subst =, ,$(mode)))_$(corner).tsv)),$(3)/judge.log)

clock-slew:
	@$(call PARASITICS,clock-slew)
	@$(call CLOCK_SLEW,$(FINAL_ODB),$(CLOCK_SLEW_MODES),$(CHECKS_DIR)/clock-slew)

# A copy of the functional constraints limits the clock paths to 40 ps, less
# than any tree in the kit's cells reaches.
test-clock-slew:
	@$(call PARASITICS,clock-slew)
	@$(call REQUIRE,test-clock-slew,$(FINAL_ODB))
	@mkdir -p $(CHECK_TESTS)/clock-slew
	@{ cat $(FUNC_SDC); echo 'set_max_transition 0.04 -clock_path [all_clocks]'; } > $(CHECK_TESTS)/clock-slew/func.sdc
	@$(call MUST_FAIL,clock-slew,$(call CLOCK_SLEW,$(FINAL_ODB),func=$(CHECK_TESTS)/clock-slew/func.sdc shift=$(SHIFT_SDC),$(CHECK_TESTS)/clock-slew/run),$(CHECK_TESTS)/clock-slew/check.log,^clock-slew: FAIL, [0-9]+ clock tree pins over their limit)

# -----------------------------------------------------------------------------
# Clock wiring against the start of an ECO
# -----------------------------------------------------------------------------

# Not one of the own checks of make signoff. An ECO on a routed database
# must leave the wiring of every clock net as its start DEF has it. The
# timer lists the clock networks of both DEFs in both modes, and each of
# those nets must be marked USE CLOCK.
CLOCK_WIRING_START = $(GRADE_RESULTS)/6_final.def
CLOCK_WIRING_MODES = func=$(FUNC_SDC) shift=$(SHIFT_SDC)
CLOCK_MODE         = $(word 1,$(subst =, ,$(1)))

# the timer's clock nets of one DEF in each mode, in the background: DEF ROLE DIR
CLOCK_NETS = $(foreach mode,$(CLOCK_WIRING_MODES),\
                 ( DEF=$(1) LEFS="$(HANDOFF_LEFS)" LIBS="$(KIT_SLOW_LIBS)" SDC=$(word 2,$(subst =, ,$(mode))) \
                       RESULT=$(3)/$(2)_$(call CLOCK_MODE,$(mode)).txt \
                       $(CHECK_TIMEOUT) $(call TIMING_CMD,scripts/checks/clock_nets.tcl,$(3)/$(2)_$(call CLOCK_MODE,$(mode)).log) \
                       > /dev/null 2>&1 \
                   || echo "the clock nets of the $(2) DEF in $(call CLOCK_MODE,$(mode)) were not listed, see $(3)/$(2)_$(call CLOCK_MODE,$(mode)).log" ) &)

# start DEF, final DEF and work folder: START FINAL DIR
CLOCK_WIRING = mkdir -p $(3); rm -f $(3)/*.txt; \
               $(call CLOCK_NETS,$(1),start,$(3)) $(call CLOCK_NETS,$(2),final,$(3)) wait; \
               $(call VERDICT,clock-wiring,$(CHECK_TIMEOUT) python3 scripts/checks/clock_wiring.py $(1) $(2) $(3)/clock_wiring.txt \
                   $(foreach role,start final,$(foreach mode,$(CLOCK_WIRING_MODES),$(3)/$(role)_$(call CLOCK_MODE,$(mode)).txt)),$(3)/clock_wiring.log)

.PHONY: clock-wiring test-clock-wiring

clock-wiring:
	@$(call REQUIRE,clock-wiring,$(CLOCK_WIRING_START))
	@$(call REQUIRE,clock-wiring,$(FINAL_DEF))
	@$(call CLOCK_WIRING,$(CLOCK_WIRING_START),$(FINAL_DEF),$(CHECKS_DIR)/clock-wiring)

# In a copy of the final DEF the first straight wire of the first clock net
# moves sideways by 0.48 um, and the check must fail on that net alone,
# naming it.
CLOCK_TESTS = $(CHECK_TESTS)/clock-wiring

test-clock-wiring:
	@$(call REQUIRE,test-clock-wiring,$(FINAL_DEF))
	@rm -rf $(CLOCK_TESTS); mkdir -p $(CLOCK_TESTS)
	@python3 scripts/checks/plant_clock_wire.py $(FINAL_DEF) $(CLOCK_TESTS)/moved.def 480 > $(CLOCK_TESTS)/net.txt \
	    || { echo "test-clock-wiring: FAIL, the fault was not planted"; exit 1; }
	@status=0; ( $(call CLOCK_WIRING,$(FINAL_DEF),$(CLOCK_TESTS)/moved.def,$(CLOCK_TESTS)/run) ) > $(CLOCK_TESTS)/check.log 2>&1 \
	    || status=$$?; \
	net=$$(cat $(CLOCK_TESTS)/net.txt); verdict=$$(grep -h '^clock-wiring: ' $(CLOCK_TESTS)/check.log); \
	if [ $$status -eq 0 ]; then echo "test-clock-wiring: FAIL, the check passed on the planted input, see $(CLOCK_TESTS)/check.log"; exit 1; fi; \
	case "$$verdict" in \
	    "clock-wiring: FAIL, 1 of "*" differ from the start DEF: $$net (wiring differs"*) ;; \
	    *) echo "test-clock-wiring: FAIL, the check did not fail on the planted net $$net alone, see $(CLOCK_TESTS)/check.log"; exit 1 ;; \
	esac; \
	echo "test-clock-wiring: PASS, the planted input gave: $$verdict"

# -----------------------------------------------------------------------------
# Timing with metal fill
# -----------------------------------------------------------------------------

# Not one of the own checks of make signoff. The GDS step's input lies beside
# its output, the final GDS.
UNFILLED_GDS       = $(dir $(FINAL_GDS))6_final.gds
FILL_RELEASE      := 1.0
FILL_CORNERS      := slow_1p08V_125C fast_1p32V_m40C
FILL_TOLERANCE_NS := 0.001

# Sign-off's slacks come from a committed table of the release, or, where
# FILL_SIGNOFF_REPORT names the report.json of the build's own sign-off run,
# from a table that make fill-reference writes from it into the checks
# folder, so that a new layout is judged against its own sign-off.
FILL_SIGNOFF_REPORT  :=
FILL_SIGNOFF_RUN      = $(patsubst $(CURDIR)/%,%,$(abspath $(FILL_SIGNOFF_REPORT)))
FILL_BUILD_REFERENCE  = $(CHECKS_DIR)/signoff_slacks_$(FILL_RELEASE).tsv
FILL_REFERENCE        = $(if $(FILL_SIGNOFF_REPORT),$(FILL_BUILD_REFERENCE),tests/cases/fill_timing/signoff_slacks_1.0.tsv)

# Shift-mode hold from the input ports fails below this bar as well as below
# zero. Releases 1.0, 1.1 and 2.0 are judged at zero.
FILL_INPUT_HOLD_BAR_NS := 0

# Shapes that the GDS step added to Metal1 to Metal5: INPUT_GDS OUTPUT_GDS DIR
FILL_ADDED = rm -rf $(3); mkdir -p $(3); \
             $(CHECK_TIMEOUT) $(KLAYOUT_PYTHON) scripts/checks/fill_shapes.py $(1) $(2) $(3)/gds_added.txt \
                 $(3)/gds_summary.tsv > $(3)/gds_added.log 2>&1 \
             || { grep -h '^fill-timing: ' $(3)/gds_added.log || echo "fill-timing: FAIL, the added fill was not read, see $(3)/gds_added.log"; exit 1; }

# one mode and corner with one extraction: DEF SDC MODE CORNER EXTRACTION DIR
FILL_SESSION = DEF=$(1) LEFS="$(HANDOFF_LEFS)" SDC="$(2)" MODE=$(3) CORNER=$(4) LIBS="$(CORNER_LIBS_$(4))" \
               EXTRACTION=$(5) SPEF=$(6)/$(5)/$(TOP)_$(4).spef RESULT=$(6)/sessions/$(3)_$(4)_$(5).tsv \
               $(CHECK_TIMEOUT) $(call TIMING_CMD,scripts/checks/fill_timing.tcl,$(6)/sessions/$(3)_$(4)_$(5).log) > /dev/null 2>&1 \
               || echo "$(3) at $(4) with the extraction $(5) fill ended with an error, see $(6)/sessions/$(3)_$(4)_$(5).log"

# The DEF's fill and the listed shapes, extracted without and with the fill
# in one session, then both modes at both corners with each extraction, four
# sessions at a time, and the judge: DEF FUNC_SDC REFERENCE DIR [SHIFT_SDC],
# where DIR holds the list of FILL_ADDED
FILL_TIMING = rm -rf $(4)/without $(4)/with $(4)/sessions; mkdir -p $(4)/sessions; \
              DEF=$(1) LEFS="$(HANDOFF_LEFS)" RCX_RULES=$(RCX_RULES_FILE) CORNER_SCALES="$(SPEF_SCALES)" TOP=$(TOP) \
                  OUT=$(4)/without FILL_OUT=$(4)/with FILL_SHAPES=$(4)/gds_added.txt SUMMARY=$(4)/extraction.tsv \
                  $(CHECK_TIMEOUT) $(call EXTRACT_CMD,scripts/checks/fill_extract.tcl,$(4)/extraction.log) > /dev/null 2>&1 \
              || { echo "fill-timing: FAIL, the extraction did not finish, see $(4)/extraction.log"; exit 1; }; \
              $(foreach extraction,without with,\
                  $(foreach corner,$(FILL_CORNERS),\
                      ( $(call FILL_SESSION,$(1),$(2),func,$(corner),$(extraction),$(4)) ) & \
                      ( $(call FILL_SESSION,$(1),$(or $(5),$(SHIFT_SDC)),shift,$(corner),$(extraction),$(4)) ) &) wait;) \
              $(call JUDGE,fill-timing,REFERENCE=$(3) GDS_SUMMARY=$(4)/gds_summary.tsv EXTRACT_SUMMARY=$(4)/extraction.tsv \
                  REPORT=$(4)/fill_timing.rst TOLERANCE_NS=$(FILL_TOLERANCE_NS) INPUT_HOLD_BAR_NS=$(FILL_INPUT_HOLD_BAR_NS) \
                  MODES="func shift" CORNERS="$(FILL_CORNERS)" \
                  RELEASE=$(FILL_RELEASE) LAYOUT_SHA256=$$(sha256sum < $(1) | cut -c1-64) \
                  tclsh scripts/checks/fill_timing.tcl,$(4)/judge.log)

.PHONY: fill-timing test-fill-timing fill-timing-eco test-fill-timing-eco fill-timing-110 test-fill-timing-110 \
        test-fill-input-hold-110

.PHONY: fill-reference

fill-reference:
	@test -n "$(FILL_SIGNOFF_REPORT)" || { echo "fill-reference: FAIL, FILL_SIGNOFF_REPORT names no sign-off report"; exit 1; }
	@test "$(FILL_REFERENCE)" = "$(FILL_BUILD_REFERENCE)" \
	    || { echo "fill-reference: FAIL, FILL_REFERENCE and FILL_SIGNOFF_REPORT are both given"; exit 1; }
	@$(call REQUIRE,fill-reference,$(FILL_SIGNOFF_REPORT))
	@mkdir -p $(CHECKS_DIR); rm -f $(FILL_BUILD_REFERENCE)
	@tclsh scripts/checks/signoff_slacks.tcl $(FILL_SIGNOFF_REPORT) $(FILL_RELEASE) "$(FILL_SIGNOFF_RUN)" $(FILL_BUILD_REFERENCE) \
	    $(patsubst $(CURDIR)/%,%,$(abspath $(FINAL_DEF))) \
	    > $(CHECKS_DIR)/signoff_slacks.log 2>&1 \
	    || { echo "fill-reference: FAIL, no table was written from $(FILL_SIGNOFF_REPORT), see $(CHECKS_DIR)/signoff_slacks.log"; exit 1; }
	@echo "fill-reference: $(patsubst $(CURDIR)/%,%,$(FILL_BUILD_REFERENCE)) written from $(FILL_SIGNOFF_RUN)," \
	    "$$(grep -c -v '^#' $(FILL_BUILD_REFERENCE)) lines, $$(sed -n 's/^# Layout //p' $(FILL_BUILD_REFERENCE))"

fill-timing:
	@$(call REQUIRE,fill-timing,$(FINAL_DEF))
	@$(call REQUIRE,fill-timing,$(UNFILLED_GDS))
	@$(call REQUIRE,fill-timing,$(FINAL_GDS))
	@$(if $(FILL_SIGNOFF_REPORT),$(MAKE) --no-print-directory fill-reference || { echo "fill-timing: FAIL$(comma) the sign-off table was not written"; exit 1; })
	@$(call REQUIRE,fill-timing,$(FILL_REFERENCE))
	@$(call FILL_ADDED,$(UNFILLED_GDS),$(FINAL_GDS),$(CHECKS_DIR)/fill-timing)
	@$(call FILL_TIMING,$(FINAL_DEF),$(FUNC_SDC),$(FILL_REFERENCE),$(CHECKS_DIR)/fill-timing)

# The check's own results must exist: the planted period is cut to halfway
# between the worst functional setup slack at slow with and without fill, so
# that only the copy with fill goes negative. A copy of the final DEF without
# its fill and an empty list of added shapes must fail as fill that changes
# nothing, and the final GDS read as the GDS step's output must fail as a
# step that added nothing.
FILL_TESTS   = $(CHECK_TESTS)/fill-timing
FILL_RESULT  = $(CHECKS_DIR)/fill-timing/sessions/func_slow_1p08V_125C_$(1).tsv
WORST_SETUP  = awk -F'\t' '$$1 == "worst" && $$2 == "setup" {print $$3}' $(1)

test-fill-timing:
	@$(call REQUIRE,test-fill-timing,$(FINAL_DEF))
	@$(call REQUIRE,test-fill-timing,$(FINAL_GDS))
	@$(call REQUIRE,test-fill-timing,$(call FILL_RESULT,with))
	@$(call REQUIRE,test-fill-timing,$(call FILL_RESULT,without))
	@rm -rf $(FILL_TESTS); mkdir -p $(FILL_TESTS)/period $(FILL_TESTS)/unfilled
	@with=$$($(call WORST_SETUP,$(call FILL_RESULT,with))); without=$$($(call WORST_SETUP,$(call FILL_RESULT,without))); \
	period=$$(sed -nE 's/^create_clock -name core_clk -period ([0-9.]+) .*/\1/p' $(FUNC_SDC)); \
	test -n "$$with" -a -n "$$without" -a -n "$$period" || { echo "test-fill-timing: FAIL, no period or slack to plant from"; exit 1; }; \
	cut=$$(awk -v period=$$period -v with=$$with -v without=$$without 'BEGIN {printf "%.4f", period - (with + without) / 2}'); \
	sed -E "s/^(create_clock -name core_clk -period )[0-9.]+ /\1$$cut /" $(FUNC_SDC) > $(FILL_TESTS)/period/func.sdc; \
	grep -q "period $$cut " $(FILL_TESTS)/period/func.sdc || { echo "test-fill-timing: FAIL, the period was not planted"; exit 1; }; \
	echo "test-fill-timing: core_clk cut from $$period ns to $$cut ns"
	@cp $(CHECKS_DIR)/fill-timing/gds_added.txt $(CHECKS_DIR)/fill-timing/gds_summary.tsv $(FILL_TESTS)/period/
	@$(call MUST_FAIL,fill-timing,$(call FILL_TIMING,$(FINAL_DEF),$(FILL_TESTS)/period/func.sdc,$(FILL_REFERENCE),$(FILL_TESTS)/period),$(FILL_TESTS)/period/check.log,^fill-timing: FAIL, .*setup func slow_1p08V_125C -[0-9.]+ ns at)
	@without=$$($(call WORST_SETUP,$(FILL_TESTS)/period/sessions/func_slow_1p08V_125C_without.tsv)); \
	awk -v slack=$$without 'BEGIN {exit !(slack > 0)}' \
	    || { echo "test-fill-timing: FAIL, the planted period also fails without fill ($$without ns)"; exit 1; }; \
	echo "test-fill-timing: without fill the planted period keeps $$without ns"
	@awk '/^FILLS /{skip = 1} !skip {print} /^END FILLS/{skip = 0}' $(FINAL_DEF) > $(FILL_TESTS)/unfilled/unfilled.def
	@! grep -q '^FILLS ' $(FILL_TESTS)/unfilled/unfilled.def || { echo "test-fill-timing: FAIL, the fill was not removed"; exit 1; }
	@: > $(FILL_TESTS)/unfilled/gds_added.txt; : > $(FILL_TESTS)/unfilled/gds_summary.tsv
	@$(call MUST_FAIL,fill-timing,$(call FILL_TIMING,$(FILL_TESTS)/unfilled/unfilled.def,$(FUNC_SDC),$(FILL_REFERENCE),$(FILL_TESTS)/unfilled),$(FILL_TESTS)/unfilled/check.log,^fill-timing: FAIL, the fill does not raise the extracted capacitance)
	@$(call MUST_FAIL,fill-timing,$(call FILL_ADDED,$(FINAL_GDS),$(FINAL_GDS),$(FILL_TESTS)/same),$(FILL_TESTS)/same.log,^fill-timing: FAIL, .*the GDS step added no Metal1 shape)

# Where a bar is set, the worst shift-mode input hold of the check's own
# results (the lower of both extractions over the corners) is moved to half
# the bar by changing every minimum input delay of a copy of the shift
# constraints by the same amount. The check must then fail on the bar and
# on no negative slack. The copy without fill no longer matches sign-off's
# shift-mode hold, since the constraints are not sign-off's, and that
# failure is allowed beside the bar's.
INPUT_HOLD_TESTS = $(CHECK_TESTS)/fill-input-hold
INPUT_HOLD_ROWS  = $(foreach corner,$(FILL_CORNERS),$(foreach extraction,with without,\
                       $(CHECKS_DIR)/fill-timing/sessions/shift_$(corner)_$(extraction).tsv))
NEGATIVE_ITEM    = (setup|hold) (func|shift) [A-Za-z0-9_]+ -[0-9.]+ ns at
BAR_ITEM         = shift-mode input hold [A-Za-z0-9_]+ \+[0-9.]+ ns with(out)? fill is below the bar of \+[0-9.]+ ns, from

.PHONY: test-fill-input-hold

test-fill-input-hold:
	@$(call REQUIRE,test-fill-input-hold,$(FINAL_DEF))
	@$(call REQUIRE,test-fill-input-hold,$(FILL_REFERENCE))
	@$(foreach file,$(INPUT_HOLD_ROWS) $(addprefix $(CHECKS_DIR)/fill-timing/,gds_added.txt gds_summary.tsv),\
	    $(call REQUIRE,test-fill-input-hold,$(file));)
	@awk -v bar=$(FILL_INPUT_HOLD_BAR_NS) 'BEGIN {exit !(bar > 0)}' \
	    || { echo "test-fill-input-hold: FAIL, FILL_INPUT_HOLD_BAR_NS is $(FILL_INPUT_HOLD_BAR_NS), so there is no bar to plant under"; exit 1; }
	@rm -rf $(INPUT_HOLD_TESTS); mkdir -p $(INPUT_HOLD_TESTS)
	@worst=$$(awk -F'\t' '$$1 == "input" && $$2 == "hold" {print $$3}' $(INPUT_HOLD_ROWS) | sort -g | head -n 1); \
	test "$$(cat $(INPUT_HOLD_ROWS) | grep -c '^input')" -eq $(words $(INPUT_HOLD_ROWS)) -a -n "$$worst" \
	    || { echo "test-fill-input-hold: FAIL, the check's results hold no input hold slack to plant from"; exit 1; }; \
	shift=$$(awk -v bar=$(FILL_INPUT_HOLD_BAR_NS) -v worst=$$worst 'BEGIN {printf "%.4f", bar / 2 - worst}'); \
	awk -v shift=$$shift '/^set_input_delay / && / -min / { \
	        for (i = 1; i < NF; i++) if ($$i == "-min") { $$(i + 1) = sprintf("%.4f", $$(i + 1) + shift); planted++ } } \
	    {print} END {exit !planted}' $(SHIFT_SDC) > $(INPUT_HOLD_TESTS)/shift.sdc \
	    || { echo "test-fill-input-hold: FAIL, $(SHIFT_SDC) has no minimum input delay to plant"; exit 1; }; \
	echo "test-fill-input-hold: worst shift-mode input hold $$worst ns, every minimum input delay moved by $$shift ns"
	@cp $(CHECKS_DIR)/fill-timing/gds_added.txt $(CHECKS_DIR)/fill-timing/gds_summary.tsv $(INPUT_HOLD_TESTS)/
	@status=0; ( $(call FILL_TIMING,$(FINAL_DEF),$(FUNC_SDC),$(FILL_REFERENCE),$(INPUT_HOLD_TESTS),$(INPUT_HOLD_TESTS)/shift.sdc) ) \
	    > $(INPUT_HOLD_TESTS)/check.log 2>&1 || status=$$?; \
	verdict=$$(grep -h '^fill-timing: ' $(INPUT_HOLD_TESTS)/check.log); \
	planted=$$(awk -F'\t' '$$1 == "input" && $$2 == "hold" {print $$3}' $(INPUT_HOLD_TESTS)/sessions/shift_*.tsv | sort -g | head -n 1); \
	if [ $$status -eq 0 ]; then echo "test-fill-input-hold: FAIL, the check passed on the planted input, see $(INPUT_HOLD_TESTS)/check.log"; exit 1; fi; \
	awk -v slack=$$planted -v bar=$(FILL_INPUT_HOLD_BAR_NS) 'BEGIN {exit !(slack > 0 && slack < bar)}' \
	    || { echo "test-fill-input-hold: FAIL, the planted input hold ($$planted ns) is not between 0 and the bar"; exit 1; }; \
	echo "$$verdict" | grep -Eq '^fill-timing: FAIL, .*\): (.*, )?$(BAR_ITEM) ' \
	    || { echo "test-fill-input-hold: FAIL, the check did not fail on the bar, see $(INPUT_HOLD_TESTS)/check.log"; exit 1; }; \
	! echo "$$verdict" | grep -Eq '$(NEGATIVE_ITEM)' \
	    || { echo "test-fill-input-hold: FAIL, the check failed on a negative slack, see $(INPUT_HOLD_TESTS)/check.log"; exit 1; }; \
	echo "test-fill-input-hold: PASS, the planted input hold of $$planted ns gave: $$verdict"

# Releases 1.1 and 2.0, each on its own layout, sign-off table and folder
fill-timing-eco test-fill-timing-eco: %-eco:
	@$(MAKE) --no-print-directory FINAL_DEF=$(ECO_RESULTS)/6_final.def FINAL_GDS=$(ECO_GDS) CHECKS_DIR=$(ECO)/checks \
	    FILL_RELEASE=1.1 FILL_REFERENCE=tests/cases/fill_timing/signoff_slacks_1.1.tsv $*

fill-timing-110 test-fill-timing-110 test-fill-input-hold-110: %-110:
	@$(MAKE) --no-print-directory FINAL_DEF=$(GRADE_RESULTS)/6_final.def FINAL_GDS=$(GRADE_GDS) FUNC_SDC=$(GRADE_FUNC_SDC) \
	    CHECKS_DIR=$(GRADE)/checks FILL_RELEASE=2.0 FILL_REFERENCE=tests/cases/fill_timing/signoff_slacks_2.0.tsv $*

# The judge alone, on the session results of run r29, which needs no layout:
# those of 1.0 must pass, those of 2.0 must fail on the shift-mode input
# hold, and copies of 1.0 with one slack unreadable, or with sign-off's
# slack 5 ps away from the copy without fill, must fail. With an input hold
# bar of 0.10 ns those of 1.0 (+0.054 ns with fill) must fail on the bar
# alone, and those of 2.0 on their negative slack alone. Given the checksum
# of the DEF that 2.0's table names, or a copy of 1.0's table without its
# checksum, the results of 1.0 must fail. The results of release 2.1 (run
# r34) must pass the bar of 0.10 ns on shift-mode input hold, and fail it
# with that hold planted at +0.060 ns.
FILL_CASES  := tests/cases/fill_timing
JUDGE_TESTS  = $(CHECK_TESTS)/fill-judge
FILL_JUDGE   = REFERENCE=$(or $(3),$(FILL_CASES)/signoff_slacks_$(1).tsv) GDS_SUMMARY=$(2)/gds_summary.tsv \
               EXTRACT_SUMMARY=$(2)/extraction.tsv REPORT=$(2)/fill_timing.rst TOLERANCE_NS=$(FILL_TOLERANCE_NS) \
               INPUT_HOLD_BAR_NS=$(or $(4),0) $(if $(5),LAYOUT_SHA256=$(5)) \
               MODES="func shift" CORNERS="$(FILL_CORNERS)" RELEASE=$(1) tclsh scripts/checks/fill_timing.tcl

.PHONY: test-fill-judge

test-fill-judge:
	@rm -rf $(JUDGE_TESTS); mkdir -p $(JUDGE_TESTS)
	@cp -r $(FILL_CASES)/r29_1.0 $(JUDGE_TESTS)/1.0
	@cp -r $(FILL_CASES)/r29_2.0 $(JUDGE_TESTS)/2.0
	@cp -r $(FILL_CASES)/r29_1.0 $(JUDGE_TESTS)/unreadable
	@sed -i -E 's/^(worst\tsetup\t)[-+0-9.]+/\1n\/a/' $(JUDGE_TESTS)/unreadable/sessions/func_slow_1p08V_125C_with.tsv
	@grep -q '^worst.setup.n/a' $(JUDGE_TESTS)/unreadable/sessions/func_slow_1p08V_125C_with.tsv \
	    || { echo "test-fill-judge: FAIL, the slack was not planted"; exit 1; }
	@$(FILL_JUDGE_PASS)
	@$(call MUST_FAIL,fill-timing,$(call FILL_JUDGE,2.0,$(JUDGE_TESTS)/2.0),$(JUDGE_TESTS)/2.0.log,^fill-timing: FAIL, .*hold shift slow_1p08V_125C -0\.001 ns at u_core\.u_host\.rx_byte_q\[7\])
	@cp -r $(FILL_CASES)/r29_1.0 $(JUDGE_TESTS)/bar_1.0
	@cp -r $(FILL_CASES)/r29_2.0 $(JUDGE_TESTS)/bar_2.0
	@$(call MUST_FAIL,fill-timing,$(call FILL_JUDGE,1.0,$(JUDGE_TESTS)/bar_1.0,,0.10),$(JUDGE_TESTS)/bar_1.0.log,^fill-timing: FAIL, .*input hold \+0\.054 ns \(slow\) against a bar of \+0\.100 ns, .*: shift-mode input hold slow_1p08V_125C \+0\.054 ns with fill is below the bar of \+0\.100 ns, from host_rx_data\[7\] to u_core\.u_host\.rx_byte_q\[7\]\$$_DFF_PN0_/D$$)
	@$(call MUST_FAIL,fill-timing,$(call FILL_JUDGE,2.0,$(JUDGE_TESTS)/bar_2.0,,0.10),$(JUDGE_TESTS)/bar_2.0.log,^fill-timing: FAIL, .*: hold shift slow_1p08V_125C -0\.001 ns at u_core\.u_host\.rx_byte_q\[7\]\$$_DFF_PN0_/D$$)
	@$(call MUST_FAIL,fill-timing,$(call FILL_JUDGE,1.0,$(JUDGE_TESTS)/unreadable),$(JUDGE_TESTS)/unreadable.log,^fill-timing: FAIL, unparsed value .n/a. in .*func_slow_1p08V_125C_with.tsv)
	@mkdir -p $(JUDGE_TESTS)/reference
	@cp -r $(FILL_CASES)/r29_1.0/. $(JUDGE_TESTS)/reference/
	@awk -F'\t' -v OFS='\t' '$$1 == "func" && $$2 == "slow_1p08V_125C" && $$3 == "setup" {$$4 = sprintf("%.6f", $$4 + 0.005)} {print}' \
	    $(FILL_CASES)/signoff_slacks_1.0.tsv > $(JUDGE_TESTS)/reference/signoff_slacks.tsv
	@! cmp -s $(FILL_CASES)/signoff_slacks_1.0.tsv $(JUDGE_TESTS)/reference/signoff_slacks.tsv \
	    || { echo "test-fill-judge: FAIL, the sign-off slack was not planted"; exit 1; }
	@$(call MUST_FAIL,fill-timing,$(call FILL_JUDGE,1.0,$(JUDGE_TESTS)/reference,$(JUDGE_TESTS)/reference/signoff_slacks.tsv),$(JUDGE_TESTS)/reference.log,^fill-timing: FAIL, .*setup func slow_1p08V_125C without fill \+0\.382 ns is -5\.0 ps from sign-off)
	@cp -r $(FILL_CASES)/r29_1.0 $(JUDGE_TESTS)/other_def
	@$(call MUST_FAIL,fill-timing,$(call FILL_JUDGE,1.0,$(JUDGE_TESTS)/other_def,,,$(call TABLE_SHA256,$(FILL_CASES)/signoff_slacks_2.0.tsv)),$(JUDGE_TESTS)/other_def.log,^fill-timing: FAIL, the sign-off table .*signoff_slacks_1\.0\.tsv is of another DEF \(sha256 60f87d73[0-9a-f]+, the final DEF has 78ced07f[0-9a-f]+\))
	@mkdir -p $(JUDGE_TESTS)/no_sum
	@cp -r $(FILL_CASES)/r29_1.0/. $(JUDGE_TESTS)/no_sum/
	@grep -v '^# Layout ' $(FILL_CASES)/signoff_slacks_1.0.tsv > $(JUDGE_TESTS)/no_sum/signoff_slacks.tsv
	@$(call MUST_FAIL,fill-timing,$(call FILL_JUDGE,1.0,$(JUDGE_TESTS)/no_sum,$(JUDGE_TESTS)/no_sum/signoff_slacks.tsv,,$(call TABLE_SHA256,$(FILL_CASES)/signoff_slacks_1.0.tsv)),$(JUDGE_TESTS)/no_sum.log,^fill-timing: FAIL, the sign-off table .*names no DEF checksum)
	@cp -r $(FILL_CASES)/r34_2.1 $(JUDGE_TESTS)/2.1
	@status=0; ( $(call FILL_JUDGE,2.1,$(JUDGE_TESTS)/2.1,,0.10,$(call TABLE_SHA256,$(FILL_CASES)/signoff_slacks_2.1.tsv)) ) \
	    > $(JUDGE_TESTS)/2.1.log 2>&1 || status=$$?; \
	grep -q '^fill-timing: PASS, .*shift-mode input hold +0.176 ns (slow) against a bar of +0.100 ns' $(JUDGE_TESTS)/2.1.log && [ $$status -eq 0 ] \
	    || { echo "test-fill-judge: FAIL, the results of 2.1 did not pass the bar (exit $$status), see $(JUDGE_TESTS)/2.1.log"; exit 1; }; \
	echo "test-fill-judge: PASS, the results of 2.1 gave: $$(grep -h '^fill-timing: ' $(JUDGE_TESTS)/2.1.log | cut -c1-120)"
	@cp -r $(FILL_CASES)/r34_2.1 $(JUDGE_TESTS)/bar_2.1
	@sed -i -E 's/^(input\thold\t)[-+0-9.]+/\10.060000/' $(JUDGE_TESTS)/bar_2.1/sessions/shift_slow_1p08V_125C_with.tsv
	@grep -q '^input.hold.0.060000' $(JUDGE_TESTS)/bar_2.1/sessions/shift_slow_1p08V_125C_with.tsv \
	    || { echo "test-fill-judge: FAIL, the input hold of 2.1 was not planted"; exit 1; }
	@$(call MUST_FAIL,fill-timing,$(call FILL_JUDGE,2.1,$(JUDGE_TESTS)/bar_2.1,,0.10,$(call TABLE_SHA256,$(FILL_CASES)/signoff_slacks_2.1.tsv)),$(JUDGE_TESTS)/bar_2.1.log,^fill-timing: FAIL, .*: shift-mode input hold slow_1p08V_125C \+0\.060 ns with fill is below the bar of \+0\.100 ns)

TABLE_SHA256    = $$(sed -n 's/^\# Layout .* sha256 //p' $(1))

FILL_JUDGE_PASS = status=0; ( $(call FILL_JUDGE,1.0,$(JUDGE_TESTS)/1.0,,,$(call TABLE_SHA256,$(FILL_CASES)/signoff_slacks_1.0.tsv)) ) > $(JUDGE_TESTS)/1.0.log 2>&1 || status=$$?; \
                  grep -q '^fill-timing: PASS' $(JUDGE_TESTS)/1.0.log && [ $$status -eq 0 ] \
                  || { echo "test-fill-judge: FAIL, the results of 1.0 did not pass (exit $$status), see $(JUDGE_TESTS)/1.0.log"; exit 1; }; \
                  echo "test-fill-judge: PASS, the results of 1.0 gave: $$(grep -h '^fill-timing: ' $(JUDGE_TESTS)/1.0.log | cut -c1-120)"
