..
   -----------------------------------------------------------------------------
   physical.rst : floorplan, clocks, power grid, scan and port budgets
   -----------------------------------------------------------------------------

==============================================
Badlands-CSP physical design description
==============================================

1. Design
=========

Badlands-CSP is laid out flat as the one level ``badlands`` in IHP SG13G2,
with 75 pads, four two-port 256x32 transform RAMs and eight single-port
1024x64 plane banks. Signals are routed on Metal1 to Metal5. TopMetal1 and
TopMetal2 carry only the supply ring and straps. The floorplan follows the
data flow: ADC pads and front end on the west, transform RAMs in the
north-west, the bank quad with the crossbar in the south-east, and the host
link beside its pads on the north and east.

The layout is built by the hooks in ``flow/`` with the settings of
``flow/config.mk``, which holds the floorplan and placement settings and
includes one file for each later stage (``clock_tree.mk``, ``routing.mk``,
``finishing.mk``). The floorplan hooks are ``floorplan.tcl``,
``pad_ring.tcl``, ``pads.tcl``, ``tracks.tcl``, ``route_layers.tcl``,
``macros.tcl``, ``rows.tcl``, ``pdn.tcl``, ``pad_straps.tcl`` and
``scan_swap.tcl``. Placement adds ``host_group.tcl`` and ``scan_stitch.tcl``, the clock tree stage ``cts_repair.tcl``,
``sram_hold.tcl`` and ``shift_hold.tcl``, and global routing
``global_route.tcl``. The GDS gets its front-end and metal fill from
``gds_fill.py``. Every size below is derived by these scripts from the
synthesized netlist and the kit's views, and the scripts find every macro
and pad by query.

Figures name their source. Runs r01 to r06 of the run records were made with
two correction lanes (45,017 cells at r03) and stopped at placement. ``LANES``
is now 1. The floorplan arithmetic of section 2 comes from the synthesis and
floorplan steps at commit 066796f (39,115 cells, 7,006 registers). Run r07
took the layout of commit b4954f7 through the clock trees, routing, fill and
the GDS, and made one whole sign-off run on it. Sign-off's timing,
electrical, grid, IR drop, routing, antenna and LVS checks passed there, and
the DRC decks failed on fill and density rules (run r07, section 5). The
run as a whole did not pass, and its other failures lay in the RTL and its
tests. The
project's own layout checks were first run on two routed databases written
from the tree of commit 01bcc5a, before r07 (Badlands-CSP project sign-off
checks, section 4), and have not yet been run on the layout of r07. Figures
that no run supports are marked as design targets or estimates.

2. Die and core
===============

2.1 Core
--------

``flow/floorplan.tcl`` sums the area of the synthesized standard cells and
of the macros, and makes the core a square that they fill to
``CORE_TARGET_UTILIZATION`` (0.52). It then checks the side against the
macro plan of section 3 and takes the larger. The sizes are snapped up to
whole sites (0.48 um) across and whole rows (3.78 um) up.

The table below gives the arithmetic for the netlist at commit 066796f.
The layout of run r07 has the same core of 5,126 sites by 651 rows.

==========================================  ===================================  ================
Quantity                                    Derivation                           Value
==========================================  ===================================  ================
standard cells (pads excluded)              synthesis at 066796f                 650,678 um2
banks                                       8 x 784.48 x 336.46 um               2,111,569 um2
transform RAMs                              4 x 702.83 x 136.97 um               385,066 um2
core side at 52%                            sqrt(3,147,313 / 0.52)               2,460.19 um
core, snapped                               5,126 sites x 651 rows               2,460.48 x 2,460.78 um
macro plan width                            250 + 2 x 784.48 + 400 + 60          2,278.96 um
macro plan height                           60 + 4 x 336.46 + 2 x 140 + 80       2,249.78 um
                                            + 100 + 2 x 136.97 + 80 + 30
utilization                                 3,147,313 / 6,054,700                52.0%
==========================================  ===================================  ================

The utilization target sets the core, with 181 um to spare over the macro
plan's width. The specification's 52% binds this floorplan figure, the
synthesized standard cells and the macros over the core. Scan swap, the clock
trees, hold repair and antenna diodes add cells after the core is sized, so
the routed figure is higher. It is reported beside the floorplan figure and
is not a limit. The routed layout of run r07 holds 50,892 cells of
865,679 um2 and fills 55.5% of the core. On the layout of run r09 the
project's utilization check gave 51.99% at the floorplan and 55.44% routed
(Badlands-CSP project sign-off checks, section 4.2).

2.2 Pad ring and die
--------------------

Each side of the die adds the seal-ring offset of the kit's flow platform,
the bond pad, the pad cell and a channel for the core ring. The ring's own
dimensions are read from the platform settings and the pad LEF.

===================================  ============================  ==========
Part                                 Source                        Width
===================================  ============================  ==========
seal-ring offset                     ``IO_SEALRING_OFFSET``        70 um
bond pad                             ``bondpad_70x70``             70 um
pad cell (``sg13g2_IOPadIn``)        80 x 180 um                   180 um
ring channel                         ``RING_CHANNEL``              60 um
total, snapped to sites and rows     x: 792 sites, y: 101 rows     380.16 um, 381.78 um
===================================  ============================  ==========

The die was first derived as the larger of core plus ring on both axes,
rounded up to a whole micron, and came to 3,225 um square in runs r07 and
r09. Since RTL freeze that outline is a limit of the specification, so the
die is now fixed at ``DIE_SIDE`` (3,225 um) and no longer follows the
netlist. The core is still sized from the synthesized area, and the
floorplan step stops with an error if the core and its ring margins need
more than the die. For the frozen netlist the floorplan step at commit
37f90af gave a core of 2,460.96 x 2,460.78 um at 52.0%, which leaves
3,225 - (2,460.96 + 2 x 380.16) = 3.72 um across and
3,225 - (2,460.78 + 2 x 381.78) = 0.66 um up. The GDS adds the kit's seal
ring for that die.

3. Floorplan
============

3.1 Regions
-----------

The core is divided as follows. Coordinates are die coordinates in um,
placed by ``flow/macros.tcl`` in the core of run r07, which runs from
(380.16, 381.78) to (2,840.64, 2,842.56).

=======================  ====================================  ==================================================
Region                   Extent                                Contents
=======================  ====================================  ==================================================
front-end column         x 380 to 811, full height below       ADC capture, dechirp, CIC, source data transport
                         the transform RAMs (431 um wide)
transform RAM pairs      x 410 to 2,136, y 2,457 to 2,809      ``u_fft_ram0`` to ``u_fft_ram3``
north band               above the quad (y from 2,147),        engine, drift estimator, tracking loop, host link
                         beside and below the RAM pairs        and command processor towards the north-east
bank quad                x 811 to 2,780, y 438 to 2,147        eight banks, channels, corridor, spine
spine                    x 1,596 to 1,996 (400.16 um)          crossbar, lane, dump tap at corridor level
east cell strip          x 2,780 to 2,841 (60.32 um)           repair buffers on the east host output wires
south cell strip         y 382 to 438 (56.70 um)               south pads' registers and wiring
=======================  ====================================  ==================================================

Macros snap down to whole sites and rows, so the south strip is 56.70 um
against ``CELL_STRIP`` = 60 um. Rows stop ``MACRO_HALO`` (10 um) short of
every macro, and no cell is placed over one.

3.2 Bank quad
-------------

The banks form two columns of two facing pairs. In each pair the upper bank
is placed R0 and the lower bank MX. All signal pins of the 1024x64 macro lie
on Metal2 along its south edge in R0, so both pin edges of a pair face the
channel between them. No macro is turned by 90 degrees, which the floorplan
check (``make check-floorplan``) enforces. Bank ``b`` holds the plane cells
with ``d[2:0]`` = ``b``.

The table below gives each bank's place. The crossbar's centre point is the
middle of the spine at the middle of the corridor, (1,795.76, 1,292.78).

===========  ======  ======  ==================  ==============
Bank         Column  Orient  Origin (um)         Pin edge y
===========  ======  ======  ==================  ==============
``u_bank0``  west    R0      811.20, 1,810.62    1,810.62
``u_bank1``  west    MX      811.20, 1,334.34    1,670.80
``u_bank2``  west    R0      811.20, 914.76      914.76
``u_bank3``  west    MX      811.20, 438.48      774.94
``u_bank4``  east    R0      1,995.84, 1,810.62  1,810.62
``u_bank5``  east    MX      1,995.84, 1,334.34  1,670.80
``u_bank6``  east    R0      1,995.84, 914.76    914.76
``u_bank7``  east    MX      1,995.84, 438.48    774.94
===========  ======  ======  ==================  ==============

Every bank has the same register stages on its paths (the block schedule of
the specification, section 5), so the latency is equal by design, and the
floorplan only has to fit each stage into one core cycle. The project's
bank distance check measures each bank's connections from the crossbar
registers through the bank's own registers to its macro pins and back, on
the routed layout (Badlands-CSP project sign-off checks, section 2.3). Its
first run, on the second routed database written from the tree of commit
01bcc5a with the bank channels of 140 um, gave the figures below, with
parasitics from the kit's nominal extraction rules.

===========  ===============  ============  ==================  ==================
Bank         Farthest (um)    Routed (um)   Setup, slow (ns)    Hold, fast (ns)
===========  ===============  ============  ==================  ==================
``u_bank0``  1,985            2,008         1.191               0.036
``u_bank1``  1,670            2,175         1.175               0.131
``u_bank2``  1,303            1,471         1.163               0.090
``u_bank3``  1,374            1,449         1.197               0.121
``u_bank4``  1,822            1,850         1.240               0.137
``u_bank5``  1,861            1,869         1.077               0.084
``u_bank6``  1,326            1,512         1.179               0.150
``u_bank7``  1,431            1,441         1.232               0.136
===========  ===============  ============  ==================  ==================

Every bank keeps positive slack, so each stage of the fixed schedule fits
its cycle, and the worst setup slack (1.077 ns at ``u_bank5``) lies within
0.17 ns of the best. The farthest connections differ by 682 um between the
banks, against about 100 um between the banks' farthest pins in the earlier
floorplan estimate with channels of 100 um, and the banks of the upper pairs
are the longest. The cause has not been analysed. The check has not been
run on the layout of r07, where the second worst setup path of the chip is a
read of ``u_bank5`` (``A_DOUT[40]`` to ``bank5_rdata_q[40]``, +1.099 ns).

3.3 Channels, corridor and spine
--------------------------------

The banks block Metal1 to Metal4. Metal5 and Metal3 run horizontally and
Metal2 and Metal4 vertically (tech LEF), so near the quad every north-south
wire uses Metal2 or Metal4 inside the spine. Each bank has 142 functional
wires (64 data in, 64 data out, 10 address, clock, enable, write and read).
Its bit masks, BIST inputs and delay pin are tied beside the macro. The
track counts below use the pitches of ``flow/tracks.tcl`` (0.48 um vertical,
0.42 um horizontal).

====================  =========  ==============  ================  =============  ============
Gap                   Width      Layers          Tracks            Bank wires     Share
====================  =========  ==============  ================  =============  ============
spine, each half      400.16 um  Metal2, Metal4  2 x 833 = 1,666   4 x 142 = 568  34%
bank channel          139.82 um  Metal3, Metal5  2 x 332 = 664     2 x 142 = 284  43%
corridor              83.12 um   Metal3, Metal5  2 x 197 = 394     none           lane sources
====================  =========  ==============  ================  =============  ============

