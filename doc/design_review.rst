Design review
=============

Each section lists the risks found when the plan, and later each release, was read against the
requirements. Each row gives a case that fails, its severity, the fix that the specification now carries (or the reason for none),
and the test or run that covers it. Test names are the testbench runs (``engine:NAME`` for the
``trk_engine`` bench, ``top:NAME`` for the ``bracken_trk`` bench) and the sign-off checks.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A single load port needs 372 cycles per slice at T = 128, V = 4, against an interval of 367 at
       two lanes.
     - serious
     - One load lane per station, each writing its store's port A; one word per station per cycle.
     - ``top:workload`` meets ``slice_interval``
   * - R2
     - Reading each station 2 hit of a pair's range from the store makes a slice take 1,460 cycles
       against 1,212 at three lanes.
     - serious
     - Station 2 hits sit in an 8-entry register window tested in parallel; the budget gains the
       generator term.
     - ``engine:workload`` meets ``slice_cycles``; ``engine:dense``
   * - R3
     - A full slice followed by three sparse ones lets a younger boundary overwrite a bank before the
       older copy arrives, and the bank clear then erases a newer entry.
     - serious
     - History words hold the boundary's low bits; banks pass to boundaries in order and the merger
       holds back an engine whose bank is still owned; every slice sends an end-of-slice word.
     - ``top:duplicates``
   * - R4
     - Two copies granted one cycle apart both read the word before the first is written, and both
       are kept.
     - serious
     - At most one lookup every two cycles, each compared with the lookups in flight.
     - ``top:duplicates`` with ``trk_ready`` stalls
   * - R5
     - After memory BIST every history word reads as overlap numbers (0,0,0); after a core reset
       entries of open boundaries survive.
     - serious
     - A valid flag per word, cleared by the core reset, at the end of memory BIST and by a bank
       clear.
     - ``top:mbist`` followed by traffic; ``top:resets``
   * - R6
     - A link reset alone makes the read side consume stale words; a core reset alone lets the writer
       overwrite unread words.
     - serious
     - Either reset clears both sides of every link FIFO, each released through its own synchronizer;
       ready and reads stay off until both are released.
     - ``top:resets``
   * - R7
     - Copies of an overlap track differed in a slice time field, so the kept word depended on arrival
       order.
     - serious
     - The track word carries the station 1 hit's time stamp; only the order of copies is free.
     - ``top:duplicates`` (multiset compare)
   * - R8
     - Weights written at load start changed under about 400 fits of the slice being processed.
     - serious
     - A loading copy written at the slice start and a working copy taken at the half swap.
     - ``engine:config``; ``top:config``
   * - R9
     - The first slice to use a configuration word depended on which station crossed the slice start
       first.
     - minor
     - Station 1 starts slices; later words of stations 2 and 3 wait.
     - ``top:config`` with station 3 leading and with station 1 leading
   * - R10
     - Data and bit-mask hold at the SRAM pins is up to 1.2 ns at the slow corner, and the 512x64 read
       reaches 6.73 ns.
     - minor
     - The plan quotes the worst table values and counts about 470 hold cells per engine.
     - hold at both corners in the engine's sign-off run
   * - R11
     - A burst of 20 tracks in 20 cycles needs 40 accesses on the track buffer's single port.
     - minor
     - The specification states the arbitration (cut-through, read priority when the output is empty,
       else alternation) and the burst rate.
     - ``top:workload`` and ``top:duplicates`` with ``trk_ready`` toggling
   * - R12
     - The track output seemed to miss 3.3 ns with the output register clocked at 5.1 ns latency.
     - no change
     - Budgets count from the mean clock arrival at the registers, so the latency cancels; port
       registers sit near their pins within 300 ps of the mean.
     - sign-off ``clocks`` and ``sdc``; the insertion and skew script

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - ``link_rst_n`` alone clears the FIFO read side asynchronously while the slicer and engines run,
       so an overlap hit can reach one engine and not the other; ``core_rst_n`` alone does the same to
       ``sN_ready``.
     - serious
     - The link reset is synchronized into ``core_clk`` and acts there at a clock edge; the minimum
       reset length counts those cycles. The core reset clears the write sides at once, as the link
       reset does, and every word in the link FIFOs is then discarded, so ``sN_ready`` falling between
       ``link_clk`` edges loses no word that the block would keep.
     - ``top:resets`` (assertion swept over clock phases)
   * - S2
     - After a mid-traffic reset with T = 100, V = 20, station 1 at 505 and station 2 at 515 leave
       the stations a full wrap apart.
     - serious
     - The first slice after either reset starts at station 1's first timed word, older words of
       stations 2 and 3 are dropped, and the sender keeps words and stations within 256 ticks.
     - ``top:restart``
   * - S3
     - Changing T from 100 to 80 while slice 5 loads moves the limits of the open slice, and
       station 2's hits go to the wrong slice.
     - serious
     - T and V are latched per slice and S(n+1) = S(n) + T(n).
     - ``top:config``
   * - S4
     - A ninth station 2 hit in a pair's time range is never tested, and its track is lost.
     - serious
     - Ranges larger than a window take a slower path that tests every combination in the same order.
     - ``engine:dense``
   * - S5
     - With 96 station 1 hits that give no candidate before 32 that give 16 each, a pair-per-cycle
       generator leaves the lanes idle and the slice takes 1,940 cycles against 1,468.
     - serious
     - The generator tests a station 1 hit against all station 3 and station 2 window entries in one
       cycle, so it takes about 128 cycles plus one per further candidate.
     - ``engine:late`` meets ``slice_cycles``
   * - S6
     - A configuration change between two slices that share a boundary makes the two copies of an
       overlap track differ, and the kept one depends on timing.
     - minor
     - The specification allows either copy at such a boundary, and the testbench accepts exactly one
       of the two words.
     - ``top:config``

Layout review
-------------

