pargasite-tdi specification
===========================

The block corrects stage jitter in one 512-column tap of a TDI line sensor. Each frame brings
eight stage rows of 512 pixels and one encoder error sample (X, Y). We store the frame in one
of two row buffers, and while the next frame arrives we sweep the stored one row by row. Each
output row is blended from two adjacent stage rows by the Y fraction, shifted by X with a
four-tap kernel, rounded, and added into the line that it images. A line leaves once all eight
stages have added into it, so one line leaves per frame. The chip carries four instances, one
per tap. The top module and the sign-off level are both ``tdi_corrector``, implemented flat.

Everything seen at the ports and registers, with the exact framing, reset and BIST rules, is
given in the interface specification. This document describes how the block is built and why
it is sized as it is.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 16 22 44 18

   * - Unit
     - Instance
     - Job
     - Memories
   * - Frame writer
     - ``u_frame_writer``
     - Pixel port registers, framing check, buffer choice, row-memory writes
     - ``u_row_mem_f{0,1}_p{0,1}`` (four 512x64)
   * - Sequencer
     - ``u_sequencer``
     - Running state, control copy, buffer states, pass queue, frame count, slot counts,
       encoder samples, pass engine (row-memory reads and tokens), counters and events
     -
   * - Fetch
     - ``u_datapath.u_row_fetch``
     - Lane fetch registers fed from the four row-memory read-data registers
     -
   * - Y blend
     - ``u_datapath.u_y_blend``
     - Blend of rows A and B by the Y fraction, per lane
     -
   * - X interpolator
     - ``u_datapath.u_x_interp``
     - Window of blended words, select stage across lanes with edge replication, lane tap
       registers, LANES x 4 multipliers, four-way sum
     -
   * - Rounding
     - ``u_datapath.u_pixel_round``
     - Round half up and clamp
     -
   * - Accumulator
     - ``u_datapath.u_line_accum``
     - Read-modify-write of eight lines in flight, line output port registers
     - ``u_acc_mem_b{0,1}`` (two 512x64)
   * - Kernel table
     - ``u_kernel_table``
     - Clk side of the table handshake, kernel SRAM arbitration, hold register for the sweep's taps
     - ``u_kernel_mem`` (one 64x64)
   * - Register file
     - ``u_ahb_regs``
     - AHB-Lite slave on ``hclk``, CTRL, interrupt, hclk sides of the three handshakes, snapshot registers
     -
   * - BIST port
     - ``u_bist_port``
     - BIST port registers, the switch into and out of BIST, read-data select
     -

SRAMs sit behind ``sram_sp``, which also owns each macro's read-data register ``rdata_q``. Its
input ``hold`` keeps ``A_MEN`` and ``A_BIST_MEN`` low while it is 1, which the BIST port uses for
its guard cycles. An access presented with ``hold`` = 1 is not executed, and ``rdata_q`` holds.
The macro itself is the instance ``g_macro.u_macro`` of its wrapper (for example
``u_row_mem_f0_p0.g_macro.u_macro``). Clock gates sit behind ``clock_gate`` (the kit's
``sg13g2_slgcp_1``), and synchronizers behind ``sync_bit`` and ``reset_sync``. The sizing parameter
``LANES`` is the number of pixels corrected per cycle. It is 4, which the first synthesis (r01)
confirmed against the floorplan. Two was the fallback, and three is excluded because a 4-pixel word
does not split into three lanes.

Formats and fixed points
------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Quantity
     - Format
     - Notes
   * - Input pixel
     - unsigned 12.0
     - 0 to 4095
   * - X error (``enc_x``)
     - signed 4.6, 10 bits
     - -8.0 to +7.984 pixels, ``xi`` = ``enc_x[9:6]`` as signed, phase = ``enc_x[5:0]``
   * - Y error (``enc_y``)
     - signed 1.6, 7 bits
     - -1.0 to +0.984 rows, ``yi`` = -1 if ``enc_y[6]`` else 0, ``fy`` = ``enc_y[5:0]``
   * - Kernel tap
     - signed 2.10, 12 bits
     - -2.0 to +1.999, unity is 1024, four taps per entry
   * - Blended pixel ``B12``
     - unsigned 12.1, 13 bits
     - at most 8190, no clamp needed
   * - Corrected pixel
     - unsigned 12.1, 13 bits
     - clamped to 0..8191
   * - Line pixel
     - unsigned, 16 bits
     - sum of up to eight corrected pixels in half-LSB units, at most 65,528

Output row ``s`` (0..7) of a frame uses stage rows ``r0 = clamp(s+yi, 0, 7)`` (A) and
``r1 = clamp(s+yi+1, 0, 7)`` (B), and for every column the blend is

``B12 = (A*(64-fy) + B*fy + 16) >> 5``

Output pixel ``x`` (0..511) takes ``P_k``, the blended pixel at column
``clamp(x+xi-1+k, 0, 511)`` for k = 0..3, and forms

``S = sum of tap[phase][k] * P_k``

from unsigned 13-bit by signed 12-bit products into a 27-bit signed sum. The corrected pixel is
``clamp((S + 512) >>> 10, 0, 8191)``, where the shift is arithmetic (floor). Both roundings are
half up. In frame ``f`` (counted from the start of running) stage ``s`` adds into line slot
``(f - s) mod 8``, and the slot's sum leaves as the line pixel. The reference model is the
authority for anything not stated here.

Worked example
~~~~~~~~~~~~~~

Take X = +1.25 pixels and Y = -0.75 rows. Then ``enc_x`` = 0x050 (``xi`` = 1, phase = 16) and
``enc_y`` = 0x50 (``yi`` = -1, ``fy`` = 16). Kernel entry 16 holds the taps [-72, 912, 200, -16],
which sum to 1024. Software writes it as ``KERNEL_LO[16]`` = 0x00390FB8 and
``KERNEL_HI[16]`` = 0x00FF00C8.

For output row ``s`` = 3 the sweep reads stage rows 2 (A) and 3 (B). Output pixel ``x`` = 100
takes columns 100 + 1 - 1 + k, that is 100 to 103, which are the four pixels of word 25 in each
row.

.. list-table::
   :header-rows: 1

   * - k
     - Column
     - A (row 2)
     - B (row 3)
     - A*48 + B*16 + 16
     - ``B12`` (>> 5)
     - Tap
     - Product
   * - 0
     - 100
     - 1000
     - 1100
     - 65,616
     - 2,050
     - -72
     - -147,600
   * - 1
     - 101
     - 1011
     - 1120
     - 66,464
     - 2,077
     - 912
     - 1,894,224
   * - 2
     - 102
     - 1030
     - 1150
     - 67,856
     - 2,120
     - 200
     - 424,000
   * - 3
     - 103
     - 1060
     - 1200
     - 70,096
     - 2,190
     - -16
     - -35,040

Column 101 shows the blend's rounding. Its exact value is 0.75 x 1011 + 0.25 x 1120 = 1,038.25
pixels, or 2,076.5 half-LSBs, which rounds up to 2,077. The sum is S = 2,135,584, and
(2,135,584 + 512) >>> 10 = 2,086, so the corrected pixel is 2,086 (1,043.0 pixels). No clamp
applies.

If this is frame 21, stage 3 adds into slot (21 - 3) mod 8 = 2, which holds line 18. Suppose
stages 0 to 2 (frames 18 to 20) left 6,252 there with a count of 3. The word is then written back
as 8,338 and the count becomes 4. In frame 25, stage 7 adds the last contribution, and the sum
leaves in bits [15:0] of word 25 of the line, near 8 x 2,086 = 16,688 for a steady scene.

Pipeline and throughput
-----------------------

The pass engine in the sequencer issues one word per cycle, with a token that carries the word's
row data selects, blend and shift parameters, and accumulator actions. Cycle T is the cycle in
which the row-memory read request is at the SRAM pins. With ``LANES`` = 4 the stages are:

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Stage
     - Register
     - Holds word w in cycle
   * - Row read
     - ``rdata_q`` of the row-memory wrappers
     - T+2
   * - Fetch
     - ``fetch_a_q``, ``fetch_b_q``
     - T+3
   * - Kernel hold (first word of a sweep)
     - ``taps_hold`` in the kernel table
     - T+3
   * - Blend
     - ``blend_q``
     - T+4
   * - Window
     - ``window_q[6]``
     - T+5
   * - Select code
     - ``ctl_select_q[k]``
     - T+8
   * - Select
     - ``operand_q`` (when word w+3 is in ``window_q[6]``)
     - T+9
   * - Lane taps (first word of a sweep)
     - ``tap_q``
     - T+9
   * - Multiply
     - ``product_q``
     - T+10
   * - Sum
     - ``sum_q``
     - T+11
   * - Round
     - ``pixel_q``
     - T+12
   * - Accumulator read
     - address at the pins of ``u_acc_mem_b{w mod 2}``
     - T+9
   * - Accumulator read data
     - ``rdata_q`` of that wrapper
     - T+11
   * - Accumulator lane
     - ``acc_read_q`` (zero for a slot with count 0)
     - T+12
   * - Accumulator sum
     - ``acc_sum_q``
     - T+13
   * - Accumulator write
     - ``acc_wdata_q`` at the data pins, write of word w
     - T+14
   * - Line out
     - ``line_*_q`` port registers
     - T+14

The window shifts in every cycle that its lane's clock gate is open. It spans words w-3 to w+3
because ``x+xi-1+k`` reaches 9 pixels either side of ``x``. Of word w-3 only the last pixel is
ever read, so ``window_q[0]`` exists only in lane 3, and lanes 0 to 2 hold ``window_q[1]`` to
``window_q[6]``. The select for tap k of lane L is a 16:1 mux over window positions L+k+3 to
L+k+18 (pixel positions in the 28-pixel window). Away from the row ends its code is ``xi`` + 8,
and near the ends it is overridden to pick this row's edge pixel, so the window can run across
row boundaries.

The sweep's first word and its kernel SRAM read are issued in the same cycle T. The hold register
``taps_hold`` has the entry from T+3 and keeps it until 3 cycles after the next sweep's kernel
read. Each lane loads ``tap_q`` from it at T+8, as the first word passes the select stage. The
datapath reports itself busy from T+1 to T+14 of every word.

A stop abandons the current pass at once. The last three words issued before it select window
words that were never fetched, so the line that was leaving carries wrong values in its last
words. It never ends with ``line_eol`` and is not a valid line.

A row is 512 / 4 = 128 words, so a sweep of eight rows takes 8 x 128 = 1,024 cycles with no bubble
from row to row. The sensor needs 1,024 cycles to deliver a frame at four pixels per cycle, plus at
least 16 cycles of blanking, so the minimum frame period is 1,024 + 16 = 1,040 cycles. With the
engine free, a sweep issues its first word 4 cycles after its frame's last word (cycle L+4 for a
last word in cycle L) and its last word at L+1,027. That is 13 cycles before the next frame's last
word, so at the minimum period every sweep finds the engine free, and the buffer is free again 30
cycles before the frame after next takes it. One line leaves per frame, so the line rate is
120 MHz / 1,040 = 115,385 lines/s. The workload run measures the period between line starts and
prints it as ``FIGURE line_cycles``.

At ``LANES`` = 2 a sweep takes 2,048 cycles, the minimum frame period becomes 2,048 + 16 = 2,064
cycles and the line rate 58,140 lines/s.

Line schedule
-------------

Each row buffer is free, filling or full. A frame that starts takes a free buffer, and a frame
that finds none is dropped. A frame is judged at the last word of its eighth row. A full frame
gets a sweep, and any other frame that started while running (dropped or malformed) gets an
accumulator-only pass of 128 words in its turn. The frame count ``f`` advances when a frame's pass
is queued: at the last word of a full frame, at the start of a frame that finds no free buffer,
and at the word that makes a frame malformed. Up to four passes wait in the queue behind the one
being issued. Only a frame that resolves while four wait gets no pass and leaves ``f`` as it is,
so the line stream stays aligned to ``f``.

In frame ``f`` stage ``s`` adds into slot ``(f - s) mod 8``, so line ``L`` gets stage 0 from frame
``L`` and stage 7 from frame ``L + 7``, which also sends it out. Each slot counts its
contributions. A slot whose count is zero is not read, so its stale contents count as zero. Stage
7 reads the slot, adds its row, sends the sum out and clears the count without writing back. A
line that leaves with fewer than eight contributions is flagged on ``line_partial``. The first
seven lines after the start of running are partial for this reason (the pass of frame 6 sends out
line -1, with stages 1 to 7 only).

The accumulator banks are split by word parity, and each word is read at cycle R and written at
R+5. The read and the write then fall on opposite banks as long as the words of a pass follow one
another with no bubble. Stage 7 and accumulator-only rows write nothing, so the last five words
of every pass write nothing and passes may follow each other with any gap.

Example of a dropped frame
~~~~~~~~~~~~~~~~~~~~~~~~~~

Suppose the sensor sends frames 8, 9 and 10 back to back with no blanking. Frame 8 fills buffer 0
and its sweep starts 4 cycles after its last word. Frame 9 fills buffer 1 in the next 1,024 cycles
and is judged full. Frame 10 starts in the cycle after frame 9's last word, while the sweep of frame
8 still holds buffer 0 for a few more cycles, so no buffer is free. Frame 10 is dropped
(``CNT_DROPPED`` + 1), its words are ignored until the next start of frame, and at its start it
joins the pass queue behind the sweep of frame 9 as an accumulator-only pass. Frame 11 follows frame
10's 1,024 ignored words and finds buffer 0 free again.

.. list-table::
   :header-rows: 1
   :widths: 10 10 40 26 14

   * - Line
     - Slot
     - Contributions
     - Leaves in the pass of
     - ``line_partial``
   * - 2
     - 2
     - stages 0 to 7 (frames 2 to 9)
     - frame 9 (sweep)
     - 0
   * - 3
     - 3
     - stages 0 to 6 (frames 3 to 9)
     - frame 10 (accumulator-only)
     - 1
   * - 4 to 9
     - 4 to 7, 0, 1
     - seven stages, each missing the stage that frame 10 would have given
     - frames 11 to 16
     - 1
   * - 10
     - 2
     - stages 1 to 7 (frames 11 to 17)
     - frame 17
     - 1
   * - 11
     - 3
     - stages 0 to 7 (frames 11 to 18)
     - frame 18
     - 0

Frame 10 still counts in ``CNT_FRAMES`` and its pass still sends out line 3, so the line count
keeps pace with the frame count. The next eight lines leave flagged partial (``CNT_PARTIAL`` + 8),
each short by the row that frame 10 would have added. When line 10 starts in slot 2 that slot
still holds line 2's stages 0 to 6, but its count is zero, so frame 11's stage 1 writes it without
reading it. A malformed frame takes the same path.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 44

   * - Clock
     - Period
     - Uncertainty (setup / hold)
     - Domain
   * - ``clk``
     - 8.333 ns (120 MHz)
     - 250 / 50 ps
     - everything but the register file
   * - ``hclk``
     - 20 ns (50 MHz)
     - 600 / 50 ps
     - AHB slave, control and status registers

The two clocks are asynchronous. There are two modes, ``func`` and ``shift``. In ``shift``,
``scan_en`` and ``scan_mode`` are 1, both resets are held inactive and both clocks run at 40 ns
(25 MHz) on the same ports.

``rst_n`` resets the ``clk`` domain. It is asserted asynchronously and released through a
two-stage synchronizer, which ``scan_mode`` bypasses. ``hresetn`` resets the ``hclk`` domain and is
used directly, because AHB-Lite releases it on a rising edge of ``hclk``. It is timed as an AHB
input, so the slave takes an address phase in the first cycle after reset. The ``clk`` side never
samples the ``hresetn`` port. It synchronizes ``hclk_up``, an ``hclk`` register that ``hresetn``
clears asynchronously and the first ``hclk`` edge after release sets, so the crossing starts at a
register. Synchronizing the port itself put the 9 ns AHB input budget inside the 8.333 ns bound on
the crossing, which no layout can meet (r02). Each side sees the other's reset within about
3 cycles of its own clock.

Three crossings carry control, kernel entries and counter snapshots from ``hclk`` to ``clk``. Each
is a four-phase level handshake with held data. The ``hclk`` side raises a request only while its
own request and the synchronized acknowledge are both low. The acknowledge synchronizers reset
to 1, so after ``hresetn`` the ``hclk`` side waits until it has seen the ``clk`` side idle. The
``clk`` side acts on a request only while its own acknowledge is low, the ``hclk`` domain is out of
reset, and it has seen the request low once since its own reset (it is armed). The kernel table
also waits until no table access is in progress. So a reset of either side can neither replay
nor invent a transfer, and a request left high across an ``rst_n`` is not served. Single status
bits cross through two-flop synchronizers. What each reset does alone, the minimum reset length
of 100 ns and the first access after each reset are given in the interface specification
(section Resets).

The clock trees are built to these targets at every corner, measured at the register clock pins
by ``checks/clock_tree.tcl``: skew at most 0.25 ns, which is what the read budget leaves for it,
and insertion delay at most 3.0 ns, so that the 5% derate on the tree stays near 0.15 ns. The
seven SRAMs are clocked 0 to 0.3 ns ahead of the register mean. The tree builder's own bound on
skew is 0.15 ns.

Floorplan
---------

The outline is a 4:1 rectangle at 53.8% starting utilization, counted as the scan netlist's cell
area plus the macros over the core. The cell area is that of the first synthesis (r01) with every
register counted as a scan flop, and the outline is the one that the first placement (r02) made
from it. The sizes follow from the macro sizes in the kit's LEF, a core margin of 30.24 um (eight
rows) for the core ring, a die height on a 0.84 um step (so that the 4:1 width lands on both track
pitches), and a halo of 10 um around every macro.

