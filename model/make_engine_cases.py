#!/usr/bin/env python3
# =============================================================================
# make_engine_cases.py -- block files for the engine testbench
# =============================================================================

import argparse
import os
import sys

from tcd_channel import Channel, Encoder, Generator, legal_taps, tap_budget
from tcd_decoder import (DECIDED, EDGE_MAX, PAIRS, TAPS, decision_word, decode_block,
                         sample_word, seed_word, taps_words)
from tcd_slicer import TentativeSlicer

RECORD = 256
SAMPLES_AT = 4
DECISIONS_AT = SAMPLES_AT + EDGE_MAX + DECIDED + EDGE_MAX
LEAD = 8

KINDS = {"channel": 0, "ties": 1, "lattice": 2, "uniform": 3}

WORKLOAD_SIGMA = 7.0
MIXED_SIGMA = 6.0
MIXED_TIES = 0.01
BOUNDARY_SIGMA = 2.0


# =============================================================================
# Blocks
# =============================================================================

def largest_taps(sigma, signs):
    budget = tap_budget(sigma)
    first = (budget + 1) // 2
    return [[signs[pair][0] * first, signs[pair][1] * (budget - first)] for pair in range(PAIRS)]


def coded_block(generator, warmup, tail, taps, channel):
    # A lead-in gives the tentative slicer its history for the seed
    length = warmup + DECIDED + tail
    encoder = Encoder(generator)
    levels = [encoder.symbol() for _ in range(LEAD + length)]
    samples = [channel.sample(levels, index, taps) for index in range(len(levels))]
    slicer = TentativeSlicer()
    for sample in samples[:LEAD]:
        slicer.step(sample, taps)
    return samples[LEAD:], slicer.seed(), levels[LEAD:]


def block(generator, kind, warmup, tail, sigma=MIXED_SIGMA, taps=None):
    length = warmup + DECIDED + tail
    levels = None
    if kind == "channel":
        taps = taps or legal_taps(generator, sigma)
        samples, seed, levels = coded_block(generator, warmup, tail, taps,
                                            Channel(generator, sigma, MIXED_TIES))
    elif kind == "ties":
        taps = taps or largest_taps(MIXED_SIGMA, ((1, -1), (-1, -1), (-1, 1), (1, 1)))
        samples, seed, levels = coded_block(generator, warmup, tail, taps,
                                            Channel(generator, BOUNDARY_SIGMA, 1.0, between=False))
    elif kind == "lattice":
        taps = [[16 * (generator.integer(9) - 4) for _ in range(TAPS)] for _ in range(PAIRS)]
        samples = [tuple(16 * generator.integer(16) - 128 for _ in range(PAIRS))
                   for _ in range(length)]
        seed = [[generator.integer(5) - 2 for _ in range(TAPS)] for _ in range(PAIRS)]
    else:
        taps = [[generator.integer(256) - 128 for _ in range(TAPS)] for _ in range(PAIRS)]
        samples = [tuple(generator.integer(256) - 128 for _ in range(PAIRS))
                   for _ in range(length)]
        seed = [[generator.integer(5) - 2 for _ in range(TAPS)] for _ in range(PAIRS)]
    return {
        "kind": kind,
        "warmup": warmup,
        "tail": tail,
        "taps": taps,
        "seed": seed,
        "samples": samples,
        "levels": levels,
        "decisions": decode_block(samples, taps, seed, warmup, tail),
    }


def record(item):
    words = [0] * RECORD
    words[0] = item["warmup"] | (item["tail"] << 8) | (KINDS[item["kind"]] << 16)
    taps = taps_words(item["taps"])
    words[1:1 + len(taps)] = taps
    words[3] = seed_word(item["seed"])
    for index, sample in enumerate(item["samples"]):
        words[SAMPLES_AT + index] = sample_word(sample)
    words[DECISIONS_AT:DECISIONS_AT + DECIDED] = item["decisions"]
    return words


# =============================================================================
# Block sets
# =============================================================================

def workload():
    generator = Generator(501)
    taps = largest_taps(WORKLOAD_SIGMA, ((1, -1), (-1, 1), (1, 1), (-1, -1)))
    return [block(generator, "channel", EDGE_MAX, EDGE_MAX, WORKLOAD_SIGMA, taps)
            for _ in range(24)]


def mixed():
    # Both ends of W and T, then random settings and taps
    generator = Generator(502)
    settings = [(0, 0), (16, 16), (0, 16), (16, 0), (1, 15), (15, 1), (8, 3), (3, 8)]
    settings += [(generator.integer(EDGE_MAX + 1), generator.integer(EDGE_MAX + 1))
                 for _ in range(16)]
    return [block(generator, "channel", warmup, tail) for warmup, tail in settings]


def stress():
    # Short tails show a wrong T, since survivor paths merge within a few symbols
    generator = Generator(503)
    settings = [("lattice", 16, 16), ("lattice", 0, 1), ("lattice", 7, 5), ("lattice", 3, 0),
                ("uniform", 0, 0), ("uniform", 9, 3), ("uniform", 16, 9), ("uniform", 2, 1),
                ("uniform", 16, 16), ("uniform", 5, 2),
                ("ties", 16, 16), ("ties", 0, 2), ("ties", 4, 1), ("ties", 12, 0),
                ("ties", 16, 4), ("ties", 1, 3)]
    return [block(generator, kind, warmup, tail) for kind, warmup, tail in settings]


def short():
    # Reference blocks at the longest window, then eight blocks at each short
    # setting, so that a traceback start that follows W or T shows
    generator = Generator(504)
    kinds = ["channel", "ties", "uniform", "lattice"]
    blocks = [block(generator, kind, EDGE_MAX, EDGE_MAX) for kind in kinds]
    for warmup, tail in [(0, 0), (0, EDGE_MAX), (EDGE_MAX, 0)]:
        blocks += [block(generator, kind, warmup, tail) for kind in kinds + kinds[:3] + ["ties"]]
    return blocks


SETS = {"workload": workload, "mixed": mixed, "stress": stress, "short": short}


# =============================================================================
# Output
# =============================================================================

def describe(name, blocks):
    coded = [item for item in blocks if item["levels"] is not None]
    wrong = sum(1 for item in coded
                for word, levels in zip(item["decisions"], item["levels"][item["warmup"]:])
                if word != decision_word(levels))
    return "%-9s %2d blocks, %d of %d coded decisions differ from the sent symbols" \
        % (name, len(blocks), wrong, DECIDED * len(coded))


def write(path, name, blocks):
    lines = ["// generated by model/make_engine_cases.py (set %s); do not edit" % name,
             "%08x" % len(blocks)]
    for item in blocks:
        lines += ["%08x" % word for word in record(item)]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main(argv):
    parser = argparse.ArgumentParser(description="Write the engine testbench block files")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "tests", "engine_cases"))
    arguments = parser.parse_args(argv)

    os.makedirs(arguments.out, exist_ok=True)
    for name, make in SETS.items():
        blocks = make()
        write(os.path.join(arguments.out, name + ".hex"), name, blocks)
        print(describe(name, blocks))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
