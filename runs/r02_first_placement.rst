r02: first placement, and the hresetn crossing
==============================================

The first full run of the layout stages on the real netlist (commit 99c2c56, 8 threads) gave
the outline and showed one failing path.

Outline: die 3,373.44 x 843.36 um (4.000:1), core 3,312.96 x 782.46 um, starting utilization
53.8% (443,581 um2 of scan-counted cells plus 951,104 um2 of macros), 55.2% as placed. The row
memories sit on the north edge at y = 619.92 um, the accumulator banks and the kernel table on
the south edge at y = 30.24 um, mirrored.

.. code-block:: text

   worst slack                                    -1.032 ns  target -0.42  missed
   hresetn -> u_sequencer.u_hresetn_sync.sync_q[0]
   without that path                              +0.980 ns
   sram read u_row_mem_*                          +0.991 .. +0.993 ns  target 0.40  met
   loop rdata_q -> acc_read_q                     +4.339 ns

The path has no logic. The clk side synchronized the ``hresetn`` port directly, so the 9 ns
AHB input budget counted into the 8.333 ns bound on the hclk-to-clk crossing. No layout can
meet that. We changed the RTL (commit a0f80e3): the clk side now synchronizes an hclk register
that ``hresetn`` clears asynchronously, so the crossing starts at a register. The behaviour
seen at the ports is the same, with one more hclk cycle before the clk side sees the release.

Hold at placement was -0.62 ns at the kernel SRAM's ``A_DIN`` with ideal clocks, as the
specification's hold budget expects. It is left to the repair after the clock tree.
