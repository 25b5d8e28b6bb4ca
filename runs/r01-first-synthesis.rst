r01: first synthesis and the number of fit lanes
================================================

The whole RTL was synthesized at the slow corner with registers kept one for one. At two fit lanes the netlist has 58,882 cells,
12,784 of them registers, and 1.069 mm2 of cell area. Synthesis estimated the 8.51 ns clock as met with 0.10 ns to spare.

The fit engine was also synthesized alone at each accepted lane count:

.. list-table::
   :header-rows: 1

   * - ``FIT_LANES``
     - Fit cells
     - Fit registers
     - Estimated margin (ns)
   * - 2
     - 32,608
     - 5,951
     - 0.05
   * - 3
     - 34,685
     - 6,129
     - 0.01
   * - 4
     - 36,259
     - 6,296
     - 0.29

Two lanes come nearest the requirements' 33,000 cells for the block, so ``FIT_LANES`` stays at 2. The block is still 1.78 times
that figure. The fit engine is 31,000 cells against the 17,000 planned: its 3,584-flop store with two lane read ports and one
result read port is about 8,400 cells, the 32x48 multiplier about 6,300 and the divider about 3,200. The planned size is
corrected to 59,000 cells instead of cutting the function. The specification's limits give 66,000 cells.

The floorplan derived from this netlist: cells 1.069 mm2, 1.255 mm2 after scan replacement (17.4% growth), core 4.32 mm2 at 52%
utilization, die 2,737.92 x 1,611.54 um.
