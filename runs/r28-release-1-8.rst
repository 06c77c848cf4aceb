R28: Release 1.8: area recovery, the repairs planned stage by stage; runs AE1 to Q1
==================================================================================

Release 1.7 (commit 4b3a66b, runs S20, H13 and L13) was signed off at both levels. This record asks
where its cell area went, stage by stage and repair by repair, and takes back what the repairs
spent without need. Two causes stood out: every scan chain of both levels ran in a zigzag across
the whole level, since the stitching divided a lane height in microns by places in database units,
so the scan hops averaged 338 um in the engine and loaded every flop's Q net with them; and at the
top a diode stood at every engine pin and at every gate that an engine output drives, on a premise
that the engine's abstract had long stopped holding. With those mended, and the clock trees' leaf
clusters, the repairs' settings and each barred cell set from the tables below, sign-off's cell area
is 3.42% below S20's at the engine and 4.33% at the top, with no margin given. The review
table's rows A1 to A7 give the findings.

Runs
----

- S20 (before): release 1.7's clean run of commit 4b3a66b (record R27); every table of part 1
  reads its stages' logs, DEFs and databases.
- AE1 to AE8: the engine's layout stages in a development build of commit 15bfed1 with one change
  each, at ``NUM_CORES=4`` (AE8 at 8), each followed by sign-off's power check (``--only power``)
  where its power is given. AE1: the scan chains stitched by lane (commit 481b202); AE2: AE1 with
  ``global_placement -keep_resize_below_overflow 0``; AE3: AE1 with leaf clusters of 100 um; AE4:
  AE3 with the router's setting that gives slack back (``tools/layout.tcl``); AE5: AE3 with the
  router's price of period lowered to 0.6 in its place; AE6 and AE7: AE4 with the clock tree
  stage's setup margin at 0.3 and 0.1 ns and its hold left to the global routes (0.0 at the clock
  tree stage, 0.08 ns on the global routes); AE8: D3's flow with the clock tree stage's hold left to
  the global routes alone.
- AT1 to AT8: the top's layout stages on S20's engine views, at ``NUM_CORES=3``. AT1: the scan
  chains stitched by lane and ``-keep_resize_below_overflow 0``; AT2: the scan chains alone; AT3:
  AT2 with leaf clusters of 100 um; AT4: AT3 with the setting that gives slack back; AT5: AT3 with
  the price of period at 0.6; AT6: AT4 without antenna diodes at the engines' pins; AT7: AT4 with
  diodes at the engines' inputs only; AT8: AT7 with hold left to the global routes (0.0 at the
  clock tree stage, 0.08 ns on the global routes). Sign-off's antenna check (``--only antenna``)
  on AT5 to AT8.
- D3: the development build of commit f53c69f (the plan of part 2, with ``sg13g2_dfrbp_2`` free in
  synthesis) at ``NUM_CORES=8``, both levels to GDS, and sign-off's ``size``, ``slack``,
  ``electrical``, ``power``, ``antenna`` and ``clocks`` items at both levels.
- D4: the same with ``sg13g2_dfrbp_2`` barred in synthesis again, and the engine's ECO stage on
  D4's routed engine in three forms: D4a as built (the power recovery after the repair rounds, at
  one margin), D4b with the recovery tried again 10 ps higher, D4c with the recovery before the
  rounds (the form released). Sign-off's ``rtl``, ``equiv``, ``size``, ``power`` and ``slack``
  items on D4a.
- S21: ``make -j2 signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 023fbb1, the flow of
  D3, beside the locked limits and testbenches, with an empty build folder, HOME unset and
  ``NUM_CORES=8``. Stopped in the engine's DRC, after its ``rtl`` item read 190 points on random
  runs against S20's 189 (part 3).
- S22: the same on commit 3b77eff (``sg13g2_dfrbp_2`` barred in synthesis again, the engine's
  ECO of D4c). Stopped in the engine's DRC, after its flow had read the top's ECO at 490,576 um²
  (sign-off's figure would be 494,161 um², 2.3% under S20's): its hold repairs had put in 1,466
  hold cells (part 4). The engine's sign-off items that ran before the stop all passed, ``rtl``
  with 189 points on random runs.
- AE9 and AT9: S22's engine ECO and S22's top from the clock tree stage on, at ``NUM_CORES=4``,
  with the router's option that pads no end meeting the hold margin on every hold repair of the
  level; their controls, the same without it, gave S22's figures exactly.
- S23: the same as S22 on commit df1b58a (AT9's hold repairs at the top), the release run.
- H14: ``make handoff handoff-check handoff-check-spoiled`` on the layouts and sign-off folders of
  S23.
- L14: ``make -j2 release-signoff`` on the layouts of S23.
- P13: ``make pictures`` on the layouts of S23.
- W5: ``make repair-edits stage-slacks`` on the layouts of S23, and ``make hold-cells scan-hops
  unit-area`` there.
- Q1: ``make power-report engine-power-stages top-power-stages`` on the layouts and sign-off
  folders of S23.
- The same reports on S20's build (``repair_classes.py``, ``stage_slacks.tcl``,
  ``hold_cells.tcl``, ``scan_hops.tcl`` and ``unit_area.py`` from their commits, run on S20's
  stage folders) give the before side of each table.

Part 1: where the area goes
---------------------------

Synthesis by unit
~~~~~~~~~~~~~~~~~

``make unit-area`` splits each level's synthesized netlist by RTL unit; each numbered
combinational cell goes to the unit of the first register, clock gate, macro or output port that it
feeds. S20's netlists (S23's engine netlist is the same file; its top's is given in part 4):

