..
   -----------------------------------------------------------------------------
   r10_bank_distance.rst : bank distance spread traced to the scan chain order
   -----------------------------------------------------------------------------

========================================================
r10: bank distance spread traced to the scan chain order
========================================================

Run r09 gave farthest bank connections from 1,375 um (u_bank6) to 1,782 um
(u_bank0), and a mean of 1,122 um at u_bank0 against 656 to 811 um at the
other banks, although the bank quad is symmetric about the corridor. The bank
distance script was run on the placed database of r09, with placement
parasitics in place of extraction. It gave 1,304 to 1,778 um and 1,110 um at
u_bank0, so the spread is already there after placement. Slacks read before
the clock tree mean nothing and were not used.

1. Cause
========

Split by pin, u_bank0's write data connections average 879 um against 136 to
414 um at the other banks, while its read connections are in line with its
neighbours. Of its 64 input registers (``bank0_wdata_q``), 62 lie more than
300 um from their macro pins. Bits 25 to 51 sit in the east half of the quad,
in the channel of u_bank4 and u_bank5 and in the east corridor, each beside
its crossbar output register.

The scan chains hold them there. The chains are stitched before the main
global placement, ordered by the places of the flip-flops, but at that point
the flip-flops are not placed. The stitch script runs a placement of its own
only when no core cell is placed, and the floorplan has already placed the two
tie cells of the scan_out pads:

::

    - u_pad_scan_out_0_1764 sg13g2_tielo + SOURCE TIMING + PLACED ( 2064040 381780 ) N ;
    - u_pad_scan_out_1_1765 sg13g2_tielo + SOURCE TIMING + PLACED ( 2193040 381780 ) N ;

    All pins are placed. Skipping global placement without IOs
    scan chain 0: 3504 flip-flops

Every unplaced flip-flop lies at the origin, the sort keeps the database
order, and the chains run in name order. In that order the flat indices of
u_bank0's crossbar output registers (``output_wdata[1]`` to ``[63]``) fall
among those of the other banks (``[100]`` to ``[511]``), whose bits mostly
follow each other. An output register and its bank input register are stitched
as a pair, so every u_bank0 write pair is tied by two scan nets to the write
registers of another bank, and the placement pulls it there. The chain report
of r09 shows it:

::

    1  2626  u_core.u_xbar.bank4_wdata_q\[3\]$_DFF_PN0_
    1  2627  u_core.u_xbar.output_wdata\[25\]$_DFF_PN0_
    1  2628  u_core.u_xbar.bank0_wdata_q\[25\]$_DFF_PN0_
    1  2629  u_core.u_xbar.output_wdata\[260\]$_DFF_PN0_

The name order hides a second fault. The stitch script sorts each chain part
with the position along the column as the outer key, so a chain ordered by
real places runs by height across every column. With placed flip-flops this
gave 1,620,000 um of scan wire, against 315,000 um in name order.

2. Trials
=========

Each trial placed the synthesized netlist of r09 with ``make place`` and the
change named, on the layout scripts of r09 (commits 9d41547 to e18f5d0 change
none of them). Changes to the stitch were made in an edited copy of the
script, hooked from the command line. The table below gives the range over the
eight banks of the farthest and the mean connection, u_bank0's mean, the
global route overflow and the worst setup slack from the placed report (layout
constraints, ideal clocks), and the scan wire as the Manhattan distance
between chain neighbours.

=====  ==========================================  ===========  ===========  =======  ========  =========  =======
Trial  Change                                      Farthest     Mean         u_bank0  Overflow  Scan wire  Setup
                                                   (um)         (um)         (um)               (um)       (ns)
=====  ==========================================  ===========  ===========  =======  ========  =========  =======
r09    as built, chains in name order              1304-1778    634-1110     1110     1,770     314,700    1.289
A      stitch places first (it counts unplaced     1225-1899    642-1039     1039     7,213     904,400    0.937
       cells instead)
B      fences: bank registers in their half        1946-3190    1011-1386    1289     36,431    999,700    0.439
       channel, crossbar registers in the spine
C      stitch after the main global placement      1420-1684    652-840      703      4,619     1,619,800  0.395
D      C, return registers fenced at corridor      1405-1783    607-825      748      4,519     1,612,700  -0.281
       level in the spine
E      return register fence alone                 1438-1821    693-1045     1045     2,270     316,800    0.917
F      C with the sort keys swapped                1474-1673    650-836      701      257       324,900    0.752
G      A with the sort keys swapped                1382-1593    687-830      830      144       346,600    0.127
H      G, the stitch's own placement with pads     1325-1736    638-916      916      984       455,300    -0.664
I      F, then an incremental placement            1509-2127    650-844      721      166       258,900    0.103
=====  ==========================================  ===========  ===========  =======  ========  =========  =======

