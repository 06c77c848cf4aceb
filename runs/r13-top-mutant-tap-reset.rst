R13: The top's mutant in the test port's core reset
===================================================

Run F2: ``signoff run signoff/bracken_trk.toml --only bench,mutants`` on commit 3840c5a.

The pending list had called one top survivor unreachable: the test port's copy of ``core_rst_n``
(the second flop of its synchronizer in ``tck``) without its reset. The reasoning was that the start
toggle of memory BIST is then cleared one ``tck`` edge late, inside the reset. That holds only while
``tck`` runs. With ``tck`` stopped, as IEEE 1149.1 allows, the toggle is not cleared at all, while the
core's copy of it is; once the reset ends, the core sees a changed toggle and starts a memory BIST
run that was never asked for, holding every ``sN_ready`` low for the length of a run.

The interface page now states that ``tck`` may be stopped low and that a core reset alone then starts
no run. The top bench's ``mbist`` run starts a second run, waits for done, holds ``tck`` low, resets
the core alone, and expects the links ready within 8 ``link_clk`` cycles and for 1.25 times a run.
The mutant fails it (links not ready at 229,129 ns); the design passes, and so do the other top
runs, on the RTL and, in the sign-off of run S4, on the final netlists.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (F1)
     - F2
   * - top mutants caught, all modules
     - 24 of 30
     - 25 of 30 (one more set aside by sign-off's rule for memories)
   * - top mutants caught, control logic
     - passed
     - passed

The score stays under the 26 that the limit needs. The five survivors left are listed in
``tb/pending`` with the reason each changes no output.

Run S4: ``make signoff`` with an empty build folder, on the files of commit 3840c5a (the top's
sign-off started after its bench change was written), on 8 threads, in 43 minutes. It rebuilt both
levels from the sources and ended as S2 did, both levels open on the mutant score alone::

    SIGNOFF OPEN trk_engine (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN bracken_trk (not signed off): 29 passed; open: mutants, levels; not applicable: frozen, rebuilt, faults

Sign-off's record check passed at both levels, and its figures equal S2's: setup +0.326 and
+0.507 ns, hold +0.069 and +0.046 ns, power 35.7 and 176.4 mW. Every own check passed with S2's
figures: flat setup +0.150 ns and hold +0.062 ns, insertion 2.666 to 3.136 ns with a skew of 0.470 ns
at the slow corner, IR drop of level and engine together 1.148% (VDD), current density 58.7%.
