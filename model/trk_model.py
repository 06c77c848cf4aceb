#!/usr/bin/env python3
"""Bracken-TRK reference model"""

import argparse
import sys
from dataclasses import dataclass, field, replace


TIME_MODULUS = 1024
LAST_BIN = 15
CHI_SQUARE_MAX = 16383
COUNTER_MAX = 255

KIND_HIT = 0
KIND_IDLE = 1
KIND_CONFIG = 2
KIND_RESERVED = 3

BOUNDARY_NONE = 0
BOUNDARY_START = 1
BOUNDARY_END = 2

ERROR_LINK = 0
ERROR_HITS = 1
ERROR_OVERLAP = 2
ERROR_CANDIDATES = 3

ADDRESS_SLICE_LENGTH = 0x01
ADDRESS_OVERLAP = 0x02
ADDRESS_PAIR_WINDOW = 0x03
ADDRESS_STATION2 = 0x04
ADDRESS_WEIGHT_A12 = 0x05
ADDRESS_WEIGHT_A3 = 0x06
ADDRESS_WEIGHT_B12 = 0x07
ADDRESS_WEIGHT_B3 = 0x08
ADDRESS_WEIGHT_R12 = 0x09
ADDRESS_WEIGHT_R3 = 0x0A
ADDRESS_CHI_SQUARE = 0x0B


# Bit helpers

def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, low, high):
    return max(low, min(high, value))


def at_or_beyond(stamp, reference):
    return (stamp - reference) % TIME_MODULUS < TIME_MODULUS // 2


def unwrap(stamp, reference):
    difference = (stamp - reference) % TIME_MODULUS
    if difference >= TIME_MODULUS // 2:
        difference -= TIME_MODULUS
    return reference + difference


# Product sizes

@dataclass(frozen=True)
class Sizes:
    name: str
    store_hits: int
    overlap_bits: int
    candidate_capacity: int
    hit_bits: int
    slots: int
    station3_window: int
    station2_window: int
    engine_macros: int
    kept_bit: bool
    chunk_words: int = 8
    history_banks: int = 4
    top_macros: int = 2

    @property
    def overlap_numbers(self):
        return 1 << self.overlap_bits

    @property
    def chunk_slots(self):
        return self.chunk_words * self.slots

    @property
    def chunk_bound(self):
        """Chunks that a slice can use: ceil(n / slots) summed over the bins, for any spread"""
        bins = LAST_BIN + 1
        return (self.candidate_capacity + bins * (self.chunk_slots - 1)) // self.chunk_slots

    @property
    def history_words(self):
        return self.overlap_numbers

    @property
    def macros(self):
        return 4 * self.engine_macros + self.top_macros

    # store words

    def store_word(self, column, row, time, start=0, end=0, number=0):
        if self.kept_bit:
            kept = 1 if start or end else 0
            return column | (row << 8) | (time << 16) | (kept << 24) | (number << 25)
        return column | (row << 8) | (time << 16) | (start << 24) | (end << 25) | (number << 26)

    def decode_store_word(self, word, slice_length, overlap_previous):
        """Read a store word; with the kept bit, start and end follow from the relative time"""
        column = word & 0xFF
        row = (word >> 8) & 0xFF
        time = (word >> 16) & 0xFF
        if self.kept_bit:
            kept = (word >> 24) & 1
            start = 1 if kept and time < overlap_previous else 0
            end = 1 if kept and time >= slice_length else 0
            return StoredHit(column, row, time, start, end, (word >> 25) & 0x7F)
        return StoredHit(column, row, time, (word >> 24) & 1, (word >> 25) & 1, (word >> 26) & 0x3F)

    # sideband, history store and memory BIST

    def pack_numbers(self, numbers):
        bits = self.overlap_bits
        return numbers[0] | (numbers[1] << bits) | (numbers[2] << (2 * bits))

    def history_address(self, boundary, first_number):
        return (boundary % self.history_banks) * self.history_words + first_number

    def history_word(self, boundary, numbers):
        return (boundary % 16) | (self.pack_numbers(numbers) << 4)

    def fail_bit(self, engine, macro):
        """Bit of MBIST_STATUS: engine 0 to 3 with its macro in bist_fail order, or engine None for
        the top's history store (macro 0) and track buffer (macro 1)"""
        if engine is None:
            return 4 * self.engine_macros + macro
        return self.engine_macros * engine + macro


