..
   -----------------------------------------------------------------------------
   r33_eco110_drc.rst : first release run of 2.1, global Activ density
   -----------------------------------------------------------------------------

=====================================================================
r33: first release run of 2.1, global Activ density
=====================================================================

Run r33 was ``make signoff-110-eco SIGNOFF_FLAGS="--record -j 10"`` on a
clean clone of commit 2274597 with an empty build folder. Release 2.0 came
out equal to run r29, the selection equal to the committed report, and the
ECO stage gave the layout of run r32 (final DEF ``21f74bd8…``). Sign-off
failed on one item of DRC after 61 minutes::

    FAIL  drc          3 of 4 items passed, 3656 s
            fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (1612.50, 1612.50) in badlands
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF FAIL badlands_110_eco (not signed off): 29 passed; failed: drc; not applicable: rebuilt, levels, faults, record

Every other check passed, LVS among them. The run was stopped during the
own checks that follow sign-off.

The GDS step fills Activ in the free area of the die, which it finds by
removing the outline of every top-level instance, and the router's fill is
one such instance (``badlands_DEF_FILL``). In 2.0 that instance spans the
core. The refill windows of 2.1 followed the split nets out to their pads,
so the router put fill in the ring channel and the instance grew to
(319.03, 381.78) to (2844.36, 2905.16) um. The Activ fill then fell from
33,804 tiles (1.339 mm2) to 26,739 (1.050 mm2), under the kit's 35% of
global density.

Since commit 9c1e8e0 the windows are clipped to the core, where the router's
fill of 2.0 lies, and the stage fails on any fill shape outside the core.
Run r34 is the release run with that fix.
