R6: Engine mutants
==================

Run: commit 1c38724.

Five of 30 mutants survived every engine run. A run whose track port takes a word in about one cycle
of eight now drives the candidate queue to every count a push can meet; a fault put by hand into the
queue compare of entry 6 (slot 2) fails this run and passes every earlier engine run. The five
survivors cannot be reached by any input (listed in ``tb/pending``), so the engine's mutant score
stays at 25 of 30, under the 85% limit, and is open.
