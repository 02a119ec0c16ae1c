--- a/model/lsh_model.py
+++ b/model/lsh_model.py
@@ -26,6 +26,11 @@
 # "log" (exponent and mantissa) for the late change
 CODE = "log"
 
+# Distance cut of the metal fix: an entry of exponent 11 or more, a scaled
+# distance of CUT_START and above, is written as an empty entry
+CUT       = True
+CUT_START = 16384
+
 HIT_DIGITS       = 12
 SHIFT_DIGITS     = 1
 PROJ_DIGITS      = 12
@@ -130,6 +135,15 @@
     CODE = name
 
 
+def is_cut(dist, shift):
+    return CUT and (dist >> shift) >= CUT_START
+
+
+def set_cut(enabled):
+    global CUT
+    CUT = bool(enabled)
+
+
 # ============================================================================
 # Tile
 # ============================================================================
@@ -161,7 +175,7 @@
 def encode_list(own_id, entries, shift):
     encoded = []
     for dist, neighbor in entries:
-        if neighbor == own_id:
+        if neighbor == own_id or is_cut(dist, shift):
             encoded.append((EMPTY_CODE, own_id))
         else:
             encoded.append((encode(dist, shift), neighbor))
@@ -322,6 +336,8 @@
                         help="window lanes of the design under test (3, 4 or 6)")
     parser.add_argument("--code", choices=sorted(ENCODERS), default=CODE,
                         help="distance code of the result banks (default %(default)s)")
+    parser.add_argument("--cut", action=argparse.BooleanOptionalAction, default=CUT,
+                        help="write entries of exponent 11 and above as empty entries (default %(default)s)")
     parser.add_argument("--tile-lists", action="store_true",
                         help="also write PREFIX.tile0.hex to PREFIX.tile3.hex, result-bank words in ID order "
                              "(empty lists for protocol-error events)")
@@ -330,6 +346,7 @@
     if args.lanes not in ALLOWED_LANES:
         parser.error("--lanes must be 3, 4 or 6, not %d" % args.lanes)
     set_code(args.code)
+    set_cut(args.cut)
 
     try:
         events, words = run_case(args.prefix, tile_lists_too=args.tile_lists)
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -5,6 +5,7 @@
 # ============================================================================
 
 import argparse
+import contextlib
 import math
 import os
 import random
@@ -328,13 +329,23 @@
     return events
 
 
-def words_in_code(hits, config, code):
-    saved = model.CODE
+@contextlib.contextmanager
+def model_settings(code, cut):
+    saved = (model.CODE, model.CUT)
     model.set_code(code)
+    model.set_cut(cut)
     try:
-        return [word for word, _ in model.event_words(hits, config)]
+        yield
     finally:
-        model.set_code(saved)
+        model.set_code(saved[0])
+        model.set_cut(saved[1])
+
+
+# The codes are compared without the cut by default, so the random events of
+# the distance code case are drawn as before the cut.
+def words_in_code(hits, config, code, cut=False):
+    with model_settings(code, cut):
+        return [word for word, _ in model.event_words(hits, config)]
 
 
 def code_changes(hits, config):
@@ -399,6 +410,97 @@
              " and ".join("%d" % d for d in sorted(missing)), first_random - 2,
              first_random - 1, first_random, first_random + 1, saturating_order, saturating_members,
              truncating_order, truncating_members))
