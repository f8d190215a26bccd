#!/usr/bin/env python3
# ============================================================================
# roi_model.py    Bit-exact reference model of Malabo-ROI
# ============================================================================

import copy

BINS = 16
SLOTS = 8
BEAT_HITS = 6
RING = 8
INNER_MAX = 24
BCID_LAST = 3563
LAYERS = 4
QUEUE_DEPTH = 4
SLOT_BANKS = 4
Z_MIN = -2048
Z_MAX = 2047

KIND_HITS = 0xA
KIND_CONFIG = 0xC

OUTER = 0
INNER = 1
STREAMS = (OUTER, INNER)

# crossing outcomes
KEEP = 0
DROP = 1
EITHER = 2
CUT = 3
LOST = 4

# error flag bits
ERR_BEAT = 0
ERR_RING = 1
ERR_HITS = 2
ERR_CONFIG = 3


class Ambiguous(Exception):
    """Stimulus whose outcome the specification leaves open."""


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def round_half_up(product):
    return (product + 2048) >> 12


def saturate(value):
    return max(-2048, min(2047, value))


def delta_phi(outer_phi, inner_phi):
    return signed(outer_phi - inner_phi, 16)


def next_bcid(bcid, orbit_reset):
    """BCID of the crossing after bcid; it wraps after the orbit's last crossing."""
    if orbit_reset or bcid == BCID_LAST:
        return 0
    return bcid + 1


# ----------------------------------------------------------------------------
# Hits and beats
# ----------------------------------------------------------------------------

class Hit:
    __slots__ = ("phi", "z", "time", "flags", "tag")

    def __init__(self, phi, z, time, flags=0, tag=0):
        self.phi = phi & 0xFFFF
        self.z = signed(z, 12)
        self.time = time & 0x3F
        self.flags = flags & 0x3
        self.tag = tag & 0xF

    def link_word(self):
        return (self.phi
                | (self.z & 0xFFF) << 16
                | self.time << 28
                | self.tag << 34
                | self.flags << 38)

    @staticmethod
    def from_link(word):
        return Hit(word & 0xFFFF, (word >> 16) & 0xFFF, (word >> 28) & 0x3F,
                   (word >> 38) & 0x3, (word >> 34) & 0xF)

    def __repr__(self):
        return "Hit(phi=%d z=%d t=%d f=%d)" % (self.phi, self.z, self.time, self.flags)


def header(kind, tag, bin_number, count):
    return ((kind & 0xF) << 12 | (tag & 0xF) << 8 | (bin_number & 0xF) << 4
            | (count & 0xF)) << 240


def hit_beat(tag, bin_number, hits, count=None, kind=KIND_HITS, filler=0):
    """A hit beat; fields at and above count may carry filler hits."""
    if len(hits) > BEAT_HITS:
        raise ValueError("%d hits do not fit one beat" % len(hits))
    if count is None:
        count = len(hits)
    word = header(kind, tag, bin_number, count)
    for k, hit in enumerate(hits):
        word |= hit.link_word() << (40 * k)
    for k in range(len(hits), BEAT_HITS):
        word |= (filler & ((1 << 40) - 1)) << (40 * k)
    return word


def config_beat(tag, writes, count=None, bin_number=0, filler=0):
    if count is None:
        count = len(writes)
    word = header(KIND_CONFIG, tag, bin_number, count)
    for k, (address, data) in enumerate(writes):
        word |= ((address & 0xFF) << 16 | (data & 0xFFFF)) << (24 * k)
    for k in range(len(writes), 10):
        word |= (filler & 0xFFFFFF) << (24 * k)
    return word


def beat_fields(word):
    top = word >> 240
    return (top >> 12) & 0xF, (top >> 8) & 0xF, (top >> 4) & 0xF, top & 0xF


def beat_hits(word):
    kind, tag, bin_number, count = beat_fields(word)
    return [Hit.from_link(word >> (40 * k)) for k in range(count)]


def beat_writes(word):
    kind, tag, bin_number, count = beat_fields(word)
    writes = []
    for k in range(count):
        field = (word >> (24 * k)) & 0xFFFFFF
        writes.append((field >> 16, field & 0xFFFF))
    return writes


