Integration notes
=================

Bracken-TRK is handed to chip integration as one hard block, ``bracken_trk``, with four placed copies
of its own partition ``trk_engine`` inside. The chip places the block, joins its supply taps to the pad ring
and connects its signal pins. This page lists what the chip receives, where it comes from, and what the block
expects of its neighbours.

Views
-----

``make handoff`` builds every view from the committed sources into ``build/handoff``, after ``make
signoff``: each level's parasitics are sign-off's own extraction of the layout that is handed off, and
every view made from wires is written from them. None of them is committed, since they are
generated. ``MANIFEST.csv`` lists each file with its view, sha256, size, the script that wrote it (or
sign-off, for the parasitics), the stage folders and files it is made from, the sign-off run among
those, with its verdict and the checksum of the stream that it judged, and the commit of the
sources.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - GDS
     - ``bracken_trk.gds``, ``trk_engine.gds``
     - the top with the four engines and all 18 SRAM macros merged in; the engine alone, as merged
   * - LEF abstract
     - ``bracken_trk.lef``, ``trk_engine.lef``
     - the top's signal pins on Metal3, Metal4 (``core_clk``, ``core_rst_n``) and Metal5, supply pins
       on TopMetal2, every routing layer obstructed over the whole die; the engine's abstract, which
       the top is built on
   * - Liberty
     - ``bracken_trk_slow.lib``, ``_fast.lib``, ``_typ.lib``; ``trk_engine_slow.lib``, ``_fast.lib``,
       ``_typ.lib``
     - each corner written in a session of its own, from constraints without the driving cell, each
       on sign-off's parasitics of its level at that corner (the files below); the top's are written
       with the engine's. The views that the top's sign-off reads are the flow's, written the same
       way from the flow's extraction, which is sign-off's extraction of the same layout
       (``make timing-correlation`` compares the two net by net).
   * - netlist
     - ``bracken_trk.v``, ``trk_engine.v``
     - the finished netlists with scan stitched; the top holds the four engines as instances of
       ``trk_engine``
   * - parasitics
     - ``bracken_trk_slow.spef``, ``_typ.spef``, ``_fast.spef``; ``trk_engine_slow.spef``,
       ``_typ.spef``, ``_fast.spef``
     - sign-off's own extraction of the top and of one engine, copied from the sign-off run of the
       layouts that are handed off, one file for each corner: one extraction with the kit's nominal
       rules, whose capacitance unit carries the corner's factor (1.12 PF at slow, 1.08 V, 125 °C,
       maximum RC; 1.0 at typical, 1.2 V, 25 °C; 0.88 at fast, 1.32 V, -40 °C, minimum RC), with
       resistance nominal at all three; the engine's files serve each of the four instances
   * - layout
     - ``bracken_trk.def``
     - the top's final layout
   * - constraints
     - ``bracken_trk_func.sdc``, ``_shift.sdc``, ``_mbist.sdc``; ``trk_engine_func.sdc``,
       ``_shift.sdc``, ``_mbist.sdc``; ``sdc/bracken_trk/``, ``sdc/trk_engine/``
     - each mode as the block reads it: read on the final netlist with sign-off's parasitics and the
       built clock tree at both corners, each port budget written as a number against the register
       nearest the clock's mean arrival, without the boundary's driving cell; and the source files
   * - pin order
     - ``bracken_trk_pins.csv``, ``trk_engine_pins.csv``
     - every signal and supply pin shape with its net, direction, use, edge, place along the edge
       (clockwise from the south-west corner), layer and box; the engine's supply straps, which the
       top reaches from above, are listed as inside
   * - power grid
     - ``bracken_trk_grid.rst``
     - supply pins, straps of both levels, the layers free over each level and the current of each
       supply pin in the grid model, every cell in (the top's taps in the chip solve, the engine's
       pins in its own)
   * - spare cells
     - ``bracken_trk_spares.csv``
     - every spare cell of both levels, with its tie cells: level, instance, cell, cluster, role,
       lower-left corner in its level's own frame (um), orientation, state (free, used or tie) and
       pins (a used gate's pins with their nets, a tie cell's spare inputs); the engine's spares
       once, in the engine's frame, since the four copies share its layout

