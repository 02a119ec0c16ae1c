#!/usr/bin/env python3
# ============================================================================
# lsh_model.py
# Reference model of the Chital-LSH graph builder
# ============================================================================

import argparse
import sys

# ============================================================================
# Constants
# ============================================================================

TILES          = 4
PLANES         = 6
COORDINATES    = 4
WINDOW         = 12
LIST_ENTRIES   = 4
WORD_ENTRIES   = 8
MAX_HITS       = 256
EMPTY_CODE     = 0xFF
EMPTY_DISTANCE = 0x3FFFF
ALLOWED_LANES  = (3, 4, 6)

# Distance code of the result banks: "linear" for the frozen design,
# "log" (exponent and mantissa) for the late change
CODE = "linear"

HIT_DIGITS       = 12
SHIFT_DIGITS     = 1
PROJ_DIGITS      = 12
RESULT_DIGITS    = 16
ADJACENCY_DIGITS = 34

FULL_MASK   = (1 << 136) - 1
OWN_ID_MASK = 0xFF


# ============================================================================
# Word formats
# ============================================================================

def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def unpack_hit(word):
    coords = tuple(signed8(word >> (8 * c)) for c in range(COORDINATES))
    return (word >> 32) & 0xFF, coords


def pack_hit(hit_id, coords, last=False):
    word = 0
    for c, value in enumerate(coords):
        word |= (value & 0xFF) << (8 * c)
    word |= (hit_id & 0xFF) << 32
    word |= int(bool(last)) << 40
    return word


def pack_result(entries):
    word = 0
    for k, (code, neighbor) in enumerate(entries):
        word |= ((code << 8) | neighbor) << (16 * k)
    return word


def pack_adjacency(own_id, entries):
    word = own_id
    for k, (code, neighbor) in enumerate(entries):
        word |= ((code << 8) | neighbor) << (16 * k + 8)
    return word


def unpack_adjacency(word):
    own_id = word & 0xFF
    entries = []
    for k in range(WORD_ENTRIES):
        field = (word >> (16 * k + 8)) & 0xFFFF
        entries.append((field >> 8, field & 0xFF))
    return own_id, entries


# ============================================================================
# Hash and distance
# ============================================================================

def weight(proj, plane, coord):
    bits = (proj >> (8 * plane + 2 * coord)) & 0x3
    return {0: 0, 1: 1, 2: 0, 3: -1}[bits]


def bucket_code(proj, coords):
    code = 0
    for k in range(PLANES):
        total = sum(weight(proj, k, c) * coords[c] for c in range(COORDINATES))
        if total < 0:
            code |= 1 << k
    return code


def distance(a, b):
    return sum((x - y) * (x - y) for x, y in zip(a, b))


def encode_linear(dist, shift):
    return min(dist >> shift, 255)


def encode_log(dist, shift):
    value = dist >> shift
    if value < 16:
        return value
    place = value.bit_length() - 1
    return ((place - 3) << 4) | ((value >> (place - 4)) & 0xF)


def encode(dist, shift):
    return ENCODERS[CODE](dist, shift)


ENCODERS = {"linear": encode_linear, "log": encode_log}


def set_code(name):
    global CODE
    if name not in ENCODERS:
        raise ValueError("unknown distance code %r" % name)
    CODE = name


# ============================================================================
# Tile
# ============================================================================

def sorted_order(hits, proj):
    # Arrival position breaks ties only inside a protocol-error event.
    keyed = [(bucket_code(proj, coords), hit_id, index)
             for index, (hit_id, coords) in enumerate(hits)]
    return [hits[index] for _, _, index in sorted(keyed)]


def search_lists(hits, proj):
    """Window lists in sorted order: (own ID, four (distance, ID) entries)."""
    order = sorted_order(hits, proj)
    lists = []
    for i, (own_id, own_coords) in enumerate(order):
        candidates = []
        for j in range(max(0, i - WINDOW), min(len(order), i + WINDOW + 1)):
            if j != i:
                neighbor_id, neighbor_coords = order[j]
                candidates.append((distance(own_coords, neighbor_coords), neighbor_id))
        candidates.sort()
        entries = candidates[:LIST_ENTRIES]
        entries += [(EMPTY_DISTANCE, own_id)] * (LIST_ENTRIES - len(entries))
        lists.append((own_id, entries))
    return lists


def encode_list(own_id, entries, shift):
    encoded = []
    for dist, neighbor in entries:
        if neighbor == own_id:
            encoded.append((EMPTY_CODE, own_id))
        else:
            encoded.append((encode(dist, shift), neighbor))
    return encoded


def tile_lists(hits, proj, shift):
    """Result-bank lists of one tile, by own ID: four (code, ID) entries."""
    lists = {}
    for own_id, entries in search_lists(hits, proj):
        lists[own_id] = encode_list(own_id, entries, shift)
    return lists


# ============================================================================
# Merge
# ============================================================================

def merge_entries(own_id, entries):
    def key(entry):
        code, neighbor = entry
        return (neighbor == own_id, code, neighbor)

    word = []
    previous = None
    for entry in sorted(entries, key=key):
        if entry != previous and entry[1] != own_id:
            word.append(entry)
        previous = entry
    word = word[:WORD_ENTRIES]
    word += [(EMPTY_CODE, own_id)] * (WORD_ENTRIES - len(word))
    return word


