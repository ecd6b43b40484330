r40: release 5.0 sign-off, the row-memory derivative
====================================================

The release layout of r39 (attempt a9's settings, now ``row48/settings.tcl``), built in
``build/row48`` at 8 threads from release 5.0's synthesis (27,161 cells), DEF 67ef7889....
``make signoff-row48`` ran the own checks and the sign-off, which failed only on ``record`` (no
row yet), and ``signoff run signoff/tdi_corrector_row48.toml --record`` then wrote the record rows:

.. code-block:: text

   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_line_cycles=1040 bench_lanes=4 synth_cells=27161 die_area_um2=2.3614e+06
   core_area_um2=2.2689e+06 cell_area_um2=5.6104e+05 wire_length_um=3.8645e+06 power_mw=63.562
   period_ns=7.407 setup_slack_ns=0.055134 hold_slack_ns=0.13691 timed_endpoints=20175 exceptions=12
   excepted_endpoints=896 max_delays_ns=7.407 line_cycles_at_four_lanes=1040 lines_per_second=1.2981e+05
   SIGNOFF PASS tdi_corrector_row48: 30 passed; not applicable: rebuilt, levels, faults, record

Every check passed, among them ``frozen`` (ports, pins, pin order and outline against release
4.0's routed DEF), ``equiv`` and ``rtl``, ``bench`` (16 of 16 runs of the patched bench at
7.407 ns), ``mutants``, ``coverage``, ``gatesim``, ``slack``, ``clocks``, ``electrical``,
``constrained``, ``routing``, ``antenna``, ``grid``, ``ir``, ``drc`` and ``lvs``, and the goals on
power (at most 65.0 mW), line rate (129,815 lines/s against at least 129,800), line cycles and
die area. The worst paths are in ``runs/r40_worst_paths.rst``, generated from this run: setup
+0.055 ns from ``ctl_fy_q[14]`` into lane 3's ``blend_q[12]`` (func, slow), hold +0.137 ns from the
register file's ``snapshot_q[100]`` into ``irq_enable_q[4]``'s scan input (fast), output setup
+0.144 ns at ``scan_out[1]`` (func, slow) and shift setup +5.343 ns. The own
checks of ``make signoff-row48`` passed: the equivalence of the placed netlist with the RTL and of
every unit but the row memory with release 4.0's netlist, the floorplan targets, slices and
read-data distance, both clock trees and the reset tree with the listed misses below, the SRAM
input hold, the routed paths, TopMetal2 and utilization, the views, the reset X and scan flush
simulations on the synthesized, placed and routed netlists, the port cells, the feed points, the
LEF comparison, the spare check, the model, the bench patch, the locked bench on the derivative,
the bank's unit bench and its mutants (42 of 42 caught).

Figures against release 4.0
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 4.0 (r35)
     - Release 5.0
     - Twin of release 5.0
   * - Power at the workload (mW)
     - 69.445
     - 63.562
     - 63.859
   * - Setup, hold (ns)
     - +0.120, +0.116
     - +0.055, +0.137
     - +0.070, +0.114
   * - clk skew, insertion at the slow corner (ns)
     - 0.223, 2.261
     - 0.336, 2.366 (listed miss)
     - 0.253, 2.694 (listed miss)
   * - clk at the fast and typical corners: skew, insertion (ns)
     - 
     - 0.143, 1.001; 0.210, 1.493
     - 
   * - hclk skew, insertion at the slow corner (ns)
     - 
     - 0.072, 0.867
     - 
   * - SRAM clocks ahead of the register mean, slow (ns)
     - 0.693 to 0.713 (row memories)
     - 0.254 to 0.701
     - up to 0.782 (kernel SRAM, listed miss)
   * - Reset tree spread, slow (ns)
     - 0.215
     - 0.423 (listed miss)
     - 0.406 (listed miss)
   * - Global-route overflow (tracks, places)
     - 2 outside R77's places, 3 inside
     - 35, 27 (listed miss)
     - 17, 14
   * - Routed wire (m)
     - 3.880
     - 3.865
     - 
   * - Utilization: starting, placed, routed
     - 62.17% starting
     - 60.65%, 63.65%, 65.2% (limit 68%)
     - 
   * - Spare groups, spares, farthest register (um)
     - 37, 592 (2.21%), 236.1
     - 35, 560 (2.06%), 227.5
     - 
   * - Scan chains on clk; on hclk
     - 494 to 495; 279
     - 485 to 486; 279
     - 

The clock tree's figures are ``checks/clock_tree.tcl`` on the routed layout (identical in function
and shift mode), the reset tree's ``checks/reset_tree.tcl``; recovery keeps 3.129 ns and removal
2.654 ns at the slow corner, removal 1.125 ns at the fast. The project's routed-path figures in
the flow's own timing (``checks/routed_paths.tcl``): SRAM reads into the read-data registers
+0.240 ns, the accumulator loop +1.201 ns at its tightest, the row read data into the fetch
registers +1.658 ns. The SRAM clocks at the slow corner, ahead of the register mean of 2.145 ns:

.. code-block:: text

   u_acc_mem_b0      0.418 ns   u_row_mem_f0_p1.g_hi  0.386 ns   u_row_mem_f1_p1.g_hi  0.701 ns
   u_acc_mem_b1      0.625 ns   u_row_mem_f0_p1.g_lo  0.386 ns   u_row_mem_f1_p1.g_lo  0.701 ns
   u_kernel_mem      0.254 ns   u_row_mem_f1_p0.g_hi  0.361 ns
   u_row_mem_f0_p0.g_hi  0.396 ns   u_row_mem_f1_p0.g_lo  0.363 ns
   u_row_mem_f0_p0.g_lo  0.574 ns

The five farthest registers from a complete spare group (``make row48-spares-check``) are
``u_row_mem_f1_p1.rdata_q[14]`` at 227.5 um (group 32, in the channel), three of lane 3's
``window_q``, ``product_q`` and ``tap_q`` at 224.2 to 226.3 um, and ``product_q[0][1]`` at
224.5 um.

Power
-----

The seven macros drew 20.34 mW on attempt 1 against release 4.0's 26.04 mW (r39), and the eight
row macros 9.245 mW against r37's estimate of 9.214 mW. The split against release 4.0 (``runs/r40_power_split.rst``, generated by
``flow/power_split.py`` from both sign-off runs' tables) gives the 5.883 mW saved:

.. list-table::
   :header-rows: 1

   * - Class (mW)
     - Release 4.0 (r35)
     - Release 5.0
     - Change
   * - SRAM macros
     - 26.040
     - 20.344
     - -5.697
   * - Registers (spares apart)
     - 18.099
     - 17.608
     - -0.491
   * - Clock network
     - 9.702
     - 9.832
     - +0.130
   * - Repair cells
     - 6.667
     - 6.531
     - -0.136
   * - Other logic
     - 8.913
     - 9.211
     - +0.299
   * - Total
     - 69.445
     - 63.562
     - -5.883

The macros saved what r37 estimated as sign-off costs them (5.70 mW), the registers 0.49 mW with
the 60 fewer read-data bits, and the floorplan cost 0.30 mW of other logic and 0.13 mW of clock
network, within the 0.54 mW that the plan left it. The twin draws 0.30 mW more than the release
layout.

IR drop
-------

.. list-table::
   :header-rows: 1

   * - Plan (pair centres)
     - VDD drop
     - VSS drop
     - Release 4.0, VDD and VSS (r35)
   * - three (150, 350, 550 um)
     - 2.95 mV (0.25%)
     - 3.03 mV (0.25%)
     - 0.84, 1.21 mV
   * - two (175, 525 um)
     - 2.96 mV (0.25%)
     - 3.08 mV (0.26%)
     - 0.92, 1.33 mV
   * - edges (50, 650 um)
     - 3.23 mV (0.27%)
     - 3.34 mV (0.28%)
     - 1.17, 1.29 mV
   * - mid (350 um)
     - 3.35 mV (0.28%)
     - 3.35 mV (0.28%)
     - 1.49, 2.21 mV
   * - south (50 um)
     - 4.72 mV (0.39%)
     - 3.76 mV (0.31%)
     - 2.99, 3.70 mV
   * - north (650 um)
     - 4.38 mV (0.36%)
     - 4.85 mV (0.40%)
     - 2.29, 2.33 mV

Grid tracks
-----------

``flow/grid_tracks.py`` on the routed DEF: 2,752 stacks in 59 columns 60 um apart, which take 3.21%
of Metal2's and Metal4's tracks over the rows, 0.67% of Metal3's and 3.26% of Metal5's, against
release 4.0's 14.14%, 1.96% and 5.88% (r38).

Earlier releases
----------------

With every shared-script change of release 5.0 in (the two tiers, the grid options, the reset
repeaters and channel grouping, the checks' acceptances, the scan trace's depth, the synthesis
script's macro list), ``make backend`` at commit ccd1feb, run in a build folder which
started empty, rebuilt releases 1.0, 1.1, 2.0, 1.2, 1.3, 1.4, 3.0 and 3.1, and release 4.0 was
rebuilt in ``build/c135_check``: all 125 files whose checksums r36 records came out identical
(synthesized netlists, DEFs, GDS, routed netlists and views). This is not the clean-clone release
build, which was not made.

Release bars and the extra rules
--------------------------------

``signoff run signoff/tdi_corrector_row48.toml --release`` on the same layout at commit 90e160e
passed in 695 s (``SIGNOFF PASS tdi_corrector_row48: 31 passed``, ``record`` 19 of 19 within 2%
of the rows written above). ``signoff run signoff/tdi_corrector-extra_rules.toml --only drc -D
layout=build/row48/tdi_corrector`` ran the kit's 862 extra rules on release 5.0's GDS and found 0
markers in 1,697 s, with 0 shapes of the database missing from the GDS.

What was not run
----------------

No release build from clean clones was made, so release 5.0 has no release record and no
checksums yet. The twin was measured by
sign-off's power, electrical, slack, constrained and clocks checks and the own routed checks
only.
