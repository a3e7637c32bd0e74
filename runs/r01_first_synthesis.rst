R1: first synthesis and N_TRIB
==============================

The whole RTL was synthesized at the slow corner (LVT and RVT, SLVT on the
worst paths), flat, with registers kept, at three values of N_TRIB.

.. list-table::
   :header-rows: 1

   * - N_TRIB
     - Cells
     - Registers
     - Area with macros (um2)
     - Worst slack, synthesis estimate (ps)
   * - 14
     - 73,931
     - 22,621
     - 23,781
     - -63.7 (before repair)
   * - 11
     - 68,339
     - 20,768
     - 22,845
     - -93.2 (before repair)
   * - 8
     - 63,068
     - 18,914
     - 21,916
     - -316.2 (before repair)

Each tributary costs about 1,800 cells, against 1,110 in the plan. Even the
smallest allowed value misses the 48,000-cell target by 15,000 cells, so
N_TRIB is 8. The excess over the plan comes from three units:

* the GFP-F delineator (21,200 cells at N_TRIB = 14), which carries the word
  and the chain tables through eleven pipeline stages, about 5,100 flops;
* the slot demultiplexer (11,300), whose overhead words and GMP state are
  enabled flops;
* the buffer wrappers (6,500), half of them write-data and read-capture
  flops.

13,647 of the 63,068 cells are inverters, because ASAP7's flops have only a
QN output and synthesis keeps the stored polarity.

Not done: the delineator's pipeline could be shortened (merging stages 1 and
2a, and 4 and 5) to save about 1,000 flops. This is listed as open.
