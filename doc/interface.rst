Bracken-TRK interface
=====================

Bracken-TRK takes hits from three telescope stations, finds straight tracks through them and sends
the tracks out on one 64-bit stream. This page gives what you see at the ports and in the registers,
fully enough to verify the block from. The data flow and the reasons behind it are in the
*Bracken-TRK specification*.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Function
     - Notes
   * - ``core_clk``
     - core clock, 120 MHz (8.333 ns)
     - 40 ns in scan shift
   * - ``link_clk``
     - station link clock, 80 MHz (12.5 ns)
     - asynchronous to ``core_clk``; 40 ns in scan shift
   * - ``tck``
     - test access port clock, 25 MHz (40 ns)
     - asynchronous to both
   * - ``core_rst_n``
     - core reset, active low
     - at least 8 ``link_clk`` periods (100 ns)
   * - ``link_rst_n``
     - link reset, active low
     - at least 8 ``link_clk`` periods (100 ns)
   * - ``trst_n``
     - test access port reset, active low
     - at least 2 ``tck`` periods (80 ns)

Every reset is asserted asynchronously and released through a reset synchronizer. The write sides of
the link FIFOs, in ``link_clk``, take one synchronizer for ``core_rst_n`` and ``link_rst_n``: they are
in reset while either is low, and leave it two ``link_clk`` edges after both are high. The link reset
reaches ``core_clk`` only as data, through a two-flop synchronizer, and acts there at a clock edge,
so that no ``core_clk`` register changes between edges on a link reset.

What each reset does alone:

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n``
     - Clears every ``core_clk`` register: the read sides of the link FIFOs, the slicer, the dealer,
       the configuration registers (to their reset values), the engines, the merger and its history
       valid flags, the track buffer and the error counters. It also clears the write sides of the
       link FIFOs at once, so ``sN_ready`` is low at every ``link_clk`` edge at which ``core_rst_n`` is
       low and until both sides are released. ``trk_valid`` is low from the assertion.
   * - ``link_rst_n``
     - Clears the write sides of the link FIFOs at once. Within 3 ``core_clk`` cycles the read sides are
       cleared at a ``core_clk`` edge and the slicer closes its open slices (see *Link reset and restart*).
       Engines, merger, track buffer and configuration keep running, and tracks of slices already closed
       still leave on ``trk_data``.
   * - ``trst_n``
     - Clears the test access port to Test-Logic-Reset with IDCODE selected. The core is not affected.

No port accepts a transfer while the logic behind it is in reset: ``sN_ready`` stays low until both
sides of that FIFO are out of reset, and ``trk_valid`` stays low until the core is out of reset. Every
``sN_ready`` rises within 8 ``link_clk`` cycles after the later of the two resets is released.

Station links
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Function
   * - ``s1_data[31:0]``, ``s1_valid``
     - in
     - ``link_clk``
     - station 1 words: hits, idle markers and configuration
   * - ``s1_ready``
     - out
     - ``link_clk``
     - station 1 FIFO can take a word
   * - ``s2_data[31:0]``, ``s2_valid``, ``s2_ready``
     - in, in, out
     - ``link_clk``
     - station 2 hits and idle markers
   * - ``s3_data[31:0]``, ``s3_valid``, ``s3_ready``
     - in, in, out
     - ``link_clk``
     - station 3 hits and idle markers

A word is transferred on a rising ``link_clk`` edge where ``sN_valid`` and ``sN_ready`` are both high.
``sN_ready`` is low while the 16-word FIFO is full. A link holds up to 17 words: 16 in the FIFO and
one in its head register. The sender may hold ``sN_valid`` high while ``sN_ready`` is low. It may also
drop ``sN_valid`` before the word is taken.

.. list-table:: Link word
   :header-rows: 1

   * - Kind ``[31:30]``
     - Name
     - Fields
   * - 0
     - hit
     - column ``[29:22]``, row ``[21:14]``, time stamp ``[13:4]``, charge ``[3:0]``
   * - 1
     - idle marker
     - time stamp ``[13:4]``; other bits are ignored
   * - 2
     - configuration
     - register address ``[29:24]``, value ``[23:0]``; only on station 1
   * - 3
     - reserved
     - dropped and counted

