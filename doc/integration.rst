Integration notes
=================

The image processor carries four instances of ``tdi_corrector``, one for each 512-column tap of the
sensor. Each instance is a hard block of 3,373.44 x 843.36 um with its seven SRAMs inside. It sits
between its tap receiver on the north edge and the defect detector on the south edge. The four
instances share ``clk`` and ``hclk`` and nothing else, so each gets its own pixel stream, encoder
samples, AHB select, interrupt, BIST bus and scan chains. The ports, registers and protocols are
given in the interface specification, and the sizes and budgets are derived in the
specification.

Figures in these notes come from release 1.0, whose layout and views are those of run r08 (see
the runs table), unless they are given for release 1.1. Release 1.1 is an ECO on the routed
layout of release 1.0 that changes the error counters, and its own section at the end says what
changed for the chip. The views are listed before it.

Outline
-------

The outline is fixed at 3,373.44 x 843.36 um (2,845,024 um2, 4:1), with the origin at the lower
left corner. It has not changed since the RTL freeze and will not change with a later netlist,
because the floorplan settings hold it as fixed figures and the floorplan-target check fails on
any other die or core. The core is inset by 30.24 um on every side. The block uses Metal1 to Metal5
for signals and TopMetal1 for its grid, and draws nothing on TopMetal2, which the chip may use over
the block.

Pins
----

All 350 signal pins lie on the routing grid at the die edge. The table gives each edge's span in
the block's coordinates, and the LEF gives every pin's rectangle.

.. list-table::
   :header-rows: 1
   :widths: 10 38 8 10 34

   * - Edge
     - Ports
     - Pins
     - Layer
     - Span and neighbour
   * - North
     - ``clk``, ``rst_n``, ``pix_valid``, ``pix_sof``, ``pix_sor``, ``pix_data[47:0]``
     - 53
     - Metal2
     - x = 1,662.2 to 1,743.8 um, in the gap between the row-memory pairs, from the tap receiver
   * - South
     - ``line_valid``, ``line_sol``, ``line_eol``, ``line_partial``, ``line_data[63:0]``
     - 68
     - Metal2
     - x = 817.4 to 881.8 um, west of the accumulators, to the defect detector
   * - West
     - ``enc_valid``, ``enc_x[9:0]``, ``enc_y[6:0]``
     - 18
     - Metal3
     - y = 330.5 to 386.0 um, from the motion block
   * - East
     - ``hclk``, AHB-Lite (``hresetn`` to ``hresp``), ``irq``, ``bist_*``, ``scan_*``
     - 211
     - Metal3
     - y = 232.3 to 609.4 um, to the fabric and the test controller

Every signal port has a buffer of its own next to its pin (an input's only load, an output's
only driver), and every input also has an ``sg13g2_antennanp`` diode at its pin.

Clocks and resets
-----------------

``clk`` runs at 120 MHz from the north centre pin, the same clock as the tap receiver and the
defect detector. ``hclk`` runs at 50 MHz from the fabric and is asynchronous to ``clk``. In scan
shift both run at 25 MHz or slower. The chip balances its tree to the block's insertion delay,
which the Liberty models give as the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of
each clock pin. With a fast clock edge at the pin they read as follows (ns).

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Clock
     - Slow, earliest
     - Slow, latest
     - Fast, earliest
     - Fast, latest
   * - ``clk``
     - 2.173
     - 2.517
     - 0.900
     - 1.031
   * - ``hclk``
     - 1.044
     - 1.089
     - 0.454
     - 0.473

The earliest ``clk`` sinks are the SRAMs, which are clocked 0.13 to 0.26 ns ahead of the mean of the
registers on purpose (slow corner). The port budgets below count from the mean arrival at the
block's registers, 2.506 ns for ``clk`` and 1.141 ns for ``hclk`` at the slow corner (0.977 and
0.464 ns at the fast corner are the reference registers' early arrivals). The hand-off SDC names the
reference register of each clock.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Reset
     - Length
     - Release
   * - ``rst_n``
     - Asserted for at least 100 ns (12 ``clk`` cycles) in function mode, at any time except during
       a BIST session. Assertion is asynchronous.
     - At any time. The block synchronizes it: the ``clk`` domain leaves reset at the second rising
       edge of ``clk`` after ``rst_n`` rises, and its registers first load at the edge after that.
       Each path from the pin is bounded to 8.333 ns, and the chip's wire to the pin must fit
       within what the block leaves of that bound, 7.56 ns at the slow corner and 8.03 ns at the
       fast corner. The Liberty model cannot express this bound.
   * - ``hresetn``
     - Asserted for at least 100 ns (5 ``hclk`` cycles), on an ``hclk`` edge, timed as an AHB input.
     - On an ``hclk`` edge. An address phase in the first ``hclk`` cycle after the release is taken.

The two resets may overlap and be released in either order. In scan shift both are held inactive,
and ``scan_mode`` takes ``rst_n`` straight to the registers past the synchronizer. Inside the block
the synchronized ``rst_n`` reaches its 709 registers through a four-level buffer tree, 0.76 to
0.90 ns after the synchronizer at the slow corner.

Port budgets
------------

Every input is expected from an ``sg13g2_buf_4`` or a stronger driver, and every output drives up to
20 fF. An input budget is the latest arrival after the clock edge at the reference register, an
output budget is the time the receiver needs before the next edge, and minimum delays are 0.

.. list-table::
   :header-rows: 1
   :widths: 30 12 29 29

   * - Ports
     - Clock
     - Function mode (ns)
     - Scan shift (ns)
   * - ``pix_*``
     - ``clk``
     - in 3.3
     - in 10
   * - ``enc_*``
     - ``clk``
     - in 4.2
     - in 10
   * - ``line_*``
     - ``clk``
     - out 3.3
     - out 10
   * - ``bist_*``
     - ``clk``
     - in 4.0, out 4.0
     - in 10, out 10
   * - AHB-Lite inputs (with ``hresetn``), outputs and ``irq``
     - ``hclk``
     - in 9.0, out 9.0
     - in 10, out 10
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - in 4.0, out 4.0
     - in 10, out 10
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``hclk``
     - in 9.0, out 9.0
     - in 10, out 10
   * - ``rst_n``
     - none
     - 8.333 from the pin to every register
     - held inactive

``scan_en`` and ``scan_mode`` are held at 0 in function mode and at 1 in scan shift, and are not
timed. Each instance answers in a 4 KB window (``haddr[11:0]``) to single 32-bit transfers, and
``irq`` is an active-high level from a register. After any reset software loads the 64 kernel
entries (low half, then high half of each), writes ``CTRL`` with ``ENABLE`` and ``TABLE_VALID``,
and waits for ``STATUS.RUNNING``.

Scan
----

Each instance has eight chains: ``scan_in[i]`` feeds chain i and ``scan_out[i]`` ends it.

.. list-table::
   :header-rows: 1
   :widths: 12 12 26 26 24

   * - Chains
     - Clock
     - Flops in releases 1.0 and 1.1
     - Flops in releases 1.2 and 1.3
     - Flops in release 1.4
   * - 0
     - ``clk``
     - 478
     - 483
     - 483
   * - 1, 2
     - ``clk``
     - 478 each
     - 484 each
     - 484 each
   * - 3
     - ``clk``
     - 478
     - 484
     - 485
   * - 4, 5
     - ``clk``
     - 478 each
     - 484 each
     - 484 each
   * - 6
     - ``clk``
     - 479
     - 484
     - 484
   * - 7
     - ``hclk``
     - 278
     - 278
     - 278

The lengths are traced from each release's routed netlist (``checks/sim/scan_chains.py``, which
the scan flush runs). The low-power build's clock gates changed the register count and the
stitching by location changed the order, and release 1.4 adds one register to chain 3
(section Release 1.4). Each release's routed netlist gives its exact order for pattern generation.

Shift needs ``scan_en`` = 1 and ``scan_mode`` = 1, both resets inactive, and both clocks at 25 MHz
or slower. Every flop of the block is clocked on the rising edge, and no chain has a lockup
latch. The chip may join chains of one clock end to end, within an instance or across instances,
and then times the joins itself (hold across instances depends on its own tree). It must keep
``clk`` chains and ``hclk`` chains apart, or put a lockup latch where they meet. Four instances
give 32 chains. In function mode ``scan_out`` shows the last flop of each chain, which
may be a data register without reset, so it can be unknown after reset.