STANDARD = Sizes("standard", store_hits=128, overlap_bits=6, candidate_capacity=512, hit_bits=7, slots=3,
                 station3_window=4, station2_window=8, engine_macros=4, kept_bit=False)
HD = Sizes("hd", store_hits=256, overlap_bits=7, candidate_capacity=1024, hit_bits=8, slots=2,
           station3_window=8, station2_window=16, engine_macros=5, kept_bit=True)
SIZES = {sizes.name: sizes for sizes in (STANDARD, HD)}


# Configuration registers

@dataclass(frozen=True)
class Config:
    slice_length: int = 128
    overlap: int = 4
    time_window: int = 2
    col_window: int = 16
    row_window: int = 16
    s2_fraction: int = 128
    s2_residual: int = 3
    weight_a: tuple = (0, 0, 0)
    weight_b: tuple = (0, 0, 0)
    weight_r: tuple = (0, 0, 0)
    chi_cut: int = CHI_SQUARE_MAX
    chi_shift: int = 0
    bin_shift: int = 10

    def written(self, address, value):
        """Return the registers after a configuration word, or None for an unknown address"""
        low = signed(value, 12)
        high = signed(value >> 12, 12)
        if address == ADDRESS_SLICE_LENGTH:
            return replace(self, slice_length=value & 0x1FF)
        if address == ADDRESS_OVERLAP:
            return replace(self, overlap=value & 0x3F)
        if address == ADDRESS_PAIR_WINDOW:
            return replace(self, time_window=value & 0xF, col_window=(value >> 8) & 0xFF,
                           row_window=(value >> 16) & 0xFF)
        if address == ADDRESS_STATION2:
            return replace(self, s2_fraction=value & 0xFF, s2_residual=(value >> 8) & 0xFF)
        if address == ADDRESS_WEIGHT_A12:
            return replace(self, weight_a=(low, high, self.weight_a[2]))
        if address == ADDRESS_WEIGHT_A3:
            return replace(self, weight_a=(self.weight_a[0], self.weight_a[1], low))
        if address == ADDRESS_WEIGHT_B12:
            return replace(self, weight_b=(low, high, self.weight_b[2]))
        if address == ADDRESS_WEIGHT_B3:
            return replace(self, weight_b=(self.weight_b[0], self.weight_b[1], low))
        if address == ADDRESS_WEIGHT_R12:
            return replace(self, weight_r=(low, high, self.weight_r[2]))
        if address == ADDRESS_WEIGHT_R3:
            return replace(self, weight_r=(self.weight_r[0], self.weight_r[1], low))
        if address == ADDRESS_CHI_SQUARE:
            return replace(self, chi_cut=value & 0x3FFF, chi_shift=(value >> 16) & 0xF,
                           bin_shift=(value >> 20) & 0xF)
        return None

    def words(self):
        """Return the configuration words that load these registers, as (address, value)"""
        def pair(weights):
            return (weights[0] & 0xFFF) | ((weights[1] & 0xFFF) << 12)

        return [
            (ADDRESS_SLICE_LENGTH, self.slice_length),
            (ADDRESS_OVERLAP, self.overlap),
            (ADDRESS_PAIR_WINDOW, self.time_window | (self.col_window << 8) | (self.row_window << 16)),
            (ADDRESS_STATION2, self.s2_fraction | (self.s2_residual << 8)),
            (ADDRESS_WEIGHT_A12, pair(self.weight_a)),
            (ADDRESS_WEIGHT_A3, self.weight_a[2] & 0xFFF),
            (ADDRESS_WEIGHT_B12, pair(self.weight_b)),
            (ADDRESS_WEIGHT_B3, self.weight_b[2] & 0xFFF),
            (ADDRESS_WEIGHT_R12, pair(self.weight_r)),
            (ADDRESS_WEIGHT_R3, self.weight_r[2] & 0xFFF),
            (ADDRESS_CHI_SQUARE, self.chi_cut | (self.chi_shift << 16) | (self.bin_shift << 20)),
        ]


