..
   -----------------------------------------------------------------------------
   r42_bench_release.rst : late-trigger bench on 1.3, and 1.2 at the release bars
   -----------------------------------------------------------------------------

=====================================================================
r42: the late-trigger bench on both 1.3 layouts, and 1.2 at the bars
=====================================================================

The chip bench gained its late triggers (run r39) after commit 63ee2f8 of
the release run r41. Run r42 is a clean clone of commit b09ebeb with an
empty build, on four layout threads. It rebuilt the base and 1.3 from RTL
(``make eco-metal``) and the layout of 1.2 (``make gds-lp``), ran sign-off's
bench, gate-level, coverage and mutant checks on both 1.3 layouts with the
new bench (each with its own ``--out``), and then ``signoff run
signoff/badlands_lp.toml --release -j 10`` on 1.2, once the whole sign-offs
of r41 had ended. The clone was then brought to commit 24e479d, which holds
the sign-off rows of r41 that the record check of 1.3 compares with, and
``signoff run signoff/badlands_metal_eco.toml --release -j 10`` ran on the
1.3 layout that it had built.

1. Layouts
==========

Every DEF equals that of its earlier run::

    base   5_route.def cd1eccbb…  6_final.def 6e1c8e9a…   (r41)
    1.3                           6_final.def a7575d2b…   (r41)
    1.2    5_route.def 94d474bb…  6_final.def d76048eb…   (r37)

2. The 1.3 layouts with the late triggers
=========================================

=============================  ===================================  ===================================
Check                          Base                                 1.3
=============================  ===================================  ===================================
bench                          17 of 17 items                       17 of 17 items
gate-level simulation          24 of 24 items                       24 of 24 items
coverage                       99.3% of lines, 98.8% of branches    99.3%, 98.8%
mutants, chip bench alone      26 of 30 (was 25 in r41)             26 of 30 (was 25 in r41)
survivors                      8, 24, 30; 23 caught only by the     8, 24, 31; 23 caught only by the
                               gate monitor bench                   gate monitor bench
mutants, control               18 of 20 (91, 107)                   17 of 20 (91, 98, 107)
=============================  ===================================  ===================================

Survivor 20 of both draws, the ADC clock multiplexer's functional input
inverted, is caught in the starts run, as run r39 found on the draw of 1.2.

3. Release 1.2 at the release bars
==================================

``signoff run signoff/badlands_lp.toml --release -j 10`` on the layout of
1.2 passed every check, the first release of the project to do so::

    PASS  mutants      2 of 2 items passed, 790 s
            note: survivor 8 (all): ...drift_loop.v:45: u_core.u_loop.phase_update is never reset
            note: survivor 23 (all): ...sweep_control.v:251: u_core.u_sweep.running stuck at 0 in 'running | dechi...
            note: survivor 24 (all): ...accum_crossbar.v:544: '~next_write[bank]' stuck at 1 ...
    PASS  drc          3 of 3 items passed, 2364 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS badlands_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults

At a release only the chip bench counts, which catches 26 of the 30
mutants of the draw of 1.2 with the late triggers; mutant 23, which the gate
monitor bench catches, survives it, as do 8, 24 and 30. The record check
found every figure within 2% of the row of run r37. The kit's extra DRC
rules were left out, as sign-off does at every release of this size; they
ran in the sign-off run r37.

4. Release 1.3 at the release bars
==================================

``signoff run --release`` on 1.3 passed every check, with the frozen figures
and goals of r41::

    PASS  mutants      2 of 2 items passed, 933 s
            note: survivor 8, 23, 24 and 31 (all); 91, 98 and 107 (control)
    PASS  drc          3 of 3 items passed, 2386 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS badlands_metal_eco: 31 passed; not applicable: rebuilt, levels, faults

5. Not run
==========

The 1.3 base was not run at the release bars; its draw and bench are those
of 1.2, which passed them. The earlier releases (1.0, 1.1, 2.0, 2.1) were
not run with the new bench. The kit's extra DRC rules were left out at both
release runs, as sign-off does at this size; they ran in runs r37 and r41.
