#!/usr/bin/env python3
# =============================================================================
# tcd_decoder.py -- bit-exact decoder of one block
# =============================================================================
#
# The block vector file holds 32-bit hex words after one comment line. The
# first line of words is W, T, ctl_taps from bit 0 in 32-bit words and
# win_seed. Then come W + 96 + T sample words as ffe_data carries them, and
# the 96 decision words, first decided symbol first.

import argparse
import sys

TAPS = 2
PAIRS = 4
STATES = 8
DECIDED = 96
EDGE_MAX = 16

METRIC_MASK = 0x3FF
METRIC_SIGN = 0x200

# Types 0 and 1 of the eight 4D subsets, pair A first
SUBSETS = (
    ("AAAA", "BBBB"),
    ("AAAB", "BBBA"),
    ("AABB", "BBAA"),
    ("AABA", "BBAB"),
    ("ABBA", "BAAB"),
    ("ABBB", "BAAA"),
    ("ABAB", "BABA"),
    ("ABAA", "BABB"),
)


def decision_word(levels):
    word = 0
    for pair, level in enumerate(levels):
        word |= (level & 7) << (3 * pair)
    return word


def metric_smaller(a, b):
    return ((a - b) & METRIC_MASK) & METRIC_SIGN != 0


def slice_pair(z):
    level_a = 1 if z >= 0 else -1
    if z > 32:
        level_b = 2
    elif z < -32:
        level_b = -2
    else:
        level_b = 0
    metric_a = min(abs(z - 32 * level_a), 63) >> 1
    metric_b = min(abs(z - 32 * level_b), 63) >> 1
    return {"A": (metric_a, level_a), "B": (metric_b, level_b)}


def branch_metrics(sample, taps, history):
    # Both types of every subset of this state's parity
    slices = []
    for pair in range(PAIRS):
        feedback = 0
        for delay, tap in enumerate(taps[pair]):
            feedback += tap * history[pair][delay]
        slices.append(slice_pair(sample[pair] - feedback))

    branches = {}
    for subset, types in enumerate(SUBSETS):
        best = None
        for letters in types:
            metric = 0
            levels = []
            for pair, letter in enumerate(letters):
                pair_metric, level = slices[pair][letter]
                metric += pair_metric
                levels.append(level)
            if best is None or metric < best[0]:
                best = (metric, levels)
        branches[subset] = best
    return branches


def decode_block(samples, taps, seed, warmup, tail, stats=None):
    length = warmup + DECIDED + tail
    if len(samples) != length:
        raise ValueError("block holds %d samples, expected %d" % (len(samples), length))

    metrics = [0] * STATES
    exact = [0] * STATES
    histories = [[list(seed[pair]) for pair in range(PAIRS)] for _ in range(STATES)]
    survivors = []

    # Forward pass
    for sample in samples:
        branches = [branch_metrics(sample, taps, histories[state]) for state in range(STATES)]
        new_metrics = [0] * STATES
        new_exact = [0] * STATES
        new_histories = [None] * STATES
        entries = [None] * STATES

        for target in range(STATES):
            candidates = []
            for index in range(4):
                source = 4 * (target & 1) + index
                u7 = ((target >> 2) ^ (index >> 1)) & 1
                u6 = ((target >> 1) ^ index) & 1
                metric, levels = branches[source][4 * u7 + 2 * u6 + (source & 1)]
                candidates.append((source, metric, levels))

            chosen = 0
            for index in range(1, 4):
                here = (metrics[candidates[index][0]] + candidates[index][1]) & METRIC_MASK
                there = (metrics[candidates[chosen][0]] + candidates[chosen][1]) & METRIC_MASK
                if metric_smaller(here, there):
                    chosen = index

            source, metric, levels = candidates[chosen]
            new_metrics[target] = (metrics[source] + metric) & METRIC_MASK
            new_exact[target] = exact[source] + metric
            new_histories[target] = [[levels[pair]] + histories[source][pair][:-1]
                                     for pair in range(PAIRS)]
            entries[target] = (chosen, decision_word(levels))

            if stats is not None:
                values = [exact[source] + metric for source, metric, _ in candidates]
                span = max(values) - min(values)
                stats["candidate_span"] = max(stats.get("candidate_span", 0), span)
                if values.index(min(values)) != chosen:
                    stats["order_faults"] = stats.get("order_faults", 0) + 1

        metrics = new_metrics
        exact = new_exact
        histories = new_histories
        survivors.append(entries)

        if stats is not None:
            span = max(exact) - min(exact)
            stats["path_span"] = max(stats.get("path_span", 0), span)

    # Best final state, lowest index on a tie
    state = 0
    for candidate in range(1, STATES):
        if metric_smaller(metrics[candidate], metrics[state]):
            state = candidate

    # Traceback through tail and decided symbols
    decisions = [0] * DECIDED
    for index in range(length - 1, warmup - 1, -1):
        predecessor, word = survivors[index][state]
        if index < warmup + DECIDED:
            decisions[index - warmup] = word
        state = 4 * (state & 1) + predecessor
    return decisions


