R2: Test mode in the layout flow
================================

Run: commit f7a5240.

With both test controls left free, placement repaired the reset bypass paths of ``test_mode`` at the
functional clock, and the engine's placed setup WNS was -0.601 ns. Holding ``test_mode`` at its
mode's value, and leaving only ``scan_en`` free so that shift paths are still repaired, brought it
to -0.352 ns (run P1).
