R4: Late candidates
===================

Run: the engine late run of the testbench, before and at commit 5221fd5.

With every candidate in the last station 1 hits of a slice (design review S5), the engine took 2,270
cycles per slice, over the 2,236-cycle budget, because the windows dropped one old word per cycle.
Windows that drop up to four words per cycle, and drop the words before the next station 1 hit's
range as a hit finishes, bring the late case to 2,174 cycles, at about 2,000 more generator cells
(run P2).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - late case, cycles per slice
     - 2,270
     - 2,174
   * - engine cells at synthesis
     - 28,231 (run P1)
     - 30,599
