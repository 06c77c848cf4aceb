#!/usr/bin/env python3
"""Bracken-TRK test cases"""

import argparse
import os
import random
import sys
from dataclasses import dataclass, replace

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import trk_model as model


RECORD_SLICE = 0x01
RECORD_CONFIG_A = 0x02
RECORD_CONFIG_W = 0x03
RECORD_HIT = 0x04
RECORD_CLOSE = 0x05
RECORD_TRACK = 0x06
RECORD_END = 0x07
RECORD_INFO = 0x08
RECORD_LINK = 0x10
RECORD_MARK = 0x11
RECORD_TOP_TRACK = 0x14
RECORD_EITHER_A = 0x15
RECORD_EITHER_B = 0x16
RECORD_COUNT = 0x17
RECORD_LAST = 0x18
RECORD_DONE = 0xFF

FIT_LANES = 1
CHUNK_SLOTS = 24
SPREAD = 3
RESET_CYCLES = 16
DRAIN_CYCLES = 3000

WORKLOAD = model.Config(slice_length=128, overlap=4, time_window=1, col_window=16, row_window=16,
                        s2_fraction=128, s2_residual=3, weight_a=(107, 42, -21), weight_b=(-128, 0, 128),
                        weight_r=(16, -32, 16), chi_cut=64, chi_shift=0, bin_shift=2)

# every field changed from the workload
DIRECTED = model.Config(slice_length=120, overlap=6, time_window=2, col_window=20, row_window=12,
                        s2_fraction=96, s2_residual=5, weight_a=(40, 48, 40), weight_b=(-96, -16, 112),
                        weight_r=(256, -512, 256), chi_cut=model.CHI_SQUARE_MAX, chi_shift=1, bin_shift=11)

# residuals scaled by 16 and wide bins, for long chains in the candidate store
CHAINED = replace(WORKLOAD, s2_residual=4, weight_r=(256, -512, 256), chi_cut=model.CHI_SQUARE_MAX, bin_shift=10)

CASES = {}


def case(function):
    CASES[function.__name__] = function
    return function


# Case file

class CaseFile:
    def __init__(self, name, arguments):
        self.name = name
        self.lines = [f"// model/make_cases.py {name}: {arguments}"]
        self.records = 0

    def comment(self, text):
        self.lines.append(f"// {text}" if text else "//")

    def record(self, kind, value=0):
        self.lines.append(f"{(kind << 120) | value:032x}")
        self.records += 1

    def write(self, directory):
        self.record(RECORD_DONE)
        path = os.path.join(directory, f"{self.name}.hex")
        with open(path, "w") as output:
            output.write("\n".join(self.lines) + "\n")
        return path


def comment_lines(case_file, lines):
    for line in lines:
        case_file.comment(line)


def pack_weights(weights):
    return (weights[0] & 0xFFF) | ((weights[1] & 0xFFF) << 12) | ((weights[2] & 0xFFF) << 24)


def config_a_value(config):
    return config.time_window | (config.col_window << 4) | (config.row_window << 12) \
        | (config.s2_fraction << 20) | (config.s2_residual << 28) | (config.chi_shift << 36) \
        | (config.chi_cut << 40) | (config.bin_shift << 54)


def config_w_value(config):
    return pack_weights(config.weight_a) | (pack_weights(config.weight_b) << 36) \
        | (pack_weights(config.weight_r) << 72)


def describe(config):
    return (f"T {config.slice_length}, V {config.overlap}, TW {config.time_window}, CW {config.col_window}, "
            f"RW {config.row_window}, K2 {config.s2_fraction}, R2 {config.s2_residual}, "
            f"WA {config.weight_a}, WB {config.weight_b}, WR {config.weight_r}, cut {config.chi_cut}, "
            f"CS {config.chi_shift}, BS {config.bin_shift}")


# Tracks

@dataclass(frozen=True)
class Track:
    time: int
    points: tuple


def clamp(value):
    return max(0, min(255, value))


def bunch(rng, time, size, spread=SPREAD):
    """Tracks of one bunch crossing, close enough together to give fake candidates"""
    column = rng.randint(24, 231)
    row = rng.randint(24, 231)
    slope_column = rng.randint(-4, 4)
    slope_row = rng.randint(-4, 4)
    tracks = []
    for _ in range(size):
        offset_column = rng.randint(-spread, spread)
        offset_row = rng.randint(-spread, spread)
        step_column = slope_column + rng.choice((-1, 0, 0, 1))
        step_row = slope_row + rng.choice((-1, 0, 0, 1))
        points = []
        for z in range(3):
            points.append((clamp(column + offset_column + z * step_column + rng.choice((-1, 0, 0, 0, 1))),
                           clamp(row + offset_row + z * step_row + rng.choice((-1, 0, 0, 0, 1)))))
        tracks.append(Track(time, tuple(points)))
    return tracks


def lone_track(rng, time, column=None, row=None, exact=False):
    """One isolated track, straight when exact"""
    column = rng.randint(30, 225) if column is None else column
    row = rng.randint(30, 225) if row is None else row
    slope_column = rng.randint(-6, 6)
    slope_row = rng.randint(-6, 6)
    points = []
    middle_noise = 0 if exact else rng.choice((-1, 1))
    for z in range(3):
        noise_column = middle_noise if z == 1 else 0
        noise_row = 0 if exact or z == 0 else rng.choice((-1, 0, 1))
        points.append((clamp(column + z * slope_column + noise_column), clamp(row + z * slope_row + noise_row)))
    return Track(time, tuple(points))


