r30: release 3.1 trials, the compact derivative at its power goal
==================================================================

Every trial laid out release 3.0's synthesis (26,766 cells, checksum 3003fc80...) in release
3.0's outline, floorplan and pins at 8 threads, from release 3.0's settings with the changes
named. Each was judged at global route first (overflow by place, global-route wire, the router's
slow-corner slack), then routed, and measured with
``signoff run signoff/tdi_corrector_compact.toml --only power,electrical,slack,constrained
-D layout=...`` and ``checks/clock_tree.tcl`` at every corner and mode. Power is sign-off's figure
at the workload, setup and hold are sign-off's worst (slow and fast corner), skew is the ``clk``
tree's at the slow corner. A trial that failed a check is named with the check. The trials'
settings files were not committed; each change is named here and the committed settings of
release 3.1 (``compact31/settings.tcl``, ``C31_CTS_ARGS`` and ``C31_REPAIR_ARGS`` in
``tools/tools.mk``) hold the measures taken.

Causes
------

Three causes were measured before the trials were judged (specification, section Release 3.1):

- Via resistance. ``setRC.tcl`` sets each via to 2 ohms in the database, where the technology LEF
  gives 20 (Via1 to Via4), and sign-off sets the LEF's figures back before it extracts. On P12
  the kernel-tap net ``net5158`` (a ``sg13g2_buf_4`` driving four ``tap_q`` registers over
  2.3 mm) extracted at 1,692 ohms in the flow and 5,576 ohms in sign-off, with the same 0.617 pF,
  and its far register's slew read 1.51 ns in the flow and 3.21 ns in sign-off.
- Estimates. On P7, the sum of the clock nets' worst wire delays came to 2.91 ns by the
  placement estimate and 1.46 ns by extraction, and a leaf net's wire capacitance to 0.100 pF
  against 0.119 pF. Between the tree stage and the routed layout, single registers' clock
  arrival moved by up to +0.23 ns (P5). With the estimates taken from the extraction rules (P10)
  the move was +0.023 ns at the median and +0.061 ns at most.
- The tree builder's wire model. On P10's placement, the tree built with clock wires estimated as
  Metal4 read 0.096 ns of skew by the timer right after the builder, and 0.242 ns once the stage
  read its constraints again, which sets the platform's clock wire figures; built with the same
  figures as the timer it read 0.105 and then 0.106 ns.

Probes
------

Each probe changed one cause, or one on top of the probe named.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 14 30

   * - Trial
     - Change
     - Power (mW)
     - Setup, hold, skew (ns)
     - Result
   * - r27
     - release 3.0
     - 64.974
     - +0.118, +0.130, 0.211
     - the released layout
   * - P2
     - the ECO without its 40% margin
     - 64.690
     - +0.098, +0.129
     - ``electrical``: 2 pins over (a slew 0.2% over, a load 7.5% over)
   * - P3
     - repeaters every 400 um (r26's T23)
     - 64.101
     - +0.340, +0.124, 0.262
     - skew over 0.25 ns
   * - P4
     - spare registers behind their group's gate, ``GATE`` tied low
     - 64.469
     - +0.345, +0.130, 0.284
     - ``constrained``: 62 scan hops after spare registers untimed; ``electrical``: ``scan_en``
       left without its port buffer (R87, R88)
   * - P5
     - P3 and P4, with the builder's option to clone clock gates
     - 64.313
     - +0.146, +0.109, 0.274
     - no gate cloned; as P4
   * - P6
     - P5 with the ECO's margin at 10% and power recovery keeping 0.1 ns
     - 63.805
     - +0.098, +0.109
     - the recovery sized 587 cells down; ``electrical`` as P4
   * - P7
     - P6 without the cloning option, the spare gates free
     - 64.067
     - +0.133, +0.106, 0.270
     - ``constrained`` as P4
   * - P8
     - P7 with clock nets routed and priced on Metal4 and Metal5
     - --
     - --
     - 3 tracks of overflow; stopped
   * - P9
     - P7 with clock nets routed on Metal4 and Metal5
     - 64.082
     - +0.146, +0.107, 0.281
     - no better skew
   * - P10
     - P7 with estimates from the extraction rules and the self-closing spare gates
     - 63.673
     - +0.685, +0.126, 0.278
     - ``electrical``: 6 slews over (kernel taps), 4 tracks of overflow; the recovery was taken
       back, one end ending under its 0.1 ns margin
   * - P11
     - P10 with setup repair at placement on failing paths only
     - 63.596
     - +0.062, +0.124, 0.242
     - ``electrical`` as P10; an SRAM clocked 0.051 ns after the register mean
   * - P12
     - P11 with the write-data gates at the writer, SRAM lead 0.15 ns, recovery keeping 0.05 ns
     - 63.343
     - +0.076, +0.125, 0.220
     - ``electrical``: 12 slews and 2 loads over; two SRAMs 0.019 ns late; 3 tracks
   * - P13
     - P12 without the spare gating
     - 64.240
     - +0.094, +0.096, 0.301
     - 0.90 mW over P12; skew over
   * - P14
     - P12 with the LEF's via resistance, the builder's wire model as the timer's, no ECO margin
     - 63.156
     - +0.079, +0.133, 0.131
     - ``electrical``: 2 loads 3% over; no overflow
   * - P15
     - P14 without the estimates from the extraction rules
     - 63.883
     - +0.084, +0.119, 0.285
     - skew over, two SRAMs late, 8 tracks
   * - P16
     - P14 with the ECO's margin at 5% and the clock slew aimed at 0.14 ns
     - 62.835
     - +0.121, +0.120, 0.141
     - every check of the run passed; 1 track
   * - P17
     - P16 without the slew aim
     - 63.159
     - +0.143, +0.134, 0.130
     - ``electrical``: the recovery sized ``load_slew9990`` from ``buf_4`` to ``buf_1`` under
       0.321 pF (R89)

The pairs behind the plan's savings: spare gating P13 against P12 (0.90 mW, within the spread of
equal trials; the spare registers themselves 0.333 mW less), the write-data gates P12 against
P11 (0.25 mW, with two smaller changes), the slew aim P16 against P17 (0.32 mW), the via
resistance and the builder's model P14 against P12 (0.19 mW), the estimates P10 against P7
(0.39 mW) and the repair on failing paths P11 against P10 (0.08 mW).