The outline has been fixed since the RTL freeze, because the chip plans its four instances around
it. The floorplan settings hold the die (3,373.44 x 843.36 um) and the core margin as fixed
figures rather than deriving them from each netlist, and the floorplan-target check fails on any
other die or core. A later change of the netlist moves the starting utilization, which the same
check holds within half a point of 54%, and not the outline.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Size
   * - Macros
     - 6 x 784.48 x 191.34 + 784.48 x 64.36 = 951,104 um2
   * - Cells, flops counted as scan flops (r01)
     - 443,581 um2 (390,477 um2 and 25,762 cells as synthesized)
   * - Core area at 53.8%
     - (443,581 + 951,104) / 0.538 = 2.592 mm2
   * - Die (r02)
     - 3,373.44 x 843.36 um (4.000:1)
   * - Core (r02)
     - 3,312.96 x 782.46 um at (30.24, 30.24), 2.592 mm2 (the rows end at y = 812.70 um)
   * - North band (row memories)
     - 4 x 784.48 um + 2 x 20 um = 3,177.92 um, leaving a centre gap of 134.72 um
   * - Middle band
     - 378.34 um between the halos
   * - Slice pitch
     - (3,312.96 - 20 - 250) / 64 = 47.55 um, so a lane is 760.7 um wide
   * - Rows left to cells
     - 2.592 - 0.951 = 1.641 mm2 before the halos, of which the placed cells (480,887 um2 in r03)
       fill about 29%

Data flows from north to south. The four row memories sit in a band along the north edge at
y = 619.92 um, unrotated with their pins facing south, in two pairs with 20 um between the macros
of a pair (x = 30.24 and 834.72 um, then 1,753.92 and 2,558.40 um). The gap at the centre, from
x = 1,619.20 to 1,753.92 um, holds the pixel pins, ``clk``, ``rst_n`` and the writer. The row
memories are placed on the row grid just below the top of the core, which costs 1.44 um of the
middle band. The two accumulators sit at the centre of the south edge (x = 891.84 and 1,696.80 um)
and the kernel SRAM east of them (x = 2,501.28 um), all at y = 30.24 um and mirrored so that their
pins face north. The line output pins use the free stretch of the south edge west of the
accumulators, from x = 40 to 882 um. The encoder pins sit on the west edge of the middle band, and
the AHB, ``hclk``, BIST and scan pins on its east edge. Every pin is on Metal2 or Metal3.

The middle band is 782.46 - 2 x 191.34 - 2 x 10 = 379.78 um less the 1.44 um above, so
378.34 um. It holds the lanes from west to east. Each lane is 16 slices, one per bit column, LSB to
MSB from west to east, and a column holds every datapath register of its bit from fetch at the
top down to accumulate at the bottom. Spread over the whole core width the pitch would be 51.8 um.
We keep 250 um at the east end for the register file, the crossings and the BIST port, and 20 um
at the west end for the encoder port registers, so the 64 columns share 3,042.96 um and the pitch
is 47.55 um (about 99 sites). The multipliers are placed around their slices by global placement,
and the sequencer sits at the centre. The slice column of every register is given in the
interface specification (section Slice columns). The floorplan script places the slice registers
by name before global placement and fixes them. Every SRAM read-data register lies within 50 um of
its macro's data pins, in two rows next to the pins (the farthest was 18.8 um in r02).

The north band needs a core at least 3,178 um wide plus the centre gap, and we want about 70 um of
gap for the 53 north pins, the pixel port registers and the clock entry. A core 3,250 um wide
needs about 395,000 um2 of cells at 54% and 4:1, so we set the condition at about 420,000 um2 of
cells or more. The first synthesis gave 443,581 um2 (r01), and the gap came out at 134.72 um, or
114.72 um between the halos. At ``LANES`` = 2 (about 350,000 um2 of cells) the core would be about
3,197 x 754 um and the gap 19 um, less than the two halos beside it. That case would have needed
one row memory in the south band and the kernel SRAM stacked over an accumulator, and r01 showed
it is not needed.

Timing budget
-------------

All figures are at the slow corner (1.08 V, 125 C) with 5% OCV unless marked. Figures from the
kit's Liberty are the kit's. The rest are estimates, checked where a run has measured them. The
placed figures below come from r03 (ideal clocks, placement parasitics), and the routed ones are
in section Measured figures (r08).

SRAM read
~~~~~~~~~

The read path from an SRAM's clock pin to its read-data register binds the clock. The Liberty
gives 6.42 to 6.73 ns from ``A_CLK`` to ``A_DOUT`` for the 512x64 macro and 5.15 to 5.46 ns for
the 64x64, over its whole range of clock transition and load. We take the value at a clock
transition of 0.35 ns and a load of 43 fF, which covers the read-data register at 50 um.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item (ns)
     - 512x64
     - 64x64
   * - Clock period
     - 8.333
     - 8.333
   * - ``A_CLK`` to ``A_DOUT``
     - 6.60
     - 5.36
   * - 5% OCV on that delay
     - 0.33
     - 0.27
   * - Setup uncertainty
     - 0.25
     - 0.25
   * - Setup of ``sg13g2_sdfrbp_1`` (0.32 rising, 0.35 falling)
     - 0.33
     - 0.33
   * - Left for the wire and the clock skew into ``rdata_q``
     - 0.82
     - 2.12
   * - Left with the SRAM clock 0.3 ns early
     - 1.12
     - 2.42

We keep the read-data register within 50 um of the data pins and clock the SRAMs up to 0.3 ns
ahead of the registers. The address, data and mask pins can afford this because their setup is
negative (-0.69 ns at ``A_ADDR`` and -0.83 ns at ``A_DIN`` and ``A_BM`` for transitions of 0.15 and
0.05 ns). The enables need 0.36 ns (0.97 ns at worst), which leaves well over 6 ns for their
registers and wires.

SRAM input hold
~~~~~~~~~~~~~~~

Hold at the SRAM inputs is large at the slow corner, which is unusual, so the slow corner binds
hold here as well as setup. The table takes clock and data transitions of 0.15 and 0.05 ns at the
slow corner and 0.08 and 0.03 ns at the fast one (1.32 V, -55 C for the macros).

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item (ns)
     - Slow
     - Fast
   * - Hold at ``A_ADDR``
     - 0.94
     - 0.38
   * - Hold at ``A_DIN`` and ``A_BM``
     - 1.05
     - 0.40
   * - Hold at ``A_MEN``, ``A_WEN``, ``A_REN``
     - 0.47 to 0.50
     - 0.22 to 0.23
   * - Largest hold in the tables (``A_ADDR``)
     - 1.38
     - 0.64
   * - Hold uncertainty
     - 0.05
     - 0.05
   * - Clock to Q of ``sg13g2_sdfrbp_1``, less 5%
     - 0.34
     - 0.14
   * - Shortfall at ``A_DIN`` from a register next to the pin
     - 0.76
     - 0.31
   * - The same with the SRAM clock 0.3 ns early
     - 0.46
     - 0.01
   * - Delay of one ``sg13g2_dlygate4sd3_1``
     - 0.61 to 0.64
     - 0.29

A register that drives an SRAM address or data pin from close by therefore needs about one delay
cell per pin. The row memories, the accumulators and the kernel SRAM have 4 x 73 + 2 x 73 + 54 = 492
such pins, so we allow about 500 delay cells. The enables meet hold with the early clock. The BIST
pins are driven through long buffer trees from the east end and should need few. At placement with
ideal clocks the worst hold slack is -0.634 ns (r03), and r02 found -0.62 ns at the kernel SRAM's
``A_DIN``, as this budget expects. The real count comes from hold repair after the clock tree,
and every SRAM input meets hold on the routed layout (section Measured figures).

Long crossings
~~~~~~~~~~~~~~

Six transfers cross the block, each up to about 2.6 mm, in a full cycle of their own from one
register to the next with no logic but a mux: row-memory data from ``rdata_q`` into
``fetch_a_q`` and ``fetch_b_q``, the kernel taps from the hold register into ``tap_q``, the window
select from ``window_q`` into ``operand_q``, accumulator read data into ``acc_read_q``, the
accumulator's write data from ``acc_wdata_q`` to the data pins, and the line output from
``acc_sum_q`` into the port registers. Each has 8.333 - 0.40 (clock to Q with OCV) - 0.33 - 0.25 =
7.35 ns for its wire and repeaters, which we expect a repeated 2.6 mm wire to meet with room. After
placement (r03) the row data shows +3.183 ns, the taps +2.179 ns, the window select +2.511 ns and
the line output +5.770 ns. The accumulator's two crossings are hops of its loop (below). The X
path is window, select, multiply, four-way sum and round, one stage each. Every other path is one
register-to-register hop within a lane.

Accumulator loop
~~~~~~~~~~~~~~~~

A word is read at cycle R and written at R+5. The five cycles are the SRAM read into ``rdata_q``,
the hop into ``acc_read_q`` in the slice, the add into ``acc_sum_q``, the hop into ``acc_wdata_q``,
and the wire from ``acc_wdata_q`` to the data pins. The distance must be odd so that the write
meets the read of word w+5 on the other bank, and the requirements cap it at five. A sixth cycle
would collide on one bank and a seventh would break the cap, so this loop cannot take another
stage, and its four register hops and the SRAM reads must close as placed.

Placement gates
~~~~~~~~~~~~~~~

After placement at the slow corner, with scan flops, clock gates, OCV and uncertainty in, the
worst slack must be -0.42 ns or better, which is 5% of the period. The SRAM reads and the four
register hops of the accumulator loop must show at least +0.4 ns there, because the clock tree's
skew and OCV take about 0.25 ns and routing takes more, and these paths cannot be re-pipelined
later.

r03 meets both gates. Its worst slack is +0.510 ns, in a tap multiplier (``tap_q`` to
``product_q``), and the four-way sum follows at +0.54 ns. The row-memory and accumulator reads
show +0.991 to +0.993 ns and the kernel SRAM read +2.324 ns. The loop hops show +4.486 ns
(``rdata_q`` to ``acc_read_q``), +2.720 ns (to ``acc_sum_q``), +6.197 ns (to ``acc_wdata_q``) and
+6.264 ns (to the data pins).

DFT
---

Full scan uses the kit's reset scan flops (``sg13g2_sdfrbp_1`` and its kin). Synthesis leaves the
plain flops, which are swapped for their scan twins after the floorplan and stitched by location
after a first global placement into eight chains. Chains 0 to 6 hold the ``clk`` domain and chain 7
the ``hclk`` domain, so no chain mixes clocks and no lock-up latch is needed. No chain ends on the
first stage of a synchronizer. As placed in r03 the ``clk`` chains hold 478 or 479 flops each and
the ``hclk`` chain 278. ``scan_in[i]`` feeds chain ``i`` and ``scan_out[i]`` ends it. The RTL ties
``scan_out`` to 0, and the scan netlist connects it. ``scan_out`` is a test output. In function
mode it shows the last flop of its chain, which may be a data register without reset, so it can be
unknown after reset, and it is not counted among the control outputs. ``scan_mode`` bypasses the
``rst_n`` synchronizer so that the reset stays controllable.

Clock gates are ``sg13g2_slgcp_1`` with ``SCE`` on ``scan_en``. Synthesis infers them on enable
groups (113 gates on 653 register bits in r01) and ties ``SCE`` low, so the scan swap moves every
inferred gate's ``SCE`` onto ``scan_en``. ``x_interp`` has one ``clock_gate`` per lane, whose
enable is registered from the OR of the token valid bits at stages 3 to 9. In ``shift`` every
gate is open.

The SRAMs are not in the chains and are tested through the BIST port. ``bist_port`` registers the
bus at the east edge and drives every macro's ``A_BIST_*`` pins, with ``A_BIST_CLK`` on the same net
as ``A_CLK`` and ``A_DLY`` tied to 1. The macros forbid any access in the cycle before and after
``A_BIST_EN`` changes, so the switch first lets the datapath drain, then holds every ``A_MEN`` and
``A_BIST_MEN`` low around each change. The write data and mask bytes are repeated eight times
across the 64-bit word, which gives the usual data backgrounds with a narrow bus. The BIST
latency and the rules at entry and exit are in the interface specification (section BIST).

Power
-----

The grid has Metal1 rails under the cells, TopMetal1 stripes 4 um wide with one VDD and one VSS
stripe in every 60 um, and Metal5 stripes 2 um wide every 16 um across each SRAM's upright Metal4
supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``). ``VDDARRAY!`` joins ``VDD``. The supply pins are
the TopMetal1 stripes. Signals route on Metal1 to Metal5, and nothing of ours is drawn on
TopMetal2, which belongs to the chip.

Static IR drop must stay within 3% per rail, judged from feed points where an assumed chip
TopMetal2 strap pair crosses our TopMetal1 stripes. TopMetal1 runs north to south and TopMetal2
east to west in this kit, so the assumed straps run along the block's long axis, one pair every
200 um of its height, and every TopMetal1 stripe gets a feed point at each crossing. The chip must
budget its own drop above these points. Power is computed from the workload run's activity and
recorded in the runs table.

Verification
------------

The reference model (``model/tdi_model.py``) comes before the RTL. It is bit-exact at the pixel,
encoder and line ports and follows the pass schedule cycle by cycle, and the case generator
(``model/make_cases.py``) writes the test inputs into ``tests/cases/`` from fixed seeds.

The self-checking testbench treats one accumulated line as its unit of work, as described in
"Functional Decompositions for Hardware Verification" by K. McMillan. A line depends only on the
eight stage rows of frames ``L`` to ``L+7``, their encoder samples, the kernel entries that their
sweeps read, and its slot's count. Lines interact only through the slot counts, which the model
tracks. So each line that leaves is checked on its own against the model's line (128 words in
order, ``line_sol``, ``line_eol``, ``line_partial``), and a mismatch names the line, its frames and
its slot. Counters and events are checked through snapshots against the model's counts. Where the
interface leaves an order free (a kernel commit that races a sweep start), the testbench accepts
each allowed outcome and nothing else.

A monitor on the AHB and reset ports checks every ``STATUS`` read of every run, cycle by cycle,
against the rules for ``CLK_RESET`` and ``BUSY`` in the interface specification (sections AHB
responses and wait states, and STATUS around a reset). Those counts are given for ``clk`` at
120 MHz. With a slower ``clk`` the monitor stretches them, allowing four ``clk`` cycles for each
answer from the ``clk`` side. The reset runs read ``STATUS`` in every cycle that the bus leaves
free, so each rule is seen in the cycle where it applies.

Runs are chosen with ``+test=NAME`` and a fixed ``+seed``. Every run must end with ``BENCH PASS``,
and all runs together stay under 40 s because gate simulation and mutants repeat them. The twelve
runs below take 3.3 s of simulation (r08). The design review lists
which run covers each finding.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Run (seed)
     - Covers
   * - ``workload`` (1)
     - 24 frames at the minimum period of 1,040 cycles with random pixels and samples, every line
       and the counters checked, ``FIGURE line_cycles`` and ``FIGURE lanes`` printed, activity for
       power
   * - ``kernel_edges`` (2)
     - all 16 values of ``xi`` with edge replication at both row ends, the extremes of ``yi`` and
       ``fy``, unity, largest and negative taps on full-scale pixels
   * - ``framing_errors`` (3)
     - dropped and malformed frames, a short frame followed early by a good one (with each buffer
       holding the short frame, and a frame in buffer 1 cut by a start of frame that takes buffer
       0), a long row in each row position, a ninth row after a full frame, a burst of tiny frames
       that fills the pass queue, stray ``sof`` and ``sor``. In release 1.1 also ``CNT_OVERRUN``
       driven to 65,534 and 65,535 by dropped words, held there across 4,000 more and a snapshot
       with ``EVENTS.OVERRUN`` and ``irq`` set, then cleared by ``rst_n``, and frames that meet a
       full queue without a buffer (two ``CNT_DROPPED`` sources in one cycle)
   * - ``encoder_enable`` (4)
     - samples at the start of frame, at the last word, up to 2 cycles after it, 20 and 25 cycles
       late and missing, re-enable after disable, ``rst_n`` alone clearing ``TABLE_VALID``
   * - ``ahb_regs`` (5)
     - register and table access, every ERROR case, ``hsel`` = 0, IDLE and BUSY, back-to-back
       transfers, a write and a read in the first ``hclk`` cycle after each reset and after both,
       with ``STATUS`` after them, the interrupt, and the handshakes with ``clk`` slower than
       ``hclk``
   * - ``bist`` (6)
     - entry and exit with frames and table writes in flight, all seven macros with four
       backgrounds and a masked write, accesses in the first 32 cycles ignored, frames during BIST
       counted as dropped, no stale slot data after a session, the table after BIST and resets
   * - ``table_race`` (7)
     - 32 frames with kernel commits racing sweep starts, reads during sweep starts
   * - ``reset_table`` (8 and 10)
     - ``rst_n``, ``hresetn`` and both at 100 ns, started in every ``hclk`` cycle of a table write
       and of a snapshot and in the 8 cycles after, twice each, from a random start state, with
       ``STATUS`` read in every free cycle through the recovery and from the first cycle after
       ``hresetn``
   * - ``reset_control`` (9)
     - the same for the control write, then each reset alone in mid-traffic with a clean restart,
       then ``rst_n`` 1 ns after a ``clk`` edge in every ``hclk`` cycle of a control write with
       ``clk`` at 45 ns
   * - ``replay_basic``, ``replay_framing``
     - the model's basic and framing cases, bit for bit, counters included

The handshakes must work at any ratio of the two asynchronous clocks, and ``hclk`` is normally
the slower one. So ``ahb_regs`` repeats the control, table and snapshot transfers and three frames
with ``clk`` at 45 ns, slower than ``hclk``, and ``reset_control`` cuts the control transfer with
``rst_n`` at that clock. A ``clk`` register that missed its reset there holds its old value for
most of a 45 ns cycle, which is longer than the one ``hclk`` cycle by which the interface lets
the acknowledges and ``CLK_RESET`` differ.

Sign-off runs the same runs on the synthesized and the final netlists, draws mutants and measures
coverage over all runs. The sign-off of r08 gave these results. Testbench additions after
r05 (a frame in buffer 1 cut by a start of frame, and ``bist_en`` held high across the release of
``rst_n``) brought all modules from 26 to 28 of 30, and the ``STATUS`` monitor with the reset of a
control write at 45 ns brought them to 29 of 30.

The bench also counts the clock edges and reset falls that it drives against those that its
processes see, and fails a run that lost one. Verilator was seen to drop a falling edge of
``hresetn`` when a wait on ``hresetn`` began in the same evaluation pass, which left a register
behind a stopped clock gate out of reset in gate simulation. The post-reset ``STATUS`` stream now
starts on an event of the reset task instead.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Check
     - Required
     - Result (r08)
   * - Bench
     - every run passes
     - 16 of 16 items
   * - Gate simulation
     - every run on both netlists, from three random start states and from all ones
     - 24 of 24 items
   * - Coverage
     - 90% of lines and branches
     - pass
   * - Mutants, all modules
     - 26 of 30 caught
     - 29 of 30
   * - Mutants, control logic
     - 14 of 20 caught
     - 20 of 20

