r15: release 2.0, the 135 MHz grade
===================================

Release 2.0 is commit 380075c, the first release of the 135 MHz grade, whose layout is that of
r14. It was built twice from clean clones of that commit, each beside the specification's locked
limits with an empty build folder, by ``make signoff`` at 8 threads (one on cores 0 to 6, the
other on cores 7 to 13). Each build made release 1.0 from its sources and signed it off, then
the ECO of release 1.1, then the grade from a copy of the patched sources, with its own checks,
equivalence and sign-off. Both ended with every project check passing, in 1,929 s and 1,970 s,
and with these verdicts:

.. code-block:: text

   SIGNOFF PASS tdi_corrector: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tdi_corrector-eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS tdi_corrector_135: 31 passed; not applicable: rebuilt, levels, faults

The grade's sign-off figures, the same in both:

.. code-block:: text

   figures: bench_line_cycles=1040 bench_lanes=4 synth_cells=26025 die_area_um2=2.845e+06
   core_area_um2=2.5923e+06 cell_area_um2=5.1297e+05 wire_length_um=3.1816e+06 power_mw=77.31
   period_ns=7.407 setup_slack_ns=0.21509 hold_slack_ns=0.13314 timed_endpoints=18728
   exceptions=12 excepted_endpoints=896 max_delays_ns=7.407 line_cycles_at_four_lanes=1040
   lines_per_second=1.2981e+05

After each build, ``signoff run signoff/tdi_corrector_135.toml --release`` passed (449 s
and 432 s), and so did ``signoff run signoff/tdi_corrector-eco.toml --release`` (465 s
and 467 s), each with the verdict above.

Release 1.0 and release 1.1 still rebuild to the checksums of their records (r09, r12). Both
builds gave these files of theirs, byte for byte (SHA-256, paths under the build folder), and
each equals the recorded one:

.. code-block:: text

   fc26b77e88bf6269ab195c9f0ca8d988e1e2a88cca70b14a785630b642ab4560  synth/tdi_corrector.v
   82911da318d992ff403996e7933389584839b4b1fae6f934dd92c4dc11a32fdf  tdi_corrector/final.def
   725f34c2f44d7ccf183683ea517c4e69bd89b5d1ee60bf902f6835bc7ae98070  tdi_corrector/final.gds
   8a904ff3d65e00c0873986126888f6ac6677571b36255ce4cf52c986710b62b2  tdi_corrector/final.v
   de1e9c9c9e43521c1b15dd0202285a336e954024b72637f58fc07d11d19f326b  tdi_corrector/views/tdi_corrector.lef
   e7dd4f6b66e07d70efe6278c5b28296c60352ece20da2bb7424ff81066b072a0  tdi_corrector/views/tdi_corrector.func.sdc
   961dae1f2c59695144b0c77628a32c548c19ccea2fe0661e14a22032c1639529  tdi_corrector/views/tdi_corrector.shift.sdc
   18f4b0df45e35a4e7330ea71dd01272b3ab1d08d54f6ea66a3934ea91d007590  tdi_corrector/views/tdi_corrector.slow.spef
   38c86583367a8bbfc0cc7115805ecc8bd7d24ef863024164469d6ba8fe891556  tdi_corrector/views/tdi_corrector.typ.spef
   b1172520ea60ba253f8b96cd1c4bfd93a493dcdade44d5c54ed811f17ff4e19f  tdi_corrector/views/tdi_corrector.fast.spef
   4b94909acbfdcc2ceaa1fb72c54ab589a2d8b9d154c19a21b31641288b973a94  tdi_corrector/views/tdi_corrector_slow.lib
   563cd7c766d53c37bb9ef1f4e063d26b17877b219c6bfcb0da7c2f9869f979c5  tdi_corrector/views/tdi_corrector_fast.lib
   913521c9931f9f836a77a33708370f612f4ecb6248771dc1f2fa26c4d148619c  eco/synth/tdi_corrector.v
   42a43423665d790dbf618b8a280a882f2a96763b75ce9b1ff46b5d0270ea29f9  eco/tdi_corrector/final.def
   b4de362b7ca3fa7546077ccb9b3abffdca4a7ce02e015fa543ac21b40b1abbbf  eco/tdi_corrector/final.gds
   0b8d56e9e02a7274d4dce4a67b343786450ccf7738e874d84e6b951f800febdb  eco/tdi_corrector/final.v
   de1e9c9c9e43521c1b15dd0202285a336e954024b72637f58fc07d11d19f326b  eco/tdi_corrector/views/tdi_corrector.lef
   00db1dd06cfa9c83924775379ab4a9ee0a78c358bf3e15e42605f634fe51b8fc  eco/tdi_corrector/views/tdi_corrector.func.sdc
   977e7a9c84036f434bd115d3b4212c064902721f30e552041c79f95437041de3  eco/tdi_corrector/views/tdi_corrector.shift.sdc
   0108a5f518d907a92653ad1aad5bd12592177cda989fe88943f6b663f0ef4908  eco/tdi_corrector/views/tdi_corrector.slow.spef
   02101dae4f431eea78c68347daa4eb7290ba85ed227a386c54901124722aa174  eco/tdi_corrector/views/tdi_corrector.typ.spef
   eef2745dfddbd6abdf01a8643a4c7f8938a071339dc5e39a53f30dab6294edc8  eco/tdi_corrector/views/tdi_corrector.fast.spef
   05d44778e9b77329f8f9a56c77786236a1781a04cbe2d3a1b04770678e6ba73a  eco/tdi_corrector/views/tdi_corrector_slow.lib
   2506e5007fc48d37ef532ad6f977ce72c2fb3356979ebe628af47c660e7301f0  eco/tdi_corrector/views/tdi_corrector_fast.lib

