# Bracken-TRK

Bracken-TRK is a pile-up track resolver for the readout chip of a beam telescope, in IHP SG13G2 at
120 MHz. Three hit links, one per telescope station, bring time-stamped pixel hits. The block cuts the
hit streams into time slices, deals each slice to one of four track engines, and each engine finds
every hit triplet that fits a straight track, fits it, and keeps the best tracks that share no hit. A
merger removes the copies of tracks found twice at slice boundaries, and the tracks leave on one
output port.

The top level `bracken_trk` holds four copies of the hardened partition `trk_engine`, the link FIFOs,
slicer, dealer, configuration registers, merger, track buffer, memory BIST and test access port. There
are 18 SRAM macros of the kit: three 256x32 two-port hit stores and one 512x64 candidate store in each
engine, and two 256x64 single-port macros (history store and track buffer) in the top.

## The hit stores' spacing

Every engine of both products stacked its station 3 and station 2 hit stores edge to edge, their
pinless edges facing. Each store draws NWell 0.005 um and Metal2 0.03 um inside that edge, so the
pair left 0.01 um of NWell space and 0.06 um of Metal2 space along 702.83 um, under the kit's
0.62 um (NW.b) and 0.21 um (M2.b), in every engine and so in every engine of each top. Sign-off
reads the kit's memories as black boxes and passed it. Station 3's store now stands one row height
(3.78 um) above station 2's; the outlines, pins, the stores south of the gap and the floorplan's
utilization stay (record R32, the specification's Floorplan section).

`make macro-pair-drc`, which `make signoff` runs, stands in where sign-off does not look: it cuts the
window between each pair of macros within 20 um of each other out of each level's GDS (at the top
the engines and the memories in them too), runs the kit's main deck and its extra rules on it with
both macros, without the first and without the second, and fails on each marker that only the pair
makes. On the layouts of commit 2c8f459 it fails at the standard engine (4 NW.b and 1,034 M2.b
markers), at the standard top (the same in each of the four engines) and at the HD engine (run
DR1); on the new layouts it finds no marker at any level. All four levels were laid out again and
signed off with `--record`: run S30 (the standard) and run S31 (HD), both of commit ef253a8, and
every project check of both products passed (in S30 the macro-pair check's first call found no
report where its paths were relative; it passed on the same layouts once commit 5da5465 passed
them absolute). The figures in the targets tables come from these runs where they name them.

Two figures moved against their targets: the standard engine's cell area at sign-off is 653,037 um²,
2.84% below S20's against the target of 3% below (listed as missed), and its power at the
workload 18.886 mW against 18.380 (the limit of 20.6048 mW holds). The gap itself holds no cell;
the new placement around it did the rest. On it the tree builder made 1,441 buffers in 12 levels
for a skew of 108 ps, where S23's tree had 1,402 in 10 levels and 184 ps, so the clock network
draws 5.739 mW against 5.204 (0.534 mW more; the whole engine draws 0.506 mW more), and the routed
ECO's power recovery took
back 1,263 um² against 3,057 um². Of the 3,895 um² that the flow's cell area grew, the ECO holds
1,703, the clock tree stage 945, routing 699 and placement 548 (record R32). The engine's proof
against the RTL now leaves 189 points to random runs, within the target.

## The mended top level

Three behaviours of the top level, which both products share, broke rules of the interface page
with inputs that it allows, and are mended at their causes (review rows M1 to M3, record R31):

- A memory BIST run now discards, as a core reset does, the open slices, every slice in the engines
  and every track not yet sent: in the cycle after the run's start reaches `core_clk`, a one-cycle
  reset of the track path clears the slicer, dealer, engines, inboxes, merger and track buffer. The
  configuration, `ERROR_COUNT[23:0]` and the words in the link FIFOs stay. Before, a slice open
  during the run later sent a track made from the test's background, and queued tracks left as
  zeros.
- After a restart, a station's words older than the first slice's start are dropped and counted
  until that station presents one at or beyond it; before, such a word offered late closed the
  second slice early and lost its tracks.
- Either reset now clears the link write sides at once, so `sN_ready` is low at every `link_clk`
  edge in a core reset; before, it stayed high for up to three edges and the words taken were lost.

Each has a run in the top testbench of both products that fails on commit 775d71f and passes on the
mend (run T3). The engines did not change. Both tops were laid out again and every level signed off:
run S27 (the standard, top at commit 925d4c9) and run S29 (HD, top at commit 9fdbb8d), with the
engines' own runs of commit 796671e. Runs S30 and S31 have laid every level out again since.

## Bracken-TRK-HD

Bracken-TRK-HD is the derivative for a beam line with twice the hit rate: 256 hits per station and
1,024 candidates per slice at design occupancy, at the same clocks, modes, ports, port budgets,
supply limits and floorplan rules. Its top level `bracken_trk_hd` holds four copies of the hardened
partition `trk_engine_hd` and 22 SRAM macros: three 512x32 two-port hit stores and two 512x64
candidate store banks in each engine, a 512x64 history store and the 256x64 track buffer in the top.
Both products are built from one RTL, whose shared units take their sizes as parameters with the
standard's values as defaults; `make PRODUCT=hd TARGET` builds the HD levels with the same rules
(`make PRODUCT=hd signoff`, `make PRODUCT=hd pictures`). The specification's section
*Bracken-TRK-HD* derives its memories, word layouts, budgets, floorplan and clock insertion budget,
and the review table's rows D1 to D4 give the findings of its design review.

The HD product is open: it has been through its first full pass, and it is not released. Run S25
(commit 77f2bab, record R29) built both HD levels from the sources to GDS and ran `signoff run` on
each in every mode, and the project's own checks of the HD product. Both HD levels end `SIGNOFF PASS` (the engine
with 29 checks, the top with 30, the locked limits' check included), and every project check that
the HD product has a bench for passes: scan shift through the 4 engine and 8 top chains of the final
netlists, the four-state runs, memory BIST on the final netlists with a stuck bit in each kind of HD
macro, flat timing through the hierarchy, clock insertion and skew, TopMetal2 spacing, the grid
model at 1.25 times the HD block's peak power with its spoiled grids, decoupling, and the flow's
endpoint slacks against sign-off's. Three project checks have no HD bench yet and did not run:
memory reads that no output uses, the slice close rule at the engines' close ports, and memory BIST
and the test access port with the layouts' delays. The run's `make` stopped once, at the summary,
whose script read the standard's level names (commit de5eb73 mends it; the summary was then
written from the same folders). Run S29 (record R31) laid out the mended HD top again on the same
engine and floorplan and signed off both HD levels with every project check that has an HD bench:
`SIGNOFF PASS` at both, with the top's late-case run as a second bench. Run S31 (record R32) laid
both HD levels out again with the engine's hit stores one row height apart, and signed them off with
every project check that has an HD bench, the new check of the kit's rules between macros included:
`SIGNOFF PASS` at both. What stays open for HD is listed under *What is closed and what is open*.

HD RTL freeze. The HD RTL is frozen at commit 77f2bab: `FIT_LANES` is 2, the lane count whose
engine comes nearest the estimate of 38,000 cells (35,812 at one lane, 40,005 at two, 44,054 at
three; run T2), and both HD levels passed sign-off's function, equivalence and coverage checks on
it. The outlines below follow from the first synthesis at the 52% rule, (cell area + macro
area) / core area, and are the die areas to lock. The top level's mend (commits 3756110 and 63af2b9,
rows M1 to M3) came after the freeze, from failing cases at the ports, and the hit stores' spacing
(record R32) moved one macro inside the engine; both keep both outlines:

| Level | Outline (die) | Area | From |
|---|---|---|---|
| `trk_engine_hd` | 1,680.00 x 1,680.00 um (core 1,663.20 um a side at 52.0%: 686,378 um² of cells, 752,155 um² of macros) | 2,822,400 um² | S25 |
| `bracken_trk_hd` | 4,169.76 x 3,473.40 um (1.200:1, spine 730.08 um, channels 37.8 um) | 14,483,244 um² | S25 |