.. list-table:: The engine at synthesis by unit, S20 (macros apart)
   :header-rows: 1

   * - Unit
     - Registers
     - Cells
     - Cell area (um²)
   * - ``u_generator``
     - 2,006
     - 13,621
     - 209,324
   * - ``u_output``
     - 863
     - 2,807
     - 60,238
   * - ``u_candidate_store``
     - 759
     - 3,042
     - 59,589
   * - ``u_fit`` (one lane)
     - 312
     - 4,662
     - 56,172
   * - ``u_resolver``
     - 504
     - 1,891
     - 37,026
   * - the engine's own registers (``working``, ``loading``, ``sampled`` and the rest)
     - 716
     - 884
     - 36,723
   * - ``u_candidates`` (the candidate memory's wrapper)
     - 205
     - 233
     - 10,338
   * - ``u_store1`` to ``u_store3`` (the hit stores' wrappers)
     - 83 each
     - 104 to 108
     - 4,280 to 4,322
   * - the four memory BIST collars
     - 17 or 18 each
     - 70 to 81
     - 1,301 to 1,501
   * - the three clock gates' wrappers, port logic
     - 0
     - 7
     - 122
   * - total
     - 5,683
     - 27,766
     - 487,861

Against the specification's *Size* section: the engine was planned at about 17,000 cells and
synthesizes to 27,766; the generator, given there at about 13,000 cells, is 13,621, and the one fit
lane, given at about 4,000, is 4,662. No unit is far from what the section says, and no RTL was
changed for size in this release (the RTL freeze paragraph of the README). The scan swap after the
floorplan then turns every one of the 5,683 flops of 48.99 um² into a scan flop of 63.50 um²:
82,489 um², 12% of the finished engine, which no repair can take back.

.. list-table:: The top's own logic at synthesis by unit, S20
   :header-rows: 1

   * - Unit
     - Registers (the specification's count)
     - Cells
     - Cell area (um²)
   * - ``u_merger``
     - 751 (751)
     - 2,681
     - 54,095
   * - ``u_dealer``
     - 621 (621)
     - 1,331
     - 37,037
   * - ``u_link1`` to ``u_link3``
     - 586, 518, 518 (1,622 for the three)
     - 1,309, 1,156, 1,155
     - 35,936, 31,843, 31,843
   * - ``u_track_buffer`` and ``u_buffer`` (its macro's wrapper)
     - 552 and 204 (755)
     - 1,199 and 645
     - 32,926 and 14,125
   * - ``u_history`` (the history store's wrapper)
     - 204 (203)
     - 589
     - 13,851
   * - ``u_inbox0`` to ``u_inbox3``
     - 175 each (700)
     - 504, 196, 196, 193
     - 11,587, 8,834, 8,832, 8,813
   * - ``u_slicer``
     - 140 (140)
     - 688
     - 11,786
   * - ``u_config``
     - 181 (181)
     - 435
     - 11,235
   * - ``u_tap``, ``u_error_count``, ``u_mbist``
     - 88, 74, 56 (218)
     - 380, 316, 229
     - 6,916, 5,939, 4,289
   * - the memory collars, link and core reset, the top's own registers, gates and ports
     - 96
     - 282
     - 6,509
   * - total
     - 5,289
     - 13,484
     - 336,396

Every unit's registers are those of the specification's count, within one; the top's own logic is
13,484 cells against the planned 13,000. The scan swap adds 5,201 x 14.52 = 75,494 um² at the top.

The repairs by stage and by command
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From S20's stage logs (``make repair-edits`` and each command's own report in the log):

.. list-table:: S20's repairs by command
   :header-rows: 1
   :widths: 10 30 40 20

   * - Stage
     - Command
     - What it did
     - Setup, hold after (ns, as read)
   * - engine, placement
     - ``global_placement -timing_driven``
     - kept its two repair passes: +46,146 um² at overflow 0.3 and +4,678 um² at 0.18, 50,823
       um² in all (9.1% of the cells then), mostly buffers (``rebuffer``, 5,760 cells of 51,126 um²
       at the stage's end)
     - -0.271, -0.303 (stage)
   * -
     - ``buffer_ports``
     - 303 input and 107 output buffers
     -
   * -
     - ``repair_design``
     - 1,179 buffers in 1,074 nets for 107 slew, 74 capacitance and 23 fanout violations, 158
       cells resized (+1.2%); 659 tie cells added and 142 buffers behind ties removed
     -
   * - engine, clock tree
     - ``clock_tree_synthesis``
     - 2,024 buffers of 34,212 um², 1,586 of them leaves for 5,697 sinks
     -
   * -
     - ``repair_timing -setup`` (no margin)
     - from -0.461 ns: 1,710 buffers removed, 1,980 inserted, 8,321 cells resized (4,760 up, 3,561
       down), 172 pin swaps, 383 cones rebuilt; area -0.4%
     - +0.508
   * -
     - ``repair_timing -hold -hold_margin 0.1``
     - 599 hold cells (8,578 um²), 234 cells resized; area +0.9%
     - +0.507, +0.100
   * - engine, routing
     - ``repair_timing -hold -hold_margin 0.05`` on the global routes
     - 83 hold buffers, 56 resized (+679 um² of hold cells)
     - -0.114, +0.030 (extracted)
   * - engine, ECO
     - the repair rounds at +0.21 and +0.05 ns, the power recovery
     - limits 55 buffers, setup 69 resized, hold 74 cells, recovery taken back; +1,542 um²
     - +0.213, +0.095
   * - top, placement
     - ``global_placement -timing_driven``
     - +36,834 um² at overflow 0.3 and -2,157 um² at 0.18, 34,677 um² (8.5%)
     - +0.196, -0.304 (stage)
   * -
     - ``buffer_ports``, ``repair_design``
     - 65 input and 77 output buffers; 772 buffers in 732 nets, 155 resized, 130 tie cells
     -
   * - top, clock tree
     - ``clock_tree_synthesis`` (three clocks)
     - 1,298, 784 and 29 buffers, 2,111 of 37,409 um²
     -
   * -
     - ``repair_timing -setup``
     - 918 buffers removed, 619 inserted, 4,072 resized; area -0.0%
     - +0.636
   * -
     - ``repair_timing -hold -hold_margin 0.1``
     - 269 hold cells (3,988 um²), 27 resized
     - +0.636, +0.101
   * - top, routing
     - ``flow_protect_block_pins``
     - 1,943 antenna diodes at every engine pin and at every gate that an engine output drives,
       10,576 um²
     -
   * -
     - ``repair_timing -setup`` on the global routes
     - 13 buffers removed, 570 inserted, 1,450 resized; area +0.1%
     -
   * -
     - ``repair_timing -recover_power 100 -setup_margin 0.3``
     - 826 buffers removed, 527 inserted, 1,919 resized; area -0.1%
     -
   * -
     - ``repair_timing -hold -hold_margin 0.05``, ``repair_antennas``
     - 92 hold buffers (+795 um²), 2 diodes
     - -0.297, +0.090 (extracted)
   * - top, ECO
     - the engines' clock trims, the repair rounds at +0.27 and +0.06 ns, the limit rounds
     - +583 um²
     - +0.283, +0.090

By what put each cell in (``scripts/repair_classes.py`` on each stage's DEF; the router names its
cells by step), the cell area at each stage's end:

.. list-table:: S20's cells by class, area in um² (count)
   :header-rows: 1

   * - Class
     - engine placement
     - engine ECO
     - top placement
     - top ECO
   * - synthesized netlist, at the sizes that the repairs left (scan flops and tie cells in)
     - 560,693 (26,442)
     - 554,822 (25,851)
     - 407,102 (12,889)
     - 405,332 (12,682)
   * - timing buffers of placement and setup repair
     - 51,126 (5,760)
     - 49,539 (6,202)
     - 34,822 (4,627)
     - 33,380 (4,519)
   * - clock tree buffers
     - 0
     - 34,212 (2,024)
     - 0
     - 37,409 (2,111)
   * - hold cells
     - 0
     - 9,821 (756)
     - 0
     - 4,783 (361)
   * - limit buffers
     - 9,645 (1,179)
     - 8,682 (1,066)
     - 6,913 (772)
     - 7,437 (902)
   * - logic that setup repair rebuilt
     - 0
     - 5,545 (559)
     - 0
     - 1,880 (188)
   * - port buffers
     - 3,032 (410)
     - 4,291 (410)
     - 1,056 (142)
     - 1,101 (142)
   * - antenna diodes
     - 0
     - 5 (1)
     - 0
     - 10,794 (1,983)
   * - the engines' clock delays and trims
     - 
     - 
     - 0
     - 160 (11)
   * - spares and their ties
     - 5,240 (380)
     - 5,240 (380)
     - 3,585 (260)
     - 3,585 (260)

The estimates against the routed reading
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make stage-slacks`` times every endpoint of each stage's database as the stage read it (the
placement's estimates up to the clock tree, the extracted wires after routing) and compares each
stage with the route stage's extracted reading on the 200 worst routed endpoints of setup (slow) and
hold (fast), registers, memories and the engines' pins (the output ports apart, whose budgets the
router's timer reads otherwise, record R27). The difference splits into the arrival at the path's
start pin (the launching clock and, from a register, its clock to output), the data path after it,
and the capturing clock:

.. list-table:: Stage minus routed on the 200 worst routed endpoints, S20 (ns)
   :header-rows: 1

   * - Level, check
     - Stage
     - Mean (median)
     - Least, largest
     - Start, data, capture (means)
   * - engine setup
     - clock tree
     - +0.666 (+0.650)
     - +0.453, +1.572
     - -0.632, -0.045, -0.010
   * - engine hold
     - clock tree
     - +0.005 (+0.003)
     - -0.025, +0.115
     - +0.022, +0.003, +0.022
   * - top setup
     - clock tree
     - +0.429 (+0.282)
     - -0.355, +3.197
     - +0.210, -0.544, +0.092
   * - top hold
     - clock tree
     - +0.003 (+0.002)
     - -0.023, +0.036
     - +0.077, -0.001, +0.082

The engine's clock tree stage read its worst routed endpoints 0.666 ns better than routing did, and
0.632 ns of it lies before the data path: in the start registers' clock to output, into Q nets that
the scan hops had made long. The start point of the engine's worst path, ``working[108]``, a
``sg13g2_sdfrbpq_1``, drove the fit lane's logic 102 um south and the scan input of
``u_generator.u_match.pair_b_x[10]``, 489 um west on the same row (503 um along rows and columns):
160 fF at 1.03 ns of slew in S20's ECO. The clock tree stage repaired setup to +0.507 ns on
estimates that routing then read at -0.114 ns. The top's worst routed ends, most of them across the
spine and the channels, read 0.429 ns better at its clock tree stage; its routing stage repairs on
the global routes, which see those detours. Hold moves little from the clock tree stage to routing
(at most +0.115 ns at the engine, on the 200 worst routed hold ends).

The scan hops themselves (``make scan-hops``, from each scan input's driver to the pin): S20's
engine had 5,683 of a mean of 337.8 um, 3,795 of them over 150 um and 1,145 over 600 um; the top
5,201 of a mean of 123.5 um. Each chain's strip was cut into lanes of 0.06 um, one flop each, since
the stitching divided the lane height in microns by the flops' places in database units
(``scan_serpentine`` in ``flow/lib/scan.tcl``), so every chain ran north to south across the whole
width of its level.

Wire capacitance and resistance, estimated against extracted (run AE4's routed engine, nets matched
by name, the slow corner): capacitance 1.000 in sum over 32,879 nets, 0.71 to 1.32 for the tenth and
ninetieth percentiles; resistance 1.49 in sum, the extraction's via and pin resistances making
nets under 5 fF 2.7 to 4.4 times the estimate and nets over 50 fF 0.55 times (upper layers); on the
nets of the 200 worst paths, capacitance 1.109 and resistance 1.036. On D3's routed engine the same
reads capacitance 0.918 over nets above 20 fF and 0.893 on the worst paths' nets. No single factor
holds from one layout to the next, so the placement's wire values stay the platform's.

The hold cells of the final layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make hold-cells`` counts the cells that the hold repairs put in and every delay cell, with the
fast corner's delay of each, and for each endpoint whose worst hold path runs through such cells the
slack that they buy:

.. list-table:: Hold cells in S20's final layouts
   :header-rows: 1

   * - Level
     - Cells (area)
     - Endpoints served (memory pins, scan inputs, others)
     - Hold bought in all
     - Ends that would miss hold, or +0.05 ns, without them
   * - engine
     - 951 (12,735 um²: 471 ``dlygate4sd3_1``, 149 ``dlygate4sd2_1``, 65 ``dlygate4sd1_1``, 266
       buffers)
     - 857 (520, 75, 262)
     - 223.8 ns
     - 367, 553
   * - top
     - 373 (4,971 um²)
     - 520 (390, 29, 101)
     - 102.3 ns
     - 214, 238

More than half of the ends that hold cells serve would keep their hold without them (490 of 857 at
the engine): one cell on a net serves each of its loads, and the clock tree stage repaired to +0.1
ns on estimates. The memories' pins take most of them (the kit's memories need 0.6 to 0.8 ns of
hold delay at their address, data and mask pins).

The plan
~~~~~~~~

From these tables, each stage's repair (part 2 gives each call with its reason):

- Placement: the timing-driven placement keeps its repairs, since without them (AE2, AT1) the clock
  tree stage and the route stage spend more; its limit repair keeps no margin, since the ECO holds
  each limit with one on extracted wires. The scan chains are stitched by lane, so that no Q net
  carries a scan hop across the level.
- Clock tree: leaf clusters up to 100 um, which fill towards the kit's fanout limit; setup repaired
  with the router's own aim past the target and the slack beyond given back for area, once the
  estimates no longer miss the routed reading by the scan hops; hold at the engine repaired to the
  target with 0.05 ns for the move to routing (at most +0.115 ns at S20's 200 worst hold ends, +0.126
  at D3's), and at the top only where it misses, since its route stage repairs hold on the global
  routes.
- Routing: hold on the global routes to +0.05 ns at the engine and +0.08 ns at the top, setup at
  the top on the global routes, which see the detours across the spine.
- ECO: the engine's power recovery first, on extracted wires, then the repair rounds at +0.21 and
  +0.05 ns; the top's rounds at +0.27 and +0.06 ns as in release 1.7 (its outputs' difference in
  the router's timer, record R27).
- The top's antenna diodes only where a check finds a violation, with OpenROAD's check, which
  sign-off runs, after the last route.

Part 2: the repairs planned
---------------------------

Every repair call in both levels' layout scripts now runs through ``flow_repair``
(``flow/lib/flow.tcl``), which prints one line for it: the buffers and inverters, delay cells and
other cells that it inserted and removed, the cells that it resized, the area that it added, and the
setup and hold before and after (``make repair-edits`` lists them, ``LEVEL-commands.csv``). Each
call has its reason beside it in its script; in short:

.. list-table:: The repair calls of release 1.8
   :header-rows: 1
   :widths: 16 30 54

   * - Stage
     - Call and settings
     - Reason (runs of this record)
   * - placement, both levels
     - ``global_placement -timing_driven``, its repairs kept
     - without them (``-keep_resize_below_overflow 0``) the engine placed at -1.387 ns and its clock
       tree stage ended 9,010 um² larger (AE1, AE2); the top placed at -3.580 ns and its route
       stage ended 4,872 um² larger (AT1, AT2)
   * -
     - ``repair_design``, no margin
     - the wires are not known yet; the ECO holds each limit with a margin on extracted wires
   * - clock tree, both levels
     - ``clock_tree_synthesis ... -sink_clustering_max_diameter 100``
     - leaves of 60 um drove 3.7 registers each at the engine; at 100 um the engine's tree took
       1,438 buffers for 1,957 (-6,633 um², AE1, AE3) and the top's 1,651 for 2,104 (AT2, AT3), the
       skew within the limits (part 5)
   * -
     - ``repair_timing -setup``, no margin of the flow's own
     - the router aims 1 to 1.5% of the period past the target on a placement and gives the slack
       beyond back (the setting in ``tools/layout.tcl``); margins of 0.1 and 0.3 ns cost the engine
       1,834 and 2,645 um² at the ECO (AE6, AE7)
   * -
     - engine: ``repair_timing -hold -hold_margin 0.1``
     - the target +0.05 ns and 0.05 ns for the move to routing (part 1); hold left to the global
       routes cost more (AE6 to AE8: D3's flow with it ended its route stage 348 um² larger)
   * -
     - top: ``repair_timing -hold -hold_margin 0.0``
     - only what misses (the memories' pins); the route stage repairs hold on the global routes,
       1,121 um² less than repairing to +0.1 ns here (AT7, AT8)
   * - routing
     - engine: ``repair_timing -hold -hold_margin 0.05`` on the global routes
     - the first wires that hold will see; extraction then read +0.018 to +0.061 ns (AE4, D3) and
       the ECO repairs the rest
   * -
     - top: ``repair_timing -setup``, ``-recover_power 100 -setup_margin 0.3``,
       ``-hold -hold_margin 0.08`` on the global routes
     - the global routes read the merger's ends 0.88 ns under the clock tree stage's worst (AT7);
       the recovery as in release 1.6 (record R26); hold to +0.08 ns, since extraction read +0.031
       to +0.037 ns after it (AT8, D3)
   * -
     - ``repair_antennas -iterations 5 -ratio_margin 30``
     - 70% of each ratio, room for the detours of the detailed route
   * - ECO, engine
     - the power recovery at +0.21 ns (then 0.22, 0.23 where a pass keeps nothing), hold 0.05, on
       the route stage's extracted wires; then the rounds at +0.21 and +0.05 ns
     - the recovery takes every step back when one end ends under its margin (D4a: +0.209 against
       0.21, 1,096 cells sized down and taken back); after the rounds its routes left hold at a hit
       store's data pin at +0.051 ns (D4b); first, the rounds repair what it leaves (D4c: +0.233 and
       +0.085 ns)
   * - ECO, top
     - the rounds at +0.27 and +0.06 ns, the limit rounds, then OpenROAD's antenna check and a
       diode at each pin that it flags
     - the outputs' budgets in the router's timer (record R27); the router's antenna check reads a
       block input otherwise than sign-off's (AT6, part 3)

The router's own options left the layout scripts: ``-skip_cell_moves`` of the routed repairs and
the power recovery comes from ``tools/layout.tcl`` by the step ``routed_repair``, and the setting
that gives slack back for area (``set_opt_config -spend_slack 1``) from the same file for every
stage, each with its reason there. The layout scripts name no option that OpenROAD's commands lack.

The estimates against the routed reading, after
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Stage minus routed on the 200 worst routed endpoints, S23 (ns)
   :header-rows: 1

   * - Level, check
     - Stage
     - Mean (median)
     - Least, largest
     - Start, data, capture (means)
   * - engine setup
     - clock tree
     - -0.164 (-0.165)
     - -0.261, +0.088
     - -0.142, +0.438, +0.128
   * - engine hold
     - clock tree
     - +0.019 (+0.014)
     - -0.009, +0.139
     - +0.085, +0.006, +0.081
   * - top setup
     - clock tree
     - +0.140 (-0.129)
     - -0.865, +2.088
     - +0.167, -0.195, +0.117
   * - top hold
     - clock tree
     - +0.034 (+0.037)
     - -0.089, +0.098
     - +0.130, -0.004, +0.106

The engine's clock tree stage now reads its worst routed ends within -0.261 to +0.088 ns of routing,
and 0.164 ns worse on average: routing no longer undoes what the stage repairs. The start points'
part moved from -0.632 to -0.142 ns with the scan hops gone; the data path reads 0.438 ns slower on
estimates than routed, the estimates' wire resistance and capacitance on these paths being no match
for a single factor (part 1). At the top the median end reads 0.129 ns worse at the clock tree
stage than routed, and a few that cross the spine read up to 2.088 ns better, which its route stage
repairs on the global routes (+6,301 um² of setup repair there, -4,866 um² of power recovery).

S23's repairs by command (``make repair-edits``, ``LEVEL-commands.csv``; area in um², setup and
hold in ns as each command read them before and after):

.. list-table::
   :header-rows: 1
   :widths: 12 26 36 10 16

   * - Stage
     - Repair
     - Cells (buffers and inverters in/out, delay cells, others in/out, resized)
     - Area
     - Setup, hold after
   * - engine, placement
     - timing-driven placement
     - 5,571 / 2,029; 0; 0 / 0; 383
     - +28,263
     - +0.223, -0.316
   * -
     - port buffers; limits
     - 410 / 0; 794 / 143 and 659 tie cells; 131
     - +2,976; +9,963
     - +0.110, -0.293
   * - engine, clock tree
     - tree (leaves of 100 um)
     - 1,402 / 0
     - +27,466
     -
   * -
     - setup (no margin of the flow's own)
     - 644 / 1,067; 3; 1,576
     - -4,924
     - +0.397
   * -
     - hold (+0.1 ns)
     - 158; 478 delay cells; 214
     - +10,420
     - +0.397, +0.100
   * - engine, routing
     - hold on the global routes (+0.05 ns); antennas
     - 64; 18; 2 diodes
     - +470; +11
     - extracted +0.549, -0.005
   * - engine, ECO
     - power recovery at 0.21 ns (taken back), at 0.22 ns
     - 73 / 0; 1,218 resized
     - -3,057
     - +0.229
   * -
     - rounds: limits, hold (+0.05 ns)
     - 8 buffers, 15 resized; 163 hold buffers, 22 resized
     - +87; +1,216
     - +0.233, +0.085
   * - top, placement
     - timing-driven placement
     - 4,540 / 677; 108
     - +27,664
     - -0.422, -0.320
   * -
     - port buffers; limits
     - 135; 526 / 6 and 130 tie cells; 144
     - +980; +5,706
     - -0.599, -0.303
   * - top, clock tree
     - trees (leaves of 100 um)
     - 1,422
     - +29,401
     -
   * -
     - setup (no margin of the flow's own)
     - 399 / 641; 5; 60 / 44; 902
     - -2,241
     - +0.214
   * -
     - hold where it misses, no padding
     - 91; 252 delay cells
     - +4,752
     - +0.214, +0.003
   * - top, routing
     - setup on the global routes
     - 528; 2; 776
     - +6,301
     - +0.079
   * -
     - power recovery beyond +0.3 ns
     - 392 / 792; 96 / 78; 1,206
     - -4,866
     - +0.103
   * -
     - hold on the global routes (+0.08 ns, no padding); antennas
     - 51; 7; 43 diodes
     - +475; +234
     - extracted +0.035, -0.025
   * - top, ECO
     - rounds (+0.27, +0.06 ns, no padding), limit rounds, the antenna check (no pin flagged)
     - 25 buffers, 4 delay cells, 114 resized
     - +548 (the stage)
     - +0.422, +0.065

Against S20 (part 1) by class, after the ECO: the engine's timing buffers of placement and setup
repair 37,825 um² (S20 49,539), its clock tree 27,466 (34,212), rebuilt logic 0 (5,545), limit
buffers 4,560 (8,682), hold cells 10,578 (9,821), synthesized netlist at its repaired sizes 558,998
(554,822); the top's timing buffers 31,329 (33,380), clock trees 29,401 (37,409), antenna diodes 430
(10,794), limit buffers 5,411 (7,437), hold cells 5,427 (4,783), synthesized netlist 405,689
(405,332). Of the hold cells of the final layouts (``make hold-cells``): the engine 1,076 of
13,720 um² serving 967 ends (S20 951 of 12,735 um², 857), of which 500 would miss hold without them;
the top 413 of 5,456 um² serving 457 ends (S20 373 of 4,971 um², 520), 281 of which would miss hold
without them. The scan hops average 29.9 um at the engine and 35.6 um at the top (``make
scan-hops``).

Part 3: cells and the worst path
--------------------------------

The barred cells
~~~~~~~~~~~~~~~~

.. list-table:: ``set_dont_use`` by place, with each entry's reason
   :header-rows: 1
   :widths: 18 22 60

   * - Where
     - Entry
     - Reason
   * - synthesis (``SYNTH_DONT_USE``)
     - ``sg13g2_sighold``
     - the kit's bus keeper, with no logic function
   * -
     - ``sg13g2_sdf*``
     - scan flops: the flow swaps each plain flop for its scan twin after the floorplan
   * -
     - ``sg13g2_lgcp_1``, ``sg13g2_slgcp_1``
     - clock gates come only from the RTL's wrapper, which synthesis keeps; none may be made or
       copied
   * -
     - ``sg13g2_dfrbp_2``
     - left to the layout's repairs, which size flops by their placed loads; freed (D3, S21), it
       changed the engine's mapping (27,731 cells against 27,766) and sign-off's proof against the
       RTL then left 190 points to random runs against S20's 189, and the top's own logic grew by
       167 cells; so it stays, now with that reason
   * - both levels' layout (``flow/*/setup.tcl``)
     - ``sg13g2_sighold``
     - as in synthesis
   * -
     - ``sg13g2_lgcp_1``, ``sg13g2_slgcp_1``
     - the RTL's wrapper places every clock gate, the clock tree and the gates' enable checks follow
       those, and no repair may make or copy one; ``sg13g2_lgcp_1`` also lacks the test enable
   * -
     - ``sg13g2_dfrbp_2``, ``sg13g2_sdfrbp_2``, ``sg13g2_sdfrbpq_2`` (release 1.7)
     - no reason was written (the comment was "Keep the flow's cell choices"); taken out

With the ``_2`` flops free, the repairs sized 7 of the engine's scan flops up to
``sg13g2_sdfrbpq_2`` (18 in all with the 11 that synthesis mapped) and 84 of the top's, where
synthesis mapped none (S23). The scan swap already has the ``_2`` twins
(``scan_twins`` in ``flow/lib/scan.tcl``), sign-off's scan entries name ports and modes, not
cells, and the scan shift runs through every chain of both final netlists passed in S23
(``engine-scan-shift-final``, ``top-scan-shift-final``), so nothing else changed for them.

The engine's worst path
~~~~~~~~~~~~~~~~~~~~~~~

S20's worst path ran from ``working[108]`` (``sg13g2_sdfrbpq_1``) through 33 levels of the fit
lane's adder to ``u_fit.g_lane[0].u_lane.sum_x[20]`` at +0.213 ns (flow) and +0.214 ns (sign-off);
its first arc, the flop's clock to output, took 1.05 ns into 160 fF at 1.03 ns of slew. The flop's
Q drives two pins: the fit lane's ``_24776_`` (``sg13g2_a21oi_1``, 102 um south) and the scan input
of ``u_generator.u_match.pair_b_x[10]``, 489 um west on the same row, the next flop of its chain.
The cause was neither the flop's place against its functional load nor its drive nor the net's
fanout, but the scan hop that part 1 traces: the chain went to a flop of another unit across the
engine. With the chains stitched by lane, ``working[108]`` drives the scan input of
``sampled[158]`` 22.3 um away (D3), and its paths are no longer among the worst.

In S23 the engine's worst path, which now sets its margin, runs from the fit lane's
``stage[1]`` through 37 levels of its adder to ``sum_x[20]`` at +0.233 ns (flow; sign-off
+0.2334 ns): its start's clock to output takes 0.40 ns into 20 fF, and the path is the lane's
arithmetic, which no stage's repair shortens further without area. The next ones are the lane's
``stage[2]`` to ``sum_y[20]`` at +0.272 ns and the generator's ``a_t_high[0]`` to the station 2
entries at +0.273 ns. ``doc/images/trk_engine_worst_path.png`` draws S23's worst path (run P13);
record R27's picture drew S20's from ``working[108]``.

Part 4: the target
------------------

Sign-off's ``cell_area_um2`` (spares and tie cells in, decap and filler cells out), 3% below S20's:
the engine at most 651,992 um², the top at most 490,684 um².

.. list-table:: The attempts, the flow's cell area after each stage (um², spares aside) and its setup and hold after the ECO
   :header-rows: 1
   :widths: 24 14 14 14 14 20

   * - Run (what changed)
     - clock tree
     - route
     - ECO
     - sign-off's figure (estimate: ECO + spares)
     - setup, hold (ns)
   * - engine S20
     - 664,740
     - 665,375
     - 666,917
     - 672,157
     - +0.213, +0.095
   * - AE1 (scan chains by lane)
     - 655,530
     - 656,127
     -
     -
     - route +0.605, +0.013
   * - AE2 (AE1, placement keeps no repair)
     - 664,540
     -
     -
     -
     - clock +0.396
   * - AE3 (AE1, leaves of 100 um)
     - 651,542
     - 652,063
     - 652,094
     - (657,334)
     - +0.459, +0.055; 18.726 mW
   * - AE4 (AE3, slack given back)
     -
     - 644,725
     - 643,412
     - (648,652)
     - +0.217, +0.097; 18.832 mW
   * - AE5 (AE3, price of period 0.6)
     -
     - 646,534
     - 646,587
     - (651,827)
     - +0.505, +0.067; 18.741 mW
   * - AE6, AE7 (AE4, clock stage setup 0.3 / 0.1 ns, hold to the global routes)
     -
     -
     - 646,057 / 645,246
     -
     - +0.213, +0.082 / +0.229, +0.076
   * - D3 engine (the plan, ``dfrbp_2`` free in synthesis)
     - 646,006
     - 646,741
     - 643,270
     - (648,510)
     - +0.233, +0.070
   * - AE8 (D3, hold at the clock stage 0.0)
     -
     - 647,089
     -
     -
     -
   * - D4a, D4b, D4c (``dfrbp_2`` barred; recovery after the rounds, again 10 ps higher, before
       the rounds)
     - 645,175
     - 645,656
     - 646,884 / 643,829 / 643,902
     - (652,124 / 649,069 / 649,142)
     - +0.549, +0.086 / +0.235, +0.051 / +0.233, +0.085
   * - AE9 (D4c, hold repairs padding no end)
     -
     -
     - 642,169
     - (647,409)
     - +0.215, +0.052
   * - S23 engine (D4c's flow)
     - 645,175
     - 645,656
     - 643,902
     - 649,140 (sign-off)
     - +0.233, +0.085 (sign-off +0.2334, +0.0846); 18.38 mW
   * - top S20
     - 490,195
     - 501,692
     - 502,275
     - 505,860
     - +0.283, +0.090
   * - AT1 (scan chains by lane, placement keeps no repair)
     - 484,617
     - 505,378
     -
     -
     - route +0.487
   * - AT2 (scan chains by lane)
     - 488,886
     - 500,506
     - 500,765
     - (504,350)
     - +0.435, +0.080
   * - AT3 (AT2, leaves of 100 um)
     - 482,037
     - 493,208
     -
     -
     - route +0.366, +0.083
   * - AT4 (AT3, slack given back)
     - 477,712
     - 491,568
     - 492,820
     - (496,405)
     - +0.470, +0.095
   * - AT5 (AT3, price of period 0.6)
     -
     - 496,073
     -
     -
     - route +0.473
   * - AT6 (AT4, no diodes at the engines' pins)
     -
     -
     - 480,961
     - (484,546)
     - +0.416, +0.061; sign-off's antenna check failed on one net
   * - AT7 (AT4, diodes at the engines' inputs only)
     -
     - 488,966
     - 490,472
     - (494,057)
     - +0.331, +0.107
   * - AT8 (AT7, hold to the global routes)
     -
     - 487,682
     - 489,351
     - (492,936)
     - +0.352, +0.076
   * - D3 top (the plan: AT8 without diodes, the antenna check of OpenROAD after the last route)
     - 475,262
     - 483,343
     - 485,227
     - (488,812)
     - +0.328, +0.079
   * - D4 top (on D4a's engine)
     - 473,673
     - 477,713
     - 479,731
     - (483,316)
     - +0.399, +0.077
   * - S22 top (on D4c's engine)
     - 477,722
     - 485,356
     - 490,576
     - (494,161)
     - +0.274, +0.076
   * - AT9 (S22's top, hold repairs padding no end)
     -
     - 479,825
     - 480,373
     - (483,958)
     - +0.422, +0.065
   * - S23 top (AT9's flow)
     - 477,490
     - 479,825
     - 480,373
     - 483,960 (sign-off)
     - +0.422, +0.065 (sign-off +0.4592, +0.0644)

The AE and AT runs ran at 4 and 3 threads, D3, D4 and S21 to S23 at 8; the layout stages gave the
same figures at 4 threads as at 8 (AE9's and AT9's controls gave S22's). The top's figures move by
several thousand um² between builds that differ only in the engine's views (D4 and S22, whose
engines differ only in the ECO's power recovery): its repairs follow the engines' timing at the
ports, and most of the difference lies in its hold cells (S22: 1,466 cells of 13,390 um², D4: 796
of 7,867 um²).

Part 5: nothing given back
--------------------------

.. list-table:: Release 1.8 (S23, H14) against release 1.7 (S20, H13)
   :header-rows: 1

   * - Figure
     - Target
     - S20
     - S23
   * - cell area, sign-off, spares and tie cells in
     - 3% below S20: engine 651,992, top 490,684 um²
     - engine 672,157, top 505,860 um²
     - engine 649,142 (-3.42%), top 483,959 um² (-4.33%)
   * - placed cells (sign-off), hold cells and their area (``make hold-cells``), wire length
     - reported
     - engine 37,249, 951 of 12,735 um², 4.136 m; top 23,159, 373 of 4,971 um², 3.503 m
     - engine 35,364, 1,076 of 13,720 um², 2.126 m; top 20,195, 413 of 5,456 um², 2.968 m
   * - engine power at the workload, sign-off
     - no higher than S20
     - 20.6048 mW
     - 18.3799 mW
   * - block power at the workload, sign-off
     - no higher than S20
     - 95.646 mW
     - 86.692 mW
   * - engine setup and hold, every mode
     - at least +0.20 and +0.05 ns
     - +0.214, +0.095 ns
     - +0.233, +0.085 ns
   * - top setup and hold, every mode
     - at least +0.20 and +0.05 ns
     - +0.444, +0.090 ns
     - +0.459, +0.064 ns
   * - flat setup and hold through the hierarchy, every mode (the project's script, in the router's
       timer)
     - at least +0.20 and +0.05 ns
     - +0.213 ns (inside the engines), +0.090 ns
     - +0.233 ns (inside the engines), +0.065 ns
   * - clock gates' enables, worst setup and hold
     - in the figures above
     - engine +0.580, +0.337 ns; top +0.877, +0.407 ns
     - engine +0.822, +0.327 ns; top +1.328, +0.317 ns
   * - core clock insertion and skew, slow
     - at most 5.1 and 0.6 ns
     - 4.094 to 4.456 ns, 0.362 ns
     - 3.540 to 3.937 ns, 0.397 ns
   * - the engine's registers about their middle, slow
     - 0.30 ns share
     - 0.205 ns
     - 0.235 ns
   * - the spine's registers outside the engines' span, slow
     - 0.24 ns share
     - 0.030 ns
     - 0.045 ns
   * - core clock insertion and skew, typical
     - reported
     - 2.486 to 2.765 ns, 0.279 ns
     - 2.186 to 2.457 ns, 0.271 ns
   * - core clock insertion and skew, fast
     - reported
     - 1.580 to 1.794 ns, 0.214 ns
     - 1.418 to 1.613 ns, 0.195 ns
   * - engine slice cycles, block slice interval, track latency
     - at most 2,236, 559, 2,336
     - 2,154, 492, 2,099
     - 2,154, 492, 2,099
   * - die, outline, pin order of both levels
     - unchanged, release 1.4's table
     - as release 1.4
     - the same; both pin tables of H14 equal H13's byte for byte
   * - cells at synthesis
     - reported
     - engine 27,766, top 13,484
     - engine 27,766, top 13,420
   * - DRC, LVS, antennas, routing
     - clean
     - clean at both levels
     - clean at both levels
   * - spares, decap fill
     - about 1% at synthesis, all free; release 1.6's rule
     - 38 and 26 clusters; every gap of four sites (engine 53,937 decaps, 1,789.0 pF; top 74,170,
       2,551.6 pF)
     - 38 and 26 clusters, all free; every gap of four sites (engine 55,614 decaps, 1,853.5 pF; top
       75,946, 2,618.6 pF)
   * - coverage, lines and branches, no exclusion
     - at least 90% each
     - engine 99.5%, 98.8%; top 99.9%, 98.1%
     - the same
   * - mutants, all and control
     - sign-off's bars (26 of 30, 14 of 20)
     - 27, 19 at each level
     - 27, 19 at each level
   * - the flow's extraction against sign-off's, every compared net; the wires' part of every
       compared endpoint
     - equal; within 20 ps
     - every net equal; 0.0 ps
     - every net equal; 0.0 ps
   * - hand-off on sign-off's parasitics, spoiled copies
     - each SPEF the run's file; every spoiled copy caught
     - as required; 7 of 7 caught
     - each SPEF S23's file; 7 of 7 caught
   * - hand-off views against the netlists, slow, typical, fast
     - 10 ps optimistic, 50 ps pessimistic
     - top 3.2, 10.7 ps (slow), 2.3, 7.5 (typical), 1.5, 5.6 (fast); engine 2.4, 6.6; 1.6, 5.8;
       0.9, 4.1 ps
     - top 4.0, 9.2 ps (slow), 2.4, 7.9 (typical), 1.5, 4.8 (fast); engine 1.5, 6.8; 1.4, 6.1;
       0.8, 4.1 ps
   * - grid: drop through both levels at 1.25 times peak
     - at most 2%
     - 0.451%, 0.491% (120.35 mW)
     - 0.422%, 0.455% (109.13 mW)
   * - grid: drop of each level alone
     - engine 0.75%, top 1.25%
     - engine 0.041%, 0.029%; top 0.449%, 0.481%
     - engine 0.043%, 0.030%; top 0.420%, 0.455%
   * - grid: worst strap and via array, every cell in
     - below 70%
     - 18.99% (VSS, Metal1), 4.79% per via (VSS, TopVia2)
     - 17.22% (VSS, Metal1), 4.35% per via (VSS, TopVia2)
   * - memory BIST and test access port with the layouts' delays
     - pass at slow, typical and fast
     - 6 of 6 runs
     - 6 of 6 runs, SDF from sign-off's parasitics
   * - final netlist against the synthesized netlist; against the RTL
     - proved at every point; no more points on random runs than S20's 189
     - proved; 189 of 18,360
     - proved; 189 of 18,360 (S21, with ``sg13g2_dfrbp_2`` free in synthesis: 190)
   * - the estimates before routing against the routed reading, the 200 worst routed setup ends
       (``make stage-slacks``)
     - agree, as the record shows
     - engine clock tree stage +0.666 ns better on average (+0.453 to +1.572); top +0.429
       (-0.355 to +3.197)
     - engine -0.164 ns on average (-0.261 to +0.088); top +0.140 (-0.865 to +2.088)

Nothing was given back: every timing figure is at or above its target, the top's hold at +0.064 ns
and the flat hold at +0.065 ns closer to it than in S20 (the top's hold repairs now pad no end
that meets their margin, +0.06 ns in the ECO), and the clock skew 35 ps wider within its limit.

Part 6: release 1.8
-------------------

- Release run: S23, H14, L14, P13, W5 and Q1 from one clean clone of commit df1b58a beside the
  locked limits and testbenches, with an empty build folder and HOME unset, at ``NUM_CORES=8``. S23
  ended ``SIGNOFF PASS`` at both levels (engine 29 items, top 30), the lock checked with ``tb/``
  among the locked files, and every project check passed, in 79 minutes; it renewed
  ``runs/signoff.csv``. H14 built the hand-off from S23's layouts and sign-off folders; every SPEF
  is sign-off's file of the run that the manifest names, the views agree at all three corners within
  the limits of part 5, both pin tables equal H13's, and all seven spoiled copies were caught. L14
  ran the release bars of both levels on the same layouts: ``SIGNOFF PASS`` at both levels (engine
  30 items, top 31), nothing open. P13 drew the pictures, the engine's worst path among them; W5
  made the tables of parts 1 to 4 on S23's layouts; Q1 read where the power goes (its report adds up
  to sign-off's power at both levels, 18.380 and 86.692 mW; the engine's clock tree and gates take
  5.22 mW of it and its flops' clock pins 7.47 mW; its stage readings give the engine's peak at
  13.41 mW after placement and 16.85 mW after the clock tree, and the block's at 82.12 and 85.45
  mW).
- Earlier release runs of this release: S21 (commit 023fbb1) and S22 (commit 3b77eff), both
  stopped (runs above); neither was taken.
- Documents: the specification's *Size* section with release 1.8's figures, the integration notes'
  figures of S23 and H14 and their antenna note, the review table's rows A1 to A7, the tools notes,
  this record, the runs table and the README.
- The testbenches are under the locked limits (``tb/`` equals release 1.6's, which the lock holds);
  no run failed, so ``tb/pending`` is not needed.
- The comment above ``scan_serpentine`` (``flow/lib/scan.tcl``) gives the engine's old scan hops as
  some 400 um; measured, their mean was 337.8 um (part 1). The comment stays as released, since the
  file is part of every layout stage's key.
- Not run or not checked: a scan order that follows the clock tree's leaves; a wire model for the
  placement's estimates (part 1: no single factor held from one layout to the next); the hold
  repair without padding at the engine beyond run AE9; the clock tree's leaves at other diameters
  than 60 and 100 um; the flat timing in sign-off's timer (record R27).
