z-range flag in the reference model and the directed zedge run of the case generator

--- a/model/roi_model.py
+++ b/model/roi_model.py
@@ -14,6 +14,8 @@
 LAYERS = 4
 QUEUE_DEPTH = 4
 SLOT_BANKS = 4
+Z_MIN = -2048
+Z_MAX = 2047
 
 KIND_HITS = 0xA
 KIND_CONFIG = 0xC
@@ -243,12 +245,15 @@
 
 def roi_word(config, bcid, outer_bin, slot, outer, inner_bin, index, inner):
     word = 0
+    z_edge = 0
     for layer, (phi_low, phi_high, z_low, z_high) in enumerate(windows(config, outer, inner)):
         field = (phi_low
                  | phi_high << 16
                  | (z_low & 0xFFF) << 32
                  | (z_high & 0xFFF) << 44)
         word |= field << (56 * layer)
+        if z_low == Z_MIN or z_high == Z_MAX:
+            z_edge = 1
     word |= (bcid & 0xFFF) << 224
     word |= (outer_bin & 0xF) << 236
     word |= ((inner_bin - outer_bin) & 0x3) << 240
@@ -256,6 +261,7 @@
     word |= (index & 0x1F) << 245
     word |= (outer.flags & 0x3) << 250
     word |= (inner.flags & 0x3) << 252
+    word |= z_edge << 254
     return word
 
 
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -15,7 +15,7 @@
 from roi_model import (BINS, SLOTS, BEAT_HITS, INNER_MAX, OUTER, INNER, BCID_LAST,
                        KEEP, DROP, EITHER, CUT, LOST, Ambiguous, Config, Hit, Stimulus,
                        config_beat, hit_beat, paired, crossing_rois, run_model, expected_rois,
-                       signed, next_bcid)
+                       signed, next_bcid, round_half_up, saturate)
 
 COMMAND = "python3 model/make_cases.py"
 PERIOD = 28
@@ -2372,6 +2372,348 @@
 
 
 # ----------------------------------------------------------------------------
