# -----------------------------------------------------------------------------
# lp_signoff.mk : sign-off, checks and hand-off of release 1.2
# -----------------------------------------------------------------------------

# Included by the Makefile after scripts/lp.mk. The own checks and the
# hand-off of release 1.1 run on the 1.2 layout in a make of their own whose
# command line names the files of build/lp, as for releases 2.0 and 2.1.

LP_SIGNOFF_OUT ?= $(BUILD)/signoff/$(LP_NAME)
LP_CHECKS      := $(LP)/checks
LP_TESTS       := $(LP)/tests

# -----------------------------------------------------------------------------
# Own checks and hand-off on the 1.2 layout
# -----------------------------------------------------------------------------

LP_PATHS       = FINAL_ODB=$(LP_RESULTS)/6_final.odb \
                 FINAL_DEF=$(LP_RESULTS)/6_final.def \
                 FINAL_NETLIST=$(LP_RESULTS)/6_final.v \
                 FINAL_GDS=$(LP_GDS) \
                 SCAN_REPORT=$(LP_RESULTS)/scan_chains.tsv \
                 UTILIZATION_NETLIST=$(LP_NETLIST) \
                 FLOORPLAN_DEF=$(LP_RESULTS)/2_floorplan.def \
                 FUNC_SDC=$(LP_FUNC_SDC) \
                 RTL_FILES="$(LP_RTL_FILES)" \
                 CHECKS_DIR=$(LP_CHECKS) \
                 HANDOFF=$(LP)/handoff \
                 BANK_TABLE=runs/bank_distance_lp.rst

LP_MAKE        = $(MAKE) --no-print-directory $(LP_PATHS)

LP_TARGETS    := own-checks test-own-checks $(OWN_CHECKS) $(addprefix test-,$(OWN_CHECKS)) \
                 handoff handoff-check test-handoff-check

.PHONY: signoff-lp tests-lp $(addsuffix -lp,$(LP_TARGETS))

$(addsuffix -lp,$(LP_TARGETS)): %-lp: $(LP_DESIGN)
	@$(LP_MAKE) $*

# -----------------------------------------------------------------------------
# Floorplan, scan and drop-in checks
# -----------------------------------------------------------------------------

# The placed layout against the plan's rules and the settings of 1.0, which
# the 1.2 settings include.
.PHONY: check-floorplan-lp test-check-floorplan-lp drop-in-lp test-drop-in-lp

check-floorplan-lp: $(LP_RESULTS)/3_place.def
	tclsh scripts/check_floorplan.tcl $< flow/config.mk $(CHECK_LEFS)

# A copy of the placed DEF with one bank turned by 90 degrees must fail.
test-check-floorplan-lp: $(LP_RESULTS)/3_place.def
	mkdir -p $(LP)/check-floorplan
	sed -E '/u_bank0\.u_macro RM_/ s/\) (N|FS) ;/) W ;/' $< > $(LP)/check-floorplan/rotated.def
	grep -q 'u_bank0.u_macro RM_.*) W ;' $(LP)/check-floorplan/rotated.def
	status=0; tclsh scripts/check_floorplan.tcl $(LP)/check-floorplan/rotated.def flow/config.mk $(CHECK_LEFS) \
	    > $(LP)/check-floorplan/rotated.log || status=$$?; \
	test $$status -eq 1
	grep 'u_bank0.u_macro is turned by 90 degrees' $(LP)/check-floorplan/rotated.log

# The part drops into the boards of 1.0, so its die, core rows, macros, pad
# ring and pins must equal those of the placed layout of 1.0.
LP_START_PLACED ?= $(RESULTS)/3_place.def
DROP_IN          = python3 scripts/checks/drop_in.py $(1) $(2) flow/config.mk flow/lp/config.mk

drop-in-lp: $(LP_RESULTS)/3_place.def $(LP_START_PLACED)
	@$(call VERDICT,drop-in,$(call DROP_IN,$(LP_START_PLACED),$(LP_RESULTS)/3_place.def),$(LP)/drop_in.log)