BIST
----

The SRAMs are tested through each instance's BIST bus. A session raises ``bist_en``, waits 32
``clk`` cycles, and then may present one access per cycle. A read presented in cycle t returns its
word on ``bist_rdata`` in cycle t+4. Lowering ``bist_en`` ends the session, and function may resume
8 cycles later. ``rst_n`` must not be asserted during a session, because it breaks the macros' rule
for switching into and out of BIST and leaves the SRAM contents undefined. A session clears
``TABLE_VALID``, so software must reload the kernel table before the block runs again, and frames
that arrive during a session are dropped and counted. The macro select and the data patterns are
given in the interface specification (section BIST).

Power
-----

The supply pins ``VDD`` and ``VSS`` are the block's TopMetal1 stripes, 4 um wide, with one VDD and
one VSS stripe in every 60 um along the whole block. They run from y = 30 to 813 um, 55 of each.
There is one supply at 1.2 V, and the SRAMs' ``VDDARRAY`` joins ``VDD`` inside the block. At the
sign-off workload the block draws 70.1 mW (58.4 mA), of which 24.6 mW is in the SRAMs (r08,
typical corner), and 84.5 mW at the SRAM accesses' own energies (section SRAM power at the
accesses' own energies).

The chip feeds the stripes from TopMetal2 strap pairs that run east to west, along the block's long
axis. In each pair the VDD strap lies 10 um below the pair's centre and the VSS strap 10 um above
it, and every stripe is fed where it crosses a strap of its own net. Our sign-off assumes four
pairs, centred at y = 100, 300, 500 and 700 um from the block's lower edge, which gives 220 feed
points on each rail. ``flow/feed_points.py`` writes the points into the sign-off configuration from
the routed DEF. The static IR drop must stay within 3% per rail (36 mV at 1.2 V), judged at the
typical corner with the power of the sign-off workload. The drops of the block and the chip add, so
the chip must budget its own drop, from its pads to the straps, on top of ours.

The chip's strap plan is not fixed yet, so we also ran the IR check with sparser plans. Each plan
has its own feed-point file, written by ``flow/feed_points.py --straps PLAN``, and is chosen when
sign-off runs, for example::

    signoff run signoff/tdi_corrector.toml --only ir --out build/ir_mid -D straps=-mid

The table gives the worst drop on each rail and where it lies, from the IR check on the r08
layout, one run a plan.

.. list-table::
   :header-rows: 1
   :widths: 12 20 14 27 27

   * - Plan
     - Pairs centred at y (um)
     - Feed points (VDD, VSS)
     - VDD drop at (x, y) in um
     - VSS drop at (x, y) in um
   * - four
     - 100, 300, 500, 700
     - 220, 220
     - 0.76 mV (0.06%) at (1743, 624)
     - 0.86 mV (0.07%) at (1443, 491)
   * - two
     - 200, 600
     - 110, 110
     - 0.86 mV (0.07%) at (1724, 654)
     - 1.05 mV (0.09%) at (1443, 491)
   * - edges
     - 50, 793.36
     - 110, 111
     - 1.31 mV (0.11%) at (1441, 488)
     - 1.46 mV (0.12%) at (1443, 491)
   * - mid
     - 421.68
     - 55, 55
     - 1.58 mV (0.13%) at (1724, 654)
     - 1.28 mV (0.11%) at (1688, 658)
   * - south
     - 50
     - 55, 56
     - 3.51 mV (0.29%) at (1724, 654)
     - 3.17 mV (0.26%) at (1688, 658)
   * - north
     - 793.36
     - 55, 55
     - 2.69 mV (0.22%) at (1361, 269)
     - 2.77 mV (0.23%) at (1389, 272)

A single pair anywhere across the block's height is enough, so that is the sparsest plan that keeps
the block's drop within 3% per rail. The worst single pair runs along the south edge and leaves
3.51 mV, about a tenth of the limit, and a pair at mid-height leaves 1.58 mV. Going from four pairs
to one adds less than 3 mV. A stripe measures about 4 ohm from end to end (196 squares at
0.021 ohm) and carries about 1 mA, so a stripe fed at one end loses about 2 mV at its far end. The
worst cells lie in the centre channel between the row memories and in the rows just below them.
The VSS count of the south and edges plans includes a short VSS stripe at the south-east corner
(x = 3,307.6 um), which only a strap near the south edge crosses. The figures take the feed points
as ideal sources, so the straps' own resistance and the TopVia2 stacks come with the chip's drop.

Where the chip's straps are wider than 5 um, they should keep the kit's recommended spacing rule
TM2.bR (SG13G2 Layout Rules, section TopMetal2): at least 5.00 um between TopMetal2 lines where
one line is wider than 5.0 um and they run side by side for more than 50.0 um. The rule is not
checked within IND regions. The two straps of a pair run side by side along the whole block with
their centres 20 um apart, so each strap may be up to 15 um wide. The kit's DRC deck checks TM2.bR
only when its recommended rules are switched on.

SRAM power at the accesses' own energies
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's power tool weights each combination of an SRAM's ``A_MEN``, ``A_WEN`` and ``A_REN`` by
the product of their duties, as if the three were independent. In this block a macro never reads
and writes in one cycle, and its enable is high only for an access, so the tool counts the macros'
clock-pin energy about 40% short. The chip's power budget should take the figures below, which
cost every clock edge of every macro by the state of its enables in a workload run of the release's
RTL (run r41, ``make sram-energy``). The rest of the block is costed as sign-off costs it.

.. list-table::
   :header-rows: 1

   * - Release
     - Sign-off (mW)
     - At the accesses' own energies (mW)
     - Goal (mW)
   * - 1.0
     - 70.12
     - 84.47
     - none
   * - 1.1
     - 70.13
     - 84.47
     - none
   * - 2.0 (135 MHz)
     - 77.31
     - 93.47
     - none
   * - 1.2
     - 61.56
     - 75.90
     - 63.0
   * - 1.3
     - 61.57
     - 75.92
     - 63.0
   * - 1.4
     - 61.58
     - 75.93
     - 63.0
   * - 3.0
     - 64.97
     - 79.32
     - 63.0
   * - 3.1
     - 61.78
     - 76.13
     - 63.0
   * - 4.0 (135 MHz)
     - 69.45
     - 85.60
     - 70.8
   * - 5.0 (135 MHz)
     - 63.56
     - 74.96
     - 65.0

Every release with a power goal misses it at these figures (README, section Status). The
difference lies in the SRAMs alone, mostly in the two accumulator banks and the row memories. The
IR drops in these notes were computed at sign-off's figures. The drop grows with the current, so
at the accesses' own energies it would be about a fifth to a quarter larger, an estimate that no
IR run has checked. The largest drop given here, 0.40%, would stay far under the 3% limit.

Antenna
-------

Every signal pin of the LEF carries the antenna figures of what it connects to inside the block,
summed from the cells' own LEF figures on the pin's net in the routed layout.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Figure
     - Range (um2)
     - Source
   * - ``ANTENNAGATEAREA``
     - 0.1092 to 1.4508
     - Gates that an input drives inside the block, on 158 inputs
   * - ``ANTENNADIFFAREA``, inputs
     - 2.0154
     - The ``sg13g2_antennanp`` diode beside each input pin, on 173 inputs
   * - ``ANTENNADIFFAREA``, outputs
     - 0.7086
     - The output driver, on all 175 outputs

``clk`` and ``hclk`` have no diode inside the block (gate area 1.4508 um2 each, the root buffers
of the clock trees), so the chip's antenna repair must protect their nets. The 17 unused AHB
inputs (``hburst``, ``hprot``, ``hmastlock``, ``htrans[0]`` and ``hwdata[31:24]``) drive no gate
and carry only the diode. The layout tool's metal and cut areas of each pin's net inside the block
(``ANTENNAPARTIAL*``) and its ratios are kept as it writes them. With these figures the chip's own
antenna check and repair see the block's side of each net.

Hand-off views
--------------

