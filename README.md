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

**Status: not signed off.** Both levels are synthesized and placed; no level has a clock tree,
routing, GDS or full sign-off run yet. The tables below say what is closed and what is open.

| Placed `trk_engine` (run P2) | Placed `bracken_trk` (run P2) |
|---|---|
| ![placed engine](doc/images/trk_engine_placed.png) | ![placed top](doc/images/bracken_trk_placed.png) |

The pictures are drawn by `make pictures` from the placement run P2 of commit a2aec71 (the engine is
1,377.6 um square with its four macros on the west edge; the top is 3,444.0 x 2,868.6 um with the four
engines around a spine that holds the top's logic and its two macros).

## Targets and measured figures

Every figure names the run that made it; [runs/README.rst](runs/README.rst) holds the runs.
Run P2 is the placement of both levels at commit a2aec71; run F1 is `make ci-function` at the same
RTL.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| engine time per slice, design occupancy | at most 2,236 cycles | 2,154 (workload), 2,174 (late case) | F1 | met |
| block slice interval | at most 559 cycles | 492 | F1 | met |
| last hit in to last track out | at most 2,336 cycles | 2,099 | F1 | met |
| fit lanes per engine | 1 to 3 | 1 | F1 | set |
| placed setup WNS, slow corner, engine | no worse than -0.42 ns | -0.229 ns (TNS -0.807 ns) | P2 | met |
| placed setup WNS, slow corner, top | no worse than -0.42 ns | -0.200 ns (TNS -0.520 ns) | P2 | met |
| engine synthesis size | planned about 17,000 cells | 30,599 cells | P2 | over plan |
| top's own logic, synthesis size | planned about 13,000 cells | 21,252 cells | P2 | over plan |
| engine mutants caught | at least 85% | 25 of 30 (83%) | F1 | open |
| top mutants caught | at least 85% | 24 of 30 (80%) | F1 | open |
| placed engine equal to its RTL | proved | proved | P2 | met |
| setup and hold at sign-off, every mode and corner | no violation | not measured | none | open |
| clock insertion delay and skew | 5.1 ns and 0.6 ns | not measured | none | open |
| static IR drop at 1.25 times peak power | 2% | not measured | none | open |
| DRC, LVS, antenna | clean | not measured | none | open |

## What is closed and what is open

Closed:

- The specification, interface page and integration notes (`doc/`), with the review table of the
  design review's findings R1 to R12 and the second review's cases S1 to S6.
- The bit-accurate reference model (`model/`) and the cases it writes (`tests/cases/`).
- The whole RTL at full size (`rtl/`), and two self-checking testbenches (`tb/`) that pass every run,
  with the budget figures above.
- Constraints by level and mode (`constraints/`), and the layout flow (`flow/`) through placement at
  both levels, with scan chains stitched by location, the first power grid and the floorplan and scan
  check (`scripts/floorplan_check.py`).
- Equivalence of the placed engine with its RTL.

Open:

- Mutant scores at both levels are under 85%. The survivors change no output that any input can reach
  and are listed with their reasons in `tb/pending`.
- Both levels are larger than planned: the engine at about 30,600 cells against 17,000, the top's
  own logic at about 21,300 against 13,000. The specification's size section gives the counts by unit.
- Clock trees, routing, fill, GDS, the engine's routed views, flat timing across the hierarchy, the
  scan shift simulation, clock insertion and skew, static IR drop and current density, and a full
  sign-off run at each level. The clock-tree, routing and ECO scripts exist for both levels but have
  not been run to a routed database.
- Coverage and the RTL freeze.
- The memory BIST mode is constrained at the functional clock, as `func` is.

## Tools

The project needs these installed tools:

- `signoff`, the project's sign-off. Only its `SIGNOFF PASS` verdict counts as signed off.
- Synthesis, the router, the simulator and equivalence, named with their versions and commands in
  [tools/README.rst](tools/README.rst).
- OpenROAD (`openroad`) for the layout pictures, Verilator, Yosys, Python 3 and GNU make.
- The IHP SG13G2 kit in `$PDK_ROOT` and OpenROAD-flow-scripts' IHP SG13G2 platform in `$FLOW_HOME`.

## Test command

```
make ci
```

It runs at both levels the sign-off checks of the locked limits, design description, testbenches
and mutants (`make ci-function`), the engine's flow through placement with its equivalence and
floorplan check (`make flow-check`), and an early sign-off of the placed engine and the synthesized
top (`make ci-early`). `.ci/run` installs what is missing and calls it.

Other targets: `make engine-place`, `make top-place`, `make engine-views`, `make engine-equiv`,
`make floorplan-check-top` and `make pictures`. Build output goes to `build/`.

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
| `scripts/` | floorplan and scan check, layout picture |
| `signoff/` | sign-off configurations and the locked limits |
| `tools/` | tool include, synthesis script, versions |
| `runs/` | table and records of the runs that decided something |
