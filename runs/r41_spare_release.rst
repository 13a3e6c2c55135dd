..
   -----------------------------------------------------------------------------
   r41_spare_release.rst : release run of the 1.3 base and of 1.3
   -----------------------------------------------------------------------------

=====================================================================
r41: release run of the 1.3 base and of release 1.3
=====================================================================

Run r41 is ``make signoff-metal-eco SIGNOFF_FLAGS="--record -j 10"`` on a
clean clone of commit 63ee2f8 with an empty build, on four layout threads,
with ``make metal-guard`` beside it in the same clone and ``make tests-spare
tests-metal test-metal-guard`` after it. It built both layouts from RTL,
signed off the base, ran its own checks and hand-off, then signed off 1.3
and ran its checks and hand-off, in 153 minutes (DRC 3,397 s on the base and
3,249 s on 1.3). The bench was that of run r38, before the late triggers of
run r39.

1. Sign-off
===========

Both levels passed every check::

    SIGNOFF PASS badlands_spare: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS badlands_metal_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    figures: ... synth_cells=39258 ... power_mw=29.418 period_ns=9.7 setup_slack_ns=1.2286 hold_slack_ns=0.08932 ...

The record check is not applicable in a recording run, which wrote the
rows of both levels into ``runs/signoff.csv``. The frozen figures of 1.3 were
0 cells added, removed, moved and resized, and 35 nets rerouted, the 34
touched nets and the fill. The guard passed::

    metal-guard: PASS, 8 DEFs of releases 1.0, 1.1, 1.2, 2.0, 2.1 equal to their runs

The DEFs equal those of run r40's working build (base final ``6e1c8e9a…``,
1.3 final ``a7575d2b…``) and of the clone of run r42.

=========================  ===========  ===========  ==========  ==========  ==========
Level                      Setup func   Hold worst   Power mW    DRC, LVS    IR VDD/VSS
=========================  ===========  ===========  ==========  ==========  ==========
1.2 (run r37)              +1.257       +0.088       29.414      0, 25/25    0.17/0.21%
base                       +1.229       +0.089       29.415      0, 25/25    0.19/0.23%
1.3                        +1.229       +0.089       29.418      0, 25/25    0.19/0.25%
=========================  ===========  ===========  ==========  ==========  ==========

The worst paths of both levels are those of 1.2's netlist, since the ECO
touches neither: setup at the slow corner from the transform's output
register into the estimator, hold at the fast corner on a scan link of the
correction lane. Sign-off's slack tables (``timing/func/*/sta.tsv``) give::

    base  setup  +1.228650  u_core.u_fft.bin_data[22]$_DFFE_PN0P_/Q -> u_core.u_estimator.stage1_y[15]$_DFF_PN0_/D
    base  hold   +0.089316  u_core.u_lane0.plane_wdata[30]$_DFF_PN0_/Q -> u_core.u_lane0.plane_wdata[52]$_DFF_PN0_/SCD
    1.3   setup  +1.228625  u_core.u_fft.bin_data[22]$_DFFE_PN0P_/Q -> u_core.u_estimator.stage1_y[15]$_DFF_PN0_/D
    1.3   hold   +0.089320  u_core.u_lane0.plane_wdata[30]$_DFF_PN0_/Q -> u_core.u_lane0.plane_wdata[52]$_DFF_PN0_/SCD

The changed registers of 1.3 keep at least +2.402 ns of setup
(``read_data_q[1]`` from ``field_q[76]`` through the ID decode) and +0.288 ns
of hold (``done_set`` from ``arm_q``).

2. Own checks
=============

Every own check passed on both levels but two, and both of those were
faults of the checks:

- The reset check of 1.3 failed with ``x-reset: FAIL, the ID read after reset
  did not return 5200 5001 badc``, because it held every release to the ID
  of 1.0. It now takes the release's ID (``X_RESET_ID``, 0xBADC5002 for
  1.3), and still fails the 1.3 RTL against 0xBADC5001.
- The hand-off check failed on both levels with ``badlands_slow_1p08V_125C.spef
  leaves 595 drivers of 52510 nets without parasitics``, against its bound of
  1%. 378 of them are the spares' open outputs and unloaded high ties, which
  the plan leaves unrouted; the other 217 are those of 1.2. The check now
  counts the spares apart.

Both checks were run again on the build of r41 at commit 7683609 and passed
(section 4). The other results:

====================  ===============================================  ===============================================
Check                 Base                                             1.3
====================  ===============================================  ===============================================
fill timing           shift input hold +0.236 ns, setup +1.026 ns,     +0.236 ns, +1.026 ns, +0.080 ns
                      hold +0.081 ns with fill
port paths            host +10.448/+1.280 ns, ADC +8.322/+0.392 ns,    the same
                      shift hold with fill +0.235 ns
gate timing           +3.512 ns setup, +0.483 ns hold                  +3.499 ns, +0.483 ns
bank distance         1,384 to 1,946 um, +1.296/+0.108 ns              the same distances, +1.296/+0.096 ns
host insertion, slew  1.574 ns, 0.226 ns                               the same
utilization           51.99% (39,171 synthesized cells)                the same
scan shift            chains of 3,548 and 3,548                        the same
spares                504 cells in 42 groups, none used                13 used, as the stage lists
masks                 not applicable                                   41 of 57 layers equal, 16 metal, via or fill
clock wiring          not applicable                                   1,829 clock nets equal to the base
drop-in, floorplan    pass on the final DEF                            pass on the final DEF
====================  ===============================================  ===============================================

3. Planted failures
===================

``make tests-spare`` ran every planted failure of the base's checks. Each
failed as it must but one: the clock gate check's count case expects the
release to be a number and the base's label was ``1.3-base``::

    gate-timing: FAIL, the synthesized netlist holds 22 clock gates, and release 1.3-base has 23
    test-gate-timing: FAIL, the check failed without the expected message

The label is now ``1.3`` for both levels. Make stopped there, so
``tests-metal`` and ``test-metal-guard`` ran after the run (section 4).

4. After the run
================

The clone was brought to commit 7683609, which holds the corrections above,
and the following ran on the build of r41:

==============================  ====================================================================
Target                          Result
==============================  ====================================================================
``handoff-check-spare``         pass, 13 views, 217 drivers without parasitics and 378 spare ones
``handoff-check-metal``         pass, the same counts
``x-reset-metal``               pass, the ID read answered 0xBADC5002
``test-gate-timing-spare``      pass, every case failing as it must, the count case on release 1.3
``tests-metal``                 every planted failure failed as it must (the own checks, drop-in,
                                spare cases, the gate poly shape on the base's GDS, clock wiring,
                                fill input hold, port paths, gate timing, hand-off), but for
                                ``test-fill-timing``, which found no GDS of 1.3 (below)
``test-metal-guard``            pass, the moved wire of the 1.2 routed DEF failed the guard
==============================  ====================================================================

Those make calls found the base's final stage out of date and built it
again, and with it the ECO through its final DEF, but not the ECO's GDS.
Every DEF came out equal to that of r41 (base ``6e1c8e9a…`` and
``cd1eccbb…``, 1.3 ``a7575d2b…``), and the mask comparison found the rebuilt
base GDS equal to the base GDS of run r40 on all 57 layers (``make
check-masks``, 183 s). Which prerequisite moved was not found. The ECO's GDS was then built
again from its final DEF, and ``test-fill-timing-metal`` and
``test-tm2-spacing-metal`` ran on it: both planted failures failed as they
must (the cut period and the removed fill of the fill timing check, and the
planted TopMetal2 gap of 3.000 um).