``make views`` writes every view of release 1.0 from its final routed database into
``build/tdi_corrector/views/``, and those of release 1.1 from the ECO's database into
``build/eco/tdi_corrector/views/``, and those of the 135 MHz grade into
``build/grade135/tdi_corrector/views/``. ``make checks-views`` checks release 1.0's views against
its layout before sign-off, and ``make eco-checks`` and ``make grade-checks`` run the same checks
on release 1.1's and the grade's. The chip needs nothing else from the block.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``tdi_corrector.gds``
     - The block's layout, cells and SRAMs merged
   * - ``tdi_corrector.lef``
     - Abstract with the signal pins, the supply stripes, obstructions and antenna figures
   * - ``tdi_corrector_slow.lib``, ``tdi_corrector_fast.lib``
     - Timing model of the block in function mode, one file per corner
   * - ``tdi_corrector.v``
     - Routed netlist with the scan chains stitched, without fill cells
   * - ``tdi_corrector.slow.spef``, ``.typ.spef``, ``.fast.spef``
     - Parasitics of the routed netlist at the three corners
   * - ``tdi_corrector.func.sdc``, ``tdi_corrector.shift.sdc``
     - Constraints of function and scan shift mode, written against the routed netlist

The LEF pins are the DEF pins, with the same layer, rectangle, edge, direction and use. The
supply pins ``VDD`` (``USE POWER``) and ``VSS`` (``USE GROUND``) are the TopMetal1 stripes. Metal1
to Metal5 and TopMetal1 are obstructed over the whole block, except for an opening of one minimum
spacing around each pin (0.21 um on Metal2 and Metal3, 1.64 um on TopMetal1), so that the chip's
wire can land on a pin from outside the block.

The SDC files can be read by any timer without our constraint scripts. The port budgets count
from the mean clock arrival at the block's registers, and the SDC expresses that as
``-reference_pin`` on the register whose arrival is nearest the mean at every corner. The header
of each file lists the budgets by interface, the reference registers with their early and late
arrival at each corner, and every exception with the reason given in our constraints. For
example, the ``clk`` reference register sees the clock 2.379 ns (early) to 2.630 ns (late) after
the ``clk`` pin at the slow corner, so a pixel input with its 3.3 ns budget must arrive within
3.3 + 2.630 = 5.930 ns of the clock edge at the pin.

Each Liberty file is written from a session that loads only its own corner, with the constraints
read without their ``set_driving_cell`` lines, so that the chip's own driver on ``clk`` is not
counted twice. The arcs carry no derates: the chip applies its on-chip variation derates (0.95
early and 1.05 late on cells and nets) to the block as to any other cell, and then sees the same
port slack as the block. There is no model of shift mode, whose budgets are ten times looser.
``rst_n`` is bounded from its pin without a clock, which a Liberty arc cannot express, and the
chip keeps its reset wiring within the bound given above.

We check each model by timing it in a wrapper netlist with the block's own port constraints, and
compare every port's worst setup and hold slack with that of the routed block at the same corner,
in function mode. The block is timed without common-path pessimism removal there, which a model
cannot carry. The tolerance is 20 ps, and the chip should allow the same on the slack that it
reads from the model at the block's ports. In r08 the two agree within 10 ps on all 656 port
checks at each corner (the largest is setup at ``bist_rdata[5]``, 9.0 ps at the slow corner).

The layout is made by the scripts in ``flow/`` (settings in ``flow/settings.tcl``, one script a
stage from ``flow/floorplan.tcl`` to ``flow/eco.tcl``, GDS by ``flow/finish.py``, views by
``flow/views.tcl``, ``flow/view_sdc.tcl`` and ``flow/abstract_lef.py``), which ``make`` runs in
order.

Release 1.1
-----------

Release 1.1 changes one behaviour at the registers. The five error counters (``CNT_DROPPED``,
``CNT_MALFORMED``, ``CNT_OVERRUN``, ``CNT_ENC_REUSE`` and ``CNT_PARTIAL``) hold at 65,535 instead
of wrapping, so that software which reads them through snapshots at its own rate never mistakes
a wrapped count for a small one. ``CNT_FRAMES`` and ``CNT_LINES`` still wrap at 65,536, since
software takes their differences between snapshots. An event at a held counter still sets its
``EVENTS`` bit and so can still raise ``irq``, a snapshot copies a held counter as 65,535, and
only ``rst_n`` clears the counters. Ports, addresses, reset values and every other behaviour are
those of release 1.0, and the interface specification gives the counters of both releases.

The change is an ECO on the routed database of release 1.0 (run r11): 30 cells placed in fill next
to the counters, in the sequencer's area east of the centre gap, and 144 nets with new wires. No
cell, pin or clock-tree branch of release 1.0 moved, which sign-off checks against release 1.0's
layout, and the ECO drew nothing on the supply nets. The ECO is made by ``eco/derive.py``, which
takes the new cells from the patched RTL's synthesis, and ``eco/eco_layout.tcl``, which places and
routes them on release 1.0's final database, and ``make`` runs both after the release's own flow.
Outline, pins, LEF and grid are those of release 1.0, so a floorplan and a grid made for release
1.0 take release 1.1 unchanged. Every slack of the block is within 1 ps of release 1.0's, at every
mode and corner.

The views of the two releases, compared by checksum (``make eco-compare-views``):

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - View
     - Release 1.1
     - What differs
   * - ``tdi_corrector.lef``
     - unchanged
     -
   * - ``tdi_corrector.gds``
     - changed
     - the 30 cells, the fill around them and the wires of the 144 nets
   * - ``tdi_corrector.v``
     - changed
     - the 30 cells and the 10 carry-chain inputs that moved to them
   * - ``tdi_corrector.slow.spef``, ``.typ.spef``, ``.fast.spef``
     - changed
     - the new and rerouted nets, and coupling to their neighbours
   * - ``tdi_corrector_slow.lib``, ``tdi_corrector_fast.lib``
     - changed
     - port timing by at most 5.2 ps (slow) and 1.7 ps (fast), see below
   * - ``tdi_corrector.func.sdc``, ``tdi_corrector.shift.sdc``
     - changed
     - the ``clk`` reference register only, with the same budgets

No timing arc of the Liberty models was added or removed. 365 of the 1,327 timing tables of
the slow model and 356 of the fast model carry other values, and the largest differences are
these:

.. list-table::
   :header-rows: 1

   * - Arc
     - Slow
     - Fast
   * - ``scan_out[2]`` from ``clk``, clock to output
     - 5.2 ps
     - 1.7 ps
   * - ``hwdata[4]`` setup to ``hclk``
     - 4.5 ps
     - 1.4 ps
   * - ``scan_in[7]`` setup to ``hclk``
     - 2.4 ps
     - below 1.2 ps

All lie within the models' 20 ps tolerance, and each model of release 1.1 matches its routed
block within 9 ps at every port, so a chip timed with release 1.0's models moves by these few
picoseconds at most. The SDC's ``clk`` reference register, the one whose clock arrival is
nearest the mean at every corner, is now ``u_datapath.u_line_accum.g_lane[3].acc_wdata_q[9]``
instead of ``u_sequencer.counter_q[3]``: the two arrivals differ by about a picosecond, and the
budgets are unchanged. Its arrivals at the slow corner are 2.380 ns early and 2.630 ns late,
against 2.379 and 2.630 ns in release 1.0, so a chip that reads the new SDC needs no other
change.

135 MHz grade
-------------

The 135 MHz grade is a second implementation of release 1.1 with ``clk`` at 7.407 ns, for the
inspector's faster model: one line every 1,040 cycles gives 129,815 lines/s in place of 115,400.
Function, registers, ports and reset behaviour are release 1.1's exactly, and ``hclk`` stays at
50 MHz. The grade's first release is 2.0, and its figures come from run r14.

The chip sees the same footprint. The outline, every signal pin (layer, rectangle, position and
order) and the supply stripes equal release 1.1's, which sign-off checks against release 1.1's
routed DEF (``[frozen]``, ports, pins, pin order and outline, 0 changes), and the grade's feed
points equal the release's. A chip floorplan and grid made for release 1.1 therefore take the
grade unchanged, and the chip picks a grade by its views alone. Inside the block the SRAMs,
slices and grid are placed as in release 1.1, while the clock tree, placement and routing are
the grade's own.

