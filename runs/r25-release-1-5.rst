R25: Release 1.5: power at the workload; runs W0, A1, A2, S14, S15, S16, H9, L9, P10 and W2
=============================================================================================

Release 1.4 was signed off at 34.765 mW for the engine and 173.127 mW for the block at the workload
(sign-off's ``power_mw``, runs S12 and S13), and the block was closed for timing, never for power.
Release 1.5 reads where the power goes, clocks the register groups that hold their value through
clock gates, and signs both levels off again at the same targets. The specification's Power section
holds the plan, and the review table's rows Y1 to Y11 the risks found while it was read and built.

Runs
----

- W0: ``make power-report`` at commit 091ac0f on S13's sign-off folders: part 1's tables.
- A1: the engine's clock gates (commit 3283bfb, with the core fixed in 7b13092): the engine laid out
  and signed off in a working folder, and ``make engine-power-stages``.
- A2: the top's clock gates (commit 8513adb): the top laid out on A1's engine.
- S14, S15 and S16: ``make -j2 signoff SIGNOFF_ARGS=--record`` on clean clones of commits 8513adb,
  e9c86f5 and a05ad2b in a folder beside the locked limits, with an empty build folder, HOME unset
  and ``NUM_CORES=8``. All three end ``SIGNOFF PASS`` at both levels (engine 29 items, top 30), the
  lock checked. S14 stopped in two of the project's checks and S15 had both levels' pins in another
  order than release 1.4's (see *Attempts*); S16 is the release run, every project check passed,
  57 minutes.
- H9: ``make handoff handoff-check handoff-check-spoiled`` on the layouts of S16: the views agree
  (top 2.9 ps optimistic and 10.9 ps pessimistic at most at the slow corner, engine 2.5 and 6.7 ps),
  and all five spoiled views were caught.
- L9: ``make -j2 release-signoff`` on the layouts of S16: ``SIGNOFF PASS`` at both levels (engine 30
  items, top 31), nothing open.
- P10: ``make pictures`` on the layouts of S16.
- W2: ``make power-report engine-power-stages top-power-stages`` on the layouts and sign-off folders
  of S16. The stage readings of S13's layouts are the same targets with S13's stage folders given on
  the command line (``ENGINE_PLACE``, ``ENGINE_CLOCK``, ``TOP_PLACE``, ``TOP_CLOCK`` and the
  engine's final, views and grid folders, each kept from remaking with ``-o``).

Part 1: where the power goes
----------------------------

``make power-report`` (``scripts/power_breakdown.tcl`` and ``scripts/power_report.py``) reads
sign-off's power folder of each level: it runs the timer on exactly the inputs of sign-off's own
power script and stops unless every instance matches sign-off's ``instances.tsv`` within 0.1% and
the table adds up to ``power_mw``. A flop's clock-pin power is its internal power computed again with
every other pin at zero toggles; the clock network is every cell whose output carries a clock. Loads
are counted in a waveform of the RTL's workload run: a cycle counts when at least one bit of the group
changes. The tables below are run W0's on S13, typical corner.

.. list-table:: Power of ``trk_engine`` by group, S13 (34.765 mW)
   :header-rows: 1

   * - Group
     - Instances
     - mW
     - Share
   * - clock root and trunk buffers
     - 379
     - 3.740
     - 10.76%
   * - clock gates
     - 89
     - 0.175
     - 0.50%
   * - clock leaf buffers
     - 1,424
     - 6.446
     - 18.54%
   * - flops' clock pins
     - 5,717
     - 17.233
     - 49.57%
   * - flops' data, outputs and leakage
     - 5,717
     - 2.276
     - 6.55%
   * - combinational
     - 30,743
     - 3.610
     - 10.38%
   * - macros
     - 4
     - 1.248
     - 3.59%
   * - decap, fill, tie and antenna cells
     - 71,775
     - 0.039
     - 0.11%

.. list-table:: Power of ``trk_engine`` by unit, S13 (mW; the clock network apart)
   :header-rows: 1

   * - Unit
     - Clock root, trunk, gates
     - Clock leaves
     - Flops' clock pins
     - Rest of the flops
     - Combinational
     - Macros
     - Total
   * - hit stores
     - 0.024
     - 0.160
     - 1.322
     - 0.077
     - 0.048
     - 0.186
     - 1.817
   * - candidate generator
     - 0.622
     - 2.802
     - 8.247
     - 0.423
     - 0.722
     - 0
     - 12.815
   * - fit lanes
     - 0.077
     - 0.468
     - 1.342
     - 0.533
     - 1.827
     - 0
     - 4.246
   * - candidate store
     - 0.566
     - 0.617
     - 1.934
     - 0.569
     - 0.485
     - 1.062
     - 5.233
   * - resolver
     - 0.115
     - 0.590
     - 1.759
     - 0.072
     - 0.111
     - 0
     - 2.648
   * - output
     - 0.271
     - 0.268
     - 0.992
     - 0.559
     - 0.349
     - 0
     - 2.439
   * - engine's own logic (and physical cells, 0.039)
     - 0.032
     - 0.281
     - 1.636
     - 0.042
     - 0.068
     - 0
     - 2.098
   * - clock tree shared by units
     - 2.210
     - 1.258
     - 0
     - 0
     - 0
     - 0
     - 3.468

.. list-table:: Power of ``bracken_trk``'s own logic by unit, S13 (mW; 173.127 mW with the four engines at 34.765 mW each)
   :header-rows: 1

   * - Unit
     - Clock root and trunk
     - Clock leaves
     - Flops' clock pins
     - Rest of the flops
     - Combinational
     - Macros
     - Total
   * - link FIFOs
     - 0.481
     - 1.615
     - 4.853
     - 0.172
     - 0.353
     - 0
     - 7.473
   * - track buffer
     - 0.158
     - 0.983
     - 3.511
     - 0.170
     - 0.430
     - 0.114
     - 5.366
   * - merger
     - 0.057
     - 0.714
     - 3.508
     - 0.246
     - 0.048
     - 0
     - 4.573
   * - track inboxes
     - 0.119
     - 0.721
     - 3.230
     - 0.070
     - 0.021
     - 0
     - 4.161
   * - dealer
     - 0.072
     - 0.511
     - 2.993
     - 0.058
     - 0.181
     - 0
     - 3.815
   * - history store
     - 0.010
     - 0.162
     - 1.123
     - 0.010
     - 0.005
     - 0.005
     - 1.316
   * - configuration
     - 0
     - 0.019
     - 0.935
     - 0.003
     - 0.019
     - 0
     - 0.977
   * - slicer, memory BIST, test access port, error counters, link reset, the rest (and physical
       cells, 0.054)
     - 0.114
     - 0.226
     - 1.755
     - 0.020
     - 0.014
     - 0
     - 2.183
   * - clock tree shared by units
     - 2.094
     - 2.107
     - 0
     - 0
     - 0
     - 0
     - 4.201

The top had no clock gate. Its flops' clock pins took 21.908 mW and its clock network 10.163 mW of
its own 34.065 mW.

Memories. In the engine the candidate store is enabled in 27.9% of cycles (7.1% reads, 20.8%
writes) and draws 1.062 mW; each hit store writes port A in 5.3% and reads port B in 10.7% of cycles
and draws 0.062 mW. The macros' Liberty charges a clock edge only with the port enabled (80.0 pJ a
write, 68.9 pJ a read for the 512x64, 33.4 and 26.0 pJ for the 256x32) and 0.3 to 2.1 pJ with it
disabled, and each toggle of a data or mask input 0.165 pJ (512x64) or 0.083 pJ (256x32), enabled or
not. Every macro's enable already follows its accesses. The top's track buffer macro is never
enabled in the workload and still draws 0.114 mW, from its data and mask inputs toggling while
disabled; the history store is enabled in 0.9% of cycles (0.005 mW).

.. list-table:: The largest register groups of ``trk_engine``, S13
   :header-rows: 1

   * - Register group
     - Flops
     - mW
     - Clock pins (mW)
     - Clock gate
     - Loads (share of cycles)
   * - ``u_resolver.used``
     - 384
     - 1.662
     - 1.638
     - none
     - 5.36%
   * - ``u_generator.u_station2.entry``
     - 288
     - 1.249
     - 1.200
     - none
     - 7.95%
   * - ``u_generator.u_station3.entry``
     - 288
     - 1.248
     - 1.202
     - none
     - 7.95%
   * - ``sampled`` (setup capture)
     - 177
     - 0.910
     - 0.905
     - none
     - 0.05%
   * - ``u_candidate_store.queue``
     - 168
     - 0.830
     - 0.671
     - none
     - 21.79%
   * - ``u_generator.u_drain.slot``
     - 138
     - 0.612
     - 0.545
     - none
     - 42.14%
   * - ``u_generator.u_station1.entry``
     - 120
     - 0.538
     - 0.504
     - none
     - 10.46%
   * - ``u_output.g_entry[].payload``
     - 432
     - 0.485
     - 0.025
     - one a word, open in 1.3% of cycles
     - 8.27%
   * - ``u_output.skid_word``
     - 85
     - 0.466
     - 0.432
     - open in 100% of cycles
     - 10.67%
   * - ``load_data_q``
     - 96
     - 0.430
     - 0.414
     - none
     - 5.33%
   * - the match stages' and drain's hit words (six groups)
     - 384
     - 1.611
     - 1.551
     - none
     - 2.93 to 2.94%

.. list-table:: The largest register groups of ``bracken_trk``, S13
   :header-rows: 1

   * - Register group
     - Flops
     - mW
     - Clock pins (mW)
     - Loads (share of cycles)
   * - ``u_merger.stage``
     - 380
     - 1.895
     - 1.670
     - 32.26%
   * - ``u_dealer.ld_data``
     - 384
     - 1.827
     - 1.778
     - 16.02%
   * - ``u_track_buffer.queue``
     - 384
     - 1.676
     - 1.632
     - 15.29%
   * - ``u_link1.storage``, ``u_link2``, ``u_link3`` (``link_clk``)
     - 1,408
     - 4.090
     - 4.020
     - 23.05 to 23.15%
   * - ``u_merger.history_valid``
     - 256
     - 1.312
     - 1.310
     - 0.40%
   * - ``u_inbox0`` to ``u_inbox3.entry_data``
     - 512
     - 2.340
     - 2.279
     - 3.72 to 4.49%
   * - the memory wrappers' mask, data and read registers (six groups)
     - 384
     - 1.986
     - 1.916
     - 0 to 24.98%

The ten largest instances and nets of every group are in ``power.rst`` of each level. The largest
clock nets are the engine's band roots (``clknet_0_core_clk_band0``, a ``buf_16`` driving 259.5 fF at
77 ps, 44.8 uW) and the leaf nets (a ``buf_4`` driving about 38 fF, 6 uW each, 1,424 of them).

