R29: Bracken-TRK-HD, the first pass of both HD levels; runs T2, P14, S24, S25, S26, E2 and F4
=============================================================================================

Bracken-TRK-HD doubles the design occupancy: 256 hits per station and 1,024 candidates per slice,
on 22 macros, at the standard's clocks, modes, port budgets and floorplan rules. Both products come
from one RTL. The shared units take their sizes as parameters with the standard's values as
defaults, and the product tops ``trk_engine_hd`` and ``bracken_trk_hd`` set the HD values. This
record follows the HD levels from the first synthesis to their first sign-off, and shows that the
standard levels did not move.

Runs
----

- T2: the first synthesis of ``trk_engine_hd`` at one lane (commit ea705ec) and of
  ``bracken_trk_hd`` with the engine as a black box, and the engine again at two and three lanes
  from copies of commit 5bc1adf with only the default of ``FIT_LANES`` changed, at
  ``NUM_CORES=2``.
- P14: the HD engine at one lane through floorplan, placement, clock tree, routing and ECO in a
  development build of commit e1d607f, at ``NUM_CORES=4``: placement +0.086 ns (hold -0.298 ns
  before repair), ECO +0.222 / +0.055 ns.
- S24: ``make PRODUCT=hd signoff-engine`` of commit 640138a (one lane) in the development build.
  Stopped in its DRC, after every other item that had run passed, when the lane count changed. The
  HD top built beside it on the tree of commit c89f9f7 stopped in its route stage on the timer's
  warning described below.
- S25: ``make -j2 PRODUCT=hd signoff SIGNOFF_ARGS=--record`` of commit 77f2bab (two lanes) in the
  development build beside the locked limits, at ``NUM_CORES=4``: both HD levels from the sources
  to GDS, sign-off of each in every mode, and the project's own checks of the HD product.
- S26: ``make signoff`` of the standard levels on commit 5bc1adf, with the shared units'
  parameters in, in a checkout of its own at ``NUM_CORES=4``.
- E2: ``make standard-equiv``, release 1.8's sources against the standard levels of commit 948a1e6.
- F4: after S25, the blocks that the HD set-up, floorplan and clock scripts repeated from the
  standard's became procedures that both products call (commits 271e491 to 269c1b8). Each level's
  floorplan and clock stages were built before and after at ``NUM_CORES=4`` and compared.

The standard levels did not move
--------------------------------

The shared units' parameters default to the standard's values, and no existing statement or
instance went into a new generate block, since a generate scope renames what it holds. Synthesis of
the standard levels then writes release 1.8's netlists byte for byte (run E2), and the equivalence
checker proves each pair equal register by register::

    trk_engine: netlist equal to release 1.8's byte for byte
    bracken_trk: netlist equal to release 1.8's byte for byte
    Verdict: EQUIVALENT (exit 0): ... mode strict, register by register ... compared at their pins alone: 4
    Verdict: EQUIVALENT (exit 0): ... mode strict, register by register ... compared at their pins alone: 6

A copy of the engine's netlist with one ``sg13g2_and2_1`` turned ``sg13g2_or2_1`` was refused
(``NOT-EQUIVALENT``, exit 1). The standard top's placement on the flow of commit 77f2bab is byte
for byte release 1.8's, so the scan stitching's new rule (below) leaves the standard's chains as
they were. Run S26 rebuilt the standard levels from the sources and signed them off; the engine
reads release 1.8's figures to the last digit (setup +0.233349 ns, hold +0.084633 ns, power
18.3799 mW, cell area 649,141.5 um²). The mutant draw moved with the shared units' new text, and
the locked standard testbenches catch 26 of 30 (control 18 of 20) in the engine.

Trial synthesis and the lane count
----------------------------------

.. list-table:: First synthesis (run T2), cells with the macros
   :header-rows: 1

   * - Level
     - One lane
     - Two lanes
     - Three lanes
     - Estimate
   * - ``trk_engine_hd``
     - 35,812
     - 40,005
     - 44,054
     - about 38,000
   * - ``bracken_trk_hd``, own logic
     - 15,006
     -
     -
     - about 14,500

Two lanes come nearest the estimate, 2,005 cells over it against 2,188 under it at one lane, and
meet every budget, so ``FIT_LANES`` is 2. The engine grew less than its estimate in the generator
(18,414 cells against 13,621), whose station 3 window of 8 is compared in two steps of four entries
against all 16 station 2 entries, and more in the used-hit flags (the resolver 3,694 against
1,891). The top's own logic counts 15,006 cells in S25's synthesis, 3.5% over its estimate, where a
first trial with the engine as a bare black box, without its timing views, had counted 14,709. The specification's size is corrected to about 40,000
engine cells and 15,000 in the top.

The HD benches at two lanes, on the RTL:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit at two lanes
     - Measured
   * - engine time per slice, workload
     - 3,236 cycles
     - 2,621
   * - block slice interval
     - 809 cycles
     - 377
   * - last hit in to last track out
     - 3,336 cycles
     - 2,433

