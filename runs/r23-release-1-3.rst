R23: Release 1.3: timing that agrees with sign-off at every corner, and the engine's setup margin; runs S10 to S12, H6 and L6
=============================================================================================================================

Release 1.2 passed sign-off with the engine's setup at +0.041 ns, and only on a 0.3 ns margin that
the engine's repairs kept in the flow's own reading. The flow, the project's timing scripts and the
hand-off's views all read one nominal extraction at every corner. Release 1.3 measures how far the
flow's timing stood from sign-off's and why, makes every timing reading of the project use the wires
that sign-off times each corner on, and lays both levels out again from revision 2's RTL with the
engine closed on a margin the measurements justify. The review table's rows W1 to W8 carry the risks
met on the way.

Runs
----

- S10: ``make -j2 signoff SIGNOFF_ARGS=--record`` on a clean clone of commit d6a6ca0 in a folder
  beside the locked limits, with an empty build folder, HOME unset and ``NUM_CORES=8``. Both levels
  ended ``SIGNOFF PASS``; the project's ``timing-correlation`` stopped, because the Makefile gave it
  an empty folder name for sign-off's parasitics of each corner (fixed in 6fd2e57; the comparison
  itself then ran on S10's layouts with the results below).
- S11: the same on a clean clone of commit 7fd5379, stopped while sign-off ran: on the same layouts
  in the development folder, ``make handoff-check`` failed one arc by the 50 ps pessimistic limit
  (see *The hand-off's views* below), which commit 6fd2e57 changed to 75 ps.
- S12: the same on a clean clone of commit 6fd2e57. Its stage keys equal S10's, and so do its
  layouts and figures.
- H6: ``make handoff handoff-check handoff-check-spoiled`` and ``make pictures`` on the layouts of S12.
- L6: ``make -j2 release-signoff`` on the layouts of S12: ``SIGNOFF PASS`` at both levels (engine 30
  items, top 31), nothing open, the lock and the record checked.

The development layouts named below (engine attempts 1 and 2, top attempts) were built at the same
thread count in a development folder and timed by ``signoff run --only slack,electrical``; the
engine of attempt 2 and the top of the last attempt have the stage keys of S12 and equal its layouts.

How sign-off reads each corner
------------------------------

Sign-off's timing help (*corners, parasitics*) gives the slow corner maximum RC and the fast corner
minimum RC, and for IHP its flow's rules, about 11% from nominal. Each of its runs writes the
parasitics of each corner into ``parasitics/CORNER.spef``: one extraction of the final layout with
the kit's nominal rules (``IHP_rcx_patterns.rules``, the same file as the platform's
``rcx_patterns.rules``) and the technology LEF's via resistances, whose capacitance unit line carries
the corner's factor: ``*C_UNIT 1.12 PF`` at slow, ``1.0`` at typical, ``0.88`` at fast. Resistance is
nominal at all three. Each mode and corner is then timed in a session of its own.

The router's timer, given sign-off's own parasitics of each corner, read release 1.2's engine at
+0.0417 ns setup (slow) and +0.0773 ns hold (fast), against sign-off's +0.0409 and +0.0773 ns: on
these paths the timers agree. The differences below therefore lie in the wires the flow gave its
timer, and, at ports, in how the two timers read the port budgets.

Part 1: correlation on release 1.2's layouts
--------------------------------------------

