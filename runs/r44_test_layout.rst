..
   -----------------------------------------------------------------------------
   r44_test_layout.rst : first layouts of release 1.4 and its area trials
   -----------------------------------------------------------------------------

=====================================================================
r44: first layouts of release 1.4 and its area trials
=====================================================================

Run r44 built release 1.4 from its synthesis to the GDS in a working build,
first on the 1.3 function (before the memory test's RTL was in the source
copies), then with the memory test, and tried synthesis settings for area
on both RTLs. It ran on four threads. Each layout was judged by sign-off's
``sdc``, ``slack``, ``electrical`` and ``clocks`` checks with its own
``--out`` (about eight minutes), the final one also by ``equiv`` and ``rtl``.
No whole sign-off was run.

1. Area
=======

The flat 1.4 netlist with the synthesis settings of 1.2 (40,397 cells)
fills 52.232% of the core of 1.0 at the floorplan, against 52.007% for the
1.3 RTL and 51.99% for the netlist of 1.2 that the 1.3 base lays out::

    floorplan: cells 666456 um2, macros 2496636 um2, core 2460.96 x 2460.78 um (5127 sites, 651 rows), die 3225.00 um, utilization 52.232%
    utilization: FAIL, floorplan 52.23% (40310 synthesized cells 666456 um2, 12 macros 2496636 um2, core 6055881 um2) against the specification's 52.0%, 0.23 points over

Synthesis settings were first compared by synthesis's own figures. On the
1.3 RTL the highest effort gave 6,385 um2 less, on the 1.4 RTL only 1,861,
and area as the goal gave nothing on 1.4. The four settings that gave most
on 1.4 were then laid out to global routing, and the one that kept timing
and area there, the free register policy, to the GDS.

===============================================  ===========  ===========  ========  ========  ==============
Setting (1.4 RTL)                                Floorplan    Worst, at    Setup at  Overflow  Core cells at
                                                              floorplan    GR (ns)             GR (um2)
===============================================  ===========  ===========  ========  ========  ==============
settings of 1.2                                  52.232%      -72.065      +1.058    470       888,820
highest effort                                   52.200%      -72.065      +0.802    525       893,022
fan-out trees built as inverter pairs            52.102%      -87.175      +1.099    794       890,130
equal and constant registers joined              52.191%      -71.697      +1.203    2,961     887,713
registers free to join or drop                   52.178%      -71.686      +1.112    566       880,922
===============================================  ===========  ===========  ========  ========  ==============

The worst slack at the floorplan is that of the flow's floorplan repair,
before placement has buffered anything, and in every trial it lies at the
test enable of the accumulation gate (``u_core.u_accum_gate.u_cell/SCE``),
whose net from ``scan_en`` and the datapath reset reaches several thousand
pins unbuffered. It does not rank the netlists; the slack at global routing
does.

The free register policy reached the GDS twice, before and after the
spare plan of 1.4 was revised, with func setup at +1.245 and +0.971 ns and
hold at +0.072 and +0.068 ns at sign-off. On the second layout ``equiv``
passed and ``rtl`` failed::

    FAIL  rtl          4 of 6 items passed, 216 s
            fail registers: 204 of 7051 registers' next states differ from the RTL: u_core.u_host.u_rx_fifo.u_wr_gray_sync.chain[0], ...
            fail macros: 6 of 3520 macro inputs differ from the RTL: u_core.u_fft.u_fft_ram3.u_macro/B_MEN, u_core.u_fft.u_fft_ram3.u_macro/B_WEN, ...
            note: 26 registers of the RTL have no partner: u_core.u_fft.ram3_b_enable_q, u_core.u_fft.ram3_b_write_q, ...

The registers that it drops are constant from reset on, such as the port B
enable and write of the transform RAMs with one lane, and the check cannot
pair them. The synthesis went back to the settings of 1.2, with which
``equiv`` and ``rtl`` pass (140 of 24,750 compare points rest on random
cycles, those of the estimator's stage 4 as in every release). The
utilization check stays failed at 52.232%.

2. Layout
=========

The final layout is the 1.4 netlist with the settings of 1.2 and the spare
plan of 1.4. Its placement gives 42 spare groups, 33 on the grid. Global
routing ended with 479 tracks over the derated capacity and no edge short
of tracks; detailed routing with no violation, and the router's own check
found none on the final database (38 markers at the Metal2 obstructions
over the spare outputs were not counted while routing, and the obstructions
go before the database is written). The final DEF holds 53,953 cells of
898,881 um2, 56.07% of the core with the macros.

Placement varies more than the trials' differences. Under the free policy
two placements that differed only in the names of the spare tie nets gave
433 tracks of overflow and, after the later spare plan, 3,050 tracks with
301 edges short of tracks, 435 of them in the channel of banks 0 and 1.
Both routed without violation.

3. Capture mode
===============

On the final layout the shift-mode hold step added 16 cells (183 um2) and
the capture-mode step none; no endpoint lay below 0.1 ns of hold at the fast
corner under the capture constraints after either step::

    capture hold: before, 0 endpoints below 0 ns (0 from ports, 0 crossings), 0 below the 0.10 ns margin (0 crossings), worst 0.100 ns
    capture hold: repair added 0 cells of 0.0 um2
    capture-crossings: PASS, 57 crossing endpoints within 5 ns of hold, worst +0.103 ns, 0 below 0.10 ns

The crossing paths are timed in the shift mode too, because the kit's scan
flip-flop checks hold at its functional input whatever its scan enable. On
the layout of the 1.3 function the crossings had the same hold slack under
the shift and capture constraints. The planted 2 ns hold requirement at the
ADC read pointer synchronizer failed the crossing check at -1.852 ns.

4. Sign-off figures
===================

=============================  ==================  ==================  ==================
Figure                         1.3 function        1.4, free policy    1.4, final
=============================  ==================  ==================  ==================
Setup func, slow               +0.739 ns           +0.971 ns           +0.749 ns
Hold worst, fast               +0.093 ns           +0.068 ns           +0.089 ns
Setup shift/capture, slow      +16.126 ns          +16.137 ns          +16.062 ns
Output shift/capture, slow     +10.282 ns          +10.530 ns          +10.366 ns
Global route overflow          1,101               3,050               479
equiv, rtl                     not run             pass, fail          pass, pass
=============================  ==================  ==================  ==================

5. Not run
==========

The whole sign-off, DRC, LVS, the power and drop checks, the bench and the
own checks of the 1.3 base on the 1.4 layout were not run. The sign-off
configuration names no SRAM model of the project yet. Metal fill timing
and the drop-in, spare and port checks were left to the release targets.
