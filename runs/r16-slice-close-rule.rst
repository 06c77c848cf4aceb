R16: When a slice closes
========================

Run F3: ``signoff run signoff/bracken_trk.toml --only design,bench,coverage`` and then
``--only mutants``, both on 2 threads, at commit 036ab20. Run K1: ``make close-rule`` with the
simulator on 2 threads (``SIM_OPTIONS`` with ``--threads 2 --build-threads 2``) at commit d197e88,
and the same testbench built with Verilator 5.046 (``--binary --timing``, the kit's cell and memory
models). Between the two commits only the wording of the interface page changed.

Finding C2 of the layout review: a surviving top mutant, station 2's flag of the newer slice stuck
low in the slicer, closes a slice, and so sends its tracks, one cycle late, and the pending list said
that no check written from the specification could see it. The specification bounded the latency
but did not say in which cycle a slice closes, so this was a gap in the specification.

The RTL already meets a rule, which the interface page now states (*When a slice closes*, under
*Engine ports*): with H(n) the cycle in which the last of the three link FIFO heads has shown a timed
word at or beyond the slice's end, counted from the slice's ``ld_start``, ``ld_close`` is high in
cycle max(H(n) + 2, C(n-1) + 1), where C(n-1) is the previous slice's close, and a link reset that
reaches the read sides in cycle r closes every open slice in cycle r + 1. The two cycles are the
slicer's flag register and the dealer's port register; the slicer closes only the older of its two
open slices in a cycle, hence C(n-1) + 1. The page gives the corner cases: an empty FIFO, a station
with only idle markers, configuration and reserved words, the first slice after a reset,
configuration changes, backpressure, link and core resets and memory BIST. The RTL is unchanged.

The model states the same rule in ``close_cycles``, with three hand-worked cases in its self-test.
The bench that sign-off runs cannot check it: a bench that reads ``dut.u_engine0.ld_close`` and
``dut.u_link1.head_valid`` fails sign-off's design check (``bench/inside``: 2 places where the bench
reaches inside the design), and the FIFO heads have no such names in the netlists that sign-off's
gate-level runs use. The check is therefore the project's own, ``make close-rule``:
``tb/tb_close_rule.sv`` runs the top testbench, checks every engine's ``ld_close`` in every cycle
against the rule, from the heads, the start fields and the link reset, and fails the run on a
violation; ``scripts/close_rule.py`` computes every close again from the run's trace with the
model's ``close_cycles`` and compares.

.. list-table:: K1, the 11 runs of the top testbench
   :header-rows: 1

   * - Figure
     - Simulator
     - Verilator
   * - runs that pass, with no violation of the rule
     - 11 of 11
     - 11 of 11
   * - slices started
     - 387
     - 387
   * - closed at H(n) + 2
     - 314
     - 314
   * - closed at C(n-1) + 1, the previous slice closing in the same or a later cycle
     - 25 (in the three runs of ``top_restart``)
     - 25
   * - closed by a link reset at r + 1
     - 27
     - 27
   * - cleared by a core reset, left open at the end of a run
     - 11, 10
     - 11, 10
   * - closes equal to the model's
     - 366 of 366
     - 366 of 366
   * - time of the 11 runs
     - 14.3 s, build included
     - about 22 s, after a 52 s build

The check was seen to fail on the mutant. With a local edit of ``rtl/top/trk_slicer.sv``, not
committed, that holds station 2's flag of the newer slice low (``reach[1][1]`` forced to 0), 5 of the
11 runs fail under both simulators: ``top_duplicates`` with seeds 2 and 11 (one violation each),
and the ``resets``, ``sweep`` and ``mbist`` runs of ``top_restart`` (9, 15 and 2). Each violation is a
slice that closes one cycle after its due cycle, which the testbench reports in that cycle (for
example ``close rule: no ld_close at engine 1, where the rule closes its slice (cycle 157)``), and
the model's comparison gives the same slices. With the file restored every run passes again.

.. list-table:: F3, sign-off of the top's function at commit 036ab20
   :header-rows: 1

   * - Check
     - Result
   * - design
     - pass, 14 of 14 items
   * - bench
     - pass, 11 runs, 14.1 s of simulation against the 40 s budget; slice interval 492, track
       latency 2,099, as F1
   * - coverage
     - pass, lines 99.644%, branches 95.961%
   * - mutants, all modules
     - 25 of 30 caught (83.3%, at least 85%), open on the pending row
   * - mutants, control logic
     - 19 of 20 caught, one proved equal (95%, at least 70%)

The mutants and their verdicts are the same as in a run of ``--only mutants`` at the branch's
starting commit c9c5f7b, before any of these changes. The survivors: station 2's flag of the newer slice (caught
by ``make close-rule``, not countable by sign-off), the track buffer's macro read enable held on
(``make unused-reads`` stands in), chunk 62's link clock gate, a candidate store queue entry past
the count, the queue's missing reset and, in the control draw, a bin select bit of chunk 51's link
write (a slice uses at most 36 chunks). The pending row of the top now says that the close rule and
``make close-rule`` catch the slicer-flag mutant, and why sign-off's score stays 25 of 30.
