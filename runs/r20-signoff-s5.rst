R20: Clean sign-off S5, hand-off H1 and release run L1
======================================================

Runs, all on one clean checkout of commit f35f395 with an empty build folder and HOME unset, at the
pinned thread count (``NUM_CORES=8``):

- S5: ``make -j2 signoff``. It built both levels from the sources to GDS, ran ``signoff run`` of
  ``trk_engine`` and then of ``bracken_trk``, the project's own checks, and wrote
  ``build/signoff/summary.rst`` and ``figures.csv`` with ``scripts/signoff_summary.py``.
- H1: ``make handoff handoff-check handoff-check-spoiled pictures`` on the layouts of S5, which make
  found done.
- L1: ``make -j2 release-signoff``, that is ``signoff run --release`` of each level on the same
  layouts, each in a folder of its own.

Source commits after f35f395 change documents and records only, so these runs stand for them.

Verdicts
--------

Both levels pass::

    SIGNOFF PASS trk_engine: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS bracken_trk: 30 passed; not applicable: lock, frozen, rebuilt, faults

Sign-off's ``record`` item compared the figures of this run with ``runs/signoff.csv`` (written by
``signoff run --record`` on the same sources before this run) and passed at both levels; every
recorded figure came out the same. The top's DRC took each engine as a black box that the engine's
own run had passed, and reported that density was not checked.

Mutants: the engine catches 27 of 30 (90%), the top 26 of 30 (86.7%), against 85%. Survivors, as
sign-off's log names them:

.. list-table::
   :header-rows: 1

   * - Level, mutant
     - Change
     - Reached by an input?
   * - engine 19
     - a bit of the queue slot compare inverted in the candidate store's shifted entry
     - not to an output: it picks a queue entry past the count, which is never read
   * - engine 21
     - the candidate macro's enable held on when no write is due
     - not to an output: extra reads that no output uses (``make unused-reads``)
   * - engine 22
     - a generator match register without its reset
     - not to an output: loaded before every use
   * - engine 102
     - a hit store's read enable stuck at 1
     - not to an output: extra reads that no output uses (``make unused-reads``)
   * - top 2
     - the slicer's reach compare stuck at 0 (station 2's flag of the newer slice)
     - yes: a slice closes a cycle late. ``make close-rule`` catches it in 5 of 11 runs (run K1);
       sign-off's bench may not look inside the design, so sign-off still counts it a survivor
   * - top 4
     - a bit of an engine's push count stuck at 1 in the same queue compare as engine 19
     - not to an output: a queue entry past the count
   * - top 18
     - the track buffer macro's read register stuck at 1
     - not to an output: extra reads that no output uses (``make unused-reads``)
   * - top 29
     - an engine's candidate queue without its reset
     - not to an output: loaded before every use

Before and after
----------------

Against S2 (commit 3a1b0c3; S4 rebuilt the same figures at commit 3840c5a). Sign-off's figures are
at the slow corner for setup and the fast corner for hold, over every mode.

.. list-table::
   :header-rows: 1

   * - Figure
     - S2 ``trk_engine``
     - S5 ``trk_engine``
     - S2 ``bracken_trk``
     - S5 ``bracken_trk``
   * - cells at synthesis
     - 30,595
     - 30,167
     - 21,218
     - 21,029
   * - cells placed (fill aside)
     - 39,027
     - 38,186
     - 28,979
     - 29,718
   * - cell area (um²)
     - 694,275
     - 676,245
     - 539,887
     - 545,380
   * - die area (um²)
     - 1,897,780
     - 1,879,312
     - 9,879,460
     - 9,785,204
   * - setup WNS / TNS (ns)
     - +0.326 / 0.000
     - +0.145 / 0.000
     - +0.507 / 0.000
     - +0.105 / 0.000
   * - hold WNS (ns)
     - +0.069
     - +0.051
     - +0.046
     - +0.071
   * - static IR drop at the workload, sign-off (%)
     - 0.041
     - 0.029
     - 0.697
     - 0.641
   * - power at the workload (mW)
     - 35.7
     - 34.4
     - 176.4
     - 171.6
   * - mutants caught
     - 25 of 30
     - 27 of 30
     - 25 of 30
     - 26 of 30

