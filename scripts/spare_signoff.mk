# -----------------------------------------------------------------------------
# spare_signoff.mk : sign-off, checks and hand-off of the base and of 1.3
# -----------------------------------------------------------------------------

# Included by the Makefile after scripts/metal_eco.mk. The own checks and the
# hand-off of release 1.2 run on the base and on the 1.3 layout in a make of
# their own whose command line names each layout's files, as for 1.2.

SPARE_SIGNOFF_OUT ?= $(BUILD)/signoff/$(SPARE_NAME)
METAL_SIGNOFF_OUT ?= $(BUILD)/signoff/$(METAL_NAME)
SPARE_CHECKS      := $(SPARE)/checks
METAL_CHECKS      := $(METAL)/checks

SPARE_PATHS = FINAL_ODB=$(SPARE_RESULTS)/6_final.odb \
              FINAL_DEF=$(SPARE_RESULTS)/6_final.def \
              FINAL_NETLIST=$(SPARE_RESULTS)/6_final.v \
              FINAL_GDS=$(SPARE_GDS) \
              SCAN_REPORT=$(SPARE_RESULTS)/scan_chains.tsv \
              UTILIZATION_NETLIST=$(LP_NETLIST) \
              FLOORPLAN_DEF=$(SPARE_RESULTS)/2_floorplan.def \
              FUNC_SDC=$(LP_FUNC_SDC) \
              RTL_FILES="$(LP_RTL_FILES)" \
              CHECKS_DIR=$(SPARE_CHECKS) \
              HANDOFF=$(SPARE)/handoff \
              BANK_TABLE=runs/bank_distance_spare.rst

METAL_PATHS = FINAL_ODB=$(METAL_RESULTS)/6_final.odb \
              FINAL_DEF=$(METAL_RESULTS)/6_final.def \
              FINAL_NETLIST=$(METAL_RESULTS)/6_final.v \
              FINAL_GDS=$(METAL_GDS) \
              SCAN_REPORT=$(METAL_RESULTS)/scan_chains.tsv \
              UTILIZATION_NETLIST=$(LP_NETLIST) \
              FLOORPLAN_DEF=$(SPARE_RESULTS)/2_floorplan.def \
              FUNC_SDC=$(LP_FUNC_SDC) \
              RTL_FILES="$(METAL_RTL_FILES)" \
              CHECKS_DIR=$(METAL_CHECKS) \
              X_RESET_ID=BADC5002 \
              HANDOFF=$(METAL)/handoff \
              BANK_TABLE=runs/bank_distance_metal.rst

SPARE_MAKE = $(MAKE) --no-print-directory $(SPARE_PATHS)
METAL_MAKE = $(MAKE) --no-print-directory $(METAL_PATHS)

LEVEL_TARGETS := own-checks test-own-checks $(OWN_CHECKS) $(addprefix test-,$(OWN_CHECKS)) \
                 handoff handoff-check test-handoff-check

.PHONY: signoff-spare tests-spare signoff-metal tests-metal signoff-metal-eco \
        $(addsuffix -spare,$(LEVEL_TARGETS)) $(addsuffix -metal,$(LEVEL_TARGETS))

$(addsuffix -spare,$(LEVEL_TARGETS)): %-spare: $(LP_DESIGN)
	@$(SPARE_MAKE) $*

$(addsuffix -metal,$(LEVEL_TARGETS)): %-metal: $(METAL_DESIGN)
	@$(METAL_MAKE) $*

# -----------------------------------------------------------------------------
# Floorplan, scan and drop-in checks
# -----------------------------------------------------------------------------

# The base's placed layout, and the final layout of 1.3 without its wiring,
# against the plan's rules and the settings of 1.0.
.PHONY: check-floorplan-spare test-check-floorplan-spare check-floorplan-metal \
        drop-in-spare test-drop-in-spare drop-in-metal test-drop-in-metal

check-floorplan-spare: $(SPARE_RESULTS)/3_place.def
	tclsh scripts/check_floorplan.tcl $< flow/config.mk $(CHECK_LEFS)

