R18: Hand-off views and their agreement
=======================================

Runs: ``make handoff``, ``make handoff-check`` and ``make handoff-check-spoiled`` at commit 95708fb,
with ``NUM_CORES=4``, on the layouts built from the sources of commit 3840c5a, whose flow is that of
commit c9c5f7b: the stage folders ``final-3da022a80de3`` and ``eco-2655150d5b25`` of the top,
``final-cea915153288`` and ``views-6848bb268ce2`` of the engine, which make found done. This branch
added the top's views with wires (``views-8113cfcc8726``), each mode's constraints as read
(``sdc-d3d192f06f71``, ``sdc-66d050950e2e``) and the grid analyses with source currents
(``ir-cb9a241dffca``, ``ir-a89667e4157d``); ``MANIFEST.csv`` names the folder of every file.

The hand-off
------------

``build/handoff`` holds 32 files and the manifest (390 MB): the top's stream with the four engines and 18 memories
merged, its abstract, timing views at slow, typical and fast, netlist, parasitics and final DEF;
the engine's stream, abstract, timing views (those the top's sign-off reads), netlist and
parasitics; the func, shift and mbist constraints of both levels as the block reads them, with their
source files in ``sdc/``; both pin orders; the grid description ``bracken_trk_grid.rst``; and the
manifest.

The top's timing views were written from its database alone, with no wire delay, and were far from
the netlist with its wires: at the slow corner a late clock-to-output arc was 3.27 ns optimistic
(``trk_data[33]``, 1.91 ns against 5.18 ns), a setup arc 1.89 ns optimistic and a hold arc 0.91 ns
optimistic; at the fast corner up to 1.37 ns. The views stage now reads the ECO's wires first. The
functional constraints that the same stage wrote lacked the derates and the case analysis of
``test_mode`` and ``scan_en``; each mode's constraints are now written by a stage of their own,
read on the final netlist with its wires and built tree at both corners. The mbist constraints are
the func constraints at both levels, since the sources set nothing else for that mode.

What was compared
-----------------

``make handoff-check`` copies the hand-off to ``build/handoff-check/handoff`` and reads it with the
kit's cell and memory views only:

- pins, both levels: the abstract's pins (name, layer, box) against the stream's pin shapes and
  labels in its top cell, and against the pin order; the abstract's and each timing view's pins
  (name, direction) against the netlist's ports, and the timing views' supply pins against the
  abstract's;
- constraints: every mode's constraints of both levels read by the timer on the level's netlist,
  with no message;
- timing, both levels, slow and fast: each timing view's interface arcs, input setup and hold to
  each clock and clock to each output early and late, against the same arcs on the netlist with
  its parasitics under the functional constraints. One script measures both sides, the view
  wrapped as a netlist's one cell, so that the view is read as the chip's timer reads it. Each arc
  is taken with every input delay and output delay at 0 against the clock, without clock
  uncertainty, with the constraints' derates and 20 fF loads, at zero slew on clock and data;
- the manifest's checksums against the files.

Not compared: the typical corner's timing (its pins only); the views' clock tree path, minimum
period and pulse width arcs; the tables away from the one point above; the shift and mbist modes'
timing (read only); the views' power; the abstracts' antenna figures and obstructions; the streams'
shapes other than pins, and the engine's stream against its copy merged in the top's; the DEF
against the stream it was written from; the parasitics against the layout.

Tolerance
---------

An arc of a view may be at most 10 ps optimistic (smaller setup, hold or late clock to output,
later early clock to output) and at most 50 ps pessimistic against the netlist's. Measured on the
top's views and netlist at the slow corner:

.. list-table::
   :header-rows: 1

   * - Between
     - Setup
     - Hold
     - Clock to output
   * - the views and the router's timer on the netlist with its wires (same definitions)
     - 0.0 ps
     - 0.0 ps
     - up to 6.1 ps (the view interpolates its load table, the timer computes the load)
   * - the router's timer and OpenSTA 3.1.0 on the same netlist and wires
     - up to 3.7 ps
     - up to 40.0 ps, OpenSTA's hold smaller, on ``s1_valid`` and ``s3_valid``; 11 ps on the rest
     - up to 4.0 ps

