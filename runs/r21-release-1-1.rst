R21: Release 1.1: spares, decoupling and the core clock skew; runs S6, S7, H2 and L2
=====================================================================================

Release 1.1 changes the layout only: RTL, testbenches, model, cases and the constraints' clocks,
budgets and exceptions are those of release 1.0 (commit f35f395). It adds spare cells and decap
cells to both levels, shares the core clock's skew between the levels, and makes the release's
clean checkout beside the locked limits. The specification's Size, Clock structure, Floorplan and
Power grid sections and the review table's rows Q1 to Q3 carry the changes.

Runs
----

- S6: ``make -j2 signoff SIGNOFF_ARGS=--record`` in the working tree at the layout of commit
  34ac42f, ``NUM_CORES=8``, HOME unset. Both levels passed, and it wrote ``runs/signoff.csv``. Its
  own checks stopped at the top's current density (88.9% of the limit at one via stack), which led
  to the IR check's change below; ``make engine-ir top-ir`` then passed on the same layouts, rebuilt
  from commit 0028d69's flow scripts with the same DEF.
- S7: ``make -j2 signoff`` on a clean clone of commit fbd6ea3 in a folder beside the locked limits,
  with an empty build folder, HOME unset and ``NUM_CORES=8``.
- H2: ``make handoff handoff-check handoff-check-spoiled pictures`` on the layouts of S7.
- L2: ``make -j2 release-signoff`` on the layouts of S7.

Source commits after fbd6ea3 change documents and records, and the count of tie cells in the
sign-off summary, which builds nothing; so these runs stand for them.

Verdicts
--------

Both levels pass in S7, the ``lock`` item included, which run S5 could not check::

    SIGNOFF PASS trk_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bracken_trk: 31 passed; not applicable: frozen, rebuilt, faults

The clean clone lay in a folder beside the locked limits, as the working tree does, so sign-off
compared them (finding Q3). Sign-off's notes are those of S5, but 190 of the engine's 18,348 compare
points (192 in S5) rest on random cycles; the README lists the notes beside the figures.

Sign-off's ``record`` item compared S7's figures with ``runs/signoff.csv``, written by run S6 on the
same sources. Mutants: the engine catches 27 of 30, the top 26 of 30, with the survivors of release
1.0 (engine 19, 21, 22, 102; top 2, 4, 18, 29; record R20 says what each changes).

Before and after
----------------

Against S5 (release 1.0, record R20). Sign-off's figures are at the slow corner for setup and the
fast corner for hold, over every mode; the clock and grid figures are the project's own checks.
S6 and S7 gave the same figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - S5 ``trk_engine``
     - S7 ``trk_engine``
     - S5 ``bracken_trk``
     - S7 ``bracken_trk``
   * - cells at synthesis
     - 30,167
     - 30,167
     - 21,029
     - 21,041
   * - function cells placed (fill, decap and spares aside)
     - 38,186
     - 37,857
     - 29,718
     - 28,703
   * - spare cells placed, tie cells apart
     - none
     - 304 and 76 tie cells
     - none
     - 208 and 52 tie cells
   * - cell area of the function (um²)
     - 676,245
     - 672,901
     - 545,380
     - 536,406
   * - cell area of the spares and their tie cells (um²)
     - none
     - 4,688 and 552
     - none
     - 3,208 and 377
   * - die area (um²)
     - 1,879,312
     - 1,879,312
     - 9,785,204
     - 9,785,204
   * - setup WNS / TNS (ns)
     - +0.145 / 0.000
     - +0.041 / 0.000
     - +0.105 / 0.000
     - +0.669 / 0.000
   * - hold WNS (ns)
     - +0.051
     - +0.077
     - +0.071
     - +0.084
   * - power at the workload (mW)
     - 34.4
     - 34.8
     - 171.6
     - 173.1
   * - static IR drop at the workload, sign-off (%)
     - 0.029
     - 0.041
     - 0.641
     - 0.657
   * - decoupling capacitance, typical corner
     - none
     - 1,762.4 pF in 53,433 decap cells
     - none
     - 2,439.5 pF in 71,481 decap cells

The top's count at synthesis moved by 12 cells since the engine's timing views, which it is
synthesized against, changed with the engine's layout.

