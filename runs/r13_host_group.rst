..
   -----------------------------------------------------------------------------
   r13_host_group.rst : host clock domain held beside its pad
   -----------------------------------------------------------------------------

============================================================
r13: host clock domain in one region beside the host_clk pad
============================================================

Run r09 failed the host clock insertion check at 3.690 ns at the slow corner,
against the specification's 3.5 ns. This run holds the host clock domain in
one placement region beside the ``host_clk`` pad. It is the layout at commit
fef81c5. The layout of commit ca9bf15, with the pad straps of run r12 merged
in, gave the same insertion figures.

Every insertion figure in this record comes from the router's own
extraction, which put 1.88 pF on the ``host_clk`` pad net. Run r11 moved the
own checks to sign-off's parasitics, on which run r09 reads 1.789 ns at the
slow corner and run r11 reads 1.512 ns.

1. Cause
========

The cause given by the routed design review (LR-2) did not match r09, since
the host registers were not in the east cell strip. The output registers sat
near (1950, 1550) um, and the latest clock pin was ``skid_bytes_q[21]``,
about 1,600 um from the pad. Most of the insertion lies before the pad cell:

::

    Of the 3.259 ns, 2.156 ns came before the pad cell (the board driver into
    the 1.88 pF of the router's extraction).

2. Fix
======

``flow/host_group.tcl`` (commit ff814e4), hooked by
``PRE_GLOBAL_PLACE_SKIP_IO_TCL``, finds the host domain by query and holds it
in one region on the core edge facing the pad. The domain is the 236
registers that ``host_clk`` reaches, the clock multiplexer between the pad and
those registers and the 824 logic cells that feed them. At
``HOST_GROUP_DENSITY`` of 0.5 the region is a square of 210.9 um in the
north-east corner.

The clock tree stage had shrunk the multiplexer from its synthesized
``mux2_2`` to ``mux2_1``, which made the result depend on the box size.
Commit fef81c5 keeps it at ``mux2_2``. With the multiplexer kept, box
densities of 0.4 and 0.6 gave 3.289 ns and 3.267 ns at the slow corner,
against 3.496 ns and 3.307 ns without the fix.

3. Results
==========

The own check gave the host insertion below, on the router's extraction.

========================================  =========  =========  =========
Layout                                    Slow (ns)  Typ (ns)   Fast (ns)
========================================  =========  =========  =========
r09                                       3.690      2.354      1.528
group, r09 pads (ff814e4)                 3.335      2.122      1.367
new pads, no group (e3a483d, hook off)    3.664      2.338      1.518
group, multiplexer shrunk (e3a483d)       3.319      2.115      1.362
group, multiplexer kept (fef81c5)         3.259      2.077      1.346
========================================  =========  =========  =========

Of the new layouts, only the one without the group failed the 3.5 ns limit. On
the layout at fef81c5, ``signoff run --only slack`` passed 39 of 39 items,
with a setup slack of 1.277 ns and a hold slack of 0.116 ns. The
``electrical`` and ``clocks`` checks passed, with a host port skew of 0.124 ns
against 1.2 ns. The farthest output wire runs 1,678 um to ``host_tx_data[0]``,
with one repair buffer. The sign-off figures of the host link are compared
below.

==========================================  ========  ===================================
Figure                                      r09       fef81c5
==========================================  ========  ===================================
mean host clock arrival, slow               1.644 ns  1.214 ns
worst host output setup slack, slow         5.045 ns  5.428 ns (``host_tx_data[7]``)
==========================================  ========  ===================================

4. Not checked
==============

Core setup slack varied from 0.27 to 1.28 ns between the layouts, on a path
of the drift estimator. The cause was not found. No other sign-off check is
recorded for this layout.
