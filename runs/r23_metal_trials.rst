r23: release 1.4 trials, the metal-only ECO
===========================================

The ECO stage (``metal/eco.tcl``) read release 1.3's routed database (DEF 55990312..., the layout
of r21 and r22), moved 29 pins onto 8 spares and rerouted incrementally, in about 5 s at 8
threads. Every run below used that stage's output. Failed runs are kept here because each
decided something.

The ECO stage
-------------

.. code-block:: text

   metal: 29 pin moves read from metal/connections.txt
   metal: 8 spares used, 25 nets touched
   antenna violations after routing: 0
   metal figures: cells added 0, removed 0, moved 0, resized 0; nets with new wire lengths 37, of them clock tree nets 7

The detailed router's first pass left 16 violations, which its next pass cleared. Its own timer
read the same worst slacks before and after (setup +0.396 ns, hold +0.131 ns), so the ECO's paths
are not among the worst. ``repair_antennas -jumper_only`` was not needed.

First layout: the ``irq`` multiplexer on the wrong input
---------------------------------------------------------

The first connection list put ``irq_q``'s old next state (``_23533_``) on the multiplexer's
``A0`` with ``S`` on ``_00038_``, taken as the snapshot acknowledge. A full sign-off of that
layout (``signoff run signoff/tdi_corrector_metal.toml``) failed:

.. code-block:: text

   FAIL  equiv   fail registers: 1 of 3666 registers' next states differ from the synthesised netlist: u_ahb_regs.irq_q
   FAIL  rtl     fail registers: 1 of 3666 registers' next states differ from the RTL: u_ahb_regs.irq_q
   FAIL  gatesim fail final/test=framing_errors,seed=3: ... irq = 0 with EVENTS 17 and IRQ_ENABLE 02
   FAIL  bench   7 of 16 items passed: BENCH FAIL workload: EVENTS = 08, expected 18

The acknowledge synchronizer resets to 1, and synthesis maps it on a register that resets to 0,
so that register holds the complement and ``_00038_`` is high while the acknowledge is low (design
review R54). The list now puts ``_23533_`` on ``A1`` and leaves ``A0`` tied low. The same run's
``frozen``, DRC, LVS and antenna checks passed, and every other tapped net was checked for a
complement register. The bench failures came from the patch, which then held the RTL alone
(R53): the bench's model still set ``EVENTS.PARTIAL`` with every partial line.

Second layout
-------------

``--only equiv,rtl,frozen`` on the corrected layout (DEF 2d00275f..., GDS 1caeacc7...) passed all
three: ``equiv`` in 28 s with the spare register paired with ``u_sequencer.full_seen_q``, and
``rtl`` with 388 of 13,147 compare points on random cycles, the multipliers as before.

A full sign-off with the patched bench then passed 28 checks and stopped on ``frozen``: the start
DEF was being rewritten while the check read it (``DEFPARS-6002: Incomplete def file``). A checks
run started beside it with 3 threads had redone release 1.3's spare stage, whose stamp holds the
command line and so its thread count. The stage wrote the same DEF (55990312...) again. Runs now
keep to 8 threads. The next full run passed 30 checks and failed only ``record``, since
``runs/signoff.csv`` had no row for the configuration yet (r24 adds it).

The bench
---------

The patched bench went through three rounds, each checked with the sign-off bench
(``--only design,bench``) and the mutant script:

* First round: the model's ``EVENTS`` rule, an ``irq`` monitor and directed checks in
  ``ahb_regs``. 16 of 16 on the release 1.4 RTL, 7 of 16 on release 1.3's. Of 28 mutants of the
  changed lines, 24 were killed, m20 (the register without reset) and m26 (``irq`` masked with
  the request instead of the acknowledge) were accepted with reasons, and m02 (cleared while
  stopped) and m21 (the snapshot cycle's old term) survived.
* Second round: a stop timed so that a partial line drains after it (kills m02), and snapshots
  aimed at the end of warm-up lines (kills m21). Three deliberately broken copies of the bench
  (stop too late, aim one cycle off, a margin that hits no line end) failed with their own
  messages. m26 still survived.
* Third round: ``irq`` must still show the events in the first wait states of a ``SNAPSHOT`` write,
  before its acknowledge can have crossed (kills m26, which was then taken off the accepted list).

``make metal-mutants`` now ends ``26 of 28 killed by a sign-off run, 1 only with the late
synchronizer, 1 accepted, 0 survived``. m23, the release 1.3 ``irq`` without the mask, is killed
only in the two runs with the late events synchronizer (``metal/late_events_sync.sv``), which
sign-off's bench cannot hold because the bench may not reach into the design. m20 is argued
equivalent at the ports, not proved.

``make metal-bench-release13`` runs the bench on release 1.3's RTL (11 of 14 runs fail, first
``EVENTS.PARTIAL set by the partial lines after a start``) and on release 1.4's sequencer with
release 1.3's register file (only the two late-synchronizer runs fail: ``irq = 1 in cycle 0 from
the last data-phase cycle of a SNAPSHOT write in a quiet block``). Without the late synchronizer,
release 1.3's ``irq`` already falls before the write's last data-phase cycle in simulation: the
fault of release 1.3 needs an events synchronizer that resolves one cycle later than the
acknowledge's, which the specification allows.

Review and the drain
--------------------

The review of the plan found R53 to R59 (design review). R56, a restart while the old run's last
line drains, led to ``make metal-drain``: over 8 ``hclk`` phases and 12 stop offsets at 120 MHz
the stop-to-start gap was at least 15 ``clk`` cycles and the drain at most 14, so no line of the old
run left after a restart. At 60 MHz an old-run full line left after the restart in 15 of 96 runs
and the warm-up line then set ``EVENTS.PARTIAL``, as the interface specification warns.

Not tried
---------

A different clock leaf or a new leaf buffer for the register (the specification gives why
group 14's register on ``clknet_leaf_167_clk`` was chosen). The layout needed no second attempt on
any target of the release, so no alternative was laid out.
