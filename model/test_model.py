# Reference model tests

import random
from fractions import Fraction

import pytest

from model import gen
from model.gru import Probe, combine, dense_partials, gru_step
from model.image import (
    IMAGE_BITS,
    DirectionWeights,
    WeightSet,
    image_fields,
    image_to_words,
    pack_image,
    random_weights,
    unpack_image,
    words_to_image,
)
from model.numeric import SIG_RAW, TANH_RAW, rhe, sat, sat6, sat8, sig, tanh
from model.stream import (
    ROUND_BEATS,
    TileRound,
    expected_by_window,
    pack_llrs,
    pack_samples,
    reorder_address,
    round_count,
    run_stream,
    tile_run,
    unpack_llrs,
    unpack_samples,
    window_llrs,
    window_sample_indices,
)


def random_stream(rng, count):
    return [pack_samples([rng.randint(-32, 31) for _ in range(8)]) for _ in range(count)]


# Rounding and clamping

@pytest.mark.parametrize(
    "value, shift, expected",
    [
        (1, 1, 0), (3, 1, 2), (5, 1, 2), (7, 1, 4),
        (-1, 1, 0), (-3, 1, -2), (-5, 1, -2), (-7, 1, -4),
        (16, 5, 0), (48, 5, 2), (-16, 5, 0), (-48, 5, -2),
        (-5, 2, -1), (-6, 2, -2), (-7, 2, -2), (-96, 5, -3),
        (17, 5, 1), (-17, 5, -1), (1023, 11, 0), (1024, 11, 0), (1025, 11, 1),
        (3072, 11, 2), (-3072, 11, -2), (-1025, 11, -1), (-1024, 11, 0),
        (100, 0, 100),
    ],
)
def test_rhe_by_hand(value, shift, expected):
    assert rhe(value, shift) == expected


def test_rhe_matches_exact_half_even():
    # Python rounds a Fraction half to even
    for shift in range(1, 12):
        for value in range(-5000, 5001, 7):
            assert rhe(value, shift) == round(Fraction(value, 1 << shift)), (value, shift)


def test_sat():
    assert [sat8(v) for v in (-129, -128, 127, 128)] == [-128, -128, 127, 127]
    assert [sat6(v) for v in (-33, -32, 31, 32)] == [-32, -32, 31, 31]
    assert sat(5, 0, 3) == 3 and sat(-1, 0, 3) == 0


# Activations

def test_sigmoid_at_every_knot():
    # K[s] / 16 rounded half to even
    expected = [0, 0, 0, 1, 2, 6, 15, 34, 64, 94, 113, 122, 126, 127, 128, 128]
    assert [sig(-128 + 16 * s) for s in range(16)] == expected
    # Last knot 2047 is reached only through segment 15
    assert sig(127) == 128


def test_tanh_at_every_knot():
    # -1560 / 16 and 1560 / 16 are ties, to -98 and 98
    expected = [-128, -128, -127, -126, -123, -116, -98, -59, 0, 59, 98, 116, 123, 126, 127, 127]
    assert [tanh(-128 + 16 * s) for s in range(16)] == expected
    assert tanh(127) == 127


@pytest.mark.parametrize(
    "function, code, expected",
    [
        # s = 8, t = 8: (16 * 1024 + 473 * 8) / 256 = 78.78
        (sig, 8, 79),
        # s = 7, t = 8: (16 * 551 + 473 * 8) / 256 = 49.22
        (sig, -8, 49),
        # s = 4, t = 8: (16 * 37 + 60 * 8) / 256 = 4.19
        (sig, -56, 4),
        # s = 0, t = 8: (16 + 8) / 256
        (sig, -120, 0),
        # s = 8, t = 8: 946 * 8 / 256 = 29.56
        (tanh, 8, 30),
        (tanh, -8, -30),
        # s = 15, t = 8: (16 * 2044 + 3 * 8) / 256 = 127.84, clamped
        (tanh, 120, 127),
        (tanh, -120, -128),
        # s = 9, t = 6: (16 * 946 + 614 * 6) / 256 = 73.52
        (tanh, 22, 74),
    ],
)
def test_interpolation_midpoints(function, code, expected):
    assert function(code) == expected


def test_idle_activation_clamps():
    # The sigmoid never leaves 0 to 128 and the tanh only passes 127
    assert min(SIG_RAW) == 0 and max(SIG_RAW) == 128
    assert min(TANH_RAW) == -128 and max(TANH_RAW) == 128


