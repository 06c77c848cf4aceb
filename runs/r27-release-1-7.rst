R27: Release 1.7: the hand-off on sign-off's parasitics, the flow's extraction and port paths; runs E1 to W4
================================================================================================================

Release 1.6 (commit af282f7, runs S17, H10 and L10) was signed off at both levels, but its hand-off
was not the signed-off layout's: each level's SPEF and every view made from wires (the timing
views, the written constraints, the SDF) came from the flow's extraction, which read small nets
heavier than sign-off's (record R23), while the flat timing and clock insertion read sign-off's. The
hand-off check's pessimistic limit stood at 75 ps for one arc (row W9), and at ports whose budgets
count from a register's clock arrival the flow and sign-off read the same wires up to 204 ps apart
(row W7). Release 1.7 makes the hand-off from sign-off's parasitics, checks its views at all three
corners at 10 and 50 ps, has the flow extract as sign-off does, and traces the port paths. The
review table's rows P1 to P9 give the findings.

Runs
----

- E1: each level's final DEF of S17 extracted by the router's own extractor and by OpenROAD's
  (``flow/lib/extract.tcl``) with the kit's nominal rules, compared net by net with sign-off's SPEF
  of the same layout by ``scripts/compare_spef.py``.
- J1: ``make handoff handoff-check handoff-check-spoiled`` with release 1.7's hand-off targets on the
  layouts and sign-off folders of S17, with the views still written from the flow's extraction.
- B1: release 1.3's layouts (commit 6fd2e57) built again, and the top's slow view compared with its
  netlist, to trace row W9.
- D2: the development build of commits a81dc88 to 8a5b47a, ``make top-eco repair-edits`` from the
  sources, and one build with the router's joint inputs off in every layout session.
- S18, S19 and S20: ``make -j2 signoff SIGNOFF_ARGS=--record`` on clean clones of commits 8a5b47a,
  732df20 and 4b3a66b in a folder beside the locked limits and testbenches, with an empty build
  folder, HOME unset and ``NUM_CORES=8``. S20 is the release run.
- H11, H12 and H13: ``make handoff handoff-check handoff-check-spoiled`` on the layouts and sign-off
  folders of S18, S19 and S20 (H12 was stopped in its spoiled copies when S20 began).
- L13: ``make -j2 release-signoff`` on the layouts of S20 (L11, on S18's, was stopped).
- P12: ``make pictures`` on the layouts of S20.
- W4: ``make repair-edits`` on the layouts of S20.
- A3: the engine's ECO stage on D2's routed engine in twelve forms (margins, power recovery, the
  limit repair's and setup repair's options), each followed by sign-off's power check (``--only
  power``) on its final layout.

Part 1: the hand-off on sign-off's parasitics
---------------------------------------------

``make handoff`` now runs after ``make signoff`` and takes each level's SPEF at slow, typical and
fast from ``build/signoff/LEVEL/parasitics``, sign-off's own extraction of the layouts that it hands
off. Every view made from wires reads those files:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Hand-off file
     - Made from
   * - ``LEVEL_CORNER.spef``
     - copied from sign-off's ``parasitics/CORNER.spef`` of that level (slow ``slow_1p08V_125C``,
       typical ``typ_1p20V_25C``, fast ``fast_1p32V_m40C``)
   * - ``trk_engine_CORNER.lib``, ``trk_engine.lef``
     - a views stage of its own (``handoff-views-KEY``) on the engine's ECO database with sign-off's
       SPEF of the corner read in place of the flow's (``VIEW_SPEF``), one session a corner
   * - ``bracken_trk_CORNER.lib``, ``bracken_trk.lef``
     - the same on the top's database, with the engine's hand-off views as its macro
   * - ``LEVEL_MODE.sdc``
     - ``scripts/write_constraints.tcl`` on the final netlist with sign-off's slow and fast SPEF,
       the top's with the engine's hand-off views
   * - SDF of the gate-delay runs (not handed off)
     - ``scripts/write_sdf.tcl`` flat across the hierarchy with sign-off's SPEF of both levels, now
       at slow, typical and fast
   * - the grid analysis' power (``make engine-ir top-ir``)
     - sign-off's typical SPEF of each level

