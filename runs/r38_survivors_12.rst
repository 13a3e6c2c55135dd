..
   -----------------------------------------------------------------------------
   r38_survivors_12.rst : survivor comparison on the draw of 1.2
   -----------------------------------------------------------------------------

=====================================================================
r38: survivor comparison on the draw of 1.2
=====================================================================

Run r38 ran ``make survivor-compare
MUTANTS=build/signoff/badlands_lp/mutants MUTANT_IDS="none 0 8 20 24 30"``
on the mutants folder of the release run of 1.2 (run r37), in its build at
commit 7a6c657, with the twelve runs of the chip bench at 9.7 ns from a
start state of zeros (72 runs, 68 s on eight threads, all finished). The
design without a mutant differed in none of its runs, and mutant 0, which
the limits run catches, differed there in 6,200 samples, as on the draws
of 1.0 and 1.1 (runs r31 and r35).

The table gives each survivor of the draw of 1.2.

======  ===================================================  ==============  =======  =====================================
Mutant  Change                                               Runs differing  Samples  Outputs that differed
======  ===================================================  ==============  =======  =====================================
8       ``u_loop.phase_update`` never reset                  0 of 12         0
20      the ADC clock multiplexer's functional input         9 of 12         133      ``irq`` in nine runs, and
        inverted                                                                      ``host_tx_data`` (54) and
                                                                                      ``host_tx_valid`` (15) in the gating
                                                                                      run
24      bank read timer also restarted by a write            0 of 12         0
30      ``u_sweep.next_in_plane`` never reset                0 of 12         0
======  ===================================================  ==============  =======  =====================================

Survivors 8, 24 and 30 change no output in any run, as the survivors of the
same changes in the draw of 1.1 (run r28, the verification plan, sections
4.2, 4.3 and 6.3). Survivor 20 is new to this draw. It clocks the ADC
registers on the falling edge of ``adc_clk`` and changes the ports in nine
runs: ``irq`` differs in a few samples of each (49 in the errors run, first
at 126,285.6 ns), and in the gating run ``host_tx_data`` and
``host_tx_valid`` differ as well. The chip bench passed all twelve runs of
this mutant at sign-off, so its checks do not judge these samples. Which
difference of the ADC path leads to them was not traced. The chip bench and
its cases are locked for release 1.2, so no check was added, and survivor
20 stays listed as a finding: a difference at the ports that the chip
bench's checks do not see.