Each station's hits and idle markers must arrive in time-stamp order, counted modulo 1024. Time
stamps are compared modulo 1024: ``a`` is at or beyond ``b`` when ``(a - b) mod 1024 < 512``. For
that to hold, the sender must keep two rules:

- consecutive timed words (hits and idle markers) on one link are less than 256 ticks apart, and
- the newest time stamps that the block has taken from the three links lie within 256 ticks of each
  other.

After a reset, a link reset or a memory BIST run the second rule starts again from station 1's first
timed word, which the sender must offer whatever stations 2 and 3 hold: their words wait until that
word opens the first slice. Until a station then presents a timed word at or beyond the first slice's
start, each older timed word of that station is dropped and counted in ``ERROR_COUNT[7:0]``, and it
neither closes nor holds a slice. Such a word is less than 256 ticks older than station 1's first
timed word.

An idle marker tells the block that the station has no earlier hit still to come, so a quiet station
must send idle markers to let slices close. The charge field is not used by the resolver and is not
stored.

Configuration registers
-----------------------

A configuration word on station 1 writes one register when the slicer takes it from the station 1
FIFO. It is ordered with station 1's hits: every slice that starts after it uses the new value,
whatever the skew between the links. A configuration word on station 2 or 3, or one with an address
not listed here, is dropped and counted. Unused value bits are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Function
   * - 0x01
     - ``SLICE_LENGTH``
     - ``[8:0]``
     - 128
     - slice length T in ticks, 2 to 255
   * - 0x02
     - ``OVERLAP``
     - ``[5:0]``
     - 4
     - overlap V in ticks, 0 to 63, with V < T and T + V at most 256. A track is found only if one
       slice holds its three hits, which V >= 2·TW ensures.
   * - 0x03
     - ``PAIR_WINDOW``
     - ``[3:0]`` time, ``[15:8]`` column, ``[23:16]`` row
     - 2, 16, 16
     - station 1 to station 3 windows: time window TW, column window CW, row window RW
   * - 0x04
     - ``STATION2``
     - ``[7:0]`` fraction, ``[15:8]`` residual
     - 128, 3
     - station 2 prediction fraction K2 (units of 1/256) and residual window R2
   * - 0x05
     - ``WEIGHT_A12``
     - ``[11:0]`` WA1, ``[23:12]`` WA2
     - 0, 0
     - intercept weights, signed
   * - 0x06
     - ``WEIGHT_A3``
     - ``[11:0]`` WA3
     - 0
     - intercept weight, signed
   * - 0x07
     - ``WEIGHT_B12``
     - ``[11:0]`` WB1, ``[23:12]`` WB2
     - 0, 0
     - slope weights, signed
   * - 0x08
     - ``WEIGHT_B3``
     - ``[11:0]`` WB3
     - 0
     - slope weight, signed
   * - 0x09
     - ``WEIGHT_R12``
     - ``[11:0]`` WR1, ``[23:12]`` WR2
     - 0, 0
     - residual weights, signed
   * - 0x0A
     - ``WEIGHT_R3``
     - ``[11:0]`` WR3
     - 0
     - residual weight, signed
   * - 0x0B
     - ``CHI_SQUARE``
     - ``[13:0]`` cut, ``[19:16]`` chi shift, ``[23:20]`` bin shift
     - 16383, 0, 10
     - chi-square cut, chi-square scale shift CS, bin shift BS

A value written outside the stated range of ``SLICE_LENGTH`` or ``OVERLAP`` leaves the block's
slicing undefined. Weights are 12-bit two's complement numbers.

Track output
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Function
   * - ``trk_data[63:0]``
     - out
     - ``core_clk``
     - track word
   * - ``trk_valid``
     - out
     - ``core_clk``
     - a track word is offered
   * - ``trk_ready``
     - in
     - ``core_clk``
     - the receiver takes it

A track is transferred on a rising ``core_clk`` edge where ``trk_valid`` and ``trk_ready`` are both
high. Once ``trk_valid`` is high, it and ``trk_data`` hold until the transfer.

