# Badlands-CSP

Badlands-CSP is the coherent chirp integrator of an HF oblique sounder
receiver, a full chip in IHP SG13G2. It takes 14-bit ADC samples at 64 Msps,
dechirps and decimates them to 16 Msps complex baseband, transforms blocks of
512 samples, tracks the phase and start-time drift of the strongest echo, and
adds every block coherently into a plane of 64 frequency cells by 128 delay
bins held in eight SRAM banks. A 25 MHz host link carries configuration in and
plane dumps out. The core runs at 103 MHz, the chip has a 75-pad ring, and the
level `badlands` is implemented flat with one correction lane (`LANES` = 1).
Release 2.0 is a speed grade of the same chip with the core at 110 MHz.

![Placed cell density of the routed chip](doc/layout.png)

The picture shows the cell density of the routed chip of run r16, whose
cells and wires run r17 repeats (release 1.1 adds 17 cells beside the
command processor, too few to show): the bank quad in the south-east with the
crossbar in the spine between its columns, the transform RAM pairs in the
north-west, the front end in the west column and the host link in the
north-east corner beside the `host_clk` pad.

![Placed cell density of the routed 110 MHz grade](doc/layout_110.png)

The second picture is the routed layout of release 2.0 (run r24, drawn by
`make doc/layout_110.png`). The bands along the pin edge of every bank are
its 64 read registers, each under the macro pin that it samples.

## Status