![The HD top, run S31](doc/images/bracken_trk_hd.png)

HD targets and measured figures, run S31 (both levels of commit ef253a8, the hit stores one row
height apart) unless named; timing at the slow corner for setup and
the fast corner for hold on sign-off's wires, power at the typical corner on the HD workload:

| Target | Limit | Measured | State |
|---|---|---|---|
| engine time per slice, HD design occupancy | at most 1,700 + 3,072/2 = 3,236 cycles | 2,621 (workload); the late case within it | met |
| block slice interval | at most 809 cycles | 377 | met |
| last hit in to last track out | at most 1,800 + 3,072/2 = 3,336 cycles | 2,433 | met |
| fit lanes per engine | 1 to 3, nearest the size estimate | 2 (run T2) | set |
| engine setup and hold, every mode | at least +0.20 ns and +0.05 ns | +0.221 ns, +0.072 ns (S29: +0.219, +0.068) | met |
| top setup and hold, every mode | at least +0.20 ns and +0.05 ns | +0.501 ns, +0.062 ns (S29: +0.607, +0.060) | met |
| flat setup and hold through the hierarchy | at least +0.20 ns and +0.05 ns | +0.220 ns, +0.062 ns | met |
| core clock insertion delay through the hierarchy | at most 5.1 ns | 4.295 ns (slow), 2.691 ns (typical), 1.798 ns (fast); S29: 4.154, 2.616, 1.744 | met |
| core clock skew through the hierarchy | at most 0.6 ns | 0.382 ns (slow), 0.259 ns (typical), 0.190 ns (fast); S29: 0.319, 0.229, 0.177 | met |
| static IR drop at 1.25 times peak power, the chip, every cell in | at most 2% | 0.665% (VDD), 0.594% (VSS) | met |
| static IR drop at 1.25 times peak power, each level alone | engine 0.75%, top 1.25% | engine 0.064%, 0.050%; top 0.652%, 0.601% | met |
| strap and via current density at 1.25 times peak power | below 70% of the LEF's limit | 21.68% at the worst | met |
| static IR drop at the workload, sign-off | engine 0.6%, top 1.0% | 0.030%, 0.474% | met |
| TopMetal2 wide-line spacing (TM2.bR) | at least 5 um | 6.0 um | met |
| power at the workload, sign-off | measured | engine 27.76 mW, block 124.62 mW | measured |
| cell area, sign-off | measured | engine 900,944 um², top 521,237 um² (S29: 902,405 and 511,432) | measured |
| engine size at synthesis | about 38,000 cells at one lane | 35,812 at one lane, 40,000 at two | over at two lanes |
| top's own logic at synthesis | about 14,500 cells | 14,753 (S25: 15,006) | over |
| mutants caught | at least 85%, control 70% | engine 28 of 30, control 17 of 20; top 26 of 30, control 18 of 20, with the late-case run, which sign-off counts for mutants and coverage but not at a release (S28 without it: 25 of 30) | met |
| RTL line and branch coverage, no exclusion | at least 90% | engine 100% and 99.4%, top 99.7% and 97.7% | met |
| DRC (extra rules in, density aside), LVS, antennas, routing | clean | clean at both levels | met |
| the kit's main deck and extra rules between macros within 20 um (`make macro-pair-drc`) | no marker that only the pair makes | none: the engine's pair of hit stores, and that pair in each engine of the top; commit 2c8f459's HD engine gave 1,038 (DR1) | met |
| scan shift, four-state, stuck-bit memory BIST on the final netlists | pass | 4 and 8 chains; 0 unknown; each of 6 macros (one of each kind) fails alone | met |
| the mended top level's runs (memory BIST with data, late old words, `sN_ready` in a core reset) | pass, and fail on commit 775d71f | pass; each failed on 775d71f (run T3) | met |
| memory reads that no output uses, slice close rule, memory BIST with delays | pass | not run: no HD bench | open |
| die area | to be locked | engine 2,822,400 um², top 14,483,244 um² | declared |