# A copy of the placed DEF with bank 5 one site further east must fail,
# naming that bank.
test-drop-in-lp: $(LP_RESULTS)/3_place.def $(LP_START_PLACED)
	@rm -rf $(LP_TESTS)/drop-in; mkdir -p $(LP_TESTS)/drop-in
	@awk '/- u_core\.u_xbar\.u_bank5\.u_macro / && match($$0, /\( [0-9]+ /) { \
	          $$0 = substr($$0, 1, RSTART + 1) (substr($$0, RSTART + 2, RLENGTH - 3) + 480) substr($$0, RSTART + RLENGTH - 1) } \
	      {print}' $(LP_RESULTS)/3_place.def > $(LP_TESTS)/drop-in/moved.def
	@! cmp -s $(LP_RESULTS)/3_place.def $(LP_TESTS)/drop-in/moved.def \
	    || { echo "test-drop-in: FAIL, bank 5 was not found in the placed DEF"; exit 1; }
	@$(call MUST_FAIL,drop-in,$(call DROP_IN,$(LP_START_PLACED),$(LP_TESTS)/drop-in/moved.def),$(LP_TESTS)/drop-in/check.log,^drop-in: FAIL, 1 differences .*: u_core\.u_xbar\.u_bank5\.u_macro is FIXED at \([0-9.]+, [0-9.]+\) FS, 1.0 has)

# -----------------------------------------------------------------------------
# Timing with metal fill
# -----------------------------------------------------------------------------

# The sign-off table comes from this build's own sign-off report, and
# shift-mode input hold must keep +0.10 ns with fill, as in release 2.1.
LP_FILL_VARS = FINAL_DEF=$(LP_RESULTS)/6_final.def FINAL_GDS=$(LP_GDS) FUNC_SDC=$(LP_FUNC_SDC) \
               CHECKS_DIR=$(LP_CHECKS) FILL_RELEASE=1.2 FILL_INPUT_HOLD_BAR_NS=0.10 \
               FILL_SIGNOFF_REPORT=$(LP_SIGNOFF_OUT)/report.json

.PHONY: fill-timing-lp test-fill-timing-lp

fill-timing-lp:
	@$(MAKE) --no-print-directory $(LP_FILL_VARS) fill-timing

test-fill-timing-lp:
	@status=0; \
	$(MAKE) --no-print-directory $(LP_FILL_VARS) test-fill-timing || status=1; \
	$(MAKE) --no-print-directory $(LP_FILL_VARS) test-fill-input-hold || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Host and ADC input ports
# -----------------------------------------------------------------------------

# Every host link and ADC data input of the final DEF, timed to its
# registers in both modes at slow and fast with sign-off's parasitics and
# with those of the fill timing check, for the board timing sheet. Every
# slack must be positive, and shift-mode hold must keep the fill bar.
LP_PORT_DIR        = $(LP_CHECKS)/port-paths
LP_PORT_SPEF_signoff = $(LP_SIGNOFF_OUT)/parasitics/$(1).spef
LP_PORT_SPEF_fill  = $(LP_CHECKS)/fill-timing/with/$(TOP)_$(1).spef
LP_PORT_SDC_func   = $(LP_FUNC_SDC)
LP_PORT_SDC_shift  = $(SHIFT_SDC)
LP_PORT_HOLD_BAR_NS := 0.10
LP_PORT_CORNERS    := slow_1p08V_125C fast_1p32V_m40C
LP_PORT_NAMES      = sed -nE 's/^ *- (host_[a-z_]+|adc_[a-z_]+)(\[[0-9]+\])? .*DIRECTION INPUT \+ USE SIGNAL.*/\1\2/p' $(1) \
                         | grep -v '_clk$$'
LP_PORT_SESSIONS   = $(foreach mode,func shift,$(foreach corner,$(LP_PORT_CORNERS),$(foreach extraction,signoff fill,\
                         $(1)/$(mode)_$(corner)_$(extraction).tsv)))

