# Windows, rounds and streams

from .gru import UNITS, combine, dense_partials, gru_step
from .numeric import to_signed, to_unsigned

N_TILES = 16
SLOTS = 4
CONTEXTS = 2 * SLOTS
BEAT_SAMPLES = 8
WINDOW_SYMBOLS = 32
WARMUP = 8
STEPS = WINDOW_SYMBOLS + WARMUP
WINDOW_SAMPLES = WINDOW_SYMBOLS + 2 * WARMUP
ROUND_WINDOWS = SLOTS * N_TILES
ROUND_SYMBOLS = ROUND_WINDOWS * WINDOW_SYMBOLS
ROUND_BEATS = ROUND_SYMBOLS // BEAT_SAMPLES
RUN_BEATS = (SLOTS * WINDOW_SYMBOLS + 2 * WARMUP) // BEAT_SAMPLES
RESULT_BEATS = WINDOW_SYMBOLS // BEAT_SAMPLES


def pack_samples(samples):
    if len(samples) != BEAT_SAMPLES:
        raise ValueError("a beat holds eight samples")
    return sum(to_unsigned(sample, 6) << (6 * i) for i, sample in enumerate(samples))


def unpack_samples(beat):
    return [to_signed(beat >> (6 * i), 6) for i in range(BEAT_SAMPLES)]


def pack_llrs(pairs):
    data = 0
    for i, (first, second) in enumerate(pairs):
        data |= (to_unsigned(first, 6) | to_unsigned(second, 6) << 6) << (12 * i)
    return data


def unpack_llrs(data):
    return [
        (to_signed(data >> (12 * i), 6), to_signed(data >> (12 * i + 6), 6))
        for i in range(BEAT_SAMPLES)
    ]


def round_count(beat_count, drained):
    """Rounds that a stream of beat_count accepted beats completes."""
    if drained:
        return -(-beat_count // ROUND_BEATS)
    # Without a drain, round R waits for beat 256R + 256
    return max(0, (beat_count - 1) // ROUND_BEATS)


def stream_beat(beats, index):
    # Zero before the stream and after its end
    return beats[index] if 0 <= index < len(beats) else 0


def window_sample_indices(window):
    start = WINDOW_SYMBOLS * window - WARMUP
    return range(start, start + WINDOW_SAMPLES)


def window_llrs(weights, samples, probe=None):
    """LLR pairs of the 32 symbols of a window from the 48 samples that it reads."""
    forward = [None] * WINDOW_SYMBOLS
    backward = [None] * WINDOW_SYMBOLS

    h = [0] * UNITS
    for step in range(STEPS):
        h = gru_step(weights.forward, samples[step], h, probe)
        if step >= WARMUP:
            forward[step - WARMUP] = dense_partials(weights.forward, h)

    h = [0] * UNITS
    for step in range(STEPS):
        h = gru_step(weights.backward, samples[WINDOW_SAMPLES - 1 - step], h, probe)
        if step >= WARMUP:
            backward[STEPS - 1 - step] = dense_partials(weights.backward, h)

    return [combine(forward[p], backward[p], weights.c, probe) for p in range(WINDOW_SYMBOLS)]


def expected_by_window(weights, beats, drained=True, probe=None):
    """Output beats of a stream, taken window by window from the sample numbering."""
    samples = [sample for beat in beats for sample in unpack_samples(beat)]
    output = []
    for round_index in range(round_count(len(beats), drained)):
        for window in range(ROUND_WINDOWS * round_index, ROUND_WINDOWS * (round_index + 1)):
            window_samples = [samples[t] if 0 <= t < len(samples) else 0 for t in window_sample_indices(window)]
            llrs = window_llrs(weights, window_samples, probe)
            for b in range(RESULT_BEATS):
                output.append(pack_llrs(llrs[BEAT_SAMPLES * b:BEAT_SAMPLES * (b + 1)]))
    return output


def tile_run(beats, round_index, tile):
    """The 18 stream beats that the top feeds to a tile for one round."""
    first = ROUND_BEATS * round_index + 16 * tile - 1
    return [stream_beat(beats, first + i) for i in range(RUN_BEATS)]


class TileRound:
    """One round of one tile, context by context in issue order."""

    def __init__(self, weights, buffer, probe=None):
        if len(buffer) != RUN_BEATS * BEAT_SAMPLES:
            raise ValueError("a round buffer holds 144 samples")
        self.results = {}
        self.first_direction = [[None] * WINDOW_SYMBOLS for _ in range(SLOTS)]
        self.complete_step = {}

        entries = [[None] * WINDOW_SYMBOLS for _ in range(SLOTS)]
        pending = [[BEAT_SAMPLES] * RESULT_BEATS for _ in range(SLOTS)]
        states = [[0] * UNITS for _ in range(CONTEXTS)]

        # Issue step s of context c in cycle S + 8s + c
        for step in range(STEPS):
            for context in range(CONTEXTS):
                slot, backward = context >> 1, context & 1
                direction = weights.direction(backward)
                if backward:
                    x = buffer[WINDOW_SYMBOLS * slot + WINDOW_SAMPLES - 1 - step]
                else:
                    x = buffer[WINDOW_SYMBOLS * slot + step]
                state = states[context] if step > 0 else [0] * UNITS
                states[context] = gru_step(direction, x, state, probe)
                if step < WARMUP:
                    continue

                position = STEPS - 1 - step if backward else step - WARMUP
                partials = dense_partials(direction, states[context])
                entry = entries[slot][position]
                if entry is None:
                    entries[slot][position] = (backward, partials)
                    self.first_direction[slot][position] = backward
                    continue

                first_backward, first_partials = entry
                if first_backward == backward:
                    raise AssertionError("one direction wrote a position twice")
                forward_partials, backward_partials = (partials, first_partials) if first_backward else (first_partials, partials)
                entries[slot][position] = combine(forward_partials, backward_partials, weights.c, probe)
                beat = position // BEAT_SAMPLES
                pending[slot][beat] -= 1
                if pending[slot][beat] == 0:
                    self.complete_step[slot, beat] = step
                    llrs = entries[slot][BEAT_SAMPLES * beat:BEAT_SAMPLES * (beat + 1)]
                    self.results[slot, beat] = pack_llrs(llrs)


def reorder_address(count, row, slot, beat):
    tile = 2 * count + row
    return 16 * tile + RESULT_BEATS * slot + beat


def run_stream(weights, beats, drained=True, probe=None):
    """Output beats of a stream, in order, as the tiles and the reorder SRAM produce them."""
    output = []
    for round_index in range(round_count(len(beats), drained)):
        reorder = [None] * ROUND_BEATS
        for tile in range(N_TILES):
            buffer = [sample for beat in tile_run(beats, round_index, tile) for sample in unpack_samples(beat)]
            results = TileRound(weights, buffer, probe).results
            for (slot, beat), data in results.items():
                reorder[reorder_address(tile // 2, tile % 2, slot, beat)] = data
        if None in reorder:
            raise AssertionError("a reorder word was not written")
        output.extend(reorder)
    return output