The specification, constraints, flow scripts, run records, the list of open function items and the
layout pictures were read again once both levels had been routed and signed off (run S2), for the
mistakes that a block's hand-off commonly carries. Rows C1 to C6 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The candidate store's chunk link table, with its write decode, read multiplexer and clock
       gates, is built for all 64 chunks of the 512x64 macro, but a slice uses at most 36; the links
       of chunks 35 to 63 serve no function.
     - minor
     - 35 links (chunk 35 is always the last chunk taken), the chunk counter 0 to 36 in 6 bits, the
       macro and its addressing unchanged; the specification's Engine section states the sizing. The
       engine has 174 registers and 428 cells fewer at synthesis (run F3).
     - ``engine:chunks`` and ``engine:overflow`` with ``+chunks=36``, the chunk check in every engine
       run; runs F3 and S5
   * - C2
     - A mutant that holds station 2's flag of the newer slice low closes a slice, and sends its
       tracks, a cycle late, and no check written from the specification can see it: the
       specification does not say when a slice closes.
     - minor
     - The interface page states the close at ``ld_close`` to the cycle, C(n) = max(H(n) + 2,
       C(n-1) + 1) from the cycles in which the link FIFOs' head words reach the slice's end, with its
       corner cases; the model computes it (``close_cycles``). The design already met the rule; the
       RTL is unchanged.
     - ``make close-rule``: the rule asserted at the engines' close ports in every top bench run, and
       the model's closes compared with each run's (run K1; the slicer-flag mutant fails 5 of 11 runs)
   * - C3
     - The ``mbist`` timing mode is ``func`` line for line at both levels, and no document says why: no
       mode times the macros with the BIST select set, and ``func`` times the macros' BIST pins, which
       the block never drives while it works.
     - minor
     - ``func`` holds the memory BIST select (the BIST controller's ``bist_en``; in the engine its
       capture ``bist_en_q``) and the collars' read and write enables at 0, and ``mbist`` holds the
       select at 1 (``bist_select.sdc``); the flow's ``func.sdc`` keeps no hold, so its repairs still
       cover the BIST paths. Assertions in the memory BIST run check that the select changes only
       while no command is under way (specification, Timing plan).
     - sign-off timing of both levels (runs T1 and S5); ``make mbist-stuck``
   * - C4
     - ``make signoff`` fails on a clean checkout when HOME is unset, since sign-off's LVS step stops
       with signal 11 without it.
     - minor
     - The Makefile sets HOME to a folder under ``build/`` when it is unset or empty.
     - run S5, started with HOME unset
   * - C5
     - The README's layout pictures show almost nothing but supply straps: the macros, placed cells,
       the spine's logic and the channels can't be told apart.
     - minor
     - ``make pictures`` draws macro and block outlines with their names and the placed logic cells,
       without routing or grid, and each level's grid in a picture of its own.
     - the pictures of run H1, drawn from the layouts of run S5
   * - C6
     - After C1 and C2 the survivors are to be drawn again; a survivor that an input can reach needs a
       better test, and a ``tool:`` row may stay only for a mutant that sign-off could not decide.
     - minor
     - The engine's mutants were run again on the RTL of C1 (run F3): a survivor that an input can
       reach (the count of fits in flight raised in every cycle) is now caught by the new case
       ``engine:phases``, and the engine catches 27 of 30. The top catches 26 of 30 (run S5). Of the
       remaining survivors, one at the top (the slicer flag of C2) is reached and is caught by
       ``make close-rule``, which sign-off cannot count, since its bench may not look inside the
       design; the others change no output (memory reads that no output uses, checked by
       ``make unused-reads``; a queue entry past the count; registers loaded before use). Both
       levels' mutant items pass, so no ``tool:`` row is left.
     - runs F3 and S5; ``make unused-reads``, ``make close-rule``

Release 1.0 review
------------------

Release 1.0 (commit f35f395, runs S5, H1 and L1) was read again before the layout is frozen for
metal-only changes. Rows Q1 to Q3 are the findings; the spare cells and decap cells that the same
reading asked for are in the specification's Size and Power grid sections.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - The slow corner's ``core_clk`` skew through the hierarchy is 0.598 ns against 0.6 ns (run S5):
       any change of the top's netlist may take it over. The top's tree was built to the whole
       0.6 ns, and it counts each engine's clock pin as one sink, so the engines' registers (2.755 to
       3.035 ns) came before the spine's (3.081 to 3.353 ns) and the two spreads added up.
     - serious
     - The specification's Clock structure section shares the budget: the engine's registers 0.30 ns
       (its tree built to 0.15 ns), the top 0.24 ns (how far the spine's registers lie outside the
       engines' span), at least 0.06 ns kept. The top's flow delays each engine's clock pin by two
       buffers, from the engine view's clock paths and the spine's median arrival, so that each
       engine's registers are centred on the spine's. A tighter limit on the top's tree (0.2 or
       0.3 ns) and a tree with no skew on purpose were tried first; run record R21 gives each with
       its figure and cause.
     - ``make clock-insertion`` in runs S6 and S7: skew 0.239 ns at the slow corner
   * - Q2
     - The README's row "DRC, LVS, antennas, routing, crossings, equivalence, gate-level runs:
       clean" says more than was checked: sign-off's own notes leave parts out (engine compare points
       on random cycles, LVS with the macros as black boxes, crossings without ``shift``, power
       without glitches, the RC corners scaled from the nominal extraction, no density).
     - minor
     - The README gives each check in a row of its own with what it covers, and lists sign-off's
       notes beside the figures they qualify; the integration notes, section *Estimated or
       unchecked*, say for each what stands in (the flow check's equivalence proof of the placed
       engine, the scan shift runs) and plainly where nothing does.
     - the README and the integration notes of release 1.1
   * - Q3
     - In runs S5 and L1 sign-off's ``lock`` item was not applicable: the clean checkout lay in a
       folder with no locked limits beside it, so the release run did not compare them.
     - minor
     - The release's clean checkout is made in a folder beside the locked limits, as the working
       tree is, so that ``make signoff`` and ``make release-signoff`` check the lock too.
     - runs S7 and L2 (record R21): ``lock`` passes at both levels

Revision 2
----------