The causes, in the order of their figures:

- Engine: clock pins of 3,944 flops without a clock gate, which hold their value in 89.3% of cycles:
  16.644 mW (47.9%); 157 groups of 2,772 flops load in under 10% of cycles and draw 11.843 mW of it.
  The clock leaf buffers that feed them: 6.446 mW, and the root and trunk: 3.740 mW.
- Top: clock pins of all 5,313 flops, none gated, which hold in 87.3% of cycles: 21.908 mW; 177
  groups of 2,243 flops load in under 10% of cycles (10.726 mW). Leaves 7.059 mW, root and trunk
  3.104 mW.
- Engine: combinational logic 3.610 mW, the flops' own data power 2.276 mW, memories 1.248 mW.
- Engine: the skid word's gate, open in every cycle (0.432 mW).
- Top: the track buffer macro's inputs, toggling while it is disabled (0.114 mW).

Part 2: the plan
----------------

The specification's Power section carries the plan: 19 new clock gates in the engine over 3,093
flops, the skid word's gate enabled by the ring's take instead of an empty skid register, and 98
gates in the top over 4,519 flops. Each enable is the condition on which its group loads, or that
condition with a registered condition without which the group's value is never read (the generator
busy or launching, for the match stages' and the drain's data; a read at the last edge, for the
memories' read data). The enables come from registers through a few gates. Test mode opens every
gate; resets act on the flops asynchronously; memory BIST needs only the read-data gates, which
follow BIST reads. The groups left free-running are listed there with their reasons.