# A copy of the placed DEF with one bank turned by 90 degrees must fail.
test-check-floorplan-spare: $(SPARE_RESULTS)/3_place.def
	mkdir -p $(SPARE)/check-floorplan
	sed -E '/u_bank0\.u_macro RM_/ s/\) (N|FS) ;/) W ;/' $< > $(SPARE)/check-floorplan/rotated.def
	grep -q 'u_bank0.u_macro RM_.*) W ;' $(SPARE)/check-floorplan/rotated.def
	status=0; tclsh scripts/check_floorplan.tcl $(SPARE)/check-floorplan/rotated.def flow/config.mk $(CHECK_LEFS) \
	    > $(SPARE)/check-floorplan/rotated.log || status=$$?; \
	test $$status -eq 1
	grep 'u_bank0.u_macro is turned by 90 degrees' $(SPARE)/check-floorplan/rotated.log

check-floorplan-metal: $(METAL_RESULTS)/6_final.def scripts/strip_routes.awk
	mkdir -p $(METAL)/check-floorplan
	awk -f scripts/strip_routes.awk $< > $(METAL)/check-floorplan/final_unrouted.def
	tclsh scripts/check_floorplan.tcl $(METAL)/check-floorplan/final_unrouted.def flow/config.mk $(CHECK_LEFS)

# Both parts drop into the boards of 1.0: the die, core rows, macros, pad ring
# and pins of each final DEF must equal those of the placed layout of 1.0.
SPARE_START_PLACED ?= $(RESULTS)/3_place.def
LEVEL_DROP_IN       = python3 scripts/checks/drop_in.py $(SPARE_START_PLACED) $(1) flow/config.mk flow/spare/config.mk

drop-in-spare: $(SPARE_RESULTS)/6_final.def $(SPARE_START_PLACED)
	@$(call VERDICT,drop-in,$(call LEVEL_DROP_IN,$(SPARE_RESULTS)/6_final.def),$(SPARE)/drop_in.log)

drop-in-metal: $(METAL_RESULTS)/6_final.def $(SPARE_START_PLACED)
	@$(call VERDICT,drop-in,$(call LEVEL_DROP_IN,$(METAL_RESULTS)/6_final.def),$(METAL)/drop_in.log)

# A copy of each final DEF with bank 5 one site further east must fail,
# naming that bank.
LEVEL_BANK_MOVED = awk '/- u_core\.u_xbar\.u_bank5\.u_macro / && match($$0, /\( [0-9]+ /) { \
                       $$0 = substr($$0, 1, RSTART + 1) (substr($$0, RSTART + 2, RLENGTH - 3) + 480) substr($$0, RSTART + RLENGTH - 1) } \
                       {print}' $(1) > $(2); \
                   ! cmp -s $(1) $(2) || { echo "test-drop-in: FAIL, bank 5 was not found in $(1)"; exit 1; }
LEVEL_DROP_IN_FAILS = ^drop-in: FAIL, 1 differences .*: u_core\.u_xbar\.u_bank5\.u_macro is FIXED at \([0-9.]+, [0-9.]+\) FS, 1.0 has

test-drop-in-spare: $(SPARE_RESULTS)/6_final.def $(SPARE_START_PLACED)
	@rm -rf $(SPARE)/tests/drop-in; mkdir -p $(SPARE)/tests/drop-in
	@$(call LEVEL_BANK_MOVED,$(SPARE_RESULTS)/6_final.def,$(SPARE)/tests/drop-in/moved.def)
	@$(call MUST_FAIL,drop-in,$(call LEVEL_DROP_IN,$(SPARE)/tests/drop-in/moved.def),$(SPARE)/tests/drop-in/check.log,$(LEVEL_DROP_IN_FAILS))

test-drop-in-metal: $(METAL_RESULTS)/6_final.def $(SPARE_START_PLACED)
	@rm -rf $(METAL)/tests/drop-in; mkdir -p $(METAL)/tests/drop-in
	@$(call LEVEL_BANK_MOVED,$(METAL_RESULTS)/6_final.def,$(METAL)/tests/drop-in/moved.def)
	@$(call MUST_FAIL,drop-in,$(call LEVEL_DROP_IN,$(METAL)/tests/drop-in/moved.def),$(METAL)/tests/drop-in/check.log,$(LEVEL_DROP_IN_FAILS))

# -----------------------------------------------------------------------------
# Clock wiring of 1.3
# -----------------------------------------------------------------------------

# Every clock net of 1.3 keeps the wiring of the base.
.PHONY: clock-wiring-metal test-clock-wiring-metal