# one session: MODE CORNER EXTRACTION
LP_PORT_SESSION = DEF=$(LP_RESULTS)/6_final.def LEFS="$(HANDOFF_LEFS)" LIBS="$(CORNER_LIBS_$(2))" SDC=$(LP_PORT_SDC_$(1)) \
                  SPEF=$(call LP_PORT_SPEF_$(3),$(2)) PORTS="$$(cat $(LP_PORT_DIR)/ports.txt)" MODE=$(1) CORNER=$(2) \
                  EXTRACTION=$(3) RESULT=$(LP_PORT_DIR)/$(1)_$(2)_$(3).tsv \
                  $(CHECK_TIMEOUT) $(call TIMING_CMD,scripts/port_paths.tcl,$(LP_PORT_DIR)/$(1)_$(2)_$(3).log) > /dev/null 2>&1 \
                  || echo "port-paths: $(1) at $(2) with $(3) parasitics ended with an error, see $(LP_PORT_DIR)/$(1)_$(2)_$(3).log"
LP_PORT_JUDGE   = python3 scripts/checks/port_table.py $(1) $(2) $(call LP_PORT_SESSIONS,$(3))

.PHONY: port-paths-lp test-port-paths-lp

port-paths-lp:
	@$(call REQUIRE,port-paths,$(LP_RESULTS)/6_final.def)
	@$(foreach corner,$(LP_PORT_CORNERS),$(foreach extraction,signoff fill,\
	    $(call REQUIRE,port-paths,$(call LP_PORT_SPEF_$(extraction),$(corner)));))
	@rm -rf $(LP_PORT_DIR); mkdir -p $(LP_PORT_DIR)
	@$(call LP_PORT_NAMES,$(LP_RESULTS)/6_final.def) > $(LP_PORT_DIR)/ports.txt; \
	test -s $(LP_PORT_DIR)/ports.txt || { echo "port-paths: FAIL, the final DEF has no host or ADC input"; exit 1; }
	@$(foreach mode,func shift,$(foreach corner,$(LP_PORT_CORNERS),\
	    ( $(call LP_PORT_SESSION,$(mode),$(corner),signoff) ) & ( $(call LP_PORT_SESSION,$(mode),$(corner),fill) ) &) wait;)
	@$(call LP_PORT_JUDGE,$(LP_PORT_HOLD_BAR_NS),$(LP_PORT_DIR)/port_paths.rst,$(LP_PORT_DIR))

# The results of port-paths-lp judged with a shift-mode hold bar above every
# port's hold must fail.
test-port-paths-lp:
	@$(call REQUIRE,test-port-paths,$(LP_PORT_DIR)/port_paths.rst)
	@$(call MUST_FAIL,port-paths,$(call LP_PORT_JUDGE,5.0,$(LP_PORT_DIR)/hold.rst,$(LP_PORT_DIR)),$(LP_PORT_DIR)/hold.log,^port-paths: FAIL.*: .* shift hold \+[0-9.]+ ns with fill against \+5\.000 ns)

# -----------------------------------------------------------------------------
# Released layouts beside 1.2
# -----------------------------------------------------------------------------

# Releases 1.0 to 2.1 keep the layouts of their runs while 1.2 is built in
# the same checkout. Make builds or finds each, and every DEF must have the
# checksum of its run.
LP_GUARD_10 ?= $(RESULTS)
LP_GUARD_11 ?= $(ECO_RESULTS)
LP_GUARD_20 ?= $(GRADE_RESULTS)
LP_GUARD_21 ?= $(ECO110_RESULTS)
LP_GUARD_DEFS = 1.0=r17=dac5f4045ec407e2934e8310a1ce78f25dff8db57fcde7ddbf5c8223145e11ea=$(LP_GUARD_10)/5_route.def \
                1.0=r17=60f87d73b6dc71224bd58d06b0c6772a5bcf8acba04b20a502d25a4ccab8ad39=$(LP_GUARD_10)/6_final.def \
                1.1=r19=1e2117604cc50682e28e9a98d8aefe928e27cff17db440cc11fba7849d7650c3=$(LP_GUARD_11)/6_final.def \
                2.0=r29=d6dc79b13aff7c43688e10943798a8d245fd09421ab60a4b0ece1e14567bf6d3=$(LP_GUARD_20)/5_route.def \
                2.0=r29=78ced07fb878cffb2af3cde08509275c09383073f43fffefb1c3820062d28990=$(LP_GUARD_20)/6_final.def \
                2.1=r34=8b25919dcc4d64f428dbbae326ecaebfff555850834df92e1679f8be7a68aa3b=$(LP_GUARD_21)/6_final.def
