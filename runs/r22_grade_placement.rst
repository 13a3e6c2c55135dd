..
   -----------------------------------------------------------------------------
   r22_grade_placement.rst : read register placement trials of the 110 MHz grade
   -----------------------------------------------------------------------------

==========================================================================
r22: read register placement trials of the 110 MHz grade
==========================================================================

Run r22 is five builds of the 110 MHz grade through global routing
(``make grt-110``, four threads), each in a build folder of its own, which
differ only in how the bank read registers are placed and in the constraints
that drive placement. Every build used the patched synthesis with the
released settings (equal to that of release 1.1) and the widest 651-row core,
whose floorplan step gave 51.929% against the target of 52%. Each result was
timed again by ``make stage-report-110`` on fresh global routes at the slow
corner, with the grade's constraints at 9.09 ns.

1. Trials
=========

The table gives the global router's overflow after its repairs, the worst
setup slack, the worst slack into a bank read register and the farthest read
register from the macro pin that it samples.

=========================  ===========  ===================  =======  ==========  ==========
Read registers             Placed at    Overflow (tracks,    Setup    Bank read   Farthest
                                        edges short)         (ns)     (ns)        (um)
=========================  ===========  ===================  =======  ==========  ==========
region of 20 um per bank   9.09 ns      2,571, 233           +0.674   +0.686      170
region of 40 um per bank   9.09 ns      1,938, 234           +0.591   +0.618      47
region of 20 um per bank   9.7 ns       780, 0               +0.601   +0.690      118
no region                  9.09 ns      795, 0               +0.516   +0.634      192
moved after placement      9.09 ns      992, 0               +0.550   +0.756      43
=========================  ===========  ===================  =======  ==========  ==========

The first row is commit 902ae27 (``flow/grade_110/place_regions.tcl``, an
inclusive region along each bank's pin edge, one halo from the macro, held
through global placement). The second and fourth are the same commit with
``READ_REGISTER_DEPTH=40`` and with the release 1.0 hook in place of the
regions, the third with the layout constraints of release 1.0 at 9.7 ns.
The last row is commit a2bb284, which moves each register after global
placement.

2. Cause
========

With the regions held through a placement driven by the 9.09 ns
constraints, overflow rose in three places that release 1.0 also has, to
about three times its value: the transform RAM channel in the north
(800 against 187 tracks in the global router's congestion report,
around (1,400, 2,600) um), the spine at corridor level (650 against 88) and
the mouths of the upper channels. The same regions at 9.7 ns, or no region
at 9.09 ns, left the router's overflow at about the level of 1.0, so the
regions and the tighter placement constraints together pulled the crossbar's
logic into the spine's narrowest part. Without regions the read registers
still sat mostly in their channels, but up to 192 um from their pins. The
two pictures below are the global router's congestion maps of the first and
last placements.

.. image:: r22_congestion_regions.png

.. image:: r22_congestion_moved.png

3. Decision
===========

The read registers are moved after global placement
(``flow/grade_110/read_registers.tcl``): each goes under the pin that it
samples, in the first two rows of the channel past the halo, with
alternate bits in the two rows since a register (16.8 um) is wider than the
pin pitch (11.24 um). Detailed placement then makes room around them. The
router ended with 1,246 tracks over its adjusted capacity on 652 edges,
every edge with free tracks, against 707 on 525 in release 1.0, and no
channel room setting was needed. Every read register lies within 43 um of
its pin.

Not measured in this run: routed timing, extraction and every sign-off check.
The first routed layout of the chosen placement is run r23.