One mutant survives in sign-off's count, ``u_datapath.ctl_word_q`` without its reset, and it is
shown equivalent by a formal proof (``make prove-word-reset``, about four minutes). The datapath and
a copy without that reset run from the same free inputs (tokens, SRAM read data, a reset at any
time), and k-induction proves every output equal in every cycle, with a state relation in which
each token word stage is equal wherever its valid bit is set. Every reader of a token word stage is
qualified by that valid bit, which is reset, and a valid word carries its own word index, so a
stale word reaches only registers that are never loaded from it. The proof takes the clock gate
from a model of the cell's table and leaves the sequencer out, whose tokens are free inputs. It
fails, as it must, on a copy whose valid bits also lose their reset and on one in which
``line_sol`` does not wait for a valid output word (``make prove-word-reset-bad``).

``u_sequencer.ctrl_ack_q`` without its reset used to survive and is now caught by
``reset_control``. Its acknowledge falls at the first ``clk`` edge of the reset instead of at its
assertion, and only ``STATUS.BUSY`` shows it. At 120 MHz the delay is at most one ``clk`` cycle,
so the late acknowledge shows at most as ``BUSY`` at 1 in the first cycle with ``CLK_RESET`` at 1,
which the interface allows because the two bits cross through separate synchronizers. With ``clk``
at 45 ns and ``rst_n`` asserted 1 ns after a ``clk`` edge while the acknowledge is high, ``BUSY``
still reads 1 in the second cycle with ``CLK_RESET`` at 1, and the monitor fails the run.

The project's own checks were each seen to fail on a broken input:

- slice check, read-data distance and floorplan targets, the last also on a die off the fixed
  outline (inputs in ``tests/cases/layout_checks``)
- reset X, a short four-state simulation in which no control output may be unknown after reset
  (``scan_out`` is left out, see section DFT), and scan flush, a shift through every chain
  (``tests/cases/sim_checks``)
- clock tree (also with a clock missing), reset tree, TopMetal2 and utilization
  (``tests/cases/route_checks``)
- the view checks: SDC read-back, LEF pins against the DEF, and the Liberty model against the
  block's port slack, on a model with two ports' arcs made 50 ps late (``tests/cases/view_checks``)
- hold at every SRAM input, which fails on the placed layout before hold padding
- the model's self-checks (``model/test_model.py``)

The SRAM wrapper also asserts the BIST idle rule in every run.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 15a20bc, whose change selects the counters and the BIST read data by
case and qualifies the bank assertion by reset. After the freeze an RTL change needs a reason from
a report, a review or a failing test.

Release 1.1 changes the RTL once, for finding R21 of the design review: the five error counters
hold at 65,535. The change is ``eco/counter_hold.patch``, applied to a copy of the frozen sources
with the testbench and model changes that go with it, so release 1.0 still builds from the frozen
RTL. Its layout is an ECO on release 1.0's routed database (r11), and a formal proof
(``make prove-counter-hold``) shows each of the seven counters held or wrapping, which no
simulation can reach for ``CNT_FRAMES``.

135 MHz grade
-------------

The 135 MHz grade is release 1.1 built again with ``clk`` at 7.407 ns, with the same RTL, function
and footprint, so the chip can take either grade's views. ``hclk`` stays at 20 ns, the
uncertainties are those of section Clocks, resets and modes, and the crossings and the
asynchronous reset are bounded at 7.407 ns. One line leaves every 1,040 x 7.407 ns, or 129,815
lines/s. Figures follow the rules of section Timing budget, and the grade's routed figures come
from its own run records.

SRAM read and clock lead
~~~~~~~~~~~~~~~~~~~~~~~~

Only the period changes in the budget of section SRAM read, and the 512x64 read is now 0.10 ns
short before any clock skew.

.. list-table::
   :header-rows: 1

   * - Item (ns)
     - 512x64
     - 64x64
   * - Clock period
     - 7.407
     - 7.407
   * - ``A_CLK`` to ``A_DOUT``
     - 6.60
     - 5.36
   * - 5% OCV, setup uncertainty, setup of ``sg13g2_sdfrbp_1``
     - 0.33 + 0.25 + 0.33
     - 0.27 + 0.25 + 0.33
   * - Left for the wire, skew and OCV into ``rdata_q``, SRAM clock at the register mean
     - -0.10
     - 1.20
   * - The same at r08's smallest lead (0.127), and at the grade's (0.45)
     - +0.02, +0.35
     - 1.32, 1.65
   * - Wire into ``rdata_q`` within 50 um, ``rdata_q`` clock below the mean by half the skew
       target, OCV of the tree that the SRAM does not share (5% each side of about 1 ns)
     - 0.02 + 0.13 + 0.10
     - 0.02 + 0.13 + 0.10
   * - Margin at the grade's lead
     - +0.10
     - 1.40

The lead covers the shortfall, the wire, the skew and the unshared OCV, and leaves the 0.1 ns that
the grade's repairs keep above zero, which adds up to 0.10 + 0.02 + 0.13 + 0.10 + 0.10 = 0.45 ns. At
r08's smallest lead the read would be 0.22 ns short of these allowances. So the tree stage hangs
each SRAM clock pin higher on its branch, at the first clock net whose driver is at least 0.45 ns
ahead of the register mean (``sram_clock_lead`` = 0.45 in the grade's layout settings). In a trial
run the seven SRAMs came out 0.44 to 0.51 ns ahead, and 0.44 ns still leaves +0.09 ns. All seven
move, although only the six 512x64 macros need it. The kernel SRAM's read would keep about
+1.08 ns at r08's smallest lead, but its inputs keep more than 5 ns with the lead, and one rule for
all seven keeps the tree stage and its check simple.

Moving a clock pin also changes its transition. The 6.60 ns above assumes 0.35 ns at ``A_CLK``,
and at the edge of the kit's table (0.595 ns) the arc is 6.68 ns. Sign-off's clocks check holds
every clock pin to 150 ps of slew at the typical corner, and its setup check times each read with
the pin's own transition.

We take no more lead than the read needs, because every path into an SRAM pin gives it up and each
step up a branch adds unshared tree and its OCV. Those paths and hold at ``rdata_q`` could give up
more than 1 ns (below), so the read alone sets the figure. The grade's SRAM clocks must lead the
register mean by 0.40 to 0.60 ns at the slow corner. At 0.40 ns the read keeps +0.05 ns, and
0.60 ns is about one tree level above the target. The window is a guard on the tree stage, and its
lower end leaves the read less than the 0.1 ns that the repairs aim for. The read's own margin is
judged on the routed layout by sign-off's setup check, and r14 records each SRAM's lead and read
slack.

Hold with the lead
~~~~~~~~~~~~~~~~~~

The early SRAM clock eases hold at the SRAM inputs and takes margin from ``rdata_q``. It shrinks
with the tree at the fast corner, to about 0.45 x 1.11 / 2.73 = 0.18 ns with r08's insertion
delays. The table takes 0.45 ns at both corners, the hard case for ``rdata_q``, and gives the SRAM
inputs at 0.18 ns in parentheses. The input rows start from section SRAM input hold and count the
same skew and unshared OCV as ``rdata_q``, with the launching register's clock below the mean. At
the fast corner that is half of r08's skew of 0.082 ns and about 0.04 ns of OCV. For ``rdata_q``
we take the smallest ``A_CLK`` to ``A_DOUT`` in the kit's tables and the kit's hold of
``sg13g2_sdfrbp_1`` and ``sg13g2_sdfrbpq_1`` at its least negative for transitions of 0.05 to
0.15 ns.

.. list-table::
   :header-rows: 1

   * - Item (ns)
     - Slow
     - Fast
   * - Shortfall at ``A_DIN`` from a register next to the pin, SRAM clock at the mean
     - 0.76
     - 0.31
   * - Register clock below the mean by half the skew, unshared OCV
     - 0.13 + 0.10
     - 0.04 + 0.04
   * - Shortfall at ``A_DIN`` with these and the lead
     - 0.54
     - -0.06 (0.21)
   * - The same at ``A_ADDR``, and at the enables
     - 0.43, -0.01
     - -0.08, -0.23 (0.19, 0.04)
   * - The same at the largest hold in the tables (``A_ADDR``, 1.38 and 0.64)
     - 0.87
     - 0.18 (0.45)
   * - Margin at ``A_DIN`` with one ``sg13g2_dlygate4sd3_1`` (0.58 and 0.28 less 5%)
     - +0.04
     - +0.34 (+0.07)
   * - Margin at the largest hold with two
     - +0.29
     - +0.37 (+0.10)
   * - Smallest ``A_CLK`` to ``A_DOUT`` less 5%, 64x64 (512x64)
     - 4.79 (5.99)
     - 1.76 (2.20)
   * - Lead, ``rdata_q`` clock above the mean, unshared OCV, hold uncertainty, hold at
       ``rdata_q``
     - 0.45 + 0.13 + 0.10 + 0.05 - 0.19
     - 0.45 + 0.13 + 0.10 + 0.05 - 0.08
   * - Margin at ``rdata_q``, 64x64 (512x64)
     - +4.25 (+5.45)
     - +1.11 (+1.55)

Each address and data pin still needs about one delay cell, and two where the largest hold in the
tables applies. One cell leaves only +0.04 ns at ``A_DIN`` at the slow corner. The enables just
meet hold at the slow corner and may need a cell at the fast one, where the lead shrinks with the
tree. Hold repair after the tree pads every pin to 0.1 ns, so the real count comes from it. Hold at
``rdata_q`` would matter only with a lead of about 1.5 ns.

SRAM inputs and the accumulator loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A register-to-register hop keeps 7.407 - 0.40 (clock to Q with OCV) - 0.25 - 0.33 = 6.43 ns for
wire and logic. Into an SRAM the lead comes off, and so do the launching register's half of the
skew and the unshared OCV (0.13 + 0.10 ns, as in the read). The kit's setup of the pin replaces the
register's: -0.69 ns at ``A_ADDR``, -0.83 ns at ``A_DIN`` and ``A_BM``, and 0.36 ns at the enables
(0.97 ns at the edge of the table), for transitions of 0.15 and 0.05 ns. A hold delay cell costs
0.67 ns with OCV. The estimates are r05's routed slack less 0.926 ns, and for the last hop less
the lead and a delay cell too.

.. list-table::
   :header-rows: 1

   * - Path
     - Left for wire and logic
     - Estimate from r05
   * - Register to ``A_ADDR``, 7.407 - 0.45 - 0.23 - 0.40 - 0.25 + 0.69
     - 6.77 (6.10 with a delay cell)
     -
   * - Register to ``A_MEN``, ``A_WEN``, ``A_REN``
     - 5.72 (5.11 at the edge of the table)
     -
   * - Loop, ``rdata_q`` to ``acc_read_q``
     - 6.43
     - +3.11
   * - Loop, ``acc_read_q`` to ``acc_sum_q``
     - 6.43
     - +1.19
   * - Loop, ``acc_sum_q`` to ``acc_wdata_q``
     - 6.43
     - +5.16
   * - Loop, ``acc_wdata_q`` to ``A_DIN`` with a delay cell, 6.91 - 0.67
     - 6.24
     - +3.49

The longest SRAM input path is the BIST bus from the east end to ``u_row_mem_f0_p0``, up to about
3 mm, and ``A_BIST_CLK`` shares the lead with ``A_CLK``. A repeated wire costs about 0.55 ns/mm at
the slow corner (the kit's ``sg13g2_buf_8`` every 400 to 500 um on the platform's wire RC), so the
bus takes about 1.7 ns of its 5.11 ns.

The loop still cannot take another stage (section Accumulator loop), so its two SRAM reads and four
hops must close as placed. The reads bind and close only through the lead. On r05's routed layout
the hops keep at least +1.19 ns at 7.407 ns, the add being the smallest, so all four stay positive.
Placement has ideal clocks, so it shows the reads without the lead. In a trial run they were the
worst placed paths at +0.065 ns, which is +0.515 ns with the lead, and they are held to the +0.4 ns
gate of section Placement gates with the lead counted. The worst-slack gate there is 5% of the
period, so -0.37 ns for the grade (``target_worst_slack`` in the grade's layout settings).

Control broadcast and multiplies
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Token registers at the centre of the middle band drive all four lanes, up to about 1.6 mm away. The
tap load (``ctl_valid_q[8]`` and ``ctl_first_q[8]``) enables 192 ``tap_q`` bits, and each bit of
``ctl_fy_q[3]`` feeds every lane's blend multiplier. The fetch select (``ctl_buffer_q[2]``,
``ctl_a_odd_q[2]`` and ``ctl_same_q[2]``) picks the row memory for every ``fetch_a_q`` and
``fetch_b_q`` bit, and reaches lane 0's ``fetch_b_q`` about 1.8 mm away. The tap multiply
(``tap_q`` to ``product_q``) and the blend (``fetch_a_q``, ``fetch_b_q`` and ``ctl_fy_q`` to
``blend_q``) are one stage each, so the ``fy`` path pays for the wire and nearly the whole blend.
The multiply has 6.32 ns, because r06 gives the scan flop's setup at ``product_q`` as 0.44 ns.

.. list-table::
   :header-rows: 1

   * - Item (ns)
     - Tap load
     - ``fy`` into the blend
     - Fetch select
     - Tap multiply
   * - Left for wire and logic
     - 6.43
     - 6.43
     - 6.43
     - 6.32
   * - 1.6 mm (1.8 mm) at 0.55 ns/mm and three fan-out buffer levels, with 5%
     - 0.92 + 0.63
     - 0.92 + 0.63
     - 1.04 + 0.63
     -
   * - Logic, and what is left or the time per level
     - AND and load mux 0.50, +4.38
     - about 30 levels, 0.16 each
     - XNOR, four-way mux and load mux 1.12, +3.64
     - about 30 levels, 0.21 each

The kit's two-input gates take 0.08 to 0.22 ns at the slow corner for a 0.15 ns input transition and
6 fF (``sg13g2_nand2_2`` to ``sg13g2_xor2_1``), and ``sg13g2_mux2_1`` up to 0.30 ns. In a trial run
the grade's synthesized netlist had about 30 levels from ``tap_q`` to ``product_q``, and synthesis's
own estimate met 7.407 ns with 0.085 ns to spare. The ``fy`` path has the least time per level. A
second multiply stage would move the pixel a cycle against the accumulator read timed to it
(section Pipeline and throughput), so both multiplies close as one stage, by mapping and repair.

In r08 the worst routed path was the tap load into lane 0's ``tap_q``, at +0.454 ns or, scaled to
7.407 ns, at -0.47 ns. It was built from ``sg13g2_buf_1`` at about 0.7 ns a stage because it had
slack, so the scaled figure overstates the problem. The fetch select into lane 0's ``fetch_b_q``
was built the same way and showed +0.656 ns in r06 and +0.756 ns in r08, or -0.27 and -0.17 ns
scaled. A trial run at 7.407 ns with the grade's synthesis and placement repair met timing with
+0.065 ns worst at ideal clocks, the SRAM reads being the worst. Repair sizes the broadcasts
against the tighter clock, 0.1 ns above zero at every repair.
The fallback, not planned, is a copy of the control registers in each lane, loaded from the stage
before so that no cycle is added, as a patch of the grade's sources. It would copy the tap load's
``ctl_valid_q[8]`` and ``ctl_first_q[8]``, ``ctl_fy_q[3]``, and the fetch select's
``ctl_buffer_q[2]``, ``ctl_a_odd_q[2]`` and ``ctl_same_q[2]``.

Ports
~~~~~

The port budgets are the release's, so the blocks around the grade keep their share and every
``clk`` port gives up 0.926 ns inside. An input keeps the period less its budget, the uncertainty
and 0.33 ns of setup, and an output the period less its budget, the uncertainty and 0.40 ns of clock
to Q, for its buffer and wire.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget (ns)
     - Left inside at 7.407 ns (8.333 ns)
   * - ``pix_*`` in, ``line_*`` out
     - 3.3
     - 3.53 in, 3.46 out (4.45, 4.38)
   * - ``enc_*`` in
     - 4.2
     - 2.63 (3.55)
   * - ``bist_*``, ``scan_in`` and ``scan_out`` of chains 0 to 6
     - 4.0
     - 2.83 in, 2.76 out (3.75, 3.68)
   * - AHB, ``irq``, ``scan_in[7]`` and ``scan_out[7]``, on ``hclk``
     - 9.0
     - 10.07 in, 10.00 out, unchanged

The tightest, ``enc_*``, has its pins and port registers together at the west end of the middle
band. ``rst_n`` is bounded at 7.407 ns from the pin, and the grade's Liberty view carries the new
arcs.

Crossings
~~~~~~~~~

An ``hclk`` cycle now spans 20 / 7.407 = 2.7 ``clk`` cycles (2.4 at 120 MHz). The crossings are the
three four-phase handshakes (control and snapshot in the sequencer, the table in the kernel table),
``hclk_up`` into the ``clk`` side, and the acknowledges, ``clk_up``, ``running``, ``bist_active``
and the five event bits into the register file, each through a two-flop synchronizer. Nothing in the
RTL counts cycles of one clock against the other, so the ratio only changes how long the ``clk``
steps take.

.. list-table::
   :header-rows: 1

   * - Step (ns)
     - 120 MHz
     - 135 MHz
   * - Request or ``hclk_up`` seen by the ``clk`` side, and a control or snapshot request
       acknowledged, at most 3 and 4 ``clk`` edges
     - 25.0, 33.3
     - 22.2, 29.6
   * - Held data settled before it is taken, at least 2 periods of the taking clock less the
       bound, ``hclk`` to ``clk`` (``clk`` to ``hclk``)
     - 8.33 (31.67)
     - 7.41 (32.59)

Held data stays stable at any ratio. The register file loads the control value and the table's
entry, write flag and data at the edge that raises the request, and changes them only after request
and synchronized acknowledge are both low again. The ``clk`` side takes them in the one cycle in
which it acts. The other way, the table read data and the snapshot are loaded at the edge that
raises the acknowledge (the refusal flag at or before it) and taken once it is seen.

No level can be missed. Requests and acknowledges are held until answered, the event bits are
sticky until a snapshot clears them, ``hclk_up`` and ``clk_up`` stay low through a whole reset of
at least 100 ns (13 ``clk`` cycles), and a BIST session holds ``bist_active`` for at least 37
``clk`` cycles (274 ns). Only ``running`` can be high for a single ``clk`` cycle, when a BIST entry
or ``hresetn`` meets the control transfer that started the block, and ``STATUS.RUNNING`` may miss
that at either clock. Each side sees the other's reset within about 3 cycles of its own clock, now
22.2 ns on the ``clk`` side.

The counts that the interface specification gives in ``hclk`` cycles were derived at 120 MHz. Each
``clk`` step ends sooner at 135 MHz and is seen at the same or an earlier ``hclk`` edge, so the
counts still hold, and the bench's allowance of four ``clk`` cycles per answer (29.6 ns) stays
within two ``hclk`` cycles. On r08's layout the worst crossing (``refused_q`` to ``hrdata_q``,
2.33 ns) would keep +5.08 ns against the new bound, and the synchronized reset about +3.95 ns of
recovery.