Each of these stages is keyed on the SPEF files' content too, and stops unless sign-off's run of that
level judged the stream that is handed off (its report lists the stream by the same sha256) and
passed: ``scripts/handoff_manifest.py --judged``, seen to stop when given the top's stream for the
engine's run. ``MANIFEST.csv`` gains a ``run`` column that names, for each file made from sign-off's
files, the run folder, its verdict and the checksum of the stream it judged. The hand-off check adds
a comparison ``parasitics LEVEL``: each corner's SPEF must be the file of the run that the manifest
names (same checksum), and that run must have judged the level's stream of the hand-off and passed.
The timing comparison already stopped where a driver with loads had no wires in its level's SPEF; it
now finds a port's net by the port's name, since sign-off writes no net for a port that has no wires
(row P5). ``make handoff-check-spoiled`` adds two faults: the engine's slow SPEF replaced by the flow's
own file of the same layout, caught by ``parasitics trk_engine`` ("differs from sign-off's file"),
and the top's fast SPEF with the wires of its first driven net taken out, caught by ``timing
bracken_trk fast`` ("driver u_merger.last_served[0] has 2 loads and no extracted wires"). Since part
3, the flow's SPEF differs from sign-off's only in its date line, so the first fault is caught by
the checksum, not by content.

Run J1 put release 1.7's hand-off targets on S17's layouts with the views still written from the
flow's extraction. The checks of part 1 passed, and the timing comparison against the netlists on
sign-off's SPEF failed where it should: the top's slow view read up to 72.5 ps optimistic and 87.3 ps
pessimistic (fast 24.0 and 30.7), the engine's 26.0 and 34.5 ps (fast 14.5 and 13.7). Release 1.6's
hand-off agreed within 9 ps only because its views and its SPEF came from the same extraction (row
P1).

Part 2: the hand-off check at every corner and at 50 ps
-------------------------------------------------------

``make handoff-check`` compares every interface arc of both levels' views at slow, typical and fast,
with the kit's Liberty of that corner, each arc at most 10 ps optimistic and 50 ps pessimistic. The
75 ps of row W9 is gone.

The trace of row W9 (run B1). Release 1.3's layouts were built again from commit 6fd2e57 with the
same stage keys as run H6, and its check gave H6's figures again: the top's slow view 3.2 ps
optimistic and 59.8 ps pessimistic, on the hold of a falling ``tms`` at ``u_tap.state[0]`` (view
0.3157 ns, netlist 0.2559 ns). Neither session sets a driving cell or an input transition in the
view's constraints, so both slews are 0 and the check reads the table's first point, which is what
the router's timer computed on the netlist in the view's own session. Side by side, the port's
slew, the net's load (0.128 pF), the wires, the first buffer, the clock pin's slew and the library
hold agree; the clock came 1.2 ps later in the router. The difference is one gate: ``_31750_``
(``sg13g2_a221oi_1``), which reads ``tms`` on B1 and its inverse on A1. Both timers take the same
table value, 0.2902 ns at 0.661 ns of input slew; the router then takes 0.0612 ns off for inputs
that switch together, and its early delay is 0.2175 ns against OpenSTA's 0.2757 ns, 58.2 ps after
the early derate. The router's timer takes two inputs of a gate that carry one signal as switching
together by default; OpenSTA times each input alone. Written with that setting off, release 1.3's
top view reads 0.2572 ns, 1.3 ps from OpenSTA, and the check gives 3.2 and 11.3 ps at the slow
corner and 1.3 and 5.0 ps at the fast one; the holds of ``s1_valid``, ``s2_valid`` and ``s3_valid``,
32 to 38 ps apart at release 1.3, fall under 0.5 ps. No setup or clock-to-output arc moves.

The fix is in the view's session: the hand-off's views are written with the timer's settings of the
tool hook (each input of a gate timed alone). The flow's own layout sessions keep the router's
default. With the setting in every session of the flow, the engine's clock stage on the same
placement ended with 532 more cells (+1,754 um², setup +0.387 against +0.507 ns) and its ECO with
669,056 um², over S17's, so it was kept to the views. On release 1.7's layouts the cause still acts
on the flow's own views: on the layout of D2 it put the fast hold of a falling ``s2_valid`` 8.5 ps
above OpenSTA's (0.2 ps with the setting), which H11 showed as the top's worst pessimistic arc at the
fast corner (8.5 ps). In H13, with the hand-off's views written with the setting off, the falling
``tms`` hold agrees within 1.4 ps at the slow corner (view -0.93241 ns, netlist -0.93097 ns), 0.1 ps
at the typical and 0.2 ps at the fast, and the top's worst pessimistic arc at the fast corner is
5.6 ps.