clock-wiring-metal test-clock-wiring-metal: %-metal:
	@$(MAKE) --no-print-directory FINAL_DEF=$(METAL_RESULTS)/6_final.def CLOCK_WIRING_START=$(SPARE_RESULTS)/6_final.def \
	    FUNC_SDC=$(LP_FUNC_SDC) CHECKS_DIR=$(METAL_CHECKS) $*

# -----------------------------------------------------------------------------
# Timing with metal fill
# -----------------------------------------------------------------------------

# The sign-off table comes from each build's own sign-off report, and
# shift-mode input hold must keep +0.10 ns with fill, as in 1.2.
SPARE_FILL_VARS = FINAL_DEF=$(SPARE_RESULTS)/6_final.def FINAL_GDS=$(SPARE_GDS) FUNC_SDC=$(LP_FUNC_SDC) \
                  CHECKS_DIR=$(SPARE_CHECKS) FILL_RELEASE=1.3-base FILL_INPUT_HOLD_BAR_NS=0.10 \
                  FILL_SIGNOFF_REPORT=$(SPARE_SIGNOFF_OUT)/report.json
METAL_FILL_VARS = FINAL_DEF=$(METAL_RESULTS)/6_final.def FINAL_GDS=$(METAL_GDS) FUNC_SDC=$(LP_FUNC_SDC) \
                  CHECKS_DIR=$(METAL_CHECKS) FILL_RELEASE=1.3 FILL_INPUT_HOLD_BAR_NS=0.10 \
                  FILL_SIGNOFF_REPORT=$(METAL_SIGNOFF_OUT)/report.json

.PHONY: fill-timing-spare test-fill-timing-spare fill-timing-metal test-fill-timing-metal

fill-timing-spare:
	@$(MAKE) --no-print-directory $(SPARE_FILL_VARS) fill-timing

fill-timing-metal:
	@$(MAKE) --no-print-directory $(METAL_FILL_VARS) fill-timing

test-fill-timing-spare:
	@status=0; \
	$(MAKE) --no-print-directory $(SPARE_FILL_VARS) test-fill-timing || status=1; \
	$(MAKE) --no-print-directory $(SPARE_FILL_VARS) test-fill-input-hold || status=1; \
	exit $$status

test-fill-timing-metal:
	@status=0; \
	$(MAKE) --no-print-directory $(METAL_FILL_VARS) test-fill-timing || status=1; \
	$(MAKE) --no-print-directory $(METAL_FILL_VARS) test-fill-input-hold || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Host and ADC input ports
# -----------------------------------------------------------------------------

# The port table of 1.2 on each final DEF, with its own sign-off parasitics
# and those of its fill timing check: LEVEL_DIR RESULTS SIGNOFF_OUT
LEVEL_PORT_SESSION = DEF=$(2)/6_final.def LEFS="$(HANDOFF_LEFS)" LIBS="$(CORNER_LIBS_$(5))" SDC=$(LP_PORT_SDC_$(4)) \
                     SPEF=$(if $(filter signoff,$(6)),$(3)/parasitics/$(5).spef,$(1)/checks/fill-timing/with/$(TOP)_$(5).spef) \
                     PORTS="$$(cat $(1)/checks/port-paths/ports.txt)" MODE=$(4) CORNER=$(5) \
                     EXTRACTION=$(6) RESULT=$(1)/checks/port-paths/$(4)_$(5)_$(6).tsv \
                     $(CHECK_TIMEOUT) $(call TIMING_CMD,scripts/port_paths.tcl,$(1)/checks/port-paths/$(4)_$(5)_$(6).log) > /dev/null 2>&1 \
                     || echo "port-paths: $(4) at $(5) with $(6) parasitics ended with an error, see $(1)/checks/port-paths/$(4)_$(5)_$(6).log"
LEVEL_PORT_PATHS   = $(call REQUIRE,port-paths,$(2)/6_final.def); \
                     $(foreach corner,$(LP_PORT_CORNERS),$(call REQUIRE,port-paths,$(3)/parasitics/$(corner).spef); \
                         $(call REQUIRE,port-paths,$(1)/checks/fill-timing/with/$(TOP)_$(corner).spef);) \
                     rm -rf $(1)/checks/port-paths; mkdir -p $(1)/checks/port-paths; \
                     $(call LP_PORT_NAMES,$(2)/6_final.def) > $(1)/checks/port-paths/ports.txt; \
                     test -s $(1)/checks/port-paths/ports.txt || { echo "port-paths: FAIL, the final DEF has no host or ADC input"; exit 1; }; \
                     $(foreach mode,func shift,$(foreach corner,$(LP_PORT_CORNERS),\
                         ( $(call LEVEL_PORT_SESSION,$(1),$(2),$(3),$(mode),$(corner),signoff) ) & \
                         ( $(call LEVEL_PORT_SESSION,$(1),$(2),$(3),$(mode),$(corner),fill) ) &) wait;) \
                     $(call LP_PORT_JUDGE,$(LP_PORT_HOLD_BAR_NS),$(1)/checks/port-paths/port_paths.rst,$(1)/checks/port-paths)