# ============================================================================
# Event
# ============================================================================

def is_protocol_error(hits):
    return sorted(hit_id for hit_id, _ in hits) != list(range(len(hits)))


def empty_word(own_id):
    return pack_adjacency(own_id, [(EMPTY_CODE, own_id)] * WORD_ENTRIES)


def event_words(hits, config):
    """Adjacency words and compare masks of one event, in ID order."""
    shift, projections = config
    count = len(hits)
    if is_protocol_error(hits):
        return [(empty_word(h), OWN_ID_MASK) for h in range(count)]

    per_tile = [tile_lists(hits, proj, shift) for proj in projections]
    words = []
    for h in range(count):
        entries = []
        for lists in per_tile:
            entries.extend(lists[h])
        words.append((pack_adjacency(h, merge_entries(h, entries)), FULL_MASK))
    return words


def event_tile_words(hits, config, tile):
    """Result-bank words of one tile for one event, in ID order."""
    shift, projections = config
    count = len(hits)
    if is_protocol_error(hits):
        return [pack_result([(EMPTY_CODE, h)] * LIST_ENTRIES) for h in range(count)]
    lists = tile_lists(hits, projections[tile], shift)
    return [pack_result(lists[h]) for h in range(count)]


def split_events(hit_words):
    events = []
    current = []
    for word in hit_words:
        current.append(unpack_hit(word & ((1 << 40) - 1)))
        if (word >> 40) & 1 or len(current) == MAX_HITS:
            events.append(current)
            current = []
    if current:
        raise ValueError("last event has %d hits and no hit_last" % len(current))
    return events


def split_configs(config_words, count):
    if len(config_words) < 5 * count:
        raise ValueError("%d configuration lines for %d events" % (len(config_words), count))
    configs = []
    for e in range(count):
        lines = config_words[5 * e:5 * e + 5]
        if lines[0] > 0xF:
            raise ValueError("event %d: shift %x is wider than 4 bits" % (e, lines[0]))
        configs.append((lines[0], tuple(lines[1:5])))
    return configs


# ============================================================================
# Files
# ============================================================================

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            for field in text.split():
                values.append(int(field.replace("_", ""), 16))
    return values


def write_hex(path, values, digits, comment):
    with open(path, "w", newline="\n") as handle:
        handle.write("// %s\n" % comment)
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def load_case(prefix):
    events = split_events(read_hex(prefix + ".hits.hex"))
    configs = split_configs(read_hex(prefix + ".cfg.hex"), len(events))
    return events, configs


def run_case(prefix, generator="model/lsh_model.py", tile_lists_too=False):
    events, configs = load_case(prefix)
    words = []
    for hits, config in zip(events, configs):
        words.extend(event_words(hits, config))

    name = prefix.replace("\\", "/").split("/")[-1]
    write_hex(prefix + ".adj.hex", [word for word, _ in words], ADJACENCY_DIGITS,
              "Generated by %s: expected adjacency words of %s" % (generator, name))
    write_hex(prefix + ".mask.hex", [mask for _, mask in words], ADJACENCY_DIGITS,
              "Generated by %s: compare masks of %s" % (generator, name))

    if tile_lists_too:
        for tile in range(TILES):
            lines = []
            for hits, config in zip(events, configs):
                lines.extend(event_tile_words(hits, config, tile))
            write_hex("%s.tile%d.hex" % (prefix, tile), lines, RESULT_DIGITS,
                      "Generated by %s: tile %d result lists of %s" % (generator, tile, name))
    return events, words


# ============================================================================
# Command line
# ============================================================================

def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Write PREFIX.adj.hex and PREFIX.mask.hex from PREFIX.hits.hex and PREFIX.cfg.hex.",
        epilog="The lane count is checked but never changes the expected words.")
    parser.add_argument("prefix", help="case path without extension, e.g. tests/cases/line5")
    parser.add_argument("--lanes", type=int, default=4,
                        help="window lanes of the design under test (3, 4 or 6)")
    parser.add_argument("--code", choices=sorted(ENCODERS), default=CODE,
                        help="distance code of the result banks (default %(default)s)")
    parser.add_argument("--tile-lists", action="store_true",
                        help="also write PREFIX.tile0.hex to PREFIX.tile3.hex, result-bank words in ID order "
                             "(empty lists for protocol-error events)")
    args = parser.parse_args(argv)

    if args.lanes not in ALLOWED_LANES:
        parser.error("--lanes must be 3, 4 or 6, not %d" % args.lanes)
    set_code(args.code)

    try:
        events, words = run_case(args.prefix, tile_lists_too=args.tile_lists)
    except (OSError, ValueError) as error:
        print("lsh_model: %s" % error, file=sys.stderr)
        return 1

    errors = sum(1 for hits in events if is_protocol_error(hits))
    print("%s: %d events, %d words, %d protocol-error events" %
          (args.prefix, len(events), len(words), errors))
    return 0


if __name__ == "__main__":
    sys.exit(main())