def test_idle_state_clamp():
    # rhe is monotonic and v is bilinear in (n, h), so the corners bound it
    for z in range(129):
        for n in (-128, 127):
            for h in (-128, 127):
                assert -128 <= rhe(n * 128 + z * (h - n), 7) <= 127
    rng = random.Random(3)
    for _ in range(20000):
        n, h, z = rng.randint(-128, 127), rng.randint(-128, 127), rng.randint(0, 128)
        assert -128 <= rhe(n * 128 + z * (h - n), 7) <= 127


# GRU step

def test_gru_step_by_hand():
    weights = DirectionWeights.zero()
    weights.uz[0] = [4, 0, 0, 0]
    weights.br[0] = 16
    weights.un[0] = [2, 0, 0, -4]
    weights.bh[0] = 2
    weights.wn[0] = 4
    weights.bn[0] = -8
    h = [64, -32, -5, 16]
    x = 8

    # Unit 0: az = 4 * 64 = 256, z = SIG(8) = 79
    # ar = 16 * 32 = 512, r = SIG(16) = 93.56 -> 94
    # m = 2 * 64 - 4 * 16 + 2 * 32 = 128, In = 4 * 8 * 16 - 8 * 32 = 256
    # an = 94 * 128 + 256 * 128 = 44800, rhe(44800, 11) = 22, n = TANH(22) = 74
    # v = 74 * 128 + 79 * (64 - 74) = 8682, h' = 67.83 -> 68
    # Units 1 to 3: z = r = SIG(0) = 64, n = 0, h' = h / 2 half to even
    assert gru_step(weights, x, h) == [68, -16, -2, 8]


def test_open_update_gate_keeps_state():
    rng = random.Random(4)
    weights = random_weights(rng).forward
    weights.uz = [[0] * 4 for _ in range(4)]
    weights.wz = [0] * 4
    weights.bz = [127] * 4
    assert sig(127) == 128
    for _ in range(500):
        h = [rng.randint(-128, 127) for _ in range(4)]
        assert gru_step(weights, rng.randint(-32, 31), h) == h


def test_dense_and_combine_by_hand():
    weights = DirectionWeights.zero()
    weights.d = [[1, 2, -1, 0], [-8, -8, -8, -8]]
    assert dense_partials(weights, [10, 20, 30, 40]) == [20, -800]
    assert dense_partials(weights, [-128] * 4)[1] == 4096
    assert dense_partials(weights, [127] * 4)[1] == -4064

    # 20 + 44 + 32 = 96 -> 0.75 -> 1; ties 64 -> 0 and 192 -> 2
    assert combine([20, 0], [44, 64], [1, 0]) == [1, 0]
    assert combine([64, -64], [128, 0], [0, 0]) == [2, 0]
    assert combine([4096, -4064], [4096, -4064], [127, -128]) == [31, -32]


# Weight image

def test_fields_cover_image_once():
    bits = []
    for direction, name, index, offset, width in image_fields():
        bits += range(offset, offset + width)
    assert sorted(bits) == list(range(IMAGE_BITS))


def test_field_offsets_by_hand():
    weights = WeightSet.zero()
    weights.forward.uz[0][0] = 5
    weights.forward.un[3][3] = -1
    weights.forward.d[1][3] = 7
    weights.backward.bn[2] = -3
    weights.c[1] = -2
    words = image_to_words(pack_image(weights))
    expected = [0] * 30
    # Uz[0][0] at 0, Un[3][3] at 188 = word 6 bit 20, D[1][3] at 396 = word 14 bit 4
    expected[0] = 0x5
    expected[6] = 0xF << 20
    expected[14] = 0x7 << 4
    # backward bn[2] at 720 = word 25 bit 20
    expected[25] = 0xFD << 20
    # c[1] at 808 straddles words 28 and 29
    expected[28] = 0xE << 24
    expected[29] = 0xF
    assert words == expected


def test_image_round_trip():
    rng = random.Random(5)
    for _ in range(50):
        weights = random_weights(rng)
        words = image_to_words(pack_image(weights))
        assert len(words) == 30 and all(0 <= word < 1 << 28 for word in words)
        assert words[29] >> 4 == 0
        assert unpack_image(words_to_image(words)) == weights


# Beats

def test_beat_packing_by_hand():
    assert pack_samples([0, 1, -1, 31, -32, 2, 3, 4]) == 0x1030A07FF040
    assert unpack_samples(0x1030A07FF040) == [0, 1, -1, 31, -32, 2, 3, 4]
    pairs = [(1, -1)] + [(0, 0)] * 6 + [(-32, 31)]
    assert pack_llrs(pairs) == 0x7E0000000000000000000FC1
    assert unpack_llrs(0x7E0000000000000000000FC1) == pairs


