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

## Release 1.0

Release 1.0 is commit f35f395. From a clean checkout of it, with an empty build folder, `make
signoff` (run S5) built both levels from the sources to GDS and both end `SIGNOFF PASS`; `signoff
run --release` of both levels on the same layouts (run L1) passed too, with nothing open; and `make handoff` with its
agreement checks (run H1) built and checked the views for the chip. Later commits change documents
and records only. Record R20 in [runs/](runs/README.rst) holds the three runs.

**Status: signed off.** Both levels pass every check of sign-off, with nothing pending, and every
project check passes. What sign-off does not judge, and what is met with no room, is listed under
*Open* below.

| `trk_engine`, 1,370.88 um square | `bracken_trk`, 3,427.2 x 2,855.16 um |
|---|---|
| ![finished engine](doc/images/trk_engine.png) | ![finished top](doc/images/bracken_trk.png) |

The pictures are drawn by `make pictures` (run H1) from the finished layouts of run S5: macro and
block outlines with their instance names, and the placed logic cells shaded, without routing or
supply straps. The engine's four macros stand on its west edge with its pins on the spine side; the
top places the four engines around a spine that holds its own logic and its two macros. The supply
grid of each level is drawn alone in `doc/images/trk_engine_grid.png` and
`doc/images/bracken_trk_grid.png`.

## Targets and measured figures

Every figure names the run that made it; [runs/README.rst](runs/README.rst) holds the runs and their
records. S5 is the clean `make signoff` of commit f35f395 (record R20). F3 is the engine's bench and
mutants on the RTL of the sized chunk table, K1 the top's runs against the slice close rule.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| engine time per slice, design occupancy | at most 2,236 cycles | 2,154 (workload) | S5 | met |
| block slice interval | at most 559 cycles | 492 | S5 | met |
| last hit in to last track out | at most 2,336 cycles | 2,099 | S5 | met |
| fit lanes per engine | 1 to 3 | 1 | S5 | set |
| engine setup and hold, every mode and corner, sign-off | no violation | setup +0.145 ns, hold +0.051 ns | S5 | met |
| top setup and hold, every mode and corner, sign-off | no violation | setup +0.105 ns, hold +0.071 ns | S5 | met |
| flat setup and hold across the hierarchy | no violation | setup +0.319 ns (func, slow), hold +0.083 ns (fast) | S5 | met |
| core clock insertion delay through the hierarchy | at most 5.1 ns | 3.353 ns (slow), 2.149 ns (typical), 1.438 ns (fast) | S5 | met |
| core clock skew through the hierarchy | at most 0.6 ns | 0.598 ns (slow), 0.367 ns (typical), 0.229 ns (fast) | S5 | met, 2 ps to spare |
| static IR drop at 1.25 times peak power, engine plus top | at most 2% | 0.738% (VDD), 0.849% (VSS) | S5 | met |
| strap and via current density at 1.25 times peak power | below 70% of the LEF's DC limit | 35.3% (top, VSS) | S5 | met |
| TopMetal2 wide-line spacing (TM2.bR) | at least 5 um | 6.0 um | S5 | met |
| scan shift through every chain, final netlists | every chain | 4 engine and 8 top chains | S5 | met |
| four-state run, control outputs after reset | never unknown | none unknown | S5 | met |
| memory BIST with one read bit stuck, final netlists | only that macro fails | macro 9 fails, 17 pass | S5 | met |
| memory BIST and test access port with the layouts' delays, slow and fast | pass, no timing check violated | 4 of 4 runs | S5 | met |
| slice close at the engines' close ports, as the interface page states | every slice | 387 slices in 11 runs | S5, K1 | met |
| engine mutants caught | at least 85% | 27 of 30 (90%) | S5 | met |
| top mutants caught | at least 85% | 26 of 30 (86.7%) | S5 | met |
| memory reads of the surviving memory mutants reach no output | every testbench run | 12 engine and 11 top runs equal | S5 | met |
| RTL line and branch coverage | at least 90% | passed at both levels | S5 | met |
| DRC, the kit's deck with its extra rules, density rules aside | no marker | none at both levels | S5 | met |
| LVS of each level's GDS against its layout database, the SRAM macros (and at the top the engines) as black boxes | every pin and port on its net | clean at both levels | S5 | met |
| antennas, routing rules, opens and shorts | no violation | none at both levels | S5 | met |
| clock-domain crossings in `func` and `mbist` (`shift` not searched) | each of a listed scheme, with its structure | clean at both levels | S5 | met |
| final netlist against the synthesized netlist | proved at every point | proved at both levels | S5 | met |
| final netlist against the RTL | proved, or random runs where the proof is incomplete | passed at both levels; some engine points rest on random runs | S5 | met |
| gate-level runs: every testbench run on the synthesized and final netlists, without delays | every run passes | passed at both levels | S5 | met |
| static IR drop at workload power, sign-off | engine 0.6%, top 1.0% | engine 0.029%, top 0.641% | S5 | met |
| die area, locked outline | engine at most 1,898,000 um², top at most 9,880,000 um² | 1,879,312 and 9,785,204 um² | S5 | met |
| hand-off views against the netlists with their wires | at most 10 ps optimistic, 50 ps pessimistic | 3.1 ps and 39.2 ps (top, slow) | H1 | met |
| power at the workload | none | engine 34.4 mW, top with four engines 171.6 mW | S5 | measured |
| engine size at synthesis | planned about 17,000 cells | 30,167 cells | S5 | over plan |
| top's own logic at synthesis | planned about 13,000 cells | 21,029 cells | S5 | over plan |

