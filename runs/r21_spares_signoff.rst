r21: spare build, sign-off
==========================

The spare build of commit 13f4e6d, the layout of release 1.3: release 1.2's routed database with
32 spare groups inserted by ``spares/insert.tcl`` (plan and trials in r20). It was made with
``make spares-gds`` at 8 threads on cores 0 to 7, checked with ``make spares-checks spares-check
spares-port-buffers spares-power spares-compare-lef``, and signed off with ``signoff run
signoff/tdi_corrector_spares.toml --record`` (cores 8 to 14, 466 s), which wrote the build's row
of ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS tdi_corrector_spares: 30 passed; not applicable: rebuilt, levels, faults, record

Every own check passed: the slice, read-data and floorplan checks on the routed DEF (64 spare
flops counted apart from the chains), the clock-tree check at every corner and mode, the reset
tree, SRAM input hold, routed paths, TopMetal2, utilization, the three view checks, the port
cells, the feed points, the LEF comparison, the reset X simulation on the RTL and the routed
netlist, the scan flush through all eight chains, and the spare check.

Figures against release 1.2
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (r18)
     - Release 1.3 (r21)
   * - Setup slack, func, slow
     - +0.496 ns
     - +0.495 ns
   * - Hold slack, fast
     - +0.131 ns
     - +0.131 ns
   * - Shift setup, slow
     - +6.363 ns
     - +6.363 ns
   * - ``clk`` skew and insertion, slow (margin to 0.25 and 3.0 ns)
     - 0.232 and 2.977 ns (18 and 23 ps)
     - 0.233 and 2.977 ns (17 and 23 ps)
   * - ``clk`` skew and insertion, fast
     - 0.089 and 1.206 ns
     - 0.090 and 1.206 ns
   * - ``hclk`` skew and insertion, slow
     - 0.058 and 0.994 ns
     - 0.058 and 0.995 ns
   * - Power at the workload (typical)
     - 61.558 mW
     - 61.572 mW
   * - Static IR drop, four strap pairs
     - 1.00 mV (0.08%)
     - 1.00 mV (0.08%)
   * - Starting utilization (floorplan check)
     - 54.39%
     - 54.39% (54.78% with the spares)
   * - Routed utilization
     - 57.5%
     - 57.9% (57.51% without the spares)
   * - Mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - Lines and branches covered
     - 99.2%, 98.6%
     - 99.2%, 98.6%

The tree's cells, places and sinks are release 1.2's (``[frozen] clock_tree``, 0 changes), but
the router rerouted 10 of its nets around the new tie nets. The ``clk`` skew at the slow corner
rose by 1 ps, so the tree now keeps 17 ps of skew and 23 ps of insertion below the targets.

Insertion
---------

.. code-block:: text

   spares: 672 cells in 32 groups, farthest 28.1 um from its group's centre
   spares: 1478 fill cells gave way, 897 placed again in what was left
   spares: 160 tie nets to route
   antenna violations after the spares: 0
   spares: 10 clock tree nets among those with new wire lengths
   spares figures: cells added 672, release cells removed 1046 (fill included), release cells moved 0, nets with new wire lengths 386

Sign-off's ``[frozen]`` table against release 1.2 kept ports, pins, pin order, outline,
placement, clock tree, logic and the layers TopVia1 and TopMetal1, each with 0 changes, and
counted 640 cells added, 0 removed, resized or moved, and 463 nets rerouted.

Spare check
-----------

.. code-block:: text

   groups: 32 complete of 32; spares 512 (1.92% of 26728 synthesized cells) and 160 tie cells
   reach: 3665 registers, farthest 240.9 um from its nearest complete group (u_datapath.u_line_accum.line_data_q[48]$_DFF_P_, spare_g09; limit 250 um)
   area: spares and ties 10161 um2, 0.39% of the core; utilization 57.51% without them, 57.90% with them
   starting utilization: 54.39% of the design's own cells, 54.78% with the spares
   PASS spare check

