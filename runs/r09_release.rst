r09: release 1.0
================

Release 1.0 is commit 3f84941, whose layout is that of r08. It was built twice from clean clones
of that commit, each beside the specification's locked limits with an empty build folder, by
``make signoff`` at 8 threads (one on cores 0 to 7, the other on cores 7 to 14). Both ended in
``SIGNOFF PASS`` with every project check passing, in 683 s and 697 s:

.. code-block:: text

   figures: bench_line_cycles=1040 bench_lanes=4 synth_cells=25988 die_area_um2=2.845e+06
   core_area_um2=2.5923e+06 cell_area_um2=5.2011e+05 wire_length_um=3.1478e+06 power_mw=70.123
   period_ns=8.333 setup_slack_ns=0.45375 hold_slack_ns=0.1195 timed_endpoints=18728
   exceptions=12 excepted_endpoints=896 max_delays_ns=8.333 line_cycles_at_four_lanes=1040
   SIGNOFF PASS tdi_corrector: 30 passed; not applicable: frozen, rebuilt, levels, faults

The two builds gave the same files, byte for byte, equal to those of r08 (SHA-256, paths under the
build folder):

.. code-block:: text

   82911da318d992ff403996e7933389584839b4b1fae6f934dd92c4dc11a32fdf  tdi_corrector/final.def
   725f34c2f44d7ccf183683ea517c4e69bd89b5d1ee60bf902f6835bc7ae98070  tdi_corrector/final.gds
   8a904ff3d65e00c0873986126888f6ac6677571b36255ce4cf52c986710b62b2  tdi_corrector/final.v
   fc26b77e88bf6269ab195c9f0ca8d988e1e2a88cca70b14a785630b642ab4560  synth/tdi_corrector.v
   de1e9c9c9e43521c1b15dd0202285a336e954024b72637f58fc07d11d19f326b  tdi_corrector/views/tdi_corrector.lef
   4b94909acbfdcc2ceaa1fb72c54ab589a2d8b9d154c19a21b31641288b973a94  tdi_corrector/views/tdi_corrector_slow.lib
   563cd7c766d53c37bb9ef1f4e063d26b17877b219c6bfcb0da7c2f9869f979c5  tdi_corrector/views/tdi_corrector_fast.lib
   e7dd4f6b66e07d70efe6278c5b28296c60352ece20da2bb7424ff81066b072a0  tdi_corrector/views/tdi_corrector.func.sdc
   961dae1f2c59695144b0c77628a32c548c19ccea2fe0661e14a22032c1639529  tdi_corrector/views/tdi_corrector.shift.sdc
   18f4b0df45e35a4e7330ea71dd01272b3ab1d08d54f6ea66a3934ea91d007590  tdi_corrector/views/tdi_corrector.slow.spef
   38c86583367a8bbfc0cc7115805ecc8bd7d24ef863024164469d6ba8fe891556  tdi_corrector/views/tdi_corrector.typ.spef
   b1172520ea60ba253f8b96cd1c4bfd93a493dcdade44d5c54ed811f17ff4e19f  tdi_corrector/views/tdi_corrector.fast.spef

The views' GDS and netlist are copies of ``final.gds`` and ``final.v``.

``signoff run --release`` on the first build passed:

.. code-block:: text

   SIGNOFF PASS tdi_corrector: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release leaves out the kit's DRC extra rules, as for any design of over 10,000 cells. They ran
once outside it, with ``signoff/tdi_corrector-extra_rules.toml``, on a GDS byte-identical to the
release's (the checksum above), and passed with no marker in any of the main, front-end,
back-end, well and six extra-rule decks in 1,592 s. CI (``bash .ci/run`` with an empty ``HOME``,
in a third clean clone of the release commit) ended with ``8 passed, 0 failed``.

The hand-off views are those of ``make views`` in these builds: GDS, LEF, Liberty at the slow and
fast corners, the scan-inserted routed netlist, SPEF at three corners and the SDC of both modes.
The integration notes describe them, and ``signoff/pending`` lists what stays open.