Floorplan and clock plan
~~~~~~~~~~~~~~~~~~~~~~~~

Everything the chip sees stays but power. The outline is 3,373.44 x 843.36 um with the release's
core, every signal pin is copied shape for shape from release 1.1's routed DEF, and the supply pins
and the TopMetal1 grid are unchanged. The grade's sign-off fails if its pins differ from release
1.1's or its feed points from the release's. The macro placement and the slice plan are the
release's. The placer takes the global router's congestion map, because the grade's trial layouts
left single tracks of overflow at the centre of the middle band that the placer's own estimate did
not see, and each port's buffer is placed at its pin and locked there, because the repairs pulled
some of them hundreds of micrometres inside.

The floorplan check holds the starting utilization within 54 +/- 0.5% of the fixed core, which caps
the cells, counted as scan flops, at about 461,700 um2. The grade's floorplan report gives
446,268 um2 and 53.91%, against the release's 444,457 um2 and 53.84%.

Power rises with the clock, to about 70.1 x 8.333 / 7.407 = 78.9 mW at the workload from r08's
figure. The grade's measured power and IR drop at 135 MHz are in its run record (r14) and in the
integration notes.

The clock plan changes by the SRAM lead and the repeater distance. The tree targets stay at
0.25 ns of skew and 3.0 ns of insertion at every corner. That skew is now 3.4% of the period
instead of 3.0%, and the read has no room left for it, so the lead carries the half that falls on a
read. A tighter target would return only half its gain as lead, and r08's routed tree already came
to 0.225 ns against the tree builder's bound of 0.15 ns, so we keep the target and move the SRAMs.
The insertion limit keeps the 5% derate on the tree near 0.15 ns. Placement repair, the repairs
after the tree and after routing, and the ECO aim 0.1 ns above zero (``setup_margin`` = 0.1), to
keep a margin against sign-off's own extraction.

Moving the SRAM clock pins loads the nets above them and can spread the registers. In r06, moving
11 clock gates one level up raised the skew from 0.247 to 0.277 ns. The grade's tree is therefore
judged on the routed layout by the clock-tree check, which holds skew to 0.25 ns, insertion to
3.0 ns and the SRAM lead to its window in every mode and corner, and by sign-off's clocks check.
The tree builder places repeaters every 200 um instead of the release's 160 um
(``cts_buffer_distance``), because with 160 um a routed trial (r13) reached 3.095 ns of insertion
and 0.243 ns of skew, while 240 and 320 um cut the insertion but spread the routed registers by
0.272 and 0.316 ns.

Low-power build
---------------

The low-power build is release 1.1 built again to draw less power at the same speed. It has
release 1.1's function at every port in every cycle, its outline and pins, and its constraints
(``constraints/func.sdc`` and ``constraints/shift.sdc``, read unchanged), so the chip can take
its views in place of release 1.1's without a change to its floorplan or grid. Its goal is at most
63.0 mW at the sign-off workload (the testbench's ``+test=workload`` run on the routed netlist,
typical corner, ``clk`` at 8.333 ns), about 10% below release 1.1's 70.1 mW. Its RTL is release
1.0's with the counter patch of release 1.1 and then the build's own power patches applied, and
its layout is its own. The first release of the build is 1.2.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Run r16 splits release 1.1's power at the workload by sign-off's classes, by unit and by register
group (``flow/power_breakdown.py`` on the power check's table of instances).

.. list-table::
   :header-rows: 1

   * - Part (r16)
     - mW
     - Notes
   * - SRAM macros
     - 24.6
     - accumulator banks 4.96 each, row memories 3.66 each, kernel table under 0.01
   * - Registers
     - 21.4
     - 3,625 scan flops; one that holds its value still draws about 4.3 uW from its clock pin
   * - Clock network
     - 10.7
     - 1,042 buffers and gates, 92 mm of wire; the ungated part 6.0 mW, the gated part 4.0 mW
   * - Logic and repair buffers
     - 13.4
     - of which 4.6 mW in 5,111 repair buffers, most of them on the window's lane-crossing nets

The X window stands out. Each lane shifts its words through ``window_q`` every cycle (325 flops,
3.1 mW), and every window bit drives the select muxes of all four lanes across the strip
(section Timing budget, the select stage), so the nets that leave ``window_q`` switch 3.2 mW more.
Next come registers that load rarely but sit on the ungated tree, or behind a lane gate that is
open through the whole sweep. The workload keeps the lanes busy about 90% of the time, so the
pipeline registers (operands, products, sums) load in almost every cycle and gain little from a
gate.

.. list-table::
   :header-rows: 1

   * - Register group (r16)
     - Flops
     - uW per flop
     - Loads
   * - ``u_sequencer.snap_data_q``
     - 112
     - 5.2
     - on a status snapshot
   * - ``u_sequencer.counter_q``
     - 112
     - 5.1
     - on a frame, a line or an error count
   * - ``u_sequencer`` samples and slot counts
     - 75
     - 4.0 to 4.3
     - once a frame or a pass
   * - ``u_kernel_table`` read data, write data, tap hold, entry
     - 150
     - 4.5 to 5.3
     - on a table access or a sweep start
   * - ``u_bist_port.rdata_q``
     - 64
     - 5.6
     - on a BIST read only
   * - ``u_line_accum.line_data_q``
     - 64
     - 4.9
     - one row in eight (the line output)
   * - ``u_x_interp`` ``tap_q``, behind the lane gate
     - 192
     - 4.4
     - once a sweep

Measures
~~~~~~~~

Each measure below was judged from r16's breakdown before any layout, and the trial layouts of
r17 then measured it. The estimates count a flop's own power (its clock pin, its data pin and its
output net) apart from the nets beyond it, so nothing is counted twice.

.. list-table::
   :header-rows: 1

   * - Measure
     - Estimated saving
     - Cost at 8.333 ns, area and routing
     - Decision
   * - Clock gates on the rarely loaded groups of the table above, outside ``x_interp`` (power
       patch 1)
     - 3.0 mW (570 flops at 4.3 uW, and their share of the leaf buffers, about 1.3 uW a flop)
     - The enables exist already. A gate per load condition, so that no gated register keeps a
       hold multiplexer. A gated branch starts at the gate, and the tree builder balances it
       against the rest.
     - taken
   * - Gates per lane on the fetch, blend, rounding and accumulator pipelines (power patch 1)
     - small (these registers load in about 90% of the workload's cycles)
     - Removes 392 hold multiplexers, which pays for much of patch 2's area (see Area below).
     - taken, for area
   * - The X window as a register file, one entry written a cycle, each entry behind its own
       gate, and ``tap_q`` behind a gate of its own (power patch 2)
     - 3.5 to 5.7 mW: window flops 3.1 to about 0.5, the nets beyond them 3.2 less their
       output nets to about 0.5, ``tap_q`` 0.8, less a select that now changes every cycle
       (0.3 mW in its register, up to 1 mW on its select lines)
     - The select stage muxes physical entries (25 inputs for a tap in place of 16), from an
       entry number that the stage before computes from the write pointer. About 28,700 um2 of
       cells and 29 more gates. The select stage is a full cycle of its own (R1), and the entry
       number is a lane-local path.
     - taken
   * - The row memories' write data held at zero at the three macros that the writer is not
       filling (power patch 3)
     - 1.2 mW (each data pin of a row memory toggles 0.44 times a cycle, at 0.165 pJ a toggle,
       and needs to only while the writer fills that macro, a quarter of the time)
     - 192 AND gates, about 1,250 um2. The gates sit between the write data register and the
       data pins, a path with more than 4 ns to spare.
     - taken
   * - Skip accumulator reads of empty slots and the write-back of a leaving line
     - none
     - Release 1.0 already does both: a slot whose count is zero is written without a read, and
       the last stage sends the sum out in place of a write (section Line schedule).
     - nothing to do
   * - Read each stored row once per sweep instead of twice
     - about 4.2 mW of row-memory reads (15 row reads a sweep against 8)
     - A 128-word line buffer would take 6,144 scan flops, about 424,000 um2, far beyond the
       outline's room.
     - dropped
   * - Clock tree repeaters every 200 um instead of 160 um, and ``sg13g2_buf_2`` among its cells
     - 0.9 mW in r17's trials of the unpatched build
     - ``clk`` insertion 2.54 to 2.08 ns at the slow corner before routing (the 135 MHz grade
       uses 200 um too), skew 0.10 ns before routing.
     - taken
   * - Sizing and wire length on the nets that toggle most
     - small once the window nets are quiet
     - Most of the busiest nets are clock nets or window nets, which the measures above cover.
     - left to repair

The register file works as follows. Each lane keeps ``window_q`` with its element numbers and
bit columns, so the slice table and placement are unchanged (section Floorplan). A write pointer
steps through the lane's entries (seven in lane 3, six in lanes 0 to 2) once per lane cycle, and
the newest blended word goes into the entry that it points at. With pointer ``p``, word ``j`` of
the shift-register window (``j`` = 6 is the newest) sits in entry ``(p + j) mod 7`` in lane 3 and
``1 + (p + j - 1) mod 6`` in lanes 0 to 2, which is the identity after a reset (``p`` = 0). Each
lane keeps its own copy of both pointers, so no pointer crosses the block. The stage before the
select turns each tap's choice into a lane and an entry (``ctl_entry_q``), and the select stage
muxes that entry into ``operand_q``. An entry is clocked once every six or seven lane cycles,
and the nets that cross the lanes switch only when their entry is written.

The row memories' data pins follow the same idea. The frame writer fills one macro a row at a
time, and in release 1.1 all four macros see every word on their data pins. The build ANDs each
macro's data with its own select (the writer's buffer and bank), so the three idle macros keep
zero on their pins. A write to a macro implies its select, so every write carries the same data
as before.

Area
~~~~

The outline is fixed, and the starting utilization (the synthesized cells with scan flops, plus
the macros, over the core) must stay within 54 +/- 0.5%. Release 1.1 starts at 53.84%, which
leaves about 17,200 um2 of synthesized cells below the 54.5% bound.

.. list-table::
   :header-rows: 1

   * - Synthesized cells (um2)
     - Area
     - Change
   * - Release 1.1
     - 391,158
     -
   * - Patch 1 alone
     - 375,504
     - -15,654 (hold multiplexers removed)
   * - Patches 1 and 2
     - 404,171
     - +28,667 for patch 2
   * - Patches 1, 2 and 3 (the build)
     - 405,419
     - +1,248 for patch 3

The build starts at 54.39%. Patch 2 alone would not fit (55.03% in a trial with the first
version of patch 1), and patch 1 alone would start at about 53.3%, below the bound, so the
patches only stand together.

What the measures keep
~~~~~~~~~~~~~~~~~~~~~~

* Function. Every register of release 1.1 that both builds have holds the same value in every
  cycle, with three exceptions. ``window_q`` holds the same words in rotated entries. The select
  registers name entries in place of window positions. And in cycles where a lane stage holds no
  valid word (the first lane cycles after a reset, or after an idle gap), ``operand_q`` and the
  stages after it may load different stale words than release 1.1, which nothing uses: rounding
  loads only for a valid word. The row memories' data pins differ only while the macro is not
  written.
* Proofs. Patch 1 is proved equal to the counter-patched RTL by register correspondence. Patch 2
  is proved by a miter of the two ``x_interp`` modules, once from corresponding states with
  operands, taps, products and sums equal in every cycle, and once from any reset, for valid
  words only, together with the claim that every word selected for a valid word was written
  after the last reset. Assertions in the patched module check each operand load against the
  shift register's word where the lane was open for the whole age of that word. Patch 3 has an
  assertion that every write to a row memory carries the writer's data.
* Reset. ``rst_n`` resets the write pointers but not the window, as before. A word written before
  a reset is never selected for a valid word after it.
* Scan. Every new gate is a ``clock_gate`` wrapper with ``SCE`` on ``scan_en``, so every gated
  register shifts. Capture uses the functional enables.
* Slices. No register of the slice table changes its name, width or column. ``window_q`` is
  declared packed, so that its entries, each written on its own clock, are read as registers.
* BIST. The BIST read data loads only while BIST reads, as before, and BIST entry and exit are
  untouched. BIST writes use the macros' own BIST data pins, which patch 3 does not touch.
* Timing and the outline. The constraints are the release's, and the targets of this
  specification hold as in release 1.1.

Spare cells
-----------

Release 1.3 is the low-power build of release 1.2 with spare cells, so that a fault found after
the base layers are made can be mended by a change to the metal and via masks alone. It has
release 1.2's RTL, function, outline, pins and constraints, and the low-power build's limits,
power goal included. A functional ECO in metal follows as a release of its own, so the spares
must be able to serve a few gates and one or two registers in the sequencer, the register file,
the kernel table or a lane's control, on ``clk`` or on ``hclk``.

Groups
~~~~~~

The spares stand in groups of 16 cells, each group with five tie cells of its own:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Count
     - Use in an ECO
   * - Inverter
     - ``sg13g2_inv_1``
     - 2
     - polarity, and an XNOR with the XOR
   * - Buffer
     - ``sg13g2_buf_2``
     - 1
     - a longer net
   * - NAND, NOR
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - any two-input function with the inverters
   * - AOI, OAI
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - a qualified set or clear term in one stage, or a second term at a clock gate's enable
   * - Multiplexer
     - ``sg13g2_mux2_1``
     - 1
     - a select, or a hold loop around a spare register on a free clock
   * - XOR
     - ``sg13g2_xor2_1``
     - 1
     - a compare or a parity bit
   * - Register
     - ``sg13g2_sdfrbpq_1``
     - 2
     - the design's own scan flop with asynchronous reset
   * - Clock gate
     - ``sg13g2_slgcp_1``
     - 1
     - a new gated group, with its scan enable as in the RTL's ``clock_gate``
   * - Delay cell
     - ``sg13g2_dlygate4sd3_1``
     - 1
     - hold padding, about 0.54 ns slow and 0.24 ns fast, for a new path into an SRAM input
   * - Tie high
     - ``sg13g2_tiehi``
     - 1
     - a constant 1 (for a reset pin or a gate input)
   * - Tie low
     - ``sg13g2_tielo``
     - 5
     - hold the group's inputs; not counted as spares

Every spare input is tied low, to one of the group's five ``sg13g2_tielo`` cells, at most eight
inputs to a cell because the cell library's fan-out limit is 8. A group has 36 inputs. With all
inputs low, every spare output is at a constant level, nothing toggles, and a spare draws only
leakage, about 3 nW a group at the typical corner. No spare output is connected.

A spare register has ``D``, ``SCD``, ``SCE``, ``CLK`` and ``RESET_B`` tied low, so it sits in
reset with ``Q`` at 0 from power-up, draws no clock power and stands on no scan chain. The spare
clock gate has ``GATE``, ``SCE`` and ``CLK`` tied low. We tie the clocks rather than hang the
registers on a tree because on a tree they would load leaf buffers that the tree builder has
mostly filled to the fan-out limit, add about 0.3 mW of clock power (64 clock pins at about
4.3 uW each, run r16), change the trees of release 1.2, whose ``clk`` skew and insertion margins
are 18 and 23 ps (r18), and serve one clock only.

Using the spares
~~~~~~~~~~~~~~~~

A new register's ``CLK`` goes to a clock net with room for one more load. Which net depends on
the register:

* A register that loads in every cycle, or behind a multiplexer hold loop, takes a free leaf of
  its clock, one driven by the tree and not by a clock gate.
* A register that belongs to a gated group takes that group's gated leaf, so that it loads
  exactly when the group does. Most lane registers are gated, so a lane's new register usually
  takes a gated leaf.
* A new gated group uses the spare clock gate, with ``CLK`` on a free leaf, ``SCE`` on
  ``scan_en`` and ``GATE`` on the new load condition.

A changed load condition of an existing gated group is made at its clock gate's ``GATE`` input
with the spare AOI, OAI or NOR cells. The gating check of sign-off times that input. ``RESET_B``
goes to a net of the register's own reset tree with room for one more load (the ``clk``
registers' synchronized ``rst_n`` or ``hresetn``'s for ``hclk``). A new register is stitched into
the scan chain of its own clock in the same ECO: ``SCE`` to the ``scan_en`` net, ``SCD`` from the
chain's flop before it, and its ``Q`` to the next flop's ``SCD``, so that full scan holds. The
scan flush then covers the new register, and the ECO checks hold on the new scan hop at the fast
corner. A new path into an SRAM input takes the group's delay cell where its hold needs it
(section SRAM input hold).

The spare check lists, for every group, the nearest free ``clk`` leaf, gated ``clk`` leaf, free
and gated ``hclk`` leaves and reset net that have fewer than eight loads, with their distances,
and fails a group with no clock leaf or no reset net with room within 250 um. The register
file's group must also have a free ``hclk`` leaf with room within 250 um. On release 1.3 a gated
``clk`` leaf with room lies within 155 um of every group and a reset net with room within 103 um,
but a free ``clk`` leaf with room lies within 250 um of only 14 of the 32 groups (the lanes' part
of the die is almost all gated). A
free-clock register beyond that reach needs its own leaf buffer, hung from the net above the
nearest leaf where that net has room. Its arrival then matches its siblings' only as closely as
the buffer's load does, and the ECO's sign-off must show the tree's skew within its target.

Where the groups stand
~~~~~~~~~~~~~~~~~~~~~~

