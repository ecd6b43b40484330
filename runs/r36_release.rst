r36: release 4.0, the compact derivative's 135 MHz grade
========================================================

Release 4.0 is commit 1fd021b. It was built twice from clean clones of that commit beside the
locked limits, each with an empty build folder on the local disk and 8 threads, pinned to cores
0 to 6 and 7 to 13, while the kit's DRC extra rules ran on core 14.

.. list-table::
   :header-rows: 1

   * - Step
     - Build 1 (cores 0 to 6)
     - Build 2 (cores 7 to 13)
   * - ``make signoff``
     - rc 0, 8,565 s
     - rc 0, 8,627 s
   * - ``signoff run signoff/tdi_corrector_compact135.toml --release``
     - ``SIGNOFF PASS``, 31 passed, 665 s
     - ``SIGNOFF PASS``, 31 passed, 665 s
   * - ``make views``
     - rc 0
     - rc 0
   * - Build folder at its peak (``du`` every 20 s)
     - 22.20 GiB
     - 22.29 GiB

In both builds ``make signoff`` gave ``SIGNOFF PASS`` for release 1.0 (30 checks passed), the ECO
of release 1.1 (31), the 135 MHz grade (31), the low-power build (31), release 1.3 (31),
release 1.4 (31) and release 3.1 (31), ``SIGNOFF OPEN`` for release 3.0 on its listed power goal
alone (30 passed, as released in r28), and ``SIGNOFF PASS`` for release 4.0 (31 passed, its
record row included), with every own check of the nine configurations passing. Release 4.0's
``--release`` run passed, with its goals (power 69.445 mW at most 70.8, line rate 129,815 lines/s
at least 129,800, line cycles, die area) and its record rows.

The build folder grew to 22.3 GiB with nine configurations, against 19.75 GiB with eight in r32,
so ``make signoff``'s requirement, raised from 30 to 32 GiB free, leaves about 9.7 GiB for the
sign-off tools' own temporary files.

Checksums
---------

