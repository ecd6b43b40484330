r19: release 1.2, the low-power build
=====================================

Release 1.2 is commit 34171eb, the first release of the low-power build, whose layout is that of
r18. It was built twice from clean clones of that commit, each beside the specification's locked
limits with an empty build folder, by ``make signoff`` at 8 threads (one on cores 0 to 6, the
other on cores 7 to 13). Each build made release 1.0 from its sources and signed it off, then
the ECO of release 1.1 and the 135 MHz grade, each with ``SIGNOFF PASS`` and its own checks
passing. In both, the run then stopped in the low-power build's sign-off, after its layout,
checks and proofs had passed, because the machine's disk filled and the sign-off command could
not write its report. Space was freed outside the two clones, and ``make signoff-lp`` was run
again in each (878 s and 865 s), which redid only that sign-off. The verdicts, the same in both:

.. code-block:: text

   SIGNOFF PASS tdi_corrector: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tdi_corrector-eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS tdi_corrector_135: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS tdi_corrector_lp: 31 passed; not applicable: rebuilt, levels, faults

The low-power build's sign-off figures, the same in both:

.. code-block:: text

   figures: bench_line_cycles=1040 bench_lanes=4 synth_cells=26728 die_area_um2=2.845e+06 
   core_area_um2=2.5923e+06 cell_area_um2=5.3977e+05 wire_length_um=3.3445e+06 power_mw=61.558 
   period_ns=8.333 setup_slack_ns=0.49558 hold_slack_ns=0.13098 timed_endpoints=19098 
   exceptions=12 excepted_endpoints=896 max_delays_ns=8.333 line_cycles_at_four_lanes=1040

After each build, ``signoff run signoff/tdi_corrector_lp.toml --release`` passed (484 s and
477 s), with the verdict above.

Checksums
---------

The two builds gave these files with the same checksums. The first 38 are those of r15, so
releases 1.0, 1.1 and 2.0 rebuild to the checksums of their records. The last 14 are the
low-power build's synthesized netlist, routed layout and views (``make views``).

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

The low-power build's GDS is the file on which the kit's DRC extra rules ran once, outside CI
(``signoff run signoff/tdi_corrector-extra_rules.toml --only drc -D layout=...`` on a copy of
r18's layout with the same checksum, 54911782...): 862 rules, 0 markers, 3,796 s on one core. Its
DEF and GDS also equal those of r18's layout.

The IR check with each sparser strap plan ran on r18's layout, the same DEF; the integration
notes give the table.

Not run in these builds
-----------------------

The DRC extra rules (above, once). CI ran separately on a clean clone of the release commit with
an empty home folder (``bash .ci/run``) and ended ``24 passed, 0 failed`` in 1,902 s on one core.
The window file's proofs then moved from CI to ``make signoff`` (commit 2b15cb0), which changes
no file of the release.
