Runs
====

This folder records the runs that decided something: the table gives each run's figures, and the
records below say what each run was for and what it decided. A run is named by the commit it was
built from and the stage. Stage folders are keyed by the content of their inputs, so the same commit
rebuilds the same figures at the same thread count (``NUM_CORES``).

Figures at the slow corner (1.08 V, 125 °C) with 5% derates and 250 ps setup uncertainty, scan flops
and clock gates in. Placement runs (P) have ideal clocks, and their hold is at the fast corner before
any hold repair. Sign-off runs (S) are routed, repaired and extracted.

.. list-table:: Layout runs
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Cells (synthesis / placed)
     - Cell area (um²)
     - Setup WNS / TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
   * - P1: RTL before commit 5221fd5
     - ``trk_engine``
     - global placement
     - 28,231 / 32,989
     - 613,122
     - -0.352 / -2.009
     - -0.302
     - not routed
     - not routed
   * - P1
     - ``bracken_trk``
     - global placement
     - 21,018 / 25,636
     - not kept
     - -0.158 / not kept (estimate)
     - not kept
     - not routed
     - not routed
   * - P2: commit a2aec71
     - ``trk_engine``
     - global placement
     - 30,599 / 35,818
     - 647,998
     - -0.229 / -0.807
     - -0.302
     - not routed
     - not routed
   * - P2
     - ``bracken_trk``
     - global placement
     - 21,252 / 25,983
     - 508,212
     - -0.200 / -0.520 (estimate)
     - -0.299 (estimate)
     - not routed
     - not routed

   * - S1a: first engine sign-off (flow of commit 4fdc122)
     - ``trk_engine``
     - sign-off (FAIL: structure, electrical, record)
     - 30,595 / not kept
     - 687,110
     - +0.362 / 0.000
     - +0.076
     - 0
     - 0
   * - S1b: top sign-off, DRC left out (commit 60bdb11)
     - ``bracken_trk``
     - sign-off (FAIL: placed engine views read by mistake, R9)
     - not kept
     - not kept
     - not kept
     - -3.211
     - 0
     - not run
   * - S1c: top sign-off (commit 174ea33)
     - ``bracken_trk``
     - sign-off (FAIL: electrical, 2 pins)
     - 21,218 / not kept
     - not kept
     - +0.453 / 0.000
     - +0.077
     - 0
     - 0
   * - S1d: top sign-off (commit d0714af)
     - ``bracken_trk``
     - sign-off (FAIL: electrical, 11 pins)
     - 21,218 / not kept
     - not kept
     - passed, figure not kept
     - passed, figure not kept
     - 0
     - 0
   * - S2: sign-off of commit 3a1b0c3
     - ``trk_engine``
     - sign-off (OPEN: mutants)
     - 30,595 / 39,027
     - 694,275
     - +0.326 / 0.000
     - +0.069
     - 0
     - 0
   * - S2
     - ``bracken_trk``
     - sign-off (OPEN: mutants)
     - 21,218 / 28,979
     - 539,887
     - +0.507 / 0.000
     - +0.046
     - 0
     - 0
   * - T1: timing of S4's layouts (commit 3840c5a) with the mbist mode's holds
     - both
     - sign-off timing only
     - as S4
     - as S4
     - engine +0.326 / 0.000, top +0.507 / 0.000
     - engine +0.069, top +0.046
     - as S4
     - not run
   * - S5: clean ``make signoff`` of commit f35f395
     - ``trk_engine``
     - sign-off (PASS)
     - 30,167 / 38,186
     - 676,245
     - +0.145 / 0.000
     - +0.051
     - 0
     - 0
   * - S5
     - ``bracken_trk``
     - sign-off (PASS)
     - 21,029 / 29,718
     - 545,380
     - +0.105 / 0.000
     - +0.071
     - 0
     - 0
   * - S6: ``make signoff SIGNOFF_ARGS=--record``, flow of commits f716f9b to 34ac42f
     - ``trk_engine``
     - sign-off (PASS); own checks stopped at the top's current density (R21)
     - 30,167 / 38,237 (380 of them spare and tie cells)
     - 678,141 (5,240 of spares)
     - +0.041 / 0.000
     - +0.077
     - 0
     - 0
   * - S6
     - ``bracken_trk``
     - sign-off (PASS)
     - 21,041 / 28,963 (260 of them spare and tie cells)
     - 539,991 (3,585 of spares)
     - +0.669 / 0.000
     - +0.084
     - 0
     - 0
   * - S7: clean ``make signoff`` of commit fbd6ea3 (release 1.1)
     - ``trk_engine``
     - sign-off (PASS)
     - 30,167 / 38,237 (380 of them spare and tie cells)
     - 678,141 (5,240 of spares)
     - +0.041 / 0.000
     - +0.077
     - 0
     - 0
   * - S7
     - ``bracken_trk``
     - sign-off (PASS)
     - 21,041 / 28,963 (260 of them spare and tie cells)
     - 539,991 (3,585 of spares)
     - +0.669 / 0.000
     - +0.084
     - 0
     - 0
   * - S8: ``make signoff`` of commit 7cc4f27 (revision 2), then ``--record --only size,routing``
     - ``trk_engine``
     - sign-off (PASS); three own checks failed on the flow (R22)
     - 30,167 / 38,237 (380 of them spare and tie cells)
     - 678,141 (5,240 of spares)
     - +0.041 / 0.000
     - +0.077
     - 0
     - 0
   * - S8
     - ``bracken_trk``
     - revision 2 on release 1.1's layout, sign-off (PASS)
     - 21,223 / 28,963 (260 of them spare and tie cells, 6 spares used)
     - 539,991 (3,585 of spares)
     - +0.669 / 0.000
     - +0.084
     - 0 (incremental route of 15 nets)
     - 0
   * - S9: clean ``make signoff`` of commit ca0ad02 (release 1.2)
     - ``trk_engine``
     - sign-off (PASS), layout equal to S7's
     - 30,167 / 38,237 (380 of them spare and tie cells)
     - 678,141 (5,240 of spares)
     - +0.041 / 0.000
     - +0.077
     - 0
     - 0
   * - S9
     - ``bracken_trk``
     - revision 2 on release 1.1's layout, sign-off (PASS)
     - 21,223 / 28,963 (260 of them spare and tie cells, 6 spares used)
     - 539,991 (3,585 of spares)
     - +0.669 / 0.000
     - +0.084
     - 0 (incremental route of 15 nets)
     - 0
   * - S10: clean ``make signoff`` of commit d6a6ca0 (release 1.3), ``--record``
     - ``trk_engine``
     - sign-off (PASS); the correlation script stopped on a Makefile fault (R23)
     - 30,167 / 39,089 (380 of them spare and tie cells)
     - 683,942 (5,240 of spares)
     - +0.335 / 0.000
     - +0.063
     - 0
     - 0
   * - S10
     - ``bracken_trk``
     - sign-off (PASS)
     - 20,991 / 29,429 (260 of them spare and tie cells)
     - 546,089 (3,585 of spares)
     - +0.600 / 0.000
     - +0.086
     - 0
     - 0
   * - S12: clean ``make signoff`` of commit 6fd2e57 (release 1.3), ``--record``
     - ``trk_engine``
     - sign-off (PASS), layout equal to S10's
     - 30,167 / 39,089 (380 of them spare and tie cells)
     - 683,942 (5,240 of spares)
     - +0.335 / 0.000
     - +0.063
     - 0
     - 0
   * - S12
     - ``bracken_trk``
     - sign-off (PASS), layout equal to S10's
     - 20,991 / 29,429 (260 of them spare and tie cells)
     - 546,089 (3,585 of spares)
     - +0.600 / 0.000
     - +0.086
     - 0
     - 0
   * - S13: clean ``make signoff`` of commit 6e3db3c (release 1.4)
     - ``trk_engine``
     - sign-off (PASS), layout equal to S12's (same stage keys)
     - 30,167 / 39,089 (380 of them spare and tie cells)
     - 683,942 (5,240 of spares)
     - +0.335 / 0.000
     - +0.063
     - 0
     - 0
   * - S13
     - ``bracken_trk``
     - sign-off (PASS), layout equal to S12's (same stage keys)
     - 20,991 / 29,429 (260 of them spare and tie cells)
     - 546,089 (3,585 of spares)
     - +0.600 / 0.000
     - +0.086
     - 0
     - 0
   * - S16: clean ``make signoff`` of commit a05ad2b (release 1.5), ``--record``
     - ``trk_engine``
     - sign-off (PASS), clock gates, 20.610 mW
     - 27,766 / 37,267 (380 of them spare and tie cells)
     - 672,565 (5,240 of spares)
     - +0.360 / 0.000
     - +0.096
     - 0
     - 0
   * - S16
     - ``bracken_trk``
     - sign-off (PASS), clock gates, 96.168 mW with four engines
     - 13,452 / 22,938 (260 of them spare and tie cells)
     - 505,769 (3,585 of spares)
     - +0.821 / 0.000
     - +0.091
     - 0
     - 0
   * - D1: development build of commits 760f406 to 3084b77, first top layout (release 1.6)
     - ``bracken_trk``
     - sign-off items placement, slack, clocks and power only
     - 13,484 / not kept
     - 511,400 (3,585 of spares)
     - +0.525 / 0.000
     - +0.071
     - not kept
     - not run
   * - S17: clean ``make signoff`` of commit af282f7 (release 1.6), ``--record``
     - ``trk_engine``
     - sign-off (PASS), layout equal to S16's (same stage keys), 20.605 mW
     - 27,766 / 37,267 (380 of them spare and tie cells)
     - 672,565 (5,240 of spares)
     - +0.360 / 0.000
     - +0.096
     - 0
     - 0
   * - S17
     - ``bracken_trk``
     - sign-off (PASS), bank owners' gate, 96.138 mW with four engines
     - 13,484 / 23,265 (260 of them spare and tie cells)
     - 508,197 (3,585 of spares)
     - +0.638 / 0.000
     - +0.074
     - 0
     - 0
   * - S18: clean ``make signoff`` of commit 8a5b47a (release 1.7, first run), ``--record``
     - ``trk_engine``
     - sign-off (PASS), extraction as sign-off's, 20.6083 mW (over S17's 20.6050)
     - 27,766 / 37,293 (380 of them spare and tie cells)
     - 672,516 (5,240 of spares)
     - +0.226 / 0.000
     - +0.097
     - 0
     - 0
   * - S18
     - ``bracken_trk``
     - sign-off (PASS), 95.811 mW with four engines
     - 13,484 / 23,257 (260 of them spare and tie cells)
     - 507,076 (3,585 of spares)
     - +0.401 / 0.000
     - +0.100
     - 0
     - 0
   * - S19: clean ``make signoff`` of commit 732df20 (release 1.7, second run), ``--record``
     - ``trk_engine``
     - sign-off (PASS), ECO to +0.21 / +0.05 ns, 20.6048 mW
     - 27,766 / 37,249 (380 of them spare and tie cells)
     - 672,157 (5,240 of spares)
     - +0.214 / 0.000
     - +0.095
     - 0
     - 0
   * - S19
     - ``bracken_trk``
     - sign-off (PASS), 95.646 mW; flat setup +0.1998 ns in the router's timer
     - 13,484 / 23,159 (260 of them spare and tie cells)
     - 505,855 (3,585 of spares)
     - +0.353 / 0.000
     - +0.090
     - 0
     - 0
   * - S20: clean ``make signoff`` of commit 4b3a66b (release 1.7), ``--record``
     - ``trk_engine``
     - sign-off (PASS), layout equal to S19's (same stage keys), 20.6048 mW
     - 27,766 / 37,249 (380 of them spare and tie cells)
     - 672,157 (5,240 of spares)
     - +0.214 / 0.000
     - +0.095
     - 0
     - 0
   * - S20
     - ``bracken_trk``
     - sign-off (PASS), top ECO to +0.27 ns, 95.646 mW with four engines
     - 13,484 / 23,159 (260 of them spare and tie cells)
     - 505,860 (3,585 of spares)
     - +0.444 / 0.000
     - +0.090
     - 0
     - 0
   * - S21: clean ``make signoff`` of commit 023fbb1 (release 1.8, first run), ``--record``
     - ``trk_engine``
     - stopped in sign-off's DRC; ``rtl`` read 190 points on random runs; flow's ECO 643,270 um²
     - 27,731 / not reached
     - not reached
     - not reached
     - not reached
     - 0
     - not reached
   * - S22: clean ``make signoff`` of commit 3b77eff (release 1.8, second run), ``--record``
     - ``bracken_trk``
     - stopped in the engine's DRC; the top's flow read 490,576 um² after its ECO (2.3% under S20)
     - 13,420 / not reached
     - not reached (494,161 estimated)
     - +0.274 (flow)
     - +0.076 (flow)
     - 0
     - not reached
   * - S23: clean ``make signoff`` of commit df1b58a (release 1.8), ``--record``
     - ``trk_engine``
     - sign-off (PASS), 18.3799 mW; scan chains by lane, leaves of 100 um
     - 27,766 / 35,364 (380 of them spare and tie cells)
     - 649,142 (5,240 of spares)
     - +0.233 / 0.000
     - +0.085
     - 0
     - 0
   * - S23
     - ``bracken_trk``
     - sign-off (PASS), 86.692 mW with four engines; no blanket antenna diodes
     - 13,420 / 20,195 (260 of them spare and tie cells)
     - 483,959 (3,585 of spares)
     - +0.459 / 0.000
     - +0.064
     - 0
     - 0
   * - P14: HD engine at one lane, development build of commit e1d607f
     - ``trk_engine_hd``
     - ECO (setup +0.222, hold +0.055 ns)
     - 35,812 / 42,426 at placement
     - 797,988 at placement
     - +0.086 / 0.000 (placement)
     - -0.298 (placement)
     - 0
     - 0
   * - S25: ``make -j2 PRODUCT=hd signoff --record`` of commit 77f2bab (HD, two lanes)
     - ``trk_engine_hd``
     - sign-off (PASS), 27.822 mW; first HD pass
     - 40,000 / 50,128
     - 902,405
     - +0.219 / 0.000
     - +0.068
     - 0
     - 0
   * - S25
     - ``bracken_trk_hd``
     - sign-off (PASS), 124.611 mW with four engines; first HD pass
     - 15,006 / 21,807
     - 513,343
     - +0.443 / 0.000
     - +0.065
     - 0
     - 0
   * - S26: ``make signoff`` of commit 5bc1adf (the standard with the shared units' parameters)
     - ``trk_engine``
     - sign-off (PASS), 18.3799 mW, release 1.8's figures
     - 27,766 / 35,364
     - 649,142
     - +0.233 / 0.000
     - +0.085
     - 0
     - 0
   * - S26
     - ``bracken_trk``
     - sign-off (PASS), 86.692 mW with four engines
     - 13,420 / 20,195
     - 483,959
     - +0.459 / 0.000
     - +0.064
     - 0
     - 0
   * - P15: ``make floorplan-check`` of commit 8e6d241
     - ``trk_engine``
     - global placement; floorplan check PASS at 50.702% utilization
     - 27,766 / 33,028 (380 spare and tie cells aside)
     - 611,553 (5,240 of spares aside)
     - +0.068 / 0.000
     - -0.293
     - not routed
     - not routed
   * - S27: ``make signoff --record`` of commits 796671e (engine) and 925d4c9 (top), the mended top
     - ``trk_engine``
     - sign-off (PASS), 18.380 mW, release 1.8's figures
     - 27,766 / 35,364
     - 649,142
     - +0.233 / 0.000
     - +0.085
     - 0
     - 0
   * - S27
     - ``bracken_trk``
     - sign-off (PASS), 86.512 mW with four engines
     - 13,428 / 20,368
     - 485,755
     - +0.577 / 0.000
     - +0.059
     - 0
     - 0
   * - S28: ``make PRODUCT=hd signoff --record``, top of commit a966ed7
     - ``bracken_trk_hd``
     - sign-off (FAIL on mutants alone, 25 of 30), 124.60 mW
     - 14,756 / 21,596
     - 511,432
     - +0.607 / 0.000
     - +0.060
     - 0
     - 0
   * - S29: ``make PRODUCT=hd signoff --record`` of commits 796671e (engine) and 9fdbb8d (top)
     - ``trk_engine_hd``
     - sign-off (PASS), 27.822 mW, S25's figures
     - 40,000 / 50,128
     - 902,405
     - +0.219 / 0.000
     - +0.068
     - 0
     - 0
   * - S29
     - ``bracken_trk_hd``
     - sign-off (PASS), 124.60 mW with four engines; mutants 26 of 30
     - 14,756 / 21,596
     - 511,432
     - +0.607 / 0.000
     - +0.060
     - 0
     - 0
   * - S30: ``make signoff --record`` of commit ef253a8, the hit stores one row height apart
     - ``trk_engine``
     - sign-off (PASS), 18.886 mW; macro pairs clean
     - 27,766 / 35,464
     - 653,037
     - +0.247 / 0.000
     - +0.088
     - 0
     - 0
   * - S30
     - ``bracken_trk``
     - sign-off (PASS), 88.514 mW with four engines; macro pairs clean
     - 13,685 / 20,211
     - 484,356
     - +0.351 / 0.000
     - +0.061
     - 0
     - 0
   * - S31: ``make PRODUCT=hd signoff --record`` of commit ef253a8
     - ``trk_engine_hd``
     - sign-off (PASS), 27.759 mW; macro pairs clean
     - 40,000 / 50,222
     - 900,944
     - +0.221 / 0.000
     - +0.072
     - 0
     - 0
   * - S31
     - ``bracken_trk_hd``
     - sign-off (PASS), 124.62 mW with four engines; mutants 26 of 30; macro pairs clean
     - 14,753 / 22,307
     - 521,237
     - +0.501 / 0.000
     - +0.062
     - 0
     - 0

The P1 and P2 figures of the top are estimates, because they rest on the abstract and timing views
of the placed engine, before its clock tree and routing. S2 figures are sign-off's, at the slow corner
for setup and the fast corner for hold, over every mode; overflow is global routing's over the
layers' real capacity, and DRC is the kit's deck (at S2 the top's without the extra rules; run D1,
in the S2 record, ran them on the same top and passed).
S5 is ``make signoff`` on a clean checkout of commit f35f395 with an empty build folder, with the extra
rules at both levels; run L1 is ``signoff run --release`` of both levels on its layouts, which passed
with nothing open, and run H1 built and checked the hand-off from them (record R20).
S7 is ``make signoff`` on a clean clone of commit fbd6ea3 in a folder beside the locked limits, with
an empty build folder; run L2 is ``signoff run --release`` of both levels on its layouts, and run H2
built and checked the hand-off from them (record R21). From release 1.1 on, cell counts and areas
name the spare and tie cells that they hold; decap and filler cells are in neither.
S9 is ``make signoff`` on a clean clone of commit ca0ad02 in a folder beside the locked limits, with
an empty build folder. Its top is revision 2: release 1.1's layout, built from commit fbd6ea3 by the
same make, with six spares rewired and 23 nets routed again; the synthesis count is that of revision
2's RTL, which equivalence proves the layout against. Run L3 is ``signoff run --release`` of both
levels on its layouts, and run H3 built and checked the hand-off from them (record R22).
S10 and S12 are ``make signoff SIGNOFF_ARGS=--record`` on clean clones of commits d6a6ca0 and 6fd2e57
(release 1.3) in a folder beside the locked limits, with an empty build folder; both levels are laid
out in full from the present RTL, and every timing figure is on each corner's wires. S10 stopped in
the project's correlation script on a Makefile fault after both levels had passed; S11 (commit
7fd5379) was stopped during sign-off when the hand-off check's pessimistic limit was changed; S12,
with both fixed and the same stage keys, gives the same layouts. Run L6 is ``signoff run --release`` of
both levels on S12's layouts, and run H6 built and checked the hand-off from them (record R23).
``r23-correlation-s9-*.csv`` and ``r23-correlation-s12-*.csv`` are the flow's endpoint slacks against
sign-off's on the layouts of S9 and S12, written by ``scripts/timing_correlation.py``.
S13 is ``make signoff`` on a clean clone of commit 6e3db3c (release 1.4) in a folder beside the
locked limits, with an empty build folder; its stage keys up to the final layouts are S12's, so its
layouts and sign-off's figures are S12's, and the project's IR and current-density check is the
grid model with every cell in. Run L7 is ``signoff run --release`` of both levels on its layouts, run
H7 built and checked the hand-off from them, and runs P7 and P8 drew the pictures (record R24).
S14, S15 and S16 are ``make signoff SIGNOFF_ARGS=--record`` on clean clones of commits 8513adb,
e9c86f5 and a05ad2b (release 1.5) in a folder beside the locked limits, with an empty build folder;
both levels are laid out in full from the RTL with its clock gates. All three passed sign-off at
both levels; S14 stopped in two of the project's checks and S15 had both levels' pins in another
order than release 1.4's, so S16 is the release run. Run L9 is ``signoff run --release`` of both
levels on its layouts, run H9 built and checked the hand-off from them, P10 drew the pictures, and
W0 and W2 read the power of S13 and S16 (record R25).
D1 is the development build of release 1.6's RTL, whose top layout cost 1.1% of cell area; its
route stage then gained a power recovery pass. S17 is ``make signoff SIGNOFF_ARGS=--record`` on a
clean clone of commit af282f7 (release 1.6) in a folder beside the locked limits, with an empty build
folder; the engine's stage keys are S16's, so its layout is S16's, and the top is laid out again
with the bank owners' gate. Run L10 is ``signoff run --release`` of both levels on its layouts, run
H10 built and checked the hand-off from them, P11 drew the pictures, and W3 read the power (record
R26).
D2 is the development build of release 1.7's flow, which extracts with sign-off's extractor and
repairs on those wires. S18, S19 and S20 are ``make signoff SIGNOFF_ARGS=--record`` on clean clones
of commits 8a5b47a, 732df20 and 4b3a66b (release 1.7) in a folder beside the locked limits and
testbenches, with an empty build folder; all three passed sign-off at both levels. S18's engine drew
3.3 uW more than S17's at the workload, so run A3 tried the engine's ECO in twelve forms; S19's
flat timing read a top output at +0.1998 ns, so the top's ECO took a setup margin of +0.27 ns; S20 is
the release run. H11, H12 and H13 built and checked the hand-off from S18's, S19's and S20's layouts
and sign-off folders; L13 is ``signoff run --release`` of both levels on S20's layouts, P12 drew the
pictures and W4 counted the repairs (record R27). The release runs of S18 and S19 were stopped in
L11 and H12.
D3 and D4 are development builds of release 1.8's flow, and AE1 to AE9 and AT1 to AT9 its area
runs on one level each. S21, S22 and S23 are ``make signoff SIGNOFF_ARGS=--record`` on clean clones of
commits 023fbb1, 3b77eff and df1b58a (release 1.8) in a folder beside the locked limits and
testbenches, with an empty build folder. S21 was stopped after the engine's proof against the RTL
left 190 points to random runs, so synthesis kept ``sg13g2_dfrbp_2`` barred; S22 was stopped after
the top's flow ended 2.3% under S20's cell area, its hold repairs having padded ends that met their
margin; S23 is the release run. H14 built and checked the hand-off from S23's layouts and sign-off
folders, L14 is ``signoff run --release`` of both levels on them, P13 drew the pictures, W5 counted
the repairs, stage readings, hold cells, scan hops and units, and Q1 read the power (record R28).
T2 is the first synthesis of the HD levels, P14 the HD engine at one lane through its ECO, S24 a
first HD engine sign-off at one lane that was stopped when the lane count changed, S25 the first
full pass of both HD levels, S26 ``make signoff`` of the standard levels with the shared units'
parameters in, E2 ``make standard-equiv``, and F4 the check that the shared procedures of the
floorplan and clock scripts leave every DEF as it was (record R29).
P15 is ``make floorplan-check`` of the standard engine in an empty build folder, with the check
holding its starting utilization from both sides, and ``make floorplan-check-spoiled`` on the same
stages (record R30).
T3 is the three new runs of each top testbench on commit 775d71f and on the mended RTL. S27 signs
off the standard levels with the mended top laid out again, and S28 and S29 the HD levels; S28's
top failed on its mutants alone, and S29 adds the HD top's late-case run (record R31). The engines'
sign-off runs of both products are of commit 796671e; the tops' use the same engine layouts.
DR1 is ``scripts/macro_pair_drc.py`` on the layouts of commit 2c8f459 (the standard engine and top
and the HD engine, each built from that commit's sources in a checkout of its own): the kit's rules
broken between the engines' station 3 and station 2 hit stores. S30 and S31 are ``make signoff
SIGNOFF_ARGS=--record`` of commit ef253a8 with the stores one row height apart, the standard levels
at ``NUM_CORES=8`` and the HD levels at 4, in the working checkout; the macro-pair check of both is
that of commit 5da5465. P16 is ``make pictures`` and ``make PRODUCT=hd pictures`` on the layouts
of S30 and S31 (record R32).

.. list-table:: Function runs (``make ci-function``)
   :header-rows: 1

   * - Run
     - Figure
     - Value
     - Limit
   * - F1: engine workload run at commit a2aec71
     - slice cycles
     - 2,154
     - 2,236
   * - F1: engine late run
     - slice cycles
     - 2,174
     - 2,236
   * - F1: engine dense run
     - slice cycles
     - 2,634
     - none (beyond design occupancy)
   * - F1: top workload run
     - slice interval
     - 492
     - 559
   * - F1: top workload run
     - track latency
     - 2,099
     - 2,336
   * - F1: engine mutants
     - caught
     - 25 of 30
     - 85%
   * - F1: top mutants
     - caught
     - 24 of 30
     - 85%
   * - F2: top mutants at commit 3840c5a
     - caught
     - 25 of 30
     - 85%
   * - U1: engine runs with extra candidate macro reads, commit 3297e2f
     - runs with equal outputs
     - 10 of 10
     - every run
   * - U1: top runs with the track buffer reading through writes
     - runs with equal outputs
     - 11 of 11
     - every run
   * - F3: engine mutants at commit 2322c64, after the chunk table was sized
     - caught
     - 27 of 30
     - 85%
   * - F3: engine runs with extra candidate macro reads
     - runs with equal outputs
     - 12 of 12
     - every run
   * - F3: engine dense run
     - slice cycles
     - 2,632
     - none (beyond design occupancy)
   * - F3: top mutants at commit 036ab20 (engine RTL before the chunk table was sized)
     - caught
     - 25 of 30
     - 85%
   * - K1: top runs against the slice close rule, commit d197e88
     - runs without a violation
     - 11 of 11
     - every run
   * - G1: memory BIST and test access port with the layouts' delays, commit 3769893, layouts of commit 3840c5a
     - runs passing with every SDF row applied and no timing check violation
     - 4 of 4
     - every run
   * - S5: engine mutants (sign-off), commit f35f395
     - caught
     - 27 of 30
     - 85%
   * - S5: top mutants (sign-off)
     - caught
     - 26 of 30
     - 85%
   * - S5: top runs against the slice close rule
     - runs without a violation
     - 11 of 11
     - every run
   * - S5: memory BIST and test access port with the delays of S5's layouts
     - runs passing with every SDF row applied and no timing check violation
     - 4 of 4
     - every run
   * - S7: engine mutants (sign-off), commit fbd6ea3
     - caught
     - 27 of 30
     - 85%
   * - S7: top mutants (sign-off)
     - caught
     - 26 of 30
     - 85%
   * - S7: top runs against the slice close rule
     - runs without a violation
     - 11 of 11
     - every run
   * - S7: memory BIST and test access port with the delays of S7's layouts
     - runs passing with every SDF row applied and no timing check violation
     - 4 of 4
     - every run
   * - S9: engine mutants (sign-off), commit ca0ad02
     - caught
     - 27 of 30
     - 85%
   * - S9: top mutants (sign-off), revision 2's RTL
     - caught
     - 26 of 30
     - 85%
   * - S9: top runs against the slice close rule
     - runs without a violation
     - 11 of 11
     - every run
   * - S9: memory BIST and test access port with the delays of S9's layouts, new ``IDCODE`` and
       instruction capture
     - runs passing with every SDF row applied and no timing check violation
     - 4 of 4
     - every run
   * - S17: engine mutants (sign-off), commit af282f7
     - caught
     - 27 of 30, control 19 of 20
     - 85%, 70%
   * - S17: top mutants (sign-off)
     - caught
     - 27 of 30, control 19 of 20
     - 85%, 70%
   * - S17: engine and top line coverage, no exclusion
     - lines reached
     - 99.475% and 99.885%
     - 90%
   * - S17: engine and top branch coverage, no exclusion
     - branches taken
     - 98.758% and 98.077%
     - 90%
   * - S17: top runs against the slice close rule
     - runs without a violation
     - 12 of 12 (450 slices)
     - every run
   * - S17: engine dense run
     - slice cycles
     - 2,633
     - none (beyond design occupancy)

Records
-------

Each record is a file of its own in this folder:

- ``r1-lane-count.rst``: Lane count
- ``r2-test-mode-in-flow.rst``: Test mode in the layout flow
- ``r3-equivalence-turn-register.rst``: Equivalence
- ``r4-late-candidates.rst``: Late candidates
- ``r5-placement-p2.rst``: Placement P2
- ``r6-engine-mutants.rst``: Engine mutants
- ``r7-engine-clock-bands.rst``: Engine clock tree across the memory strips
- ``r8-first-engine-signoff.rst``: First sign-off of the routed engine
- ``r9-top-views.rst``: Top sign-off on the wrong engine views
- ``r10-flat-timing-ports.rst``: Flat timing and the engine's port loads
- ``r11-clock-skew.rst``: Clock skew through the hierarchy
- ``r12-signoff-s2.rst``: Sign-off S2 of both levels
- ``r13-top-mutant-tap-reset.rst``: The top's mutant in the test port's core reset, and rebuild S4
- ``r14-mutant-proof-limits.rst``: Mutant proofs stopped at sign-off's time limit
- ``r15-chunk-table.rst``: Chunk link table sized to the chunks a slice can use, run F3
- ``r16-slice-close-rule.rst``: When a slice closes, runs F3 (top) and K1
- ``r17-mbist-mode.rst``: The mbist timing mode, run T1
- ``r18-handoff-views.rst``: Hand-off views and their agreement, run R18
- ``r19-gate-delays.rst``: Memory BIST and the test access port with the layouts' delays, run G1
- ``r20-signoff-s5.rst``: Clean sign-off S5, hand-off H1 and release run L1 of commit f35f395
- ``r21-release-1-1.rst``: Release 1.1: spares, decoupling and the core clock skew; runs S6, S7, H2
  and L2 of commit fbd6ea3
- ``r22-release-1-2.rst``: Release 1.2: revision 2 of the top on metal alone; runs S8, S9, H3 and L3
  of commit ca0ad02
- ``r23-release-1-3.rst``: Release 1.3: timing that agrees with sign-off at every corner, and the
  engine's setup margin; runs S10, S12, H6 and L6 of commit 6fd2e57
- ``r24-release-1-4.rst``: Release 1.4: the power grid analysed as it is built; runs S13, H7, P7,
  P8 and L7 of commit 6e3db3c
- ``r25-release-1-5.rst``: Release 1.5: power at the workload; runs W0, A1, A2, S14, S15, S16, H9,
  L9, P10 and W2 of commit a05ad2b
- ``r26-release-1-6.rst``: Release 1.6: every reset simulated; runs D1, S17, H10, L10, P11 and W3
  of commit af282f7
- ``r27-release-1-7.rst``: Release 1.7: the hand-off on sign-off's parasitics, the flow's
  extraction and port paths; runs E1, J1, B1, D2, S18, H11, A3, S19, H12, S20, H13, L13, P12 and W4
  of commit 4b3a66b
- ``r28-release-1-8.rst``: Release 1.8: area recovery, the repairs planned stage by stage; runs
  AE1 to AE9, AT1 to AT9, D3, D4, S21, S22, S23, H14, L14, P13, W5 and Q1 of commit df1b58a
- ``r29-hd-first-pass.rst``: Bracken-TRK-HD, the first pass of both HD levels; runs T2, P14, S24,
  S25, S26, E2 and F4
- ``r30-engine-start-utilization.rst``: The standard engine's starting utilization; run P15
- ``r31-top-level-mend.rst``: Three top-level defects mended at both products; runs T3, S27, S28
  and S29
- ``r32-store-spacing.rst``: The hit stores' spacing in every engine; runs DR1, S30, S31 and P16

``signoff.csv`` is written by ``signoff run --record`` and holds the main figures of the last recorded
sign-off of each level, which later runs are held to.