LP_GUARD_FILES = $(foreach entry,$(LP_GUARD_DEFS),$(lastword $(subst =, ,$(entry))))
RELEASE_LAYOUTS = python3 scripts/checks/release_layouts.py lp-guard $(1)

.PHONY: lp-guard test-lp-guard

lp-guard: $(LP_GUARD_FILES)
	@$(RELEASE_LAYOUTS) $(LP_GUARD_DEFS)

# A copy of the final DEF of 2.0 with one wire point moved by one database
# unit must fail the guard, which must name that copy alone.
test-lp-guard: $(LP_GUARD_FILES)
	@rm -rf $(LP_TESTS)/guard; mkdir -p $(LP_TESTS)/guard
	@awk '!done && match($$0, /NEW Metal2 \( [0-9]+ /) { \
	          split(substr($$0, RSTART, RLENGTH), part, " "); \
	          sub(/NEW Metal2 \( [0-9]+ /, "NEW Metal2 ( " part[4] + 1 " "); done = 1 } {print}' \
	    $(LP_GUARD_20)/6_final.def > $(LP_TESTS)/guard/6_final.def
	@! cmp -s $(LP_GUARD_20)/6_final.def $(LP_TESTS)/guard/6_final.def \
	    || { echo "test-lp-guard: FAIL, the wire was not moved"; exit 1; }
	@$(call MUST_FAIL,lp-guard,$(call RELEASE_LAYOUTS,$(subst $(LP_GUARD_20)/6_final.def,$(LP_TESTS)/guard/6_final.def,$(LP_GUARD_DEFS))),$(LP_TESTS)/guard/check.log,^lp-guard: FAIL, 1 of 6 DEFs differ from their runs: release 2\.0 \S*tests/guard/6_final\.def has sha256 [0-9a-f]{8}\.\.\.$(comma) run r29 has 78ced07f\.\.\.$$)

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# Sign-off, then every own check of 1.1, the floorplan and drop-in checks,
# the timing with metal fill, the port paths and the clock gates' enable
# timing on the 1.2 layout, and its hand-off. Each runs whether or not an earlier one failed. The guard of the
# released layouts builds four more layouts and runs beside this target.
signoff-lp: $(LP_GDS) $(LP_DESIGN)
	mkdir -p $(dir $(LP_SIGNOFF_OUT))
	status=0; \
	signoff run signoff/$(LP_NAME).toml $(SIGNOFF_FLAGS) --out $(LP_SIGNOFF_OUT) \
	    > $(LP_SIGNOFF_OUT).log 2>&1 || status=1; \
	tail -n 60 $(LP_SIGNOFF_OUT).log; \
	$(LP_MAKE) own-checks || status=1; \
	$(MAKE) --no-print-directory check-floorplan-lp || status=1; \
	$(MAKE) --no-print-directory drop-in-lp || status=1; \
	$(MAKE) --no-print-directory fill-timing-lp || status=1; \
	$(MAKE) --no-print-directory port-paths-lp || status=1; \
	$(MAKE) --no-print-directory gate-timing-lp || status=1; \
	$(LP_MAKE) handoff || status=1; \
	exit $$status

# The planted failure of every check that signoff-lp runs
tests-lp: $(LP_GDS) $(LP_DESIGN)
	status=0; \
	$(LP_MAKE) test-own-checks || status=1; \
	$(MAKE) --no-print-directory test-check-floorplan-lp || status=1; \
	$(MAKE) --no-print-directory test-drop-in-lp || status=1; \
	$(MAKE) --no-print-directory test-fill-timing-lp || status=1; \
	$(MAKE) --no-print-directory test-port-paths-lp || status=1; \
	$(MAKE) --no-print-directory test-gate-timing-lp || status=1; \
	$(LP_MAKE) test-handoff-check || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Tests of the release's own scripts, without a layout
# -----------------------------------------------------------------------------

LP_CASES      := tests/cases/lp
LP_CASE_TESTS  = $(LP_TESTS)/cases
DROP_IN_CASE   = python3 scripts/checks/drop_in.py $(LP_CASES)/drop_in/start.def $(1) $(LP_CASES)/drop_in/base.mk $(2)

