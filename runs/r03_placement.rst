r03: placement after the crossing fix
=====================================

The same flow after commits a0f80e3 and 15a20bc, which also moved every inferred clock gate's
``SCE`` onto ``scan_en`` in the scan swap (synthesis had tied it low, so 113 gates would have
stopped their registers from shifting). Run with 8 threads; a second run from an empty folder
gave the same DEF.

.. code-block:: text

   worst slack                                     0.510 ns  target -0.42  met
   total negative slack                            0.000 ns
   sram read u_row_mem_f0_p0 .. f1_p1              0.993 ns  target  0.40  met
   sram read u_acc_mem_b0, b1                      0.991 ns  target  0.40  met
   sram read u_kernel_mem                          2.324 ns  target  0.40  met
   loop rdata_q -> acc_read_q                      4.486 ns  target  0.40  met
   loop acc_read_q -> acc_sum_q                    2.720 ns  target  0.40  met
   loop acc_sum_q -> acc_wdata_q                   6.197 ns  target  0.40  met
   loop acc_wdata_q -> SRAM A_DIN                  6.264 ns  target  0.40  met
   crossing window_q -> operand_q                  2.511 ns
   crossing acc_sum_q -> line port registers       5.770 ns
   crossing row rdata_q -> fetch registers         3.183 ns
   crossing -> lane tap registers                  2.179 ns
   worst hold (ideal clocks)                      -0.634 ns

The worst paths are the tap multipliers (``tap_q`` to ``product_q``, +0.51 ns) and the
four-way sum (``product_q`` to ``sum_q``, +0.54 ns), both logic depth inside one slice
column's neighbourhood, not wire. The window select across lanes (R1, +2.51 ns) and the line
output crossing (R12, +5.77 ns) keep their margin at this stage; the crossing figures were
added to the repair report after the first run of r03 and read from a rerun of the repair
stage on the same database, which repeated every other figure exactly.

.. list-table::
   :header-rows: 1

   * - Figure
     - r02
     - r03
   * - Worst slack
     - -1.032 ns
     - +0.510 ns
   * - Cells as placed
     - 30,736
     - 30,580
   * - Cell area as placed
     - 479,669 um2
     - 480,887 um2
   * - Utilization as placed
     - 55.2%
     - 55.6%
   * - Scan chains
     - 7 x 478-479 on clk, 277 on hclk
     - 7 x 478-479 on clk, 278 on hclk

The slice check, the read-data distance (farthest 18.8 um in r02) and the floorplan targets
pass on the placed DEF. Clock skew, hold after the tree and routing are not covered by this
run.