# Link words

def hit_word(column, row, stamp, charge=0):
    return (KIND_HIT << 30) | (column << 22) | (row << 14) | ((stamp % TIME_MODULUS) << 4) | (charge & 0xF)


def idle_word(stamp, ignored=0):
    return (KIND_IDLE << 30) | (ignored & 0x3FFFC00F) | ((stamp % TIME_MODULUS) << 4)


def config_word(address, value):
    return (KIND_CONFIG << 30) | ((address & 0x3F) << 24) | (value & 0xFFFFFF)


def reserved_word(bits=0):
    return (KIND_RESERVED << 30) | (bits & 0x3FFFFFFF)


def link_kind(word):
    return (word >> 30) & 3


def link_stamp(word):
    return (word >> 4) & 0x3FF


# Store words

@dataclass(frozen=True)
class StoredHit:
    column: int
    row: int
    time: int
    start: int
    end: int
    number: int


def store_word(column, row, time, start=0, end=0, number=0):
    return STANDARD.store_word(column, row, time, start, end, number)


# Fit

@dataclass(frozen=True)
class Fit:
    chi_square: int
    ax: int
    bx: int
    ay: int
    by: int


def fit_axis(config, u1, u2, u3):
    def weighted(weights):
        return weights[0] * u1 + weights[1] * u2 + weights[2] * u3

    intercept = saturate(weighted(config.weight_a) >> 6, -512, 511)
    slope = saturate(weighted(config.weight_b) >> 6, -512, 511)
    residual = saturate(weighted(config.weight_r) >> 4, -1023, 1023)
    return intercept, slope, residual


def fit(config, first, second, third):
    ax, bx, dx = fit_axis(config, first.column, second.column, third.column)
    ay, by, dy = fit_axis(config, first.row, second.row, third.row)
    chi_square = min(CHI_SQUARE_MAX, (dx * dx + dy * dy) >> config.chi_shift)
    return Fit(chi_square, ax, bx, ay, by)


def chi_square_bin(config, chi_square):
    return min(LAST_BIN, chi_square >> config.bin_shift)


def track_word(stamp, result):
    return ((stamp % TIME_MODULUS) << 54) | (result.chi_square << 40) | ((result.ax & 0x3FF) << 30) \
        | ((result.bx & 0x3FF) << 20) | ((result.ay & 0x3FF) << 10) | (result.by & 0x3FF)


# Engine

@dataclass
class EngineTrack:
    word: int
    boundary: int
    numbers: tuple
    indices: tuple


@dataclass
class EngineResult:
    tracks: list
    end_word: int
    pairs: int
    generated: int
    passed: int
    stored: int
    dropped: int
    candidates_per_hit: list
    widest_station3: int
    widest_station2: int
    last_accept_step: int
    stored_bins: list


