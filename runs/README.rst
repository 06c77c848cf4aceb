Runs
====

This folder records the runs that decided something: the table gives each run's figures, and the
records below say what each run was for and what it decided. A run is named by the commit it was
built from and the stage. Stage folders are keyed by the content of their inputs, so the same commit
rebuilds the same figures at the same thread count (``NUM_CORES``).

Figures at the slow corner (1.08 V, 125 °C) with 5% derates and 250 ps setup uncertainty, scan flops
and clock gates in, ideal clocks before the clock tree. Hold is at the fast corner before any hold
repair. Routing, overflow and DRC figures are not yet measured: no level has been routed.

.. list-table:: Layout runs
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Cells (synthesis / placed)
     - Cell area (um²)
     - Setup WNS / TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
   * - P1: RTL before commit 5221fd5
     - ``trk_engine``
     - global placement
     - 28,231 / 32,989
     - 613,122
     - -0.352 / -2.009
     - -0.302
     - not routed
     - not routed
   * - P1
     - ``bracken_trk``
     - global placement
     - 21,018 / 25,636
     - not kept
     - -0.158 / not kept (estimate)
     - not kept
     - not routed
     - not routed
   * - P2: commit a2aec71
     - ``trk_engine``
     - global placement
     - 30,599 / 35,818
     - 647,998
     - -0.229 / -0.807
     - -0.302
     - not routed
     - not routed
   * - P2
     - ``bracken_trk``
     - global placement
     - 21,252 / 25,983
     - 508,212
     - -0.200 / -0.520 (estimate)
     - -0.299 (estimate)
     - not routed
     - not routed

The top's figures are estimates, because they rest on the abstract and timing views of the placed
engine, before its clock tree and routing.

.. list-table:: Function runs (``make ci-function``)
   :header-rows: 1

   * - Run
     - Figure
     - Value
     - Limit
   * - F1: engine workload run at commit a2aec71
     - slice cycles
     - 2,154
     - 2,236
   * - F1: engine late run
     - slice cycles
     - 2,174
     - 2,236
   * - F1: engine dense run
     - slice cycles
     - 2,634
     - none (beyond design occupancy)
   * - F1: top workload run
     - slice interval
     - 492
     - 559
   * - F1: top workload run
     - track latency
     - 2,099
     - 2,336
   * - F1: engine mutants
     - caught
     - 25 of 30
     - 85%
   * - F1: top mutants
     - caught
     - 24 of 30
     - 85%

Records
-------

Each record is a file of its own in this folder:

- ``r1-lane-count.rst``: Lane count
- ``r2-test-mode-in-flow.rst``: Test mode in the layout flow
- ``r3-equivalence-turn-register.rst``: Equivalence
- ``r4-late-candidates.rst``: Late candidates
- ``r5-placement-p2.rst``: Placement P2
- ``r6-engine-mutants.rst``: Engine mutants