def malformed(word, stream):
    kind, tag, bin_number, count = beat_fields(word)
    if kind == KIND_HITS:
        return count > BEAT_HITS
    if kind == KIND_CONFIG:
        return stream == OUTER or count > 10
    return True


# ----------------------------------------------------------------------------
# Configuration registers
# ----------------------------------------------------------------------------

class Config:
    def __init__(self):
        self.coef_phi = [0] * LAYERS
        self.coef_z = [0] * LAYERS
        self.half_phi = [0] * LAYERS
        self.half_z = [0] * LAYERS
        self.time_tol = 0
        self.angle_tol = 0
        self.mask = [0xF] * BINS

    def write(self, address, data):
        address &= 0xFF
        data &= 0xFFFF
        if address < 0x08:
            layer = address >> 1
            if address & 1:
                self.coef_z[layer] = signed(data, 14)
            else:
                self.coef_phi[layer] = signed(data, 14)
        elif address < 0x10:
            layer = (address - 0x08) >> 1
            if address & 1:
                self.half_z[layer] = data & 0x7FF
            else:
                self.half_phi[layer] = data & 0xFFF
        elif address == 0x10:
            self.time_tol = data & 0x3F
        elif address == 0x11:
            self.angle_tol = data & 0xFFF
        elif 0x20 <= address < 0x30:
            self.mask[address - 0x20] = data & 0xF

    def apply(self, writes):
        for address, data in writes:
            self.write(address, data)

    def copy(self):
        return copy.deepcopy(self)


# ----------------------------------------------------------------------------
# Pairing, windows and the ROI word
# ----------------------------------------------------------------------------

def paired(config, outer_bin, outer, inner_bin, inner):
    outer_mask = config.mask[outer_bin]
    if not outer_mask & 1:
        return False
    if not config.mask[inner_bin] & 2:
        return False
    offset = inner_bin - outer_bin
    if offset == -1:
        if not (outer_mask & 4 and outer_bin > 0):
            return False
    elif offset == 1:
        if not (outer_mask & 8 and outer_bin < 15):
            return False
    elif offset != 0:
        return False
    if abs(outer.time - inner.time) > config.time_tol:
        return False
    return abs(delta_phi(outer.phi, inner.phi)) <= config.angle_tol


def windows(config, outer, inner):
    d_phi = delta_phi(outer.phi, inner.phi)
    d_z = outer.z - inner.z
    result = []
    for layer in range(LAYERS):
        phi_centre = (inner.phi + round_half_up(config.coef_phi[layer] * d_phi)) & 0xFFFF
        phi_low = (phi_centre - config.half_phi[layer]) & 0xFFFF
        phi_high = (phi_centre + config.half_phi[layer]) & 0xFFFF
        z_centre = saturate(inner.z + round_half_up(config.coef_z[layer] * d_z))
        z_low = saturate(z_centre - config.half_z[layer])
        z_high = saturate(z_centre + config.half_z[layer])
        result.append((phi_low, phi_high, z_low, z_high))
    return result


def roi_word(config, bcid, outer_bin, slot, outer, inner_bin, index, inner):
    word = 0
    z_edge = 0
    for layer, (phi_low, phi_high, z_low, z_high) in enumerate(windows(config, outer, inner)):
        field = (phi_low
                 | phi_high << 16
                 | (z_low & 0xFFF) << 32
                 | (z_high & 0xFFF) << 44)
        word |= field << (56 * layer)
        if z_low == Z_MIN or z_high == Z_MAX:
            z_edge = 1
    word |= (bcid & 0xFFF) << 224
    word |= (outer_bin & 0xF) << 236
    word |= ((inner_bin - outer_bin) & 0x3) << 240
    word |= (slot & 0x7) << 242
    word |= (index & 0x1F) << 245
    word |= (outer.flags & 0x3) << 250
    word |= (inner.flags & 0x3) << 252
    word |= z_edge << 254
    return word


