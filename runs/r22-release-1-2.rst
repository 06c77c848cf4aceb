R22: Release 1.2: revision 2 of the top on metal alone; runs S8, S9, H3 and L3
==============================================================================

Release 1.2 changes the test access port: ``IDCODE`` reads ``0x2B7AC001``, and Capture-IR loads
memory BIST done into bit 3 of the instruction register. Only ``trk_tap`` changed. The change was
made on release 1.1's layout (commit fbd6ea3, run S7) from its spare cells, and every check ran again
with the base layers held. The specification's Revision 2 section, the integration notes' Revision
2 section and the review table's rows V1 to V6 carry it.

Runs
----

- S8: ``make -j2 signoff`` on a clean clone of commit 7cc4f27 in a folder beside the locked limits,
  ``NUM_CORES=8``, HOME unset. Both levels passed once the top's synthesized netlist was made by
  hand (the revision's stages do not need it, and sign-off-top did not yet ask for it). Three of
  the project's checks failed on the flow, not on the layout: the top's final scan shift looked for
  the chain lengths in a top placement that the revision no longer runs, the stuck-bit BIST bench
  still expected the old capture ``0001``, and the register comparison gave the checker relative
  Liberty paths from inside its own folder. Commits fbad13b, a81eb45 and 649f30f fixed them. On the
  same layouts, ``signoff run --record --only size,routing`` renewed the top's synthesized cells
  (21,223) and wire length in ``runs/signoff.csv``; every other figure equalled release 1.1's.
- S9: ``make -j2 signoff`` on a clean clone of commit ca0ad02 in a folder beside the locked limits,
  with an empty build folder, HOME unset and ``NUM_CORES=8``.
- H3: ``make handoff handoff-check handoff-check-spoiled`` and ``make pictures`` on the layouts of S9.
- L3: ``make -j2 release-signoff`` on the layouts of S9.

Later source commits change documents, records and pictures only.

The start
---------

The revision's start is release 1.1's finished top. ``make`` builds it from release 1.1's own
commit: ``git archive fbd6ea3`` into ``build/release-fbd6ea3/source``, and that checkout's own
``make top-final`` into ``build/release-fbd6ea3/build``. The engine of the revision is built from the
present sources, whose engine files equal release 1.1's. ``make engine-identity`` compares the two
engines' layouts item by item in every run, and ``make base-compare`` compared S9's start and its
engine once with S7's build of release 1.1 (the same commit, built earlier from its own clean
checkout). Top, then engine, abridged::

    ROW                  compared    1167 differing 0
    COMPONENTS           compared  113293 differing 0
    PINS                 compared     197 differing 0
    SPECIALNETS          compared       2 differing 0
    NETS                 compared   27404 differing 0
    IDENTICAL
    ROW                  compared     358 differing 0
    COMPONENTS           compared  109660 differing 0
    PINS                 compared     430 differing 0
    SPECIALNETS          compared       2 differing 0
    NETS                 compared   38506 differing 0
    IDENTICAL

The DEFs are also equal byte for byte. ``make layout-compare-spoiled`` saw the comparison fail on a
copy of a small committed layout with one cell moved by a site and on one with a wire made longer
(exit 1), and stop on a statement it could not read (exit 2).

The patch
---------

``make revision-registers`` compares release 1.1's synthesized top with the present one register by
register (17,786 points, every one decided). Three differ, and the patch rewires exactly those::

    Changed register u_tap.data_shift[28]$_DFFE_PP0P_
    Changed register u_tap.data_shift[29]$_DFFE_PP0P_
    Changed register u_tap.instruction_shift[3]$_DFFE_PP0P_
    The patch rewires exactly the 3 changed registers

The check failed, as it must, on a copy of the patch without the ``break`` of ``data_shift[29]`` and
on a report with one point undecided. Release 1.1's netlist was read cone by cone: ``_15201_`` is
Capture-DR with ``IDCODE`` selected and feeds the AND-OR-INVERT gates of the code's one bits, and no
net is Capture-IR alone. Cluster 26 lies 23 um along rows and columns from the centre of the ten
cells that the patch connects (42 um in a straight line from the three registers), and cluster 25,
the next, 104 um; the patch uses
its NOR, AND-OR, multiplexer, two inverters and NAND, and leaves its buffer and flop free.

The revision stage reads a copy of the start's database, applies the patch inside an incremental
global route, holds the 15 touched nets to Metal2 to Metal4 and routes in detail. It took 6 s::

    Spares used: 6 (spare_c26_nor2, spare_c26_ao21, spare_c26_mux2, spare_c26_inv1, spare_c26_inv4, spare_c26_nand2)
    Antenna violations after the route: 0
    Wiring faults after the route: 0
    Spares: 6 used, 202 free