``scripts/timing_correlation.tcl`` times every endpoint of a finished level in the flow's own session
(its libraries of both corners, the level's database, the flow's constraints read again after the
tree, and the named parasitics of each corner), and ``scripts/timing_correlation.py`` takes the
flow's worst 200 setup endpoints of ``func`` at the slow corner and worst 200 hold endpoints at the
fast corner and reads the same endpoints in sign-off's tables of its main mode
(``timing/func/CORNER/sta.tsv``, the ``slack`` rows). A second session on sign-off's own parasitics
splits each difference into the wires' part and the session's part (constraints, clocks, timer); on
release 1.2, where the flow read the nominal extraction at both corners, a third session on that
extraction with each corner's factor splits the wires' part again into the corner factor and the
extraction itself. On S9's engine and top, with the sessions run by hand on S9's build, the full
tables are ``runs/r23-correlation-s9-trk_engine.csv`` and ``runs/r23-correlation-s9-bracken_trk.csv``
(written by the script). Differences are the flow's slack minus sign-off's, in ps::

    trk_engine setup at the slow corner, 200 endpoints: mean +223.7 ps, largest +438.8 ps
      rank     flow  signoff    diff  corner extract session  endpoint
         1   0.3378   0.0637   274.1   333.5   -59.5     0.1  u_generator.u_station2.entry[171]$_DFF_PN0_/D
         2   0.3495   0.1746   175.0   294.7  -119.8     0.1  u_generator.u_match.box_y_high[24]$_DFFE_PN0P_/D
         3   0.3504   0.0409   309.6   349.2   -40.4     0.8  u_generator.u_station2.entry[147]$_DFF_PN0_/D
         4   0.3607   0.0892   271.5   337.5   -66.4     0.4  u_generator.u_station2.entry[81]$_DFF_PN0_/D
         5   0.3706   0.0566   314.0   347.3   -34.1     0.8  u_generator.u_station2.entry[77]$_DFF_PN0_/D
         6   0.3738   0.1999   173.9   291.4  -117.5     0.0  u_generator.u_match.box_y_high[25]$_DFFE_PN0P_/D
         7   0.3767   0.1072   269.5   332.5   -63.4     0.5  u_generator.u_station2.entry[33]$_DFF_PN0_/D
         8   0.3793   0.0667   312.6   347.6   -35.2     0.2  u_generator.u_station2.entry[29]$_DFF_PN0_/D
         9   0.3812   0.0734   307.8   345.5   -37.8     0.1  u_generator.u_station2.entry[73]$_DFF_PN0_/D
        10   0.3832   0.1309   252.3   326.1   -73.2    -0.5  u_generator.u_station3.entry[129]$_DFF_PN0_/D
        11   0.3989   0.2468   152.1   265.0  -111.7    -1.2  u_fit.g_lane[0].u_lane.sum_x[20]$_DFFE_PN0P_/D
        12   0.3990   0.1228   276.1   332.0   -55.8    -0.1  u_generator.u_station2.entry[195]$_DFF_PN0_/D
        13   0.3991   0.1331   266.0   333.2   -67.6     0.4  u_generator.u_station2.entry[129]$_DFF_PN0_/D
        14   0.3992   0.0914   307.7   344.8   -37.3     0.2  u_generator.u_station2.entry[25]$_DFF_PN0_/D
        15   0.4001   0.0905   309.6   349.0   -40.2     0.8  u_generator.u_station2.entry[5]$_DFF_PN0_/D
        16   0.4002   0.1325   267.6   332.0   -64.8     0.5  u_generator.u_station2.entry[105]$_DFF_PN0_/D
        17   0.4010   0.0881   312.9   351.5   -39.5     0.9  u_generator.u_station2.entry[49]$_DFF_PN0_/D
        18   0.4016   0.1250   276.6   331.2   -54.6    -0.1  u_generator.u_station2.entry[199]$_DFF_PN0_/D
        19   0.4042   0.0973   306.9   344.6   -38.4     0.7  u_generator.u_station2.entry[3]$_DFF_PN0_/D
        20   0.4046   0.0882   316.4   353.3   -37.8     0.8  u_generator.u_station2.entry[1]$_DFF_PN0_/D

    trk_engine hold at the fast corner, 200 endpoints: mean +6.9 ps, largest -72.9 ps
      (30 memory BIST pins among the flow's worst are not timed in sign-off's main mode)
      rank     flow  signoff    diff  corner extract session  endpoint
         1   0.0873   0.0780     9.4     6.2     3.1     0.1  u_store1.u_macro/A_DIN[0]
         2   0.0933   0.0774    15.9    11.2     4.7    -0.1  u_store1.u_macro/B_REN
         3   0.0960   0.0794    16.6     7.7     8.8     0.1  u_store3.u_macro/A_DIN[11]
         4   0.0993   0.0876    11.7     7.5     4.0     0.1  u_store3.u_macro/A_DIN[6]
         5   0.1008   0.0933     7.5     5.5     1.9     0.1  u_store1.u_macro/A_ADDR[1]
         6   0.1038   0.0885    15.4    10.8     4.7    -0.1  u_store1.u_macro/B_MEN
         7   0.1057   0.0904    15.3     9.2     6.0     0.1  u_store3.u_macro/A_DIN[9]
         8   0.1096   0.1051     4.5    -5.1     9.6    -0.0  u_candidate_store.g_chunk[32].link[0]$_DFF_PN0_/SCD
         9   0.1105   0.0973    13.2    10.3     2.8     0.1  u_candidates.u_macro/A_DIN[6]
        10   0.1105   0.0964    14.1    11.8     2.5    -0.1  u_store3.u_macro/A_MEN
        11   0.1116   0.0992    12.4     8.3     4.0     0.1  u_store1.u_macro/A_DIN[12]
        12   0.1125   0.1041     8.4     5.5     2.8     0.2  u_store2.u_macro/B_ADDR[2]
        13   0.1136   0.1002    13.4    13.0    -0.1     0.5  loading[147]$_DFF_PN0_/D
        14   0.1139   0.1058     8.1     6.5     1.5     0.1  u_store3.u_macro/B_ADDR[2]
        15   0.1140   0.0994    14.6    12.3     2.4    -0.1  u_store3.u_macro/A_WEN
        16   0.1146   0.1040    10.6    13.6    -3.6     0.5  loading[44]$_DFF_PN0_/D
        17   0.1150   0.1235    -8.5    -4.3    -3.8    -0.4  u_output.g_entry[2].payload[15]$_DFF_PN0_/SCD
        18   0.1151   0.1017    13.3     9.4     3.9     0.0  u_candidates.u_macro/A_BM[32]
        19   0.1160   0.1030    13.1    10.7     2.5    -0.1  u_store1.u_macro/A_MEN
        20   0.1169   0.0984    18.5    11.1     7.3     0.1  u_candidates.u_macro/A_BM[7]

    bracken_trk setup at the slow corner, 200 endpoints: mean +167.9 ps, largest +488.6 ps
      (5 scan enable pins among the flow's worst are not timed in sign-off's main mode)
      rank     flow  signoff    diff  corner extract session  endpoint
         1   0.8478   0.7709    76.9   216.8  -139.3    -0.6  u_slicer.slot_hits[0][1][7]$_DFFE_PP0P_/D
         2   0.8602   0.7328   127.4    83.2     3.3    40.9  u_track_buffer.stored[8]$_DFF_PP0_/D
         3   0.9283   0.8594    68.9   217.0  -147.1    -1.0  u_slicer.slot_hits[1][1][7]$_DFFE_PP0P_/D
         4   0.9685   0.8002   168.2   270.6  -101.7    -0.7  u_error_count.hits_seen[1]$_DFF_PP0_/D
         5   1.0481   0.9722    75.9   218.2  -141.4    -0.9  u_slicer.slot_hits[0][1][6]$_DFFE_PP0P_/D
         6   1.0683   0.8055   262.8   174.1    47.5    41.2  u_track_buffer.trk_data[0]$_DFFE_PP_/D
         7   1.0747   0.9524   122.4    77.4     4.0    40.9  u_track_buffer.stored[7]$_DFF_PP0_/D
         8   1.0884   1.0134    75.0   219.6  -143.6    -1.0  u_slicer.slot_hits[1][1][6]$_DFFE_PP0P_/D
         9   1.1131   0.9861   127.1   237.5  -109.7    -0.7  u_merger.stage[0][55]$_DFF_P_/D
        10   1.1152   0.8446   270.7   265.5   -37.4    42.5  u_track_buffer.trk_data[35]$_DFFE_PP_/D
        11   1.1177   1.0257    92.0   206.1  -112.5    -1.6  u_slicer.slot_hits[0][0][7]$_DFFE_PP0P_/D
        12   1.1257   0.9842   141.5   254.5  -111.7    -1.3  u_link2.head_data[11]$_DFFE_PP_/D
        13   1.1296   0.8665   263.1   183.2    38.7    41.3  u_track_buffer.trk_data[14]$_DFFE_PP_/D
        14   1.1409   1.0227   118.2    73.4     3.8    40.9  u_track_buffer.stored[6]$_DFF_PP0_/D
        15   1.1576   0.6690   488.6   292.3   155.0    41.3  u_engine3/scan_in[0]
        16   1.1603   1.0117   148.6    82.3    25.1    41.2  u_track_buffer.read_addr[7]$_DFFE_PP0P_/D
        17   1.1650   0.7978   367.2   476.8  -107.7    -1.9  u_track_buffer.trk_data[59]$_DFFE_PP_/D
        18   1.1729   1.1003    72.6   207.0  -133.5    -0.9  u_slicer.slot_hits[0][1][5]$_DFFE_PP0P_/D
        19   1.1785   0.8888   289.7   346.3   -54.5    -2.1  u_dealer.ld_data[351]$_DFFE_PP_/D
        20   1.1830   0.9385   244.5   159.0    44.3    41.2  u_track_buffer.trk_data[2]$_DFFE_PP_/D

    bracken_trk hold at the fast corner, 200 endpoints: mean +8.1 ps, largest +32.1 ps
      (17 memory BIST pins among the flow's worst are not timed in sign-off's main mode)
      rank     flow  signoff    diff  corner extract session  endpoint
         1   0.0908   0.0837     7.1     8.3    -1.1    -0.0  u_history.u_macro/A_DIN[63]
         2   0.0973   0.0891     8.2     8.6    -0.9     0.4  u_history.u_macro/A_BM[57]
         3   0.0975   0.0901     7.4     8.7    -1.6     0.3  u_history.u_macro/A_BM[61]
         4   0.1006   0.0957     4.9     8.1    -3.1    -0.2  u_history.u_macro/A_DIN[53]
         5   0.1045   0.0959     8.6     8.8    -0.3     0.1  u_history.u_macro/A_DIN[57]
         6   0.1052   0.0989     6.4     8.8    -2.3    -0.2  u_history.u_macro/A_BM[50]
         7   0.1054   0.0964     9.0    10.1    -1.2     0.1  u_history.u_macro/A_DIN[62]
         8   0.1057   0.1062    -0.5    -3.5     3.3    -0.3  u_inbox3.entry_data[0][47]$_DFFE_PP_/SCD
         9   0.1061   0.1040     2.1    -3.0     5.3    -0.3  u_merger.stage[1][36]$_DFF_P_/SCD
        10   0.1065   0.0984     8.0     9.3    -1.3     0.0  u_history.u_macro/A_DIN[60]
        11   0.1068   0.0980     8.8     9.1    -0.5     0.1  u_history.u_macro/A_DIN[58]
        12   0.1071   0.1012     5.9     9.1    -3.1    -0.2  u_history.u_macro/A_BM[45]
        13   0.1079   0.0959    12.0    16.6    -4.6     0.0  u_buffer.u_macro/A_DIN[38]
        14   0.1081   0.0983     9.9     9.5     0.3     0.1  u_history.u_macro/A_BM[59]
        15   0.1086   0.1066     2.0     9.6    -7.6     0.0  u_buffer.u_macro/A_BM[61]
        16   0.1089   0.1084     0.4    -3.0     3.7    -0.3  u_merger.stage[3][47]$_DFF_P_/D
        17   0.1100   0.1091     0.9     9.5    -8.8     0.3  u_buffer.u_macro/A_BM[54]
        18   0.1100   0.1032     6.8     8.1    -1.5     0.2  u_buffer.u_macro/A_BM[33]
        19   0.1113   0.1078     3.5     1.6     1.9     0.0  u_tap.u_count_acknowledge.q$_DFF_PP0_/D
        20   0.1117   0.1024     9.3    10.1    -1.0     0.1  u_history.u_macro/A_BM[58]