The plan was read once before the RTL was changed, and the top's part again as its gates were built.
Rows Y1 to Y11 of the review table give each finding with its failing case, its fix and what covers
it. Three findings changed the build: Y4, the reset branches behind closed gates that no testbench
run reaches (line coverage fell to 88.66%; the branches are excluded with their reason); Y7, the
engine's core, which the floorplan would have shrunk around the smaller netlist and which is now
fixed at release 1.4's; and Y11, found in run S15, the pins, now placed from release 1.4's table. Y9 kept the merger's bank owners free-running: the testbenches hold the reset
low from time zero, so a gated flop takes its reset value only if its gate opens during the reset,
and a gate there made a top run hang.

Part 3: each saving at its cause
--------------------------------

The savings were taken in the order of part 1's figures: first the flops without a gate and their
leaf buffers, at both levels, which carry 16.6 and 21.9 mW of clock-pin power. Each was judged at
placement and after the clock tree with the flow's power reading on the workload's activity (``make
engine-power-stages top-power-stages``: the stage's netlist simulated on the workload, its power read
by the timer with that activity on wires estimated from the placement), and then at sign-off.
``scripts/power_compare.py`` splits each reading by the specification's register groups; the
clock-tree row is every buffer of the trees, whose leaves behind a closed gate no longer switch.