The spine meets review finding DR-7. A 250 um spine with the lanes above it
needed about 965 vertical wires in its upper half against 1,040 to 1,190
tracks. At 400 um with the crossbar, the lane and the dump tap at corridor
level, each half carries 568 bank wires against 1,666 tracks. In the
routing stage the global router keeps back 65% of Metal2, 50% of Metal3 and
15% of Metal4 and Metal5 for detailed routing (``flow/global_route.tcl``),
which leaves about 1,000 vertical tracks in each half, and the via stacks
under the TopMetal1 straps (section 6) take about 12% more. Placement works
on an even 30% (``flow/route_layers.tcl``). A bank channel
is the densest crossing by count, but Metal5 runs over the banks themselves
and adds about 640 horizontal tracks per bank beside the Metal5 supply
stripes. The corridor carries the lane's source data and the loop outputs
from the front-end column to the spine, so that they do not load the upper
half of the spine.

The bank channels were first 100 um wide. Global routing in the routing
stage then left overflow over the derated capacity at the mouths of the bank
channels and in the gap between the transform RAM pairs. The series below
was run before r07 at commit c3ef1e2 with two lanes, except the last row,
which is r07 itself (run r07, section 4).

=============================================  ==========  ================
Floorplan                                      Overflow    Tightest area
=============================================  ==========  ================
bank channel 100 um, RAM gap 40 um             3,703       126%
bank channel 140 um                            2,495       126%
bank channel 140, RAM channel 110, gap 60 um   2,670       126%
bank channel 140 um, RAM gap 200 um            3,567       104%
bank channel 140 um, RAM gap 320 um            2,051       104%
the same with ``LANES`` = 1 (r07)              1,206       97%
=============================================  ==========  ================

The bank channels of 140 um (``BANK_CHANNEL``) and the gap of 320 um between
the RAM pairs were adopted. In r07 the 1,206 tracks of overflow lie on 1,152
gcell edges over the derated capacity, no edge exceeds its full capacity, and
detailed routing ended with no violation.

3.4 Transform RAM pairs
-----------------------

The four transform RAMs sit in the north-west corner as two facing pairs side
by side, buffer 0 (``u_fft_ram0`` R0 over ``u_fft_ram1`` MX) on the west and
buffer 1 (``u_fft_ram2`` R0 over ``u_fft_ram3`` MX) east of it. Their pins
face an 80 um channel (``RAM_CHANNEL``) that holds the registers beside each
macro. The settings and the placed sizes of run r07 are given below.

===================================  ============  ==========
Setting                              Value         Placed
===================================  ============  ==========
``RAM_MARGIN``, west and north       30 um         29.76, 33.13 um
``RAM_CHANNEL``                      80 um         78.49 um
``RAM_SPACING``, between the pairs   320 um        320.05 um
``RAM_GAP``, minimum to the quad     100 um        309.92 um
===================================  ============  ==========

Both channels leave through the gap between the pairs. At 40 um it was the
tightest area of global routing at placement (runs r03 and r05) and in the
routing stage (section 3.3). Gaps of 200 um and 320 um brought the tightest
load from 126% to 104%. The pairs now reach x = 2,136 um, above the east
column of the quad.

3.5 Cell strips
---------------

The quad stops ``CELL_STRIP`` short of the east and south core edges (review
finding DR-9). The east strip (60.32 um) first held the output registers of
the east ``host_tx_data`` pads. Since the host clock domain is held beside
the ``host_clk`` pad (section 5.3), it holds repair buffers on the wires to
the east pads, which lie from y = 1,289 to 2,840 um (leads 48 to 60), and
cells of the quad's east channels. The south strip (56.70 um) holds the registers of the south
pads and lets the ``core_clk``, reset and scan wiring reach the spine.

4. Pad ring
===========

The ring holds 75 pads in the order of ``flow/pads.tcl``, which also
generates the pad list and bonding map (Badlands-CSP pads and bonding). The
counts by side are listed below.

======  ==========  ========  ============  ==========
Side    Signal      VDD, VSS  IOVDD, IOVSS  Total
======  ==========  ========  ============  ==========
west    16          1, 1      1, 1          20
south   10          2, 2      1, 1          16 (4 NC)
north   16          1, 1      1, 1          20
east    13          2, 2      1, 1          19 (1 NC)
======  ==========  ========  ============  ==========

Each side is divided into 20 lead slots between the corner cells, and every
pad is centred on the slot of its own lead, with its start rounded to 1 um.
The slot pitch is (3,225 - 2 x 320) / 20 = 129.25 um on every side, so no
bond wire runs at a steep angle. The host link has 16 pads on the north
side, with ``host_clk`` at lead 61 beside the north-east corner, and
``host_tx_data[12:0]`` on the 13 east leads at the north end (48 to 60).
South of them the east side holds its I/O supply pair next to the outputs
(leads 46 and 47), its four core supply pads (42 to 45) and its no-connect
(41). The outputs beside each I/O supply pair are 13 on the east side, 5 on
the north, 3 on the south and none on the west. The floorplan check holds
every pad to its lead and side in ``flow/pads.tcl``, and fails on a copy of
the placed design with two east pads swapped.

Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``
(section 8.3). The pads are the chip's ports, so no buffer is inserted
between a pad and the core (``DONT_BUFFER_PORTS``).

``flow/pad_ring.tcl`` joins the pads' supply pins to VDD, VSS, IOVDD and
IOVSS before the ring is joined by abutment, and stops with an error if a
ring net of its own remains. Each port is drawn as one pin on the Metal5
shape of its pad's pad pin, where the bond pad joins the pad, so no signal
pin lies above Metal5. Two pins per port on TopMetal2 had been refused by
sign-off's routing check before run r07.

5. Clocks
=========

5.1 Sources and trees
---------------------

Each clock enters through an ``sg13g2_IOPadIn`` and is built as its own tree.
The table below gives the pad, its place and the sinks of each tree.

============  ====================  ================  ====================================================
Clock         Pad                   Pad centre (um)   Tree
============  ====================  ================  ====================================================
``core_clk``  lead 31, south        x = 1,677         crossbar, banks, lane, then outwards to every core unit
``adc_clk``   lead 10, west         y = 1,677         ADC input registers, trigger synchronizer, FIFO write
``host_clk``  lead 61, north        x = 2,840         host link registers, host side of the link FIFOs
============  ====================  ================  ====================================================

The trees are built by the clock tree stage, with leaf clusters of at most 8
sinks (the kit's fanout limit) within 60 um (``CTS_CLUSTER_SIZE``,
``CTS_CLUSTER_DIAMETER``). The trees of run r07 gave the figures below.

=============================  ============================================  ==============================
Figure                         Value                                         Source
=============================  ============================================  ==============================
``core_clk`` tree              17 levels, 2.12 to 2.78 ns from the pad       r07, routed layout
``core_clk`` latency, slow     2.09 ns                                       r07, sign-off
``host_clk`` tree              0.70 ns from the pad                          r07, routed layout
``host_clk`` arrival           1.38 ns at its registers                      r07, sign-off
skew at port registers         0.14 ns                                       r07, sign-off
clock slew, typical            58 ps                                         r07, sign-off
=============================  ============================================  ==============================

The ``adc_clk`` tree has no recorded figure. Both modes limit the slew on
clock paths to 0.25 ns (section 5.7).

5.2 Core clock
--------------

The ``core_clk`` pad sits at the foot of the spine (spine x = 1,596 to 1,996
um), so the root runs north up the spine to the crossbar and the bank
channels first. The bank read path sets the balance. The kit's slow view
gives the 1024x64 read access as 7.27 to 7.58 ns, which leaves about 1.8 ns
of the 9.7 ns period, after the 0.291 ns setup uncertainty, for the wire to
the capture register and any clock skew between the bank and that register.
Run r05 recorded 0.939 ns of slack on this path with ideal clocks. A bank
clock pin later than its capture register takes directly from that slack,
and an earlier one takes from hold at the bank's inputs (0.35 ns of hold at
the fast corner, run r03).

The tree builder is therefore given a skew bound of 0.25 ns. Without it, the
builder spent 1.1 ns of skew on the SRAM read paths and built a ``core_clk``
tree of 51 levels with 3.6 to 4.8 ns of latency. With it, the tree of run r07
has 17 levels and 2.12 to 2.78 ns of latency, the spread coming from the
clock gates. At the read path of ``u_bank5`` the SRAM clock pin is 0.06 ns
later than the read register's, before derates, and that path keeps
+1.099 ns of setup slack at sign-off.

5.3 ADC and host clocks
-----------------------

The ``adc_clk`` and ``host_clk`` trees stay local to their pads and their
registers. The ADC input registers are placed beside their pads on the west
edge, around the ``adc_clk`` pad in the middle of the ADC group. The host
clock's insertion from its pad to every host register must stay within
3.5 ns at every corner (specification limit), because it adds directly to
the output path of section 8.1. The host domain is therefore placed as one
group beside the ``host_clk`` pad, at lead 61 by the north-east corner.
Before the first global placement, ``flow/host_group.tcl``
(``PRE_GLOBAL_PLACE_SKIP_IO_TCL``) finds the members by query and holds them
in an inclusive placement region, in which other cells may also be placed.
The group holds the cells below.

==============  ==============================================================  =====
Members         Found by                                                        Count
==============  ==============================================================  =====
registers       clock pin reached by ``host_clk`` under the layout constraints   236
clock path      cells between the pad and those clock pins (the multiplexer)        1
logic           data cone of the registers, back to other registers and pads      824
==============  ==============================================================  =====

The region is a square on the core edge that faces the pad, centred on the
pad along that edge and held inside the core. Its side follows from the
members' area at a density of 0.5 (``HOST_GROUP_DENSITY``), so 22,232 um2 give
a square of 210.9 um in the north-east corner of the core. The script stops
if the square overlaps a macro. Logic shared with the core domain joins the
group, and the core-side read logic of each link FIFO stays out. The host
output registers lie in the group, so the east output pads are driven over
wires of up to 1,678 um (``host_tx_data[0]``), which timing repair buffers.
The clock multiplexer keeps its synthesized ``sg13g2_mux2_2``, because the
clock tree stage otherwise made it a ``sg13g2_mux2_1``, whose drive into the
tree root took up to 0.37 ns.

The project's host insertion check counts from the rising edge at the
``host_clk`` port through the input pad, the clock multiplexer and the tree
to every clock pin of the domain, with the 5% late derate, at the slow,
typical and fast corners, and fails if any corner is over 3.5 ns. The table
below gives its figures before and after the group, read with the router's
own extraction, which the check used up to run r11.

==========================================  =========  =========  =========  ===================================
Layout                                      Slow (ns)  Typ (ns)   Fast (ns)  Source
==========================================  =========  =========  =========  ===================================
registers 1,489 to 2,181 um from the pad    3.690      2.354      1.528      run r09
group, pads of run r09                      3.335      2.122      1.367      layout of commit ff814e4
pads re-planned, no group                   3.664      2.338      1.518      layout of commit e3a483d, hook off
group, multiplexer resized by the tree      3.319      2.115      1.362      layout of commit e3a483d
group, multiplexer kept                     3.259      2.077      1.346      layouts of commits fef81c5, ca9bf15
==========================================  =========  =========  =========  ===================================