def crossing_rois(config, bcid, outer_slots, inner_hits):
    """ROIs of one crossing in broadcast order: (tile, index, slot, word)."""
    rois = []
    for index, (inner_bin, inner) in enumerate(inner_hits):
        for outer_bin in (inner_bin - 1, inner_bin, inner_bin + 1):
            if not 0 <= outer_bin < BINS:
                continue
            for slot, outer in enumerate(outer_slots[outer_bin]):
                if paired(config, outer_bin, outer, inner_bin, inner):
                    rois.append((outer_bin, index, slot,
                                 roi_word(config, bcid, outer_bin, slot, outer,
                                          inner_bin, index, inner)))
    rois.sort(key=lambda roi: (roi[1], roi[0], roi[2]))
    return rois


# ----------------------------------------------------------------------------
# Stimulus at the ports
# ----------------------------------------------------------------------------

class Beat:
    __slots__ = ("stream", "offer", "word", "accept", "outcome", "crossing", "join")

    def __init__(self, stream, offer, word):
        self.stream = stream
        self.offer = offer
        self.word = word
        self.accept = None
        self.outcome = None
        self.crossing = None
        self.join = None


class Stimulus:
    """Inputs edge by edge; edge 1 is the first rising edge."""

    def __init__(self, name):
        self.name = name
        self.reset_edges = set()
        self.strobe_edges = set()
        self.orbit_edges = set()
        self.roi_ready = {1: 1}
        self.beats = {OUTER: [], INNER: []}
        self.end = 0
        self.marks = []

    def reset(self, first, count):
        for edge in range(first, first + count):
            self.reset_edges.add(edge)

    def strobe(self, edge):
        self.strobe_edges.add(edge)

    def orbit(self, edge):
        self.orbit_edges.add(edge)

    def ready(self, edge, level):
        self.roi_ready[edge] = level

    def beat(self, stream, offer, word):
        """Beats of a stream are offered in order of their offer edges."""
        beat = Beat(stream, offer, word)
        queue = self.beats[stream]
        position = len(queue)
        while position > 0 and queue[position - 1].offer > offer:
            position -= 1
        queue.insert(position, beat)
        return beat

    def roi_ready_at(self, last):
        level = 1
        levels = [1] * (last + 2)
        for edge in range(1, last + 2):
            level = self.roi_ready.get(edge, level)
            levels[edge] = level
        return levels


# ----------------------------------------------------------------------------
# Crossings as the intake sees them
# ----------------------------------------------------------------------------

class Crossing:
    def __init__(self, seq, bcid, open_edge, epoch):
        self.seq = seq
        self.bcid = bcid
        self.open_edge = open_edge
        self.close_edge = None
        self.epoch = epoch
        self.reset_edge = None
        self.outer = [[] for _ in range(BINS)]
        self.inner = []
        self.outer_overflow = []
        self.inner_overflow = []
        self.configs = []
        self.outcome = KEEP
        self.rois = []
        self.config = None


class ConfigEntry:
    __slots__ = ("writes", "join", "dropped", "beat")

    def __init__(self, writes, join, beat):
        self.writes = writes
        self.join = join
        self.dropped = False
        self.beat = beat


# ----------------------------------------------------------------------------
# Intake, edge by edge
# ----------------------------------------------------------------------------

class Result:
    def __init__(self, stimulus):
        self.stimulus = stimulus
        self.crossings = []
        self.ready = {OUTER: {}, INNER: {}}
        self.beat_drops = []
        self.first_reset = None
        self.orbit_resets = []
        self.flags = []
        self.estimate = {}