.. list-table:: Power of ``trk_engine`` by register group: sign-off of S13 and S16, and the saving at placement, after the clock tree and at sign-off (runs W0 and W2)
   :header-rows: 1

   * - Group
     - Flops
     - Sign-off before (mW)
     - Sign-off after (mW)
     - Saved at placement (mW)
     - Saved after the clock tree (mW)
     - Saved at sign-off (mW)
   * - generator windows
     - 787
     - 3.442
     - 2.266
     - 1.202
     - 1.203
     - 1.176
   * - current station 1 hit
     - 71
     - 0.298
     - 0.036
     - 0.269
     - 0.269
     - 0.262
   * - pair stage data
     - 353
     - 1.497
     - 0.172
     - 1.351
     - 1.350
     - 1.324
   * - box stage and match data
     - 369
     - 1.552
     - 0.178
     - 1.403
     - 1.402
     - 1.373
   * - drain's held data
     - 229
     - 0.959
     - 0.099
     - 0.875
     - 0.875
     - 0.860
   * - drain's buffer
     - 138
     - 0.612
     - 0.301
     - 0.316
     - 0.316
     - 0.312
   * - resolver's used flags
     - 384
     - 1.662
     - 0.373
     - 1.311
     - 1.311
     - 1.289
   * - read queue
     - 168
     - 0.830
     - 0.323
     - 0.521
     - 0.521
     - 0.506
   * - skid word
     - 85
     - 0.466
     - 0.050
     - 0.420
     - 0.418
     - 0.416
   * - setup capture
     - 177
     - 0.910
     - 0.234
     - 0.687
     - 0.687
     - 0.677
   * - hit stores' write address and data
     - 120
     - 0.548
     - 0.046
     - 0.511
     - 0.511
     - 0.502
   * - candidate store's address, data and mask
     - 137
     - 0.700
     - 0.287
     - 0.423
     - 0.421
     - 0.413
   * - read data
     - 160
     - 0.746
     - 0.139
     - 0.602
     - 0.604
     - 0.607
   * - other flops
     - 2,539 / 2,543
     - 5.287
     - 5.326
     - -0.023
     - 0.005
     - -0.039
   * - clock tree
     - 0
     - 10.170
     - 6.053
     - 0.000
     - 3.346
     - 4.116
   * - clock gates
     - 0
     - 0.175
     - 0.234
     - -0.441
     - -0.059
     - -0.060
   * - memory macros
     - 0
     - 1.248
     - 1.095
     - 0.144
     - 0.144
     - 0.152
   * - engines
     - 0
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - other cells
     - 0
     - 3.665
     - 3.397
     - 0.202
     - 0.247
     - 0.268
   * - total
     - 
     - 34.765
     - 20.610
     - 9.773
     - 13.572
     - 14.156

