Runs
====

One row per run that decided something. Slacks are at the slow corner (1.08 V, 125 C) with 5%
derates and the specification's uncertainty; before the clock tree they use ideal clocks and
placement parasitics. Hold is the worst hold slack at the slow corner where the run reported
one. Area is standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - `r01 <r01_trial_synthesis.rst>`_
     - 99c2c56
     - synthesis
     - (see record)
     -
     -
     -
     -
     - 25,762
     - 390,477
   * - `r02 <r02_first_placement.rst>`_
     - 99c2c56
     - placement repair
     - -1.032
     - -1.032
     - -0.62
     -
     -
     - 30,736
     - 479,669
   * - `r03 <r03_placement.rst>`_
     - 15a20bc
     - placement repair
     - +0.510
     - 0.000
     -
     -
     -
     - 30,580
     - 480,887
   * - `r04 <r04_first_route.rst>`_
     - 450f4e4
     - routing, first sign-off
     - -0.276 (recovery, shift)
     - -2.206
     - (not kept)
     - 5, then 0
     - 0
     - (not kept)
     - (not kept)
   * - `r05 <r05_signoff.rst>`_
     - e30f1c1
     - sign-off passed
     - +0.213
     - 0.000
     - +0.133
     - 0
     - 0
     - 33,648
     - 520,987
   * - `r06 <r06_closure.rst>`_
     - 25727f7
     - closure, sign-off passed
     - +0.499
     - 0.000
     - +0.386
     - 0
     - 0
     - 33,677
     - 520,163
   * - `r07 <r07_release.rst>`_
     - cd76f6e
     - two clean builds, later superseded
     - +0.499
     - 0.000
     - +0.386
     - 0
     - 0
     - 33,677
     - 520,163
   * - `r08 <r08_clock_layers.rst>`_
     - 502381d
     - clock nets on Metal3 to Metal5, sign-off passed
     - +0.454
     - 0.000
     - +0.363
     - 0
     - 0
     - 33,684
     - 520,114
   * - `r09 <r09_release.rst>`_
     - 3f84941
     - release 1.0, two clean builds
     - +0.454
     - 0.000
     - +0.363
     - 0
     - 0
     - 33,684
     - 520,114
   * - `r10 <r10_word_reset_proof.rst>`_
     - 7e0cd62
     - proof of the surviving mutant
     -
     -
     -
     -
     -
     -
     -
   * - `r11 <r11_counter_eco.rst>`_
     - dfa27ad
     - release 1.1 counter ECO on r08's routed database
     - +0.454
     - 0.000
     - +0.363
     - 0
     - 0
     - 33,714
     - 520,439
   * - `r12 <r12_release.rst>`_
     - 015e96f
     - release 1.1, two clean builds
     - +0.454
     - 0.000
     - +0.363
     - 0
     - 0
     - 33,714
     - 520,439
   * - `r13 <r13_grade_trials.rst>`_
     - 8db6961 to 7ba98e9
     - 135 MHz grade, trial layouts to the ECO stage
     - -0.285 to +0.130 before the ECO
     -
     - +0.113 to +0.135 (either corner, after the ECO)
     - 0 to 5
     - 0
     - (not kept)
     - (not kept)
   * - `r14 <r14_grade_signoff.rst>`_
     - 625322f
     - 135 MHz grade, sign-off passed but for its record row
     - +0.215
     - 0.000
     - +0.361
     - 0
     - 0
     - 32,998
     - 512,965
   * - `r15 <r15_release.rst>`_
     - 380075c
     - release 2.0, the 135 MHz grade, two clean builds
     - +0.215
     - 0.000
     - +0.361
     - 0
     - 0
     - 32,998
     - 512,965
   * - `r16 <r16_release11_power.rst>`_
     - 910947b
     - power split of release 1.1's routed layout (power check alone)
     - (r12)
     -
     -
     -
     -
     -
     -
   * - `r17 <r17_low_power_trials.rst>`_
     - 6734eb7 to 289fe58
     - low-power build, trial layouts through routing and the power check
     - (see record)
     -
     -
     - 0 to 3
     -
     -
     -
   * - `r18 <r18_low_power_signoff.rst>`_
     - 34171eb
     - low-power build, sign-off passed
     - +0.496
     - 0.000
     - +0.403
     - 0
     - 0
     - 34,777
     - 539,770
   * - `r19 <r19_release.rst>`_
     - 34171eb
     - release 1.2, the low-power build, two clean builds
     - +0.496
     - 0.000
     - +0.403
     - 0
     - 0
     - 34,777
     - 539,770
   * - `r20 <r20_spare_trials.rst>`_
     - 4e6a42a
     - release 1.3 spare trials, sign-off passed but for the record
     - +0.495
     - 0.000
     - +0.403
     - 0
     - 0
     - 35,449
     - 549,934
   * - `r21 <r21_spares_signoff.rst>`_
     - 13f4e6d
     - release 1.3 spare build, sign-off passed
     - +0.495
     - 0.000
     - +0.403
     - 0
     - 0
     - 35,449
     - 549,934
   * - `r22 <r22_release.rst>`_
     - 13f4e6d
     - release 1.3, spare cells, two clean builds
     - +0.495
     - 0.000
     - +0.403
     - 0
     - 0
     - 35,449
     - 549,934
   * - `r23 <r23_metal_trials.rst>`_
     - 8412263
     - release 1.4 ECO trials: the first layout failed equivalence on ``irq_q``, the second passed all but the record
     - +0.495
     - 0.000
     - +0.403
     - 0
     - 0
     - 35,449
     - 549,934
   * - `r24 <r24_metal_signoff.rst>`_
     - 8412263
     - release 1.4 metal-only ECO, sign-off passed
     - +0.495
     - 0.000
     - +0.403
     - 0
     - 0
     - 35,449
     - 549,934
   * - `r25 <r25_release.rst>`_
     - 394e730
     - release 1.4, metal-only ECO, two clean builds
     - +0.495
     - 0.000
     - +0.403
     - 0
     - 0
     - 35,449
     - 549,934
   * - `r26 <r26_compact_trials.rst>`_
     - (see record)
     - release 3.0 trials in the 700 um outline
     - (see record)
     - 
     - 
     - 
     - 
     - 
     - 
   * - `r27 <r27_compact_signoff.rst>`_
     - f56a719
     - release 3.0 sign-off, open on the power goal (64.97 mW)
     - +0.118
     - 0.000
     - +0.387
     - 2
     - 0
     - 37,269
     - 569,110
   * - `r28 <r28_release.rst>`_
     - ec018a1
     - release 3.0, compact derivative, two clean builds
     - +0.118
     - 0.000
     - +0.387
     - 2
     - 0
     - 37,269
     - 569,110
   * - `r29 <r29_power_split.rst>`_
     - 6921f01
     - power and wire split, release 3.0 against 1.4
     - (see record)
     - 
     - 
     - 
     - 
     - 
     - 
   * - `r30 <r30_power_trials.rst>`_
     - 5aaaaa8
     - release 3.1 trials and attempts for the power goal
     - (see record)
     - 
     - 
     - 
     - 
     - 
     - 
   * - `r31 <r31_compact31_signoff.rst>`_
     - 5aaaaa8
     - release 3.1 sign-off passed (61.78 mW)
     - +0.137
     - 0.000
     - +0.348
     - 1 (accepted)
     - 0
     - 35,526
     - 549,360
   * - `r32 <r32_release.rst>`_
     - d432a1a
     - release 3.1, two clean builds
     - +0.137
     - 0.000
     - +0.348
     - 1 (accepted)
     - 0
     - 35,526
     - 549,360
   * - `r33 <r33_compact135_grade.rst>`_
     - 2cea58a
     - release 3.1's layout at 7.407 ns (M1a) and probe P1
     - -0.001
     - (see record)
     - (see record)
     - 3 outside R77, 2 inside
     - 0
     - (see record)
     - (see record)
   * - `r34 <r34_compact135_attempts.rst>`_
     - 1fd021b
     - release 4.0 attempts, probes and twins
     - (see record)
     -
     -
     -
     -
     -
     -
   * - `r35 <r35_compact135_signoff.rst>`_
     - 1fd021b
     - release 4.0 sign-off passed (69.45 mW)
     - +0.120
     - 0.000
     - +0.358
     - 2 outside R77, 3 inside (accepted, listed)
     - 0
     - 36,002
     - 554,140
   * - `r36 <r36_release.rst>`_
     - 1fd021b
     - release 4.0, two clean builds
     - +0.120
     - 0.000
     - +0.358
     - 2 outside R77, 3 inside (accepted, listed)
     - 0
     - 36,002
     - 554,140
   * - `r37 <r37_row48_estimate.rst>`_
     - ea68870
     - release 5.0's row-memory saving estimated from release 4.0's power run
     - (see record)
     -
     -
     -
     -
     -
     -
   * - `r38 <r38_grid_reset_trials.rst>`_
     - c1d8c07
     - grid and reset tree trials on release 4.0
     - +0.099 to +0.109
     -
     -
     - 0 to 7 outside R77
     -
     -
     -
   * - `r39 <r39_row48_attempts.rst>`_
     - 345f845
     - release 5.0 floorplan, attempts judged at global route, clock and reset attempts routed
     - -0.37 to 0.00 at global route
     -
     -
     - 17 to 147 tracks
     - 0
     -
     -
   * - `r40 <r40_row48_signoff.rst>`_
     - 62012fc
     - release 5.0 sign-off passed (63.56 mW)
     - +0.055
     - 0.000
     - +0.400
     - 35 (accepted, listed)
     - 0
     - 37,245
     - 561,040
   * - `r41 <r41_sram_energy.rst>`_
     - 173b5cb
     - SRAM power of every release at the accesses' own energies: every power goal missed (release 5.0 74.96 mW against 65.0)
     -
     -
     -
     -
     -
     -
     -
   * - `r42 <r42_release_builds.rst>`_
     - fa234fb
     - release 5.0, two clean builds (139 files equal)
     - +0.055
     - 0.000
     - +0.400
     - 35 (accepted, listed)
     - 0
     - 37,245
     - 561,040