.PHONY: test-drop-in test-lp-guard-cases

# The small placed case must pass with its cells moved, one resized and a
# clock gate added. Copies with a bank turned, the die wider, the last row,
# a pad or the die area gone, the pin moved, or a plan setting changed in
# the release's settings must fail, naming the difference.
test-drop-in:
	@rm -rf $(LP_CASE_TESTS)/drop-in; mkdir -p $(LP_CASE_TESTS)/drop-in
	@$(call DROP_IN_CASE,$(LP_CASES)/drop_in/placed.def,$(LP_CASES)/drop_in/release.mk) > $(LP_CASE_TESTS)/drop-in/same.log 2>&1 \
	    || { cat $(LP_CASE_TESTS)/drop-in/same.log; echo "test-drop-in: FAIL, the placed case did not pass"; exit 1; }
	@echo "test-drop-in: the placed case gave: $$(cat $(LP_CASE_TESTS)/drop-in/same.log)"
	@cd $(LP_CASE_TESTS)/drop-in && placed=$(CURDIR)/$(LP_CASES)/drop_in/placed.def && \
	sed 's/( 150000 250000 ) FS/( 150000 250000 ) N/' $$placed > turned.def && \
	sed 's/^DIEAREA ( 0 0 ) ( 400000 400000 )/DIEAREA ( 0 0 ) ( 400480 400000 )/' $$placed > wider.def && \
	sed '/^ROW ROW_2 /d' $$placed > short.def && \
	sed -e '/- u_pad_scan_in_0 /d' -e 's/^COMPONENTS 7 ;/COMPONENTS 6 ;/' $$placed > padless.def && \
	sed 's/FIXED ( 215000 45000 )/FIXED ( 215480 45000 )/' $$placed > pin.def && \
	sed '/^DIEAREA /d' $$placed > dieless.def && \
	sed 's/^export MACRO_HALO ?= 20/export MACRO_HALO = 30/' $(CURDIR)/$(LP_CASES)/drop_in/release.mk > halo.mk && \
	for copy in turned wider short padless pin dieless; do ! cmp -s $$placed $$copy.def || exit 1; done && \
	! cmp -s halo.mk $(CURDIR)/$(LP_CASES)/drop_in/release.mk \
	    || { echo "test-drop-in: FAIL, a fault was not planted"; exit 1; }
	@$(call MUST_FAIL,drop-in,$(call DROP_IN_CASE,$(LP_CASE_TESTS)/drop-in/turned.def,$(LP_CASES)/drop_in/release.mk),$(LP_CASE_TESTS)/drop-in/turned.log,^drop-in: FAIL, 1 differences .*: u_bank1\.u_macro is FIXED at \(150\.000, 250\.000\) N, 1\.0 has FIXED at \(150\.000, 250\.000\) FS$$)
	@$(call MUST_FAIL,drop-in,$(call DROP_IN_CASE,$(LP_CASE_TESTS)/drop-in/wider.def,$(LP_CASES)/drop_in/release.mk),$(LP_CASE_TESTS)/drop-in/wider.log,^drop-in: FAIL, 1 differences .*: die \( 0 0 \) \( 400480 400000 \), 1\.0 has \( 0 0 \) \( 400000 400000 \)$$)
	@$(call MUST_FAIL,drop-in,$(call DROP_IN_CASE,$(LP_CASE_TESTS)/drop-in/short.def,$(LP_CASES)/drop_in/release.mk),$(LP_CASE_TESTS)/drop-in/short.log,^drop-in: FAIL, 1 differences .*: core rows from x 100\.320 to 292\.320 um, the first at y 100\.800 um and the last at y 104\.580 um, 1\.0 has)
	@$(call MUST_FAIL,drop-in,$(call DROP_IN_CASE,$(LP_CASE_TESTS)/drop-in/padless.def,$(LP_CASES)/drop_in/release.mk),$(LP_CASE_TESTS)/drop-in/padless.log,^drop-in: FAIL, 1 differences .*: u_pad_scan_in_0 \(sg13g2_IOPadIn FIXED at \(180\.000, 0\.000\) N\) is missing$$)
	@$(call MUST_FAIL,drop-in,$(call DROP_IN_CASE,$(LP_CASE_TESTS)/drop-in/pin.def,$(LP_CASES)/drop_in/release.mk),$(LP_CASE_TESTS)/drop-in/pin.log,^drop-in: FAIL, 1 differences .*: pin scan_in\[0\] differs from 1\.0$$)
	@$(call MUST_FAIL,drop-in,$(call DROP_IN_CASE,$(LP_CASES)/drop_in/placed.def,$(LP_CASE_TESTS)/drop-in/halo.mk),$(LP_CASE_TESTS)/drop-in/halo.log,^drop-in: FAIL, 1 differences .*halo\.mk sets MACRO_HALO = 30$(comma) the floorplan check reads 20 from)
	@$(call MUST_FAIL,drop-in,$(call DROP_IN_CASE,$(LP_CASE_TESTS)/drop-in/dieless.def,$(LP_CASES)/drop_in/release.mk),$(LP_CASE_TESTS)/drop-in/dieless.log,^drop-in: FAIL, \S*dieless\.def has no units or die area$$)