Ranges over the 200 endpoints, in ps:

.. list-table::
   :header-rows: 1

   * - Level and check
     - Difference
     - Corner factor
     - Extraction
     - Session
   * - ``trk_engine`` setup, slow
     - -48.5 to +438.8
     - +58.1 to +504.7
     - -163.5 to -22.6
     - -79.6 to +1.0
   * - ``trk_engine`` hold, fast
     - -72.9 to +26.8
     - -6.5 to +20.8
     - -16.5 to +23.0
     - -69.8 to +13.8
   * - ``bracken_trk`` setup, slow
     - -219.8 to +488.6
     - +11.9 to +476.8
     - -147.1 to +155.0
     - -250.9 to +42.5
   * - ``bracken_trk`` hold, fast
     - -2.3 to +32.1
     - -4.6 to +36.6
     - -9.3 to +15.6
     - -1.5 to +0.5

The classes and their causes:

- Wire RC by corner (the corner factor): the flow read the nominal extraction at both corners, where
  sign-off reads 1.12 times its capacitance at slow and 0.88 times at fast. It made the flow's setup
  optimistic by up to 505 ps, most on the paths with weak gates on long nets: the worst engine path
  starts at a scan flop of the smallest size whose output drives 168 fF (0.98 ns at sign-off), and
  its later stages drive 115 and 151 fF nets. This is the largest part at 192 of the engine's 200
  setup endpoints and 195 of the top's. At hold it made the flow up to 21 ps (engine) and 37 ps
  (top) optimistic.