def run_engine(start, overlap_previous, config, stores, sizes=STANDARD):
    """Resolve one slice: stores holds the store words of stations 1, 2 and 3 in load order"""

    # keep the words that fit a half, as the engine ignores the rest
    first, second, third = ([sizes.decode_store_word(word, config.slice_length, overlap_previous)
                             for word in store[:sizes.store_hits]] for store in stores)
    window = config.time_window

    # generate candidates in the order a, c, b
    candidates = []
    candidates_per_hit = []
    pairs = 0
    widest_station3 = 0
    widest_station2 = 0
    for index1, hit1 in enumerate(first):
        found = 0
        in_range3 = [index for index, hit in enumerate(third) if abs(hit.time - hit1.time) <= window]
        in_range2 = [index for index, hit in enumerate(second) if abs(hit.time - hit1.time) <= window]
        widest_station3 = max(widest_station3, len(in_range3))
        widest_station2 = max(widest_station2, len(in_range2))
        for index3 in in_range3:
            hit3 = third[index3]
            if abs(hit3.column - hit1.column) > config.col_window:
                continue
            if abs(hit3.row - hit1.row) > config.row_window:
                continue
            pairs += 1
            predicted_column = hit1.column + (((hit3.column - hit1.column) * config.s2_fraction) >> 8)
            predicted_row = hit1.row + (((hit3.row - hit1.row) * config.s2_fraction) >> 8)
            for index2 in in_range2:
                hit2 = second[index2]
                if abs(hit2.column - predicted_column) > config.s2_residual:
                    continue
                if abs(hit2.row - predicted_row) > config.s2_residual:
                    continue
                candidates.append((index1, index2, index3))
                found += 1
        candidates_per_hit.append(found)

    # fit, cut and store up to the capacity
    stored = []
    passed = 0
    dropped = 0
    for indices in candidates:
        result = fit(config, first[indices[0]], second[indices[1]], third[indices[2]])
        if result.chi_square > config.chi_cut:
            continue
        passed += 1
        if len(stored) == sizes.candidate_capacity:
            dropped += 1
            continue
        stored.append((chi_square_bin(config, result.chi_square), indices))

    # resolve in bin order, then stored order
    order = sorted(range(len(stored)), key=lambda position: (stored[position][0], position))
    used = (set(), set(), set())
    accepted = []
    last_accept_step = -1
    for step, position in enumerate(order):
        indices = stored[position][1]
        if any(indices[station] in used[station] for station in range(3)):
            continue
        for station in range(3):
            used[station].add(indices[station])
        accepted.append(indices)
        last_accept_step = step

    # refit and build the track words with their sideband
    tracks = []
    for indices in accepted:
        hits = (first[indices[0]], second[indices[1]], third[indices[2]])
        result = fit(config, *hits)
        if all(hit.start for hit in hits):
            boundary = BOUNDARY_START
        elif all(hit.end for hit in hits):
            boundary = BOUNDARY_END
        else:
            boundary = BOUNDARY_NONE
        numbers = tuple(hit.number for hit in hits)
        tracks.append(EngineTrack(track_word(start + hits[0].time, result), boundary, numbers, indices))

    end_word = 1 if overlap_previous == 0 else 0
    return EngineResult(tracks, end_word, pairs, len(candidates), passed, len(stored), dropped,
                        candidates_per_hit, widest_station3, widest_station2, last_accept_step,
                        [entry[0] for entry in stored])


# Slicer and dealer

@dataclass
class Slice:
    number: int
    epoch: int
    start: int
    config: Config
    overlap_previous: int
    stores: list = field(default_factory=lambda: [[], [], []])
    result: EngineResult = None

    @property
    def next_start(self):
        return self.start + self.config.slice_length

    @property
    def end(self):
        return self.start + self.config.slice_length + self.config.overlap


