R8: First sign-off of the routed engine
=======================================

Run: ``signoff run signoff/trk_engine.toml`` on the first routed engine (flow of commit 4fdc122, RTL
of commit a2aec71).

The engine passed 26 checks, among them slack in every mode and corner, equivalence, the RTL
comparison, coverage, LVS, DRC with the kit's extra rules, antennas, the grid and static IR drop. It
failed three::

    FAIL  structure    5 of 6 items passed
            fail unread_input: 15 unread inputs not listed under [[allow]] what = "unread_input": ld_length[0], ...
    FAIL  electrical   15 of 28 items passed
            fail slew/func/slow_1p08V_125C: 4 pins over; worst rebuffer1512/A 3.118 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 15 pins over; worst _49394_/Y 431 fF (at most 300)
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for trk_engine: run once with --record, and commit it

The unread inputs are the slice length and end overlap of the engine's slice descriptor, which the
dealer has already applied; they are listed with that reason. The slew and load misses come from
routing, which repairs no limits after its last global route. An ECO stage on the routed database now
repairs limits, setup and hold on extracted parasitics, with margins of 20% on slew and 25% on load
to cover sign-off's maximum wire loads (1.12 times the nominal extraction), and then repairs the
antennas that its new wires leave.

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed
     - After the ECO stage
   * - setup WNS, slow (ns, flow's extraction)
     - +0.534
     - +0.586
   * - hold WNS, fast (ns)
     - +0.076
     - +0.084
   * - router violations
     - 0
     - 0

The record row is written by a run with ``--record`` once the other checks are settled.
