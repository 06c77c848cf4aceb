R11: Clock skew through the hierarchy
=====================================

Run: clock insertion and skew across the hierarchy (``make clock-insertion``) on the finished levels
of commit 8120ba3, then of commit 60bdb11.

The first measurement missed the skew limit at the slow corner::

    core_clk  register   27133 pins, insertion 2.597 to 3.275 ns, skew 0.678 ns
    Failed: core_clk skew 0.678 ns is over 0.600 ns

The engine's own registers spread over 0.50 ns (sign-off's clock skew of the engine), which left the
top 0.1 ns to place its own registers in. The engine's tree was built to a skew of 0.3 ns, half the
budget, and the timer found its registers 0.43 ns apart. The tree is now built to 0.15 ns, which
the timer reads as 0.29 ns.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner)
     - Engine tree to 0.3 ns
     - Engine tree to 0.15 ns
   * - tree skew, by the tree builder (ps)
     - 284
     - 126
   * - engine registers apart, by the timer (ps)
     - 432
     - 292
   * - core_clk skew through the hierarchy (ns)
     - 0.678
     - 0.553
   * - largest insertion delay (ns)
     - 3.275
     - 3.131
