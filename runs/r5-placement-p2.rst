R5: Placement P2
================

Run: commit a2aec71.

Both levels are within the -0.42 ns target. The engine's worst paths run from the fit lane's stage
register to its axis sums (the weight multiplexer, three multiplies and the sum in one cycle),
-0.229 ns. The top's worst paths are port-to-register paths between clocks bounded by
``set_max_delay``: ``scan_in[0]`` to a dealer scan input, -0.200 ns, and the reset inputs to the
first flops of the reset synchronizers of the other clock, -0.16 ns. Core reset recovery inside the
engine, -0.229 ns in P1, is met in P2 at +0.21 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - P1
     - P2
   * - engine setup WNS / TNS (ns)
     - -0.352 / -2.009
     - -0.229 / -0.807
   * - engine core reset recovery (ns)
     - -0.229
     - +0.21
   * - top setup WNS (ns, estimate)
     - -0.158
     - -0.200

The engine's worst path in P2, from the placement report::

    Startpoint: u_fit.g_lane[0].u_lane.stage[1]$_DFF_PN0_
    Endpoint: u_fit.g_lane[0].u_lane.sum_x[20]$_DFFE_PN0P_
                                     -0.23   slack (VIOLATED)

The top's, a bounded path between clocks::

    Startpoint: scan_in[0] (input port clocked by link_clk)
    Endpoint: u_dealer.ld_data[282]$_DFFE_PP_
                              5.62    5.89 ^ input external delay
                              8.00    8.00   max_delay
                                     -0.20   slack (VIOLATED)

Not done in this run: clock trees, routing and any hold repair.
