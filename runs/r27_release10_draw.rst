..
   -----------------------------------------------------------------------------
   r27_release10_draw.rst : the mutant draw of release 1.0
   -----------------------------------------------------------------------------

==================================================================
r27: the mutant draw of release 1.0
==================================================================

Run r27 is ``signoff run signoff/badlands.toml --only mutants -j 4`` on a
clean clone of commit 807d5ad with its own output folder. Release 1.0 has
its own draw over the unpatched RTL, which had not been read survivor by
survivor since run r17. The check took 457 s.

1. Result
=========

::

    PASS  mutants      2 of 2 items passed, 457 s
            note: all: set aside by rule, without proof, and redrawn: 3, 31. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: all: 83.3% by the design's own bench alone, which is what binds at a release
            note: survivor 8 (all): rtl/drift_loop.v:45: u_core.u_loop.phase_update is never reset
            note: survivor 20 (all): rtl/sync_cell.v:19: u_core.u_adc.u_overflow_sync.chain is never reset
            note: survivor 24 (all): rtl/accum_crossbar.v:544: '~next_write[bank]' stuck at 1 in 'next_enable[bank] & ~next_write[bank]', in the logic of u_core.u_xbar.read_timer
            note: control: 90.0% by the design's own bench alone, which is what binds at a release
            note: survivor 91 (control): rtl/fft_engine.v:267: u_core.u_fft.bin_valid is never reset
            note: survivor 108 (control): rtl/correction_lane.v:391: u_core.u_lane0.plane_write is never reset

The item texts were 27 of 30 over all modules (one proved equivalent, two
set aside) and 18 of 20 in control logic (three proved equivalent). The
draw's table gives the run that caught each mutant. The gate monitor bench
alone caught two of them:

======  ===================================================  ================================
Number  Change                                               Caught by
======  ===================================================  ================================
19      test enable of the accumulation clock gate inverted  gate monitor bench, ``workload``
23      ``running`` stuck at 0 in the front-end gate enable  gate monitor bench, ``backpressure``
======  ===================================================  ================================

So the chip bench alone catches 25 of 30, as in 1.1 and 2.0, against the
release bar of 26. The survivors are 8, 20 and 24, not the 8, 24 and 30 of
the later draws: the draw of 1.0 holds the change of survivor 30 of 1.1 as
mutant 29, which its proof showed equivalent here. Each survivor's
outcome is given in the verification document, section 4.3.