.PHONY: port-paths-spare test-port-paths-spare port-paths-metal test-port-paths-metal

port-paths-spare:
	@$(call LEVEL_PORT_PATHS,$(SPARE),$(SPARE_RESULTS),$(SPARE_SIGNOFF_OUT))

port-paths-metal:
	@$(call LEVEL_PORT_PATHS,$(METAL),$(METAL_RESULTS),$(METAL_SIGNOFF_OUT))

# Each level's results judged with a shift-mode hold bar above every port's
# hold must fail.
test-port-paths-spare test-port-paths-metal: test-port-paths-%:
	@$(call REQUIRE,test-port-paths,$(BUILD)/$(subst metal,metal_eco,$*)/checks/port-paths/port_paths.rst)
	@$(call MUST_FAIL,port-paths,$(call LP_PORT_JUDGE,5.0,$(BUILD)/$(subst metal,metal_eco,$*)/checks/port-paths/hold.rst,$(BUILD)/$(subst metal,metal_eco,$*)/checks/port-paths),$(BUILD)/$(subst metal,metal_eco,$*)/checks/port-paths/hold.log,^port-paths: FAIL.*: .* shift hold \+[0-9.]+ ns with fill against \+5\.000 ns)

# -----------------------------------------------------------------------------
# Clock gates' enable timing
# -----------------------------------------------------------------------------

SPARE_GATE_PATHS = FINAL_DEF=$(SPARE_RESULTS)/6_final.def HANDOFF=$(SPARE)/handoff CHECKS_DIR=$(SPARE_CHECKS) \
                   GATE_NETLIST=$(LP_NETLIST) GATE_COUNT=$(LP_GATE_COUNT) GATE_RELEASE=1.3
METAL_GATE_PATHS = FINAL_DEF=$(METAL_RESULTS)/6_final.def HANDOFF=$(METAL)/handoff CHECKS_DIR=$(METAL_CHECKS) \
                   GATE_NETLIST=$(METAL_NETLIST) GATE_COUNT=$(LP_GATE_COUNT) GATE_RELEASE=1.3

.PHONY: gate-timing-spare test-gate-timing-spare gate-timing-metal test-gate-timing-metal

gate-timing-spare test-gate-timing-spare: %-spare:
	@$(MAKE) --no-print-directory $(SPARE_GATE_PATHS) $*

gate-timing-metal test-gate-timing-metal: %-metal:
	@$(MAKE) --no-print-directory $(METAL_GATE_PATHS) $*

# -----------------------------------------------------------------------------
# Released layouts beside 1.3
# -----------------------------------------------------------------------------

# Releases 1.0 to 1.2 keep the layouts of their runs while the base and 1.3
# are built in the same checkout.
METAL_GUARD_DEFS = $(LP_GUARD_DEFS) \
                   1.2=r37=94d474bb56cdfa9f072e6a812a9ec1473ab2392637b898eaf8946bb9b6297226=$(LP_RESULTS)/5_route.def \
                   1.2=r37=d76048eb27e6ad149dd5b77477d45237d54936d8a0837aff0bcd33378f2a44af=$(LP_RESULTS)/6_final.def
METAL_GUARD_FILES = $(foreach entry,$(METAL_GUARD_DEFS),$(lastword $(subst =, ,$(entry))))
METAL_LAYOUTS     = python3 scripts/checks/release_layouts.py metal-guard $(1)

.PHONY: metal-guard test-metal-guard

metal-guard: $(METAL_GUARD_FILES)
	@$(call METAL_LAYOUTS,$(METAL_GUARD_DEFS))