The plan (``spares/plan.py``) reads release 1.2's routed DEF. It first puts one group beside each
of seven control units, at the free place nearest the median of the unit's registers: the
sequencer, the register file with its event counters (``u_ahb_regs`` and
``u_sequencer.counter_q``), the kernel table's control, and the control registers of each of the
four lanes of ``u_x_interp``. It then adds groups, one at a time, where the most registers are
still out of reach, and drops any added group that later groups have made needless. A register is
within reach of a group when every cell of the group is within 250 um of it, measured along the
axes (``|dx| + |dy|`` between cell centres). While planning, the reach from a group's centre is
taken as 220 um, leaving 30 um for the group's own spread. A free place needs enough fill within
30 um and four rows for 1.5 times the group's width, with two runs long enough for a register.

On release 1.2 this gives 32 groups: 512 spares, 1.92% of the 26,728 synthesized cells (at least
1.5% is required), and 160 tie cells. The groups are named ``spare_gNN`` and their cells
``spare_gNN_KIND_N``, for example ``spare_g00_sdfrbpq_1``. The tie nets are ``spare_gNN_loN``.

How they go in
~~~~~~~~~~~~~~

The groups go into release 1.2's routed database as an ECO that moves none of its cells, rather
than through the build's layout flow after global placement. The flow would move every cell,
rebuild both trees and redo timing closure, and the ``clk`` tree of release 1.2 has only its thin
margins to give. In release 1.2's database the trees' cells and every cell of the design stay
where they were signed off, and the new wiring is the tie nets. The ECO stage
(``spares/insert.tcl``) places each cell, widest first, in the fill run nearest its group's
centre. Fill under a spare gives way and the rest of that run is filled again. The spares are
placed FIXED with ``dont_touch``, so that no later repair sizes, moves or removes them, and the
stage writes each spare's master, place and orientation for the spare check. Global and detailed
routing then run incrementally. The router reroutes some neighbouring nets, clock nets among
them, so the run record gives the count and the clock trees' figures at every corner and mode
against release 1.2's.

Costs
~~~~~

.. list-table::
   :header-rows: 1

   * - Cost
     - Figure
   * - Area of spares and ties
     - 10,161 um2, 0.39% of the core
   * - Utilization
     - The floorplan check's starting figure counts the design's own (synthesized) cells, 54.39%
       as in release 1.2. With the spares it would be 54.78%, which the spare check reports
       beside it. Routed, 57.5% without the spares and 57.9% with them.
   * - Power
     - leakage only, about 0.1 uW at the typical corner for all groups
   * - Timing
     - no spare is on a path; slack changes only where the router moved a neighbour's wire
   * - Clock trees
     - no spare is on a tree; rerouted tree nets are judged by the clock-tree check

Metal-only ECOs
~~~~~~~~~~~~~~~

A metal-only ECO on release 1.3 can change Metal1 to Metal5 and the vias Via1 to Via4. It keeps
the base layers (wells, active, poly, implants and contacts), every cell and fill cell in its
place, the power grid's Metal5 and TopMetal1 stripes, TopVia1, TopMetal1 and everything above, and
the pins. To use a spare, the ECO cuts the spare's input from its tie net in Metal1 or Metal2 and
routes the input to the new driver, and routes the spare's output to its loads. The cells,
contacts and device layers are not touched, so only the masks of Metal1 to Metal5 and Via1 to
Via4 are made again.

Sign-off judges a metal-only ECO by a ``[frozen]`` table against release 1.3's routed DEF that
keeps ``base_layers`` (the same cells in the same places, fill too), with ``ports``, ``pins``,
``pin_order`` and ``outline``, and holds the layers TopVia1 and TopMetal1 (``layers``). Release
1.3's own table already holds those two layers against release 1.2. The Metal5 stripes are
judged by the feed-point comparison (``make spares-power``), whose points come from the stripes.
The spare check then confirms that every unused spare is still tied and unconnected.

What the spares keep
~~~~~~~~~~~~~~~~~~~~

* Function. No spare drives a net, so the netlist is release 1.2's with cells added that nothing
  reads. Sign-off's equivalence and RTL checks compare it with release 1.2's RTL, and its
  ``[frozen]`` table against release 1.2's routed DEF keeps ``logic``, ``placement`` and
  ``clock_tree`` with the spares excepted by name.
* Scan. The chains are release 1.2's. The spare registers are on no chain, and the floorplan
  check and the scan flush count them apart from the chains' flops (``CHECK_SPARES`` and
  ``SCAN_SPARES``, set by ``spares/spares.mk``).
* Slices. Slice membership is by register name, and no spare name matches the slice table.
* Gate-level simulation from random starts. A spare register is held in reset by its tie and its
  output is open, so no random start can reach a design net through a spare. In a two-state
  simulation a constant reset has no edge, so ``Q`` may keep its random start value, which is
  harmless because ``Q`` is open.
* IR drop. The spares draw no switching current, and the grid and feed points are release 1.2's.

Release 1.4: metal-only ECO
---------------------------

Release 1.4 is release 1.3 with two functional changes made in Metal1 to Metal5 and Via1 to Via4
alone, with release 1.3's spares. The base layers are taken as made, so no cell is added, removed,
moved or resized, fill included, and the spares keep their names. Ports, addresses, reset values,
the line output and every other behaviour stay as in release 1.3. The interface specification
gives the new behaviour of ``EVENTS.PARTIAL`` and ``irq`` and what releases 1.3 and earlier do.

The changes
~~~~~~~~~~~

* ``EVENTS.PARTIAL`` after warm-up. After the ``clk`` side starts running, the first seven lines
  leave with fewer than eight contributions by design, so in release 1.3 ``EVENTS.PARTIAL`` is set
  at every start. Release 1.4 adds one register on ``clk``, ``u_sequencer.full_seen_q``, which a
  line that leaves with all eight contributions sets, and which is cleared by ``rst_n`` and in the
  cycle in which running starts (``run_ok`` high with ``running_q`` low). It holds while the block
  is stopped. A partial line sets ``EVENTS.PARTIAL`` only while it is set. ``CNT_PARTIAL`` and
  ``line_partial`` still count and flag every partial line.
* ``irq`` through a snapshot. ``EVENTS`` reaches ``hclk`` through synchronizers, so ``irq`` can
  stay high for a cycle or two after the ``SNAPSHOT`` write that cleared the events completes.
  Release 1.4 holds the next state of ``u_ahb_regs.irq_q`` at 0 while the synchronized snapshot
  acknowledge is high. The acknowledge rises in the ``clk`` cycle that clears ``EVENTS`` and falls
  only after the request has fallen, which is after the write has completed, so by the time it
  falls ``EVENTS`` on the ``hclk`` side shows the cleared bits.

We clear ``full_seen_q`` at the start rather than while the block is stopped, because up to one
line can still leave after ``RUNNING`` falls (the tokens already in the datapath drain), and that
line belongs to the run that has just ended. Cleared while stopped, a partial line that drains
after a stop would leave ``EVENTS.PARTIAL`` clear although a full line had left in that run.

The patch ``metal/partial_irq.patch`` holds the RTL, model and testbench changes. It applies to a
copy after the counter patch and the three power patches, as the earlier builds do, and synthesis
of that copy gives the reference netlist that sign-off's equivalence check compares the ECO's
netlist with.

Mapping onto the spares
~~~~~~~~~~~~~~~~~~~~~~~

In release 1.3's netlist the next state of ``events_q[4]`` is one OAI cell,
``_24550_`` = !((!events_q[4] | snap_act) & !(line_done & line_partial)), whose last input is the
NAND ``_24088_`` of ``line_done_q`` and ``line_partial_q``. The ECO moves that input to
!(line_done & line_partial & full_seen). The next state of ``irq_q`` is the NAND3 ``_23533_`` of
the five event terms, and the ECO puts a multiplexer between it and the register's ``D``. The
acknowledge synchronizer resets to 1 on a register that resets to 0, so its register holds the
complement (net ``_00038_`` is high while the acknowledge is low), and the multiplexer passes the
old next state while ``_00038_`` is high and its tied-low input otherwise.

.. list-table::
   :header-rows: 1
   :widths: 16 26 58

   * - Group
     - Spares
     - Function and nets
   * - ``spare_g14``
     - ``mux2_0``
     - full line = ``line_partial ? 0 : line_done`` (``S`` on ``net6214``, ``line_partial_q``'s
       output, ``A0`` on ``line_done_q``, ``A1`` left on its tie)
   * - ``spare_g14``
     - ``nor2_0``
     - !(full_seen | full line)
   * - ``spare_g14``
     - ``a21oi_0``
     - next full_seen = !((run_ok & !running_q) | !(full_seen | full line)), with ``A1`` on
       ``_01218_`` (``run_ok``, the ``D`` of ``running_q``) and ``A2`` on ``_01116_`` (the
       existing inverter of ``running_q``, an ``sg13g2_inv_1`` that now drives eight loads, the
       fan-out limit)
   * - ``spare_g14``
     - ``sdfrbpq_0``
     - ``full_seen_q``: ``CLK`` on ``clknet_leaf_167_clk``, ``RESET_B`` on
       ``reset_tree_net_0_58``, ``SCE`` on ``net1081`` (``scan_en``), ``SCD`` from
       ``u_datapath.ctl_acc_write_q[10]``
   * - ``spare_g14``
     - ``buf_2``
     - drives ``full_seen`` over about 1.1 mm to group 1
   * - ``spare_g01``
     - ``inv_0``, ``nand2_1``
     - !(line_done & line_partial & full_seen) from ``_01235_`` (``_24088_``'s output) and
       ``full_seen``, into ``_24550_``'s ``B1``, which leaves ``_01235_``
   * - ``spare_g16``
     - ``mux2_0``
     - ``irq_q``'s next state: ``S`` on ``_00038_``, ``A1`` on ``_23533_``, ``A0`` left on its
       tie. ``irq_q``'s ``D`` leaves ``_23533_``

Eight spares are used and 29 pins move (``metal/connections.txt`` lists each with the net it
leaves, and the ECO stage stops if the database does not match). Three existing pins move:
``_24550_/B1``, ``irq_q/D`` and ``u_datapath.ctl_acc_write_q[9]/SCD``. Group 1 is the register
file's group, 47 um from ``events_q[4]``. Group 16 is the nearest group to ``irq_q`` (28 um, against
142 um for group 1's multiplexer), and leaves
group 1's multiplexer for a later change in the register file.

Clock, reset and scan of the new register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``full_seen_q`` may change in any cycle, so it needs a free ``clk`` leaf. The sequencer's group
(``spare_g00``) has none with room within 250 um: the nearest, ``clknet_leaf_167_clk`` with seven
loads, is 346 um away. We weighed three choices:

* A register of another group nearer a free leaf. Group 14's register stands 17 um from that
  leaf's buffer (``sg13g2_buf_8``, seven registers within 60 um). The leaf takes its eighth load,
  the fan-out limit, and no other tree net changes. Chosen.
* A gated leaf whose enable covers every load. The nearest gated leaf to group 0,
  ``clknet_leaf_1__00578_`` (21 um, two loads), is a slot counter's gate, open only when that
  slot is written. Widening its enable to every cycle in which a line leaves or running starts
  would need a hold multiplexer on each of its two registers, three more spares, and a changed
  enable path, and would still clock those registers more often.
* A new leaf buffer from group 0's ``buf_2``, hung from the net above ``clknet_leaf_155_clk``.
  Its arrival would differ from its siblings' by the difference between a ``buf_2`` and the
  tree's leaf buffers, which can be tens of picoseconds, against 17 ps of skew margin (r21).

The register's logic sits in group 14 with it. Its inputs come from ``line_partial_q`` (76 um),
``line_done_q`` (760 um), the inverter of ``running_q`` (450 um) and the ``run_ok`` net, whose
driver stands beside the register file 1,190 um away and which already runs to ``running_q``,
390 um from the AOI (distances along the axes, between cell origins). Every one of these paths
has several nanoseconds of slack. ``RESET_B`` takes
``reset_tree_net_0_58`` of the ``clk`` reset tree (six loads, its buffer 15 um away), the net of
``u_datapath.ctl_acc_write_q[9]``.

The register goes into chain 3 between ``u_datapath.ctl_acc_write_q[10]`` and
``u_datapath.ctl_acc_write_q[9]``, which are on the same leaf and within 36 um, so the two new scan
hops have the same clock arrival at both ends, like the hop they replace. No hold padding is
needed: the ECO stage's fast-corner hold slack on paths through the used spares is at least
0.19 ns (measured by the ECO stage in r23; +0.188 ns in shift mode at the fast
corner in r24), and sign-off's slack check judges the scan hops too. Chain 3 grows from 484 to 485
flops, and the new order is in the ECO's netlist.

Expected slack and costs
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Expected
   * - Setup on the new paths (slow)
     - at least 4.7 ns; the worst is ``line_done_q`` through ``_24088_`` and group 1's inverter
       and NAND into ``events_q[4]``
   * - Hold on the new paths (fast)
     - at least 0.19 ns, no padding
   * - Power
     - about 6 uW, estimated from run r16's figures: one clock pin at about 4.3 uW and its share
       of the leaf buffer; the gates switch once a line and the ``irq`` multiplexer once a
       snapshot
   * - Clock tree
     - one load added to ``clknet_leaf_167_clk`` (seven to eight, the fan-out limit) and
       rerouted tree nets, judged by the clock-tree check at every corner and mode against r21's
       margins of 17 and 23 ps
   * - Spares
     - groups 14, 1 and 16 are no longer complete. Group 1 still holds every kind, group 14 has no
       multiplexer, AOI or buffer left and group 16 no multiplexer (the spare check reports the
       groups and the reach after the ECO)

What the ECO keeps
~~~~~~~~~~~~~~~~~~

* Equivalence. The layout's register is named ``spare_g14_sdfrbpq_0``, the reference's
  ``u_sequencer.full_seen_q``, and sign-off's equivalence check pairs them by function. Scan is
  compared in function mode only, as before.
* Scan. The floorplan check and the scan flush count ``spare_g14_sdfrbpq_0`` as a chain flop and
  the other 63 spare registers apart (``CHECK_SPARES_USED`` and ``SCAN_SPARES_USED``).
* Crossings. ``full_seen_q`` reads only ``clk`` registers, and the ``irq`` multiplexer reads the
  acknowledge after its synchronizer, so no new crossing is made.
* Masks. ``metal/compare_masks.py`` compares the ECO's GDS with release 1.3's layer by layer and
  fails if a layer outside Metal1 to Metal5 and Via1 to Via4 differs.

Compact derivative
------------------

Release 3.0 is release 1.4's function laid out again for the chip's next revision, where the gap
between the tap receiver and the defect detector leaves the block 700.00 um of height. The width
stays 3,373.44 um, the pitch at which the chip places its four instances, so the outline shrinks
from 2,845,024 to 2,361,408 um2 (17%). The RTL is release 1.4's (release 1.0's sources with the
counter patch, the three power patches and ``metal/partial_irq.patch``), synthesized, so the two
changes of release 1.4 come from synthesis and not from spares. The constraints are the release's
own files, read unchanged, and the limits are the low-power build's with the new outline. The
base layers are new, the spare groups are placed with the design, and the pins keep their order on
every edge and their x positions on the north and south edges.

The derivative cannot meet the outline rule of the Floorplan section (4:1 at 54%). Its outline is
the chip's, 4.82:1, and it starts at 62.17%. Its floorplan check holds its own targets instead
(``compact/targets.tcl``: the die, the core, an aspect of 4.819 and a starting utilization of
62.2 +/- 0.5%), and releases 1.0 to 1.4 keep theirs. The routed utilization check follows the
release's rule from the derivative's start: the tree, the repairs and the diodes add 15 to 20% of
the cell area, about 4 to 5 points here, and the spares 0.5, so the derivative is held at 68%
where the release is held at 65%.

Outline and bands
~~~~~~~~~~~~~~~~~

