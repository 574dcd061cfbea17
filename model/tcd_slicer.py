# =============================================================================
# tcd_slicer.py -- tentative PAM5 slicer and block seeds
# =============================================================================

from tcd_decoder import PAIRS, TAPS


class TentativeSlicer:
    def __init__(self):
        self.history = [[0] * TAPS for _ in range(PAIRS)]

    def seed(self):
        return [list(levels) for levels in self.history]

    def step(self, sample, taps):
        decisions = []
        for pair in range(PAIRS):
            value = sample[pair]
            for delay, tap in enumerate(taps[pair]):
                value -= tap * self.history[pair][delay]
            level = max(-2, min(2, (value + 16) // 32))
            self.history[pair] = [level] + self.history[pair][:-1]
            decisions.append(level)
        return tuple(decisions)
