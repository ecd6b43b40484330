r06: closure on the fixed outline
=================================

This run closes the block against the limits that now also fix the outline and budget the scan
ports in function mode, and removes the weak points of r05: the reset distribution, the port
buffers that repair had moved inside, and the figures that no record named. The figures below
come from ``make signoff`` at commit 25727f7 (8 threads), which ended in ``SIGNOFF PASS`` with 30
checks passed, unless another run is named. Its layout is byte for byte that of the first full run
at commit 3127478, since only the testbench and the recorded figures changed in between.

Limits and outline
------------------

The locked limits now carry the die-area goal of the frozen outline (2,845,000 to
2,845,050 um2) and the scan ports' 4.0 ns budget in function mode, so the configuration's own
``scan_*`` entry was removed. The floorplan settings now hold the die (3,373.44 x 843.36 um) and
the core margin as fixed figures, and the floorplan databases came out byte for byte as before.
The floorplan-target check fails on any other die or core, which a 4:1 case off the outline
showed (``FAIL outline: die (0.00, 0.00) to (3360.00, 840.00) um``). Sign-off's goal reads
2,845,024 um2.

Reset distribution
------------------

In r05 repair had strung up to 24 buffers along the 709 loads of the synchronized ``rst_n``,
so the farthest reset pin saw the release 5.0 ns after the bypass mux. ``flow/reset_tree.tcl``
now builds the distribution from the floorplan ahead of repair. It takes out the buffers in front
of the loads, halves the loads along the longer side of their spread until each leaf holds at
most 8, puts a buffer at the centre of each group and builds four levels up to the mux. The two
synchronizer stages and the mux move to the load centre (1,988, 350 um). Two delay cells between
the last stage and the mux's function input centre the release in the cycle, because without them
the fast corner's removal slack stayed at +0.43 ns. The tree is dont_touch, so no later repair
restrings it. The release still lands within the cycle (recovery is met), so the release latency
of the interface specification is unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r06
   * - Depth (buffer levels)
     - 24
     - 4
   * - Buffers, largest fanout
     - 155, 8
     - 147 (128 ``buf_4``, 16 ``buf_8``, 3 ``buf_16``), 8
   * - Insertion from the mux, slow
     - 0.663 to 5.014 ns
     - 0.763 to 0.896 ns
   * - Insertion from the mux, fast
     - 0.252 to 1.907 ns
     - 0.304 to 0.354 ns
   * - Recovery from ``u_reset_sync``, slow / fast
     - +2.180 / +5.792 ns
     - +4.863 / +6.726 ns
   * - Removal from ``u_reset_sync``, slow / fast
     - +1.260 / +0.437 ns
     - +2.186 / +0.894 ns

