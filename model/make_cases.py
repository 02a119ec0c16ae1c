#!/usr/bin/env python3
# ============================================================================
# make_cases.py
# Directed test cases for the graph builder
# ============================================================================

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import lsh_model as model

GENERATOR = "model/make_cases.py"
DEFAULT_DIRECTORY = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


# ============================================================================
# Event building
# ============================================================================

class Event:
    def __init__(self, hits, config, last=True):
        self.hits = hits
        self.config = config
        self.last = last

    def words(self):
        lines = []
        for index, (hit_id, coords) in enumerate(self.hits):
            final = self.last and index == len(self.hits) - 1
            lines.append(model.pack_hit(hit_id, coords, final))
        return lines


def clamp(value):
    return max(-128, min(127, value))


def random_projection(rng):
    return rng.getrandbits(48)


def random_config(rng, shift):
    return (shift, tuple(random_projection(rng) for _ in range(model.TILES)))


def shuffled(rng, hits):
    hits = list(hits)
    rng.shuffle(hits)
    return hits


def cluster_event(rng, count, spread_limit=64):
    """Hits around a few random centers and a quarter spread over the range."""
    centers = []
    for _ in range(rng.randrange(1, 9)):
        center = tuple(rng.randrange(-128, 128) for _ in range(model.COORDINATES))
        centers.append((center, rng.randrange(1, spread_limit + 1)))

    hits = []
    ids = list(range(count))
    rng.shuffle(ids)
    for hit_id in ids:
        if rng.randrange(4) == 0:
            hits.append((hit_id, tuple(rng.randrange(-128, 128) for _ in range(model.COORDINATES))))
            continue
        center, spread = centers[rng.randrange(len(centers))]
        coords = tuple(clamp(c + rng.randrange(-spread, spread + 1) + rng.randrange(-spread, spread + 1))
                       for c in center)
        hits.append((hit_id, coords))
    return hits


def with_ids_in_order(points):
    return [(hit_id, coords) for hit_id, coords in enumerate(points)]


def code_text(code):
    return "%d" % code if model.CODE == "linear" else "8'h%02X" % code


# ============================================================================
# Cases
# ============================================================================

def case_line5(rng):
    # Hits 3, 1, 4 and 2 lie at d = 400, 900, 1600 and 2500 from hit 0, so every
    # tile lists hit 0's neighbors as 3, 1, 4, 2 with saturated codes.
    review = [(0, (0, 0, 0, 0)), (1, (30, 0, 0, 0)), (2, (50, 0, 0, 0)),
              (3, (20, 0, 0, 0)), (4, (40, 0, 0, 0))]
    in_order = [(0, (0, 0, 0, 0)), (1, (20, 0, 0, 0)), (2, (30, 0, 0, 0)),
                (3, (40, 0, 0, 0)), (4, (50, 0, 0, 0))]
    events = [Event(review, random_config(rng, 0)),
              Event(in_order, random_config(rng, 0))]
    if model.CODE == "linear":
        text = ("Five hits on the x0 axis at shift 0 (design review finding 1). In event 0 hit 0 sees hits "
                "3, 1, 4 and 2 at d = 400, 900, 1600 and 2500, so every tile lists them in that order with "
                "code 255, and hit 0's word must be 1, 2, 3, 4 followed by four empty entries. Event 1 places "
                "hits 1 to 4 at those distances in ID order.")
    else:
        codes = ", ".join(code_text(model.encode(d, 0)) for d in (400, 900, 1600, 2500))
        text = ("Five hits on the x0 axis at shift 0 (design review finding 1). In event 0 hit 0 sees hits "
                "3, 1, 4 and 2 at d = 400, 900, 1600 and 2500, which take the codes %s, so hit 0's word "
                "must be 3, 1, 4, 2 followed by four empty entries. Event 1 places hits 1 to 4 at those "
                "distances in ID order." % codes)
    return events, text


