Window depth
============

The window depth was chosen at the first synthesis of the slice, to bring one
slice nearest the 22,000 cells planned. Both runs used ``make slice-synth``
(LVT only, scan flops not yet swapped in), the first on the tree as committed
at ``219a370`` and the second on the same tree with ``WINDOW_DEPTH`` at 7.

.. list-table::
   :header-rows: 1

   * - depth
     - cells
     - cell area (um2)
     - flops
     - scoreboard macros
   * - 8
     - 22,843
     - 4,530.7
     - 5,096
     - 6
   * - 7
     - 21,315
     - 4,170.8
     - 4,959
     - 5

Depth 7 comes nearer to 22,000 cells, but its quad table needs only
5 + 4 + 7 x 15 = 114 bits. The third quad-table bank then holds no data and
synthesis removed it, which the statistics show as five ``fakeregfile_64x64``
instead of six. The plan keeps six banks in every slice and 30 macros in the
unit, so depth 7 would change the memory plan rather than only the packing.
Depth 8 is the smallest depth at which all six banks hold data (129 bits in
the quad table), and it was kept. It is 843 cells, or 3.8%, above the
estimate.

The hub's first synthesis by ``make hub-synth`` gave 4,110 cells
(1,370 um2), less than a quarter of the 18,000 planned. Its function needs no
more: an input FIFO, the table access, steering and four small queues. Nothing
was added to close that gap.