The LEF differs from release 1.1's in antenna figures only, which ``make grade-compare-lef``
checks line by line. 344 pins carry other figures, because the wires inside the block that reach
each pin were routed again. The largest figures of the grade are 28.1 um2 of Metal5 and 22.6 um2
of Metal4 on a port net, 8.9 um2 of Metal3, and a largest area ratio of 57.4 (Metal3), against
19.6, 37.7, 9.0 and 90.1 in release 1.1. Every difference is listed pin by pin in the generated
document "LEF antenna figures of the 135 MHz grade" (``make grade-lef-table`` writes it, and
``make grade-compare-lef`` fails if it no longer matches the two LEFs). The chip's antenna check
should read the grade's LEF, not release 1.1's.

Port timing
~~~~~~~~~~~

The port budgets are those of release 1.1 in nanoseconds, so each ``clk`` port gives the block
0.926 ns less inside, and the chip sees the same budgets at the faster clock. The table gives
the block's worst port slack in function mode against those budgets, from the routed layout
(``checks/port_slack.tcl``, r14). The grade's Liberty models match these within 4.2 ps at the
slow corner and 3.3 ps at the fast one.

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup, slow (release 1.1)
     - Hold, fast (release 1.1)
   * - ``pix_*`` in
     - +2.496 (+3.193) ns
     - +0.187 (+0.182) ns
   * - ``enc_*`` in
     - +1.513 (+1.947) ns
     - +0.191 (+0.161) ns
   * - ``line_*`` out
     - +0.945 (+1.871) ns
     - +0.164 (+0.134) ns
   * - ``bist_*``
     - +0.302 (+0.636) ns
     - +0.178 (+0.158) ns
   * - ``scan_in``, ``scan_out``
     - +0.860 (+1.189) ns
     - +0.175 (+0.192) ns
   * - AHB and ``irq`` (``hclk``)
     - +5.760 (+5.993) ns
     - +0.109 (+0.123) ns

The SDC views of the grade set ``clk`` at 7.407 ns and bound the crossings and ``rst_n`` at
7.407 ns. Their ``clk`` reference register is ``u_sequencer.snap_armed_q``, which sees the clock
1.819 ns (early) to 2.011 ns (late) after the ``clk`` pin at the slow corner, 0.754 to 0.833 ns at
the fast one. That is about 0.5 ns earlier than in release 1.1, because the grade's clock tree has
shorter repeater chains, so a chip that balances its own clock to the block's must read the
grade's SDC or Liberty, not release 1.1's.

Power and IR drop
~~~~~~~~~~~~~~~~~

At the sign-off workload the grade draws 77.3 mW at the typical corner (release 1.1: 70.1 mW at 120
MHz; 93.5 and 84.5 mW at the SRAM accesses' own energies), of which 27.5 mW is in the SRAMs and 11.0
mW in the clock tree. The grid, stripes and feed points are release 1.1's, and the IR check ran with
each strap plan of section Power on the grade's layout (``-D straps=-PLAN`` on the grade's
configuration, one run a plan):

.. list-table::
   :header-rows: 1

   * - Plan
     - VDD drop
     - VSS drop
   * - four (r14)
     - 0.79 mV (0.07%)
     - 0.80 mV (0.07%)
   * - two
     - 0.94 mV (0.08%)
     - 1.03 mV (0.09%)
   * - edges
     - 1.41 mV (0.12%)
     - 1.50 mV (0.13%)
   * - mid
     - 1.75 mV (0.15%)
     - 1.45 mV (0.12%)
   * - south
     - 3.89 mV (0.32%)
     - 3.53 mV (0.29%)
   * - north
     - 3.12 mV (0.26%)
     - 3.21 mV (0.27%)

Each plan drops a tenth or so more than on release 1.0, as the current does, and the worst single
pair, along the south edge, leaves 3.89 mV, about an eighth of the 3% limit. A single pair at any
height still serves the grade.

Low-power build
---------------

The low-power build is a third implementation of release 1.1, at 120 MHz like release 1.1, that
draws less power at the sign-off workload: 61.6 mW at the typical corner against 70.1 mW (75.9
against 84.5 mW at the SRAM accesses' own energies). It is
meant for the four instances of the image processor, whose power budget needs about 10% back from
each. Function, registers as seen at the ports, reset behaviour and port timing budgets are
release 1.1's, and the constraints are release 1.1's files. The build's first release is 1.2,
and its figures come from run r18.

The chip sees the same footprint. The outline, every signal pin and the supply stripes equal
release 1.1's (sign-off ``[frozen]`` against release 1.1's routed DEF, 0 changes), and the feed
points equal the release's, so a chip floorplan and grid made for release 1.1 take the build
unchanged. Inside, the build has three RTL patches on top of release 1.1's (clock gates on every
register group that loads through an enable, the X window as a register file, and the row
memories' write data held still away from the macro being filled), and its own tree, placement
and routing. Its scan chains are stitched by location as in release 1.1, so the chain order
differs, while the chain count, ports and shift rules are the same.

The LEF differs from release 1.1's in antenna figures only (``make lp-compare-lef``). 340 pins carry
other figures, which the generated document "LEF antenna figures of the low-power build" lists pin
by pin (``make lp-lef-table`` writes it, and ``make lp-compare-lef`` fails if it no longer
matches). Among the pins that changed, the largest figures are 26.6 um2 of Metal5 and 36.7 um2 of
Metal4 on a port net, 8.6 um2 of Metal3, and a largest area ratio of 56.6 (Metal3), against 19.6,
37.7, 9.0 and 90.1 in release 1.1. The chip's antenna check should read the build's LEF.

Port timing
~~~~~~~~~~~

The budgets are release 1.1's. The table gives the block's worst port slack in function mode
against them, from the routed layout (``checks/port_slack.tcl``, r18), and the build's Liberty
models match these within the check's tolerance at both corners.

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup, slow (release 1.1)
     - Hold, fast (release 1.1)
   * - ``pix_*`` in
     - +3.060 (+3.193) ns
     - +0.182 (+0.182) ns
   * - ``enc_*`` in
     - +1.506 (+1.947) ns
     - +0.177 (+0.161) ns
   * - ``line_*`` out
     - +2.596 (+1.871) ns
     - +0.120 (+0.134) ns
   * - ``bist_*``
     - +1.265 (+0.636) ns
     - +0.178 (+0.158) ns
   * - ``scan_in``, ``scan_out``
     - +1.054 (+1.189) ns
     - +0.187 (+0.192) ns
   * - AHB and ``irq`` (``hclk``)
     - +6.285 (+5.993) ns
     - +0.120 (+0.123) ns

The clock arrives later inside the build than inside release 1.1, because its tree is built to a
tighter skew bound and balances more gated branches. The SDC views' ``clk`` reference register,
``u_datapath.u_x_interp.g_lane[3].operand_q[1][2]``, sees the clock 2.570 ns (early) to 2.840 ns
(late) after the ``clk`` pin at the slow corner and 1.054 to 1.165 ns at the fast one, against
2.380 to 2.630 ns and 0.977 to 1.080 ns in release 1.1. A chip that balances its own clock to the
block's must read the build's SDC or Liberty, not release 1.1's.

Power and IR drop
~~~~~~~~~~~~~~~~~

At the sign-off workload the build draws 61.6 mW at the typical corner (r18; 75.9 mW at the SRAM
accesses' own energies, over the goal of 63.0 mW), of which 23.3 mW is
in the SRAMs, 16.0 mW in the registers, 9.8 mW in the clock network and 12.5 mW in logic. Run r17
splits the saving against release 1.1 by class. The grid, stripes and feed points are release
1.1's, and the IR check ran with each strap plan of section Power on the build's layout:

.. list-table::
   :header-rows: 1

   * - Plan
     - VDD drop
     - VSS drop
   * - four (r18)
     - 1.00 mV (0.08%)
     - 0.77 mV (0.06%)
   * - two
     - 1.08 mV (0.09%)
     - 0.87 mV (0.07%)
   * - edges
     - 1.45 mV (0.12%)
     - 1.23 mV (0.10%)
   * - mid
     - 1.80 mV (0.15%)
     - 1.43 mV (0.12%)
   * - south
     - 3.51 mV (0.29%)
     - 3.11 mV (0.26%)
   * - north
     - 2.77 mV (0.23%)
     - 2.72 mV (0.23%)

Each plan ran as ``signoff run signoff/tdi_corrector_lp.toml -D straps=-PLAN --only ir``, one run a
plan. The worst single pair, along the south edge, leaves 3.51 mV, the same as release 1.0's and
about a tenth of the limit, with the worst VDD point in lane 2's part of the middle band (x 1,741
um, y 638 um). A single pair at any height still serves the build.

