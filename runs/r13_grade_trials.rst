r13: trial layouts of the 135 MHz grade
=======================================

The grade builds release 1.1's RTL (release 1.0's with the counter patch) with ``clk`` at
7.407 ns, in release 1.1's outline and pins. These trials found what the release's layout
settings miss at the new period and what the grade's own settings must be. They ran from the
working tree between commits 8db6961 and 7ba98e9, the first few in ``build/grade135`` and the rest
in scratch folders, each from synthesis to the ECO stage. The trials named "4 threads" ran the
layout at 4 threads, the rest at 8 like every recorded run. The thread count changes global
placement, so a figure at 4 threads does not carry over to 8. Slacks are the layout tool's own,
at the slow corner (setup) and both corners (hold), except the one sign-off run named below.

Synthesis and placement
-----------------------

Synthesis against the grade's constraints gave 26,100 cells (392,804 um2, 1,200 buffers) against
25,821 for release 1.1. Its own layout estimate met 7.407 ns with 0.10 ns to spare, on the tap
multiply of lane 3. A build at high effort kept the medium build, which it rated 0.1% better, and
the netlist was the same byte for byte, so the grade keeps the release's recipe. At the
floorplan the grade counts 446,268 um2 of cells with every flop as its scan twin, 53.91% of the
core (release 53.84%).

Placement repair at 7.407 ns met every target but the SRAM reads. With ideal clocks the reads
showed +0.065 ns (512x64) and +1.398 ns (kernel), and they were the 20 worst paths. The lane
broadcasts and the multiplies that r08's scaled figures put at -0.47 ns came out above them once
repair sized them against the tighter clock. So the read, and with it the SRAM clock lead, binds
the grade (specification, section 135 MHz grade).

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 6 34 12 16 16 16

   * - Trial
     - Settings beside the pins and the SRAM lead of 0.45 ns
     - Overflow (tracks)
     - Routed setup, before ECO
     - After the ECO, setup / hold
     - Kept?
   * - T1
     - release's settings
     - 1
     - -0.285
     - +0.064 / +0.133
     - lead kept
   * - T2
     - repairs 0.1 ns above zero
     - 1
     - -0.004
     - +0.115 / +0.129
     - kept
   * - T3
     - density 0.55, then 0.65 (4 threads)
     - 1, then 0
     - -0.224, -0.049
     - +0.091, +0.104
     - no
   * - T4
     - density 0.65 (8 threads)
     - 5
     - -0.049
     - +0.104 / +0.113
     - no
   * - T5
     - channel under the centre gap 130 um deep, at 0.60 and 0.65 density
     - 2, 3
     - -0.904, -0.786
     - +0.095, +0.095
     - no
   * - T6
     - Metal3 holds back 10% in global routing
     - 0
     - -0.019
     - +0.107 / +0.126
     - see below
   * - T7
     - T6 with port buffers locked at their pins; Metal3 and Metal5 at 10% without them
     - 1, 1
     - -0.453, -0.453
     - +0.091 / +0.135
     - port buffers kept
   * - T8
     - placement by the global router's map, with Metal3 and Metal5 at 10% (E) or 15% (F)
     - 0, 0
     - -0.560, -0.353
     - +0.158, +0.109
     - F, then see T9
   * - T9
     - F with tree repeaters every 240 um (G) or 320 um (H)
     - 5, 1
     - +0.024, +0.107
     - +0.109, +0.105
     - no
   * - T10
     - E with repeaters every 320 um (I) or 240 um (J)
     - 0, 1
     - +0.130, +0.035
     - +0.129 / +0.129, +0.122
     - I, then see T11
   * - T11
     - I's settings with repeaters every 240 um (K) or 200 um (L)
     - 1, 0
     - +0.035, -0.039
     - +0.122 / +0.133, +0.133 / +0.134
     - L kept

T1 found the two classes that the release's settings leave at 7.407 ns. The global route left one
Metal3 edge one track over its adjusted capacity, at x 1,778 um and y 461 um, where 17 of its
26 nets were the window-select wires between the lanes' ``window_q`` and ``operand_q`` and the
select logic at the centre. The router reported free tracks there. Detailed routing, allowed for
the trial, ended with no violation, and extraction showed setup at -0.285 ns on ``ctl_fy_q[12]``
into lane 2's ``blend_q``, through four weak repair buffers (0.94 ns on one ``sg13g2_buf_1``),
0.65 ns worse than the global route's estimate of +0.367 ns. The ECO stage, which repairs on the
extracted layout, left +0.064 ns. From T2 on every repair aims 0.1 ns above zero.

T3 to T7 chased the overflow with density, a deeper channel and the layers' share. Each moved it
to another edge around the centre of the middle band (x 1,200 to 2,070 um, y 460 to 620 um) and
none removed it in every trial, so we stopped changing density and the channel. T6's layout was
the first taken through sign-off's timing groups (``--only slack,clocks,electrical,sdc,
constrained,exceptions,frozen``): setup +0.173 ns and hold +0.124 ns at 7.407 ns, every timing,
clock, constraint and frozen item passing. Its abstract showed a new fault: the buffers of some
scan and encoder ports sat 300 to 400 um inside (``scan_in[1]`` at 395 um), and the LEF carried up
to 79 um2 of Metal3 on those port nets. Placing each port buffer at its pin moved the buffer,
but the repairs moved it back, so from T7 on it is locked there after placement.

T8 gave the placer the global router's congestion map (``-routability_use_grt``), after which both
variants routed without overflow. F, with the release's layer shares, went through ``make
signoff-135`` and failed the clock-tree check: ``clk`` reached 3.095 ns of insertion at the slow
corner against the 3.0 ns target, with 0.243 ns of skew against 0.25 ns. The tree builder had put
17 to 19 repeaters on the trunk at 160 um spacing, and its latency came out 2.62 to 2.76 ns
against the release's 2.35 to 2.49 ns. At 320 um it fell to 1.96 to 2.11 ns (T9, H). Only the
variant with both the router's map and the 10% shares (T10, I) routed without overflow at that
spacing. I went through ``make signoff-135`` and failed the clock-tree check the other way: 2.380
ns of insertion, but the registers spread 0.316 ns once routed (the builder had 0.144 ns), and an
SRAM's ``A_CLK`` saw 0.300 ns of transition at the end of a long wire. With the clock-tree check
run on the ECO's output in the trial folder, 240 um (K) spread them 0.272 ns and overflowed one
track, while 200 um (L) routed without overflow and met the check at the slow and fast corners:
2.112 ns of insertion and 0.246 ns of skew at the slow corner. L's settings are the grade's
layout, recorded in r14.

What was not tried
------------------

No RTL change was needed: every path closed in the implementation, so the per-lane copy of the
control registers in the specification stays a fallback. The macro placement and the slice plan
are the release's. No trial moved a macro.
