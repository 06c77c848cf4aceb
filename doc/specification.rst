Bracken-TRK specification
=========================

Bracken-TRK is the pile-up track resolver of a beam-telescope readout chip. Three stations send hits
on 32-bit links. The block cuts the hit stream into overlapping time slices, deals the slices to four
identical resolver engines, and sends the tracks that the engines find on one 64-bit output. It is
built in IHP SG13G2 as a top level, ``bracken_trk``, that holds four copies of one hardened
partition, ``trk_engine`` (instances ``u_engine0`` to ``u_engine3``). The ports and registers are in
*Bracken-TRK interface*. This page gives the data flow, the arithmetic, the budgets and the physical
plan. The derivative for twice the hit rate, ``bracken_trk_hd``, is described in *Bracken-TRK-HD*
at the end of the page.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Kind
     - Notes
   * - ``bracken_trk``
     - top level
     - link FIFOs, slicer, dealer, configuration, merger, history store, track buffer, memory BIST
       controller, test access port
   * - ``trk_engine``
     - hardened partition
     - hit stores, candidate generator, fit lanes, candidate store, resolver, output
   * - ``core_clk``
     - 120 MHz
     - three times the beam's 40 MHz timing reference; enters at the southwest corner
   * - ``link_clk``
     - 80 MHz
     - asynchronous to ``core_clk``
   * - ``tck``
     - 25 MHz
     - test access port, asynchronous to both
   * - ``func``, ``shift``, ``mbist``
     - timing modes
     - in ``shift`` the constraints define ``core_clk`` and ``link_clk`` at 40 ns on the same ports

Every level is timed in the three modes. The engine has only ``core_clk`` and one reset input, which
the top drives from its track reset (see *Memory BIST*). In ``test_mode`` every reset synchronizer is
bypassed from its port and every clock gate is enabled, so that scan controls every flop.

The parameter ``FIT_LANES`` of ``trk_engine`` sets the number of fit lanes (1 to 3). It is 1, the
value whose engine comes nearest 17,000 cells at the first synthesis (see *Size*). The top instantiates
the engines without overriding it.

Data flow
---------

Link interface
~~~~~~~~~~~~~~

Each station link writes a 16-word asynchronous FIFO with Gray-coded pointers in ``link_clk``. The
read side runs in ``core_clk``. Each side has its own reset, built from both raw resets:

- the write side is cleared asynchronously by either ``link_rst_n`` or ``core_rst_n``, through one
  reset synchronizer in ``link_clk`` that releases it two edges after both are high;
- the read side is cleared asynchronously by ``core_rst_n`` and synchronously, at a ``core_clk``
  edge, by ``link_rst_n`` passed through a two-flop synchronizer into ``core_clk``.

So ``sN_ready`` is low at every ``link_clk`` edge at which either reset is low, and no link takes a
word while the core behind it is in reset. The link reset never changes a ``core_clk`` register
between clock edges. It acts from the second ``core_clk`` edge after it arrives: the read sides offer
no word and are cleared at the next edge, and the slicer closes its open slices. Each side leaves
reset through its own synchronizer, and each side passes its release to the other side through a
further two-flop synchronizer. ``sN_ready`` stays low, and the read side offers nothing to the
slicer, until both sides are released. A reset on one side thus clears both pointers, and no stale
word is read or overwritten.

The minimum reset length of 8 ``link_clk`` periods (100 ns) covers the link reset's synchronizer
into ``core_clk`` (3 ``core_clk`` cycles), the release handshake of the other side, and the flush of
the slicer's closing sequence (4 ``core_clk`` cycles).

Slicer
~~~~~~

Slices follow each other in time. Slice n starts at time S(n) and covers the time stamps from S(n)
to S(n) + T(n) + V(n) - 1, where T(n) and V(n) are the values of ``SLICE_LENGTH`` and ``OVERLAP`` that
the slicer latched when slice n started. The next slice starts at S(n+1) = S(n) + T(n). A hit from
S(n+1) to S(n) + T(n) + V(n) - 1 is an overlap hit of boundary n+1 and belongs to slices n and n+1.
Because the limits are latched, a configuration word that changes T or V affects only slices that start
after it, and all three stations see the same limits.

The first slice after a reset starts at the time stamp of the first timed word (hit or idle marker)
that station 1 presents. A later slice n+1 starts when station 1 presents a timed word at or beyond
S(n+1). Words of stations 2 and 3 at or beyond S(n+1) wait in their FIFOs until then. At most two
slices are open at once, and the slice being started must have an engine with a free loading half.
Station 1 waits until both hold.

A slice is closed once every station has presented a timed word at or beyond its end,
S(n) + T(n) + V(n); the cycle in which its engine sees the close is stated in *Bracken-TRK interface*
(*When a slice closes*, under *Engine ports*). A station's word older than every open slice is dropped
and counted. This happens only after a restart (a reset, a link reset or a memory BIST run). Words of
stations 2 and 3 that arrive before the first slice after a restart is open wait. Once station 1 opens
it, each station's timed words older than its start, idle markers included, are dropped and counted
until that station presents a timed word at or beyond the start. Such a word neither closes nor holds
back a slice.

Configuration words are taken from station 1 in order with its hits, one per cycle, and take effect
for every slice that starts later. A new slice length must stay above the overlap of the slice that is
open when it takes effect, V(n) < T(n+1), so that no hit belongs to three slices.

Overlap numbers count the overlap hits of each station at each boundary, from 0 to 63.

Link reset and restart
~~~~~~~~~~~~~~~~~~~~~~

When ``link_rst_n`` reaches ``core_clk``, the slicer closes every open slice at once, with the hits it
has, and forgets the slice start. The next slice starts afresh from station 1's first timed word after
the links return, as after a core reset, with no start overlap (the dealer gives it a previous overlap
of 0). Slice numbers carry on, so the dealing order and the merger's bank order carry on too. Tracks
of the closed slices still leave.

Dealer
~~~~~~

Slice n goes to engine n mod 4. The dealer takes at most one word per station per cycle and writes it
to the load lane of that station at one or two engines. It sends each engine a slice start with the
slice's start time, length, overlap, the previous slice's overlap and the configuration, and a slice
close when the slicer closes the slice.

A hit is written to an engine as a store word:

.. list-table:: Store word
   :header-rows: 1

   * - Bits
     - Field
   * - ``[7:0]``
     - column
   * - ``[15:8]``
     - row
   * - ``[23:16]``
     - time relative to the slice start, (time stamp - S(n)) mod 1024, which is below 256
   * - ``[24]``
     - start overlap: the hit is an overlap hit of the slice's own boundary n
   * - ``[25]``
     - end overlap: the hit is an overlap hit of boundary n+1
   * - ``[31:26]``
     - overlap number at that boundary; 0 when neither flag is set

An overlap hit is written to both engines in the same cycle, with the end flag at slice n and the start
flag at slice n+1. A slice keeps the first 128 hits of each station and counts the rest. Each slice
applies its own limit, so an overlap hit that one slice drops is still written, with its flag, to the
other, and is counted once for each slice that drops it. At each boundary, the first 64 overlap hits of
a station are written to both slices. Further ones are written to the earlier slice only, with no flag,
and counted. Overlap numbers count on through hits that a full slice dropped.

Engine
~~~~~~

Each engine holds three hit stores, a candidate generator, ``FIT_LANES`` fit lanes, a candidate store,
a resolver and an output stage. It works on one slice at a time while it loads the next.

Hit stores. Each station has a two-port 256x32 macro. Port A writes the loading half and port B reads
the searched half; address bit 7 selects the half. A slice start clears the loading half's count. The
halves swap when the loaded slice is closed and the previous slice has sent its end-of-slice word.
Loading takes one word per station per cycle, so a slice of 128 hits per station loads in about 128
cycles.

Candidate generator. Inside a half, hits lie in time order. For each station 1 hit a, in address order,
the generator examines every station 3 hit c with ``|t(c) - t(a)| <= TW``, ``|x(c) - x(a)| <= CW``
and ``|y(c) - y(a)| <= RW``, in address order. For each such pair it predicts the station 2 position

    px = x(a) + floor((x(c) - x(a)) * K2 / 256),   py likewise,

and keeps every station 2 hit b with ``|t(b) - t(a)| <= TW``, ``|x(b) - px| <= R2`` and
``|y(b) - py| <= R2``, in address order. Here x is the column, y the row and t the relative time. Each kept triplet (a, b, c) is
a candidate, and candidates leave the generator in the order of a, then c, then b.

The station 3 hits in a's time range sit in a register window of 4 entries, with a look-ahead of 8
words, and the station 2 hits in a window of 8 entries. The station 2 and station 3 windows are
12 words deep and the station 1 window 5 words, so that reads from the stores refill them behind the
words in use. Both move only forward and drop up to four old words per cycle. As a station 1 hit
finishes, the words before the next station 1 hit's time range leave at once. When both windows cover
a's ranges, the generator tests a against all 4 x 8 combinations in one cycle, and it takes one cycle
for each station 1 hit, plus one cycle for each candidate beyond the first. The windows take about
8 cycles to fill at the start of a slice. A station 3 range of 5 to 8 hits takes a second cycle from the look-ahead.
When a range holds more hits than that, the generator walks that station 1 hit's combinations one
station 3 hit at a time, reading the station 2 hits straight from the store in blocks of 8, and then
reloads the windows. The result and its order are the same on every path. Only the time differs, and
extreme windows (a time window of 15 with column and row windows of 255) can take far longer than the
budget.