Which measures would carry to the 135 MHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All three patches change no cycle at any port, so each could be applied to the grade's sources.
Patch 1 and patch 3 add little logic to any path, and patch 3's gates sit on the row memories'
write data, which has slack to spare at 7.407 ns too. Patch 2 lengthens the select stage by one
mux level, and at 7.407 ns that stage and the tree with its gated branches would have to be closed
again, with the skew and insertion margins already thin in the build at 8.333 ns. The grade's
SRAM clock lead also spends tree depth that the build does not. None of this was tried.

Release 1.3: spare cells
------------------------

Release 1.3 is release 1.2 with spare cells for metal-only ECOs: 32 groups of 16 spares each,
placed in release 1.2's fill without moving any of its cells. Its figures come from run r21. The
chip sees release 1.2's block. The outline, every signal pin, the supply stripes and the feed
points are release 1.2's (sign-off ``[frozen]`` against release 1.2's routed DEF keeps ports, pins,
pin order, outline, every cell's place, the clock tree's cells and sinks, and the layers TopVia1
and TopMetal1, each with 0 changes). The LEF is byte for byte release 1.2's, so it differs from
release 1.1's in the antenna figures of 340 pins only, which the generated document "LEF antenna
figures of the spare build" lists (``make spares-compare-lef``).

The router gave 386 nets new wire lengths around the spares' tie nets, 10 of them in the ``clk``
tree, so the Liberty models and SDC views differ slightly from release 1.2's. The worst port slack
of each group in function mode (``checks/port_slack.tcl``, r21) moved only for the BIST ports, by
at most 25 ps (``bist_rdata[44]``, setup, slow):

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup, slow (release 1.2)
     - Hold, fast (release 1.2)
   * - ``pix_*`` in
     - +3.060 (+3.060) ns
     - +0.182 (+0.182) ns
   * - ``enc_*`` in
     - +1.507 (+1.506) ns
     - +0.177 (+0.177) ns
   * - ``line_*`` out
     - +2.595 (+2.596) ns
     - +0.120 (+0.120) ns
   * - ``bist_*``
     - +1.246 (+1.265) ns
     - +0.178 (+0.178) ns
   * - ``scan_in``, ``scan_out``
     - +1.054 (+1.054) ns
     - +0.187 (+0.187) ns
   * - AHB and ``irq`` (``hclk``)
     - +6.285 (+6.285) ns
     - +0.120 (+0.120) ns

Power at the sign-off workload is 61.57 mW (release 1.2: 61.56 mW; 75.9 mW at the SRAM accesses'
own energies), of which the 672 spare and
tie cells draw 0.12 uW, all leakage. The IR drop with each strap plan of section Power (r21)
is within 0.01 mV of release 1.2's, 3.51 mV (0.29%) at the worst single pair.

Where the spares stand
~~~~~~~~~~~~~~~~~~~~~~

Each group is named ``spare_gNN``, its cells ``spare_gNN_KIND_N`` (for example
``spare_g05_sdfrbpq_1`` or ``spare_g05_slgcp_0``) and its tie nets ``spare_gNN_loN``. A group's
cells lie within 28 um of its centre. The table gives each centre from the plan of r21, in um from
the block's origin, and ``doc/images/spares_layout.png`` shows them.

.. list-table::
   :header-rows: 1

   * - Groups
     - Centres (x, y)
     - Beside
   * - ``spare_g00``
     - (2110, 300)
     - the sequencer
   * - ``spare_g01``, ``spare_g02``
     - (2840, 260), (2790, 320)
     - the register file and counters, the kernel table's control
   * - ``spare_g03`` to ``spare_g06``
     - (1040, 320), (1130, 310), (1420, 330), (1510, 300)
     - the control of lanes 0 to 3
   * - ``spare_g07`` to ``spare_g15``
     - (2330, 530), (1700, 590), (870, 260), (260, 530), (2710, 530), (1950, 550), (1020, 550),
       (1770, 290), (1290, 590)
     - the lanes' interpolators and the middle band
   * - ``spare_g16`` to ``spare_g24``
     - (2980, 260), (150, 300), (2490, 250), (3020, 600), (3270, 450), (2560, 120), (470, 300),
       (640, 600), (3070, 120)
     - the register file's east side, the west end, the south-east corner and the row-memory edge
   * - ``spare_g25`` to ``spare_g31``
     - (2320, 590), (40, 460), (1620, 700), (630, 490), (2700, 420), (1450, 400), (2110, 260)
     - the last registers out of reach, including the channel between the north SRAMs

How a metal-only ECO uses them
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every spare input is tied low in its own group and every spare output is open. An ECO cuts the
inputs it needs from their tie net in Metal1 or Metal2 and wires them, and its outputs, in Metal1
to Metal5. A new register takes a clock leaf and a reset net with room for one more load (the
spare check lists the nearest ones for every group), and is stitched into the chain of its own
clock (specification, section Spare cells). Such an ECO changes the masks of Metal1 to Metal5 and
Via1 to Via4 only. The base layers, the contacts, TopVia1, TopMetal1 and above stay, and so do the
pins, the LEF's pin shapes and the grid. A chip that takes release 1.3 should read its own
views: its LEF is release 1.2's, but its Liberty and SDC carry the small changes above.

Release 1.4: metal-only ECO
---------------------------

Release 1.4 is release 1.3 with two changes to the register file's behaviour, made in Metal1 to
Metal5 and Via1 to Via4 with release 1.3's spares (interface specification, ``EVENTS.PARTIAL``
and section Snapshot against events; specification, section Release 1.4). Its figures come from
run r24. Wafers whose base layers were made for release 1.3 take release 1.4 with new masks for
Metal1 to Metal5 and Via1 to Via4 only. ``make metal-masks`` compares the two GDS files layer by
layer: those nine layers differ, and Activ, GatPoly, Cont, the implants, NWell, TopVia1 and
TopMetal1 are the same.

What the chip sees
~~~~~~~~~~~~~~~~~~

The outline, pins, pin order, supply stripes and feed points are release 1.3's. Sign-off's
``[frozen]`` table against release 1.3's routed DEF keeps ``base_layers`` (every cell and fill
cell in its place), ports, pins, pin order and outline and the layers TopVia1 and TopMetal1, with
0 cells added, removed, moved or resized. The views compare with release 1.3's as follows
(``eco/compare_views.py``):

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.3
     - Release 1.4
   * - LEF
     - ``2648c828...``
     - ``2648c828...``, the same byte for byte
   * - Liberty, slow
     - ``93c7c950...``
     - ``dbfa7441...``
   * - Liberty, fast
     - ``c8a50ca8...``
     - ``ef9680e2...``
   * - GDS
     - ``d4afc136...``
     - ``1caeacc7...``
   * - Netlist
     - ``497ad124...``
     - ``c529f2b7...``

