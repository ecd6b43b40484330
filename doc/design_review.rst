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
