pargasite-tdi interface
=======================

The block takes a pixel stream and one encoder error sample per frame on ``clk``, sends corrected
lines on ``clk``, and is set up over a 32-bit AHB-Lite slave on ``hclk``. A BIST bus reaches the
seven SRAMs, and eight scan chains reach the flops. This document gives every rule that can be
seen at the ports and registers, including the outcome wherever two requests meet on one address
or resource. The arithmetic is given in the specification (section Formats and fixed points).

Ports
-----

Port order in the module header is the order of the table. Every input is captured by a register
before any logic, and every output is driven straight from a register. An input budget is the
delay outside the block after the clock edge (the minimum is 0), and an output budget is the time
the receiver needs before the next edge. Both count from the mean clock arrival at the block's
registers. Every input is driven by ``sg13g2_buf_4``, and every output drives 20 fF.

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 12 10 12 40

   * - Name
     - Dir
     - Width
     - Clock
     - Edge
     - Budget (ns)
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - north centre
     -
     - compute clock, 120 MHz (135 MHz in the 135 MHz grade)
   * - ``rst_n``
     - in
     - 1
     - asynchronous assert, synchronous release
     - north
     - 8.333 to every register (7.407 in the 135 MHz grade)
     - ``clk`` domain reset, active low
   * - ``pix_valid``
     - in
     - 1
     - ``clk``
     - north
     - in 3.3
     - pixel word valid
   * - ``pix_sof``
     - in
     - 1
     - ``clk``
     - north
     - in 3.3
     - first word of a frame (also a start of row)
   * - ``pix_sor``
     - in
     - 1
     - ``clk``
     - north
     - in 3.3
     - first word of a row
   * - ``pix_data``
     - in
     - 48
     - ``clk``
     - north
     - in 3.3
     - pixel k of the word in bits [12k+11:12k], pixel index 4w+k of the row
   * - ``enc_valid``
     - in
     - 1
     - ``clk``
     - west
     - in 4.2
     - encoder sample valid
   * - ``enc_x``
     - in
     - 10
     - ``clk``
     - west
     - in 4.2
     - X error, signed 4.6 pixels
   * - ``enc_y``
     - in
     - 7
     - ``clk``
     - west
     - in 4.2
     - Y error, signed 1.6 rows
   * - ``line_valid``
     - out
     - 1
     - ``clk``
     - south
     - out 3.3
     - line word valid
   * - ``line_sol``
     - out
     - 1
     - ``clk``
     - south
     - out 3.3
     - first word of a line
   * - ``line_eol``
     - out
     - 1
     - ``clk``
     - south
     - out 3.3
     - last word of a line
   * - ``line_partial``
     - out
     - 1
     - ``clk``
     - south
     - out 3.3
     - the line has fewer than eight contributions
   * - ``line_data``
     - out
     - 64
     - ``clk``
     - south
     - out 3.3
     - line pixel k in bits [16k+15:16k], pixel index 4w+k
   * - ``hclk``
     - in
     - 1
     -
     - east
     -
     - fabric clock, 50 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - east
     - in 9.0
     - ``hclk`` domain reset, active low, released on an ``hclk`` edge
   * - ``hsel``
     - in
     - 1
     - ``hclk``
     - east
     - in 9.0
     - slave select
   * - ``haddr``
     - in
     - 12
     - ``hclk``
     - east
     - in 9.0
     - byte address
   * - ``htrans``
     - in
     - 2
     - ``hclk``
     - east
     - in 9.0
     - transfer type
   * - ``hwrite``
     - in
     - 1
     - ``hclk``
     - east
     - in 9.0
     - write
   * - ``hsize``
     - in
     - 3
     - ``hclk``
     - east
     - in 9.0
     - transfer size, only 2 (word) is accepted
   * - ``hburst``
     - in
     - 3
     - ``hclk``
     - east
     - in 9.0
     - accepted and ignored
   * - ``hprot``
     - in
     - 4
     - ``hclk``
     - east
     - in 9.0
     - accepted and ignored
   * - ``hmastlock``
     - in
     - 1
     - ``hclk``
     - east
     - in 9.0
     - accepted and ignored
   * - ``hwdata``
     - in
     - 32
     - ``hclk``
     - east
     - in 9.0
     - write data
   * - ``hready``
     - in
     - 1
     - ``hclk``
     - east
     - in 9.0
     - previous transfer done
   * - ``hreadyout``
     - out
     - 1
     - ``hclk``
     - east
     - out 9.0
     - transfer done
   * - ``hrdata``
     - out
     - 32
     - ``hclk``
     - east
     - out 9.0
     - read data
   * - ``hresp``
     - out
     - 1
     - ``hclk``
     - east
     - out 9.0
     - 0 OKAY, 1 ERROR
   * - ``irq``
     - out
     - 1
     - ``hclk``
     - east
     - out 9.0
     - OR of ``EVENTS & IRQ_ENABLE``, level
   * - ``bist_en``
     - in
     - 1
     - ``clk``
     - east
     - in 4.0
     - BIST session
   * - ``bist_men``
     - in
     - 1
     - ``clk``
     - east
     - in 4.0
     - BIST access
   * - ``bist_wen``
     - in
     - 1
     - ``clk``
     - east
     - in 4.0
     - BIST write
   * - ``bist_ren``
     - in
     - 1
     - ``clk``
     - east
     - in 4.0
     - BIST read
   * - ``bist_sel``
     - in
     - 3
     - ``clk``
     - east
     - in 4.0
     - macro select, see section BIST
   * - ``bist_addr``
     - in
     - 9
     - ``clk``
     - east
     - in 4.0
     - word address (kernel SRAM uses bits [5:0])
   * - ``bist_wdata``
     - in
     - 8
     - ``clk``
     - east
     - in 4.0
     - write byte, repeated eight times across the word
   * - ``bist_mask``
     - in
     - 8
     - ``clk``
     - east
     - in 4.0
     - bit mask byte (1 writes the bit), repeated eight times
   * - ``bist_rdata``
     - out
     - 64
     - ``clk``
     - east
     - out 4.0
     - read word of the selected macro
   * - ``scan_en``
     - in
     - 1
     -
     - east
     - in 10 in ``shift``
     - scan shift, 0 in function mode
   * - ``scan_mode``
     - in
     - 1
     -
     - east
     - in 10 in ``shift``
     - test mode (bypasses the ``rst_n`` synchronizer), 0 in function mode
   * - ``scan_in``
     - in
     - 8
     - ``clk`` (0 to 6), ``hclk`` (7)
     - east
     - in 10 in ``shift``
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``clk`` (0 to 6), ``hclk`` (7)
     - east
     - out 10 in ``shift``
     - chain outputs, a test output only

