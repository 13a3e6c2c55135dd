..
   -----------------------------------------------------------------------------
   r25_grade_release_bars.rst : release bars of the 110 MHz grade
   -----------------------------------------------------------------------------

==================================================================
r25: release bars of the 110 MHz grade
==================================================================

Run r25 is ``signoff run signoff/badlands_110.toml --release -j 10`` on the
closing build of run r24 (commit 4e64954), with its own output folder, so
that the report of r24 stays. It took 42 min, of which DRC took 41.

1. Result
=========

::

    FAIL  mutants      1 of 2 items passed, 845 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    PASS  lvs          25 of 25 items passed, 1932 s
    PASS  drc          3 of 3 items passed, 2486 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL badlands_110 (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

At the release bars every check passed but ``mutants``, as for release 1.1
in run r21, and DRC passed without the kit's extra rules, as its note says.
A release counts only the chip bench, which caught 25 of the 30
mutants of the draw over all modules against a bar of 85%, and 18 of 20 in
control logic against 70%. Survivors 19 and 23, which only the gate monitor
bench catches, join 8, 24 and 30 of the whole draw, and 91 and 108 stay in
the control draw. The findings for each are in the verification document,
sections 4.2 and 6.3. Every figure that ``record`` compares lay within 2% of
the row of ``badlands_110`` that run r24 wrote.

The bench is locked for this release, so the miss stays open. It is the one
item by which release 2.0, like 1.1, is not signed off at the release bars.