def simulate_intake(stimulus):
    result = Result(stimulus)
    ready = {OUTER: None, INNER: None}
    hold = {OUTER: None, INNER: None}
    position = {OUTER: 0, INNER: 0}
    bcid = 0
    aligned = False
    pending = False
    open_crossing = None
    epoch = 0
    crossings = result.crossings

    def join(beat, crossing, edge):
        beat.crossing = crossing
        beat.join = edge
        kind, tag, bin_number, count = beat_fields(beat.word)
        if kind == KIND_CONFIG:
            crossing.configs.append(ConfigEntry(beat_writes(beat.word), edge, beat))
            return
        for hit in beat_hits(beat.word):
            if beat.stream == OUTER:
                if len(crossing.outer[bin_number]) < SLOTS:
                    crossing.outer[bin_number].append(hit)
                else:
                    crossing.outer_overflow.append((edge, bin_number, hit))
            else:
                if len(crossing.inner) < INNER_MAX:
                    crossing.inner.append((bin_number, hit))
                else:
                    crossing.inner_overflow.append((edge, bin_number, hit))

    for edge in range(1, stimulus.end + 1):
        for stream in STREAMS:
            result.ready[stream][edge] = ready[stream]
        offered = {}
        for stream in STREAMS:
            queue = stimulus.beats[stream]
            if position[stream] < len(queue) and queue[position[stream]].offer <= edge:
                offered[stream] = queue[position[stream]]
        port_reset = edge in stimulus.reset_edges

        # The design registers rst_n, so its registers reset at the edge after
        # each reset edge. Only the two ready outputs follow rst_n at once. A
        # strobe or orbit reset sampled at the first edge after a reset still
        # takes effect, and no beat can arrive at that edge.
        if edge - 1 in stimulus.reset_edges:
            if open_crossing is not None:
                open_crossing.outcome = LOST
                open_crossing.reset_edge = edge - 1
            for crossing in crossings:
                if crossing.reset_edge is None:
                    crossing.reset_edge = edge - 1
            open_crossing = None
            bcid = 0
            aligned = False
            pending = False
            hold = {OUTER: None, INNER: None}
            epoch += 1
            if port_reset:
                ready = {OUTER: 0, INNER: 0}
                continue

        # first reset edge: the block still runs, and both readies fall
        if port_reset:
            for stream, beat in offered.items():
                if ready[stream]:
                    raise Ambiguous("%s: beat offered at reset edge %d" % (stimulus.name, edge))
            if result.first_reset is None:
                result.first_reset = edge

        strobe = edge in stimulus.strobe_edges
        orbit = edge in stimulus.orbit_edges
        new_bcid = next_bcid(bcid, pending or orbit)
        next_tag = new_bcid & 0xF

        # accepted beats
        joins_at_strobe = []
        for stream in STREAMS:
            beat = offered.get(stream)
            if beat is None or ready[stream] is None or not ready[stream]:
                continue
            position[stream] += 1
            beat.accept = edge
            kind, tag, bin_number, count = beat_fields(beat.word)
            if malformed(beat.word, stream):
                beat.outcome = "malformed"
                result.beat_drops.append(edge)
                continue
            if not aligned:
                beat.outcome = "unaligned"
                result.beat_drops.append(edge)
                continue
            if tag == bcid & 0xF and tag == next_tag:
                raise Ambiguous("%s: open and next tag equal at %d" % (stimulus.name, edge))
            if tag == bcid & 0xF:
                beat.outcome = "open"
                join(beat, open_crossing, edge)
            elif tag == next_tag:
                if strobe:
                    beat.outcome = "at strobe"
                    joins_at_strobe.append(beat)
                else:
                    beat.outcome = "held"
                    hold[stream] = beat
            else:
                beat.outcome = "wrong tag"
                result.beat_drops.append(edge)

        # strobe and orbit reset
        if strobe and (aligned or pending or orbit):
            if open_crossing is not None:
                open_crossing.close_edge = edge
            if (pending or orbit) and not port_reset:
                result.orbit_resets.append(edge)
            bcid = new_bcid
            aligned = True
            pending = False
            open_crossing = Crossing(len(crossings), bcid, edge, epoch)
            crossings.append(open_crossing)
            for stream in STREAMS:
                beat = hold[stream]
                if beat is not None:
                    # an orbit reset sampled after the beat was held took
                    # its crossing's place
                    kind, tag, bin_number, count = beat_fields(beat.word)
                    if tag != bcid & 0xF:
                        beat.outcome = "replaced"
                        result.beat_drops.append(edge)
                    else:
                        join(beat, open_crossing, edge)
                    hold[stream] = None
            for beat in joins_at_strobe:
                join(beat, open_crossing, edge)
        elif strobe and joins_at_strobe:
            raise Ambiguous("%s: next-tag beat at an unaligned strobe" % stimulus.name)
        elif orbit:
            pending = True

        for stream in STREAMS:
            ready[stream] = 0 if hold[stream] is not None or port_reset else 1

    return result


