r11: counter ECO on the routed release 1.0
==========================================

Release 1.1 changes one behaviour: the five error counters hold at 65,535 instead of wrapping
(interface specification, register map; finding R21 of the design review). The change was made
as an ECO on the routed database of release 1.0, which the chip has planned around. The release's
RTL, testbench, constraints and flow stay as they are and still rebuild it. The figures below
come from ``make eco-layout``, ``make eco-checks`` and ``signoff run
signoff/tdi_corrector-eco.toml --record`` at commit dfa27ad (8 threads), on the release database
of r08 (the release record's checksums), and the sign-off ended in ``SIGNOFF PASS`` with 30 checks
passed.

How the cells were found
------------------------

The RTL change is a patch (``eco/counter_hold.patch``) that make applies to a copy of the
sources. Synthesis of the patched copy by the release's recipe gives each held counter a full
term, four NAND4 over its sixteen bits and a NOR4 or OR4 behind them, which gates the counter's
increment. ``eco/derive.py`` finds these terms in the patched netlist (the cells whose inputs are
exactly one counter's bits, and nothing else) and copies them. In the release's routed netlist it
then finds the increment that each counter's carry chain toggles on, its polarity, and the two
chain inputs that read it, and adds one gate between them, chosen by the polarity of the
increment and of the term:

.. list-table::
   :header-rows: 1

   * - Counter
     - Full term (patched synthesis)
     - Release increment
     - Gate
     - Cells at (um, lower left)
   * - ``CNT_DROPPED``
     - 4 NAND4, NOR4 (high when full)
     - ``_01458_``, active low
     - ``or2_1``
     - x 2,698 to 2,805, y 155 to 284
   * - ``CNT_MALFORMED``
     - 4 NAND4, OR4 (low when full)
     - ``_01461_``, active low
     - ``nand2b_1``
     - x 2,680 to 2,852, y 178 to 287
   * - ``CNT_OVERRUN``
     - 4 NAND4, NOR4
     - ``_01465_``, active low
     - ``or2_1``
     - x 2,685 to 2,864, y 231 to 333
   * - ``CNT_ENC_REUSE``
     - 4 NAND4, NOR4
     - ``net5643``, active high
     - ``nor2b_1``
     - x 2,667 to 2,829, y 352 to 442
   * - ``CNT_PARTIAL``
     - 4 NAND4, OR4
     - ``_01505_``, active low
     - ``nand2b_1``
     - x 2,717 to 2,871, y 348 to 439

That is 30 cells, and 10 input pins of the release's carry chains move to the gated increments.
The third load of each increment, the ``EVENTS`` logic, keeps the ungated net, so an event at a
held counter still sets its bit. ``CNT_FRAMES`` and ``CNT_LINES`` have no full term in the
patched netlist and are left alone.

Layout
------

``eco/eco_layout.tcl`` reads the release's final database and its parasitics, adds the cells and
connects them, and places each in the run of fill cells nearest the centre of the cells that it
connects to, 1.0 to 11.1 um from that centre. No cell of the release moves. The 44 fill cells
under the new cells gave way and are named in the stage's log with the cell that took their
place, and 42 fill cells close the rest of those runs. Each fill cell gave way because a new
cell took its sites; the stage's log gives them as follows (new cell, then the fill under it):

.. code-block:: text

   eco_dropped_0        FILLER_54_5767 (fill_4), FILLER_54_5771 (fill_2)
   eco_dropped_1        FILLER_35_5557 (fill_8)
   eco_dropped_2        FILLER_37_5780 (fill_8)
   eco_dropped_3        FILLER_33_5635 (fill_8)
   eco_dropped_4        FILLER_40_5682 (fill_8)
   eco_dropped_gate     FILLER_67_5698 (fill_4), FILLER_67_5702 (fill_1)
   eco_malformed_0      FILLER_50_5873 (fill_8), FILLER_50_5881 (fill_8)
   eco_malformed_1      FILLER_55_5516 (fill_8), FILLER_55_5524 (fill_2), FILLER_55_5526 (fill_1)
   eco_malformed_2      FILLER_39_5824 (fill_8)
   eco_malformed_3      FILLER_50_5636 (fill_8)
   eco_malformed_4      FILLER_48_5713 (fill_8)
   eco_malformed_gate   FILLER_68_5765 (fill_8), FILLER_68_5773 (fill_8)
   eco_overrun_0        FILLER_64_5904 (fill_8)
   eco_overrun_1        FILLER_65_5529 (fill_8)
   eco_overrun_2        FILLER_53_5821 (fill_8), FILLER_53_5829 (fill_4)
   eco_overrun_3        FILLER_56_5652 (fill_8)
   eco_overrun_4        FILLER_59_5735 (fill_8)
   eco_overrun_gate     FILLER_80_5794 (fill_8)
   eco_enc_reuse_0      FILLER_90_5830 (fill_8)
   eco_enc_reuse_1      FILLER_94_5539 (fill_8), FILLER_94_5547 (fill_8)
   eco_enc_reuse_2      FILLER_109_5817 (fill_8)
   eco_enc_reuse_3      FILLER_105_5633 (fill_8), FILLER_105_5641 (fill_2)
   eco_enc_reuse_4      FILLER_100_5707 (fill_8)
   eco_enc_reuse_gate   FILLER_85_5488 (fill_8), FILLER_85_5496 (fill_8)
   eco_partial_0        FILLER_96_5918 (fill_8)
   eco_partial_1        FILLER_106_5593 (fill_8), FILLER_106_5601 (fill_4)
   eco_partial_2        FILLER_107_5797 (fill_4), FILLER_107_5801 (fill_2), FILLER_107_5803 (fill_1)
   eco_partial_3        FILLER_108_5672 (fill_4), FILLER_108_5676 (fill_2)
   eco_partial_4        FILLER_106_5747 (fill_8)
   eco_partial_gate     FILLER_84_5637 (fill_8)

The 115 nets whose pins changed (30 new,
80 counter bits with a new load, 5 increments) lost their wires and were routed again by
incremental global and detailed routing. The stage runs in about 4 s, the router ended with no
violation, and ``check_antennas`` found none. The ECO's region lies at x 2,647 to 2,893 um,
y 135 to 466 um, in the sequencer's area east of the centre gap:

.. image:: ../doc/images/eco_region.png
   :width: 60%
   :alt: the ECO's thirty cells in red among the held counters' registers in blue, with flight lines to the cells they connect to

The picture (``make eco-region-image``) shows the new cells in red, the held counters' registers
in dark blue, the wrapping counters' in light blue and the release's other cells in grey. The
flight lines join each new cell to the drivers of its inputs and the loads of its output.

Sign-off's ``frozen`` check, against the release's routed DEF with ports, pins, pin order,
outline, clock tree and placement kept, and the ECO's goals:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   goals cells_added 30 (at most 40)
   goals cells_removed 0 (at most 0)
   goals cells_resized 0 (at most 0)
   goals cells_moved 0 (at most 0)
   goals nets_rerouted 144 (at most 250)
   goals setup_slack_ns 0.45375 (at least 0.434)
   goals hold_slack_ns 0.11989 (at least 0.099)

Sign-off counts 144 nets with other wires, 29 more than were rerouted on purpose: the detailed
router also moved some neighbours of the new wires. Sign-off does not count fill cells as cells.

Timing
------

Sign-off's slack of release 1.0 (r08) and of the ECO at each mode and corner, from
``eco/slack_compare.py`` on the two ``report.json`` files (selected rows):

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Release 1.0 (ns)
     - ECO (ns)
     - Worst path after the ECO
   * - func, slow, setup
     - +0.454
     - +0.454
     - ``u_datapath.ctl_valid_q[8]`` to lane 0's ``tap_q[3][11]``
   * - func, slow, hold
     - +0.363
     - +0.363
     - lane 2's ``acc_wdata_q[15]`` to bank 1's ``A_DIN[47]``
   * - func, fast, setup
     - +3.188
     - +3.188
     - ``enc_x[1]`` to ``u_sequencer.enc_q[8]``
   * - func, fast, hold
     - +0.119
     - +0.120
     - ``hwdata[1]`` to ``u_ahb_regs.table_wdata_q[25]``
   * - func, slow, recovery
     - +4.875
     - +4.875
     - the synchronized ``rst_n`` to lane 0's ``ctl_select_q[1][2]``
   * - func, fast, removal
     - +0.152
     - +0.152
     - ``hresetn`` to ``u_ahb_regs.hrdata_q[4]``
   * - shift, slow, setup
     - +6.003
     - +6.003
     - ``u_kernel_table.refused_q`` to ``u_ahb_regs.hrdata_q[1]``

No worst path of any check moved, and every figure is within 1 ps of release 1.0's. The paths
that the ECO touches end at the held counters' data pins, where the stage's own timing (its
extraction, one corner at a time) gives:

.. list-table::
   :header-rows: 1

   * - Held counters' data pins
     - Release 1.0
     - ECO
     - Worst path through an ECO cell
   * - setup, slow
     - +1.31 ns (``counter_q[79]``)
     - +0.79 ns (``counter_q[79]``)
     - ``queue_head_q[1]`` through ``eco_enc_reuse_gate`` to ``counter_q[79]``
   * - hold, slow
     - +0.67 ns
     - +0.71 ns
     - ``bist_dropped_q`` through ``eco_dropped_gate`` to ``counter_q[16]``, +0.86 ns
   * - setup, fast
     - +5.47 ns
     - +5.29 ns
     - as at the slow corner
   * - hold, fast
     - +0.23 ns (``counter_q[16]``)
     - +0.26 ns (``counter_q[31]``)
     - ``bist_dropped_q`` through ``eco_dropped_gate`` to ``counter_q[16]``, +0.30 ns

The gate adds about 0.5 ns to the ``CNT_ENC_REUSE`` chain, whose increment comes from the
sequencer's queue, and leaves +0.79 ns there, well above the block's worst path (+0.454 ns at
sign-off). Clock skew is
unchanged within a picosecond: 0.224 ns for ``clk`` at the slow corner by the project's check
(0.225 ns in r08), 0.222 ns by sign-off's measure.

Checks
------

- Sign-off ``equiv`` proves the ECO's netlist equal to the patched RTL's synthesis, and ``rtl``
  to the patched RTL; ``make eco-equiv`` proves it equal to the patched RTL (18.8 s).
- ``make eco-checks`` passes on the ECO's database: slice, read-data and floorplan-target checks
  on its DEF, the clock-tree check (both clocks, both modes, three corners), the reset tree
  (recovery +4.907 ns slow, removal +0.888 ns fast), SRAM input hold, the routed paths,
  TopMetal2, utilization, the reset X simulation on the patched RTL and the ECO netlist, the scan
  flush through all eight chains, and the three view checks (Liberty within 8.9 ps of the
  block's port slack at the slow corner).
- The bench of the patched design passes in sign-off (twelve runs, 3.9 s of simulation), with
  line coverage 99.2% and branch coverage 98.7%. Mutants on the patched design: 29 of 30, and
  20 of 20 in control. The survivor is ``u_datapath.ctl_word_q`` without reset, unchanged by the
  patch and proved equivalent in r10. Sign-off's draw did not change the new lines of the
  sequencer, so the proof's ten wrong patches stand for those mutations.
- ``make prove-counter-hold`` proves all seven counters held or wrapping, cleared while
  ``rst_n`` is low, and each ``EVENTS`` bit set by its event (19 assertions, k-induction,
  about 1 s). ``make prove-counter-hold-bad`` runs ten wrong patches and each ends in a
  counterexample.

Tried and failed
----------------

Copying the changed registers' cones from the patched synthesis as a whole was tried first. The
patched netlist differs from the release's synthesis far beyond the counters: synthesis mapped
the whole design again, with 87 fewer buffers and other gates in the cones of 1,779 of the 3,625
registers. Copying cones would have replaced logic that had nothing to do with the change, so
only the full terms are taken from it, and they join the release's own chains.

The first plan treated every full term as high when the counter is full. Two of the five
(``CNT_MALFORMED`` and ``CNT_PARTIAL``) end in an OR4 and are low then, so their gate would have
held the counter at every value but 65,535. This was seen in the plan before any layout was made.
``eco/derive.py`` now evaluates each term on a full and a not-full counter and picks the gate
from both polarities.

The project's floorplan-target check had only met placed DEFs, and stopped on the ECO's routed
DEF at its check of signal layers, which called a method that this OpenROAD lacks. It now reads
wires through the wire decoder and fails as it must on a DEF with one segment moved to TopMetal1.

Not checked here
----------------

The kit's DRC extra rules ran once on the ECO's GDS outside CI (see the release record). Metal
density is not checked, as in release 1.0.