Three releases stand. **Release 2.0, the 110 MHz grade, is signed off
(SIGNOFF PASS) in run r24** at commit 4e64954. **Release 1.1 is signed off
in run r19** at commit b896d92, and **release 1.0 in run r17** at commit
b2083d7 (own checks at a1a343a), and again in run r20 at commit b896d92.
At the release bars of `signoff run --release` all three fail on the same
one item, the chip bench's mutant score, and release 2.0 misses the
shift-mode input hold by 1 ps when timed with its metal fill, which
sign-off's extraction does not see (below). The layouts and figures of the
three releases are those of these runs. Run r29 rebuilt all three layouts
from a clean clone of commit 807d5ad (the 1.0 DEFs equal to those of r17,
sign-off's slacks equal to those of r17, r19 and r24), and the figures of
timing with fill, of the release bars of 1.0 and of the survivors come from
runs r27 to r30 at commits 807d5ad and ceb3175.

Release 2.0 is the function of release 1.1 on a new layout with `core_clk`
at 9.09 ns in the functional mode, closed by physical design alone. The
patched copies of 1.1 are synthesized with the released settings, so the
netlist equals that of 1.1, and laid out from the start with the grade's own
settings (`flow/grade_110/config.mk`, which includes the settings of 1.0),
hooks, constraints (`constraints/badlands_110_*.sdc`), design description
and build folder (section 11 of the physical design description). The
floorplan takes the widest core of 651 rows that the die allows and stops
above 52%, and the 64 read registers of each bank are moved under the macro
pins that they sample. Run r24 is `make signoff-110 SIGNOFF_FLAGS="--record
-j 10"` on a clean clone of commit 4e64954: synthesis, the grade's layout to
the filled GDS with seal ring, `signoff run signoff/badlands_110.toml` with
every check at both modes and three corners and its goal of `period_ns` at
most 9.09, the seven own checks and the floorplan check on the grade's
layout. The timing was met on the first routed layout (run r23), so no ECO
stage was needed on the routed database.

Release 1.1 adds one function to 1.0, an interrupt enable for each error
source of `STATUS` in `CONTROL[6:3]` (`ERROR_IRQ_ENABLE`), by a functional
ECO on the routed database of 1.0. The released RTL, bench and model stay as
they are. The patches in `eco/` are applied to copies in the build folder,
and a scripted stage inserts the 17 new cells into the routed database of
1.0 without moving any of its cells (section 10 of the physical design
description, run records r18 and r19). Run r19 is `make signoff-eco
SIGNOFF_FLAGS="--record -j 10"` on a clean clone of commit b896d92: the whole
1.0 layout, the ECO stage, `signoff run signoff/badlands_eco1.toml` with every
check at both modes and three corners, its frozen table and goals, and the
seven own checks on the ECO layout. Run r21 repeated it from a clean clone
of commit 902ae27, after the grade's files had landed, with `--release`, and
every check passed but the mutant release bar. Run r26 repeated it without
`--release` from a clean clone of commit 05f8fa5, with the whole grade in:
SIGNOFF PASS with every own check passing. The 1.0 layout that both built
is equal to that of run r17 byte for byte.

Run r17 is `make signoff SIGNOFF_FLAGS="--record -j 12"` on a clean clone of
commit b2083d7: synthesis, the layout flow to the filled GDS with seal ring,
`signoff run` with every check, and the seven own checks, which ran at
commit a1a343a (the scan shift check's count of output port wires, section
2.1 of the project's sign-off checks). The hand-off views were built by
`make handoff` on the same build. Run r20 signed 1.0 off again at commit
b896d92, with its `record` check within 2% of r17.

`signoff run --release` was run once for each release: 1.0 in run r30,
1.1 in run r21 and 2.0 in run r25. All three end `SIGNOFF FAIL` on one
item, the mutant check. At a release it counts only the chip bench, which
catches 25 of the 30 mutants of each release's draw over all modules
(83.3%) against a bar of 85%. Every other check passed there, but the DRC
at the release bars ran without the kit's extra rules, which sign-off
leaves out at a release of over 10,000 cells (they ran in the sign-off
runs r17, r19 and r24). Every survivor of the three draws was tried again
at the ports in run r28 (section 4.3 of the verification plan, two to four
attempts each). Mutants 8, 23 and 30 change no output at all, 19 shows only
with `scan_en` high, 20 (1.0 only) only outside the reset rules, and 24
only with two correction lanes. No sequence that a release run may use
exposes any of them, so the bench is unchanged, 1.1 and 2.0 were not run at
the bars again, and the mutant bar stays open in all three releases.

Sign-off's timing is judged without metal fill. Its extraction sees neither
the router's fill in the final DEF nor the denser fill that the GDS step
adds (`make fill-extraction-110`), and it takes no pending row for a check
that passes, so the own check `fill-timing` stands in (section 2.8 of the
project's sign-off checks). It joins both kinds of fill to VSS, extracts
with and without them in one session, and times both modes at slow and
fast. In run r29 at commit ceb3175 it passed on releases 1.0 and 1.1 and
failed on 2.0, where the shift-mode hold from `host_rx_data[7]` at the slow
corner is -0.001 ns with fill (+0.049 ns without). That miss is open for
release 2.0. Grounded fill overstates the load that fill adds to the clock
tree and to the data path alike, so with floating fill the miss is likely
smaller, by an amount that the check does not measure. The released layout
is not changed.

### Release 2.0

The table gives each target of the grade against its measured value, from
run r24 unless a row names another source. Every other figure is that of
release 1.1 below.

| Target | Specification | Measured (r24) | Source |
|---|---|---|---|
| Core clock | 9.09 ns at slow, 1.08 V, 125 C, 5% OCV, 0.291 ns setup uncertainty | `period_ns` 9.09, goal met | sign-off `sdc`, `goals` |
| Setup, func | no violation | +0.273 ns slow, +3.515 ns typical, +4.288 ns fast | sign-off `slack` |
| Hold, func | no violation | +0.329 ns slow, +0.194 ns typical, +0.104 ns fast | sign-off `slack` |
| Shift mode | 25 MHz, no violation | setup +9.832 ns slow, +13.317 ns typical, +15.110 ns fast; hold +0.049 ns slow (an input port), +0.194 ns typical, +0.103 ns fast | sign-off `slack` |
| Timing with metal fill (run r29) | no violation in either mode at slow and fast, with the fill of the DEF and of the GDS step | **missed**: shift-mode hold from `host_rx_data[7]` at slow -0.001 ns (+0.049 ns without fill); setup func slow +0.168 ns, hold func fast +0.104 ns, bank reads +0.719 ns, `irq` +0.453 ns; grounded fill overstates the added load, so the miss is likely smaller | own check `fill-timing-110`, [doc/checks.rst](doc/checks.rst) section 4.4 |
| Worst setup path | | drift estimator CORDIC stage, `stage1_y[17]` to `stage2_x[17]`, 48 stages | [runs/r24_grade_release.rst](runs/r24_grade_release.rst) |
| Bank paths | distance and slack per bank | 1,431 to 2,038 um, worst setup +0.731 ns, hold +0.117 ns | own check `bank-distance`, [runs/bank_distance_110.rst](runs/bank_distance_110.rst) |
| Read registers | in the bank's channel, within about 100 um of the pins | all 512 in their channels, at most 43.1 um from their pins | `make stage-report-110` |
| Utilization | 52% on the floorplan | 51.93% on the widest 651-row core, 2,464.32 x 2,460.78 um (55.37% routed, not a limit) | own check `utilization` |
| Host clock insertion | at most 3.5 ns | 1.350 ns at slow | own check `host-insertion` |
| Clock-path slew | 0.25 ns | 0.218 ns worst, slow | own check `clock-slew` |
| Block retirement, latency | 3,000 cycles, 24 cycles | 2,516 cycles, 20 cycles, every bank at 4 | bench `workload` at 9.09 ns |
| Static IR drop | at most 3% per rail | 0.207% on VDD, 0.248% on VSS | sign-off `ir` |
| Power | none; workload at typical, an estimate | 34.95 mW (33.89 mW in 1.1 at 9.7 ns) | sign-off `power` |
| Cells | | 39,224 synthesized, 50,668 after routing | sign-off `size`, `placement` |
| DRC, LVS | clean | 0 markers, every density rule met; 25 of 25 items | sign-off `drc`, `lvs` |
| Mutants, coverage | 26 of 30, 90% | 27 of 30, 18 of 20; 99.26% and 98.69% | sign-off `mutants`, `coverage` |
| Release bars | `signoff run --release` passes | **missed** in run r25 on mutants alone: chip bench 25 of 30 (survivors 8, 24, 30; 19 and 23 only by the gate monitor bench); DRC there without the kit's extra rules | sign-off `--release`, verification plan section 4.3 |

### Release 1.1

The table gives the ECO's own bounds and what changed from 1.0, from run
r19. Every other figure of the table of 1.0 below is the same in r19, to the
figure given there, except where this table says otherwise.

| Item | Bound or target | Measured (r19) | Source |
|---|---|---|---|
| Cells added | at most 17, the cells of the change | 17 | sign-off `goals`, `frozen` |
| Cells removed, moved, resized | none | 0, 0, 0 | sign-off `goals`, `frozen` |
| Nets rerouted | at most 100 | 84 (17 new, 24 with a changed pin, 43 moved by the router) | sign-off `goals` |
| Frozen 1.0 layout | ports, pins, pin order, outline, placement, clock tree | unchanged, but for the four new clock sinks | sign-off `frozen` |
| New clock sinks | each on a leaf with fewer than eight sinks | leaves of 6, 7, 7 and 8 sinks after, no buffer added | ECO report |
| Scan | the four registers stitched, two per chain | 3,506 and 3,506 flip-flops, all stitched, shift hold +0.087 ns | floorplan check on the ECO layout, own check `scan-shift`, sign-off `slack` |
| Equivalence | final netlist equal to the patched RTL and its synthesis | proved (138 compare points of the RTL check rest on random runs) | sign-off `equiv`, `rtl` |
| Error interrupt | interface specification, section 3.1 | 12 of 12 bench runs pass, new cases in four of them | sign-off `bench` |
| Setup / hold | as 1.0 | +0.382 ns / +0.087 ns | sign-off `slack` |
| Timing with metal fill (run r29) | no violation in either mode at slow and fast | met: setup func slow +0.239 ns (a bank read), shift-mode input hold +0.054 ns at slow, hold func fast +0.084 ns | own check `fill-timing-eco` |
| Static IR drop | at most 3% per rail | 0.198% VDD, 0.248% VSS | sign-off `ir` |
| DRC, LVS | clean | 0 markers, 25 of 25 items | sign-off `drc`, `lvs` |
| Utilization | 52% on the floorplan of 1.0 | 52.00% with the patched synthesis (55.45% after the ECO, not a limit) | own check `utilization` |
| Power | none; an estimate | 33.89 mW | sign-off `power` |
| Cells | | 39,224 synthesized, 50,871 after the ECO | sign-off `size`, `placement` |
| Release bars | `signoff run --release` passes | **missed** in run r21 on mutants alone: chip bench 25 of 30 (survivors 8, 24, 30; 19 and 23 only by the gate monitor bench); DRC there without the kit's extra rules | sign-off `--release`, verification plan section 4.3 |

### Release 1.0

The table gives each target of the specification against its measured value
and the check that measured it. The figures come from run r17 unless a row names
another source. The board timing margins come from the hand-off sheet of run
r17, equal to that of run r16.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup | 9.7 ns at slow, 1.08 V, 125 C, 5% OCV, 3% uncertainty | +0.382 ns worst slack | sign-off `slack` |
| Hold, both modes | no violation at slow, typical and fast | +0.087 ns worst slack (fast) | sign-off `slack` |
| Shift mode | 25 MHz, every domain on `core_clk` | +10.44 ns setup (an output), +0.087 ns hold | sign-off `slack` |
| Timing with metal fill | no violation in either mode at slow and fast, with the fill of the DEF and of the GDS step | met in run r29: setup func slow +0.239 ns (`bank1_rdata_q[42]`), shift-mode hold +0.054 ns at slow (`host_rx_data[7]`), hold func fast +0.084 ns; sign-off's extraction sees no fill | own check `fill-timing`, [doc/checks.rst](doc/checks.rst) section 4.4 |
| Host link budgets | 26.0 ns in and out, 2 ns input hold, 10 pF | met; at the pins 10.34 ns setup and 1.43 ns hold margin in, 5.75 ns out | sign-off `slack`, board timing sheet |
| ADC budget | 6.2 ns max, 1.0 ns min input delay | met; 8.19 ns setup and 0.48 ns hold margin | sign-off `slack`, board timing sheet |
| Host clock insertion | at most 3.5 ns from the pad | 1.512 ns at slow | own check `host-insertion` |
| Block retirement | at most 3,000 core cycles | 2,516 cycles | bench `workload` |
| Accumulation latency | at most 24 cycles, the same for every bank | 20 cycles, every bank read at 4 | bench `workload` |
| Bank paths | distance and slack per bank | 1,387 to 2,071 um, worst setup +0.424 ns, hold +0.114 ns | own check `bank-distance`, [runs/bank_distance.rst](runs/bank_distance.rst) |
| Static IR drop | at most 3% per rail | 0.198% on VDD (2.37 mV), 0.248% on VSS (2.98 mV), fed at the twelve pad straps | sign-off `ir` |
| Utilization | 52% at RTL freeze, on the floorplan | 51.99% (55.44% routed, not a limit) | own check `utilization` |
| Clock-path slew | 0.25 ns in both modes | 0.204 ns worst, slow corner | own check `clock-slew` |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | 5.000 um smallest | own check `tm2-spacing` |
| DRC | no violation | 0 markers, every density rule met | sign-off `drc` |
| LVS | clean | 25 of 25 items, 241,168 instances | sign-off `lvs` |
| Mutants | 26 of 30, 14 of 20 in control logic | 27 of 30, 18 of 20 (chip bench alone 25 of 30) | sign-off `mutants` |
| Release bars | `signoff run --release` passes | **missed** in run r30 on mutants alone: chip bench 25 of 30 (survivors 8, 20, 24; 19 and 23 only by the gate monitor bench); DRC there without the kit's extra rules | sign-off `--release`, verification plan section 4.3 |
| Coverage | 90% of lines and branches | 99.26% and 98.69% | sign-off `coverage` |
| Power | none; workload at typical, an estimate | 33.87 mW | sign-off `power` |
| Cells | about 31,000 planned | 39,169 synthesized, 50,854 after routing | sign-off `size`, `placement` |

## Closed and open

Closed, with the check that covers each:

- Specification, interface specification, design review with the plan
  review, the second review, the routed design review (LR-1 to LR-11), the
  ECO review of release 1.1 (E-1 to E-8, R3-1 to R3-3), the speed grade
  review (S-1, S-2, R4-1 to R4-3) and the review of 2.0 and the open items
  (R5-1, R5-2, O-1 to O-4), reference model and cases, RTL, testbench and
  gate monitor bench.
- Release 1.0: every sign-off check of run r17 (`SIGNOFF PASS`), and the
  seven own checks: scan shift with and without routed delays, four-state
  reset, bank distances, host clock insertion, floorplan utilization,
  TopMetal2 spacing and clock-path slew.
- Timing with metal fill for releases 1.0 and 1.1: `fill-timing` and
  `fill-timing-eco` pass in run r29 (worst setup +0.239 ns, shift-mode input
  hold +0.054 ns, both at slow), and the check fails on its three planted
  faults.
- The survivors of every release's mutant draw are decided (run r28,
  verification plan section 4.3), and each release has been run at the
  release bars once (runs r30, r21, r25).
- Release 1.1: every sign-off check of run r19 on the ECO configuration
  (`SIGNOFF PASS`), its frozen table and goals, the seven own checks and the
  floorplan and scan check on the ECO layout, each own check with its
  planted failure. The patches, the patched model's tests and the ECO
  configuration's lock, design and bench checks run in CI. Run r26 shows
  that a clean checkout with the whole grade still builds the 1.0 layout of
  r17 and signs 1.1 off (`SIGNOFF PASS`).
- Release 2.0: every sign-off check of run r24 on the grade's configuration
  (`SIGNOFF PASS`, `period_ns` 9.09), the seven own checks and the floorplan
  check on the grade's layout, each with its planted failure, and the
  grade's hand-off views. The grade's lock, design and bench checks (the
  locked bench at 9.09 ns) and its floorplan gate run in CI.
- The bank read registers of every bank lie in its channel within 43 um of
  their pins in release 2.0 (R3-3 of 1.1).
- Pads at their lead slots with 16 host pads on the north edge, the core ring
  strapped to all twelve core supply pads, the host clock domain beside its
  pad, a 0.25 ns clock-path limit, and metal fill that passes every density
  rule.
- Hand-off views from `make handoff` (1.0), `make handoff-eco` (1.1) and
  `make handoff-110` (2.0): GDS, LEF abstract, Liberty at three corners,
  netlists with and without physical cells, SPEF per corner, mode SDCs and
  the board timing sheet, each read back.
- `runs/signoff.csv` recorded from run r17 (1.0), run r19 (1.1) and run r24
  (2.0).

Open, and weaknesses found:

- Release bars: the chip bench alone catches 25 of 30 mutants (83.3%,
  bar 85%) in every release, so `signoff run --release` ended `SIGNOFF
  FAIL` on this item alone for 1.0 (run r30), 1.1 (run r21) and 2.0 (run
  r25). No port sequence that a release run may use exposes survivors 8,
  19, 20, 23, 24 or 30 (run r28, two to four attempts each). The DRC of
  those runs left out the kit's extra rules.
- Timing with metal fill in release 2.0: with fill the shift-mode hold from
  `host_rx_data[7]` at slow is -0.001 ns (`make fill-timing-110`, run r29).
  The grounded fill of the check overstates the added load, so the miss
  is likely smaller in silicon, by an unmeasured amount. Sign-off's own
  timing of every release is without fill, and it takes no pending row for
  the gap.
- In release 2.0 the shift mode's input hold at `host_rx_data[7]` keeps
  +0.049 ns at the slow corner (+0.126 ns in that mode and corner in 1.1), since the
  test-mode clock reaches the host input registers through the whole
  `core_clk` tree. It meets the limit. No ECO stage was written to widen
  it.
- In release 2.0 the `irq` output keeps 0.66 ns of its one-core-cycle
  bound at the slow corner, against 1.08 ns in 1.1.
- In release 2.0 the clock tree reaches the bank read registers about
  0.32 ns before their macros (bank 4: register 2.523 ns, `A_CLK`
  2.841 ns, `make stage-report-110` on the final database), so the read
  path gives up skew that the plan allowed to be useful. It does not limit
  (+0.731 ns), and a later layout can balance it.
- The ECO stage of 1.1 finds its start nets by structure in the netlist of
  1.0 and stops if a structure differs. It serves this database only, and
  the equivalence checks of sign-off are what prove the inserted logic.
- In release 1.1 and 2.0 a persistent `OVERRANGE` can let an enabled `irq`
  drop for one core cycle when the host's clear meets no ADC word (interface
  specification, section 4). The bench tests the set meeting its clear on
  `OVERRANGE` only.
- The extraction that sign-off runs does not see metal fill: the grade's
  final DEF gives the same parasitics with and without its 554,034 fill
  shapes (`make fill-extraction-110`, run r23), and the GDS fill is not in
  the DEF at all. `fill-timing` stands in with grounded fill, at the slow
  and fast corners only, without crosstalk, and without the slew,
  capacitance and fanout limits.
- With fill the worst functional setup path of 1.0 and 1.1 moves to a bank
  read (`bank1_rdata_q[42]`, +0.239 ns), whose registers lie up to 500 um
  from their macro pins (R3-3).
- Static IR is fed at twelve ideal points at the pad straps, without the pad
  ring's rails or the pads' own current.
- Power and IR rest on a run without cell delays at the typical corner, and
  are estimates.

## Building

The project needs the installed tools of its machine: the sign-off command
`signoff`, OpenROAD-flow-scripts, OpenROAD, Yosys, Verilator, KLayout and the
team's synthesis, layout, simulation and equivalence tools, whose versions and
roles are listed in [tools/README.rst](tools/README.rst). The PDK is IHP
SG13G2 in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model checks, case rebuild, sign-off's lock, design, bench, coverage and mutants, the reset start bench, the patches of 1.1 with the patched model's tests and lock, design and bench on the ECO configuration, lock, design and bench on the grade's configuration at 9.09 ns and the grade's floorplan gate, the flow through placement with its gates, the floorplan and power source checks with their failing tests, equivalence and early sign-off, and the fill timing judge on recorded results |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish`, `gds` | the flow stage by stage, each leaving a database and a DEF |
| `make signoff` | the whole flow to GDS, `signoff run`, then the own checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make own-checks`, `make test-own-checks` | scan shift, four-state reset, bank distances, host insertion, utilization, TopMetal2 spacing, clock slew, and their planted failures |
| `make handoff` | the hand-off views of the routed chip, read back and listed with their sizes |
| `make eco-sources`, `eco-synth`, `eco` | release 1.1: the patched copies, their synthesis, and the ECO layout from the routed database of 1.0 (which it builds first) |
| `make signoff-eco` | the ECO layout, `signoff run` on `signoff/badlands_eco1.toml`, then the own checks on the ECO layout |
| `make own-checks-eco`, `test-own-checks-eco`, `check-floorplan-eco`, `test-check-floorplan-eco` | the own checks and the floorplan and scan check on the ECO layout, with their planted failures |
| `make handoff-eco` | the hand-off views of release 1.1 |
| `make synth-110`, `floorplan-110`, `place-110`, `cts-110`, `grt-110`, `route-110`, `finish-110`, `gds-110` | release 2.0: the grade's flow stage by stage in `build/grade_110` |
| `make signoff-110` | the grade from synthesis to GDS, `signoff run` on `signoff/badlands_110.toml`, then the own checks and the floorplan check on its layout |
| `make own-checks-110`, `test-own-checks-110`, `check-floorplan-110`, `test-check-floorplan-110`, `handoff-110` | the own checks, the floorplan check and the hand-off views of release 2.0 |
| `make stage-report-110`, `fill-extraction-110`, `power-sources-110` | the grade's timing on global routes with each bank's read registers apart, its fill extraction comparison, its supply feed points |
| `make fill-timing`, `fill-timing-eco`, `fill-timing-110` and their `test-` forms | timing of each release's final layout with its metal fill, joined to VSS, beside sign-off's slacks, and the check's three planted faults |
| `make pictures`, `make doc/layout.png`, `make pictures-110`, `make doc/layout_110.png` | placement pictures, congestion maps and the pictures above |

`bash .ci/run` installs what the checks need and runs `make ci`.

## Documents

| Document | Content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | function, arithmetic, schedules, resets, units, limits |
| [doc/interface.rst](doc/interface.rst) | ports, host link packets, registers, ordering |
| [doc/physical.rst](doc/physical.rst) | floorplan, pad ring, clocks, power grid, scan, port budgets, fill, the ECO of 1.1 and the 110 MHz grade |
| [doc/integration.rst](doc/integration.rst) | hand-off views, package, supplies, board timing sheet, resets, modes |
| [doc/pads.rst](doc/pads.rst) | pad list and bonding map |
| [doc/design_review.rst](doc/design_review.rst) | review findings and their cover, the ECO review of 1.1, the speed grade review of 2.0, the review of the open items |
| [doc/verification.rst](doc/verification.rst) | the testbench, its runs and the mutant survivors |
| [doc/model.rst](doc/model.rst) | the reference model and its cases |
| [doc/checks.rst](doc/checks.rst) | the project's own sign-off checks, timing with metal fill among them |
| [eco/](eco/) | the patches of release 1.1 to the RTL, model and bench |
| [runs/](runs/) | run table, run records and the sign-off record |
