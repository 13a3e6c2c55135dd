..
   -----------------------------------------------------------------------------
   r11_closure_layout.rst : re-planned pads, host group, clock limit, bank trial
   -----------------------------------------------------------------------------

=========================================================================
r11: layout with the re-planned pads, the host group and the clock limit
=========================================================================

Run r11 is the first layout with every layout change of the routed design
review together: the pads at their lead slots with 16 host pads on the north
edge, one strap from the core ring to each of the twelve core supply pads,
the host clock domain held in one region beside the ``host_clk`` pad, the
scan chains stitched after global placement, and clock trees built to
0.15 ns under a 0.25 ns clock-path limit. It was made with ``make gds`` on
the tree of commit ab67ee2, on 4 threads, and checked by ``signoff run``
with every check but ``drc``, ``lvs``, ``routing`` and ``mutants``, and by
the own checks. The fill of this tree was still the one of run r09.

1. Results
==========

The table below compares the run with run r09. Own check figures rest on
the sign-off parasitics in both columns (section 3).

=============================  ==========================  ===========================
Figure                         r09                         r11
=============================  ==========================  ===========================
Setup, func, slow              +0.924 ns                   +0.382 ns
Hold, fast                     +0.097 ns                   +0.087 ns
Global route overflow          not recorded                772 tracks, 0 edges short
IR drop, VDD / VSS             0.23% (6 and 5 points)      0.20% / 0.24% (6 and 6)
Power                          34.9 mW                     33.9 mW
Host clock insertion, slow     1.789 ns                    1.512 ns
Worst clock-path slew, slow    0.190 ns (no limit)         0.204 ns against 0.25 ns
Bank farthest connection       1,375 to 1,782 um           1,387 to 2,071 um
Bank mean connection           656 to 1,122 um             642 to 762 um
Floorplan utilization          51.99%                      51.99%
Cells after routing            50,616                      50,854
=============================  ==========================  ===========================

Every sign-off check that ran passed except ``design``, which refused the
bench:

::

    FAIL  design       13 of 14 items passed, 2 s
            fail bench/inside: 1 places where the bench reaches inside the design: tb/badlands_tb.sv:52 bind sg13g2_slgcp_1

The clock gate monitor that catches mutants 19 and 23 was bound into the
kit's clock gate cell from the chip bench. It now stands in a bench of its
own, listed as an extra bench, which counts for coverage and mutants but not
at a release. With it the mutant check caught 27 of 30 in the draw over all
modules and 18 of 20 in control logic, and the chip bench alone 25 of 30.

2. Bank distances
=================

The scan chain fix of run r10 brought every bank's mean connection to 642 to
762 um. The farthest connection still spreads, from 1,387 um (``u_bank2``) to
2,071 um (``u_bank4``). The read registers of the upper east pair lie at
corridor level (median y of 1,315 um for ``u_bank4`` and 1,307 um for
``u_bank5``), 500 um below ``u_bank4``'s pins, and the read data of
``u_bank4`` and ``u_bank5`` runs through two repair inverters in the east
cell strip:

::

    bank4 A_DOUT[32] -> rebuffer12206 (2422, 1795) -> rebuffer12207 (2791, 1678)
                     -> bank4_rdata_q[32] (2412, 1315)

Worst bank setup slack fell from 1.296 to 0.424 ns (``u_bank1``), still
positive at both corners.

A trial held every bank-side register of a pair in its 784 x 140 um channel
with an inclusive region, from the same tree. Global routing then overflowed
by 26,311 tracks, against 772 without the regions, with the worst area at the
mouth of the upper east channel (1,958, 1,656 um). The trial was dropped and
the read registers stay where timing-driven placement puts them. The plan's
rule that read data is captured within about 100 um of the macro pins is
therefore not met at the upper pairs, and the bank slacks carry that
distance.

3. Extraction of the own checks
===============================

The own timing checks had extracted the routed database with the router's
own extractor, which put 1.88 pF on the net between the ``host_clk`` port
and its pad, where sign-off's extraction leaves the pad nets without
parasitics. The board driver of the constraints then took 2.16 ns into the
pad, and r09's host insertion read 3.690 ns. The checks now read the
hand-off SPEF, which equals sign-off's. On the r09 database they give:

=============================  ==========================  ===========================
Check on r09's database        Router's extraction         Sign-off parasitics
=============================  ==========================  ===========================
Host insertion, slow           3.690 ns                    1.789 ns
Worst clock-path slew, slow    0.190 ns                    0.190 ns
=============================  ==========================  ===========================

The planted fault of the host insertion check, the host tree cut down to
its smallest buffers, stayed within 3.5 ns on these parasitics and the
failing test passed. It now puts eight delay cells between the pad and the
tree, and the check fails at 6.279 ns.

4. Not run
==========

DRC, LVS and routing were not run on this layout, and the fill of this tree
was the one of run r09. A tiled area sum of Activ and its fill, which gives
the deck's 35.01% on r09, gave 34.99% on this layout against the kit's 35%
global minimum. The Activ box of the fill tile was widened from 3.4 to
3.8 um, which gave 35.43% on this layout by the same sum.
