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

## Release 1.2

Release 1.2 is commit ca0ad02, revision 2 of the block. It changes the test access port alone:
`IDCODE` reads `0x2B7AC001` (version 2), and Capture-IR loads memory BIST done into bit 3 of the
instruction register, so test software can poll memory BIST by instruction scans (interface page,
*Test access port*). The change is made on metal alone. The top is release 1.1's layout, which make
rebuilds from release 1.1's own commit (fbd6ea3) in a folder of its own, with six spare gates of one
cluster rewired by the patch `eco/bracken_trk_revision_2.eco`; the engine is release 1.1's, built from
the present sources, which for the engine equal release 1.1's, and all four copies keep it. No cell
was added, removed, moved or resized. The masks that differ from release 1.1 are the revision's mask
set: Metal1, Via1, Metal2, Via2, Metal3, Via3 and Metal4.

From a clean checkout of ca0ad02 in a folder beside the locked limits, with an empty build folder and
HOME unset, `make signoff` (run S9) built release 1.1 from its commit, the revision and the engine,
and both levels end `SIGNOFF PASS`, the top with sign-off's `frozen` check holding the base layers,
placement, pins, ports, clock tree and the masks from Metal5 up to release 1.1's. `make handoff` with
its agreement checks (run H3) built and checked the views for the chip, and `signoff run --release`
of both levels on the same layouts (run L3) passed with nothing open. Later commits change documents,
records and pictures only. Record R22 in [runs/](runs/README.rst) holds the runs.

**Status: signed off.** Both levels pass every check of sign-off, with nothing pending, and every
project check passes. What sign-off does not judge, and what is open, is listed under *Open* below.

| `trk_engine`, 1,370.88 um square | `bracken_trk`, 3,427.2 x 2,855.16 um |
|---|---|
| ![finished engine](doc/images/trk_engine.png) | ![finished top](doc/images/bracken_trk.png) |

The pictures are drawn by `make pictures` (run H3) from the finished layouts of run S9: macro and
block outlines with their instance names, and the placed logic cells shaded, without routing, decap
cells or supply straps. The engine's four macros stand on its west edge with its pins on the spine
side; the top places the four engines around a spine that holds its own logic and its two macros.
The supply grid of each level is drawn alone in `doc/images/trk_engine_grid.png` and
`doc/images/bracken_trk_grid.png`. `doc/images/bracken_trk_revision_2.png` shows the revision's
region in the spine: the spares used (green), the three rewired registers (yellow), the test access
port's other cells (red), and the wires of the new nets (cyan) and of the nets the patch connects to
(magenta).

## Releases 1.1 and 1.0

Release 1.1 is commit fbd6ea3, revision 1 with spare cells and decap cells in both levels and the
core clock's skew shared between the levels. It builds from its own checkout; a build of it made by
release 1.2's make (run S9) equals, cell by cell and wire by wire, the build of its clean release run
S7, and release 1.2's engine equals both. Record R21 holds its runs S7, H2 and L2.