In function mode ``scan_en`` and ``scan_mode`` are held at 0, and the scan data ports take the
budgets of their neighbours (the BIST bus for chains 0 to 6, AHB for chain 7). ``scan_out`` then
shows the last flop of each chain, which may be a data register without reset, so it can be
unknown after reset. It is not a control output.

Pixel input
-----------

A word is looked at only when ``pix_valid`` = 1. ``pix_sof`` and ``pix_sor`` without ``pix_valid``
are ignored. A frame starts with a word that has ``pix_sof`` = 1, which is also the start of its
first row whatever ``pix_sor`` says. ``pix_sor`` = 1 marks the first word of every other row. A
frame is eight rows (s = 0..7) of 128 words (w = 0..127). Words with ``pix_valid`` = 1 that belong
to no frame (before the first start of frame, or the rest of a dropped or abandoned frame) are
ignored and not counted.

The rules below apply while the block runs (section Running and stopping).

- At its start a frame takes a free buffer, buffer 0 if both are free. A buffer is free for a
  start of frame from the cycle in which its sweep issues its last word. With no free buffer the
  frame is dropped (``CNT_DROPPED`` + 1), its words are ignored until the next start of frame, and
  it gets an accumulator-only pass.
- A row longer than 128 words (rows 0 to 6) has its words after the 128th dropped, each counted
  in ``CNT_OVERRUN``. The frame is kept.
- The frame is judged at the last word (w = 127) of its eighth row (s = 7). It is then full and
  joins the pass queue as a sweep. Until the next start of frame every further word (of row 7 or
  of a further row) is dropped and counted in ``CNT_OVERRUN``, and the frame is kept.
- A start of row or start of frame that arrives while the current row has fewer than 128 words
  makes the frame malformed at that word (``CNT_MALFORMED`` + 1). Its buffer is freed and it gets
  an accumulator-only pass. After a start of row, the rest of that frame's words are ignored until
  the next start of frame. A start of frame begins the new frame in the same cycle, after the
  malformed one has been resolved, so frame order is kept.
- A frame with fewer than eight rows is malformed when the next start of frame arrives, by the
  same rule.

Encoder samples
---------------

``enc_x`` and ``enc_y`` are read only when ``enc_valid`` = 1. Each buffer has its own sample
register. A sweep starts in the cycle before it issues its first word, and its sample and kernel
entry are fixed in that cycle. A sample presented in cycle t is stored for every buffer whose
frame started in cycle t or earlier (the cycle of its ``pix_sof`` counts) and whose sweep starts
after cycle t. A sample stored before a frame starts never counts for that frame. When a sweep
starts it uses its buffer's sample if one arrived. Otherwise it reuses the sample of the previous
sweep, fresh or reused (0 for both after ``rst_n``), and ``CNT_ENC_REUSE`` + 1.

With the pass engine free, a sweep issues its first word in cycle L+4, where L is the cycle in
which its frame's last word is at the port. It starts in cycle L+3, so a sample presented up to
cycle L+2 counts for it. When passes wait ahead of the sweep, the window stays open until the
sweep starts, so a sample presented 20 or more cycles after the last word can still count.

Line output
-----------

A line is 128 consecutive words with ``line_valid`` = 1, ``line_sol`` = 1 on w = 0 and
``line_eol`` = 1 on w = 127. ``line_partial`` is held for every word of the line. It is 1 when the
line leaves with fewer than eight contributions, that is after an accumulator-only pass or a sweep
whose slot count before stage 7 was not 7. ``line_sol``, ``line_eol`` and ``line_partial`` are 0
whenever ``line_valid`` is 0, and ``line_data`` is then not specified. The latency from a frame's
last word to its line is fixed but not specified.

A line that was leaving when the block stopped ends without ``line_eol``. It may have fewer than 128
words, its last words carry wrong values, and it is not counted or valid. The next line to leave
begins with ``line_sol``. ``line_valid``, ``line_sol``, ``line_eol`` and ``line_partial`` are 0
during ``rst_n`` and after it until a line leaves.

Running and stopping
--------------------

The ``clk`` side runs when its copy of ``CTRL.ENABLE`` and ``CTRL.TABLE_VALID`` are both 1 and no
BIST session is active. When it starts running, the frame count ``f`` is 0, all eight slot counts
are 0, both buffers are free and the pass queue is empty. While not running, pixel input is
ignored and not counted, except that frames that start during a BIST session count in
``CNT_DROPPED`` without advancing ``f``.