The first route destroyed the touched nets' wires before the global route, as the usual recipe
does. The incremental global route of the 15 nets left an overflow of 9 beside the test access
port, and the global router rerouted 17 neighbours around it, six of them (``net1526``, ``net1606``, ``net1681``, ``net1766``, ``net1773``,
``net8300``) with new Metal5 wires. A layer adjustment of 0 changed nothing. With the old wires
left for the router to reuse, the first pass left the same overflow, but 8 neighbours moved, all on
Metal1 to Metal3, and no shape from Metal5
up changed (finding V1). The first timing report of the stage read fast hold at -0.179 ns on a
netlist without wires, since the router's extraction reaches timing only once read back
(finding V5).

What changed
------------

``make revision-layout`` (the layouts item by item) and sign-off's ``frozen`` agree::

    Cells added 0 / removed 0 / moved 0 / resized 0
    Nets added 6 (rev2_capture_idcode_n rev2_capture_ir rev2_data_shift_28_next
      rev2_data_shift_29_hold_n rev2_data_shift_29_next rev2_instruction_shift_3_next)
    Nets reconnected 9 (_13751_ _13760_ _15201_ _15232_ _15235_ spare_c26_tie0_lo spare_c26_tie1_lo
      u_tap.state[0] u_tap.u_bist_done.q)
    Nets rerouted 8 (_13734_ _14418_ _14421_ _14422_ _15230_ net2548 net6437 u_tap.state[2])
    Layers changed Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4
    Metal-only check PASS

``make revision-masks`` compares the two streams cell by cell and layer by layer::

    Mask Metal1 (8/0): 26 instances differ in bracken_trk
    Mask Metal2 (10/0): 131 shapes and 100 instances differ in bracken_trk
    Mask Via1 (19/0): 26 instances differ in bracken_trk
    Mask Via2 (29/0): 74 instances differ in bracken_trk
    Mask Metal3 (30/0): 83 shapes and 102 instances differ in bracken_trk
    Mask Via3 (49/0): 28 instances differ in bracken_trk
    Mask Metal4 (50/0): 27 shapes and 28 instances differ in bracken_trk
    PASS: only allowed masks differ: Metal1, Metal2, Via1, Via2, Metal3, Via3, Metal4

The instances are via cells. ``make revision-masks-spoiled`` moved one logic cell of release 1.1's
stream by a site, and the comparison failed on Activ, GatPoly, Cont, pSD, NWell and prBoundary.

Verdicts
--------

::

    SIGNOFF PASS trk_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bracken_trk: 32 passed; not applicable: rebuilt, faults

The top's ``frozen`` passes its 13 items (base layers, placement, pins, pin order, outline, ports,
clock tree, and the layers Metal5, Via4, TopMetal1, TopVia1, TopMetal2 and TopVia2) with 0 cells
added, removed, moved or resized and 23 nets rerouted. Equivalence proves the patched netlist
against the revision 2 RTL's synthesized netlist. The top's mutants are 26 of 30 again, with the
survivors of release 1.1 (2, 4, 18, 29). Sign-off's ``record`` compared S9's figures with
``runs/signoff.csv`` of S8.

L3, ``signoff run --release`` of both levels on S9's layouts, gave the same two verdicts with nothing
open, the locked limits' check passing and the record matched (17 engine and 20 top figures).

Changed paths
-------------

``make revision-paths`` times the three registers' worst setup and hold paths on the finished top
with its nominal wires, in every mode at each corner, one timer session each. The three modes give
the same slack. The figures, with release 1.1's for the same registers (S7's layout):

.. list-table::
   :header-rows: 1

   * - Register, check
     - S7 slow
     - S9 slow
     - S7 typical
     - S9 typical
     - S7 fast
     - S9 fast
   * - ``instruction_shift[3]`` setup
     - 19.242
     - 19.010
     - 20.166
     - 20.023
     - 20.717
     - 20.625
   * - ``instruction_shift[3]`` hold
     - 0.510
     - 0.577
     - 0.301
     - 0.341
     - 0.180
     - 0.205
   * - ``data_shift[28]`` setup
     - 36.892
     - 36.251
     - 37.981
     - 37.579
     - 38.599
     - 38.356
   * - ``data_shift[28]`` hold
     - 0.401
     - 0.819
     - 0.233
     - 0.488
     - 0.139
     - 0.299
   * - ``data_shift[29]`` setup
     - 36.840
     - 36.488
     - 37.945
     - 37.728
     - 38.576
     - 38.439
   * - ``data_shift[29]`` hold
     - 0.435
     - 0.814
     - 0.254
     - 0.484
     - 0.151
     - 0.297