Placement and the first clock tree
----------------------------------

The HD engine is square at 52.0%: 686,378 um² of cells and 752,155 um² of macros on a core of
1,663.20 um a side, 1,680.00 um with its margins. The five macros stand against the west edge with
every macro's pins facing one of three logic bands of 195 to 198 um. The HD top's die is 4,169.76 x
3,473.40 um (1.200:1), with a spine of 730.08 um, channels of 37.8 um and margins of 37.8 to
39.84 um.

Placed timing at the slow corner, with scan flops, clock gates, 5% OCV and 0.25 ns uncertainty in
and ideal clocks, came within 5% of the period at both levels, so no RTL change was called for::

    trk_engine_hd   -0.219 ns   40 levels  u_fit.g_lane[1].u_lane.stage[2] -> u_fit.g_lane[1].u_lane.sum_y[20]
    bracken_trk_hd  -0.272 ns   23 levels  scan_en -> u_engine2/scan_en
                    -0.167 ns   28 levels  trk_ready -> u_track_buffer.stored[8]
                    -0.120 ns   21 levels  u_core_reset.held -> u_engine0/core_rst_n

The clock tree stage's repairs met both (+0.200 and +0.285 ns). The HD top's clock stage prints the
insertion budget of each segment, scaled by length from release 1.8's routed segment delays, and
what the first tree measured on the placement's estimates:

.. code-block:: text

    segment       length     budget   measured
    margin       1712 um   0.425 ns   0.586 ns
    spine        2050 um   1.387 ns   1.436 ns
    branch        412 um   0.241 ns   0.133 ns
    centring           -   0.423 ns   0.282 ns
    engine       1680 um   2.265 ns   1.847 ns
    total                  4.740 ns, 0.360 ns left to the 5.1 ns limit
    Insertion 4.032 to 4.283 ns against 5.1 ns, skew 0.251 ns against 0.6 ns