Part 3: the flow's extraction equal to sign-off's
-------------------------------------------------

Run E1 extracted each level's final DEF of S17, the file that sign-off read, with the router's own
extractor and with OpenROAD's, the kit's nominal rules and the LEF's cut resistances in both, and
compared each with sign-off's typical SPEF of the same layout net by net (``scripts/compare_spef.py``,
total capacitance of each net):

.. list-table::
   :header-rows: 1

   * - Extraction of S17's DEF
     - under 1 fF
     - under 5 fF
     - under 20 fF
     - under 50 fF
     - 50 fF and over
     - nets over 2% or 0.1 fF
   * - the router's extractor, engine (median ratio to sign-off)
     - 1.2252
     - 1.1093
     - 1.0605
     - 1.0260
     - 1.0057
     - 28,092 of 37,424
   * - the router's extractor, top
     - 1.2378
     - 1.0989
     - 1.0561
     - 1.0209
     - 1.0048
     - 15,143 of 21,720
   * - OpenROAD's extractor, engine
     - 1.0000
     - 1.0000
     - 1.0000
     - 1.0000
     - 1.0000
     - none (the SPEF equals sign-off's but its date line)

The router's extractor put more of each net into coupling (1.17 to 1.35 times sign-off's) and less
to ground, and the difference is per net, not a factor: the worst nets are short ones with vias at
both ends. One net of two pins (``_12981_``, a 2.3 um Metal3 wire with a Metal2 patch and a via stack
at each end) reads 0.323 fF at sign-off and 0.739 fF in the router's extractor, which puts 0.1 fF
on each pin node and 0.54 fF on the wire, where sign-off puts nothing on the pins. The router's
extractor prices the via stacks at the pins and the router's metal patches, and sign-off's does
not. The same SPEF came from the router's own database and from the DEF read back (so the database
holds nothing else), with the rules as given, with ``-cc_model 10 -context_depth 5 -max_res 50
-coupling_threshold 0.1``, with ``-lef_res``, with one thread or eight, and the router's three older
extraction versions gave 1.165, 1.083 and 1.038 under 1, 5 and 20 fF. No setting of the router's
extractor gives sign-off's, and a scale factor cannot, so the flow extracts with the extractor that
sign-off runs.

The fix, in the flow library (commit a81dc88): ``flow_extract_corners`` writes the DEF, runs
OpenROAD's ``extract_parasitics`` with the kit's nominal rules on it (``flow/lib/extract.tcl``),
writes each corner's copy with the capacitance unit scaled as before (1.12, 1.0, 0.88), reads them
back, and reads the constraints again on those wires (part 4). The router's routed repair extracts
with its own extractor in every round, so the ECO stages repair in rounds of their own
(``flow_repair_routed``): each round extracts, repairs the limits and setup, places and routes the
change; hold is repaired only in a round where those changed nothing, since the nets that they
change lose their wires until the round's route (on the engine the first round's limit repair took
the hold at the hit store's data pins from +0.030 to -0.232 ns). ``scripts/corner_rules.py``, which
wrote scaled rules for the router's repair, is gone.

``make timing-correlation`` now fails where the wires' part of any compared endpoint is over 20 ps,
and compares each level's extraction with sign-off's net by net at slow and fast; its spoiled run
adds a copy of sign-off's slow SPEF with one net 3% heavier, which the comparison must fail (in S18:
"core_clk: 12.0608 fF against sign-off's 11.7095 fF", the same in S19 and S20). In S18, S19 and S20 every
net of both levels is within 2% or 0.1 fF of sign-off's at both corners (every ratio 1.0000), and the
wires' part of all 400 compared endpoints of each level is 0.0 ps.

Part 4: port paths timed as sign-off times them (row W7)
--------------------------------------------------------

The correlation's sessions on sign-off's own SPEF (the ``signoff-wires`` session) isolate the
session's part of each difference. On S17's layouts, a session built like the correlation's but with
one thing changed at a time, beside an OpenSTA session that gives sign-off's slacks exactly (0.7916,
0.6817 and 1.1407 ns at the slow corner on ``scan_out[4]``, ``trk_data[56]`` and ``trk_ready``), found
two causes.

