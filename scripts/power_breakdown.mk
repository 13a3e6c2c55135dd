# -----------------------------------------------------------------------------
# power_breakdown.mk : power of release 1.1 by class, unit and cell kind
# -----------------------------------------------------------------------------

# Included by the Makefile after scripts/eco_signoff.mk. Sign-off's power
# check runs alone on the final layout of 1.1 into a folder of its own, and
# the breakdown is written from its report, with the register groups of the
# patched RTL and their load counts from the workload, and the trial
# synthesis with clock gate inference (make synth-lp-trial).

POWER_SIGNOFF  := $(BUILD)/signoff/$(ECO_NAME)_power
POWER_GROUPS   := $(BUILD)/lp/power
POWER_TRIAL    := $(BUILD)/lp/trial
POWER_TESTS    := $(BUILD)/lp/tests
POWER_CASES    := tests/cases/power_breakdown
POWER_REPORT   := runs/power_breakdown_11.rst
POWER_SCRIPT   := scripts/power/power_breakdown.py
POWER_LIBERTY  := $(firstword $(KIT_TYP_LIBS))
POWER_CORE     := badlands_core
POWER_CLOCK    := core_clk

relative        = $(patsubst $(CURDIR)/%,%,$(1))

.PHONY: power-breakdown test-power-breakdown

# -----------------------------------------------------------------------------
# Sign-off's power check on the final layout of 1.1
# -----------------------------------------------------------------------------

$(POWER_SIGNOFF)/report.json: $(ECO_RESULTS)/6_final.def $(ECO_GDS) $(ECO_NETLIST) $(ECO_DESIGN) \
                              signoff/$(ECO_NAME).toml signoff/badlands.limits.toml \
                              constraints/badlands_func.sdc constraints/badlands_shift.sdc
	mkdir -p $(BUILD)/signoff
	signoff run signoff/$(ECO_NAME).toml --only power -j $(NUM_CORES) --out $(POWER_SIGNOFF) \
	    > $(POWER_SIGNOFF).log 2>&1 || { tail -n 30 $(POWER_SIGNOFF).log; rm -f $@; exit 1; }
	tail -n 3 $(POWER_SIGNOFF).log

# -----------------------------------------------------------------------------
# Register groups of the patched RTL and their loads in the workload
# -----------------------------------------------------------------------------