class Block:
    """Top level from the link words to the engines' results, without cycle timing (see close_cycles)"""

    def __init__(self, sizes=STANDARD):
        self.sizes = sizes
        self.epoch = -1
        self.open = []
        self.closed = []
        self.core_reset()

    def core_reset(self):
        self.epoch += 1
        self.config = Config()
        self.errors = [0, 0, 0, 0]
        self.next_number = 0
        self._restart()

    def link_reset(self):
        while self.open:
            self._close(self.open[0])
        self._restart()

    def _restart(self):
        self.open = []
        self.newest = None
        self.reference = [None, None, None]
        self.presented = [None, None, None]
        self.overlap_counts = {}
        self.waiting = [[], [], []]

    def error_count(self):
        value = 0
        for position, count in enumerate(self.errors):
            value |= min(COUNTER_MAX, count) << (8 * position)
        return value

    def feed(self, streams):
        """Present the words of the three stations; words that must wait stay in self.waiting"""
        positions = [0, 0, 0]
        progress = True
        while progress:
            progress = False
            for station in range(3):
                while positions[station] < len(streams[station]):
                    if not self._present(station, streams[station][positions[station]]):
                        break
                    positions[station] += 1
                    progress = True
        self.waiting = [streams[station][positions[station]:] for station in range(3)]

    def _count(self, counter):
        self.errors[counter] += 1

    def _present(self, station, word):
        kind = link_kind(word)
        if kind == KIND_RESERVED:
            self._count(ERROR_LINK)
            return True
        if kind == KIND_CONFIG:
            written = self.config.written((word >> 24) & 0x3F, word & 0xFFFFFF) if station == 0 else None
            if written is None:
                self._count(ERROR_LINK)
            else:
                self.config = written
            return True
        if station == 0:
            return self._present_first(word)
        return self._present_other(station, word)

    def _present_first(self, word):
        reference = self.reference[0]
        time = link_stamp(word) if reference is None else unwrap(link_stamp(word), reference)
        self._note_presented(0, time)
        if self.newest is None:
            self._open(time, 0)
        while time >= self.newest.next_start:
            if len(self.open) >= 2:
                return False
            self._open(self.newest.next_start, self.newest.config.overlap)
        self.reference[0] = time
        if link_kind(word) == KIND_HIT:
            self._assign(0, time, word)
        return True

    def _present_other(self, station, word):
        if self.newest is None:
            return False
        reference = self.reference[station]
        if reference is None:
            reference = self.newest.start
        time = unwrap(link_stamp(word), reference)
        self._note_presented(station, time)
        if time >= self.newest.next_start:
            return False
        self.reference[station] = time
        if not any(time >= candidate.start for candidate in self.open):
            self._count(ERROR_LINK)
            return True
        if link_kind(word) == KIND_HIT:
            self._assign(station, time, word)
        return True

    def _note_presented(self, station, time):
        if self.presented[station] is None or time > self.presented[station]:
            self.presented[station] = time
        for candidate in list(self.open):
            if all(presented is not None and presented >= candidate.end for presented in self.presented):
                self._close(candidate)

    def _open(self, start, overlap_previous):
        opened = Slice(self.next_number, self.epoch, start, self.config, overlap_previous)
        self.next_number += 1
        self.open.append(opened)
        self.newest = opened

    def _close(self, closing):
        self.open.remove(closing)
        closing.result = run_engine(closing.start % TIME_MODULUS, closing.overlap_previous, closing.config,
                                    closing.stores, self.sizes)
        self.errors[ERROR_CANDIDATES] += closing.result.dropped
        self.closed.append(closing)

    def _assign(self, station, time, word):
        column = (word >> 22) & 0xFF
        row = (word >> 14) & 0xFF
        containing = [candidate for candidate in self.open if candidate.start <= time < candidate.end]
        if len(containing) == 2:
            earlier, later = containing
            key = (station, later.number)
            number = self.overlap_counts.get(key, 0)
            self.overlap_counts[key] = number + 1
            if number < self.sizes.overlap_numbers:
                self._write(earlier, station, time, column, row, end=1, number=number)
                self._write(later, station, time, column, row, start=1, number=number)
            else:
                self._count(ERROR_OVERLAP)
                self._write(earlier, station, time, column, row)
        elif len(containing) == 1:
            self._write(containing[0], station, time, column, row)

    def _write(self, target, station, time, column, row, start=0, end=0, number=0):
        store = target.stores[station]
        if len(store) >= self.sizes.store_hits:
            self._count(ERROR_HITS)
            return
        store.append(self.sizes.store_word(column, row, time - target.start, start, end, number))


# Slice close cycles

def close_cycles(slices, arrivals, link_reset=None):
    """Return the cycle of each slice's ld_close by the close rule of Bracken-TRK interface

    slices holds (start cycle, end) of each slice in the order dealt since a core reset, where the
    start cycle is the one in which the engine's ld_start is high and the end is S + T + V in the
    model's time. arrivals holds for each station the (cycle, time) of its timed words in order, the
    cycle being the first one in which the word is at the head of the station's link FIFO. A word at
    or beyond a slice's end waits at its head until the slice has started, so it counts from the
    start cycle. link_reset is the cycle in which a link reset reaches the read sides, and only
    words that arrived before it are given. A slice that the words leave open gets None.
    """
    closes = []
    previous = None
    for position, (start, end) in enumerate(slices):
        close = None
        reached = [next((max(cycle, start) for cycle, time in station if time >= end), None)
                   for station in arrivals]
        if None not in reached and (position == 0 or previous is not None):
            close = max(reached) + 2
            if previous is not None:
                close = max(close, previous + 1)
        if link_reset is not None and start <= link_reset and (close is None or close > link_reset + 1):
            close = link_reset + 1
        closes.append(close)
        previous = close
    return closes


