r07: release builds of cd76f6e
==============================

This was to be release 1.0. Release 1.0 moved to the layout of r08 afterwards, when the clock
nets went to the upper layers to widen the skew margin (record r09), so these builds stand as the
first proof that a clean checkout repeats the layout byte for byte.

Commit cd76f6e was built twice from clean clones of that commit, each beside
the specification's locked limits with an empty build folder, by ``make signoff`` at 8 threads
(one on cores 0 to 7, the other on cores 7 to 14). Both ended in ``SIGNOFF PASS`` with 30 checks
passed (frozen, rebuilt, levels and faults not applicable) and every project check passing, in
643 s and 646 s. Their figures are those of r06:

.. code-block:: text

   figures: bench_line_cycles=1040 bench_lanes=4 synth_cells=25988 die_area_um2=2.845e+06
   core_area_um2=2.5923e+06 cell_area_um2=5.2016e+05 wire_length_um=3.1467e+06 power_mw=70.187
   period_ns=8.333 setup_slack_ns=0.49874 hold_slack_ns=0.12144 timed_endpoints=18728
   exceptions=12 excepted_endpoints=896 max_delays_ns=8.333 line_cycles_at_four_lanes=1040
   SIGNOFF PASS tdi_corrector: 30 passed; not applicable: frozen, rebuilt, levels, faults

The two builds gave the same files, byte for byte, and the DEF and netlists equal those of r06
(SHA-256, paths under the build folder):

.. code-block:: text

   71af15f946baa10c4a04cc2ec2af61f7383c7fbc88518dd624fb3adb32c03d11  tdi_corrector/final.def
   9d8210e11e10be24184edb9d30d56391fca81b1fda329a9bf84dc7349cdcb971  tdi_corrector/final.gds
   df5e3f5ce7910a8e46737cc876e9038f4de45b356c2f45714838cf88ff21e22d  tdi_corrector/final.v
   fc26b77e88bf6269ab195c9f0ca8d988e1e2a88cca70b14a785630b642ab4560  synth/tdi_corrector.v
   a27e00a979a3d247bec1dbb883b2472a9a52209243349c83e98305402452442b  tdi_corrector/views/tdi_corrector.lef
   3a6d9d7798b9e1d07d5d075215e7c689f0f89250fe0bc799d8d2e7c1761c0ccc  tdi_corrector/views/tdi_corrector_slow.lib
   ddebe756a1b8aee30e47cb7fc228b313ca5777094759cfd12f5df8e1dea90e8a  tdi_corrector/views/tdi_corrector_fast.lib
   620db22442cbad6dee6cb8d230738a675391183e968e67ba977db0c15fcbeb0e  tdi_corrector/views/tdi_corrector.func.sdc
   2943d8e2712f8c5f2aeba164969c06859387a7094d41a2c4a1ec3ee136713c27  tdi_corrector/views/tdi_corrector.shift.sdc
   b4aa39b7490475bdc9bc2f2a86b806cbf4638bbddd21980e622b75cd544a0021  tdi_corrector/views/tdi_corrector.slow.spef
   f526d7d09c204b75e483130526299f1ed3279db1aee57a6fd73b15a822c3ce9f  tdi_corrector/views/tdi_corrector.typ.spef
   6923173368669eb24533de88a4c3b1f94e984a4313930d87407b46380561f2b0  tdi_corrector/views/tdi_corrector.fast.spef

The view's GDS and netlist are copies of ``final.gds`` and ``final.v``. A first pair of builds, of
commit a5263f6, gave the same DEF and netlists but GDS files that differed in 548 bytes, all of
them the time stamps of the library and cell headers. The stream now leaves the stamps out
(commit f4d6329), and the GDS of these builds equals, record by record, the GDS on which the kit's
DRC extra rules ran clean in r06.

``signoff run --release`` on the first build passed:

.. code-block:: text

   SIGNOFF PASS tdi_corrector: 30 passed; not applicable: frozen, rebuilt, levels, faults

CI (``bash .ci/run`` with an empty
``HOME``, in a third clean clone) ended with ``8 passed, 0 failed``.

The hand-off views are those of ``make views`` in these builds: GDS, LEF, Liberty at the slow and
fast corners, the scan-inserted routed netlist, SPEF at three corners and the SDC of both modes.
The integration notes describe them, and ``signoff/pending`` lists what stays open.
