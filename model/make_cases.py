#!/usr/bin/env python3
# ============================================================================
# make_cases.py    Stimulus and expected ROIs of every testbench run
# ============================================================================

import argparse
import bisect
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from roi_model import (BINS, SLOTS, BEAT_HITS, INNER_MAX, OUTER, INNER, BCID_LAST,
                       ERR_BEAT, ERR_RING, ERR_HITS, ERR_CONFIG,
                       KEEP, DROP, EITHER, CUT, LOST, Ambiguous, Config, Hit, Stimulus,
                       config_beat, hit_beat, paired, crossing_rois, run_model, expected_rois,
                       signed, next_bcid, round_half_up, saturate, estimate, FAST, SLOW)

COMMAND = "python3 model/make_cases.py"
PERIOD = 28

# stimulus record operations
OP_RESET = 0x01
OP_STROBE = 0x02
OP_ORBIT = 0x03
OP_BEAT = {OUTER: 0x04, INNER: 0x05}
OP_READY_LOW = {OUTER: 0x06, INNER: 0x07}
OP_ROI_READY = 0x08
OP_FLAG = 0x09
OP_LATENCY = 0x0A
OP_MEASURE = 0x0B
OP_TRAIN = 0x0C
OP_SOLID = 0x0D
OP_TURNS = 0x0E
OP_END = 0x0F

# figure of a measured window
FIGURE_WORKLOAD = 0
FIGURE_BURST = 1
FIGURE_TILE_BURST = 2
FIGURE_ONE_TILE = 3
FIGURE_QUEUE_BURST = 4

# expectation record kinds
RECORD_CROSSING = 0x1
RECORD_ROI = 0x2
RECORD_ORBIT = 0x3
RECORD_FLAG = 0x4
RECORD_COUNT = 0xF


# ----------------------------------------------------------------------------
# Link side of a run
# ----------------------------------------------------------------------------

