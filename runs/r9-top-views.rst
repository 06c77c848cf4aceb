R9: Top sign-off on the wrong engine views
==========================================

Run: ``signoff run signoff/bracken_trk.toml`` without DRC, on the top of commit 60bdb11.

The top failed hold by 3.2 ns at the engines' inputs, slew and load at the engines' clock pins, and
IR drop by 2.9% on VDD::

    clkbuf_leaf_0_core_clk/X (sg13g2_buf_8)   13200 fF   slew 4.93 ns   2.85 ns
    u_engine2/core_clk (trk_engine)                                       1.15 ns
                                    -3.2111   slack (VIOLATED)

The engine's clock pin carried 13.2 pF. The sign-off configuration reads the engine's views through
the link ``views``, and an integration run, which builds views from the placed engine for the top's
early check, had moved that link to them. A placed engine has no clock tree, so its clock pin carries
every register's clock input. The top itself had been built on the routed engine's views, whose clock
pin carries 0.019 pF.

The placed views now have a link of their own, ``views-placed``, which only the integration run's
early check names. The run's other findings stood and were fixed before the next run: the crossings
needed their entries, the engines' scan inputs needed holding in the equivalence checks, a
synchronizer's first stage fed an engine's chain, and trst_n in shift mode reached the falling-edge
tdo flop without its synchronizer.
