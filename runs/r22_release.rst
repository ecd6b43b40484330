r22: release 1.3, spare cells
=============================

Release 1.3 is commit 13f4e6d, the low-power build with spare cells, whose layout is that of
r21. It was built twice from clean clones of that commit, each beside the specification's locked
limits with an empty build folder, by ``make signoff`` at 8 threads (one on cores 0 to 6, the
other on cores 7 to 13), which ended with ``rc=0`` after 3,420 s and 3,408 s. Each build first
checked the free disk space (55 GiB against the 24 GiB needed), then made release 1.0 from its
sources and signed it off, then the ECO of release 1.1, the 135 MHz grade, the low-power build
and its spare build, each with ``SIGNOFF PASS`` and its own checks passing. The verdicts, the same
in both:

.. code-block:: text

   SIGNOFF PASS tdi_corrector: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tdi_corrector-eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS tdi_corrector_135: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS tdi_corrector_lp: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS tdi_corrector_spares: 31 passed; not applicable: rebuilt, levels, faults

The spare build's sign-off figures, the same in both and equal to r21's:

.. code-block:: text

   figures: bench_line_cycles=1040 bench_lanes=4 synth_cells=26728 die_area_um2=2.845e+06
   core_area_um2=2.5923e+06 cell_area_um2=5.4993e+05 wire_length_um=3.3522e+06 power_mw=61.572
   period_ns=8.333 setup_slack_ns=0.49477 hold_slack_ns=0.13098 timed_endpoints=19098
   exceptions=12 excepted_endpoints=896 max_delays_ns=8.333 line_cycles_at_four_lanes=1040

After each build, ``signoff run signoff/tdi_corrector_spares.toml --release`` passed (493 s and
492 s) with the verdict above, and ``make views`` found every view made.

A first pair of builds was stopped after release 1.0's sign-off because its clones did not stand
beside the locked limits, so that sign-off's ``lock`` check was not applicable. The builds above
were started again from scratch in the right place.

Disk space
----------

A sampler read the build folder's size every 20 s. It peaked at 11.93 GiB and 12.00 GiB, and the
free space on the disk, shared by both builds and the DRC run below, fell from 55.7 GiB to
31.1 GiB. ``make signoff`` asks for 24 GiB before it starts (README, section Building and
testing).

Checksums
---------

The two builds gave these files with the same checksums. The first 52 are those of r19, so
releases 1.0, 1.1, 2.0 and 1.2 rebuild to the checksums of their records. The last 15 are the
spare build's routed layout, netlist and views (``make views``), its plan and its list of spares as
inserted. They also equal those of r21's layout in the working build.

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
   51093a2adc2042745354e1c935051a2943c9093522929bc1738108a311bfe495  lp/synth/tdi_corrector.v
   85f04096e8f1a2c076013b70815d443d13f3a8abfdb0ffecaac4c8d497349b70  lp/tdi_corrector/final.def
   54911782eae2fef86f49f8f34f796cf66a12894338d24abedeb49ed770809767  lp/tdi_corrector/final.gds
   914beb2cb784b956886bed16482b01173ab4e29d5afb09a8d4e2c730a41cd0b0  lp/tdi_corrector/final.v
   2648c8284bf5f64d48895601214f5857f300b06efefb681a777617746f06bf50  lp/tdi_corrector/views/tdi_corrector.lef
   e1a61212727271731d9cd988a57cc32da990d075186ff7d3d7ad7fa4f9c94fc7  lp/tdi_corrector/views/tdi_corrector.func.sdc
   f3aabd37770ca34e4f6f2434286e9e12f21b43941674d86a02b0f7acccf4d93e  lp/tdi_corrector/views/tdi_corrector.shift.sdc
   90f33d76d268592754bc125641c6752ab19c72edfa95d31f1407e9cb4b84956d  lp/tdi_corrector/views/tdi_corrector.slow.spef
   91c69385863fccd4942bd24a751b2b9b568c5832ea5280cceb73accc2d78cda3  lp/tdi_corrector/views/tdi_corrector.typ.spef
   0b819a2b9b867d2bf8c5058d9c54ef83b3dfd9a9f806f909ca31a90ce634f756  lp/tdi_corrector/views/tdi_corrector.fast.spef
   914beb2cb784b956886bed16482b01173ab4e29d5afb09a8d4e2c730a41cd0b0  lp/tdi_corrector/views/tdi_corrector.v
   54911782eae2fef86f49f8f34f796cf66a12894338d24abedeb49ed770809767  lp/tdi_corrector/views/tdi_corrector.gds
   f913288ac6f652ad987faea26a86e7aa20a92b9c843d4ee383f6cdc91fc8e7b9  lp/tdi_corrector/views/tdi_corrector_slow.lib
   8a45ac91c5d9672afccb46e98c1a6c78173f76beaccd50c0ba79715af7e48f5b  lp/tdi_corrector/views/tdi_corrector_fast.lib