The grade's files, the same in both builds:

.. code-block:: text

   5078919ce9929929efb56c0bbb0eb366120e03afef327e9326d83dff3ae381e5  grade135/synth/tdi_corrector.v
   281f9b8871f107ac3373c6866e8c79b6343b89d286a10218ecfa1f795b7246a0  grade135/tdi_corrector/final.def
   6f5882e34032efd8f0d66934459bb68f789430b4e7f94bf3b86edce14f824b77  grade135/tdi_corrector/final.gds
   881fcc318c7712ea093582a548a211ca974b0991cf1f759a5cf72597c7b3787d  grade135/tdi_corrector/final.v
   c4a80704252e4fbf9b391ffc737a7cfccabefe7013bcb5588f5c84dd8b9d01cd  grade135/tdi_corrector/views/tdi_corrector.lef
   1e3cdc4d1e49e07b05c49ae4c680961844a646feeeb00f0a858a52d15ae64171  grade135/tdi_corrector/views/tdi_corrector.func.sdc
   f61c5a555128e01cbe3f0333a72b448a559ac5a946ab61275e5771ced747a5c7  grade135/tdi_corrector/views/tdi_corrector.shift.sdc
   d2aeacea580d282a701baa74a1f095fed3bcf776bfa4fcc388a473eae18a3fb5  grade135/tdi_corrector/views/tdi_corrector.slow.spef
   6b0079ef27902eebb920c16ccf7aa58432cdbbe809394e02abb421c1ae02301f  grade135/tdi_corrector/views/tdi_corrector.typ.spef
   73e96d43c5bda9581ba11b8f74349b134f7bd8160121b3f3bba5315a3e1de96d  grade135/tdi_corrector/views/tdi_corrector.fast.spef
   881fcc318c7712ea093582a548a211ca974b0991cf1f759a5cf72597c7b3787d  grade135/tdi_corrector/views/tdi_corrector.v
   6f5882e34032efd8f0d66934459bb68f789430b4e7f94bf3b86edce14f824b77  grade135/tdi_corrector/views/tdi_corrector.gds
   49a4dfdc8504a92a3c9ad0f8e1ffbeaf1bf53ef8c1a8cb458997095c47c2497a  grade135/tdi_corrector/views/tdi_corrector_slow.lib
   9b648a0e6eebdae6dd37f45df1614ca440ec106d98c5c6711b9841cb09d43660  grade135/tdi_corrector/views/tdi_corrector_fast.lib

The views' GDS and netlist of the grade are copies of ``grade135/tdi_corrector/final.gds`` and
``final.v``, and ``make views`` builds the views of all three. The grade's LEF equals release
1.1's but for antenna figures at 344 pins, which ``make grade-compare-lef`` checked against the
committed table in both builds.

An earlier candidate, commit a08c5df, was built the same way on the same cores (2,169 s and
2,133 s) and gave the same verdicts and the same 38 files, byte for byte. The release commit
adds the port-cell check (``make grade-port-buffers``, in the grade's sign-off, farthest port
cell 44.7 um) and the committed LEF antenna table, and changes no layout.

The kit's DRC extra rules ran once on the grade's GDS (the checksum above), outside CI, from
``signoff/tdi_corrector-extra_rules.toml`` with ``-D layout=build/grade135/tdi_corrector``. The
deck found no marker in its 862 rules, and the GDS held every shape and cell of the database. The
run took 4,184 s on one core.

The IR check ran on the grade's layout once with each sparser strap plan of the integration
notes (``-D straps=-PLAN``, one run a plan, 194 to 236 s): the worst single pair, along the south
edge, drops 3.89 mV (0.32%).

CI (``bash .ci/run`` with an empty ``HOME``, in a third clean clone of the release commit) ended
with ``17 passed, 0 failed`` in 1,178 s on one core; the same steps at commit fb29799 took 423 s
on five cores. Its steps for the grade are the patched model's self-checks, the bench at
7.407 ns with mutants (29 of 30, 20 of 20 in control), the layout through placement with the
early sign-off, the equivalence proof of the placed netlist, and the port-cell check's broken
case.