For each group the check also lists the nearest clock leaves and reset net with room for one more
load. A gated ``clk`` leaf with room lies within 155 um of every group and a reset net within
103 um, while a free ``clk`` leaf with room lies within 250 um of 14 of the 32 groups. The
register file's group (``spare_g01``) has a free ``hclk`` leaf with room 106 um away. The check's
broken cases (a group missing a NOR gate, an input cut from its tie, a spare moved by one site, a
register out of reach) each fail for their own reason (``make spares-check-bad``).

Power
-----

Split by ``flow/power_breakdown.py`` against r18:

.. list-table::
   :header-rows: 1

   * - Class (mW)
     - Release 1.2 (r18)
     - Release 1.3 (r21)
     - Change
   * - Clock network
     - 9.777
     - 9.781
     - +0.004
   * - Registers
     - 16.011
     - 16.013
     - +0.003
   * - Logic
     - 12.480
     - 12.487
     - +0.007
   * - SRAM macros
     - 23.290
     - 23.290
     - 0.000
   * - Total
     - 61.558
     - 61.572
     - +0.013

The 672 spare and tie cells draw 0.12 uW together, all leakage (sign-off's table of instances).
The rest of the change is switching on the rerouted nets.

Worst paths
-----------

``runs/r21_worst_paths.rst`` is generated by ``checks/worst_paths.py`` from this run. The worst
setup path is release 1.2's, a tap multiply in lane 1 (+0.495 ns). The ``fy`` broadcast into
lane 3's blend is second at +0.515 ns (+0.534 ns in r18), one of the paths whose wires the router
moved. The worst hold path is the kernel table's request into the kernel SRAM's enable, +0.131 ns
at the fast corner, as in r18.

The surviving mutant and the window assertions
----------------------------------------------

``make prove-queue-head`` proves that the low-power sequencer gives the same outputs at every
step from reset when its queue head clears to 2 in place of 0 while stopped, the control mutant
that survives the locked testbench (sign-off's survivor 97 above). The miter runs the patched
sequencer and a mutant copy on the same inputs, with two proved invariants: every other register
and gate latch is equal, and the mutant's head is the original's plus 2 with its entry i+2 equal
to the original's entry i. All four entries are compared, not only the valid ones, because
``kernel_phase`` loads every cycle from the head entry's buffer bit. The proof passes by
k-induction at depth 3 in about 1 s. Two observable variants end in counterexamples
(``make prove-queue-head-bad``): the count kept while stopped (step 14) and a wrong reset value
in entry 2 (step 12). The proof covers the sequencer alone at RTL, not scan shifting of the
netlist.

The window file's operand assertions ``a_window_word`` now run in the sign-off simulator too. A
minimal case (``tests/cases/past_sampling``, ``make past-sampling-case``) showed that the
sign-off simulator gives every generate scope the first scope's ``$past`` history of a name that
all of them declare, so each check read lane 0, tap 0's select. The gated lane clock is not the
cause. The assertions now name their operands from the module scope. In sign-off's bench on the
patched RTL all 16 items pass with the assertions on, and with a select one word off all 12 runs
fail on ``a_window_word`` in both simulators. Synthesis of the patched RTL gives release 1.2's
netlist byte for byte (51093a2a...).

IR drop with the sparser strap plans
------------------------------------

Each plan ran as ``signoff run signoff/tdi_corrector_spares.toml -D straps=-PLAN --only ir``, one
run a plan:

.. list-table::
   :header-rows: 1

   * - Plan
     - VDD drop
     - VSS drop
   * - four
     - 1.00 mV (0.08%)
     - 0.77 mV (0.06%)
   * - two
     - 1.08 mV (0.09%)
     - 0.87 mV (0.07%)
   * - edges
     - 1.46 mV (0.12%)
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

Every plan gives release 1.2's figures (r18) within 0.01 mV. These ran after the release builds
on this run's layout, the same DEF as the release's.

Not run
-------

A trial metal-only ECO that uses a spare register on each clock (design review R45 and R48).
The DRC extra rules ran once on the release GDS, recorded in r22.