def case_shifts(rng):
    events = []
    for shift in range(16):
        spread = min(64, 4 << (shift // 2))
        count = rng.randrange(96, model.MAX_HITS + 1)
        events.append(Event(cluster_event(rng, count, spread), random_config(rng, shift)))
    text = ("Sixteen random clustered events with cfg_shift 0 to 15 in turn, each with its own "
            "projections. The cluster spread grows with the shift so that codes neither all "
            "saturate nor all read zero.")
    return events, text


def case_single(rng):
    events = [Event([(0, (0, 0, 0, 0))], random_config(rng, 0)),
              Event([(0, (-128, 127, -1, 5))], random_config(rng, 7)),
              Event([(0, (127, -128, 127, -128))], random_config(rng, 15))]
    text = "Three events of one hit each. Every word holds ID 0 and eight empty entries."
    return events, text


def case_small(rng):
    events = []
    for count in range(2, 9):
        events.append(Event(cluster_event(rng, count, 16), random_config(rng, rng.randrange(16))))
    for count in range(2, 9):
        events.append(Event(cluster_event(rng, count, 64), random_config(rng, rng.randrange(4))))
    text = ("Events of 2 to 8 hits, twice over. With at most 4 hits a tile list is partly empty, and "
            "with at most 8 hits every other hit is a candidate.")
    return events, text


def case_no_last(rng):
    events = [Event(cluster_event(rng, 256), random_config(rng, 6), last=False),
              Event(cluster_event(rng, 256), random_config(rng, 8)),
              Event(cluster_event(rng, 17), random_config(rng, 4))]
    text = ("A 256-hit event without hit_last, which ends at its 256th hit, then a 256-hit event with "
            "hit_last on its 256th hit, then a 17-hit event.")
    return events, text


def case_ties(rng):
    lattice = []
    for a in range(3):
        for b in range(3):
            for c in range(3):
                for d in range(3):
                    lattice.append((a, b, c, d))

    grid = with_ids_in_order(lattice)
    ids = list(range(len(lattice)))
    rng.shuffle(ids)
    permuted = [(ids[i], coords) for i, coords in enumerate(lattice)]
    scaled = [(hit_id, tuple(3 * x - 3 for x in coords)) for hit_id, coords in permuted]

    stacks = []
    positions = [tuple(rng.randrange(-20, 21) for _ in range(4)) for _ in range(5)]
    for hit_id in range(40):
        stacks.append((hit_id, positions[hit_id % 5]))

    same_point = with_ids_in_order([(9, -9, 9, -9)] * 256)

    events = [Event(shuffled(rng, grid), random_config(rng, 0)),
              Event(shuffled(rng, permuted), random_config(rng, 0)),
              Event(shuffled(rng, scaled), random_config(rng, 3)),
              Event(shuffled(rng, stacks), random_config(rng, 2)),
              Event(shuffled(rng, same_point), random_config(rng, 0))]
    text = ("Ties. The 81 points of a 3 by 3 by 3 by 3 lattice, once with IDs in lattice order and once "
            "permuted, give many neighbors at one distance. The lattice scaled by 3 at shift 3 gives equal "
            "codes for different distances. Forty hits stacked on five points give distance 0, and 256 hits "
            "on one point leave only the ID to decide.")
    return events, text


def successor_event(rng, projections):
    # Sixteen runs on the x0 axis with shrinking steps, so each hit's nearest
    # neighbor is the next hit of its run. Runs stand at least 64 apart in x1
    # and x2, and IDs ascend along each run.
    levels = (-96, -32, 32, 96)
    points = []
    for run in range(16):
        x1 = levels[run % 4]
        x2 = levels[run // 4]
        x3 = rng.randrange(-128, 128)
        x0 = rng.randrange(-128, 128 - 120)
        for step in range(15, -1, -1):
            points.append((x0, x1, x2, x3))
            x0 += step
    return Event(shuffled(rng, with_ids_in_order(points)), (rng.randrange(6), projections))


def x0_free_projection(rng):
    proj = rng.getrandbits(48)
    for plane in range(model.PLANES):
        proj &= ~(0x3 << (8 * plane))
    return proj


def case_successor(rng):
    zero = (0, 0, 0, 0)
    free = tuple(x0_free_projection(rng) for _ in range(model.TILES))
    events = [successor_event(rng, zero), successor_event(rng, free)]
    text = ("Hit p+1 is hit p's nearest neighbor and follows it in sorted order (design review finding 4). "
            "Each event holds sixteen runs of sixteen hits with shrinking steps along x0. Event 0 uses zero "
            "projections, so sorted order is ID order. Event 1 uses projections without x0 weights, so "
            "each run stays in one bucket and in ID order.")
    return events, text


def case_protocol_error(rng):
    duplicate = cluster_event(rng, 10)
    duplicate = [(3 if hit_id == 9 else hit_id, coords) for hit_id, coords in duplicate]
    out_of_range = cluster_event(rng, 6)
    out_of_range = [(200 if hit_id == 5 else hit_id, coords) for hit_id, coords in out_of_range]
    long_duplicate = cluster_event(rng, 256)
    long_duplicate = [(0 if hit_id == 255 else hit_id, coords) for hit_id, coords in long_duplicate]

    events = [Event(duplicate, random_config(rng, 5)),
              Event(cluster_event(rng, 12), random_config(rng, 5)),
              Event(out_of_range, random_config(rng, 3)),
              Event(cluster_event(rng, 30), random_config(rng, 3)),
              Event(long_duplicate, random_config(rng, 7), last=False),
              Event(cluster_event(rng, 256), random_config(rng, 7))]
    text = ("Protocol errors, each followed by a good event. Event 0 (10 hits) carries ID 3 twice and no "
            "ID 9. Event 2 (6 hits) carries ID 200 instead of 5. Event 4 (256 hits, no hit_last) carries "
            "ID 0 twice and no ID 255. Only the own ID of their words is compared.")
    return events, text


def case_config3(rng):
    events = [Event(cluster_event(rng, 256), random_config(rng, 2)),
              Event(cluster_event(rng, 5), random_config(rng, 9)),
              Event(cluster_event(rng, 256), random_config(rng, 5))]
    text = ("Events of 256, 5 and 256 hits, each with its own shift and projections (design review "
            "finding 3). The configuration of event e must be committed before its first hit and after "
            "the first hit of event e-1.")
    return events, text


def case_sustained(rng):
    config = random_config(rng, 6)
    events = [Event(cluster_event(rng, 256), config) for _ in range(8)]
    text = ("Eight back-to-back 256-hit events under one configuration, for throughput. No commit is "
            "needed between events.")
    return events, text


def case_extremes(rng):
    corners = []
    for index in range(16):
        corners.append(tuple(127 if (index >> c) & 1 else -128 for c in range(4)))
    points = corners + [(0, 0, 0, 0), (-1, -1, -1, -1), (1, -1, 1, -1), (-128, 0, 127, 0)]
    hits = with_ids_in_order(points)
    fixed_weights = (0xFFFFFFFFFFFF, 0x555555555555, 0xAAAAAAAAAAAA, 0xD7D7D7D7D7D7)
    events = [Event(shuffled(rng, hits), random_config(rng, 0)),
              Event(shuffled(rng, hits), random_config(rng, 10)),
              Event(shuffled(rng, hits), random_config(rng, 15)),
              Event(shuffled(rng, hits), (10, fixed_weights))]
    text = ("The 16 corners of the coordinate range and four other points, at shifts 0, 10 and "
            "15. The largest distance is 260100 (code %s at shift 10). The last event uses all -1, all +1, "
            "all 0 and mixed weights." % code_text(model.encode(260100, 10)))
    return events, text


# ============================================================================
# Exponent and mantissa code
# ============================================================================

LOW_CORNER  = (-128,) * model.COORDINATES
HIGH_CORNER = (127,) * model.COORDINATES
LARGEST     = model.distance(LOW_CORNER, HIGH_CORNER)


def square_parts(total):
    """Four coordinate differences of at most 255 whose squares sum to total."""
    for a in range(min(255, math.isqrt(total)), -1, -1):
        rest_a = total - a * a
        if rest_a > 3 * a * a:
            break
        for b in range(min(a, math.isqrt(rest_a)), -1, -1):
            rest_b = rest_a - b * b
            if rest_b > 2 * b * b:
                break
            for c in range(min(b, math.isqrt(rest_b)), -1, -1):
                rest_c = rest_b - c * c
                if rest_c > c * c:
                    break
                d = math.isqrt(rest_c)
                if d * d == rest_c:
                    return (a, b, c, d)
    return None


def fan_event(rng, distances, config):
    # Hit 0 at the low corner, hit k at distances[k-1] from it
    points = [LOW_CORNER]
    for total in distances:
        point = tuple(-128 + part for part in square_parts(total))
        assert model.distance(LOW_CORNER, point) == total
        points.append(point)
    return Event(shuffled(rng, with_ids_in_order(points)), config)


def exponent_start(exponent):
    return 16 << (exponent - 1)


def boundary_events(rng, shift, missing):
    config = random_config(rng, shift)
    events = []
    for exponent in range(1, 15):
        boundary = exponent_start(exponent) << shift
        if boundary + 1 > LARGEST:
            break
        distances = [boundary + 1, boundary, boundary - 1]
        missing.update(d for d in distances if square_parts(d) is None)
        events.append(fan_event(rng, [d for d in distances if d not in missing], config))
    return events


def words_in_code(hits, config, code):
    saved = model.CODE
    model.set_code(code)
    try:
        return [word for word, _ in model.event_words(hits, config)]
    finally:
        model.set_code(saved)


def code_changes(hits, config):
    """Words whose neighbor order, and whose neighbor set, differ between the codes."""
    order = 0
    members = 0
    saturated = 0
    for linear, log in zip(words_in_code(hits, config, "linear"), words_in_code(hits, config, "log")):
        own_id, linear_entries = model.unpack_adjacency(linear)
        _, log_entries = model.unpack_adjacency(log)
        linear_ids = [n for _, n in linear_entries]
        log_ids = [n for _, n in log_entries]
        order += linear_ids != log_ids
        members += set(linear_ids) != set(log_ids)
        saturated += any(code == 255 and n != own_id for code, n in linear_entries)
    return order, members, saturated


def changing_event(rng, count, shift, least, saturation):
    # Draw events until at least `least` words hold another neighbor set in
    # the linear code, with or without saturated linear entries as asked.
    for _ in range(200):
        hits = cluster_event(rng, count, 64)
        config = random_config(rng, shift)
        order, members, saturated = code_changes(hits, config)
        if members >= least and (saturated > 0) == saturation:
            return Event(hits, config), order, members
    raise ValueError("no event at shift %d changes %d neighbor sets" % (shift, least))


def case_distance_code(rng):
    zero_shift = random_config(rng, 0)
    events = [fan_event(rng, [0, 1, 15], zero_shift),
              Event(shuffled(rng, with_ids_in_order([LOW_CORNER, HIGH_CORNER])), zero_shift),
              fan_event(rng, [2000, 1000, 500, 300], zero_shift),
              fan_event(rng, [67, 66, 65, 64], zero_shift)]
    missing = set()
    for shift in (0, 3, 9):
        events += boundary_events(rng, shift, missing)
    events.append(Event(shuffled(rng, with_ids_in_order([LOW_CORNER, HIGH_CORNER])), random_config(rng, 9)))
    events.append(fan_event(rng, [(v << 5) + extra for v, extra in ((135, 31), (134, 0), (129, 5), (128, 0))],
                            random_config(rng, 5)))
    first_random = len(events)
    saturating, saturating_order, saturating_members = changing_event(rng, 256, 0, 40, True)
    truncating, truncating_order, truncating_members = changing_event(rng, 128, 8, 3, False)
    events += [saturating, truncating]

    text = ("Exponent and mantissa code. Event 0 puts hits at d = 0, 1 and 15 from hit 0, and event 1 "
            "holds the largest distance, %d, which takes code %s. In event 2 hit 0 sees hits 1 to 4 at "
            "d = 2000, 1000, 500 and 300, which the linear code would all saturate, so its word lists them "
            "as 4, 3, 2, 1. In event 3 they stand at d = 67, 66, 65 and 64, one truncated code, so its "
            "word lists them as 1, 2, 3, 4 where the linear code gives 4, 3, 2, 1. Events 4 to %d take "
            "every exponent boundary B at shifts 0, 3 and 9, with hit 0 of each seeing hits 1, 2 and 3 at "
            "d = B + 1, B and B - 1 (B shifted left by the event's shift). No two points of the "
            "coordinate range lie at d = %s, so those boundaries are taken without it. Event %d repeats "
            "the largest distance at shift 9, and event %d puts four distances of one truncated code at "
            "shift 5. "
            "Events %d and %d are random, at shift 0 with %d of 256 words ordered and %d filled differently "
            "from the linear code, and at shift 8 without any saturation, with %d of 128 words ordered "
            "and %d filled differently." %
            (LARGEST, code_text(model.encode(LARGEST, 0)), first_random - 3,
             " and ".join("%d" % d for d in sorted(missing)), first_random - 2,
             first_random - 1, first_random, first_random + 1, saturating_order, saturating_members,
             truncating_order, truncating_members))
    return events, text


CASES = [
    ("line5",            1, case_line5),
    ("shifts",           2, case_shifts),
    ("single",           3, case_single),
    ("small",            4, case_small),
    ("no_last",          5, case_no_last),
    ("ties",             6, case_ties),
    ("successor",        7, case_successor),
    ("protocol_error",   8, case_protocol_error),
    ("config3",          9, case_config3),
    ("sustained",       10, case_sustained),
    ("extremes",        11, case_extremes),
]

# Written only with the exponent and mantissa code
LOG_CASES = [
    ("distance_code",   12, case_distance_code),
]


# ============================================================================
# Writing
# ============================================================================

def write_case(directory, name, events, text):
    prefix = os.path.join(directory, name)
    hit_lines = []
    config_lines = []
    for event in events:
        hit_lines.extend(event.words())
        shift, projections = event.config
        config_lines.append((shift, model.SHIFT_DIGITS))
        config_lines.extend((proj, model.PROJ_DIGITS) for proj in projections)

    model.write_hex(prefix + ".hits.hex", hit_lines, model.HIT_DIGITS,
                    "Generated by %s: hits of %s" % (GENERATOR, name))
    with open(prefix + ".cfg.hex", "w", newline="\n") as handle:
        handle.write("// Generated by %s: configurations of %s\n" % (GENERATOR, name))
        for value, digits in config_lines:
            handle.write("%0*x\n" % (digits, value))

    with open(prefix + ".txt", "w", newline="\n") as handle:
        handle.write(text + "\n")
        handle.write("Generated by %s.\n" % GENERATOR)

    parsed, words = model.run_case(prefix, GENERATOR)
    return len(parsed), len(hit_lines)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the directed cases and their expected words.")
    parser.add_argument("--directory", default=DEFAULT_DIRECTORY)
    parser.add_argument("--code", choices=sorted(model.ENCODERS), default=model.CODE,
                        help="distance code of the expected words (default %(default)s)")
    args = parser.parse_args(argv)
    model.set_code(args.code)

    cases = CASES + (LOG_CASES if args.code == "log" else [])
    os.makedirs(args.directory, exist_ok=True)
    total = 0
    for name, seed, build in cases:
        events, text = build(random.Random(seed))
        count, hits = write_case(args.directory, name, events, text)
        size = sum(os.path.getsize(os.path.join(args.directory, name + suffix))
                   for suffix in (".hits.hex", ".cfg.hex", ".adj.hex", ".mask.hex", ".txt"))
        total += size
        print("%-16s %3d events %5d hits %8d bytes" % (name, count, hits, size))
    print("%-16s %25s %8d bytes" % ("total", "", total))
    return 0


if __name__ == "__main__":
    sys.exit(main())