# ----------------------------------------------------------------------------
# ROIs with the configuration in force
# ----------------------------------------------------------------------------

def assign_configs(result):
    """Drop fifth waiting beats and compute each crossing's configuration."""
    config = Config()
    epoch = None
    for crossing in result.crossings:
        if crossing.epoch != epoch:
            config = Config()
            epoch = crossing.epoch
        crossing.config = config.copy()
        waiting = 0
        for entry in crossing.configs:
            if entry.dropped or waiting >= QUEUE_DEPTH:
                entry.dropped = True
                continue
            waiting += 1
        if crossing.outcome == KEEP:
            for entry in crossing.configs:
                if not entry.dropped:
                    config.apply(entry.writes)


def compute_rois(result):
    for crossing in result.crossings:
        crossing.rois = crossing_rois(crossing.config, crossing.bcid,
                                      crossing.outer, crossing.inner)


# ----------------------------------------------------------------------------
# Engine estimate
# ----------------------------------------------------------------------------
# Which crossing the ring drops, when a crossing's ROIs have left and when a
# queued configuration beat is applied all depend on the pipeline's timing,
# which the specification bounds but does not fix. The estimate below follows
# the schedule of the specification with two sets of timing, one quick and one
# slow; outcomes on which both agree are taken as certain. A match-queue
# entry holds one inner hit's matches in a tile, and the threshold counts
# entries, as the match queue of 32 entries with its threshold of 30 does.
# A tile also stalls while its oldest entry belongs to the crossing that
# was swapped in SLOT_BANKS - 1 swaps ago, whose slot bank the next swap
# would overwrite.
#
# Configuration (Malabo-ROI specification, section 3.1): the beats that are
# due before a swap are applied together, each beat's writes in turn. Such a
# run holds the sequencer for its writes plus two cycles, a beat without
# writes for one cycle, and one cycle more when its last write is a bin
# mask; the slow timing adds that cycle for any mask write and takes at
# least config_cycles a beat, above the 13 cycles that the design can take
# for a beat (20 as before, which also keeps the end edge of every earlier
# run, taken from the slow estimate). The run starts a new generation, so it
# waits until every tile has taken the generation before it: until no match
# queued ahead of that generation's first write is left in a tile's queue
# (with copy_flight, also before its FIFO), then copy_delay edges for the
# copies, the idle flags and their AND, and at least generation_gap edges
# after that generation's last write. The design starts the next generation
# 10 edges after the last write at the soonest, and 7 edges after the last
# earlier match leaves the queue. A beat no longer waits for the tiles to
# drain.

FAST = dict(broadcast_delay=22, crossing_cycles=17, extra_cycles=1,
            config_cycles=0, config_extra=2, mask_extra=0, generation_gap=10,
            copy_delay=7, copy_flight=False, threshold=31, fifo=9, back_latency=3,
            merge_latency=2, out_queue=5, tile_delay=1)
SLOW = dict(broadcast_delay=26, crossing_cycles=20, extra_cycles=4,
            config_cycles=20, config_extra=2, mask_extra=1, generation_gap=12,
            copy_delay=6, copy_flight=True, threshold=29, fifo=7, back_latency=6,
            merge_latency=4, out_queue=3, tile_delay=3)


class CrossingEstimate:
    __slots__ = ("kept", "start", "finish", "port_done", "applied")

    def __init__(self):
        self.kept = True
        self.start = None
        self.finish = None
        self.port_done = None
        self.applied = None