.. list-table:: Power of ``bracken_trk``'s own logic by register group: sign-off of S13 and S16, and the saving at placement, after the clock tree and at sign-off (runs W0 and W2)
   :header-rows: 1

   * - Group
     - Flops
     - Sign-off before (mW)
     - Sign-off after (mW)
     - Saved at placement (mW)
     - Saved after the clock tree (mW)
     - Saved at sign-off (mW)
   * - link FIFO words
     - 1,408
     - 4.090
     - 0.506
     - 3.653
     - 3.653
     - 3.584
   * - track inbox entries
     - 680
     - 3.199
     - 1.838
     - 1.453
     - 1.453
     - 1.361
   * - merger stages
     - 380
     - 1.895
     - 0.458
     - 1.460
     - 1.462
     - 1.437
   * - history valid flags
     - 256
     - 1.312
     - 0.003
     - 1.332
     - 1.332
     - 1.309
   * - finished slices
     - 36
     - 0.170
     - 0.002
     - 0.171
     - 0.171
     - 0.169
   * - dealer's start fields and configuration copy
     - 197
     - 1.018
     - 0.003
     - 1.033
     - 1.033
     - 1.015
   * - dealer's load words
     - 384
     - 1.827
     - 0.658
     - 1.191
     - 1.191
     - 1.169
   * - track buffer's queue words
     - 384
     - 1.676
     - 0.174
     - 1.523
     - 1.523
     - 1.502
   * - track buffer's output stage
     - 128
     - 0.656
     - 0.143
     - 0.525
     - 0.522
     - 0.513
   * - memory wrappers' registers
     - 400
     - 2.069
     - 0.044
     - 2.049
     - 2.049
     - 2.025
   * - configuration registers
     - 181
     - 0.939
     - 0.069
     - 0.886
     - 0.886
     - 0.870
   * - BIST status, BIST results, error counts
     - 99
     - 0.514
     - 0.044
     - 0.478
     - 0.478
     - 0.469
   * - other flops
     - 780 / 782
     - 3.292
     - 3.307
     - -0.007
     - -0.010
     - -0.015
   * - clock tree
     - 0
     - 10.019
     - 5.240
     - 0.000
     - 3.733
     - 4.779
   * - clock gates
     - 0
     - 0.000
     - 0.199
     - -0.482
     - -0.199
     - -0.199
   * - memory macros
     - 0
     - 0.119
     - 0.002
     - 0.131
     - 0.131
     - 0.117
   * - engines
     - 0
     - 0.000
     - 0.000
     - 57.685
     - 57.685
     - 0.000
   * - other cells
     - 0
     - 1.271
     - 1.040
     - 0.155
     - 0.144
     - 0.230
   * - total
     - 
     - 34.065
     - 13.730
     - 73.235
     - 77.234
     - 20.335