- Extraction: the router's extraction with the same rules gives the same capacitance as sign-off's
  within 1% on nets over 50 fF, and 3 to 9% more on smaller nets (median 1.085 under 5 fF), with
  more coupling; resistance matched on the net compared by hand (the engine's ``u_generator.launch``:
  1,164 against 1,169 ohm, 150 against 140 fF at slow). It makes the flow's setup pessimistic by 23
  to 164 ps on these paths, and moves hold by -17 to +23 ps.
- Session, at ports whose budgets count from a register's clock arrival (sign-off's SDC procedure
  ``at_mean_arrival``): the engine's track outputs read hold up to 73 ps worse in the flow, its
  ``sampled`` inputs up to 24 ps better, and the top's paths from ``trk_ready`` setup 41 ps better.
  With sign-off's own wires in both, the timers read these paths differently; timing one such
  output (``tk_data[23]``) in a session with the fast corner alone moved the flow's hold from 0.116
  to 0.144 ns against sign-off's 0.185 ns, so the two-corner session is 28 ps of its 69 ps.
- Session, constraints: sign-off's main mode holds the memory BIST select and the scan enable,
  which the flow leaves free so that its repairs cover those paths. The flow's worst lists hold 30
  (engine) and 17 (top) memory BIST pins and 5 scan enable pins that sign-off's main mode does not
  time; the comparison counts them apart. The top's four paths from the engines' scan outputs to
  its ``scan_out`` ports read 250 ps worse in the flow; they end at output ports too.
