r01: first synthesis and the choice of LANES
============================================

The whole RTL at LANES = 4 was synthesized at the slow corner with the project's synthesis
script (commit 99c2c56, 8 threads). The datapath alone had been synthesized before as a trial
(21,155 cells, 279,375 um2), which showed that the 16 multipliers of the X interpolator are
two thirds of the design.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells (macros excluded)
     - 25,762
   * - Cell area
     - 390,477 um2 (379,948 um2 without buffers and ties)
   * - Registers
     - 3,625
   * - Clock gates
     - 117 (113 inferred on 653 register bits, 4 per-lane gates in the X interpolator)
   * - Macros
     - 7, 951,104 um2

With every register counted as a scan flop the cells come to 443,581 um2. The plan's condition
for the north band (about 420,000 um2 of cells or more) holds, so the LANES = 4 floorplan is
used, and the LANES = 2 floorplan of the design review's R9 is not needed. The placed count
of r03 (30,580 cells) is the nearer of the two choices to the planned 31,000: at LANES = 2 the
multipliers, window and tap registers halve, which takes roughly 9,000 cells away.

The synthesis path report (ideal clocks, before any repair) put the tap multipliers at the
top: ``g_lane[3].tap_q[1][1]`` to ``g_lane[3].product_q[1][24]``, -1.52 ns, a 30-level
carry chain. Synthesis's own layout estimate gave the same path +0.03 ns. We kept the RTL as
it was and judged it at placement (r02, r03), where it met with +0.51 ns.

The outline that followed from this area is in r02.
