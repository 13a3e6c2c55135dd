..
   -----------------------------------------------------------------------------
   r12_pad_straps.rst : re-planned pads and the twelve core supply straps
   -----------------------------------------------------------------------------

==================================================================
r12: re-planned pad ring and straps to the twelve core supply pads
==================================================================

The pad ring was re-planned so that every pad sits at its lead slot, and the
core ring was strapped to each of the twelve core supply pads on all four
sides. The run is the layout at commit 324665a, made with ``make layout`` on
4 threads and checked with some sign-off checks run alone (section 4).

1. Pad plan
===========

The north edge carries ``host_clk`` at lead 61 by the north-east corner, 15
more host pads and one core and one I/O supply pair. At the north end of the
east edge, ``host_tx_data[12:0]`` take leads 48 to 60 and the east I/O pair
leads 46 and 47, followed by four core supply pads on leads 42 to 45 and a
no-connect on lead 41. Every pad is centred on its lead slot at a pitch of
129.25 um on all sides, where the east pads had been packed at 100 um. The
die stays at 3,225 um (``DIE_SIDE`` in ``flow/config.mk``), and the core of
2,460.96 x 2,460.78 um is 52.0% used at floorplan. All I/O supply pairs share
one ring-wide IOVDD and IOVSS net, and the switching outputs per pair side
are 0 on the west, 3 on the south, 13 on the east and 5 on the north.

2. Cause
========

Run r09 had no strap on the north and south sides. The ring command's pad
connection drew straps on the west and east sides only, to every pad and
filler there except the VDD pads. A vertical strap on the other two sides
would cross the pads' VSS rail on TopMetal1. This reading comes from the
geometry, since the ring command prints no message about it.

3. Fix
======

The core ring is now drawn without the pad connection, and a new hook,
``flow/pad_straps.tcl``, draws one strap per core supply pad after the grid.
The first strapped layout failed in routing, and the clearance was added:

::

    The first strapped layout (089ad8c) had 46 router faults where strap vias sat
    beside grid-stripe vias. 324665a: straps keep 5 um from every other supply
    wire on their layer; router reported 0 faults.

The straps are 40 um wide at seven pads, 30 um at three and 20 um at
``u_pad_vdd_3`` and ``u_pad_vss_1``.

4. Results
==========

The table below compares the two strapped layouts. The IR drops come from
sign-off's ``ir`` check.

=====================  ===============  ==========================================
Figure                 089ad8c          324665a
=====================  ===============  ==========================================
router faults          46               0
IR drop, VDD           0.18%            0.19% (2.22 mV)
IR drop, VSS           0.21%            0.23% (2.76 mV)
``check-floorplan``    not recorded     PASS, 75 pads at 129.25 um, 54.6% placed
``lvs``                not recorded     PASS, 25 of 25 items, about 33 min
``tm2-spacing``        not recorded     PASS, smallest gap 5.000 um over 336 pairs
=====================  ===============  ==========================================

On the layout at 324665a sign-off's ``grid``, ``placement``, ``structure``
and ``routing`` checks passed, as did ``make ci-flow`` and ``make early``.

5. Not checked
==============

DRC was not run on this layout. The IR analysis takes each of the twelve
feed points as an ideal supply. The core ring now meets the pad ring only at
the twelve straps, where r09 had west and east straps at every pad and filler
but the VDD pads. The grid step warns that the grid is cut off from the pads,
because the straps are added after it. The strap script reuses the ring's
10 um corner via.