# A copy of the routed DEF of 1.2 with one wire point moved by one database
# unit must fail the guard, which must name that copy alone.
test-metal-guard: $(METAL_GUARD_FILES)
	@rm -rf $(METAL)/tests/guard; mkdir -p $(METAL)/tests/guard
	@awk '!done && match($$0, /NEW Metal2 \( [0-9]+ /) { \
	          split(substr($$0, RSTART, RLENGTH), part, " "); \
	          sub(/NEW Metal2 \( [0-9]+ /, "NEW Metal2 ( " part[4] + 1 " "); done = 1 } {print}' \
	    $(LP_RESULTS)/5_route.def > $(METAL)/tests/guard/5_route.def
	@! cmp -s $(LP_RESULTS)/5_route.def $(METAL)/tests/guard/5_route.def \
	    || { echo "test-metal-guard: FAIL, the wire was not moved"; exit 1; }
	@$(call MUST_FAIL,metal-guard,$(call METAL_LAYOUTS,$(subst $(LP_RESULTS)/5_route.def,$(METAL)/tests/guard/5_route.def,$(METAL_GUARD_DEFS))),$(METAL)/tests/guard/check.log,^metal-guard: FAIL, 1 of 8 DEFs differ from their runs: release 1\.2 \S*tests/guard/5_route\.def has sha256 [0-9a-f]{8}\.\.\.$(comma) run r37 has 94d474bb\.\.\.$$)

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# Sign-off, then every own check of 1.2, the floorplan, drop-in and spare
# checks, the timing with metal fill, the port paths and the clock gates'
# enable timing on the base, and its hand-off. Each runs whether or not an
# earlier one failed.
signoff-spare: $(SPARE_GDS) $(LP_DESIGN)
	mkdir -p $(dir $(SPARE_SIGNOFF_OUT))
	status=0; \
	signoff run signoff/$(SPARE_NAME).toml $(SIGNOFF_FLAGS) --out $(SPARE_SIGNOFF_OUT) \
	    > $(SPARE_SIGNOFF_OUT).log 2>&1 || status=1; \
	tail -n 60 $(SPARE_SIGNOFF_OUT).log; \
	$(SPARE_MAKE) own-checks || status=1; \
	$(MAKE) --no-print-directory check-floorplan-spare || status=1; \
	$(MAKE) --no-print-directory drop-in-spare || status=1; \
	$(MAKE) --no-print-directory spares-spare || status=1; \
	$(MAKE) --no-print-directory fill-timing-spare || status=1; \
	$(MAKE) --no-print-directory port-paths-spare || status=1; \
	$(MAKE) --no-print-directory gate-timing-spare || status=1; \
	$(SPARE_MAKE) handoff || status=1; \
	exit $$status

# The planted failure of every check that signoff-spare runs
tests-spare: $(SPARE_GDS) $(LP_DESIGN)
	status=0; \
	$(SPARE_MAKE) test-own-checks || status=1; \
	$(MAKE) --no-print-directory test-check-floorplan-spare || status=1; \
	$(MAKE) --no-print-directory test-drop-in-spare || status=1; \
	$(MAKE) --no-print-directory test-spares-spare || status=1; \
	$(MAKE) --no-print-directory test-fill-timing-spare || status=1; \
	$(MAKE) --no-print-directory test-port-paths-spare || status=1; \
	$(MAKE) --no-print-directory test-gate-timing-spare || status=1; \
	$(SPARE_MAKE) test-handoff-check || status=1; \
	exit $$status

# The same on 1.3, with the clock wiring check against the base and the
# comparison of its masks with those of the base.
signoff-metal: $(METAL_GDS) $(METAL_DESIGN)
	mkdir -p $(dir $(METAL_SIGNOFF_OUT))
	status=0; \
	signoff run signoff/$(METAL_NAME).toml $(SIGNOFF_FLAGS) --out $(METAL_SIGNOFF_OUT) \
	    > $(METAL_SIGNOFF_OUT).log 2>&1 || status=1; \
	tail -n 60 $(METAL_SIGNOFF_OUT).log; \
	$(METAL_MAKE) own-checks || status=1; \
	$(MAKE) --no-print-directory check-floorplan-metal || status=1; \
	$(MAKE) --no-print-directory drop-in-metal || status=1; \
	$(MAKE) --no-print-directory spares-metal || status=1; \
	$(MAKE) --no-print-directory masks-metal || status=1; \
	$(MAKE) --no-print-directory clock-wiring-metal || status=1; \
	$(MAKE) --no-print-directory fill-timing-metal || status=1; \
	$(MAKE) --no-print-directory port-paths-metal || status=1; \
	$(MAKE) --no-print-directory gate-timing-metal || status=1; \
	$(METAL_MAKE) handoff || status=1; \
	exit $$status