At densities of 0.4 and 0.6 the last layout gave 3.289 ns and 3.267 ns at
the slow corner, so the figure does not hang on the size of the square.
Of the 3.259 ns, 2.156 ns lie before the pad cell. The constraints' board
driver (``sg13g2_buf_4``) drives the 1.88 pF that the router's extraction
puts on the ``host_clk`` pad net with its bond pad. The pad cell takes
0.152 ns, two inverters that the tree stage puts on the pad's net 0.179 ns,
the multiplexer 0.237 ns and the three tree levels 0.535 ns. Sign-off's
extraction gives the pad nets no parasitics, and on the same layout it
reports a mean host clock arrival of 1.214 ns at the slow corner (1.644 ns in
run r09). The worst host output setup slack in sign-off at the slow corner
rose from 5.045 ns (``host_tx_valid``, run r09) to 5.428 ns
(``host_tx_data[7]``). The group alone meets the limit, so no separate trunk
was designed for the host tree.

The router's extraction puts 1.88 pF on the ``host_clk`` pad net, which
sign-off's leaves without parasitics, and most of the 2.156 ns before the pad
cell comes from it. From run r11 on, the check reads the sign-off
parasitics. On those, run r09 gives 1.789 ns at the slow corner and run r11,
with the group and the re-planned pads, 1.512 ns.

5.4 Clock gates and multiplexers
--------------------------------

Every clock gate and multiplexer sits behind a wrapper and is kept by
synthesis as instantiated. The cells are listed below.

==========================  ==================  ======================================================
Instance                    Cell                Function
==========================  ==================  ======================================================
``u_adc_clock_mux``         ``sg13g2_mux2_2``   ``adc_clk`` in ``func``, ``core_clk`` in ``test_mode``
``u_host_clock_mux``        ``sg13g2_mux2_2``   ``host_clk`` in ``func``, ``core_clk`` in ``test_mode``
``u_frontend_gate``         ``sg13g2_slgcp_1``  dechirp and decimator, stopped between sweeps
``u_fft.u_butterfly_gate``  ``sg13g2_slgcp_1``  engine butterfly and address logic, between transforms
``u_accum_gate``            ``sg13g2_slgcp_1``  lane and crossbar, open from pass 9 until retirement
                                                and while a dump or load is in flight
==========================  ==================  ======================================================

The test enable of each gate is ``scan_en`` or the datapath reset, so the
gates are open in shift and while the datapath is held in reset. The FIFO
read side, the fill writer and the transform RAMs' input registers are never
gated (review finding DR-1).

5.5 Shift mode
--------------

In ``shift`` (``test_mode`` = 1, ``scan_en`` = 1) both multiplexers select
``core_clk``, which runs at 25 MHz, so all three trees hang from the
``core_clk`` pad. The multiplexers sit at the roots of the ADC and host trees,
so the shift clock reaches those registers through the same trees that
``func`` uses, and the skew between the domains is taken up by the lockup
latches of section 7. The layout constraints hold ``test_mode`` at 0, so the
tree repair never sees ``core_clk`` on the ADC and host registers (review
finding DR-5). Hold on the paths that exist only in shift is repaired after
the tree is built, in a step of its own (``flow/shift_hold.tcl``) that loads
the shift constraints.

5.6 Timing repair
-----------------

Setup and hold are repaired once the trees are built, with propagated
clocks, in the layout constraints (``flow/cts_repair.tcl``), and hold again in
the shift constraints. Repair keeps no setup margin and 0.1 ns of hold margin
(``HOLD_SLACK_MARGIN``). The SRAM clock pins get 0.2 ns more hold
uncertainty in both repairs (``SRAM_HOLD_MARGIN``, ``flow/sram_hold.tcl``),
because sign-off times hold at the fast corner on extracted minimum wires,
where the SRAM inputs came out about 0.17 ns worse than the flow's estimate.
With 0.1 ns alone one bank address pin missed hold by 0.018 ns at sign-off,
and with 0.15 ns one data pin missed by 0.019 ns. The extra margin added
about 770 hold buffers (run r07, section 3).

The table below gives the timing of run r07 at sign-off, on extracted
parasitics with 5% OCV.

================================  ==========================================
Figure                            Value
================================  ==========================================
setup WNS, slow, ``func``         +1.097 ns (``u_estimator.stage2_y[16]``)
setup TNS                         0
hold WNS, fast, both modes        +0.098 ns
================================  ==========================================

The worst setup path runs through the estimator's vectoring CORDIC, and the
next through the read of ``u_bank5``.

5.7 Clock transition limit
--------------------------

Every pin of the clock trees is held to a transition of at most 0.25 ns, at
every corner and in both modes: the core side of the clock pads, the
buffers, inverters, clock gates and multiplexers, and the clock pins of the
registers, latches and SRAMs. The constraints of both modes set it with
``set_max_transition -clock_path``. The bounds below come from the kit's
Liberty at the slow corner (1.08 V, 125 C), where edges are slowest, and are
listed from the lowest to the highest.

==============================  ============================================  ================
Bound                           Source at the slow corner                     Clock slew
==============================  ============================================  ================
clock pads                      ``sg13g2_IOPadIn`` core output falls in       at least 0.21 ns
                                0.208 ns into 24 fF, 0.248 ns into 48 fF
sign-off's register clock pins  150 ps at the typical corner, about 1.55      about 0.23 ns
                                times that at slow on these trees
clock-to-output spread          ``sg13g2_sdfrbpq_1`` into 23 fF: 0.392 ns     at most 0.30 ns
                                at 0.019 ns of clock slew, 0.495 ns at
                                0.25 ns, 0.522 ns at 0.329 ns
setup, hold, pulse width        flip-flop, latch and clock gate tables        below 0.516 ns
                                characterised at 0.0186 and 0.516 ns only
duty cycle                      minimum pulse width at most 0.59 ns at        not binding
                                0.25 ns, against a low phase of about 3 ns
==============================  ============================================  ================

The pads set the floor. Their core output falls in at least 0.21 ns at the
slow corner whatever the tree does, so a limit of 0.25 ns also requires the
root buffer of each tree beside its pad, with under about 45 fF on the pad's
net.

Clock-to-output delay grows with the clock's own edge, and the tree builder
balances arrivals at the clock pins only. Two registers whose clock edges
differ in slew therefore differ in launch time by more than their skew
shows. The spread is kept under half of the tree's skew bound of 0.25 ns
(section 5.2), which allows clock slews up to about 0.30 ns (0.103 ns of
spread at 0.25 ns, 0.130 ns at 0.329 ns).

The kit characterises setup, hold, recovery, removal and minimum pulse width
of ``sg13g2_sdfrbpq_1``, ``sg13g2_dllrq_1`` and ``sg13g2_slgcp_1`` at clock
transitions of 0.0186 and 0.516 ns only, and the timer interpolates between
the two. A limit well inside that interval keeps every clock pin in it. The
hold of ``sg13g2_sdfrbpq_1`` rises by 0.03 to 0.07 ns between the sharpest
edge and 0.25 ns, which the timer includes.

Duty cycle does not bind. The falling edge of ``core_clk`` reaches its
registers up to 1.85 ns after the rising edge at the slow corner, measured on
the layout built at commit 0cb5a05, which leaves a low phase of about 3.0 ns
of the 9.7 ns period. The minimum pulse width of the flip-flops and the clock
gate is at most 0.59 ns at a clock slew of 0.25 ns.

The limit of 0.25 ns lies above the pad floor with 0.04 ns to spare and
below the spread bound. Sign-off's own check of 150 ps at the typical corner
applies to register clock pins alone and is judged separately.

The trees are built to a tighter 0.15 ns, which the layout constraints set
in place of the modes' limit. The tree builder takes its trunk up to the
clock-path limit and aims its leaves at about three quarters of it. Built to
the modes' 0.25 ns, the extracted trunk reached 0.252 ns at the slow corner.
Built to 0.2 ns, it reached 0.203 ns, and the builder put five delay buffers
on the ``host_clk`` branch, which raised host clock insertion to 4.560 ns.
Built to 0.15 ns, only the three clock pads stay above 0.15 ns. The pads
cannot meet the build limit, and the flow reports their nets.

The project's clock slew check reads the slew at every clock tree pin on the
routed database, with extracted parasitics, at the three corners in both
modes (Badlands-CSP project sign-off checks, section 2.7). The table below
compares the layout of run r09, which had no clock-path limit, with the
layout built at commit 0cb5a05. The slews of r09 were measured with the same
method on its final database, and the sign-off figures come from
``signoff run --only slack,electrical,clocks`` on each layout.

==========================================  ======================  ======================
Figure                                      r09                     commit 0cb5a05
==========================================  ======================  ======================
worst clock tree slew, slow                 0.190 ns (pad)          0.192 ns (pad)
worst clock tree slew, typical              0.122 ns                0.122 ns
worst clock tree slew, fast                 0.089 ns                0.080 ns
worst register or SRAM clock pin, slow      0.100 ns                0.119 ns
clock tree pins over 0.15 ns, slow          102                     3 (the pads)
``core_clk`` tree cells from the builder    1,974                   1,633
``core_clk`` latency from the builder       2.37 to 3.02 ns         2.20 to 2.88 ns
``core_clk`` mean arrival, slow             2.374 ns                2.123 ns
clock skew (sign-off)                       0.741 ns                0.695 ns
skew at port registers (sign-off)           0.153 ns                0.108 ns
register clock pin slew, typical            59.2 ps                 79.6 ps
``host_clk`` insertion, slow (own check)    3.690 ns                3.547 ns
setup WNS, ``func``, slow                   +0.924 ns               +1.098 ns
hold WNS, fast, both modes                  +0.097 ns               +0.096 ns
==========================================  ======================  ======================

Both modes give the same slews, since shift mode runs every domain through
the same trees. The host clock insertion is still over the specification's
3.5 ns, as in run r09.

6. Power grid
=============

6.1 Structure
-------------

``flow/pdn.tcl`` builds one core grid and one grid over each SRAM. Its layers
are listed below.

=====================  ===========  ==========  ============  ==========  ========================================
Element                Layer        Width       Spacing       Pitch       Connection
=====================  ===========  ==========  ============  ==========  ========================================
core ring, E and W     TopMetal1    10 um       5 um          one pair    6 um outside the core
core ring, N and S     TopMetal2    10 um       5 um          one pair    6 um outside the core
pad straps, VDD        TopMetal2    20 to 30    5 um clear    one a pad   pad's TopMetal2 rail to the VDD ring
pad straps, VSS N, S   TopMetal1    20 to 30    5 um clear    one a pad   pad's rail to the VSS ring, ring vias
pad straps, VSS E, W   TopMetal2    30          5 um clear    one a pad   vias to the pad's rail and to the ring
vertical straps        TopMetal1    6 um        5 um in pair  100 um      ring at both ends
horizontal straps      TopMetal2    6 um        5 um in pair  100 um      ring at both ends, TopMetal1
rails                  Metal1       0.44 um     none          3.78 um     TopMetal1 through via stacks
SRAM stripes           Metal5       2 um        2 um in pair  20 um       every Metal4 supply pin, TopMetal1
=====================  ===========  ==========  ============  ==========  ========================================

The SRAMs' supply pins are upright Metal4 shapes, which the core grid does not
reach, so Metal5 stripes cross each macro and meet the TopMetal1 straps
above. The floorplan at 066796f holds 25 straps per net on each top layer.

