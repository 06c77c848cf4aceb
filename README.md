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

## Release 1.1

Release 1.1 is commit fbd6ea3. It changes the layout only: both levels now hold spare cells for
metal-only changes and decap cells in their rows, and the core clock's skew through the hierarchy is
shared between the levels, with the engines' clocks centred on the spine's. From a clean checkout of
it in a folder beside the locked limits, with an empty build folder and HOME unset, `make signoff`
(run S7) built both levels from the sources to GDS and both end `SIGNOFF PASS`, the locked limits'
check included; `signoff run --release` of both levels on the same layouts (run L2) passed too, with
nothing open; and `make handoff` with its agreement checks (run H2) built and checked the views for
the chip, the spare list among them. Later commits change documents and records, and the sign-off
summary's count of tie cells, but no layout. Record R21 in [runs/](runs/README.rst) holds the runs.

**Status: signed off.** Both levels pass every check of sign-off, with nothing pending, and every
project check passes. What sign-off does not judge, and what is open, is listed under *Open* below.

| `trk_engine`, 1,370.88 um square | `bracken_trk`, 3,427.2 x 2,855.16 um |
|---|---|
| ![finished engine](doc/images/trk_engine.png) | ![finished top](doc/images/bracken_trk.png) |

The pictures are drawn by `make pictures` (run H2) from the finished layouts of run S7: macro and
block outlines with their instance names, and the placed logic cells shaded, without routing, decap
cells or supply straps. The engine's four macros stand on its west edge with its pins on the spine
side; the top places the four engines around a spine that holds its own logic and its two macros.
The supply grid of each level is drawn alone in `doc/images/trk_engine_grid.png` and
`doc/images/bracken_trk_grid.png`.

## Release 1.0

Release 1.0 is commit f35f395, and builds from its own checkout as before. From a clean checkout of
it, `make signoff` (run S5) built both levels and both end `SIGNOFF PASS`; `signoff run --release`
(run L1) passed with nothing open, its locked limits' check not applicable there since that checkout
had no locked limits beside it; and `make handoff` with its agreement checks (run H1) built the views.
Record R20 holds the three runs. Release 1.1 differs from it in the layout alone.

## Targets and measured figures

Every figure names the run that made it; [runs/README.rst](runs/README.rst) holds the runs and their
records. S7 is the clean `make signoff` of commit fbd6ea3 and H2 its hand-off (record R21); S5 is
release 1.0's (record R20). F3 is the engine's bench and mutants on the RTL of the sized chunk table,
K1 the top's runs against the slice close rule.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| engine time per slice, design occupancy | at most 2,236 cycles | 2,154 (workload) | S7 | met |
| block slice interval | at most 559 cycles | 492 | S7 | met |
| last hit in to last track out | at most 2,336 cycles | 2,099 | S7 | met |
| fit lanes per engine | 1 to 3 | 1 | S7 | set |
| engine setup and hold, every mode and corner, sign-off | no violation | setup +0.041 ns, hold +0.077 ns | S7 | met |
| top setup and hold, every mode and corner, sign-off | no violation | setup +0.669 ns, hold +0.084 ns | S7 | met |
| flat setup and hold across the hierarchy | no violation | setup +0.338 ns (func, slow), hold +0.087 ns (fast) | S7 | met |
| core clock insertion delay through the hierarchy | at most 5.1 ns | 3.424 ns (slow), 2.196 ns (typical), 1.474 ns (fast) | S7 | met; 71 ps later than S5 at slow |
| core clock skew through the hierarchy | at most 0.6 ns, at least 60 ps kept | 0.239 ns (slow), 0.154 ns (typical), 0.110 ns (fast) | S7 | met, 361 ps kept |
| static IR drop at 1.25 times peak power, engine plus top | at most 2% | 0.753% (VDD), 0.847% (VSS) | S7 | met |
| strap and via current density at 1.25 times peak power, decap cells out of the solver | below 70% of the LEF's DC limit | 35.4% (top, VSS) | S7 | met |
| TopMetal2 wide-line spacing (TM2.bR) | at least 5 um | 6.0 um | S7 | met |
| scan shift through every chain, final netlists | every chain | 4 engine and 8 top chains | S7 | met |
| four-state run, control outputs after reset | never unknown | none unknown | S7 | met |
| memory BIST with one read bit stuck, final netlists | only that macro fails | macro 9 fails, 17 pass | S7 | met |
| memory BIST and test access port with the layouts' delays, slow and fast | pass, no timing check violated | 4 of 4 runs | S7 | met |
| slice close at the engines' close ports, as the interface page states | every slice | 387 slices in 11 runs | S7, K1 | met |
| engine mutants caught | at least 85% | 27 of 30 (90%) | S7 | met |
| top mutants caught | at least 85% | 26 of 30 (86.7%) | S7 | met |
| memory reads of the surviving memory mutants reach no output | every testbench run | 12 engine and 11 top runs equal | S7 | met |
| RTL line and branch coverage | at least 90% | passed at both levels | S7 | met |
| DRC, the kit's deck with its extra rules, density rules aside | no marker | none at both levels | S7 | met |
| LVS of each level's GDS against its layout database, the SRAM macros (and at the top the engines) as black boxes | every pin and port on its net | clean at both levels | S7 | met |
| antennas, routing rules, opens and shorts | no violation | none at both levels | S7 | met |
| clock-domain crossings in `func` and `mbist` (`shift` not searched) | each of a listed scheme, with its structure | clean at both levels | S7 | met |
| final netlist against the synthesized netlist | proved at every point | proved at both levels | S7 | met |
| final netlist against the RTL | proved, or random runs where the proof is incomplete | passed at both levels; 190 of the engine's 18,348 points rest on random runs | S7 | met |
| gate-level runs: every testbench run on the synthesized and final netlists, without delays | every run passes | passed at both levels | S7 | met |
| static IR drop at workload power, sign-off | engine 0.6%, top 1.0% | engine 0.041%, top 0.657% | S7 | met |
| die area, locked outline | engine at most 1,898,000 um², top at most 9,880,000 um² | 1,879,312 and 9,785,204 um² | S7 | met |
| hand-off views against the netlists with their wires | at most 10 ps optimistic, 50 ps pessimistic | 2.0 ps and 33.1 ps (top, slow) | H2 | met |
| spare cells for metal-only changes | about 1% of each level's logic cells | engine 304 (1.01%), top 208 (0.99%), tie cells apart | S7 | met |
| decoupling capacitance, decap cells | none | engine 1,762.4 pF each, top's own rows 2,439.5 pF, 9,489 pF in all | S7 | measured |
| power at the workload | none | engine 34.8 mW, top with four engines 173.1 mW | S7 | measured |
| engine size at synthesis | planned about 17,000 cells | 30,167 cells | S7 | over plan |
| top's own logic at synthesis | planned about 13,000 cells | 21,041 cells | S7 | over plan |