+# z-range flag
+# ----------------------------------------------------------------------------
+
+Z_LOW = -2048
+Z_HIGH = 2047
+
+# idle schedule (Malabo-ROI interface specification, section 5.5)
+BROADCAST_EDGES = 24
+LATENCY_LIMIT = 13
+
+# z coefficients and half-widths by layer. In each configuration the two
+# layers with the middle coefficients have the two largest half-widths, so
+# that any layer can reach either end of the range while the other three
+# stay inside it.
+ZEDGE_SETTINGS = [
+    ([0x1000, 0x0801, -0x0C00, 0x0155], [37, 600, 40, 500]),
+    ([-0x2000, 0x1800, -0x0400, 0x0555], [40, 9, 500, 560]),
+]
+ZEDGE_KINDS = ("saturated", "exact", "inside")
+
+
+def zedge_config(rng, settings):
+    config = random_config(rng, time_tol=3, angle_tol=300)
+    config.coef_z, config.half_z = list(settings[0]), list(settings[1])
+    return config
+
+
+def z_ends(config, layer, inner_z, outer_z):
+    """Centre before saturation, then the low and high edge before saturation."""
+    centre = inner_z + round_half_up(config.coef_z[layer] * (outer_z - inner_z))
+    half = config.half_z[layer]
+    return centre, saturate(centre) - half, saturate(centre) + half
+
+
+def z_situations(config, layer, inner_z, outer_z):
+    """How the layer's window meets each end of the range, as (side, kind)."""
+    centre, low, high = z_ends(config, layer, inner_z, outer_z)
+    found = []
+    if centre < Z_LOW:
+        found.append(("low", "centre"))
+    elif low < Z_LOW:
+        found.append(("low", "saturated"))
+    elif low == Z_LOW:
+        found.append(("low", "exact"))
+    elif low == Z_LOW + 1:
+        found.append(("low", "inside"))
+    if centre > Z_HIGH:
+        found.append(("high", "centre"))
+    elif high > Z_HIGH:
+        found.append(("high", "saturated"))
+    elif high == Z_HIGH:
+        found.append(("high", "exact"))
+    elif high == Z_HIGH - 1:
+        found.append(("high", "inside"))
+    return found
+
+
+def z_edges(config, inner_z, outer_z):
+    """Layer and side of every window edge at an end of the range."""
+    return set((layer, side) for layer in range(4)
+               for side, kind in z_situations(config, layer, inner_z, outer_z) if kind != "inside")
+
+
+def z_solve(rng, config, want):
+    """Inner and outer z for want = (layer, side, kind).
+
+    The centre that puts the edge where it is asked for is worked back
+    through the rounding to a z difference. Every other window edge of the
+    pair stays inside the range, so the flag has this one cause, or none
+    when the edge is one LSB inside.
+    """
+    layer, side, kind = want
+    half = config.half_z[layer]
+    if side == "low":
+        centres = {"exact": [Z_LOW + half], "inside": [Z_LOW + 1 + half],
+                   "saturated": range(Z_LOW, Z_LOW + half),
+                   "centre": range(Z_LOW - 4096, Z_LOW)}[kind]
+    else:
+        centres = {"exact": [Z_HIGH - half], "inside": [Z_HIGH - 1 - half],
+                   "saturated": range(Z_HIGH - half + 1, Z_HIGH + 1),
+                   "centre": range(Z_HIGH + 1, Z_HIGH + 4097)}[kind]
+    causes = set() if kind == "inside" else {(layer, side)}
+    coefficient = config.coef_z[layer]
+    for _ in range(4000):
+        z = rng.randrange(Z_LOW, Z_HIGH + 1)
+        guess = (rng.choice(centres) - z) * 4096 // coefficient
+        for d_z in range(guess - 2, guess + 3):
+            outer_z = z + d_z
+            if not Z_LOW <= outer_z <= Z_HIGH:
+                continue
+            if ((side, kind) in z_situations(config, layer, z, outer_z)
+                    and z_edges(config, z, outer_z) == causes):
+                return z, outer_z
+    raise RuntimeError("no z pair for %s" % (want,))
+
+
+def zedge_pairs(rng, config, wants):
+    """One pair for each want, each in its own bin and no two in neighbouring bins."""
+    bins = list(range(rng.randrange(2), BINS, 2))
+    rng.shuffle(bins)
+    outer = empty_outer()
+    inner = []
+    for want, b in zip(wants, bins):
+        inner_z, outer_z = z_solve(rng, config, want)
+        hit = Hit(b * 4096 + rng.randrange(400, 3600), outer_z, rng.randrange(8, 56),
+                  rng.randrange(4))
+        outer[b].append(hit)
+        partner = near(rng, hit, config)
+        inner.append((b, Hit(partner.phi, inner_z, partner.time, partner.flags)))
+    rng.shuffle(inner)
+    if pair_count(config, outer, inner) != len(wants):
+        raise RuntimeError("z pairs with stray pairs")
+    return outer, inner
+
+
+def zedge_tile(rng, config, b, wants):
+    """Eight inner hits of bin b in a row, each paired with one slot of the tile.
+
+    The tile sends their ROIs in broadcast order, so the port sees the
+    wants in the order given.
+    """
+    outer = empty_outer()
+    inner = []
+    places = list(range(SLOTS))
+    rng.shuffle(places)
+    time = rng.randrange(8, 56)
+    for want, place in zip(wants, places):
+        inner_z, outer_z = z_solve(rng, config, want)
+        phi = b * 4096 + 256 + 512 * place + rng.randrange(-40, 41)
+        outer[b].append(Hit(phi, outer_z, time + rng.randint(-1, 1), rng.randrange(4)))
+        inner.append((b, Hit(phi + rng.randint(-60, 60), inner_z, time + rng.randint(-1, 1),
+                             rng.randrange(4))))
+    rois = crossing_rois(config, 0, outer, inner)
+    if [roi[1] for roi in rois] != list(range(len(wants))):
+        raise RuntimeError("z tile hits pair with more than their own slot")
+    return outer, inner
+
+
+def reset_value_pairs(rng, inner_zs):
+    """Pairs in one bin at reset values, where every window is the inner hit's z.
+
+    The bin's hits fit one outer and one inner beat, so a crossing two
+    edges long takes them all.
+    """
+    b = rng.randrange(BINS)
+    outer = empty_outer()
+    inner = []
+    for z in inner_zs:
+        hits, hit = exact_hits(rng, b, 1)
+        outer[b] += hits
+        inner.append((b, Hit(hit.phi, z, hit.time, hit.flags)))
+    if pair_count(Config(), outer, inner) != len(inner_zs):
+        raise RuntimeError("reset value pairs with stray pairs")
+    return outer, inner
+
+
+def run_zedge():
+    link = Link("zedge", 909)
+    rng = link.rng
+    configs = [zedge_config(rng, settings) for settings in ZEDGE_SETTINGS]
+    stalls = []
+    resets = []
+    edge = link.start()
+
+    # crossing 0 at reset values: both ends exactly, and one LSB inside
+    link.configure(edge + 1, config_writes(configs[0]))
+    link.send(edge + 1, *reset_value_pairs(rng, [Z_LOW, Z_HIGH, Z_LOW + 1, Z_HIGH - 1]))
+
+    # Every layer meets each end of the range saturated, exactly and one LSB
+    # inside, under both configurations. The layers with the outer
+    # coefficients also saturate at the centre.
+    for number, config in enumerate(configs):
+        wants = [(layer, side, kind) for layer in range(4) for side in ("low", "high")
+                 for kind in ZEDGE_KINDS]
+        order = sorted(range(4), key=lambda layer: config.coef_z[layer])
+        if number == 1:
+            wants += [(order[0], "high", "centre"), (order[-1], "low", "centre"),
+                      (order[0], "low", "centre"), (order[-1], "high", "centre")]
+        rng.shuffle(wants)
+        for first in range(0, len(wants), 8):
+            edge += PERIOD
+            link.strobe(edge)
+            link.send(edge + 1, *zedge_pairs(rng, config, wants[first:first + 8]))
+            if number == 0 and first + 8 >= len(wants):
+                link.configure(edge + 2, config_writes(configs[1]))
+    config = configs[1]
+    edge = queue_quiet(link, edge, 3)
+
+    # roi_ready low from the strobe until every ROI of one tile's burst is
+    # queued, then high for one edge in four. Flagged and unflagged ROIs
+    # alternate, so each waits at the port behind a stall.
+    for sides in (("low", "high"), ("high", "low")):
+        wants = []
+        for layer in range(4):
+            side = sides[layer % 2]
+            wants += [(layer, side, ZEDGE_KINDS[layer // 2]), (layer, side, "inside")]
+        edge += PERIOD
+        link.strobe(edge)
+        link.send(edge + 1, *zedge_tile(rng, config, rng.randrange(BINS), wants))
+        link.ready(edge + 2, 0)
+        release = edge + PERIOD + BROADCAST_EDGES + LATENCY_LIMIT + SLOTS + 4
+        for pulse in range(SLOTS + 2):
+            link.ready(release + 4 * pulse, 1)
+            link.ready(release + 4 * pulse + 1, 0)
+        link.ready(release + 4 * SLOTS + 8, 1)
+        stalls.append((len(link.stimulus.strobe_edges) - 1, edge + 2, release))
+        edge = queue_quiet(link, edge, 4)
+
+    # A reset while a flagged ROI waits at the port under a stall, after some
+    # flagged ROIs have left. The block aligns at the first edge after the
+    # reset, and the first crossing's ROIs, at reset values and one LSB
+    # inside, come as early as the schedule allows. The next crossing's
+    # flagged ROIs show the flag again. roi_ready rises at the reset edge
+    # itself, after the reset, or once the first ROI after it waits.
+    for length, rise in ((1, "reset"), (3, "after"), (2, "late")):
+        wants = [(layer, side, ZEDGE_KINDS[(layer + (side == "high")) % 2])
+                 for layer in range(4) for side in ("low", "high")]
+        rng.shuffle(wants)
+        edge += PERIOD
+        link.strobe(edge)
+        cut = len(link.stimulus.strobe_edges) - 1
+        link.send(edge + 1, *zedge_tile(rng, config, rng.randrange(BINS), wants))
+        link.ready(edge + 2, 0)
+        edge += PERIOD
+        link.strobe(edge)
+        leave = edge + BROADCAST_EDGES + LATENCY_LIMIT + 4
+        link.ready(leave, 1)
+        link.ready(leave + 3, 0)
+        reset = edge + BROADCAST_EDGES + LATENCY_LIMIT + 2 * SLOTS + 4
+        link.reset(reset, length)
+        if rise == "after":
+            link.ready(reset + length, 1)
+        elif rise == "reset":
+            link.ready(reset, 1)
+
+        edge = reset + length
+        link.orbit(edge)
+        link.strobe(edge)
+        resets.append((reset, length, cut, len(link.stimulus.strobe_edges) - 1))
+        link.send(edge + 1, *reset_value_pairs(rng, [Z_LOW + 1, Z_HIGH - 1,
+                                                     rng.randrange(-1000, 1000)]))
+        edge += 2
+        link.strobe(edge)
+        if rise == "late":
+            link.ready(edge + BROADCAST_EDGES + LATENCY_LIMIT + 3, 1)
+        link.send(edge + 1, *reset_value_pairs(rng, [Z_HIGH, Z_LOW, rng.randrange(-1000, 1000)]))
+        link.configure(edge + 3, config_writes(config))
+        edge = queue_quiet(link, edge, 3)
+
+    # configured again: a crossing of both flag values
+    wants = [(layer, side, kind) for layer in range(4) for side, kind in
+             (("low", "saturated"), ("high", "inside"))]
+    edge += PERIOD
+    link.strobe(edge)
+    link.send(edge + 1, *zedge_pairs(rng, config, wants))
+    edge = queue_quiet(link, edge, 2)
+    result = finish(link)
+    zedge_check(link, result, stalls, resets)
+    return link, result
+
+
+def zedge_check(link, result, stalls, resets):
+    """The run must hold every situation of the flag that it was written for."""
+    stimulus = link.stimulus
+    crossings = result.crossings
+    ready = stimulus.roi_ready_at(stimulus.end)
+    flagged = {}
+    seen = set()
+    for crossing in crossings:
+        if crossing.outcome not in (KEEP, CUT):
+            continue
+        for tile, index, slot, word in crossing.rois:
+            inner_z = crossing.inner[index][1].z
+            outer_z = crossing.outer[tile][slot].z
+            causes = z_edges(crossing.config, inner_z, outer_z)
+            flag = word >> 254 & 1
+            assert flag == bool(causes), "crossing %d: flag against its windows" % crossing.seq
+            assert word >> 255 == 0, "crossing %d: bit 255 set" % crossing.seq
+            flagged[(crossing.seq, index)] = flag
+            if crossing.outcome == KEEP and len(causes) <= 1:
+                for layer in range(4):
+                    for side, kind in z_situations(crossing.config, layer, inner_z, outer_z):
+                        if causes <= {(layer, side)}:
+                            seen.add((layer, side, kind))
+    for layer in range(4):
+        for side in ("low", "high"):
+            for kind in ZEDGE_KINDS:
+                assert (layer, side, kind) in seen, "layer %d: no %s %s edge" % (layer, kind, side)
+
+    # each stalled burst: one tile, both flag values, the first flagged, the
+    # port held from before its first ROI until all are queued
+    held = set()
+    for seq, low, release in stalls:
+        crossing = crossings[seq]
+        rois = sorted(crossing.rois, key=lambda roi: roi[1])
+        name = "stalled crossing %d" % seq
+        assert crossing.outcome == KEEP and len(set(roi[0] for roi in rois)) == 1, name
+        flags = [flagged[(seq, roi[1])] for roi in rois]
+        assert flags[0] == 1 and 0 in flags, name
+        assert release >= crossing.close_edge + BROADCAST_EDGES + LATENCY_LIMIT + SLOTS, name
+        assert not any(ready[low:release]), name
+        assert sum(ready[release:release + 4 * SLOTS]) == SLOTS, name
+        assert all(item.port_done is None or item.port_done < low
+                   for other, item in result.estimate.items() if other < seq), name
+        for tile, index, slot, word in rois:
+            held |= z_edges(crossing.config, crossing.inner[index][1].z,
+                            crossing.outer[tile][slot].z)
+    assert held == set((layer, side) for layer in range(4) for side in ("low", "high")), \
+        "stalls without a flag from every end of every layer"
+
+    # Each reset: a flagged burst cut with ROIs still queued after some have
+    # left, then the block aligned at the first edge after the reset, and
+    # its first ROIs unflagged and the next crossing's flagged. The model's
+    # engine estimate starts at the second edge after a reset and never
+    # finishes a crossing opened at the first, so a later reset marks that
+    # crossing as cut. Its ROIs are then compared as they come but not
+    # required, and only the last reset's crossing is required whole.
+    for reset, length, cut, first in resets:
+        name = "reset at %d" % reset
+        crossing = crossings[cut]
+        assert crossing.outcome == CUT, name
+        assert all(flagged[(cut, roi[1])] for roi in crossing.rois), name
+        arrival = crossing.close_edge + BROADCAST_EDGES
+        assert reset >= arrival + LATENCY_LIMIT + SLOTS, name
+        assert 0 < sum(ready[arrival:reset]) < len(crossing.rois), name
+        causes = set()
+        for tile, index, slot, word in crossing.rois:
+            causes |= z_edges(crossing.config, crossing.inner[index][1].z,
+                              crossing.outer[tile][slot].z)
+        assert len(causes) == 8, name
+        after = crossings[first]
+        assert after.open_edge == reset + length, name
+        assert after.outcome == KEEP or (after.outcome == CUT and after.reset_edge > reset), name
+        assert all(not item.rois for item in crossings[cut + 1:first]), name
+        assert after.rois and not any(flagged[(first, roi[1])] for roi in after.rois), name
+        assert crossings[first + 1].outcome == KEEP, name
+        assert any(flagged[(first + 1, roi[1])] for roi in crossings[first + 1].rois), name
+    assert crossings[resets[-1][3]].outcome == KEEP, "last reset's first crossing not kept"
+    assert not result.flags, "error flags in the zedge run"
+
+
+# ----------------------------------------------------------------------------
 # Random traffic
 # ----------------------------------------------------------------------------
 
@@ -2494,6 +2836,7 @@
     "early": run_early,
     "resets": run_resets,
     "edges": run_edges,
+    "zedge": run_zedge,
     "random_1": lambda: run_random(1),
     "random_2": lambda: run_random(2),
     "random_3": lambda: run_random(3),
