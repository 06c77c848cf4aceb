R14: Mutant proofs stopped at sign-off's time limit
===================================================

Runs: ``signoff run --only mutants`` of both levels at commit 3840c5a (F2 for the top), and
``make unused-reads`` at commit 3297e2f (run U1).

Sign-off tries, for each survivor, an unbounded proof that the mutant changes no output, and for a
mutant that touches a memory's pins, a proof that all it changes is reads that no output uses; a
mutant so proved is replaced by another. Its logs for these proofs show every one of the five
survivors at each level stopped by the time limit without an answer: about 20 s of processor time
a proof at the engine and about 67 s at the top. A run with ``patience = 10`` in a copy of the
engine's configuration gave the proofs the same 20 s.

At each level four survivors are logic that no check written from the specification can see (the
bar allows for such survivors): registers or compares that no input reaches, and at the top a flag
that only moves a slice close, and so its tracks, one cycle later. The fifth is a memory enable
whose extra reads reach no output, the kind sign-off sets aside when its proof ends:

- engine: the candidate macro enabled in every cycle (``mem_en`` stuck at 1);
- top: the track buffer's macro read enable held on, so that it reads through every write.

Had either been set aside, another mutant would have been drawn in its place. The pending rows of the
two levels now start with ``tool:``, and the project's check ``make unused-reads`` stands in for
the proof. It repeats every testbench run of the level with the extra reads forced, on the RTL, and
compares every output change, in value and in time, with the run without them:

.. list-table::
   :header-rows: 1

   * - Level
     - Runs
     - Runs with extra reads
     - Output changes compared
     - Result
   * - ``trk_engine``
     - 10
     - 10 (for example 1,027 macro reads without, 10,294 with, in the workload run)
     - 5,296
     - equal in every run
   * - ``bracken_trk``
     - 11
     - 9 (the workload and error runs never fill the track buffer)
     - 17,111
     - equal in every run

The check was seen to fail: with the track buffer's reads suppressed instead of added, the top's
configuration run failed its testbench, its outputs differed at the 126th change, and the check ended
with four problems.

The check is a simulation of the testbench runs, not a proof: it shows that these runs do not see
the extra reads, not that no input could.