def separated_tracks(rng, times):
    """Tracks on a coarse grid of positions, so that no two of them pair up"""
    cells = rng.sample(range(36), len(times))
    return [lone_track(rng, time, 30 + 36 * (cell % 6), 30 + 36 * (cell // 6))
            for time, cell in zip(times, cells)]


def middle_sizes(rng, count, target):
    sizes = [2] * count
    for _ in range(8):
        grow, shrink = rng.sample(range(count), 2)
        if sizes[grow] < 3 and sizes[shrink] > 1:
            sizes[grow] += 1
            sizes[shrink] -= 1
    while sum(sizes) > target:
        choice = rng.choice([index for index, size in enumerate(sizes) if size > 1])
        sizes[choice] -= 1
    while sum(sizes) < target:
        choice = rng.choice([index for index, size in enumerate(sizes) if size < 3])
        sizes[choice] += 1
    return sizes


def slice_result(tracks, start, config):
    stores = [[], [], []]
    for track in sorted(tracks, key=lambda item: item.time):
        for station in range(3):
            if track.points[station] is not None:
                column, row = track.points[station]
                stores[station].append(model.store_word(column, row, track.time - start))
    return model.run_engine(start % model.TIME_MODULUS, 0, config, stores)


def occupancy_tracks(rng, config, first_start, slice_count, final_overlap=True, first_overlap=True):
    """Tracks for consecutive slices of 128 hits per station and about 512 candidates each"""
    length = config.slice_length
    overlap = config.overlap
    boundaries = []
    for number in range(slice_count + 1):
        base = first_start + number * length
        wanted = (number > 0 or first_overlap) and (number < slice_count or final_overlap)
        tracks = []
        if wanted:
            for tick in range(base, base + overlap, 2):
                tracks += bunch(rng, tick, rng.randint(1, 2))
        boundaries.append(tracks)

    tracks = []
    for number in range(slice_count):
        start = first_start + number * length
        ticks = list(range(start + overlap, start + length, 2))
        target = model.STORE_HITS - len(boundaries[number]) - len(boundaries[number + 1])
        for _ in range(1000):
            middle = []
            for tick, size in zip(ticks, middle_sizes(rng, len(ticks), target)):
                middle += bunch(rng, tick, size)
            result = slice_result(boundaries[number] + middle + boundaries[number + 1], start, config)
            if 500 <= result.generated <= 512 and result.passed >= 496:
                break
        else:
            raise RuntimeError("no slice at design occupancy")
        tracks += boundaries[number] + middle
    return tracks + boundaries[slice_count]


def sparse_tracks(rng, config, start, middle_count, final_overlap):
    """A few separated tracks, with some in the overlap at the end when asked"""
    length = config.slice_length
    overlap = config.overlap
    times = sorted(rng.sample(range(start + overlap + 1, start + length - 1, 2), middle_count))
    tracks = separated_tracks(rng, times)
    if final_overlap:
        tracks += separated_tracks(rng, list(range(start + length, start + length + overlap, 2)))
    return tracks


# Link streams

class Streams:
    """Words of the three station links, ordered by time stamp when read back; gaps apply to later words"""

    def __init__(self, gaps=(0, 0, 0)):
        self.events = [[], [], []]
        self.gaps = gaps
        self.pauses = []
        self.sequence = 0

    def _add(self, station, time, order, word):
        self.events[station].append((time, order, self.sequence, word, self.gaps[station]))
        self.sequence += 1

    def hit(self, station, time, column, row, charge=0):
        self._add(station, time, 1, model.hit_word(column, row, time, charge))

    def idle(self, station, time, ignored=0, early=False):
        self._add(station, time, 0 if early else 2, model.idle_word(time, ignored))

    def idle_all(self, time, early=False):
        for station in range(3):
            self.idle(station, time, early=early)

    def config(self, time, address, value, station=0):
        self._add(station, time, 0, model.config_word(address, value))

    def configure(self, time, config):
        for address, value in config.words():
            self.config(time, address, value)

    def word(self, station, time, word):
        self._add(station, time, 1, word)

    def pause(self, time, gap, stations=(0, 1, 2), order=1):
        """Give the first hit or idle marker of each station at or after (time, order) this gap"""
        self.pauses.append((time, order, gap, stations))

    def tracks(self, tracks, rng):
        grouped = {}
        for track in tracks:
            for station in range(3):
                if track.points[station] is not None:
                    grouped.setdefault((station, track.time), []).append(track.points[station])
        for (station, time), points in sorted(grouped.items()):
            rng.shuffle(points)
            for column, row in points:
                self.hit(station, time, column, row, rng.randint(0, 15))

    def ordered(self, station):
        events = sorted(self.events[station])
        gaps = [event[4] for event in events]
        for time, order, gap, stations in self.pauses:
            if station in stations:
                for position, event in enumerate(events):
                    timed = model.link_kind(event[3]) in (model.KIND_HIT, model.KIND_IDLE)
                    if timed and (event[0], event[1]) >= (time, order):
                        gaps[position] = gap
                        break
        return [(event[0], event[1], event[3], gap) for event, gap in zip(events, gaps)]

    def link_words(self):
        return [[word for _, _, word, _ in self.ordered(station)] for station in range(3)]

    def records(self):
        merged = []
        for station in range(3):
            for time, order, word, gap in self.ordered(station):
                merged.append((time, order, station, word, gap))
        merged.sort(key=lambda item: (item[0], item[1], item[2]))
        return [(station, word, gap) for _, _, station, word, gap in merged]


# Engine cases

class EngineSlice:
    def __init__(self, start, config, overlap_previous, note):
        self.start = start % model.TIME_MODULUS
        self.config = config
        self.overlap_previous = overlap_previous
        self.note = note
        self.stores = [[], [], []]
        self.result = None

    def hit(self, station, column, row, time, start=0, end=0, number=0):
        self.stores[station].append(model.store_word(column, row, time, start, end, number))

    def track(self, track):
        for station in range(3):
            if track.points[station] is not None:
                column, row = track.points[station]
                self.hit(station, column, row, track.time)

    def resolve(self):
        for station in range(3):
            self.stores[station].sort(key=lambda word: (word >> 16) & 0xFF)
            assert len(self.stores[station]) <= model.STORE_HITS
        self.result = model.run_engine(self.start, self.overlap_previous, self.config, self.stores)
        return self.result


def from_block(closed, note):
    engine_slice = EngineSlice(closed.start, closed.config, closed.overlap_previous, note)
    engine_slice.stores = closed.stores
    engine_slice.result = closed.result
    return engine_slice


def estimated_cycles(result):
    generator = sum(max(1, count) for count in result.candidates_per_hit)
    lanes = (3 * result.generated + FIT_LANES - 1) // FIT_LANES
    return max(generator, lanes) + result.stored + 60


def write_engine_slice(case_file, engine_slice):
    if engine_slice.result is None:
        engine_slice.resolve()
    result = engine_slice.result
    config = engine_slice.config
    counts = [len(store) for store in engine_slice.stores]

    # stimulus
    case_file.comment("")
    case_file.comment(engine_slice.note)
    case_file.comment(f"start {engine_slice.start}, previous overlap {engine_slice.overlap_previous}, "
                      f"{describe(config)}")
    case_file.record(RECORD_SLICE, engine_slice.start | (config.slice_length << 10)
                     | (engine_slice.overlap_previous << 19) | (config.overlap << 25))
    case_file.record(RECORD_CONFIG_A, config_a_value(config))
    case_file.record(RECORD_CONFIG_W, config_w_value(config))
    hits = []
    for station in range(3):
        for position, word in enumerate(engine_slice.stores[station]):
            hits.append(((word >> 16) & 0xFF, station, position, word))
    for _, station, _, word in sorted(hits):
        case_file.record(RECORD_HIT, (station + 1) | (word << 32))
    case_file.record(RECORD_CLOSE)

    # expected output
    case_file.comment(f"hits {counts[0]} {counts[1]} {counts[2]}, pairs {result.pairs}, "
                      f"candidates {result.generated}, passing the cut {result.passed}, stored {result.stored}, "
                      f"beyond 512 {result.dropped}, tracks {len(result.tracks)}, widest ranges "
                      f"{result.widest_station3} and {result.widest_station2}, estimated cycles "
                      f"{estimated_cycles(result)}")
    for track in result.tracks:
        numbers = track.numbers[0] | (track.numbers[1] << 6) | (track.numbers[2] << 12)
        case_file.record(RECORD_TRACK, track.word | (track.boundary << 64) | (numbers << 66))
    case_file.record(RECORD_END, result.end_word)
    case_file.record(RECORD_INFO, result.stored | (len(result.tracks) << 16) | (result.pairs << 32)
                     | (result.dropped << 48))


@case
def engine_workload():
    seed = 1101
    slice_count = 6
    rng = random.Random(seed)
    case_file = CaseFile("engine_workload", f"seed {seed}, {slice_count} slices at design occupancy")
    comment_lines(case_file, [
        "Consecutive slices at design occupancy, cut from one stream of bunch crossings: 128 hits per",
        "station, about 512 candidates passing the cut, at most 4 station 3 hits and 8 station 2 hits in a",
        "station 1 hit's time range. The weights fit a straight line through stations at z = 0, 1, 2:",
        "intercept at z = 0 in half pixels, slope in quarter pixels, residual u1 - 2 u2 + u3 in pixels.",
        "The engine cycles in the comments are an estimate from the budget terms, not a model output.",
    ])
    streams = Streams()
    first_start = 200
    streams.configure(first_start, WORKLOAD)
    streams.tracks(occupancy_tracks(rng, WORKLOAD, first_start, slice_count, final_overlap=False), rng)
    streams.idle_all(first_start + slice_count * WORKLOAD.slice_length + WORKLOAD.overlap)
    block = model.Block()
    block.feed(streams.link_words())
    assert len(block.closed) == slice_count
    totals = [0, 0, 0, 0]
    for closed in block.closed:
        write_engine_slice(case_file, from_block(closed, f"slice {closed.number} of the stream"))
        result = closed.result
        totals = [totals[0] + result.pairs, totals[1] + result.stored, totals[2] + len(result.tracks),
                  max(totals[3], estimated_cycles(result))]
        assert result.widest_station3 <= 4 and result.widest_station2 <= 8
    case_file.comment("")
    case_file.comment(f"totals: pairs {totals[0]}, stored {totals[1]}, tracks {totals[2]}, "
                      f"largest estimate {totals[3]} cycles")
    return case_file


@case
def engine_directed():
    case_file = CaseFile("engine_directed", "small hand-made slices, no random numbers")
    comment_lines(case_file, [
        "Small slices, each aimed at one rule: empty slices, one track, shared hits, all 16 bins, the",
        "chi-square cut, saturation of every field, time stamp wrap and the boundary kinds. Then hits",
        "just outside the time window in every window slot, and pairs of matches of one station 1 hit",
        "at every pair of drain positions that differ in one bit.",
    ])
    base = replace(WORKLOAD, time_window=2, chi_cut=1000)
    slices = []

    # empty slices
    slices.append(EngineSlice(0, base, 0, "empty slice after a restart: end word 1"))
    slices.append(EngineSlice(128, base, 4, "empty slice with a start overlap: end word 0"))

    # one track across the time stamp wrap
    one = EngineSlice(1000, base, 4, "one track at relative time 40, time stamp 1000 + 40 wraps to 16")
    one.track(Track(40, ((100, 60), (103, 62), (106, 64))))
    slices.append(one)

    # shared hits
    shared = EngineSlice(300, base, 4, "shared hits: later candidates on used hits are rejected, the "
                         "better fit generated second wins")
    shared.track(Track(10, (None, None, (60, 57))))
    shared.track(Track(10, ((50, 50), (54, 53), (58, 56))))
    shared.track(Track(10, ((51, 50), None, None)))
    shared.track(Track(20, ((120, 80), (125, 80), (130, 80))))
    shared.track(Track(21, (None, (126, 81), (131, 80))))
    shared.track(Track(21, ((121, 81), None, None)))
    slices.append(shared)

    # all bins, generated from bin 15 down to bin 0
    binned = EngineSlice(500, base, 4, "sixteen separate tracks, one per bin, generated from bin 15 down")
    residuals = {}
    for x in range(-6, 8):
        for y in range(-6, 8):
            residuals.setdefault(min(model.LAST_BIN, (x * x + y * y) >> base.bin_shift), (x, y))
    for position, number in enumerate(range(15, -1, -1)):
        x, y = residuals[number]
        column = 20 + 50 * (position % 4)
        row = 20 + 50 * (position // 4)
        binned.track(Track(3 * position + 1, ((column, row), (column + 2, row + 1),
                                              (column + 4 + x, row + 2 + y))))
    slices.append(binned)

    # chi-square cut
    cut = replace(base, chi_cut=25, bin_shift=0)
    cutting = EngineSlice(640, cut, 4, "cut 25: chi-square 20 and 25 pass, 26 and 29 are dropped")
    for position, (x, y) in enumerate([(4, 2), (5, 0), (5, 1), (5, 2)]):
        column = 40 + 60 * position
        cutting.track(Track(5 * position + 2, ((column, 90), (column + 1, 92), (column + 2 + x, 94 + y))))
    slices.append(cutting)

    # saturation
    wide = replace(base, time_window=15, col_window=255, row_window=255, s2_fraction=255, s2_residual=255,
                   chi_cut=model.CHI_SQUARE_MAX, chi_shift=0, bin_shift=0)
    high = replace(wide, weight_a=(2047, -2048, 0), weight_b=(0, 2047, -2048), weight_r=(2047, -2048, 0))
    saturated = EngineSlice(1023, high, 0, "saturation: intercepts and slopes at 511 and -512, residuals "
                            "at 1023 and -1023, chi-square 16383, time stamp 1023 + 200 wraps to 199")
    saturated.track(Track(200, ((255, 0), (0, 255), (255, 0))))
    saturated.track(Track(201, ((0, 255), (255, 0), (0, 255))))
    slices.append(saturated)
    shifted = replace(wide, weight_a=(-2048, 0, 0), weight_b=(0, 0, -2048), weight_r=(0, 2047, 0),
                      chi_shift=15, bin_shift=0, chi_cut=63)
    scaled = EngineSlice(7, shifted, 4, "chi shift 15 gives chi-square 63 at the residual limit, bin 15 "
                         "by the bin limit, cut 63 keeps it")
    scaled.track(Track(3, ((255, 255), (255, 255), (255, 255))))
    scaled.track(Track(4, ((0, 1), (128, 130), (2, 3))))
    slices.append(scaled)

    # boundary kinds and overlap numbers
    flags = replace(base, slice_length=40, overlap=6)
    kinds = EngineSlice(900, flags, 6, "boundary kinds: all start, all end, start and none, end and none; "
                        "overlap numbers up to 63")
    kinds.hit(0, 30, 30, 2, start=1, number=3)
    kinds.hit(1, 31, 32, 2, start=1, number=0)
    kinds.hit(2, 32, 34, 2, start=1, number=63)
    kinds.hit(0, 90, 90, 5, start=1, number=9)
    kinds.hit(1, 92, 91, 6)
    kinds.hit(2, 94, 92, 5, start=1, number=10)
    kinds.hit(0, 150, 40, 42, end=1, number=62)
    kinds.hit(1, 152, 41, 42, end=1, number=5)
    kinds.hit(2, 154, 42, 43, end=1, number=1)
    kinds.hit(0, 200, 200, 39)
    kinds.hit(1, 200, 201, 40, end=1, number=7)
    kinds.hit(2, 200, 202, 41, end=1, number=8)
    slices.append(kinds)

    # window slots and the drain's match order
    edges = window_edges(60)
    slices.append(edges)
    pairs = [drain_pairs(level, 200 + 128 * level) for level in range(5)]
    slices += pairs

    for engine_slice in slices:
        engine_slice.resolve()
    assert slices[0].result.end_word == 1 and slices[1].result.end_word == 0
    assert slices[2].result.tracks[0].word >> 54 == 16
    assert shared.result.stored > len(shared.result.tracks) >= 2
    assert [track.indices[0] for track in binned.result.tracks] == list(range(15, -1, -1))
    assert cutting.result.passed == 2
    fields = [track.word for track in saturated.result.tracks]
    assert all(word >> 40 & 0x3FFF == model.CHI_SQUARE_MAX for word in fields)
    assert {track.boundary for track in kinds.result.tracks} == {0, 1, 2}
    assert len(edges.result.tracks) == 4 and edges.result.generated == 4
    for engine_slice in pairs:
        assert engine_slice.result.generated == 32 and engine_slice.result.passed == 16
        assert len(engine_slice.result.tracks) == 16
    for engine_slice in slices:
        write_engine_slice(case_file, engine_slice)
    return case_file


def window_edges(start):
    """Station 2 and station 3 hits one tick outside the time window, behind 0 to 8 hits inside it"""
    engine_slice = EngineSlice(start, WORKLOAD, 4, "time window edges: a fitting station 2 or station 3 hit one "
                               "tick outside the window, in every window slot, gives no track; one on the edge does")
    far = 100
    groups = []
    for inside in range(9):
        groups.append(("station 2 late", inside))
        groups.append(("station 3 late", inside))
    groups += [("station 2 early", 0), ("station 3 early", 0), ("station 2 edge", -1), ("station 2 edge", 1),
               ("station 3 edge", -1), ("station 3 edge", 1)]
    for number, (kind, inside) in enumerate(groups):
        time = 3 + 5 * number
        column = 20 + 10 * (number % 10)
        row = 30 + 4 * number
        station = 1 if kind.startswith("station 2") else 2
        if kind.endswith("late"):
            offset = 2
        elif kind.endswith("early"):
            offset = -2
        else:
            offset = inside
            inside = 0

        # station 1 hit, the fitting partner and the hits that fill the window first
        engine_slice.hit(0, column, row, time)
        if station == 1:
            engine_slice.hit(2, column + 8, row + 4, time)
        else:
            engine_slice.hit(1, column + 4, row + 2, time)
        for position in range(inside):
            engine_slice.hit(station, column + far, row + far + position, time)
        if station == 1:
            engine_slice.hit(1, column + 4, row + 2, time + offset)
        else:
            engine_slice.hit(2, column + 8, row + 4, time + offset)
    return engine_slice


def drain_pairs(level, start):
    """Two matches of one station 1 hit at drain positions p and p + 2^level, the first one over the cut"""
    engine_slice = EngineSlice(start, WORKLOAD, 4, f"two matches per station 1 hit at drain positions p and "
                               f"p + {1 << level}, where only the second passes the cut")
    far = 100
    firsts = [position for position in range(32) if not position & (1 << level)]
    for number, first in enumerate(firsts):
        second = first | (1 << level)
        time = 3 + 6 * number
        column = 20 + 6 * number
        row = 40 + 4 * number
        c_first, b_first = first >> 3, first & 7
        c_second, b_second = second >> 3, second & 7

        # Both matches share the station 3 hit, or the station 2 hit when the level picks another
        # station 3 slot. The first is 3 pixels off its prediction in both axes, chi-square 72.
        engine_slice.hit(0, column, row, time)
        for slot in range(c_second + 1):
            if slot == c_second:
                engine_slice.hit(2, column + 8, row + 8, time)
            elif slot == c_first:
                engine_slice.hit(2, column + 2, row + 2, time)
            else:
                engine_slice.hit(2, column + far, row + far + slot, time)
        for slot in range(max(b_first, b_second) + 1):
            if slot == b_second:
                engine_slice.hit(1, column + 4, row + 4, time)
            elif slot == b_first:
                engine_slice.hit(1, column + 7, row + 7, time)
            else:
                engine_slice.hit(1, column + far, row + far + slot, time)
    return engine_slice


def chained_bins(hit, config):
    """One candidate in each of bins 15 down to 1, then 497 stored in bin 0, which fill all 36 chunks"""
    assert config.weight_r == (256, -512, 256) and config.chi_shift == 0 and config.bin_shift == 10
    assert config.s2_fraction == 128 and config.s2_residual >= 4

    # station 3 and station 2 offsets whose residual falls in each bin, the nearest first
    offsets = {}
    for moved in sorted(((abs(ex) + abs(ey) + abs(sx) + abs(sy), ex, ey, sx, sy)
                         for ex in range(-2, 3) for ey in range(-2, 3)
                         for sx in range(-4, 5) for sy in range(-4, 5))):
        _, ex, ey, sx, sy = moved
        third = (8 + ex, 4 + ey)
        second = (third[0] // 2 + sx, third[1] // 2 + sy)
        residual = (third[0] - 2 * second[0], third[1] - 2 * second[1])
        chi_square = min(model.CHI_SQUARE_MAX, 256 * (residual[0] ** 2 + residual[1] ** 2))
        offsets.setdefault(min(model.LAST_BIN, chi_square >> config.bin_shift), (third, second))

    # start beyond any overlap with the slice before
    time = 8
    spacing = 2 * config.time_window + 2
    for number, bin_number in enumerate(range(15, 0, -1)):
        first = (30 + 12 * number, 40 + 8 * number)
        third, second = offsets[bin_number]
        hit(0, time, *first)
        hit(2, time, first[0] + third[0], first[1] + third[1])
        hit(1, time, first[0] + second[0], first[1] + second[1])
        time += spacing

    # four groups of 4 x 4 x 8 equal hits, residual 1 in each axis
    for group in range(4):
        first = (40 + 40 * group, 200)
        for _ in range(4):
            hit(0, time, *first)
        for _ in range(4):
            hit(2, time, first[0] + 9, first[1] + 9)
        for _ in range(8):
            hit(1, time, first[0] + 4, first[1] + 4)
        time += spacing
    assert time < config.slice_length


def linked_chunks(bins):
    """Chunks whose next-chunk link is written when candidates arrive in these bins"""
    counts = {}
    last = {}
    free = 0
    links = set()
    for bin_number in bins:
        if counts.get(bin_number, 0) % CHUNK_SLOTS == 0:
            if bin_number in last:
                links.add(last[bin_number])
            last[bin_number] = free
            free += 1
        counts[bin_number] = counts.get(bin_number, 0) + 1
    return links


@case
def engine_dense():
    seed = 1103
    rng = random.Random(seed)
    case_file = CaseFile("engine_dense", f"seed {seed}, 2 slices with ranges wider than the windows")
    comment_lines(case_file, [
        "Station 1 hits whose time range holds 6 station 3 hits and 10 station 2 hits, so the generator",
        "takes its slow path. Only the ninth and tenth station 2 hits of the range fit a pair. Ordinary",
        "bunches before and after each dense group make the windows reload.",
    ])
    config = replace(WORKLOAD, time_window=2)
    for number in range(2):
        engine_slice = EngineSlice(400 + 128 * number, config, 4, f"dense slice {number}")
        time = 0
        for group in range(6):
            for _ in range(2):
                for track in bunch(rng, time, 2):
                    engine_slice.track(track)
                time += 5

            # dense group: 8 stray station 2 hits first, then the two that fit
            column = 40 + 30 * (group % 6)
            row = 60 + rng.randint(0, 120)
            for stray in range(8):
                engine_slice.hit(1, clamp(column + 60 + 4 * stray), clamp(row - 40), time - 2 + stray // 4)
            for position in range(3):
                engine_slice.hit(0, column + position, row, time)
            for position in range(6):
                engine_slice.hit(2, column + 8 + position, row + 6 + (position % 2), time - 1 + position // 3)
            engine_slice.hit(1, column + 5, row + 3, time + 1)
            engine_slice.hit(1, column + 6, row + 4, time + 2)
            time += 5
        engine_slice.resolve()
        result = engine_slice.result
        assert result.widest_station3 >= 6 and result.widest_station2 >= 10, (result.widest_station3,
                                                                              result.widest_station2)
        write_engine_slice(case_file, engine_slice)
    return case_file


@case
def engine_late():
    seed = 1104
    rng = random.Random(seed)
    case_file = CaseFile("engine_late", f"seed {seed}, one slice")
    comment_lines(case_file, [
        "The first 96 station 1 hits each make 4 pairs but no candidate, and the last 32 make 16",
        "candidates each, so all 512 candidates reach the fit lanes at the end of the generator's walk.",
    ])
    engine_slice = EngineSlice(0, WORKLOAD, 4, "late candidates")
    for group in range(32):
        time = 4 + 2 * group
        column = rng.randint(30, 200)
        row = rng.randint(30, 200)
        for position in range(4):
            engine_slice.hit(0, column + position % 2, row + position // 2, time)
            engine_slice.hit(2, column + 6 + position % 2, row + 4 + position // 2, time)
        for position in range(4):
            if group < 24:
                engine_slice.hit(1, clamp(column - 40 + position), clamp(row + 40), time)
            else:
                engine_slice.hit(1, column + 3 + position % 2, row + 2 + position // 2, time)
    result = engine_slice.resolve()
    assert result.pairs == 512 and result.generated == 512 and result.stored == 512
    assert result.candidates_per_hit == [0] * 96 + [16] * 32
    write_engine_slice(case_file, engine_slice)
    return case_file


@case
def engine_overflow():
    seed = 1105
    rng = random.Random(seed)
    case_file = CaseFile("engine_overflow", f"seed {seed}, 3 slices")
    comment_lines(case_file, [
        "576 candidates pass the cut: the first 512 are stored and the last 64, all with chi-square 0,",
        "are dropped. A group whose candidates fail the cut sits among the first ones and does not count",
        "towards the 512. The next slice is an ordinary one. The last one fills all 36 chunks of the",
        "candidate store, with one bin chained through 21 of them.",
    ])
    config = replace(WORKLOAD, time_window=1)
    engine_slice = EngineSlice(50, config, 4, "more than 512 candidates")
    for group in range(10):
        time = 2 + 3 * group
        column = 20 + 20 * group
        row = rng.randint(40, 200)
        for position in range(4):
            if group == 9:
                engine_slice.hit(0, column, row, time)
                engine_slice.hit(1, column + 2, row + 2, time)
                engine_slice.hit(2, column + 4, row + 4, time)
            elif group == 4:
                engine_slice.hit(0, column, row, time)
                engine_slice.hit(1, column - 1, row - 1, time)
                engine_slice.hit(2, column + 4, row + 4, time)
            else:
                engine_slice.hit(0, column + position % 2, row + position // 2, time)
                engine_slice.hit(1, column + 2 + position % 2, row + 2 + position // 2, time)
                engine_slice.hit(2, column + 4 + position % 2, row + 4 + position // 2, time)
    result = engine_slice.resolve()
    assert result.generated == 640 and result.passed == 576 and result.dropped == 64, result
    write_engine_slice(case_file, engine_slice)

    ordinary = EngineSlice(178, config, 4, "ordinary slice after the overflow")
    for track in separated_tracks(rng, [4 * index + 1 for index in range(20)]):
        ordinary.track(track)
    write_engine_slice(case_file, ordinary)

    chained = EngineSlice(306, CHAINED, 4, "one candidate in each of bins 15 to 1, then bin 0 chained through "
                          "chunks 15 to 35")
    chained_bins(lambda station, time, column, row: chained.hit(station, column, row, time), CHAINED)
    result = chained.resolve()
    assert result.stored == model.CANDIDATE_CAPACITY and result.dropped == 15
    assert linked_chunks(result.stored_bins) == set(range(15, 35))
    write_engine_slice(case_file, chained)
    return case_file


@case
def engine_config():
    seed = 1106
    rng = random.Random(seed)
    case_file = CaseFile("engine_config", f"seed {seed}, 5 slices with the same hits")
    comment_lines(case_file, [
        "The same hits under five configurations loaded back to back, so each slice must use its own:",
        "the workload set, intercepts at the middle station with a tighter cut, narrow windows, another",
        "station 2 fraction, and the reset values of the windows and chi-square register.",
    ])
    tracks = []
    for time in range(2, 120, 4):
        tracks += bunch(rng, time + rng.randint(0, 1), rng.randint(1, 3))
    configs = [
        ("workload configuration", WORKLOAD),
        ("intercept at z = 1, slope in half pixels, residual doubled, cut 40", replace(
            WORKLOAD, weight_a=(43, 42, 43), weight_b=(-64, 0, 64), weight_r=(32, -64, 32), chi_shift=2,
            chi_cut=40, bin_shift=1)),
        ("time window 0, column and row windows 6, residual window 1", replace(
            WORKLOAD, time_window=0, col_window=6, row_window=6, s2_residual=1)),
        ("station 2 fraction 96/256, residual window 2, chi shift 1", replace(
            WORKLOAD, s2_fraction=96, s2_residual=2, chi_shift=1)),
        ("reset windows and chi-square register, workload weights", replace(
            model.Config(), weight_a=WORKLOAD.weight_a, weight_b=WORKLOAD.weight_b,
            weight_r=WORKLOAD.weight_r)),
    ]
    words = []
    for number, (note, config) in enumerate(configs):
        engine_slice = EngineSlice(100 + 128 * number, config, 4, note)
        for track in tracks:
            engine_slice.track(track)
        engine_slice.resolve()
        words.append(tuple(track.word & ((1 << 54) - 1) for track in engine_slice.result.tracks))
        write_engine_slice(case_file, engine_slice)
    assert len(set(words)) == len(words)
    return case_file


# Top cases

class TopCase:
    def __init__(self, name, arguments, description):
        self.file = CaseFile(name, arguments)
        for line in description:
            self.file.comment(line)
        self.segments = []
        self.last = None

    def segment(self, streams, reset=None, mark=None, note=None):
        """Add a stream; reset is applied by the model before it, mark is (number, comment) before it"""
        self.segments.append((streams, reset, mark, note))

    def finish(self):
        block = model.Block()
        owner = {}
        carried = [[], [], []]
        for index, (streams, reset, _, _) in enumerate(self.segments):
            if reset == "core":
                block.core_reset()
                carried = [[], [], []]
            elif reset == "link":
                block.link_reset()
                carried = [[], [], []]
            for closed in block.closed:
                owner.setdefault(id(closed), index - 1)
            words = streams.link_words()
            block.feed([carried[station] + words[station] for station in range(3)])
            carried = block.waiting
            for closed in block.closed:
                owner.setdefault(id(closed), index)
            if index == len(self.segments) - 1:
                assert not any(word for waiting in block.waiting for word in waiting
                               if model.link_kind(word) == model.KIND_HIT), block.waiting
                assert not any(opened.stores != [[], [], []] for opened in block.open)
        self.block = block

        expected = model.merge(block.closed)
        placed = [[] for _ in self.segments]
        for entry in expected:
            placed[min(owner[id(closed)] for closed in entry.slices)].append(entry)
        self.expected = expected
        self.placed = placed

    def write(self):
        case_file = self.file
        for index, (streams, _, mark, note) in enumerate(self.segments):
            case_file.comment("")
            if mark is not None:
                case_file.comment(f"MARK {mark[0]}: {mark[1]}")
                case_file.record(RECORD_MARK, mark[0])
            if note:
                case_file.comment(note)
            for station, word, gap in streams.records():
                case_file.record(RECORD_LINK, (station + 1) | (word << 32) | (gap << 64))
            entries = self.placed[index]
            single = sum(1 for entry in entries if len(entry.words) == 1)
            found_twice = sum(1 for entry in entries if len(entry.slices) == 2)
            case_file.comment(f"expected: {single} tracks, {len(entries) - single} pairs of which either "
                              f"copy may leave; {found_twice} of them were found by both slices of a boundary")
            for entry in entries:
                if len(entry.words) == 1:
                    case_file.record(RECORD_TOP_TRACK, entry.words[0])
                else:
                    case_file.record(RECORD_EITHER_A, entry.words[0])
                    case_file.record(RECORD_EITHER_B, entry.words[1])
        if self.last is not None:
            case_file.comment("")
            case_file.comment("latency ends when this track arrives")
            case_file.record(RECORD_LAST, self.last)
        count = self.block.error_count()
        case_file.comment("")
        case_file.comment(f"ERROR_COUNT 0x{count:08x}: link words {count & 0xFF}, hits beyond 128 "
                          f"{count >> 8 & 0xFF}, overlap hits beyond 64 {count >> 16 & 0xFF}, candidates "
                          f"beyond 512 {count >> 24 & 0xFF}")
        case_file.record(RECORD_COUNT, count)
        return case_file

    def slice_summary(self):
        for closed in self.block.closed:
            result = closed.result
            counts = [len(store) for store in closed.stores]
            self.file.comment(f"slice {closed.epoch}.{closed.number} at {closed.start % model.TIME_MODULUS}: "
                              f"hits {counts[0]} {counts[1]} {counts[2]}, candidates {result.generated}, "
                              f"stored {result.stored}, tracks {len(result.tracks)}")


DRAIN_RESET = ("after every station has sent its LINK records above, wait until trk_valid has been low for "
               f"{DRAIN_CYCLES} core_clk cycles, hold {{}} low for {RESET_CYCLES} link_clk cycles and release it")


@case
def top_workload():
    seed = 2101
    rng = random.Random(seed)
    sustained = 20
    first_start = 600
    length = WORKLOAD.slice_length
    pause = 4000
    top = TopCase("top_workload", f"seed {seed}, {sustained} sustained slices and one alone", [
        f"Sustained traffic at design occupancy on all three links: {sustained} slices of 128 hits per station",
        "with T = 128 and V = 4, every word offered without a gap, for slice_interval. Every station then",
        f"pauses for {pause} link_clk cycles, so that every engine is idle, and sends one more slice at",
        "design occupancy whose last track is marked LAST, for track_latency.",
    ])
    streams = Streams()
    streams.configure(first_start, WORKLOAD)
    streams.idle_all(first_start, early=True)
    streams.tracks(occupancy_tracks(rng, WORKLOAD, first_start, sustained, final_overlap=False), rng)
    alone = first_start + sustained * length
    streams.idle_all(alone + WORKLOAD.overlap, early=True)
    streams.pause(alone + WORKLOAD.overlap, pause)
    streams.tracks(occupancy_tracks(rng, WORKLOAD, alone, 1, final_overlap=False, first_overlap=False), rng)
    streams.idle_all(alone + length + WORKLOAD.overlap)
    top.segment(streams)
    top.finish()

    final = [closed for closed in top.block.closed if closed.start == alone]
    last = final[0].result.tracks[-1]
    assert last.boundary == model.BOUNDARY_NONE
    assert sum(entry.words.count(last.word) for entry in top.expected) == 1
    top.last = last.word
    result = final[0].result
    top.file.comment(f"the LAST track is decision {result.last_accept_step + 1} of the resolver's "
                     f"{result.stored} in the slice alone, estimated engine cycles {estimated_cycles(result)}")
    top.slice_summary()
    return top.write()


@case
def top_duplicates():
    seed = 2102
    rng = random.Random(seed)
    length = WORKLOAD.slice_length
    overlap = WORKLOAD.overlap
    first_start = 40
    stall = 8000
    top = TopCase("top_duplicates", f"seed {seed}", [
        "Duplicates at slice boundaries against the history banks.",
        "Slices 0 to 3 are sparse, slice 4 is full and slices 5 to 8 are sparse, with overlap tracks at",
        "every boundary: slice 7 reaches boundary 8, whose bank still belongs to boundary 4 while slice 4",
        "is fitted. After MARK 1 the receiver stalls while two full slices and a sparse one fill the",
        "track buffer, and slices 12 and 13 then hold the same overlap track as their first track, so",
        "the two copies meet at the merger close together. Slices from 15 on use T = 20 and V = 12, so",
        "most tracks are overlap tracks whose copies leave two engines at nearly the same time.",
    ])

    # sparse and full slices up to slice 8
    part = Streams()
    part.configure(first_start, WORKLOAD)
    starts = [first_start + number * length for number in range(15)]
    part.idle_all(first_start, early=True)
    for number in range(9):
        if number == 4:
            part.tracks(occupancy_tracks(rng, WORKLOAD, starts[4], 1), rng)
        else:
            part.tracks(sparse_tracks(rng, WORKLOAD, starts[number], 6, number not in (3, 8)), rng)
    part.idle_all(starts[9] + overlap, early=True)
    top.segment(part, note="slices 0 to 8")

    # stall: full slices 9 and 10, sparse 11, then 12 and 13 with a shared first track
    stalled = Streams()
    stalled.tracks(occupancy_tracks(rng, WORKLOAD, starts[9], 2, first_overlap=False, final_overlap=False),
                   rng)
    stalled.tracks(sparse_tracks(rng, WORKLOAD, starts[11], 20, False), rng)
    stalled.tracks(sparse_tracks(rng, WORKLOAD, starts[12], 6, False), rng)
    stalled.tracks([lone_track(rng, starts[13] + 1, 128, 128, exact=True)], rng)
    stalled.tracks(separated_tracks(rng, [starts[13] + 3]), rng)
    stalled.tracks(sparse_tracks(rng, WORKLOAD, starts[13], 6, True), rng)
    stalled.tracks(sparse_tracks(rng, WORKLOAD, starts[14], 4, False), rng)

    # short slices with wide overlaps
    short = replace(WORKLOAD, slice_length=20, overlap=12)
    short_start = starts[14] + length
    stalled.config(short_start, model.ADDRESS_SLICE_LENGTH, short.slice_length)
    stalled.config(short_start, model.ADDRESS_OVERLAP, short.overlap)
    for number in range(10):
        start = short_start + number * short.slice_length
        times = [start + 1, start + 5, start + 9, start + 14]
        if number == 0:
            times = [start + 5, start + 9, start + 14]
        if number == 9:
            times = [start + 1, start + 14]
        stalled.tracks(separated_tracks(rng, times), rng)
    stalled.idle_all(short_start + 10 * short.slice_length + short.overlap)
    top.segment(stalled, mark=(1, f"after every station has sent its LINK records above, hold trk_ready low "
                                  f"for {stall} core_clk cycles while the records below are sent"),
                note="slices 9 to 14, then short slices")
    top.finish()

    stalled_slices = {closed.number: closed for closed in top.block.closed}
    for number in (12, 13):
        first = stalled_slices[number].result.tracks[0]
        assert first.boundary != model.BOUNDARY_NONE and first.word >> 40 & 0x3FFF == 0
    assert stalled_slices[12].result.tracks[0].word == stalled_slices[13].result.tracks[0].word
    top.slice_summary()
    return top.write()


def predicted(first, third, config):
    return tuple(first[axis] + (((third[axis] - first[axis]) * config.s2_fraction) >> 8) for axis in range(2))


def window_groups(config):
    """Station 3 and station 2 hits on and just beyond each spatial window, and a large residual"""
    column, row, residual = config.col_window, config.row_window, config.s2_residual
    straight = (8, 4)
    groups = [(straight, (0, 0), config.time_window + 1, 0), ((column + 1, 0), (0, 0), 0, 0), ((-column - 1, 0), (0, 0), 0, 0),
              ((0, row + 1), (0, 0), 0, 0), ((0, -row - 1), (0, 0), 0, 0),
              ((column, row), (0, 0), 0, 0), ((-column, -row), (0, 0), 0, 0)]
    for offset in ((residual + 1, 0), (-residual - 1, 0), (0, residual + 1), (0, -residual - 1),
                   (residual, -residual), (-residual, residual)):
        groups.append((straight, offset, 0, 0))
    groups.append(((column, -row), (-residual, residual), 0, 0))
    return groups


def time_groups(config):
    """Station 3 and station 2 hits one tick beyond the time window and on its edges"""
    window = config.time_window
    straight = (8, 4)
    return [(straight, (0, 0), window + 1, 0), (straight, (0, 0), -window - 1, 0),
            (straight, (0, 0), 0, window + 1), (straight, (0, 0), 0, -window - 1),
            (straight, (0, 0), -window, window), (straight, (0, 0), window, -window),
            ((config.col_window, -config.row_window), (-config.s2_residual, config.s2_residual), 0, 0)]


def engine_groups(streams, start, config, groups):
    """One slice of single station 1 hits, each with the station 3 and station 2 hits of a group"""
    far = 100
    spacing = 2 * config.time_window + 2
    time = start + config.overlap + config.time_window + 2
    for number, (third_offset, second_offset, third_time, second_time) in enumerate(groups):
        first = (40 + 7 * number, 60 + 5 * number)
        third = (first[0] + third_offset[0], first[1] + third_offset[1])
        prediction = predicted(first, third, config)
        streams.hit(0, time, *first)
        streams.hit(2, time + third_time, *third)
        streams.hit(1, time + second_time, prediction[0] + second_offset[0], prediction[1] + second_offset[1])
        time += spacing

    # A range wider than both windows, whose last station 3 and station 2 hits fit, is the
    # slice's last walk. The next slice on the engine starts with a station 1 hit whose station 3
    # hit is late.
    first = (60, 200)
    third = (first[0] + 8, first[1] + 4)
    prediction = predicted(first, third, config)
    streams.hit(0, time, *first)
    for position in range(8):
        streams.hit(2, time, first[0] + far, first[1] - far + position)
    streams.hit(2, time, *third)
    for position in range(9):
        streams.hit(1, time, first[0] + far + position, first[1] - far)
    streams.hit(1, time, *prediction)
    time += spacing

    # a range of exactly eight station 3 hits, the slice's last, whose eighth fits
    first = (120, 200)
    third = (first[0] + 8, first[1] + 4)
    prediction = predicted(first, third, config)
    streams.hit(0, time, *first)
    for position in range(7):
        streams.hit(2, time, first[0] - far, first[1] - far + position)
    streams.hit(2, time, *third)
    streams.hit(1, time, *prediction)
    time += spacing
    assert time + config.time_window < start + config.slice_length


@case
def top_config():
    seed = 2103
    length = WORKLOAD.slice_length
    first_start = 300
    part_length = 6 * length
    changed = replace(WORKLOAD, weight_a=(43, 42, 43), chi_cut=40, bin_shift=1)
    top = TopCase("top_config", f"seed {seed}, three parts of six slices and twelve directed slices", [
        "Three parts of six full slices with the same hits, each part 768 ticks after the one before:",
        "without gaps, with station 3 leading (station 1 waits 1 link_clk cycle before each word) and",
        "with station 1 leading (stations 2 and 3 wait 1 cycle). Each part loads the workload registers",
        "at its start and changes the intercept weights, the cut and the bin shift before its fifth",
        "slice starts, while its first slice is still fitted on the engine that loads the fifth. Overlap",
        "tracks at that boundary may leave as either slice's copy (EITHER_A, EITHER_B). The three parts",
        "give the same tracks apart from their time stamps. Eight directed slices follow under a",
        "configuration that changes every field, two on each engine: station 3 and station 2 hits",
        "on and one step beyond each time window and then each spatial window, tracks whose",
        "chi-square saturates, and at the end of each slice a range wider than both generator windows",
        "and one of exactly eight station 3 hits.",
        "Four slices close the case, one per engine, whose candidates fill all 36 chunks of the",
        "candidate store, one bin chained through 21 of them.",
    ])
    tracks = occupancy_tracks(random.Random(seed), WORKLOAD, first_start, 6, first_overlap=False,
                              final_overlap=False)
    streams = Streams()
    for part, gaps in enumerate(((0, 0, 0), (1, 0, 0), (0, 1, 1))):
        offset = part * part_length
        streams.gaps = gaps
        streams.configure(first_start + offset, WORKLOAD)
        streams.idle_all(first_start + offset, early=True)
        shifted = [Track(track.time + offset, track.points) for track in tracks]
        streams.tracks(shifted, random.Random(seed + 1))
        for address, value in changed.words():
            if address in (model.ADDRESS_WEIGHT_A12, model.ADDRESS_WEIGHT_A3, model.ADDRESS_CHI_SQUARE):
                streams.config(first_start + offset + 4 * length, address, value)

    # window edges on every engine under a configuration that changes every field
    directed_start = first_start + 3 * part_length
    streams.gaps = (0, 0, 0)
    streams.configure(directed_start, DIRECTED)
    streams.idle_all(directed_start, early=True)
    for number in range(8):
        start = directed_start + number * DIRECTED.slice_length
        if number < 4:
            engine_groups(streams, start, DIRECTED, time_groups(DIRECTED))
        else:
            engine_groups(streams, start, DIRECTED, window_groups(DIRECTED))

    # a long chain of chunks in the candidate store of every engine
    chained_start = directed_start + 8 * DIRECTED.slice_length
    streams.configure(chained_start, CHAINED)
    for number in range(4):
        start = chained_start + number * CHAINED.slice_length
        chained_bins(lambda station, time, column, row: streams.hit(station, start + time, column, row), CHAINED)
    streams.idle_all(chained_start + 4 * CHAINED.slice_length + CHAINED.overlap)
    top.segment(streams)
    top.finish()

    parts = [[], [], [], []]
    for entry in top.expected:
        part = min(3, entry.slices[0].number // 6)
        parts[part].append(tuple(word & ((1 << 54) - 1) for word in entry.words))
    assert sorted(parts[0]) == sorted(parts[1]) == sorted(parts[2])
    assert sum(1 for entry in top.expected if len(entry.words) == 2) >= 6
    directed = [closed.result for closed in top.block.closed if 18 <= closed.number < 26]
    assert [len(result.tracks) for result in directed] == [5] * 4 + [7] * 4
    chi_squares = {track.word >> 40 & 0x3FFF for result in directed for track in result.tracks}
    assert model.CHI_SQUARE_MAX in chi_squares and len(chi_squares) > 1
    chained = [closed.result for closed in top.block.closed if closed.number >= 26]
    assert len(chained) == 4
    assert all(linked_chunks(result.stored_bins) == set(range(15, 35)) for result in chained)
    top.slice_summary()
    return top.write()


@case
def top_errors():
    seed = 2104
    rng = random.Random(seed)
    config = replace(WORKLOAD, overlap=8)
    length = config.slice_length
    first_start = 40
    starts = [first_start + number * length for number in range(8)]
    top = TopCase("top_errors", f"seed {seed}", [
        "Every kind of dropped word and overflow, with tracks that show what was kept:",
        "slice 0 holds reserved words on every station, configuration words on stations 2 and 3 (a cut of",
        "0 and windows of 0, which would remove every track), unknown addresses on station 1, and idle",
        "markers and configuration words with their unused bits set; slice 1 has 140 station 2 hits and",
        "slice 2 has 133 station 1 hits, so the latest tracks lose a hit; boundary 4 has 70 station 3",
        "overlap hits; slice 5 has 576 candidates passing the cut.",
    ])
    streams = Streams()
    for address, value in config.words():
        unused = {model.ADDRESS_SLICE_LENGTH: 0xABC000, model.ADDRESS_OVERLAP: 0x5A5A40,
                  model.ADDRESS_PAIR_WINDOW: 0x0000F0, model.ADDRESS_STATION2: 0xC30000,
                  model.ADDRESS_WEIGHT_A3: 0x5A5000, model.ADDRESS_CHI_SQUARE: 0x00C000}.get(address, 0)
        streams.config(first_start, address, value | unused)
    streams.idle_all(first_start, early=True)

    # slice 0: dropped link words
    streams.tracks(sparse_tracks(rng, config, starts[0], 8, False), rng)
    for time, station, count in ((first_start + 10, 0, 2), (first_start + 20, 1, 1), (first_start + 30, 2, 3)):
        for _ in range(count):
            streams.word(station, time, model.reserved_word(rng.getrandbits(30)))
    streams.config(first_start + 40, model.ADDRESS_CHI_SQUARE, 0, station=1)
    streams.config(first_start + 41, model.ADDRESS_PAIR_WINDOW, 0, station=1)
    streams.config(first_start + 42, model.ADDRESS_PAIR_WINDOW, 0, station=2)
    for address in (0x00, 0x0C, 0x3F):
        streams.config(first_start + 50, address, 0)
    for station in range(3):
        streams.idle(station, first_start + 60, ignored=0x3FFFC00F)

    # slice 1: station 2 beyond 128
    for index in range(120):
        streams.hit(1, starts[1] + 10 + index // 4, 5 + index % 8, 5 + index // 8)
    streams.tracks(separated_tracks(rng, list(range(starts[1] + 50, starts[1] + 110, 3))), rng)

    # slice 2: station 1 beyond 128
    for index in range(110):
        streams.hit(0, starts[2] + 10 + index // 4, 250 - index % 8, 5 + index // 8)
    streams.tracks(separated_tracks(rng, list(range(starts[2] + 50, starts[2] + 119, 3))), rng)

    # boundary 4: station 3 overlap beyond 64
    streams.tracks(sparse_tracks(rng, config, starts[3], 6, False), rng)
    for index in range(62):
        streams.hit(2, starts[4] + index // 16, 250 - index % 8, 250 - index // 8)
    streams.tracks(separated_tracks(rng, [starts[4] + 4 + index // 2 for index in range(8)]), rng)
    streams.tracks(sparse_tracks(rng, config, starts[4], 6, False), rng)

    # slice 5: candidates beyond 512
    for group in range(9):
        time = starts[5] + 10 + 2 * group
        column = 20 + 24 * group
        row = rng.randint(40, 200)
        for position in range(4):
            for station in range(3):
                streams.hit(station, time, column + 2 * station + position % 2, row + 2 * station + position // 2)
    streams.idle_all(starts[6] + config.overlap)
    top.segment(streams)
    top.finish()

    errors = top.block.errors
    assert errors == [12, 17, 6, 64], errors
    top.slice_summary()
    return top.write()


def restart_stream(rng, first_start, config, slice_count, idle_times):
    streams = Streams()
    streams.configure(first_start, config)
    streams.idle_all(first_start, early=True)
    length = config.slice_length
    for number in range(slice_count):
        start = first_start + number * length
        streams.tracks(sparse_tracks(rng, config, start, 10, number < slice_count - 1), rng)
    for time in idle_times:
        streams.idle_all(time)
    return streams


@case
def top_restart():
    seed = 2105
    rng = random.Random(seed)
    other = replace(WORKLOAD, slice_length=100, overlap=10)
    top = TopCase("top_restart", f"seed {seed}, three runs", [
        "Three runs, each a fresh start for the model. The first starts at time stamp 100 with T = 128",
        "and V = 4. After a core reset the second starts at 996 with T = 100 and V = 10 and wraps through",
        "1024. After a link reset the third starts at 372 with the workload registers sent again. Each",
        "run starts where the slices of the run before would have continued, with no hit in its first",
        "slice's overlap, so the same words sent without the resets give the same tracks.",
    ])
    top.segment(restart_stream(rng, 100, WORKLOAD, 3, (490, 740, 900)), note="first run")
    top.segment(restart_stream(rng, 996, other, 3, (1308,)), reset="core",
                mark=(1, DRAIN_RESET.format("core_rst_n")), note="second run after a core reset")
    top.segment(restart_stream(rng, 1396, WORKLOAD, 3, (1396 + 3 * 128 + 6,)), reset="link",
                mark=(2, DRAIN_RESET.format("link_rst_n")), note="third run after a link reset")
    top.finish()

    continued = model.Block()
    continued.feed([sum((segment[0].link_words()[station] for segment in top.segments), [])
                    for station in range(3)])
    assert sorted(entry.words for entry in model.merge(continued.closed)) == \
        sorted(entry.words for entry in top.expected)
    top.slice_summary()
    return top.write()


def probe(streams, time, count, station=2):
    """Many hits of one station on one tick, away from every track"""
    for index in range(count):
        streams.hit(station, time, 250 - index % 6, 250 - index // 6)


@case
def top_reset_align():
    seed = 2106
    rng = random.Random(seed)
    config = replace(WORKLOAD, slice_length=100, overlap=20)
    top = TopCase("top_reset_align", f"seed {seed}", [
        "A core reset in mid-traffic. Before it, T = 100 and V = 20 from time stamp 105, and the hits form",
        "no candidate, so nothing may leave whenever the reset lands. After it, station 2 sends hits at 488 and 496 and an",
        "idle marker at 502 before station 1's first word at 505, which waits 300 link_clk cycles. The",
        "three words are older than the first slice and are counted. Slices start at 505 and every 100",
        "ticks, through 1024. A tick at 612 carries 67 station 3 hits. With the station 3 hits of three",
        "overlap tracks, boundary 1 then has 70 overlap hits of station 3 while slices are aligned on",
        "505, and 6 of them are counted. Sent without the reset, the same words give the same tracks,",
        "but the three early words of station 2 fall into the open slice and are not counted.",
    ])

    # before the reset, slices from 105
    before = Streams()
    before.configure(105, config)
    before.idle_all(105, early=True)
    for time in range(105, 480, 3):
        before.hit(0, time, rng.randint(0, 90), rng.randint(0, 255), rng.randint(0, 15))
        before.hit(1, time, rng.randint(0, 255), rng.randint(0, 255), rng.randint(0, 15))
        before.hit(2, time + 1, rng.randint(160, 255), rng.randint(0, 255), rng.randint(0, 15))
    top.segment(before, note="before the reset")

    # after the reset
    after = Streams()
    after.configure(505, config)
    after.hit(1, 488, 200, 30, 5)
    after.hit(1, 496, 201, 31, 6)
    after.idle(1, 502)
    starts = [505 + 100 * number for number in range(8)]
    after.idle(0, 505, early=True)
    after.pause(505, 300, stations=(0,), order=0)
    for number in range(7):
        start = starts[number]
        times = sorted(rng.sample(range(start + 21, start + 99, 2), 8))
        if number < 6:
            times += [start + 100 + 3, start + 100 + 9, start + 100 + 15]
        if number == 0:
            times = [515, 520] + times
        after.tracks(separated_tracks(rng, times), rng)
    probe(after, 612, 67)
    after.idle_all(starts[7] + config.overlap)
    top.segment(after, reset="core", mark=(1, "after every station has sent its LINK records above, hold "
                                               f"core_rst_n low for {RESET_CYCLES} link_clk cycles at once "
                                               "and release it, without waiting for the output"),
                note="after the reset")
    top.finish()

    assert not any(closed.result.tracks for closed in top.block.closed if closed.epoch == 0)
    assert top.block.errors == [3, 0, 6, 0], top.block.errors
    continued = model.Block()
    continued.feed([before.link_words()[station] + after.link_words()[station] for station in range(3)])
    assert sorted(entry.words for entry in model.merge(continued.closed)) == \
        sorted(entry.words for entry in top.expected)
    assert continued.errors == [0, 0, 6, 0], continued.errors
    assert [closed.start % model.TIME_MODULUS for closed in top.block.closed if closed.epoch == 1][:7] == \
        [start % model.TIME_MODULUS for start in starts[:7]]
    top.slice_summary()
    return top.write()


@case
def top_length_change():
    seed = 2107
    rng = random.Random(seed)
    config = replace(WORKLOAD, slice_length=100, overlap=20)
    first_start = 0
    top = TopCase("top_length_change", f"seed {seed}", [
        "T = 100 and V = 20, and station 1 writes SLICE_LENGTH = 80 half way through slice 5 while it",
        "loads. Slice 5 keeps T = 100, so slice 6 starts at 600 and slice 7 at 680. Two probe ticks show",
        "where the boundaries fall: 70 station 3 hits at 590, overlap hits only if slice 6 started at 580,",
        "and 64 at 685, which with three overlap tracks make 67 overlap hits of boundary 7 at 680. The",
        "count of overlap hits beyond 64 is therefore 3, and would be 6 if slice 5 took the new length.",
    ])
    streams = Streams()
    streams.configure(first_start, config)
    streams.idle_all(first_start, early=True)
    starts = [0, 100, 200, 300, 400, 500, 600, 680, 760, 840]
    for number in range(9):
        start = starts[number]
        following = starts[number + 1]
        times = sorted(rng.sample(range(start + 21, following - 1, 2), 6))
        if number < 8:
            times += [following + 2, following + 8, following + 14]
        streams.tracks(separated_tracks(rng, times), rng)
    streams.config(550, model.ADDRESS_SLICE_LENGTH, 80)
    probe(streams, 590, 70)
    probe(streams, 685, 64)
    streams.idle_all(starts[9] + config.overlap)
    top.segment(streams)
    top.finish()

    assert [closed.start for closed in top.block.closed] == starts[:9]
    assert top.block.errors == [0, 0, 3, 0], top.block.errors
    top.slice_summary()
    return top.write()


def main():
    parser = argparse.ArgumentParser(description="Write the Bracken-TRK test cases")
    parser.add_argument("cases", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--output", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..",
                                                         "tests", "cases"))
    arguments = parser.parse_args()
    names = arguments.cases or list(CASES)
    os.makedirs(arguments.output, exist_ok=True)
    for name in names:
        case_file = CASES[name]()
        path = case_file.write(arguments.output)
        print(f"wrote {os.path.relpath(path)}: {case_file.records} records")
    return 0


if __name__ == "__main__":
    sys.exit(main())
