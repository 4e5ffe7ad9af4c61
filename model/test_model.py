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


def test_framing():
    print("checking the framing outcome of a packet")

    # LENGTH 100 expects 416 transfers, TLAST on transfer 415
    check("transfers of LENGTH 100", model.job_transfers(100), 416)
    good = model.framing_outcome(100, 415)
    check("TLAST on the last transfer", good, (True, False, False, 416, 0))
    check("STATUS after a good job", model.status_after(good), 0x2)

    # Early TLAST on the first transfer, a query, a key, the last value of chunk 0 and the
    # transfer before the last
    for length, last_index in ((100, 0), (1, 9), (300, 116), (300, 527), (128, 526)):
        outcome = model.framing_outcome(length, last_index)
        check(f"LENGTH {length}, TLAST on transfer {last_index}", outcome,
              (False, True, True, last_index + 1, 0))
        check(f"STATUS after LENGTH {length}, TLAST on transfer {last_index}",
              model.status_after(outcome), 0xE)

    # Missing TLAST completes the job and discards the rest through the next TLAST
    missing = model.framing_outcome(129, 532 + 10)
    check("TLAST 11 transfers late", missing, (True, True, False, 532, 11))
    check("STATUS after a missing TLAST", model.status_after(missing), 0x6)
    check("no TLAST at all", model.framing_outcome(1, None), (True, True, False, 20, None))

    # Exactly one position of TLAST is good, and EARLY_LAST never stands without FRAME_ERROR
    for length in (1, 2, 128, 129):
        expected = model.job_transfers(length)
        outcomes = [model.framing_outcome(length, index) for index in range(expected + 8)]
        check(f"good positions for LENGTH {length}",
              [index for index, outcome in enumerate(outcomes) if not outcome.frame_error],
              [expected - 1])
        check(f"packets for LENGTH {length}",
              sum(outcome.packet for outcome in outcomes), 9)
        check(f"EARLY_LAST without FRAME_ERROR for LENGTH {length}",
              [outcome for outcome in outcomes if outcome.early_last and not outcome.frame_error], [])
        check(f"EARLY_LAST exactly when no packet for LENGTH {length}",
              [outcome.early_last for outcome in outcomes],
              [not outcome.packet for outcome in outcomes])

    # LENGTH outside 1 to 4,096 and a negative index are refused
    for length, last_index in ((0, 10), (4097, 10), (1, -1)):
        refused = False
        try:
            model.framing_outcome(length, last_index)
        except ValueError:
            refused = True
        check(f"refused LENGTH {length}, TLAST on {last_index}", refused, True)


def test_extra_key():
    print("checking a 101-key packet with LENGTH 100")
    generator = random.Random(101)

    def vector():
        return [generator.randint(-128, 127) for _ in range(model.DIMENSIONS)]

    # The core takes transfers 216 and 217, the source's key 100, as value 0
    keys_from, values_from = model.core_sources(100, 101)
    check("keys taken", keys_from, [("key", index) for index in range(100)])
    check("value 0 taken", values_from[0], ("key", 100))
    check("values 1 to 99 taken", values_from[1:], [("value", index) for index in range(99)])
    position = model.vector_order(100).index(("value", 0))
    check("transfers of value 0", (2 * position, 2 * position + 1), (216, 217))
    check("source vector at transfer 216", model.vector_order(101)[position], ("key", 100))

    # The packet is sent with FRAME_ERROR and without EARLY_LAST, ending at transfer 415
    outcome = model.framing_outcome(100, model.job_transfers(101) - 1)
    check("outcome of 101 keys", outcome, (True, True, False, 416, 4))
    check("last transfer of the job", outcome.taken - 1, 415)

    # Every weight meets the previous key's value
    queries = [vector() for _ in range(model.TILES)]
    keys = [vector() for _ in range(101)]
    values = [vector() for _ in range(101)]
    stream = model.input_stream(queries, keys, values)
    taken = model.core_job(stream, 100)
    check("core queries", taken[0], queries)
    check("core keys", taken[1], keys[:100])
    check("core values", taken[2], [keys[100]] + values[:99])
    shifted = model.run_job(queries, keys[:100], [keys[100]] + values[:99], 20)
    correct = model.run_job(queries, keys[:100], values[:100], 20)
    check("shifted packet", model.output_packet(model.run_job(*taken, 20)), model.output_packet(shifted))
    check("shifted packet differs from the correct one",
          model.output_packet(shifted) != model.output_packet(correct), True)

    # Without the extra key the core takes the source as sent
    check("100 keys with LENGTH 100", model.core_sources(100, 100),
          ([("key", index) for index in range(100)], [("value", index) for index in range(100)]))

    # Past a full chunk the shift starts in the last chunk
    keys_from, values_from = model.core_sources(200, 201)
    check("chunk 0 values of 201 keys", values_from[:128], [("value", index) for index in range(128)])
    check("value 128 of 201 keys", values_from[128], ("key", 200))
    check("value 199 of 201 keys", values_from[199], ("value", 198))

    # Layout of the labels matches the input stream
    order = model.vector_order(300)
    long_keys = [vector() for _ in range(300)]
    long_values = [vector() for _ in range(300)]
    vectors = {"query": queries, "key": long_keys, "value": long_values}
    long_stream = model.input_stream(queries, long_keys, long_values)
    check("vector order length", 2 * len(order), len(long_stream))
    for position, (kind, index) in enumerate(order):
        check(f"vector {position}", long_stream[2 * position:2 * position + 2],
              model.vector_transfers(vectors[kind][index]))

    # Fewer keys than LENGTH end the job early
    refused = False
    try:
        model.core_sources(100, 99)
    except ValueError:
        refused = True
    check("99 keys with LENGTH 100 refused", refused, True)