The margin's segment is over its share, because the 1.7 mm run from the pin to the spine's foot is
one wire (the engines' halos leave no rows in the south margin); the total fits with 0.82 ns to the
limit. A clock tree on the top's placement with the placed engine's views, in place of the routed
ones, read 6.2 to 6.5 ns: a placed engine's view gives its clock pin every register's load (3.29 pF)
and no clock path, so the tree pads each engine pin. The top's clock stage is judged on the routed
engine's views only.

Two faults on the way
---------------------

Synthesis lets an SDC file read only below its own folder and a few named ones, and an unreadable
file is a warning after which the design is built untimed. The HD modes source the standard's
shared constraints, so the HD engine's first synthesis had no path timed. The HD synthesis now runs
with the constraints folder allowed (``tools/sdc_folders.mk``); the standard's call is unchanged.

The HD top's first route (S24) stopped when it read its constraints again after the tree::

    a model cannot know that these pins switch as one: u_engine0/ld_s2_data[2], u_engine0/scan_in[3], ...

The scan stitching had fed three engine scan inputs from dealer flops whose Q also drove the same
engine's data inputs: two pins of one timing model on one net. The stitching now moves such a flop
away from a block's scan input (``scan_keep_blocks_apart`` in ``flow/lib/scan.tcl``). Its first
form also counted an engine's own scan output ahead of its next chain, and stopped the standard
top's placement; it counts input pins alone since commit 77f2bab.

First full pass
---------------

Run S25 took both HD levels from the sources to GDS and ran ``signoff run`` on each in every mode.
Both pass::

    SIGNOFF PASS trk_engine_hd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS bracken_trk_hd: 30 passed; not applicable: frozen, rebuilt, faults, record

The record item was not applicable because ``--record`` wrote the first HD rows into
``runs/signoff.csv``. Lines from the reports:

.. code-block:: text

    trk_engine_hd   PASS  slack        63 of 63 items passed
                    PASS  drc          3 of 3 items passed, 2823 s
                    PASS  mutants      2 of 2 items passed
                    note: not a full proof: 253 of 24780 compare points rest on 20000 random cycles
                          (u_candidate_store.read_chunk[0], ... and 250 more)
    bracken_trk_hd  PASS  slack        72 of 72 items passed
                    PASS  drc          3 of 3 items passed, 3048 s
                    PASS  levels       1 of 1 items passed
                    note: each trk_engine_hd counts with the 27.82 mW of its own run

.. list-table:: Run S25 against the limits
   :header-rows: 1

   * - Figure
     - ``trk_engine_hd``
     - ``bracken_trk_hd``
     - Limit
   * - cells at synthesis / placed
     - 40,000 / 50,128
     - 15,006 / 21,807
     - 76,000 / 29,000 cells planned with room
   * - cell area (um²)
     - 902,405
     - 513,343
     -
   * - die (um²)
     - 2,822,400
     - 14,483,244
     - to be locked
   * - setup / hold WNS, every mode and corner (ns)
     - +0.219 / +0.068
     - +0.443 / +0.065
     - +0.20 / +0.05
   * - flat setup / hold through the hierarchy (ns)
     -
     - +0.218 / +0.065
     - +0.20 / +0.05
   * - ``core_clk`` insertion, skew through the hierarchy, slow (ns)
     -
     - 3.867 to 4.156, 0.289
     - 5.1, 0.6
   * - power at the workload (mW)
     - 27.82
     - 124.61
     -
   * - static drop at the workload, sign-off
     - 0.040%
     - 0.475%
     - 0.6%, 1.0%
   * - static drop at 1.25 times peak, grid model
     - 0.062% (VDD), 0.048% (VSS)
     - 0.651%, 0.594%; chip 0.652%, 0.586%
     - 0.75%, 1.25%; chip 2%
   * - worst strap or via current density at 1.25 times peak
     -
     - 21.66% of the DC limit
     - 70%
   * - lines / branches covered
     - 100% / 99.4%
     - 99.7% / 97.8%
     - 90%
   * - mutants caught, all / control
     - 28 of 30 / 17 of 20
     - 26 of 30 / 18 of 20
     - 85% / 70%
   * - engine time, slice interval, latency (cycles)
     - 2,621
     - 377, 2,433
     - 3,236; 809, 3,336

The project's own checks of the HD product passed: scan shift through the 4 engine chains (1,930
to 1,931 flops) and the 8 top chains of the final netlists, the four-state runs (0 unknown), memory
BIST on the final netlists with one read bit stuck in a 2P 512x32 hit store (macros 0 and 11), a
candidate bank (8 and 19), the history store (20) and the track buffer (21), each failing alone,
then a run on good memories, flat timing in every mode, TopMetal2 spacing (6.0 um), the grid model
with its four spoiled grids caught, decoupling (2,792.5 pF in the engine, 4,547.5 pF in the top's
own rows) and the flow's endpoint slacks against sign-off's (wires' part 0.0 ps at every compared
endpoint; the session's part over 20 ps only at outputs whose budgets count from a register's
clock, as in the standard: the top's ``scan_out`` up to -210 ps, ``trk_data`` and ``trk_valid`` up to
-139 ps, ``tdo`` -62 ps, the engine's ``st_drop_count`` -56.5 ps for hold). The clock stage's
insertion at sign-off, 3.867 to 4.156 ns, lies under the first tree's estimate (4.032 to 4.283 ns).

Not run, and listed open: the HD product has no bench yet for memory reads that no output uses,
for the slice close rule at the engines' close ports, or for memory BIST and the test access port
with the layouts' delays. The HD hand-off views were not built. ``make PRODUCT=hd signoff`` stopped
after the project's checks at its summary, whose script read the standard's level names and own
log; commit de5eb73 gives it the product's levels and log and names the three checks that were not
run, and the summary was then written from S25's folders. The standard's summary of S26 is byte for
byte the same with the new script.

Mutants that no input at the ports shows, with the reason (HD levels, S25 and the dense case of
commit 20abe42):

- engine 22 and 99, and top 15: a memory's enable held on adds reads only; every user takes its
  word three cycles after its own read, before an extra read lands.
- engine 30: the match box's high corner is read only through a match that ``box_valid`` gates, and
  it is loaded on every edge where ``box_valid`` rises.
- engine 108: ``accept_valid`` takes 0 at the first clock edge of a reset, while everything that
  reads it is still held.
- engine 109: the walk's base register loads on a walk's start alone; a walk never starts at a
  launch or at another walk's end in the same cycle. A case whose walks hand over to later station 3
  ranges (commit 20abe42) reached the hand-over six times a run and still passed with the mutant.
- top 6, new with two lanes and not traced by a probe: the fit's turn inverted sends each
  candidate to the other lane, and by reasoning the two lanes give the same result in the same
  order.
- top 20: the collar's background inverted is used for both the write and the compare.
- top 96 and 105: the station 2 window's slot order and a window gate's enable held on change
  nothing that a slice's loaded hits can reach.
- top 4: the slicer's wrap comparison; the case that shows it is a fault of the design (below).

A probe of the top's bench found that after a reset a station 2 word about 255 ticks older than
station 1's first word, offered some 40 link cycles late, makes the slicer close the next slice too
early, and two tracks are lost; a word 258 ticks older stalls the slicer. The slicer is shared, so
the standard has the same behaviour, and the interface page does not bound how old such a word may
be. It is listed open; no bench run holds it, since it fails on the design.

Shared procedures
-----------------

In S25 the HD engine's set-up and floorplan, the HD top's floorplan and both tops' clock stages still
repeated blocks of the standard's scripts. They are procedures now (run F4): the engine's outline
and macro stacking, the top's die, outline, engine and memory placement, the end of every clock
stage, and the engine clock pin's delay. The floorplan and clock DEFs of all four levels are byte
for byte the same before and after, on the placed engine's views; on the routed engine's views the
standard top's clock stage (two delay buffers at each engine pin) and the HD top's are the same
too, and the HD engine's ECO and the HD top's clock stage equal S25's.