Every pad carries the core supply rails of the pad ring, VDD outside and VSS
inside, and the six VDD and six VSS pads feed them. The core ring is joined
to the pad ring only by one strap at each of these twelve pads, drawn by
``flow/pad_straps.tcl`` after the grid. Up to run r09 the ring command's own
pad connection made the straps. It drew them on the west and east sides
only, to every pad and filler there but the VDD pads, the only cells with a
VDD rail on TopMetal2, and to no pad on the north and south sides. A strap
there runs vertically, and the VSS rail on TopMetal1 lies between the VDD
rail and the core, so a VDD strap can only run on TopMetal2 from the VDD
pad's own TopMetal2 rail. The script takes each strap as wide as 30 um where it stays
5 um clear of every other special wire on its layer but its own ring side.
Its first version left 46 router faults where strap vias at the ring fell
beside those of a grid stripe of the same net, and the 5 um clearance to
stripes of both nets removed them (0 faults in the routed layout at commit
324665a). The strap widths there are 40 um at seven pads, 30 um at three and
20 um at ``u_pad_vdd_3`` and ``u_pad_vss_1``. Sign-off's grid, placement,
structure, routing and LVS checks, run alone on that layout, passed. Its DRC
decks were not run on it. The whole run r16 found the seven 40 um straps
over the kit's 30 um limit for a TopMetal line without slits (Slt.c.TM1 and
Slt.c.TM2), so the straps are at most 30 um wide from run r17 on.

6.2 TopMetal2 spacing
---------------------

TopMetal2 lines wider than 5 um must keep 5 um from a neighbour that runs
beside them for more than 50 um (the kit's TM2.bR). Both ring lines (10 um)
and every strap pair (6 um) run side by side along the whole core, so the
rule applies to each of them. The script sets exactly 5 um in both places.
In the floorplan database at 066796f the smallest edge gap between two
TopMetal2 lines is 5.0 um, found between the ring lines and between the
lines of each strap pair, and the nearest strap lies 43 um from the ring.
The project's TopMetal2 check reads every drawn TopMetal2 shape of the final
GDS, pads and bond pads included (Badlands-CSP project sign-off checks,
section 2.6). On the second routed database of its first run it found a
smallest gap of 5.000 um, with and without the metal fill. The lines meet
the rule with no margin, so a later change to their widths or the grid snap
must keep the gap at 5 um. The check has not been run on the GDS of r07. On
the GDS of the layout at commit 324665a, with the twelve pad straps, it
passed with a smallest gap of 5.000 um over 336 pairs. No pad strap runs
beside another TopMetal2 line for more than 50 um.

6.3 Power estimate
------------------

The static drop is sized from the estimate below. It is an estimate from
cell counts, the kit's typical Liberty at 1.2 V and assumed activities, not
from a simulation. The highest-drawing window is the accumulation, in which
the lane reads a transform RAM and one bank is read and another written in
every cycle.

==============================  ==========================================================  =========
Part                            Assumption                                                  Power
==============================  ==========================================================  =========
clock and register clock pins   7,006 registers at 103 MHz, every gate open, 42 fJ a cycle  30.3 mW
                                each (30 fJ internal, 4 fJ pin, 8 fJ tree and wire)
register outputs                25% toggle a cycle, 25 fJ a toggle                          4.5 mW
logic                           32,109 cells, 20% toggle a cycle, 13 fJ a toggle (5 fJ      8.6 mW
                                internal, 11 fF load)
transform RAMs                  one read (26.0 pJ) a cycle and fill writes (33.4 pJ) at     3.2 mW
                                16 MHz
banks                           one read (91.8 pJ) and one write (110.9 pJ) a cycle         20.9 mW
leakage                         1.3 nW a cell at the slow corner                            0.05 mW
total, accumulation window                                                                  67.5 mW
total, transform window         2 reads and 2 writes of the 256x32 RAMs a cycle instead     56.2 mW
                                of the banks
==============================  ==========================================================  =========

The grid is sized for 100 mW, 1.5 times the accumulation window, which
covers the uncertainty of the activities and wire loads. That is 83 mA on
each of VDD and VSS at 1.2 V. Sign-off's power check gave 34.5 mW for the
routed chip in run r07, about half of the estimate for the accumulation
window. Its activities are sign-off's, not those of the table.

6.4 Static drop and strap pitch
-------------------------------

The budget is 3% of 1.2 V, 36 mV on each rail, from the supply pads to the
farthest cell, since the chip is one level. The estimate adds the parts
below, with the kit's sheet resistances (TopMetal1 0.021, TopMetal2 0.0145,
Metal1 0.135 ohm per square).

* Ring. The 83 mA leave the ring evenly along its 10,050 um, 8.26 uA per um.
  The longest stretch between two pads of one net, fed from both ends, is
  2,646 um for VDD (south-west corner) and 2,901 um for VSS (north-west
  corner). With 10 um of TopMetal1 (2.1 mohm per um) the drop in its middle
  is i r g^2 / 8, 15.2 mV for VDD and 18.3 mV for VSS.
* Straps. A mesh of pitch p has sheet resistances 0.021 p / 6 (vertical) and
  0.0145 p / 6 (horizontal). For a uniform load on the 2,460 um core fed at
  all four edges, the drop in the middle is 1.74 mV at p = 100 um. Cells sit
  at up to 0.62 density (``PLACE_DENSITY``) where the average over the area
  outside the macros is 0.18, so the local load is taken as 3.4 times the
  average: 5.9 mV at 100 um.
* Rails. A Metal1 rail between two straps of one net, 100 um apart, carries
  its rows' current to both ends and drops below 0.1 mV. The via stacks at
  each strap add about as little.

At the script's pitch of 100 um the worst drop is estimated at
18.3 + 5.9 = 24.2 mV on VSS and 21.1 mV on VDD, 67% and 59% of the budget.
The strap term grows in proportion to the pitch, so the budget allows
p <= 100 x (36 - 18.3) / 5.9, about 300 um. The ring's own drop, not the
pitch, takes most of the budget, and a narrower pitch would not reduce it.
The 100 um pitch keeps seven or more TopMetal1 straps over every SRAM and
short Metal1 spans, and costs about 12% of the vertical signal tracks under
the straps' via stacks. It is kept. The pad cells' own resistance is not in
the estimate.

Sign-off's static IR analysis gave a worst drop of 2.8 mV (0.23% of 1.2 V)
in run r07, fed at grid straps near the west and east supply pads only. Since
the pads were strapped on all four sides it is fed at twelve points, one on
the strap of each supply pad (the sources of the sign-off configuration,
printed by ``scripts/power_sources.tcl`` from the final database). Sign-off's
``ir`` check alone, on the layout at commit 324665a, gave the drops below.

====  ===============  ===========================================  ==============
Rail  Worst drop       Worst place                                  Budget
====  ===============  ===========================================  ==============
VDD   2.22 mV, 0.19%   clock buffer at (1,571, 2,200 um)            36 mV, 3%
VSS   2.76 mV, 0.23%   logic cell at (2,166, 2,529 um)              36 mV, 3%
====  ===============  ===========================================  ==============

The analysis leaves out the pads' own current and the pad ring's rails, and
takes each feed point as an ideal supply. The estimate above is kept as the
sizing argument.

6.5 Open points
---------------

The floorplan step at 066796f found no special wire from the core ring to
any supply pad. The pads' supply pins had been left on ring nets of their
own by abutment, and they are now joined to the chip's supplies first
(section 4). Sign-off's grid and IR checks passed in run r07. The same
step at 066796f reported 64 places on one VDD stripe across ``u_fft_ram0``
and ``u_fft_ram2`` (y = 2,719.46 um) where no Metal4 to Metal5 via could be
inserted. These places have not been looked at again on the layout of r07,
whose transform RAMs stand at the same height. The floorplan step at commit
324665a still reports the same 64 places.

7. Scan
=======

Every flip-flop is swapped for its scan twin after the floorplan
(``flow/scan_swap.tcl``) and stitched into one of two chains after global
placement (``flow/scan_stitch.tcl``), ordered by the placed positions in
bands across the core. The stitching ran on unplaced flip-flops in name
order up to run r09, which drew bank 0's write registers across the quad
(run record r10). The chains are listed below.

=====  ==============  ===============  ============================================  =================
Chain  Input pad       Output pad       Order                                         Length
=====  ==============  ===============  ============================================  =================
0      ``scan_in[0]``  ``scan_out[0]``  west half of ``core_clk``, its share of the   3,503
                                        ADC and host registers, rest of the half
1      ``scan_in[1]``  ``scan_out[1]``  east half of ``core_clk`` from east to west,  3,503
                                        its share of the ADC and host registers
=====  ==============  ===============  ============================================  =================

The lengths are those of the project's scan shift check on the second routed
database of its first run, which shifted a pattern through both chains
(Badlands-CSP project sign-off checks, section 4). With two lanes (run r03)
the chains held 3,971 and 3,970 flip-flops. Within each half the core
registers are read in an even number of columns (``SCAN_BAND``, about 60 um wide),
up and down in turn, so each chain starts and ends at the south edge beside
the scan pads. The first routed tree had a chain that ended in the
transform, 2 mm from its pad, and ``scan_out[0]`` missed setup by 0.86 ns,
which led to this order (run r07, section 3). The ADC and host registers are
read in bands across the core and split evenly between the chains.

Each chain passes core, ADC, host and back to core, so it crosses between
domains three times. At each crossing the script inserts a lockup latch
(``sg13g2_dllrq_1``, open while the launching clock is low), six in all (run
r02). A flip-flop whose output goes only to the data input of another of the
same domain, as in a synchronizer, is followed by that flip-flop on the chain
too, so no chain ends on or leaves from a synchronizer's first stage, and the
cut between the halves of a chain never falls inside one. One load at 25 MHz
takes 3,503 x 40 ns, about 140 us.

8. Port budgets
===============

8.1 Host link
-------------

The host link runs at 40 ns. The board's host FPGA and traces take 26.0 ns
of each cycle on the input and on the output side, which leaves 14.0 ns on
chip, counted from the clock at its pad. The constraints keep 1.2 ns of that
as setup uncertainty. The output path is budgeted below at the slow corner.

=====================================================  ================  ==========================
Step                                                   Time              Source
=====================================================  ================  ==========================
``host_clk`` input pad, clock multiplexer and tree     at most 3.5 ns    specification limit
register, wire and output pad into 10 pF               6.8 ns            run r03, ideal clock
of which the ``sg13g2_IOPadOut16mA`` pad, rising,      4.45 to 5.77 ns   pad Liberty, slow
with the 5% derate
setup uncertainty                                      1.2 ns            constraints
total                                                  11.5 ns           against 14.0 ns (estimate)
=====================================================  ================  ==========================

The 6.8 ns follow from the 6.00 ns of slack that run r03 measured on
``host_tx_data[15]`` at placement with ideal clocks (14.0 - 1.2 - 6.00), so
the full 3.5 ns of insertion would leave about 2.5 ns. The output registers
sit in the host group beside the ``host_clk`` pad, and drive the east pads
over buffered wires of up to 1,678 um (section 5.3).
The table is the sizing estimate. In run r07 sign-off timed every host port
against its budget with the routed trees and extracted parasitics, and no
path of the functional mode had less than 1.097 ns of setup slack at the
slow corner, so each host output met the 14.0 ns with at least that margin.

On the input side a byte arrives at its pad 26.0 ns after the clock edge and
is captured at the next edge, so the pad (0.16 ns rising, 0.72 ns falling at
the slow corner), the wire and the register's setup have 14.0 ns less
1.2 ns, plus the clock's insertion. Hold is the tighter side. The host holds
its data 2.0 ns after the edge, and the clock's insertion at the fast corner
is subtracted from that, so hold repair may have to add delay on the host
inputs. In run r07 no hold path in either mode had less than 0.098 ns of
slack at the fast corner.

8.2 ADC
-------