``make handoff-check`` copies the hand-off into a folder of its own and reads it as the chip would,
with the kit's cell and memory views. It checks that each level's SPEF at every corner is the file of
the sign-off run that the manifest names, and that this run judged the level's stream of the hand-off
and passed. It compares each abstract's pins with the stream's pin shapes and labels and with the pin
order, the abstracts' and timing views' pins with the netlists' ports, reads every mode's
constraints on the netlists, and compares each timing view's interface arcs (input setup and hold,
clock to output, early and late) with the same arcs on the netlist with that corner's SPEF at the
slow, typical and fast corners, where every driver with loads must have wires. An arc may be at most
10 ps optimistic or 50 ps pessimistic against the netlist. In run H14, on the layouts of run S23, the
top's views came within 4.0 ps optimistic and 9.2 ps pessimistic at the slow corner (2.4 and 7.9 ps
at the typical, 1.5 and 4.8 ps at the fast), and the engine's within 1.5 and 6.8 ps (1.4 and 6.1 ps,
0.8 and 4.1 ps). The views are written with each input of a gate timed alone, as sign-off times it:
by default the router's timer takes two inputs that carry one signal as switching together, which
once made the view's hold of a falling ``tms`` 59.8 ps larger than the netlist's (review row W9).
Either the timing views or the two netlists with the parasitics files of the corner time the hierarchy.

Metal-only changes
~~~~~~~~~~~~~~~~~~

Each level holds clusters of spare gates (two inverters, a buffer, a 2-input NAND and NOR, an AND-OR,
a 2-input multiplexer and a flop with reset): 38 clusters (304 gates) in the engine, over its two
logic bands, its open column and beside the resolver and generator, and 26 (208 gates) in the top,
over the spine and channels and beside the dealer, merger and test access port. Every input is on a
tie-low cell of its cluster and every output is open; the flop's clock and reset are tied too, so a
change that uses the flop connects its clock to the nearest ``core_clk`` leaf and its reset to
``core_rst_n``'s tree. The spares are off the scan chains and the clock tree, and dont_touch (the flop
aside) in the flow's database. A change inside the engine changes the one engine layout that all
four copies share. ``bracken_trk_spares.csv`` lists them; the specification's Size section gives their
share and area.

Revisions and releases
~~~~~~~~~~~~~~~~~~~~~~

The top level of both products is mended after release 1.8 (review rows M1 to M3): memory BIST
discards the slices and tracks in the block, late old words after a restart are dropped, and either reset clears
the link write sides at once (runs S27 and S29). Then every engine's station 3 hit store was set one
row height above station 2's, where the two had stood edge to edge against the kit's NWell and
Metal2 spacing (record R32). All four levels are laid out again on the same outlines, pins and top
floorplans, and every level passes sign-off (runs S30 and S31), but their hand-off has not been
built: the views and files of ``make handoff`` below are release 1.8's, whose engines have the
stores edge to edge, until a release hands off the new layouts.

Release 1.8 (commit df1b58a) recovers cell area: both levels are laid out again with their
floorplans, grids, pins and constraints unchanged, the scan chains stitched by lane, and the top's
antenna diodes only where a check finds a violation; sign-off's cell area is 3.42% lower at the
engine and 4.33% at the top, and the block draws 86.7 mW at the workload against 95.6 mW. The
figures here are those of its runs S23 and H14 unless another run is named. Release 1.7 (commit
4b3a66b) hands off sign-off's own parasitics of both levels and the views made from them, and the
flow extracts and repairs as sign-off extracts. Release 1.6 (commit af282f7) gives the merger's bank owners a clock
gate and changes the testbenches' reset, which every register now takes in every simulator.
Release 1.5 (commit
a05ad2b) clocks the register groups that hold their value through clock gates (19 more in each
engine, 98 in the top), which takes the block's power at the workload from 173.1 to 96.2 mW. Both
levels are laid out again from its RTL with the engine's outline, both levels' pins and the top's
floorplan and grid unchanged. Release 1.4 (commit 6e3db3c) is release 1.3's layouts, built again from the same sources
with the same stage keys, with the supply grid analysed by the project's grid model with every cell
in. Release 1.3 is revision 2 of the block (``IDCODE`` ``0x2B7AC001``,
Capture-IR loading memory BIST done into bit 3 of the instruction register) laid out again in full: every mask is new, and every
spare gate of both levels is free (the top's 208 in 26 clusters, the engine's 304). Release 1.2 was
the same function made on release 1.1's layout from six spare gates of the top's cluster 26, on
Metal1 to Metal4 and Via1 to Via3 alone; its commit holds that patch. A later metal-only change
starts from release 1.7's layout and its spare list.

