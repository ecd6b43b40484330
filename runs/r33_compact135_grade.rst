r33: where the compact derivative's 135 MHz grade stands
========================================================

Run M1a laid release 3.1's netlist (release 3.0's synthesis, 26,766 cells, checksum 3003fc80...)
out with release 3.1's settings and the 135 MHz grade's constraints, in release 3.1's outline,
floorplan and pins, at 8 threads. Its only settings beyond release 3.1's are the grade's
constraints and placement gate (``compact135/trials/m1a.tcl``)::

   make compact135-layout C4_BUILD=build/c4_m1a C4_SETTINGS=compact135/trials/m1a.tcl C4_SOURCES= C4_ROUTE_OVERFLOW=3
   signoff run signoff/tdi_corrector_compact135.toml --only power,electrical,slack,constrained,clocks \
       -D layout=build/c4_m1a/tdi_corrector --out build/c4_m1a/signoff

The route stage was allowed three tracks of overflow outside review row R77's places so that
the layout could be routed and measured. The run decides the plan of the specification, section
Release 4.0.

Placement and global route
--------------------------

At placement the flow read -3.449 ns with ideal clocks (the placement stage's own report), and
each SRAM read but the kernel SRAM's kept 0.063 to 0.067 ns against the stage's 0.25 ns target. After the tree, global route read -0.124 ns at
the slow corner and -0.007 ns after its repair. The router's overflow, by place
(``flow/overflow_places.py`` on ``reports/09_route_congestion.rpt``)::

   1 track(s) horizontal at (1821.6, 410.4) - (1828.8, 417.6), outside the accepted regions
   1 track(s) horizontal at (1814.4, 439.2) - (1821.6, 446.4), outside the accepted regions
   1 track(s) horizontal at (1576.8, 460.8) - (1584.0, 468.0), outside the accepted regions
   1 track(s) vertical at (864.0, 194.4) - (871.2, 201.6), accepted region 0
   1 track(s) vertical at (878.4, 194.4) - (885.6, 201.6), accepted region 0
   total 5 tracks at 5 places, 3 outside the accepted regions

The three tracks outside R77's places lie in the band under the centre gap's east side, each
within 4 um of a TopMetal1 stripe (x 1,825.08 and 1,585.08 um), whose via stacks down to the
Metal1 rails stand every 30 um.

Routed
------

Sign-off's figures::

   figures: power_mw=70.107 period_ns=7.407 setup_slack_ns=-0.000643 hold_slack_ns=0.12235 timed_endpoints=19375

Worst setup slack by class of path at the slow corner in ``func`` (``flow/slack_classes.py`` on
sign-off's ``timing/func/slow_1p08V_125C/sta.tsv``):

.. list-table::
   :header-rows: 1

   * - Class
     - Worst (ns)
     - Path
   * - SRAM read into the read-data registers
     - -0.001
     - ``u_acc_mem_b0`` ``A_DOUT[27]`` into ``rdata_q[27]``
   * - Into the SRAMs' inputs
     - +0.583
     - ``u_frame_writer.write_buffer_q`` into row memory f0 p1's ``A_DIN[0]``
   * - Lanes' tap multiply
     - +0.152
     - lane 2's ``tap_q[1][0]`` into ``product_q[1][24]``
   * - Blend
     - +0.160
     - lane 2's ``fetch_b_q[2]`` into ``blend_q[9]``
   * - Lanes' sum
     - +0.282
     - lane 1's ``product_q[1][2]`` into ``sum_q[26]``
   * - Control broadcast to the lanes
     - +0.534
     - ``ctl_word_q[42]`` into lane 3's ``ctl_entry_q[1][1]``
   * - Round
     - +0.778
     - lane 3's ``sum_q[10]`` into ``pixel_q[4]``
   * - Row fetch
     - +0.826
     - ``ctl_a_odd_q[2]`` into lane 0's ``fetch_b_q[1]``
   * - Accumulator loop
     - +1.215
     - lane 1's ``acc_read_q[1]`` into ``acc_sum_q[15]``
   * - Kernel taps
     - +2.180
     - ``taps_hold_q[36]`` into lane 0's ``tap_q[3][0]``
   * - Ports
     - +0.222
     - ``enc_x[0]`` into ``u_sequencer.enc_q[7]``
   * - Other
     - +0.453
     - ``tok_q[21]`` into ``tok_q[6]`` in the sequencer

The tree stage hung each SRAM at the first net 0.15 ns ahead of the register mean (release 3.1's
``sram_clock_lead``). Its log gives each SRAM's lead at the slow corner:

.. list-table::
   :header-rows: 1

   * - SRAM
     - Lead (ns)
   * - ``u_acc_mem_b0``, ``u_acc_mem_b1``
     - 0.163, 0.195
   * - ``u_kernel_mem``
     - 0.181
   * - ``u_row_mem_f0_p0``, ``u_row_mem_f0_p1``
     - 0.214, 0.223
   * - ``u_row_mem_f1_p0``, ``u_row_mem_f1_p1``
     - 0.182, 0.197

The 135 MHz grade holds its SRAMs 0.40 to 0.60 ns ahead (specification, section 135 MHz grade),
and release 2.0's were 0.44 to 0.56 ns ahead. The accumulator bank at 0.163 ns kept -0.001 ns, so
the reads need about 0.17 ns of lead for zero and 0.27 ns for 0.1 ns of margin. Hold at the fast corner kept
+0.122 ns. Every other class keeps at least +0.15 ns.

Power by the split against release 3.1 (r31) and release 2.0 (r14) is in the generated tables
``runs/r33_power_split.rst`` and ``runs/r33_power_split_r14.rst``. Against release 3.1's
61.782 mW, M1a draws 8.33 mW more. Release 2.0's layout, signed off again from its committed
files, draws 77.31 mW in the 843.36 um outline.

Probe P1
--------

P1 took the lead to 0.30 ns and the spare plan's reach to 200 um
(``make compact135-trial C4_TRIAL=p1 C4_ROUTE_OVERFLOW=3``). Four SRAMs stayed on their own tree
buffers, because the walk up the branch counted room for one clock pin while each SRAM has two::

   WARNING: u_kernel_mem.g_macro.u_macro stays on its own tree buffer: clknet_leaf_24_clk would drive 9 pins
   WARNING: u_row_mem_f0_p0.g_macro.u_macro stays on its own tree buffer: clknet_leaf_37_clk would drive 9 pins
   WARNING: u_row_mem_f0_p1.g_macro.u_macro stays on its own tree buffer: clknet_leaf_32_clk would drive 9 pins
   WARNING: u_row_mem_f1_p0.g_macro.u_macro stays on its own tree buffer: clknet_leaf_51_clk would drive 9 pins
   figures: power_mw=70.617 period_ns=7.407 setup_slack_ns=-0.11349 hold_slack_ns=0.10723 timed_endpoints=19399

The worst path is row memory f0 p1's read (-0.113 ns). The other three SRAMs hung 0.366 to
0.379 ns ahead. The tree stage now counts every clock pin of the SRAM (``sram_lead_room_for_pins``,
design review R104).

Not run
-------

The grade's own synthesis at 7.407 ns was not laid out in this record: the RTL is release 3.1's,
and no class of path but the reads misses with release 3.1's netlist.
