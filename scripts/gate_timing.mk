# -----------------------------------------------------------------------------
# gate_timing.mk : clock gate enable timing on the final layout
# -----------------------------------------------------------------------------

# Included by the Makefile after scripts/power_compare.mk. The layout,
# parasitics, netlist and folders are the plain variables of checks.mk and
# handoff.mk, which the targets of release 1.2 point at build/lp. Nothing
# here remakes a layout, and a missing input fails the target.

GATE_CELL           := sg13g2_slgcp_1
GATE_CORNERS        := slow_1p08V_125C fast_1p32V_m40C
GATE_NETLIST        := $(NETLIST)
GATE_COUNT          :=
GATE_RELEASE        := 1.0
GATE_TIMING_DIR      = $(CHECKS_DIR)/gate_timing

# Release 1.2 keeps the three gates of 1.1 and adds the nineteen of its
# patch set.
LP_GATE_COUNT       := 22

# the gates that synthesis kept, one name a line: NETLIST OUT
GATE_EXPECTED = sed -nE 's/^ *$(GATE_CELL) +\\?([^ ]+) .*/\1/p' $(1) > $(2); \
                test -s $(2) || { echo "gate-timing: FAIL, $(patsubst $(CURDIR)/%,%,$(1)) holds no $(GATE_CELL)"; exit 1; }

# one mode and corner: DEF SDC MODE CORNER SPEF_DIR DIR
GATE_SESSION = DEF=$(1) LEFS="$(HANDOFF_LEFS)" LIBS="$(CORNER_LIBS_$(4))" SDC="$(2)" MODE=$(3) CORNER=$(4) \
               SPEF=$(5)/$(TOP)_$(4).spef RESULT=$(6)/sessions/$(3)_$(4).tsv \
               $(CHECK_TIMEOUT) $(call TIMING_CMD,scripts/checks/gate_timing.tcl,$(6)/sessions/$(3)_$(4).log) > /dev/null 2>&1 \
               || echo "$(3) at $(4) ended with an error, see $(6)/sessions/$(3)_$(4).log"

# Both modes at both corners, four sessions at once, and the judge:
# DEF FUNC_SDC SHIFT_SDC SPEF_DIR DIR, where DIR holds expected.txt
GATE_TIMING = rm -rf $(5)/sessions; mkdir -p $(5)/sessions; \
              $(foreach corner,$(GATE_CORNERS),\
                  ( $(call GATE_SESSION,$(1),$(2),func,$(corner),$(4),$(5)) ) & \
                  ( $(call GATE_SESSION,$(1),$(3),shift,$(corner),$(4),$(5)) ) &) wait; \
              $(call JUDGE,gate-timing,EXPECTED=$(5)/expected.txt COUNT=$(GATE_COUNT) MODES="func shift" \
                  CORNERS="$(GATE_CORNERS)" SESSIONS=$(5)/sessions REPORT=$(5)/gate_timing.rst RELEASE=$(GATE_RELEASE) \
                  LAYOUT="$(patsubst $(CURDIR)/%,%,$(1))$(comma) sha256 $$(sha256sum < $(1) | cut -c1-64)" \
                  tclsh scripts/checks/gate_timing.tcl,$(5)/judge.log)

.PHONY: gate-timing test-gate-timing gate-timing-lp test-gate-timing-lp

gate-timing:
	@$(call REQUIRE,gate-timing,$(FINAL_DEF))
	@$(call REQUIRE,gate-timing,$(GATE_NETLIST))
	@$(call PARASITICS,gate-timing)
	@mkdir -p $(GATE_TIMING_DIR)
	@$(call GATE_EXPECTED,$(GATE_NETLIST),$(GATE_TIMING_DIR)/expected.txt)
	@$(call GATE_TIMING,$(FINAL_DEF),$(FUNC_SDC),$(SHIFT_SDC),$(HANDOFF)/spef,$(GATE_TIMING_DIR))

# -----------------------------------------------------------------------------
# Failing tests
# -----------------------------------------------------------------------------