Pins
----

The hit links enter on the west edge and the tracks leave on the east edge. ``core_clk`` enters at the
west end of the south edge. ``link_clk``, the link resets and the test access port are on the west edge
beside the hit links. The floorplan script places the pins by query. The hand-off's pin order
(``bracken_trk_pins.csv``) gives every pin shape with its edge, layer, box and place along its edge;
signal pins are on Metal3, Metal4 and Metal5 and supply pins on TopMetal2.

Every port is buffered at its pin, so each input loads the chip's driver with one cell and each
output is driven by one. The constraints budget every port for a driver no weaker than
``sg13g2_buf_2`` and a load of at most 20 fF, with the budgets of the specification's timing plan:

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget inside the block
     - Clock
   * - ``s1_data``, ``s2_data``, ``s3_data``, ``sN_valid``
     - 5.6 ns of the 12.5 ns period
     - ``link_clk``
   * - ``sN_ready``
     - 45% of the period
     - ``link_clk``
   * - ``trk_data``, ``trk_valid``
     - 3.3 ns of the 8.333 ns period
     - ``core_clk``
   * - ``trk_ready`` and the other ``core_clk`` ports
     - 45% of the period
     - ``core_clk``
   * - ``tms``, ``tdi``, ``tdo``
     - 45% of the period (``tdo`` changes on the falling edge)
     - ``tck``

Budgets count from the mean clock arrival at the block's registers, so the chip must balance the
block's clock against its neighbours to the same insertion delay (see *Clocks*). The port budgets
hold only with the driver and load above; a weaker driver or a larger load eats into the outside
share.

Supply and grid
---------------

The block takes its supply only at its ten TopMetal2 taps, and its grid spreads it over the die on
TopMetal2 and TopMetal1. The hand-off's ``bracken_trk_grid.rst`` lists every supply pin, every set
of straps of both levels and the current of each tap; this section gives what the chip's ring and
floorplan need.

Taps
~~~~

Each rail enters through five taps on TopMetal2, 30 um wide and 5 um deep at the die's edge, VDD
west of VSS with 10 um between them: three pairs on the north edge and two on the south edge, for a
die 3,427.2 um wide and 2,855.16 um high. Boxes are x1, y1, x2, y2 in um from the die's south-west
corner.

.. list-table::
   :header-rows: 1

   * - Net
     - Edge
     - Box (um)
     - Current (mA)
   * - VDD
     - north
     - 536.2, 2850.16, 566.2, 2855.16
     - 14.54
   * - VSS
     - north
     - 576.2, 2850.16, 606.2, 2855.16
     - 19.36
   * - VDD
     - north
     - 1678.6, 2850.16, 1708.6, 2855.16
     - 20.13
   * - VSS
     - north
     - 1718.6, 2850.16, 1748.6, 2855.16
     - 15.79
   * - VDD
     - north
     - 2821, 2850.16, 2851, 2855.16
     - 12.96
   * - VSS
     - north
     - 2861, 2850.16, 2891, 2855.16
     - 16.99
   * - VDD
     - south
     - 821.8, 0, 851.8, 5
     - 20.15
   * - VSS
     - south
     - 861.8, 0, 891.8, 5
     - 19.71
   * - VDD
     - south
     - 2535.4, 0, 2565.4, 5
     - 23.16
   * - VSS
     - south
     - 2575.4, 0, 2605.4, 5
     - 19.09

