Middle-stage switch count
=========================

The statement of work plans the tile at about 24,000 cells and lets
``MIDDLE_COUNT`` take any value from 4 to 6, since throughput is the same at
each. The count was set at the first synthesis of the tile to the value whose
cell count comes nearest that estimate.

Each value was synthesised with the tile's own flow settings
(``flow/lmx_tile/config.mk``: Yosys through the flow's ``synth`` step, LVT
cells, no ABC, before the scan-flop swap) from the RTL of commit ``5ce3cd8``,
with only ``MIDDLE_COUNT`` changed in a scratch copy of the package.

.. list-table::
   :header-rows: 1

   * - ``MIDDLE_COUNT``
     - Cells
     - Flip-flops
     - Cell area (um2)
     - Distance from 24,000
   * - 4
     - 25,888
     - 5,104
     - 3,364
     - +1,888
   * - 5
     - 30,336
     - 5,552
     - 3,865
     - +6,336
   * - 6
     - 32,806
     - 5,952
     - 4,242
     - +8,806

``MIDDLE_COUNT`` stays at 4. The cell count includes about 3,700 single
inverters that the mapping without ABC leaves around the flip-flops' inverted
outputs. The flop count (5,104) is close to the plan's estimate of a fifth of
the cells, while the cell area is 16% below the plan's 4,000 um2, because the
switches map to compact AND-OR cells.

The figure 1,888 cells over the estimate is not padding or missing function: the
RTL carries exactly the units of the tile contract. The block-level total is
recorded with the first placement of the top.
