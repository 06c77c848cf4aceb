Supply grid
===========

.. This is a draft section of the integration notes (doc/integration.rst). Its figures come from
   the hand-off's grid description, bracken_trk_grid.rst, which scripts/grid_description.py
   writes from the final layouts of both levels and their static IR analyses (run R18).

The block takes its supply only at its ten TopMetal2 taps, and its grid spreads it over the die on
TopMetal2 and TopMetal1. The hand-off's ``bracken_trk_grid.rst`` lists every supply pin, every set
of straps of both levels and the current of each tap; this section gives what the chip's ring and
floorplan need.

Taps
----

Each rail enters through five taps on TopMetal2, 30 um wide and 5 um deep at the die's edge, VDD
west of VSS with 10 um between them: three pairs on the north edge, centred at W/6, W/2 and 5W/6,
and two on the south edge, centred at W/4 and 3W/4, for a die W = 3,444.0 um wide and 2,868.6 um
high. Boxes are x1, y1, x2, y2 in um from the die's south-west corner.

.. list-table::
   :header-rows: 1

   * - Net
     - Edge
     - Box (um)
     - Current (mA)
   * - VDD
     - north, W/6
     - 539, 2863.6, 569, 2868.6
     - 38.1
   * - VSS
     - north, W/6
     - 579, 2863.6, 609, 2868.6
     - 34.6
   * - VDD
     - north, W/2
     - 1687, 2863.6, 1717, 2868.6
     - 52.9
   * - VSS
     - north, W/2
     - 1727, 2863.6, 1757, 2868.6
     - 49.5
   * - VDD
     - north, 5W/6
     - 2835, 2863.6, 2865, 2868.6
     - 41.6
   * - VSS
     - north, 5W/6
     - 2875, 2863.6, 2905, 2868.6
     - 26.4
   * - VDD
     - south, W/4
     - 826, 0, 856, 5
     - 37.7
   * - VSS
     - south, W/4
     - 866, 0, 896, 5
     - 52.6
   * - VDD
     - south, 3W/4
     - 2548, 0, 2578, 5
     - 44.8
   * - VSS
     - south, 3W/4
     - 2588, 0, 2618, 5
     - 52.0

The current is what each tap carries in the static IR analysis at 1.25 times the peak power of the
workload run, 179.0 mW, with the four engines at their own analysis's power, the block fed at its
taps alone. The taps of each rail carry 215.1 mA together, the largest 52.9 mA (VDD) and 52.6 mA
(VSS).

These currents are conservative. The grid solver adds its own power estimate to the power it is
given for each instance whose Liberty states power, so the top's own cells and memories draw 1.8
times their share (2.25 rather than 1.25 times peak power); the engines, whose timing views state
no power, draw what they are given. At exactly 1.25 times peak power each rail would carry
186.4 mA (223.7 mW at 1.2 V); the split between taps was not analysed at that power.

Straps
------

- TopMetal2: horizontal straps 10 um wide across the whole die, VDD and VSS in pairs 6 um apart,
  every 60 um; the first VDD strap's centre line is at y = 46.3 um and the first VSS strap's at
  y = 62.3 um. Each tap is joined to the grid by a 30 um wide TopMetal2 stub from the die's edge to
  the nearest strap.
- TopMetal1: vertical straps 10 um wide every 60 um where the engines leave room, VDD and VSS
  16 um apart: over the whole height in the spine between the engine columns (x from 1,436 to
  1,976 um), and as short pieces in the channel between the engine rows (y from 1,421 to 1,448 um);
  and 2 um straps every 12 um over the top's two memories.
- Metal1: cell rails 0.44 um wide every 7.56 um for each rail.
- Each engine's supply pins are its own TopMetal1 straps, 6 um wide every 50 um (centre lines
  from x = 25.28 um for VDD and x = 37.28 um for VSS, from the engine's corner), from y = 7.3 to
  1,368.6 um; the top's TopMetal2 straps cross them. Inside the engine, 2.4 um Metal5 straps every 12 um cross its memories and
  Metal1 rails every 7.56 um feed its cells.

Routing over the block
----------------------

The block's abstract obstructs every routing layer, Metal1 to TopMetal2, over the whole die, so the
chip routes no signal and no supply over it; its TopMetal2 straps cover the die. Inside the block,
each engine's abstract leaves TopMetal2 free, which the top uses for its straps.

Drop
----

With the block fed at its taps alone, the worst static drop at 1.25 times peak power is 1.148% on
VDD and 0.966% on VSS, engine and top together, against the block's 2% (run S2, reproduced in run
R18). The chip's ring adds its own drop to these.