The two builds gave the same checksums for all 125 files below. The first 112 are those of r32, so
releases 1.0, 1.1, 2.0, 1.2, 1.3, 1.4, 3.0 and 3.1 rebuild to the checksums of their records after
the flow changes of release 4.0 (the SRAM lead walk's pin count, the roots behind clock gates, the
band blockages, the reset tree's top fanout, each off by default). The last 13 are release 4.0's
routed layout, netlist and views; its DEF is the one that r35 signed off, and it starts from
release 3.0's synthesis (3003fc80..., below).

.. code-block:: text

   fc26b77e88bf6269ab195c9f0ca8d988e1e2a88cca70b14a785630b642ab4560  synth/tdi_corrector.v
   82911da318d992ff403996e7933389584839b4b1fae6f934dd92c4dc11a32fdf  tdi_corrector/final.def
   725f34c2f44d7ccf183683ea517c4e69bd89b5d1ee60bf902f6835bc7ae98070  tdi_corrector/final.gds
   8a904ff3d65e00c0873986126888f6ac6677571b36255ce4cf52c986710b62b2  tdi_corrector/final.v
   b1172520ea60ba253f8b96cd1c4bfd93a493dcdade44d5c54ed811f17ff4e19f  tdi_corrector/views/tdi_corrector.fast.spef
   e7dd4f6b66e07d70efe6278c5b28296c60352ece20da2bb7424ff81066b072a0  tdi_corrector/views/tdi_corrector.func.sdc
   de1e9c9c9e43521c1b15dd0202285a336e954024b72637f58fc07d11d19f326b  tdi_corrector/views/tdi_corrector.lef
   961dae1f2c59695144b0c77628a32c548c19ccea2fe0661e14a22032c1639529  tdi_corrector/views/tdi_corrector.shift.sdc
   18f4b0df45e35a4e7330ea71dd01272b3ab1d08d54f6ea66a3934ea91d007590  tdi_corrector/views/tdi_corrector.slow.spef
   38c86583367a8bbfc0cc7115805ecc8bd7d24ef863024164469d6ba8fe891556  tdi_corrector/views/tdi_corrector.typ.spef
   563cd7c766d53c37bb9ef1f4e063d26b17877b219c6bfcb0da7c2f9869f979c5  tdi_corrector/views/tdi_corrector_fast.lib
   4b94909acbfdcc2ceaa1fb72c54ab589a2d8b9d154c19a21b31641288b973a94  tdi_corrector/views/tdi_corrector_slow.lib
   913521c9931f9f836a77a33708370f612f4ecb6248771dc1f2fa26c4d148619c  eco/synth/tdi_corrector.v
   42a43423665d790dbf618b8a280a882f2a96763b75ce9b1ff46b5d0270ea29f9  eco/tdi_corrector/final.def
   b4de362b7ca3fa7546077ccb9b3abffdca4a7ce02e015fa543ac21b40b1abbbf  eco/tdi_corrector/final.gds
   0b8d56e9e02a7274d4dce4a67b343786450ccf7738e874d84e6b951f800febdb  eco/tdi_corrector/final.v
   eef2745dfddbd6abdf01a8643a4c7f8938a071339dc5e39a53f30dab6294edc8  eco/tdi_corrector/views/tdi_corrector.fast.spef
   00db1dd06cfa9c83924775379ab4a9ee0a78c358bf3e15e42605f634fe51b8fc  eco/tdi_corrector/views/tdi_corrector.func.sdc
   de1e9c9c9e43521c1b15dd0202285a336e954024b72637f58fc07d11d19f326b  eco/tdi_corrector/views/tdi_corrector.lef
   977e7a9c84036f434bd115d3b4212c064902721f30e552041c79f95437041de3  eco/tdi_corrector/views/tdi_corrector.shift.sdc
   0108a5f518d907a92653ad1aad5bd12592177cda989fe88943f6b663f0ef4908  eco/tdi_corrector/views/tdi_corrector.slow.spef
   02101dae4f431eea78c68347daa4eb7290ba85ed227a386c54901124722aa174  eco/tdi_corrector/views/tdi_corrector.typ.spef
   2506e5007fc48d37ef532ad6f977ce72c2fb3356979ebe628af47c660e7301f0  eco/tdi_corrector/views/tdi_corrector_fast.lib
   05d44778e9b77329f8f9a56c77786236a1781a04cbe2d3a1b04770678e6ba73a  eco/tdi_corrector/views/tdi_corrector_slow.lib
   5078919ce9929929efb56c0bbb0eb366120e03afef327e9326d83dff3ae381e5  grade135/synth/tdi_corrector.v
   281f9b8871f107ac3373c6866e8c79b6343b89d286a10218ecfa1f795b7246a0  grade135/tdi_corrector/final.def
   6f5882e34032efd8f0d66934459bb68f789430b4e7f94bf3b86edce14f824b77  grade135/tdi_corrector/final.gds
   881fcc318c7712ea093582a548a211ca974b0991cf1f759a5cf72597c7b3787d  grade135/tdi_corrector/final.v
   73e96d43c5bda9581ba11b8f74349b134f7bd8160121b3f3bba5315a3e1de96d  grade135/tdi_corrector/views/tdi_corrector.fast.spef
   1e3cdc4d1e49e07b05c49ae4c680961844a646feeeb00f0a858a52d15ae64171  grade135/tdi_corrector/views/tdi_corrector.func.sdc
   6f5882e34032efd8f0d66934459bb68f789430b4e7f94bf3b86edce14f824b77  grade135/tdi_corrector/views/tdi_corrector.gds
   c4a80704252e4fbf9b391ffc737a7cfccabefe7013bcb5588f5c84dd8b9d01cd  grade135/tdi_corrector/views/tdi_corrector.lef
   f61c5a555128e01cbe3f0333a72b448a559ac5a946ab61275e5771ced747a5c7  grade135/tdi_corrector/views/tdi_corrector.shift.sdc
   d2aeacea580d282a701baa74a1f095fed3bcf776bfa4fcc388a473eae18a3fb5  grade135/tdi_corrector/views/tdi_corrector.slow.spef
   6b0079ef27902eebb920c16ccf7aa58432cdbbe809394e02abb421c1ae02301f  grade135/tdi_corrector/views/tdi_corrector.typ.spef
   881fcc318c7712ea093582a548a211ca974b0991cf1f759a5cf72597c7b3787d  grade135/tdi_corrector/views/tdi_corrector.v
   9b648a0e6eebdae6dd37f45df1614ca440ec106d98c5c6711b9841cb09d43660  grade135/tdi_corrector/views/tdi_corrector_fast.lib
   49a4dfdc8504a92a3c9ad0f8e1ffbeaf1bf53ef8c1a8cb458997095c47c2497a  grade135/tdi_corrector/views/tdi_corrector_slow.lib
   51093a2adc2042745354e1c935051a2943c9093522929bc1738108a311bfe495  lp/synth/tdi_corrector.v
   85f04096e8f1a2c076013b70815d443d13f3a8abfdb0ffecaac4c8d497349b70  lp/tdi_corrector/final.def
   54911782eae2fef86f49f8f34f796cf66a12894338d24abedeb49ed770809767  lp/tdi_corrector/final.gds
   914beb2cb784b956886bed16482b01173ab4e29d5afb09a8d4e2c730a41cd0b0  lp/tdi_corrector/final.v
   0b819a2b9b867d2bf8c5058d9c54ef83b3dfd9a9f806f909ca31a90ce634f756  lp/tdi_corrector/views/tdi_corrector.fast.spef
   e1a61212727271731d9cd988a57cc32da990d075186ff7d3d7ad7fa4f9c94fc7  lp/tdi_corrector/views/tdi_corrector.func.sdc
   54911782eae2fef86f49f8f34f796cf66a12894338d24abedeb49ed770809767  lp/tdi_corrector/views/tdi_corrector.gds
   2648c8284bf5f64d48895601214f5857f300b06efefb681a777617746f06bf50  lp/tdi_corrector/views/tdi_corrector.lef
   f3aabd37770ca34e4f6f2434286e9e12f21b43941674d86a02b0f7acccf4d93e  lp/tdi_corrector/views/tdi_corrector.shift.sdc
   90f33d76d268592754bc125641c6752ab19c72edfa95d31f1407e9cb4b84956d  lp/tdi_corrector/views/tdi_corrector.slow.spef
   91c69385863fccd4942bd24a751b2b9b568c5832ea5280cceb73accc2d78cda3  lp/tdi_corrector/views/tdi_corrector.typ.spef
   914beb2cb784b956886bed16482b01173ab4e29d5afb09a8d4e2c730a41cd0b0  lp/tdi_corrector/views/tdi_corrector.v
   8a45ac91c5d9672afccb46e98c1a6c78173f76beaccd50c0ba79715af7e48f5b  lp/tdi_corrector/views/tdi_corrector_fast.lib
   f913288ac6f652ad987faea26a86e7aa20a92b9c843d4ee383f6cdc91fc8e7b9  lp/tdi_corrector/views/tdi_corrector_slow.lib
   5599031220be8b51c44d9305bc206f3d372dc42bc817c9696340c5d43d615923  spares/tdi_corrector/final.def
   d4afc13626aa6f2987a2c1dcc42aa5f8f37fdabb655abcd403dd104ea0d62792  spares/tdi_corrector/final.gds
   497ad124b42d61bc0c12397676690726e5e8e75439b8de26b8875b58224734f2  spares/tdi_corrector/final.v
   aff964d26f10aec190856555f7f3b9ff60129084ca6fb428126fd6e5d6bfbdcd  spares/tdi_corrector/views/tdi_corrector.fast.spef
   9ca13ea5772f328f522b7c9ad868680bb94818daf1cf04f9554f202a4a6fe031  spares/tdi_corrector/views/tdi_corrector.func.sdc
   d4afc13626aa6f2987a2c1dcc42aa5f8f37fdabb655abcd403dd104ea0d62792  spares/tdi_corrector/views/tdi_corrector.gds
   2648c8284bf5f64d48895601214f5857f300b06efefb681a777617746f06bf50  spares/tdi_corrector/views/tdi_corrector.lef
   2c5c7037dcff999b0827b2d5ade538bc88a409636475aeff45e44b1743ee8be4  spares/tdi_corrector/views/tdi_corrector.shift.sdc
   2f9d41b8e1b0ba73c24e872fb681f7ff8605c0eee197e16da84fcdd64712f367  spares/tdi_corrector/views/tdi_corrector.slow.spef
   0fb438af2741e93dc8fd9d8b4db9f8857239062440cb7263024e574bbe944b8f  spares/tdi_corrector/views/tdi_corrector.typ.spef
   497ad124b42d61bc0c12397676690726e5e8e75439b8de26b8875b58224734f2  spares/tdi_corrector/views/tdi_corrector.v
   c8a50ca880992a298e845be69d6474e5d830981ecedddd088155c9b4c48c1f3d  spares/tdi_corrector/views/tdi_corrector_fast.lib
   93c7c95058ae8f39105c3cf8c1254beea6a9c7840da3f25dfa500b5ed751b1b3  spares/tdi_corrector/views/tdi_corrector_slow.lib
   a9326d69d8ddc615b968a58a0f99475bc52089680385d47455d5e7b894140e60  spares/tdi_corrector/plan.json
   6ffb4003da6fa6d37cf99de23337fe660fd0b76b074f388801770e32093a9074  spares/tdi_corrector/placed.txt
   725f34c2f44d7ccf183683ea517c4e69bd89b5d1ee60bf902f6835bc7ae98070  tdi_corrector/views/tdi_corrector.gds
   8a904ff3d65e00c0873986126888f6ac6677571b36255ce4cf52c986710b62b2  tdi_corrector/views/tdi_corrector.v
   b4de362b7ca3fa7546077ccb9b3abffdca4a7ce02e015fa543ac21b40b1abbbf  eco/tdi_corrector/views/tdi_corrector.gds
   0b8d56e9e02a7274d4dce4a67b343786450ccf7738e874d84e6b951f800febdb  eco/tdi_corrector/views/tdi_corrector.v
   2d00275ff9b1855d414d2e4f89b725ef6bef9b057cc18ee6a4e4fa36af7c87ec  metal/tdi_corrector/final.def
   1caeacc7dfa15676cb652f1ca3eb50d7ce9a845fa58a7e43bbf959a2795780b4  metal/tdi_corrector/final.gds
   c529f2b7c78e2a12928a981654fb4ec9b9ef7c7bb914e702f954b6ac07f714b7  metal/tdi_corrector/final.v
   414c9c84a768adea851c77c0488577181a19198ed4758a05f0942ba46243468f  metal/tdi_corrector/views/tdi_corrector.fast.spef
   4e158ffc47fee4c4046187cbcc5ab0f41be2bf111274dbb94adefe7211a8fd7c  metal/tdi_corrector/views/tdi_corrector.func.sdc
   1caeacc7dfa15676cb652f1ca3eb50d7ce9a845fa58a7e43bbf959a2795780b4  metal/tdi_corrector/views/tdi_corrector.gds
   2648c8284bf5f64d48895601214f5857f300b06efefb681a777617746f06bf50  metal/tdi_corrector/views/tdi_corrector.lef
   21311856711b92eee90baaa0a5de95286c689a9c5d6b126fbed0987866208fc9  metal/tdi_corrector/views/tdi_corrector.shift.sdc
   39693670e3a78c32ca665a2e778b183dc7572ed9bd65ab737d8559b2c8237d71  metal/tdi_corrector/views/tdi_corrector.slow.spef
   fc8f95d75ce13c2839ddf192231976a18805e20f36276991953443e459c30965  metal/tdi_corrector/views/tdi_corrector.typ.spef
   c529f2b7c78e2a12928a981654fb4ec9b9ef7c7bb914e702f954b6ac07f714b7  metal/tdi_corrector/views/tdi_corrector.v
   ef9680e2eba6326b8bb30425c6f578a9b6b6763c45ffb562f5b4eda0df51a703  metal/tdi_corrector/views/tdi_corrector_fast.lib
   dbfa7441f2638efd43481e35e353ba3a11d912f123802fde6c318c441c639835  metal/tdi_corrector/views/tdi_corrector_slow.lib
   3003fc802d74d149395e981b1ac7dfd39fc32a5d0d52e0805fdbbb4150cf6d0d  metal/synth/tdi_corrector.v
   3003fc802d74d149395e981b1ac7dfd39fc32a5d0d52e0805fdbbb4150cf6d0d  compact/synth/tdi_corrector.v
   1bb545e33357ef011e47440fd418626c17fe6a70339588c1999f011a41cbc9df  compact/tdi_corrector/final.def
   9ee2152d61336a0f9b91629d95d3639b8d6c8b059018b570cd096992add7c2a9  compact/tdi_corrector/final.gds
   cf23dd3b47f29b11e71649422c380909915ac7422e0bb93ad2887ee2e8a6dd5f  compact/tdi_corrector/final.v
   cfdebad373dd0d9287a9efa8441e88c198294c3ba3ef6f1cbf50bf9e96c07354  compact/tdi_corrector/views/tdi_corrector.fast.spef
   8e62f88033faf3606db398ca5bfb28b5995efdea0fc331b6be18382446872241  compact/tdi_corrector/views/tdi_corrector.func.sdc
   9ee2152d61336a0f9b91629d95d3639b8d6c8b059018b570cd096992add7c2a9  compact/tdi_corrector/views/tdi_corrector.gds
   c80a6a6f34a71652e7bb72e95c6a9c123bd628911d12818d45e2ec5eb1fb4854  compact/tdi_corrector/views/tdi_corrector.lef
   ad9090e7151bc15b5de337e380dcd21dd24dfd545798f6938f1fe377fa9ffb13  compact/tdi_corrector/views/tdi_corrector.shift.sdc
   09ed0e96063a9a996ba1cb0b042dfb3632c0d46b1e0c00aacf065772cd4db59a  compact/tdi_corrector/views/tdi_corrector.slow.spef
   a50a2b23a2918a2d436d1764b03603c538b65706414107c5b58a1880d37ad358  compact/tdi_corrector/views/tdi_corrector.typ.spef
   cf23dd3b47f29b11e71649422c380909915ac7422e0bb93ad2887ee2e8a6dd5f  compact/tdi_corrector/views/tdi_corrector.v
   6692a6177fe290ef475aadee8e860c462570a4b7f52c9a2eb04761b13aecadc7  compact/tdi_corrector/views/tdi_corrector_fast.lib
   5255493d77f36169df8e25b5e618a7ad7eb8b1a76c209f3e79d5067173425c9f  compact/tdi_corrector/views/tdi_corrector_slow.lib
   ee22d90dfcaab126089f81b7b5475b4ceab5ea297af11b05631b9458f287817d  compact31/tdi_corrector/final.def
   ff1eb31f1c0f7748339497e62a5c3d53f9ebbb296470a8f9fc9f838f018ff31c  compact31/tdi_corrector/final.gds
   689495a35957721a36b2e9bbe1bafe711b2f115ea99a1ccb18555928d76acf96  compact31/tdi_corrector/final.v
   3bc538935de5bf02fa56e77bf1b94c6bd010ac2f1501d7ba3c9ad8dc5d6af0da  compact31/tdi_corrector/views/tdi_corrector.fast.spef
   f1ee3597a8ae5c2217e284504c4e996ca84284ae3b8b395b07648d3659fc015c  compact31/tdi_corrector/views/tdi_corrector.func.sdc
   ff1eb31f1c0f7748339497e62a5c3d53f9ebbb296470a8f9fc9f838f018ff31c  compact31/tdi_corrector/views/tdi_corrector.gds
   19a43d61188d49c34ea9061b735f88e56d27805724f287377091a85cab488174  compact31/tdi_corrector/views/tdi_corrector.lef
   3583116c3545ce894ae5c94dc3ed735971f60706cf8239a6cc5815534bb5ae6d  compact31/tdi_corrector/views/tdi_corrector.shift.sdc
   2a59032e255caf63bccbdfd94a8cb3d53e85f93e85b4af235c75a36b1efcbcd8  compact31/tdi_corrector/views/tdi_corrector.slow.spef
   1a32c6fe4ea601ea635620838d854f90fb90f188303035edd995710ca0ac6205  compact31/tdi_corrector/views/tdi_corrector.typ.spef
   689495a35957721a36b2e9bbe1bafe711b2f115ea99a1ccb18555928d76acf96  compact31/tdi_corrector/views/tdi_corrector.v
   2a009e3032f000e6894703673691757e901a68f7fabce5ba2c390790a2a23ec1  compact31/tdi_corrector/views/tdi_corrector_fast.lib
   d0e7c43ab2f4b9760e0c29cfcc818f9b36e7bb40b11ebb5ae788013178627379  compact31/tdi_corrector/views/tdi_corrector_slow.lib
   0a66c323b9fd053cde7b75b25e71c93e8e2226e000be7b33ef74d19f2d33a115  compact135/tdi_corrector/final.def
   58869f83eb0777a05b0d36312f8c35553777c90d669e4e46574429df88ef33a9  compact135/tdi_corrector/final.gds
   c25a70d7dd4b3417dbe6547f3edafac1d8ed00490321c207e46d8efd7f6c0461  compact135/tdi_corrector/final.v
   b27c6025b0a7d79abd70cdf86fe72e795099a9359845cc312a2d7b9edfdd61eb  compact135/tdi_corrector/views/tdi_corrector.fast.spef
   cd37d1ad9f4967e5d4de7256137544d7d83a2f974e64949927add86278bb5d28  compact135/tdi_corrector/views/tdi_corrector.func.sdc
   58869f83eb0777a05b0d36312f8c35553777c90d669e4e46574429df88ef33a9  compact135/tdi_corrector/views/tdi_corrector.gds
   1dcc775822fe25073df9944849cf0c0ac56bcba44d3d12b7f0acda0826fd0657  compact135/tdi_corrector/views/tdi_corrector.lef
   bfeb4782b7bf8ec5672bd345c2da00db116e2d9dfaaad499971d598afd033fb6  compact135/tdi_corrector/views/tdi_corrector.shift.sdc
   c75e741bcb3746e69b60ae79a433ef464599dac93759e6603094268ece3a9c9c  compact135/tdi_corrector/views/tdi_corrector.slow.spef
   75c571079d827de049bdf2079d3828af852b4db0f45271af2880859f3054a06f  compact135/tdi_corrector/views/tdi_corrector.typ.spef
   c25a70d7dd4b3417dbe6547f3edafac1d8ed00490321c207e46d8efd7f6c0461  compact135/tdi_corrector/views/tdi_corrector.v
   0caa7d479dc38f2c76ee25593b57faa2ba37e94d1b35542977dda888d0f1b501  compact135/tdi_corrector/views/tdi_corrector_fast.lib
   b293b5718577dfe1bfa5cb0f3497056c5cba0a3adb00e4ed84dab100462f426c  compact135/tdi_corrector/views/tdi_corrector_slow.lib

The kit's DRC extra rules
-------------------------

``signoff run signoff/tdi_corrector-extra_rules.toml --only drc -D layout=build/compact135/tdi_corrector``
on the layout with these checksums (DEF 0a66c323..., GDS 58869f83...) ran 862 rules and found
0 markers in 4,376 s on one core. A first run, started while the layout stage was still writing
that GDS, read a partial file and failed its own GDS-against-database items (610,859 shapes
missing); it was not counted, and the run above started from the finished file.

CI
--

``bash .ci/run`` with an empty ``HOME`` on a clean clone of 2cea58a, on one core, ended ``29 passed,
0 failed in 1,375 s``, 22.9 minutes, under the 25 minutes that CI must keep, with the machine's
other cores busy with layout runs. Release 3.0's bench with mutants and coverage took 543 s,
release 1.4's bench on release 1.3's RTL 238 s, release 3.0's flow through placement with the
early sign-off 142 s, release 3.1's 126 s and release 4.0's 123 s; release 4.0's spare check case
and the path comparison's broken cases took 1 s together. The sign-off simulator's ``$past`` case
(``make past-sampling-case``) ran again and reports that the simulator still shares one history
between the lanes. Commits from 2cea58a to 1fd021b change the sign-off record rows, the free-space
requirement, the LEF antenna table, the pending list, the pictures and the trial settings, none of
which a CI step reads but the pending list, whose new rows name no check.

Not done
--------

No build was made at another thread count. Release 4.0's twin was laid out once, at 8 threads, in
the working build (r34, r35), and not in the release builds. Commits after 1fd021b add records and
documents, the path comparison's generated-file line, and a corrected comment in
``compact135/settings.tcl`` (the roots' power of r34, 1.74 mW); none changes a build's inputs but
that comment.