The block stops when that condition becomes false (``ENABLE`` or ``TABLE_VALID`` cleared, BIST
entry, or ``hresetn``). The stop cycle is the last in which a word is issued, and no pass starts
in it. Pixel input is ignored from the cycle before the stop cycle. The frame being written is
abandoned, even one whose last word arrives in that cycle, and nothing is counted for it. The
current pass issues no word after the stop cycle, the pass queue is emptied, both buffers are
freed and the slot counts are cleared. Words already issued drain through the pipeline, and a line
whose last word was issued still leaves whole.

Every frame that resolves (judged full, made malformed, or dropped at its start for want of a
buffer) while running advances ``f`` by one, counts in ``CNT_FRAMES`` and gets exactly one pass,
in frame order. ``f`` and ``CNT_FRAMES`` advance when the pass is queued: at the last word of a
full frame, at the start of frame of a frame without a buffer, and at the word that makes a frame
malformed. Stage ``s`` of frame ``f`` adds into slot ``(f - s) mod 8``.

- A sweep of frame ``f`` takes 1,024 cycles, rows s = 0..7 in order, words 0..127, one word per
  cycle with no bubble. For s = 0..6 the row is added into slot ``(f - s) mod 8`` and written back,
  and that slot's count grows by one. For s = 7 the sum with slot ``(f - 7) mod 8`` leaves as a line
  and is not written back, and the count of that slot is cleared.
- An accumulator-only pass of frame ``f`` is one row of 128 words that sends slot
  ``(f - 7) mod 8`` out as a line, flagged partial, and clears its count. It adds nothing.
- A slot whose count is 0 is not read, and its old contents count as 0.
- The pass queue holds four passes that have not issued their first word. The pass being issued
  is not one of them. A frame that resolves in cycle t is judged against the queue as it stands in
  cycle t+2. It meets a full queue if four passes have not issued their first word by cycle t+2,
  counting a pass that starts in t+2. Such a frame gets no pass, does not advance ``f``, is not
  counted in ``CNT_FRAMES``, frees its buffer and counts in ``CNT_DROPPED`` (once, also when it
  was already dropped for want of a buffer). A malformed frame that meets a full queue counts in
  ``CNT_MALFORMED`` as well. Since a pass takes at least 128 cycles, this happens only with frames
  shorter than about 128 cycles.
- With the engine free, a sweep issues its first word and its kernel SRAM read exactly 4 cycles
  after the cycle in which its frame's last word is at the port, and an accumulator-only pass
  issues its first word 4 cycles after the start of frame or the word that queued it. Otherwise a
  pass issues its first word when it reaches the head of the queue and the previous pass has
  issued its last word. Passes may follow each other with no gap. At the minimum frame period of
  1,040 cycles (1,024 words and 16 idle cycles) no frame is dropped and one line leaves every
  1,040 cycles.

Register file
-------------

The slave decodes ``haddr[11:0]``. Registers are 32 bits wide, and bits not listed read 0.

.. list-table::
   :header-rows: 1
   :widths: 12 16 10 10 52

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - [0] ``ENABLE``, [1] ``TABLE_VALID``
   * - 0x004
     - ``STATUS``
     - RO
     - live
     - [0] ``RUNNING``, [1] ``CLK_RESET``, [2] ``BIST``, [3] ``BUSY``
   * - 0x008
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [4:0] mask for ``EVENTS``
   * - 0x00C
     - ``EVENTS``
     - RO
     - 0
     - [0] ``DROPPED``, [1] ``MALFORMED``, [2] ``OVERRUN``, [3] ``ENC_REUSE``, [4] ``PARTIAL``
   * - 0x010
     - ``SNAPSHOT``
     - WO, reads 0
     -
     - a write copies every counter into the snapshot registers and clears ``EVENTS``
   * - 0x020
     - ``CNT_FRAMES``
     - RO
     - none
     - [15:0] frames that advanced ``f``, wraps
   * - 0x024
     - ``CNT_DROPPED``
     - RO
     - none
     - [15:0] frames dropped (no buffer, full queue, or started during BIST), holds at 65,535
   * - 0x028
     - ``CNT_MALFORMED``
     - RO
     - none
     - [15:0] malformed frames, holds at 65,535
   * - 0x02C
     - ``CNT_OVERRUN``
     - RO
     - none
     - [15:0] dropped words, one per word, of long rows and of rows after a frame was judged
       full, holds at 65,535
   * - 0x030
     - ``CNT_ENC_REUSE``
     - RO
     - none
     - [15:0] sweeps that reused the previous sample, holds at 65,535
   * - 0x034
     - ``CNT_LINES``
     - RO
     - none
     - [15:0] lines that left with ``line_eol``, wraps
   * - 0x038
     - ``CNT_PARTIAL``
     - RO
     - none
     - [15:0] of those, lines flagged partial, holds at 65,535
   * - 0x400 + 8p
     - ``KERNEL_LO[p]``
     - RW
     -
     - [11:0] tap 0, [23:12] tap 1 of entry p (p = 0..63)
   * - 0x404 + 8p
     - ``KERNEL_HI[p]``
     - RW
     -
     - [11:0] tap 2, [23:12] tap 3 of entry p

