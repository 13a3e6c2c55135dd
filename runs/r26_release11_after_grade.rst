..
   -----------------------------------------------------------------------------
   r26_release11_after_grade.rst : releases 1.0 and 1.1 rebuilt after the grade
   -----------------------------------------------------------------------------

==================================================================
r26: releases 1.0 and 1.1 rebuilt after the grade landed
==================================================================

Run r26 is ``make signoff-eco SIGNOFF_FLAGS="-j 10"`` on a clean clone of
commit 05f8fa5, which holds the whole grade, its records and documents, with
an empty build folder and an empty home folder. The make built the layout
of 1.0 from its synthesis to the filled GDS, the ECO stage and its GDS, ran
``signoff run signoff/badlands_eco1.toml`` and the seven own checks on the
ECO layout. It took 74 min, of which DRC took 57, and left the checkout
without a changed file.

::

    PASS  drc          3 of 3 items passed, 3440 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS badlands_eco1: 31 passed; not applicable: rebuilt, levels, faults

Every check passed, ``record`` among them, so each compared figure lay
within 2% of the row of ``badlands_eco1`` that run r19 wrote. The seven own
checks passed with the figures of r19 (bank setup slack +0.424 ns, host
insertion 1.512 ns, floorplan utilization 52.00%, clock slew 0.204 ns).

The routed and final DEFs of 1.0 are equal to those of run r17 byte for
byte::

    dac5f4045ec407e2934e8310a1ce78f25dff8db57fcde7ddbf5c8223145e11ea  build/flow/results/5_route.def
    60f87d73b6dc71224bd58d06b0c6772a5bcf8acba04b20a502d25a4ccab8ad39  build/flow/results/6_final.def

``make signoff`` for 1.0 itself was not run again; its layout is the one
that this make built and that the ECO starts from.
