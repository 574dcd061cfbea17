# =============================================================================
# tcd_channel.py -- trellis encoder, postcursor channel and noise
# =============================================================================

import math
import random

from tcd_decoder import PAIRS, SUBSETS, TAPS

POINTS = {"A": (-1, 1), "B": (-2, 0, 2)}


class Generator:
    # Only random() is drawn from, because its sequence is the one that
    # Python keeps fixed across versions, so the case files stay reproducible.
    def __init__(self, seed):
        self.source = random.Random(seed)

    def uniform(self):
        return self.source.random()

    def integer(self, count):
        return int(self.source.random() * count)

    def choice(self, items):
        return items[self.integer(len(items))]

    def gauss(self, sigma):
        radius = math.sqrt(-2.0 * math.log(1.0 - self.source.random()))
        return sigma * radius * math.cos(2.0 * math.pi * self.source.random())


def tap_budget(sigma):
    # Largest sum of |tap| on one pair that keeps level +-2 off the rails
    budget = 0
    while 2 * (budget + 1) + 3 * sigma < 63:
        budget += 1
    return budget


def legal_taps(generator, sigma):
    budget = tap_budget(sigma)
    taps = []
    for _ in range(PAIRS):
        pair = []
        left = budget
        for _ in range(TAPS):
            magnitude = generator.integer(left + 1)
            left -= magnitude
            pair.append(magnitude if generator.integer(2) else -magnitude)
        taps.append(pair)
    return taps


class Encoder:
    def __init__(self, generator):
        self.generator = generator
        self.state = 0

    def symbol(self):
        c2 = (self.state >> 2) & 1
        c1 = (self.state >> 1) & 1
        c0 = self.state & 1
        u7 = self.generator.integer(2)
        u6 = self.generator.integer(2)
        letters = SUBSETS[4 * u7 + 2 * u6 + c0][self.generator.integer(2)]
        self.state = 4 * (u7 ^ c1) + 2 * (u6 ^ c0) + c2
        return tuple(self.generator.choice(POINTS[letter]) for letter in letters)


class Channel:
    # A tie puts a sample exactly on a decision boundary of the sent symbol,
    # either between the two nearest points of one pair's 1D subset or
    # between the two 1D subsets on every pair, so that the tie rules show
    # in the decisions. A channel that keeps ties within one pair's subset
    # leaves the other three pairs to tell the 4D type, so that the decoder
    # still follows the sent path.
    def __init__(self, generator, sigma, ties=0.0, between=True):
        self.generator = generator
        self.sigma = sigma
        self.ties = ties
        self.between = between

    def offset(self, level, between_subsets):
        direction = 1 if self.generator.integer(2) else -1
        if between_subsets:
            if abs(level) == 2:
                return -8 * level
            return 16 * direction
        if abs(level) == 1:
            return -32 * level
        if level == 0:
            return 32 * direction
        return -16 * level

    def sample(self, levels, index, taps):
        tie = None
        if self.ties > 0 and self.generator.uniform() < self.ties:
            tie = (self.generator.integer(2) == 1 and self.between, self.generator.integer(PAIRS))

        sample = []
        for pair in range(PAIRS):
            value = 32.0 * levels[index][pair]
            for delay, tap in enumerate(taps[pair], start=1):
                if index - delay >= 0:
                    value += tap * levels[index - delay][pair]
            if tie is not None and (tie[0] or tie[1] == pair):
                value += self.offset(levels[index][pair], tie[0])
            elif self.sigma > 0:
                value += self.generator.gauss(self.sigma)
            sample.append(max(-128, min(127, math.floor(value + 0.5))))
        return tuple(sample)
