r27: release 3.0 sign-off, the compact derivative
=================================================

The layout of trial T11a with reset tree leaves of four loads (settings of commit f56a719), built
in ``build/compact`` at 8 threads from the synthesis of release 1.4's RTL (26,766 cells,
3003fc80...). ``signoff run signoff/tdi_corrector_compact.toml --record`` wrote the record row
and ended open on the power goal alone:

.. code-block:: text

   OPEN  goals        3 of 4 items passed
         fail power_mw: 64.974 (at most 63) [open: ...]
   figures: bench_line_cycles=1040 bench_lanes=4 synth_cells=26766 die_area_um2=2.3614e+06
   core_area_um2=2.2689e+06 cell_area_um2=5.6911e+05 wire_length_um=3.8893e+06 power_mw=64.974
   period_ns=8.333 setup_slack_ns=0.11773 hold_slack_ns=0.13006 timed_endpoints=19301 exceptions=12
   excepted_endpoints=896 max_delays_ns=8.333 line_cycles_at_four_lanes=1040
   SIGNOFF OPEN tdi_corrector_compact (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

Every other check passed, among them ``frozen`` (ports and pin order against release 1.4's routed
DEF), ``equiv`` and ``rtl`` (3,666 registers of the RTL; the 66 spare registers are constant in
function mode), ``bench`` (16 of 16 runs on the patched RTL at 8.333 ns), ``mutants``,
``coverage``, ``slack``, ``clocks``, ``electrical``, ``routing``, ``antenna``, ``grid``, ``ir``,
``drc`` and ``lvs``. The worst paths are in ``runs/r27_worst_paths.rst``, generated from this run:
setup +0.118 ns at lane 1's tap multiply into ``product_q[3][23]`` (func, slow), against +0.495 ns
at lane 1's tap multiply in release 1.4, and hold +0.130 ns at a window register's scan hop
(shift, fast).

The router's own figures: global route 2 tracks over at the two gcell edges of design review R77,
detailed routing 0 violations after its second pass, 0 antenna violations after the ECO, setup
+0.043 ns and hold +0.137 ns after the ECO.

Own checks
----------

``make compact-checks compact-pins-check compact-spares-check compact-port-buffers compact-power``
passed on this layout: floorplan targets, slices (1,589 registers, 0 misses), read-data registers
(17.4 um at most), clock trees, reset tree, TopMetal2 empty, utilization, SRAM input hold, routed
paths, views (SDC read back, Liberty within 4 ps of the block at both corners, 352 LEF pins equal
to the DEF), reset X on the RTL, synthesis, placed and routed netlists, and the scan flush on the
placed and routed netlists. The north and south pins stand at release 1.4's x positions (53 and
68 pins, largest difference 0.00 um).

Clock trees
-----------

``checks/clock_tree.tcl`` on the routed layout, every corner and mode, against release 1.4 (r24):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - ``clk`` skew, insertion (r24)
     - ``hclk`` skew, insertion (r24)
   * - func and shift, slow
     - 0.211, 2.216 ns (0.233, 2.978)
     - 0.061, 0.929 ns (0.058, 0.995)
   * - func and shift, typical
     - 0.121, 1.369 ns (0.140, 1.835)
     - 0.038, 0.580 ns (0.045, 0.625)
   * - func and shift, fast
     - 0.079, 0.910 ns (0.090, 1.206)
     - 0.026, 0.391 ns (0.029, 0.413)

The ``clk`` tree keeps 39 ps of skew margin against 0.25 ns and 784 ps of insertion margin against
3.0 ns at the slow corner (release 1.4: 17 and 22 ps). The SRAMs are clocked 0.14 to 0.21 ns
before the register mean at the slow corner and 0.06 to 0.09 ns at the fast one. The reset tree
reaches its 815 loads in 5 levels with 341 buffers, 0.984 to 1.205 ns after the multiplexer at the
slow corner (spread 0.221 ns) and 0.372 to 0.488 ns at the fast one, with recovery +4.679 ns
(slow) and removal +0.943 ns (fast).

Power
-----

Split by ``flow/power_breakdown.py`` against release 1.4 (r24):

