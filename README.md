# Badlands-CSP

Badlands-CSP is the coherent chirp integrator of an HF oblique sounder
receiver, a full chip in IHP SG13G2. It takes 14-bit ADC samples at 64 Msps,
dechirps and decimates them to 16 Msps complex baseband, transforms blocks of
512 samples, tracks the phase and start-time drift of the strongest echo, and
adds every block coherently into a plane of 64 frequency cells by 128 delay
bins held in eight SRAM banks. A 25 MHz host link carries configuration in and
plane dumps out. The core runs at 103 MHz, the chip has a 75-pad ring, and the
level `badlands` is implemented flat with one correction lane (`LANES` = 1).
Release 2.0 is a speed grade of the same chip with the core at 110 MHz, and
release 2.1 is its layout with a hold delay cell on ten input paths of the
shift mode. Release 1.2 is the 103 MHz part of release 1.1 with 19 more clock
gates, laid out anew on the floorplan of 1.0 as a drop-in part, and draws
13% less power. Release 1.3 gives that part a base with 42 groups of spare
cells and makes one change of function on it in the metal and via layers
alone: a write of `CONTROL` with `ARM` set clears `STATUS.DONE`, and `ID`
reads 0xBADC5002. Release 1.4 adds a March C- test of the twelve SRAMs that
the host starts, on a new layout with spare cells, with a stuck-at scan
pattern set of its final netlist and a timed capture mode, and `ID` reads
0xBADC5003. Its RTL also mends three faults of function that releases 1.0
to 1.3 share: an arm that loses a block complete at it, a trigger held high
through the ADC reset that starts a sweep, and measurement registers that
an arm left set.

![Routed layout](doc/layout_test.png)

Routed layout of release 1.4 (run r49). The colours give the density of
standard cells in squares of 25 um, from blue (low) to red (full), and the
labelled dark red blocks are the twelve SRAMs. Wires and the supply grid are
not drawn. Each yellow cross marks a group of spare cells. The eight banks
stand in two columns, banks 0 to 3 in the west and banks 4 to 7 in the
east, with the crossbar and the lanes in the
dense spine between them. The four transform RAMs lie in two pairs along
the north edge, and the pad ring surrounds the core. The layout of release 1.3 is drawn in
[doc/layout_metal.png](doc/layout_metal.png).

## Targets and results

Each column names the run of its figures, and a cell names its own run where
it differs (records in `runs/`, table in `runs/runs.csv`). Timing is at the
slow corner (1.08 V, 125 C) with 5% OCV unless marked. The
[releases document](doc/releases.rst) gives the sources and all other figures.

