R32: The hit stores' spacing in every engine; runs DR1, S30, S31 and P16
=========================================================================

Every engine of both products stacked its station 3 and station 2 hit stores edge to edge, and the
kit's rules between the two stores' own shapes were broken along the whole edge in every engine.
Sign-off passed every level, since it reads the kit's memories as black boxes. Commit 78174ba sets
the two stores one row height apart, commit ef253a8 adds a check of the kit's rules between macros
that stand close together, and commit d642b99 mends the scan stitching, which the new engine views
stopped at the standard top. All four levels were laid out again and signed off.

The fault
---------

The engine's floorplan stacks its memories against the west edge: station 1's store, band A,
station 3's store (mirrored, pins north), station 2's store (pins south), band B and the candidate
store. Station 3 stood on station 2, so the two stores met along their pinless edges, 702.83 um
long. Each store draws NWell 0.005 um and Metal2 0.03 um inside that edge (in the bit array's tap
and corner cells), so the two left 0.01 um of NWell space and 0.06 um of Metal2 space, under the
kit's 0.62 um (NW.b, NWell of one net) and 0.21 um (M2.b). The standard engine's stores met at
y = 748.44 um and the HD engine's at y = 1,024.38 um, and each top holds four engines, mirrored.

Sign-off's DRC runs the kit's main deck and its extra rules on each level's GDS, with the kit's
memories (and at the top the engines) as black boxes: their pins are compared, and the wiring's
spacing to their metal is checked, but not the shapes that two of them make together. Runs S27 and
S29 passed every level with the stores edge to edge.

The check
---------

``make macro-pair-drc`` (``scripts/macro_pair_drc.py``) reads each level's final GDS and lists every
instance of a kit memory, at any depth, and at the top every engine. For each pair within 20 um of
each other it cuts a window: the span that the two share, with 10 um into each macro and the gap
between them, widened by the gap and 10 um at both ends. It writes the window flat three times, with
both macros, without the first and without the second (the rest of the window, cells and wiring, in
all three), and runs the kit's main deck (``ihp-sg13g2.drc``) and its extra rules
(``sg13g2_maximal.drc``) on each in flat mode, one thread a run. A marker that the window with both
macros has and neither of the other two has is a fault that the pair makes, and fails the check.
In S30 the standard engine's window with both stores has 2,433 markers of the main deck and 2,234
of the extra rules, and each shows in one of the other two windows as well: the cut makes markers
where it crosses shapes at the window's edges, and a fault inside one macro or between a macro and
the wiring shows with the other macro out. A deck that does not reach its end, leaves no report or
names fewer rules than the decks have (100 and 30), and a level with no macro, fail the check. ``make signoff`` runs it at both levels of the
product, and its summary line goes into the sign-off summary.

What it does not cover: macros more than 20 um apart, rules that reach farther than the window
(the latch-up and density rules read larger areas and are not judged in a cut window), and a macro
against the standard cells or the wiring, which sign-off judges at the metal and which the rows'
6 um keep-out around every macro holds apart at the wells. The design review's row N1 states the
finding.

Run DR1 is the check on commit 2c8f459's layouts, each built in a checkout of that commit from its
sources (``NUM_CORES=8`` for the standard engine, 6 for its top, 4 for the HD engine). The standard
engine's flow figures at every stage, and its power at the workload in a sign-off power run on it
(18.380 mW), equal S27's. The check fails where the stores met, and nowhere else:

.. list-table:: Run DR1, the layouts of commit 2c8f459
   :header-rows: 1

   * - Level
     - Pairs within 20 um
     - Main deck, markers made by a pair
     - Extra rules
     - Verdict
   * - ``trk_engine``
     - 1 (station 2 and station 3, 0.000 um apart)
     - 1,038: NW.b 4, M2.b 1,034, along y = 748.41 to 748.47 um
     - none
     - FAIL
   * - ``bracken_trk``
     - 4 (the same pair in each engine)
     - 4,152: the engine's 1,038 in each engine, e.g. NW.b at (2,679.25, 660.235) um
     - none
     - FAIL
   * - ``trk_engine_hd``
     - 1 (station 2 and station 3, 0.000 um apart)
     - 1,038: NW.b 4, M2.b 1,034, along y = 1,024.35 to 1,024.41 um
     - none
     - FAIL

The HD top of commit 2c8f459 was not built for DR1; each of its engines holds the HD engine's GDS.

The mend
--------

