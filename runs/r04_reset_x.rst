X1: reset X check
=================

The four-state reset check starts the RTL from X, holds rst_n low for its
minimum of 64 ns with every clock running, and then samples the control
outputs for 5 us. At commit 6c1c8ec it failed::

    RESET X FAIL: 5 of 9 outputs unknown after reset

out_sop, out_eop, out_error, out_channel and out_bytes stayed unknown until
the first burst, because the scheduler's output FIFO drives them from its
head entry and its control fields had no reset. The 72 control flops of the
four entries are now cleared at reset (commit f4fb7b9), and the check
passes on the RTL and on the placed netlist::

    RESET X PASS: 8 outputs known for 5000 ns after a 64 ns reset

scan_out is no longer watched: in func it follows the last flop of each
chain, which may be a data flop without reset.