Inputs. The flow's sessions read the constraints again after the tree before any wires were read,
so ``at_mean_arrival`` picked each clock's reference register on the timer's estimates. On the
extracted wires that register's clock lay 35 to 39 ps from the one that sign-off picks
(``u_dealer.ld_data[217]`` against ``u_merger.stage[270]`` at the top's slow corner), and every budget
counted from it moved by that much: the top's paths from ``trk_ready`` and ``scan_in`` read 39 ps
better than sign-off, the engine's input holds 18.5 ps worse. With the wires read first and the
constraints read again on them (``flow_constraints_on_wires``, in the correlation's, the route and
ECO stages' and the views' sessions), the inputs agree within 2.5 ps, and loading one corner or two
gives the same slacks (0.5541 and 0.5539 ns on ``scan_out[4]``): the 28 ps that record R23 gave the
two-corner session came through the pick on estimates.

Outputs. For an output delay with ``-reference_pin``, the router's timer takes the reference
register's early arrival (derated 0.95) for setup, as a capturing clock, with credit for the clock
tree that it shares with the launching register, and its late arrival less that credit for hold;
OpenSTA takes the late arrival for setup and the early one for hold, with no credit. With the same
wires and the same data arrival (7.5044 against 7.5038 ns) ``scan_out[4]``'s required time is
8.0583 ns in the router's timer and 8.2954 ns at sign-off: the reference register's late minus
early arrival (12.2944 - 11.9171 ns) less the credit (0.141 ns) is 0.236 ns, against the 0.238 ns
seen. The router's own settings for timing as sign-off and for virtual clocks that follow the tree
(the tools notes name them), one corner loaded and the credit switched off (which widens it to 0.41
ns) did not make them equal, and the constraints are not changed. This is a listed miss: at every such output the flow's reading is the
worse one, so its repairs keep the difference as margin there.

.. list-table:: Port endpoints whose session part is over 20 ps, flow minus sign-off
   :header-rows: 1

   * - Endpoints
     - S17 (before)
     - S20
   * - top ``scan_out[0]`` to ``[6]``, setup, slow
     - -209 to -275 ps
     - -151.8 to -241.1 ps (5 endpoints among the worst 200)
   * - top ``trk_data``, ``trk_valid``, setup, slow
     - -145 to -208 ps
     - -105.2 to -122.5 ps (8 endpoints)
   * - top ``tdo``, setup, slow
     - -52.7 ps
     - -72.6 ps
   * - top paths from ``trk_ready`` and ``scan_in``, setup, slow
     - +38.8 to +41.4 ps
     - within 20 ps, none listed
   * - engine ``tk_data``, hold, fast
     - -26.6 ps (1 endpoint)
     - -45.2 to -45.3 ps (6 endpoints)
   * - engine inputs, hold, fast
     - -18.2 to -18.6 ps
     - within 20 ps, none listed

Part 5: what the pessimism cost
-------------------------------

Both levels were laid out again from the sources with parts 3 and 4 in the flow. The engine's
placement, clock tree and route stages give S17's layouts, since their estimates did not change (the
route stage's report now reads the new extraction: setup -0.114 ns where it read -0.237 ns); the
top's stages differ a little from S17's, since the top is built on the engine's new views. The repairs at each stage, from the
stages' logs (``make repair-edits``; buffers inserted and cells resized count every repair command's
report, the ECO's undone rounds of S17 included):

.. list-table:: Repairs by stage, S17 (before) and S20 (after)
   :header-rows: 1

   * - Level, stage
     - Buffers inserted
     - Cells resized
     - Cell area after (um²)
     - Area added (um²)
     - Setup, hold as the stage reads them (ns)
   * - engine, placement
     - 1,589 / 1,589
     - 158 / 158
     - 624,497 / 624,497
     -
     - -0.271, -0.303 / the same
   * - engine, clock tree
     - 2,579 / 2,579
     - 8,555 / 8,555
     - 664,740 / 664,740
     - 40,243 / 40,243
     - +0.507, +0.100 / the same
   * - engine, routing
     - 83 / 83
     - 56 / 56
     - 665,375 / 665,375
     - 635 / 635
     - -0.237, +0.048 / -0.114, +0.030 (the new extraction)
   * - engine, ECO
     - 219 / 129
     - 420 / 158
     - 667,325 / 666,917
     - 1,950 / 1,542
     - +0.310, +0.095 / +0.213, +0.095
   * - top, placement
     - 862 / 914
     - 142 / 155
     - 449,619 / 449,893
     -
     - -0.369, -0.302 / +0.196, -0.304
   * - top, clock tree
     - 889 / 888
     - 3,539 / 4,099
     - 491,889 / 490,195
     - 42,270 / 40,302
     - +0.568, +0.100 / +0.636, +0.101
   * - top, routing
     - 1,090 / 1,190
     - 3,510 / 3,372
     - 504,022 / 501,692
     - 12,133 / 11,497
     - +0.364, +0.082 / -0.297, +0.090
   * - top, ECO
     - 7 / 31
     - 21 / 112
     - 504,612 / 502,275
     - 590 / 583
     - +0.521, +0.081 / +0.283, +0.090

The engine's ECO added 408 um² less than S17's, with 90 fewer buffers; the top, on the engine's new
views, ends 2,337 um² smaller. Sign-off's cell areas (spares in) came back by 408 um² at the engine
(672,157 against 672,565) and 2,337 um² at the top (505,860 against 508,197), and its power at the
workload by 0.3 uW at the engine (20.60475 against 20.60502 mW) and 0.493 mW at the block (95.646
against 96.138 mW). The engine's small return is the cost of the limit margins, which
S17's ECO had not held (part 6 of this record and row P8). The top's route stage reads setup at
-0.297 ns: its worst end is ``trk_data[46]``, an output whose budget the router's timer takes from the
reference register's early arrival (part 4).

Run S18 was the first release run of these changes (commit 8a5b47a, the ECO's repair margins at
+0.22 ns setup and +0.06 ns hold). Every check passed and both levels ended ``SIGNOFF PASS``, but the
engine drew 20.6083 mW at the workload against S17's 20.6050 mW. By instance, sign-off's power
tables put the difference in the new buffers of the ECO's limit repair (41 ``buf_2`` and one
``buf_16``, 23 uW, less 18 uW on the nets that they unloaded): the limit repair with its margins
buffered heavy nets that S17's ECO had left within their true limits, among them the resolver's
``current_index[0]`` tree (a ``buf_16`` and a ``buf_2`` added, its ``buf_4`` sized down, +4.7 uW),
and the buffered write-data nets of the hit stores broke hold at the stores' data pins, which 121
hold buffers mended. The limit margins were kept. Run A3 then tried the engine's ECO in twelve
forms on the same routed engine, each judged by sign-off's power check:

.. list-table:: Run A3, the engine's ECO forms (setup and area as the flow reads them)
   :header-rows: 1

   * - Form
     - Setup (ns)
     - Cell area (um²)
     - Power (mW)
   * - S18's rounds, margins +0.22 / +0.06 ns (S18)
     - +0.225
     - 667,276
     - 20.6083
   * - hold in a round of its own, +0.22 / +0.06
     - +0.227
     - 667,300
     - 20.6060
   * - the same, without clock tree changes in setup repair
     - +0.227
     - 667,300
     - 20.6060
   * - the same, limit repair keeping cell footprints
     - +0.227
     - 667,300
     - 20.6060
   * - +0.20 / +0.06
     - +0.205
     - 667,220
     - 20.6070
   * - +0.20 / +0.05
     - +0.205
     - 666,817
     - 20.6058
   * - +0.22 / +0.06, then power recovery at +0.22 / +0.06 (100, 20 or 5% of paths)
     - +0.226
     - 665,197
     - 20.6116 (20.612 with 100%)
   * - +0.21 / +0.06, then recovery at +0.21 / +0.06
     - +0.213
     - 667,267
     - 20.6055
   * - +0.22 / +0.05, then recovery at +0.22 / +0.05
     - +0.215
     - 664,832
     - 20.6101
   * - +0.22 / +0.06, then recovery at +0.21 / +0.05
     - +0.204
     - 665,114
     - 20.6003
   * - +0.20 / +0.05, then recovery at +0.20 / +0.05
     - +0.200
     - 664,544
     - 20.6008
   * - **+0.21 / +0.05, then recovery at +0.21 / +0.05 (release 1.7)**
     - +0.213
     - 666,917
     - 20.6048