class Link:
    """The link's view: its own crossing count, which a block reset does not clear."""

    def __init__(self, name, seed):
        self.stimulus = Stimulus(name)
        self.rng = random.Random(seed)
        self.bcid = 0
        self.orbit_pending = False
        self.open_edge = None
        self.trains = []
        self.watchdog = 4000

    @property
    def tag(self):
        return self.bcid & 0xF

    @property
    def next_tag(self):
        return next_bcid(self.bcid, self.orbit_pending) & 0xF

    def reset(self, edge, count):
        self.stimulus.reset(edge, count)

    def orbit(self, edge):
        self.stimulus.orbit(edge)
        self.orbit_pending = True

    def strobe(self, edge):
        self.stimulus.strobe(edge)
        self.bcid = next_bcid(self.bcid, self.orbit_pending)
        self.orbit_pending = False
        self.open_edge = edge

    def strobe_train(self, first, count, period):
        """Evenly spaced strobes, written as one record."""
        for step in range(count):
            self.strobe(first + step * period)
        self.trains.append((first, count, period))

    def start(self, edge=1):
        """Reset, align and open crossing 0; returns its strobe edge."""
        self.reset(edge, 4)
        self.orbit(edge + 7)
        self.strobe(edge + 9)
        return edge + 9

    def ready(self, edge, level):
        self.stimulus.ready(edge, level)

    def outer(self, edge, word):
        return self.stimulus.beat(OUTER, edge, word)

    def inner(self, edge, word):
        return self.stimulus.beat(INNER, edge, word)

    def configure(self, edge, writes, tag=None):
        """Configuration beats of up to ten writes each."""
        if tag is None:
            tag = self.tag
        for first in range(0, len(writes), 10):
            self.inner(edge, config_beat(tag, writes[first:first + 10]))

    def words(self, outer, inner, tag=None, outer_splits=None, shuffle=True,
              filler=False, interleave=False):
        """Outer and inner beats of one crossing.

        interleave mixes the beats of all bins, so that beats of one bin
        arrive both back to back and apart.
        """
        if tag is None:
            tag = self.tag
        outer_words = []
        inner_words = []
        bins = [b for b in range(BINS) if outer[b]]
        if shuffle:
            self.rng.shuffle(bins)
        for b in bins:
            hits = outer[b]
            splits = (outer_splits or {}).get(b)
            if splits is None:
                splits = [BEAT_HITS] * ((len(hits) + BEAT_HITS - 1) // BEAT_HITS)
            first = 0
            for size in splits:
                junk = self.rng.getrandbits(40) if filler else 0
                outer_words.append(hit_beat(tag, b, hits[first:first + size], filler=junk))
                first += size
        position = 0
        while position < len(inner):
            b = inner[position][0]
            group = []
            while position < len(inner) and inner[position][0] == b and len(group) < BEAT_HITS:
                group.append(inner[position][1])
                position += 1
            junk = self.rng.getrandbits(40) if filler else 0
            inner_words.append(hit_beat(tag, b, group, filler=junk))
        if interleave:
            self.rng.shuffle(outer_words)
        return outer_words, inner_words

    def send(self, edge, outer, inner, tag=None, outer_splits=None, shuffle=True,
             filler=False, interleave=False):
        """Beats of one crossing, offered from edge on."""
        outer_words, inner_words = self.words(outer, inner, tag, outer_splits, shuffle, filler,
                                              interleave)
        for word in outer_words:
            self.outer(edge, word)
        for word in inner_words:
            self.inner(edge, word)

    def mark_latency(self, seq):
        self.stimulus.marks.append((OP_LATENCY, seq, 0))

    def mark_measure(self, first, last, figure=FIGURE_WORKLOAD):
        self.stimulus.marks.append((OP_MEASURE, first, last << 240 | figure))

    def mark_solid(self, first, last):
        """Crossings whose ROIs must leave without an idle cycle between them."""
        self.stimulus.marks.append((OP_SOLID, first, last << 240))

    def mark_turns(self, seq):
        """A crossing whose tiles must take turns at the port while each has ROIs."""
        self.stimulus.marks.append((OP_TURNS, seq, 0))


# ----------------------------------------------------------------------------
# Crossing contents
# ----------------------------------------------------------------------------

def random_outer(rng, b):
    return Hit(b * 4096 + rng.randrange(4096), rng.randrange(-1800, 1800),
               rng.randrange(64), rng.randrange(4))


def near(rng, outer, config, phi_spread=None, time_spread=None):
    angle = config.angle_tol if phi_spread is None else phi_spread
    window = config.time_tol if time_spread is None else time_spread
    time = outer.time + rng.randint(-window, window)
    time = max(0, min(63, time))
    return Hit(outer.phi + rng.randint(-angle, angle), rng.randrange(-1800, 1800),
               time, rng.randrange(4))


def pair_count(config, outer, inner):
    return len(crossing_rois(config, 0, outer, inner))


def crowd(rng, config, b, count):
    """Outer hits of bin b that all pair with one inner hit of bin b."""
    centre = Hit(b * 4096 + rng.randrange(500, 3500), rng.randrange(-900, 900),
                 rng.randrange(8, 56), rng.randrange(4))
    return [near(rng, centre, config) for _ in range(count)], centre


def near_half(rng, coefficient, limit):
    """A difference whose product with the coefficient has a fraction near one half.

    The fraction can only take multiples of the coefficient's largest power
    of two below 4096, so the targets step by that power.
    """
    step = math.gcd(coefficient, 4096)
    period = 4096 // step
    inverse = pow(coefficient // step, -1, period) if period > 1 else 0
    while True:
        offset = rng.choice([0, 0, -1, rng.randrange(16), -rng.randrange(1, 17), rng.randrange(-64, 64)])
        target = 2048 + offset * step
        if step > 2048 or not 0 <= target < 4096:
            return rng.randint(-limit, limit)
        base = target // step * inverse % period
        choices = range(base - (base + limit) // period * period, limit + 1, period)
        if len(choices):
            return rng.choice(choices)


def beat_sizes(rng, count, fewest=2):
    """Random sizes of two to four beats that carry count hits."""
    fewest = max(fewest, (count + BEAT_HITS - 1) // BEAT_HITS)
    while True:
        parts = rng.randrange(fewest, max(fewest, min(count, 4)) + 1)
        cuts = sorted(rng.sample(range(1, count), parts - 1))
        sizes = [last - first for first, last in zip([0] + cuts, cuts + [count])]
        if max(sizes) <= BEAT_HITS:
            return sizes


def overfill(rng, config, outer, inner, count, splits, avoid=()):
    """One enabled bin gets count outer hits that pair with a new inner hit."""
    enabled = [b for b in range(BINS) if config.mask[b] & 3 == 3 and b not in avoid]
    empty = [b for b in enabled if not outer[b]]
    if not enabled or len(inner) >= INNER_MAX:
        return None
    b = rng.choice(empty or enabled)
    outer[b], centre = crowd(rng, config, b, count)
    inner.insert(rng.randrange(len(inner) + 1), (b, centre))
    splits[b] = beat_sizes(rng, count)
    return b


def partners(config, b):
    """Outer bins that an inner hit of bin b can meet."""
    result = []
    for outer_bin in (b - 1, b, b + 1):
        if not 0 <= outer_bin < BINS:
            continue
        mask = config.mask[outer_bin]
        if not mask & 1 or not config.mask[b] & 2:
            continue
        offset = b - outer_bin
        if offset == -1 and not mask & 4:
            continue
        if offset == 1 and not mask & 8:
            continue
        result.append(outer_bin)
    return result


def build_load(rng, config, inner_count, pairs, outer_per_bin=SLOTS, hot=None,
               inner_bins=None, outer_total=None, matched_first=False, bins=None,
               crowded=()):
    """Outer slots and inner hits that form exactly the given number of pairs.

    hot = (bin, outer hits, inner hits) puts a cluster in one tile in which
    every inner hit matches every clustered outer hit. Bins in crowded are
    filled to outer_per_bin first, with their paired hits in the last slots.
    """
    for attempt in range(400):
        outer = [[] for _ in range(BINS)]
        inner = []
        wanted = pairs
        if hot is not None:
            hot_bin, hot_outer, hot_inner = hot
            centre = Hit(hot_bin * 4096 + rng.randrange(400, 3600), rng.randrange(-500, 500),
                         rng.randrange(8, 56))
            spread = max(1, min(config.angle_tol // 3, 60))
            tspread = config.time_tol // 2
            for _ in range(hot_outer):
                outer[hot_bin].append(near(rng, centre, config, spread, tspread))
            for _ in range(hot_inner):
                inner.append((hot_bin, near(rng, centre, config, spread, tspread)))
            wanted -= hot_outer * hot_inner
        plain = inner_count - len(inner)
        counts = [0] * plain
        for _ in range(wanted):
            counts[rng.randrange(plain)] += 1
        if max(counts, default=0) > 3:
            continue
        failed = False
        for count in counts:
            for _ in range(50):
                b = rng.choice(inner_bins) if inner_bins else rng.randrange(BINS)
                if bins is not None and b not in bins:
                    continue
                reach = partners(config, b)
                if bins is not None:
                    reach = [outer_bin for outer_bin in reach if outer_bin in bins]
                if count and not reach:
                    continue
                if count:
                    outer_bin = rng.choice(reach)
                    if len(outer[outer_bin]) + count > outer_per_bin:
                        continue
                    anchor = random_outer(rng, outer_bin)
                    hit = near(rng, anchor, config, config.angle_tol // 3, config.time_tol // 2)
                    for _ in range(count):
                        outer[outer_bin].append(near(rng, hit, config, config.angle_tol // 3,
                                                     config.time_tol // 2))
                else:
                    hit = random_outer(rng, b)
                inner.append((b, hit))
                break
            else:
                failed = True
                break
        if failed:
            continue
        rng.shuffle(inner)

        # fillers that pair with nothing
        target = outer_total if outer_total is not None else outer_per_bin * BINS
        present = sum(len(slots) for slots in outer)
        order = [b for b in range(BINS) if bins is None or b in bins]
        for b in crowded:
            while present < target and len(outer[b]) < outer_per_bin:
                candidate = random_outer(rng, b)
                if not any(paired(config, b, candidate, inner_bin, hit)
                           for inner_bin, hit in inner):
                    outer[b].append(candidate)
                    present += 1
        while present < target:
            rng.shuffle(order)
            progress = False
            for b in order:
                if present >= target or len(outer[b]) >= outer_per_bin:
                    continue
                for _ in range(200):
                    candidate = random_outer(rng, b)
                    if not any(paired(config, b, candidate, inner_bin, hit)
                               for inner_bin, hit in inner):
                        outer[b].append(candidate)
                        present += 1
                        progress = True
                        break
            if not progress:
                break
        if present < target:
            continue
        for slots in outer:
            rng.shuffle(slots)
        for b in crowded:
            outer[b].sort(key=lambda hit: any(paired(config, b, hit, inner_bin, other)
                                              for inner_bin, other in inner))
        if pair_count(config, outer, inner) != pairs:
            continue
        if matched_first:
            inner.sort(key=lambda item: (pair_count(config, outer, [item]) == 0, item[0]))
        return outer, inner
    raise RuntimeError("no load with %d pairs" % pairs)


def variant(rng, outer, inner):
    """The same pairs with new phi, z, times and flags."""
    shift_phi = rng.randrange(65536)
    times = [hit.time for slots in outer for hit in slots] + [hit.time for b, hit in inner]
    shift_time = rng.randrange(-min(times), 64 - max(times))

    def moved(hit):
        return Hit(hit.phi + shift_phi, rng.randrange(-2048, 2048), hit.time + shift_time,
                   rng.randrange(4))

    return ([[moved(hit) for hit in slots] for slots in outer],
            [(b, moved(hit)) for b, hit in inner])


def empty_outer():
    return [[] for _ in range(BINS)]


def config_writes(config):
    writes = []
    for layer in range(4):
        writes.append((0x00 + 2 * layer, config.coef_phi[layer] & 0x3FFF))
        writes.append((0x01 + 2 * layer, config.coef_z[layer] & 0x3FFF))
        writes.append((0x08 + 2 * layer, config.half_phi[layer]))
        writes.append((0x09 + 2 * layer, config.half_z[layer]))
    writes.append((0x10, config.time_tol))
    writes.append((0x11, config.angle_tol))
    for b in range(BINS):
        if config.mask[b] != 0xF:
            writes.append((0x20 + b, config.mask[b]))
    return writes


def config_diff(old, new):
    """Writes that turn one configuration into another."""
    writes = []
    for address, data in config_writes(new) + [(0x20 + b, new.mask[b]) for b in range(BINS)]:
        probe = old.copy()
        probe.write(address, data)
        if vars(probe) != vars(old):
            writes.append((address, data))
            old = probe
    return writes


def random_config(rng, time_tol=3, angle_tol=300):
    config = Config()
    for layer in range(4):
        config.coef_phi[layer] = rng.randrange(-8192, 8192)
        config.coef_z[layer] = rng.randrange(-8192, 8192)
        config.half_phi[layer] = rng.randrange(20, 800)
        config.half_z[layer] = rng.randrange(10, 400)
    config.time_tol = time_tol
    config.angle_tol = angle_tol
    return config


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

def stimulus_records(link, result):
    stimulus = link.stimulus
    records = []
    edges = sorted(stimulus.reset_edges)
    first = None
    for position, edge in enumerate(edges):
        if first is None:
            first = edge
        if position + 1 == len(edges) or edges[position + 1] != edge + 1:
            records.append((first, OP_RESET, edge - first + 1, 0))
            first = None
    in_train = set()
    for first, count, period in link.trains:
        records.append((first, OP_TRAIN, count, period << 240))
        in_train.update(first + step * period for step in range(count))
    for edge in sorted(stimulus.strobe_edges - in_train):
        records.append((edge, OP_STROBE, 0, 0))
    for edge in sorted(stimulus.orbit_edges):
        records.append((edge, OP_ORBIT, 0, 0))
    for stream in (OUTER, INNER):
        for beat in stimulus.beats[stream]:
            if beat.accept is None:
                raise Ambiguous("%s: beat offered at %d is never accepted" %
                                (stimulus.name, beat.offer))
            records.append((beat.offer, OP_BEAT[stream], beat.accept, beat.word))
        low = None
        ready = result.ready[stream]
        for edge in range(result.first_reset + 1, stimulus.end + 1):
            level = ready.get(edge)
            if level == 0 and low is None:
                low = edge
            if level != 0 and low is not None:
                records.append((low, OP_READY_LOW[stream], edge - 1, 0))
                low = None
        if low is not None:
            records.append((low, OP_READY_LOW[stream], stimulus.end, 0))
    for edge in sorted(stimulus.roi_ready):
        records.append((edge, OP_ROI_READY, stimulus.roi_ready[edge], 0))
    # A sticky flag shows only its first cause after each reset, so later
    # causes of the same kind are left out. The expectations list the first
    # cause in each orbit as well.
    resets = sorted(stimulus.reset_edges)
    written = set()
    for bit, edge, required in result.flags:
        key = (bisect.bisect_left(resets, edge), bit, required)
        if key in written or (key[0], bit, True) in written:
            continue
        written.add(key)
        records.append((edge, OP_FLAG, bit | (4 if required else 0), 0))
    for op, argument, data in stimulus.marks:
        records.append((1, op, argument, data))
    records.sort(key=lambda record: record[0])
    records.append((stimulus.end, OP_END, link.watchdog, 0))
    return records


def flag_causes(link, result):
    """The first cause of each flag in each orbit after a reset.

    An event belongs to the orbit of the edge that judges it, and one judged
    at the strobe edge of an orbit reset to the orbit before, except the
    crossing that this strobe opens.
    """
    resets = sorted(link.stimulus.reset_edges)
    orbits = result.orbit_resets
    written = set()
    flags = []
    for bit, edge, required in result.flags:
        if bit == ERR_RING:
            orbit = bisect.bisect_right(orbits, edge)
        else:
            orbit = bisect.bisect_left(orbits, edge)
        key = (bisect.bisect_left(resets, edge), orbit, bit)
        if key + (required,) in written or key + (True,) in written:
            continue
        written.add(key + (required,))
        flags.append((bit, edge, required))
    return flags


def write_cases(directory, name, link, result):
    stimulus = link.stimulus
    # Unused hit fields of a beat sit at the top of a record, so their zeros
    # drop out of the hex text.
    lines = ["// generated by %s, do not edit" % COMMAND]
    for edge, op, argument, data in stimulus_records(link, result):
        word = ((edge & 0xFFFFFFFF)
                | (op & 0xFF) << 32
                | (argument & 0xFFFFFF) << 40
                | (data >> 240) << 64
                | (data & ((1 << 240) - 1)) << 80)
        lines.append("%x" % word)
    with open(os.path.join(directory, name + ".stim.hex"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    entries = []
    seen = set()
    for crossing in result.crossings:
        rois = expected_rois(crossing)
        if not rois:
            continue
        entries.append(RECORD_CROSSING
                       | crossing.seq << 4
                       | crossing.outcome << 20
                       | crossing.bcid << 24
                       | (crossing.open_edge & 0xFFFFFF) << 36
                       | ((crossing.close_edge or 0) & 0xFFFFFF) << 60
                       | len(rois) << 84)
        for word in rois:
            if word in seen:
                raise Ambiguous("%s: ROI word repeats" % stimulus.name)
            seen.add(word)
            entries.append(RECORD_ROI | crossing.seq << 4 | word << 20)
    for edge in result.orbit_resets:
        entries.append(RECORD_ORBIT | (edge & 0xFFFFFF) << 4)
    for bit, edge, required in flag_causes(link, result):
        entries.append(RECORD_FLAG | (edge & 0xFFFFFF) << 4 | bit << 28 | required << 30)
    lines = ["// generated by %s, do not edit" % COMMAND]
    lines.append("%x" % (RECORD_COUNT | len(entries) << 4))
    lines.extend("%x" % entry for entry in entries)
    with open(os.path.join(directory, name + ".expect.hex"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def finish(link, expect_drops=False, tail=None):
    """Run the model and set the last edge of the stimulus."""
    stimulus = link.stimulus
    last = max(list(stimulus.strobe_edges) + list(stimulus.reset_edges)
               + [beat.offer for stream in (OUTER, INNER) for beat in stimulus.beats[stream]]
               + list(stimulus.roi_ready))
    stimulus.end = last + 600
    result = run_model(stimulus, expect_drops)
    busy = [item.port_done for item in result.estimate.values() if item.port_done]
    stimulus.end = max([last + 100] + [edge + 100 for edge in busy])
    if tail is not None:
        stimulus.end = max(stimulus.end, tail)
    result = run_model(stimulus, expect_drops)
    link.watchdog = stimulus.end + 3000
    return result


def summary(name, result):
    outcomes = {}
    rois = 0
    for crossing in result.crossings:
        outcomes[crossing.outcome] = outcomes.get(crossing.outcome, 0) + 1
        rois += len(expected_rois(crossing))
    labels = {KEEP: "keep", DROP: "drop", EITHER: "either", CUT: "cut", LOST: "lost"}
    text = " ".join("%s=%d" % (labels[key], value) for key, value in sorted(outcomes.items()))
    flags = sorted(set(bit for bit, edge, required in result.flags))
    return "%-10s edges=%-5d crossings=%-3d rois=%-5d %s flags=%s" % (
        name, result.stimulus.end, len(result.crossings), rois, text, flags)


# ----------------------------------------------------------------------------
# Sustained workload
# ----------------------------------------------------------------------------

def workload_crossings(link, period=PERIOD, stalls=None, measure=True):
    """The crossings of the sustained workload, strobes period edges apart.

    stalls(edge) adds roi_ready stalls to each crossing at the full load,
    after its beats. measure marks crossings 10 to 30 for the rate figure.
    Returns what was sent, as (crossing, BCID, configuration, outer, inner).
    """
    rng = link.rng
    config = random_config(rng)
    edge = link.start()
    sent = []

    def send(outer, inner, **options):
        sent.append((len(link.stimulus.strobe_edges) - 1, link.bcid,
                     config if sent else Config(), outer, inner))
        link.send(edge + 1, outer, inner, **options)

    # crossing 0: configuration and one exact coincidence at reset values
    link.configure(edge + 1, config_writes(config))
    outer = empty_outer()
    hit = random_outer(rng, 2)
    outer[2] = [hit]
    send(outer, [(2, Hit(hit.phi, hit.z - 40, hit.time, 1))])

    # crossing 1 applies the configuration
    edge += period
    link.strobe(edge)
    outer, inner = build_load(rng, config, 6, 6, outer_total=20)
    send(outer, inner)

    # crossings 2 and 3 empty, 4 one pair on an idle engine, 5 empty
    for _ in range(3):
        edge += period
        link.strobe(edge)
    outer = empty_outer()
    hit = random_outer(rng, 7)
    outer[7] = [hit]
    send(outer, [(7, near(rng, hit, config))])
    link.mark_latency(4)
    edge += period
    link.strobe(edge)

    # Crossings 6 to 31 at the full load share one random pattern of bins and
    # matches and differ in every value that leaves pairing unchanged, so the
    # ROI port meets the same demand every crossing and the rate is exact.
    # Four bins hold eight hits in two or three beats, with pairs in slots 6
    # and 7.
    while True:
        crowded = rng.sample(range(BINS), 4)
        outer, inner = build_load(rng, config, 24, 28, outer_total=96, crowded=crowded)
        slots = set(roi[2] for roi in crossing_rois(config, 0, outer, inner))
        if {6, 7} <= slots:
            break
    splits = {b: beat_sizes(rng, SLOTS) for b in crowded}
    for _ in range(26):
        edge += period
        link.strobe(edge)
        send(*variant(rng, outer, inner), outer_splits=splits)
        if stalls is not None:
            stalls(edge)
    if measure:
        link.mark_measure(10, 30)
    for _ in range(2):
        edge += period
        link.strobe(edge)
    return sent


def run_workload():
    link = Link("workload", 101)
    workload_crossings(link)
    return link, finish(link)


# ----------------------------------------------------------------------------
# Strobes further apart
# ----------------------------------------------------------------------------

# At a clock of 30 x 40.08 MHz the strobes come every 30 edges. The function
# is that of 28: the sequencers wait for each crossing's close, so the extra
# edges are idle.
SPACED = 30


def run_spaced30():
    """The sustained workload with strobes 30 edges apart, under random
    roi_ready stalls of 2 to 12 edges a crossing that hold the engine.

    Its strobes set its crossing rate, so it carries the latency mark and no
    rate mark: the rate limit of 28 edges a crossing is judged on the
    workload run.
    """
    link = Link("spaced30", 3030)

    def stalls(edge):
        stall_bursts(link, edge, edge + SPACED, link.rng.randrange(2, 13), 5)

    sent = workload_crossings(link, SPACED, stalls, measure=False)
    result = finish(link)
    spaced30_check(link, result, sent)
    return link, result


def spaced30_check(link, result, sent):
    """Every ROI of the hits as sent, none lost or twice, the latency crossing
    on an idle engine, and the engine held by the stalls."""
    stimulus = link.stimulus
    crossings = result.crossings
    strobes = sorted(stimulus.strobe_edges)
    assert all(later - earlier == SPACED for earlier, later in zip(strobes, strobes[1:])), \
        "strobes not %d edges apart" % SPACED
    assert [(op, argument) for op, argument, data in stimulus.marks] == [(OP_LATENCY, 4)], \
        "marks other than the latency mark of crossing 4"
    assert len(crossings) == len(strobes), "crossings other than one a strobe"
    assert not result.flags and not result.beat_drops, "error flags or dropped beats"

    # Each crossing's ROIs are those that the hits sent for it form with the
    # configuration of its time, so the intake took every hit into its own
    # crossing, and no ROI word is expected twice.
    wanted = {seq: (bcid, config, outer, inner) for seq, bcid, config, outer, inner in sent}
    words = set()
    total = 0
    for crossing in crossings:
        name = "crossing %d" % crossing.seq
        assert crossing.outcome == KEEP, name + " not kept"
        assert not crossing.outer_overflow and not crossing.inner_overflow, name + ": hits dropped"
        rois = []
        if crossing.seq in wanted:
            bcid, config, outer, inner = wanted[crossing.seq]
            assert crossing.bcid == bcid and vars(crossing.config) == vars(config), \
                name + ": BCID or configuration"
            rois = crossing_rois(config, bcid, outer, inner)
        assert crossing.rois == rois, name + ": ROIs differ from those of the hits sent"
        words.update(expected_rois(crossing))
        total += len(expected_rois(crossing))
    assert len(words) == total, "ROI word expected twice"
    counts = [len(crossing.rois) for crossing in crossings]
    assert counts == [1, 6, 0, 0, 1, 0] + [28] * 26 + [0, 0], "ROIs a crossing %s" % counts

    # The latency crossing's pair meets an idle engine and an empty port:
    # the stalls begin with the full load, and the ROIs before it have left.
    ready = stimulus.roi_ready_at(stimulus.end)
    latency = crossings[4]
    assert all(ready[1:crossings[6].open_edge + 1]), "roi_ready low before the full load"
    held = 0
    for timing in (FAST, SLOW):
        estimates = estimate(result, timing, stimulus.end)
        assert all(estimates[seq].port_done < latency.close_edge for seq in (0, 1)), \
            "ROIs waiting at the latency crossing"

        # A broadcast that takes longer than its inner hits was held by the
        # stall, which both estimates must show.
        held = 0
        for crossing in crossings[6:32]:
            item = estimates[crossing.seq]
            assert item.port_done is not None and item.port_done <= stimulus.end, \
                "crossing %d: ROIs still waiting at the end" % crossing.seq
            held += item.finish - item.start > len(crossing.inner)
        assert held, "the stalls never hold the engine"
    falls = sum(1 for edge in range(2, stimulus.end + 1) if ready[edge - 1] and not ready[edge])
    assert falls >= 26, "fewer roi_ready stalls than crossings at the full load"


# ----------------------------------------------------------------------------
# Match bursts in one tile
# ----------------------------------------------------------------------------

BURST_ANGLE = 300
BURST_TIME = 3
BURST_MARGIN = 60


def burst_slots():
    """Offsets (phi, time) of eight outer slots from an inner hit that pairs with all.

    Each slot also gets a region of inner-hit offsets that pairs with it
    alone, given as phi and time ranges. The layout needs a time tolerance
    of at least 2 and a margin below the angle tolerance.
    """
    angle = BURST_ANGLE
    time = BURST_TIME
    side = angle - BURST_MARGIN
    far = (2 * angle - BURST_MARGIN + 1, 2 * angle)
    corner = (angle + 1, 2 * angle - BURST_MARGIN)
    return [
        ((angle, 0), (far, (-time, time))),
        ((-angle, 0), ((-far[1], -far[0]), (-time, time))),
        ((0, time), ((-angle, angle), (2 * time, 2 * time))),
        ((0, -time), ((-angle, angle), (-2 * time, -2 * time))),
        ((side, time - 1), (corner, (2 * time - 1, 2 * time - 1))),
        ((side, 1 - time), (corner, (1 - 2 * time, 1 - 2 * time))),
        ((-side, time - 1), ((-corner[1], -corner[0]), (2 * time - 1, 2 * time - 1))),
        ((-side, 1 - time), ((-corner[1], -corner[0]), (1 - 2 * time, 1 - 2 * time))),
    ]


# Offsets of an inner hit that leaves out exactly one slot, by the slot's
# place in burst_slots: the slots at +angle, -angle, +time and -time.
BURST_SEVEN = {1: (1, 0), 0: (-1, 0), 3: (0, 1), 2: (0, -1)}


def burst_crossing(rng, config, heavy, plan, inner_bin=None):
    """One crossing whose inner hits follow plan in the heavy tile.

    plan holds one item per inner hit in broadcast order: "all" pairs with
    the eight slots, ("seven", place) with all but one, ("one", place) with
    one slot alone, "light" with one outer hit of another tile, "miss" with
    nothing in the heavy tile, and "none" with nothing. Inner hits of the
    heavy tile may come from a neighbouring bin.
    """
    if inner_bin is None:
        inner_bin = heavy
    layout = burst_slots()
    for _ in range(400):
        outer = empty_outer()
        inner = []
        wanted = []
        phi = heavy * 4096 + rng.randrange(2 * BURST_ANGLE + 100, 4096 - 2 * BURST_ANGLE - 100)
        time = rng.randrange(2 * BURST_TIME, 64 - 2 * BURST_TIME)
        places = list(range(SLOTS))
        rng.shuffle(places)
        for place in places:
            d_phi, d_time = layout[place][0]
            outer[heavy].append(Hit(phi + d_phi, rng.randrange(-2000, 2000), time + d_time,
                                    rng.randrange(4)))

        def hit_at(d_phi, d_time):
            return Hit(phi + d_phi, rng.randrange(-2000, 2000), time + d_time, rng.randrange(4))

        lights = [b for b in range(BINS) if abs(b - heavy) > 2]
        rng.shuffle(lights)
        for item in plan:
            if item == "all":
                inner.append((inner_bin, hit_at(0, 0)))
                wanted.append(SLOTS)
            elif item[0] == "seven":
                shift_phi, shift_time = BURST_SEVEN[item[1]]
                inner.append((inner_bin, hit_at(shift_phi * rng.randint(1, BURST_MARGIN),
                                                shift_time)))
                wanted.append(SLOTS - 1)
            elif item[0] == "one":
                (phi_low, phi_high), (time_low, time_high) = layout[item[1]][1]
                inner.append((inner_bin, hit_at(rng.randint(phi_low, phi_high),
                                                rng.randint(time_low, time_high))))
                wanted.append(1)
            elif item == "miss":
                inner.append((inner_bin, Hit(heavy * 4096 + rng.randrange(4096),
                                             rng.randrange(-2000, 2000), (time + 32) % 64,
                                             rng.randrange(4))))
                wanted.append(0)
            elif item == "light":
                b = lights.pop()
                anchor = random_outer(rng, b)
                anchor.time = rng.randrange(4, 60)
                outer[b].append(anchor)
                inner.append((b, near(rng, anchor, config, 100, 1)))
                wanted.append(1)
            else:
                b = rng.choice([inner_bin, inner_bin, rng.randrange(BINS)])
                inner.append((b, random_outer(rng, b)))
                wanted.append(0)

        if fill_and_count(rng, config, heavy, outer, inner) == wanted:
            return outer, inner
    raise RuntimeError("no burst crossing for %s" % (plan,))


def fill_and_count(rng, config, heavy, outer, inner):
    """Unpaired outer hits in eight other tiles, then the ROIs of each inner hit."""
    for b in rng.sample([b for b in range(BINS) if b != heavy], 8):
        for _ in range(rng.randrange(1, 9 - len(outer[b]))):
            for _ in range(50):
                candidate = random_outer(rng, b)
                if not any(paired(config, b, candidate, c, hit) for c, hit in inner):
                    outer[b].append(candidate)
                    break
    counts = [0] * len(inner)
    for tile, index, slot, word in crossing_rois(config, 0, outer, inner):
        counts[index] += 1
    return counts


def burst_plan(rng, heavy_items, light=0, first=None):
    """24 inner hits: the heavy tile's items in order, light pairs and the rest unpaired.

    The heavy items start at position first (random if None) and keep their
    order; light pairs and unpaired hits fill the other places at random.
    """
    rest = ["light"] * light + ["none"] * (INNER_MAX - len(heavy_items) - light)
    rng.shuffle(rest)
    if first is None:
        first = rng.randrange(len(rest) + 1)
    return rest[:first] + list(heavy_items) + rest[first:]


def burst_singles(rng, count):
    """Items that pair with one slot alone, every slot in turn in random order."""
    places = list(range(SLOTS)) * ((count + SLOTS - 1) // SLOTS)
    rng.shuffle(places)
    return [("one", place) for place in places[:count]]


BURST_SEVENS = [("seven", place) for place in (0, 1, 2, 3)]


def burst_start(name, seed):
    """Crossing 0 carries the configuration, crossing 1 a light load."""
    link = Link(name, seed)
    rng = link.rng
    config = random_config(rng, time_tol=BURST_TIME, angle_tol=BURST_ANGLE)
    edge = link.start()
    link.configure(edge + 1, config_writes(config))
    edge += PERIOD
    link.strobe(edge)
    outer, inner = build_load(rng, config, 8, 8, outer_total=24)
    link.send(edge + 1, outer, inner)
    return link, config, edge


def burst_send(link, config, edge, crossings, figure, warm=0, solid=False):
    """Crossings at the full rate, measured after warm of them; returns the last strobe.

    With solid, the ROIs of each crossing must leave on consecutive cycles.
    """
    rng = link.rng
    first = len(link.stimulus.strobe_edges)
    for heavy, items, light, place, inner_bin in crossings:
        edge += PERIOD
        link.strobe(edge)
        plan = burst_plan(rng, items, light, place)
        outer, inner = burst_crossing(rng, config, heavy, plan, inner_bin)
        splits = {heavy: beat_sizes(rng, SLOTS)}
        link.send(edge + 1, outer, inner, outer_splits=splits)
    link.mark_measure(first + warm, first + len(crossings) - 1, figure)
    if solid:
        link.mark_solid(first, first + len(crossings) - 1)
    return edge


def burst_alternation(rng, heavy, place, count):
    """One tile alternates the two 28-ROI bursts: four seven-match hits from
    place on, then an 8-match hit and 20 singles first in the next crossing."""
    crossings = []
    for step in range(count // 2):
        crossings.append((heavy, BURST_SEVENS, 0, place, None))
        crossings.append((heavy, ["all"] + burst_singles(rng, 20), 0, 0, None))
    return crossings


def run_burst():
    link, config, edge = burst_start("burst", 1111)
    rng = link.rng
    sevens = BURST_SEVENS

    def singles(count):
        return burst_singles(rng, count)

    # Heavy tile, its items, light pairs in other tiles, the place of the
    # first item (random when None) and the bin of the heavy tile's inner
    # hits (its own when None). Tile 10's two bursts in a row, seven-match
    # hits late in one crossing and 21 matched hits early in the next, take
    # its match queue to 21 entries.
    crossings = [
        (5, ["all"] + singles(1), 0, 0, None),
        (5, ["all"] + singles(1), 0, 0, None),
        (5, ["all"] + singles(20), 0, 0, None),
        (5, sevens, 0, 0, None),
        (0, ["all"] + singles(1), 0, None, None),
        (0, ["all"] + singles(20), 0, 1, None),
        (15, sevens, 0, None, None),
        (15, ["all"] + singles(1), 0, 22, None),
        (9, ["all"] + singles(20), 0, 3, 8),
        (3, ["all"] + singles(1), 10, None, None),
        (10, sevens, 0, 18, None),
        (10, ["all"] + singles(20), 0, 0, None),
        (12, ["all"] + singles(20), 0, 0, 11),
        (7, ["all"] + singles(16), 4, 2, None),
        (1, sevens[:3], 7, None, 0),
        (14, ["all"] + singles(20), 0, 3, 15),
        (6, ["all"] + singles(1), 0, 11, 5),
        (10, sevens, 0, 20, None),
        (2, ["all"] + singles(1) + sevens[:2], 5, None, None),
        (0, sevens, 0, 0, 1),
        (15, ["all"] + singles(20), 0, 1, 14),
        (8, ["all"] + singles(1), 0, None, None),
        (11, ["all", "all", "all"] + singles(4), 0, 4, None),
        (4, ["all"] + singles(20), 0, 0, None),
        (13, sevens, 0, 10, None),
        (5, ["all"] + singles(1), 0, 0, None),
    ]
    edge = burst_send(link, config, edge, crossings, FIGURE_BURST)

    # Tile 2 alternates the two 28-ROI bursts with the seven-match hits from
    # place 6, the latest that the earlier match queue of 16 entries carried
    # at 28 cycles a crossing; every crossing after the first four is
    # measured.
    edge = burst_send(link, config, edge, burst_alternation(rng, 2, 6, 24), FIGURE_TILE_BURST,
                      warm=4)

    # Tile 13 alone gives all 28 ROIs of every crossing from 21 matched hits
    # in a row, so it has ROIs waiting from the first of a crossing to the
    # last, and the merge must take one every cycle.
    single = [(13, ["all"] + singles(20), 0, 0, None) for _ in range(12)]
    edge = burst_send(link, config, edge, single, FIGURE_ONE_TILE, warm=2, solid=True)

    # All 24 inner hits of every crossing reach tile 9: two pair with the
    # eight slots, twelve with one slot each and ten with none. The fourteen
    # matched hits take its match queue to 13 entries.
    queue = [(9, ["all", "all"] + singles(12) + ["miss"] * 10, 0, 0, None) for _ in range(24)]
    edge = burst_send(link, config, edge, queue, FIGURE_QUEUE_BURST, warm=4, solid=True)
    for _ in range(2):
        edge += PERIOD
        link.strobe(edge)
    return link, finish(link)


def run_burst_tile():
    """The alternation of one tile with the seven-match hits from place 18.

    The testbench's sign-off list is full at twelve runs, so this run has a
    make target of its own. On the match queue of 16 entries it fails: the
    early burst's single-match entries fill the queue, which then holds too
    little work to cover the unpaired hits ahead of the next late burst.
    """
    link, config, edge = burst_start("burst_tile", 1212)
    edge = burst_send(link, config, edge, burst_alternation(link.rng, 5, 18, 24),
                      FIGURE_TILE_BURST, warm=4)
    for _ in range(2):
        edge += PERIOD
        link.strobe(edge)
    return link, finish(link, expect_drops=True)


# ----------------------------------------------------------------------------
# Match-queue backlogs across crossings
# ----------------------------------------------------------------------------

def queue_offsets():
    """Offsets (phi, time) from the burst centre, by the number of burst
    slots that an inner hit there pairs with."""
    slots = [offset for offset, alone in burst_slots()]
    table = {}
    for d_time in range(-2 * BURST_TIME, 2 * BURST_TIME + 1):
        for d_phi in range(-2 * BURST_ANGLE, 2 * BURST_ANGLE + 1, 3):
            count = sum(1 for s_phi, s_time in slots
                        if abs(s_phi - d_phi) <= BURST_ANGLE and abs(s_time - d_time) <= BURST_TIME)
            table.setdefault(count, []).append((d_phi, d_time))
    return table


QUEUE_OFFSETS = queue_offsets()


def queue_crossing(rng, config, heavy, plan):
    """One crossing whose inner hits follow plan in broadcast order.

    A number pairs with exactly that many of the heavy tile's eight slots,
    "light" with one outer hit of a far tile and "none" with nothing. An
    empty plan gives a crossing without inner hits.
    """
    layout = [offset for offset, alone in burst_slots()]
    for _ in range(400):
        outer = empty_outer()
        inner = []
        wanted = []
        phi = heavy * 4096 + rng.randrange(2 * BURST_ANGLE + 100, 4096 - 2 * BURST_ANGLE - 100)
        time = rng.randrange(2 * BURST_TIME, 64 - 2 * BURST_TIME)
        rng.shuffle(layout)
        for d_phi, d_time in layout:
            outer[heavy].append(Hit(phi + d_phi, rng.randrange(-2000, 2000), time + d_time,
                                    rng.randrange(4)))

        lights = [b for b in range(BINS) if abs(b - heavy) > 2]
        rng.shuffle(lights)
        for item in plan:
            if item == "light":
                b = lights.pop()
                anchor = random_outer(rng, b)
                anchor.time = rng.randrange(4, 60)
                outer[b].append(anchor)
                inner.append((b, near(rng, anchor, config, 100, 1)))
                wanted.append(1)
            elif item == "none":
                b = rng.choice([heavy, rng.randrange(BINS)])
                inner.append((b, random_outer(rng, b)))
                wanted.append(0)
            else:
                d_phi, d_time = rng.choice(QUEUE_OFFSETS[item])
                inner.append((heavy, Hit(phi + d_phi, rng.randrange(-2000, 2000), time + d_time,
                                         rng.randrange(4))))
                wanted.append(item)

        if fill_and_count(rng, config, heavy, outer, inner) == wanted:
            return outer, inner
    raise RuntimeError("no queue crossing for %s" % (plan,))


def queue_plan(items, place, length=INNER_MAX):
    """Items from place on, unpaired inner hits before and after them."""
    return ["none"] * place + list(items) + ["none"] * (length - place - len(items))


def queue_late(items):
    """Items as the last inner hits of a full crossing, or no inner hit at all."""
    return queue_plan(items, INNER_MAX - len(items)) if items else []


def queue_send(link, config, edge, heavy, plan):
    """Opens the next crossing at the full rate; returns its strobe edge."""
    edge += PERIOD
    link.strobe(edge)
    outer, inner = queue_crossing(link.rng, config, heavy, plan)
    link.send(edge + 1, outer, inner, outer_splits={heavy: beat_sizes(link.rng, SLOTS)})
    return edge


def queue_quiet(link, edge, count):
    """Crossings without beats."""
    for _ in range(count):
        edge += PERIOD
        link.strobe(edge)
    return edge


def queue_renewed(rng, config, widths=True):
    """The configuration with new coefficients and, with widths, new half-widths."""
    new = config.copy()
    for layer in range(4):
        new.coef_phi[layer] = signed(config.coef_phi[layer] + rng.randrange(0x800, 0x3800), 14)
        new.coef_z[layer] = signed(config.coef_z[layer] + rng.randrange(0x800, 0x3800), 14)
        if widths:
            new.half_phi[layer] = rng.randrange(20, 800)
            new.half_z[layer] = rng.randrange(10, 400)
    return new


def queue_depth_rounds(link, config, edge, heavy, rounds):
    """roi_ready low while one tile's queue fills to its depth, once a round.

    Three eight-match hits head each fill, so that the matches that the
    back part, the ROI FIFO and the merge take before roi_ready blocks them
    consume the same two entries in every round. The count then passes the
    threshold of 30 with the second crossing's eighth single-match hit, two
    more entries take the queue to 32, and a further inner hit waits in the
    tile's input register. Each round writes 35 entries, so that the head
    moves on by 3 entries a round and stands once at each of the 32 entries
    when the queue is full.
    """
    for _ in range(rounds):
        edge = queue_send(link, config, edge, heavy, [8, 8, 8] + [1] * 21)
        link.ready(edge + PERIOD + 20, 0)
        edge = queue_send(link, config, edge, heavy, [1] * 11 + ["none"] * 13)
        link.ready(edge + 60, 1)
        edge = queue_quiet(link, edge, 3)
    return edge


def run_queue_banks():
    """One tile's queue holds entries of two to seven crossings at a swap.

    A heavy crossing gives the tile 8 to 24 inner hits of eight matches
    each, which take it 64 to 192 cycles, and every crossing behind it adds
    entries of its own with new outer values and a new BCID.
    """
    link, config, edge = burst_start("queue_banks", 2121)

    # heavy crossing, then five crossings with and without entries
    followers = [queue_plan([1, 3, 8], 10, 14) + ["light", "light"], [], ["none"] * 6,
                 queue_plan([2, 7], 20), [5]]
    for heavy, count in ((6, 8), (11, 16), (0, 24)):
        edge = queue_send(link, config, edge, heavy, [8] * count)
        for plan in followers:
            edge = queue_send(link, config, edge, heavy, plan)
        edge = queue_quiet(link, edge, count // 3 + 2)

    # The engine waits for a free bank behind crossings without inner hits,
    # so the swaps after each wait come as close together as the sequencer
    # can send them, each onto a bank that is still in use. The second
    # crossing's ten early hits also take the queue to its depth.
    for heavy in (15, 3):
        edge = queue_send(link, config, edge, heavy, [8] * INNER_MAX)
        edge = queue_send(link, config, edge, heavy, [8] * 10)
        for items in ([8, 8], [], [], [], [3], [], [4, "light"], []):
            edge = queue_send(link, config, edge, heavy, queue_late(items))
        edge = queue_quiet(link, edge, 16)

    # An orbit reset while the tile holds entries of three crossings, so
    # that the crossings after it restart at BCID 0 from two residues
    for residue, heavy in ((4, 7), (9, 12)):
        while (link.bcid + 2) % 12 != residue:
            edge = queue_quiet(link, edge, 1)
        edge = queue_send(link, config, edge, heavy, [8] * 20)
        edge = queue_send(link, config, edge, heavy, queue_plan([2, 6], 12, 16))
        link.orbit(edge + 20)
        for plan in ([3, 1], [8], [], [5, 2]):
            edge = queue_send(link, config, edge, heavy, plan)
        edge = queue_quiet(link, edge, 8)
    edge = queue_quiet(link, edge, 2)
    return link, finish(link)


def run_queue_resets():
    """rst_n while one tile's queue holds entries of several crossings.

    Each reset comes while the heavy crossing's entries still wait, so that
    any bank in use is cut. The block is then aligned and configured again,
    and a shorter backlog must give every ROI of its crossings.
    """
    link, config, edge = burst_start("queue_resets", 2323)

    def backlog(heavy, count, followers):
        nonlocal edge
        edge = queue_send(link, config, edge, heavy, [8] * count)
        for items in ([8, 8], [3], [], [6, 1], [2])[:followers]:
            edge = queue_send(link, config, edge, heavy, queue_late(items))

    # heavy tile, its eight-match hits, crossings behind it, the reset's
    # distance from the last strobe and its length, and whether roi_ready
    # is low from the heavy crossing's broadcast until after the reset, so
    # that the back part is held by a full ROI FIFO when the reset comes
    for heavy, count, followers, delay, length, held in ((4, 24, 5, 30, 1, False),
                                                         (12, 20, 4, 33, 1, False),
                                                         (1, 24, 5, 36, 3, False),
                                                         (14, 16, 5, 30, 1, False),
                                                         (9, 24, 5, 30, 1, True)):
        first = edge + PERIOD
        backlog(heavy, count, followers)
        reset = edge + delay
        link.reset(reset, length)
        if held:
            link.ready(first + 40, 0)
            link.ready(reset + length + 4, 1)
        edge = reset + length + 10

        # aligned again, configured, and a backlog that must complete
        edge += PERIOD
        link.orbit(edge - 5)
        link.strobe(edge)
        link.configure(edge + 1, config_writes(config))
        backlog((heavy + 7) % BINS, 6, 3)
        edge = queue_quiet(link, edge, 4)
    edge = queue_quiet(link, edge, 2)
    return link, finish(link)


def run_queue_config():
    """Configuration beats while one tile's queue holds older crossings.

    Every ROI of a crossing that was broadcast before a beat's crossing
    ended must keep the earlier coefficients and half-widths, however long
    its entries wait in the queue.
    """
    link, config, edge = burst_start("queue_config", 2424)
    rng = link.rng

    def change(at, widths=True):
        nonlocal config
        new = queue_renewed(rng, config, widths)
        link.configure(at, config_diff(config, new))
        config = new

    # a beat in the crossing behind the heavy one
    edge = queue_send(link, config, edge, 6, [8] * 6)
    edge = queue_send(link, config, edge, 6, queue_plan([3, 5], 8, 12))
    change(edge + 1)
    for items in ([8, 2], [], [4]):
        edge = queue_send(link, config, edge, 6, queue_late(items))
    edge = queue_quiet(link, edge, 10)

    # A beat that arrives while the engine waits for a bank. The heavy
    # crossing's 160 matches outlast five crossings, and the engine is then
    # so far behind that twenty quiet crossings follow.
    edge = queue_send(link, config, edge, 13, [8] * 20)
    for items in ([8, 8], [], [3], [6], []):
        edge = queue_send(link, config, edge, 13, queue_late(items))
    change(edge + 10)
    edge = queue_send(link, config, edge, 13, queue_late([2]))
    edge = queue_quiet(link, edge, 20)

    # a beat in a crossing without inner hits
    edge = queue_send(link, config, edge, 2, [8] * 6)
    edge = queue_send(link, config, edge, 2, [])
    change(edge + 1)
    edge = queue_send(link, config, edge, 2, queue_late([7]))
    edge = queue_quiet(link, edge, 10)

    # beats in two crossings in a row, coefficients only
    edge = queue_send(link, config, edge, 10, [8] * 6)
    edge = queue_send(link, config, edge, 10, [2])
    change(edge + 1, widths=False)
    edge = queue_send(link, config, edge, 10, queue_late([5]))
    change(edge + 2, widths=False)
    edge = queue_send(link, config, edge, 10, [8])
    edge = queue_quiet(link, edge, 10)
    return link, finish(link)


def run_queue_stalls():
    """ROI port stalls that set full next to a swap or during a wait for a bank."""
    link, config, edge = burst_start("queue_stalls", 2525)

    # roi_ready low from the broadcast of the first crossing on. Its p
    # single-match entries, the next crossing's 24 and the last j inner hits
    # of the third reach the queue's threshold at a different edge around
    # the fourth crossing's swap for every pair.
    steps = [(8, j) for j in range(INNER_MAX + 1)] + [(0, j) for j in range(0, INNER_MAX + 1, 2)]
    for position, (p, j) in enumerate(steps):
        heavy = (3, 8, 13)[position % 3]
        edge = queue_send(link, config, edge, heavy, [1] * p)
        link.ready(edge + 40, 0)
        edge = queue_send(link, config, edge, heavy, [1] * INNER_MAX)
        edge = queue_send(link, config, edge, heavy, queue_late([1] * j))
        edge = queue_send(link, config, edge, heavy, [1, 1, 1, 1])
        link.ready(edge + 100, 1)
        edge = queue_quiet(link, edge, 5)

    # a long stall of the port, then short ones, from three points of a
    # backlog in which the engine waits for banks
    for heavy, delay in ((5, 60), (10, 100), (2, 140)):
        edge = queue_send(link, config, edge, heavy, [8] * 20)
        start = edge
        for items in ([8, 8], [2], [], [5], []):
            edge = queue_send(link, config, edge, heavy, queue_late(items))
        link.ready(start + delay, 0)
        link.ready(start + delay + 40, 1)
        stall_bursts(link, start + delay + 41, start + delay + 120, 30, 3)
        edge = queue_quiet(link, edge, 16)
    edge = queue_quiet(link, edge, 2)
    return link, finish(link)


def run_queue_rate():
    """One tile alternates 28 ROIs from the most entries with 28 from the last four hits.

    Each crossing is within 24 inner hits and 28 ROIs, so the crossing rate
    of 28 cycles holds for both windows.
    """
    link, config, edge = burst_start("queue_rate", 2626)
    rng = link.rng

    # 24 entries: four double-match hits among twenty single ones
    first = len(link.stimulus.strobe_edges)
    for _ in range(12):
        early = [2] * 4 + [1] * 20
        rng.shuffle(early)
        edge = queue_send(link, config, edge, 5, early)
        edge = queue_send(link, config, edge, 5, queue_late([7] * 4))
    link.mark_measure(first + 4, first + 23, FIGURE_QUEUE_BURST)

    # 21 entries from the eight-match hit first, sevens at the latest place
    first = len(link.stimulus.strobe_edges)
    for _ in range(12):
        edge = queue_send(link, config, edge, 10, [8] + [1] * 20)
        edge = queue_send(link, config, edge, 10, queue_late([7] * 4))
    link.mark_measure(first + 4, first + 23, FIGURE_TILE_BURST)
    edge = queue_quiet(link, edge, 2)
    return link, finish(link, expect_drops=True)


# ----------------------------------------------------------------------------
# Configuration beats under sustained load
# ----------------------------------------------------------------------------

# A configuration beat applies its writes after the last inner hit of its
# crossing, with no wait for the tiles' pipelines, and costs the sequencer its
# writes plus two cycles (Malabo-ROI specification, section 3.1). Both runs
# send one beat every CONFIG_EVERY crossings at the full rate, after quiet
# crossings in which the engine catches up on the first configuration. The
# model's slow timing takes 20 cycles a beat and has no spare cycle at 24
# inner hits a crossing, so each beat leaves its engine 21 edges further
# behind, and more than six beats before the last loaded crossing would let
# its ring drop crossings. The runs hold six, config_late a seventh in its
# last loaded crossing. The testbench's tables of 4096 beats a stream and
# 8192 expected records bound a run of 24 inner beats a crossing anyway.
CONFIG_EVERY = 8
CONFIG_QUIET = 10
CONFIG_LATE_CROSSINGS = 56
CONFIG_FULL_CROSSINGS = 52
CONFIG_FULL_UNPAIRED = 3


def config_late_crossing(link, edge, burst_bin):
    """One crossing whose 28 ROIs all come from its last four inner hits.

    The burst bin's eight outer hits lie at one phi and time 20, the eighth
    50 steps of phi away; the other bins' 88 outer hits lie at phi 40000 and
    above with time 50. With both tolerances 0, the 20 inner hits at time 5
    pair with nothing, and each of the last four, at the burst's phi and
    time, pairs with slots 0 to 6. Every inner hit comes in a beat of its own.
    """
    rng = link.rng
    phi = rng.randrange(0, 20000)
    outer = empty_outer()
    outer[burst_bin] = [Hit(phi, rng.randrange(-2048, 2048), 20, rng.randrange(4))
                        for _ in range(SLOTS - 1)]
    outer[burst_bin].append(Hit(phi + 50, rng.randrange(-2048, 2048), 20, rng.randrange(4)))
    others = [b for b in range(BINS) if b != burst_bin]
    counts = [6] * len(others)
    for b in rng.sample(range(len(others)), 2):
        counts[b] = 5
    for b, count in zip(others, counts):
        outer[b] = [Hit(rng.randrange(40000, 65536), rng.randrange(-2048, 2048), 50,
                        rng.randrange(4)) for _ in range(count)]
    inner = []
    for _ in range(INNER_MAX - 4):
        b = rng.randrange(BINS)
        inner.append((b, Hit(rng.randrange(20000, 30001), rng.randrange(-2048, 2048), 5,
                             rng.randrange(4))))
    for _ in range(4):
        inner.append((burst_bin, Hit(phi, rng.randrange(-2048, 2048), 20, rng.randrange(4))))
    outer_words, inner_words = link.words(outer, inner,
                                          outer_splits={burst_bin: beat_sizes(rng, SLOTS)})
    for word in outer_words:
        link.outer(edge + 1, word)
    for b, hit in inner:
        link.inner(edge + 1, hit_beat(link.tag, b, [hit]))
    return outer, inner


def run_config_late():
    """One-write beats while one tile works a late burst in every crossing.

    Every bin's mask is 4'h3, so no bin pairs with its neighbours, and both
    tolerances keep their reset value of 0. Each crossing's 28 ROIs come from
    its last four inner hits, all in the same tile, and every eighth crossing
    ends with a beat that writes address 8'h30, which selects no register
    (Malabo-ROI interface specification, section 3.3) but still starts a
    configuration generation. A beat that waited for the tiles to drain, as
    in release 1.5, found the burst's tile busy every time, and the engine
    fell behind until the ring dropped crossings.
    """
    link = Link("config_late", 3131)
    rng = link.rng
    config = random_config(rng, time_tol=0, angle_tol=0)
    config.mask = [0x3] * BINS
    edge = link.start()
    link.configure(edge + 1, config_diff(Config(), config))
    sent = []
    for _ in range(CONFIG_QUIET):
        edge += PERIOD
        link.strobe(edge)
    burst_bin = rng.randrange(BINS)
    for count in range(1, CONFIG_LATE_CROSSINGS + 1):
        edge += PERIOD
        link.strobe(edge)
        outer, inner = config_late_crossing(link, edge, burst_bin)
        sent.append((len(link.stimulus.strobe_edges) - 1, burst_bin, outer, inner))
        if count % CONFIG_EVERY == 0:
            link.inner(edge + 1, config_beat(link.tag, [(0x30, rng.getrandbits(16))]))
    for _ in range(2):
        edge += PERIOD
        link.strobe(edge)
    result = finish(link)
    config_late_check(link, result, config, sent)
    return link, result


def config_late_check(link, result, config, sent):
    """Every crossing kept, 28 ROIs from the last four hits in each loaded one."""
    assert not result.flags and not result.beat_drops, "error flags or dropped beats"
    crossings = result.crossings
    for crossing in crossings:
        assert crossing.outcome == KEEP, "crossing %d not kept" % crossing.seq
    for seq, burst_bin, outer, inner in sent:
        crossing = crossings[seq]
        assert vars(crossing.config) == vars(config), "crossing %d: configuration" % seq
        assert len(crossing.inner) == INNER_MAX, "crossing %d: inner hits" % seq
        rois = crossing.rois
        assert len(rois) == 28, "crossing %d: %d ROIs" % (seq, len(rois))
        assert all(tile == burst_bin and index >= INNER_MAX - 4 and slot < SLOTS - 1
                   for tile, index, slot, word in rois), "crossing %d: ROIs elsewhere" % seq


def config_full_crossing(rng, config):
    """96 outer hits, 24 inner hits and 28 ROIs over random tiles.

    The first inner hit and one outer hit of bin 0 share phi and time and
    pair with no other hit, so that their ROI leaves first from tile 0 and
    marks the crossing's schedule.
    """
    for _ in range(100):
        outer, inner = build_load(rng, config, INNER_MAX - 1, 27, outer_total=95)
        if len(outer[0]) >= SLOTS:
            continue
        anchor = random_outer(rng, 0)
        marker = Hit(anchor.phi, rng.randrange(-1800, 1800), anchor.time, rng.randrange(4))
        if any(paired(config, 0, anchor, b, hit) for b, hit in inner):
            continue
        outer[0].insert(rng.randrange(len(outer[0]) + 1), anchor)
        inner.insert(0, (0, marker))
        rois = crossing_rois(config, 0, outer, inner)
        if len(rois) == 28 and [roi[:3] for roi in rois if roi[1] == 0] == \
                [(0, 0, outer[0].index(anchor))]:
            return outer, inner
    raise RuntimeError("no crossing with a marker pair")


def run_config_full():
    """Ten-write beats at the full load with roi_ready high.

    Every loaded crossing carries 96 outer hits, 24 inner hits and 28 ROIs
    over random tiles, and every eighth one a beat of ten writes of the time
    and angle tolerances, whose last values hold from the next crossing on.
    Such a beat costs the sequencer 12 cycles against the 2 to 3 spare
    cycles of each crossing, which win them back within four crossings.
    After the last loaded crossing, three crossings whose 24 inner hits pair
    with nothing let the port empty, and the next crossing's marker pair
    carries the latency mark: on the idle schedule its ROI leaves 11 edges
    after its broadcast (Malabo-ROI interface specification, section 5.5).
    A beat that waited for the tiles to drain, as in release 1.5, cost more
    than the spare cycles, and the engine was still behind there.
    """
    link = Link("config_full", 3232)
    rng = link.rng
    config = random_config(rng)
    edge = link.start()
    link.configure(edge + 1, config_writes(config))
    for _ in range(CONFIG_QUIET):
        edge += PERIOD
        link.strobe(edge)
    sent = []
    for count in range(1, CONFIG_FULL_CROSSINGS + 1):
        edge += PERIOD
        link.strobe(edge)
        outer, inner = config_full_crossing(rng, config)
        sent.append((len(link.stimulus.strobe_edges) - 1, config, outer, inner))
        link.send(edge + 1, outer, inner)
        if count % CONFIG_EVERY == 0:
            new = config.copy()
            writes = []
            for _ in range(5):
                new.time_tol = rng.randrange(2, 5)
                new.angle_tol = rng.randrange(200, 401)
                writes += [(0x10, new.time_tol), (0x11, new.angle_tol)]
            link.inner(edge + 1, config_beat(link.tag, writes))
            config = new

    # the port empties, then the latency crossing
    for _ in range(CONFIG_FULL_UNPAIRED):
        edge += PERIOD
        link.strobe(edge)
        outer, inner = build_load(rng, config, INNER_MAX, 0, outer_total=96)
        sent.append((len(link.stimulus.strobe_edges) - 1, config, outer, inner))
        link.send(edge + 1, outer, inner)
    edge += PERIOD
    link.strobe(edge)
    outer, inner = config_full_crossing(rng, config)
    sent.append((len(link.stimulus.strobe_edges) - 1, config, outer, inner))
    link.send(edge + 1, outer, inner)
    link.mark_latency(sent[-1][0])
    for _ in range(2):
        edge += PERIOD
        link.strobe(edge)
    result = finish(link)
    config_full_check(link, result, sent)
    return link, result


def config_full_check(link, result, sent):
    """Every crossing kept with the configuration of its time, 28 ROIs in
    each loaded one with the marker's first, and none before the latency
    crossing."""
    assert not result.flags and not result.beat_drops, "error flags or dropped beats"
    crossings = result.crossings
    unpaired = [seq for seq, config, outer, inner in sent[-1 - CONFIG_FULL_UNPAIRED:-1]]
    for crossing in crossings:
        assert crossing.outcome == KEEP, "crossing %d not kept" % crossing.seq
    for seq, config, outer, inner in sent:
        crossing = crossings[seq]
        assert vars(crossing.config) == vars(config), "crossing %d: configuration" % seq
        assert crossing.rois == crossing_rois(config, crossing.bcid, outer, inner), \
            "crossing %d: ROIs differ from those of the hits sent" % seq
        assert len(crossing.inner) == INNER_MAX, "crossing %d: inner hits" % seq
        if seq in unpaired:
            assert not crossing.rois, "crossing %d: ROIs before the latency crossing" % seq
        else:
            assert len(crossing.rois) == 28 and crossing.rois[0][:2] == (0, 0), \
                "crossing %d: ROI count or marker" % seq
    beats = [crossing.seq for crossing in crossings if crossing.configs]
    assert sent[-1][0] - beats[-1] > 4, "latency crossing too near the last beat"


# ----------------------------------------------------------------------------
# Generations close together
# ----------------------------------------------------------------------------

# The half-widths' copy takes a generation's values once no earlier match is
# left before the window edges (Malabo-ROI specification, section 3.1). Each
# beat of config_guard writes one phi half-width, because a second write
# acting at the edge of a take makes the copy take again later and would
# hide a take that comes too early. The first part sweeps the matches of the
# heavy tile's last inner hit ahead of a beat, the second the matches of a
# middle crossing between two beats while the heavy tile still works the
# crossing before.
GUARD_LAST = [1, 2, 3, 4, 5, 6, 7, 8]
GUARD_MIDDLE = [[4, 6], [3, 5, 3], [2, 5, 1, 4], [6, 4, 3], [5, 5, 4]]
GUARD_BACKLOG = [8] * 6


def guard_width(rng, config, layer):
    """A new phi half-width of one layer, and its write."""
    new = config.copy()
    while new.half_phi[layer] == config.half_phi[layer]:
        new.half_phi[layer] = rng.randrange(20, 800)
    return new, [(0x08 + 2 * layer, new.half_phi[layer])]


def run_config_guard():
    """One-write beats of new half-widths that meet earlier matches in flight.

    In the first part the beat follows a crossing whose last inner hit gives
    the heavy tile one to eight matches. In the second, a crossing ends with
    six eight-match hits and a beat, and the middle crossing's 10 to 14
    matches queue behind them ahead of a second beat to the same register,
    which waits until the tile has taken the first. Every ROI of a crossing
    before a beat must keep the earlier width.
    """
    link, config, edge = burst_start("config_guard", 3434)
    rng = link.rng
    checked = []

    def beat(heavy):
        nonlocal config
        seq = len(link.stimulus.strobe_edges) - 1
        config, writes = guard_width(rng, config, heavy % 4)
        link.configure(edge + 1, writes)
        checked.append((seq, config))

    # last matches of a crossing
    edge = queue_quiet(link, edge, 2)
    for count in GUARD_LAST:
        heavy = rng.randrange(BINS)
        edge = queue_send(link, config, edge, heavy, queue_late([count]))
        beat(heavy)
        edge = queue_send(link, config, edge, heavy, [2, 1])
        edge = queue_quiet(link, edge, 2)

    # two beats in a row behind a backlog
    for middle in GUARD_MIDDLE:
        heavy = rng.randrange(BINS)
        edge = queue_send(link, config, edge, heavy, queue_late(GUARD_BACKLOG))
        beat(heavy)
        edge = queue_send(link, config, edge, heavy, middle)
        beat(heavy)
        edge = queue_send(link, config, edge, heavy, [3, 7])
        edge = queue_quiet(link, edge, 4)
    result = finish(link)
    config_guard_check(result, checked)
    return link, result


def config_guard_check(result, checked):
    """Every crossing kept, and no ROI of a crossing before a beat equal to
    one that the beat's values would give."""
    assert not result.flags and not result.beat_drops, "error flags or dropped beats"
    for crossing in result.crossings:
        assert crossing.outcome == KEEP, "crossing %d not kept" % crossing.seq
    for seq, later in checked:
        crossing = result.crossings[seq]
        assert crossing.rois and vars(crossing.config) != vars(later), "crossing %d: no change" % seq
        words = set(word for tile, index, slot, word in crossing.rois)
        changed = crossing_rois(later, crossing.bcid, crossing.outer, crossing.inner)
        assert not words & set(word for tile, index, slot, word in changed), \
            "crossing %d: an ROI that the later width also gives" % seq


# ----------------------------------------------------------------------------
# Writes into a held back part
# ----------------------------------------------------------------------------

# With roi_ready low, a tile's ROI FIFO fills and its back part stops with
# matches in stages 3 to 7. The queue stays far below its threshold, so the
# broadcast goes on and the beat's writes act on the stopped back part.
# Matches held in stages 3 and 4 at the write must keep the earlier
# half-widths after the port restarts (Malabo-ROI specification, section
# 3.1). Edges are counted from the strobe of the beat's crossing and are
# aimed at the current RTL, which applies the beat's first write 82 edges
# after that strobe. With roi_ready low from edge 40, 16 matches from the
# first inner hits leave one match in stage 4 at the write, and 17 matches
# one each in stages 3 and 4. A rise at edge 80 lets the back part move at
# the write, and a rise at 81 at the second write of a two-write beat.
# Falls from edge 68 to 74, while the ROIs of 24 matches leave, step the
# last held match from the queue to stage 6, and after a fall at 75 the
# back part still moves at the write. Heavy hits at place 9 or 10 stop the
# back part a few edges before the write, and at place 11 it still moves at
# the write.
HELD_FALL = 40
HELD_RISES = [80, 81, 84, 90, 100, 110]
HELD_LATE_FALLS = range(68, 76)
HELD_PLACES = [9, 10, 11]
HELD_RISE = 100


def held_writes(rng, config, layer, coefficient):
    """A new phi half-width of one layer and, with coefficient, a new z
    coefficient of that layer."""
    new, writes = guard_width(rng, config, layer)
    if coefficient:
        while new.coef_z[layer] == config.coef_z[layer]:
            new.coef_z[layer] = rng.randrange(-8192, 8192)
        writes.append((0x01 + 2 * layer, new.coef_z[layer] & 0x3FFF))
    return new, writes


def run_config_held():
    """Configuration beats that reach a tile whose back part roi_ready holds.

    Each round sends one crossing whose heavy tile gets 16, 17 or 24
    matches, ends it with a beat and holds roi_ready low across the write.
    The first part varies the end of the stall, the second its start while
    the crossing's ROIs leave, the third the place of the heavy hits. Every
    ROI of a crossing with a beat must keep the earlier values.
    """
    link, config, edge = burst_start("config_held", 3535)
    rng = link.rng
    checked = []

    def held(heavy, plan, place, fall, rise, coefficient=False):
        nonlocal config, edge
        edge = queue_send(link, config, edge, heavy, queue_plan(plan, place))
        seq = len(link.stimulus.strobe_edges) - 1
        config, writes = held_writes(rng, config, heavy % 4, coefficient)
        link.configure(edge + 1, writes)
        checked.append((seq, config))
        link.ready(edge + fall, 0)
        link.ready(edge + rise, 1)
        edge = queue_quiet(link, edge, 3)

    # stall ends
    edge = queue_quiet(link, edge, 2)
    for rise in HELD_RISES:
        for plan in ([8, 8], [8, 8, 1]):
            held(rng.randrange(BINS), plan, 0, HELD_FALL, rise, coefficient=len(plan) == 3)

    # stall starts while the ROIs leave
    for fall in HELD_LATE_FALLS:
        held(rng.randrange(BINS), [8, 8, 8], 0, fall, HELD_RISE)

    # later heavy hits
    for place in HELD_PLACES:
        for plan in ([8, 8], [8, 8, 1]):
            held(rng.randrange(BINS), plan, place, HELD_FALL, HELD_RISE)
    result = finish(link)
    config_guard_check(result, checked)
    return link, result


# ----------------------------------------------------------------------------
# Random ROI stalls and crowded tiles
# ----------------------------------------------------------------------------

def stall_bursts(link, first, last, total, longest):
    """roi_ready low in random bursts between two edges."""
    rng = link.rng
    edge = first
    spent = 0
    while spent < total and edge < last:
        edge += rng.randrange(1, 8)
        length = min(rng.randrange(1, longest + 1), total - spent, last - edge)
        if length <= 0:
            break
        link.ready(edge, 0)
        link.ready(edge + length, 1)
        spent += length
        edge += length


def run_stalls():
    link = Link("stalls", 202)
    rng = link.rng
    config = random_config(rng)
    edge = link.start()
    link.configure(edge + 1, config_writes(config))
    edge += PERIOD
    link.strobe(edge)
    outer, inner = build_load(rng, config, 8, 8, outer_total=30)
    link.send(edge + 1, outer, inner)

    for k in range(20):
        edge += PERIOD
        link.strobe(edge)
        phase = k % 4
        splits = {}
        if phase == 0:
            outer, inner = build_load(rng, config, 24, 28, outer_total=96,
                                      crowded=rng.sample(range(BINS), 2))
            stall_bursts(link, edge, edge + PERIOD, 8, 5)
        elif phase == 1:
            hot_bin = rng.choice([0, 5, 10, 15])
            outer, inner = build_load(rng, config, 12, 26, hot=(hot_bin, 8, 3), outer_total=60)
            splits[hot_bin] = beat_sizes(rng, SLOTS)
            stall_bursts(link, edge, edge + PERIOD, 4, 2)
        elif phase == 2:
            # a ninth and later outer hits of one bin dropped under stalls
            outer, inner = build_load(rng, config, 8, 6, outer_total=40)
            overfill(rng, config, outer, inner, rng.choice([9, 10, 12]), splits)
        elif k in (7, 15):
            # roi_ready low while 20 hits of one tile are broadcast, three
            # matches each, so that its match queue fills behind its full
            # ROI FIFO
            hot_bin = rng.randrange(16)
            outer, inner = build_load(rng, config, 24, 62, hot=(hot_bin, 3, 20), outer_total=96)
            link.ready(edge + 45, 0)
            link.ready(edge + 105, 1)
        else:
            hot_bin = rng.randrange(16)
            outer, inner = build_load(rng, config, 20, 28, hot=(hot_bin, 8, 3), outer_total=96)
            stall_bursts(link, edge, edge + PERIOD, 8, 3)
        link.send(edge + 1, outer, inner, outer_splits=splits, interleave=phase == 2)

    # one-cycle stalls at every offset from a strobe
    for k in range(4):
        edge += PERIOD
        link.strobe(edge)
        outer, inner = build_load(rng, config, 12, 10, outer_total=40)
        link.send(edge + 1, outer, inner)
        for offset in range(k, PERIOD, 4):
            link.ready(edge + offset, 0)
            link.ready(edge + offset + 1, 1)

    # Two tiles with 24 ROIs each from inner hits in turn, while roi_ready
    # is high every other cycle. Each tile makes an ROI a cycle and the port
    # takes one every other cycle, so both have ROIs waiting until one is
    # done, and the round-robin grant must take them in turn.
    for tiles in ((3, 11), (13, 6)):
        for _ in range(3):
            edge += PERIOD
            link.strobe(edge)
        outer = empty_outer()
        centres = {}
        for b in tiles:
            outer[b], centres[b] = crowd(rng, config, b, SLOTS)
        inner = [(b, centres[b]) for _ in range(3) for b in tiles]
        if pair_count(config, outer, inner) != 6 * SLOTS:
            raise RuntimeError("turns crossing with stray pairs")
        link.mark_turns(len(link.stimulus.strobe_edges) - 1)
        link.send(edge + 1, outer, inner, outer_splits={b: [4, 4] for b in tiles})
        edge += PERIOD
        link.strobe(edge)
        for offset in range(20, 160, 2):
            link.ready(edge + offset, 0)
            link.ready(edge + offset + 1, 1)
    for _ in range(6):
        edge += PERIOD
        link.strobe(edge)
    return link, finish(link)


# ----------------------------------------------------------------------------
# Ring overflow
# ----------------------------------------------------------------------------

def ring_queue_held(link, config, edge, heavy):
    """roi_ready low while one tile's queue holds 28 entries, until the ring drops.

    The first three entries pair with 4, 8 and 8 slots. The back part, the
    ROI FIFO and the merge take 14 or 16 matches before roi_ready blocks
    them in the two timings of the model's estimate, and 16 to 19 in the
    design, so two entries are consumed in all three, and thirty entries
    leave 28 queued.
    """
    rng = link.rng
    edge = queue_send(link, config, edge, heavy, [4, 8, 8] + [1] * 21)
    link.ready(edge + PERIOD + 20, 0)
    edge = queue_send(link, config, edge, heavy, [1] * 6 + ["none"] * 18)
    for step in range(13):
        edge += PERIOD if step < 6 else 70
        link.strobe(edge)
        outer, inner = queue_crossing(rng, config, heavy, ["light", "light"])
        link.send(edge + 1, outer, inner)
    link.ready(edge + 40, 1)

    # the ring drains before the next tile's turn
    return queue_quiet(link, edge, 2) + 240


def run_ring():
    link = Link("ring", 505)
    rng = link.rng
    config = random_config(rng)
    edge = link.start()
    link.configure(edge + 1, config_writes(config))
    for _ in range(3):
        edge += PERIOD
        link.strobe(edge)
        outer, inner = build_load(rng, config, 8, 8, outer_total=32)
        link.send(edge + 1, outer, inner)

    # roi_ready low across 24 crossings. The first fills one tile at once,
    # with 22 inner hits that match three slots each, so that its match queue
    # still holds that crossing three swaps later and the wait for its slot
    # bank stops the block.
    edge += PERIOD
    link.strobe(edge)
    link.ready(edge + 2, 0)
    outer, inner = build_load(rng, config, 24, 68, hot=(5, 3, 22), outer_total=40)
    link.send(edge + 1, outer, inner)
    for _ in range(19):
        edge += PERIOD
        link.strobe(edge)
        outer, inner = build_load(rng, config, 6, 6, outer_total=12)
        link.send(edge + 1, outer, inner)
    link.ready(edge + 20, 1)

    # long pause, then normal traffic again
    edge += 1200
    for _ in range(6):
        link.strobe(edge)
        outer, inner = build_load(rng, config, 10, 10, outer_total=40)
        link.send(edge + 1, outer, inner)
        edge += PERIOD
    link.strobe(edge)
    edge += PERIOD
    link.strobe(edge)

    # Every tile in turn holds 28 entries, two below its threshold, while
    # roi_ready is low, so that only the bank of its oldest crossing stops
    # the block, at the third swap after it. The crossings from that point
    # on open 70 edges apart, so that the ring's first drop falls on one
    # crossing whatever the engine's exact timing.
    tiles = list(range(BINS))
    rng.shuffle(tiles)
    for heavy in tiles:
        edge = ring_queue_held(link, config, edge, heavy)
    return link, finish(link, expect_drops=True)


# ----------------------------------------------------------------------------
# Configuration changes
# ----------------------------------------------------------------------------

def changed(config, **fields):
    result = config.copy()
    for name, value in fields.items():
        setattr(result, name, value)
    return result


def run_config():
    link = Link("config", 303)
    rng = link.rng
    config = random_config(rng, time_tol=4, angle_tol=400)
    edge = link.start()
    link.configure(edge + 1, config_writes(config))
    edge += PERIOD
    link.strobe(edge)
    outer, inner = build_load(rng, config, 10, 10, outer_total=16)
    link.send(edge + 1, outer, inner)

    # one beat between crossings; each crossing must use the values before it
    updates = [
        [(0x08, 3), (0x09, 2), (0x0A, 4000), (0x0B, 1500)],
        [(0x00, 0x1000), (0x01, 0x3000), (0x02, 0x0400), (0x03, 0x2001)],
        [(0x0C, 0xF07F), (0x0D, 0xF8FF), (0x04, 0x7FFF), (0x05, 0x8000)],
        [(0x10, 6), (0x11, 700)],
        [(0x06, 0x0801), (0x07, 0x37FF), (0x0E, 0), (0x0F, 0)],
    ]
    for update in updates:
        edge += PERIOD
        link.strobe(edge)
        link.configure(edge + 1, update)
        outer, inner = build_load(rng, config, 10, 8, outer_total=16)
        link.send(edge + 2, outer, inner)
        for address, data in update:
            config.write(address, data)
        edge += PERIOD
        link.strobe(edge)
        outer, inner = build_load(rng, config, 10, 8, outer_total=16)
        link.send(edge + 1, outer, inner)
    for _ in range(2):
        edge += PERIOD
        link.strobe(edge)

    # crossings queued behind a stall; a beat in each of three crossings
    period = 40
    edge += period
    link.strobe(edge)
    link.ready(edge + 2, 0)
    outer, inner = build_load(rng, config, 24, 62, hot=(9, 3, 20), outer_total=16)
    link.send(edge + 1, outer, inner)
    stalled = [
        [(0x0A, 77), (0x12, 0x1234), (0x0B, 0x07FF), (0x30, 0)],
        [(0x08, 0x0FFF), (0x08, 12), (0x09, 0xFFFF), (0x2F, 0xE)],
        [(0x00, 0x3FFF), (0x01, 0x0001), (0x10, 0x47), (0x11, 0xF123)],
    ]
    for update in stalled:
        edge += period
        link.strobe(edge)
        link.configure(edge + 3, update)
        outer, inner = build_load(rng, config, 10, 10, hot=(3, 3, 2), outer_total=16)
        link.send(edge + 1, outer, inner)
        for address, data in update:
            config.write(address, data)
    link.ready(edge + 30, 1)
    for _ in range(4):
        edge += period
        link.strobe(edge)
        outer, inner = build_load(rng, config, 10, 8, outer_total=16)
        link.send(edge + 1, outer, inner)
    for _ in range(3):
        edge += period
        link.strobe(edge)

    # a beat tagged for the next crossing waits in the holding register
    edge += PERIOD
    link.strobe(edge)
    outer, inner = build_load(rng, config, 8, 6, outer_total=16)
    link.send(edge + 1, outer, inner)
    held = [(0x09, 40), (0x0F, 90), (0x11, 800)]
    link.configure(edge + 20, held, tag=link.next_tag)
    edge += PERIOD
    link.strobe(edge)
    outer, inner = build_load(rng, config, 8, 6, outer_total=16)
    link.send(edge + 1, outer, inner)
    for address, data in held:
        config.write(address, data)
    for _ in range(2):
        edge += PERIOD
        link.strobe(edge)
        outer, inner = build_load(rng, config, 8, 6, outer_total=16)
        link.send(edge + 1, outer, inner)
    for _ in range(3):
        edge += PERIOD
        link.strobe(edge)

    # five beats in one crossing: the fifth finds four waiting
    edge += PERIOD
    link.strobe(edge)
    burst = [
        [(0x08, 5)],
        [(0x0A, 6), (0x0A, 7)],
        [(0x0C, 8)],
        [(0x0E, 9), (0x2C, 0xF)],
        [(0x08, 999), (0x0A, 999), (0x0C, 999), (0x0E, 999)],
    ]
    for position, update in enumerate(burst):
        link.inner(edge + 1 + position, config_beat(link.tag, update))
    for update in burst[:4]:
        for address, data in update:
            config.write(address, data)
    outer, inner = build_load(rng, config, 8, 6, outer_total=16)
    link.send(edge + 8, outer, inner)
    for _ in range(3):
        edge += PERIOD
        link.strobe(edge)
        outer, inner = build_load(rng, config, 8, 8, outer_total=16)
        link.send(edge + 1, outer, inner)
    for _ in range(2):
        edge += PERIOD
        link.strobe(edge)

    # A sparse crossing after idle tiles, whose last inner hit pairs, with a
    # coefficient beat that applies before the next crossing. That crossing
    # closes a few edges later or after a full period, so the engine meets
    # the waiting beat right behind the last hit or later. Every ROI of the
    # sparse crossing must keep the old coefficients. Each case gives the
    # inner hits, the slots that the last one pairs with, when the beat
    # arrives, the next crossing's length and the last hit's bin offset.
    enabled = [b for b in range(1, BINS - 1) if config.mask[b] == 0xF]
    cases = [
        (1, 1, "early", 2, 0),
        (3, 8, "late", 3, 0),
        (2, 8, "held", 2, 0),
        (1, 8, "early", PERIOD, 0),
        (2, 1, "late", 5, 1),
        (3, 1, "held", 2, -1),
    ]
    for inner_count, matches, arrival, length, offset in cases:
        tile = rng.choice(enabled)
        new = config.copy()
        for layer in range(4):
            new.coef_phi[layer] = signed(config.coef_phi[layer] + rng.randrange(0x800, 0x3800), 14)
            new.coef_z[layer] = signed(config.coef_z[layer] + rng.randrange(0x800, 0x3800), 14)
        writes = config_diff(config, new)
        outer = empty_outer()
        outer[tile], last = pairing_hits(rng, config, tile, matches)
        inner = [(b, random_outer(rng, b)) for b in rng.sample(
            [b for b in range(BINS) if abs(b - tile) > 2], inner_count - 1)]
        inner.append((tile + offset, last))
        old_words = [roi[3] for roi in crossing_rois(config, 0, outer, inner)]
        new_words = [roi[3] for roi in crossing_rois(new, 0, outer, inner)]
        if len(old_words) != matches or any(a == b for a, b in zip(old_words, new_words)):
            raise RuntimeError("sparse crossing does not show the coefficient")

        edge += PERIOD
        link.strobe(edge)
        if arrival == "held":
            link.inner(edge + 10, config_beat(link.next_tag, writes))
        edge += PERIOD
        link.strobe(edge)
        if arrival == "early":
            link.inner(edge + 1, config_beat(link.tag, writes))
        link.send(edge + 1, outer, inner)
        if arrival == "late":
            link.inner(edge + PERIOD - 4, config_beat(link.tag, writes))
        next_bin = rng.choice([b for b in enabled if abs(b - tile) > 1])
        next_outer, next_inner = pairing_hits(rng, new, next_bin, 3)
        link.outer(edge + PERIOD - 3, hit_beat(link.next_tag, next_bin, next_outer))
        link.inner(edge + PERIOD - 3, hit_beat(link.next_tag, next_bin, [next_inner]))
        config = new
        edge += PERIOD
        link.strobe(edge)
        edge += length
        link.strobe(edge)
        outer, inner = build_load(rng, config, 6, 6, outer_total=12)
        link.send(edge + 1, outer, inner)
    for _ in range(2):
        edge += PERIOD
        link.strobe(edge)
    return link, finish(link)


# ----------------------------------------------------------------------------
# Error cases, each after its own reset
# ----------------------------------------------------------------------------

def pairing_hits(rng, config, b, count):
    """Outer hits of bin b and one inner hit of bin b that pairs with all."""
    centre = Hit(b * 4096 + rng.randrange(500, 3500), rng.randrange(-900, 900), rng.randrange(8, 56))
    outer = [near(rng, centre, config, config.angle_tol // 4, 1) for _ in range(count)]
    inner = near(rng, centre, config, config.angle_tol // 4, 1)
    return outer, inner


def config_after(config, writes):
    result = config.copy()
    result.apply(writes)
    return result


def exact_hits(rng, b, count):
    """Outer hits of bin b and one inner hit that pairs with all at reset values."""
    centre = Hit(b * 4096 + rng.randrange(4096), rng.randrange(-900, 900), rng.randrange(64))
    outer = [Hit(centre.phi, rng.randrange(-900, 900), centre.time, rng.randrange(4))
             for _ in range(count)]
    return outer, Hit(centre.phi, rng.randrange(-900, 900), centre.time, rng.randrange(4))


def run_errors():
    link = Link("errors", 404)
    rng = link.rng
    config = random_config(rng, time_tol=3, angle_tol=400)
    writes = config_writes(config)
    edge = 1

    def segment(case, before_alignment=False):
        nonlocal edge
        link.reset(edge, 3)
        if before_alignment:
            link.outer(edge + 1, hit_beat(link.tag, 4, [random_outer(rng, 4)]))
            link.inner(edge + 1, hit_beat(link.tag, 4, [random_outer(rng, 4)]))
            link.inner(edge + 5, config_beat(link.tag, [(0x10, 63)]))
        link.orbit(edge + 6)
        link.strobe(edge + 8)
        link.configure(edge + 9, writes)
        link.strobe(edge + 36)
        used = case(edge + 37) or []
        free = [b for b in range(BINS) if all(abs(b - other) > 1 for other in used)]
        outer, inner = build_load(rng, config, 6, 4, outer_total=12, bins=free)
        link.send(edge + 37, outer, inner)
        link.strobe(edge + 64)
        outer, inner = build_load(rng, config, 8, 6, outer_total=24)
        link.send(edge + 65, outer, inner)
        link.strobe(edge + 92)
        edge += 92 + 160

    def nothing(at):
        pass

    def malformed_kinds(at):
        hits, hit = pairing_hits(rng, config, 6, 2)
        link.outer(at + 20, hit_beat(link.tag, 6, hits, kind=0x5))
        link.inner(at + 20, hit_beat(link.tag, 6, [hit], kind=0x0))
        hits, hit = pairing_hits(rng, config, 11, 2)
        link.outer(at + 22, hit_beat(link.tag, 11, hits))
        link.inner(at + 22, hit_beat(link.tag, 11, [hit], kind=0xB))
        return [6, 11]

    def counts_above(at):
        hits, hit = pairing_hits(rng, config, 7, 6)
        link.outer(at + 20, hit_beat(link.tag, 7, hits, count=15))
        link.inner(at + 20, hit_beat(link.tag, 7, [hit, hit, hit, hit, hit, hit], count=7))
        hits, hit = pairing_hits(rng, config, 12, 3)
        link.outer(at + 22, hit_beat(link.tag, 12, hits))
        link.inner(at + 22, hit_beat(link.tag, 12, [hit]))
        return [7, 12]

    def config_count(at):
        link.inner(at + 20, config_beat(link.tag, [(0x08, 1), (0x0A, 2), (0x0C, 3), (0x0E, 4),
                                                   (0x09, 5), (0x0B, 6), (0x0D, 7), (0x0F, 8),
                                                   (0x10, 0), (0x11, 0)], count=11))

    def config_outer(at):
        link.outer(at + 20, config_beat(link.tag, [(0x08, 1), (0x09, 2), (0x10, 0)]))

    def wrong_tags(at):
        hits, hit = pairing_hits(rng, config, 2, 3)
        link.outer(at + 20, hit_beat(link.tag + 2, 2, hits))
        link.inner(at + 20, hit_beat(link.tag - 1, 2, [hit]))
        hits, hit = pairing_hits(rng, config, 13, 2)
        link.outer(at + 22, hit_beat(link.tag + 8, 13, hits))
        link.inner(at + 22, hit_beat(link.tag, 13, [hit]))
        return [2, 13]

    def ninth_outer(at):
        hits, hit = pairing_hits(rng, config, 3, 9)
        link.outer(at + 20, hit_beat(link.tag, 3, hits[0:2]))
        link.outer(at + 20, hit_beat(link.tag, 3, hits[2:5]))
        link.outer(at + 20, hit_beat(link.tag, 3, hits[5:9]))
        link.inner(at + 20, hit_beat(link.tag, 3, [hit]))
        hits, hit = pairing_hits(rng, config, 9, 8)
        link.outer(at + 20, hit_beat(link.tag, 9, hits[0:3]))
        link.outer(at + 20, hit_beat(link.tag, 9, hits[3:8]))
        link.inner(at + 20, hit_beat(link.tag, 9, [hit]))
        hits, hit = pairing_hits(rng, config, 14, 10)
        link.outer(at + 20, hit_beat(link.tag, 14, hits[0:6]))
        link.outer(at + 20, hit_beat(link.tag, 14, hits[6:10]))
        link.inner(at + 20, hit_beat(link.tag, 14, [hit]))
        return [3, 9, 14]

    def split_eight(at):
        # bin 0 full at its second beat and bin 15 filled past six hit by hit,
        # with other bins' beats between; a last beat of bin 0 is dropped whole
        hits, hit = pairing_hits(rng, config, 0, 9)
        link.outer(at + 16, hit_beat(link.tag, 0, hits[0:2]))
        link.outer(at + 16, hit_beat(link.tag, 0, hits[2:8]))
        link.inner(at + 16, hit_beat(link.tag, 0, [hit]))
        late = hit_beat(link.tag, 0, hits[8:9])
        hits, hit = pairing_hits(rng, config, 15, 10)
        other, other_hit = pairing_hits(rng, config, 8, 4)
        link.outer(at + 16, hit_beat(link.tag, 15, hits[0:6]))
        link.outer(at + 16, hit_beat(link.tag, 8, other[0:2]))
        link.outer(at + 16, hit_beat(link.tag, 15, hits[6:7]))
        link.outer(at + 16, hit_beat(link.tag, 15, hits[7:8]))
        link.outer(at + 16, hit_beat(link.tag, 8, other[2:4]))
        link.outer(at + 16, hit_beat(link.tag, 15, hits[8:10]))
        link.outer(at + 16, late)
        link.inner(at + 16, hit_beat(link.tag, 15, [hit]))
        link.inner(at + 16, hit_beat(link.tag, 8, [other_hit]))
        return [0, 8, 15]

    def inner_overflow(at):
        hits, hit = pairing_hits(rng, config, 5, 1)
        link.outer(at + 20, hit_beat(link.tag, 5, hits))
        for _ in range(4):
            link.inner(at + 20, hit_beat(link.tag, 8, [random_outer(rng, 8) for _ in range(6)]))
        link.inner(at + 20, hit_beat(link.tag, 5, [hit, hit, hit]))
        return [5, 8]

    def ignored_fields(at):
        hits, hit = pairing_hits(rng, config, 10, 3)
        junk = random_outer(rng, 10).link_word()
        link.outer(at + 20, hit_beat(link.tag, 10, [], filler=junk))
        link.outer(at + 20, hit_beat(link.tag, 10, hits, filler=junk))
        link.inner(at + 20, hit_beat(link.tag, 10, [hit], filler=hits[0].link_word()))
        link.inner(at + 20, config_beat(link.tag, [], filler=0x08FFFF))
        return [10]

    segment(nothing, before_alignment=True)
    for case in (malformed_kinds, counts_above, config_count, config_outer, wrong_tags,
                 ninth_outer, split_eight, inner_overflow, ignored_fields):
        segment(case)
    return link, finish(link)


# ----------------------------------------------------------------------------
# Link a crossing ahead, and beats next to the strobe
# ----------------------------------------------------------------------------

def run_early():
    link = Link("early", 606)
    rng = link.rng
    config = random_config(rng, time_tol=3, angle_tol=400)
    period = 40
    edge = link.start()
    link.configure(edge + 1, config_writes(config))
    loads = [build_load(rng, config, 8, 8, outer_total=12, bins=list(range(1, 15)))
             for _ in range(32)]

    def edge_beats(b, tag):
        hits, hit = pairing_hits(rng, config, b, 2)
        return hit_beat(tag, b, hits), hit_beat(tag, b, [hit])

    # beats in the last cycle before a strobe and at the strobe edge
    for k in range(6):
        edge += period
        link.strobe(edge)
        outer, inner = loads.pop()
        link.send(edge + 1, outer, inner)
        strobe = edge + period
        bin_number = (0, 15)[k % 2]
        outer_word, inner_word = edge_beats(bin_number, link.tag)
        if k % 3 == 0:
            link.outer(strobe - 1, outer_word)
            link.inner(strobe - 1, inner_word)
        elif k % 3 == 1:
            link.outer(strobe, outer_word)
            link.inner(strobe, inner_word)
        else:
            link.outer(strobe - 1, outer_word)
            next_outer, next_inner = edge_beats(7, link.next_tag)
            link.outer(strobe, next_outer)
            link.inner(strobe - 1, next_inner)

    # the next crossing's beats at the strobe edge, taken at once
    edge += period
    link.strobe(edge)
    outer, inner = loads.pop()
    link.send(edge + 1, outer, inner)
    outer, inner = loads.pop()
    outer_words, inner_words = link.words(outer, inner, tag=link.next_tag)
    for word in outer_words:
        link.outer(edge + period, word)
    for word in inner_words:
        link.inner(edge + period, word)

    # the link a crossing ahead on one stream, on the other, then on both
    ahead = [(False, False), (True, False), (False, True), (True, True), (False, False),
             (True, True), (True, True), (False, True), (True, False), (False, False)]
    phase = [loads.pop() for _ in ahead]
    for j, (outer, inner) in enumerate(phase):
        edge += period
        link.strobe(edge)
        outer_words, inner_words = link.words(outer, inner)
        if not ahead[j][0]:
            for word in outer_words:
                link.outer(edge + 1, word)
        if not ahead[j][1]:
            for word in inner_words:
                link.inner(edge + 1, word)
        if j + 1 < len(phase):
            next_outer, next_inner = link.words(*phase[j + 1], tag=link.next_tag)
            if ahead[j + 1][0]:
                for word in next_outer:
                    link.outer(edge + 20 + j, word)
            if ahead[j + 1][1]:
                for word in next_inner:
                    link.inner(edge + 22 + j, word)
    for _ in range(2):
        edge += period
        link.strobe(edge)

    # a beat held for BCID 0 while an orbit reset is pending
    edge += period
    link.strobe(edge)
    outer, inner = loads.pop()
    link.send(edge + 1, outer, inner)
    link.orbit(edge + 20)
    outer, inner = loads.pop()
    outer_words, inner_words = link.words(outer, inner, tag=0)
    for word in outer_words:
        link.outer(edge + 21, word)
    for word in inner_words:
        link.inner(edge + 30, word)
    for _ in range(3):
        edge += period
        link.strobe(edge)
    return link, finish(link)


# ----------------------------------------------------------------------------
# Resets in mid-traffic
# ----------------------------------------------------------------------------

def run_resets():
    link = Link("resets", 707)
    rng = link.rng
    config = random_config(rng, time_tol=3, angle_tol=400)
    defaults = Config()
    edge = link.start()
    link.configure(edge + 1, config_writes(config))

    def traffic(count, pairs=10, settings=config, stalls=0):
        nonlocal edge
        for _ in range(count):
            edge += PERIOD
            link.strobe(edge)
            outer, inner = build_load(rng, settings, 10, pairs, outer_total=12)
            link.send(edge + 1, outer, inner)
            if stalls:
                stall_bursts(link, edge, edge + PERIOD, stalls, 4)

    def unaligned(count):
        """The link goes on with its own tags while the block waits for alignment."""
        nonlocal edge
        for _ in range(count):
            edge += PERIOD
            link.strobe(edge)
            outer, inner = build_load(rng, config, 4, 2, outer_total=6)
            link.send(edge + 3, outer, inner)

    def realign():
        nonlocal edge
        edge += PERIOD
        link.orbit(edge - 5)
        link.strobe(edge)

    # rst_n while ROIs are in flight and beats are being offered
    traffic(1, pairs=2)
    for _ in range(2):
        edge += PERIOD
        link.strobe(edge)
    traffic(5, stalls=6)
    edge += PERIOD
    link.strobe(edge)
    outer, inner = build_load(rng, config, 12, 10, outer_total=40)
    link.send(edge + 1, outer, inner)
    reset = edge + 26
    link.reset(reset, 3)
    link.outer(reset + 1, hit_beat(link.tag, 3, [random_outer(rng, 3)]))
    link.inner(reset + 1, hit_beat(link.tag, 3, [random_outer(rng, 3)]))
    link.ready(reset + 1, 0)
    link.ready(reset + 3, 1)
    unaligned(3)

    # aligned again with reset values, then configured
    realign()
    outer, inner = build_load(rng, defaults, 10, 6, outer_total=30)
    link.send(edge + 1, outer, inner)
    link.inner(edge + 1, config_beat(link.tag, config_writes(config)[:10]))
    link.inner(edge + 2, config_beat(link.tag, config_writes(config)[10:]))
    traffic(4, stalls=4)

    # orbit reset alone while crossings are in flight
    edge += PERIOD
    link.strobe(edge)
    outer, inner = build_load(rng, config, 12, 14, outer_total=40)
    link.send(edge + 1, outer, inner)
    link.orbit(edge + 20)
    outer, inner = build_load(rng, config, 6, 6, outer_total=20)
    outer_words, inner_words = link.words(outer, inner, tag=0)
    link.outer(edge + 21, outer_words[0])
    link.inner(edge + 21, inner_words[0])
    edge += PERIOD
    link.strobe(edge)
    for word in outer_words[1:]:
        link.outer(edge + 1, word)
    for word in inner_words[1:]:
        link.inner(edge + 1, word)
    traffic(3)

    # orbit reset sampled at a strobe edge
    edge += PERIOD
    link.orbit(edge)
    link.strobe(edge)
    outer, inner = build_load(rng, config, 10, 8, outer_total=30)
    link.send(edge + 1, outer, inner)
    traffic(2)

    # Every flag set, then rst_n for one edge while the stall holds the
    # engine. roi_ready stays low from the hot crossing on, so the ROI FIFOs
    # and then tile 6's match queue fill (24 entries of eight matches each),
    # and eight crossings later the ring drops crossings. The crossing after
    # the hot one brings five configuration beats, of which the fifth finds
    # four waiting. The ROI on the port at the reset edge may still leave at
    # the next edge, and no other ROI of these crossings may appear.
    edge += PERIOD
    link.strobe(edge)
    link.ready(edge + 2, 0)
    outer, inner = build_load(rng, config, 24, 192, hot=(6, 8, 24), outer_total=8)
    outer[12] = [random_outer(rng, 12) for _ in range(9)]
    link.send(edge + 1, outer, inner, outer_splits={12: [5, 4]})
    link.inner(edge + 10, hit_beat(link.tag + 5, 3, [random_outer(rng, 3)]))
    edge += PERIOD
    link.strobe(edge)
    for position in range(5):
        link.inner(edge + 1 + position, config_beat(link.tag, [(0x10 + position % 2, 40 + position)]))
    traffic(10, pairs=2)
    reset = edge + 14
    link.reset(reset, 1)
    link.ready(reset + 1, 1)
    link.outer(reset + 1, hit_beat(link.tag, 9, [random_outer(rng, 9)]))
    unaligned(2)
    realign()
    link.configure(edge + 1, config_writes(config))
    outer, inner = build_load(rng, defaults, 8, 4, outer_total=20)
    link.send(edge + 3, outer, inner)
    traffic(3)

    for _ in range(3):
        edge += PERIOD
        link.strobe(edge)
    edge += 100

    # rst_n alone while the link goes on. The link's crossing at the end of
    # each reset takes every tag in turn, and beats of that crossing or of
    # the next one wait from the reset on. A block at BCID 0 that ignored
    # alignment would take tag 0 and hold tag 1, so there each kind of beat
    # comes first once.
    kinds = ("inner", "outer", "config")
    plan = []
    for tag in range(16):
        for ahead in (0, 1):
            sent = (tag + ahead) & 0xF
            if sent in (0, 1):
                plan.extend((tag, ahead, lead) for lead in kinds)
            else:
                plan.append((tag, ahead, kinds[(2 * tag + ahead) % 3]))
    for position, (tag, ahead, lead) in enumerate(plan):
        while link.tag != tag:
            edge += 2
            link.strobe(edge)
        reset = edge + 3
        length = 1 + position % 3
        link.reset(reset, length)
        sent = (tag + ahead) & 0xF
        hits, hit = exact_hits(rng, 4 + position % 8, 3)
        words = {
            "outer": (OUTER, hit_beat(sent, 4 + position % 8, hits)),
            "inner": (INNER, hit_beat(sent, 4 + position % 8, [hit])),
            "config": (INNER, config_beat(sent, [(0x08, 300), (0x00, 0x0C00), (0x10, 9)])),
        }
        for kind in (lead,) + tuple(kind for kind in kinds if kind != lead):
            stream, word = words[kind]
            offer = reset + 1 if kind == lead else reset + length + 2
            link.stimulus.beat(stream, offer, word)
        edge = reset + length + 14

    # aligned again: reset values until the configuration arrives
    realign()
    outer, inner = build_load(rng, defaults, 8, 6, outer_total=24)
    link.send(edge + 1, outer, inner)
    edge += PERIOD
    link.strobe(edge)
    link.configure(edge + 1, config_writes(config))
    outer, inner = build_load(rng, defaults, 8, 6, outer_total=24)
    link.send(edge + 3, outer, inner)
    traffic(3)
    for _ in range(3):
        edge += PERIOD
        link.strobe(edge)

    # An orbit reset sampled at the first edge after a reset takes effect,
    # alone and with a strobe at the same edge, so the block aligns at that
    # strobe and takes the beats of BCID 0 and 1.
    for together in (False, True):
        edge += 160
        reset = edge
        link.reset(reset, 2 if together else 1)
        end = reset + (2 if together else 1)
        link.orbit(end)
        edge = end if together else end + 3
        link.strobe(edge)
        hits, hit = exact_hits(rng, 9, 4)
        link.inner(edge + 1, config_beat(link.tag, [(0x09, 200), (0x01, 0x0400), (0x11, 30)]))
        link.inner(edge + 2, hit_beat(link.tag, 9, [hit]))
        link.outer(edge + 1, hit_beat(link.tag, 9, hits))
        hits, hit = exact_hits(rng, 10, 2)
        link.outer(edge + 5, hit_beat(link.next_tag, 10, hits))
        link.inner(edge + 6, hit_beat(link.next_tag, 10, [hit]))
        edge += PERIOD
        link.strobe(edge)
        outer, inner = build_load(rng, config_after(defaults, [(0x09, 200), (0x01, 0x0400),
                                                               (0x11, 30)]), 8, 6, outer_total=24)
        link.send(edge + 3, outer, inner)
        edge += PERIOD
        link.strobe(edge)
    for _ in range(2):
        edge += PERIOD
        link.strobe(edge)
    edge = reset_early_stall(link, edge, config)
    return link, finish(link, expect_drops=True)


# ----------------------------------------------------------------------------
# One-edge reset under a stall early in the ring
# ----------------------------------------------------------------------------

def reset_early_stall(link, edge, config):
    """A one-edge reset while the stall holds the engine early in the ring.

    The ring, swap and release pointers are then away from their reset
    values. Every register resets, also under the stall, so the crossing
    that the first edge after the reset opens finds an empty ring and keeps
    its ROIs.
    """
    rng = link.rng
    defaults = Config()

    # aligned after a reset of its own, configured in the first crossing
    edge += 160
    link.reset(edge, 3)
    link.orbit(edge + 3)
    edge += 6
    link.strobe(edge)
    link.configure(edge + 1, config_writes(config))
    outer, inner = build_load(rng, defaults, 8, 4, outer_total=20)
    link.send(edge + 3, outer, inner)

    # Two hot crossings in one tile under roi_ready low, so that its match
    # queue reaches the threshold and holds the stall until the reset
    link.ready(edge + PERIOD + 2, 0)
    for _ in range(2):
        edge += PERIOD
        link.strobe(edge)
        outer, inner = build_load(rng, config, 24, 192, hot=(9, 8, 24), outer_total=8)
        link.send(edge + 1, outer, inner)
    for _ in range(2):
        edge += PERIOD
        link.strobe(edge)
    reset = edge + 50
    link.reset(reset, 1)
    link.ready(reset + 1, 1)

    # aligned again at the first edge after the reset
    link.orbit(reset + 1)
    link.strobe(reset + 1)
    edge = reset + 1
    outer, inner = build_load(rng, defaults, 8, 6, outer_total=24)
    link.send(edge + 1, outer, inner)
    edge += PERIOD
    link.strobe(edge)
    outer, inner = build_load(rng, defaults, 8, 6, outer_total=24)
    link.send(edge + 1, outer, inner)
    for _ in range(2):
        edge += PERIOD
        link.strobe(edge)
    return edge


# ----------------------------------------------------------------------------
# Bins at the sector's edges, masks and arithmetic limits
# ----------------------------------------------------------------------------

def run_edges():
    link = Link("edges", 808)
    rng = link.rng
    period = 36
    edge = link.start()

    current = Config()

    def configure(config):
        nonlocal edge, current
        link.configure(edge + 1, config_diff(current, config))
        current = config.copy()
        edge += period
        link.strobe(edge)

    def crossing(outer, inner):
        nonlocal edge
        link.send(edge + 1, outer, inner)
        edge += period
        link.strobe(edge)

    # every mask value, with neighbours on both sides of every bin
    base = random_config(rng, time_tol=2, angle_tol=200)
    masks = [list(range(16)), [15 - b for b in range(16)],
             [0xF] + [rng.randrange(16) for _ in range(14)] + [0xF],
             [0xE, 0xD, 0xB, 0x7] * 4]
    for mask in masks:
        config = base.copy()
        config.mask = list(mask)
        configure(config)
        for first in range(4):
            outer = empty_outer()
            inner = []
            for group, b in enumerate(range(first, 16, 4)):
                time = 6 + 16 * group
                hit = Hit(b * 4096 + 2048 + rng.randrange(-500, 500), rng.randrange(-900, 900), time,
                          rng.randrange(4))
                outer[b].append(hit)
                for c in (b - 1, b, b + 1):
                    if 0 <= c < BINS:
                        inner.append((c, near(rng, hit, config, 150, 1)))
            # the sector's two ends are close in phi but never neighbours
            outer[0].append(Hit(7, 100, 60))
            inner.append((15, Hit(65530, 90, 60)))
            outer[15].append(Hit(65533, -50, 62))
            inner.append((0, Hit(4, -40, 62)))
            rng.shuffle(inner)
            crossing(outer, inner)

        # rows of inner hits alternate between enabled and masked bins
        shown = [b for b in range(BINS) if config.mask[b] & 3 == 3]
        hidden = [b for b in range(BINS) if not config.mask[b] & 2]
        if shown and hidden:
            outer = empty_outer()
            inner = []
            for row in range(4):
                for lane in range(6):
                    time = 4 + 10 * lane
                    if row % 2 == 0:
                        b = shown[(row + lane) % len(shown)]
                        hit = Hit(b * 4096 + 1000 + 300 * row, rng.randrange(-900, 900), time)
                        if len(outer[b]) < SLOTS:
                            outer[b].append(hit)
                        inner.append((b, near(rng, hit, config, 60, 0)))
                    else:
                        b = hidden[(row + lane) % len(hidden)]
                        inner.append((b, Hit(b * 4096 + 2000, 0, time)))
            crossing(outer, inner)

    # window arithmetic: wrap, saturation, rounding at exactly one half
    config = Config()
    config.coef_phi = [0x0800, -0x0800, 0x1FFF, -0x2000]
    config.coef_z = [0x0800, 0x1800, 0x1FFF, -0x2000]
    config.half_phi = [0, 4095, 1, 2048]
    config.half_z = [0, 2047, 1, 1024]
    config.time_tol = 63
    config.angle_tol = 4095
    configure(config)
    cases = [
        (0, Hit(5, 0, 0), 0, Hit(65530, 1, 63)),
        (1, Hit(4096 + 4095, 2047, 10), 1, Hit(4096, -2048, 12)),
        (3, Hit(12288, -2048, 20), 3, Hit(12288 + 4095, 2047, 20)),
        (5, Hit(20480 + 4096, 100, 5), 5, Hit(20480, 101, 5)),
        (7, Hit(28672, 7, 40), 7, Hit(28672 + 4096, 8, 40)),
        (9, Hit(36864 + 1, 1, 1), 9, Hit(36864, 0, 2)),
        (11, Hit(45056, 0, 3), 11, Hit(45056 + 1, 1, 3)),
        (13, Hit(53248 + 3, -3, 30), 13, Hit(53248, 0, 30)),
        (15, Hit(65535, 2047, 63), 15, Hit(61440, 2047, 0)),
    ]
    for chunk in (cases[0:3], cases[3:6], cases[6:9]):
        outer = empty_outer()
        inner = []
        for outer_bin, outer_hit, inner_bin, inner_hit in chunk:
            outer[outer_bin].append(outer_hit)
            inner.append((inner_bin, inner_hit))
        crossing(outer, inner)
    for _ in range(3):
        outer = empty_outer()
        inner = []
        for b in rng.sample(range(0, 16, 3), 3):
            for _ in range(2):
                d_phi = rng.choice([-4095, -4093, -2047, -3, -1, 1, 3, 2047, 4093, 4095])
                d_z = rng.choice([-4095, -4001, -1, 1, 3, 4001, 4095])
                inner_hit = Hit(b * 4096 + rng.randrange(4096),
                                max(-2048, min(2047, rng.randrange(-2048, 2048))), rng.randrange(64))
                outer_z = max(-2048, min(2047, inner_hit.z + d_z))
                outer[b].append(Hit(inner_hit.phi + d_phi, outer_z, rng.randrange(64)))
                inner.append((b, inner_hit))
        crossing(outer, inner)

    # Products at and next to the rounding point. The four layers share one
    # coefficient per coordinate, and each inner hit's differences put the
    # product's fraction at one half or within 64 of it, so that a lost or
    # extra carry below bit 12 moves the rounded result. Every tile takes
    # three inner hits under each pair of coefficients.
    config = config.copy()
    config.half_phi = [rng.randrange(4096) for _ in range(4)]
    config.half_z = [rng.randrange(2048) for _ in range(4)]
    config.mask = [0x3] * BINS
    for shift_phi, shift_z in ((0, 11), (0, 0), (10, 0), (0, 10), (11, 0), (rng.randrange(1, 10), 0)):
        config = config.copy()
        config.coef_phi = [signed((rng.randrange(-8192, 8192) | 1) << shift_phi, 14)] * 4
        config.coef_z = [signed((rng.randrange(-8192, 8192) | 1) << shift_z, 14)] * 4
        configure(config)
        bins = rng.sample(range(BINS), BINS)
        for half in (bins[:8], bins[8:]):
            outer = empty_outer()
            inner = []
            for position, b in enumerate(half * 3):
                if position < 8:
                    outer[b].append(Hit(b * 4096 + 2048, 0, 32, rng.randrange(4)))
                anchor = outer[b][0]
                d_phi = near_half(rng, config.coef_phi[0], 4095)
                d_z = near_half(rng, config.coef_z[0], 2047)
                inner.append((b, Hit(anchor.phi - d_phi, -d_z, rng.randrange(64), rng.randrange(4))))
            crossing(outer, inner)
            edge += 80

    # tolerance limits, and fine times at both ends of their range
    config = random_config(rng, time_tol=5, angle_tol=100)
    configure(config)
    for _ in range(2):
        outer = empty_outer()
        inner = []
        for b in rng.sample(range(16), 4):
            centre = Hit(b * 4096 + 2048, rng.randrange(-1000, 1000), rng.randrange(10, 54))
            outer[b].append(centre)
            for d_time, d_phi in ((5, 0), (-5, 17), (6, 0), (-6, -3), (0, 100), (1, -100),
                                  (0, 101), (-2, -101)):
                inner.append((b, Hit(centre.phi + d_phi, rng.randrange(-1000, 1000),
                                     centre.time + d_time)))
        rng.shuffle(inner)
        crossing(outer, inner[:24])

    # the end bins full, one past full, each paired from its only neighbour
    outer = empty_outer()
    inner = []
    for b, neighbour, count in ((0, 1, 8), (15, 14, 10)):
        outer[b], centre = crowd(rng, config, b, count)
        inner.append((neighbour, centre))
    link.send(edge + 1, outer, inner, outer_splits={0: [3, 5], 15: [4, 2, 4]})
    edge += period
    link.strobe(edge)
    config = changed(config, time_tol=63, angle_tol=0)
    configure(config)
    outer = empty_outer()
    outer[4] = [Hit(16384, 0, 0), Hit(16390, 0, 63)]
    inner = [(4, Hit(16384, 5, 63)), (4, Hit(16390, -5, 0)), (4, Hit(16391, 0, 0))]
    crossing(outer, inner)
    config = changed(config, time_tol=0, angle_tol=4095)
    configure(config)
    crossing(outer, inner)

    # Every slot of every tile meets runs of inner hits in a row, four in
    # the first pass and sixteen in the second, with the outer flags of the
    # second pass the complement of the first. Each match-queue entry so
    # carries every slot with both flag values.
    config = random_config(rng, time_tol=8, angle_tol=800)
    configure(config)
    flags = [[rng.randrange(4) for _ in range(SLOTS)] for _ in range(BINS)]
    centres = []
    for flip, run, width in ((0, 4, 6), (3, 16, 1)):
        tiles = list(range(BINS))
        rng.shuffle(tiles)
        for first in range(0, BINS, width):
            outer = empty_outer()
            inner = []
            splits = {}
            centres.append([])
            for b in tiles[first:first + width]:
                centre = Hit(b * 4096 + rng.randrange(1000, 3000), rng.randrange(-900, 900),
                             rng.randrange(16, 48))
                for slot in range(SLOTS):
                    hit = near(rng, centre, config, 400, 4)
                    hit.flags = flags[b][slot] ^ flip
                    outer[b].append(hit)
                inner.extend((b, near(rng, centre, config, 400, 4)) for _ in range(run))
                splits[b] = beat_sizes(rng, SLOTS)
                centres[-1].append((b, centre))
            link.send(edge + 1, outer, inner, outer_splits=splits, interleave=True)
            edge += 200
            link.strobe(edge)

    # The same ring slots eight crossings on hold few or no hits of those
    # bins. Inner hits at the old centres must not meet the stale rows, and
    # inner hits near phi 0 and time 0 must not meet the empty slots, which
    # the load bus sends as zeros.
    for old in centres[len(centres) - 8:]:
        outer = empty_outer()
        inner = []
        for b, centre in old:
            outer[b] = [random_outer(rng, b) for _ in range(rng.randrange(4))]
            inner.append((b, near(rng, centre, config, 400, 4)))
            inner.append((b, Hit(rng.randrange(400), rng.randrange(-900, 900), rng.randrange(4))))
        rng.shuffle(inner)
        crossing(outer, inner)

    # Empty crossings carry the BCID through all its bits to the orbit's last
    # crossing, three times. A strobe every other edge is the fastest that
    # one-cycle pulses allow, so the ring drops most of these crossings, each
    # of which still takes its BCID. The link offers beats of the crossing
    # after BCID 3563 (tag 0) ahead of the strobe, with no orbit reset, with
    # one sampled before the strobe, and with one in the strobe's own cycle.
    config = random_config(rng, time_tol=4, angle_tol=500)
    configure(config)

    def ramp(last):
        """Strobes up to BCID last, and the next one once the ring has drained."""
        nonlocal edge
        count = last - link.bcid
        link.strobe_train(edge + 100, count, 2)
        edge += 100 + 2 * count + 400
        link.strobe(edge)

    # BCID 3071 has every bit but bit 10 set
    ramp(3070)
    outer, inner = build_load(rng, config, 16, 16, outer_total=32, inner_bins=list(range(16)))
    crossing(outer, inner)
    for orbit in (None, "before", "strobe"):
        ramp(BCID_LAST - 3)
        for _ in range(2):
            outer, inner = build_load(rng, config, 12, 16, outer_total=32,
                                      inner_bins=list(range(16)))
            crossing(outer, inner)

        # BCID 3563 open, the early beats held for BCID 0
        outer, inner = build_load(rng, config, 12, 16, outer_total=32, inner_bins=list(range(16)))
        link.send(edge + 1, outer, inner)
        early_outer, early_inner = build_load(rng, config, 12, 16, outer_total=32,
                                              inner_bins=list(range(16)))
        outer_words, inner_words = link.words(early_outer, early_inner, tag=link.next_tag)
        strobe = edge + period
        link.outer(edge + 12, outer_words[0])
        if orbit is None:
            link.inner(edge + 14, inner_words[0])
        elif orbit == "before":
            link.orbit(strobe - 8)
            link.inner(strobe - 8, inner_words[0])
        else:
            link.orbit(strobe)
            link.inner(strobe, inner_words[0])
        edge = strobe
        link.strobe(edge)
        for word in outer_words[1:]:
            link.outer(edge + 1, word)
        for word in inner_words[1:]:
            link.inner(edge + 1, word)
        edge += period
        link.strobe(edge)
        outer, inner = build_load(rng, config, 12, 16, outer_total=32, inner_bins=list(range(16)))
        crossing(outer, inner)

    # One tile's match queue filled to its depth of 32 entries behind a
    # stall of the ROI port, once with its head at each entry
    config = random_config(rng, time_tol=BURST_TIME, angle_tol=BURST_ANGLE)
    configure(config)
    edge = queue_quiet(link, edge, 2)
    edge = queue_depth_rounds(link, config, edge, rng.randrange(BINS), 32)
    for _ in range(2):
        edge += period
        link.strobe(edge)
    return link, finish(link, expect_drops=True)


# ----------------------------------------------------------------------------
# z-range flag
# ----------------------------------------------------------------------------

Z_LOW = -2048
Z_HIGH = 2047

# idle schedule (Malabo-ROI interface specification, section 5.5)
BROADCAST_EDGES = 24
LATENCY_LIMIT = 13

# z coefficients and half-widths by layer. In each configuration the two
# layers with the middle coefficients have the two largest half-widths, so
# that any layer can reach either end of the range while the other three
# stay inside it.
ZEDGE_SETTINGS = [
    ([0x1000, 0x0801, -0x0C00, 0x0155], [37, 600, 40, 500]),
    ([-0x2000, 0x1800, -0x0400, 0x0555], [40, 9, 500, 560]),
]
ZEDGE_KINDS = ("saturated", "exact", "inside")


def zedge_config(rng, settings):
    config = random_config(rng, time_tol=3, angle_tol=300)
    config.coef_z, config.half_z = list(settings[0]), list(settings[1])
    return config


def z_ends(config, layer, inner_z, outer_z):
    """Centre before saturation, then the low and high edge before saturation."""
    centre = inner_z + round_half_up(config.coef_z[layer] * (outer_z - inner_z))
    half = config.half_z[layer]
    return centre, saturate(centre) - half, saturate(centre) + half


def z_situations(config, layer, inner_z, outer_z):
    """How the layer's window meets each end of the range, as (side, kind)."""
    centre, low, high = z_ends(config, layer, inner_z, outer_z)
    found = []
    if centre < Z_LOW:
        found.append(("low", "centre"))
    elif low < Z_LOW:
        found.append(("low", "saturated"))
    elif low == Z_LOW:
        found.append(("low", "exact"))
    elif low == Z_LOW + 1:
        found.append(("low", "inside"))
    if centre > Z_HIGH:
        found.append(("high", "centre"))
    elif high > Z_HIGH:
        found.append(("high", "saturated"))
    elif high == Z_HIGH:
        found.append(("high", "exact"))
    elif high == Z_HIGH - 1:
        found.append(("high", "inside"))
    return found


def z_edges(config, inner_z, outer_z):
    """Layer and side of every window edge at an end of the range."""
    return set((layer, side) for layer in range(4)
               for side, kind in z_situations(config, layer, inner_z, outer_z) if kind != "inside")


def z_solve(rng, config, want):
    """Inner and outer z for want = (layer, side, kind).

    The centre that puts the edge where it is asked for is worked back
    through the rounding to a z difference. Every other window edge of the
    pair stays inside the range, so the flag has this one cause, or none
    when the edge is one LSB inside.
    """
    layer, side, kind = want
    half = config.half_z[layer]
    if side == "low":
        centres = {"exact": [Z_LOW + half], "inside": [Z_LOW + 1 + half],
                   "saturated": range(Z_LOW, Z_LOW + half),
                   "centre": range(Z_LOW - 4096, Z_LOW)}[kind]
    else:
        centres = {"exact": [Z_HIGH - half], "inside": [Z_HIGH - 1 - half],
                   "saturated": range(Z_HIGH - half + 1, Z_HIGH + 1),
                   "centre": range(Z_HIGH + 1, Z_HIGH + 4097)}[kind]
    causes = set() if kind == "inside" else {(layer, side)}
    coefficient = config.coef_z[layer]
    for _ in range(4000):
        z = rng.randrange(Z_LOW, Z_HIGH + 1)
        guess = (rng.choice(centres) - z) * 4096 // coefficient
        for d_z in range(guess - 2, guess + 3):
            outer_z = z + d_z
            if not Z_LOW <= outer_z <= Z_HIGH:
                continue
            if ((side, kind) in z_situations(config, layer, z, outer_z)
                    and z_edges(config, z, outer_z) == causes):
                return z, outer_z
    raise RuntimeError("no z pair for %s" % (want,))


def zedge_pairs(rng, config, wants):
    """One pair for each want, each in its own bin and no two in neighbouring bins."""
    bins = list(range(rng.randrange(2), BINS, 2))
    rng.shuffle(bins)
    outer = empty_outer()
    inner = []
    for want, b in zip(wants, bins):
        inner_z, outer_z = z_solve(rng, config, want)
        hit = Hit(b * 4096 + rng.randrange(400, 3600), outer_z, rng.randrange(8, 56),
                  rng.randrange(4))
        outer[b].append(hit)
        partner = near(rng, hit, config)
        inner.append((b, Hit(partner.phi, inner_z, partner.time, partner.flags)))
    rng.shuffle(inner)
    if pair_count(config, outer, inner) != len(wants):
        raise RuntimeError("z pairs with stray pairs")
    return outer, inner


def zedge_tile(rng, config, b, wants):
    """Eight inner hits of bin b in a row, each paired with one slot of the tile.

    The tile sends their ROIs in broadcast order, so the port sees the
    wants in the order given.
    """
    outer = empty_outer()
    inner = []
    places = list(range(SLOTS))
    rng.shuffle(places)
    time = rng.randrange(8, 56)
    for want, place in zip(wants, places):
        inner_z, outer_z = z_solve(rng, config, want)
        phi = b * 4096 + 256 + 512 * place + rng.randrange(-40, 41)
        outer[b].append(Hit(phi, outer_z, time + rng.randint(-1, 1), rng.randrange(4)))
        inner.append((b, Hit(phi + rng.randint(-60, 60), inner_z, time + rng.randint(-1, 1),
                             rng.randrange(4))))
    rois = crossing_rois(config, 0, outer, inner)
    if [roi[1] for roi in rois] != list(range(len(wants))):
        raise RuntimeError("z tile hits pair with more than their own slot")
    return outer, inner


def reset_value_pairs(rng, inner_zs):
    """Pairs in one bin at reset values, where every window is the inner hit's z.

    The bin's hits fit one outer and one inner beat, so a crossing two
    edges long takes them all.
    """
    b = rng.randrange(BINS)
    outer = empty_outer()
    inner = []
    for z in inner_zs:
        hits, hit = exact_hits(rng, b, 1)
        outer[b] += hits
        inner.append((b, Hit(hit.phi, z, hit.time, hit.flags)))
    if pair_count(Config(), outer, inner) != len(inner_zs):
        raise RuntimeError("reset value pairs with stray pairs")
    return outer, inner


def run_zedge():
    link = Link("zedge", 909)
    rng = link.rng
    configs = [zedge_config(rng, settings) for settings in ZEDGE_SETTINGS]
    stalls = []
    resets = []
    edge = link.start()

    # crossing 0 at reset values: both ends exactly, and one LSB inside
    link.configure(edge + 1, config_writes(configs[0]))
    link.send(edge + 1, *reset_value_pairs(rng, [Z_LOW, Z_HIGH, Z_LOW + 1, Z_HIGH - 1]))

    # Every layer meets each end of the range saturated, exactly and one LSB
    # inside, under both configurations. The layers with the outer
    # coefficients also saturate at the centre.
    for number, config in enumerate(configs):
        wants = [(layer, side, kind) for layer in range(4) for side in ("low", "high")
                 for kind in ZEDGE_KINDS]
        order = sorted(range(4), key=lambda layer: config.coef_z[layer])
        if number == 1:
            wants += [(order[0], "high", "centre"), (order[-1], "low", "centre"),
                      (order[0], "low", "centre"), (order[-1], "high", "centre")]
        rng.shuffle(wants)
        for first in range(0, len(wants), 8):
            edge += PERIOD
            link.strobe(edge)
            link.send(edge + 1, *zedge_pairs(rng, config, wants[first:first + 8]))
            if number == 0 and first + 8 >= len(wants):
                link.configure(edge + 2, config_writes(configs[1]))
    config = configs[1]
    edge = queue_quiet(link, edge, 3)

    # roi_ready low from the strobe until every ROI of one tile's burst is
    # queued, then high for one edge in four. Flagged and unflagged ROIs
    # alternate, so each waits at the port behind a stall.
    for sides in (("low", "high"), ("high", "low")):
        wants = []
        for layer in range(4):
            side = sides[layer % 2]
            wants += [(layer, side, ZEDGE_KINDS[layer // 2]), (layer, side, "inside")]
        edge += PERIOD
        link.strobe(edge)
        link.send(edge + 1, *zedge_tile(rng, config, rng.randrange(BINS), wants))
        link.ready(edge + 2, 0)
        release = edge + PERIOD + BROADCAST_EDGES + LATENCY_LIMIT + SLOTS + 4
        for pulse in range(SLOTS + 2):
            link.ready(release + 4 * pulse, 1)
            link.ready(release + 4 * pulse + 1, 0)
        link.ready(release + 4 * SLOTS + 8, 1)
        stalls.append((len(link.stimulus.strobe_edges) - 1, edge + 2, release))
        edge = queue_quiet(link, edge, 4)

    # A reset while a flagged ROI waits at the port under a stall, after some
    # flagged ROIs have left. The orbit reset comes at the first edge after
    # the reset, and the first crossing's ROIs, at reset values and one LSB
    # inside, come as early as the schedule allows. The next crossing's
    # flagged ROIs show the flag again. roi_ready rises at the reset edge
    # itself, after the reset, or once the first ROI after it waits.
    #
    # The aligning strobe comes one edge after the orbit reset for the first
    # two resets and with it for the last, so that the first crossing opens
    # at the second edge after a reset and at the first.
    for length, rise, delay in ((1, "reset", 1), (3, "after", 1), (2, "late", 0)):
        wants = [(layer, side, ZEDGE_KINDS[(layer + (side == "high")) % 2])
                 for layer in range(4) for side in ("low", "high")]
        rng.shuffle(wants)
        edge += PERIOD
        link.strobe(edge)
        cut = len(link.stimulus.strobe_edges) - 1
        link.send(edge + 1, *zedge_tile(rng, config, rng.randrange(BINS), wants))
        link.ready(edge + 2, 0)
        edge += PERIOD
        link.strobe(edge)
        leave = edge + BROADCAST_EDGES + LATENCY_LIMIT + 4
        link.ready(leave, 1)
        link.ready(leave + 3, 0)
        reset = edge + BROADCAST_EDGES + LATENCY_LIMIT + 2 * SLOTS + 4
        link.reset(reset, length)
        if rise == "after":
            link.ready(reset + length, 1)
        elif rise == "reset":
            link.ready(reset, 1)

        link.orbit(reset + length)
        edge = reset + length + delay
        link.strobe(edge)
        resets.append((reset, reset + length, edge, cut, len(link.stimulus.strobe_edges) - 1))
        link.send(edge + 1, *reset_value_pairs(rng, [Z_LOW + 1, Z_HIGH - 1,
                                                     rng.randrange(-1000, 1000)]))
        edge += 2
        link.strobe(edge)
        if rise == "late":
            link.ready(edge + BROADCAST_EDGES + LATENCY_LIMIT + 3, 1)
        link.send(edge + 1, *reset_value_pairs(rng, [Z_HIGH, Z_LOW, rng.randrange(-1000, 1000)]))
        link.configure(edge + 3, config_writes(config))
        edge = queue_quiet(link, edge, 3)

    # configured again: a crossing of both flag values
    wants = [(layer, side, kind) for layer in range(4) for side, kind in
             (("low", "saturated"), ("high", "inside"))]
    edge += PERIOD
    link.strobe(edge)
    link.send(edge + 1, *zedge_pairs(rng, config, wants))
    edge = queue_quiet(link, edge, 2)
    result = finish(link)
    zedge_check(link, result, stalls, resets)
    return link, result


def zedge_check(link, result, stalls, resets):
    """The run must hold every situation of the flag that it was written for."""
    stimulus = link.stimulus
    crossings = result.crossings
    ready = stimulus.roi_ready_at(stimulus.end)
    flagged = {}
    seen = set()
    for crossing in crossings:
        if crossing.outcome not in (KEEP, CUT):
            continue
        for tile, index, slot, word in crossing.rois:
            inner_z = crossing.inner[index][1].z
            outer_z = crossing.outer[tile][slot].z
            causes = z_edges(crossing.config, inner_z, outer_z)
            flag = word >> 254 & 1
            assert flag == bool(causes), "crossing %d: flag against its windows" % crossing.seq
            assert word >> 255 == 0, "crossing %d: bit 255 set" % crossing.seq
            flagged[(crossing.seq, index)] = flag
            if crossing.outcome == KEEP and len(causes) <= 1:
                for layer in range(4):
                    for side, kind in z_situations(crossing.config, layer, inner_z, outer_z):
                        if causes <= {(layer, side)}:
                            seen.add((layer, side, kind))
    for layer in range(4):
        for side in ("low", "high"):
            for kind in ZEDGE_KINDS:
                assert (layer, side, kind) in seen, "layer %d: no %s %s edge" % (layer, kind, side)

    # each stalled burst: one tile, both flag values, the first flagged, the
    # port held from before its first ROI until all are queued
    held = set()
    for seq, low, release in stalls:
        crossing = crossings[seq]
        rois = sorted(crossing.rois, key=lambda roi: roi[1])
        name = "stalled crossing %d" % seq
        assert crossing.outcome == KEEP and len(set(roi[0] for roi in rois)) == 1, name
        flags = [flagged[(seq, roi[1])] for roi in rois]
        assert flags[0] == 1 and 0 in flags, name
        assert release >= crossing.close_edge + BROADCAST_EDGES + LATENCY_LIMIT + SLOTS, name
        assert not any(ready[low:release]), name
        assert sum(ready[release:release + 4 * SLOTS]) == SLOTS, name
        assert all(item.port_done is None or item.port_done < low
                   for other, item in result.estimate.items() if other < seq), name
        for tile, index, slot, word in rois:
            held |= z_edges(crossing.config, crossing.inner[index][1].z,
                            crossing.outer[tile][slot].z)
    assert held == set((layer, side) for layer in range(4) for side in ("low", "high")), \
        "stalls without a flag from every end of every layer"

    # Each reset: a flagged burst cut with ROIs still queued after some have
    # left, then the block aligned at the first or second edge after it, and
    # the first crossing's ROIs unflagged and the next crossing's flagged.
    # Both crossings are kept, so the testbench requires every ROI of them.
    for reset, released, aligned, cut, first in resets:
        name = "reset at %d" % reset
        crossing = crossings[cut]
        assert crossing.outcome == CUT, name
        assert all(flagged[(cut, roi[1])] for roi in crossing.rois), name
        arrival = crossing.close_edge + BROADCAST_EDGES
        assert reset >= arrival + LATENCY_LIMIT + SLOTS, name
        assert 0 < sum(ready[arrival:reset]) < len(crossing.rois), name
        causes = set()
        for tile, index, slot, word in crossing.rois:
            causes |= z_edges(crossing.config, crossing.inner[index][1].z,
                              crossing.outer[tile][slot].z)
        assert len(causes) == 8, name
        after = crossings[first]
        assert after.open_edge == aligned, name
        assert after.outcome == KEEP, name
        assert all(not item.rois for item in crossings[cut + 1:first]), name
        assert after.rois and not any(flagged[(first, roi[1])] for roi in after.rois), name
        assert crossings[first + 1].outcome == KEEP, name
        assert any(flagged[(first + 1, roi[1])] for roi in crossings[first + 1].rois), name
    assert set(aligned - released for reset, released, aligned, cut, first in resets) == {0, 1}, \
        "first crossings not at both the first and the second edge after a reset"
    assert not result.flags, "error flags in the zedge run"


# ----------------------------------------------------------------------------
# Error flags of the current orbit
# ----------------------------------------------------------------------------

RING_APART = 70


def run_orbit_flags():
    link = Link("orbit_flags", 1111)
    rng = link.rng
    config = random_config(rng, time_tol=3, angle_tol=400)
    defaults = Config()
    same = [(0x2F, 0xF)]
    load_bins = list(range(8, 16))
    situations = []
    firsts = []
    edge = 1

    def expect(name, bit, cause, kept, at=None):
        """A flag's cause: a beat, or the strobe edge of a dropped crossing."""
        situations.append((name, bit, cause, kept, at))

    def load(at, settings=config, pairs=4):
        link.send(at, *build_load(rng, settings, 6, pairs, outer_total=12, bins=load_bins))

    def crossing(settings=config, pairs=4):
        nonlocal edge
        edge += PERIOD
        link.strobe(edge)
        load(edge + 1, settings, pairs)

    def crossings(count):
        for _ in range(count):
            crossing()

    def settle():
        """Two more crossings, then no strobe while the engine catches up."""
        nonlocal edge
        crossings(2)
        edge += 240

    def orbit_reset(lead=5):
        nonlocal edge
        edge += PERIOD
        link.orbit(edge - lead)
        link.strobe(edge)
        return edge

    def malformed(at, tag, stream=OUTER):
        return link.stimulus.beat(stream, at, hit_beat(tag, 6, [random_outer(rng, 6)], kind=0x5))

    def wrong_tag(at, tag):
        avoid = (tag, link.next_tag, 0)
        other = next((tag + step) & 0xF for step in (5, 7, 9, 11) if (tag + step) & 0xF not in avoid)
        return link.inner(at, hit_beat(other, 6, [random_outer(rng, 6)]))

    def outer_beats(b, at, sizes, tag):
        """Outer beats of bin b, one an edge; the last one's hits pass the eighth slot."""
        beats = [link.outer(at + step, hit_beat(tag, b, [random_outer(rng, b) for _ in range(size)]))
                 for step, size in enumerate(sizes)]
        return beats[-1]

    def configure(at, count, tag):
        beats = [link.inner(at + step, config_beat(tag, same)) for step in range(count)]
        return beats[-1]

    def filled(x, tag, name):
        """A dropped beat, dropped hits and a fifth configuration beat in one crossing."""
        expect(name + ": beat before", ERR_BEAT, malformed(x + 12, tag), False)
        expect(name + ": hits before", ERR_HITS, outer_beats(2, x + 13, [6, 3], tag), False)
        expect(name + ": configuration before", ERR_CONFIG, configure(x + 12, 5, tag), False)

    # ------------------------------------------------------------------------
    # Flags before alignment
    # ------------------------------------------------------------------------

    # A transfer in the first cycle after the reset ends is dropped, the
    # block not yet aligned, and so is the beat at the aligning strobe.
    link.reset(edge, 4)
    expect("start: not aligned", ERR_BEAT, link.outer(edge + 4, hit_beat(0, 6, [random_outer(rng, 6)])),
           False, edge + 5)
    link.inner(edge + 6, config_beat(0, same))
    link.orbit(edge + 9)
    edge += 13
    link.strobe(edge)
    firsts.append(edge)
    expect("start: beat at the aligning strobe", ERR_BEAT,
           link.outer(edge, hit_beat(0, 6, [random_outer(rng, 6)])), False, edge)
    link.configure(edge + 1, config_writes(config))
    link.send(edge + 1, *build_load(rng, defaults, 8, 6, outer_total=20, bins=load_bins))
    settle()

    # ------------------------------------------------------------------------
    # Events before, at and after the orbit reset
    # ------------------------------------------------------------------------

    # beats and configuration beats at the strobe, each kind after it
    crossing()
    x, tag = edge, link.tag
    filled(x, tag, "at")
    c = orbit_reset()
    expect("at: beat", ERR_BEAT, malformed(c, tag), False, c)
    expect("at: configuration", ERR_CONFIG, link.inner(c, config_beat(tag, same)), False, c)
    load(c + 1)
    expect("at: beat after", ERR_BEAT, malformed(c + 12, link.tag), True)
    expect("at: configuration after", ERR_CONFIG, link.inner(c + 12, config_beat(link.tag, same)), True)
    expect("at: hits after", ERR_HITS, outer_beats(3, c + 13, [6, 3], link.tag), True)
    settle()

    # hits dropped at the strobe and the edge before it, beats too
    crossing()
    x, tag = edge, link.tag
    expect("hits at: hits before", ERR_HITS, outer_beats(1, x + 12, [6, 3], tag), False)
    c = orbit_reset()
    expect("hits at: hits at the edge before", ERR_HITS, outer_beats(1, c - 1, [1], tag), False, c - 1)
    expect("hits at: hits", ERR_HITS, outer_beats(1, c, [1], tag), False, c)
    expect("hits at: beat at the edge before", ERR_BEAT, wrong_tag(c - 1, tag), False, c - 1)
    expect("hits at: beat", ERR_BEAT, wrong_tag(c, tag), False, c)
    load(c + 1)
    settle()

    # Hits and a configuration beat dropped at the first and second edges
    # after the strobe. A beat of BCID 0 held while the orbit reset is
    # pending fills most of a bin of the new crossing, and the crossing
    # before leaves four configuration beats waiting.
    for later in (1, 2):
        name = "%d after" % later
        crossing()
        x, tag = edge, link.tag
        filled(x, tag, name)
        c = orbit_reset(lead=10)
        sizes = [6, 3] if later == 1 else [5, 3, 1]
        link.outer(c - 6, hit_beat(0, 4, [random_outer(rng, 4) for _ in range(sizes[0])]))
        expect(name + ": hits", ERR_HITS, outer_beats(4, c + 1, sizes[1:], 0), True, c + later)
        expect(name + ": configuration", ERR_CONFIG, link.inner(c + later, config_beat(0, same)),
               True, c + later)
        load(c + 4)
        settle()

    # A beat dropped at the first and second edges after the strobe. The
    # orbit reset is sampled at its strobe edge.
    for later in (1, 2):
        name = "beat %d after" % later
        crossing()
        x, tag = edge, link.tag
        filled(x, tag, name)
        c = orbit_reset(lead=0)
        expect(name + ": beat", ERR_BEAT, malformed(c + later, 0), True, c + later)
        load(c + 4)
        settle()

    # ------------------------------------------------------------------------
    # Held beats, and two orbit resets in a row
    # ------------------------------------------------------------------------

    # A beat held for the next crossing loses it to an orbit reset, sampled
    # while the beat waits or at the strobe edge, and is dropped there.
    for lead in (4, 0):
        name = "held, orbit reset %d edges before" % lead
        crossing()
        x, tag = edge, link.tag
        expect(name + ": beat before", ERR_BEAT, malformed(x + 12, tag), False)
        held = link.inner(x + PERIOD - 8, hit_beat(link.next_tag, 7, [random_outer(rng, 7)]))
        c = orbit_reset(lead=lead)
        expect(name + ": held beat", ERR_BEAT, held, False, c)
        load(c + 1)
        settle()

    # orbit resets at two edges in a row, and a beat dropped at the second
    crossing()
    x, tag = edge, link.tag
    expect("in a row: beat before", ERR_BEAT, malformed(x + 12, tag), False)
    c = orbit_reset()
    link.orbit(c + 1)
    link.strobe(c + 1)
    edge = c + 1
    expect("in a row: beat at the second", ERR_BEAT, malformed(c + 1, 0), False, c + 1)
    load(c + 3)
    settle()

    # two orbit resets a crossing apart, a beat dropped between them
    crossing()
    c = orbit_reset()
    load(c + 1)
    expect("a crossing apart: beat between", ERR_BEAT, malformed(c + 12, link.tag), False)
    orbit_reset()
    load(edge + 1)
    settle()

    # ------------------------------------------------------------------------
    # Dropped crossings
    # ------------------------------------------------------------------------

    # roi_ready low from a hot crossing on, so that one tile holds its
    # entries until the third swap after it and the engine stops. The three
    # crossings between carry no hits and leave the ring at their swaps.
    # The ring then fills and drops crossings. They open 70 edges apart, so
    # that the ring's timing decides no crossing.
    def stall():
        nonlocal edge
        crossing()
        edge += PERIOD
        link.strobe(edge)
        link.ready(edge + 2, 0)
        link.send(edge + 1, *build_load(rng, config, 24, 192, hot=(6, 8, 24), outer_total=8))
        for _ in range(3):
            edge += PERIOD
            link.strobe(edge)
        for _ in range(9):
            edge += RING_APART
            link.strobe(edge)

    def dropped(name, at, kept):
        expect(name, ERR_RING, at, kept, at)

    stall()
    dropped("ring: before", edge, False)

    # the crossing that the orbit reset opens is dropped, and its flag stays
    edge += RING_APART
    link.orbit(edge - 10)
    link.strobe(edge)
    dropped("ring at: crossing", edge, True)

    # dropped crossings at the first and second edges after the strobe
    edge += RING_APART
    link.orbit(edge - 10)
    link.strobe(edge)
    dropped("ring after: crossing at the strobe", edge, True)
    for later in (1, 2):
        link.strobe(edge + 1)
        edge += 1
        dropped("ring after: crossing %d after" % later, edge, True)

    # orbit resets at two edges in a row, both crossings dropped
    edge += RING_APART
    link.orbit(edge - 10)
    link.strobe(edge)
    link.orbit(edge + 1)
    link.strobe(edge + 1)
    dropped("ring in a row: crossing at the first", edge, False)
    dropped("ring in a row: crossing at the second", edge + 1, True)
    edge += 1 + RING_APART
    link.strobe(edge)
    dropped("ring in a row: crossing after", edge, True)
    link.ready(edge + 20, 1)
    edge += 700

    # the ring has room again, and the earlier drops leave the flag
    c = orbit_reset()
    load(c + 1)
    crossings(1)
    stall()
    dropped("ring: after", edge, True)
    link.ready(edge + 20, 1)
    edge += 700

    # ------------------------------------------------------------------------
    # Resets
    # ------------------------------------------------------------------------

    # rst_n in mid-traffic for two edges, with ROIs in flight. The orbit
    # reset pending before it is cleared, so the next strobe does not align.
    # A beat waits from the reset on and transfers in the first cycle after
    # it, and is dropped, as are beats up to the aligning strobe.
    crossings(3)
    link.orbit(edge + 8)
    reset = edge + 12
    link.reset(reset, 2)
    end = reset + 2
    expect("reset: first transfer", ERR_BEAT,
           link.outer(reset + 1, hit_beat(link.tag, 6, [random_outer(rng, 6)])), False, end + 1)
    link.strobe(end + 4)
    expect("reset: after an orbit reset that the reset cleared", ERR_BEAT,
           link.inner(end + 6, config_beat(link.tag, same)), False, end + 6)
    link.orbit(end + 10)
    edge = end + 13
    link.strobe(edge)
    firsts.append(edge)
    expect("reset: beat at the aligning strobe", ERR_BEAT,
           link.outer(edge, hit_beat(0, 6, [random_outer(rng, 6)])), False, edge)
    link.send(edge + 1, *build_load(rng, defaults, 8, 6, outer_total=20, bins=load_bins))
    link.configure(edge + 3, config_writes(config))
    settle()

    # rst_n for one edge, with the orbit reset and the strobe at the first
    # edge after it, and the first crossing's beats in the next cycle
    crossings(2)
    reset = edge + 10
    link.reset(reset, 1)
    edge = reset + 1
    link.orbit(edge)
    link.strobe(edge)
    firsts.append(edge)
    link.send(edge + 1, *build_load(rng, defaults, 8, 6, outer_total=20, bins=load_bins))
    expect("last reset: beat after", ERR_BEAT, malformed(edge + 14, 0), True)
    crossings(3)

    result = finish(link, expect_drops=True)
    orbit_flags_check(result, situations, firsts)
    return link, result


def orbit_flags_check(result, situations, firsts):
    """The run must hold every situation that it was written for.

    A cause that the flags keep has an orbit reset before it, and no reset
    or orbit reset in the ten edges after it. One that an orbit reset
    clears has that orbit reset within 100 edges after it.
    """
    causes = set((bit, edge) for bit, edge, required in result.flags if required)
    orbits = result.orbit_resets
    resets = sorted(result.stimulus.reset_edges)
    for name, bit, cause, kept, at in situations:
        if bit == ERR_RING:
            edge = cause
        elif cause.outcome == "replaced":
            edge = orbits[bisect.bisect_left(orbits, cause.accept)]
        elif bit == ERR_BEAT:
            edge = cause.accept
        else:
            edge = cause.join
        assert (bit, edge) in causes, "%s: no flag" % name
        assert at is None or edge == at, "%s: at %d, not %d" % (name, edge, at)
        if bit == ERR_RING:
            before = [orbit for orbit in orbits if orbit <= edge]
            after = [orbit for orbit in orbits if orbit > edge]
        else:
            before = [orbit for orbit in orbits if orbit < edge]
            after = [orbit for orbit in orbits if orbit >= edge]
        reset = next((item for item in resets if item > edge), edge + 10000)
        if kept:
            assert before and not any(before[-1] < item < edge for item in resets), \
                "%s: no orbit reset before it" % name
            assert not after or after[0] > edge + 10, "%s: cleared" % name
            assert reset > edge + 10, "%s: reset" % name
        else:
            assert after and after[0] <= edge + 100 and after[0] < reset, "%s: not cleared" % name
    for first in firsts:
        crossing = next(item for item in result.crossings if item.open_edge == first)
        assert first in orbits, "crossing at %d: not aligned there" % first
        assert crossing.outcome == KEEP and crossing.rois, "crossing at %d: no ROIs required" % first


# ----------------------------------------------------------------------------
# Random traffic
# ----------------------------------------------------------------------------

def random_mask_config(rng):
    config = random_config(rng, time_tol=rng.randrange(1, 9), angle_tol=rng.randrange(60, 1500))
    for b in range(BINS):
        if rng.random() < 0.3:
            config.mask[b] = rng.randrange(16)
    return config


def random_load(rng, config):
    for _ in range(20):
        inner_count = rng.randrange(0, 25)
        pairs = rng.randrange(0, min(inner_count * 2, 24) + 1) if inner_count else 0
        outer_total = rng.randrange(pairs, max(pairs, 48) + 1)
        try:
            return build_load(rng, config, inner_count, pairs, outer_total=outer_total)
        except RuntimeError:
            continue
    return empty_outer(), []


def run_random(seed):
    link = Link("random_%d" % seed, 900 + seed)
    rng = link.rng
    config = random_mask_config(rng)
    current = Config()
    edge = link.start()
    link.configure(edge + 1, config_diff(current, config))
    current = config.copy()
    last_config = 0
    pending_early = None

    def crossing_words(tag=None):
        outer, inner = random_load(rng, config)
        splits = {}
        for b in range(BINS):
            count = len(outer[b])
            if count > BEAT_HITS or (count and rng.random() < 0.3):
                cut = rng.randrange(max(0, count - BEAT_HITS), min(count, BEAT_HITS) + 1)
                splits[b] = [cut, count - cut]

        # a bin filled to eight, or past it, with its eighth hit paired
        if rng.random() < 0.4:
            overfill(rng, config, outer, inner, rng.choice([8, 9, 9, 10, 12]), splits)

        # an inner hit next to the zero hits that empty slots carry
        if rng.random() < 0.3 and len(inner) < INNER_MAX:
            probe = Hit(rng.randrange(config.angle_tol // 2 + 1), rng.randrange(-900, 900),
                        rng.randrange(config.time_tol // 2 + 1))
            inner.insert(rng.randrange(len(inner) + 1), (rng.randrange(BINS), probe))
        return link.words(outer, inner, tag=tag, outer_splits=splits, filler=rng.random() < 0.5,
                          interleave=rng.random() < 0.5)

    for k in range(20):
        period = rng.choice([28, 28, 30, 34, 40, 48])
        strobe = edge + period
        if pending_early is not None:
            outer_words, inner_words = pending_early
            offset = 1 + len(outer_words)
            outer_words = []
        else:
            outer_words, inner_words = crossing_words()
            offset = 1
        for word in outer_words:
            link.outer(edge + 1, word)
        for word in inner_words:
            link.inner(edge + 1, word)
        pending_early = None
        busy = offset + max(len(outer_words), len(inner_words)) + 2

        # occasional faults, configuration changes and early beats
        roll = rng.random()
        if roll < 0.12 and busy < period - 4:
            kind = rng.choice([0x3, 0x9, 0xF])
            link.outer(edge + busy, hit_beat(link.tag, rng.randrange(16), [random_outer(rng, 0)], kind=kind))
            busy += 1
        elif roll < 0.20 and busy < period - 4:
            link.inner(edge + busy, hit_beat(link.tag + rng.choice([2, 5, 15]), rng.randrange(16),
                                             [random_outer(rng, 0)]))
            busy += 1
        elif roll < 0.30 and k - last_config >= 5 and busy < period - 4:
            update = random_mask_config(rng)
            writes = config_diff(config, update)
            rng.shuffle(writes)
            writes = writes[:rng.randrange(1, 11)]
            link.inner(edge + busy, config_beat(link.tag, writes))
            for address, data in writes:
                config.write(address, data)
            last_config = k
            busy += 1
        if rng.random() < 0.25 and busy < period - 6:
            extra = [random_outer(rng, 0) for _ in range(rng.randrange(1, 7))]
            b = rng.randrange(16)
            link.outer(edge + busy + 1, hit_beat(link.tag, b, extra))
        elif rng.random() < 0.15 and busy < period - 8 and k < 19:
            pending_early = crossing_words(tag=link.next_tag)
            for word in pending_early[0]:
                link.outer(edge + busy + 2, word)
        if rng.random() < 0.2:
            stall_bursts(link, edge, strobe, rng.randrange(2, 12), 6)
        if rng.random() < 0.1:
            link.ready(edge + 2, 0)
            link.ready(edge + 2 + rng.randrange(20, 50), 1)
        edge = strobe
        link.strobe(edge)
    for _ in range(2):
        edge += PERIOD
        link.strobe(edge)
    return link, finish(link)


RUNS = {
    "workload": run_workload,
    "stalls": run_stalls,
    "ring": run_ring,
    "config": run_config,
    "errors": run_errors,
    "early": run_early,
    "resets": run_resets,
    "edges": run_edges,
    "zedge": run_zedge,
    "orbit_flags": run_orbit_flags,
    "random_1": lambda: run_random(1),
    "random_2": lambda: run_random(2),
    "random_3": lambda: run_random(3),
    "burst": run_burst,
    "queue_banks": run_queue_banks,
    "queue_resets": run_queue_resets,
    "queue_config": run_queue_config,
    "queue_stalls": run_queue_stalls,
    "queue_rate": run_queue_rate,
    "burst_tile": run_burst_tile,
    "spaced30": run_spaced30,
    "config_late": run_config_late,
    "config_full": run_config_full,
    "config_guard": run_config_guard,
    "config_held": run_config_held,
}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench's case files.")
    parser.add_argument("runs", nargs="*", help="runs to write, all by default")
    parser.add_argument("--out", help="folder of the case files, tests/cases by default")
    arguments = parser.parse_args()
    for name in arguments.runs:
        if name not in RUNS:
            parser.error("no run %s, only %s" % (name, " ".join(RUNS)))
    directory = arguments.out or os.path.join(
        os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
    os.makedirs(directory, exist_ok=True)
    names = arguments.runs or list(RUNS)
    for name in names:
        link, result = RUNS[name]()
        write_cases(directory, link.stimulus.name, link, result)
        print(summary(link.stimulus.name, result))


if __name__ == "__main__":
    main()