Cell counts and areas count the spares apart: placed, the engine has 37,857 function cells of
672,901 um² and 380 spare and tie cells of 5,240 um²; the top 28,703 of 536,406 um² and 260 of
3,585 um² (sign-off's placed counts, 38,237 and 28,963, and cell areas, 678,141 and 539,991 um², hold
both; decap and filler cells are in neither).

Sign-off's own notes in run S7 qualify these figures; the integration notes, section *Estimated or
unchecked*, say what stands in for each part left out:

- Final netlist against the RTL: in the engine, 190 of 18,348 compare points (192 in run S5), those
  of the fit lane's squares and of the candidate store's read chunk, are not proved; they rest on
  64 random runs of 20,000 cycles.
- LVS: the SRAM macros' pins are compared, their inside is not. At the top, each engine is a black
  box that the engine's own run passed on the same GDS.
- Crossings: `shift` only shifts the scan chains, and sign-off did not search it.
- Power at the workload, engine 34.8 mW and top 173.1 mW: glitches are not counted, since the
  activity comes from a run without cell delays.
- Engine and top setup and hold, sign-off, at the slow and fast corners: the wire capacitance is
  the nominal extraction times 1.12 and 0.88, not extracted at the corners. The flat timing,
  insertion delay and skew rows read the nominal wires, unscaled, at every corner.
- DRC: the kit's density rules were not run; they need fill, which the block leaves to the chip.

## What is closed and what is open

Closed:

- The specification, interface page and integration notes (`doc/`), with the review table of the
  design review's findings R1 to R12, the second review's cases S1 to S6, the layout review's
  findings C1 to C6 and release 1.0's review findings Q1 to Q3.
- The bit-accurate reference model (`model/`) and the cases it writes (`tests/cases/`).
- The whole RTL at full size (`rtl/`), and self-checking testbenches (`tb/`) that pass every run.
- Constraints by level and mode (`constraints/`): `func`, `shift`, and `mbist` with the memory BIST
  select held at its value in each mode; and the layout flow (`flow/`) of both levels to GDS.
