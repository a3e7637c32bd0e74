B2: the cuts run and the reset runs against the requirements
============================================================

The sign-off function checks ran on the RTL frozen at f4fb7b9 with the
bench before (f5872a9) and after (52e54df) the additions, each with
``signoff run signoff/gfprx.toml --only lock,design,bench,coverage,mutants
-j 4`` into its own folder.

The cuts run is new. It fills every page with out_ready low and ends the
packet on the last page by a delineation loss, so that the next packet,
two words on, finds no page while the abort still waits in the assembler.
In a copy of the RTL with a display on the cut queue's push, outside the
repository, 6 of the 24 attempts queue two cuts in one cycle, with the
aborted packet on a partly written page in two of them and on a full held
page in four. With the queue's second write removed, the cuts run fails on
the channel counters (channel 1 counter 5 reads 38, expected 36) while the
other eleven runs pass.

The reset run now starts from 3 us of random inputs without a reset, drops
rst_n in every core_clk cycle of a ring request's crossing with three
release orders, and resets in a burst with pages queued. The lane reset run
stops all four lane clocks at once. With the resets of SCRATCH and of two
global counters removed in a scratch copy, the reset run fails::

    ERROR: 3692000: global counter after reset (0008) reads 0000000b, expected 00000000
    ERROR: 9044000: SCRATCH read in the ring's first cycle (0002) reads 33b8e1b1, expected 00000000

The first line comes from the random start, since a bench that starts in
reset leaves those counters at 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - bench
     - 19 of 19 items, 11 runs, 20.9 s of simulation
     - 20 of 20 items, 12 runs, 19.0 s of simulation
   * - lines covered
     - 99.17% (1673 of 1687)
     - 99.76% (1683 of 1687)
   * - branches covered
     - 97.92% (611 of 624)
     - 99.52% (621 of 624)
   * - mutants, all draw
     - 27 of 30 (90%)
     - 27 of 30 (90%)
   * - mutants, control draw
     - 16 of 20 (80%), 1 proved equivalent
     - 16 of 20 (80%), 1 proved equivalent

Sign-off output of the run after the additions::

    PASS  bench        20 of 20 items passed, 93 s
    PASS  coverage     3 of 3 items passed, 92 s
    PASS  mutants      2 of 2 items passed, 486 s
    SIGNOFF PARTIAL gfprx (not signed off): 5 passed

The mutant figures do not move, because the draw is the same and its seven
survivors are those that verification lists as out of reach: a buffer
bank's idle read capture, the chain table's second header at offset 12, a
lane FIFO clock gate on the inverted clock, a statistics take in the
zeroing pass, the framer's miss count cleared while out of frame, an output
FIFO flag's reset value, and the cut queue writing its next entry in every
cycle. The last one shows only with four cuts waiting, which the cuts run
does not reach. The coverage left open is the delineator's second header
from offset 12, one arm of the ring node's input, and an error take in the
same cycle as an error event.

Not run: gate-level simulation of the new runs on the synthesized and final
netlists, which needs the layout's netlists (not in this build folder), and
the four-state simulator with the RTL's assertions. A step of the reset run
that stops ring_clk across rst_n did not fail with the injected fault it
aims at (the core's wait for the ring's release removed) and is not counted.
