# Test case generator

import argparse
import random
import sys
import time
from collections import Counter
from dataclasses import dataclass, field
from pathlib import Path

from .gru import Probe
from .image import (
    BIAS_RANGE,
    WEIGHT_RANGE,
    WeightSet,
    check_ranges,
    image_fields,
    image_to_words,
    pack_image,
    random_weights,
    set_field,
)
from .stream import ROUND_BEATS, pack_samples, run_stream, unpack_llrs

DEFAULT_SEED = 1
DEFAULT_OUT = Path(__file__).resolve().parent.parent / "tests" / "cases"

# Clamps that some input can reach; the others are proven idle by the model test
REACHABLE_CLAMPS = (
    ("z input", "low"),
    ("z input", "high"),
    ("r input", "low"),
    ("r input", "high"),
    ("n input", "low"),
    ("n input", "high"),
    ("tanh", "high"),
    ("llr", "low"),
    ("llr", "high"),
)

HIDDEN_SUM_LIMIT = 8160


@dataclass
class Stream:
    weights: WeightSet
    beats: list


@dataclass
class Case:
    name: str
    streams: list
    probe: Probe = field(default_factory=Probe)
    outputs: list = field(default_factory=list)


def random_beats(rng, count, values=None):
    if values is None:
        return [pack_samples([rng.randint(-32, 31) for _ in range(8)]) for _ in range(count)]
    return [pack_samples([rng.choice(values) for _ in range(8)]) for _ in range(count)]


def run_beats(rng, count, values, longest):
    """Beats whose samples hold one value for runs of 1 to longest samples."""
    samples = []
    while len(samples) < 8 * count:
        samples += [rng.choice(values)] * rng.randint(1, longest)
    return [pack_samples(samples[8 * n:8 * n + 8]) for n in range(count)]


def constant_matrix(value):
    return [[value] * 4 for _ in range(4)]


def extreme_weights(rng):
    weights = WeightSet.zero()
    for direction, name, index, offset, bits in image_fields():
        set_field(weights, direction, name, index, rng.choice(WEIGHT_RANGE if bits == 4 else BIAS_RANGE))
    return weights


def varied_weights(rng, beats, draws=4):
    # Keep the draw whose most frequent LLR code in the first round is the
    # rarest, because some uniform draws pin most outputs at one code.
    best, best_mode = None, None
    for _ in range(draws):
        weights = random_weights(rng)
        output = run_stream(weights, beats[:ROUND_BEATS + 1], drained=False)
        codes = Counter(llr for beat in output for pair in unpack_llrs(beat) for llr in pair)
        mode = codes.most_common(1)[0][1]
        if best_mode is None or mode < best_mode:
            best, best_mode = weights, mode
    return best


# Cases

def workload_case(rng):
    beats = random_beats(rng, 13 * ROUND_BEATS)
    return [Stream(varied_weights(rng, beats), beats)]


def extreme_n_case(rng):
    # Every Un is -8 and r is held open in both directions, so a state pinned
    # at -128 gives m = 8160 in the forward direction and a state at 127 gives
    # m = -8160 in the backward one. z stays 0, so h' = n and the state swings
    # between the tanh limits and small values that depend on the exact m.
    weights = WeightSet.zero()

    forward = weights.forward
    forward.un = constant_matrix(-8)
    forward.bh = [127] * 4
    forward.ur = constant_matrix(-8)
    forward.br = [127] * 4
    forward.wn = [-8] * 4
    forward.bn = [-128] * 4
    forward.bz = [-128] * 4
    forward.d = [[1, 1, 1, 1], [1, -1, 1, -1]]

    backward = weights.backward
    backward.un = constant_matrix(-8)
    backward.bh = [-128] * 4
    backward.ur = constant_matrix(7)
    backward.br = [127] * 4
    backward.wn = [-8] * 4
    backward.bn = [127] * 4
    backward.bz = [-128] * 4
    backward.d = [[1, 1, 1, 1], [-1, 1, -1, 1]]

    return [Stream(weights, run_beats(rng, 2 * ROUND_BEATS, (-32, 31), 24))]


