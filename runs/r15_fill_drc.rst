..
   -----------------------------------------------------------------------------
   r15_fill_drc.rst : metal fill of the sparse rows, DRC on r09
   -----------------------------------------------------------------------------

==============================================
r15: metal fill of the sparse rows, DRC on r09
==============================================

Run r09 missed the kit's density limits on Metal1 and Metal2, with a global
Metal2 density of 31.27% and 800 um windows down to 22.65% (Metal1) and
22.14% (Metal2). The fill step of commit 9cdafe2 was run on the final
database of r09, and the sign-off DRC alone
(``signoff run --only drc -j 4``) was run on the new GDS.

1. Cause
========

The rows are sparse. In r09 filler cells take 2.42 mm2 against 0.86 mm2 of
logic, 40% of the core and 68% of the row area. A filler cell carries Metal1
only in its rails and no Metal2. In the four failing Metal1 windows filler
cells cover 54 to 57% and logic 2 to 18%.

The router's fill sees only the cell abstracts. Its Metal1 bar of 2 x 5 um
needs 7 um between the rails, where a row leaves 3.34 um, so it placed just
8,370 Metal1 shapes (0.08 mm2). In the spine the upright Metal2 routes leave
gaps too narrow for its 5 x 2 um bars. The squares of the old GDS step went
only outside the cell outlines.

2. Fix
======

``flow/gds_fill.py`` now fills Metal1 to Metal5 from the drawn shapes of the
merged GDS, over filler cells and between routes, with the spacings below.

==================  ====================  =====================
Layer               To drawn shapes       Between fill shapes
==================  ====================  =====================
Metal1              0.42 um               1.2 um
Metal2              0.42 um               0.6 um
Metal3 to Metal5    1.0 um                1.2 um
==================  ====================  =====================

On the database of r09 the fill step took 6 min 23 s on 4 threads.

3. Results
==========

The kit's deck gave the density over the die below.

==========  ==========  ===================
Layer       r09         r09 with GDS fill
==========  ==========  ===================
Metal1      35.14%      46.25%
Metal2      31.27%      40.33%
Metal3      40.65%      49.60%
Metal4      42.48%      53.12%
Metal5      44.75%      53.80%
TopMetal1   47.85%      47.85%
TopMetal2   43.87%      43.87%
Activ       35.01%      35.01%
==========  ==========  ===================

No 800 um window is under 25% or over 75%. The weakest are now 39.0% on
Metal1 (22.65% before) and 33.4% on Metal2 (22.14% before). The DRC run
reported:

::

    every deck clean apart from the 913 bond-pad markers sign-off does not count
    DRC 4,066 s against 3,278 s in r09; density deck 2,195 s against 1,674 s

4. Not checked
==============

Activ stayed at 35.01% against its 35% minimum, since the metal fill does
not touch it. The layout of run r11 later gave 34.99%, and the Activ box was
widened (Badlands-CSP physical design description, section 9.3). The fill is
in the GDS only, not in the DEF, so extraction does not see its coupling.
The fill finds macros and pads by cell-name prefix. No other sign-off check
was run on this GDS.
