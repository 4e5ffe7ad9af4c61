#!/usr/bin/env python3
# Test-vector generator

import argparse
import filecmp
import random
import sys
import tempfile
from pathlib import Path

import attn_model as model

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"


def random_vector(rng, choices=None):
    if choices:
        return [rng.choice(choices) for _ in range(model.DIMENSIONS)]
    return [rng.randint(-128, 127) for _ in range(model.DIMENSIONS)]


def random_job(rng, length):
    queries = [random_vector(rng) for _ in range(model.TILES)]
    keys = [random_vector(rng) for _ in range(length)]
    values = [random_vector(rng) for _ in range(length)]
    return queries, keys, values


def aligned_queries(rng, base):
    # Give each query element the sign of the base element, so every score
    # rises with the factor applied to the base vector.
    queries = []
    for _ in range(model.TILES):
        queries.append([(1 if b > 0 else -1) * rng.randint(1, 127) for b in base])
    return queries


def scaled_key(base, factor):
    return [round(b * factor) for b in base]


def random_base(rng):
    return [rng.choice((-1, 1)) * rng.randint(1, 127) for _ in range(model.DIMENSIONS)]


# Random cases

def build_workload(rng):
    # SCALE 4 gives 3 to 9 rises of the maximum in each tile and weights
    # from 0 to 255, with about 40 percent of the weights above 0.
    return (*random_job(rng, 4096), 4)


def build_random(length, scale):
    def build(rng):
        return (*random_job(rng, length), scale)
    return build


def build_random_length(scale):
    def build(rng):
        length = rng.randint(150, 400)
        return (*random_job(rng, length), scale)
    return build


# Directed cases

def build_scale0(rng):
    return (*random_job(rng, 20), 0)


def build_extremes(rng):
    limits = (-128, 127)

    # Tiles 0 and 1 reach both score limits on keys 0 and 1
    queries = [[-128] * 64, [127] * 64]
    queries += [random_vector(rng, limits) for _ in range(model.TILES - 2)]
    keys = [[127] * 64, [-128] * 64]
    keys += [random_vector(rng, limits) for _ in range(62)]
    values = [[127] * 64, [-128] * 64]
    values += [random_vector(rng, limits) for _ in range(62)]
    return queries, keys, values, 0xFFFF


def build_rising(rng):
    base = random_base(rng)
    queries = aligned_queries(rng, base)

    # Step the factor from -1 to 1, with four jumps of 20 steps for shifts
    # above 31, and put a lower key in every tenth place.
    step = 1 / 128
    factor = -1.0
    keys = []
    for index in range(200):
        if index % 10 == 5:
            keys.append(scaled_key(base, rng.uniform(-1.0, factor)))
            continue
        if index in (40, 80, 120, 160):
            factor += 20 * step
        elif index > 0:
            factor += step
        keys.append(scaled_key(base, min(factor, 1.0)))
    values = [random_vector(rng) for _ in keys]
    return queries, keys, values, 96


def build_equal(rng):
    queries = [random_vector(rng) for _ in range(model.TILES)]
    key = random_vector(rng)
    keys = [key] * 130
    values = [random_vector(rng) for _ in keys]
    return queries, keys, values, 10