| Target | Specification | 1.0 (r17) | 1.1 (r19) | 2.0 (r24) | 2.1 (r34) | 1.2 (r37) | 1.3 base (r41) | 1.3 (r41) | 1.4 (r49) |
|---|---|---|---|---|---|---|---|---|---|
| Core clock | 9.7 ns (103 MHz), 9.09 ns (110 MHz) in 2.0 and 2.1 | 9.7 ns | 9.7 ns | 9.09 ns | 9.09 ns | 9.7 ns | 9.7 ns | 9.7 ns | 9.7 ns |
| Setup, func | no violation, 3% uncertainty | +0.382 ns | +0.382 ns | +0.273 ns | +0.273 ns | +1.257 ns | +1.229 ns | +1.229 ns | +0.702 ns |
| Hold, both modes | no violation at slow, typical, fast | +0.087 ns fast | +0.087 ns fast | +0.049 ns shift input | +0.103 ns shift fast | +0.088 ns fast | +0.089 ns fast | +0.089 ns fast | +0.077 ns fast, capture as well |
| Shift mode setup | 25 MHz | +10.44 ns | +10.44 ns | +9.832 ns | +9.832 ns | +10.73 ns | +10.30 ns | +10.30 ns | +10.36 ns, capture as well |
| Timing with metal fill | no violation in either mode, slow and fast; 2.1, 1.2 and 1.3: shift input hold at least +0.10 ns | met, +0.239 ns setup, +0.054 ns hold (r29) | met, +0.239 ns, +0.054 ns (r29) | **missed**, shift hold -0.001 ns (r29) | met, +0.168 ns setup, +0.176 ns shift input hold | met, +1.081 ns setup, +0.064 ns hold, +0.153 ns shift input hold | met, +1.026 ns setup, +0.081 ns hold, +0.236 ns shift input hold | met, +1.026 ns, +0.080 ns, +0.236 ns | met, +0.576 ns setup, +0.077 ns hold, +0.198 ns shift input hold |
| Host link | 26.0 ns in and out, 2 ns input hold, 10 pF | met | met | met | met, hold margin 1.86 ns | met, hold margin 1.35 ns | met, hold margin 1.28 ns | met, hold margin 1.28 ns | met, hold margin 1.39 ns |
| ADC | 6.2 ns max, 1.0 ns min input delay | met | met | met | met, hold margin 0.71 ns | met, hold margin 0.39 ns | met, hold margin 0.39 ns | met, hold margin 0.39 ns | met, hold margin 0.41 ns |
| Host clock insertion | at most 3.5 ns | 1.512 ns | 1.512 ns | 1.350 ns | 1.350 ns | 1.579 ns | 1.574 ns | 1.574 ns | 1.547 ns |
| Block retirement | at most 3,000 core cycles | 2,516 | 2,516 | 2,516 | 2,516 | 2,516 | 2,516 | 2,516 | 2,516 |
| Accumulation latency | at most 24 cycles, the same for every bank | 20, every bank at 4 | 20, every bank at 4 | 20, every bank at 4 | 20, every bank at 4 | 20, every bank at 4 | 20, every bank at 4 | 20, every bank at 4 | 20, every bank at 4 |
| Cells | about 31,000 | 39,169 synthesized, 50,854 routed | 39,224, 50,871 | 39,224, 50,668 | 39,224, 50,678 | 39,226, 51,464 | 39,226, 52,011 with 504 spares | 39,258, 52,011, 13 spares used, no cell changed | 40,455 synthesized, 53,791 routed with 1,232 spares |
| SRAMs, pads | 12, 75 | 12, 75 | 12, 75 | 12, 75 | 12, 75 | 12, 75 | 12, 75 | 12, 75 | 12, 75 |
| Utilization | 52% on the floorplan | 51.99% | 52.00% | 51.93% | 51.93% | 51.99% | 51.99%, spares apart | 51.99% | **missed**, 52.25% |
| Static IR drop | at most 3% per rail | 0.198% VDD, 0.248% VSS | 0.198%, 0.248% | 0.207%, 0.248% | 0.207%, 0.248% | 0.168%, 0.210% | 0.19%, 0.23% | 0.19%, 0.25% | 0.19%, 0.24% |
| Clock-path slew | 0.25 ns | 0.204 ns | 0.204 ns | 0.218 ns | 0.218 ns | 0.225 ns | 0.226 ns | 0.226 ns | 0.231 ns |
| DRC, LVS | clean, no waiver | 0 markers, 25 of 25 | 0, 25 of 25 | 0, 25 of 25 | 0, 25 of 25 | 0, 25 of 25 | 0, 25 of 25 | 0, 25 of 25 | 0, 25 of 25 |
| Coverage | 90% of lines and branches | 99.26%, 98.69% | 99.26%, 98.69% | 99.26%, 98.69% | 99.26%, 98.69% | 99.30%, 98.80% | 99.3%, 98.8% | 99.3%, 98.8% | 99.19%, 98.66% |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 | 26 of 30, 18 of 20, new draw | draw of 1.2, chip bench 26 of 30 (r42) | new draw, chip bench 26 of 30 (r42) | new draw, 28 of 30, 18 of 20, chip bench 26 of 30 |
| Release bars | `signoff run --release` passes | **missed**, chip bench 25 of 30 (r30) | **missed**, 25 of 30 (r21) | **missed**, 25 of 30 (r25) | not run, the draw and 25 of 30 of 2.0 | **passed** in run r42, with the late triggers, chip bench 26 of 30 | not run, the draw of 1.2 | **passed** in run r42, chip bench 26 of 30 | not run, two own checks open (chip bench 26 of 30) |
| Power | at typical on the workload, 1.2 and 1.3: at most 30.50 mW | 33.87 mW | 33.89 mW | 34.95 mW | 34.96 mW | 29.41 mW | 29.42 mW, spares 0.08 mW | 29.42 mW | 29.72 mW |
| Memory test | 1.4: March C- on every word of the twelve SRAMs, drop at most 3% | none | none | none | none | none | none | none | 20,485 cycles (198.7 us), 152.0 mW, drop 0.75% VDD, 1.00% VSS |
| Stuck-at test coverage | 1.4: at least 97% | none | none | none | none | none | 96.88% with the generator of commit 15ce625 | 96.88%, as the base | 97.72%, 2,265 patterns, 325.0 ms at 25 MHz shift |