# Windows, tiles and rounds

def test_window_samples():
    assert list(window_sample_indices(0)) == list(range(-8, 40))
    # First window of round 1 warms up on round 0 samples
    assert list(window_sample_indices(64)) == list(range(2040, 2088))
    # Last window of round 0 reads round 1 samples
    assert list(window_sample_indices(63)) == list(range(2008, 2056))


def test_tile_runs():
    beats = [n + 1 for n in range(300)]
    assert tile_run(beats, 0, 0) == [0] + beats[0:17]
    assert tile_run(beats, 0, 1) == beats[15:33]
    assert tile_run(beats, 0, 15)[-1] == beats[256]
    assert tile_run(beats, 1, 0)[0] == beats[255]
    # Drain padding after beat 299
    assert tile_run(beats, 1, 2) == beats[287:300] + [0] * 5
    assert tile_run(beats, 1, 15) == [0] * 18


def test_tile_slots_match_windows():
    rng = random.Random(6)
    weights = random_weights(rng)
    buffer = [rng.randint(-32, 31) for _ in range(144)]
    tile = TileRound(weights, buffer)
    assert len(tile.results) == 16
    for slot in range(4):
        llrs = window_llrs(weights, buffer[32 * slot:32 * slot + 48])
        for beat in range(4):
            assert tile.results[slot, beat] == pack_llrs(llrs[8 * beat:8 * beat + 8])
        assert tile.first_direction[slot] == [0] * 16 + [1] * 16
        assert [tile.complete_step[slot, beat] for beat in range(4)] == [39, 31, 31, 39]


def test_reorder_address():
    addresses = [reorder_address(tile // 2, tile % 2, slot, beat)
                 for tile in range(16) for slot in range(4) for beat in range(4)]
    assert addresses == list(range(256))


def test_round_count():
    assert [round_count(n, True) for n in (0, 1, 256, 257, 300, 512)] == [0, 1, 1, 2, 2, 2]
    assert [round_count(n, False) for n in (0, 256, 257, 512, 513)] == [0, 0, 1, 1, 2]


def test_tiles_match_window_definition():
    rng = random.Random(7)
    weights = random_weights(rng)
    beats = random_stream(rng, 300)
    output = run_stream(weights, beats)
    assert len(output) == 512
    assert output == expected_by_window(weights, beats)


def test_drain_padding():
    rng = random.Random(8)
    weights = random_weights(rng)
    beats = random_stream(rng, 300)
    drained = run_stream(weights, beats)
    assert drained == run_stream(weights, beats + [0] * 212)
    assert drained[:ROUND_BEATS] == run_stream(weights, beats, drained=False)

    # The overlap beat of a drained last round is zero
    full = random_stream(rng, 512)
    assert run_stream(weights, full) == run_stream(weights, full + [0], drained=False)


def test_stream_starts_from_zero_history():
    rng = random.Random(9)
    weights = random_weights(rng)
    beats = random_stream(rng, 256)
    samples = [0] * 8 + [s for beat in beats[:5] for s in unpack_samples(beat)]
    llrs = window_llrs(weights, samples[:48])
    assert run_stream(weights, beats)[:4] == [pack_llrs(llrs[8 * b:8 * b + 8]) for b in range(4)]


# Generated cases

@pytest.fixture(scope="module")
def extreme_n():
    return gen.build_case("extreme_n", gen.DEFAULT_SEED)


def test_extreme_n_reaches_hidden_sum_limits(extreme_n):
    probe = extreme_n.probe
    assert probe.extremes("m") == (-8160, 8160)
    assert probe.extremes("r*m") == (-128 * 8160, 128 * 8160)


def test_saturate_clamps_every_point():
    probe = gen.build_case("saturate", gen.DEFAULT_SEED).probe
    for key in gen.REACHABLE_CLAMPS:
        assert probe.clamps[key] >= 16, key


def test_case_file_formats(extreme_n):
    files = gen.case_files(extreme_n)
    widths = {"weights": 7, "input": 12, "expected": 24}
    counts = {"weights": 30, "input": 512, "expected": 512}
    for kind in widths:
        lines = files[f"extreme_n.0.{kind}.hex"].splitlines()
        assert len(lines) == counts[kind]
        assert all(len(line) == widths[kind] and int(line, 16) >= 0 for line in lines)


def test_probe_counts_clamps():
    probe = Probe()
    combine([4096, 0], [4096, 0], [127, 0], probe)
    assert probe.clamps["llr", "high"] == 1 and probe.clamps["llr", "low"] == 0