Release 1.0 is commit f35f395, revision 1 without spares. It builds from its own checkout to the
finished top (seen again during release 1.2's work). Record R20 holds its runs S5, H1 and L1.

## Targets and measured figures

Every figure names the run that made it; [runs/README.rst](runs/README.rst) holds the runs and their
records. S9 is the clean `make signoff` of commit ca0ad02 and H3 its hand-off (record R22); S7 is
release 1.1's (record R21) and S5 release 1.0's (record R20). F3 is the engine's bench and mutants on
the RTL of the sized chunk table, K1 the top's runs against the slice close rule.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| engine time per slice, design occupancy | at most 2,236 cycles | 2,154 (workload) | S9 | met |
| block slice interval | at most 559 cycles | 492 | S9 | met |
| last hit in to last track out | at most 2,336 cycles | 2,099 | S9 | met |
| fit lanes per engine | 1 to 3 | 1 | S9 | set |
| engine setup and hold, every mode and corner, sign-off | no violation | setup +0.041 ns, hold +0.077 ns | S9 | met |
| top setup and hold, every mode and corner, sign-off | no violation | setup +0.669 ns, hold +0.084 ns | S9 | met |
| flat setup and hold across the hierarchy | no violation | setup +0.338 ns (func, slow), hold +0.087 ns (fast) | S9 | met |
| core clock insertion delay through the hierarchy | at most 5.1 ns | 3.424 ns (slow), 2.196 ns (typical), 1.474 ns (fast) | S9 | met; as S7, 71 ps later than S5 at slow |
| core clock skew through the hierarchy | at most 0.6 ns, at least 60 ps kept | 0.239 ns (slow), 0.154 ns (typical), 0.110 ns (fast) | S9 | met, 361 ps kept |
| static IR drop at 1.25 times peak power, engine plus top | at most 2% | 0.753% (VDD), 0.847% (VSS) | S9 | met |
| strap and via current density at 1.25 times peak power, decap cells out of the solver | below 70% of the LEF's DC limit | 35.4% (top, VSS) | S9 | met |
| TopMetal2 wide-line spacing (TM2.bR) | at least 5 um | 6.0 um | S9 | met |
| scan shift through every chain, final netlists | every chain | 4 engine and 8 top chains | S9 | met |
| four-state run, control outputs after reset | never unknown | none unknown | S9 | met |
| memory BIST with one read bit stuck, final netlists | only that macro fails | macro 9 fails, 17 pass | S9 | met |
| memory BIST and test access port with the layouts' delays, slow and fast | pass, no timing check violated | 4 of 4 runs | S9 | met |
| slice close at the engines' close ports, as the interface page states | every slice | 387 slices in 11 runs | S9, K1 | met |
| engine mutants caught | at least 85% | 27 of 30 (90%) | S9 | met |
| top mutants caught | at least 85% | 26 of 30 (86.7%) | S9 | met |
| memory reads of the surviving memory mutants reach no output | every testbench run | 12 engine and 11 top runs equal | S9 | met |
| RTL line and branch coverage | at least 90% | passed at both levels | S9 | met |
| DRC, the kit's deck with its extra rules, density rules aside | no marker | none at both levels | S9 | met |
| LVS of each level's GDS against its layout database, the SRAM macros (and at the top the engines) as black boxes | every pin and port on its net | clean at both levels | S9 | met |
| antennas, routing rules, opens and shorts | no violation | none at both levels | S9 | met |
| clock-domain crossings in `func` and `mbist` (`shift` not searched) | each of a listed scheme, with its structure | clean at both levels | S9 | met |
| final netlist against the synthesized netlist | proved at every point | proved at both levels | S9 | met |
| final netlist against the RTL | proved, or random runs where the proof is incomplete | passed at both levels; 190 of the engine's 18,348 points rest on random runs | S9 | met |
| gate-level runs: every testbench run on the synthesized and final netlists, without delays | every run passes | passed at both levels | S9 | met |
| static IR drop at workload power, sign-off | engine 0.6%, top 1.0% | engine 0.041%, top 0.657% | S9 | met |
| die area, locked outline | engine at most 1,898,000 um², top at most 9,880,000 um² | 1,879,312 and 9,785,204 um² | S9 | met |
| hand-off views against the netlists with their wires | at most 10 ps optimistic, 50 ps pessimistic | 2.0 ps and 33.1 ps (top, slow) | H3 | met |
| revision 2 against release 1.1: cells added, removed, moved, resized | none | 0, 0, 0, 0 (sign-off's `frozen`) | S9 | met |
| revision 2: masks that differ from release 1.1 | Metal1 to Metal4 and Via1 to Via3 alone | Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4 | S9 | met |
| revision 2: release 1.1's base layers, placement, pins, pin order, outline, ports, clock tree, Metal5 to TopMetal2 | unchanged | unchanged (sign-off's `frozen`, 13 items) | S9 | met |
| revision 2: nets routed again | the changed nets, and neighbours on the allowed layers | 23: 6 new, 9 reconnected, 8 neighbours on Metal1 to Metal3 | S9 | met |
| revision 2: registers whose next state changed, and the registers the patch rewires | the same | 3 and the same 3 | S9 | met |
| revision 2: changed paths in `tck`, every mode and corner | no violation | setup +19.010 ns (slow), hold +0.205 ns (fast) at worst | S9 | met |
| revision 2: spares used | none set | top 6 of 208 (202 free), engine 0 of 304 | S9 | used |
| revision 2: engine layout against release 1.1's | equal | equal, cell by cell and wire by wire | S9 | met |
| spare cells for metal-only changes | about 1% of each level's logic cells | engine 304 (1.01%), top 208 (0.99%), tie cells apart | S9 | met |
| decoupling capacitance, decap cells | none | engine 1,762.4 pF each, top's own rows 2,439.5 pF, 9,489 pF in all | S9 | measured |
| power at the workload | none | engine 34.8 mW, top with four engines 173.1 mW | S9 | measured |
| engine size at synthesis | planned about 17,000 cells | 30,167 cells | S9 | over plan |
| top's own logic at synthesis | planned about 13,000 cells | 21,223 cells of revision 2's RTL (release 1.1's layout holds the 21,041 of revision 1's) | S9 | over plan |

Cell counts and areas count the spares apart: placed, the engine has 37,857 function cells of
672,901 um² and 380 spare and tie cells of 5,240 um²; the top 28,703 of 536,406 um² and 260 of
3,585 um² (sign-off's placed counts, 38,237 and 28,963, and cell areas, 678,141 and 539,991 um², hold
both; decap and filler cells are in neither).

Sign-off's own notes in run S9 qualify these figures; the integration notes, section *Estimated or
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
  findings C1 to C6, release 1.0's review findings Q1 to Q3 and revision 2's rows V1 to V6.
- The bit-accurate reference model (`model/`) and the cases it writes (`tests/cases/`).
- The whole RTL at full size (`rtl/`), and self-checking testbenches (`tb/`) that pass every run.
- Constraints by level and mode (`constraints/`): `func`, `shift`, and `mbist` with the memory BIST
  select held at its value in each mode; and the layout flow (`flow/`) of both levels to GDS.
- Spare cells in both levels (38 clusters of eight gates in the engine, 26 in the top, about 1% of
  each level's logic), listed in the hand-off for metal-only changes; decap cells in every row gap
  that holds one, 9,489 pF in the block at the typical corner.
- The core clock's skew through the hierarchy, 0.239 ns at the slow corner against 0.6 ns, with the
  budget shared between the levels in the specification (finding Q1).
- Revision 2 of the top on release 1.1's base layers (release 1.2): the new `IDCODE` and instruction
  capture in the RTL, interface page, specification and testbenches; the changed registers found
  by comparing the two revisions' synthesized netlists (`make revision-registers`); the readable
  patch in `eco/` applied by the flow variant `flow/bracken_trk/revision.tcl` to a copy of release
  1.1's database, which make rebuilds from release 1.1's commit; sign-off's `frozen` check; the
  masks compared layer by layer (`make revision-masks`), the layouts item by item
  (`make revision-layout`, `make engine-identity`), and the changed paths at every corner
  (`make revision-paths`); each comparison seen to fail on a spoiled input.
- Sign-off of both levels in every mode and corner: `SIGNOFF PASS` at both, the locked limits'
  check included (run S9), and the release bars with nothing open (run L3).
- The project's own checks of the finished levels (run S9), and memory BIST and the test access port
  run on the final netlists with the layouts' delays at the slow and fast corners, reading the new
  `IDCODE` and the instruction capture with memory BIST done low and high.
- The hand-off views, built by `make handoff` and checked against each other by `make
  handoff-check` (run H3), with the spare list marking the spares the revision uses.
- Sign-off's LVS step stops with signal 11 when HOME is unset or empty; the Makefile then sets HOME
  to a folder of its own under `build/`, so `make signoff` runs as a new user would run it.

Open:

- Both levels are larger than planned: the engine at 30,167 cells against 17,000, the top's own
  logic at 21,041 against 13,000 (21,223 for revision 2's RTL), so the block places about 180,000
  function cells (fill, decap and spare cells aside) against the planned 81,000. The
  specification's size section gives the counts by unit.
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
- Revision 2's own figures qualify as follows. The changed-path timing (`make revision-paths`) reads
  the nominal wires at every corner, as the flat timing does; sign-off's `slack` times the same paths
  with the scaled wires. The mask comparison pairs cells by name, so it errs towards listing too
  much: a renamed but equal cell would count as changed. Release 1.0 was rebuilt from its own commit
  to its finished top during this work, not signed off again.
- The synthesized netlist that equivalence proves the revision against holds revision 2's RTL
  (21,223 cells), which no layout holds as synthesized: the layout holds release 1.1's netlist with
  the patch. `make signoff` rebuilds release 1.1 from its commit, so it needs the repository's
  history (a clone, not an export of the files).
- The top's tie cell `spare_c26_tie1` now gives the revision's multiplexer its logic 0 and must stay;
  cluster 26 has its buffer and flop left.

RTL freeze: the RTL was frozen at commit 4679a4b. Two changes came after it: the candidate store's
chunk link table sized to the 36 chunks a slice can use, from the layout review's finding C1, and
revision 2 of the test access port (release 1.2), made on metal alone. A later RTL change needs a
reason from a report, a review or a failing test.

## Building the hand-off

```
make -j2 signoff      # both levels from the sources to GDS, sign-off of each, the project's checks
make handoff          # the views for the chip, in build/handoff, with MANIFEST.csv
make handoff-check    # reads the hand-off as the chip would and compares its views
make -j2 release-signoff   # signoff run --release of both levels on the same layouts
make pictures         # the layout pictures in doc/images, the revision's region among them
```

`make signoff` first builds release 1.1 from its commit into `build/release-fbd6ea3`, since its
finished top is the start of revision 2. `make base-compare RELEASE_1_1_OTHER=FOLDER` compares that
start and its engine with another build of release 1.1 (its build folder), item by item.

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
| `flow/` | layout scripts by level and the shared flow library, and the top's revision stage |
| `eco/` | the patch of revision 2: spares used, pins' new nets, tie pins freed, connections broken |
| `scripts/` | the project's own checks, the GDS stream, pin order and layout picture |
| `signoff/` | sign-off configurations and the locked limits |
| `tools/` | tool includes, synthesis script, versions |
| `runs/` | table and records of the runs, and the sign-off record `runs/signoff.csv` |
