R24: Release 1.4: the power grid analysed as it is built; runs S13, H7, P7, P8 and L7
======================================================================================

Release 1.3's current density (35.4% of the technology LEF's DC limit, top, VSS) and static drop at
1.25 times peak power (0.772% VDD, 0.845% VSS) were read by the router's grid solver on a layout from
which the analysis first deleted every decap cell. With them in, the same analysis had read 88.9% at
the via stack next to the north VSS tap (record R21). Release 1.4 reads what that figure was, piece
by piece, replaces the analysis by a grid model of the project's own that keeps every cell, reads
every strap and via array of both levels as the chip sees them, and checks the grid against the
limits. The grid holds everywhere, so the layouts stay release 1.3's: the stage keys of synthesis to
the final layouts are S12's. The review table's rows X1 to X6 carry the risks met.

Runs
----

- S13: ``make -j2 signoff`` on a clean clone of commit 6e3db3c in a folder beside the locked limits,
  with an empty build folder, HOME unset and ``NUM_CORES=8``. Its layout stage keys equal S12's, and
  so do its layouts and sign-off's figures, so ``runs/signoff.csv`` was not recorded again.
  ``SIGNOFF PASS`` at both levels (engine 30 items, top 31), the lock and the record checked; every
  project check passed, the grid model's included. 66 minutes.
- H7: ``make handoff handoff-check handoff-check-spoiled`` on the layouts of S13: the views agree
  (top 3.2 ps optimistic and 59.8 ps pessimistic at most at the slow corner, engine 2.5 and 7.1 ps),
  and all five spoiled views were caught.
- P7: ``make pictures`` on the layouts of S13: the layout pictures equal release 1.3's byte for byte.
  Its ``grid-place-picture`` stopped: the comma in the titles split the make call's arguments,
  fixed in commit 8bb7ec1.
- P8: ``make grid-place-picture`` at commit 8bb7ec1 on the layouts of S13.
- L7: ``make -j2 release-signoff`` on the layouts of S13: ``SIGNOFF PASS`` at both levels (engine 30
  items, top 31), nothing open.

The figures below are S13's, from ``build/flow/*/ir-*-model-*/model.json`` and ``model_places.csv``
(written by ``scripts/power_grid_model.py``) and the judge's lines in ``build/signoff/scripts.log``.

Part 1: what the 88.9% was
--------------------------

The present analysis of release 1.3 (``scripts/power_grid_ir.tcl`` of commit 6fd2e57) was run again
on S12's top with the decap cells kept in the router's solver and its netlist of the grid kept
(``write_pg_spice``), and once more as it was, with them left out. With them in, it read 0.3083 mA
through the Via1 to Via4 stack at (1736.24, 2819.88) um, 24 cuts of 0.0361 um² each: 0.3559 mA/um²,
88.97% of the LEF's 0.4 read per um² of cut; with them out, 0.1227 mA, 35.41%, the figure of run S12.
Reading the netlist resistor by resistor at the place (a window of 30 by 15 um around the stack, 113
resistors) against the DEF's shapes and the cells' LEF pins:

- No piece of metal is counted twice, and no cut is invented: each via array has its 24 or 11 cuts
  at 20 or 4 ohm each with the decap cells in or out, and no pair of nodes has two resistors along
  the rail.
- The solver gives each decap cell's supply terminal a node of its own and joins it with 1 mOhm
  links to five rail nodes, where the pin's fingers meet the rail, from 0.175 to 2.835 um into the
  cell. The decap rows above and below the rail add such a set each on the same nodes. This shorts
  2.66 um of every 3.36 um of rail. The links are not in the solver's current file; the netlist
  holds them, and ``scripts/grid_place_picture.py``'s solve of the netlist reproduces the current file
  to its four printed digits.
- The solver reads the rail pieces as wide as the rail with the fingers that join it: 1.98, 2.06 or
  3.62 um in place of 0.44 um. The fingers end inside the cells and carry only their cell's current.
- Between the stacks at x 1,676.3 and 1,736.1 um the top rail reads 2.21 ohm with the decap cells in,
  18.34 ohm with them out (the bare 0.44 um rail), and 15.54 ohm in the GDS (the rail with the cells'
  fingers as one polygon, solved on a 0.01 um grid at 0.135 ohm a square).
