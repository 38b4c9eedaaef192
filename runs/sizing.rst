Tile sizing: window length
==========================

The tile was synthesized at both legal window lengths to choose
``WINDOW_LEN``, the plan's sizing parameter, against the planned 26,000
cells a tile.

Two syntheses were read. The first used Yosys with ``read_slang`` and mapped
to the ASAP7 LVT slow-corner libraries, without scan; its unit counts come
from a run that kept the units apart, its tile total from a flattened one. The second is the flow's own synthesis (``make tile-synth``:
timing-driven mapping for 1,111 ps with LVT, RVT and SLVT cells, no adder
map, the units kept as hierarchy), run at 64 in the main build and at 48 in
a scratch build whose only change was the package's ``WINDOW_LEN``.

.. list-table::
   :header-rows: 1

   * - unit
     - first synthesis, L = 48
     - first synthesis, L = 64
     - flow synthesis, L = 48
     - flow synthesis, L = 64
   * - window control
     - 444
     - 444
     - 686
     - 691
   * - register file
     - 4,631
     - 6,113
     - 5,682
     - 7,397
   * - forward branch metrics
     - 2,061
     - 2,061
     - 2,823
     - 2,815
   * - forward add-compare-select
     - 1,543
     - 1,543
     - 2,606
     - 2,606
   * - backward branch metrics
     - 3,644
     - 3,680
     - 5,512
     - 5,172
   * - backward add-compare-select
     - 1,341
     - 1,341
     - 2,128
     - 2,128
   * - LLR unit
     - 3,306
     - 3,304
     - 4,407
     - 4,191
   * - tile (flattened in the first synthesis)
     - 16,290
     - 17,632
     - 23,849
     - 25,005

Only the register file grows with the window length: 16 more samples in
each bank and 16 more store entries of 28 bits. The flip-flop count of the
first synthesis was 4,034 at 48 and 4,722 at 64.

``WINDOW_LEN`` is set to 64, the legal value nearer 26,000 cells in both
syntheses. The first synthesis is well below the estimate at either length
(68% of it at 64). The flow's timing-driven mapping brings the tile to 25,005
cells at 64, within 4% of the estimate, so no function was added or removed.
At 64 the throughput is 12.8 soft symbols a cycle and the latency limit is
2L+42 = 170 cycles.

Not run: synthesis with scan insertion at 48, and placement at 48.