The current is what each tap carries in the project's grid model at 1.25 times the peak power of
the block's workload run (87.31 mW, analysed at 109.13 mW), every cell of the layout in, in the
chip solve: the top's grid with each engine's own grid at its placement, fed at the taps alone (run
S23's layouts, written by ``make handoff`` in run H14). The taps of each rail carry 90.95 mA
together, which is 109.13 mW at 1.2 V; the largest carries 23.16 mA (VDD) and 19.71 mA (VSS). The
model stops unless the taps carry the analysed power within 0.1%.

Straps
~~~~~~

- TopMetal2: horizontal straps 10 um wide across the whole die, VDD and VSS in pairs 16 um apart
  centre to centre, every 60 um; the first full VDD strap's centre line is at y = 99.58 um and the
  first full VSS strap's at y = 115.58 um, with shorter straps at y = 39.58 (VDD) and 55.58 (VSS)
  near the south edge and at 2,799.58 (VDD) and 2,815.58 (VSS) near the north edge. Each tap is
  joined to the nearest straps by a 30 um wide TopMetal2 stub from the die's edge.
- TopMetal1: vertical straps 10 um wide every 60 um where the engines leave room, VDD and VSS
  16 um apart: over the whole height in the spine between the engine columns (x from 1,420 to
  1,996 um), and as short pieces in the channel between the engine rows (y from about 1,415 to
  1,441 um); and 2 um straps every 12 um over the top's two memories.
- Metal1: cell rails 0.44 um wide every 7.56 um for each rail.
- Each engine's supply pins are its own TopMetal1 straps, 6 um wide every 50 um (centre lines from
  x = 25.28 um for VDD and x = 37.28 um for VSS, from the engine's corner), from y = 7.34 to
  1,361.0 um of its 1,370.88 um; the top's TopMetal2 straps cross them. Inside the engine, 2.4 um
  Metal5 straps every 12 um cross its memories and Metal1 rails every 7.56 um feed its cells.

``bracken_trk_grid.rst`` gives every set of straps with its offset, pitch, count and extent.

Decoupling
~~~~~~~~~~

Every row gap of four sites or more in both levels holds the kit's decap cells: 55,614 in each
engine (1,853.5 pF at the typical corner) and 75,946 in the top's own rows (2,618.6 pF), 10,032.6 pF
in the block (run S23, ``make decoupling``). About 36% of an engine's and 20% of the top's lie within
10 um of a clock-tree cell; in the top most of it stands in the spine's north and south ends, where
the rows hold little logic. The figures are simulated from the kit's transistor netlist and leave
out the well junction and the wiring. The specification's Power grid section gives them by tile.

Routing over the block
~~~~~~~~~~~~~~~~~~~~~~

The block's abstract obstructs every routing layer, Metal1 to TopMetal2, over the whole die, so the
chip routes no signal and no supply over it; its TopMetal2 straps cover the die. Inside the block,
each engine's abstract leaves TopMetal2 free, which the top uses for its straps.

Drop
~~~~

With the block fed at its taps alone, the worst static drop at 1.25 times peak power is 0.422% on
VDD and 0.455% on VSS through both levels, against the block's 2% (chip solve, run S23). The worst
strap current density is 17.22% of the technology LEF's DC limit, on a Metal1 rail (VSS); the worst
via array carries 4.35% of its cuts' limit (VSS, TopVia2). The chip's ring adds its own drop to these.

Clocks
------

``core_clk`` (120 MHz), ``link_clk`` (80 MHz) and ``tck`` (25 MHz) are asynchronous to each other, and
the block synchronizes every crossing itself. Each clock has its own tree inside the block, and each
engine's tree is built inside the engine and joined at its clock pin, behind buffers that the
top's flow puts in front of the pin so that the engine's registers centre on the spine's (one from
the clock stage and one trimming buffer from the ECO stage on the extracted wires). The insertion
delay of ``core_clk`` from the block's pin to its registers, through the hierarchy, is the figure
that the chip balances its neighbours against (run S23, both netlists timed together with the
parasitics that sign-off extracted for each corner):

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion delay, ``core_clk`` registers (ns)
     - Skew (ns)
     - Release 1.7 (run S20)
   * - slow (1.08 V, 125 °C)
     - 3.540 to 3.937
     - 0.397
     - 4.094 to 4.456, skew 0.362
   * - typical (1.2 V, 25 °C)
     - 2.186 to 2.457
     - 0.271
     - 2.486 to 2.765, skew 0.279
   * - fast (1.32 V, -40 °C)
     - 1.418 to 1.613
     - 0.195
     - 1.580 to 1.794, skew 0.214

