#!/usr/bin/env python3
# Reference model self-test

import random
import sys

import attn_model as model

checks = 0


def check(name, got, expected):
    global checks
    if got != expected:
        raise AssertionError(f"{name}: got {got}, expected {expected}")
    checks += 1


def constant(value):
    return [value] * model.DIMENSIONS


def test_table():
    print("checking the exponent table")
    expected = [32768, 31379, 30048, 28774, 27554, 26386, 25268, 24196, 23170,
                22188, 21247, 20347, 19484, 18658, 17867, 17109, 16384]
    check("table", model.TABLE, expected)


def test_weights():
    print("checking weights")

    # Worked examples
    check("weight(0)", model.weight(0), 255)
    check("weight(128)", model.weight(128), 181)
    check("weight(2048)", model.weight(2048), 1)

    # Saturation covers e = 0 to 2, and e = 3 is the first below it
    check("weight(2)", model.weight(2), 255)
    check("weight(3)", model.weight(3), 254)

    # Ties round to even
    check("tie 0.5", model.round_half_even(1 << 10, 11), 0)
    check("tie 1.5", model.round_half_even(3 << 10, 11), 2)
    check("tie 2.5", model.round_half_even(5 << 10, 11), 2)

    # Integer steps halve the weight
    check("weight(256)", model.weight(256), 128)
    check("weight(320)", model.weight(320), 108)

    # Every argument with i = 8 gives 1, and i = 9 gives 0
    for argument in range(2048, 2304):
        check(f"weight({argument})", model.weight(argument), 1)
    check("weight(2304)", model.weight(2304), 0)
    check("weight(100000)", model.weight(100000), 0)

    # Weights never rise with the argument
    weights = [model.weight(argument) for argument in range(2400)]
    check("monotonic weights", weights, sorted(weights, reverse=True))


def test_scores_and_shifts():
    print("checking scores, ceilings and shifts")

    # Positive score, then a lower key that keeps the maximum
    query = constant(1)
    keys = [constant(2), constant(-1)]
    values = [constant(3), constant(-2)]
    result = model.run_tile(query, keys, values, 256, trace=True)
    first, second = result.trace
    check("score 0", first.score, 128)
    check("x 0", first.x, 128)
    check("ceiling 0", first.ceiling, 1)
    check("maximum 0", first.maximum, 1)
    check("shift 0", first.shift, 0)
    check("argument 0", first.argument, 128)
    check("weight 0", first.weight, 181)
    check("score 1", second.score, -64)
    check("ceiling 1", second.ceiling, 0)
    check("maximum 1", second.maximum, 1)
    check("shift 1", second.shift, 0)
    check("argument 1", second.argument, 320)
    check("weight 1", second.weight, 108)
    check("row sum", result.row_sum, 181 + 108)
    check("accumulator", result.accumulators[0], 181 * 3 - 108 * 2)

    # Negative products floor toward minus infinity
    query = [1] + [0] * 63
    result = model.run_tile(query, [constant(-1)], [constant(0)], 1, trace=True)
    check("x of score -1", result.trace[0].x, -1)
    check("ceiling of x -1", result.trace[0].ceiling, 0)
    check("argument of x -1", result.trace[0].argument, 1)

    # First key sets the maximum even when it is negative
    query = constant(1)
    result = model.run_tile(query, [constant(-4)], [constant(1)], 256, trace=True)
    check("first key ceiling", result.trace[0].ceiling, -1)
    check("first key maximum", result.maximum, -1)
    check("first key shift", result.trace[0].shift, 0)
    check("first key weight", result.trace[0].weight, 255)

    # Rise of 50 clamps at 31, rise of 3 does not
    query = constant(100)
    keys = [constant(0), constant(2), constant(2), [3] * 6 + [2] * 58]
    values = [constant(-1), constant(1), constant(0), constant(0)]
    result = model.run_tile(query, keys, values, 256, trace=True)
    shifts = [record.shift for record in result.trace]
    maxima = [record.maximum for record in result.trace]
    check("maxima", maxima, [0, 50, 50, 53])
    check("shifts", shifts, [0, 31, 0, 3])
    check("trace weights", [record.weight for record in result.trace], [255, 255, 255, 162])

    # Shift of -255 by 31 leaves -1, so the sum is -1 + 255, then 254 >> 3
    check("accumulator after clamp", result.accumulators[0], 31)
    check("row sum after clamp", result.row_sum, (510 >> 3) + 162)

    # Largest score magnitudes
    check("largest score", model.score(constant(-128), constant(-128)), 1 << 20)
    check("lowest score", model.score(constant(-128), constant(127)), -1040384)


def test_packing():
    print("checking result packing and the input stream")
    generator = random.Random(7)

    def vector():
        return [generator.randint(-128, 127) for _ in range(model.DIMENSIONS)]

    # Result beats place dimension 16b+n of beat n in bits 32b+31:32b
    accumulators = list(range(-32, 32))
    result = model.TileResult(accumulators, 0x12345678, -3, None)
    beats = model.pack_result(result)
    check("result beats", len(beats), 17)
    check("beat 1 dimension 33", (beats[1] >> 64) & model.MASK32, accumulators[33] & model.MASK32)
    check("beat 16", beats[16], 0xFFFFFFFD_12345678)
    check("result round trip", model.unpack_result(beats)[:3], (accumulators, 0x12345678, -3))

    # Byte p of beat b is element 16b+p, low half first
    query = list(range(64))
    transfers = model.vector_transfers(query)
    check("first transfer byte 0", transfers[0] & 0xFF, 0)
    check("first transfer byte 31", transfers[0] >> 248, 31)
    check("second transfer byte 0", transfers[1] & 0xFF, 32)

    # Chunk order of a 300-key job
    queries = [vector() for _ in range(model.TILES)]
    keys = [vector() for _ in range(300)]
    values = [vector() for _ in range(300)]
    stream = model.input_stream(queries, keys, values)
    check("stream length", len(stream), 16 + 4 * 300)
    check("first value transfer", stream[16 + 256], model.pack_bytes(values[0][0:32]))
    check("chunk 1 first key", stream[16 + 512], model.pack_bytes(keys[128][0:32]))
    check("last transfer", stream[-1], model.pack_bytes(values[299][32:64]))
    check("stream round trip", model.unpack_input_stream(stream), (queries, keys, values))

    # Output packet is tile 0 first
    results = model.run_job(queries, keys, values, 20)
    packet = model.output_packet(results)
    check("packet length", len(packet), 136)
    check("tile 3 beats", packet[51:68], model.pack_result(results[3]))
    for tile in range(model.TILES):
        unpacked = model.unpack_result(packet[17 * tile:17 * tile + 17])
        check(f"tile {tile} round trip", unpacked[:3], results[tile][:3])


def test_failure_is_seen():
    print("checking that a wrong expectation fails")
    raised = False
    try:
        check("weight(128) against a wrong value", model.weight(128), 180)
    except AssertionError as error:
        raised = True
        print(f"  caught as expected: {error}")
    if not raised:
        raise AssertionError("a wrong expectation passed")


def main():
    tests = [test_table, test_weights, test_scores_and_shifts, test_packing,
             test_failure_is_seen]
    try:
        for test in tests:
            test()
    except AssertionError as error:
        print(f"FAIL: {error}")
        return 1
    print(f"PASS: model self-test, {checks} checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