The ADC runs at 15.625 ns. Its data change between 1.0 ns and 6.2 ns after
the forwarded clock edge at the pads. That leaves 9.4 ns less 0.469 ns of
setup uncertainty for the input pad, the wire and the register's setup, plus
the ``adc_clk`` tree's insertion. Run r03 measured 6.75 ns of slack at the
ADC input registers with ideal clocks. Hold needs the data path to be at
least as slow as the clock pad and tree less 1.0 ns. The input pad is 0.065
ns at the fast corner (rising), so the ``adc_clk`` tree is kept short by
placing the input registers next to their pads, and hold repair adds delay on
the data where it is not. The ADC inputs met setup and hold in run r07, within
the chip's worst slacks of +1.097 ns (setup) and +0.098 ns (hold).

8.3 Output pad
--------------

The kit offers three output pads. Their delays into the 10 pF board load,
interpolated from the kit's pad Liberty (``sg13g2_io_slow_1p08V_3p0V_125C``
and ``sg13g2_io_fast_1p32V_3p6V_m40C``) for an input transition of 0.02 to
2.5 ns, are given below.

=========================  ====================  ===================  ===================  ===================
Pad                        Rise, slow            Fall, slow           Transition, slow     Rise, fast
=========================  ====================  ===================  ===================  ===================
``sg13g2_IOPadOut4mA``     8.61 to 9.86 ns       8.60 to 8.75 ns      14.2 ns              3.73 to 4.64 ns
``sg13g2_IOPadOut16mA``    4.24 to 5.50 ns       4.05 to 4.20 ns      3.75 ns              1.81 to 2.72 ns
``sg13g2_IOPadOut30mA``    4.08 to 5.34 ns       3.91 to 4.06 ns      2.44 ns              1.80 to 2.71 ns
=========================  ====================  ===================  ===================  ===================

The 4 mA pad does not fit in 14 ns once the clock tree, the register and the
uncertainty are counted, and its 14 ns edge is longer than a third of the
period. The 30 mA pad gains
only 0.16 ns over the 16 mA pad for nearly twice the switching current on the
shared I/O supply, so every output uses ``sg13g2_IOPadOut16mA``. Its Liberty
capacitance limit is 2.1 pF, below the 10 pF load but inside its delay
tables, which reach 15 pF. Sign-off lists its outside pins with that reason.

9. Fill
=======

9.1 Density and sparse rows
---------------------------

The kit requires Metal1 to Metal5 to cover 35 to 60% of the die and 25 to
75% of every window of 800 x 800 um, placed at a step of 400 um. Sparse rows
make the lower limits the hard ones on this chip. The core is sized to the
specification's utilization with the macros counted, so the rows hold far
more filler cells than logic. The final database of run r09 holds 2.42 mm2
of filler cells (``sg13g2_fill_1`` to ``sg13g2_fill_8``) and 0.86 mm2 of
other cells, and the filler cells cover 40% of the core and 68% of the row
area. A filler cell carries Metal1 only in its two rails and no Metal2 at
all. The windows that failed in r09 are listed below with the share of each
window that filler cells and other cells cover, from the final DEF of r09.

=========================  ======  ============  ============  ===========
Window origin (x, y, um)   Layer   Layer in r09  Filler cells  Other cells
=========================  ======  ============  ============  ===========
400, 400                   Metal1  22.89%        57.1%         1.8%
400, 800                   Metal1  22.65%        57.4%         2.7%
400, 1,200                 Metal1  23.77%        54.1%         6.9%
2,000, 2,000               Metal1  23.93%        56.1%         17.8%
1,200, 1,200               Metal2  23.48%        24.9%         34.3%
1,200, 1,600               Metal2  22.14%        35.2%         35.7%
1,600, 1,200               Metal2  23.67%        25.6%         33.6%
1,600, 1,600               Metal2  23.38%        37.6%         33.2%
=========================  ======  ============  ============  ===========

The router's density fill could not make up for the rows. It knows the cells
only by their abstracts and draws its shapes 1.0 um from any other shape.
Its Metal1 shape is an upright bar of 2 x 5 um, which needs 7 um between the
rails where a row leaves 3.34 um, so it placed only 8,370 Metal1 shapes
(0.08 mm2) on the whole die. In the spine the upright Metal2 routes leave
gaps too narrow for its Metal2 bars of 5 x 2 um. The Metal1 and Metal2
squares of the GDS step then went only outside the cell outlines.

9.2 Fill steps
--------------

The router's density fill places the platform's fill shapes on Metal1 to
TopMetal2 in the final database, so the DEF holds them. ``flow/gds_fill.py``
then adds fill to the top cell of the merged GDS, from 45 um inside the die
edge. Activ and GatPoly tiles of 5.0 x 7.0 um go outside every cell outline.
Metal1 to Metal5 are filled from the drawn shapes of the merged layout, the
router's fill among them, over filler cells and other cells and between
routes. The shapes are 5 um squares first, then bars of 5 x 2 and 5 x 1 um
in both directions and squares of 2 and 1 um in what is left. The spacings
and keep-out areas of each layer are given below.

==================  ====================  =====================  ==========================
Layer               To drawn shapes       Between fill shapes    Kept off
==================  ====================  =====================  ==========================
Metal1              0.42 um               1.2 um                 macros, pads, bond pads
Metal2              0.42 um               0.6 um                 macros, pads, bond pads
Metal3, Metal4      1.0 um                1.2 um                 macros, pads, bond pads
Metal5              1.0 um                1.2 um                 pads, bond pads
==================  ====================  =====================  ==========================

Metal1 and Metal2 keep only the kit's minimum spacing to drawn shapes,
because the rails and the spine's routes leave narrow gaps. Metal3 to Metal5
are already well above the lower limits and keep the router's 1.0 um, which
holds down the coupling to signal wires and keeps them under 60% of the die.
The metal fill of the GDS step is not in the DEF. On the final database of
r09 the GDS step took 6 min 23 s on 4 threads.

