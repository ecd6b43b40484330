r42: release 5.0, two clean-clone builds
========================================

Commit fa234fb was built twice from clean clones beside the locked limits, each with an empty build
folder on the local disk and 8 threads, pinned to cores 0 to 6 and 8 to 14 (their proofs and the
bank's mutant runs on cores 5 and 6, and 13 and 14). CI ran on core 7 during the builds' first 10
minutes.

.. list-table::
   :header-rows: 1

   * - Step
     - Build 1 (cores 0 to 6)
     - Build 2 (cores 8 to 14)
   * - ``make signoff``
     - rc 0, 16,259 s
     - rc 0, 16,270 s
   * - ``signoff run signoff/tdi_corrector_row48.toml --release``
     - ``SIGNOFF PASS``, 31 passed, 1,200 s
     - ``SIGNOFF PASS``, 31 passed, 1,181 s
   * - ``make views``
     - rc 0, 38 s
     - rc 0, 40 s
   * - Build folder at its peak (``du`` every 20 s)
     - 25.19 GiB
     - 25.19 GiB

In both builds ``make signoff`` gave ``SIGNOFF PASS`` for release 1.0 (30 checks passed), the ECO
of release 1.1 (31), the 135 MHz grade (31), the low-power build (31), release 1.3 (31), release
1.4 (31), release 3.1 (31) and release 4.0 (31), ``SIGNOFF OPEN`` for release 3.0 on its listed
power goal alone (30 passed, as released in r28), and ``SIGNOFF PASS`` for release 5.0 (31 passed,
its record row included), with every own check of the ten configurations passing.

Release 5.0's ``--release`` run passed in both builds, with its goals (power 63.562 mW at most
65.0 as sign-off costs it, line rate, line cycles, die area) and its record rows, so release 5.0
is commit fa234fb. At the SRAM accesses' own energies its power goal is missed (r41, listed).

Both builds took almost twice r36's 8,600 s for nine configurations. The steps that CI shares with
earlier measurements also ran slower on this machine (CI at dbcd492, README).

Checksums
---------

The two builds gave the same checksums for all 139 files: the 125 of r36, so releases 1.0 to 4.0
rebuild to the checksums of their records with every change since release 4.0 in, and release
5.0's 14 below. Release 5.0's DEF is the one that r40 signed off (67ef7889...), and its GDS is the
one on which r40's run of the kit's DRC extra rules found no marker.

.. code-block:: text

   5e6012316747316fcf8bdffb554af160e59dc58bd78db30119ad8a83b9c21cd1  row48/synth/tdi_corrector.v
   67ef78895fe0b0a43de14945173e58730efd49e0ea9f5b3a1cf793f94785aaf1  row48/tdi_corrector/final.def
   f376ee4f01439fc69836ea14c2391194adb0f5e535f4e9844b73556ab5a2dced  row48/tdi_corrector/final.gds
   09e10bd9e4b67e9e2f91b98cdbc9c0174ef1f0e002ee657c7a32a6aecf1d80ec  row48/tdi_corrector/final.v
   defdd07f0e9b86451c60f4ebfe2fd30ee8fb528dd331ace2056438ace719acbb  row48/tdi_corrector/views/tdi_corrector.fast.spef
   d1c10afa3559a27c2255f5822d07ec211b07205db78b2f99b43191a7f0fb3258  row48/tdi_corrector/views/tdi_corrector.func.sdc
   f376ee4f01439fc69836ea14c2391194adb0f5e535f4e9844b73556ab5a2dced  row48/tdi_corrector/views/tdi_corrector.gds
   a7a48683fe04714ebc5df6615af3d9053fbb2664be5ffbc7c506ace4e31d3d41  row48/tdi_corrector/views/tdi_corrector.lef
   6d58028e01e666d351f40839dc999bfb45c7f59eb4e488a8a25d08f626f26c54  row48/tdi_corrector/views/tdi_corrector.shift.sdc
   7af7088bf5ecbf0e831aa04e37cbc6d0e7c08c534e52c37ccffa769e14b2542a  row48/tdi_corrector/views/tdi_corrector.slow.spef
   d5527152d2cef6e8d5122a7fb394c6673c02e4d1ce02c29bf7c8b8aa13019f68  row48/tdi_corrector/views/tdi_corrector.typ.spef
   09e10bd9e4b67e9e2f91b98cdbc9c0174ef1f0e002ee657c7a32a6aecf1d80ec  row48/tdi_corrector/views/tdi_corrector.v
   c1338bd0dec5e09042a449302894d7f8767408045c49b14091f283e4d8889689  row48/tdi_corrector/views/tdi_corrector_fast.lib
   ed91dcc4de5ce11bdbcebecaa2630d1f408a6b7916c5dcd1b998ce69fbd8cde7  row48/tdi_corrector/views/tdi_corrector_slow.lib

Disk
----

The build folder grew to 25.2 GiB with ten configurations, against 22.3 GiB with nine in r36 and the
estimate of 27.1 GiB that set ``make signoff``'s requirement of 36 GiB free. The requirement stays,
which leaves about 10.8 GiB for the sign-off tools' temporary files.

Not done
--------

No build was made at another thread count, and the twin was not laid out in the release builds. Commits after fa234fb change only
documents, records and the pending list.