def build_tiny_weights(rng):
    scale = 24
    base = random_base(rng)
    queries = aligned_queries(rng, base)

    # Tabulate the scaled argument of every tile on a grid of factors
    grid = [n / 2000 for n in range(-2000, 2001)]
    candidates = [scaled_key(base, factor) for factor in grid]
    arguments = [[(model.score(query, key) * scale) >> 8 for key in candidates]
                 for query in queries]

    # Key 0 sets the maximum, every third key targets e of 2048 to 2303 in
    # one tile, and the rest sit far below the maximum.
    keys = [scaled_key(base, 1.0)]
    maximum = []
    for query in queries:
        x = (model.score(query, keys[0]) * scale) >> 8
        maximum.append((x + 255) >> 8)
    for index in range(1, 40):
        if index % 3 == 1:
            tile = (index // 3) % model.TILES
            top = maximum[tile] * 256 - 2048
            bottom = maximum[tile] * 256 - 2303
            fits = [n for n, x in enumerate(arguments[tile]) if bottom <= x <= top]
            keys.append(candidates[rng.choice(fits)])
        else:
            keys.append(scaled_key(base, rng.uniform(-1.0, 0.6)))
    values = [random_vector(rng) for _ in keys]
    return queries, keys, values, scale


CASES = [
    ("workload", 1001, build_workload),
    ("len1", 1101, build_random(1, 4)),
    ("len127", 1127, build_random(127, 6)),
    ("len128", 1128, build_random(128, 8)),
    ("len129", 1129, build_random(129, 3)),
    ("len300", 1300, build_random(300, 5)),
    ("len257", 1257, build_random(257, 7)),
    ("len258", 1258, build_random(258, 9)),
    ("job_a", 2001, build_random_length(12)),
    ("job_b", 2002, build_random_length(40)),
    ("job_c", 2003, build_random_length(700)),
    ("scale0", 3001, build_scale0),
    ("extremes", 3002, build_extremes),
    ("rising", 3003, build_rising),
    ("equal", 3004, build_equal),
    ("tiny_weights", 3005, build_tiny_weights),
]


def statistics(results):
    rises = []
    clamps = 0
    weights = []
    arguments = []
    for result in results:
        trace = result.trace
        rises.append(sum(1 for record in trace[1:] if record.shift > 0))
        clamps += sum(1 for record in trace[1:] if record.shift == model.SHIFT_LIMIT)
        weights.extend(record.weight for record in trace)
        arguments.extend(record.argument for record in trace)
    return rises, clamps, weights, arguments


def check_intent(name, queries, keys, results, scale):
    rises, clamps, weights, arguments = statistics(results)
    length = len(keys)
    scores = [record.score for result in results for record in result.trace]
    problems = []

    # Queries must differ in every tile
    if len({tuple(query) for query in queries}) != model.TILES:
        problems.append("two tiles share a query")

    if name == "workload" and (min(rises) < 3 or min(weights) != 0 or max(weights) != 255):
        problems.append("too few rises or weights short of 0 to 255")
    if name == "scale0" and (set(weights) != {255} or sum(rises)):
        problems.append("weights are not all 255")
    if name == "extremes":
        if {v for key in keys for v in key} != {-128, 127} or scale != 0xFFFF:
            problems.append("bytes other than -128 and 127")
        if max(scores) != 1 << 20 or min(scores) != -1040384:
            problems.append("score limits not reached")
    if name == "rising":
        if min(rises) < length // 2 or clamps < model.TILES:
            problems.append("too few rises or clamped shifts")
    if name == "equal" and sum(rises):
        problems.append("the maximum rises")
    if name == "tiny_weights":
        small = sum(1 for w in weights if w <= 1)
        window = sum(1 for e in arguments if 2048 <= e <= 2303)
        if small * 4 < len(weights) * 3 or window < model.TILES:
            problems.append("too few weights of 0 or 1, or arguments of 2048 to 2303")
    if problems:
        raise SystemExit(f"case {name}: " + ", ".join(problems))


def write_hex(path, seed, words, digits):
    lines = [f"// Generated by model/gen_cases.py from seed {seed}; do not edit"]
    lines += [f"{word:0{digits}x}" for word in words]
    path.write_text("\n".join(lines) + "\n")


def generate(directory):
    directory.mkdir(parents=True, exist_ok=True)
    written = []
    for name, seed, build in CASES:
        rng = random.Random(seed)
        queries, keys, values, scale = build(rng)
        results = model.run_job(queries, keys, values, scale, trace=True)
        check_intent(name, queries, keys, results, scale)

        # Write configuration, input stream and expected packet
        write_hex(directory / f"{name}.cfg.hex", seed, [scale, len(keys)], 4)
        write_hex(directory / f"{name}.in.hex", seed,
                  model.input_stream(queries, keys, values), 64)
        write_hex(directory / f"{name}.out.hex", seed, model.output_packet(results), 32)
        written += [f"{name}.cfg.hex", f"{name}.in.hex", f"{name}.out.hex"]

        # Report the case
        rises, clamps, weights, _ = statistics(results)
        print(f"{name:<13} LENGTH {len(keys):>4}  SCALE 0x{scale:04x}  "
              f"rises {sum(rises):>4} ({min(rises)} to {max(rises)} a tile)  "
              f"clamped {clamps:>3}  weights {min(weights)} to {max(weights)}")
    return written


def main():
    parser = argparse.ArgumentParser(description="Write the test vectors in tests/cases.")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and compare")
    arguments = parser.parse_args()

    if not arguments.check:
        generate(CASES_DIR)
        print(f"wrote {len(CASES)} cases to {CASES_DIR}")
        return 0

    with tempfile.TemporaryDirectory() as scratch:
        written = generate(Path(scratch))

        # Compare every generated file and look for stale ones
        differences = []
        for name in written:
            present = CASES_DIR / name
            if not present.exists():
                differences.append(f"{name} missing")
            elif not filecmp.cmp(present, Path(scratch) / name, shallow=False):
                differences.append(f"{name} differs")
        for path in sorted(CASES_DIR.glob("*.hex")):
            if path.name not in written:
                differences.append(f"{path.name} is not generated")

    for line in differences:
        print(f"MISMATCH: {line}")
    if differences:
        print(f"FAIL: {len(differences)} differences in {CASES_DIR}")
        return 1
    print(f"PASS: {len(written)} files match {CASES_DIR}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
