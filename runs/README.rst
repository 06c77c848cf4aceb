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
     - Synthesis cells
     - Placed cells
     - Cell area (um²)
     - Setup WNS / TNS (ns)
     - Hold WNS (ns)
   * - P1: placement before the window change (RTL before commit 5221fd5)
     - ``trk_engine``
     - 28,231
     - 32,989
     - 613,122
     - -0.352 / -2.009
     - -0.302
   * - P1
     - ``bracken_trk``
     - 21,018
     - 25,636
     - not kept
     - -0.158 / not kept
     - not kept
   * - P2: placement at commit a2aec71
     - ``trk_engine``
     - 30,599
     - 35,818
     - 647,998
     - -0.229 / -0.807
     - -0.302
   * - P2
     - ``bracken_trk``
     - 21,252
     - 25,983
     - 508,212
     - -0.200 / -0.520
     - -0.299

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

R1. Lane count (first synthesis, commit 0326013). The engine was synthesized with one, two and three
fit lanes: 28,394, 32,463 and 36,393 cells. Every count exceeds the planned 17,000 cells; one lane
comes nearest and was set. The specification's size table holds the three counts.

R2. Test mode in the layout flow (commit f7a5240). With both test controls left free, placement
repaired the reset bypass paths of ``test_mode`` at the functional clock, and the engine's placed
setup WNS was -0.601 ns. Holding ``test_mode`` at its mode's value, and leaving only ``scan_en`` free
so that shift paths are still repaired, brought it to -0.352 ns (run P1).

R3. Equivalence (commit de84a3e). The proof of the placed engine against its RTL ended undecided while
the fit array kept a turn register with one lane. Without that register at one lane the proof closes
in about 9 seconds; every later placed engine has proved equal.

R4. Late candidates (commit 5221fd5). With every candidate in the last station 1 hits of a slice
(design review S5), the engine took 2,270 cycles per slice, over the 2,236-cycle budget, because the
windows dropped one old word per cycle. Windows that drop up to four words per cycle, and drop the words
before the next station 1 hit's range as a hit finishes, bring the late case to 2,174 cycles, at about
2,000 more generator cells (run P2).

R5. Placement P2 (commit a2aec71). Both levels are within the -0.42 ns target. The engine's worst paths
run from the fit lane's stage register to its axis sums (the weight multiplexer, three multiplies and
the sum in one cycle), -0.229 ns. The top's worst paths are port-to-register paths between clocks
bounded by ``set_max_delay``: ``scan_in[0]`` to a dealer scan input, -0.200 ns, and the reset inputs
to the first flops of the reset synchronizers of the other clock, -0.16 ns. Core reset recovery inside
the engine, -0.229 ns in P1, is met in P2 at +0.21 ns.

R6. Engine mutants (commit 1c38724). Five of 30 mutants survived every engine run. A run whose track
port takes a word in about one cycle of eight now drives the candidate queue to every count a push can
meet; a fault put by hand into the queue compare of entry 6 (slot 2) fails this run and passes every earlier
engine run. The
five survivors cannot be reached by any input (listed in ``tb/pending``), so the engine's mutant score
stays at 25 of 30, under the 85% limit, and is open.