The stage readings of the top count each engine with its own reading (35.32 mW in S13's, 20.90 mW
in S16's), so their totals and the engines' row hold the engines' saving too; sign-off counts the
engines apart. After the clock tree the top's own logic reads 31.34 mW in S13 and 11.79 mW in S16,
at placement 23.75 and 8.19 mW.


Most gated groups lose 74 to 99% of their power at sign-off. Less is saved where the gate stays
open longer: the generator's windows (34%), whose gate follows the generator's busy flag, set in
63.6% of the workload's cycles; the track inboxes (43%), whose entries are clocked while ready points
at them rather than on the engines' valid; the drain's buffer (51%), the candidate store's request
registers (59%) and the read queue (61%), which load in 42, 28 and 22% of cycles; and the dealer's
load words (64%). The clock trees lose 4.116 mW in the engine and 4.779 mW in the top, the new gates
cost 0.060 and 0.199 mW, and the hold multiplexers that went take 0.268 mW of other cells' power off
the engine and 0.230 mW off the top. The placement readings, with ideal clocks, see the flops'
saving but not the trees'. After the tree, each group's saving is within 3% of sign-off's, the
track inboxes' within 7%.

W2's report on S16 gives what remains. In the engine (20.610 mW): the flops' clock pins 7.472 mW,
3.723 mW of it behind gates (2.095 mW on the windows' 787 flops, whose gate is open in most
cycles) and 3.749 mW on the 855 flops left without a gate; the clock leaves 3.199 mW, the root and trunk 2.873 mW, combinational logic 3.339
mW, the memories 1.095 mW. In the top's own logic (13.730 mW): the flops' clock pins 6.110 mW, of
which 2.886 mW behind the gates, the clock network 5.555 mW, combinational logic 0.867 mW.

Not taken, since the targets were met with the gates alone and each costs a layout round:

- The windows' gates on their exact moves: the drop flags that decide a move lie on the engine's
  latest path at synthesis (review row Y1), so the gate follows the generator's busy flag. About
  1.2 mW of the windows' 2.3 mW stays.
- Clock tree buffer sizes and levels: the tree builder's leaves are ``sg13g2_buf_4`` with about 38 fF
  each, sized for the Liberty's fanout limit of eight; behind the gates they
  no longer switch, and their remaining power follows the gated groups.
- Sizing and buffering that timing does not need, on sign-off's corner wires after closure.
- The launch of the engine's worst path at its cause (release 1.4: an ``sg13g2_sdfrbpq_1`` driving
  196 fF at 1.24 ns): the worst setup path of S16 starts at ``u_generator.u_station2.entry[43]``, again
  the smallest scan flop, driving 139 fF at 0.88 ns, with +0.379 ns in ``func`` at the slow corner.
  A stronger scan flop or a split net stays open, as the README lists.

Attempts
~~~~~~~~

- A1, the engine's gates: 20.428 mW at sign-off in a working folder, setup +0.296 ns, hold +0.093
  ns; sign-off failed only on line coverage (Y4, 88.66% of lines against 90%) and on the record,
  which the release renews. At placement the engine read 13.78 mW against 23.59 mW, after the clock
  tree 17.93 against 31.60 mW. The top's first placement on A1's views stopped in the spare cells' flow: the top's east channel, kept
  free of logic while global placement spreads the cells, held no cell at all, and a region without
  logic stopped the spare placement (release 1.4 had 2 cells there). A region left empty now takes
  its cluster at its middle (commits e7c19d0 and 64e8d3e).
- A2, the top's gates: the top's own logic synthesizes to 13,465 cells against 21,045. Its mutants,
  drawn again on the new RTL in a working folder, passed at 26 of 30 and 20 of 20; packed arrays
  for the gated FIFO and inbox words kept the mutant tool from reading them as memories with many
  write clocks, which had left a survivor that it would otherwise set aside (25 of 30).
