Integration notes
=================

The image processor carries four instances of ``tdi_corrector``, one for each 512-column tap of the
sensor. Each instance is a hard block of 3,373.44 x 843.36 um as placed in r02 (the LEF gives the
final size) with its seven SRAMs inside. It sits between its tap receiver on the north edge and the
defect detector on the south edge. The four instances share ``clk`` and ``hclk`` and nothing else,
so each gets its own pixel stream, encoder samples, AHB select, interrupt, BIST bus and scan chains.
The ports, registers and protocols are given in the interface specification, and the sizes and
budgets are derived in the specification.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 10 40 8 10 32

   * - Edge
     - Ports
     - Pins
     - Layer
     - Place and neighbour
   * - North
     - ``clk``, ``rst_n``, ``pix_valid``, ``pix_sof``, ``pix_sor``, ``pix_data[47:0]``
     - 53
     - Metal2
     - centre gap between the row-memory pairs (x = 1,619.2 to 1,753.9 um), from the tap receiver
   * - South
     - ``line_valid``, ``line_sol``, ``line_eol``, ``line_partial``, ``line_data[63:0]``
     - 68
     - Metal2
     - x = 40 to 882 um, west of the accumulators, to the defect detector
   * - West
     - ``enc_valid``, ``enc_x[9:0]``, ``enc_y[6:0]``
     - 18
     - Metal3
     - middle band, from the motion block
   * - East
     - ``hclk``, AHB-Lite (``hresetn`` to ``hresp``), ``irq``, ``bist_*``, ``scan_*``
     - 211
     - Metal3
     - middle band, to the fabric and the test controller

The block uses Metal1 to Metal5 for signals and TopMetal1 for its grid. The chip may route over the
block on TopMetal2 only.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Port
     - What the chip provides
   * - ``clk``
     - 120 MHz at the north centre pin, the same clock as the tap receiver and the defect detector.
       The block's Liberty gives its clock insertion, which the chip's tree balances against the
       neighbours' registers.
   * - ``hclk``
     - 50 MHz from the fabric, asynchronous to ``clk``.
   * - ``rst_n``
     - Active low, asserted at any time except during a BIST session, released at any time (the
       block synchronizes the release to ``clk``). Each path from the pin is bounded to 8.333 ns.
   * - ``hresetn``
     - The fabric's AHB reset, asserted and released on an ``hclk`` edge and timed as an AHB input.

Each reset must stay asserted for at least 100 ns (12 ``clk`` cycles, 5 ``hclk`` cycles) in
function mode. The two may overlap and be released in either order. In scan shift both are held
inactive, and ``clk`` and ``hclk`` run at 25 MHz (40 ns).

Neighbours and port budgets
---------------------------

Every input is expected from a ``sg13g2_buf_4`` or a stronger driver, and every output drives up to
20 fF, for example a buffer next to the pin on the chip's side. Budgets count from the mean clock
arrival at the block's registers. An input budget is the latest arrival after the clock edge, an
output budget is the time the receiver needs before the next edge, and minimum delays are 0.

.. list-table::
   :header-rows: 1
   :widths: 24 22 18 36

   * - Interface
     - Clock
     - Budget (ns)
     - Neighbour
   * - Pixel input
     - ``clk``
     - in 3.3
     - tap receiver, adjacent
   * - Encoder error
     - ``clk``
     - in 4.2
     - motion block, distant
   * - Line output
     - ``clk``
     - out 3.3
     - defect detector
   * - AHB-Lite and ``irq``
     - ``hclk``
     - in 9.0, out 9.0
     - fabric
   * - SRAM BIST
     - ``clk``
     - in 4.0, out 4.0
     - test controller
   * - Scan
     - ``clk`` (chains 0 to 6), ``hclk`` (7)
     - in 10, out 10 in shift
     - test controller

Each instance answers in a 4 KB window (``haddr[11:0]``) to single 32-bit transfers, and ``irq`` is
an active-high level from a register. After any reset software loads the 64 kernel entries (low
half, then high half of each), writes ``CTRL`` with ``ENABLE`` and ``TABLE_VALID``, and waits for
``STATUS.RUNNING``.

The block's LEF has no antenna figures, so nets that cross its edge can break the antenna rule in
the chip's GDS while the router's check passes. The chip places an ``sg13g2_antennanp`` beside each
block input and beside each gate that a block output drives.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the block's TopMetal1 stripes, 4 um wide, with one VDD and
one VSS stripe in every 60 um along the whole block. There is one supply, and the SRAMs'
``VDDARRAY`` joins ``VDD`` inside the block.

We assume the chip brings TopMetal2 strap pairs (VDD and VSS) that run east to west, along the
block's long axis, one pair every 200 um of its height, so four pairs cross an 843 um block. Every
TopMetal1 stripe is fed where it crosses a strap. The pairs are centred at y = 100, 300, 500
and 700 um from the block's lower edge, with the VDD strap 10 um below the centre and the VSS
strap 10 um above it, which gives 220 feed points on each rail (``flow/feed_points.py`` writes
them into the sign-off configuration from the routed DEF). The block's static IR drop is held within 3% per
rail from those feed points, judged at the typical corner (36 mV at 1.2 V). The drops of the block
and the chip add, so the chip must budget its own drop, from its pads to the straps, on top of
ours. The block draws nothing on TopMetal2, and the chip's straps must keep the kit's TopMetal2
spacing rule (5 um between lines where one is wider than 5 um and they run side by side for more
than 50 um).

Scan
----

Each instance has eight chains: ``scan_in[i]`` feeds chain i and ``scan_out[i]`` ends it. Chains 0
to 6 hold the ``clk`` domain and chain 7 the ``hclk`` domain. Shift needs ``scan_en`` = 1 and
``scan_mode`` = 1, both resets inactive, and both clocks at 25 MHz or slower. ``scan_mode`` also
bypasses the ``rst_n`` synchronizer, so the tester controls the ``clk`` domain's reset directly. In
function mode both are held at 0, and ``scan_out`` is then a test output only. It shows the last
flop of each chain, which may be a data register without reset, so it can be unknown after reset.
Four instances give 32 chains, and if the chip joins them it must keep ``clk`` chains and ``hclk``
chains apart. As placed in r03 the ``clk`` chains hold 478 or 479 flops each and the ``hclk``
chain 278. The final lengths come from the scan netlist.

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

Hand-off views
--------------

``make views`` runs every stage that it needs and writes the views from the final routed database.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - View
     - Where
     - Made by
   * - GDS
     - ``build/tdi_corrector/views/tdi_corrector.gds``
     - ``make views``
   * - LEF
     - ``build/tdi_corrector/views/tdi_corrector.lef``
     - ``make views``
   * - Liberty, slow and fast corners
     - ``build/tdi_corrector/views/``, one file per corner
     - ``make views``
   * - Scan netlist, chains stitched
     - ``build/tdi_corrector/final.v``
     - ``make final``
   * - SPEF, slow, typical and fast
     - ``build/tdi_corrector/final.slow.spef`` and its siblings
     - ``make final``
   * - SDC, function and shift modes
     - ``constraints/func.sdc``, ``constraints/shift.sdc`` with their shared files
     - kept in the repository

The placement scripts that go with the views are in ``flow/``. Figures that depend on the layout
are recorded in the runs table: the outline in r02 and the chain lengths in r03. The clock
insertion delay comes from the clock tree, which has not been run yet.
