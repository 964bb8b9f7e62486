#!/usr/bin/env python3
# Jackdaw-PRC test page generator

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import prc_decode
import prc_model

DICT_SIZES = (16, 24, 32)
WORDS = prc_model.WORDS_PER_PAGE
LANES = prc_model.LANES
MASK = 0xFFFFFFFF


# Value helpers

def value_at_index(rng, index, word_class=prc_model.RAW):
    """Draws a non-zero value of one class whose fold is index."""
    while True:
        if word_class == prc_model.RAW:
            value = rng.getrandbits(32) & ~0x7F
            value |= index ^ prc_model.fold(value)
        else:
            value = random_of_class(rng, word_class)
        if value and prc_model.fold(value) == index and prc_model.classify(value) == word_class:
            return value


def random_of_class(rng, word_class):
    while True:
        if word_class == prc_model.SIGN4:
            value = rng.randint(-8, 7) & MASK
        elif word_class == prc_model.SIGN8:
            value = rng.randint(-128, 127) & MASK
        elif word_class == prc_model.SIGN16:
            value = rng.randint(-32768, 32767) & MASK
        elif word_class == prc_model.LOWZERO:
            value = rng.getrandbits(16) << 16
        elif word_class == prc_model.BYTEPAIR:
            high = rng.randint(-128, 127) & 0xFFFF
            low = rng.randint(-128, 127) & 0xFFFF
            value = high << 16 | low
        elif word_class == prc_model.REPBYTE:
            value = rng.getrandbits(8) * 0x01010101
        else:
            value = rng.getrandbits(32)
        if prc_model.classify(value) == word_class:
            return value


def unique_noise(rng, count, avoid_indices, used):
    values = []
    while len(values) < count:
        value = rng.getrandbits(32)
        if (prc_model.classify(value) == prc_model.RAW and value not in used
                and prc_model.fold(value) not in avoid_indices):
            used.add(value)
            values.append(value)
    return values


