R31: Three top-level defects mended at both products; runs T3, S27, S28 and S29
==============================================================================

Both products share the top level's RTL, and three of its behaviours broke rules of the interface
page with inputs that the page allows. Commit 3756110 mends each at its cause, and commit 63af2b9
moves the new reset of the track path into the memory BIST controller, so the two product tops do
not repeat it. The engines' RTL did not change, and neither did their layouts. Both tops were laid
out again from the new RTL and signed off with the engines' new sign-off runs.

The defects and their fixes
---------------------------

- Memory BIST with data in the block (review row M1). Nothing in the track path reacted to a run,
  which writes and reads every macro through the collars. An open slice was later searched on the
  overwritten stores and sent a track made from the March C- background, and the track buffer's
  pointers sent the background as tracks. ``trk_mbist`` now gives a reset of the track path
  (``track_rst_n``), low for one cycle in the cycle after a run's start reaches ``core_clk``: a flop
  that the core reset clears and that takes the inverted start, passed by the core reset in test
  mode. It clears the slicer, dealer, engines, inboxes, merger and track buffer. The configuration,
  the error counts, the link FIFOs and the BIST logic keep their reset, so ``ERROR_COUNT[23:0]``
  and the waiting words stay, and ``ERROR_COUNT[31:24]`` restarts with the engines' own counts.
- A late old station 2 or 3 word after a restart (row M2). The slicer judged every head word modulo
  1024 against the slices open when it arrived, so a word 253 to 255 ticks older than the first
  slice, offered after the second slice had opened, read as at or beyond that slice's end and
  closed it early. A station's flag now notes its first word at or beyond the first slice's start;
  until then each older word is taken, dropped and counted, and neither reaches an end nor waits.
  The first slice stays the oldest open one until every station has reached its end, so the
  comparison is made against the oldest open slice's start, near the word.
- ``sN_ready`` in a core reset (row M3). The core reset reached ``link_clk`` only as data through a
  two-flop synchronizer, so ``sN_ready`` stayed high for up to three link edges and the words taken
  then were cleared with the FIFOs. The write sides' reset synchronizer now takes ``link_rst_n``
  and ``core_rst_n`` together; the data synchronizer and the write clear are gone. The crossing
  entries of both tops now state these structures, and sign-off's ``crossings`` passes on them.

Run T3: the new runs before and after the fix
---------------------------------------------

Three runs were added to each top testbench, written from the interface page. Sign-off allows twelve
runs a bench, so runs that share a case and marks are chained (``+test=resets,sweep,mbist``), and
every earlier check still runs. On commit 775d71f each new run fails, and on the mended RTL each
passes; the lines below are from the standard bench on 775d71f::

    ERROR_COUNT 58030502 after memory BIST, 58030502 before: bits 23:0 must stay and bits 31:24 clear
    trk_valid 1 with trk_data 1240040effc573fc, 5.0 core cycles after the memory BIST start left Update-DR
    345 track words left in the 2000 cycles after trk_ready rose
    ERROR_COUNT 0000003f at MARK 1, expected 00000001
    s1_ready 1, s1_valid 1 at a link_clk edge 11.801 ns after core_rst_n fell

With ``trk_ready`` held low, the 345 words were the output stage's two, 256 words of
``0000000000000000`` and 87 held tracks. The late-word run loses 60 of slice 1's 62 tracks at each
of the ages 253, 254 and 255, and the reset run fails at the first three link edges of every one of
its nine core resets. The HD bench's runs fail alike (``ERROR_COUNT a1000002 after memory BIST,
expected 00000002``; 10 of slice 1's tracks missing at each age; every link ready at the first three
edges at all six fall phases), and on 775d71f its memory BIST run then stops on the watchdog with
``trk_ready`` held low. On the mend the standard runs give 438 of 438, 378 of 378 and every restart's
34 tracks, with 89 link edges checked in reset. Both benches also stop now on a case file they cannot
read, which before printed an error and then ``BENCH PASS``.

The close rule check (``make close-rule``) stopped on the late-word run, since its monitor counted the
old marker as reaching slice 1's end. The monitor now follows the interface page: after a reset, a
link reset or a memory BIST run, a station's words count only from its first at or beyond the first
slice's start. All twelve runs then pass, each slice's close compared with the model's rule.

The layouts
-----------

Two flow changes came with the new layouts:

- The HD top's route stage stopped on the timer's warning that ``u_engine2/cf_bin_shift[3]`` and
  ``u_engine2/scan_in[1]`` switch as one: the flop that drives the engines' ``cf_bin_shift[3]``
  through two inverters of the placement's repairs also fed the engine's scan input. The stitching
  now follows a flop's output through buffers and inverters when it keeps a block's scan input off
  the nets that enter the block (commit 796671e). The engines' final DEFs are the same before and
  after, byte for byte, and the standard top's chains are unchanged.
- The HD top's timing correlation stopped on one of its 200 worst hold ends,
  ``u_error_count.copy_hold[25]`` at its scan input, whose flow path starts at the memory BIST select's
  register. Sign-off's main mode holds that register and rightly does not time the end. Such ends are
  now counted apart, as those of the collars' enables already were (commit 3d12ca7).

