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
from tcd_timing import (CLOCK, DIVIDERS, OUT_OF_RANGE, READ, WRITE, Clocks, Request, Timeline,
                        core_period, gap_window, hand_off)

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
    # channel changes taps within a block's tail, and windows because at
    # W = 0 a run's first symbols are decided with no history for the
    # slicer's seed
    for divider in DIVIDERS:
        for name in ("workload", "resets", "restarts", "gaps", "bist"):
            case = make_cases.SCENARIOS[name](divider)
            case.sigma = 0.0
            case.ties = 0.0
            result = make_cases.build(case)
            print("zero noise, divider %d, case %s: %d of %d decisions wrong"
                  % (divider, name, result["errors"], len(result["expected"])))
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
    # Legal spacings of low cycles, which the gap window of each divider
    # must never reach, and the low cycles in every 16 core cycles at the
    # nominal receive clock
    failures = 0
    legal = {15: ({15, 16, 17}, {1}), 13: ({5, 6}, {3})}
    for divider in DIVIDERS:
        spacings_legal, counts_legal = legal[divider]
        for rx_period in (8000, make_cases.DRIFT_PERIODS[divider]):
            if rx_period != 8000:
                counts_legal = counts_legal | {max(counts_legal) + 1}
            clocks = Clocks(core_period(divider), rx_period, 2111)
            transfers = hand_off(clocks, 40000, 40000, set())
            lows = [edge for edge in range(40, len(transfers)) if transfers[edge] is None]
            spacings = set(b - a for a, b in zip(lows, lows[1:]))
            counts = set(sum(1 for edge in lows if start <= edge < start + 16)
                         for start in range(40, 39000))
            print("divider %d, rx_clk %d ps: low cycles %s apart, %s in 16 core cycles, gap window %d"
                  % (divider, rx_period, sorted(spacings), sorted(counts), gap_window(divider)))
            failures += not spacings <= spacings_legal or not counts <= counts_legal
            failures += min(spacings) <= gap_window(divider)
    return failures


def clock_timeline(divider, writes, rx_cycles=3000):
    # Core reset released near edge 8, rx_clk at 8.0 ns, then CLOCK requests
    clocks = Clocks(core_period(divider), 8000, 2111)
    requests = [Request(20 + 12 * index, command, CLOCK, data)
                for index, (command, data) in enumerate(writes)]
    edges = clocks.core_edge_after(clocks.rx_time(rx_cycles)) - 1
    return Timeline(clocks, edges, rx_cycles, [(0, 52100)], [(0, 44100)], requests)


def check_clock_register():
    failures = 0

    # Reset value, the two accepted dividers, reserved bits and refusals
    timeline = clock_timeline(13, [(READ, 0), (WRITE, 14), (WRITE, 12), (WRITE, 0x0000),
                                   (READ, 0), (WRITE, 0xFFFD), (READ, 0), (WRITE, 15),
                                   (READ, 0)])
    seen = [tuple(request.response) for request in timeline.requests]
    wanted = [(0x008, 15), ((OUT_OF_RANGE << 12) | 0x008, 0), ((OUT_OF_RANGE << 12) | 0x008, 0),
              ((OUT_OF_RANGE << 12) | 0x008, 0), (0x008, 15), (0x008, 0), (0x008, 13),
              (0x008, 0), (0x008, 15)]
    print("CLOCK responses %s" % ", ".join("%04x %04x" % pair for pair in seen))
    failures += seen != wanted

    # The divider is taken at the run start and sets the gap window. At
    # 6.5 ns with 15 in CLOCK no run starts, because every low cycle, 5 or
    # 6 edges after the one before, opens the window of 11 edges again.
    for written, cause in ((None, "end"), (13, "end")):
        writes = [] if written is None else [(WRITE, written)]
        run = clock_timeline(15 if written is None else 13, writes).runs[0]
        print("divider %s at its own clock: run of %d samples, end %s"
              % (written or 15, len(run.sources), run.cause or "end"))
        failures += (run.cause or "end") != cause
    runs = clock_timeline(13, []).runs
    print("CLOCK 15 at 6.5 ns: %d runs" % len(runs))
    failures += len(runs) != 0
    return failures


def check_files():
    folder = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    failures = 0
    count = 0
    with tempfile.TemporaryDirectory() as scratch:
        make_cases.main(["--out", scratch, "--quiet"])
        for divider in DIVIDERS:
            for name in make_cases.CASES:
                for file_name in ("header.hex", "stim.hex", "events.hex", "expect.hex"):
                    count += 1
                    fresh = os.path.join(make_cases.case_folder(scratch, divider, name), file_name)
                    stored = os.path.join(make_cases.case_folder(folder, divider, name), file_name)
                    label = "d%d/%s/%s" % (divider, name, file_name)
                    if not os.path.exists(stored):
                        print("case file %s is missing" % label)
                        failures += 1
                        continue
                    with open(fresh) as first, open(stored) as second:
                        if first.read() != second.read():
                            print("case file %s differs from a fresh generation" % label)
                            failures += 1
    print("case files: %d of %d differ or are missing" % (failures, count))
    return failures


def main():
    failures = 0
    failures += check_zero_noise()
    failures += check_span()
    failures += check_low_cycles()
    failures += check_clock_register()
    failures += check_files()
    print("SELFTEST %s" % ("PASS" if failures == 0 else "FAIL"))
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