Revision 2 of the top (release 1.2) was made on release 1.1's base layers from its spare cells. Rows
V1 to V6 are the risks found while making it, each with the case that showed it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The first route of the revision destroyed the touched nets' wires before the incremental
       global route, as the usual metal-only recipe does. The route of the 15 nets left an overflow
       of 9 beside the test access port, and the global router rerouted 17 neighbouring nets around
       it, six of them with new Metal5 wires, so the Metal5 and Via4 masks of release 1.1 would
       have changed.
     - serious
     - The revision stage keeps the old wires for the router to reuse and holds the touched nets to
       Metal2 to Metal4. The overflow is the same, but eight neighbours then move, all on Metal1 to
       Metal3 (``_13734_``, ``_14418_``, ``_14421_``, ``_14422_``, ``_15230_``, ``net2548``,
       ``net6437``, ``u_tap.state[2]``), and no Metal5 shape changes. A GDS comparison, a layout comparison and
       sign-off's ``frozen`` check each fail on any other mask.
     - ``make revision-masks``, ``make revision-layout`` and sign-off's ``frozen`` (layers Metal5 to
       TopMetal2) in runs S9 and L3
   * - V2
     - Release 1.1's netlist has no net for Capture-IR: the state decoder gives ``_13751_``, low in
       Capture-IR and Shift-IR alike. A patch that took ``_13751_`` alone would load memory BIST
       done into bit 3 in every Shift-IR cycle too, and shift it out on ``tdo`` in place of the
       instruction's bits.
     - serious
     - A spare NOR of ``_13751_`` and ``state[0]`` decodes Capture-IR (state 1010) alone. Sign-off's
       equivalence proves the patched netlist against the new RTL's, and the top testbench shifts
       instructions through the register after done is high.
     - sign-off's ``equiv``, ``rtl`` and ``gatesim`` in run S9; the top testbench's instruction
       scans after memory BIST
   * - V3
     - The new path from the memory BIST done synchronizer's second stage to ``instruction_shift[3]``
       is short: its release 1.1 load was one gate beside it, and a hold miss at the fast corner
       would load done a cycle early or corrupt the capture.
     - minor
     - None needed: the path holds 0.205 ns of hold slack at the fast corner through the spare
       AND-OR and its wires, and the other changed paths 0.297 ns or more.
     - ``make revision-paths`` (every mode at the slow, typical and fast corners) and sign-off's
       ``slack`` in run S9
   * - V4
     - The multiplexer that sets ``data_shift[28]`` to 0 keeps its input A1 on tie cell
       ``spare_c26_tie1`` as its logic 0, so that tie cell now serves a function. A later change that
       frees the cluster's remaining spares and removes or reuses the tie cell would break the
       ``IDCODE`` capture.
     - minor
     - The hand-off's spare list gives each tie cell the spare inputs it still holds
       (``spare_c26_tie1``: ``mux2/A1`` with the free flop's pins), and each used gate its pins' nets.
     - ``bracken_trk_spares.csv`` of run H3
   * - V5
     - The revision's first timing report read fast hold at -0.179 ns: the router's extraction gives
       timing no wires until the written parasitics are read back, so the report timed the netlist
       without wire loads.
     - minor
     - The revision stage reads its parasitics back before it reports, and the report then equals
       release 1.1's (+0.091 ns fast hold, +0.659 ns slow setup, in the flow's own report).
     - the revision stage's log in run S9
   * - V6
     - A spare too far, a wire off the allowed layers and an antenna were each looked for and not
       found: cluster 26 lies 23 um from the cells that the patch connects and holds every gate needed, no
       touched net has a wire above Metal4, and the route ends with no antenna violation and no open.
     - none
     - None needed. Cluster 25, at 104 um by the same measure, is the next nearest and stays whole.
     - the revision stage's checks (antennas, wiring, spares), sign-off's ``antenna`` and
       ``routing`` in run S9

Release 1.3: timing against sign-off
------------------------------------