Runs (``NUM_CORES=7``, one checkout of each product's commit beside the locked limits):

- S27: the standard. ``make signoff-engine SIGNOFF_ARGS=--record`` of commit 796671e, then
  ``make -o signoff-engine signoff SIGNOFF_ARGS=--record`` of commit 925d4c9 on the same stage
  folders (the later commits change no RTL, constraint or layout script of either level). Both
  levels end ``SIGNOFF PASS`` (engine 29 checks, top 30). The engine's figures are release 1.8's to
  the last digit, as its layout is.
- S28: the HD product the same way, the top at commit a966ed7: the engine ``SIGNOFF PASS`` (a first
  engine run was stopped by the machine running out of memory in its DRC beside three other runs,
  and was run again alone), the top ``SIGNOFF FAIL`` on its mutants alone, 25 of 30 against 26.
  The project's checks stopped at the timing correlation above.
- S29: the HD top again at commit 9fdbb8d, with the late case below.

The grid model of ``make signoff`` needs SciPy, which this machine lacked at first: S27's and S28's
IR steps stopped on the missing module, and were run again once it was installed.

The HD top's mutants
--------------------

The mutant draw follows each expression's text, so it moved with the new RTL. The HD top's survivors
in S28 were 4 (the slicer's ``reach`` comparison stuck at 0, which closes a slice a cycle late and
shows only in latency), 6 (the fit's turn register in ``u_engine0`` toggling on the inverted take
condition), 15 (the track buffer wrapper's ``read_q`` stuck at 1, which changes power only), 20 (a
collar's background inverted, used for both the write and the compare) and 25 (``u_mbist.u_start.q``
without its reset). Mutant 25 changes nothing that any input reaches: the reset synchronizer in front
of the controller keeps it in reset for two ``core_clk`` edges after the core reset, and the first
of them clocks 0 into ``q``. A run that stopped ``core_clk`` through a whole core reset, after a
run had left the start toggle at 1, passed with the mutant applied by hand, so it was not kept.

Mutant 6 slows the fit. Without it the two lanes take candidates in turn; with it a lane takes two in
a row, waits a cycle, and the fit's rate falls. The specification's late case binds exactly there,
so the HD top gains a late-case run: the first slice after reset, on engine 0, with 1,024 candidates
at the end of the generator's walk and the last group's station 2 hits one column and one row off
the line, so that the track marked last is the resolver's last decision. The bench holds it to the
budget of 1,800 + 3,072/2 = 3,336 cycles from the last hit to the last track. It gives 3,196 cycles
on the RTL, and 3,708 with the mutant in engine 0 alone or in all four, which fails. The main bench
already has twelve runs, so the case runs as a second bench of the same file (``[[extra_bench]]``),
which counts for coverage and mutants, though not at a release.

With the late-case run in, S29's top catches 26 of 30 (control 18 of 20), and its survivors are 4,
15, 20 and 25 (control 96 and 105), each named above or in record R29.

Results
-------

Sign-off's verdicts::

    S27  SIGNOFF PASS trk_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    S27  SIGNOFF PASS bracken_trk: 30 passed; not applicable: frozen, rebuilt, faults, record
    S28  SIGNOFF FAIL bracken_trk_hd (not signed off): 29 passed; failed: mutants; not applicable: ...
    S29  SIGNOFF PASS trk_engine_hd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    S29  SIGNOFF PASS bracken_trk_hd: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table:: The tops before and after (sign-off's figures; S23 and S25 are the earlier layouts)
   :header-rows: 1

   * - Figure
     - ``bracken_trk`` S23
     - ``bracken_trk`` S27
     - ``bracken_trk_hd`` S25
     - ``bracken_trk_hd`` S29
   * - cells at synthesis
     - 13,420
     - 13,428
     - 15,006
     - 14,756
   * - cell area (um²)
     - 483,959
     - 485,755
     - 513,343
     - 511,432
   * - setup / hold WNS, every mode and corner (ns)
     - +0.459 / +0.064
     - +0.577 / +0.059
     - +0.443 / +0.065
     - +0.607 / +0.060
   * - flat setup / hold (ns)
     - +0.233 / +0.065
     - +0.233 / +0.059
     - +0.218 / +0.065
     - +0.218 / +0.060
   * - core clock insertion, slow corner (ns), and skew
     - 3.540 to 3.937, 0.397
     - 3.572 to 3.935, 0.363
     - 3.867 to 4.156, 0.289
     - 3.835 to 4.154, 0.319
   * - power at the workload, block (mW)
     - 86.692
     - 86.512
     - 124.61
     - 124.60
   * - IR drop at 1.25 times peak power, chip (VDD / VSS)
     - 0.422% / 0.455%
     - 0.404% / 0.446%
     - 0.652% / 0.586%
     - 0.653% / 0.589%
   * - top mutants, all / control
     - 27 of 30 / 19 of 20 (S26)
     - 26 of 30 / 19 of 20
     - 26 of 30 / 18 of 20
     - 26 of 30 / 18 of 20

The engines' figures are unchanged: the standard engine +0.233349 / +0.084633 ns, 18.380 mW and
649,142 um², the HD engine +0.2192 / +0.068117 ns, 27.822 mW and 902,405 um². Sign-off's excepted
endpoints rose from 1,083 to 1,290 at the standard top (1,107 to 1,314 at HD): in the test modes the
write sides' reset now passes ``core_rst_n`` itself, so the existing bound from ``core_rst_n`` to
``link_clk`` covers the three links' write-side registers there.

Every project check of both products passed, and the summary of each was written (``make signoff``
exits 0 at HD; at the standard the first call stopped in the grid model for lack of SciPy, and the
checks and summary were run again at commit 9fdbb8d on the same stage folders, the flat timing and
clock insertion among them, whose lines the summary reads). The standard close rule check compares
494 closes in 523 slices over the twelve runs. The engine's proof against the RTL left 190 points to
random runs, one over the 189 that the README's target allows; S23 left 189 on the same netlist.

Not done here: the hand-off of the new layouts (``make handoff``), the release bars, and a clean
clone's run of the whole sign-off; the runs above used the checkouts' own build folders, started
empty.
