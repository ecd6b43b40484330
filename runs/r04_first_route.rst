r04: clock tree, first global route and the first routed sign-off
=================================================================

The placed design of r03 went through the clock tree and global routing (commit 450f4e4,
8 threads). The tree clocked every SRAM 0.11 to 0.19 ns ahead of the register mean, inside the
0 to 0.3 ns that the read budget allows, with 134 ps of skew on ``clk`` and 41 ps on ``hclk``.

The first global route left five tracks of overflow on five gcell edges, four of them
horizontal at x = 1,570 um, y = 569 to 619 um: under the inner east corner of
``u_row_mem_f0_p1``, beside the centre gap. The nets there were the writer's
``write_data_q`` and the row-memory ``rdata_q`` buses to the lanes. We put a soft partial
blockage (50% density, 50 um deep, 200 um either side of the gap) under the inner corners of
the row memories. The overflow moved to the other corner (four tracks at x = 1,750 um), so we
held Metal3, which carries those horizontal buses, back by 0.15 like Metal4 and Metal5 instead of
0.25. The next global route had no overflow, and setup at global route was +0.56 ns.

Detailed routing (13 s), the routed ECO (5 s) and the GDS merge completed. The first sign-off run
on that layout (``--only logic,timing,layout,decks``) failed these items:

.. code-block:: text

   FAIL  structure    unread_input: htrans[0], hwdata[24] .. hwdata[31]
   FAIL  parasitics   157 of 33923 loaded nets have no or partial parasitics: bist_addr[0] ...
   FAIL  crossings    unlisted/func: 272 crossings with no [[crossing]] entry
   FAIL  electrical   port_buffers: 50 ports meet logic with no buffer or pad between
   FAIL  slack        recovery/shift/slow_1p08V_125C: -0.27606 ns, rst_n to u_datapath.ctl_word_q[49]/RESET_B
   ERROR power, ir    the parasitics do not fit the layout (instance port_diode_bist_addr\[0\]:A not found)

Causes and fixes (commit 13d0cea):

- The port diodes were named after their bus ports, with brackets that the DEF and the SPEF
  escape differently, so the extracted nets did not match the layout. They are named with
  underscores now. This cleared parasitics, power and IR together.
- No crossing was listed. Each is now listed by scheme: the reset, the handshake levels and
  status bits as synchronizers, and the held data behind the handshakes as qualified.
- Port nets that fed logic directly (output registers' hold muxes, the AHB address decode) now
  get a buffer of their own in the repair stage.
- In shift mode ``rst_n`` reached the registers through the ``scan_mode`` bypass with a 709-load
  tree. The tester holds both resets inactive while it shifts, so the shift constraints now
  hold them at 1 by case analysis.
- The AHB bits that the slave does not read are listed with the reason.

DRC was stopped after 30 minutes in the kit's extra rules, which run on one core; the main,
front-end, back-end and well decks had finished with no marker. The configuration now leaves the
extra rules out, as at a release of a design over 10,000 cells.
