r26: release 3.0 trials, the compact derivative's floorplans
============================================================

Every trial laid out the same netlist (release 1.4's RTL synthesized, 26,766 cells, checksum
3003fc80..., the same as release 1.4's reference synthesis) in the 3,373.44 x 700.00 um outline at
8 threads, and was judged at global route by overflow, the congestion report, slow-corner timing
and the placement picture by unit before any detailed routing. Slacks are the router's own
(slow corner for setup, fast for hold, before the route stage's repairs).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Overflow (tracks, places)
     - Tree latency, levels
     - Setup, hold (ns)
   * - T1
     - release 1.4's settings, core margin 30.24 um, repeaters every 200 um
     - 3,491 at 2,064 (2,890 horizontal), 12.8% of the die over 100%
     - 2.98 to 3.08 ns, 22 to 23
     - -0.079, -0.053
   * - T2
     - core margin 10.08 um (band 234.70 to 272.50 um), one spare register on ``hclk``
     - 71 at 51, 3.4%
     - 3.41 to 3.53 ns, 24 to 26
     - +0.517, -0.282
   * - T3
     - T2 with the pocket mouth at 40% and repeaters every 300 um
     - 20 at 20, 3.1%
     - 1.76 to 1.84 ns, 12 to 14
     - +0.610, -0.126
   * - T4a
     - T3 at a placement density of 0.50
     - 17 at 14, 3.4%
     - 2.29 to 2.40 ns
     - +0.622, -0.098
   * - T4b
     - T3 with the mouth reaching x = 970 um
     - 33 at 23, 3.2%
     - 1.71 to 1.80 ns
     - +0.416, -0.329
   * - T5
     - T4a with Metal5 holding back 5% instead of 10%
     - 10 at 10, 4.5%
     -
     - +0.547, -0.093
   * - T5b
     - T3 with Metal5 holding back 5%
     - 6 at 5, 4.2%
     -
     - +0.604, -0.213
   * - T6
     - T5b, the centre gap's channel 90 um deep, the mouth at 30%
     - 14 at 11, 4.8%
     -
     - +0.562, -0.174
   * - T7
     - T5b with Metal3 also at 5%
     - 2 at 2, 5.0%
     -
     - +0.666, -0.123
   * - T8
     - T7 with Metal1 at 20% and Metal4 at 10%
     - 2 at 2, 4.9%
     -
     - +0.439, -0.048

T1: the release's margin
------------------------

With release 1.4's core margin the middle band is 234.70 um high. The global route overflowed by
3,491 tracks, 2,890 of them horizontal, 2,196 of them between x = 800 and 1,200 um over the whole
height of the band (Metal5 1,522, Metal1 710, Metal3 658, Metal2 448, Metal4 153):

.. code-block:: text

   Tightest area (964.8, 216.0) (993.6, 244.8) um: 123% of what detailed routing can fill; 12.8% of the die is above 100%.

The picture by unit showed the west pocket filled with the control registers of all four lanes
(the spare plan put their groups at x = 430 to 470 um, y = 80 to 230 um, against x = 1,040 to
1,510 um in release 1.3) and lane 3's cells beside lane 1, so the lanes' control and window wires
crossed lanes 0 and 1 along the band. The band had to grow, and the margin was the only room
left in the outline (design review R64). The tree builder also made 22 to 23 levels and 2.98 to
3.08 ns of latency with repeaters every 200 um, against release 1.4's 18 to 21 levels and 2.57 to
2.68 ns at the tree stage, over the 3.0 ns insertion target. On T1's placement the tree was built
twice more: a skew bound of 0.15 ns gave 2.53 to 2.72 ns at 188 ps of skew, and repeaters every
300 um gave 2.16 to 2.27 ns at 112 ps (design review R65).

T2 to T4: the margin, the pocket mouth and the tree
---------------------------------------------------

A core margin of 10.08 um took the band to 272.50 um and the overflow to 71 tracks, most of them
vertical in the west pocket's top corner next to the first accumulator (x = 770 to 893 um,
y = 187 to 310 um), where the line pins' wires climb. The tree, now in a wider core, reached 24 to
26 levels and 3.53 ns. T3 added the partial blockage at the pocket's mouth and repeaters every
300 um, and the overflow fell to 20 tracks, one at a time in a column at x = 914 to 922 um, the
blockage's east edge over a TopMetal1 stripe, with the tree at 1.76 to 1.84 ns. Moving the
density (T4a) or the blockage's edge (T4b) moved the column and did not clear it.

T5 to T8: the layers' share
---------------------------

The overflow left was one track at a few gcell edges. T5b, routed in detail with 10 tracks
allowed as a probe, had 13,994 violations after the detailed router's first pass and none after
its second, in 21 s, with the router's setup slack at -0.094 ns before the ECO. So the global
router holds back more than the detailed router needs, and T7 and T8 freed 5% more of each layer
but Metal2. Two gcell edges then kept one track each in both, wherever the placement moved:

.. code-block:: text

   H 1785.6 460.8 capacity:33 usage:33 congestion:1   (Metal1, under u_row_mem_f1_p0's inner corner)
   V 885.6 194.4 capacity:18 usage:19 congestion:1    (Metal4, beside the first accumulator's halo)

The derivative's route stage accepts those 2 tracks and starts detailed routing with them (design
review R77).

The first routed layouts and their sign-off
-------------------------------------------

T8 routed with no violation after the detailed router's second pass and came out of the ECO at
+0.047 ns of setup and +0.120 ns of hold by the router's timer. Its sign-off failed one check,
with every other check that ran passing (the run was stopped before IR, DRC and LVS):

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
         fail slew/func/slow_1p08V_125C: 4 pins over; worst u_acc_mem_b0.g_macro.u_macro/A_DIN[56] 0.7333 ns (at most 0.5952), u_datapath.u_row_fetch.g_lane[0].fetch_a_q[2]$_DFF_P_/D 2.578 ns (at most 2.507)

The fetch register's data came over 1,086 um from a NAND2 by the second row memory, where the
router's timer read 1.731 ns, and the accumulator input 346 um from a hold delay cell. The ECO now
repairs slew and capacitance with 40% margin before timing (``eco_slew_margin``). In T9 that
resized 667 cells and added 334 buffers for 112 nets, and the hold repair after it 865 delay
cells. T9's full sign-off passed every check but two: the power goal (65.068 mW against 63.0) and
the record row, which did not exist yet. The spare check then found one register 251.8 um from its
group, so the plan's reach went from 220 to 210 um, and the layout built with it failed the
project's clock-tree check:

.. code-block:: text

   func slow clk: 3453 registers, insertion 2.418 to 2.709 ns (mean 2.553), skew 0.291 ns
   FAIL: clk: skew 0.291 ns over 0.250 ns

Sign-off's own ``clocks`` check passed on it. The earliest registers were the free ones by the
kernel table (2.418 ns) and the latest the BIST port's gated read-data registers (2.709 ns).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - T10a
     - ECO margin 25% with wires bounded at 800 um
     - setup -0.033 ns after the ECO (router's timer); not signed off
   * - T10b
     - T10a with repeaters every 250 um
     - 4 tracks of global-route overflow; stopped at the route stage
   * - T11b
     - tree builder's skew bound 0.08 ns
     - routed ``clk`` skew 0.314 ns at the slow corner; setup +0.162 ns after the ECO
   * - T11a
     - tree builder's skew bound 0.06 ns
     - routed ``clk`` skew 0.196 ns, insertion 1.82 to 2.02 ns (slow), every corner and mode
       within the targets; 1 track of global-route overflow; +0.075 ns setup and +0.132 ns hold
       after the ECO

T11a's tree settings are the release's.

Reset tree, power and the repeater distance
-------------------------------------------

T11a's full sign-off passed every check but the power goal (64.724 mW), and the project's
reset-tree check then failed on it: with eight loads a leaf the routed insertion spread 0.398 ns
at the slow corner against the 0.3 ns bound, the latest leaves holding spare registers and control
registers up to 314 um apart. The trials below each changed one thing from T11a, and power was
measured with ``signoff run signoff/tdi_corrector_compact.toml --only power -D layout=...``
(77 s a run).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - T12
     - reset tree leaves of ``sg13g2_buf_8``
     - reset spread 0.329 ns, over the bound
   * - T13
     - reset tree leaves of four loads
     - the check first took an inverter pair that repair had put on the synchronizer's scan hop
       for the tree's root and found one load; with the root walk following inverters (a fix in
       the shared settings, which leaves the earlier builds' trees as they were) the spread came
       to 0.221 to 0.242 ns
   * - T14
     - the spare registers' resets hung on the nearest reset leaf with room after the tree was
       built, instead of among the bisection's loads
     - a spare register 604.8 um from its leaf, spread 0.529 ns; dropped
   * - T15, T16
     - placement density 0.65 and 0.60, ECO margin 20% with wires bounded at 500 um
     - 13 and 9 tracks of global-route overflow; global-route wire 4.64 and 4.69 m, about T11a's
   * - T17 to T20
     - ECO margin 20 to 30% with wires bounded at 500 or 1,000 um
     - 460 to 2,843 buffers added by the ECO and setup -0.343 to +0.018 ns after it; not better
       than the 40% margin without a bound
   * - T21
     - repeaters every 250 um
     - 66.2 mW
   * - T22
     - tree buffers without ``sg13g2_buf_16``
     - 3 tracks of global-route overflow; stopped
   * - T23
     - repeaters every 400 um
     - 64.1 mW, setup +0.235 ns, but routed ``clk`` skew 0.262 ns, over the target
   * - T24
     - T23 with a skew bound of 0.04 ns
     - the same layout as T23
   * - T25
     - repeaters every 500 um
     - 64.7 mW

T11a with leaves of four loads (T13) is the layout signed off in r27, at 64.97 mW. No trial brought
the power under 63.0 mW while meeting the clock-tree targets. The global route of every trial
holds 4.64 to 4.69 m of wire against 4.07 m in release 1.4, and the repairs that those wires need
stay in the logic's power.

What was not done
-----------------

No trial moved the kernel SRAM or changed the slices' form. The density by region and by lane was
judged from the congestion reports and the pictures by unit, not measured. Power was not measured
on T1 to T8, T10 or T11b, nor on T15 to T20.