+    if model.CUT:
+        emptied = sum(cut_changes(event.hits, event.config)[0] for event in events)
+        text += (" With the distance cut, entries of code 8'hB0 and above are written as empty entries, "
+                 "which leaves %d words of the case with fewer neighbors." % emptied)
+    return events, text
+
+
+# ============================================================================
+# Distance cut
+# ============================================================================
+
+def cut_changes(hits, config):
+    """Words that the cut leaves with fewer neighbors, and the entries it empties."""
+    words = 0
+    entries = 0
+    for late, cut in zip(words_in_code(hits, config, "log"), words_in_code(hits, config, "log", cut=True)):
+        own_id = late & 0xFF
+        late_ids = [n for _, n in model.unpack_adjacency(late)[1] if n != own_id]
+        cut_ids = [n for _, n in model.unpack_adjacency(cut)[1] if n != own_id]
+        words += late_ids != cut_ids
+        entries += len(late_ids) - len(cut_ids)
+    return words, entries
+
+
+def uncut_lists(hits, config, own_id):
+    """Tile lists of one hit as the late change writes them."""
+    shift, projections = config
+    with model_settings("log", False):
+        return [model.tile_lists(hits, proj, shift)[own_id] for proj in projections]
+
+
+def cut_boundary_event(rng, shift, missing):
+    boundary = model.CUT_START << shift
+    distances = [boundary + 1, boundary, boundary - 1]
+    missing.update(d for d in distances if square_parts(d) is None)
+    return fan_event(rng, [d for d in distances if d not in missing], random_config(rng, shift))
+
+
+def far_hit_event(rng, count, shift, center):
+    # Hit 0 at the low corner and a cluster around center, every hit of which
+    # is cut from hit 0's list
+    points = [LOW_CORNER]
+    while len(points) < count:
+        point = tuple(clamp(c + rng.randrange(-16, 17)) for c in center)
+        if model.distance(LOW_CORNER, point) >> shift >= model.CUT_START:
+            points.append(point)
+    event = Event(shuffled(rng, with_ids_in_order(points)), random_config(rng, shift))
+    lists = uncut_lists(event.hits, event.config, 0)
+    assert all(n != 0 and code >= 0xB0 for entries in lists for code, n in entries)
+    return event, len({n for entries in lists for _, n in entries})
+
+
+def cutting_event(rng, count, shift, least):
+    # Draw events until at least `least` words lose a neighbor to the cut
+    for _ in range(200):
+        hits = cluster_event(rng, count, 64)
+        config = random_config(rng, shift)
+        words, entries = cut_changes(hits, config)
+        if words >= least:
+            return Event(hits, config), words, entries
+    raise ValueError("no event at shift %d loses neighbors in %d words" % (shift, least))
+
+
+def case_cut(rng):
+    missing = set()
+    events = [cut_boundary_event(rng, shift, missing) for shift in range(4)]
+    corners = with_ids_in_order([LOW_CORNER, HIGH_CORNER])
+    events += [Event(shuffled(rng, corners), random_config(rng, shift)) for shift in (3, 4, 9)]
+    near_cluster, near_ids = far_hit_event(rng, 30, 0, (64, 0, 0, 0))
+    far_cluster, far_ids = far_hit_event(rng, 30, 3, (96, 96, 96, 96))
+    fan = [300, 5000, 16383, 16384, 70000, LARGEST]
+    events += [near_cluster, far_cluster, fan_event(rng, fan, random_config(rng, 0))]
+    first_random = len(events)
+    random_events = [cutting_event(rng, 256, 0, 20), cutting_event(rng, 64, 1, 5)]
+    events += [event for event, _, _ in random_events]
+
+    text = ("Distance cut. Events 0 to 3 take shifts 0 to 3, with hit 0 of each seeing hits 1, 2 and 3 at "
+            "d = B + 1, B and B - 1 for B = 16384 shifted left by the shift. Only B - 1 keeps its entry, "
+            "at code %s, so hit 0's word in event 0 lists hit 3 and seven empty entries. No two points "
+            "of the coordinate range lie at d = %s, so that boundary is taken without it. Events 4 to 6 "
+            "hold the largest distance, %d, at shifts 3, 4 and 9, where it is cut, kept at code %s and "
+            "kept at code %s. In events 7 and 8 (shifts 0 and 3) hit 0 stands apart from a cluster of 29 "
+            "hits, and all 16 entries of its tile lists (%d and %d different hits) are cut, so its word, "
+            "which held eight neighbors before the cut, holds eight empty entries. In event 9 hit 0 sees "
+            "hits 1 to 6 at d = %s, and the entry at 16384, which took the fourth place before the cut, "
+            "leaves an empty place. Events %d and %d are random, at shift 0 with %d of 256 words and at "
+            "shift 1 with %d of 64 words losing neighbors to the cut (%d and %d entries)." %
+            (code_text(model.encode(model.CUT_START - 1, 0)), " and ".join("%d" % d for d in sorted(missing)),
+             LARGEST, code_text(model.encode(LARGEST, 4)), code_text(model.encode(LARGEST, 9)), near_ids,
+             far_ids, ", ".join("%d" % d for d in fan), first_random, first_random + 1,
+             random_events[0][1], random_events[1][1], random_events[0][2], random_events[1][2]))
     return events, text
 
 
@@ -421,6 +523,11 @@
     ("distance_code",   12, case_distance_code),
 ]
 
+# Written only with that code and the distance cut
+CUT_CASES = [
+    ("cut",             13, case_cut),
+]
+
 
 # ============================================================================
 # Writing
@@ -456,10 +563,14 @@
     parser.add_argument("--directory", default=DEFAULT_DIRECTORY)
     parser.add_argument("--code", choices=sorted(model.ENCODERS), default=model.CODE,
                         help="distance code of the expected words (default %(default)s)")