Sign-off's own notes in run S5 qualify these figures; the integration notes, section *Estimated or
unchecked*, say what stands in for each part left out:

- Final netlist against the RTL: in the engine, the compare points of the fit lane's squares and of
  the candidate store's read chunk are not proved; they rest on 64 random runs of 20,000 cycles.
- LVS: the SRAM macros' pins are compared, their inside is not. At the top, each engine is a black
  box that the engine's own run passed on the same GDS.
- Crossings: `shift` only shifts the scan chains, and sign-off did not search it.
- Power at the workload, engine 34.4 mW and top 171.6 mW: glitches are not counted, since the
  activity comes from a run without cell delays.
- Engine and top setup and hold, sign-off, at the slow and fast corners: the wire capacitance is
  the nominal extraction times 1.12 and 0.88, not extracted at the corners. The flat timing,
  insertion delay and skew rows read the nominal wires, unscaled, at every corner.
- DRC: the kit's density rules were not run; they need fill, which the block leaves to the chip.

## What is closed and what is open

Closed:

- The specification, interface page and integration notes (`doc/`), with the review table of the
  design review's findings R1 to R12, the second review's cases S1 to S6 and the layout review's
  findings C1 to C6.
- The bit-accurate reference model (`model/`) and the cases it writes (`tests/cases/`).
- The whole RTL at full size (`rtl/`), and self-checking testbenches (`tb/`) that pass every run.
- Constraints by level and mode (`constraints/`): `func`, `shift`, and `mbist` with the memory BIST
  select held at its value in each mode; and the layout flow (`flow/`) of both levels to GDS.
- Sign-off of both levels in every mode and corner: `SIGNOFF PASS` at both (run S5).
- The project's own checks of the finished levels (run S5), and memory BIST and the test access port
  run on the final netlists with the layouts' delays at the slow and fast corners.
- The hand-off views, built by `make handoff` and checked against each other by `make
  handoff-check` (run H1).
- Sign-off's LVS step stops with signal 11 when HOME is unset or empty; the Makefile then sets HOME
  to a folder of its own under `build/`, so `make signoff` runs as a new user would run it.

Open:

- Both levels are larger than planned: the engine at 30,167 cells against 17,000, the top's own
  logic at 21,029 against 13,000, so the block places about 182,000 cells (fill aside) against the
  planned 81,000. The specification's size section gives the counts by unit.
- The slow corner's clock skew through the hierarchy, 0.598 ns, is 2 ps inside its 0.6 ns limit.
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
SPEF, the top's DEF, the written constraints of each mode with their sources, both pin orders and
the grid description. [doc/integration.rst](doc/integration.rst) says what each is and what the chip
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