The macros keep their sizes, rows and orientations. The first trial kept release 1.4's core
margin of 30.24 um, which leaves a middle band of only 234.70 um between the halos, and its
global route overflowed by 3,491 tracks there (r26). No ring uses the margin, so the derivative's
core margin is 10.08 um (about two rows) on every side, and the macro rows move out to the core's
edges. The core is then 3,353.28 x 676.62 um (179 rows from y = 11.34 um), 2,268,896 um2, and the
band is 272.50 um high, 72 rows, against 378.34 um in release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Item
     - Size (floorplan stage of the derivative)
   * - Die and core
     - 3,373.44 x 700.00 um; core 3,353.28 x 676.62 um at (10.08, 11.34)
   * - Cells, flops counted as scan flops
     - 459,473 um2 (26,766 cells and 7 macros, 3,666 registers), the netlist of release 1.4's
       reference synthesis byte for byte
   * - Starting utilization
     - (459,473 + 951,104) / 2,268,896 = 62.17% (release 1.4: 54.39%)
   * - Row memories, R0, pins south
     - y = 495.18 um; x = 10.08, 814.56, 1,774.08 and 2,578.56 um
   * - Accumulators and kernel SRAM, MX, pins north
     - y = 11.34 um; x = 891.84 and 1,696.80 um, kernel 2,501.28 um (release 1.4's x)
   * - Middle band
     - y = 212.68 to 485.18 um, 3,353.28 x 272.50 = 913,770 um2
   * - West pocket, south of the band
     - x = 10.08 to 881.84 um, y = 11.34 to 212.68 um, 175,520 um2
   * - Pocket over the kernel SRAM
     - x = 2,491.28 to 3,295.76 um, y = 85.70 to 212.68 um, 102,150 um2
   * - Strip east of the kernel SRAM
     - x = 3,295.76 to 3,363.36 um, y = 11.34 to 212.68 um, 13,610 um2
   * - Centre gap of the north row
     - x = 1,609.04 to 1,764.08 um between the halos, y = 485.18 to 687.96 um, 31,440 um2
   * - Rows left to cells
     - about 1,236,500 um2, of which the scan netlist fills 37% and release 1.4's routed cells
       (0.55 mm2 in r25) about 45%, against about 36% in release 1.4

The data flow is release 1.4's, pressed into a lower band. Pixels enter at the north pins in the
centre gap, where the writer sits, and go to the row memories' south-facing pins. The fetch,
blend and interpolation stages of the four lanes fill the band under them, each lane 16 slice
columns from west to east, and the accumulate rows sit at the band's foot, over the accumulators'
north-facing pins. The line pins stay on the south edge west of the accumulators, so the west
pocket takes the line output logic and part of lanes 0 and 1, the pocket over the kernel SRAM the
kernel table's control, the sequencer and part of the register file, and the encoder port
registers stay by their pins on the west edge of the band.

The slices keep their columns and their order, fetch at the top of a column down to accumulate at
its foot. The pitch is (3,353.28 - 20 - 250) / 64 = 48.18 um, with 20 um kept at the west end and
250 um at the east end for the register file, the crossings and the BIST port. The slice groups
need 38 rows (the fullest column of each group at two registers a row, of which the product
registers take 22), and the slice band between the read-data rows (four rows under the row
memories' halo, three over the accumulators') holds 65, so 27 rows are left between the groups.
The read-data registers stay in their rows next to their macros' pins, so within 50 um as before.

The west pocket's top corner next to the first accumulator is where its wires meet the band's,
and the line pins' wires climb the pocket's east side there. A partial blockage over x = 740 to
910 um, y = 150 to 320 um keeps the placer under 40% there (``pocket_mouth``). The partial
blockage under the centre gap stays as in release 1.4. The placer reads the router's congestion
map, and the global placement density and the routing layers' share are given with the trials in
the run records (r26).

Pins
~~~~

Every pin keeps its layer, shape and edge, and its order along the edge. ``compact/pins.py``
writes the pin table from release 1.1's, which releases 1.1 to 1.4 share:

* North (53 pins, ``clk``, ``rst_n`` and the pixel port): the same x positions, from 1,662.24 to
  1,743.84 um on Metal2, in the centre gap, with the edge now at y = 700.00 um.
* South (68 pins, the line port): unchanged, x = 817.44 to 881.76 um on Metal2.
* West (18 pins, the encoder port): unchanged, y = 330.54 to 385.98 um on Metal3, inside the band.
* East (211 pins, ``hclk``, ``hresetn``, AHB, ``irq``, BIST and scan): in release 1.4's order
  from y = 212.10 to 483.42 um on Metal3, the whole band. The least pitch stays 0.84 um (two
  tracks), and the gaps that release 1.4 left above it are scaled by 0.464 so that the column fits
  the band. The east edge averages 1.29 um a pin against 1.80 um in release 1.4.

A project check (``make compact-pins-check``) compares each north and south pin's x position with
release 1.4's routed DEF and fails on a move that ``compact/pin_moves.txt`` does not give with a
reason. Sign-off's frozen table keeps the ports and the pin order against release 1.4.

Grid and feed points
~~~~~~~~~~~~~~~~~~~~

The grid is release 1.4's: TopMetal1 stripes 4 um wide with one VDD and one VSS stripe every
60 um, Metal5 stripes over each SRAM, Metal1 rails, and nothing on TopMetal2. The chip's TopMetal2
strap pairs are redrawn for the 700 um height. With the release's pair pitch of 200 um, the main
plan has three pairs centred at y = 150, 350 and 550 um, and the sparser plans that the chip may
choose instead are two pairs (175 and 525 um), the two edges (50 and 650 um), the middle alone
(350 um), and the south or north edge alone (50 or 650 um). ``flow/feed_points.py --outline
compact`` writes each plan's feed points, and IR is judged with every plan. The current that a
stripe carries is about the same as in release 1.4, and the stripes are 17% shorter, so the drop
should stay near release 1.4's (0.08% with four pairs, 0.29% with one pair at one edge).

Clock, reset and scan
~~~~~~~~~~~~~~~~~~~~~

The ``clk`` tree is built as in the low-power build, with clusters of at most eight sinks,
``sg13g2_buf_2`` to ``sg13g2_buf_16`` and each SRAM clocked from its leaf buffer's input, one
buffer delay early. The repeater distance and the tree builder's skew bound differ.
In the flatter core the builder made 24 to 26 levels with repeaters every 200 um, and the clock
arrived at the registers 3.41 to 3.53 ns after the pin at the slow corner, over the 3.0 ns
insertion target. With 300 um it made 12 to 14 levels and 1.76 to 1.84 ns at 86 ps of skew
(r26). The targets stay 0.25 ns of skew, 3.0 ns of insertion and the SRAM clocks 0 to 0.3 ns
early, judged on the routed layout at every corner and mode. Release 1.4 kept 17 ps of skew margin
and 22 ps of insertion margin, and the derivative must keep more. The tree builder's figure is not
that margin, so the bound was judged on routed trials. With the low-power build's bound of
0.10 ns the routed tree spread 0.291 ns at the slow corner, the free registers by the kernel table
at 2.418 ns and the BIST port's gated read-data registers at 2.709 ns, and at 0.08 ns it spread
0.314 ns. At 0.06 ns it spread 0.196 ns with 1.82 to 2.02 ns of insertion (r26), so the
derivative's bound is 0.06 ns. The released layout keeps 0.211 ns of skew and 2.22 ns of insertion
at the slow corner, 39 ps and 784 ps of margin (r27). The ``hclk`` tree serves the register file
at the east end.

The reset tree is built by bisection from the bypass multiplexer as before, over a flatter spread
of loads. With eight loads a leaf, leaves stretched across the band and the routed spread came to
0.398 ns at the slow corner, over its 0.3 ns bound, so the derivative's leaves take four loads
(five levels, 341 buffers), and the spread is 0.221 ns (r27).

The eight chains are stitched by location after placement as before, seven on ``clk`` and one on
``hclk``, with no chain ending on a synchronizer's first stage. The spare registers are scan flops
and join the chains (next section).

Spare groups
~~~~~~~~~~~~

The spares are release 1.3's kinds in groups of 16 with their tie cells, planned by
``spares/plan.py`` with the same rules (a group beside the sequencer, the register file with its
counters, the kernel table's control and each lane's control, then groups where registers are
out of reach, every register within 250 um of a complete group, at least 1.5% of the synthesized
cells). The placement stage (``compact/place.tcl``) runs the plan on its own placed cells, taking
room from the rows' free sites, then adds the spares, legalizes them with the design's cells and
writes the placed database. Scan stitching, the reset tree and the clock tree come in the stages
after it, so they take the spares in.

Release 1.4's ECO found that the trees left no room near some groups (design review, R45 and
R60), so the derivative puts the two spare registers of every group on the trees from the start.
Each spare register's ``CLK`` is on the free ``clk`` net and ``RESET_B`` on the synchronized reset
before the trees are built, so the tree builder and the reset tree take them in as sinks, and
``SCE`` is on ``scan_en``, so the stitch puts them on the chains and gives them ``SCD``. Only ``D``
is tied. The register file's group puts one of its two on ``hclk`` and ``hresetn`` instead, so that
an ECO in the ``hclk`` domain has a register too, on chain 7. An ECO register then needs only its
``D``. A register that must load with a gated group takes a spare register and a spare
multiplexer as a hold loop, or the spare clock gate, whose ``CLK`` is tied as in release 1.3 and
must be moved to a leaf with room. The spare check reports, on the routed layout, each spare
register's clock (free, from ``clk`` or ``hclk``), reset (not from a tie), scan enable and chain,
and the room that the trees leave near each group, and fails a spare register that is not on them.

The cost is the spare registers' clock power. With about 34 groups there are about 68 spare
registers. A clock pin costs about 4.3 uW (run r16), so they draw about 0.29 mW at their pins and
about 0.36 mW with their share of the leaf buffers, about 0.6% of the power goal.

Power
~~~~~

.. list-table::
   :header-rows: 1

   * - Class (mW)
     - Release 1.4 (r24)
     - Expected
   * - Clock network
     - 9.785
     - 9.2 to 9.8: a shorter tree (12 to 14 levels instead of 18 to 21) with about 70 more sinks
   * - Registers
     - 16.018
     - 16.3: the spare registers' clock pins (+0.29)
   * - Logic
     - 12.488
     - 12.2 to 12.5: shorter wires in y and the same gates
   * - SRAM macros
     - 23.290
     - 23.290, the same macros and accesses
   * - Total
     - 61.581
     - 61.0 to 61.9, against the goal of 63.0

The derivative measured 64.97 mW (r27): clock network 10.18, registers 16.58, logic 14.92 and
SRAMs 23.29 mW. The logic came out 2.4 mW over the estimate because the lower band lengthens the
wires by 15% (4.67 m of global-route wire against 4.07 m) and the repairs buffer them, which the
estimate above did not foresee, so the goal is missed (README, section Status).

Expected worst paths
~~~~~~~~~~~~~~~~~~~~

The slices keep their order and nearly their pitch (48.18 against 47.55 um), so the paths that
bind release 1.4 keep their horizontal length and lose about 100 um in y. We expect the same worst
setup paths at about the same slack: a lane's tap multiply into ``product_q`` (+0.495 ns in r24),
the row-memory reads into the fetch registers, and the accumulator loop through the accumulators'
read and write data. The control broadcast from the sequencer to the lanes keeps its horizontal
span. Hold at the fast corner (+0.131 ns in r24, the kernel table's request into the kernel SRAM's
enable) may come down where wires shorten, and the repairs' hold margin covers it. A shorter clock
tree takes less OCV, about 5% of 1.2 ns less insertion. The east edge's pins are 1.4 times denser,
and the AHB and BIST port budgets (9 ns and 4 ns) are far from binding in release 1.4.

If the band cannot hold the lanes, the floorplan changes and the outline does not. The core margin
is the first change (above). Beyond it, the kernel SRAM can move to the east end of the south row,
which joins the pocket over it to the strip beside it, and the slices can take three registers a
row to shorten the columns where the product registers crowd a lane. Neither was needed (r26).

Release 3.1: the compact derivative laid out again for its power goal
---------------------------------------------------------------------

Release 3.0 fits the chip's slot and passes every check but its power goal, 64.97 mW at the
workload against at most 63.0 mW (r27). Release 3.1 lays the same netlist out again for the same
slot and keeps release 3.0's abstract: the outline, the pins and their order, the ports, and a LEF
that differs only in antenna figures. The RTL is release 3.0's, so the layout starts from release
3.0's synthesis, and the constraints are the release's files, read unchanged. Its settings are in
``compact31/`` and build in ``build/compact31``, and its sign-off configuration includes the
compact derivative's limits, as release 1.4's includes the low-power build's.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Run r29 splits release 3.0's routed layout against release 1.4's (``flow/power_split.py``, on each
power check's table of instances and each routed DEF). The instance tables add up to sign-off's
power figure in both.

.. list-table::
   :header-rows: 1

   * - Part (r29)
     - Release 1.4 (mW)
     - Release 3.0 (mW)
     - Change
   * - Setup repair buffers (rebuffer and fanout)
     - 3.145
     - 4.523
     - +1.378, 1,281 more rebuffer and 203 more fanout cells
   * - Slew and capacitance buffers
     - 0.313
     - 0.897
     - +0.584, 438 more cells
   * - Hold buffers and delay cells
     - 0.493
     - 0.457
     - -0.036
   * - ``clk`` free tree, gated branches, clock gates
     - 4.683, 4.267, 0.680
     - 4.274, 4.910, 0.689
     - -0.409, +0.643, +0.009
   * - ``hclk`` tree
     - 0.153
     - 0.307
     - +0.154
   * - Spare registers (64 and 66)
     - 0.004
     - 0.366
     - +0.362
   * - Other logic
     - 8.402
     - 8.953
     - +0.551

The routed wire grew from 3.36 m to 3.89 m in the smaller die, and nearly all of it (+0.53 m) is
on nets that the repairs split: the repair buffers of release 3.0 drive 2.03 m of wire against
1.50 m. By class, the window nets that cross the lanes grew by 142 mm, lane 1's own nets by
127 mm, lanes 2 and 3 by 48 and 44 mm, and the scan-enable tree by 52 mm, while the SRAM data and
address nets shrank by 19 mm. The band between the two macro rows' halos is 272.50 um high
against 378.34 um, so the lanes spread along it and their nets run longer, and the repairs buffer
those nets to the margins below.

Three causes stand behind the repair figures, found on release 3.0's layout and on trials of its
netlist (r30).

- The platform's settings give a via 2 ohms, where the technology LEF gives 20 (Via1 to Via4)
  and sign-off extracts with the LEF's figure. A 2.3 mm kernel-tap net extracts at 1,692 ohms in
  the flow and at 5,576 ohms in sign-off, and the slew at its far register reads 1.51 ns in the
  flow against 3.21 ns in sign-off. Release 3.0 covered that gap with a 40% margin on every net
  in the ECO, which added 326 load-slew and 112 capacitance buffers over release 1.4.
- The stages before routing estimate wires from the platform's correlated figures, not from the
  extraction rules. Against the extracted layout they price clock wire delay at twice its value
  and wire capacitance 16% low (a trial of r30). In release 3.0 the placement repair sized 2,713
  cells (1,801 of them up) and inserted 944 buffers, most of them on paths that already met, to
  take 17 failing endpoints from -0.615 ns to +0.584 ns.
- The tree builder estimates clock wires as Metal4, while every later step times them with the
  platform's clock wire figures. On one trial, the tree that the builder balanced to 0.096 ns of
  skew read 0.242 ns as soon as the stage read its constraints again, and 0.27 to 0.28 ns once
  routed. The repeater distance of 400 um failed the skew target for this reason (r26, T23,
  0.262 ns), although it drew 0.62 mW less than the trial that it changed (64.10 against
  64.72 mW).

The clock also pays for the 66 spare registers, which sit on the free tree and toggle their
clock pins in every cycle, and the row memories' write data runs 2 mm along the band to gates
that stand by their macros, so that it switches over the whole width for every word.

Measures
~~~~~~~~

The measures are ordered by saving against risk. The r29 rows above cover the logic class only
in part (port buffers, ties and remapped logic are left out), so the savings are set against the
rows that they aim at. Each saving comes from a pair of r30 trials named in r30 that differ by
that measure, alone or with others, and trials that differ in nothing that should matter came out
up to 0.3 mW apart, so a single pair is no more exact than that.