# Each case is timed in full from the final DEF, and only the planted gate
# may fail where a gate is planted:
# - late: the enable net of one gate carries 5 pF more in the functional
#   mode, so that its driver is far too slow for the 9.7 ns period and setup
#   fails at both corners;
# - untimed: a false path ends at the enable of another gate in the shift
#   mode, so no path reaches it;
# - spef: the slow corner's SPEF is cut in the middle of a line, and the fast
#   corner's after its first thousand nets, which reads without error but
#   leaves routed nets without parasitics;
# - missing: the rows of one gate are taken out of a copy of one session of
#   the unplanted run, as a layout without that gate would write it, and the
#   judge alone runs on it;
# - count: the judge alone runs on the unplanted results, told that the
#   release has one gate more than the netlist holds.
GATE_TESTS     = $(CHECK_TESTS)/gate-timing
GATE_LATE      := u_core.u_accum_gate.u_cell
GATE_UNTIMED   := u_core.u_fft.u_butterfly_gate.u_cell
GATE_LOST      := u_core.u_frontend_gate.u_cell

# gates of a run's table with a negative, missing or untimed slack, or an
# enable held constant: TABLE
GATE_FAILING = awk -F'\t' 'NR > 1 { for (i = 5; i <= 14; i += 3) \
                   if ($$i == "untimed" || $$i == "missing" || ($$i == "timed" && $$(i + 1) < 0) || ($$i == "constant" && i <= 8)) \
                       print $$1 }' $(1) | sort -u | tr '\n' ' ' | sed 's/ $$//'

# only the planted gate fails in a run: CASE GATE
GATE_ONLY = failing=$$($(call GATE_FAILING,$(GATE_TESTS)/$(1)/gate_timing.tsv)); \
            test "$$failing" = "$(2)" \
                || { echo "test-gate-timing: FAIL, the $(1) case failed at '$$failing', not at $(2) alone"; exit 1; }; \
            echo "test-gate-timing: the $(1) case failed at $(2) alone"