# The two DEFs of the drop-in case stand for released layouts with their
# checksums. They must pass, and a copy with one coordinate changed, a file
# that does not exist and an entry with a short checksum must fail.
CASE_LAYOUTS = 1.0=r17=c454c0a0121d1bdf12f77dc4e488ddea5c8e98ee88659fb041623c81a1b27dc9=$(LP_CASES)/drop_in/start.def \
               1.1=r19=b1051568eb1575c80ebb7dab960c983008761b06a50d318b2cc3ec367918ec57=$(1)

test-lp-guard-cases:
	@rm -rf $(LP_CASE_TESTS)/layouts; mkdir -p $(LP_CASE_TESTS)/layouts
	@$(call RELEASE_LAYOUTS,$(call CASE_LAYOUTS,$(LP_CASES)/drop_in/placed.def)) > $(LP_CASE_TESTS)/layouts/same.log 2>&1 \
	    && grep -q '^lp-guard: PASS, 2 DEFs of releases 1.0, 1.1 equal to their runs$$' $(LP_CASE_TESTS)/layouts/same.log \
	    || { cat $(LP_CASE_TESTS)/layouts/same.log; echo "test-lp-guard-cases: FAIL, the case layouts did not pass"; exit 1; }
	@sed 's/( 104640 108360 )/( 104640 108361 )/' $(LP_CASES)/drop_in/placed.def > $(LP_CASE_TESTS)/layouts/changed.def
	@! cmp -s $(LP_CASES)/drop_in/placed.def $(LP_CASE_TESTS)/layouts/changed.def \
	    || { echo "test-lp-guard-cases: FAIL, the coordinate was not changed"; exit 1; }
	@$(call MUST_FAIL,lp-guard,$(call RELEASE_LAYOUTS,$(call CASE_LAYOUTS,$(LP_CASE_TESTS)/layouts/changed.def)),$(LP_CASE_TESTS)/layouts/changed.log,^lp-guard: FAIL, 1 of 2 DEFs differ from their runs: release 1\.1 \S*layouts/changed\.def has sha256 [0-9a-f]{8}\.\.\.$(comma) run r19 has b1051568\.\.\.$$)
	@$(call MUST_FAIL,lp-guard,$(call RELEASE_LAYOUTS,$(call CASE_LAYOUTS,$(LP_CASE_TESTS)/layouts/missing.def)),$(LP_CASE_TESTS)/layouts/missing.log,^lp-guard: FAIL, 1 of 2 DEFs differ from their runs: release 1\.1 \S*layouts/missing\.def does not exist$$)
	@$(call MUST_FAIL,lp-guard,$(call RELEASE_LAYOUTS,1.0=r17=c454c0a0=$(LP_CASES)/drop_in/start.def),$(LP_CASE_TESTS)/layouts/short.log,^lp-guard: FAIL, unparsed entry .1\.0=r17=c454c0a0=)

