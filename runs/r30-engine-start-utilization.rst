R30: The standard engine's starting utilization; run P15
========================================================

The requirements set a starting utilization of 52% in the engines. Since release 1.5 the standard
engine's core has been kept at release 1.4's 1,350.72 x 1,353.24 um (1,827,848 um²), so that the
top's floorplan and pins stay as they are. Release 1.8's synthesis, which the engine's RTL and
synthesis have not changed since, gives 487,861 um² of cells, and the four macros take 438,902 um².
The engine therefore starts at (487,861 + 438,902) / 1,827,848 = 50.70%, which misses the 52%.

The floorplan check of ``make ci`` held the engine to 52% within 0.5 points until commit 1feea99.
That commit replaced the target by the fixed core and a one-sided bound of at most 52.5%, so an
engine of any lower utilization passed, and the specification still said that the engine starts
at 52%. The check now holds the measured figure from both sides, 50.70% within 0.01 points: 139 um²
more cell area or 228 um² less fails. The HD engine's check is as it was (the flow's 0.52, and 52%
within 0.5 points). The README's targets table lists the miss with its cause, and the
specification's Floorplan section gives the figure.

Run P15 is ``make floorplan-check NUM_CORES=4`` of commit 8e6d241 in an empty build folder, which
built the engine's synthesis, floorplan, grid and placement, and ``make floorplan-check-spoiled``
on the same stages::

    Cells 487861 um2, macros 438902 um2, core 1350.72 x 1353.24 um, utilization 50.7%
    ok   engine core is release 1.4's 1,350.72 x 1,353.24 um: 1350.72 x 1353.24 um
    ok   engine core holds the netlist at 50.70% utilization, within 0.01 points: 487861 um2 cells, 438902 um2 macros, 50.702%
    PASS: trk_engine meets its floorplan and scan targets

    denser: exit 1
    MISS engine core holds the netlist at 50.70% utilization, within 0.01 points: 488224 um2 cells, 438902 um2 macros, 50.722%
    FAIL: 1 targets missed
    looser: exit 1
    MISS engine core holds the netlist at 50.70% utilization, within 0.01 points: 487498 um2 cells, 438902 um2 macros, 50.683%
    FAIL: 1 targets missed
    PASS: the floorplan check stopped on the denser and the looser netlist

The denser copy of the netlist has 100 ``sg13g2_nand2_1`` gates turned ``sg13g2_nand2_2`` (+363 um²),
the looser one 200 ``sg13g2_buf_2`` buffers turned ``sg13g2_buf_1`` (-363 um²). Every other target
of the check held on both copies. The check of commit 775d71f, run on the same three netlists:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Utilization
     - Check of commit 775d71f (at most 52.5%)
     - Check now (50.70% within 0.01 points)
   * - synthesized engine
     - 50.702%
     - pass
     - pass
   * - denser copy
     - 50.722%
     - pass
     - fail
   * - looser copy
     - 50.683%
     - pass
     - fail

The placement reached slow setup +0.068 ns and fast hold -0.293 ns before hold repair, with 33,028
cells of 611,553 um² (380 spare and tie cells of 5,240 um² aside), as in release 1.8. The HD levels
were not built again, since neither their flow nor their check changed. The locked limits' comments
on the die area still say that 52% gave the outline at RTL freeze, and the design review's row Y7
names the fixed core and the floorplan check; neither was changed.
