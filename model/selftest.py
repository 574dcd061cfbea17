#!/usr/bin/env python3
# =============================================================================
# selftest.py -- checks of the reference model and case files
# =============================================================================

import os
import sys
import tempfile

import make_cases
from tcd_channel import Channel, Encoder, Generator, legal_taps, tap_budget
from tcd_decoder import DECIDED, PAIRS, decision_word, decode_block
from tcd_slicer import TentativeSlicer
from tcd_timing import Clocks, hand_off

SPAN_LIMIT = 512
SPAN_BLOCKS = 100
SPAN_SIGMA = 9.0


def stream(seed, sigma, count, taps):
    generator = Generator(seed)
    encoder = Encoder(generator)
    levels = [encoder.symbol() for _ in range(count)]
    channel = Channel(generator, sigma)
    return levels, [channel.sample(levels, index, taps) for index in range(count)]


def decode_stream(samples, taps, warmup, tail, stats=None):
    # One run: seeds from the tentative slicer, every complete block decoded
    slicer = TentativeSlicer()
    seeds = []
    for index, sample in enumerate(samples):
        if index % 96 == 0:
            seeds.append(slicer.seed())
        slicer.step(sample, taps)
    length = warmup + DECIDED + tail
    decided = {}
    for block in range((len(samples) - length) // 96 + 1):
        first = 96 * block
        words = decode_block(samples[first:first + length], taps, seeds[block], warmup, tail,
                             stats)
        for index, word in enumerate(words):
            decided[first + warmup + index] = word
    return decided


def check_zero_noise():
    failures = 0
    settings = ((16, 16), (0, 0), (5, 12), (16, 0), (0, 16))
    for seed, (warmup, tail) in enumerate(settings, start=1):
        taps = legal_taps(Generator(1000 + seed), 0.0)
        levels, samples = stream(seed, 0.0, 96 * 12 + warmup + tail, taps)
        decided = decode_stream(samples, taps, warmup, tail)
        wrong = sum(1 for index, word in decided.items() if word != decision_word(levels[index]))
        print("zero noise, W %2d T %2d, taps %s: %d of %d decisions wrong"
              % (warmup, tail, taps, wrong, len(decided)))
        failures += wrong != 0

    # Whole cases through the run model; config is left out because its
    # channel changes taps within a block's tail
    for name in ("workload", "resets", "restarts", "gaps", "bist"):
        case = make_cases.SCENARIOS[name]()
        case.sigma = 0.0
        case.ties = 0.0
        result = make_cases.build(case)
        print("zero noise, case %s: %d of %d decisions wrong"
              % (name, result["errors"], len(result["expected"])))
        failures += result["errors"] != 0
    return failures


def check_span():
    # Low noise leaves the wrong paths far behind, and uniform samples far
    # from any level stress the branch metrics
    budget = tap_budget(SPAN_SIGMA)
    taps = [[budget - budget // 2, -(budget // 2)] for _ in range(PAIRS)]
    inputs = []
    for sigma in (0.0, 3.0, SPAN_SIGMA):
        inputs.append(("sigma %.1f" % sigma, stream(78, sigma, 96 * SPAN_BLOCKS + 32, taps)[1]))
    generator = Generator(79)
    uniform = [tuple(generator.integer(256) - 128 for _ in range(PAIRS))
               for _ in range(96 * SPAN_BLOCKS + 32)]
    inputs.append(("uniform samples", uniform))

    largest = 0
    faults = 0
    for label, samples in inputs:
        stats = {}
        decode_stream(samples, taps, 16, 16, stats)
        largest = max(largest, stats["candidate_span"])
        faults += stats.get("order_faults", 0)
        print("metric span, %s, %d blocks: candidates %d, path metrics %d, order faults %d"
              % (label, SPAN_BLOCKS, stats["candidate_span"], stats["path_span"],
                 stats.get("order_faults", 0)))
    print("largest candidate span %d, limit %d" % (largest, SPAN_LIMIT))
    return int(largest >= SPAN_LIMIT or faults != 0)


def check_low_cycles():
    failures = 0
    for rx_period in (8000, 8001):
        clocks = Clocks(make_cases.CORE_PERIOD, rx_period, 2111)
        transfers = hand_off(clocks, 40000, 40000, set())
        lows = [edge for edge in range(40, len(transfers)) if transfers[edge] is None]
        spacings = set(b - a for a, b in zip(lows, lows[1:]))
        print("rx_clk %d ps: low cycles %s apart" % (rx_period, sorted(spacings)))
        failures += not spacings <= {15, 16, 17}
    return failures


def check_files():
    folder = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    failures = 0
    with tempfile.TemporaryDirectory() as scratch:
        make_cases.main(["--out", scratch, "--quiet"])
        for name in make_cases.CASES:
            for file_name in ("header.hex", "stim.hex", "events.hex", "expect.hex"):
                fresh = os.path.join(scratch, name, file_name)
                stored = os.path.join(folder, name, file_name)
                if not os.path.exists(stored):
                    print("case file %s/%s is missing" % (name, file_name))
                    failures += 1
                    continue
                with open(fresh) as first, open(stored) as second:
                    if first.read() != second.read():
                        print("case file %s/%s differs from a fresh generation"
                              % (name, file_name))
                        failures += 1
    print("case files: %d of %d differ or are missing"
          % (failures, 4 * len(make_cases.CASES)))
    return failures


def main():
    failures = 0
    failures += check_zero_noise()
    failures += check_span()
    failures += check_low_cycles()
    failures += check_files()
    print("SELFTEST %s" % ("PASS" if failures == 0 else "FAIL"))
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