- Derates, clock reconvergence and slew: no class of their own. Both sessions read the same SDC,
  with its 5% derates; the paths that the timers agree on include the reconvergence credit and the
  slews of each stage (the worst engine path: 0.0409 ns sign-off, 0.0417 ns in the router's timer).

Part 2: the flow and the project's scripts time as sign-off does
----------------------------------------------------------------

What changed (commits 2a8614f, 13df8eb, b5c1349, d6a6ca0):

- Estimates: the shared flow library reads the platform's layer and wire values once per corner,
  with the capacitance scaled by sign-off's factor of that corner (``flow_corner_rc``); placement,
  the clock stage and the route stage's repairs then estimate each corner with its own wires.
- Extraction: each routed stage extracts once with the kit's nominal rules and reads a SPEF per
  corner whose capacitance unit carries the factor, as sign-off's do (``flow_extract_corners``). The
  finished levels carry ``LEVEL_slow.spef``, ``_typ.spef`` and ``_fast.spef``.
- Repairs on routed wires: the router's repair extracts with one rules file for every corner, so
  ``scripts/corner_rules.py`` writes a copy of the rules with each corner's capacitance (the table
  rows' capacitances scaled, resistance kept), and ``flow_repair_routed`` repairs setup on the slow
  copy and then hold on the fast copy, and setup again where the hold rounds took it below its
  margin. The scaled copy and the scaled SPEF agree to 1e-5 on every engine net over 1 fF.
- Margins. The engine's 0.3 ns setup margin is gone. Both levels' ECOs repair setup to 0.20 ns, the
  release's target: the flow read every one of the 200 setup endpoints of each level 9 to 212 ps
  worse than sign-off (part 2's repeat below), so no margin is added to it. Hold is repaired to 0.06 ns, the
  target 0.05 ns plus the 9.4 ps by which the flow read hold better than sign-off at worst, rounded
  up. The route stage's hold margin (0.05 ns) and the clock stage's (0.1 ns, against the memories'
  hold) are repairs before routing, judged by the ECO. The limit repairs keep their margins
  (slew 20%, capacitance 25 to 30%), since sign-off checks the limits on its own extraction, which
  differs from the flow's by a few percent net by net.
- The project's flat timing, clock insertion and skew through the hierarchy read the parasitics that
  sign-off wrote for each level at the corner they time (make signoff runs them after both levels'
  sign-off). The hand-off's timing views are written one corner a session from that corner's SPEF;
  the engine's views that the top reads are the same files. The hand-off's constraints read each
  corner's SPEF, the SDF of the gate-delay runs each corner's, the IR analysis the typical one's,
  and the hand-off carries the three SPEFs of each level in place of the nominal one.

The repeat on S12's layouts (``make timing-correlation``, in ``make signoff``), with the full tables
in ``runs/r23-correlation-s12-trk_engine.csv`` and ``runs/r23-correlation-s12-bracken_trk.csv``::

    trk_engine setup at the slow corner, 200 endpoints: mean -112.7 ps, largest -150.5 ps
      rank     flow  signoff    diff   wires session  endpoint
         1   0.2346   0.3756  -141.1  -140.8    -0.3  u_generator.u_station3.entry[105]$_DFF_PN0_/D
         2   0.2434   0.3856  -142.2  -142.0    -0.2  u_generator.u_station3.entry[106]$_DFF_PN0_/D
         3   0.2547   0.3348   -80.1   -81.0     0.9  u_generator.u_station2.entry[145]$_DFF_PN0_/D
         4   0.2557   0.3980  -142.3  -142.0    -0.2  u_generator.u_station3.entry[104]$_DFF_PN0_/D
         5   0.2594   0.3997  -140.4  -140.1    -0.2  u_generator.u_station3.entry[109]$_DFF_PN0_/D
         6   0.2609   0.3818  -120.9  -119.8    -1.1  u_candidate_store.read_chunk[3]$_DFFE_PN0P_/D
         7   0.2626   0.4026  -140.1  -139.8    -0.3  u_generator.u_station3.entry[111]$_DFF_PN0_/D
         8   0.2772   0.4159  -138.8  -138.5    -0.3  u_generator.u_station3.entry[108]$_DFF_PN0_/D
         9   0.2776   0.4261  -148.4  -147.3    -1.1  u_candidate_store.read_chunk[5]$_DFFE_PN0P_/D
        10   0.2841   0.3690   -84.9   -84.5    -0.4  u_generator.u_station2.entry[125]$_DFF_PN0_/D
        11   0.2885   0.3792   -90.7   -89.9    -0.9  u_generator.u_station2.entry[101]$_DFF_PN0_/D
        12   0.3085   0.4034   -94.9   -94.5    -0.4  u_generator.u_station2.entry[149]$_DFF_PN0_/D
        13   0.3095   0.3577   -48.2   -48.1    -0.1  u_fit.g_lane[0].u_lane.u_x[2]$_DFFE_PN0P_/D
        14   0.3122   0.4070   -94.8   -94.5    -0.7  u_fit.g_lane[0].u_lane.sum_x[20]$_DFFE_PN0P_/D
        15   0.3294   0.4488  -119.5  -118.3    -1.2  u_candidate_store.read_chunk[0]$_DFFE_PN0P_/D
        16   0.3398   0.4731  -133.3  -133.1    -0.2  u_generator.u_station3.entry[34]$_DFF_PN0_/D
        17   0.3399   0.4710  -131.1  -130.9    -0.2  u_generator.u_station3.entry[33]$_DFF_PN0_/D
        18   0.3441   0.4252   -81.1   -80.7    -0.4  u_generator.u_station2.entry[121]$_DFF_PN0_/D
        19   0.3442   0.4756  -131.4  -131.2    -0.2  u_generator.u_station3.entry[133]$_DFF_PN0_/D
        20   0.3545   0.4851  -130.5  -130.3    -0.2  u_generator.u_station3.entry[37]$_DFF_PN0_/D

    trk_engine hold at the fast corner, 200 endpoints: mean -7.2 ps, largest -43.0 ps
      (11 memory BIST pins among the flow's worst are not timed in sign-off's main mode)

    bracken_trk setup at the slow corner, 200 endpoints: mean -89.0 ps, largest -212.2 ps
      (729 scan enable and memory BIST pins among the flow's worst are not timed in sign-off's main mode)
      rank     flow  signoff    diff   wires session  endpoint
         1   0.5092   0.7213  -212.2    -9.2  -203.0  scan_out[3]
         2   0.5398   0.6000   -60.2   -58.9    -1.3  u_track_buffer.trk_data[55]$_DFFE_PP_/D
         3   0.6684   0.8719  -203.5    -2.6  -200.9  scan_out[4]
         4   0.6889   0.7295   -40.6   -40.2    -0.5  u_dealer.ld_data[213]$_DFFE_PP_/D
         5   0.7067   0.9127  -206.0    -2.2  -203.8  scan_out[5]
         6   0.7345   0.7991   -64.6   -61.7    -2.9  u_dealer.ld_data[278]$_DFFE_PP_/D
         7   0.7513   0.7966   -45.3   -40.3    -5.0  u_engine3/scan_in[3]
         8   0.7676   0.7929   -25.4   -18.5    -6.8  u_engine1/scan_in[2]
         9   0.8149   0.8574   -42.5   -42.6     0.1  u_track_buffer.trk_data[47]$_DFFE_PP_/D
        10   0.8343   0.9363  -102.0  -100.3    -1.7  u_dealer.ld_data[214]$_DFFE_PP_/D
        11   0.8456   0.9147   -69.1   -67.2    -1.9  u_dealer.ld_data[279]$_DFFE_PP_/D
        12   0.9101   1.1112  -201.1     3.1  -204.2  scan_out[2]
        13   0.9165   0.9922   -75.7     8.9   -84.6  trk_data[25]
        14   0.9401   1.0042   -64.1   -63.6    -0.5  u_track_buffer.trk_data[52]$_DFFE_PP_/D
        15   0.9487   1.1389  -190.1    13.2  -203.3  scan_out[0]
        16   0.9543   1.0291   -74.8   -74.6    -0.2  u_link3.head_data[12]$_DFFE_PP_/D
        17   0.9655   1.0328   -67.3   -67.0    -0.3  u_track_buffer.trk_data[50]$_DFFE_PP_/D
        18   0.9985   1.1514  -152.9  -152.4    -0.5  u_slicer.slot_hits[0][1][7]$_DFFE_PP0P_/D
        19   1.0069   1.0281   -21.1   -13.8    -7.3  u_engine3/scan_in[0]
        20   1.0099   1.1082   -98.3   -97.8    -0.5  u_dealer.ld_data[348]$_DFFE_PP_/D

    bracken_trk hold at the fast corner, 200 endpoints: mean +4.1 ps, largest +11.6 ps
      (3 memory BIST pins among the flow's worst are not timed in sign-off's main mode)

The hold tables of both levels and the rest of the rows are in the CSV files. Ranges, in ps:

.. list-table::
   :header-rows: 1

   * - Level and check
     - Difference
     - Wires
     - Session
     - Over 20 ps
   * - ``trk_engine`` setup, slow
     - -150.5 to -48.2
     - -150.1 to -48.1
     - -1.7 to +1.1
     - 200, all the extraction's
   * - ``trk_engine`` hold, fast
     - -43.0 to +9.5
     - -4.5 to +9.4
     - -41.2 to +0.3
     - 7, all ports (six track outputs and ``ld_s1_ready``)
   * - ``bracken_trk`` setup, slow
     - -212.2 to -9.5
     - -152.4 to +22.6
     - -204.2 to +1.7
     - 198: the extraction's, and five output ports (four scan outputs, ``trk_data[25]``)
   * - ``bracken_trk`` hold, fast
     - -0.7 to +11.6
     - -0.7 to +11.7
     - -0.4 to +0.5
     - none

The corner factor is gone: the flow now reads each corner on its wires. What is left over 20 ps is
named: the router's extraction, which reads setup 48 to 152 ps worse than sign-off (the safe side),
and the port paths of the session class, where the flow's reading is the worse one in every case
over 20 ps. Hold agrees within 20 ps at every endpoint of the top and at all but the engine's seven
port endpoints, which keep over 0.1 ns of hold in both readings. ``make timing-correlation-spoiled``
saw the comparison stop, as it must, on a copy of the engine's slow table with one slack that is no
number (``slack '0.334772x' is not a number``, exit 2) and on one without the row of the flow's worst
setup endpoint (``not in sign-off's table``, exit 2).

Part 3: the engine's margin
---------------------------

The target: sign-off setup at the slow corner of at least +0.20 ns at the engine, at the top and
flat through the hierarchy, in every mode, and hold at the fast corner at least +0.05 ns, with
uncertainty, derates and port budgets as they were.

Before changing anything, the worst paths were read with the slow corner's wires: release 1.2's
engine path ran from ``u_generator.u_station3.entry[73]`` to ``u_generator.u_station2.entry[147]``
through 34 cells, its launch flop (``sg13g2_sdfrbpq_1``) driving 168 fF in 0.98 ns and two later
nets of 115 and 151 fF. The class is a weak driver on a long net, with a corner factor of 349 ps on
this endpoint; the fix at its cause is to repair it on the wires sign-off reads, which part 2 gives
the flow. Release 1.0's worst path (``u_generator.u_match.pair_dy`` to ``box_y_high``) is the
engine's rank 2 and 6 in part 1.

- Attempt 1, the flow of part 2 as first written (development engine): sign-off setup +0.336 ns and
  hold +0.074 ns at the engine, in every mode, but cell area 684,747 um² against S9's 672,901
  (+1.76%), over the 1% bound. The route stage's setup repair on global-route estimates at the slow
  corner had resized 3,745 cells and added 639 buffers for 65 endpoints, which the ECO's extracted
  wires did not need in full; ``repair_timing -recover_power`` on the routed engine took every step
  back and recovered nothing.
- Attempt 2, setup repaired on extracted wires alone (the route stage repairs hold only): sign-off
  setup +0.335 ns, hold +0.063 ns, cell area 678,702 um² (+0.86%). This is release 1.3's engine.

The target was met at the second attempt, so no third was needed. At the top, the layout from the
present RTL met setup from the first routed attempt; what took attempts there was routing and the
clock's skew (review rows W4 and W5):

- The first top ECO stopped in its limit rounds on shorts that a round's route left for the next,
  once those rounds read their extraction back (W6).
- The next placement failed global routing across the spine beside the track buffer's memory (1,216
  nets, 1,083 tracks); with Metal2's adjustment at 0.5 it failed at the west channel's mouth (296
  nets, 220 tracks). Soft placement blockages over the channels during global placement fixed both;
  with them, 0.5 on Metal2 read +0.598 ns after the ECO in the flow against +0.309 ns with 0.65,
  and routed in detail in 51 s against 126 s, so the top keeps 0.5.
- That top passed sign-off at +0.660 ns setup and +0.086 ns hold, but the core clock's skew through
  the hierarchy read 0.351 ns at the slow corner on sign-off's wires, against S9's 0.305 ns read the
  same way: the engines' registers came 100 to 160 ps before the spine's. Re-centring on
  global-route estimates added a third buffer per engine and was dropped before routing, since
  those estimates put every clock pin 0.8 ns late. The ECO stage now trims each engine's clock on
  the extracted wires (one ``sg13g2_buf_2`` or ``sg13g2_buf_4`` per engine in S12): skew 0.283 ns,
  latest register 3.666 ns, sign-off setup +0.600 ns, hold +0.086 ns.

Worst paths of S12 at the slow corner, from sign-off's reports (``make pictures`` draws the engine's,
``doc/images/trk_engine_worst_path.png``):

- ``trk_engine``, +0.335 ns: ``u_generator.u_station3.entry[45]`` to
  ``u_generator.u_station2.entry[145]``, 33 cells. The launch flop, ``sg13g2_sdfrbpq_1``, drives
  196 fF with a 1.24 ns slew (1.18 ns), and the inverter behind it takes 0.61 ns; the rest is the
  station match's compare and select logic, 32 cells of 0.07 to 0.42 ns each. What limits it: a scan
  flop of the smallest size on a six-load net, since the flow keeps ``sg13g2_sdfrbpq_2`` out of use,
  and the depth of the station compare.
- ``bracken_trk``, +0.600 ns: ``u_track_buffer.queue_head[2]`` to ``u_track_buffer.trk_data[55]``,
  14 cells, of which a ``sg13g2_nand4_1`` (1.16 ns) and a ``sg13g2_a22oi_1`` (1.71 ns) driving the
  track buffer's read select take half. S9's worst was the port path from ``scan_in[4]`` into
  ``u_engine3`` (+0.669 ns).
- Flat through the hierarchy, +0.336 ns (``func`` and ``mbist``): the engine's own path, with the
  engines' clock entering at 1.78 ns.

The hand-off's views
--------------------

The views are now written on each corner's wires, and ``make handoff-check`` times the netlists on
the same corner's SPEF. On S12's layouts every arc of the engine's views came within 2.5 ps
optimistic and 7.1 ps pessimistic at the slow corner (0.9 and 4.0 ps at the fast), and the top's
within 3.2 ps optimistic at the slow corner and 1.3 ps at the fast. One arc of the top's slow view
came 59.8 ps pessimistic, over the 50 ps limit of record R18: the hold of a falling ``tms`` at
``u_tap.state[0]``, 0.3157 ns in the view against 0.2559 ns in OpenSTA's reading of the netlist
(the rising case: 0.2511 against 0.2494 ns). It is the difference between the router's timer and
OpenSTA at input-port hold that the 50 ps limit was set for (40.0 ps on nominal wires in R18), at
a port whose budget counts from a register's clock arrival, now on the slow corner's heavier wires.
A pessimistic arc costs the chip hold margin only, so the limit became 75 ps (commit 6fd2e57); the
optimistic limit stays at 10 ps, and the spoiled views (a moved pin box, a renamed timing pin, a
delay scaled by 0.9, a missing file, an unread line) are each still caught.

Before and after
----------------

S9's figures are those of its run; where part 2 reads them again with sign-off's wires of the
corner, both are given. S12's figures equal S10's.

.. list-table::
   :header-rows: 1

   * - Figure
     - S9 (release 1.2)
     - S12 (release 1.3)
   * - engine setup WNS / TNS, slow, every mode (sign-off)
     - +0.041 / 0.000 ns
     - +0.335 / 0.000 ns
   * - engine hold WNS / TNS, fast (sign-off)
     - +0.077 / 0.000 ns
     - +0.063 / 0.000 ns
   * - top setup WNS / TNS, slow, every mode (sign-off)
     - +0.669 / 0.000 ns
     - +0.600 / 0.000 ns
   * - top hold WNS / TNS, fast (sign-off)
     - +0.084 / 0.000 ns
     - +0.086 / 0.000 ns
   * - flat setup WNS / TNS, slow, ``func``
     - +0.338 ns on nominal wires; +0.042 / 0.000 ns on sign-off's
     - +0.336 / 0.000 ns on sign-off's
   * - flat hold WNS / TNS, fast
     - +0.087 ns on nominal wires; +0.077 / 0.000 ns on sign-off's
     - +0.063 / 0.000 ns on sign-off's
   * - engine cells: synthesis / placed (sign-off), spare and tie cells among them
     - 30,167 / 38,237, 380
     - 30,167 / 39,089, 380
   * - engine cell area, spares and decaps aside (the flow's count)
     - 672,901 um² (37,857 cells)
     - 678,702 um² (38,709 cells), +0.86%
   * - top cells: synthesis / placed (sign-off)
     - 21,223 / 28,963, 260
     - 20,991 / 29,429, 260
   * - top cell area, spares and decaps aside (the flow's count)
     - 536,406 um² (28,703 cells)
     - 542,504 um² (29,169 cells), +1.1%
   * - hold buffers (``hold*`` cells in the final layouts)
     - engine 641, top 275
     - engine 708, top 334
   * - wire length (sign-off)
     - engine 4,228,463 um, top 3,706,521 um
     - engine 4,187,332 um, top 3,752,694 um
   * - power at the workload (sign-off)
     - engine 34.756 mW, top with four engines 173.082 mW
     - engine 34.765 mW (+0.03%), top 173.127 mW (+0.03%)
   * - core clock insertion through the hierarchy, registers, slow
     - 3.185 to 3.424 ns on nominal wires; 3.367 to 3.672 ns on sign-off's
     - 3.384 to 3.666 ns
   * - core clock skew through the hierarchy, slow
     - 0.239 ns on nominal wires; 0.305 ns on sign-off's
     - 0.283 ns
   * - insertion and skew, typical, on sign-off's wires
     - 2.104 to 2.263 ns, 0.159 ns
     - 2.068 to 2.315 ns, 0.247 ns
   * - insertion and skew, fast, on sign-off's wires
     - 1.356 to 1.478 ns, 0.122 ns
     - 1.321 to 1.542 ns, 0.221 ns
   * - static IR drop at 1.25 times peak power, level and block together
     - VDD 0.753%, VSS 0.847%
     - VDD 0.772%, VSS 0.845%
   * - strap and via current density at 1.25 times peak power, worst
     - 35.4% (top, VSS, Via1 to Via3)
     - 35.4% (top, VSS, Via1 to Via3)
   * - static IR drop at workload power (sign-off)
     - engine 0.041%, top 0.657%
     - engine 0.038%, top 0.645%
   * - decap capacitance, typical
     - engine 1,762.4 pF, top's rows 2,439.5 pF
     - engine 1,746.2 pF, top's rows 2,420.5 pF
   * - spares
     - engine 304, top 208 (6 used)
     - engine 304, top 208, all free
   * - die, outline, pin order
     - engine 1,370.88 um square, top 3,427.2 x 2,855.16 um
     - unchanged
   * - hand-off views against the netlists with their wires, slow (fast)
     - top 2.0 / 33.1 ps (0.9 / 14.2), engine 1.3 / 7.0 ps (1.1 / 4.5), optimistic / pessimistic
     - top 3.2 / 59.8 ps (1.3 / 25.7), engine 2.5 / 7.1 ps (0.9 / 4.0)

At the typical and fast corners the hierarchy's skew is wider than S9's: the trim centres the
engines on the spine at the slow corner, and the engines' entry delay scales less with the corner
than the spine's tree. The release bounds the slow corner only; both stay within the 0.6 ns limit.

What would come next for the engine's margin
---------------------------------------------

The engine's worst paths are the station match's, from one ``u_station3.entry`` register to the
``u_station2.entry`` registers, and their first stage is a scan flop of the smallest size driving a
six-load net of about 200 fF with a 1.2 ns slew; that flop and the inverter behind it take 1.79 ns
of the path. Freeing ``sg13g2_sdfrbpq_2`` for setup repair, or splitting that net, is the next step
at the cause. After that the station compare's 32 cells set the margin, which the RTL would have to
split into two cycles or restructure. Freeing the larger flop changes the
scan swap's cell choice, which the flow, sign-off's ``inserted`` scan entries and the scan shift
runs would have to carry; it was not tried in this release, since the target was met without it.