+    parser.add_argument("--cut", action=argparse.BooleanOptionalAction, default=model.CUT,
+                        help="distance cut of the expected words (default %(default)s)")
     args = parser.parse_args(argv)
     model.set_code(args.code)
+    model.set_cut(args.cut)
 
     cases = CASES + (LOG_CASES if args.code == "log" else [])
+    cases += CUT_CASES if args.code == "log" and args.cut else []
     os.makedirs(args.directory, exist_ok=True)
     total = 0
     for name, seed, build in cases:
--- a/model/test_lsh_model.py
+++ b/model/test_lsh_model.py
@@ -29,7 +29,8 @@
 
 # Counting sort over an arrival bank addressed by ID, pair candidates offered
 # in random order to a four-entry insertion list, and a merge that takes the
-# union of neighbor IDs and encodes their distances afresh.
+# union of neighbor IDs and encodes their distances afresh. The distance cut
+# leaves out of the union every neighbor whose exponent is 11 or more.
 
 def brute_linear(d, shift):
     return min(d // 2 ** shift, 255)
@@ -48,6 +49,10 @@
 BRUTE_CODES = {"linear": brute_linear, "log": brute_log}
 
 
+def brute_cut(d, shift):
+    return model.CUT and brute_log(d, shift) >> 4 >= 11
+
+
 def brute_hash(proj, coords):
     code = 0
     for plane in range(6):
@@ -115,7 +120,8 @@
         keyed = []
         for n in union[h]:
             d = sum((x - y) ** 2 for x, y in zip(coords[h], coords[n]))
-            keyed.append((code(d, shift), n))
+            if not brute_cut(d, shift):
+                keyed.append((code(d, shift), n))
         keyed.sort()
         keyed = keyed[:8] + [(EMPTY, h)] * (8 - min(8, len(keyed)))
         words.append((h, keyed))
@@ -218,6 +224,26 @@
     return wrap
 
 
+@contextlib.contextmanager
+def cut_in_use(enabled):
+    saved = model.CUT
+    model.set_cut(enabled)
+    try:
+        yield
+    finally:
+        model.set_cut(saved)
+
+
+def in_log_code(cut):
+    def wrap(test):
+        @functools.wraps(test)
+        def run():
+            with code_in_use("log"), cut_in_use(cut):
+                test()
+        return run
+    return wrap
+
+
 def neighbor_ids(word):
     return [n for _, n in model.unpack_adjacency(word)[1]]
 
@@ -444,7 +470,7 @@
     assert model.unpack_hit(model.pack_hit(0, (127,) * 4))[1] == (127,) * 4
 
 
-@in_code("log")
+@in_log_code(cut=False)
 def test_log_code_empty_entries():
     entries = [(0, 7), (260100, 9), (model.EMPTY_DISTANCE, 5), (model.EMPTY_DISTANCE, 5)]
     assert model.encode_list(5, entries, 0) == [(0x00, 7), (0xEF, 9), (EMPTY, 5), (EMPTY, 5)]
@@ -505,6 +531,131 @@
         assert order > 0 and members > 0
 
 
+# ============================================================================
+# Distance cut
+# ============================================================================
+
+CUT_SHIFTS = (0, 1, 3, 4)
+
+
+@in_log_code(cut=True)
+def test_cut_matches_second_formulation():
+    for shift in CUT_SHIFTS:
+        for d in range(1 << 18):
+            assert model.is_cut(d, shift) == (brute_log(d, shift) >= 0xB0), (d, shift)
+    for shift in range(4, 16):
+        assert not model.is_cut(make_cases.LARGEST, shift)
+    with cut_in_use(False):
+        assert not model.is_cut(make_cases.LARGEST, 0)
+
+
+@in_log_code(cut=True)
+def test_cut_boundaries():
+    for shift in range(4):
+        start = model.CUT_START << shift
+        entries = [(start - 1, 1), (start, 2), (start + (1 << shift) - 1, 3), (model.EMPTY_DISTANCE, 0)]
+        assert model.encode_list(0, entries, shift) == [(0xAF, 1)] + [(EMPTY, 0)] * 3, shift
+    for shift, code in ((3, EMPTY), (4, 0xAF), (9, 0x5F), (15, 0x07)):
+        own = 0 if code == EMPTY else 1
+        assert model.encode_list(0, [(make_cases.LARGEST, 1)], shift) == [(code, own)], shift
+    with cut_in_use(False):
+        assert model.encode_list(0, [(model.CUT_START, 1)], 0) == [(0xB0, 1)]
+
+
+@in_log_code(cut=True)
+def test_random_events_match_brute_force_with_cut():
+    rng = random.Random(51)
+    for trial in range(32):
+        hits, config = random_event(rng, shift=trial % 4)
+        pairs = model.event_words(hits, config)
+        mismatches = compare_event(hits, config, [w for w, _ in pairs], [m for _, m in pairs], rng)
+        assert mismatches == 0, "trial %d: %d mismatches" % (trial, mismatches)
+
+
+@in_log_code(cut=True)
+def test_cut_empties_only_the_tail():
+    # Cut entries sort after every kept one, so the cut word is the late
+    # change's word with its far entries made empty
+    rng = random.Random(52)
+    emptied = 0
+    for trial in range(24):
+        hits, config = random_event(rng, shift=trial % 6)
+        late = make_cases.words_in_code(hits, config, "log")
+        cut = make_cases.words_in_code(hits, config, "log", cut=True)
+        for h, (before, after) in enumerate(zip(late, cut)):
+            _, entries = model.unpack_adjacency(before)
+            expected = [(EMPTY, h) if code >= 0xB0 else (code, n) for code, n in entries]
+            assert model.unpack_adjacency(after)[1] == expected, (trial, h)
+            emptied += expected != entries
+    assert emptied > 0
+
+
+@in_log_code(cut=True)
+def test_cut_case():
+    events, text = make_cases.case_cut(random.Random(13))
+    assert "8'hAF" in text
+
+    def entries(event, h, cut=True):
+        return model.unpack_adjacency(make_cases.words_in_code(event.hits, event.config, "log", cut)[h])[1]
+
+    for shift, event in enumerate(events[:4]):
+        coords = dict(event.hits)
+        last = len(coords) - 1
+        start = model.CUT_START << shift
+        seen = {model.distance(coords[0], coords[n]) for n in range(1, len(coords))}
+        assert event.config[0] == shift
+        assert all(d in seen or d == 131072 for d in (start - 1, start, start + 1)), shift
+        assert model.distance(coords[0], coords[last]) == start - 1
+        assert entries(event, 0) == [(0xAF, last)] + [(EMPTY, 0)] * 7
+        assert sorted(n for _, n in entries(event, 0, cut=False)) == [0] * (8 - last) + list(range(1, last + 1))
+
+    for event, shift, first in zip(events[4:7], (3, 4, 9), ((EMPTY, 0), (0xAF, 1), (0x5F, 1))):
+        assert event.config[0] == shift
+        assert model.distance(*[coords for _, coords in event.hits]) == make_cases.LARGEST
+        assert entries(event, 0)[0] == first
+
+    for event in events[7:9]:
+        lists = make_cases.uncut_lists(event.hits, event.config, 0)
+        assert sum(len(entries) for entries in lists) == 16
+        assert all(n != 0 and code >= 0xB0 for entries in lists for code, n in entries)
+        assert all(n != 0 for _, n in entries(event, 0, cut=False))
+        assert entries(event, 0) == [(EMPTY, 0)] * 8
+
+    assert entries(events[9], 0, cut=False)[:5] == [(0x52, 1), (0x93, 2), (0xAF, 3), (0xB0, 4), (EMPTY, 0)]
+    assert entries(events[9], 0) == [(0x52, 1), (0x93, 2), (0xAF, 3)] + [(EMPTY, 0)] * 5
+
+    assert [event.config[0] for event in events[10:]] == [0, 1]
+    for event in events[10:]:
+        assert make_cases.cut_changes(event.hits, event.config)[0] > 0
+
+
+@in_log_code(cut=True)
+def test_cut_case_catches_faults():
+    # A cut from exponent 12 and a cut one value late must both be seen
+    rng = random.Random(53)
+    events, _ = make_cases.case_cut(random.Random(13))
+    saved = model.CUT_START
+    try:
+        for start in (2 * saved, saved + 1):
+            model.CUT_START = start
+            mismatches = 0
+            for event in events:
+                pairs = model.event_words(event.hits, event.config)
+                mismatches += compare_event(event.hits, event.config, [w for w, _ in pairs],
+                                            [m for _, m in pairs], rng)
+            assert mismatches > 0, start
+    finally:
+        model.CUT_START = saved
+
+
+def test_committed_cases_keep_codes_below_cut():
+    assert model.CODE == "log" and model.CUT
+    for name in case_names():
+        for word in model.read_hex(os.path.join(CASE_DIRECTORY, name + ".adj.hex")):
+            own_id, entries = model.unpack_adjacency(word)
+            assert all(code <= 0xAF for code, n in entries if n != own_id), name
+
+
 def test_hash_weights():
     coords = (5, -3, 0, 7)
     assert model.bucket_code(0, coords) == 0