The recovery's effect on power is not monotonic: sizing cells down lowers area every time, but
slower edges raise their loads' internal power, and which cells it takes depends on the margins.
The release takes the form with the most setup slack among those under S17's power: setup margin
10 ps over the target, since sign-off read the engine's setup within 1 ps of the flow in S18, and
the hold margin at the target, since the flow now reads hold as sign-off does (S18: flow +0.098 ns,
sign-off +0.0975 ns). In this form the recovery pass sized 741 cells down, read setup at +0.207 ns
under its margin and took every step back, but the 162 nets that it had touched lost their wires and
were routed again; the release's power comes from the margins and that route, not from smaller
cells. The form's power was measured by sign-off's own check on its layout, which S19 and S20 then
built again with the same stage keys and the same power (20.60475 mW). The top's ECO has no
recovery, and its power and area are well under S17's; its setup margin became +0.27 ns after S19
(part 6).

Part 6: nothing given back
--------------------------

.. list-table:: Release 1.7 (S20, H13) against release 1.6 (S17, H10)
   :header-rows: 1

   * - Figure
     - Target
     - S17
     - S20
   * - engine power at the workload, sign-off
     - no higher than S17
     - 20.6050 mW
     - 20.6048 mW
   * - block power at the workload, sign-off
     - no higher than S17
     - 96.138 mW
     - 95.646 mW
   * - engine setup and hold, every mode
     - at least +0.20 and +0.05 ns
     - +0.360, +0.096 ns
     - +0.214, +0.095 ns
   * - top setup and hold, every mode
     - at least +0.20 and +0.05 ns
     - +0.638, +0.074 ns
     - +0.444, +0.090 ns
   * - flat setup and hold through the hierarchy, every mode (the project's script, in the router's
       timer)
     - at least +0.20 and +0.05 ns
     - +0.377, +0.074 ns
     - +0.213 ns (inside the engines), +0.090 ns
   * - clock gates' enables, worst setup and hold
     - in the figures above
     - engine +0.608, +0.335 ns; top +1.192, +0.415 ns
     - engine +0.580, +0.337 ns; top +0.877, +0.407 ns (S19 the same)
   * - core clock insertion and skew, slow
     - at most 5.1 and 0.6 ns
     - 3.867 to 4.179 ns, 0.312 ns
     - 4.094 to 4.456 ns, 0.362 ns
   * - the engine's registers about their middle, slow
     - 0.30 ns share
     - 0.202 ns
     - 0.205 ns
   * - the spine's registers outside the engines' span, slow
     - 0.24 ns share
     - 0.098 ns
     - 0.030 ns
   * - core clock insertion and skew, typical
     - reported
     - 2.611 ns, 0.230 ns
     - 2.486 to 2.765 ns, 0.279 ns
   * - core clock insertion and skew, fast
     - reported
     - 1.709 ns, 0.174 ns
     - 1.580 to 1.794 ns, 0.214 ns
   * - engine slice cycles, block slice interval, track latency
     - at most 2,236, 559, 2,336
     - 2,154, 492, 2,099
     - 2,154, 492, 2,099
   * - die, outline, pin order of both levels
     - unchanged, release 1.4's table
     - as release 1.4
     - the same; both pin tables of H13 equal H10's byte for byte
   * - cell area, sign-off, spares in
     - no higher than S17
     - engine 672,565, top 508,197 um²
     - engine 672,157, top 505,860 um²
   * - cells at synthesis
     - reported
     - engine 27,766, top 13,484
     - engine 27,766, top 13,484
   * - DRC, LVS, antennas, routing
     - clean
     - clean at both levels
     - clean at both levels
   * - spares, decap fill
     - as in release 1.6
     - 38 and 26 clusters; every gap of four sites
     - 38 and 26 clusters, all free; every gap of four sites (engine 53,937 decaps, 1,789.0 pF; top
       74,170, 2,551.6 pF)
   * - grid: drop through both levels at 1.25 times peak
     - at most 2%
     - 0.444%, 0.497% (121.81 mW)
     - 0.451%, 0.491% (120.35 mW)
   * - grid: drop of each level alone
     - engine 0.75%, top 1.25%
     - engine 0.041%, 0.029%; top 0.439%, 0.487%
     - engine 0.041%, 0.029%; top 0.449%, 0.481%
   * - grid: worst strap and via array, every cell in
     - below 70%
     - 19.23%, 4.85% per via
     - 18.99% (VSS, Metal1), 4.79% per via (VSS, TopVia2)
   * - sign-off's static drop at the workload
     - engine 0.6%, top 1.0%
     - engine 0.024%, top 0.361%
     - engine 0.024%, top 0.373%
   * - memory BIST and test access port with the layouts' delays
     - pass
     - 4 of 4 runs (slow, fast)
     - 6 of 6 runs (slow, typical, fast), SDF from sign-off's parasitics
   * - hand-off views against the netlists
     - 10 ps optimistic, 50 ps pessimistic (75 in S17), at slow, typical and fast
     - top 4.1, 9.0 ps; engine 2.5, 6.7 ps (slow and fast only)
     - top 3.2, 10.7 ps (slow), 2.3, 7.5 (typical), 1.5, 5.6 (fast); engine 2.4, 6.6; 1.6, 5.8;
       0.9, 4.1 ps
   * - line and branch coverage, no reset exclusion
     - at least 90% each
     - engine 99.5%, 98.8%; top 99.9%, 98.1%
     - the same
   * - mutants, all and control
     - 26 of 30, 14 of 20
     - 27, 19 at each level
     - 27, 19 at each level
   * - slice close rule at the engines' close ports
     - every slice
     - 450 slices in 12 runs
     - 450 slices in 12 runs