The engine is smaller by the chunk link table's 35 links (finding C1). Its die is 1,370.88 um
square (1,377.6 before), and the top's 3,427.2 by 2,855.16 um (3,444.0 by 2,868.6), inside the
locked outlines of 1,898,000 and 9,880,000 um². Both levels were placed and routed afresh on the new
outlines, and the top now buffers every port at its pin. The worst setup paths of S5 are inside each
level, in ``func`` (and the same in ``mbist``) at the slow corner: in the engine
``u_generator.u_match.pair_dy[30]`` to ``box_y_high[26]`` (+0.145 ns), in the top
``u_track_buffer.queue_head[0]`` to ``trk_data[58]`` (+0.105 ns). This run did not trace why each
slack moved from S2.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - S2
     - S5
   * - scan shift on the final netlists
     - 4 engine and 8 top chains
     - 4 engine and 8 top chains, each of the length reported by the flow
   * - four-state runs from reset
     - no unknown control output
     - no unknown control output
   * - memory BIST with read bit 3 of macro 9 stuck at 0, final netlists
     - only macro 9 fails
     - only macro 9 fails, of 18
   * - memory reads that no output uses
     - 10 engine and 11 top runs equal (run U1)
     - 12 engine runs (12 with extra reads) and 11 top runs (9 with extra reads) equal
   * - slice close rule at the engines' close ports
     - not checked then
     - 11 top runs, 387 slices, none against the rule; 366 closes equal to the model's
   * - flat timing, every mode
     - setup +0.150 ns (slow, func), hold +0.062 ns (fast)
     - setup +0.319 ns (slow, func and mbist; +1.237 ns shift), TNS 0.000; hold +0.083 ns (fast, every
       mode)
   * - ``core_clk`` insertion and skew at the registers, slow
     - 2.666 to 3.136 ns, skew 0.470 ns
     - 2.755 to 3.353 ns, skew 0.598 ns
   * - the same, typical
     - 1.711 to 2.017 ns, skew 0.306 ns
     - 1.782 to 2.149 ns, skew 0.367 ns
   * - the same, fast
     - 1.148 to 1.358 ns, skew 0.210 ns
     - 1.208 to 1.438 ns, skew 0.229 ns
   * - IR drop at 1.25 times peak power, engine plus top (limit 2%)
     - VDD 1.148%, VSS 0.966%
     - VDD 0.738%, VSS 0.849%
   * - worst strap or via current density (limit 70% of the LEF's DC limit)
     - 58.7%
     - 35.3% (top, VSS)
   * - TopMetal2 wide-line spacing (TM2.bR, rule 5 um)
     - 6.0 um
     - 6.0 um
   * - memory BIST and test access port with the layouts' delays, slow and fast
     - not run then
     - 4 of 4 runs pass, every SDF row applied, no timing check violation

The slow corner's skew of 0.598 ns is 2 ps inside the 0.6 ns limit of the plan: it is met, with no
room. The earliest register is in an engine (``u_engine3/u_generator.u_match.pair_dx[12]``), the
latest in the top's spine (``u_track_buffer.second_valid``). This run did not trace why the skew grew
from 0.470 ns.

The IR figures of S2 were too high: the grid solver added its own power estimate to the power that
the script gave each instance with Liberty power, so the top's own cells and memories drew 2.25 rather
than 1.25 times peak power. The script now gives the solver the scaled power minus its own estimate
and stops unless the sinks draw 1.25 times peak power within 1%: in S5 the top's sinks draw
181.43 mA a rail for 217.72 mW at 1.2 V (1.25 times 174.18 mW), and the engine's 36.32 mA for
43.58 mW. The engine's own drop is 0.036% (VDD) and 0.037% (VSS) of that total.

Memory BIST and test access port with delays: ``make gate-delays`` ran the final netlists with the
SDF of each corner (slow and fast), once with every macro good and once with read bit 3 of macro 9
stuck at 0; every run ended done after 43.1 us with the expected status (no fail bit, or only macro
9's). The SDF writer leaves out 29 wires of zero delay into the top's ports, and lists them beside
the SDF.

Hand-off H1
-----------

``build/handoff`` holds 34 files and the manifest (385 MB). ``make handoff-check`` passed:

- pins: the top's abstract against its stream (197 pins, 205 shapes and labels), against the pin
  order and against the netlist (195 ports), and each timing view's pins; the engine's likewise
  (430 pins, 482 shapes, 428 ports);
- constraints: each mode of both levels read on its netlist without a message;
- timing of the interface arcs, view against netlist with its wires:

.. list-table::
   :header-rows: 1

   * - Level, corner
     - Arcs
     - Largest optimistic (limit 10 ps)
     - Largest pessimistic (limit 50 ps)
   * - ``bracken_trk``, slow
     - 732
     - 3.1 ps
     - 39.2 ps
   * - ``bracken_trk``, fast
     - 732
     - 0.9 ps
     - 15.6 ps
   * - ``trk_engine``, slow
     - 1,638
     - 1.4 ps
     - 7.0 ps
   * - ``trk_engine``, fast
     - 1,638
     - 1.1 ps
     - 4.4 ps

Not compared, as in record R18: the typical corner's timing, clock tree path, minimum period and
pulse width arcs, tables away from the one point, the shift and mbist modes' timing, power,
antenna data, stream shapes other than pins, and parasitics against the layout.

``make handoff-check-spoiled`` caught all five spoiled copies: a moved pin box in the top's abstract,
a renamed pin in its slow timing view, a scaled delay in the same view, the engine's abstract
missing, and a line that the reader cannot parse in the top's abstract.

``make pictures`` drew ``doc/images/`` from the layouts of S5.

Release run L1
--------------

``make -j2 release-signoff`` ran ``signoff run --release`` of each level on the layouts of S5, side
by side with H1. Both levels pass, and the release lists nothing as open::

    SIGNOFF PASS trk_engine: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS bracken_trk: 30 passed; not applicable: lock, frozen, rebuilt, faults

Each level's mutants gave the same score and survivors as in S5, and its ``record`` item held every
recorded figure (17 of the engine, 20 of the top). A release of over 10,000 cells leaves out the
kit's extra DRC rules, which S5 ran and passed at both levels; the top's DRC and LVS took each
engine as the black box that S5's engine run had passed.

In S5 and L1, sign-off's ``lock`` item was not applicable: the locked limits were not found beside
the clean checkout's folder, so nothing was compared. ``signoff run --only lock`` of both levels on
the working tree, whose limits files are the same as the release commit's, passed 2 of 2 items at
each level.
