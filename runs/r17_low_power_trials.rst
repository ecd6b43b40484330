r17: trial layouts of the low-power build
=========================================

Each trial below is a full layout of the low-power build (``make lp-layout`` at eight threads,
or the same recipe with another build folder and one setting changed) followed by sign-off's
power check alone (``signoff run signoff/tdi_corrector_lp.toml --only power``). Power is at the
sign-off workload at the typical corner, in mW, and the tree figures are the tree builder's own
report for ``clk`` before routing at the slow corner. Release 1.1 draws 70.13 mW (r16).

Tree and placement, no power patch
----------------------------------

The build's first layout, with release 1.0's settings and release 1.1's pins, left three gcell
edges one track over near the centre of the middle band, the place that the 135 MHz grade had met.
With the grade's cure (placement by the global router's map, Metal3 and Metal5 at 10%) it routed.

.. list-table::
   :header-rows: 1

   * - Trial
     - Power
     - Clock class
     - ``clk`` buffers
     - Latency (ns)
     - Decision
   * - Release settings, repeaters every 160 um
     - 70.76
     - 11.22
     - 825
     - 2.38 to 2.54
     - base
   * - Repeaters every 200 um
     - 70.02
     - 10.61
     - 795
     - 1.80 to 1.94
     - taken
   * - and ``sg13g2_buf_2`` in the tree's cells
     - 69.89
     - 10.47
     - 845
     - 1.98 to 2.08, skew 0.096
     - taken

Power patch 1, first version
----------------------------

Nine gates on 621 rarely loaded flops, each register keeping its own enable: 67.09 mW, 2.80 mW
below the tree trial. The registers' class fell by 3.0 mW, but the tree grew from 845 to 1,069
buffers and four levels (depth 19 to 21), because the gated branches are balanced against the
rest, and the clock class fell only 0.34 mW. Three ways to keep the tree shallow were tried on
this version and dropped:

.. list-table::
   :header-rows: 1

   * - Trial
     - Power
     - Result
   * - The tree builder's own copying of clock gates
     - 67.09
     - no gate was copied, same layout
   * - Every gate that drives more than eight clock pins copied before the tree, each copy at its
       pins' centre (lane gates included)
     - 69.54
     - 335 copies, 1,220 buffers, clock class 12.68: dropped
   * - Leaf clusters of at most 50 um across
     - 68.38
     - 1,653 buffers: dropped

Power patches 1, 2 and 3
------------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Power
     - Starting utilization
     - Result
   * - Patch 1 (first version) and a first version of patch 2
     - 63.58
     - 55.03%
     - over the 54.5% bound; the window's nets fell from 3.21 to 0.61 mW
   * - The same, skew bound 0.20 ns in place of 0.15 ns
     - 63.52
     - 55.03%
     - skew 0.239 ns before routing: dropped
   * - The same, window entry gates below the lane gates
     - 63.67
     - 55.03%
     - 1,128 buffers: dropped
   * - and patch 3
     - (not routed)
     - 55.11%
     - Metal1 two tracks over at x 1,810 um, y 560 to 620 um
   * - and placement density 0.55
     - 62.31
     - 55.11%
     - routed; row memories 24.56 to 23.29 mW
   * - Patch 1 reworked (a gate per load condition, pipeline gates), final patch 2, patch 3
     - 61.82
     - 54.39%
     - routed, every sign-off check but ``rtl`` passed (see below)
   * - The same with ``window_q`` packed
     - (not routed)
     - 54.39%
     - Metal2 one track over at x 1,634 um
   * - and Metal1 and Metal2 at 0.25 and 0.45
     - 61.58
     - 54.39%
     - routed; the build's settings

The clock-tree check (``checks/clock_tree.tcl``, routed, slow corner, ``func``) then failed on
the last trial: ``clk`` skew 0.296 ns over the 0.25 ns target, insertion 2.59 to 2.89 ns. The tree
builder had bounded its own skew at 0.15 ns, routing reserve included, and the gated branches
spread further once routed.

.. list-table::
   :header-rows: 1

   * - Trial (``clk``, routed, slow)
     - Skew
     - Insertion
     - Power
     - Result
   * - Tree skew bound 0.15 ns (the release's)
     - 0.296
     - 2.59 to 2.89
     - 61.58
     - fails the skew target
   * - Bound 0.12 ns
     - (not routed)
     -
     -
     - Metal2 one track over; 0.186 ns before routing
   * - Bound 0.10 ns
     - 0.232
     - 2.74 to 2.98
     - 61.56
     - taken
   * - Bound 0.10 ns, repeaters every 240 um
     - 0.290
     - 2.42 to 2.71
     -
     - fails the skew target

The bound of 0.10 ns leaves 18 ps of skew and 23 ps of insertion below their targets, which r18
records as the build's thinnest margins.

Synthesis with more effort or with area as its goal gave the same area within 0.2%, and
synthesis's own clock gating with a power weight gated 655 bits where it had gated 653, so area
and gating were settled in the RTL.

Sign-off's ``rtl`` check stopped on the first version of patch 2: its reader took ``window_q``,
an unpacked array whose entries are written on six or seven clocks, as a memory that it could not
map. Declared packed, the same registers read as registers, and the check passed.

What the patches gained
-----------------------

Against r16, the final trial (``build/lp/so_power_final1``) draws 8.55 mW less:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.1 (r16)
     - Build (r17 final trial)
     - Change
   * - Clock network
     - 10.75
     - 9.82
     - -0.92
   * - Registers
     - 21.43
     - 16.01
     - -5.42
   * - Logic
     - 13.39
     - 12.45
     - -0.94
   * - SRAM macros
     - 24.56
     - 23.29
     - -1.27
   * - Total
     - 70.13
     - 61.58
     - -8.55

The tree has 1,405 cells against 1,042. Its ungated leaves draw 1.79 mW less, since most of their
registers now sit behind gates, while the ungated trunk (+0.45 mW) and the 85 more gates
(+0.28 mW) take some of it back. Repair buffers fell by 1.8 mW, most of them on the window's nets,
and the wider select and the data gates added about 1 mW of logic.