The rerouting moved 37 nets' wires, 7 of them in the ``clk`` tree. The Liberty models keep every
arc, and the values move by a few picoseconds except at ``line_partial``. Its register's output
net now also runs to group 14, so its clock-to-output grew by 177 ps at the slow corner and 61 ps
at the fast one. The worst port slack of each group in function mode (``checks/port_slack.tcl``,
r24, release 1.3's in brackets):

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup, slow
     - Hold, fast
   * - ``pix_*`` in
     - +3.059 (+3.060) ns
     - +0.182 (+0.182) ns
   * - ``enc_*`` in
     - +1.507 (+1.507) ns
     - +0.177 (+0.177) ns
   * - ``line_*`` out
     - +2.410 (+2.595) ns, at ``line_partial``
     - +0.120 (+0.120) ns
   * - ``bist_*``
     - +1.246 (+1.246) ns
     - +0.178 (+0.178) ns
   * - ``scan_in``, ``scan_out``
     - +1.054 (+1.054) ns
     - +0.187 (+0.187) ns
   * - AHB and ``irq`` (``hclk``)
     - +6.285 (+6.285) ns
     - +0.121 (+0.120) ns

Power at the sign-off workload is 61.581 mW (release 1.3: 61.572 mW; 75.9 mW at the SRAM
accesses' own energies), of which the new register
draws about 4 uW. The IR drop with every strap plan of section Power is that of release 1.3
within 0.01 mV (r24).

Netlist changes
~~~~~~~~~~~~~~~

``metal/connections.txt`` lists the 29 pin moves, each with the net the pin left. Eight spares
are used:

.. list-table::
   :header-rows: 1

   * - Spare
     - Function
     - Inputs from
   * - ``spare_g14_mux2_0``
     - a line that leaves full
     - ``line_done_q``, ``line_partial_q``
   * - ``spare_g14_nor2_0``, ``spare_g14_a21oi_0``
     - next state of the new register
     - ``run_ok`` (``_01218_``), the inverse of ``running_q`` (``_01116_``)
   * - ``spare_g14_sdfrbpq_0``
     - the new register (``full_seen_q`` of the RTL)
     - ``clknet_leaf_167_clk``, ``reset_tree_net_0_58``, ``scan_en`` (``net1081``)
   * - ``spare_g14_buf_0``
     - drives the register's output to group 1
     -
   * - ``spare_g01_inv_0``, ``spare_g01_nand2_1``
     - a partial line after a full one
     - ``_01235_`` (NAND of ``line_done_q`` and ``line_partial_q``)
   * - ``spare_g16_mux2_0``
     - ``irq``'s next state, held at 0 during the acknowledge
     - ``_23533_``, ``_00038_`` (the acknowledge synchronizer, inverted)

Three existing pins moved: ``_24550_/B1`` (``events_q[4]``'s next state) from ``_01235_`` to
``eco_partial_event_n``, ``u_ahb_regs.irq_q/D`` from ``_23533_`` to ``eco_irq_next``, and
``u_datapath.ctl_acc_write_q[9]/SCD`` from ``ctl_acc_write_q[10]`` to ``eco_full_seen``. The
new nets are named ``eco_*``. The layout's register is named ``spare_g14_sdfrbpq_0``, and a
chip-level equivalence check pairs it with ``u_sequencer.full_seen_q`` by function, as sign-off's
does.

Scan
~~~~

The new register stands in chain 3 between ``u_datapath.ctl_acc_write_q[10]`` and
``u_datapath.ctl_acc_write_q[9]``, so chain 3 has 485 flops and every later position in it
moves by one. The other chains are release 1.3's. Test patterns must be generated again from
release 1.4's routed netlist. The ports and shift rules are unchanged, and the scan flush passes
on the ECO's netlist.

Spares left
~~~~~~~~~~~

Groups 1, 14 and 16 are no longer complete. Group 1 still holds one spare of every kind, group 14
has no multiplexer, AOI or buffer left, and group 16 no multiplexer. The other 29 groups are as
in release 1.3. With groups 14 and 16 left out, 93 registers lie beyond 250 um of a group that
holds every kind (the worst 358 um), so a later ECO there uses a neighbouring group over a longer
wire. Counted without the tie-high nets of registers that have no reset, seven groups (10, 15, 17,
22, 23, 26 and 27) have no reset net with room within 250 um; a new register there that needs a
reset needs a reset buffer of its own, and one that needs none takes its group's tie-high cell
(``make metal-spares-check`` lists the room left at each group).

Release 3.0: compact derivative
-------------------------------

Release 3.0 is release 1.4's function laid out again for the chip's next revision, where the block
sits in a slot 700.00 um high between the tap receiver and the defect detector, with the same
3,373.44 um width and pitch of four instances (specification, section Compact derivative). Its
registers, addresses, reset values, scan ports and shift rules are release 1.4's, its constraints
are the release's files, and its base layers are new, so it is not a mask change of release 1.4.
Its figures come from run r27.

Outline and pins
~~~~~~~~~~~~~~~~

The outline is 3,373.44 x 700.00 um (2,361,408 um2). The core is inset by 10.08 um on every side,
against 30.24 um in the earlier releases, so the macros stand closer to the edges. Every signal pin
keeps its layer, shape and edge and its order along the edge (sign-off ``[frozen]`` against release
1.4: ports and pin order). The generated table "Pins of the compact derivative" gives every pin's
origin in both outlines.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Release 1.4
     - Release 3.0
   * - North (Metal2)
     - 53: ``clk``, ``rst_n``, ``pix_*``
     - x = 1,662.24 to 1,743.84 um at y = 843.00 um
     - the same x at y = 699.64 um
   * - South (Metal2)
     - 68: ``line_*``
     - x = 817.44 to 881.76 um
     - unchanged
   * - West (Metal3)
     - 18: ``enc_*``
     - y = 330.54 to 385.98 um
     - unchanged
   * - East (Metal3)
     - 211: ``hclk``, ``hresetn``, AHB, ``irq``, ``bist_*``, ``scan_*``
     - y = 232.26 to 609.42 um, least pitch 0.84 um
     - y = 212.10 to 483.42 um, least pitch 0.84 um, the same order

The supply pins are the TopMetal1 stripes, 4 um wide, one VDD and one VSS stripe every 60 um as
before, now 676 um long.

Views
~~~~~

The LEF differs from release 1.4's in its size, pin places, obstructions and antenna figures, and
the Liberty models in their values, so the chip takes the derivative's own views:

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.4
     - Release 3.0
   * - LEF
     - ``2648c828...``
     - ``c80a6a6f...``
   * - Liberty, slow
     - ``dbfa7441...``
     - ``5255493d...``
   * - Liberty, fast
     - ``ef9680e2...``
     - ``6692a617...``

The worst port slack of each group in function mode against the same budgets
(``checks/port_slack.tcl``, r27, release 1.4's in brackets):

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup, slow
     - Hold, fast
   * - ``pix_*`` in
     - +3.109 (+3.059) ns, at ``pix_valid``
     - +0.157 (+0.182) ns
   * - ``enc_*`` in
     - +0.872 (+1.506) ns, at ``enc_x[5]``
     - +0.154 (+0.177) ns
   * - ``line_*`` out
     - +1.672 (+2.410) ns, at ``line_partial``
     - +0.120 (+0.120) ns
   * - ``bist_*``
     - +1.135 (+1.246) ns, at ``bist_rdata[4]``
     - +0.156 (+0.178) ns
   * - ``scan_in``, ``scan_out``
     - +0.771 (+1.054) ns, at ``scan_in[1]``
     - +0.179 (+0.187) ns
   * - AHB and ``irq`` (``hclk``)
     - +5.766 (+6.285) ns, at ``haddr[0]``
     - +0.147 (+0.120) ns

The clock reaches the registers earlier than in release 1.4: ``clk`` 2.01 to 2.22 ns after the pin
at the slow corner (release 1.4: up to 2.98 ns), and ``hclk`` up to 0.93 ns. A chip that balances
its clocks to the block's must read the derivative's SDC views or Liberty.

Power and IR drop
~~~~~~~~~~~~~~~~~

At the sign-off workload the derivative draws 64.97 mW at the typical corner, against release
1.4's 61.58 mW and the goal of 63.0 mW, which it misses (README, section Status), and 79.3 mW at
the SRAM accesses' own energies. The chip's
TopMetal2 strap plans are redrawn for the 700 um height with the same 200 um pair pitch, and the
IR check ran with each of them (``make compact-ir``; r27):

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

The chip should provide three pairs or any of the sparser plans; the worst single pair leaves the
drop far below the 3% limit.

Scan
~~~~

Chains 0 to 6 on ``clk`` hold 493, 493, 493, 494, 493, 493 and 494 flops and chain 7 on ``hclk``
279, 3,732 in all, 66 of them spare registers. The chains are stitched by location in the new
layout, so their order differs from release 1.4's, and test patterns must be generated from the
derivative's routed netlist.

Spare groups
~~~~~~~~~~~~

33 groups of release 1.3's 16 kinds (528 spares, 1.97% of the synthesized cells) and 132 tie cells
stand among the design's cells, every register within 242.4 um of a complete group, with groups
beside the sequencer, the register file and its counters, the kernel table's control and each lane's
control. They are named as in release 1.3 (``spare_gNN_KIND_N``, ties ``spare_gNN_tielo_N`` on nets
``spare_gNN_loN``). Unlike release 1.3's, each group's two spare registers are already on the trees
and chains: ``CLK`` on the free ``clk`` tree, ``RESET_B`` on the synchronized reset, ``SCE`` on
``scan_en`` and ``SCD`` and ``Q`` in a chain, with ``D`` tied low; ``spare_g01_sdfrbpq_0`` in the
register file's group is on ``hclk``, ``hresetn`` and chain 7 instead. A metal-only ECO then uses a
spare register by moving its ``D`` alone. ``make compact-spares-check`` lists, for each group, the
free clock leaves and reset nets nearby with room for more loads.

Release 3.1: compact derivative laid out again for its power goal
-----------------------------------------------------------------

Release 3.1 is release 3.0's netlist laid out again for the same slot, for the power goal that
release 3.0 missed (specification, section Release 3.1). It meets the goal as sign-off costs it and
misses it at the SRAM accesses' own energies (section SRAM power at the accesses' own energies). Its
registers, addresses, reset values, scan ports and shift rules are release 3.0's, and so are its
outline, ports, pins and pin order (sign-off ``[frozen]`` against release 3.0). Its base layers are
new, so it is not a mask change of release 3.0, and the chip takes its views in place of release
3.0's without a change to its floorplan or strap plans. Its figures come from run r31.

Abstract and views
~~~~~~~~~~~~~~~~~~

The LEF is release 3.0's line for line but for antenna figures, which differ at 197 pins (the
generated table "LEF antenna figures of release 3.1" gives each). The supply pins are release
3.0's TopMetal1 stripes, and the feed points of all six strap plans are release 3.0's
(``make compact31-power``). The Liberty models differ in their values.

.. list-table::
   :header-rows: 1

   * - View
     - Release 3.0
     - Release 3.1
   * - LEF
     - ``c80a6a6f...``
     - ``19a43d61...``
   * - Liberty, slow
     - ``5255493d...``
     - ``d0e7c43a...``
   * - Liberty, fast
     - ``6692a617...``
     - ``2a009e30...``

The worst port slack of each group in function mode against the same budgets
(``checks/port_slack.tcl``, r31, release 3.0's in brackets):

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup, slow
     - Hold, fast
   * - ``pix_*`` in
     - +3.478 (+3.109) ns, at ``pix_data[8]``
     - +0.183 (+0.157) ns
   * - ``enc_*`` in
     - +0.824 (+0.872) ns, at ``enc_x[3]``
     - +0.195 (+0.154) ns
   * - ``line_*`` out
     - +2.300 (+1.672) ns, at ``line_partial``
     - +0.174 (+0.120) ns
   * - ``bist_*``
     - +1.183 (+1.135) ns, at ``bist_rdata[9]``
     - +0.136 (+0.156) ns
   * - ``scan_in``, ``scan_out``
     - +0.557 (+0.771) ns, at ``scan_out[0]``
     - +0.142 (+0.179) ns
   * - AHB and ``irq`` (``hclk``)
     - +6.188 (+5.766) ns, at ``haddr[2]``
     - +0.123 (+0.147) ns

The clock reaches the registers earlier than in release 3.0: ``clk`` 1.86 to 2.03 ns after the
pin at the slow corner (release 3.0: 2.01 to 2.22 ns), and ``hclk`` 0.80 to 0.84 ns. These figures
are timed with the technology LEF's via resistance, as sign-off extracts, where release 3.0's
views were extracted with the platform's lower figure. A chip that balances its clocks to the
block's must read release 3.1's SDC views or Liberty.

Power and IR drop
~~~~~~~~~~~~~~~~~

At the sign-off workload release 3.1 draws 61.78 mW at the typical corner, against release 3.0's
64.97 mW and the goal of 63.0 mW (76.1 mW at the SRAM accesses' own energies, over the goal): clock
network 8.69 mW, registers 16.08 mW, logic 13.72 mW and SRAMs 23.29 mW. The IR check ran with each
of the chip's strap plans (``make compact31-ir``; r31):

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

As for release 3.0, three pairs or any of the sparser plans will do; the worst single pair leaves
0.26% of drop against the 3% limit.

Scan
~~~~

Chains 0 to 6 on ``clk`` hold 493 and six times 494 flops and chain 7 on ``hclk`` 279, 3,736 in
all, 70 of them spare registers. The chains are stitched by location in the new layout, so test
patterns must be generated from release 3.1's routed netlist.

Spare groups
~~~~~~~~~~~~

35 groups of release 1.3's 16 kinds (560 spares, 2.09% of the synthesized cells) and 140 tie cells
stand among the design's cells, every register within 249.6 um of a complete group, named as in
release 3.0. Each group's two spare registers take their clock from the group's spare clock gate
``spare_gNN_slgcp_0``, whose ``CLK`` is on the free ``clk`` tree and whose ``SCE`` is on
``scan_en``. Its ``GATE`` is driven by the group's second register ``spare_gNN_sdfrbpq_1`` through
the net ``spare_gNN_gate_hold``; that register's ``D`` is tied low, so reset closes the gate and it
stays closed in function mode. Scan enable opens it in shift. ``RESET_B`` of both registers is on
the synchronized reset tree, ``SCE`` on ``scan_en``, and ``SCD`` and ``Q`` in a chain.
``spare_g01_sdfrbpq_0`` in the register file's group is on ``hclk``, ``hresetn`` and chain 7,
ungated, as in release 3.0.

A metal-only ECO uses a spare register of group NN in two moves:

#. Move the gate's ``GATE`` pin from ``spare_gNN_gate_hold`` to the output of the group's spare
   tie-high ``spare_gNN_tiehi_0``, or to the enable that the new register needs if it must load
   with a gated group. ``spare_gNN_sdfrbpq_1`` then no longer holds the gate, and its ``Q`` keeps
   only its scan hop.
#. Move the register's ``D`` from its tie to the new logic, built from the group's other spares.

The register keeps its clock, reset and chain. ``make compact31-spares-check`` lists for each
group the gate's move, and the reset nets nearby with room for more loads (counted with the reset
tree's four loads a leaf); groups 10, 25 and 30 have none within 250 um.

Release 4.0: the compact derivative's 135 MHz grade
---------------------------------------------------

Release 4.0 is release 3.1's netlist laid out again for the same slot with ``clk`` at 7.407 ns
(specification, section Release 4.0). Its registers, addresses, reset values, scan ports and shift
rules are release 3.1's, and so are its outline, ports, pins and pin order (sign-off ``[frozen]``
against release 3.1). Its base layers are new. In the chip's next revision release 3.1 serves the
120 MHz grade and release 4.0 the 135 MHz grade, in the same place of the floorplan and with the
same strap plans; the two differ in their views and in their base layers, so each grade takes its
own block. Release 2.0 stays the 135 MHz block for the chip that keeps the 843.36 um outline. The
figures below come from run r35.

Abstract and views
~~~~~~~~~~~~~~~~~~

The LEF is release 3.1's line for line but for antenna figures, which differ at 189 pins (the
generated table "LEF antenna figures of release 4.0" gives each). The supply pins are release
3.0's TopMetal1 stripes, and the feed points of all six strap plans are release 3.0's
(``make compact135-power``). The Liberty models are timed at 7.407 ns and differ in their values.

.. list-table::
   :header-rows: 1

   * - View
     - Release 3.1
     - Release 4.0
   * - LEF
     - ``19a43d61...``
     - ``1dcc7758...``
   * - Liberty, slow
     - ``d0e7c43a...``
     - ``b293b571...``
   * - Liberty, fast
     - ``2a009e30...``
     - ``0caa7d47...``

The worst port slack of each group in function mode against the 135 MHz grade's budgets
(``checks/port_slack.tcl``, r35; release 3.1's against the 120 MHz budgets in brackets):

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup, slow
     - Hold, fast
   * - ``pix_*`` in
     - +1.930 (+3.478) ns, at ``pix_sor``
     - +0.175 (+0.183) ns
   * - ``enc_*`` in
     - +0.590 (+0.824) ns, at ``enc_x[0]``
     - +0.191 (+0.195) ns
   * - ``line_*`` out
     - +0.683 (+2.300) ns, at ``line_partial``
     - +0.102 (+0.174) ns
   * - ``bist_*``
     - +0.704 (+1.183) ns, at ``bist_rdata[17]``
     - +0.171 (+0.136) ns
   * - ``scan_in``, ``scan_out``
     - +0.423 (+0.557) ns, at ``scan_out[0]``
     - +0.146 (+0.142) ns
   * - AHB and ``irq`` (``hclk``)
     - +5.539 (+6.188) ns, at ``haddr[2]``
     - +0.116 (+0.123) ns

The clock reaches the registers later than in release 3.1: ``clk`` 2.04 to 2.26 ns after the pin
at the slow corner (release 3.1: 1.86 to 2.03 ns) and 0.85 to 0.93 ns at the fast corner, and
``hclk`` 0.73 to 0.81 ns. A chip that balances its clocks to the block's must read release 4.0's
SDC views or Liberty, not release 3.1's.

Power and IR drop
~~~~~~~~~~~~~~~~~

At the sign-off workload release 4.0 draws 69.45 mW at the typical corner, against release 3.1's
61.78 mW at 120 MHz and release 2.0's 77.31 mW at 135 MHz (85.6 mW at the SRAM accesses' own
energies, over the goal of 70.8 mW): clock network 9.70 mW, registers
18.12 mW, logic 15.58 mW and SRAMs 26.04 mW. The IR check ran with each of the chip's strap plans
(``make compact135-ir``; r35):

.. list-table::
   :header-rows: 1

   * - Plan (pair centres)
     - VDD drop
     - VSS drop
   * - three (150, 350, 550 um)
     - 0.84 mV (0.07%)
     - 1.21 mV (0.10%)
   * - two (175, 525 um)
     - 0.92 mV (0.08%)
     - 1.33 mV (0.11%)
   * - edges (50, 650 um)
     - 1.17 mV (0.10%)
     - 1.29 mV (0.11%)
   * - mid (350 um)
     - 1.49 mV (0.12%)
     - 2.21 mV (0.18%)
   * - south (50 um)
     - 2.99 mV (0.25%)
     - 3.70 mV (0.31%)
   * - north (650 um)
     - 2.29 mV (0.19%)
     - 2.33 mV (0.19%)

As for release 3.1, three pairs or any of the sparser plans will do; the worst single pair leaves
0.31% of drop against the 3% limit.

Scan
~~~~

Chains 0 to 6 on ``clk`` hold 494, 494, 495, 494, 495, 494 and 495 flops and chain 7 on ``hclk``
279, 3,740 in all, 74 of them spare registers. The chains are stitched by location in the new
layout, so test patterns must be generated from release 4.0's routed netlist; shift runs at
25 MHz on both clocks, as before.

Spare groups
~~~~~~~~~~~~

37 groups of release 1.3's 16 kinds (592 spares, 2.21% of the synthesized cells) and 148 tie cells,
wired as in release 3.1: each group's two spare registers behind the group's self-closing spare
clock gate, which a metal-only ECO opens by moving its ``GATE`` to the group's tie-high (section
Release 3.1, Spare groups). Every register lies within 236.1 um of a complete group, the five
farthest being read-data registers of the accumulator banks (``make compact135-spares-check``
lists them). Counted with the reset tree's four loads a leaf, groups 11, 14, 21, 26, 30 and 31
have no reset net with room within 250 um; their own spare registers are on the tree, and a new
ECO register there needs a longer reset wire or a new leaf.

Release 5.0: the row-memory derivative
--------------------------------------

Release 5.0 is release 4.0's block with each row-memory bank in two 256x48 macros (specification,
section Release 5.0), eleven SRAMs in all. Its outline, ports, pins and pin order are release
4.0's (sign-off ``[frozen]`` against release 4.0), and so are its registers, addresses, reset
values, scan ports and shift rules, and every port's behaviour in every cycle but at the BIST port
below. In the chip's next revision release 5.0 can take release 4.0's place for the 135 MHz grade,
in the same place of the floorplan, with 5.9 mW less at the workload; release 3.1 stays the 120 MHz
block, and release 2.0 the 135 MHz block for the chip that keeps the 843.36 um outline. The
figures below come from run r40.