def saturate_case(rng):
    # Draw extreme weight sets until one clamps both sides of every reachable
    # point at least 16 times
    for _ in range(20):
        stream = Stream(extreme_weights(rng), random_beats(rng, 2 * ROUND_BEATS, (-32, 31)))
        probe = Probe()
        run_stream(stream.weights, stream.beats, probe=probe)
        if min(probe.clamps[key] for key in REACHABLE_CLAMPS) >= 16:
            return [stream]
    raise RuntimeError("no extreme weight set saturated every rounding point")


def drain_case(rng):
    streams = []
    for count in (300, 260):
        beats = random_beats(rng, count)
        streams.append(Stream(varied_weights(rng, beats), beats))
    return streams


CASES = {
    "workload": workload_case,
    "extreme_n": extreme_n_case,
    "saturate": saturate_case,
    "drain": drain_case,
}


def build_case(name, seed):
    rng = random.Random(f"{seed}:{name}")
    case = Case(name, CASES[name](rng))
    for stream in case.streams:
        check_ranges(stream.weights)
        case.outputs.append(run_stream(stream.weights, stream.beats, drained=True, probe=case.probe))
    return case


def case_files(case):
    files = {}
    for number, (stream, output) in enumerate(zip(case.streams, case.outputs)):
        stem = f"{case.name}.{number}"
        words = image_to_words(pack_image(stream.weights))
        files[f"{stem}.weights.hex"] = "".join(f"{word:07x}\n" for word in words)
        files[f"{stem}.input.hex"] = "".join(f"{beat:012x}\n" for beat in stream.beats)
        files[f"{stem}.expected.hex"] = "".join(f"{beat:024x}\n" for beat in output)
    return files


def coverage_line(case):
    probe = case.probe
    low, high = probe.extremes("m")
    hits = probe.values["m"]
    clamps = ", ".join(
        f"{point} {side} {probe.clamps[point, side]}" for point, side in REACHABLE_CLAMPS
    )
    return (
        f"# {case.name}: {probe.steps} steps, m from {low} to {high} "
        f"(m = -8160 {hits[-HIDDEN_SUM_LIMIT]} times, m = 8160 {hits[HIDDEN_SUM_LIMIT]} times); "
        f"clamps {clamps}"
    )


def manifest_text(seed, cases):
    lines = [
        "# Generated by python3 -m model.gen; do not edit",
        f"seed {seed}",
        "# case stream input_beats output_beats weights input expected",
    ]
    for case in cases:
        for number, (stream, output) in enumerate(zip(case.streams, case.outputs)):
            stem = f"{case.name}.{number}"
            lines.append(
                f"{case.name} {number} {len(stream.beats)} {len(output)} "
                f"{stem}.weights.hex {stem}.input.hex {stem}.expected.hex"
            )
    lines += [coverage_line(case) for case in cases]
    return "\n".join(lines) + "\n"


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.gen", description="Write the RNE test cases.")
    parser.add_argument("--seed", type=int, default=DEFAULT_SEED)
    parser.add_argument("--out", type=Path, default=DEFAULT_OUT)
    parser.add_argument("--check", action="store_true", help="compare with the files in --out instead of writing")
    parser.add_argument("cases", nargs="*", metavar="case", help="one of " + ", ".join(CASES) + " (default all)")
    arguments = parser.parse_args(argv)
    unknown = [name for name in arguments.cases if name not in CASES]
    if unknown:
        parser.error("unknown case " + ", ".join(unknown))

    names = arguments.cases or list(CASES)
    cases = []
    files = {}
    for name in names:
        start = time.monotonic()
        case = build_case(name, arguments.seed)
        cases.append(case)
        files.update(case_files(case))
        beats = sum(len(stream.beats) for stream in case.streams)
        print(f"{name}: {len(case.streams)} stream(s), {beats} input beats, "
              f"{sum(map(len, case.outputs))} output beats, {time.monotonic() - start:.1f} s")
    if not arguments.cases:
        files["manifest.txt"] = manifest_text(arguments.seed, cases)

    if arguments.check:
        stale = [name for name, text in files.items()
                 if not (arguments.out / name).is_file() or (arguments.out / name).read_text() != text]
        for name in stale:
            print(f"differs: {arguments.out / name}")
        print(f"checked {len(files)} files, {len(stale)} differ")
        return 1 if stale else 0

    arguments.out.mkdir(parents=True, exist_ok=True)
    for name, text in files.items():
        (arguments.out / name).write_text(text)
    print(f"wrote {len(files)} files to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