Fit lanes. Candidates go to the lanes in turn. Each lane accepts one candidate every 3 cycles and
computes, for each axis u (x then y) with hits u1, u2, u3 of stations 1, 2, 3:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Definition
   * - ``SA``, ``SB``, ``SR``
     - WA1·u1 + WA2·u2 + WA3·u3, and likewise with the B and R weights (exact integers)
   * - intercept ``a``
     - floor(SA / 64), saturated to -512..511
   * - slope ``b``
     - floor(SB / 64), saturated to -512..511
   * - residual ``d``
     - floor(SR / 16), saturated to -1023..1023
   * - chi-square
     - min(16383, floor((dx² + dy²) / 2^CS))

A candidate whose chi-square exceeds the cut is dropped. The others are stored with bin
min(15, floor(chi-square / 2^BS)).

Candidate store. One 512x64 single-port macro. A candidate is stored as the three hit indices
(station 1 in bits 6:0, station 2 in 13:7, station 3 in 20:14) in one of three 21-bit slots of a word
(bits 20:0, 41:21, 62:42), written alone through the bit mask. Eight consecutive words form a chunk of
24 slots, and the 512 words form 64 chunks. Each bin owns a chain of chunks. Registers hold, for each
bin, its first and last chunk and its count, and for each chunk that can have a next chunk, the next
chunk of its bin. A new chunk is taken from a counter, in order from chunk 0, when the bin is empty or
its last chunk is full.

The layout holds 512 candidates for any spread over the 16 bins. A bin of n candidates uses
ceil(n / 24) chunks, which is at most n/24 + 23/24. Over 16 bins with 512 candidates this is at most
512/24 + 16·23/24 = 36.7, so 36 chunks, fewer than the 64 there are. A slice's candidates beyond 512
are dropped and counted, so no slice takes a 37th chunk, which would need 21·24 + 16 = 520
candidates; chunks 36 to 63 of the macro stay unused.

The registers are sized to this bound (layout review, finding C1). The chunk counter runs from 0 to
36, so it keeps 6 bits, the width of the chunk number in the address {chunk, word}, which is
unchanged. Chunk 35 can only be the 36th chunk taken, which no chunk follows, so only chunks 0 to 34
have a link: 35 link registers of 6 bits, each with its write decode and clock gate, and a 35-way
read multiplexer. The bound is met: with 20 full chunks spread over the bins and one candidate in a
further chunk of each bin, 496 candidates take 36 chunks, and 16 more fit in their free slots.

Reading in bin order needs no pointer from the macro. The next word of a bin is either the next address
in its chunk or the first word of the next chunk, whose number is in a register, so the read address is
known 3 cycles ahead, as the macro's 6.73 ns read and the output flop need. Each word gives up to three
candidates, so one read every three cycles keeps the resolver fed.

Resolver. The resolver takes the candidates in bin order and, within a bin, in the order they were
stored, one per cycle. The used-hit flags are 3 x 128 flops, cleared when the halves swap. In one cycle
the resolver reads the three flags of the candidate, accepts it if none is set, and sets them. An
accepted candidate goes to the output stage. The resolver waits only when the output stage is full.

Output. The output stage reads the accepted candidate's three hits from the stores' B ports, which the
generator no longer uses, fits them again in a lane, and sends the track word on ``tk_``. The time
stamp field is (S(n) + t(a)) mod 1024. The sideband gives the three overlap numbers and the boundary
kind: start if all three hits carry the start flag, otherwise end if all three carry the end flag,
otherwise none. Two engines that resolve the same overlap triplet with the same configuration
therefore send the same word. Every slice ends with an end-of-slice word, also when it has no tracks;
its bit 0 is set when the slice had no start overlap (a previous overlap of 0).

Configuration. The engine copies ``cf_`` into a loading copy at the slice start, and the loading copy
into the working copy when the halves swap. A slice is processed with one configuration from start to
end.

Merger and duplicate removal
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The merger takes words from the engines round robin, starting after the engine served last. It knows
each engine's current slice, because engine e receives slices e, e+4, e+8 and so on in order. A track
of kind none goes to the track buffer. A track of kind start belongs to boundary n of its slice n, and
one of kind end to boundary n+1.

The history store (256x64) has four banks of 64 words: bank = boundary mod 4, word = station 1 overlap
number. A word holds the boundary number mod 16 (bits 3:0) and the three overlap numbers (bits 21:4).
A valid flag per word (256 flops) says whether it holds anything. A lookup reads the word. If it is
valid and holds the same boundary and overlap numbers, the track is a duplicate and is dropped.
Otherwise the word is written and the track kept. Two different tracks of one boundary can share a
station 1 overlap number, one from each slice, because each engine resolves its slice alone. Both
leave, and the later one overwrites the word. The macro has one port, so the merger starts at most
one lookup every two cycles, and each lookup is compared with the lookups in flight, so the outcome is
the one of doing the lookups one after the other in grant order.

Banks pass to boundaries in order. Bank b belongs first to boundary b, then to b+4, and so on. A
boundary is finished when both its slices have sent their end-of-slice words, or only its later slice
when that slice had no start overlap. Its bank is then cleared, by clearing the bank's 64 valid flags
in one cycle, and passes to the boundary 4 later. The merger holds back an engine whose next track
needs a bank that still belongs to an older boundary, and serves the other engines meanwhile. This
cannot deadlock, because an older boundary's slices never wait on a younger one. Every valid flag is
also cleared by the core reset and at the start and the end of memory BIST.

Where the configuration changed between two slices that share a boundary, the two copies of an overlap
track can differ in their fit fields. The first copy to reach the merger is kept, which depends on the
engines' loads and the output's stalls, so either copy may leave. Exactly one does.

Track buffer
~~~~~~~~~~~~

The track buffer is a FIFO of 256 words in a single-port 256x64 macro, ahead of a two-word output
stage that drives ``trk_data``. While the macro holds no word and none is being read, a track goes
straight to the output stage if it has room, at one word per cycle. Otherwise tracks are written into
the macro and read from it into the output stage. When a write and a read are both wanted in a cycle,
the read wins if the output stage is empty and they alternate otherwise. The output rate from the
macro is at least 0.4 words per cycle (one write every fifth cycle), and 0.5 while the merger writes
nothing. Design occupancy needs about 0.35 tracks per cycle. A burst enters at one word per cycle
while the output keeps up or the receiver stalls, and the merger waits when the buffer is full.

Memory BIST
~~~~~~~~~~~

One controller at the top runs March C- at 120 MHz on all 18 macros at once, through each macro's own
BIST port: up (w0); up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); up (r0), over 512
addresses. A collar beside each macro drives its BIST port and compares the read data with the expected
background, and keeps a sticky fail bit. Macros of 256 words take the addresses below 256 only.
Two-port macros are written through port A and read through port B. Only a command (enable, operation,
address, background, clear) and the fail bits cross the engine boundary. ``A_DLY`` and ``B_DLY`` are
tied to 1.

The run overwrites every macro, so it discards the track path as a core reset does. The slicer, the
dealer, the engines, the track inboxes, the merger and the track buffer take the track reset, a flop
in ``core_clk`` that the core reset clears and that follows the synchronized core reset one cycle
later. It is also low for one cycle, one core cycle after a run's start reaches ``core_clk``. In
``test_mode`` the track reset is the core reset itself. The configuration registers, the slicer's
error counts (``ERROR_COUNT[23:0]``), the link FIFOs and the BIST logic keep their state, and the read
sides of the link FIFOs stay closed while the run is busy. The interface page states what a run
keeps and discards (*Test access port*).

Test access port
~~~~~~~~~~~~~~~~

An IEEE 1149.1 controller in ``tck`` with the instructions of the interface page. Its flops are on no
scan chain. Revision 2 (release 1.2) reads ``IDCODE`` version 2 and captures memory BIST done into bit 3
of the instruction register. Releases 1.0 and 1.1 are revision 1, with ``IDCODE`` ``0x1B7AC001`` and a
capture of ``0001``. Revision 2 was first made on release 1.1's base layers from spare cells, as
*Revision 2* below describes; from release 1.3 both levels are laid out again from revision 2's RTL.

Size
----

.. list-table:: Engine cells at the first synthesis (slow corner, 8.333 ns, registers kept)
   :header-rows: 1

   * - ``FIT_LANES``
     - Cells
     - Registers
     - Cell area (um²)
   * - 1
     - 28,394
     - 5,735
     - 932,158
   * - 2
     - 32,463
     - 5,970
     - 979,818
   * - 3
     - 36,393
     - 6,206
     - 1,025,173

Every value exceeds the planned 17,000 cells, and one lane comes nearest, so the engine has one lane.
Its budget is then 700 + 1,536 = 2,236 cycles per slice. The generator was about 13,000 cells of it,
most of them in the 4 x 8 window compare that keeps a station 1 hit to one cycle (design review S5).
Each lane adds about 4,000 cells. Windows that drop four words per cycle, which the late case of the
budget needs, added about 2,000 cells to the generator, so the one-lane engine synthesized to about
30,600 cells. The candidate store's chunk links, sized to the 35 that a slice can use instead of 64
(see *Engine*), took it to 30,171 cells with 5,679 registers, 174 registers and 29 clock gates fewer
(run F3). The figures of the table are those of the first synthesis. The cell area here is the synthesis estimate with macros and before
scan, so the floorplan takes the cell area from the netlist it reads.