Recovery and removal are sign-off's (``timing/func``). The tree figures come from
``checks/reset_tree.tcl`` on the routed database with the layout tool's SPEF, which is also how
the r05 column was measured. Shift mode holds ``rst_n`` inactive, so sign-off times no recovery
there. Timed in function mode with ``scan_mode`` forced to 1 against the 8.333 ns bound on
``rst_n`` (a trial analysis on the layout of the tree's first trial, not a sign-off mode), the
bypass path had -0.047 ns in r05 and +6.389 ns with the tree. The worst removal of the whole
block is now on ``hresetn`` (+0.146 ns fast, ``u_ahb_regs.hrdata_q[4]``), which is untouched.

Port buffers
------------

The new Liberty check found ``enc_y[6]`` 43 ps off the routed block. Timing-driven global
placement had buffered 91 port nets from cells far inside, so ``buffer_ports`` found them
buffered already, and ``enc_y[6]`` drove 1.56 mm of wire before its first buffer. Repair now takes
out such buffers (more than 50 um from the pin) before ``buffer_ports`` and then holds every
signal port's net. The router lifts the hold only to connect the port diodes. Holding the port
nets during global placement as well was tried first. It moved the placement and overflowed
global routing by 2 tracks, so it was dropped. The models now agree with the block within 9 ps
on every port at both corners.

Sign-off
--------

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 7 (all): rtl/tdi_datapath.sv:50: u_datapath.ctl_word_q is never reset
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS tdi_corrector: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r06
   * - Setup slack, func, slow
     - +0.213 ns
     - +0.499 ns
   * - Hold slack, func, fast
     - +0.133 ns
     - +0.121 ns
   * - Setup slack, shift, slow
     - +6.085 ns
     - +6.008 ns
   * - Cells placed (with fill and diodes) / cell area
     - 33,648 / 520,987 um2
     - 33,677 / 520,163 um2
   * - Utilization, wire length
     - 56.8%, 3.13 m
     - 56.8%, 3.15 m
   * - Router and DRC markers, LVS
     - 0 / 0, clean
     - 0 / 0, clean
   * - Power at the workload
     - 70.8 mW
     - 70.2 mW
   * - Static IR drop, four strap pairs
     - 0.07% (0.85 mV)
     - 0.07% (0.86 mV)
   * - SRAM input hold, slow / fast
     - +0.381 / +0.136 ns
     - +0.394 / +0.145 ns

The first full run (commit 3127478) failed two checks. ``record`` failed because setup had moved
from the recorded +0.213 ns, and ``runs/signoff.csv`` was brought up to this layout. ``gatesim``
failed three reset runs on both netlists after the ``STATUS`` monitor was added. Verilator had
dropped a falling edge of ``hresetn`` because a wait on that port began in the same evaluation
pass, so a register-file register behind a clock gate that was off during the reset kept its
value. The RTL lost the same edge but recovered at the next ``hclk`` edge. The bench now starts
that stream on an event, and an edge audit fails any run whose simulator lost a clock edge or a
reset fall (it fails all three runs on the old bench). Mutants stayed at 29 of 30, with 20 of 20
in control logic.

Worst paths
-----------

``runs/r06_worst_paths.rst`` is generated by ``checks/worst_paths.py`` from this run's sign-off
reports. It lists the ten worst setup paths of function mode at the slow corner, the ten worst
hold paths at the fast corner and the worst of shift, with start, end, group and slack. The
classes are as follows.

- Select fan-out into a lane (+0.499 ns, ``ctl_valid_q[8]`` to lane 0's ``tap_q``, and +0.656 ns,
  ``ctl_a_odd_q[2]`` to lane 0's ``fetch_b_q``). A control bit fans out to every tap or fetch
  register of a lane, 760 um wide, through x1 buffers and inverters with slews of 0.7 to 1.1 ns
  and a 356 fF load. It takes 6.3 ns of the cycle. Repair with a tighter data slew or
  capacitance bound would upsize those drivers, and that would be tried next.
- Interpolator products (+0.690 to +0.831 ns, ``tap_q`` to ``product_q``). A one-cycle multiply
  of about 30 levels of x1 cells plus the scan flop's 0.44 ns setup. Upsizing on the lane
  multipliers with a setup margin would be tried next. With the RTL frozen, no pipeline stage can
  be added.
- Hold at the AHB inputs (+0.121 ns, ``hwdata[1]`` to ``table_wdata_q[25]``). The minimum input
  delay is 0 and the path is the port buffer alone. A hold margin on those inputs, or a positive
  minimum delay agreed with the chip, would be tried next.
- Hold on the scan neighbours (+0.138 to +0.145 ns, a flop's Q straight to the next flop's
  ``SCD``), where the capture clock comes later than the launch. Stitching by clock-tree leaf after
  the tree would be tried next.
- SRAM inputs (+0.145 ns at ``u_kernel_mem`` ``A_REN``) against the macro's hold time.
- Shift (+6.008 ns) is bound by a ``set_max_delay`` crossing (``refused_q`` to ``hrdata_q``) and
  has the same hold paths as function mode.

Clock trees
-----------

``make check-clock-tree`` now reports both clocks in each mode and corner (``clock_tree.txt`` in
the layout's logs). Insertion is the latest late arrival at a register's clock pin, and skew is
that minus the earliest late arrival, with the layout tool's SPEF.

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Registers
     - Insertion (ns)
     - Skew (ns)
   * - ``clk``, slow
     - 3,347
     - 2.743
     - 0.247
   * - ``clk``, fast
     - 3,347
     - 1.116
     - 0.089
   * - ``hclk``, slow
     - 278
     - 1.222
     - 0.048
   * - ``hclk``, fast
     - 278
     - 0.522
     - 0.019

Sign-off measures differently: its ``clock_arrival`` is the mean over the registers of each
register's midway latency (between early and late arrival), and its ``clock_skew_ns`` the spread
of those midway latencies, with its own extraction. For ``clk`` at the slow corner that reads
2.527 ns and 0.248 ns. The README keeps the check's measure, because the specification's targets
are held by that check. In r05 the same two measures read 0.212 / 2.62 ns and 0.181 / 2.43 ns.

``clk`` skew rose from 0.212 to 0.247 ns against the 0.25 ns target, so it now passes with 3 ps
to spare. The latest registers are behind the row memories' read-data clock gates, about one
buffer delay after the mean, and the plain tree itself spreads over 0.218 ns. Three trials were
judged on routed layouts and dropped. A tighter bound for the tree builder (``-max_skew 0.10`` and
``0.07``) raised insertion to 3.9 and 3.7 ns and skew to 0.311 ns. Moving the 11 latest clock
gates one level up the tree brought those registers in, but loaded the parent nets, and the
BIST read-data registers became late, which left skew at 0.277 ns. The margin on skew is the
weakest figure of this layout.

Views
-----

``make views`` now writes the SDC of both modes and a finished LEF besides the Liberty, netlist,
SPEF and GDS, and three checks run ahead of sign-off (``checks-views``). The SDC of each mode reads
back against the routed netlist with all 2,436 (func) and 2,438 (shift) objects found. The LEF's
352 pins match the DEF, with antenna gate areas of 0.109 to 1.451 um2 on 158 inputs. Each Liberty
model, timed in a wrapper with the block's port constraints, agrees with the routed block within
9 ps on 656 port checks at each corner (largest: setup at ``bist_rdata[5]``, -8.9 ps, slow).

DRC extra rules
---------------

The kit's extra rules ran once, outside CI, with ``signoff/tdi_corrector-extra_rules.toml``
(``--only drc``): on the r05 layout in 1,542 s, and on this layout in 1,563 s. Both passed with
no marker in any of the main, front-end, back-end, well and six extra-rule decks. Density was not checked, since fill
belongs to the chip.

Picture
-------

``doc/images/units.png`` is the placed layout with routing and grid hidden and the cells
coloured by unit (``make unit-image``). Only registers carry unit names, so the other cells
take the unit that most of the registers they feed or are fed by belong to, and repair and clock
buffers stay grey. ``doc/images/layout.png`` is the routed layout of this run.