# The port sessions of the first 1.2 layout, before its new clock gates, must
# pass with no bar and fail the bar of +0.10 ns on the three ADC inputs that
# keep less with fill. Copies with the functional setup of host_tx_ready at
# -0.010 ns, a slack unreadable and a session missing must fail.
PORT_CASES  = $(LP_CASES)/port_paths
PORT_TESTS  = $(LP_CASE_TESTS)/port-table

.PHONY: test-port-table

test-port-table:
	@rm -rf $(PORT_TESTS); mkdir -p $(PORT_TESTS)
	@$(call LP_PORT_JUDGE,0,$(PORT_TESTS)/same.rst,$(PORT_CASES)) > $(PORT_TESTS)/same.log 2>&1 \
	    && grep -q '^port-paths: PASS, 25 ports' $(PORT_TESTS)/same.log \
	    || { cat $(PORT_TESTS)/same.log; echo "test-port-table: FAIL, the recorded sessions did not pass without a bar"; exit 1; }
	@echo "test-port-table: the recorded sessions gave: $$(cat $(PORT_TESTS)/same.log)"
	@$(call MUST_FAIL,port-paths,$(call LP_PORT_JUDGE,0.10,$(PORT_TESTS)/bar.rst,$(PORT_CASES)),$(PORT_TESTS)/bar.log,^port-paths: FAIL.*: adc_data\[10\] shift hold \+0\.087 ns with fill against \+0\.100 ns$(comma) adc_data\[3\] shift hold \+0\.090 ns with fill against \+0\.100 ns$(comma) adc_data\[5\] shift hold \+0\.096 ns with fill against \+0\.100 ns$$)
	@mkdir -p $(PORT_TESTS)/setup $(PORT_TESTS)/unread $(PORT_TESTS)/missing
	@cp $(PORT_CASES)/*.tsv $(PORT_TESTS)/setup/; cp $(PORT_CASES)/*.tsv $(PORT_TESTS)/unread/; cp $(PORT_CASES)/*.tsv $(PORT_TESTS)/missing/
	@awk -F'\t' -v OFS='\t' '$$2 == "host_tx_ready" {$$3 = "-0.0100"} {print}' $(PORT_CASES)/func_fast_1p32V_m40C_fill.tsv \
	    > $(PORT_TESTS)/setup/func_fast_1p32V_m40C_fill.tsv
	@sed -E '2s/^(port\t[^\t]+\t[^\t]+\t[^\t]+\t)[^\t]+/\1n\/a/' $(PORT_CASES)/shift_slow_1p08V_125C_signoff.tsv \
	    > $(PORT_TESTS)/unread/shift_slow_1p08V_125C_signoff.tsv
	@rm $(PORT_TESTS)/missing/func_slow_1p08V_125C_signoff.tsv
	@! cmp -s $(PORT_CASES)/func_fast_1p32V_m40C_fill.tsv $(PORT_TESTS)/setup/func_fast_1p32V_m40C_fill.tsv \
	    && ! cmp -s $(PORT_CASES)/shift_slow_1p08V_125C_signoff.tsv $(PORT_TESTS)/unread/shift_slow_1p08V_125C_signoff.tsv \
	    || { echo "test-port-table: FAIL, a fault was not planted"; exit 1; }
	@$(call MUST_FAIL,port-paths,$(call LP_PORT_JUDGE,0,$(PORT_TESTS)/setup.rst,$(PORT_TESTS)/setup),$(PORT_TESTS)/setup.log,^port-paths: FAIL.*: host_tx_ready func setup -0\.010 ns with fill against \+0\.000 ns$$)
	@$(call MUST_FAIL,port-paths,$(call LP_PORT_JUDGE,0,$(PORT_TESTS)/unread.rst,$(PORT_TESTS)/unread),$(PORT_TESTS)/unread.log,^port-paths: FAIL$(comma) unparsed value .n/a. in .*shift_slow_1p08V_125C_signoff\.tsv$$)
	@$(call MUST_FAIL,port-paths,$(call LP_PORT_JUDGE,0,$(PORT_TESTS)/missing.rst,$(PORT_TESTS)/missing),$(PORT_TESTS)/missing.log,^port-paths: FAIL$(comma) .*func_slow_1p08V_125C_signoff\.tsv does not exist$$)