Station 3's store now stands one row height (3.78 um) above station 2's, on the row grid. Station 2,
everything south of it and the pins stay where they were, and band A gives up the row; rows stay
6 um clear of every macro as before, so the gap holds no row. The floorplan's utilization does not
change (50.70% at the standard engine, 52.0% at HD). The specification's Floorplan section states
the gap and its reason.

With the new engine views, the standard top's placement stopped in the scan stitching: one of the
seven ``core_clk`` strips held only engine chain segments and the first stage of
``u_link1.u_write_pointer``'s synchronizer, which may feed neither a block's scan input nor a
chain's end. The strips are now cut first, and a strip without a plain flop hands such flops to the
next strip (commit d642b99). In S30 this moved that one flop from strip 6 to strip 7; the HD top
needed no move.

Runs
----

- S30: ``make NUM_CORES=8 signoff SIGNOFF_ARGS=--record`` of commit ef253a8, the standard levels,
  in the working checkout, whose build folder held the stage folders of these layouts. The engine's
  first sign-off of the same layout, without ``--record``, passed every check but the record's:
  power 18.886 mW against the 18.380 recorded, 2.75% over its 2%. The layout changed, so the run
  was made again with ``--record``, which renews ``runs/signoff.csv``.
- S31: ``make PRODUCT=hd NUM_CORES=4 signoff SIGNOFF_ARGS=--record`` of commit ef253a8, beside S30;
  its project checks ran the macro-pair script of commit 5da5465.
- P16: ``make pictures`` and ``make PRODUCT=hd pictures`` on the layouts of S30 and S31, which
  redrew the README's pictures of both products.

Results
-------

Sign-off's verdicts::

    S30  SIGNOFF PASS trk_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    S30  SIGNOFF PASS bracken_trk: 30 passed; not applicable: frozen, rebuilt, faults, record
    S31  SIGNOFF PASS trk_engine_hd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    S31  SIGNOFF PASS bracken_trk_hd: 30 passed; not applicable: frozen, rebuilt, faults, record

The first sign-off of S30's engine, on the same layout without ``--record`` (its final DEF and
netlist byte for byte those of the run above), ended ``SIGNOFF FAIL`` on the record check alone::

    FAIL  record       16 of 17 items passed
            fail power_mw: 18.886, recorded as 18.38 (within 0.368)

The project's checks: in S30 the first call of ``make macro-pair-drc`` failed at the engine, since
the decks wrote no report where the paths were relative (every deck run: "no report"); commit
5da5465 passes them absolute, the check was run again on the same layouts and passed at both levels,
its output was added to the scripts' log, and the summary was written from the same folders. Every
other project check passed, and S31 ran every check of its product with the mended script, all
passing. An excerpt of the standard summary's own-check rows (``scripts/signoff_summary.py``; its
rows of failures list that first call and the spoiled checks' expected failures)::

    flat timing, every mode                   setup WNS +0.246 ns, TNS 0.000 ns (slow); hold WNS +0.062 ns (fast)
    core_clk insertion and skew               3.813 to 4.057 ns, skew 0.243 ns (slow); 2.350 to 2.524 ns,
                                              skew 0.174 ns (typ); 1.526 to 1.662 ns, skew 0.136 ns (fast)
    IR drop at 1.25 times peak power, chip    VDD 0.4181%, VSS 0.4522% (limit 2%)
    worst strap or via current density        17.56% of the DC limit (limit 70%)
    TopMetal2 wide-line spacing (TM2.bR)      6.000 um (rule 5 um)
    macro pairs, both decks                   trk_engine 1 pairs, bracken_trk 4 pairs, no marker made by a pair
    scan shift on the final netlists          12 chains shifted (4 engine, 8 top), as reported
    slice close rule                          12 top runs, 523 slices, 494 closes equal to the model's
    decoupling capacitance                    trk_engine 1,833.4 pF in 55,211 cells, bracken_trk 2,618.0 pF

An excerpt of the HD summary's own-check rows (memory reads that no output uses, the close rule
and the runs with the layouts' delays have no HD bench and did not run)::

    flat timing, every mode                   setup WNS +0.220 ns, TNS 0.000 ns (slow); hold WNS +0.062 ns (fast)
    core_clk insertion and skew               3.913 to 4.295 ns, skew 0.382 ns (slow); 2.432 to 2.691 ns,
                                              skew 0.259 ns (typ); 1.608 to 1.798 ns, skew 0.190 ns (fast)
    IR drop at 1.25 times peak power, chip    VDD 0.6647%, VSS 0.5941% (limit 2%)
    worst strap or via current density        21.68% of the DC limit (limit 70%)
    TopMetal2 wide-line spacing (TM2.bR)      6.000 um (rule 5 um)
    macro pairs, both decks                   trk_engine_hd 1 pairs, bracken_trk_hd 4 pairs, no marker made by a pair
    scan shift on the final netlists          12 chains shifted (4 engine, 8 top), as reported
    decoupling capacitance                    trk_engine_hd 2,786.4 pF in 83,311 cells, bracken_trk_hd 4,526.0 pF