.. list-table:: ``STATUS`` fields
   :header-rows: 1
   :widths: 18 82

   * - Field
     - Meaning
   * - ``RUNNING``
     - the ``clk`` side runs (section Running and stopping), through a synchronizer
   * - ``CLK_RESET``
     - the ``clk`` domain is in reset, through a synchronizer
   * - ``BIST``
     - a BIST session is active, through a synchronizer
   * - ``BUSY``
     - a control, table or snapshot handshake with the ``clk`` domain is in flight, or a control
       transfer is still waiting to be sent, and 0 otherwise (around a reset see section Resets)

The counters live in the ``clk`` domain. They are 16 bits and are cleared by ``rst_n`` only.
``CNT_FRAMES`` and ``CNT_LINES`` wrap at 65,536. The five error counters hold at 65,535. A further
event leaves such a counter at 65,535 and still sets its ``EVENTS`` bit, and a snapshot copies it
as 65,535. Release 1.0 wraps all seven counters at 65,536. Software reads the counters from the
snapshot registers, which hold the values of the last ``SNAPSHOT`` and have no reset, so they are
read only after a snapshot. The ``EVENTS`` bits are sticky in the ``clk`` domain, set by the
events of the matching counter, and cleared by a snapshot and by ``rst_n``. The ``hclk`` side
shows them through synchronizers. ``irq`` is a register on ``hclk`` that follows
``EVENTS & IRQ_ENABLE``, and from release 1.4 it is held low while a snapshot clears ``EVENTS``
(section Snapshot against events).

``PARTIAL`` differs from ``CNT_PARTIAL`` from release 1.4. Every partial line counts in
``CNT_PARTIAL`` and leaves with ``line_partial``, but a partial line sets ``EVENTS.PARTIAL`` only
if a line with all eight contributions has left since the ``clk`` side last started running. The
seven warm-up lines after every start therefore leave ``PARTIAL`` clear, and so does any other
partial line that leaves before the first full line of the run. For example, after a start with
a malformed first frame, lines f0 to f7 are partial and f8 is the first full line, so ``PARTIAL``
is set by the first partial line after f8 and not before, while ``EVENTS.MALFORMED`` shows the
malformed frame at once. A stop keeps what the run has seen, so a line that still leaves after the
stop (up to 14 ``clk`` cycles after the ``clk`` side takes the stop) sets ``PARTIAL`` as it
would have in the run. ``rst_n`` and every new start clear it. Releases 1.3 and earlier set
``PARTIAL`` with every partial line, so ``PARTIAL`` was set, and ``irq`` raised where enabled,
after every start.

A line that leaves after a new start is counted for the new run. With ``clk`` at 120 MHz or
faster and ``hclk`` at 50 MHz or slower, a ``CTRL`` write that stops the block followed at once
by one that starts it takes at least 15 ``clk`` cycles from the ``clk`` side's stop to its start,
one more than the drain, so no line of the old run leaves after the start. With a slower ``clk`` a full line of
the old run can leave after the start and count as the new run's first full line, so that a
warm-up line then sets ``PARTIAL``. Software that runs ``clk`` slower should leave the block
stopped for at least 16 ``clk`` cycles before it starts it again.

``TABLE_VALID`` is held at 0 while ``STATUS.CLK_RESET`` or ``STATUS.BIST`` reads 1. A write of 1
to it then completes with OKAY but leaves it 0, so the block cannot run on a table that a reset or
a BIST session may have damaged. The ``clk`` side also clears its own copy of ``TABLE_VALID``
during a BIST session, and the kernel table refuses requests then. Software reloads the table and
then sets ``TABLE_VALID``.

AHB responses and wait states
-----------------------------

An address phase is taken when ``hsel`` = 1, ``hready`` = 1 and ``htrans`` is NONSEQ or SEQ.
It is decoded straight into the response and read-data registers, so register reads need no wait
state, and a read right after a ``CTRL`` or ``IRQ_ENABLE`` write returns the new value. Bursts are
served as single transfers. IDLE and BUSY transfers and cycles with ``hsel`` = 0 get a zero-wait
OKAY. An ERROR is the usual two cycles (``hreadyout`` = 0 with ``hresp`` = 1, then
``hreadyout`` = 1 with ``hresp`` = 1). A write that ends in ERROR changes nothing. ``hrdata`` is
defined only in the last cycle of an OKAY read.

.. list-table::
   :header-rows: 1
   :widths: 44 26 30

   * - Transfer
     - Response
     - Wait states
   * - ``hsize`` other than 2, an unaligned address, or an address not in the map (0x03C
       included)
     - ERROR
     - none before the two ERROR cycles
   * - Write to ``STATUS``, ``EVENTS`` or a counter
     - ERROR
     - none
   * - Any ``KERNEL`` or ``SNAPSHOT`` access while ``STATUS.CLK_RESET`` or ``STATUS.BIST`` is 1,
       ``KERNEL_LO`` writes and ``SNAPSHOT`` reads included
     - ERROR
     - none
   * - Read of ``CTRL``, ``STATUS``, ``IRQ_ENABLE``, ``EVENTS`` or a counter
     - OKAY
     - none
   * - Write to ``CTRL`` or ``IRQ_ENABLE``
     - OKAY, always
     - none
   * - Write to ``KERNEL_LO[p]``, otherwise
     - OKAY
     - none
   * - Write to ``KERNEL_HI[p]``, otherwise
     - OKAY once the SRAM write is done
     - handshake
   * - Read of ``KERNEL_LO[p]`` or ``KERNEL_HI[p]``, otherwise
     - OKAY with the half of entry p read from the SRAM
     - handshake
   * - Write to ``SNAPSHOT``, otherwise
     - OKAY once the copy is done
     - handshake
   * - Read of ``SNAPSHOT``, otherwise
     - OKAY, reads 0
     - none

