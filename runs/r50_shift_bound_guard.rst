..
   -----------------------------------------------------------------------------
   r50_shift_bound_guard.rst : the rst_n bound of 1.4 against the earlier layouts
   -----------------------------------------------------------------------------

=====================================================================
r50: the rst_n bound of 1.4 against the earlier layouts
=====================================================================

Run r50 tried the new bound of ``rst_n`` in the shared shift constraints
before release 1.4 got shift constraints of its own. In a working clone
with the shared file of commit 0c1ef70, where ``rst_n`` takes the tester's
input delays with recovery and removal timed, ``make guard-test`` (four
threads) rebuilt each earlier layout whose hold repair reads that file:

=======  ===========================================================
Release  Result
=======  ===========================================================
1.0      final DEFs equal to run r17
1.1      the ECO's final DEF differs (sha256 ``05e99780…``, run r19
         ``1e211760…``); with the old file the same ECO gave r19's DEF
         exactly
2.1      the ECO stopped, since its input selection report gained rows
         for ``rst_n`` and ``sweep_trig`` (the ten selected ports were
         the same)
=======  ===========================================================

The shared file was therefore restored byte for byte, and 1.4 reads
``constraints/badlands_test_shift.sdc`` (commit 2ad9a33 on main). With
that split, ``make guard-test`` in the same clone found the 11 DEFs of 1.0
to 1.3 equal to their runs (about 30 minutes on four threads). The 1.4
layout of the unmended netlist rebuilt with the new constraints gave the
final DEF of run r46 byte for byte (``60f30794…``), so the bound added no
cell or wire there.

On the placed 1.4 DEF of that netlist, ``signoff run --early`` passed its
four checks, and the timer reported recovery and removal checks at all
7,154 ``RESET_B`` pins in shift and in capture. At placement, with ideal
clocks, the worst ``rst_n`` recovery slack was +6.980 ns at slow and the
worst removal +2.92 ns at fast. The routed layout of r46 gave +11.202 ns
recovery and +1.197 ns removal at slow in both modes (``--only slack``,
63 of 63).

No result was recorded for the 1.2 and 1.3 layouts with the shared file
changed. Of the board timing sheets of 1.0 to 1.3, only that of 1.0 was
written with the new sheet script, and its table equals that of run r16.