def interleave_lanes(lane_words):
    words = []
    for position in range(WORDS // LANES):
        for lane in range(LANES):
            words.append(lane_words[lane][position])
    return words


def pad_lane(rng, sequence, avoid_indices, used):
    length = WORDS // LANES
    return sequence + unique_noise(rng, length - len(sequence), avoid_indices, used)


# Directed pages

def page_zero(rng):
    return [0] * WORDS


def page_lane_distance(rng):
    used = set()
    lanes = []
    for lane in range(LANES):
        sequence = []
        while len(sequence) < 200:
            distance = rng.randint(1, 4)
            index = rng.randrange(128)
            value = value_at_index(rng, index)
            same_index_filler = rng.random() < 0.5
            fillers = []
            for _ in range(distance - 1):
                if same_index_filler:
                    fillers.append(value_at_index(rng, index))
                else:
                    fillers.append(value_at_index(rng, (index + rng.randint(1, 127)) % 128))
            repeats = rng.randint(1, 3)
            sequence += [value] + (fillers + [value]) * repeats
            used.update(sequence)
        lanes.append(pad_lane(rng, sequence[:200], set(), used))
    return interleave_lanes(lanes)


def page_takeover(rng):
    lanes = []
    used = set()
    for lane in range(LANES):
        sequence = []
        while len(sequence) < 240:
            index = rng.randrange(128)
            first = value_at_index(rng, index)
            second = value_at_index(rng, index)
            run_first = rng.randint(1, 5)
            run_second = rng.randint(run_first, run_first + 2)
            sequence += [first] * run_first + [second] * run_second
            if rng.random() < 0.5:
                sequence += [first] * rng.randint(1, 3)
        used.update(sequence)
        lanes.append(pad_lane(rng, sequence[:240], set(), used))
    return interleave_lanes(lanes)


def page_few_repeats(rng):
    indices = rng.sample(range(128), 6)
    repeated = [value_at_index(rng, index) for index in indices]
    repeated[1] = value_at_index(rng, indices[1], prc_model.SIGN16)
    used = set(repeated)
    words = []
    for value in repeated:
        words += [value] * rng.randint(2, 30)
    words += unique_noise(rng, 300, set(indices), used)
    words += [0] * (WORDS - len(words))
    rng.shuffle(words)
    return words


def page_length_limit(rng):
    # Give the classes and six values Fibonacci-like weights, so that the first code passes 12 bits.
    # The last value takes the words left over, which keeps the chain intact.
    slot_counts = [34, 55, 89, 144, 233, 377 + 38]
    class_counts = [1, 1, 2, 3, 5, 8, 13, 21]
    indices = rng.sample(range(128), len(slot_counts))
    values = [value_at_index(rng, index) for index in indices]
    words = []
    for value, count in zip(values, slot_counts):
        words += [value] * count

    # Add distinct words of each class, away from the values' indices
    used = set(values)
    for word_class, count in enumerate(class_counts):
        taken = 0
        while taken < count:
            value = random_of_class(rng, word_class) if word_class else 0
            if word_class and (value in used or prc_model.fold(value) in indices):
                continue
            used.add(value)
            words.append(value)
            taken += 1
    rng.shuffle(words)
    return words


def page_ties(rng):
    indices = rng.sample(range(128), 48)
    values = [value_at_index(rng, index) for index in indices]
    words = []
    for number, value in enumerate(values):
        words += [value] * (3 if number % 4 else 4)
    words += [0] * (WORDS - len(words))
    rng.shuffle(words)
    return words


def page_class_edges(rng):
    edges = [
        0x00000001, 0x00000007, 0x00000008, 0xFFFFFFF8, 0xFFFFFFF7, 0xFFFFFFFF,
        0x0000007F, 0x00000080, 0xFFFFFF80, 0xFFFFFF7F,
        0x00007FFF, 0x00008000, 0xFFFF8000, 0xFFFF7FFF,
        0x00010000, 0xFFFF0000, 0x80000000, 0x7FFF0000,
        0x007F007F, 0xFF80FF80, 0x007FFF80, 0xFF80007F, 0x00800000, 0x007F0080, 0x0080007F,
        0x01010101, 0x80808080, 0x7F7F7F7F, 0xFEFEFEFE, 0x00FF00FF, 0xFF00FF00,
        0x7FFFFFFF, 0x80000001, 0x00FFFFFF, 0xFFFFFF00,
    ]
    words = []
    while len(words) < WORDS:
        if rng.random() < 0.5:
            words.append(rng.choice(edges))
        else:
            words.append(random_of_class(rng, rng.randrange(1, 8)))
    return words


def page_single_value(rng):
    value = value_at_index(rng, rng.randrange(128))
    return [value] * WORDS


def page_merge_collide(rng):
    lanes = [[] for _ in range(LANES)]
    used = set()
    for index in rng.sample(range(128), 24):
        choices = [value_at_index(rng, index) for _ in range(3)]
        used.update(choices)
        for lane in range(LANES):
            value = rng.choice(choices)
            lanes[lane] += [value] * rng.randint(1, 6)
    length = WORDS // LANES
    return interleave_lanes([pad_lane(rng, lane[:length], set(), used) for lane in lanes])


def page_line_sizes(rng):
    words = []
    for line in range(prc_model.LINES_PER_PAGE):
        kind = line % 4
        if kind == 0:
            words += [rng.getrandbits(32) for _ in range(16)]
        elif kind == 1:
            words += [0] * 16
        elif kind == 2:
            words += [random_of_class(rng, rng.randrange(1, 7)) for _ in range(16)]
        else:
            words += [0xCAFEF00D] * 16
    return words


def page_close_weights(rng):
    # Give the symbols weights at which a change of one moves a Huffman merge: eight values counted
    # twice, raw weight 3 inserted ninth into the sorted list, four sign4 words in lane 1 and two
    # raw words in lane 0 whose low halfword is 0x0080 (only bit 7 set).
    lane_zero_raw = [0x12340080, 0x56780080]
    sign4_words = [0x00000001, 0x00000002, 0x00000003, 0x00000005]
    other_raw = 0x9ABCDEF1
    taken = {prc_model.fold(word) for word in lane_zero_raw + sign4_words + [other_raw]}
    indices = rng.sample(sorted(set(range(128)) - taken), 8)
    values = [value_at_index(rng, index) for index in indices]

    # Place each word in its lane
    words = [0] * WORDS
    free = {lane: list(range(lane, WORDS, LANES)) for lane in range(LANES)}
    for lane in free.values():
        rng.shuffle(lane)
    placed = [(0, word) for word in lane_zero_raw] + [(1, word) for word in sign4_words]
    placed += [(2, other_raw)] + [(3, value) for value in values for _ in range(2)]
    for lane, word in placed:
        words[free[lane].pop()] = word
    return words


# Random pages

def page_small_int(rng):
    words = []
    for _ in range(WORDS):
        draw = rng.random()
        if draw < 0.1:
            words.append(0)
        elif draw < 0.5:
            words.append(rng.randint(-8, 7) & MASK)
        elif draw < 0.8:
            words.append(rng.randint(-128, 127) & MASK)
        elif draw < 0.95:
            words.append(rng.randint(-32768, 32767) & MASK)
        else:
            words.append(rng.randint(-(1 << 20), 1 << 20) & MASK)
    return words


def page_pointers(rng):
    base = rng.getrandbits(12) << 20
    popular = [base | (rng.getrandbits(17) << 3) for _ in range(30)]
    words = []
    for _ in range(WORDS):
        draw = rng.random()
        if draw < 0.45:
            words.append(rng.choice(popular))
        elif draw < 0.7:
            words.append(base | (rng.getrandbits(17) << 3))
        elif draw < 0.85:
            words.append(0)
        else:
            words.append(rng.randint(0, 255))
    return words


def page_repeated(rng):
    values = [rng.getrandbits(32) for _ in range(rng.randint(8, 40))]
    weights = [1.0 / (rank + 1) for rank in range(len(values))]
    return rng.choices(values, weights=weights, k=WORDS)


def page_frequent_noise(rng):
    frequent = [rng.getrandbits(32) for _ in range(rng.randint(3, 6))]
    share = rng.uniform(0.5, 0.85)
    return [rng.choice(frequent) if rng.random() < share else rng.getrandbits(32)
            for _ in range(WORDS)]


TEXT_WORDS = ("the", "page", "memory", "write", "read", "line", "of", "and", "to", "a", "data",
              "controller", "channel", "value", "in", "is", "for", "block", "host", "cache")


def page_text(rng):
    text = bytearray()
    while len(text) < 4 * WORDS:
        text += rng.choice(TEXT_WORDS).encode()
        text += b"\n" if rng.random() < 0.08 else b" "
    return [int.from_bytes(text[4 * i:4 * i + 4], "little") for i in range(WORDS)]


def page_halfword(rng):
    highs = [rng.getrandbits(16) for _ in range(4)]
    lows = [rng.getrandbits(16) for _ in range(6)]
    words = []
    for _ in range(WORDS):
        draw = rng.random()
        if draw < 0.35:
            words.append(rng.choice(highs) << 16)
        elif draw < 0.6:
            words.append(random_of_class(rng, prc_model.BYTEPAIR))
        elif draw < 0.85:
            words.append(rng.choice(highs) << 16 | rng.choice(lows))
        else:
            words.append(rng.getrandbits(16))
    return words


def page_random(rng):
    return [rng.getrandbits(32) for _ in range(WORDS)]


def page_mixed(rng):
    words = []
    for _ in range(prc_model.LINES_PER_PAGE):
        generator = rng.choice(RANDOM_KINDS[:-1])[1]
        start = 16 * rng.randrange(64)
        words += generator(rng)[start:start + 16]
    return words


DIRECTED_KINDS = [
    ("zero", page_zero),
    ("lane_distance", page_lane_distance),
    ("takeover", page_takeover),
    ("few_repeats", page_few_repeats),
    ("length_limit", page_length_limit),
    ("ties", page_ties),
    ("class_edges", page_class_edges),
    ("single_value", page_single_value),
    ("merge_collide", page_merge_collide),
    ("line_sizes", page_line_sizes),
]

# Directed kinds added later go after the random pages, so that the earlier pages keep their contents
LATE_KINDS = [
    ("close_weights", page_close_weights),
]

RANDOM_KINDS = [
    ("small_int", page_small_int),
    ("pointers", page_pointers),
    ("repeated", page_repeated),
    ("frequent_noise", page_frequent_noise),
    ("text", page_text),
    ("halfword", page_halfword),
    ("random", page_random),
    ("mixed", page_mixed),
]

ALL_KINDS = dict(DIRECTED_KINDS + RANDOM_KINDS + LATE_KINDS)


def page_plan(page_count):
    late = [name for name, _ in LATE_KINDS]
    plan = [name for name, _ in DIRECTED_KINDS][:page_count]
    turn = 0
    while len(plan) < page_count - len(late):
        plan.append(RANDOM_KINDS[turn % len(RANDOM_KINDS)][0])
        turn += 1
    return (plan + late)[:page_count]


def make_page(kind, seed, index):
    rng = random.Random("%d:%d:%s" % (seed, index, kind))
    words = ALL_KINDS[kind](rng)
    if len(words) != WORDS or any(not 0 <= word <= MASK for word in words):
        raise RuntimeError("generator %s made a bad page" % kind)
    return words


# Check and write

def check_stream(words, beats, payload_length, dict_size, label):
    page_number, decoded, info = prc_decode.decode_stream(beats, dict_size)
    if page_number != 0 or decoded != words or info["payload_length"] != payload_length:
        raise RuntimeError("%s at D=%d does not decode to its page" % (label, dict_size))


def write_memh(path, header, lines):
    with open(path, "w") as handle:
        handle.write(header + "\n")
        for line in lines:
            handle.write(line + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the page and stream vectors.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--pages", type=int, default=49)
    default_out = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    parser.add_argument("--out", default=default_out)
    options = parser.parse_args()

    header = "// generated by model/gen_cases.py --seed %d --pages %d" % (options.seed, options.pages)
    plan = page_plan(options.pages)
    page_lines = []
    expect_lines = {size: [] for size in DICT_SIZES}
    index_lines = {size: [] for size in DICT_SIZES}
    kind_lines = []

    # Generate, encode and decode every page
    for index, kind in enumerate(plan):
        words = make_page(kind, options.seed, index)
        page_lines += ["%064x" % beat for beat in prc_model.words_to_beats(words)]
        kind_lines.append("%d %s" % (index, kind))
        summary = []
        for size in DICT_SIZES:
            beats, payload_length, details = prc_model.encode_page(words, 0, size)
            check_stream(words, beats, payload_length, size, "page %d (%s)" % (index, kind))
            start = len(expect_lines[size])
            if start + len(beats) >= 1 << 16:
                raise RuntimeError("expect_d%d has more than 65535 lines" % size)
            expect_lines[size] += ["%064x" % beat for beat in beats]
            index_lines[size].append("%04x%04x%04x" % (start, len(beats), payload_length))
            summary.append("D=%d L=%d beats=%d fill=%d halvings=%d"
                           % (size, payload_length, len(beats), details["fill"], details["halvings"]))
        print("page %2d %-14s %s" % (index, kind, "  ".join(summary)), flush=True)

    # Write the files
    os.makedirs(options.out, exist_ok=True)
    write_memh(os.path.join(options.out, "pages.memh"), header, page_lines)
    for size in DICT_SIZES:
        write_memh(os.path.join(options.out, "expect_d%d.memh" % size), header, expect_lines[size])
        write_memh(os.path.join(options.out, "expect_d%d_index.memh" % size), header,
                   index_lines[size])
    with open(os.path.join(options.out, "kinds.txt"), "w") as handle:
        handle.write("# generated by model/gen_cases.py --seed %d --pages %d\n"
                     % (options.seed, options.pages))
        for line in kind_lines:
            handle.write(line + "\n")
    print("wrote %d pages to %s" % (options.pages, os.path.normpath(options.out)))


if __name__ == "__main__":
    main()
