..
   -----------------------------------------------------------------------------
   r29_fill_timing.rst : timing of every release with metal fill
   -----------------------------------------------------------------------------

==================================================================
r29: timing of every release with metal fill
==================================================================

Sign-off's extraction sees neither the router's fill in the final DEF nor
the denser fill that the GDS step adds, so the slacks of every release were
judged without fill. Run r29 rebuilt the three released layouts and timed
each with its fill by the new own check ``fill-timing`` (section 2.8 of the
project's sign-off checks).

1. Layouts
==========

The layouts were rebuilt on a new machine from clean clones of commit
807d5ad with empty build folders: ``make eco`` (the whole layout of 1.0,
then the ECO of 1.1) and ``make gds-110``. The routed and final DEFs of 1.0
are those of run r17 byte for byte::

    dac5f4045ec407e2934e8310a1ce78f25dff8db57fcde7ddbf5c8223145e11ea  build/flow/results/5_route.def
    60f87d73b6dc71224bd58d06b0c6772a5bcf8acba04b20a502d25a4ccab8ad39  build/flow/results/6_final.def
    1e2117604cc50682e28e9a98d8aefe928e27cff17db440cc11fba7849d7650c3  build/eco/results/6_final.def
    d6dc79b13aff7c43688e10943798a8d245fd09421ab60a4b0ece1e14567bf6d3  build/grade_110/flow/results/5_route.def
    78ced07fb878cffb2af3cde08509275c09383073f43fffefb1c3820062d28990  build/grade_110/flow/results/6_final.def

The records of runs r19 and r24 kept no checksum of the ECO's and the
grade's DEFs, so those two are compared by what built them and by what
sign-off reads from them. No file that builds either layout has changed
since commit 4e64954 (``git diff 4e64954 807d5ad`` lists none under
``flow``, ``constraints``, ``rtl``, ``eco`` or ``tools`` and none of their
make files). ``signoff run CONFIG --only slack -j 4``, each with its own
output folder, passed 39 of 39 items on each layout and gave every worst
slack of each mode and corner that the release's record gives, to its last
digit:

==========  =============  ============  =============
Release     Setup, slow    Hold, worst   Source record
==========  =============  ============  =============
1.0         +0.382291 ns   +0.087266 ns  r17
1.1         +0.382275 ns   +0.087272 ns  r19
2.0         +0.273397 ns   +0.048641 ns  r24
==========  =============  ============  =============

On the grade's rebuilt layout ``make bank-distance-110`` wrote
``runs/bank_distance_110.rst`` again equal to the committed table of run
r24 byte for byte, and ``make doc/layout_110.png`` drew a picture whose
pixels all equal those of the committed one (ImageMagick's ``compare
-metric AE`` gave 0). The record of the grade's DEF checksums starts here.

``scripts/checks/signoff_slacks.tcl`` wrote the three tables of
``tests/cases/fill_timing/`` from these reports. Each names its run and the
SHA-256 of the DEF above.

2. Result
=========

The check ran at commit ceb3175 in the clones of the rebuilt layouts
(``make fill-timing``, ``fill-timing-eco`` and ``fill-timing-110``), about
190 s each. The failing tests ran at commit f35ed99, whose check differs
only by the path reports that ceb3175 added::

    fill-timing: PASS, wire capacitance of 51700 signal nets 536.3 pF without fill, 589.3 pF with it (+9.87%), worst setup with fill +0.239 ns (func slow), worst hold of both +0.054 ns (shift slow), the copy without fill within 0.00 ps of sign-off
    fill-timing: PASS, wire capacitance of 51717 signal nets 537.0 pF without fill, 589.9 pF with it (+9.86%), worst setup with fill +0.239 ns (func slow), worst hold of both +0.054 ns (shift slow), the copy without fill within 0.00 ps of sign-off
    fill-timing: FAIL, wire capacitance of 51513 signal nets 524.9 pF without fill, 575.6 pF with it (+9.67%), worst setup with fill +0.168 ns (func slow), worst hold of both -0.001 ns (shift slow), the copy without fill within 0.00 ps of sign-off: hold shift slow_1p08V_125C -0.001 ns at u_core.u_host.rx_byte_q[7]$_DFF_PN0_/D
    test-fill-timing: PASS, the planted input gave: fill-timing: FAIL, ... worst setup with fill -0.072 ns (func slow) ...
    test-fill-timing: without fill the planted period keeps 0.071592 ns
    test-fill-timing: PASS, the planted input gave: fill-timing: FAIL, the fill does not raise the extracted capacitance, so it was not seen: ... 536.3 pF without fill, 536.3 pF with it (+0.00%)
    test-fill-timing: PASS, the planted input gave: fill-timing: FAIL, the GDS step added no Metal1 shape; ... no Metal5 shape

The lines are those of 1.0, 1.1 and 2.0, then the failing tests of 1.0.
``make test-fill-timing-110`` passed its three tests as well, with the core
clock cut from 9.09 ns to 8.8695 ns (-0.053 ns with fill, +0.053 ns
without).

The table gives sign-off's slack against the slack with fill in ns, hold as
the lower of the two extractions.

=========================================  ==================  ==================  ==================
Figure                                     1.0                 1.1                 2.0
=========================================  ==================  ==================  ==================
DEF fill shapes                            541,540             541,474             554,034
Shapes added by the GDS step               538,813             538,755             538,714
Signal wire capacitance, pF                536.3 / 589.3       537.0 / 589.9       524.9 / 575.6
Setup, ``func``, slow                      +0.382 / +0.239     +0.382 / +0.239     +0.273 / +0.168
Hold, ``func``, fast                       +0.087 / +0.084     +0.087 / +0.084     +0.104 / +0.104
Setup, ``shift``, slow                     +10.442 / +9.957    +10.442 / +9.957    +9.832 / +9.489
Hold, ``shift``, slow (``host_rx_data``)   +0.126 / +0.054     +0.126 / +0.054     +0.049 / -0.001
Bank reads, setup, ``func``, slow          +0.423 / +0.239     +0.424 / +0.239     +0.731 / +0.719
``irq``, setup, ``func``, slow             +1.085 / +0.766     +1.078 / +0.761     +0.662 / +0.453
Result                                     PASS                PASS                FAIL
=========================================  ==================  ==================  ==================

3. The miss of release 2.0
==========================

The shift-mode hold from ``host_rx_data[7]`` loses 0.050 ns to the fill.
The capture clock runs from the ``core_clk`` pad through nine buffers of its
tree, the host clock multiplexer and three buffers of the host tree, and
the fill delays it more than the short data path from the pad::

    without fill                                    with fill
    2.432  u_pad_host_rx_data_7/p2c                 2.502  u_pad_host_rx_data_7/p2c
    2.486  rx_byte_q[7]/D   data arrival            2.591  rx_byte_q[7]/D   data arrival
    2.181  u_host_clock_mux.u_cell/X                2.371  u_host_clock_mux.u_cell/X
    2.709  rx_byte_q[7]/CLK                         2.926  rx_byte_q[7]/CLK
    -0.322 library hold time                        -0.384 library hold time
    +0.049 slack (MET)                              -0.001 slack (VIOLATED)

The clock arrives 0.217 ns later and the data 0.105 ns later, and the
register's hold time falls by 0.062 ns. Grounded fill overstates the added
capacitance on both paths, and the clock path, with its longer wires, gains
more of it, so the miss is likely smaller with floating fill, by an amount
that this check does not measure. The miss stays open for release 2.0, and
its layout is not changed.

4. Pending list
===============

Sign-off does not take a row for the gap. A probe in a scratch copy with
the row ``badlands_110:fill-timing`` ended ``SIGNOFF ERROR`` (the key must
name one of the configuration's checks), and with the row under
``badlands_110:parasitics`` the check passed with the note that nothing
fails under it and that the row must be removed. The pending list stays
empty, and the README states that sign-off's timing is without fill and
that ``fill-timing`` stands in.

5. Own checks after the extraction change
=========================================

The check moved the hand-off's extraction into a procedure that it calls
twice. ``make own-checks`` on the rebuilt layout of 1.0 at commit 4f97d0a
extracted the hand-off parasitics with it, and all seven own checks passed
with the figures of run r17 (bank setup slack +0.424 ns, host insertion
1.512 ns, floorplan 51.99%, clock slew 0.204 ns), leaving
``runs/bank_distance.rst`` unchanged. The slow corner's SPEF equals the one
of sign-off's ``--only slack`` run but for its date line.

6. Not checked
==============

The typical corner, the slew, capacitance and fanout limits with fill, and
static IR drop were not run with fill. Crosstalk is not timed in either
extraction.