.. list-table:: Track word
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - ``[63:54]``
     - time stamp of the station 1 hit
     - unsigned, modulo 1024
   * - ``[53:40]``
     - chi-square
     - unsigned, saturated at 16383
   * - ``[39:30]``
     - x intercept ``ax``
     - signed, saturated to -512..511
   * - ``[29:20]``
     - x slope ``bx``
     - signed, saturated
   * - ``[19:10]``
     - y intercept ``ay``
     - signed, saturated
   * - ``[9:0]``
     - y slope ``by``
     - signed, saturated

The fields are computed as the *Fit* section of the specification states. Tracks of one slice leave in
the order the slice's engine accepted them. Tracks of different slices may interleave, and the order
between them is free. A track found in the overlap of two slices leaves once. Where the two slices used
different configuration, either slice's copy may be the one that leaves (see *Duplicate removal*).

Test access port
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - ``tck``, ``tms``, ``tdi``, ``trst_n``
     - in
     - IEEE 1149.1 test access port
   * - ``tdo``
     - out
     - changes on the falling edge of ``tck``
   * - ``scan_en``, ``test_mode``
     - in
     - scan shift enable and test mode; both low in functional use
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - scan chains, see the *Test* section of the specification

The instruction register is 4 bits wide. Capture-IR loads ``{done, 0, 0, 1}``: bits 1:0 are ``01``,
as IEEE 1149.1 requires, and bit 3 is memory BIST done, the same copy in ``tck`` that bit 1 of
``MBIST_CONTROL`` captures. Test software can therefore poll memory BIST with instruction scans alone.
This is version 2 of the block (release 1.2). Version 1 (releases 1.0 and 1.1) captures ``0001`` and
reads ``IDCODE`` ``0x1B7AC001``.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - ``0001``
     - ``IDCODE``
     - 32 bits, ``0x2B7AC001`` (version 2, part 0xB7AC, manufacturer field 0x000 for the chip's owner)
   * - ``1111``
     - ``BYPASS``
     - 1 bit, captures 0
   * - ``0100``
     - ``MBIST_CONTROL``
     - 2 bits: bit 0 start (written on Update-DR, captures 0), bit 1 done (captured)
   * - ``0101``
     - ``MBIST_STATUS``
     - 18 bits, one fail bit per macro, captured
   * - ``0110``
     - ``ERROR_COUNT``
     - 32 bits, the error counters, captured
   * - other
     - ``BYPASS``
     -

Writing 1 to start in ``MBIST_CONTROL`` runs memory BIST on all 18 macros. Start is passed into
``core_clk`` through a synchronizer, done is passed back into ``tck``. Done stays high and the status
holds until the next start or a core reset. While memory BIST runs, functional traffic must be stopped
(``sN_valid`` low); ``sN_ready`` is low during the run. At its end every history valid flag is cleared.
``tck`` may be stopped low at any time. A core reset alone, with ``tck`` stopped, still clears the
start on both sides and starts no run.

A run discards, as a core reset does, the open slices, every slice in the engines and every track not
yet sent. One core cycle after the start reaches ``core_clk``, a one-cycle reset clears the slicer,
the dealer, the engines, the track inboxes, the merger and the track buffer, so ``trk_valid`` falls.
The configuration registers, ``ERROR_COUNT[23:0]``, the words in the link FIFOs and the BIST logic and
status keep their state. ``ERROR_COUNT[31:24]`` sums the engines' drop counts, which the run clears.
The read sides of the link FIFOs stay closed while the run is busy. After the run the slicer starts
again as after a reset: station 1's first timed word opens the first slice, and station 2 and 3 words
older than it are dropped (see *Station links*).

.. list-table:: MBIST status bits
   :header-rows: 1

   * - Bits
     - Macro
   * - ``[4k+0]``, ``[4k+1]``, ``[4k+2]``
     - engine k (k = 0 to 3): station 1, station 2, station 3 hit stores
   * - ``[4k+3]``
     - engine k candidate store
   * - ``[16]``
     - history store
   * - ``[17]``
     - track buffer

.. list-table:: Error counters (``ERROR_COUNT``)
   :header-rows: 1

   * - Bits
     - Counts
   * - ``[7:0]``
     - link words dropped: reserved kind, configuration on station 2 or 3, unknown address, and words
       older than the open slices
   * - ``[15:8]``
     - hits beyond 128 per station in a slice
   * - ``[23:16]``
     - overlap hits beyond 64 per station at a boundary
   * - ``[31:24]``
     - candidates that pass the chi-square cut, beyond 512 in a slice, summed over the engines

Each counter saturates at 255 and is cleared by ``core_rst_n``, and ``[31:24]`` also by a memory
BIST run. The register is copied into ``tck`` through a request and acknowledge handshake that starts
when ``ERROR_COUNT`` is loaded on Update-IR. Capture-DR returns that copy if at least 8 ``tck`` cycles
have passed since Update-IR.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Where
     - What meets
     - Outcome
   * - link FIFO
     - write when full
     - not possible: ``sN_ready`` is low
   * - configuration register
     - configuration word while slices load
     - slices that started before it keep the old value, later ones get the new one
   * - engine hit store
     - load of slice k+4 and search of slice k
     - separate halves; the halves swap only when both are done
   * - engine used-hit flags
     - two candidates that share a hit in consecutive cycles
     - the second sees the flag set by the first; bin order, then stored order, decides
   * - history store
     - two copies of one track close together
     - exactly one copy leaves; each lookup is compared with the lookups in flight
   * - history store
     - a boundary whose bank still belongs to an older, unfinished boundary
     - that engine is held back; the other engines are served
   * - track buffer
     - write and read in the same cycle
     - the read wins when the output stage is empty; otherwise read and write alternate
   * - merger
     - tracks of several engines in one cycle
     - round robin from the engine after the last one served

Engine ports
------------

``trk_engine`` is hardened once and placed four times. All its ports are in ``core_clk``. Its reset
input comes from a flop at the top that the core reset clears and releases one cycle after the
synchronized core reset, and that is also low for one cycle as a memory BIST run starts (in
``test_mode`` it is the core reset itself). Every output is driven by a flop and every input is
captured by a flop, except ``tk_ready``, which enables the port register through one gate so that a
word can hold until it is taken.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - ``ld_start``, ``ld_ready``
     - in, out
     - open a slice in the loading half; taken at an edge where both are high
   * - ``ld_start_ts[9:0]``, ``ld_length[8:0]``, ``ld_overlap_prev[5:0]``, ``ld_overlap[5:0]``
     - in
     - the slice's start time, length, previous overlap and overlap, sampled with the start
   * - ``ld_close``
     - in
     - one-cycle pulse that closes the loading slice; may come in the cycle the start is taken
   * - ``ld_sN_valid``, ``ld_sN_ready``, ``ld_sN_data[31:0]``
     - in, out, in
     - one store word of station N; moves at an edge where valid and ready are both high
   * - ``cf_*``
     - in
     - the configuration, sampled with the start (field widths as the registers).
       ``cf_weight_a`` holds WA1 in bits 11:0, WA2 in 23:12 and WA3 in 35:24; ``cf_weight_b`` and
       ``cf_weight_r`` likewise
   * - ``tk_valid``, ``tk_ready``, ``tk_data[63:0]``
     - out, in, out
     - a track or end-of-slice word; holds until taken, at up to one word per cycle
   * - ``tk_last``, ``tk_boundary[1:0]``, ``tk_overlap[17:0]``
     - out
     - end-of-slice flag; boundary kind (0 none, 1 start, 2 end); overlap numbers of stations 1, 2
       and 3 in bits 5:0, 11:6 and 17:12
   * - ``st_busy``
     - out
     - high from the cycle after the halves swap until the output stage has taken the end-of-slice
       word, which can be before that word reaches ``tk_`` while an earlier track waits for
       ``tk_ready``
   * - ``st_drop_count[7:0]``
     - out
     - candidates that pass the chi-square cut, beyond 512 in a slice, since reset, saturating at
       255. Each drop is counted during the search, before the slice's end-of-slice word reaches
       ``tk_``
   * - ``bist_en``, ``bist_op[1:0]``, ``bist_addr[8:0]``, ``bist_data``, ``bist_clear``
     - in
     - memory BIST command: operation 0 idle, 1 write background, 2 read and compare; one per cycle
   * - ``bist_fail[3:0]``
     - out
     - sticky fail bits of the station 1, 2, 3 stores and the candidate store
   * - ``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, in, out
     - the engine's four scan chains

A word on a load lane belongs to the slice if it arrives from the cycle the start is taken to the
cycle of ``ld_close``, both included. Words outside that window, and words beyond 128 per station, are
ignored. ``ld_ready`` drops in the cycle after a start is taken and rises in the cycle after the halves
swap, which is 3 cycles after ``ld_close`` when the engine is idle (``ld_close`` in cycle c,
``ld_ready`` high from cycle c+3). The load lanes are not ready while memory BIST is enabled. A read
command on ``bist_`` in cycle k shows on ``bist_fail`` from cycle k+6, and ``bist_clear`` in cycle k
clears the bits from cycle k+3. Where a clear and a failing read's result fall in one cycle, the clear
wins. The end-of-slice word has ``tk_last`` set, boundary kind 0, overlap numbers 0 and data 0 apart
from bit 0.

An accepted candidate reaches ``tk_valid`` 13 cycles after the resolver's decision when nothing is
queued (7 cycles of store reads and output stage, 6 of the refit).

When a slice closes
~~~~~~~~~~~~~~~~~~~

The dealer closes each slice at its engine in a cycle that the words at the heads of the three link
FIFOs fix. Each FIFO offers the slicer one word at a time, its head word, from the cycle the word is
loaded into the head until the cycle the slicer takes it; an empty FIFO offers none. Cycles are
``core_clk`` cycles.

Slice n ends at E(n) = (S + T + V) mod 1024, with the start time S, length T and overlap V that its
engine receives on ``ld_start_ts``, ``ld_length`` and ``ld_overlap`` with ``ld_start``. A station
reaches the end in the first cycle, counting from the cycle in which ``ld_start`` of the slice is
high, in which its FIFO's head word is a hit or an idle marker with a time stamp at or beyond E(n).
Let H(n) be the cycle in which the last of the three stations reaches the end. ``ld_close`` of the
slice's engine is then high for one cycle, cycle

    C(n) = max(H(n) + 2, C(n-1) + 1)

where C(n-1) is the close of the slice dealt just before slice n; the first slice after a core reset
or a memory BIST run has none. So ``ld_close`` rises in the second cycle after the cycle in which the
heads of all three FIFOs have carried times at or beyond the slice's end, or in the cycle after the
previous slice's close if that is later. Slices thus close in the order they were dealt and, except
on a link reset, at most one per cycle; two slices whose ends are reached in the same cycle close in
consecutive cycles. From the top, ``ld_close`` comes two cycles after ``ld_start`` at the earliest
(one on a link reset, below).

.. list-table:: Corner cases of the close
   :header-rows: 1

   * - Case
     - Close
   * - a word at or beyond E(n) that reached its head before slice n started
     - It waits at the head until the slice has started, so it counts in the cycle of ``ld_start``.
       A head word beyond the ends of both open slices reaches both in the same cycle.
   * - a FIFO that is empty
     - It offers no word, so its station reaches no end and holds every close back until a timed
       word at or beyond the end reaches its head.
   * - a station with no hits
     - Its idle markers count as its hits do. A station that sends nothing holds every close back.
   * - configuration and reserved words at a head
     - They are not timed and never count; the slicer takes them.
   * - the first slice after a reset
     - It starts at station 1's first timed word. Words of stations 2 and 3 that wait at their
       heads count from its ``ld_start``. A station's timed words older than its start never count:
       they are taken and dropped until that station presents one at or beyond the start.
   * - a configuration change
     - E(n) uses the T and V latched at the slice's start (those sent with its ``ld_start``). A new
       ``SLICE_LENGTH`` or ``OVERLAP`` moves only the ends of slices that start after it.
   * - no engine free, a load lane not ready, ``trk_ready`` low
     - The close itself waits for none of them. They only hold words in the FIFOs: a hit waits at
       its head until its lanes are ready, and station 1's word at or beyond the next slice's start
       waits until that slice can start (fewer than two slices open and an engine with a free loading
       half). The station's later words then reach the head later, and H(n) with them. While slice
       n+1 cannot start, a station 1 word in the overlap of slices n and n+1 so holds back the close
       of slice n.
   * - a link reset
     - In the first cycle r in which the link reset reaches the read sides (they offer no word from
       that cycle and are cleared at its end), every slice whose ``ld_start`` came by cycle r and
       whose ``ld_close`` has not gets ``ld_close`` in cycle r+1, whatever the heads held. No slice
       starts until the links are released.
   * - a core reset
     - The open slices are cleared with the engines, and no ``ld_close`` comes.
   * - memory BIST
     - One core cycle after the run's start reaches ``core_clk`` the open slices are cleared with the
       engines, and no ``ld_close`` comes. The read sides offer no word until the run ends.

Bracken-TRK-HD
--------------

``bracken_trk_hd`` serves twice the hit rate of ``bracken_trk`` (see the *Bracken-TRK specification*,
section *Bracken-TRK-HD*). Its ports, clocks, resets and their lengths, link word, configuration
registers with their ranges, track word, handshakes and the outcomes of *Requests that meet* are those
of ``bracken_trk``. The sections above hold for it, with the differences below.

.. list-table:: What differs at the top
   :header-rows: 1

   * - Item
     - ``bracken_trk``
     - ``bracken_trk_hd``
   * - hits kept per station in a slice
     - 128
     - 256
   * - overlap hits kept per station at a boundary, written to both slices
     - 64
     - 128
   * - candidates kept per slice in an engine
     - 512
     - 1,024
   * - ``IDCODE``
     - ``0x2B7AC001`` (version 2, part 0xB7AC)
     - ``0x1B7AD001`` (version 1, part 0xB7AD)
   * - ``MBIST_STATUS``
     - 18 bits
     - 22 bits, one fail bit per macro
   * - macros under memory BIST
     - 18
     - 22
   * - ``ERROR_COUNT[15:8]``
     - hits beyond 128 per station in a slice
     - hits beyond 256 per station in a slice
   * - ``ERROR_COUNT[23:16]``
     - overlap hits beyond 64 per station at a boundary
     - overlap hits beyond 128 per station at a boundary
   * - ``ERROR_COUNT[31:24]``
     - candidates that pass the chi-square cut, beyond 512 in a slice, summed over the engines
     - candidates that pass the chi-square cut, beyond 1,024 in a slice, summed over the engines

The manufacturer field of ``IDCODE`` is 0x000 in both. The instruction register, its capture value
and the other instructions are unchanged. Writing 1 to start in ``MBIST_CONTROL`` runs memory BIST on
all 22 macros, with the same handshake, and the history store's 512 valid flags are cleared at its
end.

.. list-table:: HD MBIST status bits
   :header-rows: 1

   * - Bits
     - Macro
   * - ``[5k+0]``, ``[5k+1]``, ``[5k+2]``
     - engine k (k = 0 to 3): station 1, station 2, station 3 hit stores
   * - ``[5k+3]``, ``[5k+4]``
     - engine k: candidate banks 0 and 1 (``u_candidates0``, ``u_candidates1``)
   * - ``[20]``
     - history store
   * - ``[21]``
     - track buffer

HD engine ports
~~~~~~~~~~~~~~~

``trk_engine_hd`` has the ports of ``trk_engine`` with the same names, directions and clock. The
table lists those whose width or use differs. Every other port, and every cycle relation stated in
*Engine ports* and *When a slice closes*, is as in ``trk_engine``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - In ``trk_engine_hd``
   * - ``ld_length[8:0]``, ``ld_overlap_prev[5:0]``
     - in
     - sampled with the start and used to tell start overlap hits from end overlap hits, as the
       *Bracken-TRK specification* states in section *HD store word*
   * - ``ld_sN_data[31:0]``
     - in
     - the HD store word of the specification's section *HD store word*, whose bit 24 marks a kept
       overlap hit and bits 31:25 hold its 7-bit overlap number
   * - ``tk_overlap[20:0]``
     - out
     - overlap numbers of stations 1, 2 and 3 in bits 6:0, 13:7 and 20:14
   * - ``st_drop_count[7:0]``
     - out
     - candidates that pass the chi-square cut, beyond 1,024 in a slice, since reset, saturating at
       255
   * - ``bist_fail[4:0]``
     - out
     - sticky fail bits of the station 1, 2 and 3 stores and candidate banks 0 and 1

Words beyond 256 per station in a slice are ignored. The boundary kind on ``tk_boundary`` follows
from the three hits as in ``trk_engine``.
