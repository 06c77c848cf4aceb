R19: Memory BIST and the test access port with the layouts' delays
==================================================================

Runs: ``make sdf gate-delays`` at commit 3769893 (run G1), on the final layouts of both levels built
from the sources of commit 3840c5a by the flow of commit c9c5f7b, the same flow (top
``final-3da022a80de3``, engine ``final-cea915153288``; SDF folder ``sdf-31fd95a5f549``).

Until now the final netlists ran without delays: every gate-level run, sign-off's among them, takes
the cells without their timing and the memories' functional models. This run gives them the delays
of the routed layouts at the slow and the fast corner and keeps every timing check of the cells and
memories on, so a path that the timer passed but the netlist does not meet, or a hold into a memory
that the models check more tightly than the timer, would show.

SDF
---

``scripts/write_sdf.tcl`` writes one SDF a corner, flat across the hierarchy, in OpenSTA (``sta``
3.1.0): the top's final netlist with each of the four engine instances linked to the engine's own
final netlist, the top's parasitics and the engine's read under every engine instance (as flat
timing reads them; every driven net has parasitics but 409 constant or unloaded drivers), the
functional constraints with propagated clocks, and the corner's Liberty:

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
     - Memories
     - Timer's worst slack as the constraints time it (setup / hold)
   * - slow
     - 1.08 V, 125 °C
     - 1.08 V, 125 °C
     - +0.38 ns / +0.18 ns
   * - fast
     - 1.32 V, -40 °C
     - 1.32 V, -55 °C
     - +1.56 ns / +0.06 ns

The SDF holds the delays of 180,267 cells and memories, 482,916 wire delays from each driver to each
load (across the engines' edges too), and the check limits. The constraints' derates do not enter it.
The timer leaves the flops' reset arcs out by default and wrote their 28,699 reset-to-output delays as
zero until the script enabled them. OpenROAD 26Q2, given the same script with its own hierarchical
link, left 939 drivers at the engines' edges partly annotated, so the SDF is written by ``sta``.
The fast hold slack agrees with flat timing's on these layouts (+0.062 ns); at the slow corner flat
timing's worst setup path is one to ``scan_out[1]`` at +0.150 ns, where ``sta`` finds +0.38 ns. That
difference was not pursued, since the SDF carries delays and limits, not slacks.

``scripts/sdf_models.py`` then fits the SDF to the kit's timed memory models. The memories'
Liberty gives the read delay from the port clock only, and puts each check's condition on both
events and the mask checks' on every access; the models read through a BIST clock path of their own
and carry each condition on the clock event, the mask checks' on writes. The script copies the port
clock's read delay to the BIST clock's path (1,152 rows) and moves the conditions (20,860 check rows
at slow, 20,864 at fast, 9,216 of them on the tied mask pins). Without it the memories keep the
models' placeholder of 1 ns for that read path and for their conditioned checks: in a trial on one
memory the read data came 1 ns after the clock instead of the Liberty's 5.1 ns. The script also leaves out the checks of the 41 pins, on 40 flops, that paths from another
clock reach in the synchronizers: the first flops of the two-flop synchronizers, and the flops of
the test port's copy of the core reset, whose reset and data come from the core's reset port (160
check rows). The 139 other pins that another clock reaches, whose data stands still while it crosses
(the link FIFOs' head words, the test port's data register and error count copy, the BIST start
toggle), keep their checks.

Runs
----

``tb/tb_gate_delays.sv`` runs on the final netlists of the top and the engine, with the cells'
specify blocks and the memories' timed models, at the core clock of 120 MHz, the link clock of 80 MHz
and tck of 25 MHz. Its expected values come from the interface page (Test access port) and the
specification (Memory BIST). It starts the clocks 50 ns after time zero, once the resets have settled
the netlist, and releases each reset, and changes tms and tdi, a fixed time after its clock's rising
edge at the port (4 ns for the core and link resets, 10 ns for tck), inside that input's budget in
the constraints at both corners. A first trial that ran the clocks from time zero stopped at once on
setup violations at 6 ns, where the netlist's first settling from the unknown start met the first
clock edge.

.. list-table::
   :header-rows: 1

   * - Step
     - Expected
     - slow
     - fast
   * - IDCODE after the port's reset, and by instruction 0001
     - 32 bits, ``0x1B7AC001``
     - as expected
     - as expected
   * - instruction register capture, at each of 6 loads
     - ``0001``
     - as expected
     - as expected
   * - BYPASS (``1111``) and unused code ``0011``
     - 1 bit, captures 0
     - as expected
     - as expected
   * - ``MBIST_CONTROL`` before the run
     - 2 bits, done 0
     - as expected
     - as expected
   * - memory BIST from start on Update-DR to done seen
     - at least 5,120 core cycles (42,665 ns)
     - done at the 154th poll, 43,120 ns
     - done at the 154th poll, 43,120 ns
   * - ``MBIST_STATUS``, every macro good
     - 18 bits, all 0
     - all 18 pass
     - all 18 pass
   * - ``MBIST_STATUS``, read bit 3 of macro 9 stuck at 0
     - bit 9 alone set
     - macro 9 fails, 17 pass
     - macro 9 fails, 17 pass
   * - ``MBIST_CONTROL`` after the run
     - done stays 1
     - as expected
     - as expected
   * - SDF rows applied (IOPATH, INTERCONNECT, checks)
     - every row
     - 764,373, 482,916, 512,899
     - 764,373, 482,916, 512,903
   * - timing check violations
     - none
     - none
     - none

Each of the four runs passes its 40 checks. Probes in a copy of the bench showed the delays at work:
at the slow corner the engine 0 station 1 store's clock came 2.84 ns after the core clock's edge at
the port and its read data 5.20 to 5.32 ns after that clock, and ``tdo`` changed 1.78 ns after the
falling edge of tck; at the fast corner 1.24 ns, 1.90 to 1.93 ns and 0.79 ns.

The check was seen to fail before it was trusted. On a netlist of two flops, a buffer between them
and a buffer in the second flop's clock, the clean SDF gave no violation, the second flop's hold
limit raised to 0.5 ns gave a hold violation at every edge, and the clock buffer's delay scaled 5.5
times gave a setup violation. On the final netlists, a copy of the slow SDF with 0.7 ns of wire added
to the four clock pins of macro 9 stopped the run at ten hold and setup violations at that macro,
shortly after the BIST started, and the rule failed.

Making the SDF takes 2 to 2.5 minutes a corner on 3 threads, and a run 30 to 40 s; ``make sdf
gate-delays`` took 7 min 42 s from an empty SDF folder on 3 cores.

Not run
-------

- The typical corner, and the engine alone with delays (its own bench on its own netlist).
- The top's full bench (traffic, resets in traffic, error counts) with delays, the ``ERROR_COUNT``
  instruction, and scan shift with delays; the SDF is written with the functional constraints, which
  the memory BIST mode shares.
- Stuck bits in macros other than 9, and more than one phase between the clocks: each run has one
  fixed phase between the core clock, the link clock and tck.
- The timer's on-chip derates and any spread within a corner: the SDF carries one value a corner.
- The checks of the synchronizer pins above, which the runs leave out by design.