.. list-table:: Through the hierarchy and the grid (the project's own checks)
   :header-rows: 1

   * - Figure
     - S5
     - S7
   * - ``core_clk`` insertion and skew at the registers, slow
     - 2.755 to 3.353 ns, skew 0.598 ns
     - 3.185 to 3.424 ns, skew 0.239 ns
   * - the same, typical
     - 1.782 to 2.149 ns, skew 0.367 ns
     - 2.042 to 2.196 ns, skew 0.154 ns
   * - the same, fast
     - 1.208 to 1.438 ns, skew 0.229 ns
     - 1.364 to 1.474 ns, skew 0.110 ns
   * - flat timing, every mode
     - setup +0.319 ns (slow), hold +0.083 ns (fast)
     - setup +0.338 ns (slow), hold +0.087 ns (fast)
   * - IR drop at 1.25 times peak power, engine plus top (limit 2%)
     - VDD 0.738%, VSS 0.849%
     - VDD 0.753%, VSS 0.847%
   * - worst strap or via current density at 1.25 times peak power (limit 70%)
     - 35.3% (top, VSS)
     - 35.4% (top, VSS), decap cells out of the solver
   * - TopMetal2 wide-line spacing (TM2.bR, rule 5 um)
     - 6.0 um
     - 6.0 um

The other own checks of S7 pass as in S5: 12 scan chains shifted (no spare flop is on one), no
unknown control output after reset, only macro 9 failing with its read bit stuck, memory reads that
no output uses (12 engine and 11 top runs equal), 387 slices of 11 runs against the close rule, and
the four memory BIST and test access port runs with the layouts' delays at slow and fast (the SDF
writer now leaves out 39 zero-delay wires into the top's ports, against 29). The sign-off summary
that S7 wrote counted each level's tie cells twice, since the tie cells' nets carry their names;
``scripts/signoff_summary.py`` now counts components alone, and read again on S7's folders gives 76
and 52.

Spare cells
-----------

Each level's flow adds its clusters after the scan chains are stitched, at the median points of
its placed logic by region, and checks at every later stage that each cluster is whole, tied and on
no clock. The placement logs of S7 give:

- engine: 6 clusters over band 1 (6,247 logic cells), 6 over band 2 (6,117), 16 over the east
  column (20,357), 5 beside the resolver's 506 flops and 5 beside the generator's 2,006;
- top: 16 over the spine (24,087 logic cells), 1 over each channel (81 and 189), 3 beside the
  dealer, 3 beside the merger and 2 beside the test access port.

The timer lists the spare flops' tied clock pins as unclocked; the flow's constraint check takes
them out of that list and stops on any other pin (seen to stop on a list with one other pin). The
hand-off's ``bracken_trk_spares.csv`` is written by ``scripts/spare_list.py``, which stops on a
missing file, a DEF without spares and a cluster that lacks a gate (each seen to fail once). Sign-off's
equivalence, structure, crossings and scan-related checks passed with the spares in, and the flow's
proof of the placed engine (``make flow-check``) found it equal to the RTL with them.

Decap cells
-----------

The routing stage fills every row gap of four sites or more with decap cells before detailed
routing, and the repair stage, which takes the fill out for its repairs, puts decap and filler cells
back and routes once more. No decap cell failed routing, DRC (with the kit's extra rules), LVS or
antennas at either level, so none was left out.

One LVS run during the work failed with 494 opens and 252 shorts at the engine. It had read the
layout database of one build and the GDS of the next, which a second build in the same folder had
written meanwhile. Run again on a single build, LVS passed with and without the decap cells, and on
the routing stage's layout before the repairs (three runs of ``signoff run --only lvs``).

``scripts/decap_capacitance.py`` simulates each decap cell between its supplies in ngspice, an AC
analysis at 1 MHz checked by a transient ramp (within 0.03%), from the kit's transistor netlist:
17.92 fF (``sg13g2_decap_4``) and 35.47 fF (``sg13g2_decap_8``) at the typical corner, 17.07 and
33.77 fF slow, 18.62 and 36.87 fF fast. A hand estimate from the devices' area and the models'
oxide thickness gives about 1.35 times more, as the models add poly depletion. The figures leave out
the well junction and the wiring. ``scripts/decoupling.py`` stops on a missing file, a DEF without
components, an unread component line, a decap cell without a capacitance and one that is not
placed (each seen to fail on a written case, ``tests/cases/decoupling_small.def``).

The IR check and the decap cells
--------------------------------

S6's own checks stopped at the top's current density: 88.9% of the DC limit on the VSS via stack
at (1736.2, 2819.9) um, next to the north VSS tap, where only decap cells stand. S5 had read 35.3% at
the same stack. The same analysis on S6's top with the decap cells taken out of its DEF read 35.4%
there. The solver took the decap cells' pin shapes as pieces of the grid (274,000 pieces in pins
against 20,000 without them), and with them read two and a half times the current through the
via stacks along the top row, where the current runs from the tap's stack along the Metal1 rail to
the next TopMetal1 straps. The decap cells' supply pins lie on the rails that the grid already
holds, their rail bands on the rails themselves, so no metal carries that current. The IR check now
leaves the decap cells out of the solver, with their leakage (under 0.1 mW at the top). Sign-off's
own IR check keeps them, and passed.

Core clock skew (finding Q1)
----------------------------

``make clock-insertion`` now gives, for each place, its earliest and latest register and each
engine's clock entry. On S5's layouts, rebuilt from commit 91d3e34 with every figure of S5:

- the spine's registers lay from 3.081 to 3.353 ns, the median at 3.18 ns; the latest 5% are the
  track buffer's output registers (3.30 to 3.353 ns);
- each engine's clock entered at 1.338 ns, and its registers lay from 2.755 to 3.035 ns (a spread
  of 0.278 ns);
- so every engine register came before the spine's median, and the skew was the engines' spread
  plus the 0.318 ns from the latest engine register to the latest spine register.

