Design review
=============

The plan was reviewed before design work by working concrete cases through it against the
requirements and the kit's data: areas and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own hazards. Each finding below
was shown with a failing case and fixed in the plan, and the specification states the result.
Bench runs are named by their ``+test`` argument, and their results are those of the routed
sign-off (r05).

.. list-table:: Findings on the plan
   :header-rows: 1
   :widths: 8 30 8 27 27

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With ``xi`` = 0, tap 0 of lane 0 takes pixel 4w-1, which is lane 3 of word w-1, about
       2.5 mm away, in the multiplier's cycle. Every ``xi`` and the edge replication make every
       lane read all four lanes.
     - serious
     - Window registers, then a select stage into per-lane operand registers as a cycle of its
       own, then the multipliers.
     - Window select crossing at +2.511 ns after placement (r03). ``+test=kernel_edges`` (all 16
       values of ``xi``, edge replication at both row ends) passes.
   * - R2
     - The accumulator's write register cannot sit both next to the macro and in its slice (lane 0
       bit 0 near x = 26 um, its data pin on bank 1 near x = 1,718 um), so about 120 registers
       fail the slice check. Tap registers and fraction bits had no column.
     - serious
     - ``acc_wdata_q`` is a slice register and its wire to the pin is a cycle of its own. One table
       gives every datapath register's column.
     - Slice check passes after placement (r03) and on the routed DEF (r05).
   * - R3
     - Frame f is dropped, so line f-7 never leaves and later lines shift. Slot f mod 8 still holds
       stages 0 to 6 of line f-8, sweep f+1 adds to it, and a uniform pixel of 4,000 leaves as
       46,464 after wrapping.
     - serious
     - Every frame that resolves while running advances the schedule unless four passes already
       wait, an unswept frame gets an accumulator-only pass, and a slot with count 0 is written
       without being read.
     - ``+test=framing_errors`` passes.
   * - R4
     - With ``hresetn`` released through a synchronizer, the slave is still in reset at the
       master's first address phase, and the transfer is lost with OKAY.
     - serious
     - ``hresetn`` is used directly and timed as an AHB input.
     - ``+test=ahb_regs`` passes (after ``hresetn``, after ``rst_n`` and after both).
   * - R5
     - With toggle handshakes, after an odd number of table writes req = ack = 1. ``hresetn``
       alone drops req and the ``clk`` side writes cleared data. ``rst_n`` alone replays the last
       control write. A reset in the capture cycle mixes an entry.
     - serious
     - Four-phase level handshakes that act only while the receiver's acknowledge is low, held
       data without reset, each side aware of the other's reset, ERROR toward a domain in reset,
       reload of the control copy after ``rst_n``, a minimum reset length of 100 ns.
     - ``+test=reset_table`` (two seeds) and ``+test=reset_control`` pass.
   * - R6
     - Switching ``A_BIST_EN`` while the writer or the accumulator tail is active breaks the
       macro's idle rule. A table write during BIST completes with OKAY and does nothing.
     - serious
     - ``bist_port`` owns the switch and holds every enable low around each change. The writer
       drops frames, table accesses get ERROR, the session clears ``TABLE_VALID``.
       ``A_BIST_CLK`` shares ``A_CLK``'s net. ``rst_n`` must not be asserted during a session,
       because it drops ``A_BIST_EN`` at once.
     - Wrapper assertion on the idle rule, active in every run. ``+test=bist`` passes.
   * - R7
     - Entry p holds [0, 1024, 0, 0] and software writes [-64, 576, 576, -64] as two 32-bit
       halves. A sweep between the two SRAM writes uses [-64, 576, 64, 0] for a whole frame.
     - serious
     - The low half is held in the register file and the whole entry is committed in one
       handshake on the high write. A sweep uses the entry as read at its start.
     - ``+test=table_race`` passes.
   * - R8
     - A loop hop at -0.40 ns passes the -0.42 ns gate after placement, then loses about 0.25 ns
       to the tree's skew and OCV and more to routing. The loop can take neither a sixth cycle
       (same bank) nor a seventh (over the cap of five).
     - serious
     - The SRAM reads and the loop's four register hops must show +0.4 ns after placement, and
       the rest -0.42 ns.
     - Placement run record r03 (SRAM reads +0.991 ns or more, loop hops +2.720 ns or more).
   * - R9
     - At ``LANES`` = 2 (about 350,000 um2 of cells) the core is about 3,197 x 754 um, and four
       row memories with halos need 3,178 um before the pixel gap.
     - serious
     - The plan states the cell-area condition for ``LANES`` = 4 and a ``LANES`` = 2 floorplan
       (one row memory in the south band, kernel SRAM over an accumulator) that is reviewed again
       before use.
     - Trial synthesis run record r01 (443,581 um2 of cells counted as scan flops, ``LANES`` = 4
       kept), with the outline in r02.
   * - R10
     - Hold at ``A_ADDR``, ``A_DIN`` and ``A_BM`` is up to 1.38 ns at the slow corner and 0.64 ns
       at the fast. A register 20 um away misses it by about 0.4 ns.
     - minor
     - The budget counts one delay cell for each SRAM input driven from close by, about 500.
     - Hold at every SRAM input after the tree is +0.381 ns slow and +0.136 ns fast (r05).
   * - R11
     - The read-path budget used a flop setup of 0.15 ns. The reset scan flop needs about 0.33 ns,
       so the margin is 0.8 ns, not 1.0.
     - minor
     - The budget uses 0.33 ns.
     - The specification's timing budget (section SRAM read).
   * - R12
     - Lane 3's data travels about 1.65 mm to the line output port registers in the free stretch
       of the south edge.
     - minor
     - A full-cycle crossing of its own.
     - Line output crossing at +5.770 ns after placement (r03).
   * - R13
     - Read like the X and Y formats, "signed 1.10" is 11 bits and cannot hold unity, and a signed
       13-bit blended operand reads 6,000 as negative.
     - minor
     - Taps are signed 2.10 in 12 bits with unity at 1024. Products are unsigned 13-bit by signed
       12-bit.
     - ``+test=kernel_edges`` passes.
   * - R14
     - A short frame followed early by the next was dropped although a buffer was free, because
       the rule looked at the active sweep.
     - minor
     - Buffers are free, filling or full, and a frame is dropped only when none is free.
     - ``+test=framing_errors`` passes (the short frame in each buffer).
   * - R15
     - Row 7 with 130 words wraps to word 0 and writes into the buffer being swept.
     - minor
     - Extra words are dropped and counted, and the frame is kept.
     - ``+test=framing_errors`` passes.
   * - R16
     - A sample 20 cycles after the frame's last word arrives after the sweep has started, and no
       rule binds it to a frame.
     - minor
     - A frame's sample is the last one between its start of frame and the start of its sweep.
       With none, the previous sample is reused and counted.
     - ``+test=encoder_enable`` passes.

A later review of the plan's enable, reset and BIST rules found four more cases, and the review of
the counter change for release 1.1 one more (R21).