- Spare cells in both levels (38 clusters of eight gates in the engine, 26 in the top, about 1% of
  each level's logic), listed in the hand-off for metal-only changes; decap cells in every row gap
  that holds one, 9,489 pF in the block at the typical corner.
- The core clock's skew through the hierarchy, 0.239 ns at the slow corner against 0.6 ns, with the
  budget shared between the levels in the specification (finding Q1).
- Sign-off of both levels in every mode and corner: `SIGNOFF PASS` at both, the locked limits'
  check included (run S7), and the release bars with nothing open (run L2).
- The project's own checks of the finished levels (run S7), and memory BIST and the test access port
  run on the final netlists with the layouts' delays at the slow and fast corners.
- The hand-off views, built by `make handoff` and checked against each other by `make
  handoff-check` (run H2).
- Sign-off's LVS step stops with signal 11 when HOME is unset or empty; the Makefile then sets HOME
  to a folder of its own under `build/`, so `make signoff` runs as a new user would run it.

Open:

- Both levels are larger than planned: the engine at 30,167 cells against 17,000, the top's own
  logic at 21,041 against 13,000, so the block places about 180,000 function cells (fill, decap and
  spare cells aside) against the planned 81,000. The specification's size section gives the counts by
  unit.
- The core clock's insertion delay at the slow corner is 3.424 ns, 71 ps later than release 1.0's
  3.353 ns (limit 5.1 ns): the top's own tree came out later on the new placement, and the engines'
  registers, delayed to centre on the spine's, end inside the spine's range. Finding Q1 asked for
  no insertion delay given back; this much was.
- The engine's sign-off setup slack is +0.041 ns, against +0.145 ns in release 1.0: the spares and
  decap cells moved the placement, and the flow's repairs, which now keep 0.3 ns in the flow's own
  reading, leave that much at sign-off's slow corner with 1.12 times the wire load.
- The project's IR check leaves the decap cells out of the grid solver: with them in, the solver
  read 88.9% of the via limit at one via stack next to the north VSS tap, against 35.4% without them,
  from their pin shapes counted beside the rails (record R21). Sign-off's own IR check keeps them.
- The decap capacitance is simulated from the kit's transistor netlist without the well junction
  and wiring; the spare flops are held in reset with their clock tied low, so a change that uses one
  connects both.
- One top mutant that an input reaches (the slicer's flag of the newer slice stuck low, which closes
  a slice a cycle late) is caught by `make close-rule`, which asserts the interface page's close rule,
  but sign-off counts it a survivor, since its bench may not look inside the design. The score passes
  without it (26 of 30).
- The current-density check reads the technology LEF's via limits in mA per um² of cut, as the LEF
  standard defines cut layers; read per cut, every via has a far larger margin.
- Sign-off's DRC did not check metal density (the kit's density rules need fill, which the block
  leaves to the chip). `make handoff-check` compares the views at the slow and fast corners, not the
  typical one; the integration notes list what it leaves out. The memory BIST and test access port
  runs with delays are at the slow and fast corners only.

RTL freeze: the RTL was frozen at commit 4679a4b; the one change after it, the candidate store's
chunk link table sized to the 36 chunks a slice can use, came from the layout review's finding C1.
A later RTL change needs a reason from a report, a review or a failing test.

## Building the hand-off

```
make -j2 signoff      # both levels from the sources to GDS, sign-off of each, the project's checks
make handoff          # the views for the chip, in build/handoff, with MANIFEST.csv
make handoff-check    # reads the hand-off as the chip would and compares its views
make -j2 release-signoff   # signoff run --release of both levels on the same layouts
```

`build/handoff` then holds the top's GDS with the four engines and 18 macros merged, the LEF
abstracts and Liberty at slow, typical and fast of the top and of the engine, both netlists and
SPEF, the top's DEF, the written constraints of each mode with their sources, both pin orders, the
grid description and the list of spare cells. A release run is made from a clean clone in a folder
beside the locked limits, as the working tree is, so that sign-off's `lock` item compares them. [doc/integration.rst](doc/integration.rst) says what each is and what the chip
must provide.

## Tools

The project needs these installed tools:

- `signoff`, the project's sign-off. Only its `SIGNOFF PASS` verdict counts as signed off.
- Synthesis, the router, the simulator and equivalence, named with their versions and commands in
  [tools/README.rst](tools/README.rst).
- OpenROAD (`openroad`) for the layout pictures and the power-grid analysis, KLayout's Python module
  for the GDS stream, Verilator, Yosys, Python 3 and GNU make.
- The IHP SG13G2 kit in `$PDK_ROOT` and OpenROAD-flow-scripts' IHP SG13G2 platform in `$FLOW_HOME`.

## Test command

```
make ci
```

It runs at both levels the sign-off checks of the locked limits, design description, testbenches,
mutants and coverage (`make ci-function`), the check of memory reads that no output uses
(`make unused-reads`), the slice close rule at the engines' close ports (`make close-rule`), the
engine's flow through placement with its equivalence
and floorplan check (`make flow-check`), and an early sign-off of the placed engine and the
synthesized top (`make ci-early`). `.ci/run` installs what is missing and calls it.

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
| `tb/` | testbenches |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts by level and the shared flow library |
| `scripts/` | the project's own checks, the GDS stream, pin order and layout picture |
| `signoff/` | sign-off configurations and the locked limits |
| `tools/` | tool includes, synthesis script, versions |
| `runs/` | table and records of the runs, and the sign-off record `runs/signoff.csv` |
