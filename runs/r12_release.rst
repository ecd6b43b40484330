r12: release 1.1
================

Release 1.1 is commit 015e96f, whose ECO layout is that of r11 on the routed database of release
1.0. It was built twice from clean clones of that commit, each beside the specification's locked
limits with an empty build folder, by ``make signoff`` at 8 threads (one on cores 0 to 7, the
other on cores 7 to 14). Each build made release 1.0 from its sources and signed it off, then
patched a copy of the sources, ran the ECO on release 1.0's routed database and signed the ECO
off. Both ended with every project check passing, in 1,362 s and 1,410 s. The last lines of the
ECO's sign-off, the same in both:

.. code-block:: text

   figures: bench_line_cycles=1040 bench_lanes=4 synth_cells=25821 die_area_um2=2.845e+06
   core_area_um2=2.5923e+06 cell_area_um2=5.2044e+05 wire_length_um=3.1518e+06 power_mw=70.127
   period_ns=8.333 setup_slack_ns=0.45375 hold_slack_ns=0.11989 timed_endpoints=18728
   exceptions=12 excepted_endpoints=896 max_delays_ns=8.333 line_cycles_at_four_lanes=1040
   SIGNOFF PASS tdi_corrector-eco: 31 passed; not applicable: rebuilt, levels, faults

Release 1.0's sign-off in the same builds ended in ``SIGNOFF PASS tdi_corrector: 30 passed; not
applicable: frozen, rebuilt, levels, faults``, and ``signoff run signoff/tdi_corrector-eco.toml
--release`` passed in both builds afterwards (563 s and 581 s), with the ECO's verdict above.

Release 1.0 still rebuilds to the checksums of its record (r09). Both builds gave these files,
byte for byte (SHA-256, paths under the build folder), and each equals r09's:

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

The ECO's database files, the patched synthesis and the views of release 1.1 were the same in
both builds:

.. code-block:: text

   42a43423665d790dbf618b8a280a882f2a96763b75ce9b1ff46b5d0270ea29f9  eco/tdi_corrector/final.def
   b4de362b7ca3fa7546077ccb9b3abffdca4a7ce02e015fa543ac21b40b1abbbf  eco/tdi_corrector/final.gds
   0b8d56e9e02a7274d4dce4a67b343786450ccf7738e874d84e6b951f800febdb  eco/tdi_corrector/final.v
   913521c9931f9f836a77a33708370f612f4ecb6248771dc1f2fa26c4d148619c  eco/synth/tdi_corrector.v
   de1e9c9c9e43521c1b15dd0202285a336e954024b72637f58fc07d11d19f326b  eco/tdi_corrector/views/tdi_corrector.lef
   2506e5007fc48d37ef532ad6f977ce72c2fb3356979ebe628af47c660e7301f0  eco/tdi_corrector/views/tdi_corrector_fast.lib
   05d44778e9b77329f8f9a56c77786236a1781a04cbe2d3a1b04770678e6ba73a  eco/tdi_corrector/views/tdi_corrector_slow.lib
   00db1dd06cfa9c83924775379ab4a9ee0a78c358bf3e15e42605f634fe51b8fc  eco/tdi_corrector/views/tdi_corrector.func.sdc
   977e7a9c84036f434bd115d3b4212c064902721f30e552041c79f95437041de3  eco/tdi_corrector/views/tdi_corrector.shift.sdc
   eef2745dfddbd6abdf01a8643a4c7f8938a071339dc5e39a53f30dab6294edc8  eco/tdi_corrector/views/tdi_corrector.fast.spef
   0108a5f518d907a92653ad1aad5bd12592177cda989fe88943f6b663f0ef4908  eco/tdi_corrector/views/tdi_corrector.slow.spef
   02101dae4f431eea78c68347daa4eb7290ba85ed227a386c54901124722aa174  eco/tdi_corrector/views/tdi_corrector.typ.spef

The views' GDS and netlist of release 1.1 are copies of ``eco/tdi_corrector/final.gds`` and
``final.v``, and ``make views`` builds the views of both releases. Against release 1.0, the LEF
is unchanged and every other view changed (``make eco-compare-views``, integration notes, section
Release 1.1).

The kit's DRC extra rules ran once on the ECO's GDS (the checksum above), outside CI, from
``signoff/tdi_corrector-extra_rules.toml`` with ``-D layout=build/eco/tdi_corrector``. The deck
found no marker in its 862 rules, and the GDS held every shape and cell of the database. The run
took 3,624 s, on cores shared with the two builds.

CI (``bash .ci/run`` with an empty ``HOME``, in a third clean clone of the release commit) ended
with ``12 passed, 0 failed``. Its steps for release 1.1 are the patched model's self-checks, the
patched bench with mutants (29 of 30, 20 of 20 in control), and the counter-hold proof with its
ten wrong patches.
