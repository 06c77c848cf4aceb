R26: Release 1.6: every reset simulated; runs D1, S17, H10, L10, P11 and W3
==========================================================================

Release 1.5 (commit a05ad2b, runs S16, H9 and L9) was signed off with the engine's line coverage
passing only through an exclusion of every reset branch. The cause was in the testbenches: each one
held its resets low from time zero, and the simulator of sign-off's runs starts every flop at 0 and
runs a reset branch only when the reset falls. A register behind a closed clock gate therefore never
took its reset value in a two-state run, no run used the configuration registers' reset values, and
the merger's bank owners were left free-running because their gate hung a run (review rows Y4 and
Y9). Release 1.6 drives every reset inactive at time zero and asserts it after, adds the runs that
the old reset hid, removes the exclusion, gives the bank owners their gate, and signs both levels
off again against S16's figures. The review table's rows Z1 to Z7 give each finding.

Runs
----

- D1: the development build of commits 760f406 to 3084b77: ``make top-final``, then sign-off of both
  levels and the project's checks, as ``make signoff`` runs them.
- S17: ``make -j2 signoff SIGNOFF_ARGS=--record`` on a clean clone of commit af282f7 in a folder
  beside the locked limits, with an empty build folder, HOME unset and ``NUM_CORES=8``.
- H10: ``make handoff handoff-check handoff-check-spoiled`` on the layouts of S17.
- L10: ``make -j2 release-signoff`` on the layouts of S17.
- P11: ``make pictures`` on the layouts of S17.
- W3: ``make power-report engine-power-stages top-power-stages`` on the sign-off folders and layouts
  of S17.

Part 1: the testbenches' reset
------------------------------

Every testbench of ``tb/`` that held a reset low from time zero now drives it high at time zero
and asserts it after, between clock edges. The engine's testbench also held its reset for only 8
cycles (66.7 ns), under the interface page's shortest core reset of 100 ns (row Z2). The scan-shift
testbench ties every reset inactive and is unchanged, and ``tb_close_rule`` and ``tb_unused_reads``
drive no reset. The diff of ``tb/`` against commit a05ad2b, file by file:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - File
     - Hunks and what each does
   * - ``tb_trk_engine.sv``
     - The reset's constants: asserted at 2 ns, held 100 ns; the cut slice, its tracks before the
       reset and the idle cycles. ``core_rst_n`` starts at 1. The ``+reset`` plusarg and where each
       slice's records and expected words start. New tasks check the outputs in reset (``tk_valid``,
       ``ld_ready``, the three lane readies, ``st_busy``, ``st_drop_count`` and ``bist_fail`` at 0)
       and after the release (``ld_ready`` and the lanes high). The driver restarts from the slice
       after the cut one once the reset is done. The drop count sums from the first slice after
       the last reset. The track monitor holds ``tk_ready`` low while the test asks, and checks every
       output's reset value at each falling edge in reset, where it checked ``tk_valid`` alone. The
       worst-slice figure and the slice budget skip the cut slice, which has no end word. New tasks
       ``pulse_reset`` (assert, check, hold, release at a falling edge, check), ``set_fail_bits`` and
       ``reset_in_work``. The main sequence reads ``+reset``, refuses another value or a case with
       too few slices, uses ``pulse_reset`` for the first reset, and fails if the test never ran.
   * - ``tb_bracken_trk.sv``
     - The three resets start at 1. The first assertion waits for two rising ``tck`` edges and
       falls in ``core_clk``'s low phase, so that each reset synchronizer's output, which starts at
       0, has risen before it falls; the hold lengths are unchanged and count from the assertion.
       Output checks start at the assertion, where they started 25 ns after time zero. A pass can
       start at any part of a case (``segment_first``, ``mark_position``, the station drivers' start
       and the expected-track filters). A counter of the cycles in which station 1's FIFO is full
       with a word offered. New tasks ``off_edges``, ``reset_in_work`` and ``test_work_resets``, and
       ``check_no_run``, ``check_bist_idle``, ``tap_dr_paused``, ``tap_ir_paused`` and
       ``test_resets_in_test_access`` at the end of the ``mbist`` test. The main sequence dispatches
       ``work_resets``.
   * - ``tb_four_state.sv``, ``tb_four_state_engine.sv``
     - The resets start at 1 and are asserted at 1 ns; the release times are unchanged.
   * - ``tb_mbist_stuck.sv``
     - The resets start at 1 and are asserted at 1 ns, then held 100 ns as before.
   * - ``tb_gate_delays.sv``
     - The resets start at 1 and are asserted at 1 ns by a block of their own; the releases at
       their clocks are unchanged.