tests-metal: $(METAL_GDS) $(METAL_DESIGN)
	status=0; \
	$(METAL_MAKE) test-own-checks || status=1; \
	$(MAKE) --no-print-directory test-drop-in-metal || status=1; \
	$(MAKE) --no-print-directory test-spares-metal || status=1; \
	$(MAKE) --no-print-directory test-masks-metal || status=1; \
	$(MAKE) --no-print-directory test-clock-wiring-metal || status=1; \
	$(MAKE) --no-print-directory test-fill-timing-metal || status=1; \
	$(MAKE) --no-print-directory test-port-paths-metal || status=1; \
	$(MAKE) --no-print-directory test-gate-timing-metal || status=1; \
	$(METAL_MAKE) test-handoff-check || status=1; \
	exit $$status

# Both layouts of 1.3 from RTL, each signed off with every own check, in
# turn, so that one sign-off runs at a time.
signoff-metal-eco: $(SPARE_GDS) $(METAL_GDS)
	status=0; \
	$(MAKE) --no-print-directory signoff-spare || status=1; \
	$(MAKE) --no-print-directory signoff-metal || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Spares and masks
# -----------------------------------------------------------------------------

# Every spare of the base as the plan leaves it, and those of 1.3 with only
# the spares that the ECO stage lists in use. The planted failures are the
# small cases of make test-check-spares. The masks of 1.3 must equal those
# of the base outside the metal, via and fill layers, and a copy of the
# base's GDS with one gate poly shape moved must fail that comparison.
.PHONY: spares-spare test-spares-spare spares-metal test-spares-metal masks-metal test-masks-metal

spares-spare:
	@$(MAKE) --no-print-directory check-spares DEF=$(SPARE_RESULTS)/6_final.def

spares-metal:
	@$(MAKE) --no-print-directory check-spares DEF=$(METAL_RESULTS)/6_final.def SPARES_USED=$(METAL_RESULTS)/used_spares.txt

test-spares-spare test-spares-metal:
	@$(MAKE) --no-print-directory test-check-spares

masks-metal:
	@$(MAKE) --no-print-directory check-masks BASE_GDS=$(SPARE_GDS) CHANGED_GDS=$(METAL_GDS)

test-masks-metal:
	@$(MAKE) --no-print-directory test-check-masks-gds GDS=$(SPARE_GDS)

# -----------------------------------------------------------------------------
# Early sign-off
# -----------------------------------------------------------------------------

# The constraints of each level against the base's placed DEF, with its
# chains stitched. Release 1.3 places no cell of its own, so its constraints
# are held to the same DEF.
.PHONY: early-spare early-metal

early-spare: $(SPARE_RESULTS)/3_place.def
	signoff run signoff/$(SPARE_NAME).toml --early $< --out $(BUILD)/signoff-early-spare

early-metal: $(SPARE_RESULTS)/3_place.def $(METAL_DESIGN)
	signoff run signoff/$(METAL_NAME).toml --early $< --out $(BUILD)/signoff-early-metal

# -----------------------------------------------------------------------------
# Spare power
# -----------------------------------------------------------------------------

# The spare cells' share of sign-off's power table at the workload, apart
# from the synthesized cells: SIGNOFF_OUT
SPARE_POWER = table=$(1)/power/instances.tsv; \
              test -s $$table || { echo "spare-power: FAIL, $$table does not exist, so the spares' power cannot be read"; exit 1; }; \
              awk -F'\t' 'NR > 1 && $$1 ~ /^spare_[0-9]+_/ { count++; total += $$NF; if ($$2 ~ /sdf/) { flops++; clocked += $$NF } } \
                  END { if (!count) { print "spare-power: FAIL, no spare cell in the power table"; exit 1 } \
                        printf "spare-power: %d spare cells draw %.4f mW, of which %d flip-flops %.4f mW\n", \
                            count, total * 1000, flops, clocked * 1000 }' $$table

.PHONY: spare-power-spare spare-power-metal

spare-power-spare:
	@$(call SPARE_POWER,$(SPARE_SIGNOFF_OUT))

spare-power-metal:
	@$(call SPARE_POWER,$(METAL_SIGNOFF_OUT))