test-gate-timing:
	@$(call REQUIRE,test-gate-timing,$(FINAL_DEF))
	@$(call REQUIRE,test-gate-timing,$(GATE_NETLIST))
	@$(call REQUIRE,test-gate-timing,$(GATE_TIMING_DIR)/sessions/func_slow_1p08V_125C.tsv)
	@$(call PARASITICS,gate-timing)
	@rm -rf $(GATE_TESTS)
	@mkdir -p $(GATE_TESTS)/late $(GATE_TESTS)/untimed $(GATE_TESTS)/spef/parasitics $(GATE_TESTS)/missing
	@for case in late untimed spef; do $(call GATE_EXPECTED,$(GATE_NETLIST),$(GATE_TESTS)/$$case/expected.txt); done
	@for gate in $(GATE_LATE) $(GATE_UNTIMED) $(GATE_LOST); do \
	    grep -qxF "$$gate" $(GATE_TESTS)/late/expected.txt || { echo "test-gate-timing: FAIL, $$gate is not in the netlist"; exit 1; }; \
	done

	@echo 'set_load 5.0 [get_nets -of_objects [get_pins $(GATE_LATE)/GATE]]' > $(GATE_TESTS)/late/late_enable.sdc
	@$(call MUST_FAIL,gate-timing,$(call GATE_TIMING,$(FINAL_DEF),$(FUNC_SDC) $(GATE_TESTS)/late/late_enable.sdc,$(SHIFT_SDC),$(HANDOFF)/spef,$(GATE_TESTS)/late),$(GATE_TESTS)/late/check.log,^gate-timing: FAIL, .*: $(subst .,\.,$(GATE_LATE)) GATE setup -[0-9.]+ ns in func at slow_1p08V_125C from .*$(subst .,\.,$(GATE_LATE)) GATE setup -[0-9.]+ ns in func at fast_1p32V_m40C)
	@$(call GATE_ONLY,late,$(GATE_LATE))

	@echo 'set_false_path -to [get_pins $(GATE_UNTIMED)/GATE]' > $(GATE_TESTS)/untimed/no_path.sdc
	@$(call MUST_FAIL,gate-timing,$(call GATE_TIMING,$(FINAL_DEF),$(FUNC_SDC),$(SHIFT_SDC) $(GATE_TESTS)/untimed/no_path.sdc,$(HANDOFF)/spef,$(GATE_TESTS)/untimed),$(GATE_TESTS)/untimed/check.log,^gate-timing: FAIL, .*: $(subst .,\.,$(GATE_UNTIMED)) GATE setup in shift at slow_1p08V_125C has no path .an exception)
	@$(call GATE_ONLY,untimed,$(GATE_UNTIMED))

	@head -c 20000000 $(call ROUTED_SPEF,slow_1p08V_125C) > $(GATE_TESTS)/spef/parasitics/$(TOP)_slow_1p08V_125C.spef
	@awk '/^\*D_NET / && ++nets > 1000 {exit} {print}' $(call ROUTED_SPEF,fast_1p32V_m40C) \
	    > $(GATE_TESTS)/spef/parasitics/$(TOP)_fast_1p32V_m40C.spef
	@test $$(grep -c '^\*D_NET ' $(GATE_TESTS)/spef/parasitics/$(TOP)_fast_1p32V_m40C.spef) -eq 1000 \
	    || { echo "test-gate-timing: FAIL, the fast SPEF was not cut"; exit 1; }
	@$(call MUST_FAIL,gate-timing,$(call GATE_TIMING,$(FINAL_DEF),$(FUNC_SDC),$(SHIFT_SDC),$(GATE_TESTS)/spef/parasitics,$(GATE_TESTS)/spef),$(GATE_TESTS)/spef/check.log,^gate-timing: FAIL, .*func at slow_1p08V_125C could not read its SPEF.*func at fast_1p32V_m40C has [0-9]+ routed nets without parasitics.*shift at slow_1p08V_125C could not read its SPEF)

	@cp -r $(GATE_TIMING_DIR)/sessions $(GATE_TIMING_DIR)/expected.txt $(GATE_TESTS)/missing/
	@awk -F'\t' '$$2 != "$(GATE_LOST)"' $(GATE_TIMING_DIR)/sessions/shift_fast_1p32V_m40C.tsv \
	    > $(GATE_TESTS)/missing/sessions/shift_fast_1p32V_m40C.tsv
	@! cmp -s $(GATE_TIMING_DIR)/sessions/shift_fast_1p32V_m40C.tsv $(GATE_TESTS)/missing/sessions/shift_fast_1p32V_m40C.tsv \
	    || { echo "test-gate-timing: FAIL, the rows of $(GATE_LOST) were not taken out"; exit 1; }
	@$(call MUST_FAIL,gate-timing,EXPECTED=$(GATE_TESTS)/missing/expected.txt COUNT=$(GATE_COUNT) MODES="func shift" \
	    CORNERS="$(GATE_CORNERS)" SESSIONS=$(GATE_TESTS)/missing/sessions REPORT=$(GATE_TESTS)/missing/gate_timing.rst \
	    RELEASE=$(GATE_RELEASE) tclsh scripts/checks/gate_timing.tcl,$(GATE_TESTS)/missing/check.log,^gate-timing: FAIL, .*: $(subst .,\.,$(GATE_LOST)) is missing from the timing of shift fast$$)
	@$(call MUST_FAIL,gate-timing,EXPECTED=$(GATE_TIMING_DIR)/expected.txt COUNT=$$(($$(grep -c . $(GATE_TIMING_DIR)/expected.txt) + 1)) \
	    MODES="func shift" CORNERS="$(GATE_CORNERS)" SESSIONS=$(GATE_TIMING_DIR)/sessions REPORT=$(GATE_TESTS)/count.rst \
	    RELEASE=$(GATE_RELEASE) tclsh scripts/checks/gate_timing.tcl,$(GATE_TESTS)/count.log,^gate-timing: FAIL, the synthesized netlist holds [0-9]+ clock gates$(comma) and release [0-9.]+ has [0-9]+$$)

# -----------------------------------------------------------------------------
# Release 1.2
# -----------------------------------------------------------------------------

# The check and its tests on the final layout of 1.2, with its hand-off
# parasitics and its synthesized netlist, in a make of its own.
LP_GATE_PATHS = FINAL_DEF=$(LP_RESULTS)/6_final.def HANDOFF=$(LP)/handoff CHECKS_DIR=$(LP)/checks \
                GATE_NETLIST=$(LP_NETLIST) GATE_COUNT=$(LP_GATE_COUNT) GATE_RELEASE=1.2

gate-timing-lp test-gate-timing-lp: %-lp:
	@$(MAKE) --no-print-directory $(LP_GATE_PATHS) $*
