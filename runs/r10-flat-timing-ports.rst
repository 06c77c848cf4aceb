R10: Flat timing and the engine's port loads
============================================

Run: flat timing across the hierarchy (``make flat-timing``) on the finished levels of commit 4ee1b52,
then of commit 0ec775d.

The top met setup by 1.21 ns on the engine's timing views, but flat timing, with the engines' own
netlists and parasitics, missed it by 0.554 ns at ten endpoints::

    u_mbist.bist_addr[2]$_DFF_PP0_/Q     0.27 pF   slew 1.67 ns   1.49 ns
    load_slew7881/X (sg13g2_buf_1)       0.29 pF   slew 1.84 ns   1.70 ns
    rebuffer2307/Y (sg13g2_inv_1)        0.51 pF   slew 3.13 ns   2.95 ns
                                                   -0.55   slack (VIOLATED)

The engine's view gave each input pin only the capacitance of the cells behind it, not that of the
wire inside the engine, which runs over 1 mm from the spine-side pins to the memory collars. The top's
repairs sized their drivers for the small load. Every engine port is now buffered at its pin, so the
view's pin load is that of one buffer and the wire inside is in the view's arcs.

.. list-table::
   :header-rows: 1

   * - Figure (flat, slow setup, func)
     - Before
     - After
   * - WNS (ns)
     - -0.554
     - +0.151
   * - violating endpoints
     - 10
     - 0
   * - core_clk skew, slow (ns)
     - 0.553
     - 0.468

The last figures are those of commit 174ea33, whose top differs only in its TopMetal1 strap width.