- S14, the release run at commit 8513adb: both levels ``SIGNOFF PASS``, but two of the project's
  checks stopped. The grid analysis stopped on the track buffer's memory, which the workload never
  enables and whose inputs the gates now hold: it drew no internal power and was taken for a block
  view without power (fixed in 81e4263, which stops only where a macro has neither internal nor
  leakage power). The timing correlation stopped on a scan hop from a top collar's BIST write enable,
  which sign-off's ``func`` holds at 0 and so does not time (fixed in e9c86f5 with ``--mode-start``,
  which lists such endpoints apart; S14's stop is the check failing on that input). S15, from commit
  e9c86f5, passed every check, block 95.725 mW, but the hand-off's pin tables showed both levels'
  pins in another order than release 1.4's: the pin placer places by connectivity, and the netlists
  had changed. Commit a05ad2b places every signal pin from release 1.4's pin table (run S13, written
  by ``scripts/pin_order.py``), and S16 repeats the run with it; its engine reads 20.610 mW and the
  block 96.168 mW. The floorplan check of ``make ci`` still expected a core sized at 52%
  utilization and was changed after the release commit (1feea99); ``make ci`` passed on it.

Mutants drawn on release 1.5's RTL in S16: the engine catches 27 of 30 and 19 of 20 in control
logic, the top 27 of 30 and 19 of 20, against 85% and 70%. The survivors, as sign-off's log names
them, and why the locked testbenches miss them:

.. list-table::
   :header-rows: 1

   * - Level, mutant
     - Change
     - Reached by an input?
   * - engine 7
     - the box stage's ``box_x_high`` without its reset (a register behind a gate since this release)
     - not to an output: loaded before every use, as release 1.4's ``pair_c_y`` (its survivor 22)
   * - engine 19
     - a bit of the queue slot compare inverted in the candidate store's shifted entry
     - not to an output: it picks a queue entry past the count, which is never read
   * - engine 21
     - the candidate macro's enable held on when no write is due
     - not to an output: extra reads that no output uses (``make unused-reads``)
   * - engine 101
     - a hit store's read enable stuck at 1
     - not to an output: extra reads that no output uses (``make unused-reads``)
   * - top 5
     - the slicer's reach compare stuck at 0 (station 2's flag of the newer slice)
     - yes: a slice closes a cycle late. ``make close-rule`` catches it; sign-off's bench may not look
       inside the design, so sign-off counts it a survivor
   * - top 7
     - a bit of an engine's push count stuck at 1 in the same queue compare as engine 19
     - not to an output: a queue entry past the count
   * - top 16
     - the track buffer macro's read register stuck at 1
     - not to an output: extra reads that no output uses (``make unused-reads``)
   * - top 105 (control)
     - a window gate's enable with its reads-in-flight term stuck at 1
     - not to an output: the window's registers hold their value in every cycle that the term adds,
       so only power changes; sign-off's proof did not end within its time

Part 4: targets, before and after
---------------------------------