- Where the current comes from: VSS's TopMetal2 strap at y 2,815.58 um is cut at x 1,673.6 to
  1,713.6 um, where VDD's north tap stub stands, so the top rows' Metal1 rails are a real bridge
  across the gap: current comes down the stacks west of it, runs east along Metal1 and goes up the
  stack at 1,736.24 to the tap. The bridge carries 0.100 mA into the stack from the west with the
  decap cells out and 0.306 mA with them in, of which 0.3061 mA flows in the links. The links alone
  make the difference: cut to one link per decap terminal, the stack reads 0.163 mA (47.0%); with
  the rail pieces also at their 0.44 um width, 0.124 mA (35.7%).
- Sign-off's own solve of S12's top (its ``ir/VSS.current.csv``, every cell in, the same solver) has
  the same 801,297 pieces as the decaps-in run and 0.2427 mA through the stack at its 173.0 mW:
  scaled to 1.25 times the analysis's 175.80 mW, 0.3083 mA, 88.95%. It shows the same extra current
  for the same reason; it is not a second reading of the metal.

So no metal carries the extra 0.19 mA: the solver joins, through its terminal links, rail nodes
that the layout joins only through the rail. Release 1.3's comment said the pin shapes were counted
beside the rails; they are merged into the rail and shorted through the terminal node. The stack does
carry real current across the gap in TopMetal2: the grid model below reads 0.1315 mA there (1.37% of
the limit per cut, 37.9% read per um² of cut), against an estimate of 0.136 mA from the solver's
decaps-out netlist with its rail pieces scaled to the GDS resistance.

``doc/images/grid_north_vss_tap_decaps_in.png`` (run P8, ``make grid-place-picture``) draws the
place, from this release's layout script with the decap cells kept in the router's solver
(``IR_ROUTER_DECAPS=1``); with the decap cells' own leakage now in the engines' power it reads
0.3086 mA at the stack, 89.04%: the VSS shapes of the DEF and the cells' pin shapes, the decap cells shaded, and the
solver's resistors on them coloured by current, with its terminal nodes and links;
``grid_north_vss_tap_decaps_out.png`` draws the same place with the decap cells out. The Metal2 to
Metal5 nodes of each stack are drawn shifted north, so that its via pieces show.

Part 2: a grid model that counts each piece once
-------------------------------------------------

