..
   -----------------------------------------------------------------------------
   r16_closing_run.rst : first whole sign-off after the routed design review
   -----------------------------------------------------------------------------

=================================================================
r16: first whole sign-off after the routed design review
=================================================================

Run r16 is ``make signoff SIGNOFF_FLAGS="--record -j 10"`` on a clean clone of
commit 779b66d with an empty build folder: synthesis, the layout flow to the
filled GDS, ``signoff run`` and the seven own checks. Its layout equals that
of run r11 but for the GDS fill (wider Activ boxes and the metal fill of the
GDS step). The clone lay where no copy of the locked limits sat beside it,
so ``lock`` had nothing to compare (N/A). The lock check was run alone on the
same commit from the project checkout and passed.

1. Result
=========

::

    FAIL  drc          3 of 5 items passed, 3838 s
            fail rule/Slt.c.TM1: 2 of 'Max. TopMetal1 width without requiring a slit = 30.00'
                 at (1791.58, 337.89) in badlands, (2463.58, 337.89) in badlands
            fail rule/Slt.c.TM2: 5 of 'Max. TopMetal2 width without requiring a slit = 30.00'
                 at (1548.00, 321.14) in badlands, (2323.00, 321.14) in badlands, (1548.00, 2903.53) ...
    SIGNOFF FAIL badlands (not signed off): 27 passed; failed: drc;
                 not applicable: lock, frozen, rebuilt, levels, faults, record

    scan-shift: FAIL, slow_1p08V_125C.sdf has 66 wire delays to 66 instances outside the
                netlist, but 66 of 124854 were left and 124767 applied in the run slow_1p08V_125C

Every other sign-off check passed, DRC's density rules among them, and so did
the other six own checks. The table below gives the main figures.

=================================  ===================================
Figure                             r16
=================================  ===================================
Setup, func, slow                  +0.382 ns (drift estimator)
Hold, fast, func / shift           +0.087 / +0.087 ns
Setup, shift, slow                 +16.07 ns
Host output hold, slow / fast      +5.44 / +2.04 ns
IR drop, VDD / VSS                 0.20% / 0.24% (twelve sources)
Power, workload, typical           33.87 mW
Mutants, all / control             27 of 30 / 18 of 20
Coverage, lines / branches         99.26% / 98.69%
LVS                                25 of 25 items, 241,168 instances
Activ / Metal1 density             35.44% / 46.10%
Host clock insertion, slow         1.512 ns
Worst clock-path slew              0.204 ns against 0.25 ns
Bank farthest connection           1,387 to 2,071 um, setup +0.424 ns
Floorplan / routed utilization     51.99% / 55.44%
=================================  ===================================

2. Causes and fixes
===================

The seven markers are the seven pad straps of 40 um. The kit wants slits in a
TopMetal line wider than 30 um, and the strap script took each strap as wide
as 40 um where the gap allowed. No DRC had been run on the layouts with pad
straps before this run. The straps are now at most 30 um wide (commit
b2083d7), and the [power] sources are unchanged, since each feed point lies
at the middle of its strap.

The scan shift passed in all three runs, without delays and with the slow
and fast routed delays, and no timing check was violated. The check failed
on its own count of wire delays. With the sign-off parasitics, the SDF holds
one wire delay from each of the 21 output pads into its output port, which
the simulator does not annotate, since the netlist ends at the port. The
check now allows these, counted apart from the wires to the bond pads and
antenna diodes (commit a1a343a), and judges r16's runs as a pass with 66 and
21 such wires left out.

3. Not run
==========

The hand-off views were built from this layout for the integration notes
(section 6 of the integration notes names the run of its figures). No DRC of
the fixed straps is in this run; run r17 holds it.