What the chip sees
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Item
     - Release 4.0
     - Release 5.0
   * - Outline, ports, pins, pin order
     - 3,373.44 x 700.00 um
     - the same
   * - BIST reads, ``bist_sel`` 0 to 3
     - 64 bits of the stored word
     - bits 47:0 stored and read, ``bist_rdata[63:48]`` 0; ``bist_addr[8]`` picks the macro
   * - ``A_BIST_EN`` changes
     - seven macros, at t0+25 and t1+3
     - eleven macros, at the same cycles
   * - TopMetal1 supply pins
     - 4 um stripes every 60 um (56 VDD, 56 VSS)
     - 8 um stripes every 120 um (28 VDD, 29 VSS)
   * - LEF otherwise
     - 
     - release 4.0's line for line but for the antenna figures of 269 pins
   * - Liberty models
     - timed at 7.407 ns
     - timed at 7.407 ns, other values

A chip's BIST controller compares bits 47:0 of a row-memory read and all 64 bits of the
accumulator banks' and the kernel table's, and its row-memory march covers 512 words a bank as
before, across the two macros. The supply stripes move, so the chip's vias from its TopMetal2
straps to our TopMetal1 land on release 5.0's stripes: every strap plan's feed points are written
from the routed DEF (``signoff/tdi_corrector_row48.power*.toml``, generated) and land on both
supplies. The generated table "LEF antenna figures of release 5.0" lists every antenna figure and
both supply pins' shapes that differ from release 4.0's.