``scripts/power_grid_ir.tcl`` now writes each instance's power at the workload (the same annotation
as before) and each rail's grid as the layout draws it: special wires, via arrays with their cuts and
their metal on each layer, every instance's supply pin shapes and the level's taps, with every cell
in. ``scripts/power_grid_model.py`` solves them; its header says why it is a solver of the project's
own. Overlapping shapes of one net on one layer are one conductor (abutting macro pins included); a
via array is its cuts (the LEF's resistance of one cut over the count); a cell's current enters the
rail where its pin overlaps it most; a macro's is spread over the nodes on its pins; the LEF's sheet
resistances and DC limits are used. The solves of each level:

- the engine alone, fed every 60 um along its TopMetal1 pins (where the top's straps cross them):
  the engine's drop and densities;
- the top alone, the engines drawing their power on their pins, fed at the five taps of each rail:
  the top's drop and densities;
- the chip: the top with each engine's own grid at its four placements (mirrored as placed), joined
  through the top's TopVia2 arrays on its pins, fed at the taps: the drop through both levels, every
  strap and via array of both levels as the chip sees them, and the taps' currents;
- for the comparisons: each level fed as sign-off feeds it (the engine over its whole pins, the top
  at its taps) at the workload's power, and each level with the decap cells left out fed where the
  router's solver was fed; each solved once more with the rail shorted under each cell as that
  solver shorts it.

The chip solve has 642,508 nodes on VDD and 646,497 on VSS and takes about a minute a rail. The
model stops on a fault: ``make top-ir-spoiled`` (run S13) spoiled the top's grid four ways and the
model stopped on each with its message: the TopVia2 array nearest the first tap taken out ("TopMetal1
and TopMetal2 cross with no TopVia2 array at (565.120, 2799.580) um"), a line on a layer the kit does
not have ("unread line"), an inverter's pin moved half a row ("supply pin of _16292_ meets no rail"),
and a tap taken out ("VDD has 4 taps, not 5").

Agreement
~~~~~~~~~

- Taps: in the chip solve the five taps of each rail carry 183.347 mA together, and 1.25 times the
  peak power of 176.014 mW over 1.2 V is 183.347 mA (the judge's bar is 0.1%).
- Against sign-off's drop (S13 equals S12), at the workload's power, each level fed as sign-off feeds
  it: the top 0.6283% (VDD) and 0.6993% (VSS) against sign-off's 0.6417% and 0.6450%, -2.1% and
  +8.4%; sign-off's ``ir_drop_pct`` is 0.645 and the model's worst rail 0.699, +8.4%. The engine
  0.0337% and 0.0302% against 0.0377% and 0.0183%, -10.5% and +65.4%; its ``ir_drop_pct`` 0.0377 and
  the model's worst rail 0.0337, -10.5%. The engine's drop is under half a millivolt, set by the
  Metal1 rail next to the clock tree's largest buffers, where the router's links short the rail:
  with the rail shorted under each cell the model reads VSS at -14.5% of sign-off's, and VDD at
  -62.4%. The rest of the VDD difference was not traced; sign-off's worst VDD node is at (802.8,
  760.4) um beside ``clkbuf_5_3_0_core_clk``, the model's at (840.2, 593.5) um beside the clock's root
  buffer.
- Against the router's solver with the decap cells out, at the 96 places the engine's solve lists and
  the 107 the top's lists (the ten worst of each layer and the taps' stacks; every place with both
  currents in ``model_places.csv``), the figures do not agree within 1% at most places. Each
  difference falls in one of four classes:

  - Via stacks, Metal1 to TopMetal1 (rail resistance under the cells): the model reads +2 to +55%
    (engine) and 0 to +31% (top) more than the router's solver, which shorts the rail under every
    cell left in. With the rail shorted the same way, the engine's stacks come to -7.1 to +6.0%
    (median 1 to 2%; the worst, 0.0465 against 0.0466 mA, -0.07%) and the top's to -7.0 to +9.7%; one
    engine TopVia1 array reads -28.7%. The rest lies in the widened rail pieces, which the model does
    not copy.
  - Metal1 pieces: under the cells the router's solver carries the rail's current in its links,
    which its current file leaves out, and its rail pieces there hold a remainder; those pieces are
    not comparable (differences up to 10^9 %).
  - Macro pins and the macro grid (Metal4, Metal5): the model spreads a memory's current over the
    nodes on its pins, the router's solver puts it on the memory's terminal nodes: -96 to +3,088%,
    at under 0.2% of the limit.
  - Feed points and taps (the engine's TopMetal1, the top's TopVia2 and TopMetal2): the router's
    solver holds each feed on its nearest grid node (six points across each top tap), the model where
    the tap meets its strap; the pieces next to a feed split its current differently: the engine's
    TopMetal1 +4 to +2,206%, the top's TopVia2 -66 to +16% and TopMetal2 -22 to +7%.

Part 3: the grid at the limits
------------------------------

At 1.25 times peak power, every cell in. Current density is the worst strap piece of each layer
against its width (mA per um) and the worst via array against its cut count (mA per cut), as
percentages of the LEF's limit; the figure per um² of cut, release 1.3's reading, is in brackets.
"Out" is the same solve with the decap cells left out.

.. list-table:: Worst drop and current density by level and rail (run S13)
   :header-rows: 1

   * - Solve, rail
     - Drop (%)
     - Metal1
     - Via1 to Via3
     - Metal4 / Via4 / Metal5
     - TopVia1
     - TopMetal1
     - TopVia2
     - TopMetal2
   * - engine alone, VDD (out equal)
     - 0.0422 (limit 0.75)
     - 11.64
     - 0.87 (24.01)
     - 0.00 / 0.87 (24.01) / 0.06
     - 0.58 (3.28)
     - 0.13
     - -
     - -
   * - engine alone, VSS (out equal)
     - 0.0378 (limit 0.75)
     - 14.20
     - 1.11 (30.74)
     - 0.01 / 1.11 (30.74) / 0.06
     - 0.74 (4.19)
     - 0.11
     - -
     - -
   * - top alone, VDD (out: 0.7851)
     - 0.7853 (limit 1.25)
     - 15.51
     - 0.71 (19.67)
     - 0.10 / 0.71 (19.67) / -
     - 0.44 (2.51)
     - 9.35
     - 5.65 (6.97)
     - 15.88
   * - top alone, VSS (out: 0.8739)
     - 0.8741 (limit 1.25)
     - 23.12
     - 1.37 (37.95)
     - 0.18 / 1.37 (37.95) / -
     - 0.85 (4.84)
     - 14.17
     - 8.54 (10.55)
     - 17.03
   * - chip, VDD
     - 0.7620 (limit 2)
     - 15.51
     - 1.23 (34.11)
     - 6.44 / 1.63 (45.27) / 17.62
     - 8.19 (46.45)
     - 10.05
     - 6.95 (8.58)
     - 16.45
   * - chip, VSS
     - 0.8670 (limit 2)
     - 34.57
     - 3.14 (87.06)
     - 5.47 / 3.14 (87.06) / 8.41
     - 4.04 (22.88)
     - 14.24
     - 8.77 (10.83)
     - 16.61

With the metal counted once, the decap cells change nothing but their leakage (0.039 mW an engine,
0.054 mW at the top with four engines): the figures with them out equal those with them in to the
second decimal. The worst place of all is a Metal1 rail piece in ``u_engine2`` at (876.9, 47.9) um,
34.57% of 1 mA/um, beside the south VSS tap at x 876.8 um: that tap's 30 um stub lands straight on
the engine's TopMetal1 pin there (13.16 mA through one TopVia2 array), and part of the current spreads
sideways through the engine's Metal1 rails to its neighbouring pins; the stack under it carries
0.176 mA, 3.14% of 14 cuts' limit (87.06% read per um² of cut). The drop through both levels is
0.762% (VDD) and 0.867% (VSS) against 2%; the worst drop inside the engines in the chip solve is
0.743% and 0.867% from the taps, of which the engine alone accounts for 0.042% and 0.038%.

From the judge's lines in S13's ``build/signoff/scripts.log`` (``make top-ir``)::

    VDD (chip): worst drop 0.7620% of 1.2 V at (1917.1, 1228.5) um in bracken_trk (limit 2%): ok
    VSS (chip): worst drop 0.8670% of 1.2 V at (404.4, 1159.2) um in u_engine2 (limit 2%): ok
    VSS (chip): Metal1 worst current density 34.57% of the LEF's limit (limit 70%): ok
    VSS (chip): Via1 read per um2 of cut, not judged: 87.06% at (877.1, 55.4) um in u_engine2
    VSS (chip): 5 taps carry 183.347 mA; 220.017 mW over 1.2 V is 183.347 mA: ok (0.1%)
    PASS: IR drop and current density, every cell in

Nothing is over a target, so the grid was not changed, and the layouts and their stage keys are
release 1.3's. The engines keep Metal1 to Metal5 under their straps as before.

Before and after against S12
----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - S12 (release 1.3)
     - S13 (release 1.4)
   * - static drop at 1.25 times peak power, both levels
     - 0.772% VDD, 0.845% VSS (decap cells out, engine and top added)
     - 0.762% VDD, 0.867% VSS (every cell in, chip solve)
   * - worst strap or via current density
     - 35.41% (top, VSS, Via1 to Via4 at the north tap, per um² of cut, decap cells out)
     - 34.57% (``u_engine2``, VSS, Metal1 beside the south tap); worst via array 3.14% per cut
   * - setup / hold, engine, sign-off
     - +0.335 / +0.063 ns
     - the same layout: +0.335 / +0.063 ns
   * - setup / hold, top, sign-off
     - +0.600 / +0.086 ns
     - +0.600 / +0.086 ns
   * - setup / hold, flat through the hierarchy
     - +0.336 / +0.063 ns
     - +0.336 / +0.063 ns
   * - power at the workload, sign-off
     - 34.765 / 173.127 mW
     - 34.765 / 173.127 mW
   * - core_clk insertion and skew, slow, through the hierarchy
     - 3.384 to 3.666 ns, 0.283 ns
     - 3.384 to 3.666 ns, 0.283 ns
   * - die, outline, pin order, spares, decap fill
     - as release 1.3
     - unchanged (the same layouts)
   * - DRC, LVS, antennas, routing
     - clean
     - clean

Open
----

- The LEF's via limits are read per cut, as the release's target and sign-off's notes on the kit
  read them. Read per um² of cut, as release 1.3's check did, the stacks under the south VSS taps in
  the chip solve reach 87.06% (``u_engine2``) and 78.3% (``u_engine3``), and VDD's TopVia1 beside the
  west north tap 46.45%: over 70% on that reading. The cause is the tap stubs landing straight on the
  engines' pins; the grid was not changed for it.
- The model reads a rail as the bare 0.44 um band; the GDS's rail with the cells' fingers is about
  16% less resistive (15.54 against 18.41 ohm over 60 um), so the model's rail currents and drops
  lean to the safe side.
- The engine's VDD drop differs from sign-off's by -10.5%, beyond the 10%; the part not due to the
  router's links was not traced.
- The agreement with the router's solver is by class, not within 1% at each place (Part 2).