.. list-table:: Later findings
   :header-rows: 1
   :widths: 8 30 8 27 27

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R17
     - The block is disabled with lines in flight and enabled again. The old slot counts survive,
       so the new frames' rows are added to old line sums.
     - serious
     - Slot counts are cleared and both buffers freed whenever the block starts running.
     - ``+test=encoder_enable`` passes.
   * - R18
     - ``rst_n`` asserts during a kernel SRAM write and damages the entry, while ``TABLE_VALID``
       on ``hclk`` survives, so the block runs on the damaged table once its control copy is
       reloaded.
     - serious
     - ``rst_n`` clears ``TABLE_VALID`` through the ``hclk`` side's view of the ``clk`` domain's
       reset.
     - ``+test=encoder_enable`` and ``+test=ahb_regs`` pass.
   * - R19
     - BIST overwrites the row and accumulator memories while lines are in flight and their slot
       counts stay valid, so the first lines after the session carry test patterns.
     - serious
     - BIST entry stops the block (the pass is abandoned, buffers freed, counts cleared), and the
       session clears ``TABLE_VALID``.
     - ``+test=bist`` passes.
   * - R20
     - A ninth row after a full frame makes the frame malformed after its sweep has begun, and
       frees the buffer being swept.
     - serious
     - The frame is judged at the last word of its eighth row, and later rows are dropped and
       counted as overrun.
     - ``+test=framing_errors`` and ``+test=replay_framing`` pass.
   * - R21
     - Release 1.0 wraps every counter, so after 65,536 dropped words ``CNT_OVERRUN`` reads 0
       again and a flood of errors between two snapshots can read as none.
     - serious
     - In release 1.1 the five error counters hold at 65,535 until ``rst_n``, and an event at a
       held counter still sets its ``EVENTS`` bit. ``CNT_FRAMES`` and ``CNT_LINES`` still wrap.
     - ``+test=framing_errors`` passes on the release 1.1 RTL in the ECO sign-off's bench check,
       and fails on release 1.0's (``CNT_OVERRUN`` = 0, expected 65535). It covers these cases on
       ``CNT_OVERRUN``:

       * 65,534 and one dropped word gives 65,535, and one more leaves 65,535 with
         ``EVENTS.OVERRUN`` and ``irq`` set, each read from a snapshot.
       * A snapshot in the middle of a stream of 4,000 dropped words at the held counter reads
         65,535.
       * ``rst_n`` clears the held counter to 0, and a ninth row then counts 128.

       Only ``CNT_DROPPED`` can see two events in one cycle, when a frame without a buffer meets
       a full queue, and it counts them once. ``+test=framing_errors`` has a directed case for
       this, at low counts only. No other counter comes near 65,535 in the bench. The counter-hold
       proof (make prove-counter-hold) covers every counter at 65,534 and 65,535, ``CNT_DROPPED``
       with two events in one cycle there, and the wrap of ``CNT_FRAMES`` and ``CNT_LINES``. For
       all of these but ``CNT_OVERRUN`` it is the only cover.

A review of the 135 MHz grade's plan by a reviewer who had no part in it, given the statement of
work, the specification and the release records, found ten more cases (R22 to R31). R32 was found
while building the grade. The grade's routed figures are in its run records (r13 for the trials,
r14 for the final run).

.. list-table:: Findings on the 135 MHz grade
   :header-rows: 1
   :widths: 8 30 8 27 27

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R22
     - Hanging the SRAM clock pins higher on their branches loads the nets above them. In r06,
       moving 11 clock gates one level up raised the ``clk`` skew from 0.247 to 0.277 ns, and the
       target is 0.25 ns (0.225 ns routed in r08). The move also changes the transition at
       ``A_CLK``. The read's 6.60 ns assumes 0.35 ns, and at the table's edge (0.595 ns) the arc
       is 6.68 ns.
     - serious
     - The grade's tree is judged on the routed layout by the clock-tree check (skew 0.25 ns,
       insertion 3.0 ns and the lead window, in every mode and corner) and by sign-off's clocks
       check (clock-pin slew at most 150 ps at the typical corner). The tree builder's repeaters
       are every 200 um instead of 160 um, because a routed trial with 160 um reached 3.095 ns of
       insertion and 0.243 ns of skew, and 240 or 320 um spread the routed registers by 0.272 and
       0.316 ns (r13).
     - The clock-tree check (make grade-checks, check-clock-tree) and the grade's sign-off
       (clocks, slack), with the figures in r14.
   * - R23
     - The grade's SRAM input hold rows leave out the register clock's half of the skew (0.13 ns)
       and the unshared OCV (0.10 ns) that the ``rdata_q`` row counts. With them ``A_DIN`` is
       0.54 ns short at the slow corner, and one delay cell (0.58 ns) leaves +0.04 ns, not +0.27.
       At the fast corner the enables go from 0.04 ns to spare to about 0.04 ns short, and
       ``A_ADDR`` at the largest hold in the tables (1.38 ns) is 0.87 ns short at the slow corner.
       Setup into the SRAM inputs loses the same 0.23 ns (6.77 ns at ``A_ADDR``, not 7.00).
     - moderate
     - The hold table and the SRAM input setup figures of the grade (sections Hold with the lead,
       and SRAM inputs and the accumulator loop) count both terms at both corners, 0.13 + 0.10 ns
       slow and 0.04 + 0.04 ns fast. Each address and data pin needs about one delay cell, two
       where the largest hold applies, and the enables may need one at the fast corner. Hold
       repair after the tree pads every pin to 0.1 ns.
     - The SRAM input hold check on the grade's routed layout, slow and fast (make grade-checks,
       check-sram-hold), and sign-off's hold check.
   * - R24
     - The lead window's lower end, 0.40 ns, leaves the 512x64 read +0.05 ns by the
       specification's allowances, below the 0.1 ns that the repairs aim for, and the clock-tree
       check passes it.
     - moderate
     - The window stays at 0.40 to 0.60 ns as a guard on the tree stage. The read's own margin is
       judged on the routed layout by sign-off's setup check, and the run record gives each
       SRAM's lead and read slack.
     - The grade's sign-off (slack), with each SRAM's lead and read slack in r14.
   * - R25
     - The fetch select (``ctl_a_odd_q[2]`` to lane 0's ``fetch_b_q``) is not in the broadcast
       budget. It reaches about 1.8 mm, not 1.6, and showed +0.656 ns routed in r06 and +0.756 ns
       in r08, which is -0.27 and -0.17 ns scaled to 7.407 ns.
     - moderate
     - The broadcast table (section Control broadcast and multiplies) has a fetch select column:
       1.8 mm at 0.55 ns/mm, three fan-out levels, and its XNOR, four-way mux and load mux. The
       per-lane copy fallback names its select bits (``ctl_buffer_q[2]``, ``ctl_a_odd_q[2]``,
       ``ctl_same_q[2]``).
     - The grade's routed worst-path table (r14) and sign-off's slack.
   * - R26
     - The plan does not show the grade's starting utilization. The floorplan check holds it
       within 54 +/- 0.5% of the fixed core, which caps the cells counted as scan flops at about
       461,700 um2, and synthesis at 7.407 ns gives larger cells.
     - moderate
     - The grade's floorplan report gives 446,268 um2 of cells counted as scan flops and 53.91%
       starting utilization (release: 444,457 um2 and 53.84%), and section Floorplan and clock
       plan says so.
     - The floorplan-target check on the grade (make grade-checks, layout-checks).
   * - R27
     - The loop hop margins are placed figures (r03) less 0.926 ns. Routing took 0.6 ns from the
       add hop in r05 (+2.720 ns placed, +2.112 ns routed), so it keeps +1.19 ns at 7.407 ns, not
       +1.79.
     - moderate
     - The loop hops in section SRAM inputs and the accumulator loop are r05's routed slacks less
       0.926 ns, and less the lead and a delay cell for the last hop. They keep +1.19 ns or more,
       so all four stay positive.
     - The routed-paths check on the grade (make grade-checks, check-routed-paths) and sign-off's
       slack.
   * - R28
     - The plan says all seven SRAMs must move, but the kernel SRAM's 64x64 read keeps about
       +1.08 ns at r08's smallest lead.
     - minor
     - The kernel SRAM moves too, by the same rule, because its inputs keep more than 5 ns and one
       rule for all seven keeps the tree stage and its check simple. The specification says that
       all seven move and only the six 512x64 macros need it.
     - The clock-tree check holds all seven SRAMs to the lead window (make grade-checks,
       check-clock-tree), with the figures in r14.
   * - R29
     - The placement gate is 5% of the period, so -0.37 ns at 7.407 ns, and the grade's plan took
       the release's -0.42 ns from section Placement gates.
     - minor
     - The grade's layout settings set the gate to -0.37 ns (``target_worst_slack``), and section
       SRAM inputs and the accumulator loop states it.
     - The grade's placement report.
   * - R30
     - The plan says everything the chip sees stays, which leaves out power. It rises with the
       clock, to about 70.1 x 8.333 / 7.407 = 78.9 mW per instance from r08's figure.
     - minor
     - Section Floorplan and clock plan says that power rises with the clock, and the grade's
       measured power and IR drop at 135 MHz are in its run record and the integration notes.
     - The grade's sign-off (power, ir), with the figures in r14.
   * - R31
     - The multiply column takes the scan flop's setup as 0.33 ns, but r06 gives 0.44 ns on the
       product path, so the multiply has 6.32 ns, not 6.43. About 0.21 ns per level still holds.
     - minor
     - The multiply column of section Control broadcast and multiplies uses 0.44 ns.
     - The grade's budget (section Control broadcast and multiplies), and sign-off's slack on the
       routed layout.
   * - R32
     - The release's flow leaves each port buffer where the buffering and the repairs put it. In
       the grade's first layouts some scan and encoder port buffers sat 300 to 400 um inside
       (``scan_in[1]`` at 395 um), which showed in the abstract's antenna figures as up to
       79 um2 of Metal3 on a port net. The check written for it finds two such cells in the
       routed layout of release 1.0 and 1.1 as well: ``rst_n``'s net reaches a buffer 613 um
       inside, and ``pix_data[27]``'s a delay cell 55 um inside.
     - moderate
     - The grade places each port's buffer at its pin and locks it there
       (``port_buffers_at_pins``). Releases 1.0 and 1.1 keep their frozen layouts, so their two
       port nets stay as they are and are listed as open.
     - The port-cell check on the grade's routed layout (make grade-port-buffers: every cell on a
       port's net within 50 um of the pin, 44.7 um at most in r14) and its broken case (make
       grade-port-buffers-bad, in CI), and the grade's LEF against release 1.1's (make
       grade-compare-lef).