![The HD engine's worst path, run S31](doc/images/trk_engine_hd_worst_path.png)

The standard levels were released in 1.8, and have been laid out again since for the mended top
level (S27) and the hit stores' spacing (S30). The shared units' parameters default to the standard's
values, and `make standard-equiv` synthesizes release 1.8's sources from its commit beside the
standard levels of today: both netlists are equal byte for byte and proved equal register by
register (run E2). `make signoff` of the standard levels from the sources (run S26, commit 5bc1adf)
gives `SIGNOFF PASS` at both levels with release 1.8's figures, the record's check passed, and every
project check passes. The flow's later changes for the HD top leave the standard's layouts as they
were: built again on commit 20abe42, both standard levels' final DEFs and netlists are S26's byte
for byte, and the procedures that both products' floorplan and clock scripts share since then leave
every floorplan and clock stage's DEF as it was, at both products (run F4). The mutant draw moved
with the shared units' new text; the locked testbenches catch 26 of 30 (control 18 of 20) in the
engine and 27 of 30 (control 19 of 20) in the top.

## Release 1.8

Release 1.8 is commit df1b58a: area recovery, with the flow's repairs planned stage by stage and
every margin kept. Sign-off's cell area is 649,142 um² at the engine and 483,959 um² at the top,
3.42% and 4.33% below release 1.7's S20 (672,157 and 505,860 um²), against a target of 3%. Each
layout stage's repairs were counted by command and by what put each cell in (`make repair-edits`),
each stage's reading of setup and hold compared with the routed reading on the same endpoints
(`make stage-slacks`), and the hold cells of the final layouts counted with the slack that they buy
(`make hold-cells`); record R28 gives the tables and the plan made from them. The area came back
from these causes:

- The scan chains: the stitching divided a lane height in microns by places in database units, so
  every chain zigzagged across its whole level; the engine's scan hops averaged 337.8 um and the
  top's 123.5 um, loading every flop's Q net. Stitched by lane they average 29.9 um and 35.6 um.
  This was the cause of the engine's worst path from `working[108]` (a 489 um hop), and of the
  clock tree stage reading the engine's worst routed ends 0.666 ns better than routing.
- The clock trees: leaf clusters of 100 um in place of 60 um fill towards the kit's fanout limit
  (the engine's tree 1,402 buffers of 27,466 um² in place of 2,024 of 34,212, the top's 1,422 in
  place of 2,111).
- The repairs: the router gives slack beyond its target back for area and power, a setting of its
  own in `tools/layout.tcl`; the engine's power recovery runs before its ECO's repair rounds and
  again 10 ps higher when a pass keeps nothing; the top's hold repairs pad no end that already meets
  the margin (without this the top's hold cells quadrupled once the scan hops were short).
- The top's antenna diodes: a diode stood at every engine pin and at every gate that an engine
  output drives (1,943 cells, 10,576 um²); the top's last route is now checked with OpenROAD's
  antenna check, which sign-off runs, and a diode goes only where it flags a pin (79 diodes of the
  route's own antenna repair remain, and the check after the last route flagged none).

What each stage ends with (the flow's cell area in um², spares aside; `make repair-edits`, S20 against
S23):

| Level, stage | S20 | S23 | Taken back |
|---|---|---|---|
| engine, placement | 624,497 | 611,553 | 12,944 (the placement's own repairs with slack given back, 8,473; limit buffers with the scan hops short, 3,434) |
| engine, clock tree | 664,740 | 645,175 | 19,565 (the tree 6,746, no rebuilt logic, less setup sizing) |
| engine, routing | 665,375 | 645,656 | 19,719 |
| engine, ECO | 666,917 | 643,902 | 23,015 (the power recovery's 3,057) |
| top, placement | 449,893 | 445,462 | 4,431 |
| top, clock tree | 490,195 | 477,490 | 12,705 (the trees 8,008) |
| top, routing | 501,692 | 479,825 | 21,867 (no blanket antenna diodes: 10,364) |
| top, ECO | 502,275 | 480,373 | 21,902 |

Every repair call in the layout scripts reports what it did and has its reason from the plan; the
router's own options (`-skip_cell_moves`, the top's hold padding) and setting come from
`tools/layout.tcl`; every barred cell has its reason, and the `_2` flops are free for the repairs
(synthesis keeps `sg13g2_dfrbp_2` barred, since freed it changed the engine's mapping and left 190
points of sign-off's proof to random runs against 189). Power at the workload fell to 18.380 mW at
the engine and 86.692 mW at the block (S20: 20.6048 and 95.646), and every figure of timing,
clock, test, grid, hand-off and function holds against S20 (record R28, part 5; review rows A1 to
A7).

From a clean checkout of df1b58a in a folder beside the locked limits and testbenches, with an empty
build folder and HOME unset, `make signoff SIGNOFF_ARGS=--record` (run S23) built both levels from
the sources to GDS, and both end `SIGNOFF PASS`, the locked limits' check included; it renewed
`runs/signoff.csv`. `make handoff` with its agreement checks (run H14) built and checked the views
for the chip from S23's layouts and sign-off folders, `make release-signoff` (run L14) ran
`signoff run --release` of both levels on the same layouts, and both passed with nothing open;
`make power-report engine-power-stages top-power-stages` (run Q1) read where the power goes. Two
earlier release runs of these changes were stopped and not taken: S21 (commit 023fbb1), whose
engine's proof against the RTL left 190 points to random runs, and S22 (commit 3b77eff), whose
top's hold repairs left its cell area only 2.3% under S20's. Later commits change documents, records,
pictures and the form of one report script (`scripts/unit_area.py`, the same tables); no layout
stage's key changed.

## Release 1.7

Release 1.7 is commit 4b3a66b: the hand-off on sign-off's parasitics, and the flow timing as
sign-off does. Each level's SPEF in the hand-off is now sign-off's own extraction of the layout that
is handed off, at slow, typical and fast, and every view made from wires (both levels' timing views,
each mode's written constraints, the SDF of the gate-delay runs and the grid analysis' power) is
made from it. `MANIFEST.csv` names the sign-off run of each such file, and `make handoff-check`
shows that each SPEF is that run's file and that the run judged the stream handed off. The check
compares the views' interface arcs at all three corners at 10 ps optimistic and 50 ps pessimistic
again: the 75 ps of review row W9 came from the router's timer taking two inputs of one gate that
carry one signal as switching together, which the views' sessions now switch off. The flow's
extraction read nets under 5 fF 3 to 22% heavier than sign-off's, because the router's own
extractor prices the via stacks at pins and its metal patches; the flow now extracts with
sign-off's extractor, its SPEF equals sign-off's net by net, and its ECO stages repair on those
wires in rounds of their own. The port budgets' reference registers are now picked on the extracted
wires, so inputs agree with sign-off within 2.8 ps; outputs keep a difference inside the router's
timer, always on the flow's pessimistic side (review rows P1 to P9, W7 and W9; record R27).
Power, area, timing, clock, grid and test figures hold against release 1.6's run S17; the top
keeps 70 ps of setup margin for its outputs, which the router's timer and the project's flat timing
read worse than sign-off. The testbenches are under the locked limits again: `tb/` equals release
1.6's testbenches, which the lock holds.

From a clean checkout of 4b3a66b in a folder beside the locked limits and testbenches, with an empty
build folder and HOME unset, `make signoff SIGNOFF_ARGS=--record` (run S20) built both levels from
the sources to GDS, and both end `SIGNOFF PASS`, the locked limits' check included; it renewed
`runs/signoff.csv`. `make handoff` with its agreement checks (run H13) built and checked the views
for the chip from S20's layouts and sign-off folders, and `make release-signoff` (run L13) ran
`signoff run --release` of both levels on the same layouts, and both passed with nothing open. Two
earlier release runs of these changes passed sign-off at both levels and were not taken: in S18
(commit 8a5b47a) the engine drew 3.3 uW more than S17's at the workload, which commit 732df20 set
right in the engine's ECO, and in S19 (commit 732df20) the project's flat timing read a top output
0.25 ps under +0.20 ns, which commit 4b3a66b set right with the top's setup margin. Later commits
change documents, records and pictures only.

## Release 1.6

Release 1.6 is commit af282f7: every register's reset simulated. The testbenches used to hold their
resets low from time zero, so in sign-off's two-state runs no reset ever fell, a register behind a
closed clock gate never took its reset value, and the engine's line coverage passed only through an
exclusion of every reset branch. Every testbench now drives its resets inactive at time zero and
asserts them after, between clock edges. New runs reset the block in the middle of work at both
levels (the engine's `reset=mid` and the top's `work_resets`), resolve slices with the
configuration registers' reset values and no configuration word, and reset the core during memory
BIST and the test access port during its scans (in the top's `mbist` run). Every run passes on the
RTL and on the synthesized and final netlists. The coverage exclusion is gone, and both levels
reach 90% of their lines and branches with none. The merger's bank owners now have the clock gate
that release 1.5's plan gave them. Power, timing, clock, size, grid and test figures hold against
release 1.5's run S16. The testbenches are not under the locked limits in this release: the locked
files hold sign-off's limits alone. Record R26 gives the testbenches' diff, each new run, coverage
by unit, the gate, the mutants and the before-and-after table; the review table's rows Z1 to Z7
give the findings.

From a clean checkout of af282f7 in a folder beside the locked limits, with an empty build folder and
HOME unset, `make signoff SIGNOFF_ARGS=--record` (run S17) built both levels from the sources to GDS,
and both end `SIGNOFF PASS`, the locked limits' check included; it renewed `runs/signoff.csv`.
`make handoff` with its agreement checks (run H10) built and checked the views for the chip, and
`make release-signoff` (run L10) ran `signoff run --release` of both levels on the same layouts,
and both passed with nothing open. Later commits change documents, records and pictures only.

## Release 1.5

Release 1.5 is commit a05ad2b: the block closed for power at the workload. The register groups that
hold their value in most cycles are clocked through clock gates, 19 more in each engine and 98 in
the top, which had none, with each gate enabled by the condition on which its group loads, so the
hold multiplexers are gone. At the workload sign-off reads 20.610 mW for each engine (release 1.4:
34.765 mW, -40.7%) and 96.168 mW for the block (173.127 mW, -44.5%), against the targets of
31.289 and 155.814 mW. Setup, hold, clock insertion and skew, the testbenches' figures, die,
outline, pin order and the grid's limits all hold, and each level's cell area is smaller than
release 1.4's. `make power-report` writes where the power goes from sign-off's folders, and record
R25 gives part 1's tables, the plan, each saving at placement, clock tree and sign-off, and the
before-and-after table. The specification's Power section holds the plan, and the review table's
rows Y1 to Y11 its risks.

From a clean checkout of a05ad2b in a folder beside the locked limits, with an empty build folder and
HOME unset, `make signoff SIGNOFF_ARGS=--record` (run S16) built both levels from the sources to GDS,
and both end `SIGNOFF PASS`, the locked limits' check included; it renewed `runs/signoff.csv`.
`make handoff` with its agreement checks (run H9) built and checked the views for the chip, and
`make release-signoff` (run L9) ran `signoff run --release` of both levels on the same layouts,
and both passed with nothing open. Later commits change documents, records, pictures, the
floorplan check's targets (commit 1feea99, run by `make ci`) and the rows of the power comparison
script (bf13f3b), none of which the release's targets run. Two earlier release runs passed
sign-off at both levels and were not taken: S14 (commit 8513adb) stopped in two of the project's
own checks, fixed in commits 81e4263 and e9c86f5, and in S15 (commit e9c86f5) the pin placer had
put both levels' pins in another order than release 1.4's, which commit a05ad2b fixes by placing
every pin from release 1.4's table.

**Status: signed off.** Both levels pass every check of sign-off, with nothing pending, and every
project check passes. What sign-off does not judge, and what is open, is listed under *Open* below.

| `trk_engine`, 1,370.88 um square | `bracken_trk`, 3,427.2 x 2,855.16 um |
|---|---|
| ![finished engine](doc/images/trk_engine.png) | ![finished top](doc/images/bracken_trk.png) |

The pictures are drawn by `make pictures` (run P16) from the finished layouts of run S30: macro and
block outlines with their instance names, and the placed logic cells shaded, without routing, decap
cells or supply straps. The engine's four macros stand on its west edge, station 3's store one row
height above station 2's, with its pins on the spine side; the top places the four engines around a spine that holds its own logic and its two macros.
The supply grid of each level is drawn alone in `doc/images/trk_engine_grid.png` and
`doc/images/bracken_trk_grid.png`. `doc/images/trk_engine_worst_path.png` draws the engine's worst
setup path at sign-off's slow corner on its layout: the launch and capture registers (yellow), the
cells between them (green) and their nets (cyan). `doc/images/grid_north_vss_tap_decaps_in.png` and
`grid_north_vss_tap_decaps_out.png` (`make grid-place-picture`, run P8 on release 1.4's layouts)
draw the router's grid solver's pieces and currents at the via stack next to the north VSS tap, with
the decap cells in the solver and out.

## Release 1.4

Release 1.4 is commit 6e3db3c: release 1.3's layouts, built again from the same sources with the
same stage keys, with the supply grid analysed as it is built. The project's static IR and
current-density analysis (`make engine-ir top-ir`) is now a grid model of its own
(`scripts/power_grid_model.py`) that keeps every cell of the finished layouts (decap, filler, spare,
antenna and tie cells each drawing its own power) and counts each piece of metal once. It solves each
level alone and the chip with each engine's own grid at its placement, so every strap and via array
of both levels is read as the chip sees it. At 1.25 times peak power the drop through both levels is
0.762% (VDD) and 0.867% (VSS) against 2%, and the worst strap is at 34.57% of the technology LEF's
limit, the worst via array at 8.77% of its cuts' limit, against 70%. The grid held everywhere, so it
was not changed. Release 1.3's 88.9% at the via stack next to the north VSS tap was the router's
grid solver shorting the rail under each decap cell through its terminal links, not current in any
metal (record R24, with the picture `doc/images/grid_north_vss_tap_decaps_in.png`).

From a clean checkout of 6e3db3c in a folder beside the locked limits, with an empty build folder and
HOME unset, `make signoff` (run S13) built both levels from the sources to GDS with S12's stage keys,
and both end `SIGNOFF PASS`, the locked limits' check included; its sign-off figures equal S12's, so
`runs/signoff.csv` was not recorded again. `make handoff` with its agreement checks (run H7) built and
checked the views for the chip, and `make release-signoff` (run L7) ran `signoff run --release` of
both levels on the same layouts, and both passed with nothing open. Later commits change documents,
records and pictures, and the picture target's call (the pictures of the grid are run P8). Record R24
in [runs/](runs/README.rst) holds the runs and the grid's readings.

## Release 1.3

Release 1.3 is commit 6fd2e57, a full-layer release of revision 2's function (`IDCODE`
`0x2B7AC001`, Capture-IR loading memory BIST done). Both levels are laid out again from the present
RTL with every timing reading on the wires that sign-off times each corner on: the flow's estimates,
its repairs and its own extraction take sign-off's wire capacitance of each corner (1.12 times the
nominal extraction at the slow corner, 0.88 times at the fast corner), the project's flat timing and
clock insertion read sign-off's own parasitics of the corner they time, and the hand-off's views,
constraints and parasitics are each corner's. The engine's setup at sign-off's slow corner is
+0.335 ns, against +0.041 ns in release 1.2, with its cell area within 1% of release 1.2's. The
engine's outline and pin order and the top's floorplan are kept; nothing is held from an earlier
release, and every spare is free.

From a clean checkout of 6fd2e57 in a folder beside the locked limits, with an empty build folder and
HOME unset, `make signoff` (run S12) built both levels from the sources to GDS, and both end
`SIGNOFF PASS`, the locked limits' check included; it renewed `runs/signoff.csv` with `--record`.
`make handoff` with its agreement checks (run H6) built and checked the views for the chip, and
`make release-signoff` (run L6) ran `signoff run --release` of both levels on the same layouts,
and both passed with nothing open.
Later commits change documents, records and pictures only. Record R23 in
[runs/](runs/README.rst) holds the runs, the correlation of the flow's timing with sign-off's before
and after, and the attempts.

## Releases 1.7, 1.6, 1.5, 1.4, 1.3, 1.2, 1.1 and 1.0

Each earlier release builds from its own commit, in a checkout of its own with the repository's
history (`git worktree add ../release-1.7 4b3a66b`, then `make -j2 signoff` there):

- Release 1.7 is commit 4b3a66b, described above; record R27 holds its runs S18 to S20, H11 to H13,
  L13, P12 and W4. Its scan chains zigzag across each level, and a diode stands at every engine pin
  of the top.
- Release 1.6 is commit af282f7, described above; record R26 holds its runs D1, S17, H10, L10, P11
  and W3. Its hand-off's parasitics and views come from the router's own extraction.
- Release 1.5 is commit a05ad2b, described above; record R25 holds its runs S16, H9, L9, P10 and W2.
- Release 1.4 is commit 6e3db3c, described above; record R24 holds its runs S13, H7, P7, P8 and L7.
- Release 1.3 is commit 6fd2e57, described above; record R23 holds its runs S12, H6 and L6. Its
  IR analysis leaves the decap cells out of the router's grid solver.

- Release 1.2 is commit ca0ad02: revision 2 of the top made on release 1.1's layout from six spare
  gates, on metal alone (masks Metal1 to Metal4 and Via1 to Via3). Its `make signoff` builds release
  1.1 from commit fbd6ea3 into a folder of its own first, since that is its start, and so needs the
  history. Record R22 holds its runs S9, H3 and L3.
- Release 1.1 is commit fbd6ea3, revision 1 with spare cells and decap cells in both levels and the
  core clock's skew shared between the levels. Record R21 holds its runs S7, H2 and L2.
- Release 1.0 is commit f35f395, revision 1 without spares. Record R20 holds its runs S5, H1 and L1.

## Targets and measured figures

Every figure names the run that made it; [runs/README.rst](runs/README.rst) holds the runs and their
records. S30 is `make signoff --record` of commit ef253a8 (record R32): both levels laid out again
with the engine's hit stores one row height apart, the mended top level of record R31 (run S27)
included. S23 is the clean `make signoff` of commit df1b58a (release 1.8) and H14 its hand-off
(record R28); S20 is release 1.7's (record R27). DR1 is the check of the kit's rules between macros
on commit 2c8f459's layouts (record R32). K1 is the top's runs against the slice close rule,
and P15 the floorplan check of the placed standard engine (record R30). Timing is at the slow corner
(1.08 V, 125 °C) for setup and the fast corner (1.32 V, -40 °C) for hold, on sign-off's wires of
each corner; power at the typical corner on the workload.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| engine power at the workload, sign-off | at most 31.289 mW (10% below S12's 34.765), and no higher than S20's 20.6048 | 18.886 mW (S23: 18.380; the clock network draws 0.534 mW more) | S30 | met |
| block power at the workload, sign-off | at most 155.814 mW, and no higher than S20's 95.646 | 88.514 mW (S27: 86.512) | S30 | met |
| cell area, sign-off, spares and tie cells in, decap and filler cells out | 3% below S20's: engine at most 651,992 um², top at most 490,684 um² | engine 653,037 um² (2.84% below 672,157; S23: 649,142), top 484,356 um² (4.25% below 505,860; S27: 485,755) | S30 | engine missed by 1,045 um²; top met |
| engine time per slice, design occupancy | at most 2,236 cycles | 2,154 (workload) | S30 | met |
| block slice interval | at most 559 cycles | 492 | S30 | met |
| last hit in to last track out | at most 2,336 cycles | 2,099 | S30 | met |
| fit lanes per engine | 1 to 3 | 1 | S30 | set |
| engine setup and hold, every mode, sign-off, the clock gates' enables included | at least +0.20 ns and +0.05 ns | +0.247 ns, +0.088 ns (S23: +0.233, +0.085); the enables' own figures were not read again (S23: +0.822, +0.327 ns) | S30 | met |
| top setup and hold, every mode, sign-off, the clock gates' enables included | at least +0.20 ns and +0.05 ns | +0.351 ns, +0.061 ns (S27: +0.577, +0.059); the enables' own figures were not read again | S30 | met |
| flat setup and hold through the hierarchy, sign-off's wires of each corner, in the router's timer | at least +0.20 ns and +0.05 ns | +0.246 ns (inside the engines), +0.062 ns (S27: +0.233, +0.059) | S30 | met |
| the flow's extraction against sign-off's, both levels, slow and fast | every net within 2% or 0.1 fF | every net equal (ratio 1.0000) | S30 | met |
| the flow's endpoint slacks against sign-off's, 200 setup and 200 hold endpoints a level | wires' part within 20 ps at every endpoint; the session's part within 20 ps, or each larger one named | wires' part 0.0 ps; session within 20 ps everywhere but at outputs with budgets from a register's clock: top `scan_out` -191 to -241 ps, `trk_data[22]` -191 ps, `tdo` -79 ps (setup), engine track and status outputs -44 ps and `ld_s3_ready` -57 ps (hold), the flow's side the worse | S30 | met in part |
| core clock insertion delay through the hierarchy, sign-off's wires | at most 5.1 ns | 4.057 ns (slow), 2.524 ns (typical), 1.662 ns (fast); S27: 3.935, 2.463, 1.626 | S30 | met |
| core clock skew through the hierarchy, sign-off's wires | at most 0.6 ns; engine 0.30 ns, top 0.24 ns of it | 0.243 ns (slow), 0.174 ns (typical), 0.136 ns (fast); S27: 0.363, 0.265, 0.210 | S30 | met |
| die, outline and pins | unchanged | both dies as in S12 (1,879,312 and 9,785,204 um²; S30); both pin tables of H14 equal H13's; the pin placement scripts did not change for S27 or S30 | S30, H14 | met |
| engine starting utilization, (cell area + macro area) / core area at the floorplan | 52% | 50.70% (487,861 um² of cells and 438,902 um² of macros on a core of 1,827,848 um²) | P15 | missed: the core is kept at release 1.4's 1,350.72 x 1,353.24 um so that the top's floorplan and pins stay |
| static IR drop at 1.25 times peak power, every cell in, the chip (engines in place) | at most 2% | 0.418% (VDD), 0.452% (VSS) at 111.42 mW (S27: 0.404%, 0.446% at 108.91 mW) | S30 | met |
| static IR drop at 1.25 times peak power, each level alone | engine 0.75%, top 1.25% | engine 0.028% (VDD), 0.024% (VSS); top 0.417%, 0.449% | S30 | met |
| strap current density at 1.25 times peak power, every strap of both levels, every cell in | below 70% of the LEF's limit (mA per um) | 17.56% (VSS, Metal1) | S30 | met |
| via current density at 1.25 times peak power, every via array of both levels, every cell in | below 70% of the LEF's limit per via, as the kit's process specification gives it | 4.43% (VSS, TopVia2) | S30 | met |
| taps' currents against the power analysed | within 0.1% | 92.847 mA each rail, equal | S30 | met |
| the grid model's drop against sign-off's, workload power | within 10%, or the difference named | top -2.2% (VDD), +7.1% (VSS); engine +13.2%, +29.8% (under 0.1 mV; R24 names the classes) | S30 | open in part |
| the grid model against the router's solver, decap cells out, at every listed place | within 1%, or each difference named | the classes of release 1.4 (R24); the places were not traced again for releases 1.5 to 1.8 | S23 | open in part |
| the grid model stops on a spoiled grid | a via array out, an unread line, a cell off its rail, a tap out | stops on each | S30 | met |
| TopMetal2 wide-line spacing (TM2.bR) | at least 5 um | 6.0 um | S30 | met |
| scan shift through every chain, final netlists | every chain | 4 engine and 8 top chains | S30 | met |
| four-state run, control outputs after reset | never unknown | none unknown | S30 | met |
| memory BIST with one read bit stuck, final netlists | only that macro fails | macro 9 fails, 17 pass | S30 | met |
| memory BIST and test access port with the layouts' delays, slow, typical and fast | pass, no timing check violated | 6 of 6 runs, SDF from sign-off's parasitics | S30 | met |
| slice close at the engines' close ports, as the interface page states | every slice | 523 slices in 12 runs, 494 closes equal to the model's | S30 | met |
| engine mutants caught, drawn on the RTL with the shared units' parameters | at least 85%, control 70% | 26 of 30 (86.7%), control 18 of 20 | S30 | met |
| top mutants caught, drawn on the mended RTL | at least 85%, control 70% | 26 of 30 (86.7%), control 19 of 20 (S26: 27 of 30, 19 of 20) | S30 | met |
| memory reads of the surviving memory mutants reach no output | every testbench run | 12 engine and 12 top runs equal | S30 | met |
| RTL line and branch coverage, no exclusion | at least 90% | engine 99.5% and 98.8%, top 99.7% and 97.8%; no line is excluded at either level | S30 | met |
| DRC, the kit's deck with its extra rules, density rules aside | no marker | none at both levels | S30 | met |
| the kit's main deck and extra rules between macros within 20 um of each other, which sign-off reads as black boxes (`make macro-pair-drc`) | no marker that only the pair makes | none: the engine's pair of hit stores, and that pair in each engine of the top; commit 2c8f459's layouts gave 1,038 at the engine and 4,152 at the top (DR1) | S30, DR1 | met |
| LVS of each level's GDS against its layout database, the SRAM macros (and at the top the engines) as black boxes | every pin and port on its net | clean at both levels | S30 | met |
| antennas, routing rules, opens and shorts | no violation | none at both levels | S30 | met |
| clock-domain crossings in `func` and `mbist` (`shift` not searched) | each of a listed scheme, with its structure | clean at both levels | S30 | met |
| final netlist against the synthesized netlist | proved at every point | proved at both levels | S30 | met |
| final netlist against the RTL | proved, or random runs where the proof is incomplete, with no more points on random runs than S20's 189 | passed at both levels; 189 of the engine's 18,360 points rest on random runs (S27: 190); every point of the top is proved | S30 | met |
| gate-level runs: every testbench run on the synthesized and final netlists, without delays | every run passes | passed at both levels | S30 | met |
| static IR drop at workload power, sign-off | engine 0.6%, top 1.0% | engine 0.020%, top 0.341% | S30 | met |
| die area, locked outline | engine at most 1,898,000 um², top at most 9,880,000 um² | 1,879,312 and 9,785,204 um², unchanged | S30 | met |
| hand-off's parasitics and views from sign-off's run of the layouts handed off | every SPEF that run's file; a flow SPEF and a net without wires caught | each SPEF equal to S23's file; both spoiled copies caught | H14 | met |
| hand-off views against the netlists with sign-off's wires, slow, typical and fast | at most 10 ps optimistic, 50 ps pessimistic | top 4.0 and 9.2 ps (slow), 2.4 and 7.9 (typical), 1.5 and 4.8 (fast); engine 1.5 and 6.8, 1.4 and 6.1, 0.8 and 4.1 ps; every spoiled view caught | H14 | met |
| spare cells for metal-only changes | about 1% of each level's logic cells at synthesis | engine 304 gates in 38 clusters, top 208 in 26, tie cells apart, all free | S30 | met |
| decoupling capacitance, decap cells | every row gap of four sites or more, as in release 1.4 | engine 1,833.4 pF each, top's own rows 2,618.0 pF, 9,951.6 pF in all | S30 | measured |
| engine size at synthesis | planned about 17,000 cells | 27,766 cells | S30 | over plan |
| top's own logic at synthesis | planned about 13,000 cells | 13,685 cells (S27: 13,428; synthesis reads the engine's new timing views) | S30 | over plan |

Cell counts and areas count the spares apart: placed, the engine has 35,084 function cells of
647,797 um² and 380 spare and tie cells of 5,240 um²; the top 19,951 of 480,771 um² and 260 of
3,585 um² (sign-off's placed counts, 35,464 and 20,211, and cell areas, 653,037 and 484,356 um², hold
both; decap and filler cells are in neither; run S30). Against S20, the engine places 1,785 fewer
cells and the top 2,948 fewer, and routes 2.12 m of wire against 4.14 m (the top 2.93 m against
3.50 m).

Sign-off's own notes in run S30 qualify these figures; the integration notes, section *Estimated or
unchecked*, say what stands in for each part left out:

- Final netlist against the RTL: in the engine, 189 of 18,360 compare points (191 in run S12), those
  of the fit lane's squares and of the candidate store's read chunk, are not proved; they rest on
  random runs of 20,000 cycles.
- LVS: the SRAM macros' pins are compared, their inside is not. At the top, each engine is a black
  box that the engine's own run passed on the same GDS.
- Crossings: `shift` only shifts the scan chains, and sign-off did not search it.
- Power at the workload: glitches are not counted, since the activity comes from a run without cell
  delays.
- Timing at the slow and fast corners: the wire capacitance is the nominal extraction times 1.12
  and 0.88, not extracted with corner rules (sign-off's note: the kit's rules are nominal only).
- DRC: the kit's density rules were not run; they need fill, which the block leaves to the chip.

## What is closed and what is open

Closed:

- The specification, interface page and integration notes (`doc/`), with the review table of the
  design review's findings R1 to R12, the second review's cases S1 to S6, the layout review's
  findings C1 to C6, release 1.0's review findings Q1 to Q3, revision 2's rows V1 to V6, release
  1.3's rows W1 to W9, release 1.4's rows X1 to X6, release 1.5's rows Y1 to Y11, release 1.6's
  rows Z1 to Z7, release 1.7's rows P1 to P9, release 1.8's rows A1 to A7, the mended top
  level's rows M1 to M3 and the macros' row N1.
- The bit-accurate reference model (`model/`) and the cases it writes (`tests/cases/`), for both
  products: the model takes the sizes as parameters and writes the standard's cases unchanged.
- The HD product's first pass (record R29): its section of the specification and interface page,
  the review table's rows D1 to D4, its RTL at full HD size from the shared units, testbenches
  written from the specification (`tb_hd/`), constraints, flow and sign-off configurations, and
  `SIGNOFF PASS` of both HD levels in run S25.
- The whole RTL at full size (`rtl/`), and self-checking testbenches (`tb/`) that pass every run.
  The lock holds the specification's limits; `tb/` gained the mended top level's three runs, and
  `tb/pending` is not needed.
- The hit stores' spacing (record R32): in every engine of both products station 3's store stands
  one row height above station 2's, where the two stood edge to edge against the kit's NWell and
  Metal2 spacing; `make macro-pair-drc` runs the kit's main deck and extra rules between every pair
  of macros within 20 um at every level, in `make signoff`, and fails on commit 2c8f459's layouts
  (run DR1); every level of both products laid out again and signed off (runs S30 and S31).
- The mended top level (record R31): memory BIST with data in the block, late old words after a
  restart and `sN_ready` in a core reset, each with a run in both top testbenches that failed before
  the fix (run T3), the crossing entries stating the reset structures of the RTL, both tops laid out
  again and every level signed off (runs S27 and S29).
- Every register's reset simulated (release 1.6): every testbench asserts its resets after time
  zero, so that each reset falls in two-state runs too; the block is reset in the middle of work at
  both levels, resolves slices at the configuration registers' reset values, and is reset during
  memory BIST and test access port scans, each in a named run that passes on the RTL and on the
  synthesized and final netlists. No coverage exclusion remains at either level.
- Constraints by level and mode (`constraints/`): `func`, `shift`, and `mbist` with the memory BIST
  select held at its value in each mode; and the layout flow (`flow/`) of both levels to GDS.
- Timing on each corner's wires (release 1.3): the flow's estimates, repairs and extraction, the
  project's flat timing and clock insertion, and the hand-off's views, constraints, SDF and
  parasitics. The flow's endpoint slacks against sign-off's are compared at both levels in every
  `make signoff` (`make timing-correlation`), and the comparison is seen to stop on spoiled tables.
- The flow's extraction equal to sign-off's (release 1.7): the flow extracts with the extractor
  and rules that sign-off runs, its SPEF equals sign-off's net by net at both levels and corners,
  the wires' part of every compared endpoint's difference is 0.0 ps, and the ECO stages repair on
  those wires. The port budgets' reference registers are picked on the extracted wires, so every
  input with a budget counted from a register agrees with sign-off within 20 ps.
- The hand-off on sign-off's parasitics (release 1.7): each level's SPEF at slow, typical and fast is
  sign-off's own file of the layout handed off, every view made from wires reads it, the manifest
  names its run, and the hand-off check shows it, compares the views at all three corners at 10 and
  50 ps, and catches a flow SPEF and a net without wires (`make handoff-check-spoiled`).
- Area recovered (release 1.8): sign-off's cell area 3.42% below release 1.7's at the engine and
  4.33% at the top, with every margin kept (run S23). The scan chains run in lanes of 60 um, the
  clock trees' leaf clusters span 100 um, every repair call reports what it did and has its reason
  from the stage tables of record R28, the router's own options and setting come from
  `tools/layout.tcl`, every barred cell has its reason, and the top's antenna diodes stand only
  where OpenROAD's check, which sign-off runs, flags a pin after the last route. `make
  repair-edits stage-slacks hold-cells scan-hops unit-area` gives the tables.
- Power at the workload (release 1.5): clock gates on the register groups that hold their value,
  19 more in each engine and 99 in the top (the merger's bank owners' since release 1.6), each
  enabled by its group's load condition; the engine draws 18.380 mW and the block 86.692 mW (run
  S23), against 34.765 and 173.127 mW in release 1.4.
  `make power-report` breaks each level's power down from sign-off's folders, and `make
  engine-power-stages top-power-stages` reads it at placement and after the clock tree.
- The supply grid analysed as it is built (release 1.4): the project's grid model keeps every cell,
  counts each piece of metal once, solves each level alone and the chip with the engines' grids in
  place, reads every strap and via array of both levels, and is seen to stop on spoiled grids
  (`make top-ir-spoiled`). Release 1.3's 88.9% is explained piece by piece in record R24.
- Spare cells in both levels (38 clusters of eight gates in the engine, 26 in the top, about 1% of
  each level's logic), all free, listed in the hand-off for metal-only changes; decap cells in
  every row gap that holds one, 9,951.6 pF in the block at the typical corner (run S30).
- The core clock's skew through the hierarchy, 0.243 ns at the slow corner against 0.6 ns (run S30), with the
  budget shared between the levels in the specification (finding Q1), and the engines' clocks
  trimmed on extracted wires.
- Sign-off of both levels in every mode and corner: `SIGNOFF PASS` at both, the locked limits'
  check included (run S30), and the release bars on release 1.8's layouts (run L14).
- The project's own checks of the finished levels (run S30), and memory BIST and the test access
  port run on the final netlists with the layouts' delays at the slow, typical and fast corners.
- The hand-off views, built by `make handoff` and checked against each other by `make
  handoff-check` (run H14).
- Sign-off's LVS step stops with signal 11 when HOME is unset or empty; the Makefile then sets HOME
  to a folder of its own under `build/`, so `make signoff` runs as a new user would run it.

Open:

- Bracken-TRK-HD is not released: its hand-off views, the release run and a clean-clone run of its
  sign-off are for a later change. Three project checks have no HD bench yet and did not run on it
  (memory reads that no output uses, the slice close rule at the engines' close ports, memory BIST
  and the test access port with the layouts' delays).
- HD top scan chains are unbalanced, 3,861 to 6,344 flops on `core_clk` (S31), because each HD
  engine's chain of 1,931 flops joins a top chain whole; shift time at 25 MHz is 254 us for the
  longest.
- HD clock: the south margin's segment of the trunk, one wire of 1.7 mm from the pin to the spine's
  foot with no rows under it for buffers, read 0.586 ns against its budget share of 0.425 ns at the
  first tree; the total (4.283 ns there in S25, 4.295 ns at sign-off in S31) stays under 5.1 ns. A tree on the
  placed engine's views pads each engine pin (its view gives the pin every register's load), so the
  top's clock stage is judged on the routed engine's views only.
- HD generator: the station 3 window holds exactly the design occupancy's 8 hits, so a station 1
  hit whose time range holds more than 8 station 3 hits before the column and row windows takes the
  slow path; the dense case's worst slice takes 18,192 cycles (no budget applies past the windows).
- HD mutants that no input at the ports shows (R29 and R31 give each reason): engine 22, 30, 99,
  108 and 109, top 4, 15, 20, 25, 96 and 105 (S29's draw, on the mended RTL, and S31's). The spares of the HD engine keep the standard's 38 clusters
  (0.85% of its cells against about 1%).
- The hand-off (`make handoff`, `make handoff-check`) was not built from the layouts of S30 and S31,
  and no release run (`--release`) or clean-clone run of `make signoff` was made of them; release
  1.8's hand-off (H14) holds release 1.8's layouts, whose engines have the hit stores edge to edge.
- The standard engine's cell area at sign-off, 653,037 um² in S30, misses release 1.8's target of
  651,992 um² (3% below S20's 672,157) by 1,045 um² (2.84% below). Moving station 3's store changed
  the placement around it; on the new placement the tree builder made 39 more buffers in two more
  levels, for 108 ps of skew against 184 ps, and the routed ECO's power recovery, which takes every
  step back when one end ends under its margin, kept 784 resizes against 1,218 (record R32). No
  repair was changed to take the area back. The same tree draws 0.534 mW more, so the engine's power
  rose from 18.380 to 18.886 mW, under its limit of 20.6048 mW.
- The HD top's late-case run stands as a second bench of the same file (`[[extra_bench]]`), since
  the main bench has the twelve runs that sign-off allows; sign-off counts it for mutants and
  coverage, but not at a release, so an HD release needs a place for it among the twelve.
- Mutants that no input shows, besides those named above: at both tops `u_mbist.u_start.q` without
  its reset (the reset synchronizer holds the controller in reset for two `core_clk` edges, the first
  of which clocks 0 into it; a run with `core_clk` stopped through a whole core reset passed with the
  mutant, so it was not kept), and the slicer's `reach` comparison stuck at 0 (a slice closes a cycle
  late, which `make close-rule` catches and sign-off's bench cannot see).
- Which of the engine's points the prover settles in its time varies between runs of the same
  netlist: it left 190 of 18,360 to random runs in S21 and S27 and 189 in S23 and S30, against the
  189 that the targets allow.
- Not in any run: traffic still arriving when a memory BIST run starts (the interface page requires
  the links stopped), and words 256 or more ticks older than the first slice (the page forbids
  them; the slicer drops any within 512). The benches' send routine loses a word offered during the
  high phase of `link_clk` after a mark; the marks hand back on a falling edge to avoid it.
- Repeated code: the HD testbenches are near-copies of the standard's, and the HD top's RTL repeats
  the standard top's wiring and slice control, since sharing them would put the standard's instances
  into generate scopes and rename them. In the model, the case writers of the mended top level
  (`StagedCase` for the standard, `TrackPathCase` for HD) do the same work twice, and the HD
  late case repeats parts of the engine late case's writer.
- The chained runs of the top benches run their later parts with the first part's seed (the
  standard's `sweep` and `mbist` parts with seed 7's clock phases in place of seeds 8 and 9).
- Output ports in the router's timer, HD levels too: the flow reads the HD top's `scan_out` up to
  210 ps, `trk_data` and `trk_valid` up to 139 ps and `tdo` 62 ps worse than sign-off, and the HD
  engine's status outputs 56.5 ps worse for hold (the same cause as the standard's, below).
- At outputs whose budgets count from a register's clock arrival, the router's timer takes that
  register's early arrival for setup and its late one for hold, with credit for the clock tree that
  it shares with the launching register, and sign-off the other way round with none; no setting of
  the router's timer makes them equal. In S23's correlation the flow reads the top's scan outputs
  136 to 209 ps worse than sign-off at setup, its track outputs 182 ps and `tdo` 79 ps, and the
  engine's track and status outputs 44 ps worse at hold (review row P4). The flow's side is always the worse,
  so its repairs keep that difference as margin there, and the top's ECO keeps 70 ps of setup
  margin for them, since the project's flat timing runs in the router's timer too (row P9).
- The router's timer takes two inputs of one gate that carry one signal as switching together and
  shortens the gate's early delay; the hand-off's views switch this off, the layout stages do not
  (set in every stage, it cost the engine 1,754 um² at its clock tree stage), so the flow reads a
  few hold paths up to 8.5 ps worse than sign-off (record R27).
- The router's power recovery takes every step back when one end ends under its margin, even by a
  picosecond; the engine's ECO runs it before its repair rounds and again 10 ps higher when a pass
  keeps nothing (in S23 the pass at 0.21 ns kept nothing and the pass at 0.22 ns kept 1,218
  resizes), so the slack that it gives back depends on where a pass happens to end.
- With the scan hops short, a scan input sits beside its driver and needs hold delay where the
  clock reaches it later; the top's hold repairs pad no end that meets the margin (without that,
  the top's hold cells quadrupled, run S22), the engine's keep the router's default (without it its
  hold ended at +0.052 ns, run AE9). A scan order that follows the clock tree's leaves, which would
  need less hold delay, was not tried.
- The placement's wire values stay the platform's: on the 200 worst routed setup ends the engine's
  clock tree stage now reads -0.261 to +0.088 ns from routing, 0.164 ns worse on average (S20: 0.453
  to 1.572 ns better, from the scan hops), but no single factor for the estimates held from one
  layout to the next (on the worst paths' nets the extracted capacitance was 1.109 times the
  estimate in run AE4 and 0.893 times in run D3; record R28). At the top a few ends across the
  spine read up to 2.088 ns better at the clock tree stage than routed (S23); the top's route stage
  repairs setup on the global routes, which see those detours.
- The top's cell area moves by thousands of um² between builds that differ only in the engine's
  views (runs D4 and S22, whose engines differ only in the ECO's power recovery: 479,731 and
  490,576 um² after the top's ECO); release 1.8's figure is that of one such build, S23.
- Flat timing through the hierarchy runs in the router's timer, not in sign-off's: running the flat
  script in OpenSTA failed on this hierarchy (OpenROAD's timer reports the engines' port nets as
  partly annotated, and the stand-alone timer stopped with a segmentation fault; record R27).
- The clock gates' branches put a gate and its own branch into most register paths of the tree;
  at release 1.8 the core clock's insertion delay through the hierarchy is 3.540 to 3.937 ns at the
  slow corner and its skew 0.397 ns (0.362 ns in release 1.7), the engines' registers over 0.235 ns
  and the spine's up to 0.045 ns before them, within the limits and shares.
- The engine's margin is set by its fit lane's adder (in S30 `stage[2]` to `sum_x[20]`, 38 cells
  between the registers, +0.247 ns at sign-off); its start's clock to output takes 0.40 ns into 20 fF, and no repair of a stage
  shortens the lane's arithmetic further without area.
- Both levels are larger than planned: the engine at 27,766 cells against 17,000 and the top's own
  logic at 13,420 against 13,000, so the block places about 160,000 function cells (fill, decap and
  spare cells aside) against the planned 81,000. The specification's size section gives the counts
  by unit.
- Power savings not taken in releases 1.5 and 1.6, since the targets were met: the generator windows' gates
  on their exact moves (about 1.2 mW an engine), clock buffer sizes, and sizing that timing does not
  need (record R25).
- What remains of the testbenches' reset (release 1.6, record R26): no coverage exclusion is left
  at either level. Sign-off allows twelve runs a testbench, so the engine's reset in the middle of
  work is a phase of its overflow run (`reset=mid`) and the top's resets during memory BIST and
  test access scans are phases of its `mbist` test, which one run makes after its `resets` and
  `sweep` tests. The engine's mutant of the box stage's `box_x_high` without its reset survives,
  since the register is always loaded again before it is read; the top's mutant of the BIST start
  synchronizer's second flop without its reset, which sign-off sets aside, differs only when
  `core_clk` stops for a whole core reset, which no run does. Of the lines and branches that no run
  reaches, three (a slicer arm, a track buffer arm and a walk arm of the generator) were not
  analysed for whether an input reaches them.
- One control mutant of the top, the window gate's enable with its reads-in-flight term stuck at 1,
  changes only power; sign-off's proof did not end in its time, so it counts as a survivor (27 of
  30 and 19 of 20 pass).
- The grid model reads each rail as its bare 0.44 um band, about 16% more resistive than the drawn
  rail with the cells' fingers, and spreads each memory's current over its pins. Its engine drop
  differs from sign-off's by +34.3% (VDD) and +53.9% (VSS), under 0.1 mV; release 1.4 named the
  router's solver's links under the cells as the cause, and the difference was not traced again.
  Against the router's solver the model agrees by class, not within 1% at each place (record R24).
- The decap capacitance is simulated from the kit's transistor netlist without the well junction
  and wiring; the spare flops are held in reset with their clock tied low, so a change that uses one
  connects both.
- One top mutant that an input reaches (the slicer's flag of the newer slice stuck low, which closes
  a slice a cycle late) is caught by `make close-rule`, which asserts the interface page's close rule,
  but sign-off counts it a survivor, since its bench may not look inside the design. The score passes
  without it (27 of 30).
- Sign-off's DRC did not check metal density (the kit's density rules need fill, which the block
  leaves to the chip). The integration notes list what `make handoff-check` leaves out.
- `make signoff`'s summary (`build/signoff/summary.rst`) lists the expected failures of the
  spoiled correlation tables among its rows as FAIL; the target itself passes only when each spoil
  is caught.
- `make signoff` of release 1.2 needs the repository's history, since it rebuilds release 1.1 from
  its commit.

RTL freeze: the RTL was frozen at commit 4679a4b. Two changes came after it: the candidate store's
chunk link table sized to the 36 chunks a slice can use, from the layout review's finding C1, and
revision 2 of the test access port (release 1.2). Releases 1.3 and 1.4 changed no RTL. Release 1.5
added the clock gates, each for a register group that part 1 of record R25 names, and release 1.6
the merger's bank owners' gate, which that plan gave them. Releases 1.7 and 1.8 changed no RTL. A later RTL change
needs a reason from a report, a review or a failing test: the top level's mend after release 1.8
(rows M1 to M3) changed the top level alone, each defect with a run that failed before it.

## Building the hand-off

```
make -j2 signoff      # both levels from the sources to GDS, sign-off of each, the project's checks
make handoff          # the views for the chip from sign-off's parasitics, in build/handoff, after make signoff
make handoff-check    # reads the hand-off as the chip would and compares its views
make -j2 release-signoff   # signoff run --release of both levels on the same layouts
make macro-pair-drc   # the kit's main deck and extra rules between macros within 20 um, both levels (in make signoff)
make pictures         # the layout pictures in doc/images, after make signoff
make grid-place-picture    # the router's grid solver's pieces at the north VSS tap, decap cells in and out
make power-report     # where the power goes, from sign-off's folders (SIGNOFF_OUT), in build/power-report
make engine-power-stages top-power-stages   # each level's power at placement and after the clock tree
make repair-edits stage-slacks hold-cells scan-hops unit-area   # where the area goes, in build/
```

`build/handoff` then holds the top's GDS with the four engines and 18 macros merged, the LEF
abstracts and Liberty at slow, typical and fast of the top and of the engine, both netlists, each
level's SPEF at slow, typical and fast as sign-off extracted it, the top's DEF, the written constraints of each mode with
their sources, both pin orders, the grid description and the list of spare cells. A release run is
made from a clean clone in a folder beside the locked limits, as the working tree is, so that
sign-off's `lock` item compares them. [doc/integration.rst](doc/integration.rst) says what each is
and what the chip must provide.

## Tools

The project needs these installed tools:

- `signoff`, the project's sign-off. Only its `SIGNOFF PASS` verdict counts as signed off.
- Synthesis, the router, the simulator and equivalence, named with their versions and commands in
  [tools/README.rst](tools/README.rst).
- OpenROAD (`openroad`) for the flow's extraction of the routed wires, the layout pictures, the
  power report and stage readings, and the power-grid analysis's inputs, KLayout's Python module for the GDS stream, KLayout
  (`klayout`) to run the kit's DRC decks in `make macro-pair-drc`, Verilator, Yosys,
  Python 3 with NumPy and SciPy (`pip install scipy`, for the grid model of `make signoff`) and GNU
  make.
- The IHP SG13G2 kit in `$PDK_ROOT` and OpenROAD-flow-scripts' IHP SG13G2 platform in `$FLOW_HOME`.

## Test command

```
make ci
```

It runs at both levels the sign-off checks of the locked limits, design description, testbenches,
mutants and coverage (`make ci-function`), the check of memory reads that no output uses
(`make unused-reads`), the slice close rule at the engines' close ports (`make close-rule`), the
engine's flow through placement with its equivalence and floorplan check (`make flow-check`), the
floorplan check seen to stop on a denser and a looser copy of the engine's netlist (`make
floorplan-check-spoiled`), and an early sign-off of the placed engine and the synthesized top (`make
ci-early`). It then runs `ci-function`, `flow-check` and `ci-early` of the HD levels
(`PRODUCT=hd`). `.ci/run` installs what is missing and calls it.

`make signoff` builds both levels from the sources to GDS, runs the sign-off of each, and then the
project's own checks, and writes `build/signoff/summary.rst`. `make handoff` collects the views for
the chip. Build output goes to `build/`.

## Layout of the repository

| Folder | Holds |
|---|---|
| `doc/` | specification, interface, integration notes, design review table, pictures |
| `rtl/` | SystemVerilog: `common/` (synchronizers, clock gate, memory wrappers, BIST collar), `engine/`, `top/` |
| `model/` | reference model and case generator |
| `tests/cases/` | cases written by the model, with their format |
| `tb/` | testbenches of the standard levels |
| `tb_hd/` | testbenches of the HD levels |
| `constraints/` | SDC by level and mode, both products |
| `flow/` | layout scripts by level (an HD level keeps only the scripts that differ) and the shared flow library |
| `scripts/` | the project's own checks, the GDS stream, pin order and layout picture |
| `signoff/` | sign-off configurations and the locked limits |
| `tools/` | tool includes, synthesis script, versions |
| `eco/` | release 1.2's metal-only patch and the scripts that applied it, which run at commit ca0ad02 (`eco/README.rst`); no build or CI step reads them |
| `runs/` | table and records of the runs, and the sign-off record `runs/signoff.csv` |