Release 1.3 lays both levels out again with every timing reading on the wires that sign-off times
each corner on. Rows W1 to W9 are the risks met while making it, each with the case that showed it;
record R23 holds the measurements.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - Release 1.2's flow read the nominal extraction at both corners, where sign-off times the slow
       corner with 1.12 times the wire capacitance and the fast corner with 0.88 times. On release
       1.2's engine the flow read the worst setup endpoint at +0.338 ns and sign-off at +0.041 ns;
       over the worst 200 endpoints the flow read setup 224 ps better on average and up to 439 ps.
       The engine passed only on a 0.3 ns repair margin chosen by hand.
     - serious
     - The flow's estimates, its repairs' extractions and its own extracted parasitics take
       sign-off's factor at each corner; setup is repaired on the slow corner's wires and hold on the
       fast corner's, and the 0.3 ns margin is gone. The project's flat timing, clock insertion and
       skew read sign-off's own parasitics of the corner they time, and the hand-off's views,
       constraints, SDF and parasitics are each corner's.
     - ``make timing-correlation`` in run S12, both levels, 200 setup and 200 hold endpoints each
   * - W2
     - The router's extraction gives 3 to 9% more capacitance than sign-off's on nets under 50 fF
       (within 1% above), with more coupling, so the flow reads setup worse than sign-off: by 48 to
       150 ps on the engine's worst 200 endpoints. Hold at the fast corner reads up to 9 ps better.
     - minor
     - No change to the extraction; the setup error is on the safe side. The hold repair's margin is
       the 0.05 ns target plus 10 ps, and every difference over 20 ps is listed by the comparison
       with its class. Release 1.7 found the cause, the router's own extractor (row P2), and the
       flow now extracts with sign-off's.
     - ``make timing-correlation`` in run S12; in run S20 for release 1.7
   * - W3
     - With the slow corner's wires, setup repair on the engine's global-route estimates resized
       3,745 cells and added 639 buffers; the engine's cell area came out 1.76% over release 1.2's,
       against the release's bound of 1%.
     - serious
     - The engine's route stage repairs hold alone, and setup is repaired on extracted wires in the
       ECO stage, which also moves late long nets to faster layers: cell area +0.86%, sign-off setup
       +0.335 ns.
     - the engine's cell area and ``slack`` in run S12
   * - W4
     - The top's global routing failed twice on new placements: 1,216 nets across the spine beside
       the track buffer's memory with 1,083 tracks (GRT-1285), and, with more room on Metal2, 296 nets
       out of the west channel's 40 um mouth with 220 tracks. The placer drew logic into the
       channels between the engine rows, whose every net to the spine crosses the mouth.
     - serious
     - Soft placement blockages over the two channels while the cells are spread, taken away after,
       so that port buffers, spares and repairs may still stand there; Metal2's routing adjustment at
       the top 0.5 in place of 0.65. Cells left in the west channel fell from 392 to 266, nearly all
       port and repair buffers.
     - the top's route stage in run S12, and sign-off's ``routing`` and ``drc``
   * - W5
     - Placement estimates put the engines' clock pins 190 ps later than the routed trunk on Metal4
       and Metal5, so the clock stage's centring left each engine's registers 100 to 160 ps before the
       spine's median once routed. The core clock's skew through the hierarchy read 0.351 ns at the
       slow corner on sign-off's wires, against release 1.2's 0.305 ns read the same way.
       Global-route estimates put every clock pin 0.8 ns late and centred worse.
     - serious
     - The ECO stage trims each engine's clock on the extracted wires: it tries each buffer in front
       of the clock pin and keeps the one that brings the engine's registers nearest the spine's
       median. Skew 0.283 ns, latest register 3.666 ns against release 1.2's 3.672 ns.
     - ``make clock-insertion`` in run S12
   * - W6
     - The top's ECO extracted before each round of limit repairs without reading the result back,
       so those repairs worked on estimates. Read back at each corner, the first round's extraction
       stopped on shorts that the round before it had left for the next route to clear.
     - minor
     - The limit rounds read each corner's extraction and keep it despite such shorts; the last
       extraction, which the reports and the hand-off use, still stops on any.
     - the top's ECO stage in run S12
   * - W7
     - At ports whose budgets count from a register's clock arrival (``at_mean_arrival``), the
       router's timer and sign-off's read the same wires differently. On release 1.2's layouts the
       flow read hold at the engine's track outputs up to 73 ps worse and setup from the top's
       ``trk_ready`` 41 ps better than sign-off; on release 1.3's it reads hold at the engine's
       track outputs 41 ps worse and setup at the top's four scan outputs fed by the engines 204 ps
       worse. The flow's constraints, with or without the test controls free, give the same slack
       there, and a two-corner session accounts for 28 ps of one output's 69 ps on release 1.2.
     - minor
     - None needed: every such endpoint keeps over 0.1 ns of hold slack and 0.7 ns of setup slack in
       both readings, and the flow's error there is on the safe side in release 1.3. The comparison
       names them as the session's part. Release 1.7 traced both causes: at inputs the reference
       register was picked on estimates (row P3, fixed, now within 2.5 ps); at outputs the router's
       timer takes the reference register's arrival from the other side with shared-tree credit
       (row P4, not settable from the flow, the flow's side the worse).
     - ``make timing-correlation`` in run S12; in run S20 for release 1.7
   * - W8
     - The layout viewer exits with 0 even where the picture script stops, so a failed drawing could
       leave an old picture in ``doc/images`` and pass.
     - minor
     - Each picture is deleted before it is drawn and must exist after; the engine's worst setup
       path is drawn from sign-off's own report.
     - ``make pictures`` after run S12
   * - W9
     - With the slow corner's wires in both, the router's view of the top read the hold of a falling
       ``tms`` at the test access port 59.8 ps above OpenSTA's reading of the netlist, over the hand-off
       check's 50 ps pessimistic limit, which was set for this difference between the two timers at
       40 ps on nominal wires.
     - minor
     - The pessimistic limit is 75 ps; a pessimistic view costs the chip hold margin only, and the
       optimistic limit stays at 10 ps. Every spoiled view is still caught. Release 1.7 put the limit
       back at 50 ps: on views written from sign-off's SPEF, with each input of a gate timed alone, the
       arc agrees within 1.5 ps at all three corners (run H13); the cause was the router's timer
       taking two inputs of one gate that carry one signal as switching together (record
       R27 gives the trace on release 1.3's layout, run B1).
     - ``make handoff-check`` and ``make handoff-check-spoiled`` in run H6; in run H13 for release
       1.7

Release 1.4: the power grid as it is built
------------------------------------------

Release 1.4 analyses both levels' supply grids with every cell of the finished layouts in, by a grid
model of the project's own, and reads every strap and via array of both levels as the chip sees
them. Rows X1 to X6 are the risks met; record R24 holds the measurements.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - The project's IR analysis deleted every decap cell before its solver ran, so its figures were
       read on a layout other than the one built. With them in, the router's solver read 88.97% of
       the via limit (per um² of cut) at the stack next to the north VSS tap, against 35.41% with
       them out: it joins each cell's supply terminal to the rail by 1 mOhm links at every finger,
       which shorts the rail under each decap (2.21 ohm between two stacks 60 um apart, against
       15.54 ohm in the GDS), and reads the rail pieces as wide as the fingers. Sign-off's own solve
       reads the same.
     - serious
     - The analysis is the project's grid model (``scripts/power_grid_model.py``): every cell in,
       each piece of metal once, each cell's current where its pin meets the rail. Its figures with
       the decap cells in and out are equal but for their leakage.
     - ``make engine-ir top-ir`` in run S13; record R24, part 1, with the picture of the place
   * - X2
     - Each level was analysed alone, with the engines as loads on their pins at the top, so nothing
       read the engines' straps and vias with the top's current in them. In the chip, the south
       VSS taps' stubs land straight on ``u_engine2``'s and ``u_engine3``'s TopMetal1 pins, and part
       of a tap's 13 mA spreads through the engine's Metal1 rails: 34.57% of Metal1's limit, and
       0.176 mA in a 14-cut Via1 array.
     - minor
     - The model solves the chip, with each engine's own grid at its placement; every strap and
       array of both levels is judged there. All are under 70% per cut; read per um² of cut the
       array reaches 87.06%, listed open in the README and R24.
     - ``make top-ir`` in run S13
   * - X3
     - A current-density check that cannot read a shape, or a grid with a missing via array, a cell
       off its rail or a missing tap, would solve a different grid and report it as the built one.
     - serious
     - The model stops on an unread line, a via array that joins nothing, two conductors of
       adjacent layers crossing over each other's width without a via array, a cell whose supply
       pin meets no rail, an instance with power and no supply pin, a tap on no wire, a wrong tap
       count, and a loaded part of the grid with no tap.
     - ``make top-ir-spoiled`` in run S13: a TopVia2 array out, an unread line, a cell half a row
       off, a tap out
   * - X4
     - The model's drop differs from sign-off's on the engine (-10.5% VDD, +65.4% VSS at the
       workload's power), where the drop is under half a millivolt and set by the rails under the
       clock tree's largest buffers.
     - minor
     - None needed for the limits (0.042% against 0.75%). With the rail shorted under each cell as
       the router's solver shorts it, the model's VSS comes to -14.5% of sign-off's; the rest of VDD's
       difference is listed open. The top agrees within 10% (-2.1%, +8.4%).
     - the judge's comparison with sign-off in ``make engine-ir top-ir``, run S13
   * - X5
     - The model reads each rail as its 0.44 um band, where the cells' fingers make the drawn rail
       about 16% less resistive, and puts a memory's current evenly on its pins' nodes.
     - minor
     - None: both lean to the safe side or carry under 0.2% of the limit; R24 gives the classes of
       every difference from the router's solver.
     - R24, part 2
   * - X6
     - The LEF's via limits can be read per cut, as the target and sign-off's notes read them, or per
       um² of cut, as release 1.3's check did; the two readings differ by 28 times on Via1.
     - minor
     - The judge reads per cut and writes the per-um² reading of every array beside it; the worst
       per-um² figures are listed open.
     - ``model_places.csv`` of ``make engine-ir top-ir``, run S13

Release 1.5: power at the workload
----------------------------------

Release 1.5 clocks the register groups that hold their value in most cycles through clock gates,
as the specification's Power section plans. The plan was read once against normal operation,
reset, scan shift and capture, memory BIST, the mode changes between them and the timing budgets
before the RTL was changed, and the top's rows again as its gates were built. Rows Y1 to Y11 are
the risks found; record R25 holds the measurements.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Y1
     - A gate enabled by the late drop flags of a generator window would end the engine's latest
       path at the gate, whose clock arrives earlier than the window's flops. The latest path of
       release 1.4's synthesis runs from the generator's step flag through the drop flags into the
       station 2 window.
     - serious
     - Every enable comes from registers through a few gates. The windows are clocked while the
       generator is busy or launching or a read is in flight, a superset of the cycles in which
       they change; the data registers of the match stages and the drain follow their stage's move.
     - sign-off's slack and clocks checks in every mode and corner
   * - Y2
     - A read-data register clocked only after functional reads would hold a stale word during
       memory BIST, and every compare of the collars would read it.
     - serious
     - The capture gate opens in the cycle after every read of the macro, functional or BIST, from
       one flop that follows both read enables.
     - the BIST steps of ``engine:directed``, ``make mbist-stuck-final``, sign-off's gatesim
   * - Y3
     - The check of reads that no output uses forces the candidate store wrapper's enable, which now
       also opens the request gate. If the gate followed another signal, the forced reads would see
       stale addresses and the check would compare different designs.
     - minor
     - The request gate follows the wrapper's ``en`` input itself, so the forced run clocks the
       request in every cycle, as before.
     - ``make unused-reads``
   * - Y4
     - A register behind a gate does not take its reset branch while the gate is closed, so the
       RTL runs leave those branches unreached: the engine's line coverage fell from above 90% to
       88.66%.
     - minor
     - The asynchronous reset acts on the flop whatever its clock does, so the function is
       unchanged. The reset branches are excluded from line coverage with that reason; the text
       match takes every reset branch of the engine. From release 1.6 the testbenches assert the
       reset after time zero (row Z1) and the exclusion is gone.
     - release 1.6: sign-off's coverage check of run S17, 99.5% of the engine's lines with no
       exclusion
   * - Y5
     - A gated data register keeps an old value while its group is idle, where release 1.4 reloaded
       it from unchanged inputs. A port that showed such a register would change.
     - serious
     - Only groups whose values reach the ports behind their valid flags are gated on a valid
       condition; the engine's track port registers keep their enable.
     - sign-off's equivalence of RTL and netlists, and every testbench run
   * - Y6
     - Scan shift or capture through a closed gate would leave flops out of the chains' shift.
     - serious
     - Every gate's test enable is ``test_mode``, which the shift and capture modes hold at 1.
     - ``make engine-scan-shift-final top-scan-shift-final``, sign-off's shift mode
   * - Y7
     - With a smaller netlist, the floorplan's 52% utilization would shrink the engine's core and
       change the die, the top's floorplan and the grid.
     - serious
     - The engine's core is fixed at release 1.4's 1,350.72 x 1,353.24 um; the utilization is
       printed beside it.
     - the floorplan log of run S16, and the floorplan check of ``make ci``
   * - Y8
     - A lost reset on a gated data register survives the testbenches, since the register is loaded
       before it is read.
     - minor
     - None in the design: the survivor is listed in R25 with the reason the testbenches miss it.
     - sign-off's mutants check
   * - Y9
     - The testbenches hold the reset low from time zero, and the simulator of sign-off's runs starts
       every flop at 0 without a falling reset edge. A gated register then takes its reset value
       only if its gate opens during the reset: the configuration registers start at 0 rather than
       their reset values until written, and a gate on the merger's bank owners made a top run hang.
     - serious
     - The hardware resets every flop at once, and the four-state runs (``make four-state``) and
       sign-off's netlist runs start from unknown or random values and pass. The bank owners stay
       free-running; the configuration registers are written by every testbench before use. Release
       1.6 removes the cause (row Z1) and gates the bank owners (row Z3).
     - release 1.6: the top run ``test=work_resets,seed=12`` of run S17, whose first slices use the
       configuration registers' reset values, and every top run with the bank owners' gate
   * - Y10
     - The track buffer wrapper's request and write gates take their enables from the ``trk_ready``
       input through about six gates, where the plan asks for registers.
     - minor
     - None: the enable has 2.9 ns of slack at synthesis, and sign-off times it.
     - sign-off's slack check in every mode
   * - Y11
     - The pin placer places each level's pins by their connections, so the changed netlists put both
       levels' pins in another order than release 1.4's (run S15), which the chip's floorplan and the
       top's own placement of the engines rest on.
     - serious
     - Every signal pin of both levels is placed from release 1.4's pin table, and the floorplan
       stops on a port without a place or a place without a port.
     - the hand-off's pin tables of run H9, equal to H7's

Release 1.6: every reset simulated
----------------------------------

Release 1.6 puts right the testbenches' reset that rows Y4 and Y9 describe, adds the runs that the
old reset hid, and gives the merger's bank owners their planned gate. Record R26 holds the runs.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Z1
     - Every testbench held its resets low from time zero. In sign-off's two-state runs no reset ever
       fell, so no register behind a closed gate took its reset value, no run used the
       configuration registers' reset values, and the engine's reset branches were excluded from
       coverage.
     - serious
     - Every testbench drives its resets inactive at time zero and asserts them between clock
       edges. At the top the first assertion waits for two edges of each clock, so that the
       synchronizers' outputs, which start at 0, rise before they fall.
     - every sign-off run of S17, and engine coverage with no exclusion
   * - Z2
     - The engine testbench held its reset for 8 cycles (66.7 ns), under the interface page's
       shortest core reset of 100 ns.
     - minor
     - The reset is held 100 ns, and the outputs are checked against their reset values just after
       the assertion, at every falling clock edge in reset and after the release.
     - every engine run of S17
   * - Z3
     - With the cause of row Y9 removed, the merger's bank owners can take the gate that release
       1.5's plan gave them.
     - minor
     - The owners are clocked through a gate opened when a bank is passed on. With the old
       testbench the workload run hangs after 228 tracks, which shows the cause of row Y9.
     - every top run of S17, with the bank owners' gate
   * - Z4
     - No run reset the block in the middle of work, so no run showed that a gated group takes its
       reset value while its gate is closed and the block then resumes.
     - serious
     - The engine run ``reset=mid`` resets the engine while it resolves a slice with tracks pending
       and the next slice loaded. The top run ``work_resets`` resets the core, the links, both
       together and both apart while the whole track path is backed up. Both check the outputs'
       reset values and then the next slices against the model.
     - the engine run ``test=overflow,seed=5,chunks=36,reset=mid`` and the top run
       ``test=work_resets,seed=12`` of S17, at RTL and in gatesim
   * - Z5
     - No run reset the core during memory BIST or the test access port during an instruction.
     - minor
     - The top's ``mbist`` run resets the core during a BIST run and while ``MBIST_CONTROL`` is
       loaded, and the test access port in Pause-DR and in Shift-DR, then runs BIST again and
       checks slices against the model.
     - the top run ``test=mbist,seed=9`` of S17
   * - Z6
     - Sign-off allows at most twelve runs in a testbench. The engine had twelve, so its reset in
       the middle of work could not be a run of its own.
     - minor
     - The test is a phase of the overflow run, named by its plusarg ``+reset=mid``; the top's
       reset during BIST and test access is a phase of the ``mbist`` run. Every check of both runs
       still applies.
     - the run names of S17's bench check
   * - Z7
     - The top's setup repair on global routes sizes cells across the whole top when one end misses.
       With the bank owners' gate, one slicer end 0.114 ns short cost 1.1% of cell area, over the
       release's bound of 1% against S16.
     - minor
     - A power recovery pass after the repair gives back setup slack beyond 0.3 ns.
     - the top's cell area and setup slack of S17


Release 1.7: the hand-off on sign-off's parasitics
--------------------------------------------------

Release 1.7 makes the hand-off from sign-off's own extraction of the layouts that it hands off,
checks the timing views at all three corners at the limits set before row W9, has the flow extract
and repair on the wires that sign-off extracts, and traces the port paths of row W7. Rows P1 to P9
are the risks met; record R27 holds the measurements.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The hand-off's SPEF, timing views, constraints and SDF came from the flow's extraction, not
       from sign-off's of the same layout. On S17's layouts, the top's slow view written from the
       flow's extraction read its arcs up to 72.5 ps optimistic against the netlist timed on
       sign-off's SPEF (run J1), so the chip would have timed the block on wires that sign-off did
       not sign off.
     - serious
     - ``make handoff`` copies each level's SPEF at slow, typical and fast from the sign-off run of the
       layouts that it hands off, and writes both levels' views, each mode's constraints, the SDF and
       the grid analysis' typical reading from them. Each stage stops unless that run judged the
       level's stream and passed; the manifest names the run for each file, and the hand-off check
       compares each SPEF with that run's file.
     - ``make handoff-check`` and ``make handoff-check-spoiled`` (a copy with the flow's SPEF and
       one with a net's wires taken out) in run H13
   * - P2
     - The router's extractor is its own, not OpenROAD's, and prices the via stacks at pins and the
       router's metal patches, which sign-off's extractor leaves out. On S17's final DEFs it read nets
       under 1 fF a median 1.225 times heavier than sign-off (1.109 under 5 fF, 1.061 under 20 fF),
       and 28,092 of the engine's 37,424 nets and 15,143 of the top's 21,720 differ by more than 2% or
       0.1 fF (run E1). No setting or older version of the router's extractor removes it, and no
       factor describes it.
     - minor
     - The flow writes the DEF and extracts with OpenROAD's extractor and the kit's nominal rules,
       as sign-off does; its SPEF equals sign-off's. The router's routed repair extracts with its
       own extractor in every round, so the ECO stages repair in rounds of the flow's on the
       extracted wires (the engine to +0.21 ns setup and +0.05 ns hold, then a power recovery; the
       top to +0.22 and +0.06 ns).
     - ``make timing-correlation`` in run S20: every net of both levels within 2% or 0.1 fF at slow
       and fast, and the wires' part of every compared endpoint within 20 ps
   * - P3
     - The port budgets' reference registers were picked as the constraints were read after the
       tree, before any wires: on the timer's estimates. The register so picked lay 35 to 39 ps from
       the clock's mean on the extracted wires, so the flow read the top's paths from ``trk_ready``
       39 ps better than sign-off and the engine's input holds 18.5 ps worse.
     - minor
     - The flow's sessions read the constraints again once the extracted wires are read (the
       correlation's, the route and ECO stages' and the views'). The inputs then agree within 2.5
       ps.
     - ``make timing-correlation`` in run S20
   * - P4
     - At outputs whose budgets count from a register's clock arrival, the router's timer takes that
       register's early arrival for setup and its late one for hold, with credit for the clock tree
       that it shares with the launching register; OpenSTA takes the late arrival for setup and the
       early one for hold, with none. On S17's top with sign-off's wires ``scan_out[4]`` read 0.5539
       ns in the flow and 0.7916 ns at sign-off, with the same data arrival.
     - minor
     - None in the flow: no setting of the router's timer or order of its session made the two
       equal. The flow's reading is the worse one at every such output, so its repairs keep that
       difference as margin there; the comparison lists each such endpoint with its session part.
     - ``make timing-correlation`` in run S20
   * - P5
     - Sign-off writes no net for a port without wires (four ``s2_data`` and four ``s3_data`` bits at
       the top, ``ld_length`` and ``ld_overlap`` bits in the engine), and the hand-off check's timer
       then stopped at every netlist session on sign-off's SPEF, so no arc could be compared.
     - minor
     - The check finds a port's net by the port's name; a port with loads and no wires still stops
       it.
     - ``make handoff-check`` in run H13
   * - P6
     - The hand-off check compared the views at the slow and fast corners only, and the memory BIST
       and test access port ran with delays at those two; the typical view and SDF were never read.
     - minor
     - The check compares every view at slow, typical and fast, at 10 ps optimistic and 50 ps
       pessimistic, and the gate-delay runs add the typical corner, from SDF written on sign-off's
       parasitics.
     - ``make handoff-check`` in run H13, ``make gate-delays`` in run S20
   * - P7
     - A hand-off made after a new layout but before its sign-off would have paired the new layout
       with the old run's parasitics.
     - minor
     - Every stage that reads sign-off's parasitics first checks that the run's report lists the
       level's stream by the same checksum and passed (``scripts/handoff_manifest.py --judged``), and
       each stage is keyed on the parasitics' content.
     - ``make handoff`` in run H13
   * - P8
     - With the ECO's own repair rounds, the limit repair buffered heavy nets that were within their
       margin but not their limit, which the router's repair had left, and broke hold at the hit
       stores' data pins, which 121 hold buffers mended: the engine drew 20.6083 mW at the workload
       against release 1.6's 20.6050 mW (run S18).
     - minor
     - The margins are kept. The engine's ECO repairs to +0.21 ns setup, 10 ps over the target since
       sign-off now reads the engine's setup within 1 ps of the flow, and +0.05 ns hold, then gives
       the slack beyond them back for power; this form was taken among twelve tried (run A3).
     - sign-off's power and slack in run S20
   * - P9
     - The project's flat timing runs in the router's timer, which takes an output budget's reference
       register at its early arrival for setup (row P4), and picks that register among the engines'
       registers too. In run S19 it read the top's output ``trk_data[46]`` at +0.1998 ns through the
       hierarchy, under the release's +0.20 ns, where the top's own session read +0.249 ns and
       sign-off +0.353 ns.
     - minor
     - The top's ECO repairs setup to +0.27 ns, 70 ps over the target, for its outputs; on S19's
       layout that cost 6 um² and put flat setup at +0.213 ns, inside the engines. Running the flat
       script in sign-off's timer instead failed on this hierarchy (record R27).
     - ``make flat-timing`` in run S20


Release 1.8: area recovery
--------------------------

Release 1.8 takes back the cell area that the repairs spent without need, with each stage's repair
set from the tables of record R28, and gives back no margin. Rows A1 to A7 are the risks met; record
R28 holds the measurements.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - The scan stitching divided a lane height in microns by the flops' places in database units, so
       each chain's strip was cut into lanes of 0.06 um, one flop each, and every chain ran north to
       south in a zigzag across its whole level. S20's engine had scan hops of a mean of 337.8 um
       (1,145 over 600 um), the top's 123.5 um; every flop's Q net carried its hop, the engine's worst
       start point ``working[108]`` drove 160 fF at 1.03 ns of slew through a 489 um hop, and the
       clock tree stage read the engine's worst routed ends 0.666 ns better than routing (record R28,
       part 1).
     - serious
     - The lane height is converted to database units (``scan_serpentine``); each chain's strip
       runs in lanes of 60 um, east to west and back.
     - ``make scan-hops`` in run W5 (engine mean 29.9 um, top 35.6 um); the scan shift runs
       through every chain of both final netlists in run S23
   * - A2
     - At the top a diode stood at every engine pin and at every gate that an engine output drives
       (1,943 cells, 10,576 um², 2.1% of the top's cell area in S20), on the premise that the
       engine's abstract states no antenna areas. It states each pin's gate, diffusion and metal
       areas. Without the diodes the router's check found nothing where sign-off's read a Metal3
       ratio of 232.77 against 200 at ``u_engine1/ld_s3_data[10]`` (run AT6).
     - minor
     - No blanket diodes. After the top's last route the flow checks the antennas with OpenROAD's
       check, the one that sign-off runs (``flow/lib/antennas.tcl``), puts a diode at each pin
       that it flags and routes again until it flags none.
     - sign-off's ``antenna`` item at both levels in run S23 (79 diodes of the route's antenna repair at the top, none flagged by the check after the last route, against S20's 1,983)
   * - A3
     - Three ``_2`` flops, scan flops among them, and ``sg13g2_dfrbp_2`` in synthesis were barred
       under one comment with no reason; the engine's worst path started at a smallest scan flop.
     - minor
     - Each entry has its reason; the layout's ``_2`` flops are free. Freed in synthesis,
       ``sg13g2_dfrbp_2`` changed the engine's mapping and sign-off's proof against the RTL left 190
       points to random runs against 189 (run S21), so synthesis keeps it barred, with that reason.
     - sign-off's ``rtl``, ``equiv`` and ``gatesim`` items and the scan shift runs in run S23
   * - A4
     - Each stage's repairs were the router's stock calls, with margins that no reading had set:
       hold to +0.1 ns at the clock tree stage against a +0.05 ns target, setup with none on
       estimates that routing then moved by 0.6 ns, and clock tree leaves of 60 um that drove 3.7
       registers each at the engine.
     - minor
     - Every repair call reports what it did (``flow_repair``) and has its reason from record R28's
       tables; leaf clusters of 100 um; the router gives slack beyond its target back for area
       (``tools/layout.tcl``); hold at the top is left to the global routes.
     - ``make repair-edits stage-slacks`` in run W5; sign-off's ``size`` item in run S23
   * - A5
     - The engine's power recovery took every step back when its last step left one end a
       picosecond under its margin (D4a: +0.209 ns against 0.21), and run after the repair rounds its
       routes left hold at a hit store's data pin at +0.051 ns (D4b).
     - minor
     - The recovery runs before the rounds, on the route stage's extracted wires, and again 10 ps
       higher where a pass keeps nothing; the rounds then repair what it leaves.
     - the engine's ECO log in run S23 (the pass at 0.21 ns took its steps back and the pass at 0.22 ns kept 1,218 resizes, -3,057 um²)
   * - A6
     - The router's own option ``-skip_cell_moves`` stood in the layout scripts (release 1.7).
     - minor
     - It comes from the layout hook in ``tools/`` by step, with the router's other setting.
     - ``tools/layout.tcl``; the layout scripts name no option of the router's own
   * - A7
     - The router's hold repair keeps slack in hand at ends that meet its margin narrowly. With the
       scan hops short (row A1) a scan input sits beside its driver, and in run S22 the top's hold
       repairs put in 1,466 hold cells (13,390 um², 1,147 of them single buffers of 0.047 ns) against
       S20's 373, of whose 1,282 ends 969 would have kept +0.05 ns without them; the top's cell
       area was then 2.3% under S20's, short of the target.
     - minor
     - The top's hold repairs take the router's option that pads no end meeting the margin, from
       the layout hook (``top_hold_repair``); the engine keeps the padding, since without it its hold
       ended at +0.052 ns (run AE9).
     - ``make hold-cells`` in run W5 (413 hold cells of 5,456 um² at the top, against S20's 373 of 4,971 and S22's 1,466 of 13,390); sign-off's ``slack`` and ``size`` items in run
       S23

HD derivative
-------------

The HD product (*Bracken-TRK specification*, section *Bracken-TRK-HD*) was reviewed against the same
three kinds of failure: ordinary operation, limits, errors and mode changes, and the budgets. Rows D1
to D4 are its findings. The covering runs belong to the HD testbenches and the HD levels' sign-off.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - At HD density with ``OVERLAP`` = 52 and ``SLICE_LENGTH`` = 80, about 101 overlap hits per
       station reach each boundary. With 6-bit overlap numbers hits 65 to 101 go to the earlier slice
       only, so tracks through them are lost, where the standard block loses none at these settings.
       The 32-bit store word has no room for a seventh bit beside two flags.
     - serious
     - Overlap numbers of 7 bits and up to 128 overlap hits per station and boundary. The store word
       keeps one kept-overlap bit in place of the two flags, and the engine tells start from end by
       the relative time against ``ld_overlap_prev`` and ``ld_length``. The history store is a 512x64
       of four 128-word banks with 512 valid flags.
     - a top run at HD density with ``OVERLAP`` = 52 against the model, and one past 128 overlap hits
       per boundary that checks the count of the extra ones (``tb_bracken_trk_hd`` runs 2, 3 and 11,
       passed in run S25)
   * - D2
     - A single 1P 1024x64 candidate store reads in 7.27 ns before load and derate and misses one
       cycle by about 0.35 ns against the +0.20 ns target. As a two-cycle path it breaks memory BIST,
       whose March C- writes the same port on the edge after a read while the collar captures one
       edge after it.
     - serious
     - The candidate store is two 1P 512x64 banks, each read in one cycle. The block has 22 macros,
       and the BIST status and fail bits widen to match.
     - sign-off timing in ``mbist`` at both HD levels, and the memory BIST run on the final HD netlist
       with a stuck bit in each kind of HD macro (a 2P 512x32 hit store, and a 1P 512x64 as
       candidate bank and as history store); both passed in run S25
   * - D3
     - At HD density a station 1 hit sees up to 8 station 3 and 16 station 2 hits, so the standard's
       8-entry station 2 window sends every hit to the slow path. An 8 x 16 compare in one cycle is
       four times the standard's array and takes the engine to about 50,000 cells. A compare over two
       cycles misses a limit of 1,400 + 3,072/``FIT_LANES`` in the late case (2 x 256 + 3,072 +
       1,024 + 60 = 4,668 cycles at one lane, against 4,472).
     - serious
     - Windows of 8 station 3 and 16 station 2 entries, at most two cycles per station 1 hit, and the
       limits restated from the late case as 1,700 + 3,072/``FIT_LANES`` per slice and
       1,800 + 3,072/``FIT_LANES`` of latency. The engine's estimate is raised to 38,000 cells at one
       lane and the floorplan derived again.
     - the HD engine's late-case run meets ``slice_cycles``, and a dense run past the windows is
       counted and checked against the model (``tb_trk_engine_hd`` runs 3, 4 and 10, passed in run
       S25)
   * - D4
     - Release 1.8's core clock insertion (3.540 to 3.937 ns, slow corner) grows with a trunk, branch
       and engine tree each about 1.2 times as long, which brings the latest register near 4.8 ns,
       and a tree that grows faster than its length passes 5.1 ns. No segment had a budget.
     - serious
     - An insertion budget by segment (trunk 2.3 ns, branch 0.4 ns, engine bands 2.3 ns) from release
       1.8's measured delays scaled by path length, with the trunk, branch and engine clock pin set
       to it before the floorplan is fixed.
     - the project's insertion and skew measurement on the first HD clock tree (4.032 to 4.283 ns,
       skew 0.251 ns on the placement's estimates) and at sign-off (3.867 to 4.156 ns, skew
       0.289 ns, run S25)

Top level after the HD first pass
---------------------------------

The top level of both products was read again against the interface page's rules for memory BIST,
restarts and resets, with cases at the block's ports that the interface page allows. Rows M1 to M3
are the findings. Each has a run in the top testbench of both products that failed before the fix.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Memory BIST starts with a slice open or tracks queued. Nothing in the track path reacts to the
       run, which overwrites every memory: the open slice later sends a track made from the March C-
       background (``4dc0000000000000`` at time stamp 311), and with ``trk_ready`` low the buffered
       tracks leave as ``0000000000000000``.
     - serious
     - A run discards the open slices, the engines' slices and every track not yet sent, as a core
       reset does: as the run starts, a one-cycle reset of the track path clears the slicer, dealer,
       engines, inboxes, merger and track buffer. The configuration, ``ERROR_COUNT[23:0]`` and the
       words in the link FIFOs stay, and the slicer starts again as after a reset.
     - the top run on case ``top_mbist_data`` (``hd_top_mbist_data`` in the HD bench), and the
       close rule check over every run; failed on commit 775d71f (run T3), passed in runs S27 and S29
   * - M2
     - After a restart a station 2 word 253 to 255 ticks older than station 1's first timed word,
       offered after the second slice has opened, is read modulo 1024 as at or beyond that slice's
       end, which then closes early: 56 of its 63 tracks never leave.
     - serious
     - Until a station presents a word at or beyond the first slice's start, each older word of that
       station is dropped and counted in ``ERROR_COUNT[7:0]``, and neither closes nor holds a slice.
       The interface page bounds such a word to less than 256 ticks older.
     - the top run on case ``top_late_words`` (``hd_top_late_words``), ages 253, 254 and 255, and
       the close rule check; failed on commit 775d71f (run T3), passed in runs S27 and S29
   * - M3
     - A core reset leaves ``sN_ready`` high for up to three ``link_clk`` edges, since it reached the
       write sides only through a data synchronizer; the words taken then are cleared with the FIFOs
       and never resolved.
     - serious
     - The write sides' reset synchronizer takes ``link_rst_n`` and ``core_rst_n`` together, so either
       reset clears them at once. The crossing entries state the two resets' structures.
     - the top run ``core_reset_ready`` (core resets at eight phases of ``link_clk``, every edge and
       link checked; ``reset_ready`` in the HD bench), and sign-off's ``crossings``; failed on commit
       775d71f (run T3), passed in runs S27 and S29

Macros side by side
-------------------

The kit's rules between the engines' memories were read with the kit's main deck and its extra
rules on the windows between them, since sign-off takes each memory as a black box. Row N1 is the
finding.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - In every engine of both products the station 3 and station 2 hit stores stand edge to edge,
       their pinless edges facing. Each draws NWell 0.005 um and Metal2 0.03 um inside that edge, so
       the two leave 0.01 um of NWell and 0.06 um of Metal2 space along 702.83 um: 4 NW.b and 1,034
       M2.b markers of the kit's main deck in each engine, and so in each engine of the tops.
     - serious
     - Station 3's store stands one row height (3.78 um) above station 2's; station 2, everything
       south of it and the pins stay, and band A gives up the row.
     - ``make macro-pair-drc`` in ``make signoff``, both decks between every pair of macros within
       20 um at every level; failed on commit 2c8f459's standard engine and top and HD engine (run
       DR1), passed in runs S30 and S31