No check, case, run, plusarg, time-out, tolerance or comparison was removed or eased. In the engine's
runs the longer first reset moves the random ``tk_ready`` pattern by five cycles, so the dense run's
worst slice reads 2,633 cycles where it read 2,632; the workload's 2,154 is unchanged.

Part 2: runs that the old reset hid
-----------------------------------

Sign-off allows at most twelve runs in a testbench. The engine's testbench had twelve and the top's
eleven, so the engine's reset in the middle of work is a phase of an existing run, named by a
plusarg added to it, and the top's resets during memory BIST and test access are new phases at the
end of its ``mbist`` run (row Z6). Every check of those runs still applies.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Run
     - What it shows
   * - engine ``case=engine_overflow.hex,test=overflow,seed=5,chunks=36,reset=mid``
     - The fail bits are set before the traffic. After 8 of the first slice's 32 tracks, with 512
       candidates stored, 64 dropped and the next slice loaded and closed, the load ports and
       ``tk_ready`` stay idle for 300 cycles, so every gate is closed for the last 227 of them. The
       reset falls a quarter period after a falling edge. Every output shows its reset value at once
       and at each edge in reset, and the next slices, driven again, give the model's 58 tracks with
       the drop count at 15, counted again from 0.
   * - top ``case=top_reset_values.hex,test=work_resets,seed=12,marks=load,core,load,link,load,both``
     - The first part follows the power-up reset with no configuration word: its slices resolve at
       the configuration registers' reset values and match the model run with the same values; the
       case's generator checks that each register from 0x01 to 0x0A would change these tracks. Then
       three loads write every register away from its reset value and send two words that are
       dropped and counted. ``trk_ready`` is held low until station 1's FIFO has stayed full for 200
       ``link_clk`` cycles, so the engines, FIFOs, inboxes, merger and track buffer hold words. The
       loads are cut by the core reset alone, the link reset alone, both together while the track
       path drains, and the link and core resets 44 ns apart. ``ERROR_COUNT`` is nonzero before a core
       reset and 0 after it, no track of the load leaves after a core reset, and the part after each
       reset matches the model. The part after the core reset writes only the weights, so the
       chi-square cut and its shifts show their reset values.
   * - top ``case=top_restart.hex,test=mbist,seed=9,marks=core,link`` (new phases)
     - A core reset 5 to 25 us into a memory BIST run: no run follows, done and the status read 0;
       a whole run after it passes. A core reset while ``MBIST_CONTROL`` is the instruction clears
       done, seen by Capture-DR alone. ``trst_n`` in Pause-DR of a start scan starts no run and
       selects ``IDCODE``; ``trst_n`` in Shift-DR of ``ERROR_COUNT``. Scans through Pause-DR and
       Pause-IR. Then slices that match the model.