def estimate(result, timing, last_edge):
    stimulus = result.stimulus
    roi_ready = stimulus.roi_ready_at(last_edge)
    estimates = {crossing.seq: CrossingEstimate() for crossing in result.crossings}
    opening = {crossing.open_edge: crossing for crossing in result.crossings}
    by_seq = result.crossings

    ring = []
    waiting = []
    engine_ready = 0
    current = None
    broadcast = []
    tiles_queue = [[] for _ in range(BINS)]
    tiles_arrival = []
    tiles_flight = [[] for _ in range(BINS)]
    tiles_fifo = [[] for _ in range(BINS)]
    full = [False] * BINS
    stall = False
    merge_flight = []
    out_queue = []
    grant = 0
    pending_configs = []
    config_busy = 0
    swaps = 0
    # the generation last applied: matches of crossings before its mark are
    # earlier, its last write, and the edge at which every tile had taken it
    generation_mark = None
    generation_write = None
    generation_taken = None

    def generation_current():
        """No match of a crossing before the mark is left in a tile's queue."""
        if any(item[2] < generation_mark for item in tiles_arrival):
            return False
        if any(item[0] < generation_mark for queue in tiles_queue for item in queue):
            return False
        return not (timing["copy_flight"]
                    and any(item[1] < generation_mark for flight in tiles_flight for item in flight))

    for edge in range(1, last_edge + 1):
        if edge in stimulus.reset_edges or edge - 1 in stimulus.reset_edges:
            ring = []
            waiting = []
            current = None
            broadcast = []
            tiles_queue = [[] for _ in range(BINS)]
            tiles_arrival = []
            tiles_flight = [[] for _ in range(BINS)]
            tiles_fifo = [[] for _ in range(BINS)]
            full = [False] * BINS
            stall = False
            merge_flight = []
            out_queue = []
            pending_configs = []
            config_busy = 0
            swaps = 0
            generation_mark = None
            generation_write = None
            generation_taken = None
            # a strobe at the first edge after a reset still opens a crossing
            if edge in stimulus.reset_edges or edge not in opening:
                continue

        # opening and ring test
        crossing = opening.get(edge)
        if crossing is not None:
            if len(ring) >= RING:
                estimates[crossing.seq].kept = False
            else:
                ring.append(crossing)
                waiting.append(crossing)

        # port
        if roi_ready[edge] and out_queue:
            seq = out_queue.pop(0)
            estimates[seq].port_done = edge

        # merge
        arrived = [item for item in merge_flight if item[0] <= edge]
        merge_flight = [item for item in merge_flight if item[0] > edge]
        for item in arrived:
            out_queue.append(item[1])
        if len(out_queue) + len(merge_flight) < timing["out_queue"] + timing["merge_latency"]:
            for step in range(BINS):
                tile = (grant + step) % BINS
                if tiles_fifo[tile]:
                    merge_flight.append((edge + timing["merge_latency"], tiles_fifo[tile].pop(0)))
                    grant = tile + 1
                    break

        # tile back parts
        landed = [item for item in tiles_arrival if item[0] <= edge]
        tiles_arrival = [item for item in tiles_arrival if item[0] > edge]
        for when, tile, seq, count, swap in landed:
            tiles_queue[tile].append([seq, count, swap])
        for tile in range(BINS):
            done = [item for item in tiles_flight[tile] if item[0] <= edge]
            tiles_flight[tile] = [item for item in tiles_flight[tile] if item[0] > edge]
            for item in done:
                tiles_fifo[tile].append(item[1])
            room = timing["fifo"] - len(tiles_fifo[tile]) - len(tiles_flight[tile])
            if tiles_queue[tile] and room > 0:
                head = tiles_queue[tile][0]
                tiles_flight[tile].append((edge + timing["back_latency"], head[0]))
                head[1] -= 1
                if head[1] == 0:
                    tiles_queue[tile].pop(0)
        if generation_mark is not None and generation_taken is None and generation_current():
            generation_taken = edge
        stall_now = stall
        stall = any(full)
        full = [len(queue) >= timing["threshold"]
                or (len(queue) > 0 and swaps - queue[0][2] >= SLOT_BANKS - 1)
                for queue in tiles_queue]

        # sequencer
        if stall_now:
            continue
        if config_busy:
            config_busy -= 1
            continue
        if current is not None and broadcast:
            matches, seq = broadcast.pop(0)
            for tile, count in matches:
                tiles_arrival.append((edge + timing["tile_delay"], tile, seq, count, swaps))
            if not broadcast:
                estimates[seq].finish = edge
                if current in ring:
                    ring.remove(current)
                current = None
            continue
        if current is None and waiting:
            candidate = waiting[0]
            if candidate.close_edge is None or edge < candidate.close_edge + timing["broadcast_delay"]:
                continue
            if edge < engine_ready:
                continue
            earlier = [entry for entry in pending_configs if entry[0] < candidate.seq]
            if earlier:
                if generation_mark is not None and (
                        generation_taken is None
                        or edge < generation_taken + timing["copy_delay"]
                        or edge < generation_write + timing["generation_gap"]):
                    continue
                for entry in earlier:
                    estimates[entry[0]].applied = edge
                pending_configs = [entry for entry in pending_configs if entry[0] >= candidate.seq]
                writes = [write for seq, entry in earlier for write in entry.writes]
                cycles = sum(max(1, len(entry.writes)) for seq, entry in earlier)
                masks = [0x20 <= address < 0x30 for address, data in earlier[-1][1].writes]
                extra = timing["config_extra"]
                if masks and masks[-1]:
                    extra += 1
                elif any(0x20 <= address < 0x30 for address, data in writes):
                    extra += timing["mask_extra"]
                # edges E+1 to E+busy are spent, so the swap can come at E+busy+1
                config_busy = max(cycles + extra - 1, timing["config_cycles"] * len(earlier))
                if writes:
                    generation_mark = candidate.seq
                    generation_write = edge + cycles
                    generation_taken = None
                continue
            waiting.pop(0)
            current = candidate
            swaps += 1
            estimates[candidate.seq].start = edge
            pending_configs.extend((candidate.seq, entry) for entry in candidate.configs
                                   if not entry.dropped)
            hits = []
            for index, (inner_bin, inner) in enumerate(candidate.inner):
                if not candidate.config.mask[inner_bin] & 2:
                    continue
                per_tile = {}
                for tile, roi_index, slot, word in candidate.rois:
                    if roi_index == index:
                        per_tile[tile] = per_tile.get(tile, 0) + 1
                hits.append((sorted(per_tile.items()), candidate.seq))
            engine_ready = edge + max(timing["crossing_cycles"],
                                      len(hits) + timing["extra_cycles"])
            if hits:
                broadcast = hits
            else:
                estimates[candidate.seq].finish = edge
                ring.remove(candidate)
                current = None
    for seq, item in estimates.items():
        if by_seq[seq].rois and item.port_done is None:
            item.port_done = last_edge + 1
    return estimates