Flat setup through the hierarchy missed in S19 and is met in S20. The project's flat timing runs in
the router's timer, and in S19 its worst end was the top's output ``trk_data[46]`` at +0.19975 ns,
0.25 ps under the target; sign-off, which times that output at the top alone, read it at +0.353 ns,
and the flow's own session of the top at +0.249 ns (the flat session picks the port budgets'
reference register among the engines' registers too). This is the output-port difference of part 4,
read by the flat script's timer. Running the flat script in OpenSTA, the timer of sign-off, failed:
OpenROAD's timer reports the engines' port nets as partly annotated when each level's SPEF is read
under its instance, and the stand-alone timer stopped with a segmentation fault after reading the
constraints. Commit 4b3a66b gives the top's ECO a setup margin of +0.27 ns, 70 ps over the target:
on S19's layout the ECO then changed 6 um² of cells and the flat setup read +0.213 ns, the engines'
own worst path, and S20 reads the same (row P9). The top's setup at sign-off is +0.444 ns.

Part 7: release 1.7
-------------------

- Release run: S20, H13 and L13 from one clean clone of commit 4b3a66b beside the locked limits and
  testbenches, with an empty build folder and HOME unset, at ``NUM_CORES=8``. S20 ended ``SIGNOFF
  PASS`` at both levels (engine 29 items, top 30), the lock checked with ``tb/`` among the locked
  files, and every project check passed, in 84 minutes; it renewed ``runs/signoff.csv``. H13 built
  the hand-off from S20's layouts and sign-off folders; every SPEF is sign-off's file of the run that
  the manifest names, the views agree at all three corners within the limits of part 6, and all
  seven spoiled copies were caught. L13 ran the release bars of both levels on the same layouts:
  ``SIGNOFF PASS`` at both levels (engine 30 items, top 31), nothing open. P12 drew the pictures,
  and W4 counted the repairs (the table of part 5).
- Earlier release runs of this release: S18 (commit 8a5b47a) passed sign-off at both levels and its
  project checks, and H11 its hand-off (top 4.2 and 9.7 ps at the slow corner, 8.5 ps pessimistic
  at the fast corner on ``s2_valid``, from the joint inputs of part 2); its engine's power made it
  no release, and its release bars (L11) were stopped. S19 (commit 732df20) passed sign-off and
  every project check, with the engine under S17's power, but its flat setup read +0.1998 ns (part
  6); its hand-off H12 passed its comparisons (top 3.2 and 10.2 ps at the slow corner) and was
  stopped in its spoiled copies.
- Documents: the specification's timing paragraph (who extracts what), the integration notes' views
  table, hand-off check, wires at the corners and the figures of S20, the review table's rows P1 to
  P9 with rows W2, W7 and W9 naming what this release found, the tools notes.
- The testbenches are under the locked limits again (``tb/`` equals release 1.6's, which the lock
  holds); no run failed, so ``tb/pending`` is not needed.
- Not run or not checked: the flat timing in sign-off's timer (part 6); the router's joint inputs
  stay on in the layout stages, so the flow reads a few hold paths up to 8.5 ps worse than sign-off;
  the output ports of part 4; no other release's layout than 1.3's and 1.6's was read for row W9;
  the power report and the stage power readings (``make power-report engine-power-stages
  top-power-stages``) were not run for this release.