Because the GDS fill is not in the DEF and the extraction ignores the DEF's
own fill shapes, sign-off times every release without fill. The own check
``fill-timing`` joins both kinds to VSS and times the layout again (section
2.8 of the project's sign-off checks). In run r29 the fill added about 10%
to the wire capacitance of the signal nets and took 0.143 ns of setup slack
from 1.0 and 1.1 and 0.106 ns from 2.0 at the slow corner. The shift-mode
input hold at ``host_rx_data[7]``, whose capture clock runs through the
whole ``core_clk`` tree, lost 0.072 ns in 1.0 and 1.1 and 0.050 ns in 2.0,
where it falls to -0.001 ns. A later layout of the grade should give the
shift-mode input paths a hold margin that allows for the fill.

9.3 Density after fill
----------------------

The sign-off DRC was run on the final database of r09 with the GDS fill of
section 9.2 (DRC alone). The kit's density deck found no window of 800 um
under 25% or over 75% on any layer, against four Metal1 and four Metal2
windows under 25% in r09. The density over the die is compared below.

==========  ==========  ===================  ===========
Layer       Run r09     r09 with GDS fill    Limits
==========  ==========  ===================  ===========
Metal1      35.14%      46.25%               35 to 60%
Metal2      31.27%      40.33%               35 to 60%
Metal3      40.65%      49.60%               35 to 60%
Metal4      42.48%      53.12%               35 to 60%
Metal5      44.75%      53.80%               35 to 60%
TopMetal1   47.85%      47.85%               25 to 70%
TopMetal2   43.87%      43.87%               25 to 70%
Activ       35.01%      35.01%               35 to 55%
==========  ==========  ===================  ===========

Activ was only 0.01 points over its lower limit in both runs, and the metal
fill does not change it. On the layout of run r11 the same Activ tiles gave
34.99%, measured by a tiled area sum of Activ and its fill that gives the
deck's 35.01% on r09. The Activ box of the tile was therefore widened from
3.4 to 3.8 um, with 1.2 um left between boxes against the kit's 0.42 um,
which gave 35.43% on r11 by the same sum. The run found no marker of any rule beyond the
bond pad markers that sign-off notes and does not count, so the fill keeps
the spacing rules of every layer. The whole DRC took 4,066 s against
3,278 s in r09, and its density deck 2,195 s against 1,674 s.

10. Release 1.1 ECO
===================

Release 1.1 is built by a scripted stage on the routed database of release
1.0 (``flow/eco_error_irq.tcl``, ``make eco``), which moves no cell of 1.0.
The patched RTL is synthesized only for its register names and as the
reference of the equivalence check. The new logic is inserted by hand-made
gates behind the start gates of 1.0, found by structure from the registers
they feed, and the script stops if a structure is not as expected.

============================  =============================================  =====
Function                      Cells                                          Count
============================  =============================================  =====
``error_irq_enable_q[3:0]``   ``sg13g2_sdfrbpq_1``, each with a ``mux2`` on   8
                              the CONTROL write strobe
``irq_q`` next state          two ``a22oi`` and a ``nand2`` for the enabled  4
                              sources, an ``or2`` behind the start gate
CONTROL read, bits 6 to 3     an ``and2`` of read strobe and CONTROL          5
                              decode, an ``a21o`` behind each start next
                              state of ``read_data_q``
============================  =============================================  =====

The stage runs in this order:

1. The global router's incremental session opens, and the fillers are
   removed.
2. The cells are made beside the registers they read or feed, and every
   cell of 1.0 is locked while the detailed placer legalizes them.
3. Each new register takes its reset from a configuration register's reset
   net, its ``scan_en`` and its clock from the nearest net of each that has
   fewer than eight loads, so that the Liberty fanout limit of 8 holds and
   no buffer is added to a tree.
4. Two registers go into each chain between the two neighbouring core-clock
   registers nearest to them, and the chain record is written anew.
5. Shift-mode hold is timed at the fast corner on the six new scan links,
   and a delay cell is added on any under the 0.1 ns margin of the layout
   flow.
6. The nets that gained or lost a pin lose their wires, and the global and
   detailed routers route them and the new nets. Antennas are checked and
   repaired as in the layout flow, and the fillers come back in the gaps.

The routed database then goes through the layout flow's own finishing
(metal fill, final database, DEF and netlist) and GDS steps, with the seal
ring and GDS fill of section 9. In run r18 the stage placed 17 cells and no
delay cell, and rerouted 84 nets.

11. Release 2.0, the 110 MHz grade
==================================

Release 2.0 is a new layout of the function of release 1.1 for ``core_clk``
at 9.09 ns in the functional mode. The patched copies of ``make eco-sources``
are synthesized with the released settings, so the netlist equals that of
release 1.1, and laid out from the start by ``make signoff-110`` in
``build/grade_110``. The grade's settings file ``flow/grade_110/config.mk``
includes ``flow/config.mk`` and replaces three values: the layout
constraints (``constraints/badlands_110_flow.sdc``, which sources
``badlands_110_func.sdc``), the floorplan hook and the hook after global
placement. Every other hook and setting of the clock tree, repair, routing
and finishing stages is that of release 1.0, and repair times every path
against 9.09 ns because it reads the grade's constraints. No file that
builds release 1.0 or 1.1 is read with other values.

11.1 Core
---------

The patched netlist needs 652 rows for a square core at 52%, one row more
than the die leaves inside the pad ring. ``flow/grade_110/floorplan.tcl``
therefore takes every whole site and row inside the ring and stops with an
error before any later stage if cells and macros fill more than 52% of that
core. CI runs this step as a gate. The core is compared with that of 1.0
below.

==========================  ============================  ============================
Figure                      Release 1.0                   Release 2.0
==========================  ============================  ============================
Core                        2,460.96 x 2,460.78 um        2,464.32 x 2,460.78 um
Sites and rows              5,127 x 651                   5,134 x 651
Cells and macros            3,148,628 um2                 3,149,058 um2
Floorplan utilization       51.99%                        51.93%
East ring channel           63.88 um                      60.52 um
==========================  ============================  ============================

The macros keep the plan of section 3 and their orientation. The bank quad
stands on the east and south cell strips, so it lies 3.36 um further east
than in 1.0, and the transform RAMs do not move. The east channel between
core and pads keeps the 60 um of the ring channel setting, and the core ring
takes 31 um of it, as on the other sides.

11.2 Bank read registers
------------------------

At 9.09 ns a bank read leaves only the register's setup after the macro's
access time of 7.69 ns at the slow corner, so the 64 read data registers
of each bank must sit at its pins. ``flow/grade_110/read_registers.tcl``
runs after global placement and moves each register straight under the
``A_DOUT`` pin that it samples, into the first two rows of the channel past
the macro halo. Alternate bits take the two rows, because a register
(16.8 um) is wider than the pin pitch (11.24 um). Detailed placement then
makes room around them. The scan chains are stitched in the same step,
after the move, so they follow the registers' new places.

Regions that held the same registers through global placement raised the
global router's overflow to 2,571 tracks with 233 gcell edges short of
tracks, against 992 tracks and none short with the move (run r22), as the
regions of run r11 had done at 9.7 ns. No further room in the channels was
needed.

11.3 Clock tree and repair
--------------------------

The trees are built with the settings of section 5 (clusters of 8 within
60 um, a skew bound of 0.25 ns), and repair after the tree works against
the grade's constraints with the margins of 1.0. The bank clock pins and
their read registers now lie within a few tens of micrometres of each other,
and their clocks share the tree down to its last levels. On the worst read
path, timed on global routes by ``make stage-report-110`` on the final
database, the reconvergence credit against the 5% derate is 0.29 ns, and
the read register's clock arrives 0.32 ns before the macro's. No
useful skew was added, since the bank reads keep at least 0.73 ns of setup
slack.

11.4 Fill
---------

The grade keeps the fill of section 9. The router's fill goes into the final
database and DEF, and ``flow/gds_fill.py`` adds the rest to the GDS.
``make fill-extraction-110`` extracts the grade's final DEF as sign-off and
the hand-off do, with its 554,034 fill shapes and without them, and gives
the same parasitics for both, while a copy with one Metal3 segment made
20 um longer differs. Sign-off's extraction therefore does not see the fill
of the database, and the timing is judged without the coupling to fill.

12. Release 2.1 ECO
===================

Release 2.1 is built by a scripted stage on the routed database of release
2.0 (``make eco-110`` in ``build/grade_110_eco``). It adds a delay cell on
each input data path that is short of hold in the shift mode and moves
nothing else. Every step finds its objects by query, and the stage stops
where a query does not give what it expects.

12.1 Selection
--------------

``make eco-110-selection`` first checks that the routed and final DEFs of
2.0 equal those of run r29 (SHA-256 ``d6dc79b1…`` and ``78ced07f…``). It
times the shift mode of 2.0 at the slow and fast corners in four sessions:
with the parasitics of sign-off's own slack run, and with those of the same
layout with its metal fill joined to VSS, as the fill timing check extracts
it. Every input port whose worst hold slack to a register is below +0.20 ns
in any session is selected. The report (``runs/selection_110.rst``) is
committed, and the ECO stage runs only while the build's report equals it,
since the goals of sign-off rest on its count.

On sign-off's parasitics alone five ports lie below the bar, as the plan
expected. The fill, however, delays the capture clock of these registers,
which runs through the whole ``core_clk`` tree and a clock multiplexer, by
0.18 ns (ADC) to 0.22 ns (host) at the slow corner, and their data paths
from the pads by 0.04 to 0.27 ns, so ports with a short data path lose up
to 0.17 ns. A first
layout with the five ports delayed kept +0.061 ns with fill at
``host_rx_data[6]`` (+0.229 ns without it). The sessions with fill select
five ports more. The selected ports are given below with their slack at the
slow corner. The fast corner keeps at least 1.11 ns on every input.

===================  ===============  =============  =================================================
Port                 Sign-off         With fill      Capture clock path in the shift mode
===================  ===============  =============  =================================================
``host_rx_data[7]``  +0.049 ns        -0.001 ns      pad, 9 core tree buffers, host mux, 3 buffers
``adc_ovr``          +0.076 ns        +0.030 ns      pad, 9 core tree buffers, ADC mux, 4 buffers
``host_rx_valid``    +0.174 ns        +0.035 ns      pad, 9 core tree buffers, host mux, 3 buffers
``adc_data[13]``     +0.151 ns        +0.057 ns      pad, 9 core tree buffers, ADC mux, 4 buffers
``host_rx_data[6]``  +0.229 ns        +0.076 ns      pad, 9 core tree buffers, host mux, 3 buffers
``adc_data[0]``      +0.159 ns        +0.083 ns      pad, 9 core tree buffers, ADC mux, 4 buffers
``adc_data[11]``     +0.217 ns        +0.122 ns      pad, 9 core tree buffers, ADC mux, 4 buffers
``adc_data[1]``      +0.265 ns        +0.154 ns      pad, 9 core tree buffers, ADC mux, 4 buffers
``adc_data[2]``      +0.286 ns        +0.168 ns      pad, 9 core tree buffers, ADC mux, 4 buffers
``adc_data[12]``     +0.239 ns        +0.179 ns      pad, 9 core tree buffers, ADC mux, 4 buffers
===================  ===============  =============  =================================================

12.2 Delay cells
----------------

``flow/grade_110_eco/insert_hold.tcl`` runs on the routed database of 2.0.
For each selected port it takes the net from the input pad's core-side
output, makes a delay cell on it and moves every load of the net but an
antenna diode behind the cell. The cell goes into the free site nearest the
register of the port's worst path, within 50 um, and the filler cells there
are removed. No other cell is placed, moved or resized, so the clock trees,
scan chains and pad ring keep their cells and wires.

Each port takes the shortest of the kit's delay cells that leaves +0.20 ns
of shift-mode hold above its least slack of the selection, which is the one
with fill at the slow corner. That is 0.10 ns above the target of 2.1, for
the estimate and for the fill that is redone around the new wires.
Placement estimates are far from the extracted figures on these paths, so
only the change that the estimate gives is added to the selection's slack.
``host_rx_data[7]`` needs ``sg13g2_dlygate4sd2_1``, and the nine other
ports ``sg13g2_dlygate4sd1_1``.

12.3 Routing with held nets
---------------------------

Each port's net is split in two at its delay cell, and only those twenty
nets are routed. ``flow/grade_110_eco/route_split.tcl`` reads the patched DEF in
a scratch session, turns every other routed net into special wiring made of
exactly its wires, patches and vias, and marks the nets without wiring
(the pad nets) special as well. The global and detailed routers then see
twenty regular nets and route only them, with antenna repair by metal
jumpers alone, so no cell is added. ``scripts/splice_wiring.py`` takes the
routed nets into the patched DEF and stops if any other net differs from
the routed DEF of 2.0, or if a split net has other pins. The wires are then
written into the patched database (``routed_database.tcl``), whose DEF must
equal the spliced one net for net. After the final step, every net of the
final DEF but the split nets must equal that of 2.0, and the clock wiring
check compares every clock net of the final DEF with that of 2.0.

12.4 Fill
---------

The router's density fill of the whole die moved fill shapes up to 0.45 mm
away from the new wires, so it is not run again on the whole die.
``flow/grade_110_eco/refill.tcl`` keeps the fill of 2.0 and redoes it only in
windows 10 um around every segment of the old and new wiring of the split
nets, clipped to the core, where the router's fill of 2.0 lies. Fill beyond
the core widens the fill cell of the GDS, whose outline the GDS step keeps
free of Activ fill, and took the global Activ density under the kit's 35%
in run r33. Fill of 2.0 that touches a window is removed, the router fills each
window anew, and of the new fill only shapes that lie the widest fill
spacing (3.0 um) inside a window are kept, so that old and new fill stay
that far apart. The GDS step then adds its fill from the drawn shapes again.

13. Release 1.2, power recovery
===============================

Release 1.2 is the function of release 1.1 at 9.7 ns with clock gates on
the register groups of the core clock that load only on a shared enable. It
is laid out anew from synthesis (``make gds-lp`` in ``build/lp``) with the
settings of ``flow/lp/config.mk``, which includes those of release 1.0 and
changes the values below.

13.1 Clock gates
----------------

The gates stand in the RTL, in the patch set ``eco_lp/``, because synthesis
under the register policy of the RTL check keeps the enable multiplexer of
every kept register and infers no gate (``make synth-lp-trial``). Each gate
is a ``clock_gate`` instance whose enable is the load condition of its
registers and whose test enable is that of the three gates of 1.0
(``scan_en`` or the datapath reset). The registers keep their own enables,
so a gate that opens in a cycle without a load changes nothing. The table
gives the gates and their reason from the power breakdown of release 1.1
(``runs/power_breakdown_11.rst``), with the share of the workload's core
cycles in which each gate is open (trial g1 of run r36, from sign-off's
activity).

==========================================  ====  ============  ==========================================
Gate                                        Bits  Open          Registers
==========================================  ====  ============  ==========================================
``u_core.u_command.u_packet_gate``           244  0.38%         packet field, read value, configuration
``u_core.u_sweep.u_sweep_gate``              267  0.086%        working configuration, sweep and block
                                                                numbers, block descriptor, position,
                                                                block cycles and latency figures
``u_core.u_dump.u_cell_gate``                 93  4.3%          cell, count and data of the plane dump
``u_core.u_host.u_tx_fifo.g_word[N]``         16  0.59% each    one word of the outbound FIFO, N = 0 to 15
``.g_gate.u_word_gate``
==========================================  ====  ============  ==========================================

The transform RAMs' input registers are ungated, as the floorplan's clock
plan requires, though the breakdown ranks their write data among the larger
groups. The drift estimator's 420 pipeline registers have no enable and are
left as they are.

Each gate is placed by the placer beside its registers (2 to 41 um from
their centre in run r36) and drives a single buffer, the root of a subtree
of its own, which keeps to the fanout and clock-pin transition limits of
sign-off's electrical check. Both modes time each gate's enable against its
clock pin (clock gating setup and hold), in sign-off's timing and in the own
check ``gate-timing-lp``.

13.2 Floorplan
--------------

The die, pad ring, core, rows and macros are those of release 1.0. The
core is given in sites and rows (5,127 by 651, 2,460.96 by 2,460.78 um)
instead of being sized from the netlist (``flow/lp/floorplan.tcl``). The
1.2 netlist fills 51.99% of that core. The core was sized for the netlist
of 1.0 at 52% and then snapped to whole sites and rows, which gave 51.99%
for 1.0, and the 1.2 netlist is 156 um2 smaller than that of 1.0 and 586
um2 smaller than that of 1.1 (run r36).

13.3 Clock trees
----------------

The trees are built as in release 1.0 at the layout constraints' slew of
0.15 ns, each gate with a local subtree below it and the trunk reaching the
gates and the ungated sinks. The clock nets that reach no register or
macro pin (trunk and branches) are routed on Metal4 and Metal5
(``flow/lp/route_layers.tcl``). Metal5 has about half the capacitance per
micron of Metal2 to Metal4 (0.086 against 0.166 to 0.183 fF/um), and the
trunk switches in every cycle, so this took 0.10 mW off the clock power in
run r36. The leaf nets stay on the signal layers.

13.4 Repair
-----------

Timing repair after the tree is that of release 1.0. Power recovery on
spare setup slack is available (``POWER_RECOVERY_PERCENT``) and off, since
it saved 0.017 mW for 0.45 ns of setup slack in run r36. The flow's hold
margin stays 0.1 ns. In the shift mode the input ports are repaired against
a tester hold 0.20 ns earlier than the constraints' 2.0 ns
(``flow/lp/shift_hold.tcl``), because metal fill takes up to 0.17 ns of
shift-mode input hold and the release must keep +0.10 ns with fill.

14. Release 1.3, spare cells
============================

Release 1.3 has two layouts. The base (level ``badlands_spare``) is the
netlist of release 1.2, unchanged, laid out anew with the settings of 1.2 and
with groups of spare cells, so that a later change of function can be made
in the metal and via layers alone. Release 1.3 itself (level
``badlands_metal_eco``) is the base with one such change (section 15). The
base is built with ``make gds-spare`` in ``build/spare`` from the settings of
``flow/spare/config.mk``, which includes those of 1.2. Its die, pad ring,
core, rows, macros and port budgets are those of 1.0, and the floorplan
utilization of the synthesized cells stays 51.99% of the core of 1.0; the
spares are counted apart.

14.1 Spare group
----------------

Each group holds the cells below, taken from the kit, which together can
form any small gate-level change: a decode, a multiplexer, a set or clear
term, a compare, a buffer for a longer net, and two registers of state. The
group table is ``flow/spare/group.tsv``, which the insertion and the spare
check both read.

=========  ====================  =====  ==========================================
Role       Cell                  Count  Connection in the base
=========  ====================  =====  ==========================================
``tielo``  ``sg13g2_tielo``      1      drives the group's low tie net
``tiehi``  ``sg13g2_tiehi``      1      drives the group's high tie net, unloaded
``nand2``  ``sg13g2_nand2_1``    1      inputs on the low tie, output open
``nor2``   ``sg13g2_nor2_1``     1      inputs on the low tie, output open
``inv0``   ``sg13g2_inv_1``      1      input on the low tie, output open
``inv1``   ``sg13g2_inv_1``      1      input on the low tie, output open
``mux2``   ``sg13g2_mux2_1``     1      inputs on the low tie, output open
``ao21``   ``sg13g2_a21o_1``     1      AND-OR, inputs on the low tie, output open
``xor2``   ``sg13g2_xor2_1``     1      inputs on the low tie, output open
``buf4``   ``sg13g2_buf_4``      1      input on the low tie, output open
``flop0``  ``sg13g2_sdfrbpq_1``  1      clock leaf, domain reset, scan chain, D low
``flop1``  ``sg13g2_sdfrbpq_1``  1      clock leaf, domain reset, scan chain, D low
=========  ====================  =====  ==========================================

The logic spares and both tie nets are dont-touch, so that no repair of the
flow buffers, resizes or removes them. The flip-flops are ordinary sinks
without dont-touch, because the tree builder stops on a dont-touch register.
Each is clocked from its domain's leaf, takes its reset from the nearest
ordinary register of that leaf whose reset comes from logic (the domain's
synchronized reset, through its buffer tree), has D on the low tie, and is
stitched into the scan chains by place with every other scan register. A
later change that needs state then moves only data wiring, and the clock
tree, the chains and the reset keep their form.

14.2 Plan
---------

The plan is taken from the global placement of the 1.2 netlist, which the
base shares with release 1.2, before the change of section 15 was mapped.

* A grid of 250 um tiles covers the core from its lower left corner. Every
  tile whose standard cells cover at least a tenth of it gets one group, at
  the placed cell nearest the cells' centre of area that lies outside every
  keep-out. This gives 33 groups and leaves the empty south-west quarter,
  the bank columns and the ring channel without spares.
* Each control unit gets three more groups. The registers of the command
  processor (with ``STATUS`` and the interrupt), of sweep control and of the
  host link are cut into three equal slices along the longer side of their
  extent, with a group at the register nearest the centre of each slice.
  The host link's groups take their flip-flops from the ``host_clk`` leaf,
  every other group from the ``core_clk`` leaf.
* Keep-outs are every macro grown by its 10 um halo and 10 um more for
  legalization, and the channels between vertically facing banks, which
  carry the crossbar's bank buses. The densest of them, between banks 4 and
  5, holds 422 crossbar registers.

The tile pitch is a tenth of the core side. A changed gate in a kept tile
then has a group within about 180 um, and in the control units within about
100 um, where a drive-1 spare adds well under 1 ns at the slow corner
against the 9.7 ns period (section 15.2 gives the ECO's estimates). The 42
groups hold 504 cells, 0.97% of the base's 52,011 routed cells, and 9,526
um2, 0.16% of the core (run r40). Each flip-flop adds about 1 uW of clock pin power at the
workload (0.080 mW for all 84 in run r40).

The plan's count is fixed in ``SPARE_GROUPS`` (42), so a placement that
gives another count stops the flow instead of changing the plan.

14.3 Insertion
--------------

``flow/spare/place_spares.tcl`` runs after global placement
(``POST_GLOBAL_PLACE_TCL``). It finds the macros, the bank channels, the
tiles and the control units' registers by query, makes each group as a row
of its cells from the chosen place, ties and connects it as above, records
the groups in ``spare_groups.tsv`` among the flow's reports, and then runs
the scan stitch, so that the 84 flip-flops join the two chains (3,548 each
in run r40, against 3,506 in 1.2). Detailed placement then legalizes the
groups with every other cell; the farthest spare cell lay 153 um from its
group's place in run r40.

15. Release 1.3, metal-only ECO
===============================

Release 1.3 changes the function of the base in the metal and via layers
alone (``make eco-metal`` in ``build/metal_eco``). No cell is added, removed,
moved or resized. The function is the 1.2 RTL with the patch set
``eco_metal/``, whose synthesized netlist (``make synth-metal``) is the one
that sign-off proves the layout against, and which is not laid out.

15.1 Rewiring
-------------

``flow/metal_eco/rewire.tcl`` works on the base's routed database. It finds
by query the registers whose next state changes (``done_q``, ``done_set``,
``read_data_q[0]`` and ``read_data_q[1]``), the nets that the change reads
(the arm write at ``arm_q``'s D pin, ``arm_q``, the read address
``field_q[79:72]`` and the read enable), and for each new gate the free spare
of its kind nearest the middle of its inputs' drivers and of the register
it feeds. A used spare's inputs leave its tie net, its output drives a new
net, and the register's D pin moves to that net. The change takes the 13
spares below from six groups (17, 24, 25, 34, 35 and 38).

=========================  ==========  ==============================================
Net                        Spare kind  Function
=========================  ==========  ==============================================
``eco3_done_no_arm``       ``nor2``    neither the arm write nor ``arm_q``
``eco3_done_next``         ``ao21``    next ``done_q`` of 1.2 and the above
``eco3_done_set_next``     ``mux2``    next ``done_set`` of 1.2, low while ``arm_q``
``eco3_id_zero_0`` to 3    ``nor2``    two read address bits both low
``eco3_id_zero_low``       ``ao21``    address bits 0 to 3 low
``eco3_id_zero_high``      ``ao21``    address bits 4 to 7 low
``eco3_id_read``           ``ao21``    address 0 (``ID``)
``eco3_id_keep_bit0``      ``nand2``   not a read of ``ID``
``eco3_id_bit0_next``      ``ao21``    next bit 0 of the read data, low for ``ID``
``eco3_id_bit1_next``      ``ao21``    next bit 1 of the read data, high for ``ID``
=========================  ==========  ==============================================

The read enable is found from the two OR-AND cells that synthesis put in
front of each read data bit, whose enable inputs come from one net through
buffers; the stage stops if that form is not found. The stage estimates
setup and hold at the four changed registers from placement parasitics
before routing (run r40: setup +3.58 to +7.02 ns, hold +0.76 to +1.27 ns at
slow).

15.2 Routing and fill
---------------------

The 34 touched nets (new nets, nets that gained or lost a pin, and the tie
nets of the used spares) are routed with every other net held as special
wiring, as in release 2.1 (section 12.3), and the router's fill is redone
in windows around their old and new wiring (section 12.4). The stage stops
if the router leaves a violation. In run r40 the router could not reach the
tie input of the AND-OR spare of group 37 past a held leaf of the core clock
tree, and the stage passes over that spare (``SPARES_PASSED_OVER`` in
``scripts/metal_eco.mk``); with it passed over, the touched nets routed
clean. The release run r41 and run r42 built the same base and ECO DEFs from
clean clones.

In the ECO layout the changed registers keep +2.402 ns (``read_data_q[1]``,
from the read address through the ID decode), +2.721 ns (``read_data_q[0]``),
+4.665 ns (``done_q``) and +6.781 ns (``done_set``) of setup at the slow
corner, and at least +0.288 ns of hold at the fast corner (sign-off's slack
check in run r41).

15.3 Spare plan of release 1.4
------------------------------

The tie input of group 37 was blocked because the group's one tie net let
the router reach input ``B1`` of the AND-OR spare on Metal1 through the via
of ``A1``, and give the only Metal2 track over ``B1`` to the leaf of the
command unit's chirp registers, whose buffer the tree builder had put into
the group's row. An ECO that takes ``A1`` and ``A2`` off the tie must route
the tie to ``B1`` alone, and the held leaf closes the way. A trial rewire of
one spare in every group of the 1.3 base (run r43) fails in 13 of 42 groups,
at tied inputs and at open outputs whose tracks other nets hold.

Release 1.4 keeps the groups, places and kinds of the 1.3 plan and lays
them out by ``flow/test/spares.mk``, which its layout settings include after
those of the 1.3 base:

* Every spare input has a low tie of its own (``flow/test/group.tsv``: 17 low
  ties and one high tie a group). An input that an ECO moves takes over the
  way in that its tie leaves, and the other inputs keep their wiring.
* A group's logic spares and ties stand in one block of three rows, 19.68 um
  wide, each spare after its own ties, on the legal sites nearest the
  group's place within 60 um. The blocks are fixed while the base is placed
  and routed, so that legalization and the tree's buffers leave them whole,
  and are placed cells again after routing, since the drop-in check takes
  fixed cells for the pad ring.
* Metal2 over every open spare output is kept free while the base is routed
  (``flow/test/spare_release.tcl`` opens it again), and the spare flip-flops
  are held after the tree is built (``flow/test/spare_flops.tcl``), since the
  repair after it resized one of them in a trial layout.

The 44 groups of the final 1.4 layout hold 1,232 cells and 15,089 um2 (run
r49), against 504 cells and 9,526 um2 in the 42 groups of the 1.3 plan. On trial layouts of the 1.2 and 1.4 netlists the
trial rewire routes every group with no violation (run r43,
``make spare-plan-trial trial-spares-plan``).

16. Release 1.4, memory test
============================

Release 1.4 (level ``badlands_test``) is the function of release 1.3 with a
March C- test of the twelve SRAMs, which the host starts over the link
(Badlands-CSP specification, section 12). It is synthesized from the copies
in ``build/test/src`` (``make synth-test``) and laid out anew on the
floorplan of 1.0 with ``make gds-test`` in ``build/test``, from the settings
of ``flow/test/config.mk``. These include the settings of the 1.3 base and
the 1.4 spare plan (``flow/test/spares.mk``), so the die, pad ring, core,
rows, macros and port budgets are those of 1.3. The test reaches each macro
through the registers that already drive its pins and compares at the
registers that already capture its read data, so the macro pins and their
wires stay those of 1.3. The floorplan utilization of the synthesized cells
must stay at most 52% of the core of 1.0, as in every release.

16.1 Area of the test logic
---------------------------

The estimate below was derived before the RTL from the structure of the
test. Each register that drives a macro input gets one more source, built
as one gate in front of it, because the bank input registers already load
an OR of their requests every cycle and the transform RAM input registers
already choose among the fill, butterfly and lane sources. Each register
that captures read data feeds a compare against the expected word and a
reduction to one mismatch flag. The expected word is one of four patterns
(all zeros, all ones and the two checkerboards), so the compare needs one
gate a bit and two expected bits, one for the even and one for the odd data
bits. Areas are those of the kit's drive-1 cells: 8.2 um2 for a source gate,
14.5 um2 for a compare gate, 9.5 um2 for a reduction gate, 49.0 um2 for a
flip-flop and 30.8 um2 for a clock gate with a test enable.

==============================================  =====  =======  ==========
Part                                            Units  Cells    Area (um2)
==============================================  =====  =======  ==========
bank sources (enable, write, 10 address,        8      608      4,990
64 data bits)
bank compare (64 compare, 22 reduction)         8      688      9,100
bank mismatch flags and read register gates     8      16       640
transform RAM sources (enable, write,           8      336      3,360
8 address, 32 data bits), per port
transform RAM compare (32 compare, 11           8      344      4,550
reduction), per port
transform RAM mismatch flags and gates          8, 4   12       520
controller (address counters, element,          1      148      2,470
direction, background, port, state)
pipelines of address, expected bits and         1      72       3,530
valid to the compare
test registers (``TEST_STATUS``,                1      226      3,960
``TEST_PASS``, ``TEST_FAIL``, ``TEST_FIRST``)
and their reads on the link
buffers of the test word and address to the     1      160      1,440
eight banks (fanout 8)
total                                                  2,610    34,560
==============================================  =====  =======  ==========

The RTL needs far less. It enters the eight banks at the crossbar's plane
port, where one set of 75 source multiplexers serves all of them, and the
transform RAMs at the lane terms that the four RAMs of a port share, and it
compares by AND and OR reductions of the even and odd bits of each read
register. The specification's section 12.8 gives the synthesized test logic
by unit. The table below gives the floorplan figures of the flat netlists
(run r44), with the settings of release 1.2 in both.

======================================  ========  ==============  ===========
Netlist                                 Cells     Cells (um2)     Floorplan
======================================  ========  ==============  ===========
1.2, laid out by the 1.3 base (r41)     39,258    651,836         51.99%
1.3 RTL                                 39,290    652,819         52.007%
1.4 RTL                                 40,397    666,456         52.232%
======================================  ========  ==============  ===========

The memory test takes 13,637 um2 and the change of 1.3 983 um2, against the
586 um2 that the netlist of 1.2 left below 52% of the core
(6,055,881 um2).

16.2 Bank channels
------------------

With the bank sources at the plane port in the spine, each bank channel
takes only the compares and read register gates of its two banks. The
crossbar's part of the synthesized test logic less its source multiplexers
gives about 120 cells and 1,300 um2 for each channel. The table gives each
channel on the globally routed databases of run r41 (the 1.3 base) and of
run r44 (the 1.4 layout), as ``make channel-report-test`` reports them:
standard cells, their area and share of the channel, and the overflow of
global routing over the derated capacity, summed over the channel's gcells.

==================  ============  =================  ========  ============  =================  ========
Channel             Cells r41     Area r41           Overflow  Cells r44     Area r44           Overflow
                                                     r41                                        r44
==================  ============  =================  ========  ============  =================  ========
banks 0 and 1       2,288         47,956 (43.7%)     26        3,247         59,080 (53.9%)     7
banks 2 and 3       1,547         30,375 (27.7%)     5         1,690         34,882 (31.8%)     0
banks 4 and 5       2,067         43,313 (39.5%)     36        2,080         45,186 (41.2%)     2
banks 6 and 7       1,555         31,008 (28.3%)     18        1,764         34,450 (31.4%)     2
==================  ============  =================  ========  ============  =================  ========

A channel is 784 by 140 um (109,760 um2). The channels of banks 2 to 7
stay near their budget and placement noise. The channel of banks 0 and 1
gained 959 cells, far more than its budget: the placer drew part of the
correction lane's adders and repair buffers into its east end beside the
spine, where the test's controller and plane-port sources now also stand.
Its overflow still fell from 26 to 7 tracks, and every channel's overflow
is below that of run r41. In run r11 a region that held every bank-side
register in its channel overflowed by 26,311 tracks, so no region or
blockage holds cells out of the channels.

16.3 Area recovery
------------------

The 1.4 netlist has to give up about 14,000 um2 to stay at 52%. Synthesis
already spends every path's spare time on area, so three settings that could
take more were tried on the 1.4 RTL (run r44). Each netlist was laid out to
global routing with the 1.4 settings. The table gives the floorplan figure,
the worst setup slack and the overflow at global routing, and the area of
all core cells there (scan, trees, repair and spares included).

===============================================  ==========  ===========  ========  ========  =============
Synthesis setting                                Cells       Floorplan    Setup     Overflow  Cells at
                                                 (um2)                    (ns)                global route
===============================================  ==========  ===========  ========  ========  =============
settings of 1.2                                  666,456     52.232%      +1.058    470       888,820 um2
highest effort                                   664,553     52.200%      +0.802    525       893,022 um2
fan-out trees built as inverter pairs            658,600     52.102%      +1.099    794       890,130 um2
equal and constant registers joined              663,989     52.191%      +1.203    2,961     887,713 um2
registers free to join or drop                   663,225     52.178%      +1.112    566       880,922 um2
===============================================  ==========  ===========  ========  ========  =============

The highest effort found a smaller mapping but gave away 0.26 ns of setup,
and repair made its layout 4,200 um2 larger. Fan-out trees built as
inverter pairs lowered the floorplan figure only because synthesis
otherwise builds its trees from buffers that placement removes and builds
anew; the inverter trees stay, and the layout came out 1,310 um2 larger, so
nothing was recovered. A register policy that drops or joins the registers
that are constant or equal from reset on took 30 flip-flops off and kept
timing, and its layout was taken to the GDS. Sign-off's RTL check then
failed on it: 204 registers and 6 transform RAM inputs (the port B enable
and write of the RAMs, whose registers are constant with one lane) could
not be paired with the RTL. Joining registers under the names kept fails in
the same way, since it drops the same constant registers. None of the three
is in the 1.4 synthesis, which keeps the settings of 1.2.

The floorplan figure of 1.4 is therefore 52.232%, 0.232 points or about
14,000 um2 above 52%, and the project's utilization check fails on it
(``make floorplan-utilization-test``). The miss stays listed with this
figure. The best figure that any setting reached with timing kept, 52.178%,
fails the RTL check.

16.4 Layout
-----------

Every stage of ``scripts/test_layout.mk`` leaves a database and a DEF in
``build/test/flow/results``, as for the 1.3 base. The spare groups are
placed after global placement by the 1.4 plan, whose count follows the
placement by the rules of the 1.3 plan: a group in every 250 um tile whose
standard cells cover a tenth of it, and three by the registers of each
control unit. A count other than ``SPARE_GROUPS`` is written to
``reports/spare_count.txt`` with a warning instead of stopping the flow. The
placement of the mended 1.4 netlist gives 44 groups (35 on the grid, run
r49), and ``SPARE_GROUPS`` is set to that count. Placements of other
netlists gave 42 (the 1.4 RTL before its mends) and 43 (the 1.3 RTL, and the
1.4 RTL under the free register policy). A spare flip-flop takes the reset
of the nearest register on its clock leaf, passing over the two stages of
each reset synchronizer, whose reset is not yet synchronized.

After the clock tree and its timing repair, hold is repaired in the shift
mode's constraints (``flow/lp/shift_hold.tcl``) and then in the capture
mode's (``flow/test/capture_hold.tcl``), each with the flow's 0.1 ns margin,
the SRAM clock pins' further 0.2 ns, and the input ports repaired against a
tester hold 0.20 ns earlier for metal fill.

16.5 Capture mode
-----------------

In a capture cycle ``test_mode`` is high and ``scan_en`` low, so every
domain runs on the ``core_clk`` pad through the clock multiplexers and each
crossing of the function is a path on one clock. The capture constraints
(``constraints/badlands_capture.sdc``) time ``core_clk`` at 40 ns with the
tester's port timing of the shift mode, ``sweep_trig`` among the tester's
inputs because the first stage of its synchronizer takes the pin in a
capture cycle, and ``rst_n`` as a tester input as in the shift constraints
of 1.4 (``constraints/badlands_test_shift.sdc``), with its recovery and
removal timed at every flip-flop. They copy none of the
crossing exceptions of the functional mode. Setup is judged at the slow
corner and hold at the fast corner.

The capture step found nothing to repair. The crossing paths already had
hold to spare after the tree stage, and the kit's scan flip-flop times hold
at its functional input whatever its scan enable, so the shift step times
and repairs the same paths. The table gives the census of each step under
the capture constraints at the fast corner, on placement parasitics (``make
capture-hold-report-test``, run r44), with the setup slack under the layout
constraints.

==========================  ================  ===========  ================  ============
Stage                       Endpoints below   Crossings    Cells added       Setup, layout
                            0.1 ns            below 0.1    by the step       constraints
==========================  ================  ===========  ================  ============
clock tree and repair       0                 0                              +0.855 ns
shift-mode hold             0                 0            16 (183 um2)      +0.855 ns
capture-mode hold           0                 0            0                 +0.855 ns
==========================  ================  ===========  ================  ============

The capture step therefore costs neither setup nor power in the functional
mode. With sign-off's parasitics the worst crossing keeps +0.103 ns of hold
at the fast corner (the host FIFO's write pointer into its synchronizer),
and none of the 57 crossing endpoints within 5 ns of hold lies below 0.10 ns
(``make capture-crossings-test``). No receiving flip-flop of a crossing
needs a mask in the patterns.

16.6 Timing and routing
-----------------------

Sign-off's slack, clocks, electrical and constraint checks passed on the
final layout of run r44 in all three modes and at the three corners, and its
equivalence and RTL checks passed on its final netlist. The table gives the
worst setup slack (between registers, and at an output where that is lower)
and the worst hold slack of each mode and corner.

=======  ========  ===========  ===============  ===========
Mode     Corner    Setup (ns)   Output (ns)      Hold (ns)
=======  ========  ===========  ===============  ===========
func     slow      +0.749       +0.975           +0.207
func     typical   +3.982       +4.246           +0.156
func     fast      +4.563       +5.931           +0.089
shift    slow      +16.062      +10.366          +0.232
shift    typical   +17.171      +13.637          +0.156
shift    fast      +17.750      +15.290          +0.089
capture  slow      +16.062      +10.366          +0.232
capture  typical   +17.171      +13.637          +0.156
capture  fast      +17.750      +15.290          +0.089
=======  ========  ===========  ===============  ===========

The worst func setup path runs inside the drift estimator. The worst hold
paths end at the scan input of a flip-flop or at an ADC input register, and
Liberty times the scan input in capture as well, so capture shows the
figures of shift. Global routing ended with 479 tracks over the derated
capacity and no edge short of tracks (1,569 in run r41), the spine with 195
and the transform RAM area with 271. Detailed routing ended with no
violation, and the router's own check found none on the final database.
