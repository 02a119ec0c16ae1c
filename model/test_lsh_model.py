#!/usr/bin/env python3
# ============================================================================
# test_lsh_model.py
# Reference model against a brute-force formulation
# ============================================================================

import contextlib
import filecmp
import functools
import io
import os
import random
import shutil
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import lsh_model as model
import make_cases

CASE_DIRECTORY = os.path.join(HERE, "..", "tests", "cases")
EMPTY = model.EMPTY_CODE


# ============================================================================
# Brute-force formulation
# ============================================================================

# Counting sort over an arrival bank addressed by ID, pair candidates offered
# in random order to a four-entry insertion list, and a merge that takes the
# union of neighbor IDs and encodes their distances afresh.

def brute_linear(d, shift):
    return min(d // 2 ** shift, 255)


def brute_log(d, shift):
    # Walk down the exponent table and count whole steps from its start
    v = d // 2 ** shift
    for exponent in range(14, 0, -1):
        start = 16 * 2 ** (exponent - 1)
        if v >= start:
            return 16 * exponent + (v - start) // (start // 16)
    return v


BRUTE_CODES = {"linear": brute_linear, "log": brute_log}


def brute_hash(proj, coords):
    code = 0
    for plane in range(6):
        total = 0
        for c in range(4):
            pair = (proj >> (8 * plane + 2 * c)) & 3
            if pair & 1:
                total += -coords[c] if pair & 2 else coords[c]
        code |= (total < 0) << plane
    return code


def brute_sorted(hits, proj):
    arrival = {hit_id: coords for hit_id, coords in hits}
    counts = [0] * 64
    for coords in arrival.values():
        counts[brute_hash(proj, coords)] += 1
    offsets = [sum(counts[:b]) for b in range(64)]
    order = [None] * len(hits)
    for hit_id in range(len(hits)):
        bucket = brute_hash(proj, arrival[hit_id])
        order[offsets[bucket]] = (hit_id, arrival[hit_id])
        offsets[bucket] += 1
    return order


def insert(entries, candidate):
    entries.append(candidate)
    entries.sort()
    del entries[4:]


def brute_neighbors(hits, proj, rng):
    order = brute_sorted(hits, proj)
    pairs = []
    for i in range(len(order)):
        for j in range(max(0, i - 12), i):
            pairs.append((i, j))
    rng.shuffle(pairs)

    lists = {hit_id: [] for hit_id, _ in hits}
    for i, j in pairs:
        (a, ca), (b, cb) = order[i], order[j]
        d = sum((x - y) ** 2 for x, y in zip(ca, cb))
        insert(lists[a], (d, b))
        insert(lists[b], (d, a))
    return {hit_id: {neighbor for _, neighbor in entries} for hit_id, entries in lists.items()}


def brute_words(hits, config, rng):
    shift, projections = config
    count = len(hits)
    if sorted(h for h, _ in hits) != list(range(count)):
        return [(h, None) for h in range(count)]

    coords = dict(hits)
    union = {h: set() for h in range(count)}
    for proj in projections:
        for h, neighbors in brute_neighbors(hits, proj, rng).items():
            union[h] |= neighbors

    code = BRUTE_CODES[model.CODE]
    words = []
    for h in range(count):
        keyed = []
        for n in union[h]:
            d = sum((x - y) ** 2 for x, y in zip(coords[h], coords[n]))
            keyed.append((code(d, shift), n))
        keyed.sort()
        keyed = keyed[:8] + [(EMPTY, h)] * (8 - min(8, len(keyed)))
        words.append((h, keyed))
    return words


def compare_event(hits, config, words, masks, rng):
    """Count mismatches between model output and the brute-force words."""
    mismatches = 0
    for (h, expected), word, mask in zip(brute_words(hits, config, rng), words, masks):
        own_id, entries = model.unpack_adjacency(word)
        if own_id != h:
            mismatches += 1
        elif expected is None:
            mismatches += mask != model.OWN_ID_MASK
        else:
            mismatches += entries != expected or mask != model.FULL_MASK
    return mismatches + abs(len(words) - len(hits))


# ============================================================================
# Helpers
# ============================================================================

def random_event(rng, count=None, shift=None):
    count = count or rng.randrange(1, 257)
    shift = rng.randrange(16) if shift is None else shift
    hits = make_cases.cluster_event(rng, count, rng.choice((2, 8, 32, 64)))
    return hits, make_cases.random_config(rng, shift)


def model_words(hits, config, merge=model.merge_entries):
    shift, projections = config
    per_tile = [model.tile_lists(hits, proj, shift) for proj in projections]
    words = []
    for h in range(len(hits)):
        entries = [entry for lists in per_tile for entry in lists[h]]
        words.append(model.pack_adjacency(h, merge(h, entries)))
    return words


def batcher_pairs(low, size, step=1):
    span = 2 * step
    if span < size:
        yield from batcher_pairs(low, size, span)
        yield from batcher_pairs(low + step, size, span)
        for i in range(low + step, low + size - step, span):
            yield (i, i + step)
    else:
        yield (low, low + step)


def sorted_input_merge(own_id, entries):
    # Odd-even merge network that trusts each tile list to be sorted by key.
    def key(entry):
        return (entry[1] == own_id, entry[0], entry[1])

    values = list(entries)
    for size in (8, 16):
        for base in range(0, 16, size):
            for i, j in batcher_pairs(base, size):
                if key(values[i]) > key(values[j]):
                    values[i], values[j] = values[j], values[i]
    word = []
    previous = None
    for entry in values:
        if entry != previous and entry[1] != own_id:
            word.append(entry)
        previous = entry
    word = word[:8]
    return word + [(EMPTY, own_id)] * (8 - len(word))


def unsorted_merge(own_id, entries):
    word = []
    for entry in entries:
        if entry[1] != own_id and entry not in word:
            word.append(entry)
    word = word[:8]
    return word + [(EMPTY, own_id)] * (8 - len(word))


@contextlib.contextmanager
def code_in_use(name):
    saved = model.CODE
    model.set_code(name)
    try:
        yield
    finally:
        model.set_code(saved)


def in_code(name):
    def wrap(test):
        @functools.wraps(test)
        def run():
            with code_in_use(name):
                test()
        return run
    return wrap


def neighbor_ids(word):
    return [n for _, n in model.unpack_adjacency(word)[1]]


def line5_hits():
    events, _ = make_cases.case_line5(random.Random(1))
    return events[0].hits


def case_names():
    return sorted(name[:-len(".hits.hex")] for name in os.listdir(CASE_DIRECTORY)
                  if name.endswith(".hits.hex"))


# ============================================================================
# Design review finding 1
# ============================================================================

@in_code("linear")
def test_line5_tile_lists():
    rng = random.Random(11)
    hits = line5_hits()
    for _ in range(8):
        proj = rng.getrandbits(48)
        lists = model.tile_lists(hits, proj, 0)
        assert lists[0] == [(255, 3), (255, 1), (255, 4), (255, 2)], lists[0]


@in_code("linear")
def test_line5_word():
    rng = random.Random(12)
    hits = line5_hits()
    config = make_cases.random_config(rng, 0)
    words = model.event_words(hits, config)
    own_id, entries = model.unpack_adjacency(words[0][0])
    assert own_id == 0
    assert [n for _, n in entries] == [1, 2, 3, 4, 0, 0, 0, 0], entries
    assert [c for c, _ in entries] == [255] * 8


@in_code("linear")
def test_line5_sorted_input_merge_repeats():
    rng = random.Random(13)
    hits = line5_hits()
    words = model_words(hits, make_cases.random_config(rng, 0), sorted_input_merge)
    _, entries = model.unpack_adjacency(words[0])
    assert [n for _, n in entries] == [3, 1, 3, 1, 3, 1, 3, 1], entries


@in_code("linear")
def test_sorted_input_merge_repeats_on_random_events():
    rng = random.Random(14)
    repeated = 0
    for shift in (0, 4, 8):
        hits, config = random_event(rng, 256, shift)
        for word in model_words(hits, config, sorted_input_merge):
            own_id, entries = model.unpack_adjacency(word)
            real = [n for _, n in entries if n != own_id]
            repeated += len(real) != len(set(real))
    assert repeated > 0


# ============================================================================
# Model against brute force
# ============================================================================

def test_committed_cases_match_brute_force():
    rng = random.Random(21)
    names = case_names()
    assert len(names) >= 11, names
    for name in names:
        prefix = os.path.join(CASE_DIRECTORY, name)
        events, configs = model.load_case(prefix)
        words = model.read_hex(prefix + ".adj.hex")
        masks = model.read_hex(prefix + ".mask.hex")
        assert len(words) == len(masks) == sum(len(hits) for hits in events), name
        position = 0
        for hits, config in zip(events, configs):
            count = len(hits)
            mismatches = compare_event(hits, config, words[position:position + count],
                                       masks[position:position + count], rng)
            assert mismatches == 0, "%s: %d mismatches" % (name, mismatches)
            position += count


def test_random_events_match_brute_force():
    rng = random.Random(22)
    for trial in range(64):
        hits, config = random_event(rng, shift=trial % 16)
        pairs = model.event_words(hits, config)
        mismatches = compare_event(hits, config, [w for w, _ in pairs], [m for _, m in pairs], rng)
        assert mismatches == 0, "trial %d: %d mismatches" % (trial, mismatches)


def test_small_events_match_brute_force():
    rng = random.Random(23)
    for trial in range(300):
        hits, config = random_event(rng, count=rng.randrange(1, 30))
        pairs = model.event_words(hits, config)
        mismatches = compare_event(hits, config, [w for w, _ in pairs], [m for _, m in pairs], rng)
        assert mismatches == 0, "trial %d" % trial


def test_unsorted_merge_fails_check():
    rng = random.Random(24)
    failures = 0
    for trial in range(16):
        hits, config = random_event(rng, 256, trial)
        words = model_words(hits, config, unsorted_merge)
        failures += compare_event(hits, config, words, [model.FULL_MASK] * len(words), rng)
    assert failures > 0


def test_word_properties():
    rng = random.Random(25)
    for trial in range(32):
        hits, config = random_event(rng, shift=trial % 16)
        for h, (word, _) in enumerate(model.event_words(hits, config)):
            own_id, entries = model.unpack_adjacency(word)
            assert own_id == h
            real = [entry for entry in entries if entry[1] != h]
            assert entries[:len(real)] == real
            assert all(entry == (EMPTY, h) for entry in entries[len(real):])
            assert len({n for _, n in real}) == len(real)
            assert real == sorted(real)


# ============================================================================
# Encoding, hash and event framing
# ============================================================================

def test_encode_saturates():
    assert model.encode_linear(0, 0) == 0
    assert model.encode_linear(255, 0) == 255
    assert model.encode_linear(256, 0) == 255
    assert model.encode_linear(260100, 10) == 254
    assert model.encode_linear(260100, 15) == 7
    assert model.encode_linear(511, 1) == 255
    assert model.encode_linear(512, 1) == 255
    assert model.encode_linear(509, 1) == 254


def test_encode_follows_code_setting():
    with code_in_use("linear"):
        assert model.encode(300, 0) == 255
    with code_in_use("log"):
        assert model.encode(300, 0) == 0x52
    try:
        model.set_code("cubic")
    except ValueError:
        pass
    else:
        raise AssertionError("unknown code accepted")


# ============================================================================
# Exponent and mantissa code
# ============================================================================

LOG_SHIFTS = (0, 1, 3, 8, 15)


def test_log_code_matches_second_formulation():
    for shift in LOG_SHIFTS:
        for d in range(1 << 18):
            assert model.encode_log(d, shift) == brute_log(d, shift), (d, shift)


def test_log_code_second_formulation_catches_faults():
    # Rounding to nearest and a mantissa taken one bit too low must both be seen
    def rounded(d, shift):
        v = d >> shift
        if v < 32:
            return model.encode_log(d, shift)
        place = v.bit_length() - 1
        return ((place - 3) << 4) | (((v + (1 << (place - 5))) >> (place - 4)) & 0xF)

    def low_mantissa(d, shift):
        v = d >> shift
        if v < 32:
            return model.encode_log(d, shift)
        place = v.bit_length() - 1
        return ((place - 3) << 4) | ((v >> (place - 5)) & 0xF)

    for fault in (rounded, low_mantissa):
        assert any(fault(d, 0) != brute_log(d, 0) for d in range(1 << 18)), fault.__name__


def test_log_code_monotonic_and_in_range():
    for shift in LOG_SHIFTS:
        previous = 0
        for d in range(1 << 18):
            code = model.encode_log(d, shift)
            assert previous <= code <= 0xEF, (d, shift, code)
            previous = code
    assert model.encode_log((1 << 18) - 1, 0) == 0xEF


def test_log_code_boundaries():
    assert model.encode_log(0, 0) == 0x00
    for v in range(16):
        assert model.encode_log(v, 0) == v
    for exponent in range(1, 15):
        start = 16 << (exponent - 1)
        step = start >> 4
        for shift in (0, 3, 9):
            if (start << shift) > 260100:
                continue
            d = start << shift
            assert model.encode_log(d - 1, shift) == ((exponent - 1) << 4) | 0xF
            assert model.encode_log(d, shift) == exponent << 4
            assert model.encode_log(d + (step << shift) - 1, shift) == exponent << 4
            assert model.encode_log(d + (step << shift), shift) == (exponent << 4) | 1
    assert model.encode_log(260100, 0) == 0xEF
    assert model.encode_log(260100, 9) == 0x5F
    assert model.encode_log(260100, 15) == 0x07


def test_largest_distance():
    corners = [tuple(-128 if (index >> c) & 1 else 127 for c in range(4)) for index in range(16)]
    largest = max(model.distance(a, b) for a in corners for b in corners)
    assert largest == make_cases.LARGEST == 4 * 255 ** 2 == 260100 < 1 << 18
    assert model.unpack_hit(model.pack_hit(0, (-128,) * 4))[1] == (-128,) * 4
    assert model.unpack_hit(model.pack_hit(0, (127,) * 4))[1] == (127,) * 4


@in_code("log")
def test_log_code_empty_entries():
    entries = [(0, 7), (260100, 9), (model.EMPTY_DISTANCE, 5), (model.EMPTY_DISTANCE, 5)]
    assert model.encode_list(5, entries, 0) == [(0x00, 7), (0xEF, 9), (EMPTY, 5), (EMPTY, 5)]
    word = model.merge_entries(5, [(EMPTY, 5), (0xEF, 9), (0x00, 7), (0xEF, 9)])
    assert word == [(0x00, 7), (0xEF, 9)] + [(EMPTY, 5)] * 6


@in_code("log")
def test_log_code_ties_broken_by_id():
    lists = model.encode_list(0, [(64, 4), (65, 3), (66, 2), (67, 1)], 0)
    assert lists == [(0x30, 4), (0x30, 3), (0x30, 2), (0x30, 1)]
    assert [n for _, n in model.merge_entries(0, lists)[:4]] == [1, 2, 3, 4]


@in_code("log")
def test_random_events_match_brute_force_in_log_code():
    rng = random.Random(41)
    for trial in range(48):
        hits, config = random_event(rng, shift=trial % 16)
        pairs = model.event_words(hits, config)
        mismatches = compare_event(hits, config, [w for w, _ in pairs], [m for _, m in pairs], rng)
        assert mismatches == 0, "trial %d: %d mismatches" % (trial, mismatches)


@in_code("log")
def test_distance_code_case():
    events, text = make_cases.case_distance_code(random.Random(12))
    assert "8'hEF" in text

    def hit0(event, code):
        return make_cases.words_in_code(event.hits, event.config, code)[0]

    assert neighbor_ids(hit0(events[2], "linear"))[:4] == [1, 2, 3, 4]
    assert neighbor_ids(hit0(events[2], "log"))[:4] == [4, 3, 2, 1]
    assert neighbor_ids(hit0(events[3], "linear"))[:4] == [4, 3, 2, 1]
    assert neighbor_ids(hit0(events[3], "log"))[:4] == [1, 2, 3, 4]
    assert neighbor_ids(hit0(events[35], "log"))[:4] == [1, 2, 3, 4]
    assert model.unpack_adjacency(hit0(events[1], "log"))[1][0] == (0xEF, 1)

    seen = set()
    for event in events[4:34]:
        shift = event.config[0]
        _, entries = model.unpack_adjacency(hit0(event, "log"))
        coords = dict(event.hits)
        for code, n in entries:
            if n != 0:
                d = model.distance(coords[0], coords[n])
                assert code == brute_log(d, shift)
                seen.add((shift, d))
    for shift, top in ((0, 14), (3, 11), (9, 5)):
        for exponent in range(1, top + 1):
            d = (16 << (exponent - 1)) << shift
            assert (shift, d - 1) in seen and (shift, d + 1) in seen, (shift, exponent)
            assert (shift, d) in seen or d == 131072, (shift, exponent)

    for event in events[-2:]:
        order, members, _ = make_cases.code_changes(event.hits, event.config)
        assert order > 0 and members > 0


def test_hash_weights():
    coords = (5, -3, 0, 7)
    assert model.bucket_code(0, coords) == 0
    assert model.bucket_code(0xAAAAAAAAAAAA, coords) == 0
    assert model.bucket_code(0xFFFFFFFFFFFF, coords) == 0x3F
    assert model.bucket_code(0x555555555555, (1, -1, 0, 0)) == 0
    assert model.bucket_code(0x555555555555, (-5, 3, 0, 1)) == 0x3F
    assert model.bucket_code(0x000000000001, (-1, 0, 0, 0)) == 0x01
    assert model.bucket_code(0x000000000003 << 40, (1, 0, 0, 0)) == 0x20
    rng = random.Random(31)
    for _ in range(2000):
        proj = rng.getrandbits(48)
        coords = tuple(rng.randrange(-128, 128) for _ in range(4))
        assert model.bucket_code(proj, coords) == brute_hash(proj, coords)


def test_hit_word_round_trip():
    word = model.pack_hit(0xAB, (-128, 127, -1, 0), last=True)
    assert word == 0x1AB00FF7F80
    assert model.unpack_hit(word & ((1 << 40) - 1)) == (0xAB, (-128, 127, -1, 0))


def test_event_split():
    no_last = [model.pack_hit(i, (0, 0, 0, 0)) for i in range(256)]
    short = [model.pack_hit(i, (1, 1, 1, 1), last=(i == 2)) for i in range(3)]
    full = [model.pack_hit(i, (2, 2, 2, 2), last=(i == 255)) for i in range(256)]
    events = model.split_events(no_last + short + full)
    assert [len(hits) for hits in events] == [256, 3, 256]
    try:
        model.split_events(short[:2])
    except ValueError:
        pass
    else:
        raise AssertionError("unterminated event accepted")


def test_protocol_error_words():
    config = make_cases.random_config(random.Random(32), 3)
    for hits in ([(0, (0, 0, 0, 0)), (0, (1, 1, 1, 1))],
                 [(0, (0, 0, 0, 0)), (5, (1, 1, 1, 1)), (1, (2, 2, 2, 2))],
                 [(1, (0, 0, 0, 0))]):
        pairs = model.event_words(hits, config)
        assert len(pairs) == len(hits)
        for h, (word, mask) in enumerate(pairs):
            assert word & 0xFF == h
            assert mask == model.OWN_ID_MASK


# ============================================================================
# Command line and files
# ============================================================================

def run_cli(arguments):
    output = io.StringIO()
    with contextlib.redirect_stdout(output), contextlib.redirect_stderr(io.StringIO()):
        try:
            status = model.main(arguments)
        except SystemExit as stop:
            status = stop.code
    return status


def copy_inputs(name, scratch):
    for suffix in (".hits.hex", ".cfg.hex"):
        shutil.copy(os.path.join(CASE_DIRECTORY, name + suffix), os.path.join(scratch, name + suffix))
    return os.path.join(scratch, name)


def test_code_option():
    with tempfile.TemporaryDirectory() as scratch, code_in_use(model.CODE):
        prefix = copy_inputs("line5", scratch)
        assert run_cli([prefix, "--code", "linear"]) == 0
        linear = model.read_hex(prefix + ".adj.hex")
        assert run_cli([prefix, "--code", "log"]) == 0
        log = model.read_hex(prefix + ".adj.hex")
        assert neighbor_ids(linear[0])[:4] == [1, 2, 3, 4]
        assert neighbor_ids(log[0])[:4] == [3, 1, 4, 2]
        assert run_cli([prefix, "--code", "cubic"]) != 0


def test_lanes_do_not_change_output():
    with tempfile.TemporaryDirectory() as scratch:
        prefix = copy_inputs("config3", scratch)
        reference = os.path.join(CASE_DIRECTORY, "config3.adj.hex")
        for lanes in (3, 4, 6):
            assert run_cli([prefix, "--lanes", str(lanes)]) == 0
            assert model.read_hex(prefix + ".adj.hex") == model.read_hex(reference)
        for lanes in (1, 2, 5, 8, 12):
            assert run_cli([prefix, "--lanes", str(lanes)]) != 0


def test_tile_lists_agree_with_words():
    with tempfile.TemporaryDirectory() as scratch:
        prefix = copy_inputs("ties", scratch)
        assert run_cli([prefix, "--tile-lists"]) == 0
        tiles = [model.read_hex("%s.tile%d.hex" % (prefix, t)) for t in range(4)]
        words = model.read_hex(prefix + ".adj.hex")
        events, _ = model.load_case(prefix)
        position = 0
        for hits in events:
            for h in range(len(hits)):
                entries = []
                for tile in tiles:
                    result = tile[position + h]
                    entries.extend(((result >> (16 * k + 8)) & 0xFF, (result >> (16 * k)) & 0xFF)
                                   for k in range(4))
                assert model.pack_adjacency(h, model.merge_entries(h, entries)) == words[position + h]
            position += len(hits)
        assert position == len(words)


def test_cases_reproducible():
    with tempfile.TemporaryDirectory() as scratch:
        with contextlib.redirect_stdout(io.StringIO()):
            make_cases.main(["--directory", scratch])
        generated = sorted(os.listdir(scratch))
        committed = sorted(name for name in os.listdir(CASE_DIRECTORY) if not name.startswith("."))
        assert generated == committed, (generated, committed)
        match, mismatch, errors = filecmp.cmpfiles(scratch, CASE_DIRECTORY, generated, shallow=False)
        assert not mismatch and not errors, (mismatch, errors)


def test_case_sizes():
    total = sum(os.path.getsize(os.path.join(CASE_DIRECTORY, name)) for name in os.listdir(CASE_DIRECTORY))
    assert total < 1 << 20, total


# ============================================================================
# Runner
# ============================================================================

def main():
    tests = [(name, item) for name, item in globals().items()
             if name.startswith("test_") and callable(item)]
    passed = 0
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception as error:
            failed += 1
            print("FAIL %s: %s: %s" % (name, type(error).__name__, error))
        else:
            passed += 1
            print("pass %s" % name)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
