r34: release 4.0 attempts, the compact derivative at 7.407 ns
=============================================================

Every layout laid out release 3.1's netlist (release 3.0's synthesis, checksum 3003fc80...) in
release 3.1's outline, floorplan and pins, at 8 threads, from the settings file named, with
``make compact135-trial C4_TRIAL=NAME``. That target lays the layout out in
``build/compact135_trials/NAME`` and runs ``signoff run signoff/tdi_corrector_compact135.toml
--only power,electrical,slack,constrained,clocks`` on it. Each attempt was judged at global route
first: overflow by place (``flow/overflow_places.py``), the router's total wire and its
slow-corner slack before and after the global-route repair. Attempts 1 to 3 ran with the route
stage's bound of no overflow outside review row R77's places (``C4_ROUTE_OVERFLOW=0``), so each
stopped there when it missed; P1 and the probes ran with three tracks allowed, to be measured
routed. Power is sign-off's figure at the workload, setup and hold are sign-off's worst (slow and
fast corner), the reset spread is ``checks/reset_tree.tcl`` at the slow corner.

Global route
------------

Overflow is given as tracks outside R77's places; in R77's pocket place (region 0, x 860 to 930,
y 180 to 270 um); in its centre-gap place (region 1, x 1,590 to 1,830, y 480 to 500 um).

.. list-table::
   :header-rows: 1
   :widths: 14 40 12 12 22

   * - Layout
     - Settings file and change
     - Overflow
     - Wire (m)
     - Slack at global route (ns)
   * - M1a (r33)
     - ``m1a``: release 3.1's settings, the grade's constraints
     - 3; 2; 0
     - 4.709
     - -0.124, -0.007
   * - P1
     - ``p1``: lead 0.30 ns counting one clock pin, spare reach 200 um
     - 2; 3; 0
     - 4.709
     - -0.215, -0.050
   * - Attempt 1
     - ``a1``: lead 0.30 ns counting both pins, window 0.25 to 0.75 ns, Metal2 at 40%, spare
       reach 200 um
     - 2; 1; 0
     - 4.723
     - +0.189, +0.216
   * - Attempt 2
     - ``a2``: attempt 1, ``sg13g2_buf_8`` behind the clock gates, no power recovery margin, the
       band at 60% under the centre gap's east side (x 1,570 to 1,840, y 390 to 495 um) and above
       the pocket's top (x 895 to 945, y 240 to 330 um)
     - 2; 3; 1
     - 4.711
     - +0.072
   * - Probe
     - ``a2_power``: attempt 2's roots and recovery margin alone
     - 1; 2; 0
     - 4.705
     - -0.198, +0.076
   * - Attempt 3
     - ``a3``: attempt 2 with the centre gap's area alone
     - 5; 10; 1
     - 4.679
     - not reached
   * - Probe
     - ``a2_root4``: attempt 1 with ``sg13g2_buf_4`` behind the clock gates
     - 1; 4; 0
     - 4.744
     - not reached (region 0 over its bound of 3)
   * - R0
     - ``r0``: attempt 1 with ``sg13g2_buf_8`` behind the clock gates
     - 1; 2; 0
     -
     -
   * - R0's twin
     - ``r0_twin``: R0 with the placer's seed drawn anew
     - 2; 4; 4
     -
     -
   * - Release 4.0
     - ``reset8``, equal to ``compact135/settings.tcl``: R0 with ``sg13g2_buf_8`` leaves in the
       reset tree
     - 2; 3; 0
     - 4.638
     - +0.020, +0.399
   * - Release 4.0's twin
     - ``reset8_twin``, equal to ``compact135/twin.tcl``
     - 2; 4; 1
     - 4.687
     - -0.089, -0.101
   * - Probe
     - ``reset_pairs``: the release with the reset tree's top levels in pairs
     - 3; 3; 1
     - 4.733
     - +0.007, +0.047
   * - Probe
     - ``reset_pairs_twin``: the same on the twin
     - 3; 3; 0
     - 4.696
     - +0.107, +0.149

R0 and its twin were laid out in ``build/compact135`` and ``build/compact135_twin`` before the
reset tree's leaves changed, and their wire and slack at global route were not kept; the settings
files ``r0`` and ``r0_twin`` give their settings. The release layout and the ``reset8`` trial came
out with the same DEF (checksum 0a66c323...), and the twin and ``reset8_twin`` too (1c854fea...).