# ----------------------------------------------------------------------------
# Outcomes and error flags
# ----------------------------------------------------------------------------

def classify(result, last_edge, expect_drops=False):
    assign_configs(result)
    compute_rois(result)
    quick = estimate(result, FAST, last_edge)
    slow = estimate(result, SLOW, last_edge)
    result.estimate = slow
    crossings = result.crossings

    # ring
    decided = []
    for crossing in crossings:
        if crossing.outcome == LOST:
            decided.append(LOST)
        elif quick[crossing.seq].kept and slow[crossing.seq].kept:
            decided.append(KEEP)
        elif not quick[crossing.seq].kept and not slow[crossing.seq].kept:
            decided.append(DROP)
        else:
            decided.append(EITHER)
    # Crossings open in order, so the neighbours within 60 edges are a
    # sliding range.
    final = []
    low = 0
    high = 0
    for position, outcome in enumerate(decided):
        if outcome == LOST:
            final.append(LOST)
            continue
        opened = crossings[position].open_edge
        while crossings[low].open_edge < opened - 60:
            low += 1
        while high < len(crossings) and crossings[high].open_edge <= opened + 60:
            high += 1
        near = [decided[other] for other in range(low, high) if decided[other] != LOST]
        final.append(outcome if all(item == outcome for item in near) else EITHER)
    for crossing, outcome in zip(crossings, final):
        if crossing.outcome != LOST:
            crossing.outcome = outcome
    # a crossing that the ring may drop stays uncertain when a reset cuts it
    uncertain = set(crossing.seq for crossing in crossings if crossing.outcome == EITHER)
    if not expect_drops:
        for crossing in crossings:
            if crossing.outcome in (DROP, EITHER):
                raise Ambiguous("%s: crossing %d may be dropped by the ring" %
                                (result.stimulus.name, crossing.seq))
    for crossing in crossings:
        if crossing.outcome != KEEP and crossing.configs:
            raise Ambiguous("%s: configuration beat in crossing %d that may be dropped" %
                            (result.stimulus.name, crossing.seq))

    # configuration again, with the ring outcome known
    assign_configs(result)
    compute_rois(result)

    # crossings cut by a reset
    for crossing in crossings:
        if crossing.outcome in (KEEP, EITHER) and crossing.reset_edge is not None:
            done = slow[crossing.seq].port_done
            finish = slow[crossing.seq].finish
            latest = max(value for value in (done, finish, crossing.close_edge or 0)
                         if value is not None)
            if crossing.close_edge is None or latest + 40 > crossing.reset_edge:
                crossing.outcome = CUT

    # Configuration beats and a full queue. A beat waits from its join until
    # a later crossing has been loaded, which cannot be before the next
    # crossing closes. Up to that close an earlier crossing's beat surely
    # waits, and it may still wait until 40 edges after the slow estimate
    # applies it.
    dropped_late = False
    for crossing in crossings:
        own = 0
        for entry in crossing.configs:
            if entry.dropped:
                continue
            earlier = 0
            surely = 0
            for other in crossings[:crossing.seq]:
                if other.epoch != crossing.epoch or other.outcome != KEEP:
                    continue
                applied = slow[other.seq].applied
                close = crossings[other.seq + 1].close_edge
                for item in other.configs:
                    if item.dropped:
                        continue
                    if applied is None or applied + 40 > entry.join:
                        earlier += 1
                        if item.join < entry.join and (close is None or entry.join <= close):
                            surely += 1
            if own + surely >= QUEUE_DEPTH:
                entry.dropped = True
                dropped_late = True
                continue
            if own + earlier >= QUEUE_DEPTH:
                raise Ambiguous("%s: configuration beat at %d may find the queue full" %
                                (result.stimulus.name, entry.join))
            own += 1
    if dropped_late:
        assign_configs(result)
        compute_rois(result)

    # error flags: (bit, edge, required)
    flags = []
    for edge in result.beat_drops:
        flags.append((ERR_BEAT, edge, True))
    for crossing in crossings:
        if crossing.outcome == DROP:
            flags.append((ERR_RING, crossing.open_edge, True))
        elif crossing.seq in uncertain:
            flags.append((ERR_RING, crossing.open_edge, False))
        elif crossing.outcome == LOST and not (quick[crossing.seq].kept
                                               and slow[crossing.seq].kept):
            # The ring may drop a crossing at its strobe before a reset loses
            # it; the flag then rises unless the reset comes first.
            required = (not quick[crossing.seq].kept and not slow[crossing.seq].kept
                        and crossing.reset_edge > crossing.open_edge + 8)
            flags.append((ERR_RING, crossing.open_edge, required))
        if crossing.outcome in (KEEP, CUT, LOST, EITHER):
            required = crossing.seq not in uncertain
            for edge, bin_number, hit in crossing.outer_overflow + crossing.inner_overflow:
                flags.append((ERR_HITS, edge, required))
            for entry in crossing.configs:
                if entry.dropped:
                    flags.append((ERR_CONFIG, entry.join, required))
    result.flags = sorted(flags, key=lambda flag: (flag[1], flag[0]))
    return result


def expected_rois(crossing):
    if crossing.outcome in (DROP, LOST):
        return []
    return [word for tile, index, slot, word in crossing.rois]


def run_model(stimulus, expect_drops=False):
    result = simulate_intake(stimulus)
    return classify(result, stimulus.end, expect_drops)