# Merger

@dataclass
class Expected:
    words: tuple
    slices: tuple


def merge(slices):
    """Return the tracks that leave: one Expected per track, with two words where either copy may leave"""
    expected = []
    copies = {}
    for closed in slices:
        for track in closed.result.tracks:
            if track.boundary == BOUNDARY_NONE:
                expected.append(Expected((track.word,), (closed,)))
                continue
            boundary = closed.number if track.boundary == BOUNDARY_START else closed.number + 1
            key = (closed.epoch, boundary, track.numbers)
            copies.setdefault(key, []).append((track.word, closed))
    for key, found in copies.items():
        assert len(found) <= 2, key
        words = tuple(dict.fromkeys(word for word, _ in found))
        expected.append(Expected(words, tuple(closed for _, closed in found)))
    return expected


# Self-test

def self_test():
    workload = Config(time_window=1, weight_a=(107, 42, -21), weight_b=(-128, 0, 128),
                      weight_r=(16, -32, 16), chi_cut=255, chi_shift=0, bin_shift=2)

    # fit of a straight line
    line = [StoredHit(40 + 3 * z, 200 - 5 * z, 0, 0, 0, 0) for z in range(3)]
    result = fit(workload, *line)
    assert result == Fit(0, 80, 12, 400, -20), result
    print("self-test: straight line fits with chi-square 0, intercepts 80 and 400, slopes 12 and -20")

    # saturation of the fit fields
    extreme = Config(weight_a=(2047, -2048, 0), weight_b=(-2048, 0, 0), weight_r=(2047, -2048, 0))
    corners = [StoredHit(255, 0, 0, 0, 0, 0), StoredHit(0, 255, 0, 0, 0, 0), StoredHit(255, 0, 0, 0, 0, 0)]
    assert fit(extreme, *corners) == Fit(CHI_SQUARE_MAX, 511, -512, -512, 0)
    print("self-test: intercept, slope, residual and chi-square saturate")

    # hand-worked triplet
    first = [store_word(100, 50, 10)]
    second = [store_word(104, 55, 10), store_word(109, 54, 11), store_word(95, 47, 11)]
    third = [store_word(110, 58, 11), store_word(91, 44, 11)]
    result = run_engine(1000, 0, workload, [first, second, third])
    assert result.pairs == 2 and result.generated == 2
    assert [track.indices for track in result.tracks] == [(0, 2, 1)], result.tracks
    assert result.tracks[0].word >> 54 == 1010
    assert result.tracks[0].word >> 40 & 0x3FFF == 1
    print("self-test: hand-worked triplet predicts (105, 54) and (95, 47), the second fits better and wins")

    # resolver rejects a shared hit
    first = [store_word(60, 60, 5), store_word(61, 60, 5)]
    second = [store_word(62, 62, 5)]
    third = [store_word(64, 64, 5)]
    result = run_engine(0, 4, workload, [first, second, third])
    assert result.stored == 2 and len(result.tracks) == 1 and result.end_word == 0
    print("self-test: second candidate on a used hit is rejected")

    # modulo-1024 wrap and a duplicate across a boundary
    assert at_or_beyond(5, 1020) and not at_or_beyond(1020, 5)
    assert unwrap(3, 1020) == 1027 and unwrap(1000, 10) == -24
    block = Block()
    block.config = replace(workload, slice_length=20, overlap=4)
    streams = [[], [], []]
    for station in range(3):
        streams[station].append(idle_word(1000))
        for stamp in (1010, 1021):
            streams[station].append(hit_word(30 + 2 * station + stamp % 7, 90, stamp))
        streams[station].append(idle_word(1046))
    block.feed(streams)
    starts = [closed.start % TIME_MODULUS for closed in block.closed]
    assert starts == [1000, 1020], starts
    expected = merge(block.closed)
    assert len(expected) == 2 and all(len(entry.words) == 1 for entry in expected), expected
    stamps = sorted(entry.words[0] >> 54 for entry in expected)
    assert stamps == [1010, 1021], stamps
    assert block.closed[1].result.tracks[0].boundary == BOUNDARY_START
    assert block.closed[0].result.tracks[1].boundary == BOUNDARY_END
    print("self-test: slices wrap at 1024, the overlap track at 1021 leaves once")

    # dealer caps
    block = Block()
    block.config = replace(workload, slice_length=100, overlap=10)
    streams = [[idle_word(0)], [idle_word(0)], [idle_word(0)]]
    streams[1] += [hit_word(1, 1, 50)] * 130
    streams[2] += [hit_word(1, 1, 103)] * 66
    for station in range(3):
        streams[station].append(idle_word(110))
    block.feed(streams)
    assert block.errors == [0, 2, 2, 0], block.errors
    assert len(block.closed[0].stores[2]) == 66 and len(block.open[0].stores[2]) == 64
    print("self-test: hit 129 and overlap hit 65 are counted")

    # latched limits
    block = Block()
    block.config = replace(workload, slice_length=100, overlap=20)
    streams = [[idle_word(0), config_word(ADDRESS_SLICE_LENGTH, 80), idle_word(150)], [idle_word(150)],
               [idle_word(150)]]
    block.feed(streams)
    assert [closed.start for closed in block.closed] == [0] and block.closed[0].config.slice_length == 100
    assert block.open[0].start == 100 and block.open[0].config.slice_length == 80
    print("self-test: a new slice length reaches only the slices that start after it")

    # words older than the restart, and a link reset
    block.core_reset()
    block.feed([[idle_word(505)], [hit_word(1, 1, 488), idle_word(515)], [idle_word(515)]])
    assert block.errors == [1, 0, 0, 0] and block.open[0].start == 505 and block.open[0].number == 0
    block.link_reset()
    block.feed([[idle_word(40)], [], []])
    assert block.closed[-1].start == 505 and block.open[0].number == 1 and block.open[0].overlap_previous == 0
    print("self-test: station 2's word older than the restart is dropped, slice numbers go on after a link reset")

    # close cycles: two slices, T = 20, V = 4, started in cycles 10 and 30
    slices = [(10, 24), (30, 44)]
    heads = [[(12, 0), (31, 21), (40, 50)], [(5, 50)], [(20, 10), (33, 26), (35, 44)]]
    assert close_cycles(slices, heads) == [42, 43], close_cycles(slices, heads)
    print("self-test: station 1 reaches both ends with one word in cycle 40, so the slices close in cycles 42 and 43")
    heads = [[(12, 0), (28, 50)], [(5, 50)], [(8, 50)]]
    assert close_cycles(slices, heads) == [30, 32], close_cycles(slices, heads)
    print("self-test: words that waited at their heads count from the start cycle")
    heads = [[(12, 0), (28, 50)], [], [(8, 50)]]
    assert close_cycles(slices, heads) == [None, None]
    assert close_cycles(slices, heads, link_reset=45) == [46, 46]
    print("self-test: an empty station holds both closes back, and a link reset closes both in the next cycle")

    # derived sizes of both products
    assert (STANDARD.chunk_bound, HD.chunk_bound) == (36, 79)
    assert (STANDARD.macros, HD.macros) == (18, 22)
    assert [STANDARD.fail_bit(3, 3), STANDARD.fail_bit(None, 0), STANDARD.fail_bit(None, 1)] == [15, 16, 17]
    assert [HD.fail_bit(3, 4), HD.fail_bit(None, 0), HD.fail_bit(None, 1)] == [19, 20, 21]
    assert HD.history_address(6, 127) == 383 and HD.history_word(6, (127, 1, 2)) == 6 | 127 << 4 | 1 << 11 | 2 << 18
    assert STANDARD.history_address(6, 63) == 191
    print("self-test: 36 and 79 chunks, 18 and 22 fail bits, history words of both products")

    # HD store word: one kept bit, start and end by relative time against V(n-1) and T(n)
    word = HD.store_word(17, 34, 200, end=1, number=127)
    assert word == 17 | 34 << 8 | 200 << 16 | 1 << 24 | 127 << 25
    assert HD.store_word(17, 34, 3, start=1, number=5) == HD.store_word(17, 34, 3, end=1, number=5)
    assert HD.decode_store_word(word, 200, 4) == StoredHit(17, 34, 200, 0, 1, 127)
    assert HD.decode_store_word(word, 201, 4) == StoredHit(17, 34, 200, 0, 0, 127)
    assert HD.decode_store_word(HD.store_word(1, 2, 3, start=1), 128, 4).start == 1
    assert HD.decode_store_word(HD.store_word(1, 2, 4, start=1), 128, 4).start == 0
    assert HD.decode_store_word(HD.store_word(1, 2, 3), 128, 4) == StoredHit(1, 2, 3, 0, 0, 0)
    print("self-test: HD store word tells start below V(n-1) and end from T(n) on")

    # the same boundary track in both products
    crossing = [[idle_word(1000)] + [hit_word(30 + 2 * station + stamp % 7, 90, stamp) for stamp in (1010, 1021)]
                + [idle_word(1046)] for station in range(3)]
    leaving = []
    for sizes in (STANDARD, HD):
        block = Block(sizes)
        block.config = replace(workload, slice_length=20, overlap=4)
        block.feed(crossing)
        leaving.append(sorted(entry.words for entry in merge(block.closed)))
        assert block.closed[1].result.tracks[0].boundary == BOUNDARY_START
        assert block.closed[0].result.tracks[1].boundary == BOUNDARY_END
    assert leaving[0] == leaving[1] and len(leaving[0]) == 2
    print("self-test: an overlap track leaves once in both products")

    # HD dealer caps
    block = Block(HD)
    block.config = replace(workload, slice_length=100, overlap=10)
    caps = [[idle_word(0)], [idle_word(0)], [idle_word(0)]]
    caps[1] += [hit_word(1, 1, 50)] * 258
    caps[2] += [hit_word(1, 1, 103)] * 130
    for station in range(3):
        caps[station].append(idle_word(110))
    block.feed(caps)
    assert block.errors == [0, 2, 2, 0], block.errors
    assert len(block.closed[0].stores[2]) == 130 and len(block.open[0].stores[2]) == 128
    assert block.open[0].stores[2][-1] >> 25 == 127
    print("self-test: HD hit 257 and overlap hit 129 are counted")

    # 100 overlap hits of a station: kept in HD, 36 counted in the standard
    for sizes, counted in ((STANDARD, 36), (HD, 0)):
        block = Block(sizes)
        block.config = replace(workload, slice_length=80, overlap=52)
        wide = [[idle_word(0)], [idle_word(0)], [idle_word(0)]]
        wide[0] += [hit_word(1, 1, 80 + index // 2) for index in range(100)]
        for station in range(3):
            wide[station].append(idle_word(140))
        block.feed(wide)
        assert block.errors[ERROR_OVERLAP] == counted, (sizes.name, block.errors)
    print("self-test: 100 overlap hits at a boundary are all numbered in HD, the standard counts 36")
    print("self-test: pass")


def main():
    parser = argparse.ArgumentParser(description="Bracken-TRK reference model")
    parser.add_argument("--self-test", action="store_true", help="run the model's own checks")
    parser.add_argument("--sizes", choices=sorted(SIZES), help="print the sizes of one product")
    arguments = parser.parse_args()
    if arguments.self_test:
        self_test()
        return 0
    if arguments.sizes:
        sizes = SIZES[arguments.sizes]
        print(f"{sizes.name}: {sizes.store_hits} hits per station and slice, {sizes.overlap_numbers} overlap "
              f"hits per station and boundary ({sizes.overlap_bits}-bit numbers), {sizes.candidate_capacity} "
              f"candidates, {sizes.hit_bits}-bit hit indices, {sizes.slots} slots a word, {sizes.chunk_bound} "
              f"chunks of {sizes.chunk_slots} slots, windows {sizes.station3_window} and "
              f"{sizes.station2_window}, history banks of {sizes.history_words} words, {sizes.macros} macros, "
              f"store word with {'a kept bit' if sizes.kept_bit else 'start and end flags'}")
        return 0
    parser.print_help()
    return 1


if __name__ == "__main__":
    sys.exit(main())