The HD core clock's insertion through the hierarchy rose from 4.154 to 4.295 ns and its skew from
0.319 to 0.382 ns at the slow corner (S29 to S31), within 5.1 and 0.6 ns.

.. list-table:: Before and after (sign-off's figures; S27 and S29 are the layouts with the stores edge to edge)
   :header-rows: 1

   * - Figure
     - ``trk_engine`` S27
     - ``trk_engine`` S30
     - ``bracken_trk`` S27
     - ``bracken_trk`` S30
     - ``trk_engine_hd`` S29
     - ``trk_engine_hd`` S31
     - ``bracken_trk_hd`` S29
     - ``bracken_trk_hd`` S31
   * - cells at synthesis / placed
     - 27,766 / 35,364
     - 27,766 / 35,464
     - 13,428 / 20,368
     - 13,685 / 20,211
     - 40,000 / 50,128
     - 40,000 / 50,222
     - 14,756 / 21,596
     - 14,753 / 22,307
   * - cell area (um²)
     - 649,142
     - 653,037
     - 485,755
     - 484,356
     - 902,405
     - 900,944
     - 511,432
     - 521,237
   * - setup / hold WNS, every mode and corner (ns)
     - +0.233 / +0.085
     - +0.247 / +0.088
     - +0.577 / +0.059
     - +0.351 / +0.061
     - +0.219 / +0.068
     - +0.221 / +0.072
     - +0.607 / +0.060
     - +0.501 / +0.062
   * - power at the workload (mW)
     - 18.380
     - 18.886
     - 86.512
     - 88.514
     - 27.822
     - 27.759
     - 124.60
     - 124.62
   * - mutants, all / control
     - 26 of 30 / 18 of 20
     - 26 of 30 / 18 of 20
     - 26 of 30 / 19 of 20
     - 26 of 30 / 19 of 20
     - 28 of 30 / 17 of 20
     - 28 of 30 / 17 of 20
     - 26 of 30 / 18 of 20
     - 26 of 30 / 18 of 20
   * - compare points left to random runs (engine)
     - 190
     - 189
     - none
     - none
     - 253 (S25)
     - 254
     - none
     - none

The standard top's synthesis reads the engine's timing views, so the new engine gave it another
netlist (13,685 cells against 13,428); the HD top's changed by three cells.

The standard engine's area and power
------------------------------------

Sign-off's cell area of the standard engine rose by 3,895 um², to 653,037 um², over release 1.8's
target of 651,992 um² (3% below S20's), and its power at the workload by 0.506 mW (2.75%). The
flow's own figures, stage by stage (cell area in um², spares aside; S27's are S23's):

.. list-table:: The standard engine, stage by stage
   :header-rows: 1

   * - Stage
     - S27
     - S30
     - Difference
   * - placement
     - 611,553
     - 612,101
     - +548
   * - clock tree (the tree's own buffers)
     - 645,175 (27,466: 1,402 buffers)
     - 646,668 (28,263: 1,441 buffers)
     - +1,493 (+797)
   * - routing
     - 645,656
     - 647,848
     - +2,192
   * - ECO (the power recovery)
     - 643,902 (-3,057 at its pass of 0.22 ns, 1,218 resizes)
     - 647,797 (-1,263 at its pass of 0.21 ns, 784 resizes)
     - +3,895

The tree builder balanced the new placement's tree to a skew of 108 ps in 12 levels, where S27's had
184 ps in 10, and sign-off's clock network power is 5.739 mW against 5.204 mW: 0.534 mW more, where
the whole engine draws 0.506 mW more (a sign-off power run on commit 2c8f459's engine, DR1's, reads
18.380 mW and 5.204 mW, its total equal to S27's). The ECO's power recovery takes every step back when one end ends under its margin:
in S27 its pass at 0.21 ns kept nothing and its pass at 0.22 ns kept 1,218 resizes; here the pass at
0.21 ns kept 784 and ended at +0.251 ns. No setting was changed to take the area back, and the
README lists the target as missed. The limits on power (20.6048 mW, S20's) and on every other
figure hold.

Not done here: the hand-off of the new layouts (``make handoff``), the release bars, and a clean
clone's run of the whole sign-off.