Slack in ns, ``tck`` at 40 ns. The worst setup path of ``instruction_shift[3]`` starts at ``tdi``,
and its worst hold path now at the BIST done synchronizer's second stage, through the spare AND-OR
(finding V3); the others start at ``instruction[0]`` and at the next bit of the shift register.

Before and after
----------------

Against S7 (release 1.1, record R21). Sign-off's figures are at the slow corner for setup and the
fast corner for hold, over every mode; the clock and grid figures are the project's own checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - S7 ``trk_engine``
     - S9 ``trk_engine``
     - S7 ``bracken_trk``
     - S9 ``bracken_trk``
   * - cells added, removed, moved, resized
     - 
     - 0 (layout equal)
     - 
     - 0, 0, 0, 0
   * - nets routed again
     - 
     - 0
     - 
     - 23 (6 new, 9 reconnected, 8 neighbours)
   * - spare gates used, free
     - 0, 304
     - 0, 304
     - 0, 208
     - 6, 202
   * - masks that differ from release 1.1
     - 
     - none
     - 
     - Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4
   * - setup WNS, sign-off (ns)
     - +0.041
     - +0.041
     - +0.669
     - +0.669
   * - hold WNS, sign-off (ns)
     - +0.077
     - +0.077
     - +0.084
     - +0.084
   * - changed paths, worst setup and hold (ns)
     - 
     - 
     - +19.242, +0.139
     - +19.010, +0.205
   * - core clock insertion and skew through the hierarchy, slow (ns)
     - 3.424, 0.239
     - 3.424, 0.239
     - 
     - 
   * - static IR drop at 1.25 times peak power, engine plus top (VDD, VSS)
     - 0.753%, 0.847%
     - 0.753%, 0.847%
     - 
     - 
   * - worst strap or via current density at 1.25 times peak power
     - 35.4% (top VSS)
     - 35.4% (top VSS)
     - 
     - 
   * - power at the workload (mW)
     - 34.76
     - 34.76
     - 173.08
     - 173.08
   * - cells at synthesis
     - 30,167
     - 30,167
     - 21,041
     - 21,223 (revision 2's RTL)
   * - placed cells, sign-off
     - 38,237
     - 38,237
     - 28,963
     - 28,963

The changed nets' few microns of wire leave every figure of the block but the changed paths as it
was. The top's worst hold path ends at the history store's data input, and its worst setup path
runs from the port ``scan_in[4]`` into engine 3's chain, both far from the patch.

Project checks of S9
--------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, final netlists
     - 4 engine and 8 top chains, lengths as reported at placement
   * - memory BIST with one read bit of macro 9 stuck, final netlists
     - macro 9 fails, 17 pass; the instruction capture 0001 before and 1001 after the run
   * - memory BIST and test access port with S9's delays, slow and fast
     - 4 of 4 runs, every SDF row applied, no timing check violation; ``IDCODE`` 0x2B7AC001 and the
       capture with done low and high read in each
   * - flat timing, clock insertion, IR drop, current density, TopMetal2 spacing, decoupling
     - as S7
   * - changed registers, engine identity, revision layout and masks, their spoiled cases
     - passed, as above
   * - changed paths, every mode and corner
     - passed, as above

Hand-off
--------

H3 built ``build/handoff`` with the same 35 files and manifest as H2. The views agree with the
netlists and their wires as in H2: the top within 2.0 ps optimistic and 33.1 ps pessimistic at the
slow corner (0.9 and 14.2 ps at the fast), the engine within 1.3 and 7.0 ps (1.1 and 4.5 ps), and
all 5 spoiled views were caught. ``bracken_trk_spares.csv`` marks the six gates of cluster 26 used,
with their pins' nets, and the other 202 top and 304 engine gates free::

    bracken_trk,spare_c26_nor2,sg13g2_nor2_1,c26,nor2,1448.640,2007.180,FS,used,A=_13751_ B=u_tap.state[0] Y=rev2_capture_ir
    bracken_trk,spare_c26_tie1,sg13g2_tielo,c26,tie1,1450.560,2007.180,FS,tie,spare_c26_dff/CLK spare_c26_dff/D spare_c26_dff/RESET_B spare_c26_mux2/A1

``make pictures`` drew ``doc/images/bracken_trk_revision_2.png`` of the patched region from S9's
layout; the other four pictures came out equal to H2's.

Not checked
-----------

- Release 1.0 (f35f395) was built again from its own checkout to its finished top during this work
  (a build folder of its own, ``NUM_CORES=4``); it was not signed off again.
- The changed paths' figures read nominal wires at every corner; sign-off's ``slack`` times the
  same paths with 1.12 and 0.88 times the wire capacitance and passed.
