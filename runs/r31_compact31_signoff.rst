r31: release 3.1 sign-off, the compact derivative at its power goal
====================================================================

Attempt 2 of r30, built in ``build/compact31`` at 8 threads from release 3.0's synthesis (26,766
cells, 3003fc80...) with the settings of commit 5aaaaa8 (``compact31/settings.tcl``,
``C31_CTS_ARGS`` and ``C31_REPAIR_ARGS``). Its DEF (ee22d90d...) is the one that attempt 2 built
in its own folder. ``signoff run signoff/tdi_corrector_compact-r31.toml --record`` wrote the record
rows and passed:

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   figures: bench_line_cycles=1040 bench_lanes=4 synth_cells=26766 die_area_um2=2.3614e+06
   core_area_um2=2.2689e+06 cell_area_um2=5.4936e+05 wire_length_um=3.8405e+06 power_mw=61.782
   period_ns=8.333 setup_slack_ns=0.13718 hold_slack_ns=0.12276
   SIGNOFF PASS tdi_corrector_compact-r31: 30 passed; not applicable: rebuilt, levels, faults, record

Every check passed, among them ``frozen`` (ports, pins, pin order and outline against release
3.0's routed DEF), ``equiv`` and ``rtl``, ``bench`` (16 of 16 runs), ``mutants``, ``coverage``,
``slack``, ``clocks``, ``electrical``, ``constrained``, ``routing``, ``antenna``, ``grid``, ``ir``,
``drc`` and ``lvs``. The worst paths are in ``runs/r31_worst_paths.rst``, generated from this run:
setup +0.137 ns at lane 1's multiply into ``sum_q[26]`` (func, slow), against +0.118 ns at lane 1's
tap multiply in release 3.0, and hold +0.123 ns from ``hwdata[12]`` into the register file (func,
fast).

The router's own figures: global route 1 track over at (921.6, 259.2) - (928.8, 266.4), inside
the accepted place at the pocket's top, and none elsewhere; detailed routing 0 violations; 0
antenna violations after the ECO; setup +0.060 ns and hold +0.120 ns after the ECO, so the flow
read the worst setup slack 0.077 ns below sign-off. The equivalence check of the placed netlist
against the RTL ended ``EQUIVALENT`` in 6.5 s.

Figures that got worse
----------------------

Against release 3.0 (r27), these figures came out worse, every one still within its target:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0 (r27)
     - Release 3.1 (r31)
   * - Hold slack, fast
     - +0.130 ns
     - +0.123 ns
   * - Reset tree spread, slow
     - 0.221 ns
     - 0.245 ns (limit 0.3 ns)
   * - Farthest register from a complete spare group
     - 242.4 um
     - 249.6 um (limit 250 um)
   * - Port setup, ``scan_*`` and ``enc_*``
     - +0.771 and +0.872 ns
     - +0.557 and +0.824 ns
   * - Port hold, AHB, ``bist_*``, ``scan_*``
     - +0.147, +0.156, +0.179 ns
     - +0.123, +0.136, +0.142 ns

The timing figures are taken with the LEF's via resistance, tenfold release 3.0's, so part of
each change is the measure and not the layout; the rest is what the power recovery and the
repair on failing paths gave back for power, since they leave slack that no path needs. Hold is
repaired to 0.1 ns in the flow as before. The spare reach is this placement's, under the same
plan (section Spare groups). What these bought is the 3.19 mW below release 3.0.

Own checks
----------

``make signoff-compact31`` ran the derivative's own checks on this layout and passed every one:
floorplan targets (release 3.0's), slices, read-data registers within 50 um, clock trees, reset
tree, TopMetal2 empty, utilization, SRAM input hold, routed paths, views (SDC read back, Liberty
against the block's port slack at both corners, 352 LEF pins equal to the DEF), reset X on the
synthesis, placed and routed netlists, the scan flush on the placed and routed netlists, port
cells within reach, the feed points of all six strap plans equal to release 3.0's, the LEF equal
to release 3.0's but for antenna figures at 197 pins (``doc/compact31_lef_antenna.rst``), and the
spare check with its broken cases.

Clock trees
-----------

``checks/clock_tree.tcl`` on the routed layout, every corner and mode, against release 3.0 (r27):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - ``clk`` skew, insertion (r27)
     - ``hclk`` skew, insertion (r27)
   * - func and shift, slow
     - 0.172, 2.033 ns (0.211, 2.216)
     - 0.040, 0.840 ns (0.061, 0.929)
   * - func and shift, typical
     - 0.112, 1.273 ns (0.121, 1.369)
     - 0.032, 0.533 ns (0.038, 0.580)
   * - func and shift, fast
     - 0.074, 0.837 ns (0.079, 0.910)
     - 0.021, 0.353 ns (0.026, 0.391)

The ``clk`` tree keeps 78 ps of skew margin and 967 ps of insertion margin at the slow corner
(release 3.0: 39 and 784 ps). The SRAMs are clocked 0.169 to 0.245 ns before the register mean at
the slow corner and 0.077 to 0.103 ns at the fast one. Clock-pin slew at the typical corner is at
most 91 ps against sign-off's 150 ps. The tree has 183 free ``clk`` buffers against 299 and 560
gated ones against 696.

These figures come from the flow's extraction with the LEF's via resistance, where release 3.0's
came from 2 ohm vias, so the two columns are not timed alike. The reset tree reaches its 819 loads
in 5 levels with 341 buffers, 0.950 to 1.195 ns after the multiplexer at the slow corner, a spread
of 0.245 ns against 0.221 ns in release 3.0 (limit 0.3 ns). The tree is built the same way, and
the longer spread comes with the tenfold via resistance on its long nets; recovery keeps 4.655 ns
and removal 0.983 ns.

Power
-----

At the workload, by sign-off's classes, against release 3.0 (r27) and release 1.4 (r24):

.. list-table::
   :header-rows: 1

   * - Class (mW)
     - Release 1.4 (r24)
     - Release 3.0 (r27)
     - Release 3.1 (r31)
   * - Clock network
     - 9.785
     - 10.179
     - 8.691
   * - Registers
     - 16.018
     - 16.581
     - 16.080
   * - Logic
     - 12.488
     - 14.923
     - 13.719
   * - SRAM macros
     - 23.290
     - 23.291
     - 23.291
   * - Total
     - 61.581
     - 64.974
     - 61.782

The goal of 63.0 mW is met with 1.22 mW to spare, and attempt 2's twin (r30) came to 61.968 mW.
The split of r29's measures against release 3.0 is ``runs/r31_power_split.rst`` and against
release 1.4 ``runs/r31_power_split_r24.rst``, both generated by ``flow/power_split.py`` from this
run. Each measure's saving as the plan expected it and as measured:

.. list-table::
   :header-rows: 1

   * - Measure
     - Expected (plan)
     - Measured
   * - Spare registers behind their group's gate
     - about 0.3 mW
     - spare registers -0.333 mW, clock gates +0.089 mW (this run against r27)
   * - Write-data gates at the writer
     - 0.25 to 0.5 mW
     - 0.25 mW (P12 against P11); the shared data nets' wire -50 mm and the gated buses' +101 mm
       (this run against r27)
   * - Tree timed as the later steps time it, repeaters every 400 um
     - about 0.6 mW
     - free ``clk`` tree -1.237 mW, ``hclk`` tree -0.146 mW (this run against r27, with the leaf
       span below)
   * - The LEF's via resistance, ECO without the 40% margin
     - 0.2 to 0.4 mW
     - slew and capacitance buffers +0.109 mW (this run against r27); 0.19 mW with the tree's
       model (P14 against P12)
   * - Estimates from the extraction rules, repair on failing paths, power recovery
     - 0.3 to 0.6 mW
     - setup repair buffers -0.686 mW (this run against r27); 0.39 and 0.08 mW (P10 against P7,
       P11 against P10)
   * - Clock slew aimed at 0.14 ns
     - about 0.3 mW
     - 0.32 mW (P16 against P17)
   * - Leaves spanning 400 um (attempt 2)
     - not in the plan
     - 1.05 mW (attempt 2 against attempt 1), 1.57 mW on their twins

The routed wire is 3.84 m against release 3.0's 3.89 m, and the repair buffers drive 2.10 m of
it against 2.03 m.

IR drop
-------

One run a strap plan (``make compact31-ir``, and the sign-off itself for the main plan):

.. list-table::
   :header-rows: 1

   * - Plan (pair centres)
     - VDD drop
     - VSS drop
   * - three (150, 350, 550 um)
     - 0.79 mV (0.07%)
     - 1.00 mV (0.08%)
   * - two (175, 525 um)
     - 0.94 mV (0.08%)
     - 1.09 mV (0.09%)
   * - edges (50, 650 um)
     - 1.12 mV (0.09%)
     - 1.16 mV (0.10%)
   * - mid (350 um)
     - 1.23 mV (0.10%)
     - 1.86 mV (0.15%)
   * - south (50 um)
     - 2.57 mV (0.21%)
     - 3.17 mV (0.26%)
   * - north (650 um)
     - 2.18 mV (0.18%)
     - 2.10 mV (0.17%)

Utilization and size
--------------------

Starting utilization 62.17% of the design's own cells (62.65% with the spares), 64.92% as placed,
66.1% routed (limit 68%), against release 3.0's 67.0% routed. Cell area 549,360 um2 against
569,110 um2.

Spare groups
------------

35 groups of release 1.3's kinds, 560 spares (2.09% of the synthesized cells) and 140 tie cells.
Every register lies within 249.6 um of a complete group (``u_frame_writer.data_q[45]``, group 16),
0.4 um inside the 250 um limit, against 242.4 um in release 3.0. The plan keeps release 3.0's
reach of 210 um, so this layout used nearly all of the 40 um that it keeps for the spread and the
later moves. All 35
spare clock gates are sound, 69 of the 70 spare registers stand behind their group's gate and one
on ``hclk``, and every gate's ``GATE`` is held by its group's second register, with the ECO's move
to the group's tie-high listed. With four loads a reset leaf, groups 10, 25 and 30 have no reset
net with room within 250 um (noted, not a failure, because their spare registers are on the tree).

Scan
----

Chains 0 to 6 on ``clk`` hold 493 and six times 494 flops and chain 7 on ``hclk`` 279, 3,736 in
all, 70 of them spare registers. The scan flush passed on the placed and routed netlists.

The kit's DRC extra rules
-------------------------

``signoff run signoff/tdi_corrector-extra_rules.toml --only drc -D layout=...`` on a copy of this
layout (DEF ee22d90d..., GDS ff1eb31f..., the checksums of the release builds in r32) ran 862
rules and found 0 markers in 4,246 s on one core, which it shared with the release builds for
most of that time.