.. code-block:: text

   5599031220be8b51c44d9305bc206f3d372dc42bc817c9696340c5d43d615923  spares/tdi_corrector/final.def
   d4afc13626aa6f2987a2c1dcc42aa5f8f37fdabb655abcd403dd104ea0d62792  spares/tdi_corrector/final.gds
   497ad124b42d61bc0c12397676690726e5e8e75439b8de26b8875b58224734f2  spares/tdi_corrector/final.v
   2648c8284bf5f64d48895601214f5857f300b06efefb681a777617746f06bf50  spares/tdi_corrector/views/tdi_corrector.lef
   9ca13ea5772f328f522b7c9ad868680bb94818daf1cf04f9554f202a4a6fe031  spares/tdi_corrector/views/tdi_corrector.func.sdc
   2c5c7037dcff999b0827b2d5ade538bc88a409636475aeff45e44b1743ee8be4  spares/tdi_corrector/views/tdi_corrector.shift.sdc
   2f9d41b8e1b0ba73c24e872fb681f7ff8605c0eee197e16da84fcdd64712f367  spares/tdi_corrector/views/tdi_corrector.slow.spef
   0fb438af2741e93dc8fd9d8b4db9f8857239062440cb7263024e574bbe944b8f  spares/tdi_corrector/views/tdi_corrector.typ.spef
   aff964d26f10aec190856555f7f3b9ff60129084ca6fb428126fd6e5d6bfbdcd  spares/tdi_corrector/views/tdi_corrector.fast.spef
   497ad124b42d61bc0c12397676690726e5e8e75439b8de26b8875b58224734f2  spares/tdi_corrector/views/tdi_corrector.v
   d4afc13626aa6f2987a2c1dcc42aa5f8f37fdabb655abcd403dd104ea0d62792  spares/tdi_corrector/views/tdi_corrector.gds
   93c7c95058ae8f39105c3cf8c1254beea6a9c7840da3f25dfa500b5ed751b1b3  spares/tdi_corrector/views/tdi_corrector_slow.lib
   c8a50ca880992a298e845be69d6474e5d830981ecedddd088155c9b4c48c1f3d  spares/tdi_corrector/views/tdi_corrector_fast.lib
   a9326d69d8ddc615b968a58a0f99475bc52089680385d47455d5e7b894140e60  spares/tdi_corrector/plan.json
   6ffb4003da6fa6d37cf99de23337fe660fd0b76b074f388801770e32093a9074  spares/tdi_corrector/placed.txt

The spare build's LEF equals the low-power build's byte for byte (2648c828...), and its
synthesized netlist is the low-power build's (51093a2a...).

The kit's DRC extra rules
-------------------------

``signoff run signoff/tdi_corrector-extra_rules.toml --only drc -D layout=...`` ran once outside
CI on a copy of r21's layout with the release's checksums (GDS d4afc136..., DEF 55990312...), on
one core: 862 rules, 0 markers, 3,987 s (``drc`` 3 of 3 items passed).

Not run in these builds
-----------------------

The DRC extra rules (above, once) and the IR check with the sparser strap plans, which ran on
r21's layout, the same DEF (r21 gives the table). CI ran separately on a clean clone with an empty
home folder (``bash .ci/run``), at commit 1ac77b1, which is the release commit with the spare
check's committed case completed and its sound case no longer hidden behind a pipe (no file of
the release changes). It ended ``28 passed, 0 failed`` in 1,533 s on one core. At the release
commit itself the sound case of ``make spares-check-bad`` failed on the listing of clock leaves
and reset nets with room, because the case lacked the clock nets, and the pipe hid that; the
broken cases failed as they should.
