R12: Sign-off S2 of both levels
===============================

Run: ``signoff run --record`` of ``trk_engine`` and then of ``bracken_trk`` on the layouts of commit
3a1b0c3, with the project's own checks on the same layouts.

Both levels end open, with the mutant score as the only miss::

    SIGNOFF OPEN trk_engine (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN bracken_trk (not signed off): 28 passed; open: mutants, levels; not applicable: frozen, rebuilt, faults, record

The top's ``levels`` item is open because the engine's report is. S2 ran the top's DRC without the
kit's extra rules, since a first top run with them, while the engine's stream had not yet passed its
own DRC and LVS and so was checked inside the top, took over 30 minutes and was stopped on a stale
layout. Run
D1 (``signoff run --only drc`` with the extra rules) then took the S2 top, with the engines as black
boxes that their own run had passed, in 14 minutes and passed::

    PASS  drc          3 of 3 items passed, 842 s
            note: black boxes, not checked inside: trk_engine (passed in .../build/signoff/trk_engine/report.json)

The top's sign-off configuration now keeps the extra rules.

Two runs before this one failed the top's load limits by 1% to 11%, on nets that the ECO's repairs
had judged by estimates. The ECO now repeats its limit repair on extracted wires until a round changes
nothing, which took three rounds.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``trk_engine``
     - ``bracken_trk``
   * - setup slack, slow, every mode (ns)
     - +0.326
     - +0.507
   * - hold slack, fast, every mode (ns)
     - +0.069
     - +0.046
   * - cells placed (fill aside)
     - 39,027
     - 28,979
   * - cell area (um²)
     - 694,275
     - 539,887
   * - power at the workload (mW)
     - 35.7
     - 176.4
   * - static IR drop, sign-off (%)
     - 0.041
     - 0.697
   * - DRC and router violations
     - 0
     - 0

The project's own checks on the same layouts:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, every mode
     - setup +0.150 ns (slow, func), hold +0.062 ns (fast)
   * - core_clk insertion and skew through the hierarchy
     - 2.666 to 3.136 ns, skew 0.470 ns (slow); 1.711 to 2.017 ns, skew 0.306 ns (typical); 1.148 to
       1.358 ns, skew 0.210 ns (fast)
   * - IR drop at 1.25 times peak power, engine plus top
     - VDD 1.148%, VSS 0.966% (limit 2%)
   * - worst strap or via current density
     - 58.7% of the DC limit (limit 70%)
   * - TopMetal2 wide-line spacing
     - 6.0 um (rule 5 um)
   * - scan shift on the final netlists
     - 4 engine chains and 8 top chains pass
   * - four-state runs from reset
     - no unknown control output at either level
   * - memory BIST with read bit 3 of macro 9 stuck at 0 (run after S3, same layouts)
     - only macro 9 fails, on the RTL and on the final netlists

The top's DRC and LVS take each engine as a black box, which its own run signed off.

Run S3, ``make signoff`` on a clean checkout of commit ba3128a, rebuilt both levels from the sources in
about 50 minutes on 8 threads, over two calls, and ended as S2 did: both levels open on the mutant score alone, every own
check passing, and sign-off's record check passing with all recorded figures (17 of the engine, 20 of
the top) within 2% of ``signoff.csv``. Its first call ran with HOME unset, and sign-off's LVS
step (Magic) stopped with signal 11 after the engine's layout was built; the second, with an empty
HOME folder, took the built stages on and ran to the end.