The worst port slack of each group in function mode against the 135 MHz grade's budgets, from the
block's own timing (``checks/port_slack.tcl``, r40):

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup, slow
     - Hold, fast
   * - ``pix_*`` in
     - +2.471 ns, at ``pix_valid``
     - +0.160 ns
   * - ``enc_*`` in
     - +0.735 ns, at ``enc_x[4]``
     - +0.188 ns
   * - ``line_*`` out
     - +0.770 ns, at ``line_partial``
     - +0.198 ns
   * - ``bist_*``
     - +0.219 ns, at ``bist_rdata[15]``
     - +0.149 ns
   * - ``scan_in``, ``scan_out``
     - -0.077 ns, at ``scan_out[1]`` (sign-off's ``slack`` check: +0.144 ns)
     - +0.179 ns
   * - AHB and ``irq`` (``hclk``)
     - +5.447 ns, at ``haddr[2]``
     - +0.138 ns

``scan_out[1]`` misses its 4.0 ns output budget in function mode by 0.077 ns in the block's own
timing, where sign-off's timing of the same budget keeps +0.144 ns; the output carries the chain's
last flop, which matters in shift mode alone, where it keeps +26.7 ns (listed). The clock reaches
the registers 2.03 to 2.37 ns after the pin at the slow corner (release 4.0: 2.04 to 2.26 ns) and
0.86 to 1.00 ns at the fast corner, and ``hclk`` 0.80 to 0.87 ns, so the chip reads release 5.0's
SDC views or Liberty.

Power and IR drop
~~~~~~~~~~~~~~~~~

At the sign-off workload release 5.0 draws 63.56 mW at the typical corner against release 4.0's
69.45 mW: SRAMs 20.34 mW (26.04), registers 17.61 mW (18.10), clock network 9.83 mW (9.70), repair
cells 6.53 mW and other logic 9.21 mW. At the SRAM accesses' own energies release 5.0 draws
74.96 mW against release 4.0's 85.60 mW, over the goal of 65.0 mW (section SRAM power at the
accesses' own energies). The IR check ran with each of
the chip's strap plans on release 5.0's stripes (``make row48-ir``; r40):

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

Every plan keeps the drop at 0.40% or less; the worst, a single pair along the north edge, leaves
2.6% of the 3% limit. The wider stripes every 120 um take about twice release 4.0's drop, as r38
measured on release 4.0's layout.

Scan and spares
~~~~~~~~~~~~~~~

Chains 0 to 6 on ``clk`` hold 485, 485, 485, 486, 485, 485 and 486 flops and chain 7 on ``hclk``
279, 3,676 in all. Test patterns must be generated from release 5.0's routed netlist; shift runs at
25 MHz on both clocks. 35 groups of release 1.3's 16 kinds (560 spares, 2.06% of the synthesized
cells) are wired as in release 3.1, seven of them in the channels between the row memories' halves
(one or two a bank) and three in the gaps beside them, and every register lies within 227.5 um of a
complete group (``make row48-spares-check`` lists the five farthest).
