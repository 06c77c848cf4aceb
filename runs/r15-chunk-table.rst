R15: Chunk link table sized to the chunks a slice can use
=========================================================

Runs: ``make engine-synth NUM_CORES=4`` on the RTL of commit c9c5f7b (the frozen RTL of commit
4679a4b) and of commit fa43684; then run F3 on commit 2322c64: ``signoff run signoff/trk_engine.toml
--only lock,design,bench,coverage`` and ``--only mutants`` (``-j 4``), ``make unused-reads``, and the
top's ``signoff run signoff/bracken_trk.toml --only lock,design,bench``.

The layout review (finding C1) found the candidate store's chunk link table built for all 64 chunks
of the 512x64 macro, while a slice uses at most 36 (specification, *Engine*). A slice stores at most
512 candidates and drops the rest, and a bin of n candidates takes ceil(n / 24) chunks, so 16 bins
take at most 36; a 37th chunk would need 21·24 + 16 = 520 candidates. Chunks are taken in order from
0, so the counter's largest value is 36 and it keeps its 6 bits, the chunk number of the unchanged
address {chunk, word}. Chunk 35 can only be the 36th chunk taken, which no chunk follows, so only
chunks 0 to 34 need a link. Commit fa43684 gives the table, its write decode, clock gates and read
multiplexer these 35 entries. A table of 34 was tried and fails the engine's overflow run, whose
last slice chains bin 0 through chunks 15 to 35.

.. list-table:: Engine at synthesis (slow corner, 8.333 ns, registers kept, ``NUM_CORES=4``)
   :header-rows: 1

   * - Figure
     - Before (c9c5f7b)
     - After (fa43684)
   * - cells
     - 30,599
     - 30,171
   * - registers (flops)
     - 5,853
     - 5,679
   * - clock gates
     - 118
     - 89
   * - cell area with macros (um²)
     - 960,334.8
     - 948,314.5
   * - cell area less the four macros (um²)
     - 521,432.5
     - 509,412.2
   * - synthesis's estimate of the clock's spare time (ns)
     - 0.05
     - 0.11

The 174 registers are the 29 links of 6 bits and the 29 clock gates those of the links; the
rest of the 428 cells are their write decode and read multiplexer. Sign-off S2's synthesis of the
same frozen RTL gave 30,595 cells, at another thread count.

The engine bench gained three things. Every run fills the candidate macro with zeros through the
memory test port after reset, and after the traffic reads it back a chunk at a time, from chunk 63
down to the highest chunk written. The counter passes k only when a candidate is written to chunk
k's first word, so a chunk beyond 35 written means the counter passed 36, and the run fails; a run
with ``+chunks=N`` must also reach exactly N chunks. The case ``engine_chunks`` fills a slice with
512 candidates in exactly 36 chunks, 20 full ones and then one candidate in a new chunk of each bin,
which keeps 23 free slots, and 16 more in bin 0's last chunk; its 4 candidates after the 512th are
dropped. The case ``engine_phases`` has 64 slices of one track, which the bench starts alone, each
one cycle later than the one before counted from that one's end.

The chunk check was seen to fail. With the counter started at 1 after reset and clear, and the 64
links of before so that every track stayed right, the overflow and chunks runs failed under Verilator
and under the simulator, and under Verilator every other run passed::

    candidate store: highest chunk written 36, so 37 chunks used
    ERROR at cycle 3536: candidate store: chunk 36 written, beyond the 36 chunks a slice can use
    ERROR at cycle 3536: candidate store: 37 chunks used, expected 36

The edit was not kept.

.. list-table:: Engine bench, coverage and mutants
   :header-rows: 1

   * - Figure
     - Before (F1, S2, R14)
     - F3 (2322c64)
   * - bench runs passing
     - 10 of 10
     - 12 of 12, under Verilator and the simulator
   * - runs' simulation time in all (s)
     - not kept
     - 0.72
   * - slice cycles: workload, late, dense
     - 2,154, 2,174, 2,634
     - 2,154, 2,174, 2,632
   * - chunks used: overflow and chunks runs
     - not measured
     - 36 and 36
   * - line and branch coverage
     - passed
     - 96.4% and 95.7%
   * - mutants caught, all modules
     - 25 of 30
     - 27 of 30
   * - mutants caught, control logic
     - passed
     - 19 of 20 (one of them hung)
   * - runs equal with extra candidate macro reads (``make unused-reads``)
     - 10 of 10
     - 12 of 12, 5,845 output changes compared

The dense run's slice time moved by two cycles because the bench now fills the candidate macro
before the traffic. The top's bench passed all its runs with the new engine RTL, with the same
slice interval (492) and track latency (2,099) as F1, and ``make unused-reads`` passed at the top
too (11 runs).

A first mutant run, on commit c514088 before the phases case, caught 26 of 30 and left a survivor
that an input reaches: the count of fits in flight raised in every cycle rather than for each
candidate a lane takes. The count then runs round its 64 values, and when it passes 0 in the 3 or
4 cycles between the generator's end and the last fit's result, the engine leaves the search early
and the last candidate is lost. The phases run catches it: slice 21 loses its track. In the same
run the chunks case caught a link register of chunk 19 inverted and the candidate macro's BIST write
enable held on.

The three survivors of all modules are those the pending list had already explained, and sign-off
reported that nothing failed under the engine's pending row, so the row was removed:

- the candidate macro enabled in every cycle (``mem_en`` stuck at 1): its extra reads reach no
  output, as ``make unused-reads`` shows in every run;
- the queue's compare for entry 7 on a push with a pop: a word is read only while the count plus
  three per word in flight stays within 8, so a push meets a count of at most 5;
- the generator's station 3 row register without reset: it is loaded before each use.

The survivor in control logic, station 3's store read enable held on, only adds reads of that hit
store: the generator's windows and the output stage each take a word into their own registers in
the one cycle that their own read's word arrives, before a later read replaces it.

The top's pending row still names chunk 62's link clock among its survivors; that register no
longer exists, and the top's mutants were not run again here.
