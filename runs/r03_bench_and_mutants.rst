B1: bench, coverage and mutants
===============================

The sign-off function checks ran on the RTL at commit 6c1c8ec.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - 19 of 19 items, 11 runs, throughput 100% (84,293 core cycles in the
       workload run), 29 s of simulation in total
   * - coverage
     - lines and branches above 90%
   * - mutants, control draw
     - passed
   * - mutants, all draw
     - 24 of 30 caught (80%, the bar is 85%)

The ring run failed first, because the bench held the ring node to one
ring_clk cycle of forwarding. A reply must pass unchanged, and the hop byte's
output depends on the command byte behind it, so the node needs an input and
an output register. The interface description now gives two cycles from pin
to pin and the bench checks that.

The six surviving mutants of the all draw are a read flag of one buffer
bank, a bit of the delineation-loss accumulator in the statistics, the short
frame test at one header offset, one bit of the delineator's chain table, a
lane reset synchronizer's first flop without its clear, and a FIFO entry's
clock gate on an inverted clock. The bench is being extended for the first
four; the last two change nothing at the ports in a zero-delay simulation.