# The core as synthesis reads it, flat, with every feedback multiplexer made
# a register enable and no synchronous reset taken out of the logic.
$(POWER_GROUPS)/core.json: $(ECO_DESIGN) $(wildcard rtl/*.v)
	mkdir -p $(POWER_GROUPS)
	yosys -q -l $(POWER_GROUPS)/elaborate.log -p "$(foreach lib,$(KIT_TYP_LIBS),read_liberty -lib $(lib);) \
	    read_slang --ignore-assertions --top $(POWER_CORE) $(ECO_RTL_FILES); \
	    proc; opt_clean; opt_dff -nosdff; opt_clean; write_json $@"

$(POWER_GROUPS)/groups.json: $(POWER_GROUPS)/core.json scripts/power/enable_groups.py
	python3 scripts/power/enable_groups.py $< $(POWER_CLOCK) $(POWER_GROUPS)
	yosys -q -l $(POWER_GROUPS)/write.log -p "read_json $(POWER_GROUPS)/core_monitor.json; \
	    write_verilog -noattr $(POWER_GROUPS)/core_flat.v"

# The chip bench's run that sign-off's power check takes (the one named
# after the workload, at the first clock's period), with the elaborated core
# in place of the RTL below the chip top.
POWER_BENCH    = $(shell python3 -c 'import json; d = json.load(open("$(ECO_DESIGN)")); \
                     print(d["bench"]["top"], " ".join(d["bench"]["files"]))')
POWER_WORKLOAD = $(shell python3 -c 'import json; d = json.load(open("$(ECO_DESIGN)")); \
                     print([run for run in d["bench"]["plusargs"] if "workload" in run][0], \
                           "+period_ns=%g" % d["clocks"][0]["period_ns"])')

$(POWER_GROUPS)/enables.log: $(POWER_GROUPS)/groups.json
	bench="$(POWER_BENCH)"; \
	$(call SIM_RTL_CMD,$${bench%% *},$(addprefix $(CURDIR)/,$(filter %/$(TOP).v,$(ECO_RTL_FILES))) \
	    $(POWER_GROUPS)/core_flat.v $(POWER_GROUPS)/enable_monitor.v $$(for file in $${bench#* }; do echo $(CURDIR)/$$file; done)) \
	    $(POWER_WORKLOAD) > $@.tmp 2>&1 || { tail -n 20 $@.tmp; exit 1; }
	grep -q '^BENCH PASS' $@.tmp || { tail -n 20 $@.tmp; echo "power-breakdown: FAIL, the workload run on the elaborated core did not pass"; exit 1; }
	mv $@.tmp $@

# -----------------------------------------------------------------------------
# Breakdown
# -----------------------------------------------------------------------------

power-breakdown: $(POWER_SIGNOFF)/report.json $(POWER_GROUPS)/enables.log $(POWER_TRIAL)/registers.tsv $(POWER_SCRIPT)
	python3 $(POWER_SCRIPT) $(call relative,$(POWER_SIGNOFF)) $(call relative,$(POWER_GROUPS)) \
	    $(POWER_LIBERTY) $(POWER_REPORT) \
	    --trial $(call relative,$(POWER_TRIAL)) --trial-note "$(SYNTH_GATING_NOTE)"
	@echo "power-breakdown: wrote $(POWER_REPORT)"

# -----------------------------------------------------------------------------
# Failing tests on planted reports
# -----------------------------------------------------------------------------

# Each case is a copy of the small report in tests/cases with one fault,
# and the breakdown must stop on it with exit status 1 and the message
# given. The copy as committed must pass the report and table checks and
# stop at the first file it does not hold.
test-power-breakdown:
	@rm -rf $(POWER_TESTS); mkdir -p $(POWER_TESTS)
	@tests=$(call relative,$(POWER_TESTS)); \
	plant() { mkdir -p $$tests/$$1/power; cp $(POWER_CASES)/report.json $$tests/$$1/report.json; \
	          cp $(POWER_CASES)/instances.tsv $$tests/$$1/power/instances.tsv; }; \
	expect() { status=0; python3 $(POWER_SCRIPT) $$tests/$$1 $$tests/$$1 $(POWER_LIBERTY) $$tests/$$1/out.rst \
	               > $$tests/$$1.log 2>&1 || status=$$?; \
	           if [ $$status -ne 1 ] || ! grep -qxF "power-breakdown: FAIL, $$2" $$tests/$$1.log; then \
	               echo "test-power-breakdown: FAIL, case $$1 did not stop with: $$2"; cat $$tests/$$1.log; exit 1; fi; \
	           echo "test-power-breakdown: $$1: $$(cat $$tests/$$1.log)"; }; \
	plant committed; \
	expect committed "$$tests/committed/power/clocks.log: cannot be read (No such file or directory)"; \
	plant header; head -n 1 $(POWER_CASES)/instances.tsv > $$tests/header/power/instances.tsv; \
	expect header "$$tests/header/power/instances.tsv:1: the per-instance table has its header and no rows"; \
	plant absent; rm $$tests/absent/power/instances.tsv; \
	expect absent "$$tests/absent/power/instances.tsv: cannot be read (No such file or directory), so there is no per-instance table"; \
	plant garbled; sed -E '4s/^(([^\t]*\t){3}).*/\1/' $(POWER_CASES)/instances.tsv > $$tests/garbled/power/instances.tsv; \
	expect garbled "$$tests/garbled/power/instances.tsv:4: 4 fields, 6 expected"; \
	plant figure; sed '/"clock_power_mw"/d' $(POWER_CASES)/report.json > $$tests/figure/report.json; \
	line=$$(grep -n '"figures"' $$tests/figure/report.json | cut -d: -f1); \
	expect figure "$$tests/figure/report.json:$$line: no figure clock_power_mw"; \
	plant total; sed -E 's/("power_mw": )[0-9.]+/\199.0/' $(POWER_CASES)/report.json > $$tests/total/report.json; \
	rows=$$(awk -F'\t' 'NR > 1 {sum += $$6} END {printf "%.4f", sum * 1e3}' $(POWER_CASES)/instances.tsv); \
	expect total "$$tests/total/power/instances.tsv: the rows add up to $$rows mW and $$tests/total/report.json gives 99.0000 mW"; \
	echo "test-power-breakdown: PASS, every planted fault stopped the breakdown with its message"