def test_handshake():
    print("checking the state level and the START handshake's timing")

    # The level passes through 11 for 16 cycles at a commit and at the close, 2 in release 1.2
    check("levels, 1.3", model.level_changes(60), [(0, "11"), (16, "01"), (61, "11"), (77, "10")])
    check("levels, 1.2", model.level_changes(60, "1.2"), [(0, "11"), (2, "01"), (61, "11"), (63, "10")])
    check("close waits for the request", model.level_changes(60, request_low_at=70)[2:],
          [(70, "11"), (86, "10")])
    for release in ("1.2", "1.3"):
        codes = ["10"] + [code for _, code in model.level_changes(60, release)]
        flips = [sum(a != b for a, b in zip(old, new)) for old, new in zip(codes, codes[1:])]
        check(f"one bit a change, {release}", flips, [1, 1, 1, 1])

    # A close that met the commit's dwell would still change one bit
    check("close during the commit's dwell", model.level_changes(10), [(0, "11"), (16, "10")])

    # The shortest job closes long after the commit's dwell has ended
    shortest = model.shortest_job()
    check("shortest job", (shortest["taken"], shortest["flags"], shortest["end"], shortest["close"]),
          (2, 3, 4, 56))
    check("shortest job levels", shortest["changes"], [(0, "11"), (16, "01"), (57, "11"), (73, "10")])
    check("shortest job while discarding", model.shortest_job(discarding=True)["close"], 55)
    check("edges from the commit's dwell to the earliest close",
          model.shortest_job(discarding=True)["close"] - shortest["changes"][1][0], 39)
    check("framing flags before busy falls", shortest["changes"][-1][0] - shortest["flags"], 70)
    check("framing flags before busy falls, 1.2",
          model.shortest_job("1.2")["changes"][-1][0] - shortest["flags"], 56)

    # BUSY lasts 14 core cycles longer at the end of a job
    close_13 = model.level_changes(60)[-1][0]
    close_12 = model.level_changes(60, "1.2")[-1][0]
    check("longer BUSY at the end of a job", close_13 - close_12, 14)

    # STATUS {READY, BUSY} after hresetn: the two stages and the second sample
    check("STATUS after hresetn", model.status_after_hresetn(5), ["01", "01", "01", "10", "10"])
    check("STATUS after hresetn, 1.2", model.status_after_hresetn(4, "1.2"), ["01", "01", "10", "10"])

    # Lowest hclk from every rule, and the rule that binds
    lowest, binding = model.lowest_hclk_mhz()
    check("lowest hclk", (round(lowest, 1), binding), (368.2, "request"))
    bounds = {rule.name: round(1000 / rule.longest_ns, 1) if rule.longest_ns != float("inf") else None
              for rule in model.hclk_rules()}
    check("rule bounds", bounds, {"commit": 90.0, "end of a job": None, "reset, START waits": 180.0,
                                  "reset during a job": 270.0, "request": 368.2})
    check("request rule without the crossing's bound", round(model.lowest_hclk_mhz(crossing_ns=0)[0], 1),
          311.6)
    check("margin of the request rule at 400 MHz", round(13 * model.CORE_PERIOD_NS
          - (2 * model.CORE_PERIOD_NS + 3 * model.HCLK_PERIOD_NS), 2), 0.65)

    # Each closed form against a search of hclk phases, delays and extra edges, on both sides
    for rule in model.hclk_rules():
        longest = rule.longest_ns if rule.longest_ns != float("inf") else 40.0
        check(f"rule {rule.name} holds just below its bound", model.rule_failure(rule.name, 0.995 * longest), None)
        failing = model.rule_failure(rule.name, 1.005 * longest) is not None
        check(f"rule {rule.name} fails just above its bound", failing, rule.longest_ns != float("inf"))

    # Release 1.2's dwell of two cycles fails at 400 MHz, and H2's case fails at 200 MHz
    check("1.2 commit at 400 MHz", model.rule_failure("commit", 2.5, dwell=2, samples=0) is not None, True)
    check("1.2 end of a job at 400 MHz",
          model.rule_failure("end of a job", 2.5, dwell=2, samples=0) is not None, True)
    check("request at 200 MHz", model.rule_failure("request", 5.0) is not None, True)
    check("every rule at 400 MHz", [rule.name for rule in model.hclk_rules()
                                    if model.rule_failure(rule.name, model.HCLK_PERIOD_NS)], [])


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
             test_framing, test_extra_key, test_handshake, test_failure_is_seen]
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