A placement made for the stitch alone (A, G, H) is a poor guide to the final
one, and chains ordered by it pull the registers away again. In G, 388 read
registers are more than 100 um from their data pins along the connection,
against none in r09 and 10 in F, although the read data must be captured
within about 100 um. Fences (B, D, E) gave no gain, so no placement script for
bank groups was added. F keeps the read registers at the pins, removes the
drift of u_bank0, and cuts the overflow from 1,770 to 257.

3. Fix
======

Trial F stitches the chains after the main global placement, by the places
that it gave, with the column (or band) as the outer sort key. It needs these
changes in ``flow/config.mk`` and ``flow/scan_stitch.tcl``, which this run
applied from the command line and which are not in the repository yet. The
stitch script's own placement step then never runs.

::

    -export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
    +export POST_GLOBAL_PLACE_TCL         = $(FLOW_DIR)/scan_stitch.tcl

    -    set ordered [lmap item [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {lindex $item 2}]
    +    set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]

    -    foreach item [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {
    +    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {

In F both chains end on bank registers (``bank3_rdata_q[63]`` and
``bank2_wdata_q[0]``). The bank distance check took the worst slack through
every pin of a bank register, so the scan_out port path of
``bank2_wdata_q[0]`` (-0.824 ns in the check's own timing session) failed
u_bank2. The check now counts paths from a bank's registers only where they
end at a register (commit 13fac41), which leaves r09's table unchanged.

4. Results
==========

Trial F was carried through the clock tree, routing and fill with
``make finish`` and the same settings. The table below gives each bank's
farthest and mean connection, after placement and from the own check on the
routed database.

=======  ===============  ===============  ===============  ===============
Bank     r09 placed (um)  r10 placed (um)  r09 routed (um)  r10 routed (um)
=======  ===============  ===============  ===============  ===============
u_bank0  1778 / 1110      1658 / 701       1782 / 1122      1658 / 720
u_bank1  1677 / 791       1558 / 665       1683 / 811       1558 / 682
u_bank2  1388 / 654       1474 / 650       1392 / 676       1474 / 667
u_bank3  1466 / 716       1585 / 713       1474 / 736       1587 / 726
u_bank4  1682 / 789       1665 / 836       1684 / 801       1666 / 846
u_bank5  1590 / 725       1673 / 795       1592 / 739       1677 / 810
u_bank6  1304 / 634       1597 / 658       1375 / 656       1738 / 674
u_bank7  1374 / 719       1562 / 710       1453 / 779       1563 / 722
=======  ===============  ===============  ===============  ===============

The routed spread of the farthest connection narrows from 407 um to 264 um,
and u_bank0's mean falls from 1,122 um to 720 um. For six banks the farthest
connection is a read data pin at the far end of the bank. For u_bank5 it is an
address pin, and for u_bank6 a read data pin in the middle of the bank
(``A_DOUT[42]``), which grew from 1,394 um after placement to 1,738 um. Its
read register and crossbar registers stayed in place, but the buffer that the
read register drives (``load_slew10741``) moved after placement from beside
it, at (2658, 900) um, to (2833, 1145) um in the east cell strip. The other
figures are compared below.

=============================================  ===========  ===========
Figure                                         r09          r10
=============================================  ===========  ===========
global route overflow, placed report           1,770        257
global route overflow, routing stage           2,526        720
global route wire, placed report (um)          4,495,953    4,313,613
setup slack, func, slow (ns)                   +0.924       +1.093
hold slack, fast, func / shift (ns)            +0.097       +0.096 /
                                               / +0.097     +0.064
bank check, worst setup / hold slack (ns)      1.296 /      1.101 /
                                               0.122        0.120
placed cells                                   50,616       50,884
cell area (um2)                                860,706      865,801
=============================================  ===========  ===========

The slacks of r10 are from ``signoff run --only slack`` (39 of 39 items
passed), those of r09 from its whole sign-off. ``make scan-shift`` passed
with the new chains (chains of 3504 and 3504 flip-flops, 7072 shifts at
40 ns), and ``make check-floorplan`` passed on the placed DEF.

5. Not run
==========

The whole sign-off and the other own checks were not run on r10, and no GDS
was made. The placed figures of r09 come from a placement rerun at commit
9d41547, which gave r09's chains and distances exactly. Until the stitch
change is made in the two layout scripts, the flow still stitches in name
order.