Every place outside R77's lies within 8 um of a TopMetal1 stripe: the stripes stand every 30 um,
and their via stacks down to the Metal1 rails cut the tracks that cross them at every row. Each
attempt moved single tracks from one stack to another. Attempt 1's Metal2 share cleared M1a's
vertical track, and left horizontal ones on Metal1 and Metal5 at (921.6, 302.4) and
(1,814.4, 439.2) um. Attempt 2's blockages cleared every horizontal track in the band, but the
cells pushed out of it filled the pocket's top row, which took two tracks outside R77's place at
x 835 and 850 um and three inside. Attempt 3 dropped the blockage above the pocket's top, which
made that row worse (15 tracks). The release keeps (1,814.4, 439.2) and (1,814.4, 446.4) um, one
track each, and three tracks in R77's pocket place. The miss stands in the pending list, and the
route stage accepts three tracks outside and four in each place.

Routed
------

.. list-table::
   :header-rows: 1
   :widths: 16 14 18 14 38

   * - Layout
     - Power (mW)
     - Setup, hold (ns)
     - Reset spread (ns)
     - Result
   * - M1a
     - 70.107
     - -0.001, +0.122
     - 0.335
     - the reads miss (r33)
   * - P1
     - 70.617
     - -0.113, +0.107
     -
     - four SRAMs on their own buffers; row memory f0 p1's read misses
   * - Attempt 1
     - 70.748
     - +0.041, +0.108
     - 0.362
     - stopped at global route; routed again with three tracks allowed to be measured
   * - Probe ``a2_power``
     - 70.078
     - +0.012, +0.125
     -
     - clock network 0.618 mW under attempt 1's on the same placement
   * - R0
     - 70.083
     - +0.099, +0.126
     - 0.388
     - every target but the reset spread
   * - R0's twin
     - 69.466
     - +0.052, +0.122
     - 0.502
     - stopped at global route first (region 0 over 3), then routed with the bound of 4
   * - Release 4.0
     - 69.445
     - +0.120, +0.116
     - 0.215
     - every target but the global-route overflow
   * - Release 4.0's twin
     - 69.891
     - +0.061, +0.117
     - 0.395
     - the reset spread and the global-route overflow missed
   * - Probe ``reset_pairs``
     - 70.170
     - +0.130, +0.136
     - 0.528
     - not taken
   * - Probe ``reset_pairs_twin``
     - 69.290
     - +0.154, +0.136
     - 0.437
     - not taken

Lead and roots
--------------

Attempt 1 hung the accumulator banks and row memory f1 p1 0.366 to 0.379 ns ahead, the kernel SRAM
0.551 ns and the other row memories 0.668 to 0.701 ns, and every read passed: the worst kept
+0.194 ns (accumulator bank b0), the paths into the SRAMs' inputs +0.464 ns (the write data into
row memory f1 p1). Its worst path was ``ctl_fy_q[13]`` into lane 1's ``blend_q[10]`` (+0.041 ns),
which the power recovery leaves near its margin. Against attempt 1, the probe ``a2_power`` kept
the placement and swapped the 188 roots behind the clock gates for ``sg13g2_buf_8``
(``flow/power_split.py``)::

   clock network                                  1060      1060             0       10.199  10.817     -0.618
   clk gated branches              560       560             0        5.079   5.605     -0.526
   clock gates on clk              203       203             0        0.762   0.846     -0.084
   other logic                                   20391     20728          -337        8.900   9.036     -0.136
   remapped logic                          1379      1017          +362        0.639  0.520     +0.119

The roots gave 0.61 mW; the recovery without a margin gave 0.05 mW net and took the worst path
from +0.041 to +0.012 ns, so it was not taken. ``sg13g2_buf_4`` roots delayed the gated branches'
registers by 0.055 ns against ``sg13g2_buf_8`` (the tree stage's register mean, 1.887 against
1.832 ns) and moved the global route's overflow into R77's pocket place, so they were not taken.

Reset tree
----------

On R0 the routed reset tree spread 0.388 ns at the slow corner (limit 0.3 ns). The latest loads,
``spare_g23_sdfrbpq_0`` and ``spare_g28_sdfrbpq_1`` at 1.350 ns, sat on
``reset_tree_0_115``, a ``sg13g2_buf_4`` that drove four loads over 0.12 pF in 0.36 ns. Leaves of
``sg13g2_buf_8`` with ``sg13g2_buf_16`` above brought the release layout to 0.215 ns. On the twins
the late loads sit behind the top level: on R0's twin ``reset_tree_4_0`` at x 1,835 um drove
``reset_tree_3_0`` at x 706 um, 1.13 mm away, whose input slew reached 0.44 ns, while
``reset_tree_3_1`` stood 11 um from it. Joining the top levels in pairs puts each buffer halfway
between its children, but the added level made both layouts worse (0.528 and 0.437 ns), and was
not taken. The release's twin keeps 0.395 ns, a listed miss.

Not run
-------

Attempts 2 and 3 and the ``a2_root4`` probe were not routed. The twins of attempt 1 and of the
probes were not laid out. The full sign-off, the IR runs and the own checks ran on the release
layout only (r35); the twin was measured by sign-off's timing, power and clock runs and by
``checks/reset_tree.tcl``.
