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

**Status: not signed off.** Both levels are routed, repaired, streamed to GDS and run through the
full sign-off. Both levels end `SIGNOFF OPEN`: every check passes but the mutant score, which is
listed as open at each level (run S2), on a proof that stopped at sign-off's time limit. The tables below say what is closed and what is open.

| `trk_engine`, 1,377.6 um square | `bracken_trk`, 3,444.0 x 2,868.6 um |
|---|---|
| ![finished engine](doc/images/trk_engine.png) | ![finished top](doc/images/bracken_trk.png) |

The pictures are drawn by `make pictures` from the finished layouts of run S4 (commit 3840c5a): macro
and block outlines with their instance names, and the placed logic cells shaded, without routing or
supply straps. The engine's four macros stand on its west edge with its pins on the spine side; the
top places the four engines around a spine that holds its own logic and its two macros. The supply
grid of each level is drawn alone in `doc/images/trk_engine_grid.png` and
`doc/images/bracken_trk_grid.png`.

## Targets and measured figures

Every figure names the run that made it; [runs/README.rst](runs/README.rst) holds the runs and their
records. Run S2 is the sign-off of both levels and the project's own checks on the layouts of commit 3a1b0c3
(RTL of commit 4679a4b); run F1 is `make ci-function` on the same RTL, and run F2 the top's bench and
mutants at commit 3840c5a, after a bench check was added; run U1 is `make unused-reads` at commit
3297e2f. Run S4, `make signoff` with an empty build
folder at commit 3840c5a, rebuilt both levels and gave S2's verdicts and figures again. Run S3, `make signoff` on a
clean checkout of commit ba3128a, rebuilt both levels from the sources and gave the same verdicts and
figures (sign-off's record check held every recorded figure within 2%). S2 ran the top's DRC
without the kit's extra rules; run D1 ran them on the same top layout, with the engines as the black
boxes that their own DRC and LVS had passed, and the sign-off configuration now keeps them.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| engine time per slice, design occupancy | at most 2,236 cycles | 2,154 (workload), 2,174 (late case) | F1 | met |
| block slice interval | at most 559 cycles | 492 | F1 | met |
| last hit in to last track out | at most 2,336 cycles | 2,099 | F1 | met |
| fit lanes per engine | 1 to 3 | 1 | F1 | set |
| engine setup and hold, every mode and corner, sign-off | no violation | setup +0.326 ns, hold +0.069 ns | S2 | met |
| top setup and hold, every mode and corner, sign-off | no violation | setup +0.507 ns, hold +0.046 ns | S2 | met |
| flat setup and hold across the hierarchy | no violation | setup +0.150 ns (func, slow), hold +0.062 ns (fast) | S2 | met |
| core clock insertion delay through the hierarchy | at most 5.1 ns | 3.136 ns (slow), 2.017 ns (typical), 1.358 ns (fast) | S2 | met |
| core clock skew through the hierarchy | at most 0.6 ns | 0.470 ns (slow), 0.306 ns (typical), 0.210 ns (fast) | S2 | met |
| static IR drop at 1.25 times peak power, engine plus top | at most 2% | 1.148% (VDD), 0.966% (VSS) | S2 | met |
| strap and via current density at 1.25 times peak power | below 70% of the LEF's DC limit | 58.7% (top, Via1 stack) | S2 | met |
| TopMetal2 wide-line spacing (TM2.bR) | at least 5 um | 6.0 um | S2 | met |
| scan shift through every chain, final netlists | every chain | 4 engine and 8 top chains | S2 | met |
| four-state run, control outputs after reset | never unknown | 0 unknown of 900 (top), 0 of 400 (engine) | S2 | met |
| memory BIST with one read bit stuck, RTL and final netlists | only that macro fails | macro 9 fails, 17 pass | S2 layouts | met |
| engine mutants caught | at least 85% | 25 of 30 (83%) | S2 | open |
| top mutants caught | at least 85% | 25 of 30 (83%) | F2 | open |
| memory reads of the surviving memory mutants reach no output (stands in for sign-off's proof) | every testbench run | 10 engine and 11 top runs equal | U1 | met |
| RTL line and branch coverage | at least 90% | passed at both levels | S2 | met |
| DRC, LVS, antennas, routing, crossings, equivalence, gate-level runs | clean | clean at both levels | S2 | met |
| DRC of the top with the kit's extra rules | clean | clean | D1 | met |
| static IR drop at workload power, sign-off | engine 0.6%, top 1.0% | engine 0.04%, top 0.70% | S2 | met |
| power at the workload | none | engine 35.7 mW, top with four engines 176.4 mW | S2 | measured |
| engine size at synthesis | planned about 17,000 cells | 30,595 cells | S2 | over plan |
| top's own logic at synthesis | planned about 13,000 cells | 21,218 cells | S2 | over plan |

## What is closed and what is open

Closed:

- The specification, interface page and integration notes (`doc/`), with the review table of the
  design review's findings R1 to R12 and the second review's cases S1 to S6.
- The bit-accurate reference model (`model/`) and the cases it writes (`tests/cases/`).
- The whole RTL at full size (`rtl/`), and two self-checking testbenches (`tb/`) that pass every run.
- Constraints by level and mode (`constraints/`), and the layout flow (`flow/`) of both levels to
  GDS: floorplan, power grid, placement with scan stitched by location, clock trees, routing and an
  ECO stage that repairs the last limits, setup, hold and antennas on extracted parasitics.
- Sign-off of both levels in every mode and corner: every check passes but the mutant score (run
  S2). Memory BIST and the test access port pass their testbench runs on the final netlists (sign-off's
  gate-level runs, without delays).
- The project's own checks of the finished levels: scan shift, four-state runs, memory reads that
  no output uses, memory BIST with a stuck bit, flat timing, clock insertion and skew, IR drop and
  current density, TopMetal2 spacing.
- The hand-off views, built by `make handoff`.
- Sign-off's LVS step stops with signal 11 when HOME is unset or empty; the Makefile then sets HOME
  to a folder of its own under `build/`, so `make signoff` runs as a new user would run it.

Open:

- Mutant scores at both levels are under 85%: 25 of 30 at each, where 26 are needed. This item is
  open on the tool (`tool:` rows in `tb/pending`): at each level one survivor is a memory enable
  whose extra reads no output uses, which sign-off replaces once its proof ends, but the proof
  stopped at sign-off's time limit. The project's check `make unused-reads` stands in for it: every
  testbench run, repeated with those extra reads, changes every output as before (run U1). The other
  four survivors at each level change no output that any input can reach, except one at the top that
  only delays a slice's close by a cycle, which the specification does not fix; the rows list them.
- Both levels are larger than planned: the engine at about 30,600 cells against 17,000, the top's
  own logic at about 21,200 against 13,000, so the block places about 185,000 cells (fill aside)
  against the planned 81,000. The specification's size section gives the counts by unit.
- The current-density check reads the technology LEF's via limits in mA per um² of cut, as the LEF
  standard defines cut layers; read per cut, every via has a far larger margin.

RTL freeze: the RTL is frozen at commit 4679a4b. A later RTL change needs a reason from a report, a
review or a failing test.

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
(`make unused-reads`), the engine's flow through placement with its equivalence
and floorplan check (`make flow-check`), and an early sign-off of the placed engine and the
synthesized top (`make ci-early`). `.ci/run` installs what is missing and calls it.

`make signoff` builds both levels from the sources to GDS, runs the sign-off of each, and then the
project's own checks. `make handoff` collects the views for the chip. Build output goes to `build/`.

## Layout of the repository

| Folder | Holds |
|---|---|
| `doc/` | specification, interface, integration notes, design review table, pictures |
| `rtl/` | SystemVerilog: `common/` (synchronizers, clock gate, memory wrappers, BIST collar), `engine/`, `top/` |
| `model/` | reference model and case generator |
| `tests/cases/` | cases written by the model, with their format |
| `tb/` | testbenches and the list of open function items (`tb/pending`) |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts by level and the shared flow library |
| `scripts/` | the project's own checks, the GDS stream, pin order and layout picture |
| `signoff/` | sign-off configurations and the locked limits |
| `tools/` | tool includes, synthesis script, versions |
| `runs/` | table and records of the runs, and the sign-off record `runs/signoff.csv` |