A review of the low-power build's plan by a reviewer who had no part in it, given the statement of
work, the specification and the release records, found eight more cases (R33 to R40). R41 was found
while building. R42 to R44 are the build's three power patches, each with the wrong patch that
its proof or assertion was seen to reject. The build's trials are in r17 and its final run in r18.

.. list-table:: Findings on the low-power build
   :header-rows: 1
   :widths: 8 30 8 27 27

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R33
     - The window file's wider select adds cells in a fixed outline. The floorplan check holds the
       starting utilization to 54 +/- 0.5%, which leaves about 17,200 um2 above release 1.1, and
       1,872 more two-input mux terms at ``sg13g2_mux2_1`` rates alone come to about 34,000 um2
       (55.2%).
     - serious
     - Section Area of the specification. Patch 1 gives every load condition its own gate and
       gates the lane pipelines too, which removes their hold multiplexers (15,700 um2), and the
       build starts at 54.39%. A trial with the first version of patch 1 started at 55.03%.
     - The floorplan-target check on the build's layout (make lp-checks), and r17's trial at
       55.03%.
   * - R34
     - The window file saves on the lane-crossing nets only if the select sits in the
       destination lane. Coded as a lane and an entry, a per-lane first stage could be placed at
       the source, and its output, a new word every cycle, would cross the block as before.
     - moderate
     - Measured rather than assumed: the select is one 25-input mux per bit on the entry code,
       and the placed layout keeps it at the destination.
     - The power check of r17's trials: the nets traced to ``window_q`` fell from 3.21 to
       0.61 mW, and no mux output appears among the busiest net sources.
   * - R35
     - The plan's 4.5 to 5.5 mW for the window counted the flops' output nets twice (in the
       flops' own power and again in the nets beyond them), left out the select that now changes
       every cycle, and gave 32 gates for 25 entries and four tap gates.
     - moderate
     - The estimate is 3.5 to 5.7 mW with those costs, 29 gates (section Measures).
     - r17: the window's flops fell from 3.11 to about 1.1 mW, its nets from 3.21 to 0.61 mW,
       and ``ctl_entry_q`` draws 0.57 mW where ``ctl_select_q`` drew 0.24 mW.
   * - R36
     - ``rst_n`` resets the write pointers but not the window, so after a reset in mid-sweep the
       stale words sit in other entries than in release 1.1, and a stage with no valid word loads
       a different stale operand. The plan's claims of equal registers in every cycle, of an
       assertion on every operand load and of a miter from corresponding states do not hold as
       written.
     - moderate
     - The claims are qualified (section What the measures keep). The second miter starts from
       any state in reset, lets ``rst_n`` fall at any time and compares valid words only,
       together with the claim that a word selected for a valid word was written after the last
       reset. The assertions check only loads whose word was written while the lane stayed
       open.
     - make prove-window-file (both proofs pass) and make prove-window-file-bad (a select one
       word off fails each proof); the assertions fail on that wrong select in simulation.
   * - R37
     - Some 45 more gated branches, and skew judged only on the unpatched build. Release 1.1
       leaves 0.025 ns of skew margin.
     - moderate
     - The tree is judged on the patched build. With the release's bound the routed skew came
       to 0.296 ns, over the target, so the build's tree is built to a tighter bound (r17).
     - The clock-tree check on the build's routed layout, every mode and corner (r18).
   * - R38
     - Reading each row once was put at "at most 2 mW"; it is about 4.2 mW. It is still
       dropped, but for area.
     - minor
     - Section Measures gives 4.2 mW and the area reason.
     - None needed.
   * - R39
     - r16 had no row in the runs table, and the tree trial named no run or corner.
     - minor
     - The runs table has rows for r16 to r18, and r17 records every trial with its corner.
     - Runs table.
   * - R40
     - The word-reset and counter-hold proofs cover modules that the patches change, and the
       plan does not run them again.
     - minor
     - Patch 1 is proved equal to release 1.1's RTL (every counter included), and patch 2's miter
       proves the datapath's operands, products and sums equal, so both proofs carry over to the
       patched sources through these equalities. Neither proof was run again on the patched
       copy.
     - make lp-equiv-patches and make prove-window-file.
   * - R41
     - In the first version of patch 2, ``window_q`` stayed an unpacked array whose entries are
       written on six or seven gated clocks. Sign-off's RTL reader took it as a memory that it
       could not map, and its register check stopped.
     - moderate
     - ``window_q`` is declared packed, with the same element numbers and bits, so its entries
       read as registers.
     - Sign-off's ``rtl`` check on the build (r18).
   * - R42
     - Power patch 1 (clock gates on every register group that loads through an enable) must keep
       every register's value in every cycle. A counter gate whose enable misses the hold at
       65,535, or a snapshot gate opened by the synchronized request in place of the
       acknowledged snapshot, would change what the registers read.
     - moderate
     - Each gate's enable is exactly its registers' load condition, and the registers behind it
       load unconditionally.
     - make lp-equiv-patches (patch 1 alone against release 1.1's RTL, equivalent). The snapshot
       variant ends not equivalent; the counter variant ends undecided, which also fails the
       target. The locked testbench with mutants and coverage (make lp-bench).
   * - R43
     - Power patch 2 (the window file) must select the same word as release 1.1's shift register
       for every valid word. A select one word off, or a reset code one word off, would shift
       the interpolation by a pixel.
     - serious
     - The entry number follows the pointer mapping of section Measures, and both pointers and
       the select register reset to the identity mapping.
     - make prove-window-file (both proofs pass) and make prove-window-file-bad (each wrong
       variant ends in a counterexample). The operand assertions fail on the wrong select in
       simulation.
   * - R44
     - Power patch 3 (row-memory write data held at zero) must give every write its data. A
       select that names the wrong bank would write zeros into the row memory.
     - serious
     - Each macro's data is gated by the writer's own buffer and bank, which every write to that
       macro implies.
     - The assertion ``a_row_din`` (every write carries the writer's data) and the locked
       testbench; with the bank select inverted every testbench run fails on that assertion.

A review of the spare-cell plan of release 1.3 by a reviewer who had no part in it, given the
statement of work, the specification and the release records, worked through an ECO register on
each clock, a change inside a gated group, scan with spares present, equivalence and simulation
from random starts, the slices, hold, IR and power, and the plan's figures. It found eight cases
(R45 to R52), and found no fault in the rest. The spare build's runs are r20 and r21.

.. list-table:: Findings on the spare cells
   :header-rows: 1
   :widths: 8 30 8 27 27

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R45
     - An ECO register's clock taken from "the nearest leaf" makes that leaf drive nine loads,
       over the cell library's fan-out limit of 8, because the tree builder fills most leaves to
       the limit. Splitting a full leaf with the group's buffer adds a stage, which the ``clk``
       tree's 18 ps of skew margin (r18) cannot take.
     - serious
     - The clock rules of section Spare cells name a leaf with room. The spare check lists the
       nearest leaves and reset nets with fewer than eight loads for every group, and fails a
       group with none within 250 um.
     - make spares-check on the routed build (r21). Open: free ``clk`` leaves with room lie
       within reach of only some groups, and no trial metal-only ECO has been signed off.
   * - R46
     - The nearest leaf may be a gated leaf, for example a window entry's clock, so an ECO
       register on it would load only when an unrelated enable is on, and the scan flush, with
       every gate open, would not show it.
     - moderate
     - The rules tell a free leaf from a gated one and say which register takes which. The spare
       check lists both kinds apart.
     - make spares-check (r21).
   * - R47
     - A change inside a gated group relied on a hold multiplexer that power patch 1 removed, so
       a second load condition on ``counter_q`` would need 16 multiplexers and 16 registers moved
       to the free clock.
     - moderate
     - A changed load condition is made at the group's clock gate ``GATE`` input with spare logic,
       which sign-off's gating check times. Each group gains a spare clock gate
       (``sg13g2_slgcp_1``) for a new gated group.
     - The group's kinds in the spare check (make spares-check, and its missing-kind case in CI).
   * - R48
     - A register added in an ECO off the scan chains breaks full scan, which the statement of
       work requires.
     - moderate
     - The ECO stitches every spare register it uses into the chain of its own clock, in metal.
     - Section Spare cells, for the ECO release; its scan flush covers the new register. Not
       tried on a trial ECO.
   * - R49
     - The group's only delay was its buffer (about 0.09 ns slow), far short of the hold that a
       new path into an SRAM enable or address needs (0.21 to 0.65 ns, section SRAM input hold).
     - moderate
     - Each group gains a delay cell (``sg13g2_dlygate4sd3_1``).
     - The group's kinds in the spare check.
   * - R50
     - The plan said that the insertion leaves every path and tree as signed off, yet the router
       reroutes neighbouring nets, clock nets among them, and ``[frozen] clock_tree`` compares
       cells and sinks, not wires.
     - moderate
     - The insertion stage counts the rerouted nets and the clock nets among them, and the run
       record gives the clock-tree figures at every corner and mode against release 1.2's.
     - The insertion log and make spares-checks (the clock-tree check at every corner and mode),
       r21.
   * - R51
     - With the spares counted, the starting utilization (54.78%) would be outside the
       floorplan target of 54 +/- 0.5%.
     - moderate
     - The specification states that the starting figure counts the design's own synthesized
       cells, as in release 1.2, and the spare check reports the figure with the spares beside it.
     - The floorplan check on the build (54.39%) and make spares-check.
   * - R52
     - Nothing in sign-off held TopVia1, TopMetal1 or the Metal5 stripes for a metal-only ECO,
       so a changed grid shape would still pass.
     - minor
     - The ECO's ``[frozen]`` table holds the layers TopVia1 and TopMetal1. Release 1.3's own
       table holds them against release 1.2. The Metal5 stripes are judged by the feed-point
       comparison.
     - Sign-off ``frozen`` on release 1.3 (r21) and make spares-power.

A review of the metal-only ECO of release 1.4 by a reviewer who had no part in its plan, given
the statement of work, the specification and the release records, worked through a partial line
at and after a stop and a restart during the drain, a full line in a snapshot cycle, BIST entry
and ``rst_n`` during warm-up, a ``SNAPSHOT`` write that ends in ERROR, resets and new events during
the snapshot handshake, the new register's clock, reset and scan hookup and hold on its scan hops,
the leaf's fan-out and the skew margin, the polarity of every tapped net, and equivalence. It
found the cases R53 to R59 and no fault in the netlist edit itself (polarity, logic and chain
order checked). R60 to R62 were found while building. The ECO's runs are r23 and r24.

.. list-table:: Findings on the metal-only ECO
   :header-rows: 1
   :widths: 8 30 8 27 27

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R53
     - The patch first changed the RTL alone. The bench's model still set ``EVENTS.PARTIAL`` with
       every partial line, so every bench run of the release 1.4 RTL failed (``BENCH FAIL
       workload: EVENTS = 08, expected 18``), and coverage, mutants, power and IR could not run.
     - serious
     - The patch carries the model (``EVENTS`` with the first-full-line rule) and the bench (the
       same rule in its scoreboard, an ``irq`` monitor around every ``SNAPSHOT`` write, and
       directed cases in ``ahb_regs``).
     - make metal-bench (sign-off bench on the patched RTL), make metal-model-check,
       make metal-mutants, make metal-bench-release13 (the bench fails on release 1.3's RTL for
       both changes), sign-off r24.
   * - R54
     - The first layout was signed off only in part, and its ``irq`` multiplexer took ``_00038_``
       as the acknowledge. That net is the complement, because the synchronizer resets to 1 on a
       register that resets to 0, so ``irq`` was held low outside snapshots (sign-off ``equiv``
       and ``rtl``: ``u_ahb_regs.irq_q`` differs; gate-level ``framing_errors``: ``irq = 0 with
       EVENTS 17 and IRQ_ENABLE 02``).
     - serious
     - The old next state goes to the multiplexer's ``A1``, which ``_00038_`` high selects, and
       ``A0`` stays tied low. Every tapped net was checked for a complement register.
     - Sign-off ``equiv``, ``rtl`` and ``gatesim`` (r23 second layout, r24).
   * - R55
     - The interface specification still said that ``PARTIAL`` is set with ``CNT_PARTIAL`` and
       that ``irq`` follows ``EVENTS & IRQ_ENABLE``. Under release 1.4 an event in the snapshot
       cycle shows in ``EVENTS`` for up to about six ``hclk`` cycles before ``irq`` rises again
       (by cycle 5 after the write completes against cycle 4 after the event in release 1.3), and
       every partial line before a run's first full line, not only the seven warm-up lines,
       leaves ``PARTIAL`` clear.
     - moderate
     - The interface specification states both rules, the bound and what releases 1.3 and
       earlier do (sections Registers and Snapshot against events).
     - The bench's ``irq`` checks in ``ahb_regs`` and ``framing_errors`` (bound after an event and
       after a snapshot).
   * - R56
     - A restart while the old run's last line still drains counts that line for the new run. At
       120 MHz with ``hclk`` at 50 MHz a stop at once followed by a start takes at least 15
       ``clk`` cycles and the drain at most 14, so it cannot happen, but at ``clk`` = 60 MHz a full
       line of the old run left two cycles after the start, set ``full_seen_q``, and the first
       warm-up line then set ``PARTIAL``.
     - minor
     - The interface specification states the margin and asks software that runs ``clk`` slower
       to leave the block stopped for 16 ``clk`` cycles. Clearing the register only once the
       datapath is empty would need a wide OR of the pipeline's valid bits, more than a spare
       group holds.
     - make metal-drain: a directed testbench sweeps the stop over 8 ``hclk`` phases and 12
       offsets, finds no old-run line at or after the restart at 120 MHz (gap at least 15, drain
       at most 14) and finds the fault at 60 MHz. The sign-off bench's clocks keep the margin.
       Open at slower clocks.
   * - R57
     - The integration notes gave 478 and 479 flops for the ``clk`` chains, those of release
       1.0, while release 1.3's netlist traces to 483 and 484, and release 1.4 puts the new
       register into chain 3 (485). Test patterns follow these lengths.
     - moderate
     - The integration notes give the chain lengths of every build from the trace of its netlist,
       and the order change of chain 3.
     - The scan tracer and the scan flush on the ECO's netlist (make metal-checks).
   * - R58
     - The ECO stage reported only function-mode paths through the spares' outputs, so the hop
       from ``ctl_acc_write_q[10]`` into the new register's ``SCD`` never appeared, and the plan's
       hold figure named a run that had no record yet.
     - minor
     - A check of its own times the register's ``D``, ``SCD`` and ``Q`` in both modes at every
       corner (0.19 ns of hold at the fast corner in shift mode on both hops), and is seen to fail
       with a 1 ns hold margin.
     - make metal-scan-hops and metal-scan-hops-bad, r24.
   * - R59
     - Figures of the plan did not follow: the ``run_ok`` driver stands 1,190 um from the AOI, not
       about 400 um; the worst new path runs through ``_24088_`` and group 1 alone; the power was
       an estimate; the insertion margin is now 22 ps (2.978 ns), not 23; the inverter
       ``_01116_`` and the leaf are both at the fan-out limit of 8.
     - minor
     - The specification gives the measured figures and the run that made them.
     - Sign-off r24 (power, electrical fan-out) and the clock-tree check (make metal-checks).
   * - R60
     - Release 1.3's spare check listed ``net445`` as the nearest reset net with room for group 14.
       It is a buffered tie-high net that holds the reset pins of registers without a reset; a
       register hung on it would never reset. Counted right, 7 of the 32 groups (10, 15, 17, 22,
       23, 26, 27) have no reset net with room within 250 um, against the record of release 1.3,
       which said every group had one within 103 um.
     - moderate
     - The ECO took ``reset_tree_net_0_58``, traced to the reset synchronizer's multiplexer. The
       spare check after an ECO (``--used``) traces reset nets past buffers and inverters and
       leaves out those that end at a tie cell; release 1.3's own listing is kept as released.
       A register that needs no reset can take its group's tie-high cell.
     - make metal-spares-check (the room listing after the ECO). Listed as open for release 1.3.
   * - R61
     - After the ECO, groups 14 and 16 hold no multiplexer, and group 14 no AOI or buffer, so 93
       registers lie beyond 250 um of a group that still has one spare of every kind (the worst
       358 um).
     - minor
     - Reported by the spare check after the ECO and in the integration notes. A later ECO near
       group 14 or 16 can use the next group's cells over a longer wire.
     - make metal-spares-check.
   * - R62
     - The view comparison of release 1.1 piped its result into ``tee`` under make's plain shell,
       so a comparison that failed ended with status 0; the same pattern hid the spare check's
       sound case at the release 1.3 commit.
     - moderate
     - Every recipe runs in bash with ``pipefail``.
     - make eco-compare-views-missing (the recipe on a folder without views must fail), in CI.

A review of the compact derivative's plan (release 3.0) by a reviewer who had no part in it, given
the statement of work, the specification and the release records, worked through congestion at
the north pins and where the slices cross the lanes, the slices' fit in the band, the pocket beside
the kernel table, pin density and port budgets on the 700 um edges, clock and reset spread in a
flatter die, hold at the fast corner, IR with the new feed points, the power goal and the spare
groups' clock and reset room. It found the cases R63 to R75, three of them serious, and no fault
in fast-corner hold, the centre gap or the reset tree. R76 and R77 were found while building. The
derivative's runs are r26 (floorplan trials) and r27.

.. list-table:: Findings on the compact derivative
   :header-rows: 1
   :widths: 8 30 8 27 27

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R63
     - The section took the low-power build's limits, whose floorplan rule is 4:1 at 54 +/- 0.5%.
       The derivative starts at (459,473 + 951,104) / 2,116,385 = 66.65% at 4.82:1, so its own
       floorplan check would fail.
     - serious
     - The derivative's check reads its own targets (``compact/targets.tcl``: the 700 um die, its
       core, 4.819:1 and 62.2 +/- 0.5% with the final core margin). The specification states that
       the statement of work's 4:1 rule holds for releases 1.0 to 1.4 and not for the chip's new
       slot, and the pending list carries it.
     - make compact-checks (floorplan targets on the routed layout) and make
       compact-floorplan-check-bad (the same targets fail release 1.4's outline).
   * - R64
     - The band's routing capacity was not derived. It falls from about 900 to 558 horizontal
       tracks a layer, and the long east-west buses (row and accumulator read data, the lanes'
       window selects) nearly fill Metal3 and Metal5 at the centre. The first trial overflowed by
       3,491 tracks, 2,890 of them horizontal, at x = 800 to 1,200 um.
     - serious
     - The core margin falls to 10.08 um, which gives the band 37.8 um (272.50 um), a partial
       blockage keeps the west pocket's mouth at 40%, and the layers' share is set from the
       detailed router's result. Every trial is judged at global route (r26).
     - r26 (nine trials through global route) and the routed layout's global route in r27.
   * - R65
     - The plan's clock safeguard compared the tree builder's skew with a routed margin, so it
       could never fire, and added about 64 sinks to a tree whose free leaves had no room. The first
       trial also showed the tree at 2.98 to 3.08 ns of insertion, over the 3.0 ns target.
     - serious
     - Repeaters every 300 um (12 to 14 levels, 1.76 to 1.84 ns at the tree stage). Judged on
       routed trials with the spare registers as sinks, the bound of 0.10 ns gave 0.291 ns of
       skew, over the target, and 0.06 ns gave 0.196 ns, 54 ps of margin, so the bound is 0.06 ns.
     - make compact-checks (clock-tree check at every corner and mode) and sign-off ``clocks``
       (r27).
   * - R66
     - The fallbacks were ordered wrongly: a higher density undoes the low-power build's cure,
       three registers a row frees rows that are not the limit, and moving the kernel SRAM west
       joins no pocket.
     - moderate
     - The core margin comes first. The kernel SRAM's move is to the east end, and the slice form
       only where a lane's product registers crowd it.
     - r26 (the margin was enough; no other fallback was needed).
   * - R67
     - Lanes 1 and 2 have no pocket beside them, and their band area falls by 38%.
     - moderate
     - Judged on the trials' congestion maps. The remaining overflow was at the west pocket's
       mouth and under the row memories' inner corner, not over lanes 1 and 2.
     - r26 (overflow by place in every trial).
   * - R68
     - The east pins were squeezed into the band by choice (233.5 um at a 0.84 um least pitch),
       while the east edge is free of macros lower down.
     - moderate
     - With the smaller margin the east pins take the whole band, 212.10 to 483.42 um (1.29 um a
       pin on average). The port cells stay within 50 um of their pins.
     - make compact-port-buffers, sign-off ``frozen`` (pin order) and the port budgets in
       sign-off ``timing`` (r27).
   * - R69
     - Spare registers fixed on ``clk`` cannot serve an ``hclk`` change.
     - moderate
     - The register file's group has one spare register on ``hclk``, ``hresetn`` and chain 7.
     - make compact-spares-check.
   * - R70
     - The slice-row figures were wrong (the band holds 55 rows at the first margin, not 56) and
       the 38 rows were not derived.
     - minor
     - Stated from the slice stage's own rule at the final margin: 65 rows, 38 used, 27 free.
     - The slice stage's log (r26) and the slice check on the routed layout.
   * - R71
     - The power table's rows did not add up to its total, and the spare registers' pin power
       was put under the clock network.
     - minor
     - Corrected: the spare registers' pins are under Registers.
     - Power by class against r24 (r27).
   * - R72
     - The IR argument said the current per stripe falls with its length. It does not; the
       stripes' resistance falls by about 18%.
     - minor
     - Corrected in the specification.
     - IR with every strap plan (r27).
   * - R73
     - 26,773 cells was the count with the 7 macros; the standard cells are 26,766.
     - minor
     - Corrected.
     - The synthesis report.
   * - R74
     - The encoder port registers were put in the west pocket, while their pins and the 20 um
       kept for them lie in the band.
     - minor
     - Corrected: they stay by their pins on the band's west edge.
     - The layout picture by unit (r27).
   * - R75
     - As written, the spares went in after the scan stitch, which follows global placement.
     - minor
     - The placement stage adds them before the stitch stage; the text says so.
     - make compact-spares-check (every spare register on a chain).
   * - R76
     - The placement stage first marked every spare dont-touch, and the stitch could not connect
       the spare registers' ``SCD`` (ODB-0370).
     - moderate
     - Spare registers are left free for the stitch and the reset tree; the other kinds stay
       dont-touch. A repair could then resize a spare register, which the spare check would
       report as a missing kind.
     - make compact-spares-check (kinds per group on the routed layout).
   * - R77
     - Two gcell edges keep one track of global-route overflow whatever the placement: one on
       Metal1 under the row memory ``u_row_mem_f1_p0``'s inner corner and one on Metal4 beside
       the first accumulator's halo, where the line pins' wires climb.
     - minor
     - Detailed routing starts with them (the derivative's global route accepts 2 tracks) and ends
       with no violation. Listed as open in the pending list.
     - The route stage's logs (r26, r27) and sign-off ``drc``.

Three findings of the review of release 1.4 are answered with release 3.0.

.. list-table:: Findings of the review of release 1.4, answered with release 3.0
   :header-rows: 1
   :widths: 8 30 8 27 27

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R78
     - CI took 2,381 s on one core at release 1.4, twice its 20-minute aim, and grew with every
       release, because it ran the frozen releases' benches with mutants again.
     - moderate
     - The frozen releases' benches run in their own sign-off runs under make signoff, their
       early runs and proofs become its prerequisites, and CI keeps every check's broken case
       and release 3.0's own steps; each step's time is printed.
     - make ci on one core (887 s at ec018a1, r28).
   * - R79
     - Mutant m20 of release 1.4 (the new register without its reset) was argued equivalent,
       not proved. The sequencer alone is not equivalent: with ``line_done`` free, the lost
       reset shows in ``events`` two steps after reset.
     - minor
     - A k-induction proof on the sequencer with its own datapath (every output compared but the
       two data buses, which read only the proved-equal token pipeline, argued), with two
       variants that must end in counterexamples.
     - make prove-full-seen (under make signoff-metal) and make prove-full-seen-bad (in CI).
   * - R80
     - The drain check's bench fired ``a_bist_en_idle_before`` and the accumulator bank check from
       random start states (9 of 60 calibration seeds, 13 of 96 sweep seeds). Both resets were
       low from time 0, so no falling edge ever applied them and registers kept random values
       until the first clock edge. The RTL is not at fault.
     - minor
     - Both resets start high and fall after two clk edges, the assertions start three edges
       after, and the check also sweeps from random start states and needs the same tables.
       The locked sign-off bench drives its resets the same way (low from time 0), which is
       listed, not changed.
     - make metal-drain (four sweeps, in CI).


A review of release 3.1's plan (specification, section Release 3.1), by a reviewer who had no
part in it and was given only the statement of work, the specification and the records r24 to
r28, worked through slow-corner setup after each measure, skew and fast-corner hold, scan shift
through the spare clock gates, a metal-only ECO on a spare register, congestion with R77's two
edges, IR and equivalence. It found R81 to R86 and no fault in skew and hold, the spare gates in
shift, capture and reset, the metal-only ECO, IR or equivalence. R87 to R92 were found on the
trials of r30.

.. list-table:: Findings on release 3.1
   :header-rows: 1
   :widths: 8 30 8 27 27

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R81
     - The plan's expected total (62.8 to 63.3 mW) did not match its class rows, whose upper ends
       add up to 63.7 mW, over the goal. The only trial with every measure drew 62.84 mW as sign-off
       costs it, 0.17 mW under the goal, against a 0.3 mW spread between equal trials, and no
       fallback was named.
     - serious
     - Class rows and total corrected. The release must show the goal met with margin on its own
       layout and on a twin that differs in nothing that should matter, and the plan names its
       fallbacks in order.
     - Sign-off ``goals`` on release 3.1, and the twin trial in r30.
   * - R82
     - The spare-register measure claimed 0.3 to 0.9 mW, more than the spare registers draw with
       their share of the tree (at most about 0.36 mW, less 0.09 mW for the gate clock pins).
     - moderate
     - Claimed at about 0.3 mW; the registers' expected row follows.
     - r31's split against r27, measure by measure.
   * - R83
     - Figures disagreed with the records: the 400 um saving (0.62 mW against the trial it
       changed, not 0.87 mW against r27's layout), the band height (105.84 um lower, not 40 um),
       the setup repair count (rebuffer and fanout cells together), and the claim that every
       saving was measured on top of the measures above it.
     - minor
     - Corrected, each saving naming its pair of trials in r30.
     - r29, r30.
   * - R84
     - Without the ECO's 40% margin, power recovery sizes cells down and the last hold repair can
       put a weak delay cell on a long net after the last slew and capacitance repair (r26's T8
       failed at an accumulator input behind one).
     - moderate
     - The ECO repairs slew and capacitance after the recovery and after its last hold repair,
       and reports any violation left after routing.
     - Sign-off ``electrical`` on release 3.1; the ECO's violation report.
   * - R85
     - The plan named no acceptance for R77's edges and no cure, and the write-data gates at the
       centre gap add two macros' buses on each side of it, beside R77's other edge.
     - moderate
     - The route stage accepts overflow only at R77's two places, up to three tracks each, and
       fails any elsewhere. The changes aimed at the two places moved the overflow without
       clearing it, and detailed routing cleared three tracks in either with no violation (r30).
     - The route stage's overflow report on release 3.1 (r31) and the twins (r30).
   * - R86
     - The plan expected the worst setup paths closer to zero because of the recovery, but the
       trial with it kept +0.121 ns, and the recovery margin had no stated link to sign-off.
     - minor
     - The flow's and sign-off's slack on the same layout are set side by side (+0.017 against
       +0.121 ns on the trial), and the margin is stated in the flow's terms.
     - r31 (worst paths, and the ECO's log against sign-off).
   * - R87
     - With the spare clock gate's ``GATE`` tied low, the timer takes the registers behind it for
       unclocked in both modes, so the 62 scan hops after spare registers were untimed and
       sign-off's ``constrained`` check failed (P4 to P9).
     - serious
     - ``GATE`` follows the group's second spare register, whose ``D`` is tied low, so reset
       closes the gate and the timer still sees a clock through it.
     - Sign-off ``constrained`` on release 3.1; the spare check's ``gate_tied_low`` case
       (make compact31-spares-check-bad, in CI).
   * - R88
     - Marked ``dont_touch`` like the other spares, the spare clock gates kept ``scan_en`` from
       its port buffer, and 75 to 80 ``SCE`` pins saw up to 10.8 ns of slew (P4 to P6).
     - serious
     - The spare clock gates stay free, like the spare registers.
     - Sign-off ``electrical`` on release 3.1.
   * - R89
     - The ECO's power recovery sized ``load_slew9990`` from ``sg13g2_buf_4`` to
       ``sg13g2_buf_1`` under a 0.321 pF load, over its 0.300 pF limit (P17).
     - moderate
     - As R84: slew and capacitance are repaired after the recovery and after the last hold
       repair.
     - Sign-off ``electrical`` on release 3.1; the ECO's report of violations.
   * - R90
     - The flow extracted vias at 2 ohms where the LEF and sign-off take 20, so long nets' slews
       read half of sign-off's (1.51 against 3.21 ns on a 2.3 mm kernel-tap net). Release 3.0
       covered the gap with a 40% margin on every net.
     - moderate
     - Release 3.1 estimates and extracts with the LEF's via resistance, and the ECO keeps 5%.
       The earlier builds keep their figures and their margins.
     - Sign-off ``electrical`` on release 3.1.
   * - R91
     - The tree builder estimated clock wires as Metal4 while the later steps time them with the
       platform's clock figures. A tree balanced to 0.096 ns read 0.242 ns as soon as the stage
       read its constraints again, which is why repeaters every 400 um missed the skew target in
       release 3.0's trials.
     - moderate
     - Release 3.1's builder takes the same figures as the timer, with estimates from the
       extraction rules; the earlier builds keep their model.
     - ``checks/clock_tree.tcl`` on release 3.1 at every corner and mode (make compact31-checks).
   * - R92
     - Attempt 1's twin drew 0.70 mW more than attempt 1 and missed the goal: the tree builder's
       default leaf span split the sliced registers' leaves, 262 of 580 leaves driving five
       registers or fewer against 94 of 481.
     - serious
     - Leaves may span 400 um, enough for eight sliced registers at 48 um.
     - The twins of r30 and sign-off ``goals`` on release 3.1.


A review of release 4.0's plan (specification, section Release 4.0), by a reviewer who had no part
in it and was given only the statement of work, the specification and the records r14 and r29 to
r32, worked through slow-corner setup after each measure, fast-corner hold with the SRAM lead,
skew, scan shift through the spare clock gates held off, a metal-only ECO on a spare register,
congestion at R77's two places, IR with every strap plan, equivalence and the power margin. It
found R93 to R101 and no fault in hold with the lead, scan shift through the spare gates, the
metal-only ECO, IR or equivalence. R102 to R104 were found on the trials of r34.

.. list-table:: Findings on release 4.0
   :header-rows: 1
   :widths: 8 30 8 27 27

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R93
     - The plan said that the configuration includes "the grade's locked limits". Read as release
       2.0's, those hold the 843.36 um outline and no power goal near 70.8 mW, so on the 700 um
       die either the die-area goal fails or nothing holds 70.8 mW.
     - minor
     - The plan names release 4.0's own locked limits: the grade's period, budgets and line
       rate with the compact outline and a power goal of 70.8 mW. They were so from the start;
       the wording was at fault.
     - Sign-off ``goals`` on release 4.0 (power, die area, line rate).
   * - R94
     - The plan held the release layout to 70.4 mW so that "a twin 0.4 mW above it still
       passes", against a spread of 0.70 mW between equal layouts: a twin at 71.1 mW would fail.
     - serious
     - The cap is dropped. The release layout and its twin must each draw at most 70.8 mW,
       measured, and the record states the margin from the pairs measured at 7.407 ns (0.45 to
       0.88 mW apart).
     - Sign-off ``power`` on release 4.0 and its twin (r35).
   * - R95
     - At the window's top (0.75 ns) the write data into row memory f0 p1, at +0.583 ns with
       M1a's lead, would keep -0.03 to +0.03 ns by the reviewer's reckoning, below the plan's
       +0.02 ns, and the plan did not name attempt 1's worst path.
     - moderate
     - Measured: with leads of 0.37 to 0.70 ns the paths into the SRAMs' inputs kept +0.464 ns
       on attempt 1, because the tree stage's repair sees them. The worst path is named
       (``ctl_fy_q[13]`` into lane 1's ``blend_q``, +0.041 ns), and the record gives each
       SRAM's lead with its worst input slack.
     - Sign-off ``slack``; the SRAM table of r35.
   * - R96
     - The smaller root buffer would also replace the ``clk`` and ``hclk`` roots, which the plan
       did not count, and it was not probed together with the lead, which moves the register
       mean that the lead is taken from.
     - moderate
     - Only the roots behind clock gates take ``sg13g2_buf_8`` (``cts_gated_root_buffer``), the
       trunks keep ``sg13g2_buf_16``, and the probe with the lead and the roots together drew
       0.67 mW less than attempt 1 on the same placement.
     - ``checks/clock_tree.tcl`` at every corner and mode (make compact135-checks); r34.
   * - R97
     - The plan expected single tracks of overflow that release 3.1's route stage rejects, and
       named no acceptance for them.
     - moderate
     - The acceptance is written down as a listed miss: three tracks outside R77's places and
       four in each, the most that the release layout and its twin needed after three attempts.
     - The route stage's overflow on the release layout and its twin; sign-off ``drc`` and
       ``routing``.
   * - R98
     - The plan gave no expected power; its own figures put a twin at 70.0 to 71.1 mW.
     - moderate
     - Expected figures start from attempt 1 less the roots' saving, and the probe with both
       measures was measured before the release.
     - r34.
   * - R99
     - The lead window was given at the slow corner only, while the clock tree check runs at
       every corner, where the accumulator banks' lead falls under 0.25 ns at the fast corner.
     - minor
     - The specification says what the check holds: the least lead at the slow corner alone,
       where the reads bind, and the most at every corner.
     - ``checks/clock_tree.tcl`` at every corner and mode.
   * - R100
     - The parts of M1a's increase due to the clock's rate added up to 7.60 mW, not the 7.72 mW
       stated.
     - minor
     - The figures are taken from the power split of M1a against release 3.1 (r33), generated.
     - ``flow/power_split.py`` (r33).
   * - R101
     - The plan named no comparison of release 4.0's LEF with release 3.1's.
     - minor
     - ``make compact135-compare-lef`` holds the LEF equal to release 3.1's but for antenna
       figures, listed in ``doc/compact135_lef_antenna.rst``, under make signoff.
     - make compact135-compare-lef.
   * - R102
     - The band's soft blockages, which cleared the horizontal tracks beside the TopMetal1 via
       stacks, pushed cells toward the pocket, whose top row took 6 and 15 tracks (attempts 2
       and 3).
     - moderate
     - Not taken. The single tracks stand as a listed miss with the acceptance of R97.
     - r34.
   * - R103
     - At 7.407 ns the reset tree's insertion spread 0.388 ns at the slow corner on R0, over the
       0.3 ns bound: a ``sg13g2_buf_4`` leaf drove four loads over 0.12 pF in 0.36 ns.
     - moderate
     - ``sg13g2_buf_8`` leaves: 0.215 ns on the release layout. The twin keeps 0.395 ns, set by
       the top level's 1.1 mm branches, and joining the top levels in pairs made both worse; the
       twin's spread is listed.
     - ``checks/reset_tree.tcl`` (make compact135-checks); r34.
   * - R104
     - The SRAM lead walk counted room for one clock pin, so at 0.30 ns four SRAMs stayed on
       their own buffers (P1, -0.113 ns).
     - serious
     - The walk counts every clock pin of the SRAM (``sram_lead_room_for_pins``).
     - Sign-off ``slack`` on release 4.0; the tree stage's log of each SRAM's net and lead.
   * - R105
     - Release 5.0's grid of 8 um TopMetal1 stripes every 120 um changes the abstract's supply
       pins and every strap plan's feed points, so the chip cannot take release 5.0's views in
       place of release 4.0's without new power vias; the grid with stacks four cuts across kept
       release 4.0's pins with 0 tracks over and 0.34% IR (r38).
     - serious
     - Kept the wider stripes, which take half the vertical tracks of the narrow stacks (3.2
       against 6.3% over the rows, r38); the statement of work allows the TopMetal1 supply pins to
       change with the grid. The LEF comparison lists the supply shapes beside the antenna figures
       (``doc/row48_lef_differences.rst``), every strap plan's feed points are written from the
       routed DEF and checked, and the integration notes give the chip the new stripes.
     - make row48-compare-lef, make row48-power, IR with every strap plan (make row48-ir).
   * - R106
     - The plan let the floorplan spend 1.4 mW over release 4.0 while the release layout and its
       twin must each meet 65.0 mW: with equal layouts 0.88 mW apart (r35), a release at
       64.58 mW would leave its twin at 65.46 mW.
     - serious
     - The allowance is 0.54 mW (65.0 - 63.58 - 0.88), and the twin is measured beside the
       release.
     - Sign-off ``power`` on the release layout and its twin (r39, r40).
   * - R107
     - The estimate left out the write data that toggles the other half's data pins: 48 pins at
       0.44 toggles a cycle and 0.165 pJ, about 0.47 mW at 135 MHz.
     - moderate
     - Measured, not changed: sign-off's tool counts a macro's pin energy in the macro's figure,
       and the first routed layout's eight row macros drew 9.245 mW against the estimate's
       9.214 mW. The halves' data gated by address bit 8 stays as a fallback.
     - Sign-off ``power``, per macro (r39).
   * - R108
     - The plan set 50 ps of clk skew margin (0.20 ns) with no measure behind it, while release
       4.0 routed 0.223 ns and release 5.0 adds eight SRAMs' clock pins to the tree.
     - moderate
     - Measured and attempted (r39): the routed skew of attempt 1 was 0.421 ns, from a leaf in the
       band that also drove a buffer in a channel round the lower macro. Smaller leaves (200 um)
       and the channels filled to 40% at most took it to 0.336 and 0.253 ns; three other measures
       made it worse. The skew stands as a listed miss with no margin, accepted by the clock check
       and reported. The row macros keep the grade's lead window, which the statement of work
       holds every SRAM clock to.
     - ``checks/clock_tree.tcl`` at every corner and mode (make row48-checks).
   * - R109
     - The channel holds seven whole rows, not eight (rows 137 to 143 between the halos at
       525.68 and 557.00 um), and the band 45 whole rows, so 4 rows are left between the slice
       groups, not 5.
     - moderate
     - The specification gives the whole rows. Seven rows hold each bank's read-data register,
       its logic and a spare group.
     - The spare check's reach (make row48-spares-check); ``checks/rdata_distance.tcl``.
   * - R110
     - The first placements' global-route overflow fell where the centre gap meets the band and
       at the channels' ends, all outside review row R77's places, and the plan gave no count.
     - moderate
     - Counted by place for every attempt (r39). A blockage at the junction (attempt 2) and the
       write-data gates left by their banks (attempt 3) each made it worse, so after three
       attempts the count stands as a listed miss with the route stage's acceptance.
     - The route stage's overflow bound; r39.
   * - R111
     - The starting utilization of 60.65% fails release 3.0's floorplan target of 62.2 +/- 0.5%,
       and the interface specification still gave seven macros and a full BIST read word.
     - minor
     - ``row48/targets.tcl`` holds 60.7 +/- 0.5%, eleven macros and the two tiers; the interface
       specification's BIST section gives release 5.0's reads and the eleven macros.
     - make row48-checks (``checks/floorplan_targets.tcl``).