At the slow corner the spine's earliest register takes the clock at 3.540 ns and the engines' from
3.585 to 3.937 ns, each engine's over 0.235 ns (entering the engine at 1.97 to 2.09 ns); the
specification's Clock structure section gives the budget that each level keeps. The clock gates of
release 1.5 put a gate and its own branch into most register paths of the tree. In release 1.7 the
top's ECO trims the engines' clocks on wires extracted as sign-off extracts them, which are lighter
than the router's, and the engines' registers came 0.28 ns later than in release 1.6. In release
1.8 the trees' leaf clusters span 100 um, with fewer buffers on each path, and the insertion is
0.52 ns shorter at the slow corner than in release 1.7.

The mean of each range is the arrival that the port budgets count from. The block's timing views
carry these latencies in their arcs; the chip adds its own tree ahead of the pin.

Resets
------

Each reset is asserted asynchronously and released through a reset synchronizer. Either
``core_rst_n`` or ``link_rst_n`` clears the link FIFOs' write sides at once, so ``sN_ready`` is low
at every ``link_clk`` edge at which either is low. The link reset also enters ``core_clk`` as data
through a synchronizer, where it clears the read sides and closes the open slices at a clock edge.
Hold ``core_rst_n`` and ``link_rst_n`` low for at least 100 ns (8 ``link_clk`` periods) and
``trst_n`` for at least 80 ns (2 ``tck`` periods). The interface page says what each reset does
alone and how the links restart. Every register of both levels, gated or not, takes its reset value
when its reset is asserted, whatever its clock does. The testbenches assert each reset after time
zero, between clock edges, and reset the block in the middle of work, during memory BIST and during
test access port scans (the specification's Reset section, record R26).

Test modes
----------

- Scan shift: ``test_mode`` and ``scan_en`` high, ``core_clk`` and ``link_clk`` at 25 MHz on their own
  ports, and ``trst_n`` held low, since in test mode it reaches the test access port's flops
  without its synchronizer. ``scan_in[7:0]`` and ``scan_out[7:0]`` carry eight chains: chains 0 to
  6 on ``core_clk``, which carry the engines' own chains as pieces, and chain 7 on ``link_clk``. Keep ``scan_en`` and ``test_mode`` low in functional use. Every chain was shifted
  through the final netlists (run S23); no spare flop is on a chain. From release 1.8 each chain
  runs in lanes of 60 um east to west and back (release 1.7's chains zigzagged across the level);
  the chains' lengths and ports are unchanged.
- Memory BIST: run from the test access port (``MBIST_CONTROL`` starts it, ``MBIST_STATUS`` gives
  done and one fail bit for each of the 18 macros) at the 120 MHz core clock, with functional traffic
  stopped. A run takes about 43 us. As it starts it discards, as a core reset does, the open slices,
  the engines' slices and every track not yet sent, and it keeps the configuration, the words in the
  link FIFOs and the slicer's error counts (the interface page, *Test access port*). Sign-off times
  it in the ``mbist`` mode, where the BIST select is held at 1.
- Test access port: IEEE 1149.1 state machine at 25 MHz; the instruction register is 4 bits, and
  Capture-IR loads memory BIST done, 0, 0, 1 into bits 3 to 0; ``IDCODE`` (``0x2B7AC001``),
  ``BYPASS``, ``MBIST_CONTROL``, ``MBIST_STATUS`` and ``ERROR_COUNT``, as the interface page gives
  them. Releases 1.0 and 1.1 read ``IDCODE`` ``0x1B7AC001`` and capture ``0001``.

The final netlists have been run with the routed layouts' delays at the slow, typical and fast
corners (run S23, each corner's SDF written on sign-off's parasitics of that corner): memory BIST on all 18 macros through the test access port at 120 MHz with ``tck`` at 25 MHz,
the ``IDCODE`` (``0x2B7AC001``), ``BYPASS``, ``MBIST_CONTROL`` and ``MBIST_STATUS`` instructions,
and the instruction capture before and after a run, with every timing check of the cells and
memories on; none was violated, and with one read bit of macro 9 stuck only
macro 9 fails. ``make sdf`` writes the SDF, flat across the hierarchy, to
``build/flow/bracken_trk/sdf/slow``, ``typ`` and ``fast``: it holds the engines' delays under each engine
instance, so annotate it at the block's instance. Its memory rows fit the kit's timed memory
models, not the functional ones, and the first flops of the synchronizers carry no checks, by design.
In those runs each reset was released, and ``tms`` and ``tdi`` were changed, within the port budgets
of the block's constraints; chip-level runs should keep to the same budgets.

Estimated or unchecked
----------------------

- Wires at the corners: sign-off extracted each level's wires from the final layout with nominal
  rules and timed the slow corner with that capacitance times 1.12 and the fast corner with it times
  0.88. No wires were extracted with corner rules, and nothing stands in. For the chip, the block's
  sign-off slack holds for corner wire loads of nominal x 1.12 and x 0.88, not for loads extracted
  at the corners. From release 1.7 the hand-off's parasitics are sign-off's own files, and its timing
  views, constraints and SDF, the grid analysis' typical reading, the project's flat timing and
  clock insertion are all made from them. The flow extracts with the same extractor and rules, and
  its files equal sign-off's net by net (record R27); until release 1.6 the hand-off came from the
  router's own extractor, which read nets under 5 fF 3 to 22% heavier.
- Equivalence with the RTL: sign-off proved each level's final netlist equal to its synthesized
  netlist at every compare point, and compared the final netlist with the RTL by proof and, where
  the proof is incomplete, over 64 random runs of 20,000 cycles. In run S23, 189 of the engine's
  18,360 compare points (191 in run S12), those of the fit lane's squares and of the candidate
  store's read chunk, were not proved; they rest on those random runs. In part, ``make flow-check`` stands in: it proves the placed engine's
  netlist (after placement, before the clock tree, routing and repair) equal to the engine's RTL,
  with scan held off and the scan outputs left out, and fails where the equivalence checker gives
  no answer. It runs in ``make ci``, not in ``make signoff``, so run S23 did not run it; the
  integration run of the same commit did, on the placed engine with its spares. The two
  proofs do not join: nothing proves the placed netlist equal to the synthesized one, so those
  points of the final engine netlist are not proved against the RTL.
- LVS and the memory macros: sign-off's LVS extracted each level's GDS and found every pin and port
  on the net that the layout database gives it. It took the kit's SRAM macros (four in each engine,
  two in the top) as black boxes: their pins are compared, and spacing and shorts to their metal
  are checked, but their inside is not. At the top, DRC and LVS took each engine as a black box,
  which the engine's own run had passed on the same GDS. Sign-off's DRC reads each macro as a box
  too: it checks the wiring's spacing to the macro's metal, not the shapes that two macros make
  together. ``make macro-pair-drc`` stands in for those: it cuts the window between each pair of
  macros within 20 um of each other out of each level's GDS, runs the kit's main deck and its extra
  rules on it flat with both macros, without the first and without the second, and fails on any
  marker that only the pair makes (record R32). The engine's station 3 and station 2 stores, which
  stood edge to edge until then and broke the kit's NWell and Metal2 spacing (NW.b, M2.b) in every
  engine, stand one row height apart. For the macros' inside nothing stands in:
  memory BIST on the final netlists, in sign-off's gate-level runs of the testbenches and in ``make
  mbist-stuck-final`` (read bit 3 of macro 9 stuck, only macro 9 fails), runs on the kit's
  simulation models, so it exercises each macro's connections in the netlist, not its layout.
- Crossings in ``shift``: sign-off searched the final netlists of both levels in ``func`` and
  ``mbist`` and found every crossing and asynchronous input of a listed scheme, with that scheme's
  structure. It did not search ``shift``, which only shifts the scan chains. In part, ``make
  engine-scan-shift-final top-scan-shift-final`` stands in: the simulator shifts a pattern through
  every chain of the final netlists, without delays, with ``link_clk`` at 50 ns against
  ``core_clk``'s 40 ns, so that a chain shifted from the wrong clock drops or repeats bits, and each
  chain must give the pattern back at the length that the layout reported (4 engine and 8 top
  chains in run S23). Sign-off's timing checks ``shift`` at every corner. Nothing checks the
  structure of the crossings in ``shift``.
- Power without glitches: sign-off's power at the workload (18.4 mW for the engine, 86.7 mW for the
  top with four engines, run S23) is that of the final netlists with their extracted wires, on the
  workload run at the signed-off period. Glitches are not counted, since the activity comes from a
  run without cell delays. Nothing stands in: the project's IR check (``make engine-ir top-ir``)
  takes its activity from a run of the final netlists without delays too, and its 1.25 times peak
  power is the specification's margin for drop and current density, not an estimate of glitch
  power.
