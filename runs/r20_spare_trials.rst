r20: spare groups, plan and trials
===================================

The spare groups of release 1.3 go into the low-power build's routed database of release 1.2
(r18, DEF 85f04096..., checked against r19 before the first trial). These trials decided how they
go in, what a group holds and what the spare check looks at. Each trial ran ``make spares-gds``
at 8 threads on cores 0 to 7 and then a full ``signoff run signoff/tdi_corrector_spares.toml``
into a folder of its own.

Insertion by ECO or by the flow
-------------------------------

The flow would place the spares after global placement and redo the tree, repair and routing.
Release 1.2's ``clk`` tree has 18 ps of skew and 23 ps of insertion margin at the slow corner
(r18), and its closure took the trials of r17, so we chose the ECO. The insertion stage
(``spares/insert.tcl``) took about 4 s on eight threads, with incremental global and detailed
routing, and no trial needed a second try at routing: 0 router markers and 0 antenna faults
every time.

First trial: groups of 14
-------------------------

Each group held two inverters, a buffer, two NAND2, two NOR2, an AOI21, an OAI21, a mux, an XOR,
two scan flops and a tie-high, with four tie-low cells. The plan gave 32 groups (7 beside the
control units, 25 for reach after dropping needless ones), 448 spares (1.68% of 26,728), and the
farthest register 240.9 um from its nearest complete group.

.. code-block:: text

   spares: 576 cells in 32 groups, farthest 28.1 um from its group's centre
   spares: 1232 fill cells gave way, 777 placed again in what was left
   spares figures: cells added 576, release cells removed 867 (fill included), release cells moved 0, nets with new wire lengths 324
   SIGNOFF FAIL tdi_corrector_spares (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Every sign-off check passed but the record, which needs a first ``--record`` run. Power was
61.569 mW (release 1.2: 61.558), setup +0.4948 ns and hold +0.1310 ns. ``[frozen]`` against
release 1.2 kept ports, pins, pin order, outline, placement, clock tree and logic, with the
spares excepted by name (64 changes allowed: the spare flops).

The spare check failed on its first run for two faults of its own: the insertion wrote the
database's orientation names (R0, MX) where the DEF has N and FS, and the broken case meant to
move a register out of reach moved a spare flop instead. Both were fixed before the check's
broken cases were settled.

Review
------

The review of the plan (design review, R45 to R52) then showed that the groups had no clock gate
and no delay cell, that an ECO register could not simply take the nearest clock leaf, and that
the insertion's rerouting of neighbours had not been measured.

Second trial: groups of 16
--------------------------

A clock gate (``sg13g2_slgcp_1``) and a delay cell (``sg13g2_dlygate4sd3_1``) joined each group,
which then needs five tie-low cells for its 36 inputs. The plan is the same 32 places, with 512
spares (1.92%) and 160 tie cells. The insertion now counts rerouted clock nets.

.. code-block:: text

   spares: 672 cells in 32 groups, farthest 28.1 um from its group's centre
   spares: 1478 fill cells gave way, 897 placed again in what was left
   spares: 10 clock tree nets among those with new wire lengths
   spares figures: cells added 672, release cells removed 1046 (fill included), release cells moved 0, nets with new wire lengths 386

Sign-off again passed every check but the record: power 61.572 mW, setup +0.4948 ns, hold
+0.1310 ns, and ``[frozen]`` now also held the layers TopVia1 and TopMetal1 (10 of 10 items).
Two own checks failed on the spare flops: the floorplan check and the scan flush each counted 64
scan flops on no chain. Both now count the flops of a name pattern apart (``CHECK_SPARES`` and
``SCAN_SPARES``, which only the spare build sets), so release 1.0 to 1.2 are checked as before.
The other own checks passed, and the clock-tree check at every corner and mode gave the same
``clk`` skew as r18 at the slow corner (0.233 ns against 0.232).

What was not tried
------------------

Spare registers on the clock trees, and a trial metal-only ECO that uses a spare register on each
clock. The spare check lists the clock leaves and reset nets with room near each group instead
(section Spare cells of the specification).
