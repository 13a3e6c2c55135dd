..
   -----------------------------------------------------------------------------
   r32_eco110_first.rst : first layouts of the release 2.1 ECO stage
   -----------------------------------------------------------------------------

=====================================================================
r32: first layouts of the release 2.1 ECO stage
=====================================================================

Run r32 took the ECO stage of release 2.1 from its first script to the
selection and stage of the release run, in one working build at commits
94b4e19 to 0ddefa7. The layout of 2.0 in that build was rebuilt from
synthesis once on the way (a make include that synthesis reads had
changed), and its routed and final DEFs came out equal to those of run r29
(``d6dc79b1…`` and ``78ced07f…``). Five problems were found and fixed. Each
is given below with its cause and fix.

1. Special wiring that DEF cannot write
=======================================

The scratch session turned 51,325 routed nets into special wiring (474,598
wires and patches, 363,634 vias) and routed the split nets in 5 s with no
violation, but could not write its DEF::

    [ERROR ODB-0465] A special wire of net _00002_ is odd in both directions:
                     Rect { x0: 2535025, y0: 2699840, x1: 2535140, y1: 2699865 }

Patches of ordinary wiring are written as rectangles, while special wiring
is written as paths with a width, which an odd-sized patch cannot be. Only
the split nets are taken from the scratch session, so the held nets give up
their special wiring before its DEF is written.

2. A routed database read from DEF
==================================

The first stage read the spliced DEF into a new database for the flow's
finishing steps. The final report then stopped on its estimates, since a
database from DEF holds no global routes (``EST-0005``), and global routing
it again added none to routed nets. The stage now opens the patched
database, in which the global router has followed the edits, and writes the
split nets' wiring into it path by path from the spliced DEF
(``routed_database.tcl``). The DEF of that database equals the spliced DEF
net for net.

3. The router's fill of the whole die
=====================================

Running the flow's density fill again on the whole die, as the ECO of 1.1
does, changed 8,797 of the 554,034 fill shapes of 2.0 and added 9,053, up to
447 um from the nearest new wire (3,729 and 3,753 of them over 50 um away).
The fill is therefore redone only in windows 10 um around the old and new
wiring of the split nets (``refill.tcl``), and the fill of 2.0 is kept
elsewhere. With five ports, 17,227 shapes in 238 windows were replaced by
12,227 new ones, and no new shape lies closer than the fill spacing to any
other shape on its layer (a check of all pairs near the new shapes).

4. Cell and net of one name
===========================

Each delay cell and its new net were both named ``eco2_hold_PORT``. The
final netlist then declared a wire and an instance of one name, which
sign-off's equivalence and RTL checks could not read. The net is now
``eco2_delayed_PORT``.

5. Ports that fill takes below the target
=========================================

The selection as planned (hold below +0.20 ns with sign-off's parasitics)
chose five ports. The first complete layout with their delay cells passed
every check of ``signoff run --only
slack,frozen,goals,routing,antenna,placement,equiv,rtl,parasitics,lvs`` but
the goal on rerouted nets (section 6) and the goals whose figures come from
checks that were not run, and it passed all seven own checks, the clock
wiring check and the hand-off. ``fill-timing`` with the 2.1 bar failed on a port that was not
delayed::

    fill-timing: FAIL, ... shift-mode input hold +0.061 ns (slow) against a bar of +0.100 ns ...
    shift-mode input hold slow_1p08V_125C +0.061 ns with fill is below the bar of +0.100 ns,
    from host_rx_data[6] to u_core.u_host.rx_byte_q[6]$_DFF_PN0_/D

``host_rx_data[6]`` had +0.229 ns without fill. The fill delays the capture
clock of the host input registers by 0.217 ns, while the data of this port runs a short wire
from its pad and gains only 0.036 ns, so the fill takes 0.17 ns and not the
0.05 to 0.07 ns that ``host_rx_data[7]`` lost in run r29. Timing every input
of 2.0 with the fill check's extraction gave the table below at the slow
corner (the fast corner keeps over 1.11 ns).

===================  ==========  ==========  ==========
Port                 No fill     With fill   Change
===================  ==========  ==========  ==========
``host_rx_data[7]``  +0.049      -0.001      -0.050
``adc_ovr``          +0.076      +0.030      -0.046
``host_rx_valid``    +0.174      +0.035      -0.139
``adc_data[13]``     +0.151      +0.057      -0.094
``host_rx_data[6]``  +0.229      +0.076      -0.153
``adc_data[0]``      +0.159      +0.083      -0.076
``adc_data[11]``     +0.217      +0.122      -0.095
``adc_data[1]``      +0.265      +0.154      -0.111
``adc_data[2]``      +0.286      +0.168      -0.118
``adc_data[12]``     +0.239      +0.179      -0.060
===================  ==========  ==========  ==========

The selection now takes both extractions at both corners, with the same
bar of +0.20 ns, and selects these ten ports. Each takes the delay cell that
leaves +0.20 ns above its slack with fill by the estimate's change, which is
``sg13g2_dlygate4sd2_1`` for ``host_rx_data[7]`` and
``sg13g2_dlygate4sd1_1`` for the others, as before.

6. Sign-off's count of rerouted nets
====================================

On the five-port layout sign-off counted 11 rerouted nets for the ten split
nets, while the NETS of its start and final DEFs differed in those ten
alone, and its special nets were equal. ``signoff run --only frozen,goals``
on a copy of the final DEF whose fill was replaced by that of 2.0 counted
10. Sign-off counts the router's fill, which the plan has redone where the
new wires run, as one more rerouted net. The goal is therefore set to the
split nets and that one (21 for ten ports), and the stage itself now
requires every net of the final DEF but the split nets to equal that of
2.0.

7. Not checked here
===================

DRC, power, IR drop, the function checks and the release bars were not run
on these layouts. Their figures come from the release run r34.