.. list-table::
   :header-rows: 1
   :widths: 22 30 14 34

   * - Measure
     - Cause it aims at
     - Expected saving
     - Cost and risk
   * - Spare registers behind their group's spare clock gate
     - 66 spare registers on the free tree (0.366 mW)
     - about 0.3 mW: at most the spare registers' 0.366 mW with their leaf buffers' share, less
       33 gate clock pins (+0.09 mW)
     - The group's spare clock gate is taken, so an ECO register that must load with a gated
       group uses a spare multiplexer as a hold loop. A metal-only change opens the gate (below).
   * - Row-memory write data gates placed at the writer
     - the writer's data nets, 1.04 mW of switching over 2 mm
     - 0.25 to 0.5 mW
     - About 170 gates gather at the centre gap, and each side of the gap then carries two
       macros' gated data. One gcell edge at the gap went one track over on one trial of four.
       Each data bit runs to its macro from the gap, which the writes' setup budget takes easily.
   * - Tree builder timing clock wires as the later steps do, with repeaters every 400 um
     - the builder's Metal4 estimate and 299 free-tree buffers at 300 um
     - about 0.6 mW (T23 against T11a), of which the clk free tree about 0.5 mW and the hclk
       tree 0.1 mW
     - Skew must hold 0.25 ns on the routed layout at every corner. The builder's model alone
       left the routed skew at 0.285 ns on a trial, so the change is taken only with the two
       measures below, with which the trials kept 0.13 to 0.14 ns.
   * - The kit's via resistance in the flow's estimates and extraction, and the ECO's repairs
       without a margin
     - the 40% margin on every net (+0.58 mW over release 1.4)
     - 0.2 to 0.4 mW
     - More repeaters go onto the long nets that do exceed a limit. The ECO keeps 5% for the
       nets that it routes again, and repairs slew and capacitance again after the power recovery
       and after its last hold repair, because the recovery sizes cells down and a hold delay cell
       can sit on a long net (r26's T8 failed at an accumulator input behind one).
   * - Estimates from the extraction rules in every stage, setup repair on failing paths only,
       and power recovery after the ECO's repairs, keeping 0.05 ns of setup slack
     - 1,801 cells sized up and 944 buffers inserted on paths that met
     - 0.3 to 0.6 mW
     - Less setup slack. The flow's timer read 0.10 ns less than sign-off's on a trial (+0.017
       against +0.121 ns), so 0.05 ns kept in the flow leaves about 0.15 ns at sign-off, and the
       release's record sets the two side by side. These use the layout tool's own commands and
       options (``tools/``).
   * - Clock slew aimed at 0.14 ns at the slow corner at the register pins
     - 420 gated leaf buffers drawing 3.28 mW, fewer than release 3.0's 542 but larger
     - about 0.3 mW
     - Sign-off holds clock-pin slew to 150 ps at the typical corner, and slower edges spread the
       tree; both are judged on the routed layout.

Expected figures
~~~~~~~~~~~~~~~~

With every measure, a trial of r30 (P16) drew 62.84 mW as sign-off costs it, 0.17 mW under the goal.
Trials that differ in nothing that should matter came out up to 0.3 mW apart, so that margin does
not carry the release. The release is therefore held to the goal with at least 0.3 mW to spare on
its own layout, and to the goal on a twin built with the global placer's seed drawn anew.

.. list-table::
   :header-rows: 1

   * - Class (mW)
     - Release 3.0 (r27)
     - Expected
   * - Clock network
     - 10.18
     - 9.6 to 9.9
   * - Registers
     - 16.58
     - 16.0 to 16.3
   * - Logic
     - 14.92
     - 13.9 to 14.3
   * - SRAM macros
     - 23.29
     - 23.29
   * - Total
     - 64.97
     - 62.8 to 63.8, against the goal of 63.0

If the release misses that margin, the fallbacks come in this order: the recovery keeping no
slack in the flow (the flow reads 0.10 ns less than sign-off), a clock slew aim of 0.20 ns (the
typical-corner slew was 91 ps against sign-off's 150 ps on a trial), and then a cause found on the
twin that missed. An RTL patch of the control pipeline is the last, for the reasons under What
stays.

The same trial kept 0.121 ns of setup slack and 0.120 ns of hold slack at sign-off, 0.141 ns of
``clk`` skew at the slow corner (0.211 ns in release 3.0) and 1.79 to 1.93 ns of insertion. The
flow's own timer read the setup slack as +0.017 ns, so the flow is about 0.10 ns pessimistic
against sign-off. We expect the worst setup paths of release 3.0 (a lane's tap multiply, the
row-memory reads, the accumulator loop) and hold into the SRAMs' inputs at the fast corner as
before.

Global route leaves one to three tracks of overflow at design review R77's two places on most
trials, the pocket's top beside the first accumulator's halo and the row memories' inner corners
at the centre gap, and the changes tried there moved it without clearing it (r30). The route stage
of release 3.1 accepts up to three tracks in each of those two places and none anywhere else.

Outcome
~~~~~~~

Attempt 1, the measures above, drew 62.83 mW, and its twin 63.54 mW (r30). The first fallback
saved nothing (62.87 mW), and the second left overflow at the centre gap. The twin's free tree
had 159 more buffers, because the tree builder had split many leaves to five registers or fewer:
its default leaf span is shorter than eight sliced registers at their 48 um pitch. Attempt 2 lets
a leaf span 400 um and drew 61.78 mW, its twin 61.97 mW, so release 3.1 is attempt 2 (r31).

Spare registers
~~~~~~~~~~~~~~~

Each group's two spare registers take their clock from the group's spare clock gate, whose
``CLK`` is on the free ``clk`` tree and whose ``SCE`` is on ``scan_en``. Its ``GATE`` follows the
group's second spare register, whose ``D`` is tied low. The reset clears that register and the
gate stays closed, so in function mode only the gate's clock pin toggles. Scan enable opens the
gate in shift, and after a scan load the first clock with scan enable low loads the tied zero and
closes the gate again. ``GATE`` is not tied, because the timer would then take the registers for
unclocked in both modes and leave the scan hops after them untimed. The register file's group
keeps one register on ``hclk``, ungated, as in release 3.0.

A metal-only ECO that uses a spare register of a group moves the gate's ``GATE`` from the holding
net (``spare_gNN_gate_hold``) to the group's spare tie-high, or to the enable that the new
register needs, and then wires the register's ``D`` as before. The second register then no
longer holds the gate and can be used as well. The spare check (``--gated-registers``) checks
this wiring on the routed layout and lists the move for each group.

What stays
~~~~~~~~~~

The floorplan of release 3.0 stays: the macro places and orientations, the core margin, the
pocket and its mouth, the slices, the pins and the grid. The trials of r30 found the measures
above sufficient, so the lanes' order, the kernel SRAM's place at the east end of the south row
and the macros' orientation were weighed and not changed. The window nets that cross the lanes
grew most (142 mm), but they switch only when their entry is written (0.81 mW of switching on
1,359 nets), and a new lane order would move the slices and the pocket's traffic for a saving
that no trial measured. Clock gates were weighed too: half of them stand within 16 um of the mean
of their registers, and only the four lane gates reach two regions (their select registers lie
800 to 1,500 um from the rest of their lane). The tree builder's option to clone gates made no
clone, and with the tree timed as routed those registers are no longer the latest. The hold
cells on the scan hops draw under 0.1 mW. An RTL power patch was weighed for the control
pipeline (about 265 ungated flops, 1.3 mW), but the lanes are busy 90% of the time at the
workload (section Low-power build) and a pipeline gated by its valid bits cannot be proved
equal register by register, so the RTL stays release 3.0's.

Release 4.0: the compact derivative's 135 MHz grade
---------------------------------------------------

The chip's next revision holds release 3.0's abstract in its 3,373.44 x 700.00 um slot and takes
release 3.1 for its 120 MHz grade. Release 4.0 is the faster grade of the same block: release
3.1's function, slot and abstract with ``clk`` at 7.407 ns, for 129,815 lines/s, at the compact
derivative's energy per line. Its locked limits are the 135 MHz grade's (the period, the port
budgets and the line rate) with the compact outline and a power goal of 70.8 mW at the workload,
which is release 3.1's 63.0 mW scaled to 7.407 ns. The RTL and its synthesis are release 3.1's,
which are release 3.0's, and the constraints are the 135 MHz grade's files, whose names and objects
fit release 3.1's netlist unchanged. The project's constraint comparison holds them against the
release's files, from which they differ only in titles, the period and the bounds derived from it.
The settings are in ``compact135/`` and build in ``build/compact135``. The sign-off configuration
includes the locked limits and release 3.0's strap plans, and keeps release 3.1's ports, pins, pin
order and outline by its frozen table against release 3.1's routed DEF. The LEF must equal release
3.1's but for antenna figures (``make compact135-compare-lef``, table in
``doc/compact135_lef_antenna.rst``).

Where the grade stands
~~~~~~~~~~~~~~~~~~~~~~

Run r33 laid release 3.1's netlist out with release 3.1's settings and the grade's constraints
(M1a). The table gives sign-off's worst slow-corner setup slack on its routed layout by class of
path, from sign-off's timing table (``flow/slack_classes.py``).

.. list-table::
   :header-rows: 1

   * - Class of path (M1a, slow corner, ``func``)
     - Worst setup slack (ns)
   * - SRAM read into the read-data registers (seven macros)
     - -0.001
   * - Into the SRAMs' inputs (write data, address, enables, BIST)
     - +0.583
   * - Lanes' tap multiply (into ``product_q``)
     - +0.152
   * - Row data and ``ctl_fy_q`` into the blend (``blend_q``)
     - +0.160
   * - Lanes' sum (``product_q`` into ``sum_q``)
     - +0.282
   * - Control broadcast to the lanes (``ctl_word_q``, ``ctl_entry_q``, ``operand_q``)
     - +0.534
   * - Round (into ``pixel_q``)
     - +0.778
   * - Row fetch (into ``fetch_*_q``)
     - +0.826
   * - Accumulator loop (``acc_sum_q``)
     - +1.215
   * - Kernel taps (into ``tap_q``)
     - +2.180
   * - Ports (``enc_x`` in the worst)
     - +0.222

Only the reads miss, and only by their clock. The tree hung the SRAMs 0.163 to 0.223 ns ahead of
the register mean (``sram_clock_lead`` 0.15), and the accumulator bank at 0.163 ns kept -0.001 ns,
so the reads need about 0.17 ns of lead for zero and 0.27 ns for 0.1 ns of margin. Hold at the
fast corner kept +0.122 ns. Global route left three single tracks outside review row R77's places,
horizontal, in the band under the centre gap's east side at (1,821.6, 410.4), (1,814.4, 439.2) and
(1,576.8, 460.8) um, and two inside R77's pocket place. M1a drew 70.107 mW at the workload, against
61.782 mW for release 3.1 (r31) and 77.31 mW for release 2.0 in the 843.36 um outline (r14's
layout, measured again in r33). These runs decide the plan below.

Two probes found two more causes (r33).

- The tree stage walks up each SRAM's branch to the first net that is far enough ahead and has
  room for one more load within the kit's eight. An SRAM has two clock pins (``A_CLK`` and
  ``A_BIST_CLK``), so at 0.30 ns the walk stopped at nets with seven loads, and four of the seven
  SRAMs stayed on their own buffers, about 0.2 ns ahead (P1, -0.113 ns). Counting both pins, the
  walk hangs the accumulator banks and the last row memory 0.37 to 0.38 ns ahead, and the kernel
  SRAM and three row memories 0.55 to 0.70 ns ahead, because no net between their leaf and the
  trunk has room for two (attempt 1).
- The tree builder puts ``sg13g2_buf_16``, its root buffer, at the root of every clock net that
  it builds, and so behind each of the 188 clock gates that drive a tree. On attempt 1 those
  buffers drew 1.74 mW (1.07 mW of it internal) of the clock network's 10.82 mW.

SRAM read and lead
~~~~~~~~~~~~~~~~~~

The lead gives the reads what it takes from the paths into the SRAMs' inputs. With the leads of
0.37 to 0.70 ns the reads kept +0.194 ns and the inputs +0.464 ns (attempt 1, the write data into
row memory f1 p1), against +0.583 ns at M1a's leads, because the tree stage's repair sees those
paths. The window that the clock tree check holds is 0.25 ns at least at the slow corner and
0.75 ns at most at any corner, one trunk level above the target. The least is judged at the slow
corner alone, where the reads bind. At the fast corner the lead shrinks with the tree, to about
0.3 ns, which the read-data registers' hold takes (section 135 MHz grade, Hold with the lead,
gives more than 1 ns there at 0.45 ns), and hold at the SRAMs' inputs gains the same.

Measures
~~~~~~~~

The measures are ordered by gain against risk, and their estimates start from M1a and the probes.

.. list-table::
   :header-rows: 1
   :widths: 22 26 20 32

   * - Measure
     - Cause it aims at
     - Expected gain
     - Cost and risk
   * - SRAM lead 0.30 ns, the walk counting both clock pins, window 0.25 to 0.75 ns
     - reads at -0.001 ns with 0.16 to 0.22 ns of lead; the walk's count of one pin
     - reads +0.1 to +0.5 ns; no power
     - Setup into the SRAMs' inputs loses the extra lead, which the tree stage's repair sees.
       Hold at the read-data registers loses it at the fast corner (over 1 ns left). The SRAM
       pins load trunk nets, which the skew check judges at every corner.
   * - ``sg13g2_buf_8`` at the roots behind the clock gates, the trunks of ``clk`` and ``hclk``
       keeping ``sg13g2_buf_16``
     - 188 ``sg13g2_buf_16`` behind the clock gates, 1.74 mW
     - 0.5 to 0.6 mW
     - A weaker root slows a gated branch against the free ones by its own delay, so skew and
       insertion are judged on the routed layout at every corner and mode. The four lanes' gates
       reach 800 to 1,500 um, where a ``sg13g2_buf_4`` would be weakest.
   * - Metal2 holds back 40% of its tracks in global routing, in place of 45%
     - a track over on Metal2 at R77's pocket place
     - no overflow there on Metal2
     - The detailed router gets the same tracks, and cleared 1 to 6 tracks of global overflow in
       every earlier trial (r26, r30).
   * - Spare plan reach 200 um in place of 210 um
     - release 3.1's farthest register at 249.6 um
     - farthest register within release 3.0's 242.4 um
     - One or two more groups (16 spares each, about 0.01 mW and 0.02% of the core).
   * - The band under the centre gap's east side and above the pocket's top filled to 60% at most
       (soft blockages in the placement)
     - single horizontal tracks over beside the TopMetal1 via stacks, which stand every 30 um
     - no overflow outside R77's places
     - The cells move elsewhere, and R77's pocket place may take what the band gives up.

Weighed and kept from release 3.1: the tree's leaf span (400 um) and repeater distance (400 um),
the skew bound of 0.06 ns, the repair on failing paths alone, and the power recovery's margin of
0.05 ns. On release 3.1's routed layout the flow reads each of sign-off's ten worst paths 0.04 to
0.11 ns worse than sign-off, because its extraction gives the data nets 7 to 15% more wire
capacitance (``flow/path_compare.py``), so the margin stands in the flow's terms. A probe with no
recovery margin saved 0.05 mW and took 0.03 ns off the worst path (r34), so it was not taken.

Weighed and not taken: the lanes' regions (lane 1 lies in the band and in the west pocket and
holds four of r31's ten worst paths, but its multiply keeps +0.15 ns and no lane path misses), the
macros' places (the frozen outline and pins allow moves, but every move changes the grid under the
macros and R77's places, and no read or loop path is limited by distance, since the read-data
registers stand within 18.8 um), and an RTL timing patch (no class of path misses but the reads,
which the lead closes).

Expected figures
~~~~~~~~~~~~~~~~

The expected power starts from attempt 1 (70.748 mW, the lead in and release 3.1's roots) less the
roots' saving, about 0.6 mW: 70.1 to 70.2 mW. Release 3.1's layout and its twin, which differ only
in the global placer's seed, came out 0.70 mW apart (r30), 0.79 mW at 7.407 ns, so a twin may draw
up to about 71.0 mW, and sign-off's figure stays within the goal for both only with the spread below
0.6 mW. The release layout and its twin must each meet timing at every corner and draw at most 70.8
mW, and the record states the margin from the two.

Outcome
~~~~~~~

Every layout below laid out release 3.1's netlist at 8 threads and was measured by sign-off's
timing, power and clock runs (r33, r34). Overflow is counted outside review row R77's places and
inside them (pocket, centre gap). A layout stopped at global route was not routed.

.. list-table::
   :header-rows: 1
   :widths: 16 36 14 16 10

   * - Layout
     - Settings
     - Overflow (tracks)
     - Setup, hold (ns)
     - Power (mW)
   * - M1a
     - release 3.1's
     - 3; 2, 0
     - -0.001, +0.122
     - 70.107
   * - P1
     - lead 0.30 ns with the walk counting one pin, spare reach 200 um
     - routed with overflow
     - -0.113, +0.107
     - 70.617
   * - Attempt 1
     - lead 0.30 ns counting both pins, window 0.25 to 0.75 ns, Metal2 40%, spare reach 200 um
     - 2; 1, 0
     - +0.041, +0.108
     - 70.748
   * - Attempt 2
     - attempt 1, ``sg13g2_buf_8`` behind the clock gates, no recovery margin, band under the
       centre gap's east side and above the pocket's top at 60%
     - 2; 3, 1
     - stopped
     -
   * - Probe
     - attempt 2's roots and recovery margin alone
     - 1; 2, 0
     - +0.012, +0.125
     - 70.078
   * - Attempt 3
     - attempt 2 with the centre gap's area alone
     - 5; 10, 1
     - stopped
     -
   * - Probe
     - attempt 1 with ``sg13g2_buf_4`` behind the clock gates
     - 1; 4, 0
     - stopped
     -
   * - R0
     - attempt 1 with ``sg13g2_buf_8`` behind the clock gates
     - 1; 2, 0
     - +0.099, +0.126
     - 70.083
   * - R0's twin
     - R0 with the placer's seed drawn anew
     - 2; 4, 4
     - +0.052, +0.122
     - 69.466
   * - Release 4.0
     - R0 with ``sg13g2_buf_8`` leaves in the reset tree
     - 2; 3, 0
     - +0.120, +0.116
     - 69.445
   * - Release 4.0's twin
     - the release's settings with the placer's seed drawn anew
     - 2; 4, 1
     - +0.061, +0.117
     - 69.891

The lead closed the reads, and the roots behind the clock gates saved 0.61 mW of clock power
(probe against attempt 1, the same placement). The recovery without a margin saved 0.05 mW more
and cost 0.03 ns, so it was not taken. The band's blockages cleared the horizontal tracks beside
the TopMetal1 via stacks, which stand every 30 um, but pushed cells toward the pocket, whose top
row then took 6 and 15 tracks, against 1 to 3 without them. Every other change moved the single
tracks from one via stack to another. After three attempts the band keeps one or two tracks
outside R77's places, and R77's pocket place takes up to four, against the target of none
outside and three inside. That miss stands in the pending list, the route stage accepts three
tracks outside and four in each place, and detailed routing ends with no violation on the release
layout and its twin.

R0 met every target but the reset tree's spread, 0.388 ns at the slow corner against 0.3 ns: one
``sg13g2_buf_4`` leaf drove four loads over 0.12 pF in 0.36 ns. Leaves of ``sg13g2_buf_8`` took
the release layout to 0.215 ns. On the twin the spread is 0.395 ns (0.502 ns on R0's twin), set
by the tree's top level, whose far branches run 1.1 mm from a root that stands beside a near one.
Joining the top levels in pairs, so that each buffer stands halfway between its two children,
made both layouts worse (0.528 and 0.437 ns), so it was not taken. The twin's spread stands as a
listed miss, with recovery slack over 3.3 ns and removal slack over 2.4 ns at every reset pin of
both layouts.

As sign-off costs them, release 4.0 draws 69.445 mW and its twin 69.891 mW, 1.36 and 0.91 mW under
the goal, and the two differ by 0.45 mW. The three pairs of equal layouts measured at 7.407 ns
differ by 0.45 to 0.88 mW, so a twin 0.88 mW above the release, the widest spread measured, would
still draw 70.33 mW, 0.47 mW under the goal. At the accesses' own energies release 4.0 draws 85.60
mW, 14.8 mW over the goal, a listed miss (r41). The worst setup slack is +0.120 ns on the release
and +0.061 ns on the twin, above the +0.02 ns that the plan asked for.

Release 5.0: the row-memory derivative
--------------------------------------

Release 4.0 keeps each row word, four 12-bit pixels or 48 bits, in a 512x64 macro, so a quarter
of the row memory's bits is never used and every access drives a 512-word, 64-bit array. Release
5.0 is release 4.0's block with each of the four row-memory banks in two
``RM_IHPSG13_1P_256x48_c2_bm_bist`` macros (596.48 x 118.78 um), in release 4.0's slot, with its
pins and at 7.407 ns. The accumulator banks and the kernel table keep their macros, whose words
are full. Its locked limits are the compact 135 MHz grade's with power at most 65.0 mW at the
workload, 5.8 mW under release 4.0's goal. The settings are in ``row48/`` and build in
``build/row48``, and the sign-off configuration keeps release 4.0's ports, pins, pin order and
outline by its frozen table against release 4.0's routed DEF.

The bank
~~~~~~~~

``sram_row48`` has the pins of ``sram_sp`` and replaces it for the four row memories
(``row48/rtl/sram_row48.sv``, added to release 4.0's sources with ``row48/rtl.patch``, which
changes only the four instances). Every other release keeps its sources and synthesizes to the
same netlist.

Address bit 8 picks the macro. Words 0 to 255 are in ``g_lo`` and words 256 to 511 in ``g_hi``,
for a functional access by ``addr[8]`` and for a BIST access by ``bist_addr[8]``, and only the
addressed macro sees ``A_MEN`` or ``A_BIST_MEN`` high. ``hold`` = 1, which the BIST port gives in
its guard cycles, keeps both macros' ``A_MEN`` and ``A_BIST_MEN`` low, so an access presented with
it is not executed and the read-data register holds. Both macros share the address bits 7:0, the
data, the mask and ``A_WEN``, ``A_REN`` and the BIST pins. One 48-bit read-data register serves
both. A register ``half_q`` takes the executed read's address bit 8 with the read, and in
the next cycle it selects the macro whose ``A_DOUT`` the register loads, so the register loads in
the cycle that ``sram_sp``'s does and holds otherwise. For example, a sweep that reads word 255
and then word 256 reads ``g_lo`` and ``g_hi`` in consecutive cycles, and the register takes
``g_lo``'s word and then ``g_hi``'s.

Bits 63:48 of a row word are the writer's zeros in release 4.0 (``frame_writer`` drives them
low), and no unit reads them: ``row_fetch`` takes bits 12L+11:12L for lanes 0 to 3. Release 5.0
stores nothing in their place, and the bank's read word has them at 0. Every port's behaviour in
every cycle is release 4.0's but at the BIST port below. Synthesis gives 27,161 cells, 3,606
registers (60 fewer: 16 read-data bits a bank, less the four ``half_q``) and 190 clock gates.
Every unit but the row memory is proved equal to release 4.0's netlist (``make
row48-equiv-units``), and the netlist to the RTL as for every release.