The top's own logic, planned at about 13,000 cells, synthesizes to 21,252 cells with 5,287 registers
(commit a2aec71). By unit, the registers are: link FIFOs 1,622 (three links), merger 751, dealer 621,
track buffer and its macro wrapper 755, the four track inboxes 700, history store wrapper 203,
configuration 181, slicer 140, the test port, error counters and memory BIST controller 218, and
96 in the memory collars, the link reset control and the engines' drop registers.
About 5,500 of the combinational cells are the AND-OR multiplexers in front of these registers.

Release 1.8's figures
~~~~~~~~~~~~~~~~~~~~~

At release 1.8 (run S23) the engine synthesizes to 27,766 cells with 5,683 registers and
487,861 um² of cells, the top's own logic to 13,420 cells with 5,289 registers and 335,618 um². By
unit (``make unit-area``, each numbered combinational cell given to the unit of the first register
it feeds): the generator 13,621 cells, the fit lane 4,662, the candidate store 3,042, the output
2,807, the resolver 1,891 and the engine's own registers and logic 884; at the top the merger
2,673, the dealer 1,507, the three link FIFOs 1,301, 1,156 and 1,156, the track buffer and its
macro's wrapper 1,837, the four inboxes 1,085 and the slicer 681 (record R28, part 1). The scan swap
adds 14.52 um² to each flop (82,489 um² in the engine, 75,494 um² at the top).

With the mended top level (the track reset in the memory BIST controller, the slicer's three
catch-up flags, and the link write sides' one reset synchronizer in place of the core reset's data
synchronizer and write clear), the top's own logic synthesizes to 13,428 cells (run S27), and the
HD top's to 14,756 (run S29). The engine does not change.