A handshake access holds ``hreadyout`` low while its request crosses to ``clk``, is served and
is acknowledged. The number of wait states depends on the two clocks' phases and is not fixed.
While the ``clk`` domain runs at 120 MHz or faster, as in the 135 MHz grade, it is at most 16
``hclk`` cycles. ``STATUS.BUSY`` is 1 for
the whole of each handshake, including the control transfer that follows every ``CTRL`` write,
which does not stall the bus, and while that transfer still waits to be sent.

We count cycle n after an event as the ``hclk`` cycle whose address phase is taken at the n-th
rising edge of ``hclk`` after it, and a ``STATUS`` read taken in that cycle returns the state of
that cycle. ``BUSY`` reads 1 from cycle 1 after the address phase of a ``CTRL`` write, and with
``clk`` at 120 MHz or 135 MHz it reads 0 again by cycle 23, which covers a wait for a transfer already in
flight. After a table or snapshot access completes it reads 0 by cycle 5, once the acknowledge
has fallen. These counts, and those in section Resets, allow one cycle more at each synchronizer
than the RTL takes, because a synchronizer can resolve a changing input one cycle late.

Where requests meet
-------------------

Kernel table against the sweep
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At its start a sweep reads entry ``tap[phase]`` whole from the kernel SRAM into a hold register,
and every lane loads its taps from there before the sweep's first word reaches the multipliers.
The sweep uses that entry for all its 1,024 words. A ``KERNEL_HI`` write commits the whole entry in
one SRAM write, so a sweep never sees half a commit. If a commit and a sweep's read fall in the
same cycle, the read goes first and the sweep uses the old entry.

A sweep that starts before the data phase of a ``KERNEL_HI`` write begins uses the old entry, and
one that starts after the write has completed (``hreadyout`` high) uses the new one. For a sweep
whose start, as the reference model places it, lies in that window or within 4 ``clk`` cycles of
it, the testbench accepts either whole entry. A mix of old and new taps is always an error.

An AHB read of an entry and a sweep's read share the SRAM's one port. The sweep goes first, and
the AHB read takes the next free cycle (a wait state more) and returns the whole entry as it
stands. AHB transfers are served one at a time, so a ``KERNEL_HI`` write is in the SRAM before the
next transfer (a ``CTRL`` write that sets ``TABLE_VALID``, for example) is taken.

Low and high half writes
~~~~~~~~~~~~~~~~~~~~~~~~

``KERNEL_LO[p]`` writes bits [23:0] into one hold register in the register file that serves every
entry, and p is not kept. ``KERNEL_HI[q]`` commits {``KERNEL_HI`` [23:0], held [23:0]} as bits
47:0 of entry q's SRAM word and writes 0 to bits 63:48, which a BIST read with ``bist_sel`` 6
shows. So a low write to entry p followed by a high write to entry q writes the held low half into
entry q, and of two low writes before a high write the later one counts. The hold register has no
reset, so software writes the low half before every high half. A read of ``KERNEL_LO[p]`` returns
the SRAM's entry, not the held word. A low write that ends in ERROR leaves the held word as it
was. Bits [31:24] of a write are ignored.

Control writes
~~~~~~~~~~~~~~

After every ``CTRL`` write the ``hclk`` side sends the value to the ``clk`` side through the control
handshake. When writes follow faster than the handshake, the ``clk`` side's copy ends equal to the
last value written, and values in between may be skipped. The ``clk`` side's copy changes a few
cycles after the write. A frame that starts between the ``CTRL`` write and ``STATUS.RUNNING``
reading the new state may or may not be taken. A frame that starts after ``STATUS.RUNNING`` reads 1
is taken, and one that starts after it reads 0 is not.

Enable and disable against traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Setting ``ENABLE`` with ``TABLE_VALID`` = 1 starts running with everything cleared (section Running
and stopping). A frame whose start of frame came before the block started running is ignored until
the next start of frame. Clearing ``ENABLE`` or ``TABLE_VALID`` stops the block. Re-enabling after
a stop starts from cleared slot counts and free buffers, so no new row is added to an old line's
sum. The first seven lines after a start are partial, because their slots had no earlier stages.

Dropped and malformed frames against the line schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A dropped or malformed frame still advances ``f`` and gets an accumulator-only pass in its turn,
so its completing line still leaves (partial), and the slot it would have started stays at count
0. The next eight lines leave partial, each short by one stage. The number of lines stays equal to
the number of frames that advanced ``f``. The specification works an example through (section Line
schedule).

Full pass queue
~~~~~~~~~~~~~~~

Four passes can wait. A frame that resolves into a full queue is dropped without a pass and does
not advance ``f`` (section Running and stopping). The line stream then stays aligned to ``f``, not
to the frames at the port.

Row-memory and accumulator banks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The writer owns the filling buffer's two SRAMs and the pass engine the swept buffer's, and a buffer
is never filling and swept at once, so they never meet on one macro. Accumulator word w lives in
bank w mod 2 and is read at cycle R and written at R+5, which is always the other bank from the
read of that cycle within a pass. The last row of every pass writes nothing, so passes may follow
with any gap.

Snapshot against events
~~~~~~~~~~~~~~~~~~~~~~~

A snapshot copies all seven counters in one ``clk`` cycle, so they form a consistent set, and
clears ``EVENTS`` in the same cycle. An increment in that cycle stays in the counter but is not in
the snapshot, and an event in that cycle leaves its ``EVENTS`` bit set. Because the bits cross
through synchronizers, ``EVENTS`` can still show a cleared bit as 1 for about one ``hclk`` cycle
after the ``SNAPSHOT`` write completes.