The top's tree builder counts each engine's clock pin as one sink and, built to a limit of 0.6 ns,
stopped once it was within it. S2's arrivals by register were not kept, so which register moved
from S2's 0.470 ns cannot be read; within a 0.6 ns limit nothing held the spine's latest register.

Three changes were tried on the new placement:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Figure
     - Cause, and what was kept
   * - 1: the top's tree built to 0.2 ns (then 0.3 ns), its share of the budget
     - tree builder's latest sink 3.53 ns against 3.30 ns at 0.6 ns on the same placement; at
       0.3 ns the spine's registers and the engines' clock entries both 0.2 ns later
     - the tree builder met the tighter limit by delaying the whole tree, and left the engines as
       early against the spine; insertion delay given back, not kept
   * - 2: the top's tree with no skew on purpose (-max_skew 0), so repairs keep the tree
     - setup at the clock stage +0.255 ns against +0.582 ns, 541 hold buffers against 285
     - setup given back; not kept
   * - 3: the tree at 0.6 ns, and two buffers before each engine's clock pin, counted by the flow
       from the engine view's clock paths and the spine's median arrival
     - skew 0.239 ns at the slow corner (S6, S7); clock-stage setup +0.596 ns; sign-off setup
       +0.669 ns and hold +0.084 ns at the top
     - kept
   
The first two attempts' routing failed for the separate cause below, so their skew after routing
was not measured. With attempt 3 the spine's registers lie from 3.204 to 3.424 ns and each engine's
from 3.185 to 3.418 ns (entering at 1.65 ns): the engines' registers sit inside the spine's range,
and 361 ps of the limit are kept. The latest register, the spine's, is 71 ps later than in S5:
the top's whole tree came out later on the new placement, and the engine view's clock paths are
about 0.07 ns longer than S5's. That much insertion delay is given back, against the finding's
aim; it is listed in the README.

Routing of the top
------------------

Every top built for this release (attempts 1 to 3, with and without the top's spares) left 800 to
1,600 shorts on Metal5 over the track buffer memory after detailed routing, and global routing found
15 to 25% more overfull edges than in S5, which had routed clean. Only Metal5 crosses the memory,
between the via stacks of its grid, and the nets from the pins of the engine east of it run round
its ends through the 60 um gap beside it. Taking half of Metal5's capacity away over the memories
made it worse (1,252 shorts), forbidding the closer tracks too (2,309), and a further detailed
route left 778. With the track buffer 110 um from the spine's edge, routing closed with no
violation, and the floorplan keeps that.

The engine's setup margin
-------------------------

With the spares and decap cells the engine's first layout passed the flow's own setup by 0.046 ns
but missed sign-off's by 0.231 ns: a weak gate on a long net read 0.28 ns worse with sign-off's 1.12
times wire load. The engine's repairs now keep 0.3 ns of setup margin in the flow's reading, which
leaves +0.041 ns at sign-off.

Hand-off H2
-----------

``build/handoff`` holds 35 files and the manifest (380 MB): release 1.0's 34 and the spare list
``bracken_trk_spares.csv`` (38 engine clusters of 304 gates and 76 tie cells, 26 top clusters of 208
gates and 52 tie cells). ``make handoff-check`` passed: the pins of both levels' abstracts against
their streams, pin orders, netlists and timing views (the top's 197 pins and 195 ports, the engine's
430 pins and 428 ports), every mode's constraints read on the netlists, and the interface arcs of the
timing views against the netlists with their wires:

.. list-table::
   :header-rows: 1

   * - Level, corner
     - Arcs
     - Largest optimistic (limit 10 ps)
     - Largest pessimistic (limit 50 ps)
   * - ``bracken_trk``, slow
     - 732
     - 2.0 ps
     - 33.1 ps
   * - ``bracken_trk``, fast
     - 732
     - 0.9 ps
     - 14.2 ps
   * - ``trk_engine``, slow
     - 1,638
     - 1.3 ps
     - 7.0 ps
   * - ``trk_engine``, fast
     - 1,638
     - 1.1 ps
     - 4.5 ps

Not compared, as in record R18: the typical corner's timing, clock tree path, minimum period and
pulse width arcs, tables away from the one point, the shift and mbist modes' timing, power,
antenna data, stream shapes other than pins, and parasitics against the layout. ``make
handoff-check-spoiled`` caught all five spoiled copies. ``make pictures`` drew ``doc/images/`` from
the layouts of S7; decap and filler cells are not shaded. The grid description's tap currents are
in the integration notes (183.03 mA a rail at 219.63 mW).

Release run L2
--------------

``make -j2 release-signoff`` ran ``signoff run --release`` of each level on the layouts of S7, in
the same clean clone beside the locked limits. Both levels pass, with nothing open, and the
``lock`` item passed at both (not applicable in L1)::

    SIGNOFF PASS trk_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bracken_trk: 31 passed; not applicable: frozen, rebuilt, faults

Each level's ``record`` item held every recorded figure (17 of the engine, 20 of the top). A release
of over 10,000 cells leaves out the kit's extra DRC rules, which S7 ran and passed at both levels.
