r05: routed sign-off
====================

After the fixes of r04 the routed layout was signed off group by group and then with
``make signoff`` (commit b003ddd and later, 8 threads). Every check passed except ``record``,
which needs this run's figures in ``runs/signoff.csv`` first:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  ir           2 of 2 items passed
   ERROR record       runs/signoff.csv has no row for tdi_corrector

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed layout
   * - Setup slack, func, slow
     - +0.213 ns
   * - Hold slack, func, fast
     - +0.133 ns
   * - Setup slack, shift, slow
     - +6.085 ns
   * - Clock skew / insertion, clk, slow
     - 0.181 ns / 2.43 ns
   * - Port skew
     - 0.096 ns
   * - Cells placed (with fill and diodes) / cell area
     - 33,648 / 520,987 um2
   * - Utilization
     - 56.8%
   * - Wire length
     - 3.13 m (nothing above Metal5)
   * - Router and DRC markers
     - 0 / 0
   * - Power at the workload
     - 70.8 mW (24.6 mW of it in the SRAMs)
   * - Static IR drop, from the strap feed points
     - 0.07% (0.85 mV)

The worst setup path after routing is the synchronized reset's recovery to
``u_datapath.u_line_accum`` (+0.13 ns in the layout tool's own report): repair strung about 25
buffers along the 709-load reset net. It meets, but it is the path to watch.

Hold at every SRAM input after the tree (R10), from ``checks/sram_hold.tcl`` on the routed
layout: worst +0.381 ns at the slow corner (``u_kernel_mem`` ``A_DIN``) and +0.136 ns at the fast
corner (``u_kernel_mem`` ``A_WEN``).

The budget's named paths on the routed layout (``checks/routed_paths.tcl``, slow corner, with
the extracted parasitics):

.. code-block:: text

   sram reads (A_DOUT to rdata_q)                  0.946 ns
   loop rdata_q -> acc_read_q                      4.033 ns
   loop acc_read_q -> acc_sum_q                    2.112 ns
   loop acc_sum_q -> acc_wdata_q                   6.084 ns
   loop acc_wdata_q -> SRAM A_DIN                  5.534 ns
   crossing window_q -> operand_q (R1)             1.740 ns
   crossing acc_sum_q -> line port registers (R12) 5.941 ns
   crossing row rdata_q -> fetch registers         1.925 ns
   crossing -> lane tap registers                  1.138 ns

On the routed DEF all 1,589 slice registers lie in their columns and in order, every read-data
register lies within 18.8 um of its macro, and the clock-tree, TopMetal2 and utilization checks
pass. The mutation check first reached 26 of 30 over all modules with four survivors. One of them
(buffer 1 left marked as filling after a frame in it was cut by a start of frame that took
buffer 0) was answered by a new case in ``+test=framing_errors``, and another (a reset
synchronizer one stage short) by fixing the release latency in the interface specification and
holding ``bist_en`` high across the release in ``+test=bist``. The bench then caught 28 of 30
over all modules and 20 of 20 in control logic. The two that survive are argued unobservable at
the ports and registers in the specification's verification section.