.. list-table:: Release 1.5 against S12 (release 1.3) and S13 (release 1.4), the same layouts
   :header-rows: 1

   * - Figure
     - Target
     - S12 and S13
     - S16
   * - engine power at the workload, sign-off
     - at most 31.289 mW
     - 34.765 mW
     - 20.610 mW (-40.7%)
   * - block power at the workload, sign-off
     - at most 155.814 mW
     - 173.127 mW
     - 96.168 mW (-44.5%)
   * - the top's own logic at the workload
     - none
     - 34.065 mW
     - 13.730 mW (-59.7%)
   * - engine setup and hold, every mode, sign-off's wires
     - at least +0.20 and +0.05 ns
     - +0.335, +0.063 ns
     - +0.360, +0.096 ns
   * - top setup and hold, every mode
     - at least +0.20 and +0.05 ns
     - +0.600, +0.086 ns
     - +0.821, +0.091 ns
   * - flat setup and hold through the hierarchy, every mode
     - at least +0.20 and +0.05 ns
     - +0.336, +0.063 ns
     - +0.377, +0.091 ns
   * - clock gates' enables, worst setup and hold (slow, fast)
     - in the figures above
     - 89 gates in the engine, none in the top; within the figures above
     - engine +0.608 and +0.335 ns, top +1.137 and +0.417 ns (each gate's ``GATE`` pin in sign-off's
       tables of every mode)
   * - core clock insertion, slow corner
     - at most 5.1 ns
     - 3.666 ns
     - 4.156 ns
   * - core clock skew, slow corner
     - at most 0.6 ns
     - 0.283 ns
     - 0.401 ns
   * - the engine's registers about their middle, slow
     - 0.30 ns share
     - 0.262 ns
     - 0.202 ns
   * - the spine's registers outside the engines' span, slow
     - 0.24 ns share
     - 0.020 ns
     - 0.192 ns
   * - core clock insertion and skew, typical
     - reported
     - 2.315 ns, 0.247 ns
     - 2.601 ns, 0.286 ns
   * - core clock insertion and skew, fast
     - reported
     - 1.542 ns, 0.221 ns
     - 1.705 ns, 0.211 ns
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
     - unchanged
     - release 1.4's
     - every signal pin placed from release 1.4's table; the hand-off's pin tables equal H7's
   * - cell area, sign-off, spares in
     - no larger than S12's
     - engine 683,942, top 546,089 um²
     - engine 672,565, top 505,769 um²
   * - DRC, LVS, antennas, routing
     - clean
     - clean at both levels
     - clean at both levels
   * - spares, decap fill
     - as in release 1.4
     - 38 and 26 clusters; every gap of four sites
     - 38 and 26 clusters; every gap of four sites (engine 53,901 decaps, top 74,178)
   * - grid: drop through both levels at 1.25 times peak
     - at most 2%
     - 0.762%, 0.867% (220.02 mW)
     - 0.443%, 0.496% (121.85 mW)
   * - grid: drop of each level alone
     - engine 0.75%, top 1.25%
     - engine 0.042%, 0.038%; top 0.785%, 0.874%
     - engine 0.041%, 0.029%; top 0.442%, 0.486%
   * - grid: worst strap and via array, every cell in
     - below 70%
     - 34.57%, 8.77% per via
     - 19.20%, 4.84% per via
   * - memory BIST and test access port with the layouts' delays
     - slow and fast pass
     - 4 of 4 runs
     - 4 of 4 runs
   * - hand-off views against the netlists (slow)
     - 10 ps optimistic, 75 ps pessimistic
     - top 3.2, 59.8 ps; engine 2.5, 7.1 ps
     - top 2.9, 10.9 ps; engine 2.5, 6.7 ps

Part 5: release 1.5
-------------------

- Via limits: the kit's process specification (*SG13G2 Process Specification*, section *Maximum
  Current Densities*) gives them per via (0.4 mA for Via1 to Via4, 1.4 mA for TopVia1, 10 mA for
  TopVia2) for 11 years at 105 °C, which are the technology LEF's cut-layer values. The grid model
  reads them per cut, as it did in release 1.4; the specification and the integration notes cite
  the process specification, and the Open item on the per-um² reading is gone. At 105 °C the worst
  strap (19.20%) leaves 80.8% of its limit unused and the worst via array (4.84%) 95.2%.
- Documents: the specification's Power and Power grid sections, the integration notes' power, tap
  currents, drop, clock insertion and decoupling, and the hand-off (H9) carry S16's figures; the
  review table holds rows Y1 to Y11.
- Release run: S16, H9 and L9 from one clean clone of commit a05ad2b beside the locked limits, with
  an empty build folder and HOME unset, at ``NUM_CORES=8``. ``runs/signoff.csv`` holds S16's record.
- Not run or not checked: the per-group load shares of part 1 count value changes, so a load of the
  value already held is not seen; the stage readings estimate wires from the placement; the
  comparison of the grid model with the router's solver was not traced again place by place.