- The project's grid model keeps every cell. It reads each rail as its 0.44 um band, where the
  cells' pin fingers make the drawn rail about 16% less resistive, spreads each memory's current
  over its supply pins, and leaves out the chip's ring (run record R24). The decap capacitance is
  simulated without the well junction and wiring; no dynamic drop or decoupling response was
  analysed.
- The static IR drop and the tap currents are at 1.25 times the peak power of the block's workload
  run, not of any chip workload; no dynamic drop was analysed.
- The current-density check reads the technology LEF's via limits per cut, as the kit's process
  specification gives them (*SG13G2 Process Specification*, section *Maximum Current Densities*:
  0.4 mA a via for Via1 to Via4, 1.4 mA for TopVia1, 10 mA for TopVia2), and its metal limits per
  um of width, all for 11 years at 105 °C.
- ``make handoff-check`` does not compare clock-tree path, minimum period and pulse-width arcs, table points other than zero slew and 20 fF, the ``shift`` and
  ``mbist`` timing (it only reads those constraints), power, antenna data, GDS shapes other than
  pins, or SPEF against the layout.
- Antennas across the hierarchy: each level's antennas were checked on its own layout, the top with
  the engine's abstract, whose pins state their gate, diffusion and partial metal areas. From
  release 1.8 the top has no diode at every engine pin: the route's antenna repair and, after the
  last route, OpenROAD's antenna check, which sign-off runs, put diodes where a violation is found
  (79 in S23). The router's own check was seen to read a block input otherwise (record R28). The
  chip's antenna check should read the block's abstract with its antenna areas too.
- DRC density: sign-off's DRC ran the kit's deck with its extra rules at both levels and found no
  marker, but did not run the kit's density rules, which need fill: the block holds no metal or
  Activ fill beyond its filler cells and the grid's own pieces. Nothing stands in; the chip's fill
  and its density check must cover the block.
- The SDF leaves out 20 to 40 wires of zero delay into the top's ports (by corner, run S23), which
  the writer lists beside it; the simulator takes no delay on them either way.
- Flat timing through the hierarchy runs in the router's timer, which takes an output budget's
  reference register at its early arrival for setup (record R27), so it reads the top's outputs
  worse than sign-off does; the top keeps 70 ps of setup margin for them. In run S23 flat setup is
  +0.233 ns, the engines' own worst path. Nothing in sign-off's timer stands in for the flat
  reading: running the flat script in OpenSTA failed on this hierarchy.
- The gate-delay runs cover memory BIST and the test access port at the slow, typical and fast
  corners, with SDF written from sign-off's parasitics; they do not cover the functional traffic,
  scan shift or the error counters with delays.