Each run passes on the RTL (sign-off's bench check) and on the synthesized and final netlists from
three random starts and from all ones (sign-off's gatesim) in run S17. No run showed a register that
does not take its reset value, so the RTL changed only for part 4, and no run failed, so none is
listed as pending.
With the old testbench's reset, the new top run hangs in its first pass and the bank owners' gate
hangs the workload run after 228 tracks, which is row Y9's mechanism.

Part 3: coverage with no reset exclusion
----------------------------------------

The engine's exclusion is gone and neither level has any. Sign-off's figures:

.. list-table::
   :header-rows: 1

   * - Level
     - S16 lines, branches
     - S17 lines, branches
   * - ``trk_engine``
     - 99.1%, 98.2% with the reset branches excluded; 88.66% of lines without
     - 99.475% (947 of 952), 98.758% (318 of 322), no exclusion
   * - ``bracken_trk``
     - 99.7%, 95.8%
     - 99.885% (1,735 of 1,737), 98.077% (612 of 624), no exclusion

The tables below give each unit, read by ``scripts/coverage_by_unit.py`` from the coverage data of
sign-off's runs in S16 and S17. They count the lines as the simulator's data gives them, the code
that parameters switch off included (six lines of the fit lane), so the totals differ a little
from sign-off's.

The engine, S16 (before) and S17 (after):

===================  =====  ==============  =============  ========  ============  ============
Unit                 Lines  Reached before  Reached after  Branches  Taken before  Taken after
===================  =====  ==============  =============  ========  ============  ============
trk_bist_collar      27     27 (100.00%)    27 (100.00%)   60        60 (100.00%)  60 (100.00%)
trk_candidate_store  131    122 (93.13%)    131 (100.00%)  74        67 (90.54%)   74 (100.00%)
trk_engine           146    140 (95.89%)    146 (100.00%)  52        47 (90.38%)   52 (100.00%)
trk_fit              37     37 (100.00%)    37 (100.00%)   9         9 (100.00%)   9 (100.00%)
trk_fit_lane         79     73 (92.41%)     73 (92.41%)    30        28 (93.33%)   28 (93.33%)
trk_generator        165    152 (92.12%)    161 (97.58%)   76        72 (94.74%)   73 (96.05%)
trk_generator_drain  81     71 (87.65%)     81 (100.00%)   33        31 (93.94%)   33 (100.00%)
trk_generator_match  108    76 (70.37%)     108 (100.00%)  28        26 (92.86%)   28 (100.00%)
trk_output           59     56 (94.92%)     59 (100.00%)   32        29 (90.62%)   32 (100.00%)
trk_resolver         52     44 (84.62%)     52 (100.00%)   30        24 (80.00%)   30 (100.00%)
trk_sram_1p_512x64   11     11 (100.00%)    11 (100.00%)   0         0 (none)      0 (none)
trk_sram_2p_256x32   10     10 (100.00%)    10 (100.00%)   0         0 (none)      0 (none)
trk_window           54     47 (87.04%)     54 (100.00%)   136       118 (86.76%)  134 (98.53%)
all                  960    866 (90.21%)    950 (98.96%)   560       511 (91.25%)  553 (98.75%)
===================  =====  ==============  =============  ========  ============  ============

The top with its four engines, S16 and S17:

===================  =====  ==============  =============  ========  ============  ============
Unit                 Lines  Reached before  Reached after  Branches  Taken before  Taken after
===================  =====  ==============  =============  ========  ============  ============
bracken_trk          17     17 (100.00%)    17 (100.00%)   10        10 (100.00%)  10 (100.00%)
trk_bist_collar      27     26 (96.30%)     26 (96.30%)    90        84 (93.33%)   84 (93.33%)
trk_candidate_store  131    131 (100.00%)   131 (100.00%)  74        74 (100.00%)  74 (100.00%)
trk_config           65     65 (100.00%)    65 (100.00%)   22        22 (100.00%)  22 (100.00%)
trk_dealer           71     71 (100.00%)    71 (100.00%)   26        26 (100.00%)  26 (100.00%)
trk_engine           146    146 (100.00%)   146 (100.00%)  52        51 (98.08%)   51 (98.08%)
trk_error_count      36     36 (100.00%)    36 (100.00%)   16        14 (87.50%)   14 (87.50%)
trk_fit              37     37 (100.00%)    37 (100.00%)   9         9 (100.00%)   9 (100.00%)
trk_fit_lane         79     73 (92.41%)     73 (92.41%)    30        28 (93.33%)   28 (93.33%)
trk_generator        165    165 (100.00%)   165 (100.00%)  76        74 (97.37%)   74 (97.37%)
trk_generator_drain  81     81 (100.00%)    81 (100.00%)   33        33 (100.00%)  33 (100.00%)
trk_generator_match  108    108 (100.00%)   108 (100.00%)  28        27 (96.43%)   27 (96.43%)
trk_link_fifo        42     42 (100.00%)    42 (100.00%)   8         8 (100.00%)   8 (100.00%)
trk_link_reset       10     10 (100.00%)    10 (100.00%)   4         4 (100.00%)   4 (100.00%)
trk_mbist            87     87 (100.00%)    87 (100.00%)   37        37 (100.00%)  37 (100.00%)
trk_merger           119    119 (100.00%)   119 (100.00%)  48        48 (100.00%)  48 (100.00%)
trk_output           59     59 (100.00%)    59 (100.00%)   32        32 (100.00%)  32 (100.00%)
trk_reset_sync       8      8 (100.00%)     8 (100.00%)    4         3 (75.00%)    3 (75.00%)
trk_resolver         52     52 (100.00%)    52 (100.00%)   30        30 (100.00%)  30 (100.00%)
trk_slicer           147    147 (100.00%)   147 (100.00%)  58        57 (98.28%)   57 (98.28%)
trk_sram_1p_256x64   12     12 (100.00%)    12 (100.00%)   0         0 (none)      0 (none)
trk_sram_1p_512x64   11     11 (100.00%)    11 (100.00%)   0         0 (none)      0 (none)
trk_sram_2p_256x32   10     10 (100.00%)    10 (100.00%)   0         0 (none)      0 (none)
trk_sync             7      7 (100.00%)     7 (100.00%)    16        16 (100.00%)  16 (100.00%)
trk_tap              81     77 (95.06%)     81 (100.00%)   62        46 (74.19%)   60 (96.77%)
trk_track_buffer     64     64 (100.00%)    64 (100.00%)   33        32 (96.97%)   32 (96.97%)
trk_track_inbox      19     19 (100.00%)    19 (100.00%)   6         6 (100.00%)   6 (100.00%)
trk_window           54     54 (100.00%)    54 (100.00%)   136       134 (98.53%)  134 (98.53%)
all                  1745   1734 (99.37%)   1738 (99.60%)  940       905 (96.28%)  919 (97.77%)
===================  =====  ==============  =============  ========  ============  ============

What stays unreached, from sign-off's list:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Line
     - Why no run reaches it
   * - engine and top: ``trk_generator.sv:284``, the saturating arm of ``a_t_high``
     - It needs a station 1 hit whose time plus the time window passes 255 within one slice, that
       is a slice longer than about 240 ticks. An input reaches it; every case uses shorter slices.
   * - engine: ``trk_generator.sv:400`` to ``402``, a pair issued in the second step of a station 3
       range of five to eight hits
     - An input reaches it, and the top's runs do (the top's ``trk_generator`` lines are all reached);
       no engine case has a pair in the upper half of such a range.
   * - engine and top: ``trk_generator.sv:415`` and ``416``, the walk's waiting arms
     - The walk waits there while its head word is not loaded or station 2 has not settled. The
       dense cases never wait there in the engine's runs, and the top's runs reach line 416 but not
       the else arm of line 415. Whether an input reaches that arm was not established.
   * - top: ``trk_bist_collar.sv:77`` and ``78``, a collar's mismatch
     - The top's memories are good in its testbench; the engine's ``directed`` run reads against a
       wrong background and reaches them.
   * - top: ``trk_reset_sync.sv:25``, the ``test_mode`` arm
     - The functional testbench holds ``test_mode`` at 0; the scan-shift testbench drives it.
   * - top: ``trk_engine.sv:342``, a close in the start's own cycle
     - The top's dealer never closes a slice in the cycle that starts it; the engine's runs do.
   * - top: ``trk_generator_match.sv:163``, ``trk_error_count.sv:31`` and ``79``
     - Saturation at 255 of a column bound and of the error counts; no run counts that far.
   * - top: ``trk_tap.sv:74`` and ``81``
     - Leaving Capture-DR or Capture-IR with ``tms`` high, which skips the shift; no scan of the
       testbench does that.
   * - top: ``trk_slicer.sv:162`` and ``trk_track_buffer.sv:201``, else arms
     - Not analysed.


Part 4: the gates that the old reset kept out
---------------------------------------------

The merger's bank owners (4 x 5 flops) are clocked through one gate opened when a bank is passed
on, the only time an owner moves. The specification's Power section named them as the one group
left free-running because of the testbenches' reset; the configuration registers were already
gated on their writes and their enables were not widened. The clock-gate table of the
specification's Power section holds the new row.

At sign-off's workload (``scripts/power_compare.py`` on the instance tables of S16 and S17) the
group draws less than 1 uW, against 0.090 mW free-running. The gate's enable has +3.47 ns of setup
(``func``, slow) and +0.61 ns of hold (``shift``, fast). The top's own logic reads 13.718 mW against
13.730 mW: the bank owners' 0.090 mW saved, 0.065 mW more in the clock tree, and the rest within 8
uW a group.

The top's setup repair on global routes sized cells across the whole top for one slicer end that
was 0.114 ns short after the gate moved the placement, and left the top's cell area 1.1% over S16's
(D1's first layout: 511,400 um², power 13.76 mW for the top's own logic). A power recovery pass
after the repair gives back the slack beyond 0.3 ns (row Z7), which brings the area to 508,200 um²
and the top's own power under S16's.

Part 5: mutants
---------------

Sign-off drew the mutants again on the present RTL and testbenches, with its default seed. Both
levels drew the same mutants as in S16 (the draw comes from each expression's own text, and the
merger's gate added none to it), and every verdict is S16's; only the runs that catch some of them
changed.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules (26 of 30 needed)
     - Control (14 of 20 needed)
   * - ``trk_engine``, S17
     - 27 of 30 caught, one proved equivalent and replaced
     - 19 of 20 caught
   * - ``bracken_trk``, S17
     - 27 of 30 caught, one set aside
     - 19 of 20 caught, one proved equivalent and replaced

The mutants of the draw that remove a reset:

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Mutant
     - Verdict
     - The new runs
   * - engine 7, ``u_generator.u_match.box_x_high`` never reset
     - survived
     - Not caught. The register reaches an output only through the match, which the box stage's
       valid flag qualifies. That flag has its own reset and rises only at an edge where the box
       gate is open, the same edge that loads ``box_x_high``, so the value is always written again
       before it is read. At the engine's reset in the middle of work the generator is idle and the
       flag is 0, and the next slice loads the register before using it. The testbench cannot show
       it, since no output depends on the value between a reset and the next load.
   * - top 24, ``u_mbist.u_start.q`` never reset
     - set aside by sign-off
     - Not caught. The synchronizer's first flop is still reset and clocks 0 into ``q`` at the first
       ``core_clk`` edge of the reset, so the mutant differs only when ``core_clk`` stops for the
       whole reset while the start toggle is 1. No run stops ``core_clk``; the new core reset in the
       middle of memory BIST comes with the clock running.
   * - top 26, ``u_tap.u_core_reset.held`` never reset
     - caught
     - by the ``mbist`` run, as in release 1.5
   * - top 99, ``u_link1.write_count`` never reset
     - caught
     - by the new ``work_resets`` run (release 1.5: by the ``mbist`` run)

The survivors, and why the testbenches miss them:

- Engine 7: above.
- Engine 19, the read queue's compare choosing an entry beyond the count, which is never read; 21,
  the candidate memory enabled when no access is due; control 101, a hit store's read enable stuck
  at 1. The last two give reads that no output uses (``make unused-reads``), as in release 1.5.
- Top 5, the slicer's ``reach`` stuck at 0: a slice closes later than the close rule says, which
  the top's ports show only through latency, held to a budget; ``make close-rule`` catches it, and
  sign-off does not run that testbench.
- Top 7, an engine's candidate store ``push_count[1]`` stuck at 1: it writes only a queue entry
  beyond the count, which is written again before it is read. Not proved.
- Top 16, the track buffer wrapper's ``read_q`` stuck at 1: it opens the read-data gate in every
  cycle, and the register loads the macro's unchanged output, so only power changes.
- Top control 105, the window gate's enable with its reads-in-flight term stuck at 1: only power
  changes; sign-off's proof did not end in its time.

The engine's survivors and the top's 5, 7, 16 and 105 are release 1.5's, and both levels pass the
bars with them. No survivor was answered with a new test in this release. Engine 7 changes no output
that any input can reach, and top 24 needs ``core_clk`` stopped through a whole core reset, which no
run does. The reads of engine 21 and 101 and top 16 reach no output (``make unused-reads``); top 5
and 105 are in the README's Open list; engine 19 and top 7 write or pick only an entry beyond the
count, which is not proved.


Part 6: nothing given back
--------------------------

.. list-table:: Release 1.6 (S17) against release 1.5 (S16)
   :header-rows: 1

   * - Figure
     - Target
     - S16
     - S17
   * - engine power at the workload, sign-off
     - no higher than S16
     - 20.610 mW
     - 20.605 mW
   * - block power at the workload, sign-off
     - no higher than S16
     - 96.168 mW
     - 96.138 mW (the top's own 13.718 mW, S16 13.730)
   * - engine setup and hold, every mode
     - at least +0.20 and +0.05 ns
     - +0.360, +0.096 ns
     - +0.360, +0.096 ns
   * - top setup and hold, every mode
     - at least +0.20 and +0.05 ns
     - +0.821, +0.091 ns
     - +0.638, +0.074 ns
   * - flat setup and hold through the hierarchy, every mode
     - at least +0.20 and +0.05 ns
     - +0.377, +0.091 ns
     - +0.377, +0.074 ns
   * - clock gates' enables, worst setup and hold
     - in the figures above
     - engine +0.608, +0.335 ns; top +1.137, +0.417 ns
     - engine +0.608, +0.335 ns; top +1.192, +0.415 ns
   * - core clock insertion and skew, slow
     - at most 5.1 and 0.6 ns
     - 3.755 to 4.156 ns, 0.401 ns
     - 3.867 to 4.179 ns, 0.312 ns
   * - the engine's registers about their middle, slow
     - 0.30 ns share
     - 0.202 ns
     - 0.202 ns
   * - the spine's registers outside the engines' span, slow
     - 0.24 ns share
     - 0.192 ns
     - 0.098 ns
   * - core clock insertion and skew, typical
     - reported
     - 2.601 ns, 0.286 ns
     - 2.611 ns, 0.230 ns
   * - core clock insertion and skew, fast
     - reported
     - 1.705 ns, 0.211 ns
     - 1.709 ns, 0.174 ns
   * - engine slice cycles, workload
     - at most 2,236
     - 2,154
     - 2,154
   * - block slice interval
     - at most 559
     - 492
     - 492
   * - track latency
     - at most 2,336
     - 2,099
     - 2,099
   * - die, outline
     - unchanged
     - 1,879,312 and 9,785,204 um²
     - the same
   * - pin order of both levels
     - release 1.4's table
     - release 1.4's
     - release 1.4's; the hand-off's pin tables equal H9's
   * - cell area, sign-off, spares in
     - within 1% of S16
     - engine 672,565, top 505,769 um²
     - engine 672,565 (0.0%), top 508,197 um² (+0.48%)
   * - cells at synthesis
     - reported
     - engine 27,766, top 13,452
     - engine 27,766, top 13,484
   * - DRC, LVS, antennas, routing
     - clean
     - clean at both levels
     - clean at both levels
   * - spares, decap fill
     - as in release 1.5
     - 38 and 26 clusters; every gap of four sites
     - 38 and 26 clusters, all free; every gap of four sites (top 74,023 decaps, 2,546.5 pF)
   * - grid: drop through both levels at 1.25 times peak
     - at most 2%
     - 0.443%, 0.496% (121.85 mW)
     - 0.444%, 0.497% (121.81 mW)
   * - grid: drop of each level alone
     - engine 0.75%, top 1.25%
     - engine 0.041%, 0.029%; top 0.442%, 0.486%
     - engine 0.041%, 0.029%; top 0.439%, 0.487%
   * - grid: worst strap and via array, every cell in
     - below 70%
     - 19.20%, 4.84% per via
     - 19.23% (VSS, Metal1), 4.85% per via (VSS, TopVia2)
   * - sign-off's static drop at the workload
     - engine 0.6%, top 1.0%
     - engine 0.024%, top 0.404%
     - engine 0.024%, top 0.361%
   * - memory BIST and test access port with the layouts' delays
     - slow and fast pass
     - 4 of 4 runs
     - 4 of 4 runs
   * - hand-off views against the netlists (slow)
     - 10 ps optimistic, 75 ps pessimistic
     - top 2.9, 10.9 ps; engine 2.5, 6.7 ps
     - top 4.1, 9.0 ps; engine 2.5, 6.7 ps; both levels' pin tables equal H9's
   * - line and branch coverage
     - at least 90% each, no reset exclusion
     - engine 99.1%, 98.2% with the exclusion; top 99.7%, 95.8%
     - engine 99.5%, 98.8%; top 99.9%, 98.1%; no exclusion
   * - mutants, all and control
     - 26 of 30, 14 of 20
     - 27, 19 at each level
     - 27, 19 at each level
   * - slice close rule at the engines' close ports
     - every slice
     - 387 slices in 11 runs
     - 450 slices in 12 runs

The top's setup and hold are lower than S16's and within the release's bounds. The gate moved the
top's placement, and the recovery pass of part 4 gives back the slack beyond 0.3 ns. The worst setup
path now runs from the slicer's ``slot_start`` into the dealer's load words (+0.638 ns), and the
worst hold end is the track buffer macro's data input from its wrapper's register (+0.074 ns). The
engine's layout is S16's (the same stage keys), so its figures are equal.

Part 7: release 1.6
-------------------

- Release run: S17, H10 and L10 from one clean clone of commit af282f7 beside the locked limits, with
  an empty build folder and HOME unset, at ``NUM_CORES=8``. S17 ended ``SIGNOFF PASS`` at both levels
  (engine 29 items, top 30), the lock checked, and every project check passed, in 61 minutes; it
  renewed ``runs/signoff.csv``. H10 built the hand-off, whose views agree within the limits (top 4.1
  ps optimistic and 9.0 ps pessimistic at the slow corner, 1.6 and 4.3 ps at the fast; engine 2.5
  and 6.7 ps, 1.0 and 4.0 ps), and all five spoiled views were caught. L10 ran the release bars of
  both levels on the same layouts: ``SIGNOFF PASS`` at both levels (engine 30 items, top 31),
  nothing open. P11 drew the pictures; only the top's changed. W3's power report adds up to
  sign-off's power at both levels (20.605 and 96.138 mW), and its stage readings give the block's
  peak at 91.69 mW after placement and 95.47 mW after the clock tree.
- Documents: the specification's Reset section (how each reset is applied in the testbenches and
  what it clears), its Power section (the bank owners' row and S17's figures) and Power grid
  section; the integration notes' resets, releases, taps, drop, decoupling and clock insertion; the
  review table's rows Z1 to Z7, with rows Y4 and Y9 naming the S17 runs that now cover them.
- The testbenches are not under the locked limits in this release; the locked files hold
  sign-off's limits alone, and sign-off's ``lock`` item passed in S17 and L10.
- Not run or not checked: the top's run ``work_resets`` does not check that Capture-DR of
  ``ERROR_COUNT`` after a core reset returns the copy taken before it; no run stops ``core_clk``
  during a core reset (top mutant 24); three unreached arms were not analysed; the engine's and the
  top's new phases share runs with existing tests, because of sign-off's twelve-run limit.