From release 1.4, ``irq`` does not. From the last data-phase cycle of a ``SNAPSHOT`` write that
ends with OKAY (the cycle in which ``hreadyout`` is 1) it is low, and it stays low until the
snapshot's acknowledge has fallen, even for an event that is new. An enabled event set in or
after the snapshot cycle then raises ``irq`` by cycle 5 after the write completes, or by cycle 5
after the ``clk`` edge that sets the bit if that is later. An event in the snapshot cycle itself,
which stays set, therefore shows in ``EVENTS`` before ``irq`` rises again, for up to about six
``hclk`` cycles. These counts are those of section AHB responses and wait states, with ``clk`` at
120 MHz or faster and one cycle more at each synchronizer. A ``SNAPSHOT`` write that gets ERROR at
once (``STATUS.CLK_RESET`` or ``STATUS.BIST`` at 1) starts no handshake and leaves ``irq`` as it
is. In releases 1.3 and earlier ``irq`` follows the synchronized ``EVENTS`` alone, so with a
synchronizer that resolves late it can still show a cleared event in the last data-phase cycle of
the write, and an event in the snapshot cycle raises it again by cycle 4 after the event.

BIST
----

``bist_sel`` picks the macro.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - ``bist_sel``
     - Macro
     - Address
   * - 0, 1
     - ``u_row_mem_f0_p0``, ``u_row_mem_f0_p1``
     - ``bist_addr[8:0]``
   * - 2, 3
     - ``u_row_mem_f1_p0``, ``u_row_mem_f1_p1``
     - ``bist_addr[8:0]``
   * - 4, 5
     - ``u_acc_mem_b0``, ``u_acc_mem_b1``
     - ``bist_addr[8:0]``
   * - 6
     - ``u_kernel_mem``
     - ``bist_addr[5:0]``
   * - 7
     - none (accesses do nothing, ``bist_rdata`` not specified)
     -

The macros see ``{8{bist_wdata}}`` as data and ``{8{bist_mask}}`` as bit mask.

In release 5.0 each row-memory bank is two 256x48 macros. For ``bist_sel`` 0 to 3 ``bist_addr[8]``
picks the macro (words 0 to 255 and 256 to 511), the macros store bits 47:0 of the data under bits
47:0 of the mask, and a read returns the word in ``bist_rdata[47:0]`` with ``bist_rdata[63:48]``
at 0. A BIST controller compares bits 47:0 of those reads. ``A_BIST_EN`` changes on all eleven
macros in the cycles below.

The session's timing counts from t0, the first cycle in which ``bist_en`` is presented high, and
t1, the first cycle in which it is presented low.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Cycle
     - Event
   * - t0+2
     - The session is active and the ``clk`` side stops (section Running and stopping). No word is
       issued from t0+3, pixel input from t0+1 on is ignored, and words already issued drain.
   * - t0+24 to t0+26
     - Every ``A_MEN`` and ``A_BIST_MEN`` is held low.
   * - t0+25
     - ``A_BIST_EN`` rises on all seven macros (eleven in release 5.0).
   * - t0+32
     - The first access presented here is executed. Accesses presented up to t0+31 are ignored.
   * - t1
     - Accesses presented from this cycle on are blocked.
   * - t1+2 to t1+4
     - Every ``A_MEN`` and ``A_BIST_MEN`` is held low.
   * - t1+3
     - ``A_BIST_EN`` falls.
   * - t1+8
     - The session ends, and function may run again. ``bist_en`` stays low from t1 until the
       session ends. It may rise again from t1+8, and the cycle in which it is then presented high
       is the t0 of a new session.

If ``bist_en`` falls before t0+32, the entry still completes and the exit starts at t0+33.
``STATUS.BIST`` reads 1 a few ``hclk`` cycles after the session starts. If ``bist_en`` is already
high when ``rst_n`` is released, t0 is cycle c+2 (section Resets), the first cycle that the ``clk``
domain samples out of reset.

An access presented in cycle t (``bist_men`` = 1 with ``bist_ren`` or ``bist_wen``) acts on the
selected macro. A read's word appears on ``bist_rdata`` in cycle t+4 exactly and holds until the
next read's word replaces it. Accesses may be presented in every cycle. ``bist_wen`` and
``bist_ren`` together make a write-through, which also puts the word as stored on ``bist_rdata``,
with the old bits where the mask is 0.