.. list-table:: Cell area of the finished levels (sign-off's figure, spares and tie cells in, decap and filler cells out)
   :header-rows: 1

   * - Level
     - Release 1.7 (S20)
     - Release 1.8 (S23)
     - Placed cells (S23)
   * - ``trk_engine``
     - 672,157 um²
     - 649,142 um² (3.42% less)
     - 35,364
   * - ``bracken_trk``, the engines apart
     - 505,860 um²
     - 483,959 um² (4.33% less)
     - 20,195

Of the engine's cells after its ECO, the synthesized netlist at the sizes that the repairs left
takes 558,998 um², the timing buffers of placement and setup repair 37,825, the clock tree
27,466, the hold cells 10,578 and the limit buffers 4,560 (``make repair-edits``). Release 1.8
recovered its area from the scan chains' lanes, the clock trees' leaf clusters, the repairs' settings
and the top's antenna diodes, with no RTL change (record R28).

Spare cells
~~~~~~~~~~~

Each level holds spare cells for metal-only changes, about 1% of its logic cells at synthesis, in
clusters of eight gates: two inverters (``sg13g2_inv_1``, ``sg13g2_inv_4``), a buffer
(``sg13g2_buf_2``), a 2-input NAND and NOR (``sg13g2_nand2_1``, ``sg13g2_nor2_1``), an AND-OR
(``sg13g2_a21o_1``), a 2-input multiplexer (``sg13g2_mux2_1``) and a flop with reset
(``sg13g2_dfrbp_1``). Every input of a cluster is on one of its two tie-low cells (eight loads each,
within the kit's fanout limit), every output is open, and the flop's clock is tied too, so no spare
is on the clock tree. The clusters are made after the scan chains are stitched, so no spare is on a
chain. Gates and tie cells are dont_touch; the flop is left free, since the tree builder stops on a
dont_touch flop. The flow checks at every stage after placement that each cluster is whole and tied.

.. list-table:: Spare cells
   :header-rows: 1

   * - Level
     - Clusters
     - Spare gates
     - Share of the logic cells at synthesis
     - Cell area (um²), tie cells apart
     - Tie cells (um²)
   * - ``trk_engine``
     - 38
     - 304
     - 1.01% of 30,167
     - 4,688
     - 76 (552)
   * - ``bracken_trk``
     - 26
     - 208
     - 0.99% of 20,991 (release 1.3)
     - 3,208
     - 52 (377)

The clusters are placed after global placement by a query of the placed logic. Each level's regions
take clusters in proportion to their logic cells, at least one each, and within a region the cells
are cut by median cuts into groups of equal count, with a cluster at each group's median point: in
the engine 28 clusters over the two logic bands between the memory strips and the open column east
of them, and 5 each beside the resolver's and the generator's flops; in the top 18 over the spine
and the west and east channels, and 3 beside the dealer, 3 beside the merger and 2 beside the test
access port. Spares are counted apart from the function's cells in every size figure. The hand-off
lists them (name, cell, cluster, location in the level's own frame, orientation), those of the
engine once, since all four copies share its layout.

Revision 2
~~~~~~~~~~

Revision 2 of the top is release 1.1's layout with the test access port changed on metal alone. The
engine is not touched, and all four copies keep release 1.1's layout. The top's base layers, its
placement, pins and clock tree, and the masks from Metal5 up are those of release 1.1. Three
registers of ``trk_tap`` have a new next state. Comparing the synthesized netlists of the two
revisions register by register finds these three and no other:

.. list-table:: Registers of revision 2
   :header-rows: 1

   * - Register
     - Release 1.1
     - Revision 2
     - Spares of cluster 26
   * - ``instruction_shift[3]``
     - captures 0 in Capture-IR
     - captures memory BIST done in ``tck``
     - NOR (Capture-IR from the state register), AND-OR (Capture-IR and done, or the old next state)
   * - ``data_shift[28]``
     - captures 1 with ``IDCODE`` selected
     - captures 0
     - multiplexer, whose input 1 stays on its tie-low cell
   * - ``data_shift[29]``
     - captures 0 with ``IDCODE`` selected
     - captures 1
     - two inverters and a NAND, which OR the capture term into the old next state

Each change keeps release 1.1's logic for the register and adds the new term behind it, so no gate
that other registers share is changed. The capture term of ``IDCODE`` already exists as one net
that loads the code's one bits. Capture-IR does not exist as a net, so a spare NOR decodes it from
two nets of the state decoder. Cluster 26 lies 23 um (along rows and columns) from the centre of
the ten cells that the patch connects (the three registers and the drivers of the nets it taps),
and 42 um in a straight line from the three registers alone. It holds every gate needed. The next
cluster, 25, lies 104 um from the same centre. Six of cluster 26's eight gates are used, and its
buffer and flop stay free. The patch in ``eco/bracken_trk_revision_2.eco`` lists each spare's
pins and nets, each tie pin freed and each connection broken.

Only the changed nets are routed again, on Metal2 to Metal4 with Metal1 inside the pins. The router
may move other nets' wires to make room on those layers. The masks that differ from release 1.1 are
the revision's mask set: Metal1, Via1, Metal2, Via2, Metal3, Via3 and Metal4.

This is release 1.2, whose commit holds the patch and the flow that applies it. Release 1.3 is a
full-layer release: both levels are laid out again from revision 2's RTL, every spare is free again,
and no mask is held from an earlier release.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
     - Plan
   * - engine time per slice at 128 hits per station, 512 candidates
     - 700 + 1536/``FIT_LANES`` cycles (2,236 at one lane)
     - generator 128 cycles plus one cycle per candidate beyond the first of a station 1 hit, overlapped
       with the lanes' 3·512/``FIT_LANES`` cycles, then 512 resolver cycles, with about 60 cycles of
       fill, drain and swap. With every candidate in the last station 1 hits (design review S5), the
       generator's start-up and candidate-less hits, about one cycle each, come before the lanes'
       1,536 cycles: the late engine case takes 2,174 cycles
   * - block slice interval
     - a quarter of the engine time
     - four engines dealt in turn
   * - last hit in to last track out, no contention
     - 800 + 1536/``FIT_LANES`` cycles
     - link FIFO and slicer about 20 cycles, engine time, merger and buffer about 20 cycles

Design occupancy assumes at most 4 station 3 hits in a station 1 hit's windows and at most 8 station 2
hits in its time range, so that the windows cover every range. A station 3 time range of up to 8 hits
costs one more cycle. A slice with few candidates takes about one cycle per station 1 hit, since the
windows drop up to four old words per cycle and clear the words before the next hit's range as a hit
finishes. The testbenches print ``FIGURE slice_cycles``, ``FIGURE slice_interval``, ``FIGURE track_latency`` and ``FIGURE fit_lanes`` from their
workload runs.

Timing plan
-----------

Every SRAM output goes straight into a flop, and every SRAM input is driven from a flop. At the slow
corner the 2P 256x32 read takes up to 5.6 ns and the 1P 512x64 read up to 6.73 ns, about 7.07 ns with
the 5% derate, which leaves no room for logic behind a macro. Hold at the SRAM pins is 0.85 ns
(address) to 1.2 ns (data and bit mask) at the slow corner and about 0.4 ns at the fast corner, so
about 470 delay cells per engine are expected on these pins. They are counted in the engine's area.

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget
     - Where the register sits
   * - hit link inputs ``sN_data``, ``sN_valid``
     - 5.6 ns of the 12.5 ns ``link_clk`` period
     - FIFO write registers at the spine end of the west channel, about 1.2 mm from the pins
   * - track outputs ``trk_data``, ``trk_valid``
     - 3.3 ns of the ``core_clk`` period
     - output stage at the spine end of the east channel
   * - ready, configuration and test ports
     - 45% of their clock's period
     - beside their pins
   * - engine ports
     - 40% of the period inside the engine, 60% in the top
     - a flop on each side; the top's share covers its wire through the spine and channels. Every
       engine port is buffered at its pin, so that the engine's views load the top's drivers with one
       buffer, and the wire inside the engine lies in the views' arcs

Port budgets count from the mean clock arrival at the registers, because the chip balances its
neighbours to the same insertion delay. The constraints express this with ``at_mean_arrival``, and
the port registers must lie within 300 ps of that mean. Setup uncertainty is 250 ps and hold
uncertainty 50 ps. Early and late derates of 5% apply to cells and nets at every corner.

Each corner is timed on its own wires, as sign-off times it: the routed layout is extracted with the
kit's nominal rules, and the wire capacitance is taken 1.12 times at the slow corner (maximum RC),
0.88 times at the fast corner (minimum RC) and as extracted at the typical corner, with resistance
nominal at all three. The layout flow's estimates use the same factors, and its routed repairs and
reports read wires extracted by the same extractor as sign-off's, which give sign-off's SPEF. The
project's flat timing and clock insertion, and the hand-off's parasitics, timing views, constraints
and SDF, are made from sign-off's own extraction of the layouts handed off.
From release 1.3 the setup target at the slow corner is +0.20 ns of sign-off slack at each level and
flat through the hierarchy, and the hold target at the fast corner +0.05 ns.

Sign-off times three modes: ``shift`` at 40 ns with the scan controls held, and ``func`` and
``mbist`` at the functional clocks, which differ in the memory BIST select. That is the BIST
controller's register ``bist_en``, in the engine its capture register ``bist_en_q``, which hands the
macros to the BIST: ``func`` holds it at 0, as while the block works, and the collars' read and write
enables with it, since the macros' views check their BIST pins only when these are set; ``mbist`` holds
it at 1, as through a BIST run, and so times the BIST's paths to and from the macros at the core clock.
The select changes only while the BIST is idle, so its own paths are timed in neither mode, and the
layout flow repairs against ``func`` without these holds, so that its repairs cover the BIST paths too.
These claims, that each level's select rises at least two cycles before the first command of its
collars and falls at least ten cycles after the last, that the collars' read and write enables are 0
while it is 0, and that it is 0 from reset until the start and again after the run, are checked by
assertions in the memory BIST run on the RTL (``make mbist-stuck``).

Floorplan
---------

Utilization is (standard-cell area + macro area) / core area, taken at the floorplan from the
synthesized netlist. The engine is square, and its required starting utilization is 52%. With about
280,000 um² of cells, hold cells included, and 438,900 um² of macros (three 702.83 x 136.97 um and
one 784.48 x 191.34 um), the engine core is (280,000 + 438,900) / 0.52 = 1,382,500 um², about
1,176 um a side.

The top is two engines, one channel and two margins tall: 2 x 1,176 + 40 + 2 x 40 = 2,472 um. At
1.2 times that, it is 2,966 um wide, which leaves a spine of 2,966 - 2 x 1,176 - 2 x 40 = 534 um for
the top's logic and its two macros.

The engine's core is kept at release 1.4's 1,350.72 x 1,353.24 um (1,827,848 um²), so that the
top's floorplan and pins stay as they are, and its die is 1,370.88 um a side. The netlist of release
1.8, with 487,861 um² of cells and 438,902 um² of macros, starts at (487,861 + 438,902) / 1,827,848
= 50.70%, which misses the required 52%. The floorplan log prints this figure, and the floorplan
check of ``make ci`` holds the engine to it from both sides. The top is 3,427.2 x 2,855.16 um
(1.20:1), with a spine of 605.76 um.

.. code-block:: text

    N:  VDD/VSS taps at W/6, W/2, 5W/6
    +-----------------+---------+-----------------+
    | u_engine0 (R0)  |  spine  | u_engine1 (MY)  |
    |  pins east      |         |  pins west      |
    +---- channel ----+  logic  +---- channel ----+   <- links enter (west), tracks leave (east)
    | u_engine2 (MX)  |         | u_engine3 (R180)|
    +-----------------+---------+-----------------+
    S:  core_clk at the west end, taps at W/4, 3W/4

Inside an engine, shown as ``u_engine0``, the macros are stacked against the outer (west) edge from
north to south: station 1 store (pins south), band A, station 3 store (pins north), one row height
(3.78 um), station 2 store (pins south), band B, candidate store (pins north). Every macro's pins
face a logic band. The station 3 and station 2 stores face each other with their pinless edges, and
each draws NWell 0.005 um and Metal2 0.03 um inside that edge: abutting, they would leave 0.01 um
of NWell and 0.06 um of Metal2 space, under the kit's 0.62 um (NW.b) and 0.21 um (M2.b). The row
between them keeps both rules and keeps station 3 on the row grid; band A gives it up, and station 2
and everything south of it stand where they stood when the two abutted. The macros and that row
take 3 x 136.97 + 191.34 + 3.78 = 606 um of the height, which leaves about 285 um for each band. Band A
holds the generator, band B the station 2 look-ahead, the candidate store logic and the resolver. A
full-height column on the spine side, about 1,176 - 784 = 392 um wide less the macro halo, holds the
fit lanes and the engine interface. Engine pins are on the edge that faces the spine, on Metal3 and
Metal5, with the clock pin at the end of that edge nearest the die centre, so all four engine clock
pins lie within about 600 um of each other.

The top's two 256x64 macros (784.48 x 118.78 um) are rotated by 90 degrees into the spine with their
pins facing the spine's logic: the history store near the merger, 60 um from the spine's west edge,
and the track buffer near the east channel, 110 um from the spine's east edge. Only Metal5 crosses a
memory, between the via stacks of its grid, so the nets from the pins of the engine east of the track
buffer run round its ends through the gap beside it; at 60 um that gap left Metal5 shorts over the
memory after detailed routing in every top built with the spares and decap cells.

Engines route signals on Metal1 to Metal5. The top routes signals up to Metal5 as well, and keeps
TopMetal1 and TopMetal2 for power.

Clock structure
---------------

``core_clk`` enters at the southwest corner, runs in the south margin to the foot of the spine and up
the spine to its centre, where a balanced four-way branch reaches the four engine clock pins. The trunk
is about 1,480 + 1,240 = 2,720 um long and is buffered with double width and spacing on Metal4 and
Metal5. The spine's registers hang from the trunk through added delay so that they match the engines'
register latency. The engine's own tree latency is part of its timing views, and the top balances
against it.

Inside an engine the memory strips cut the west column into the two logic bands, and the vertical
routing layers (Metal2 and Metal4) are blocked over the memories. A clock wire between the bands
therefore runs round the east end of the strip between them, a detour that the tree builder's
straight-line estimate does not see. The engine's tree gives each band a branch of its own, driven by
a buffer at the band's east end, and joins the branches in the open column on the spine side. Gated
clocks are split the same way wherever a gate's registers lie in another band.

Insertion delay must stay within 5.1 ns from ``core_clk`` to every core register through the
hierarchy, and skew within 0.6 ns. The plan spends about 2.2 ns in the trunk, 0.5 ns in the branch and
up to 2.0 ns inside an engine, which leaves 0.4 ns. ``link_clk`` and ``tck`` enter on the west edge
and have small trees of their own in the spine.

The skew of 0.6 ns at the slow corner is shared between the levels:

.. list-table:: Skew budget of ``core_clk`` through the hierarchy, slow corner
   :header-rows: 1

   * - Share
     - Budget (ns)
     - How it is kept
   * - the engine's registers, spread about their middle
     - 0.30
     - The engine's tree is built to 0.15 ns, since the timer reads a tree's registers about twice
       as far apart as the tree builder does on routed wires.
   * - the top: how far the spine's registers lie outside the engines' span
     - 0.24
     - The top's tree is built to the whole limit, and each engine's clock pin is then delayed until
       the middle of its registers meets the median of the spine's registers, so the two spreads
       overlap instead of adding.
   * - margin kept
     - at least 0.06
     -

The top's tree builder counts each engine's clock pin as one sink, with the engine's timing view
giving the earliest and latest paths to its registers. Built to the whole 0.6 ns, it left the
engines' registers early: in run S5 they spread from 2.755 to 3.035 ns while the spine's came from
3.081 to 3.353 ns, so the two spreads added up to 0.598 ns. A tighter limit on the top's tree (0.2
or 0.3 ns) made the whole tree 0.2 to 0.4 ns later and kept the engines as early, so the shares are
kept by the delay at the engines' clock pins instead: buffers before each engine's clock pin, placed
by the flow after the tree is built from the engine view's clock paths and the spine's median arrival
on placement estimates, and trimmed by one more buffer in the ECO stage on the extracted wires, where
the trunk to the engines reads about 190 ps earlier than its placement estimate. The engines' inputs
then need more hold and their outputs arrive later at the spine, which the top's repairs and
sign-off time like any other path.

Power
-----

Power is read by sign-off at the workload of each level's testbench (``engine:workload`` and
``top:workload``), on the finished layout at the typical corner. Release 1.4 (run S13) reads
34.77 mW for each engine and 173.13 mW for the block, of which 139.06 mW is the four engines. Most of
it is clock: in the engine the clock network takes 10.34 mW and the flops 19.51 mW, while its
registers load a new value in a few percent of the cycles. The top's own logic takes 34.07 mW, 22.66
mW of it in its flops and 10.07 mW in its clock network, and has no clock gate. Record R25 gives
the figures by unit, register group and memory.

From release 1.5 a register group that holds its value in most cycles at the workload is clocked
through ``trk_clock_gate`` (the kit's latch gate ``sg13g2_slgcp_1``). Its enable is true in every
cycle in which the group can load a new value, so the group loads unconditionally behind it and
its hold multiplexer goes. Where a group's value is read only while a valid flag is set, the enable
may also require a registered condition without which that flag is clear. The plan:

.. list-table:: Clock gates of releases 1.5 and 1.6
   :header-rows: 1
   :widths: 14 26 8 52

   * - Unit
     - Registers
     - Flops
     - Enable, and why the group needs no other edge
   * - generator
     - each station's window: words, fill, reads in flight, addresses
     - 787
     - the generator is busy or launching, or a read is in flight. Words drop and flushes come only
       while it is busy, and a word arrives three cycles after its read.
   * - generator
     - the current station 1 hit and its bounds
     - 71
     - a hit is taken, the group's own load condition
   * - generator
     - pair stage data
     - 353
     - the stage moves while the generator is busy or launching. Its data are read only with its
       valid flag, which is clear while the generator is idle.
   * - generator
     - box stage and match data
     - 369
     - the box stage moves while the generator is busy or launching, as above
   * - generator
     - the drain's held hit data
     - 229
     - the drain takes the next matches while the generator is busy or launching. The data are
       read only while a match is held.
   * - generator
     - the drain's two-candidate buffer
     - 138
     - a candidate enters or leaves the buffer and the generator is not cleared, its own load
       condition
   * - resolver
     - used-hit flags, 3 x 128
     - 384
     - the resolver decides on a candidate or clears. A flag is set only by an accepted candidate,
       which needs a decision.
   * - candidate store
     - read queue, 8 x 21
     - 168
     - a candidate is popped or a read word arrives, its own load condition
   * - output
     - skid word
     - 85
     - a word is taken from the ring. The skid word is read only while the skid register is valid,
       which it becomes only in a cycle that takes a word. This replaces the enable of release 1.4,
       which clocked the word in every cycle in which the skid register was empty.
   * - engine
     - setup capture (``sampled``)
     - 177
     - ``ld_ready`` is high. The capture is read only in the cycle after a start is taken, which needs
       ``ld_ready``.
   * - hit stores
     - write address and data, each store
     - 40
     - the store is written
   * - candidate store
     - the macro's address, data and bit mask
     - 137
     - the macro is enabled
   * - hit stores, candidate store
     - read data (32 for each hit store, 64)
     - 160
     - a read, functional or BIST, was issued at the last edge. The macro changes its output only
       on a read.
   * - link FIFOs
     - each storage word, in ``link_clk``
     - 1,408
     - the FIFO is ready and the write pointer names the word. A word loaded without a push lies
       beyond the write pointer, and the next push overwrites it before the read side can see it.
   * - track inboxes
     - each of the two entries: data, last flag, boundary kind, overlap numbers
     - 680
     - ready is high and the write slot names the entry. Ready is high only while the entry is free,
       and a word loaded without ``tk_valid`` is never offered, since the count does not move.
   * - merger
     - the four pipeline stages
     - 380
     - the stage before holds a valid word (the first stage: an inbox holds one)
   * - merger
     - valid flags of the history store, one gate a bank
     - 256
     - a clear, the bank's boundary finished, or a lookup decided in the bank
   * - merger
     - finished slices
     - 36
     - an end-of-slice word is decided
   * - merger
     - bank owners, 4 x 5 (release 1.6)
     - 20
     - a bank is passed on, which is the only time its owner moves four slices on
   * - dealer
     - slice start fields and the configuration copy
     - 197
     - a slice starts
   * - dealer
     - each engine's load words
     - 384
     - an open slice is at that engine
   * - track buffer
     - each queue word
     - 384
     - a track is written into the word
   * - track buffer
     - the two output-stage words
     - 128
     - a word may move into them (the bypass is open, a read arrives, or the second word is held);
       the multiplexer that chooses by ``trk_ready`` stays behind the gate
   * - history store, track buffer
     - the macros' address, data and mask, and read data
     - 400
     - the request, the write, and a read at the last edge, as in the engine's wrappers
   * - configuration
     - each written register but the overlap
     - 175
     - the register is written
   * - memory BIST, error counters, top level
     - BIST status, the engines' BIST results, the slicer's drop counts and the held copy
     - 107
     - the status is cleared or taken, the BIST is busy, a drop is counted, a new copy is requested

Some groups stay free-running. The link FIFOs' head words and the slicer's slot counts load on the
top's latest path, and the merger's grant and recent-lookup registers on paths near it, so a gate's
enable would take the setup margin. The engine's load data captures load on ``ld_sN_valid`` and its
track port registers on ``tk_ready``, both inputs. The engines' drop counts at the top load in every
cycle, and the fit lane's registers in most cycles of the search.

Release 1.5 left the merger's bank owners free-running because the testbenches held the reset low
from time zero (the review's row Y9). Release 1.6 gives them the gate of the table above, once the
testbenches assert every reset after time zero (see *Reset*).

An enable comes from registers through a few gates, because it must settle before the gate's own
clock edge, which arrives earlier than the flops' by the branch behind the gate. Each gate's enable
is timed in every mode as a clock gating check. The layout flow places each gate among its flops,
and the tree builder gives its gated clock a branch of its own, split by band in the engine as the
*Clock structure* section describes.

Test and reset are unchanged. In ``test_mode`` every gate is open through its ``SCE`` pin, so scan
shift and capture clock every flop. The asynchronous resets act on the flops whatever their clocks
do, and every synchronous clear is part of its group's enable. Memory BIST needs the collars, whose
registers are not gated, and the read data registers, whose gate opens after every BIST read. The
mode changes between them need no step of their own.

The macros' enables already follow their accesses: each hit store enables port A only to write and
port B only to read, and the candidate store and the top's macros enable their port only for a read
or a write. The memories draw 1.25 mW in each engine at the workload, most of it the candidate
store's reads and writes.

.. list-table:: Power at the workload, sign-off, typical corner
   :header-rows: 1

   * - Level
     - Release 1.4 (run S13)
     - Release 1.5 (run S16)
     - Release 1.6 (run S17)
     - Target of release 1.5
   * - ``trk_engine``
     - 34.765 mW
     - 20.610 mW (-40.7%)
     - 20.605 mW
     - at most 31.289 mW
   * - ``bracken_trk``, with its four engines
     - 173.127 mW
     - 96.168 mW (-44.5%)
     - 96.138 mW
     - at most 155.814 mW
   * - the top's own logic
     - 34.065 mW
     - 13.730 mW (-59.7%)
     - 13.718 mW
     -

Release 1.6 changes no engine register, and its engine figure moves only with the testbench's
reset. The bank owners' gate takes their 0.090 mW of S16 to under 0.001 mW, and its enable has
+3.47 ns of setup and +0.61 ns of hold at sign-off.

In the engine the clock network now takes 6.29 mW and the flops 9.83 mW. Gating made the hold
multiplexers go: the engine synthesizes to 27,766 cells and the top's own logic to 13,452 (13,484
in release 1.6, 13,420 in release 1.8), against 30,167 and 20,991, and each level's placed cell
area is smaller than release 1.4's. Release 1.8 draws 18.380 mW in the engine and 86.692 mW in the
block at the workload (run S23): its scan chains no longer load every flop's Q net with a hop
across the level, and its clock trees have fewer buffers.

Power grid
----------

Each rail has five TopMetal2 taps fixed by the pad ring: three on the north edge at W/6, W/2 and 5W/6,
and two on the south edge at W/4 and 3W/4. Each tap is 30 um wide, with VDD west of VSS and 10 um
between them. They are the block's only supply pins, so the static drop analysis feeds each rail there alone.

The top uses TopMetal2 across the whole die (10 um straps, 6 um apart in pairs, at a 60 um pitch)
and TopMetal1 in the spine, margins and channels (10 um straps at a 60 um pitch). The TopMetal1
straps are as wide as that so that each via stack down to a cell rail has cuts enough for the
current next to the north taps.
TopMetal2 lines wider than 5 um that run side by side for over 50 um keep 5 um apart (the kit's rule
TM2.bR), which a project script measures. An engine's grid uses Metal5 and TopMetal1 only. Its Metal5
straps cross the SRAMs' Metal4 supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``). Its TopMetal1 straps
are the engine's supply pins, and the top joins them from TopMetal2.

The static IR-drop limit of 2% at 1.25 times peak power is shared: 0.75% inside the engine and 1.25%
in the top. Static drop scales with current, so sign-off, which runs at the workload's power, holds the
engine to 0.6% and the top to 1.0%. Strap and via current density stays below 70% of the technology
LEF's DC limit at 1.25 times peak power: each strap against its width in mA per um, each via array
against its cut count in mA per cut. The kit's process specification (*SG13G2 Process
Specification*, section *Maximum Current Densities*) gives the via limits per via: 0.4 mA for Via1 to
Via4, 1.4 mA for TopVia1 and 10 mA for TopVia2, for 11 years at 105 °C. These are the technology
LEF's cut-layer values, so the LEF's limits are read per cut and at 105 °C.

The project's grid model (``scripts/power_grid_model.py``, in ``make engine-ir top-ir``) checks both
on the finished layouts with every cell in, decap, filler, spare, antenna and tie cells each drawing
its own power, and counts each piece of metal once: overlapping shapes of a net on a layer are one
conductor, a via array is its cuts, and a cell's current enters the rail where its pin meets it. It
solves the engine alone, the top alone with the engines as loads on their pins, and the chip with
each engine's own grid at its placement, so every strap and via array of both levels is read as the
chip sees it. At 1.25 times the peak power of the workload (97.44 mW, run S17):

.. list-table:: Static drop and current density at 1.25 times peak power (run S17)
   :header-rows: 1

   * - Figure
     - VDD
     - VSS
     - Limit
   * - drop, engine alone
     - 0.041%
     - 0.029%
     - 0.75%
   * - drop, top alone
     - 0.439%
     - 0.487%
     - 1.25%
   * - drop through both levels (chip)
     - 0.444%
     - 0.497%
     - 2%
   * - worst strap (chip)
     - 11.18% (Metal1)
     - 19.23% (Metal1, engine beside the south tap)
     - 70%
   * - worst via array (chip), per cut
     - 4.52% (TopVia1)
     - 4.85% (TopVia2)
     - 70%

Release 1.4 read 0.762% and 0.867% through both levels and 34.57% at the worst strap (run S13),
at 1.25 times its peak power of 176.01 mW.

The model leaves out the rails' widening by the cells' pin fingers (the drawn rail is about 16%
less resistive than the model's), the memories' internal grids (their current is spread over their
pins), dynamic drop and the chip's ring. The LEF's limits are those for 105 °C, so at that
temperature the worst strap (19.23% of its limit) leaves 80.8% of the limit unused and the worst
via array (4.85%) 95.2%.

Decoupling
~~~~~~~~~~

Both levels fill their rows with the kit's decap cells first and filler cells after: every gap of
four sites or more takes ``sg13g2_decap_8`` and ``sg13g2_decap_4`` cells, and only a gap's remainder of
one to three sites takes filler cells. So the clock tree and the densest bands hold every decap cell
that their gaps have room for. The decap cells go in before a detailed route, so that the router sees
their Metal1 supply shapes: in the routing stage, and in the repair stage after the last repairs,
which then routes once more. None failed routing, DRC, LVS or antennas in sign-off, so none was left
out. ``scripts/decap_capacitance.py`` simulates each decap cell's capacitance between its supplies
from the kit's transistor netlist (typical corner, 1.2 V, 25 °C): 17.92 fF for ``sg13g2_decap_4``
and 35.47 fF for ``sg13g2_decap_8`` (17.07 and 33.77 fF slow, 18.62 and 36.87 fF fast), without the
well junction and wiring, which add to it. ``make decoupling`` counts each level's decap cells in its
final layout and says where they lie:

.. list-table:: Decoupling capacitance, typical corner (runs S6 and S7)
   :header-rows: 1

   * - Level
     - Decap cells
     - Capacitance (pF)
     - Within 10 um of a clock-tree cell (pF)
     - Where it lies
   * - ``trk_engine``, each copy
     - 53,433
     - 1,762.4
     - 749.1 (42.5%)
     - over the whole core, 47 to 190 pF in each of 4 x 4 tiles: least in the tiles that the
       memory strips half cover, most in the open column's north-east tile, whose rows are 34% used
   * - ``bracken_trk``, its own rows
     - 71,481
     - 2,439.5
     - 526.0 (21.6%)
     - in the spine and the channels; most in the spine's north and south ends, where the rows are
       13 to 33% used (360 to 470 pF in each of their four tiles, read with ``--tiles 6x4`` on the
       same layout), and 130 to 230 pF in each
       tile of the spine's middle, where the logic is densest (57 to 62% of the rows)

The block as a whole holds 2,439.5 + 4 x 1,762.4 = 9,489 pF.

Reset
-----

The block has three asynchronous resets, active low, each released through a reset synchronizer. The
interface page gives their shortest lengths and what each one clears (*Clocks and resets*).
``core_rst_n`` clears every ``core_clk`` register at the top and, through the engines'
``core_rst_n``, in every engine, and it clears the write sides of the link FIFOs at once. A register
behind a clock gate is cleared like any other, since the reset acts on the flop's asynchronous clear
whatever its clock does. The configuration registers take the reset values of the interface page's
configuration table, so the block resolves slices before any configuration packet arrives.
``link_rst_n`` clears the write sides of the link FIFOs at once, and the read sides and the slicer's
open slices at a ``core_clk`` edge. ``trst_n`` clears the test access port alone.

Every testbench drives each reset inactive at time zero and asserts it one or two nanoseconds later,
between clock edges. A two-state simulator starts every flop at 0 and runs a reset branch only when
the reset falls, so a reset held low from time zero would leave each register behind a closed gate
at 0 instead of its reset value. Each reset is then held at least its shortest length and released
between clock edges. The runs that reset the block in the middle of work assert the resets
asynchronously while the engines, link FIFOs, inboxes, merger and track buffer hold words and most
gates are closed. They check each output's reset value and then the next slices against the model.

Test
----

Every flop in ``core_clk`` and ``link_clk`` is on a scan chain, one clock per chain. Engines hold their
own four chains, stitched by location after global placement. ``tck`` flops stay off the chains. The
top's eight scan ports carry its own chains and the engines' chains joined end to end in the same
clock.

Memory BIST runs March C- on all 18 macros from the test access port, as the interface page states.
The top testbench runs it through the test access port on good memories and expects every macro to
pass, then resets the core alone with ``tck`` stopped and expects no further run, and the engine testbench checks that a read against a wrong background sets every fail bit of
the engine's collars. Sign-off runs both testbenches on the final netlists too. A third testbench
holds one read-data bit of one macro stuck from reset, runs the BIST through the test access port on
the RTL and on the final netlists, and expects exactly that macro to fail.

Bracken-TRK-HD
--------------

Bracken-TRK-HD is the block for a beam line with twice the hit rate. Its slices have the same length
in ticks and twice the hits, so its design occupancy is 256 hits per station and 1,024 candidates per
slice, with at most 8 station 3 hits in a station 1 hit's windows and at most 16 station 2 hits in a
pair's time range. It takes the same configuration, overlaps included, and runs at the same clocks,
in the same modes, with the same port budgets, supply limits and floorplan rules. Its top-level ports
are those of ``bracken_trk``, names and widths alike, so the chip sees the same pin list. Every
section above holds for the HD block except where this section says otherwise.

Both products are built from one RTL. The shared units take their sizes as parameters whose
defaults are the standard's values, so ``trk_engine`` and ``bracken_trk`` elaborate to the same logic
and register names as in release 1.8. Their synthesized netlists are compared with release 1.8's.

Levels and names
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Name
     - Kind
     - Notes
   * - ``bracken_trk_hd``
     - top level
     - the units of ``bracken_trk`` at HD sizes, with its own ``IDCODE`` part number
   * - ``trk_engine_hd``
     - hardened partition
     - instances ``u_engine0`` to ``u_engine3``, dealt in that order and instantiated with no
       parameter override
   * - ``core_clk``, ``link_clk``, ``tck``
     - clocks
     - 8.333 ns, 12.5 ns and 40 ns, as the standard block
   * - ``func``, ``shift``, ``mbist``
     - timing modes
     - as the standard block

``trk_engine_hd`` has the parameter ``FIT_LANES`` (1 to 3) as ``trk_engine`` does. It is 2, set
after the first HD synthesis (see *HD size*). Hit indices grow from 7 to 8 bits and overlap numbers from 6 to 7 bits.
The ports and registers that differ are listed in *Bracken-TRK interface*, section
*Bracken-TRK-HD*.

What changes with the sizes:

.. list-table::
   :header-rows: 1

   * - Item
     - Standard
     - HD
   * - hits kept per slice and station (one hit store half)
     - 128
     - 256
   * - hit index
     - 7 bits
     - 8 bits
   * - used-hit flags, read, tested and set in one cycle
     - 3 x 128 flops
     - 3 x 256 flops
   * - candidates kept per slice
     - 512
     - 1,024
   * - overlap hits kept per station and boundary
     - 64, numbered 0 to 63
     - 128, numbered 0 to 127
   * - station 3 and station 2 windows of the generator
     - 4 and 8 entries
     - 8 and 16 entries
   * - SRAM macros
     - 18
     - 22
   * - memory BIST fail bits, TAP status register
     - 18 bits
     - 22 bits

The dealer keeps the first 256 hits of each station in a slice and counts the rest. Loading still
takes one word per station per cycle, so a full HD slice loads in about 256 cycles, well inside the
slice interval at any lane count (see *HD budgets*).

HD memories
~~~~~~~~~~~

The HD block holds 22 macros: five in each engine and two in the top.

.. list-table::
   :header-rows: 1

   * - Unit
     - Standard
     - HD
   * - hit stores, three per engine
     - 2P 256x32 (702.83 x 136.97 um), 128 hits a half
     - 2P 512x32 (685.49 x 219.77 um), 256 hits a half, address bit 8 selects the half
   * - candidate store
     - one 1P 512x64 (784.48 x 191.34 um)
     - two 1P 512x64 banks (``u_candidates0``, ``u_candidates1``), each read in one cycle
   * - history store
     - 1P 256x64 (784.48 x 118.78 um), four banks of 64 words
     - 1P 512x64 (784.48 x 191.34 um), four banks of 128 words
   * - track buffer
     - 1P 256x64
     - 1P 256x64, unchanged

Every macro keeps the standard's wrapper style. The 2P 512x32 wrapper has the ports of the 2P 256x32
one with 9-bit addresses, and the 1P 512x64 wrapper serves the two candidate banks and the history
store.

HD store word
~~~~~~~~~~~~~

The standard store word is full at 32 bits, and a 7-bit overlap number leaves room for one flag, not
two. The HD store word keeps one bit that marks a kept overlap hit:

.. list-table:: HD store word
   :header-rows: 1

   * - Bits
     - Field
   * - ``[7:0]``
     - column
   * - ``[15:8]``
     - row
   * - ``[23:16]``
     - time relative to the slice start, (time stamp - S(n)) mod 1024, which is below 256
   * - ``[24]``
     - kept overlap hit, an overlap hit that both slices of its boundary keep
   * - ``[31:25]``
     - overlap number at that boundary, 0 when bit 24 is 0

The engine tells which boundary a kept overlap hit belongs to from its relative time t, with the
slice length T(n) on ``ld_length`` and the previous overlap V(n-1) on ``ld_overlap_prev``:

- If t < V(n-1), the hit is a start overlap hit of boundary n.
- If t >= T(n), the hit is an end overlap hit of boundary n+1.

The start overlap of slice n covers S(n) to S(n) + V(n-1) - 1, the last ticks of slice n-1, so its
relative times run from 0 to V(n-1) - 1. The end overlap covers S(n) + T(n) to
S(n) + T(n) + V(n) - 1, relative times T(n) to T(n) + V(n) - 1. The slicer's rule V(n-1) < T(n)
(see *Slicer*) keeps the two ranges apart, so one bit is enough. ``trk_engine_hd`` therefore samples
``ld_length`` and ``ld_overlap_prev`` with the slice start, where ``trk_engine`` leaves them unused.
An overlap hit beyond the first 128 of its station goes to the earlier slice only, with bit 24 clear
and number 0, so the engine treats it as an ordinary hit even though its time lies in the overlap.
The sideband's boundary kind follows from the three hits as in the standard: start if all three are
start overlap hits, end if all three are end overlap hits, otherwise none.

HD candidate store
~~~~~~~~~~~~~~~~~~

A candidate is three 8-bit hit indices, a 24-bit slot (station 1 in bits 7:0, station 2 in 15:8,
station 3 in 23:16). Three slots no longer fit a 64-bit word, so a word holds two, each written alone
through the bit mask. A chunk is still 8 consecutive words, now 16 slots. The store is two 512x64
banks, 1,024 words in all, or 128 chunks. Each bin owns a chain of chunks as in the standard, with its
first and last chunk, its count, and a next-chunk register for each chunk that can have one.

The layout holds 1,024 candidates for any spread over the 16 bins. A bin of n candidates uses
ceil(n / 16) chunks, which is at most n/16 + 15/16. Over 16 bins with 1,024 candidates this is at
most 1,024/16 + 16·15/16 = 64 + 15 = 79 chunks. The bound is reached: 63 full chunks spread over the
bins and one candidate in a further chunk of each bin make 63·16 + 16 = 1,024 candidates in 79
chunks. Only a bin's last chunk can be partly filled, so 80 chunks would hold at least 64 full
chunks and 16 started ones, 64·16 + 16 = 1,040 candidates. A slice's candidates beyond 1,024 are dropped and counted, so no
slice takes an 80th chunk, and chunks 79 to 127 stay unused.

The registers are sized to this bound as in the standard. The chunk counter runs from 0 to 79 and
needs 7 bits, the width of the chunk number. Chunk 78 can only be the 79th chunk taken, which no chunk follows, so chunks 0 to 77
have a link, 78 link registers of 7 bits.

The two banks are each read in one cycle, with every read going straight into a flop as in the
standard (see *HD timing plan*). Each word gives up to two candidates, so one read every two cycles
keeps the resolver fed at one decision per cycle. The resolver's order is unchanged: bin order, and
within a bin the order in which the candidates were stored.

HD overlaps and history store
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At twice the density an overlap carries twice the hits. With ``OVERLAP`` = 52 and ``SLICE_LENGTH`` = 80
a slice spans 132 ticks, and its 256 hits per station put about 256·52/132 = 101 of them in each
overlap. The standard block's 6-bit numbers would keep 64 and give hits 65 to 101 to the earlier slice
only, so tracks through them would be lost in the later slice (design review, row D1). At its own density
the standard block has about 128·52/132 = 50 overlap hits at these settings and loses none.

HD overlap numbers therefore have 7 bits, and each station keeps up to 128 overlap hits per boundary.
At each boundary the first 128 overlap hits of a station are written to both slices. Further ones
are written to the earlier slice only, unmarked, and counted, as the standard block does past 64.

The history store is one 1P 512x64 macro with four banks of 128 words. The address is
{boundary mod 4, station 1 overlap number}, 9 bits. A word holds the boundary number mod 16 in bits
3:0 and the three 7-bit overlap numbers in bits 24:4. There are 512 valid flags, 128 to a bank, and a
bank clear still clears its flags in one cycle. The merger's rules, the order in which banks pass to
boundaries and the two-cycle lookup are those of *Merger and duplicate removal*.

HD candidate generator
~~~~~~~~~~~~~~~~~~~~~~

At HD density a station 1 hit sees up to 8 station 3 hits and 16 station 2 hits. The station 3
window holds 8 entries and the station 2 window 16. Testing all 8 x 16 combinations in one cycle would
take four times the standard's 4 x 8 compare array, so the generator spends at most two cycles on a
station 1 hit whose ranges fit the windows, and its compare array is about twice the standard's.
Ranges larger than the windows take the slower path of the standard, one station 3 hit at a time.
The candidates and their order are the same on every path, as defined in *Engine*.

HD budgets
~~~~~~~~~~

.. list-table:: Budgets at HD design occupancy (core cycles)
   :header-rows: 1

   * - Item
     - Limit
     - Plan
   * - engine time per slice at 256 hits per station, 1,024 candidates
     - 1,700 + 3,072/``FIT_LANES``
     - late case: generator 2 x 256 cycles ahead of the lanes' 3 x 1,024/``FIT_LANES``, then
       1,024 resolver cycles and about 120 of fill, drain and swap, 1,656 cycles besides the lanes
   * - block slice interval
     - a quarter of the engine time
     - four engines dealt in turn
   * - last hit in to last track out, no contention
     - 1,800 + 3,072/``FIT_LANES``
     - link FIFO and slicer about 20 cycles, engine time, merger and buffer about 20 cycles

The fixed part follows the standard's late case, in which every candidate comes from the last station
1 hits. There the generator's 128 cycles over candidate-less hits come before the lanes' work, and
with 512 resolver cycles and about 60 of fill and swap the fixed part is 700 cycles. In the HD late
case the generator spends up to two cycles on each of 256 station 1 hits, 512 cycles. The resolver
takes 1,024 cycles, and fill, drain and swap about 120, twice the standard's, since the windows are
twice as deep. So the fixed part is 512 + 1,024 + 120 = 1,656 cycles, and the limit of 1,700 keeps
44 in hand. The latency limit adds the standard's 100 cycles of link, slicer, merger and buffer.

.. list-table:: HD limits by lane count (core cycles)
   :header-rows: 1

   * - ``FIT_LANES``
     - Engine time per slice
     - Block slice interval
     - Last hit in to last track out
   * - 1
     - 4,772
     - 1,193
     - 4,872
   * - 2
     - 3,236
     - 809
     - 3,336
   * - 3
     - 2,724
     - 681
     - 2,824

A slice resolves at most 256 tracks, one per station 1 hit, so the block sends at most
256/681 = 0.38 tracks per cycle at three lanes, within the track buffer's 0.4 words per cycle. The HD
testbenches print ``FIGURE slice_cycles``, ``FIGURE slice_interval``,
``FIGURE track_latency`` and ``FIGURE fit_lanes`` from a workload run at HD design occupancy, and the
engine testbench runs the late case.

HD memory BIST and test access port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The controller runs the same March C- on all 22 macros at once, over 512 addresses. Only the track
buffer has 256 words, and it takes the addresses below 256. Each engine has five collars and five
sticky fail bits, and the command that crosses the engine boundary is unchanged. The test access
port's ``MBIST_STATUS`` register is 22 bits wide, and ``IDCODE`` reads ``0x1B7AD001`` (version 1,
part 0xB7AD). *Bracken-TRK interface*, section *Bracken-TRK-HD*, gives the order of the fail bits.
Every other instruction is the standard block's.

HD size
~~~~~~~

The first HD synthesis (run T2, record R29) counted the engine at each lane count and the top's own
logic. ``FIT_LANES`` is 2, the lane count whose engine comes nearest the estimate of 38,000 cells
while it meets every budget.

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.8 (run S23, at synthesis)
     - HD estimate
     - HD at synthesis (run T2)
   * - engine, one lane
     - 27,766 cells, 487,861 um²
     - about 38,000 cells, about 665,000 um²
     - 35,812 cells, 1,388,428 um² with the macros
   * - engine, two lanes
     -
     -
     - 40,005 cells, 1,438,308 um² with the macros
   * - engine, three lanes
     -
     -
     - 44,054 cells, 1,485,314 um² with the macros
   * - top's own logic
     - 13,420 cells, 335,618 um²
     - about 14,500 cells
     - 15,006 cells (run S25)

The counts include the macros. At one lane the engine is 5.8% under the estimate, because the
generator grew by 4,793 cells and not by a doubled compare array: its station 3 window is compared
in two steps of four entries against all 16 station 2 entries. At two lanes it is 5.3% over. The
engine's size is therefore about 40,000 cells at two lanes, and the top's own logic about 15,000,
3.5% over its estimate.
By unit at one lane, the generator holds 18,414 cells (13,621 in the standard), the candidate store
3,817 (3,042), the resolver 3,694 (1,891), the output stage 2,945 (2,807) and the fit unit 4,690
(4,662). The top grows by 256 valid flags and the wider overlap numbers, counts and status, mostly
in the merger (3,621 cells against 2,673) and the history store's wrapper.

HD timing plan
~~~~~~~~~~~~~~

The timing rules are the standard's. Every SRAM output goes straight into a flop and every SRAM input
is driven from a flop. The read times at the slow corner, from the kit's timing views at the smallest
load, before load and the 5% derate, decide the memories:

.. list-table::
   :header-rows: 1

   * - Macro
     - Read (ns)
     - Into a flop at 8.333 ns
   * - 2P 256x32 (standard hit store)
     - 5.25
     - fits
   * - 2P 512x32 (HD hit store)
     - 6.56
     - about 0.6 ns of slack, 0.4 ns above the +0.20 ns target
   * - 1P 512x64 (candidate banks, history store)
     - 6.42
     - fits
   * - 1P 1024x64
     - 7.27
     - about 0.35 ns short of the +0.20 ns target

The slack counts the 0.25 ns setup uncertainty and the 5% derate. A single 1024x64 candidate store
would need a two-cycle read. Memory BIST cannot use one, because March C- writes the same port on the
edge after a read and the collars capture one edge after it (design review, row D2). So the candidate
store is two 512x64 banks, each read in one cycle like the standard's.

Hold at the SRAM pins is as in the standard, and the second candidate bank brings its own address,
data and mask pins, so the engine needs more hold cells than release 1.8's. They are counted in its
area.

HD floorplan
~~~~~~~~~~~~

The HD engine is square and starts at 52% utilization, and its core is recomputed from each
synthesis. The standard's other rules hold: a 2x2 array around a central spine, channels and
margins of 40 um, a 1.2:1 die, links west, tracks east, ``core_clk`` at the southwest corner and the
same layers. The figures below are estimates from the HD size above.

The engine's macros take 3 x 685.49 x 219.77 + 2 x 784.48 x 191.34 = 752,000 um². With about
665,000 um² of cells, the core is (752,000 + 665,000) / 0.52 = 2,725,000 um², about 1,650 um a side.
The engine's die adds about 10 um on each side of its core, as in run S5, so it is about 1,670 um a
side.

The top is two engines, one channel and two margins tall: 2 x 1,670 + 40 + 2 x 40 = 3,460 um. At
1.2 times that it is about 4,150 um wide, which leaves a spine of 4,150 - 2 x 1,670 - 2 x 40 = 730 um.

.. list-table:: HD floorplan, estimate
   :header-rows: 1

   * - Figure
     - Release 1.8
     - HD
   * - engine core
     - 1,350.72 x 1,353.24 um
     - about 1,650 um a side
   * - engine die
     - 1,370.88 um a side
     - about 1,670 um a side
   * - top die
     - 3,427.2 x 2,855.16 um
     - about 4,150 x 3,460 um
   * - spine
     - 605.76 um
     - about 730 um

The macros are stacked against the engine's outer edge, as in the standard. They take
3 x 219.77 + 2 x 191.34 = 1,042 um of the engine's height, which leaves about 610 um for logic bands.
Every macro's pins must face a logic band, and a band has macros on at most two sides, so five macros
need three bands, about 200 um each. The column on the spine side is about 1,650 - 784 = 866 um wide,
less the macro halo.

The history store is rotated by 90 degrees into the spine, as the standard's macros are, and is
784 um long there. Each of the top's macros keeps its standard offset from its edge of the spine.
Across the spine the history store takes 191.34 um and the track buffer 118.78 um of about 730 um.

HD clock structure
~~~~~~~~~~~~~~~~~~

The tree keeps the standard's structure. The trunk runs from the southwest corner along the south
margin and up the spine, a balanced four-way branch at the spine's centre reaches the four engine
clock pins, and each engine's tree is split by band. Insertion delay must stay within 5.1 ns and
skew within 0.6 ns. Every path is longer in the HD block, so its insertion is budgeted by segment
from release 1.8's measured delays, scaled by path length.

Release 1.8 at the slow corner (run S23) takes the clock at the engines' clock pins at 1.974 to
2.089 ns, and at their registers 1.610 to 1.848 ns after the pin, each engine's registers spread over
0.235 ns. The spine's registers take it at 3.540 to 3.780 ns. The run does not measure the trunk and
the branch apart, so their split below is in proportion to their length, an estimate.

.. list-table:: Path lengths
   :header-rows: 1

   * - Segment
     - Release 1.8
     - HD
     - Ratio
   * - trunk, corner to the spine's centre (half the width plus half the height)
     - 1,714 + 1,428 = 3,141 um
     - 2,075 + 1,730 = 3,805 um
     - 1.21
   * - branch, spine centre to an engine clock pin (half the spine plus half the channel)
     - 303 + 20 = 323 um
     - 365 + 20 = 385 um
     - 1.19
   * - engine tree, across the core
     - about 1,352 um
     - about 1,650 um
     - 1.22

.. list-table:: Insertion budget of ``core_clk`` by segment, slow corner (ns)
   :header-rows: 1

   * - Segment
     - Release 1.8, run S23
     - HD, scaled (estimate)
     - HD budget
   * - trunk
     - about 1.79 (split by length)
     - about 2.17
     - 2.3
   * - four-way branch, with the buffers that centre each engine on the spine
     - 0.18 to 0.30 (split by length)
     - 0.22 to 0.36
     - 0.4
   * - engine bands, clock pin to registers
     - 1.610 to 1.848
     - 1.97 to 2.26
     - 2.3
   * - port to the registers, earliest to latest
     - 3.540 to 3.937
     - 4.35 to 4.78
     - 5.0 at the latest, which keeps 0.1 of the 5.1 ns limit

The trunk, the branch and the engine's clock pin position are set to this budget before the HD
floorplan is fixed. The skew shares are the standard's: 0.30 ns for the engine's registers about their
middle, 0.24 ns for the spine's registers outside the engines' span, and at least 0.06 ns kept.
Scaled by the core's side, the engine's spread grows from 0.235 to about 0.29 ns, close to its share,
so its tree is built to 0.15 ns as in the standard and its spread is read on the first HD tree. The
project's insertion and skew measurement runs on the first HD clock tree and at sign-off.

HD power grid
~~~~~~~~~~~~~

The grid follows the standard's rules: five TopMetal2 taps per rail at the same fractions of the
edges, the same layers, widths and pitches, and the same spacing rule for TopMetal2. It is analysed
at 1.25 times the HD block's peak power, with all four engines busy on full HD slices and the activity
of the HD workload run. The 2% static drop is shared as in the standard, 0.75% inside the engine and
1.25% in the top, so sign-off at the workload's power holds the engine to 0.6% and the top to 1.0%.
Strap and via current density stays below 70% of the technology LEF's DC limit.

As an estimate, an HD engine draws about 1.37 times release 1.8's 18.38 mW, its cell ratio, and
the top's own logic about 1.08 times its 13.17 mW. That makes about 115 mW at the workload against
release 1.8's 86.7 mW. With the currents 1.33 times higher and the straps from the taps about 1.2
times longer, the drop through both levels would be about 0.7%, against release 1.8's 0.455% at
1.25 times its peak. The analysis on the first HD layout replaces these figures.

Measured HD figures
~~~~~~~~~~~~~~~~~~~

The first full pass of both HD levels (run S25, record R29) measured these figures against the
estimates of this section.

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Measured
   * - engine cells at synthesis
     - about 38,000 at one lane
     - 35,812 at one lane, 40,005 at two (run T2)
   * - top's own cells at synthesis
     - about 14,500
     - 15,006
   * - ``FIT_LANES``
     - 1 to 3
     - 2
   * - engine core side at 52%
     - about 1,650 um
     - 1,663.20 um (die 1,680.00 um)
   * - top die
     - about 4,150 x 3,460 um
     - 4,169.76 x 3,473.40 um, spine 730.08 um
   * - ``core_clk`` insertion and skew, slow, through the hierarchy on sign-off's wires
     - 4.35 to 4.78 ns
     - 3.867 to 4.156 ns, skew 0.289 ns
   * - engine time, slice interval and track latency at HD design occupancy
     - the limits of *HD budgets* at two lanes: 3,236, 809 and 3,336 cycles
     - 2,621, 377 and 2,433 cycles
   * - power at the workload, engine and block
     - about 115 mW for the block
     - 27.82 mW and 124.61 mW
   * - static drop through both levels at 1.25 times peak
     - about 0.7%
     - 0.652% (VDD), 0.586% (VSS), the grid model's chip solve