BIST port of release 5.0
~~~~~~~~~~~~~~~~~~~~~~~~

For ``bist_sel`` 0 to 3 a session addresses the bank's 512 words with ``bist_addr[8:0]``, and
``bist_addr[8]`` picks the macro as above. The macros store bits 47:0 of ``{8{bist_wdata}}``
under bits 47:0 of ``{8{bist_mask}}``, and a read returns the stored word in ``bist_rdata[47:0]``
with ``bist_rdata[63:48]`` at 0. For ``bist_sel`` 4 to 7 nothing changes. ``A_BIST_EN`` rises and
falls on all eleven macros in the cycles of the interface specification (section BIST), and the
idle rule holds on each. A chip's BIST controller compares bits 47:0 of a read for ``bist_sel`` 0
to 3 and all 64 bits for 4 to 6.

The derivative's bench is the locked bench with ``row48/bench.patch``, which changes that one
expectation and nothing else (``make row48-bench-patch-check``). The locked bench, unpatched, fails
on the derivative only in its BIST run, in row-memory reads that differ in bits 63:48 alone
(``make row48-bench-locked``).

Floorplan
~~~~~~~~~

Eight macros of 596.48 x 118.78 um take 566,796 um2 against the four 512x64's 600,403 um2, so the
scan netlist starts at 60.65% of release 4.0's core against 62.17%. We weighed three ways of
standing them.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Arrangement
     - Weighed
   * - Five in a row along the north edge
     - Five macros and their halos take 3,062 um of the 3,353 um core. The other three have no
       place in the south row, where the accumulators and the kernel SRAM take 2,374 um and the
       west pocket holds the line output logic under the line pins, so two banks would be split
       between the edges, 300 to 500 um apart, with the writer's data and the lanes' reads
       crossing the band twice. Not taken.
   * - Two tiers, both R0
     - The lower tier's pins face the band as in release 4.0 and the upper tier's face a channel
       between the tiers. Each bank's shared nets (about 90: address, data, mask, enables and
       BIST) must reach both the channel and the band, and no register lies within 50 um of
       both macros' pins, so each macro gets its own 48 read-data registers (192 more) and a
       multiplexer behind them. Not taken.
   * - Two tiers, halves face to face
     - Each bank stands at release 4.0's x, ``g_lo`` against the core's top (R0, pins south)
       over ``g_hi`` (MX, pins north), so every lane's bits leave the bank at the x they left
       from before. Both halves' pins face a channel of seven whole rows between the halos,
       where the bank's shared read-data register and its inputs' logic stand within 50 um of
       both macros' pins. Taken.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 4.0
     - Release 5.0
   * - Row macros
     - y = 495.18 um, R0
     - ``g_lo`` y = 567.00 um, R0; ``g_hi`` y = 396.90 um, MX
   * - Bank x (um)
     - 10.08, 814.56, 1,774.08, 2,578.56 (784.48 wide)
     - the same (596.48 wide)
   * - Channel between the halves
     - none
     - y = 525.68 to 557.00 um between the halos, seven whole rows a bank
   * - Band between the halos
     - y = 212.68 to 485.18 um, 272.50 um, 72 rows
     - y = 212.68 to 386.90 um, 174.22 um, 45 whole rows
   * - Gaps beside the banks, full height to the core's top
     - the centre gap, 1,609.04 to 1,764.08 um between the halos
     - 616.56 to 804.56, 1,421.04 to 1,764.08, 2,380.56 to 2,568.56 and 3,185.04 to
       3,363.36 um between the halos
   * - Starting utilization
     - 62.17%
     - 60.65%

The band loses 98 um, and the slices need 38 of its rows with the accumulators' three read-data
rows under them, so 4 rows are left between the slice groups against 27 in release 4.0. The
cells that the band no longer holds move into the gaps beside the banks, which release 4.0 did
not have: about 290 um high and 188, 343, 188 and 178 um wide between the halos. The slices keep their columns and
their order along the long axis, fetch at the top of a column, one row under the lower tier's
halo, down to accumulate at its foot. The writer stays in the centre gap beside the pixel pins,
which is now 363 um wide, and reaches banks 1 and 2 through their channels' inner ends and banks
0 and 3 through the gaps beside them. The west pocket and the pocket over the kernel SRAM keep
their places and blockages. Each channel is filled to 40% at most (soft blockages), so that the
placer leaves it to the bank's own cells: the first release layout put datapath control registers
in bank f1_p0's channel, whose clock and reset then came round the lower macro late (r39).

Every register must lie within 242.4 um of a complete spare group. A channel's middle lies
298 um from its ends, so each channel needs room for a group. With the halves 43.76 um apart
(five whole rows) the first placement left none, 16 read-data registers beyond any free room, so
the halves stand 51.32 um apart (``row_tier_channel_rows 8`` in the floorplan's sum), which leaves
seven whole rows between the halos.
The read-data register stands in the channel's two middle rows at its bit's x, about 20 um from
each macro's pin.

Clocks, lead and reset
~~~~~~~~~~~~~~~~~~~~~~

Eleven macros put 22 clock pins on ``clk`` where release 4.0 had 14. The 256x48's read takes
5.26 ns at the slow corner against the 512x64's 6.42 ns (the kit's Liberty at the least slew and
load), so the row reads no longer need the lead, but the grade's window holds every SRAM's
clock at 0.25 ns ahead at least at the slow corner and 0.75 ns at most at any corner, and the
lead of 0.30 ns stays for all eleven. The walk up each SRAM's branch counts both pins, as in
release 4.0, so the 22 pins take nets higher up the tree, and the window's top is checked on the
routed layout.

Release 4.0 kept 27 ps of clk skew margin at the slow corner (0.223 against 0.25 ns). The plan
was to keep at least 50 ps for later metal-only changes and their moved loads, 0.20 ns at the slow
corner. The tree builder estimates every clock wire straight across the macros, and a branch that
reaches a channel or the band under a lower macro goes round it. On attempt 1 one leaf in the band
under bank f0_p1 also drove a buffer in its channel, 450 um round the lower macro where the
builder reckoned 230 um, and its loads came 0.25 ns late (r39). Smaller leaves (sinks within
200 um in place of 400 um) and the channels kept to the bank's own cells took the routed skew to
0.336 ns on the release layout and 0.253 ns on its twin, and three other measures made it worse
(r39), so the skew stands as a listed miss with no margin (Outcome).

Grid
~~~~

The grid's via stacks, from each TopMetal1 stripe down to the Metal1 rail of every row, take
routing tracks on Metal2 to Metal5 (``make grid-tracks``, ``flow/grid_tracks.py``). On release
4.0's routed layout the 5,463 stacks stand in 112 columns 30 um apart, and each takes 9 tracks of
Metal2 and of Metal4, 1 of Metal3 and 3 of Metal5, which is 14.1% of the vertical layers' capacity
over the rows. Release 4.0's overflow outside review row R77's places lay in the cells beside a
stack column. IR used at most 0.31% of the 3% budget with any strap plan (r35), so the grid has
room to give up.

The stack resistance fitted to release 4.0's IR currents is 9 ohm with ten cuts across a stack
and 21 ohm with four. A rail's drop grows with the square of the distance between stacks, a
stack's with the pitch and its resistance, and a stripe's with the pitch over its width. We
weighed two grids on release 4.0's layout (r38).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Release 4.0's layout with
     - Its grid (r35)
     - Stacks four cuts across
     - Stripes 8 um wide every 120 um, four cuts
   * - Vertical capacity the stacks take over the rows
     - 14.1%
     - 6.3%
     - 3.2%
   * - Overflow outside R77's places (tracks)
     - 2
     - 0
     - 0
   * - Worst IR of any strap plan
     - 0.31% (south pair, VSS)
     - 0.34%
     - 0.45%
   * - Supply pins and feed points
     - 
     - release 4.0's
     - new

Release 5.0 takes the wider stripes: a VDD and a VSS TopMetal1 stripe 8 um wide in every 120 um,
with stacks four cuts across, which keep TopMetal1's share of the width and halve the stacks. The
worst plan's drop is expected under 0.5%, which keeps more than 2.5% of the budget. The abstract's
TopMetal1 supply pins and every strap plan's feed points change, so the derivative has its own
feed-point files, written from its routed DEF (``make row48-power-files``), and every plan's
points must land on both supplies.

Reset tree
~~~~~~~~~~

Release 4.0's twin spread its reset tree 0.395 ns against the 0.3 ns bound (review row R103).
The builder puts each buffer at the centre of its children's box and drives all of a buffer's
children on one net. On the twin the top buffer stood at (1,833, 259) um and drove one child 50 um
away and another 1,165 um away on one 2,488 um net, whose far child took its input at a 0.435 ns
slew. Joining the top levels in pairs made equal branches within each pair but not across the
level. The builder now gives every branch of the top two levels the same number of repeaters,
spaced along that level's longest branch at most 300 um apart, and a short branch walks out and
back to make up the length (``reset_tree_branch_repeaters {2 300}``; empty, the default, keeps
every earlier tree). On release 4.0's layout and its twin the spread came to 0.271 and 0.213 ns
(r38).

Power
~~~~~

Run r37 measured the seven macros on release 4.0's sign-off power run and estimated the new banks
from the kit's typical Liberty at the run's access rates. The row macros draw 14.94 mW of the
macros' 26.04 mW. Sign-off's power tool weights each of the macro's energy figures by the product of
the ``A_MEN``, ``A_WEN`` and ``A_REN`` duties, as if they were independent, which counts the row
macros 41% under what their accesses take. Costed that way, the eight 256x48 macros save 5.70 mW,
and the bank's other changes save 0.16 mW net (64 read-data registers and 24 clock cells fewer, 192
read multiplexers and four ``half_q`` more), which gives about 63.58 mW as sign-off costs it, 1.42
mW under the goal. At the accesses' own energies the saving is 11.0 mW, and release 5.0 misses the
goal there (74.96 mW, a listed miss, r41). The goal takes 4.45 mW off release 4.0's 69.445 mW, and
the release layout and its twin must each meet it. Equal layouts at 7.407 ns have come out up to
0.88 mW apart (r35), so the floorplan may spend at most about 0.54 mW more than release 4.0 on
wires, repairs and the tree (65.0 - 63.58 - 0.88). The bank's shared data and address pins load both
halves, and a write to one half toggles the other's data pins. Sign-off's tool counts a macro's pin
energy in its figure, so that cost is in the estimate as far as the tool sees it, and the first
routed layout's eight row macros drew 9.245 mW against the estimate's 9.214 mW (r39). If the
floorplan spent more, the fallbacks are the halves' data gated by address bit 8 in the channel (96
gates a bank) and the write-data gates left by their banks.

Expected figures
~~~~~~~~~~~~~~~~

Release 5.0 is expected at 63.6 mW as sign-off costs it, with the floorplan's wire against
release 4.0's. The first placements with the new grid routed 4.58 m of wire against release 4.0's
4.64 m, and their global routes kept their overflow where the centre gap meets the band and at
the channels' inner ends (r38). Setup at the global route was -0.15 to -0.18 ns on lane 1's
multiply, which the routed repair recovered in release 4.0. The row reads gain about 1.1 ns from
the faster macro and lose the multiplexer's 0.2 ns. The release layout and its twin must each meet
timing at every corner and draw at most 65.0 mW.

Outcome
~~~~~~~

Every layout laid out release 5.0's netlist at 8 threads and was judged at global route before it
was routed (r39). The grid cut the first floorplan's 145 tracks of overflow to about a third, and
with the reset repeaters it was attempt 1. A blockage at the junction of the centre gap and the
band (attempt 2) and the write-data gates left by their banks (attempt 3) made the overflow worse.

Routed, attempt 1 drew 63.23 mW with +0.214 ns of setup, but its clk tree spread 0.421 ns and its
twin's 0.447 ns, because the tree builder estimates every wire straight across the macros while a
branch into a channel, or into the band under a lower macro, goes round it. Of the measures aimed
at that, smaller leaves (sinks within 200 um) helped, and moving the channels' buffers to their
ends, evening the tree out on the global routes and two clock ECOs made it worse. The first
release layout's reset tree then spread 0.609 ns, with datapath control registers that the placer
had put in a channel as its latest loads, so each channel is filled to 40% at most. That took the
skew to 0.336 ns, the reset spread to 0.423 ns and the overflow to 35 tracks on the release
layout, and to 0.253 ns, 0.406 ns and 17 tracks on its twin. Grouping the channels' reset loads
at their ends made the release worse.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 4.0 (r35)
     - Release 5.0 (r40)
     - Its twin
   * - Power at the workload, as sign-off costs it
     - 69.445 mW
     - 63.562 mW
     - 63.859 mW
   * - Setup, hold
     - +0.120, +0.116 ns
     - +0.055, +0.137 ns
     - +0.070, +0.114 ns
   * - clk skew, insertion (slow)
     - 0.223, 2.261 ns
     - 0.336, 2.366 ns
     - 0.253, 2.694 ns
   * - Reset spread (slow)
     - 0.215 ns
     - 0.423 ns
     - 0.406 ns
   * - Global-route overflow
     - 2 outside R77's places, 3 inside
     - 35 tracks
     - 17 tracks

As sign-off costs it, release 5.0 meets the power goal with 1.44 mW to spare and its twin with 1.14
mW (at the accesses' own energies release 5.0 draws 74.96 mW, a listed miss, r41), and every
sign-off check passes on the release layout. Four targets stay missed after three attempts each and
stand in the pending list: the clk skew (no margin against 0.25 ns, where the plan asked for 50 ps),
the reset spread against 0.3 ns, the kernel SRAM's lead on the twin (0.782 against 0.75 ns) and the
global-route overflow. The clock and reset checks accept the release layout's and the twin's figures
and report them as misses, and the route stage accepts 35 tracks; detailed routing ends with no
violation, and sign-off's setup and hold, which time the trees as routed, pass at every corner. The
channels that the face-to-face halves need are what the tree builders and the router see worst, and
a floorplan that keeps clock and reset loads out of them would be the next step.

Measured figures
----------------

The runs table records every measured figure with the run that made it. Synthesis is r01, the
outline r02 and placement r03, which placed 30,580 cells at 55.6% utilization. The routed layout
was first signed off in r05 and closed in r06. Run r08, which routes the clock nets on the upper
layers and whose layout is release 1.0, gave these figures:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure (r08)
     - Routed layout
   * - Setup slack, ``func``, slow
     - +0.454 ns
   * - Hold slack, ``func``, fast
     - +0.119 ns
   * - Setup slack, ``shift``, slow
     - +6.003 ns
   * - Clock skew and insertion delay, ``clk``, slow (checks/clock_tree.tcl)
     - 0.225 ns and 2.73 ns
   * - Clock skew and insertion delay, ``hclk``, slow
     - 0.047 ns and 1.22 ns
   * - SRAM clocks ahead of the registers
     - 0.13 to 0.26 ns (checks/clock_tree.tcl, slow)
   * - Synchronized reset, levels and insertion, slow
     - 4 levels, 0.76 to 0.90 ns
   * - Recovery and removal of the synchronized reset
     - +4.87 ns (slow), +0.90 ns (fast)
   * - Hold at every SRAM input, slow and fast
     - +0.372 ns and +0.143 ns
   * - Power at the workload
     - 70.1 mW
   * - Static IR drop, from 220 feed points per rail
     - 0.07%
   * - Utilization
     - 56.8%
   * - DRC and router markers, extra rules included
     - 0
   * - LVS
     - clean
   * - Slice check and read-data distance on the routed DEF
     - pass

The ECO of release 1.1 (r11) adds 30 cells and moves none of release 1.0's, and every slack above
stays within 1 ps. The ``clk`` skew is 0.224 ns at the slow corner, and power is 70.1 mW.

The low-power build (r18) keeps release 1.1's outline, pins and constraints and draws 61.6 mW at
the workload (70.1 mW in release 1.1), with +0.496 ns of setup slack (slow), +0.131 ns of hold
slack (fast) and a ``clk`` skew of 0.232 ns and insertion of 2.98 ns at the slow corner. Its
starting utilization is 54.39%.

Release 1.3 (r21) adds 512 spares and 160 tie cells in 32 groups to the low-power build's layout
without moving any of its cells. It draws 61.57 mW at the workload, with +0.495 ns of setup slack
(slow), +0.131 ns of hold slack (fast) and a ``clk`` skew of 0.233 ns and insertion of 2.98 ns at
the slow corner. Its starting utilization is 54.39% for the design's own cells and 54.78% with the
spares.

Release 1.4 (r24) connects 8 of those spares in metal and changes no cell. It draws 61.58 mW at
the workload, with +0.495 ns of setup slack (slow), +0.131 ns of hold slack (fast), at least
+4.78 ns of setup and +0.188 ns of hold on the paths through the ECO's cells, and a ``clk`` skew
of 0.233 ns and insertion of 2.98 ns at the slow corner.

Release 3.0 (r27) lays release 1.4's function out again in the 3,373.44 x 700.00 um outline. It
draws 64.97 mW at the workload, over its goal of 63.0 mW, with +0.118 ns of setup slack (slow),
+0.130 ns of hold slack (fast), and a ``clk`` skew of 0.211 ns and insertion of 2.22 ns at the slow
corner. Its starting utilization is 62.17% (62.62% with the spares) and its routed utilization
67.0%.

Release 3.1 (r31) lays release 3.0's netlist out again in the same outline. It draws 61.78 mW at the
workload as sign-off costs it, 1.22 mW under its goal (at the accesses' own energies 76.13 mW, a
listed miss, r41), with +0.137 ns of setup slack (slow), +0.123 ns of hold slack (fast), and a
``clk`` skew of 0.172 ns and insertion of 2.03 ns at the slow corner. Its routed utilization is
66.1%.

Release 4.0 (r35) lays release 3.1's netlist out again in the same outline at 7.407 ns. It draws
69.45 mW at the workload as sign-off costs it, 1.36 mW under its goal of 70.8 mW (at the accesses'
own energies 85.60 mW, a listed miss, r41), with +0.120 ns of setup slack (slow), +0.116 ns of hold
slack (fast), and a ``clk`` skew of 0.223 ns and insertion of 2.26 ns at the slow corner. Its routed
utilization is 66.3%. Its twin draws 69.89 mW with +0.061 ns of setup slack.