``rst_n`` must not be asserted during a session. It drops ``A_BIST_EN`` at once, which breaks the
macros' rule that every enable is low in the cycle before, of and after a change of ``A_BIST_EN``
(the SRAM wrapper's assertion fires), and the contents of every SRAM are undefined afterwards.

During a session the writer takes no frame. A frame that starts in a session counts in
``CNT_DROPPED`` and does not advance ``f``. A start of frame within a few cycles of either end of
the session may or may not be counted. ``KERNEL`` and ``SNAPSHOT`` accesses get ERROR while
``STATUS.BIST`` reads 1. One still waiting when a session starts ends with OKAY or ERROR within
the usual wait states, and one that ends with ERROR changes nothing. ``TABLE_VALID`` is held at 0,
so the block runs again only after software reloads the table and sets ``TABLE_VALID``. The lines
in flight are lost, and the contents of every SRAM are whatever the session left.

Resets
------

Each reset must stay asserted for at least 100 ns in function mode, which is 12 ``clk`` cycles and
5 ``hclk`` cycles. That covers a two-stage synchronizer on the slower clock seeing it (at most
3 ``hclk`` cycles, 60 ns) with room. The resets may overlap and may be released in either order.
No port accepts a transfer while the logic behind it is in reset.

The release of ``rst_n`` passes through a two-stage synchronizer, so the ``clk`` domain leaves reset
at the second rising edge of ``clk`` after ``rst_n`` rises. With c the cycle that ends at the first
of these edges, the ``clk`` registers with a reset first load at the edge that ends cycle c+2, and
inputs presented in cycles c and c+1 are not seen by them.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Situation
     - ``rst_n`` alone
     - ``hresetn`` alone
   * - State
     - Every ``clk`` register with a reset goes to reset: control copy, buffers, queue, slot counts,
       ``f``, counters, ``EVENTS`` bits, the last sample, BIST sequencing. Held data and snapshot
       registers keep their values.
     - ``CTRL`` = 0, ``IRQ_ENABLE`` = 0, the ``hclk`` view of ``EVENTS``, the handshake state and
       ``hclk_up`` go to reset. Counters, ``EVENTS`` bits, the kernel SRAM and the ``KERNEL_LO``
       hold register, which has no reset, are kept.
   * - Outputs
     - Line outputs 0 during and after reset, ``bist_rdata`` not specified.
     - ``hreadyout`` = 1, ``hresp`` = OKAY, ``irq`` = 0 during reset.
   * - Running
     - Stops. ``TABLE_VALID`` is cleared and held at 0 while ``STATUS.CLK_RESET`` reads 1, and
       ``ENABLE`` is kept.
     - Stops. The ``clk`` side sees ``hclk_up`` low through its synchronizer, forces its control
       copy to 0 and serves no new request.
   * - Control transfer in flight
     - The ``hclk`` side drops it and queues it again. A request still high from before the reset
       is not served, because the ``clk`` side must first see it low. When the ``hclk`` side sees
       the ``clk`` domain leave reset it sends a control transfer with ``ENABLE`` kept and
       ``TABLE_VALID`` = 0, so the block stays stopped until the table is reloaded and
       ``TABLE_VALID`` is set.
     - The ``clk`` side may still carry out a request raised just before the reset, but its
       control copy stays forced to 0. Nothing is replayed.
   * - ``KERNEL_HI`` write in flight
     - Ends with ERROR (see below). The entry may be damaged, which is why ``TABLE_VALID`` is cleared.
     - The transfer is cut by the reset. The commit may or may not reach the SRAM, so the entry
       holds the old or the new whole entry. It is never replayed or invented.
   * - ``KERNEL`` read or ``SNAPSHOT`` write in flight
     - Ends with ERROR (see below). The counters are cleared.
     - Cut by the reset. The snapshot registers hold the old or the new copy, and ``EVENTS`` may or
       may not be cleared.
   * - BIST session
     - Not allowed (section BIST). ``A_BIST_EN`` falls at once without the guard cycles, and the
       SRAM contents are undefined afterwards.
     - No effect. ``STATUS.BIST`` shows the session again after reset.
   * - First access after release
     - The ``hclk`` side is not reset. ``KERNEL`` and ``SNAPSHOT`` accesses get ERROR until
       ``STATUS.CLK_RESET`` reads 0, which it does within 10 ``hclk`` cycles after ``rst_n`` is
       released. The first pixel word is ignored because the block is not running.
     - An address phase in the first ``hclk`` cycle after release is taken. ``CTRL``, ``STATUS``,
       ``IRQ_ENABLE``, ``EVENTS`` and counters answer at once. The acknowledge synchronizers reset
       to 1, so a handshake access waits until the ``hclk`` side has seen the ``clk`` side's
       acknowledge low, which may take longer while the ``clk`` side finishes the cut handshake.
       ``EVENTS`` shows the ``clk`` side's bits again within 3 ``hclk`` cycles.

The ``hclk`` side sees ``rst_n`` through a synchronizer. A handshake access that is still waiting
4 ``hclk`` cycles after ``rst_n`` asserts ends with ERROR, and one that completes within those 4
cycles may end with OKAY or ERROR. The ``clk`` side sees ``hresetn`` through ``hclk_up`` within
about 3 ``clk`` cycles. ``hclk_up`` is set on the first ``hclk`` edge after release, so the
``clk`` side sees the release one ``hclk`` cycle later than a synchronizer on the port would.

With both resets asserted together, both domains go to reset as in the two columns, and when both
are released the block is in its power-on state (``CTRL`` = 0, counters 0, snapshot registers and
the kernel SRAM not specified). If one is released before the other, the column of the reset
still asserted applies until it is released. After any reset the block runs only after software
loads the kernel table and writes ``CTRL`` with ``ENABLE`` and ``TABLE_VALID``.

STATUS around a reset
~~~~~~~~~~~~~~~~~~~~~

``STATUS`` can be read in every ``hclk`` cycle that no handshake access holds, and ``CLK_RESET``
and ``BUSY`` then read as below, with cycles counted as in section AHB responses and wait states
and ``clk`` at 120 MHz. With ``clk`` at 135 MHz each ``clk`` step ends sooner, so every count
below also holds for the 135 MHz grade (specification, section 135 MHz grade).

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Cycles
     - ``CLK_RESET``
     - ``BUSY``
   * - 1 and 2 after ``hresetn`` is released
     - 0
     - 1, because the acknowledge synchronizers reset to 1
   * - From 3 after ``hresetn`` is released
     - the ``clk`` domain's state
     - 0 until an access starts a handshake or ``CLK_RESET`` falls
   * - 1 and 2 after ``rst_n`` is asserted
     - 0
     - not yet affected by the reset
   * - From 3 or 4 after ``rst_n`` is asserted until ``CLK_RESET`` falls
     - 1
     - 1 while a control transfer waits to be sent, otherwise 0
   * - The first cycle with ``CLK_RESET`` = 0
     - 0
     - as in the cycle before, or 1 if a ``CTRL`` write was taken in the cycle before
   * - From the second cycle with ``CLK_RESET`` = 0
     - 0
     - 1 until the control transfer sent on the release has completed, then 0 until an access
       starts a handshake

While ``CLK_RESET`` reads 1 the table and snapshot handshakes are idle, so ``BUSY`` shows only the
control transfer. It reads 1 if the reset cut a transfer before its acknowledge was seen, because
that transfer waits to be sent again, and from the cycle after any ``CTRL`` write made during the
reset. A transfer whose acknowledge had been seen is complete. ``BUSY`` holds its value until
``CLK_RESET`` falls, except that a ``CTRL`` write sets it. The acknowledges and ``CLK_RESET`` cross
through separate synchronizers, so in the first cycle in which ``CLK_RESET`` reads 1, ``BUSY`` may
still read 1 from an acknowledge that the reset has already cleared and then read 0 from the next
cycle. This allowance is one cycle at any ratio of the two clocks.

When the ``clk`` domain leaves reset, the ``hclk`` side sends the control transfer described
above. Counting the first cycle with ``CLK_RESET`` = 0 as cycle 1, ``BUSY`` reads 1 from cycle 2
and reads 0 again by cycle 14. If a transfer was waiting, the value is sent twice, one transfer
after the other, and ``BUSY`` reads 0 by cycle 24. The first read that shows ``CLK_RESET`` = 0 can
show ``BUSY`` = 0 before the transfer starts, so software that waits for the end of a reset polls
until ``CLK_RESET`` reads 0 and then until ``BUSY`` reads 0 in a later read.

If ``hresetn`` is released while the ``clk`` domain is in reset, ``CLK_RESET`` reads 1 from cycle 3
and the rows for ``rst_n`` apply from there. If ``rst_n`` was released shortly before, the
``clk`` domain may already be out of reset when the ``hclk`` side first samples it. ``CLK_RESET``
then never reads 1 and no control transfer follows.

Slice columns
-------------

Every datapath register of ``row_fetch``, ``y_blend``, ``x_interp``, ``pixel_round`` and
``line_accum``, except the SRAM read-data registers, sits in a bit slice. The per-lane registers are
in the generate block ``g_lane[L]`` (L = 0..3) of each unit under ``u_datapath``, for example
``u_datapath.u_x_interp.g_lane[2].product_q[1][17]``. Bit b of a register sits in column c of its
lane by the rule below, and column c of lane L is slice 16L + c counted from the west, so bit
columns run LSB to MSB from west to east and lanes from west to east. Within a column the registers
sit in the order of the table from north to south. Pixel-valued registers go by bit weight aligned
to the 12.1 pixel LSB, so fraction bits collect in column 0 and bits above the top in column 15,
and tap registers go by tap bit.

.. list-table::
   :header-rows: 1
   :widths: 16 28 8 24 24

   * - Unit
     - Register (in ``g_lane[L]``)
     - Bits
     - Column c of bit b
     - Along the long axis
   * - ``u_row_fetch``
     - ``fetch_a_q``
     - 12
     - b + 1
     - slice 16L + c
   * - ``u_row_fetch``
     - ``fetch_b_q``
     - 12
     - b + 1
     - slice 16L + c
   * - ``u_y_blend``
     - ``blend_q``
     - 13
     - b
     - slice 16L + c
   * - ``u_x_interp``
     - ``window_q[j]``, j = 0..6 in lane 3, j = 1..6 in lanes 0 to 2
     - 13
     - b
     - slice 16L + c
   * - ``u_x_interp``
     - ``tap_q[k]``, k = 0..3
     - 12
     - b
     - slice 16L + c
   * - ``u_x_interp``
     - ``operand_q[k]``
     - 13
     - b
     - slice 16L + c
   * - ``u_x_interp``
     - ``product_q[k]``
     - 25
     - clamp(b - 10, 0, 15)
     - slice 16L + c
   * - ``u_x_interp``
     - ``sum_q``, bits [26:9] only
     - 18
     - clamp(b - 10, 0, 15)
     - slice 16L + c
   * - ``u_pixel_round``
     - ``pixel_q``
     - 13
     - b
     - slice 16L + c
   * - ``u_line_accum``
     - ``acc_read_q``
     - 16
     - b
     - slice 16L + c
   * - ``u_line_accum``
     - ``acc_sum_q``
     - 16
     - b
     - slice 16L + c
   * - ``u_line_accum``
     - ``acc_wdata_q``
     - 16
     - b
     - slice 16L + c

``window_q[0]`` exists only in lane 3, because word w-3 is read only for its last pixel, and
``sum_q`` keeps only bits [26:9], because lower bits cannot reach the rounded pixel. The column
rules apply by bit index unchanged, so bit 9 of ``sum_q`` sits in column 0. That is 394 slice
registers in each of lanes 0 to 2 and 407 in lane 3, 1,589 in all. Any other register in these units
is a control register, named with the prefix ``ctl_``, and has no slice. The line output port
registers (``line_data_q`` and the rest) are port registers, and each ``rdata_q`` must lie within 50
um of its macro's data pins instead. A register outside its slice, or a bit column out of order
along the long axis, fails the slice check after placement and after routing.