.. list-table::
   :header-rows: 1

   * - Class (mW)
     - Release 1.4 (r24)
     - Release 3.0 (r27)
     - Change
   * - Clock network
     - 9.785
     - 10.179
     - +0.394
   * - Registers
     - 16.018
     - 16.581
     - +0.562
   * - Logic
     - 12.488
     - 14.923
     - +2.435
   * - SRAM macros
     - 23.290
     - 23.291
     - +0.001
   * - Total
     - 61.581
     - 64.974
     - +3.393

By the breakdown's rows, the logic grew by the setup repairs' buffers (6,064 cells against 4,783,
+1.30 mW), the slew and capacitance buffers of the ECO's margin (+0.58 mW), and the other gates
on longer wires (+0.55 mW; the global route holds 4.67 m of wire against 4.07 m in release 1.4,
15% more). The clock grew on the gated branches (+0.64 mW) and shrank on the free tree (-0.41 mW),
and the registers by the 66 spare registers on the clock (+0.36 mW). The goal of 63.0 mW is missed
by 2.0 mW and stands open (item ``tdi_corrector_compact:goals:power_mw`` of the pending list). The
trials of r26 that measured power are T9 (65.1 mW), repeaters every 250 um (66.2 mW), 400 um
(64.1 mW, routed ``clk`` skew 0.262 ns, over its target) and 500 um (64.7 mW).

IR drop
-------

One run a strap plan (``make compact-ir``, and the sign-off itself for the main plan):

.. list-table::
   :header-rows: 1

   * - Plan (pair centres)
     - VDD drop
     - VSS drop
   * - three (150, 350, 550 um)
     - 0.71 mV (0.06%)
     - 0.92 mV (0.08%)
   * - two (175, 525 um)
     - 0.82 mV (0.07%)
     - 0.97 mV (0.08%)
   * - edges (50, 650 um)
     - 1.11 mV (0.09%)
     - 1.33 mV (0.11%)
   * - mid (350 um)
     - 1.48 mV (0.12%)
     - 1.86 mV (0.15%)
   * - south (50 um)
     - 2.98 mV (0.25%)
     - 3.35 mV (0.28%)
   * - north (650 um)
     - 2.26 mV (0.19%)
     - 2.23 mV (0.19%)

Utilization and size
--------------------

Starting utilization 62.17% (62.62% with the spares), routed 67.0% (``checks/utilization.tcl``,
limit 68%), cells over the core less macros 43.2%. 37,269 cells of 569,114 um2 without fill.

Spare groups
------------

33 groups of 16 spares (528 spares, 1.97% of the 26,766 synthesized cells) and 132 tie cells,
10,239 um2, every register within 242.4 um of a complete group (limit 250 um). Every spare register
is on the trees: 65 on ``clk`` (free) and the synchronized reset, one (``spare_g01_sdfrbpq_0``) on
``hclk`` and ``hresetn``, each with ``SCE`` on ``scan_en`` and on a chain, ``D`` tied in its group.
The room listing of ``make compact-spares-check`` gives, for every group, the nearest free ``clk``
leaf and reset net with fewer than eight loads. Groups 6, 14 and 15 have no free ``clk`` leaf with
room within 250 um and groups 11, 24 and 30 no reset net with room, which the check notes and does
not fail, because those groups' spare registers are on the trees. The listing counts room below
eight loads, while the derivative's reset tree takes at most four a leaf, so its reset figures
overstate the room that an extra reset load would find.

Scan
----

The scan flush passed on the routed netlist. Chains 0 to 6 on ``clk`` hold 493, 493, 493, 494,
493, 493 and 494 flops and chain 7 on ``hclk`` 279, 3,732 in all with the 66 spare registers.

The kit's DRC extra rules
-------------------------

``signoff run signoff/tdi_corrector-extra_rules.toml --only drc -D layout=...`` ran once outside
CI on a copy of this layout (DEF 1bb545e3..., GDS 9ee2152d..., the checksums of r28's builds), on
one core shared part of the time with other runs: 862 rules, 0 markers, 8,542 s (``drc`` 3 of 3
items passed; the SRAMs are black boxes and density is not checked, as in every release).
