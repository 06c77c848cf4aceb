Design review
=============

The plan was reviewed against the requirements by reviewers who had no part in it. Each row gives a
case that fails, its severity, the fix that the specification now carries (or the reason for none),
and the test or run that covers it. Test names are the testbench runs (``engine:NAME`` for the
``trk_engine`` bench, ``top:NAME`` for the ``bracken_trk`` bench) and the sign-off checks.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A single load port needs 372 cycles per slice at T = 128, V = 4, against an interval of 367 at
       two lanes.
     - serious
     - One load lane per station, each writing its store's port A; one word per station per cycle.
     - ``top:workload`` meets ``slice_interval``
   * - R2
     - Reading each station 2 hit of a pair's range from the store makes a slice take 1,460 cycles
       against 1,212 at three lanes.
     - serious
     - Station 2 hits sit in an 8-entry register window tested in parallel; the budget gains the
       generator term.
     - ``engine:workload`` meets ``slice_cycles``; ``engine:dense``
   * - R3
     - A full slice followed by three sparse ones lets a younger boundary overwrite a bank before the
       older copy arrives, and the bank clear then erases a newer entry.
     - serious
     - History words hold the boundary's low bits; banks pass to boundaries in order and the merger
       holds back an engine whose bank is still owned; every slice sends an end-of-slice word.
     - ``top:duplicates``
   * - R4
     - Two copies granted one cycle apart both read the word before the first is written, and both
       are kept.
     - serious
     - At most one lookup every two cycles, each compared with the lookups in flight.
     - ``top:duplicates`` with ``trk_ready`` stalls
   * - R5
     - After memory BIST every history word reads as overlap numbers (0,0,0); after a core reset
       entries of open boundaries survive.
     - serious
     - A valid flag per word, cleared by the core reset, at the end of memory BIST and by a bank
       clear.
     - ``top:mbist`` followed by traffic; ``top:resets``
   * - R6
     - A link reset alone makes the read side consume stale words; a core reset alone lets the writer
       overwrite unread words.
     - serious
     - Either reset clears both sides of every link FIFO, each released through its own synchronizer;
       ready and reads stay off until both are released.
     - ``top:resets``
   * - R7
     - Copies of an overlap track differed in a slice time field, so the kept word depended on arrival
       order.
     - serious
     - The track word carries the station 1 hit's time stamp; only the order of copies is free.
     - ``top:duplicates`` (multiset compare)
   * - R8
     - Weights written at load start changed under about 400 fits of the slice being processed.
     - serious
     - A loading copy written at the slice start and a working copy taken at the half swap.
     - ``engine:config``; ``top:config``
   * - R9
     - The first slice to use a configuration word depended on which station crossed the slice start
       first.
     - minor
     - Station 1 starts slices; later words of stations 2 and 3 wait.
     - ``top:config`` with station 3 leading and with station 1 leading
   * - R10
     - Data and bit-mask hold at the SRAM pins is up to 1.2 ns at the slow corner, and the 512x64 read
       reaches 6.73 ns.
     - minor
     - The plan quotes the worst table values and counts about 470 hold cells per engine.
     - hold at both corners in the engine's sign-off run
   * - R11
     - A burst of 20 tracks in 20 cycles needs 40 accesses on the track buffer's single port.
     - minor
     - The specification states the arbitration (cut-through, read priority when the output is empty,
       else alternation) and the burst rate.
     - ``top:workload`` and ``top:duplicates`` with ``trk_ready`` toggling
   * - R12
     - The track output seemed to miss 3.3 ns with the output register clocked at 5.1 ns latency.
     - no change
     - Budgets count from the mean clock arrival at the registers, so the latency cancels; port
       registers sit near their pins within 300 ps of the mean.
     - sign-off ``clocks`` and ``sdc``; the insertion and skew script

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - ``link_rst_n`` alone clears the FIFO read side asynchronously while the slicer and engines run,
       so an overlap hit can reach one engine and not the other; ``core_rst_n`` alone does the same to
       ``sN_ready``.
     - serious
     - Each reset is synchronized into the other domain and acts there at a clock edge; the minimum
       reset length counts those cycles.
     - ``top:resets`` (assertion swept over clock phases)
   * - S2
     - After a mid-traffic reset with T = 100, V = 20, station 1 at 505 and station 2 at 515 leave
       the stations a full wrap apart.
     - serious
     - The first slice after either reset starts at station 1's first timed word, older words of
       stations 2 and 3 are dropped, and the sender keeps words and stations within 256 ticks.
     - ``top:restart``
   * - S3
     - Changing T from 100 to 80 while slice 5 loads moves the limits of the open slice, and
       station 2's hits go to the wrong slice.
     - serious
     - T and V are latched per slice and S(n+1) = S(n) + T(n).
     - ``top:config``
   * - S4
     - A ninth station 2 hit in a pair's time range is never tested, and its track is lost.
     - serious
     - Ranges larger than a window take a slower path that tests every combination in the same order.
     - ``engine:dense``
   * - S5
     - With 96 station 1 hits that give no candidate before 32 that give 16 each, a pair-per-cycle
       generator leaves the lanes idle and the slice takes 1,940 cycles against 1,468.
     - serious
     - The generator tests a station 1 hit against all station 3 and station 2 window entries in one
       cycle, so it takes about 128 cycles plus one per further candidate.
     - ``engine:late`` meets ``slice_cycles``
   * - S6
     - A configuration change between two slices that share a boundary makes the two copies of an
       overlap track differ, and the kept one depends on timing.
     - minor
     - The specification allows either copy at such a boundary, and the testbench accepts exactly one
       of the two words.
     - ``top:config``
