# GRU step and dense layer

from collections import Counter

from .numeric import SIG_RANGE, SIG_RAW, TANH_RANGE, TANH_RAW, rhe, sat, sat6, sat8

UNITS = 4


class Probe:
    """Counts clamps at every rounding point and the values of the exact sums."""

    def __init__(self):
        self.clamps = Counter()
        self.values = {}
        self.steps = 0

    def clamp(self, point, value, low, high):
        if value < low:
            self.clamps[point, "low"] += 1
        elif value > high:
            self.clamps[point, "high"] += 1

    def value(self, name, value):
        self.values.setdefault(name, Counter())[value] += 1

    def extremes(self, name):
        seen = self.values.get(name, {})
        return (min(seen), max(seen)) if seen else None


def _activate(raw_table, limits, code, point, probe):
    raw = raw_table[code + 128]
    if probe is not None:
        probe.clamp(point, raw, *limits)
    return sat(raw, *limits)


def _clamp8(value, point, probe):
    if probe is not None:
        probe.clamp(point, value, -128, 127)
    return sat8(value)


def gru_step(weights, x, h, probe=None):
    """One step of one direction: sample x and state h give the new state."""
    new_h = []
    for i in range(UNITS):
        input_z = weights.wz[i] * x * 16 + weights.bz[i] * 32
        input_r = weights.wr[i] * x * 16 + weights.br[i] * 32
        input_n = weights.wn[i] * x * 16 + weights.bn[i] * 32

        uz, ur, un = weights.uz[i], weights.ur[i], weights.un[i]
        sum_z = uz[0] * h[0] + uz[1] * h[1] + uz[2] * h[2] + uz[3] * h[3] + input_z
        sum_r = ur[0] * h[0] + ur[1] * h[1] + ur[2] * h[2] + ur[3] * h[3] + input_r
        hidden_n = un[0] * h[0] + un[1] * h[1] + un[2] * h[2] + un[3] * h[3] + weights.bh[i] * 32

        z = _activate(SIG_RAW, SIG_RANGE, _clamp8(rhe(sum_z, 5), "z input", probe), "sigmoid", probe)
        r = _activate(SIG_RAW, SIG_RANGE, _clamp8(rhe(sum_r, 5), "r input", probe), "sigmoid", probe)
        sum_n = r * hidden_n + input_n * 128
        n = _activate(TANH_RAW, TANH_RANGE, _clamp8(rhe(sum_n, 11), "n input", probe), "tanh", probe)
        update = n * 128 + z * (h[i] - n)
        new_h.append(_clamp8(rhe(update, 7), "h output", probe))

        if probe is not None:
            probe.value("m", hidden_n)
            probe.value("r*m", r * hidden_n)
    if probe is not None:
        probe.steps += 1
    return new_h


def dense_partials(weights, h):
    return [sum(weights.d[o][i] * h[i] for i in range(UNITS)) for o in range(2)]


def combine(forward_partials, backward_partials, c, probe=None):
    llrs = []
    for o in range(2):
        total = forward_partials[o] + backward_partials[o] + c[o] * 32
        rounded = rhe(total, 7)
        if probe is not None:
            probe.clamp("llr", rounded, -32, 31)
        llrs.append(sat6(rounded))
    return llrs