Release 2.1 changes ten cells and twenty nets of the 2.0 layout and nothing
else. Sign-off counts its redone fill as a 21st rerouted net. Release 1.2 has
the die, pads, macros and core of 1.0, and its patch set gives it a new draw
of mutants, so its mutant and coverage figures are not those of 1.1. The
1.3 base is the 1.2 netlist with 504 spare cells beside it, and 1.3 changes
34 nets of the base through 13 of those spares and no cell; its patch set
makes a new draw. The mutant figures of both 1.3 layouts are those of run
r42, with the bench's late triggers.

## Status

Release 1.4 is built and signed off by sign-off in all three of its modes
(`SIGNOFF PASS`, 29 checks) in run r49: the layout of its mended RTL in the
working build at commit 40232ca, sign-off at commit ea99830, and every own
check, the hand-off with the capture mode, the trial rewire, the pattern
set, the memory test's power and the planted failures after it (the releases
document, section 8, and `runs/r49_test_mended.rst`). It is not signed off
as a release: the floorplan utilization missed its target (52.25% against
52%), and the clock gate check failed on the memory test's twelve
read-register gates, which are held open in the function by design and which
its rule does not allow for. Both stand in the pending list. The clock slew,
which missed on the layout of run r46, passes on this one. The layouts of
1.0 to 1.3 still equal their runs with the 1.4 shift constraints apart (run
r50). Run r51, a clean clone of commit 7c40078, ran `make release-test` as
one target and rebuilt the same netlist and final DEF: sign-off passed again
with its record check against r49's figures, and every own check gave r49's
result. The mends went into a new layout of 1.4, not an ECO, so no ECO
script or patch was made for them. The 1.4 figures of this README come from
run r49 unless a cell names another run.

Release 1.3 is signed off on both of its layouts (`SIGNOFF PASS`): the base
with spare cells and the metal-only ECO on it, in the clean-clone run r41
at commit 63ee2f8, which built both from RTL, ran every own check of both
and found the DEFs of 1.0 to 1.2 equal to their runs. Two own checks of
that run failed on faults of the checks (the reset check held 1.3 to the
ID of 1.0, and the hand-off check counted the spares' open outputs as
missing parasitics); both were corrected and passed on the build of r41 at
commit 7683609. The chip bench gained late triggers after r41 (run
r39), and run r42 on a clean clone of commit b09ebeb renewed the bench,
gate-level, coverage and mutant checks of both 1.3 layouts with it (26 of
30 by the chip bench each), and ran release 1.2 at the release bars:
`signoff run --release` passed (`SIGNOFF PASS`, 30 checks), the first
release to do so. After that run, `signoff run --release` on 1.3 passed as
well (`SIGNOFF PASS`, 31 checks, run r42 at commit 24e479d, on the same
layout).

Release 1.2, the power recovery of the 103 MHz part, is signed off
(`SIGNOFF PASS`, 29.41 mW against its goal of 30.50 mW) in run r37 at commit
7a6c657, which also rebuilt the layouts of 1.0, 1.1, 2.0 and 2.1 in the same
clone with the DEFs of runs r17, r19, r29 and r34. Release 2.1, the input
hold ECO on the grade, is signed off in run r34 at commit 9c1e8e0. Release
2.0, the 110 MHz grade, is signed off in run r24 at commit 4e64954. Release 1.1 is signed off in run r19 at commit b896d92, and
release 1.0 in run r17 at commit b2083d7 (own checks at a1a343a) and again in
run r20 at commit b896d92. Run r29 rebuilt all three layouts from a clean
clone of commit 807d5ad, and the figures of timing with fill, of the release
bars of 1.0 and of the survivors come from runs r27 to r30 at commits 807d5ad
and ceb3175.