The 10 ps limit holds the interpolation and the two timers' difference with room, and the 50 ps
limit the hold difference, which only costs the chip hold margin. Both limits stand far below the
faults the check is for: views without wires were off by up to 3.27 ns, and a delay scaled by 0.9
by 507 ps. The limits hold for the timers' default delay calculation: with the reduced-order
calculation the top's clock-to-output arcs moved by up to 175 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Comparison
     - ``bracken_trk``
     - ``trk_engine``
   * - abstract against stream
     - pass: 197 pins, 205 pin shapes, 205 labels
     - pass: 430 pins, 482 pin shapes, 430 labels
   * - abstract against pin order
     - pass: 205 shapes
     - pass: 482 shapes
   * - abstract and timing views against netlist
     - pass: 195 ports
     - pass: 428 ports
   * - constraints read, func, shift, mbist
     - pass: 3 clocks each
     - pass: 1 clock each
   * - timing, slow
     - pass: 732 arcs, at most 3.3 ps optimistic and 40.0 ps pessimistic
     - FAIL: 1,628 of 1,638 arcs, up to 2.07 ns optimistic
   * - timing, fast
     - pass: 732 arcs, at most 1.0 ps optimistic and 16.0 ps pessimistic
     - FAIL: 1,600 of 1,638 arcs, up to 0.84 ns optimistic
   * - manifest
     - pass: 32 files
     -

The check exits 1 on the engine's timing views. They carry no wire delay, like the top's before:
at the slow corner a late clock-to-output arc is up to 2.07 ns optimistic (``scan_out[1]``), a
setup arc up to 0.73 ns and a hold arc up to 0.41 ns; at the fast corner 0.84, 0.29 and 0.18 ns.
These are the views that the top was built and signed off on, so the top's sign-off timed the
engines' boundary with them; the flat timing of run S2, on both netlists with both parasitics
files, holds the hierarchy (setup +0.150 ns, hold +0.062 ns). Writing the engine's views with its
wires changes the top's synthesis key, so the top would be built again from synthesis; that was
left undone here. Until then the hierarchy is to be timed from the two netlists and both
parasitics files, not from the engine's timing views.

Spoiled views
-------------

``make handoff-check-spoiled`` spoils one file of a copy for each fault, brings the manifest's
checksum up to date, and runs the comparisons the fault belongs to. Each was caught:

.. list-table::
   :header-rows: 1

   * - Fault
     - Failed comparison and line
   * - ``trk_valid`` box moved 0.5 um north in ``bracken_trk.lef``
     - abstract against stream: ``pin trk_valid: Metal5 (3443.28 1320.88 3444 1321.08) is no pin
       shape in the stream``
   * - ``trk_valid`` renamed in ``bracken_trk_slow.lib``
     - timing view against netlist: ``port trk_valid is in the netlist, not in the timing view``;
       timing: the constraints name port ``trk_valid``, which the view lacks
   * - ``trk_valid``'s rising clock-to-output tables scaled by 0.9 in ``bracken_trk_slow.lib``
     - timing: ``clock_to_output_late trk_valid (rise)``, view 4.5943 ns, netlist 5.1016 ns,
       507.3 ps optimistic
   * - ``trk_engine.lef`` removed
     - engine abstract: the file is missing
   * - a line ``SPOILED STATEMENT ;`` added in ``bracken_trk.lef``
     - top abstract: ``unread line: SPOILED STATEMENT ;``

Supply grid
-----------

The analysis now writes the current that each supply source carries. Rerun on the S2 layouts it
gave S2's figures again (drop 1.148% on VDD and 0.966% on VSS with the engine's, worst density
58.7%), and the top's taps carry 26.4 to 52.9 mA, 215.05 mA for each rail, as its sinks draw. That
is more than the 186.44 mA of 223.73 mW at 1.2 V: the grid solver adds its own power estimate to the
power given for every instance whose Liberty states power, so the top's cells and memories draw
1.8 times their share, that is 2.25 rather than 1.25 times peak power (seen on
``clkbuf_4_0_0_core_clk``: given 70.0 uW, own 56.0 uW, drawn 105.0 uA). The engines, whose views
state no power, draw their given 37.67 mA each. The engine's own analysis draws 67.81 mA against
37.67 mA for the same reason. The drops and densities of S2 and of this run are therefore
conservative; the grid description states the tap currents as they are, with the total at 1.25
times peak power beside them.