def taps_words(taps):
    value = 0
    for pair in range(PAIRS):
        for delay, tap in enumerate(taps[pair]):
            value |= (tap & 0xFF) << (8 * (pair * TAPS + delay))
    return [(value >> (32 * index)) & 0xFFFFFFFF for index in range((32 * TAPS + 31) // 32)]


def seed_word(seed):
    value = 0
    for pair in range(PAIRS):
        for delay, level in enumerate(seed[pair]):
            value |= (level & 7) << (12 * delay + 3 * pair)
    return value


def sample_word(sample):
    word = 0
    for pair, value in enumerate(sample):
        word |= (value & 0xFF) << (8 * pair)
    return word


def random_block(seed, warmup=None, tail=None, sigma=6.0):
    # Imported here, because both modules read this one's tables
    from tcd_channel import Channel, Encoder, Generator, legal_taps
    from tcd_slicer import TentativeSlicer

    generator = Generator(seed)
    if warmup is None:
        warmup = generator.integer(EDGE_MAX + 1)
    if tail is None:
        tail = generator.integer(EDGE_MAX + 1)
    taps = legal_taps(generator, sigma)

    # Lead-in symbols give the tentative slicer a history for the seed
    lead = 8
    length = warmup + DECIDED + tail
    encoder = Encoder(generator)
    levels = [encoder.symbol() for _ in range(lead + length)]
    channel = Channel(generator, sigma)
    samples = [channel.sample(levels, index, taps) for index in range(len(levels))]

    slicer = TentativeSlicer()
    for sample in samples[:lead]:
        slicer.step(sample, taps)
    block_seed = slicer.seed()
    block = samples[lead:]
    return {
        "warmup": warmup,
        "tail": tail,
        "taps": taps,
        "seed": block_seed,
        "samples": block,
        "levels": levels[lead:],
        "decisions": decode_block(block, taps, block_seed, warmup, tail),
    }


def write_block(path, number, block):
    header = [block["warmup"], block["tail"]] + taps_words(block["taps"]) + [seed_word(block["seed"])]
    lines = ["// tcd_decoder.py block --seed %d: W T ctl_taps win_seed" % number]
    lines.append(" ".join("%08x" % word for word in header))
    lines += ["%08x" % sample_word(sample) for sample in block["samples"]]
    lines += ["%08x" % word for word in block["decisions"]]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main(argv):
    parser = argparse.ArgumentParser(description="Trellis decoder reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    block = commands.add_parser("block", help="write one random block as a vector file")
    block.add_argument("--seed", type=int, required=True)
    block.add_argument("--out", required=True)
    block.add_argument("--warmup", type=int)
    block.add_argument("--tail", type=int)
    block.add_argument("--sigma", type=float, default=6.0)
    arguments = parser.parse_args(argv)

    for value in (arguments.warmup, arguments.tail):
        if value is not None and not 0 <= value <= EDGE_MAX:
            parser.error("warm-up and tail lie between 0 and %d" % EDGE_MAX)

    result = random_block(arguments.seed, arguments.warmup, arguments.tail, arguments.sigma)
    write_block(arguments.out, arguments.seed, result)
    errors = sum(1 for word, levels in zip(result["decisions"],
                                           result["levels"][result["warmup"]:])
                 if word != decision_word(levels))
    print("W %d T %d, %d of %d decisions differ from the sent symbols"
          % (result["warmup"], result["tail"], errors, DECIDED))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