Closed:

- Release 1.4: the memory test in the specifications before its RTL, its
  patch set, model and bench with planted memory faults of four kinds in
  six macros and the refusals and resets of the test, three faults of
  function mended with a bench case each that fails without the mend,
  sign-off in the modes func, shift and capture with `rst_n` timed as a
  tester input in shift and capture, the hand-off with the capture mode
  (14 views), the equivalence of the placed netlist with the patched RTL in
  CI, the stuck-at pattern generator with its four simulator checks and
  their planted failures (test coverage 97.72%), the clock slew, the
  memory test's power and drop, the trial rewire of all 44 spare groups,
  the spare plan of 1.4 (R9-2), the cause of the rebuild after run r41
  (R9-1), and the guard of the earlier layouts (runs r43 to r51).
- Every sign-off check and the seven own checks of each release, with their
  planted failures, and the hand-off views of each release.
- Timing with metal fill of releases 1.0 and 1.1 (run r29) and 2.1 (run
  r34, shift-mode input hold +0.176 ns against its bar of +0.10 ns).
- Release 2.1: ten delay cells by query on the 2.0 layout, every other net
  and every clock wire held (run r34).
- Release 1.2: the power breakdown of 1.1 (`runs/power_breakdown_11.rst`),
  19 clock gates in the RTL with an assertion beside each, the layout trials
  of run r36, and the release run r37 with fill timing at its bar (+0.153 ns
  against +0.10 ns), the clock gates' enable timing and the drop-in check.
- Release 1.3: the spare plan from the placement of 1.2 (42 groups, 504
  cells, 0.97% of the routed cells, 0.08 mW), the arm clearing `DONE` with
  its bench cases from three cycles before to three after each kind of
  end, the ECO by 13 spares with 0 cells added, removed, moved or resized,
  the spare check and the mask comparison with their planted failures, the
  drop-in check on the final DEFs, and fill timing at its bar (+0.236 ns
  against +0.10 ns on both layouts) (runs r40 to r42).
- The survivor comparison behind the mutant decisions is
  `make survivor-compare` (runs r31, r35, r38 and r39). Survivor 20 of the
  1.2 draw is traced (run r39): the bench now raises triggers in the second
  half of the ADC period and catches it.
- Every survivor of the mutant draws of 1.0, 1.1 and 2.0 is decided (run
  r28), and those releases have been run at the release bars once (runs
  r30, r21, r25).
- Every finding of the design review document, with its fix or reason and
  its cover.

Open:

- Release 1.4: the floorplan utilization of 52.25% against 52% (none of
  three synthesis settings recovered the 13,637 um2 of the memory test with
  sign-off's RTL check passing, run r44), the clock gate check's rule for
  gates held open by design in the function (run r49), and `signoff run
  --release`, which cannot pass while these are open, were not closed.
- Release bars: the chip bench alone caught 25 of 30 mutants (83.3%, bar
  85%), so `signoff run --release` ended `SIGNOFF FAIL` on that item alone
  for 1.0, 1.1 and 2.0. The DRC of those runs left out the kit's extra rules.
  Release 2.1 has the draw and figure of 2.0 and was not run at the bars.
  With the late triggers of run r39 the chip bench catches 26 of 30 of the
  draws of 1.2 and 1.3, and releases 1.2 and 1.3 passed the bars in run
  r42. The 1.3 base, whose draw is that of 1.2, and the earlier releases
  were not run at the bars with that bench.
- Timing with metal fill in 2.0: the shift-mode hold from `host_rx_data[7]`
  is -0.001 ns at slow with fill (run r29). Sign-off's extraction does not see
  metal fill and takes no pending row for it, so the own check `fill-timing`
  stands in. The layout of 2.0 stays as it is, and release 2.1 closes the
  miss.
- Weaknesses, with their figures and runs, are listed in section 12 of the
  releases document.

## Building and testing

The project needs the installed tools of its machine: the sign-off command
`signoff`, OpenROAD-flow-scripts, OpenROAD, Yosys, Verilator, KLayout and the
team's synthesis, layout, simulation and equivalence tools, whose versions and
roles are listed in [tools/README.rst](tools/README.rst). The pattern
generator's search needs python-sat (`scripts/atpg/requirements.txt`). The
PDK is IHP SG13G2 in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command that CI runs (`bash .ci/run` installs what the checks need and runs it): model checks, sign-off's lock, design and bench on the configurations of 1.0, 1.1 and 2.0 with coverage and mutants on 1.0, the flow through placement with its gates, equivalence, early sign-off, the fill timing judge, the 2.1 selection judge and wiring splice, for 1.2 sign-off's lock, design and bench, the bench with its gate assertions, the reset starts and the small cases of its new checks, and for 1.3 the patched sources and model, sign-off's lock, design and bench on both levels, the 1.3 bench and its planted misses, the base through placement with early sign-off of both levels, and the small cases of the spare and mask checks, and for 1.4 the patched sources and model, sign-off's lock, design and bench, the 1.4 bench and its planted misses, the layout through placement with the equivalence of its placed netlist and the RTL and its planted failure, early sign-off of its three modes and the floorplan check, and the stuck-at pattern generator and its checks on their small case |
| `make signoff` | release 1.0 from RTL to GDS, `signoff run`, then the own checks |
| `make signoff-eco` | release 1.1: the ECO on the 1.0 layout, its sign-off and own checks |
| `make signoff-110` | release 2.0: the grade's layout, its sign-off and own checks |
| `make signoff-110-eco` | release 2.1: 2.0, the ECO stage, its sign-off, own checks, clock wiring, fill timing and hand-off |
| `make signoff-lp` | release 1.2 from RTL to GDS, its sign-off, own checks, drop-in check, fill timing, port paths, gate timing and hand-off |
| `make lp-guard` | the layouts of 1.0, 1.1, 2.0 and 2.1, held to the DEFs of their runs |
| `make signoff-metal-eco` | release 1.3: the base and the ECO from RTL, each signed off in turn with every own check, the spare check, and for the ECO the clock wiring check and the mask comparison |
| `make metal-guard` | the layouts of 1.0 to 1.2, held to the DEFs of their runs |
| `make release-test` | release 1.4 from RTL: its layout, pattern set and coverage, the bench, sign-off with every own check of the 1.3 base, the trial rewire of its spares, the memory test's power and drop and the planted failures |
| `make guard-test` | the layouts of 1.0 to 1.3, held to the DEFs of their runs |
| `make patterns-test` | the stuck-at pattern set and coverage of the 1.4 layout, and the generator's four checks in the simulator |
| `make atpg-chip ATPG_NETLIST=... ATPG_DEF=... ATPG_CHAINS=...` | the stuck-at pattern set and coverage of a final netlist, and its four checks in the simulator; `make atpg-spare` and `make atpg-metal` for the 1.3 layouts |
| `make power-breakdown`, `make power-compare-lp` | the power breakdown of 1.1 and the table of 1.1 against 1.2 |

Every other target is listed in section 13 of the releases document.

## Documents

| Document | Content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | function, arithmetic, schedules, resets, units, limits |
| [doc/interface.rst](doc/interface.rst) | ports, host link packets, registers, ordering |
| [doc/physical.rst](doc/physical.rst) | floorplan, pads, clocks, power grid, scan, fill, the ECOs of 1.1 and 2.1, the grade, the layout of 1.2, the spare plan and metal-only ECO of 1.3 |
| [doc/integration.rst](doc/integration.rst) | hand-off views, package, supplies, board timing, resets, modes, the scan pattern file |
| [doc/pads.rst](doc/pads.rst) | pad list and bonding map |
| [doc/releases.rst](doc/releases.rst) | each release's runs, figures and open items, make targets |
| [doc/design_review.rst](doc/design_review.rst) | review findings and their cover |
| [doc/verification.rst](doc/verification.rst) | testbench, its runs, mutant survivors |
| [doc/model.rst](doc/model.rst) | reference model and its cases |
| [doc/checks.rst](doc/checks.rst) | the project's own sign-off checks, the stuck-at pattern generator |
| [eco/](eco/), [eco_lp/](eco_lp/), [eco_metal/](eco_metal/), [eco_test/](eco_test/) | patches of releases 1.1, 1.2, 1.3 and 1.4 to the RTL, model and bench |
| [runs/](runs/) | run table, run records, sign-off record |