Route
-----

Every trial of release 3.1's measures left zero to three tracks of global-route overflow at
design review R77's two places, and the changes below, each aimed at them, moved the overflow
without clearing it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change, on attempt 1's settings
     - Overflow (seed 1, seed 2)
   * - a 20% partial blockage in the channel x 850 to 892 um, y 150 to 260 um, and the
       write-data gates 30 um to their macros' side of the writer
     - 5 tracks (2 in the channel, 3 at the centre gap); 47 tracks along y 180 to 210 um
   * - the global router's region adjustment on Metal2 and Metal4 in the channel (it takes
       capacity away and cannot give it)
     - 8 tracks
   * - Metal4 holding back 5% instead of 10%
     - 3 tracks (one at the gap, two at x 921 um); 7 tracks
   * - vias of two columns under the TopMetal1 stripes (``add_pdn_connect -max_columns 2``)
     - 3 tracks in the strip; 2 tracks
   * - none (attempt 1)
     - 1 track at (878.4, 194.4) - (885.6, 201.6); 3 tracks in the strip

Detailed routing ended with no violation on every trial that it ran on, among them attempt 1's
and attempt 2's twins with three tracks in a place. Release 3.1 therefore accepts up to three
tracks in each of the two places and none elsewhere (``route_overflow_regions``).

Attempts
--------

Attempt 1 took every measure of the plan (specification, section Release 3.1). Attempt 2 added
one more. Each was built twice, the second time with the global placer's seed drawn anew
(``-random_seed 2``), which should not matter.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Attempt
     - Power (mW)
     - Setup, hold (ns)
     - ``clk`` skew, insertion (ns)
     - Overflow, clock buffers
   * - 1
     - 62.834
     - +0.121, +0.120
     - 0.139, 1.79 to 1.93
     - 1 track, 770
   * - 1, seed 2
     - 63.535
     - +0.108, +0.125
     - 0.171, 1.89 to 2.06
     - 3 tracks, 946
   * - 2
     - 61.782
     - +0.137, +0.123
     - 0.172, 1.86 to 2.03
     - 1 track, 750
   * - 2, seed 2
     - 61.968
     - +0.108, +0.124
     - 0.184, 1.90 to 2.09
     - 4 tracks (1 and 3), 827

At global route attempt 1 held 4.62 m of wire (its twin 4.58 m) and attempt 2 4.61 m (4.59 m),
against release 3.0's 4.68 m, with the overflow above only in R77's places and the router's
slow-corner setup slack at +0.53, +0.69, +0.40 and +0.50 ns, so each went on to detailed routing.
Each attempt's split against release 3.0 by the measures of r29 is in
``runs/r30_attempt1_split.rst`` and ``runs/r30_attempt2_split.rst``, generated by
``flow/power_split.py``.

Attempt 1 met the goal by 0.17 mW and its twin missed it by 0.54 mW. The twin's ``clk`` free tree
drew 0.77 mW more (351 buffers against 192). Its tree builder had made 946 clock buffers with
649 leaf buffers against 770 and 553, and in the routed DEF 262 of its 580 register leaves drove
five registers or fewer, against 94 of 481. The builder's default leaf span is shorter than eight
sliced registers at their 48 um pitch (336 um), so it split them, by an amount that the placement
decides. Attempt 2 lets a leaf span 400 um (``-sink_clustering_max_diameter 400``): the twin's
tree then took 827 buffers with 601 leaf buffers, and both builds came in 1.0 to 1.2 mW under the
goal. Attempt 2 is release 3.1 (r31).

The other power recovery margin was tried too: keeping no slack at all instead of 0.05 ns gave
62.871 mW on attempt 1 (62.834 mW), with the same worst setup path. A slew aim of 0.20 ns left 2
tracks of overflow at the centre gap outside R77's places and was not routed further.

What was not done
-----------------

No trial moved a macro or changed the lanes' order, and the RTL was not patched (specification,
section Release 3.1). The twins were built once each, so the spread between equal builds is known
from two pairs only.
