R7: Engine clock tree across the memory strips
==============================================

Run: the engine's first routing (RTL of commit a2aec71, flow of commit 4fdc122 without the band split)
and its second (with it).

The first routed engine met timing at the clock tree stage (setup +0.551 ns, hold +0.100 ns on
placement estimates) and missed it badly once routed. On the extracted parasitics, setup was
-1.86 ns and the clock skew 941 ps. One fast-corner hold path showed the cause::

    clkbuf_2_0__f_core_clk/X (sg13g2_buf_8)      cap 0.84 pF    0.24 ns
    clkbuf_3_1_0_core_clk/X (sg13g2_buf_8)                      1.95 ns

The net between the two buffers joined band B (y 199 to 615 um) to band A (y 889 to 1,231 um) west
of the memories' east end. Metal2 and Metal4 are blocked over the memories, so it was routed round
the strip, 4,620 um of wire for three sinks whose span is about 600 um. The tree builder had counted
it as straight. Evening out the routed tree (two rounds) only brought the skew to 743 ps.

The fix splits the clock and every gated clock by band before the tree is built. Each band's sinks
hang from a buffer at the band's east end, so every branch stays inside its band and the branches
meet in the open column.

.. list-table::
   :header-rows: 1

   * - Figure (slow setup, fast hold, extracted)
     - Without the split
     - With the split
   * - setup WNS (ns)
     - -1.86
     - +0.105
   * - hold WNS (ns)
     - -0.022
     - +0.068
   * - router violations
     - not kept
     - 0

Not done in this run: sign-off timing, which reads its own extraction.
