..
   -----------------------------------------------------------------------------
   r14_clock_limit.rst : clock-path slew limit of 0.25 ns
   -----------------------------------------------------------------------------

=====================================
r14: clock-path slew limit of 0.25 ns
=====================================

Run r09 had no slew limit on its clock paths. Both mode constraints now limit
the slew on every clock path to 0.25 ns (commit 769587d), and the layout
constraints build the trees to a tighter 0.15 ns. The run is the layout at
commit 0cb5a05, checked with
``signoff run --only slack,electrical,clocks,sdc,constrained,exceptions``,
which passed.

1. Build limit
==============

Built to the modes' 0.25 ns, the tree builder took the trunk right up to the
limit, and the extracted trunk failed it at the slow corner. A build limit of
0.2 ns (commit 481f368) kept the trunk inside, but cost the host tree:

::

    At 0.2 ns it reached 0.203 ns, but the builder added five delay buffers on
    the host_clk branch and host insertion rose to 4.560 ns (router's extraction).

Commit 3df43ca builds the trees to 0.15 ns. Only the three clock pad pins stay
above 0.15 ns, held there by the pads' own edges (0.208 ns into 24 fF), and
commit 0cb5a05 notes this in the layout constraints. The builds are compared
below, with slews at the slow corner on the router's extraction.

==========  ============================  ========================================
Build       Extracted slew, slow          Outcome
==========  ============================  ========================================
0.25 ns     0.252 ns (trunk)              over the modes' 0.25 ns limit
0.2 ns      0.203 ns (trunk)              host insertion 4.560 ns
0.15 ns     0.192 ns (pad)                3 pins over 0.15 ns, all of them pads
==========  ============================  ========================================

2. Results
==========

The table below compares run r09 with the 0.15 ns build. Slews are read on
the router's extraction in both modes, and the other figures come from the
sign-off checks named above.

================================================  ===============  ==================
Figure                                            r09              0cb5a05
================================================  ===============  ==================
worst clock slew, slow                            0.190 ns (pad)   0.192 ns (pad)
worst clock slew, typical                         0.122 ns         0.122 ns
worst clock slew, fast                            0.089 ns         0.080 ns
clock pins over 0.15 ns, slow                     102              3 (the pads)
worst register or SRAM clock pin, slow            0.100 ns         0.119 ns
``core_clk`` tree cells                           1,974            1,633
``core_clk`` latency from the tree builder        2.37-3.02 ns     2.20-2.88 ns
``core_clk`` mean arrival, slow                   2.374 ns         2.123 ns
clock skew                                        0.741 ns         0.695 ns
skew at port registers                            0.153 ns         0.108 ns
register clock pin slew, typical (limit 150 ps)   59.2 ps          79.6 ps
setup, ``func``, slow                             +0.924 ns        +1.098 ns
setup, ``shift``, slow                            +10.37 ns        +10.77 ns
hold, fast, ``func`` / ``shift``                  +0.097 ns        +0.096 / +0.096 ns
================================================  ===============  ==================

``make clock-slew`` passed with 10,327 pins in ``func`` and 10,307 in
``shift``, none over the limit. Utilization is 51.99% at floorplan and
55.36% after routing. The scan shift simulation with the slow and fast SDF
passed in all three runs, with chains of 3,504 and 3,504 flip-flops and
7,072 shifts.

3. Not checked
==============

The SDF left 84 wire delays unannotated (55 bond pads and 29 antenna diodes),
and 5 timing checks with negative limits were not modelled together at the
slow corner. No host insertion figure of the 0.15 ns build is recorded here,
and no other sign-off check was recorded for this layout.
