Integration notes
=================

Bracken-TRK is handed to chip integration as one hard block, ``bracken_trk``, with four placed copies
of its own partition ``trk_engine`` inside. The chip places the block, joins its supply taps to the pad ring
and connects its signal pins. This page lists what the chip receives, where it comes from, and what the block
expects of its neighbours.

Views
-----

``make handoff`` builds every view from the committed sources into ``build/handoff``. None of them is
committed, since they are generated. ``MANIFEST.csv`` lists each file with its view, sha256, size,
the script that wrote it, the stage folder it comes from and the commit of the sources.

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
     - each corner written in a session of its own, from constraints without the driving cell; the
       top's with its extracted wires. The engine's are the views that the top's sign-off reads,
       written without the engine's wires (see below).
   * - netlist
     - ``bracken_trk.v``, ``trk_engine.v``
     - the finished netlists with scan stitched; the top holds the four engines as instances of
       ``trk_engine``
   * - parasitics
     - ``bracken_trk.spef``, ``trk_engine.spef``
     - the extracted wires of the top and of one engine, nominal; the engine's file serves each of the
       four instances
   * - layout
     - ``bracken_trk.def``
     - the top's final layout
   * - constraints
     - ``bracken_trk_func.sdc``, ``_shift.sdc``, ``_mbist.sdc``; ``trk_engine_func.sdc``,
       ``_shift.sdc``, ``_mbist.sdc``; ``sdc/bracken_trk/``, ``sdc/trk_engine/``
     - each mode as the block reads it: read on the final netlist with its wires and built clock tree
       at both corners, each port budget written as a number against the register nearest the clock's
       mean arrival, without the boundary's driving cell; and the source files
   * - pin order
     - ``bracken_trk_pins.csv``, ``trk_engine_pins.csv``
     - every signal and supply pin shape with its net, direction, use, edge, place along the edge
       (clockwise from the south-west corner), layer and box; the engine's supply straps, which the
       top reaches from above, are listed as inside
   * - power grid
     - ``bracken_trk_grid.rst``
     - supply pins, straps of both levels, the layers free over each level and the current of each
       supply pin in the static IR analysis

``make handoff-check`` copies the hand-off into a folder of its own and reads it as the chip would,
with the kit's cell and memory views. It compares each abstract's pins with the stream's pin shapes
and labels and with the pin order, the abstracts' and timing views' pins with the netlists' ports,
reads every mode's constraints on the netlists, and compares each timing view's interface arcs
(input setup and hold, clock to output, early and late) with the same arcs on the netlist with its
extracted wires at the slow and fast corners. An arc may be at most 10 ps optimistic or 50 ps
pessimistic against the netlist: the top's views came within 3.3 ps and 40 ps (run R18). The
engine's timing views fail: written without the engine's wires, they are up to 2.07 ns optimistic
at the slow corner. Time the hierarchy from the two netlists with both parasitics files, not from
the engine's timing views.

Pins
----

The hit links enter on the west edge and the tracks leave on the east edge. ``core_clk`` enters at the
west end of the south edge. ``link_clk``, the link resets and the test access port are on the west edge
beside the hit links. The floorplan script places the pins by query.

The constraints budget every port for a driver no weaker than ``sg13g2_buf_2`` and a load of at most
20 fF, with the budgets of the specification's timing plan. Budgets count from the mean clock arrival
at the block's registers, so the block's clock must be balanced against its neighbours to the same
insertion delay.

Supply
------

Each rail (``VDD``, ``VSS``) enters through five TopMetal2 taps fixed by the pad ring: three on the
north edge at W/6, W/2 and 5W/6, and two on the south edge at W/4 and 3W/4. Each tap is 30 um wide,
with VDD west of VSS and 10 um between them. Join the pad ring's straps to these taps only, because
they are the block's only supply pins, and the static drop analysis feeds each rail at its pins alone. The block's grid uses TopMetal2
across the whole die and TopMetal1 in the spine, margins and channels. No signal of the block is to use
TopMetal1 or TopMetal2.

Clocks, resets and test
-----------------------

``core_clk`` (120 MHz), ``link_clk`` (80 MHz) and ``tck`` (25 MHz) are asynchronous to each other. Hold
each reset for its minimum length (100 ns for ``core_rst_n`` and ``link_rst_n``, 80 ns for ``trst_n``).
Keep ``scan_en`` and ``test_mode`` low in functional use. In scan shift, ``core_clk`` and ``link_clk``
run at 25 MHz on their own ports, ``scan_in[7:0]`` and ``scan_out[7:0]`` carry the chains (chains 0 to 6
on ``core_clk``, chain 7 on ``link_clk``), and ``trst_n`` must be held low, since in test mode it
reaches the test access port's flops without its synchronizer. Memory
BIST is run from the test access port (``MBIST_CONTROL`` and ``MBIST_STATUS``).
