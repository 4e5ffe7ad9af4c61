# Bagnolite-ATTN reference model

from collections import namedtuple

DIMENSIONS = 64
BEAT_BYTES = 16
BEATS_PER_KEY = 4
RESULT_BEATS = 17
TILES = 8
CHUNK_KEYS = 128
MAX_LENGTH = 4096
SHIFT_LIMIT = 31

MASK32 = (1 << 32) - 1
MASK128 = (1 << 128) - 1

TABLE = [round(2 ** 15 * 2 ** (-n / 16)) for n in range(17)]

KeyTrace = namedtuple("KeyTrace", "score x ceiling maximum shift argument weight")
TileResult = namedtuple("TileResult", "accumulators row_sum maximum trace")


def check_bytes(vector, name):
    if len(vector) != DIMENSIONS:
        raise ValueError(f"{name} has {len(vector)} elements, not {DIMENSIONS}")
    for value in vector:
        if not -128 <= value <= 127:
            raise ValueError(f"{name} element {value} is not a signed byte")


def round_half_even(value, shift):
    quotient = value >> shift
    remainder = value & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def weight(argument):
    if argument < 0:
        raise ValueError(f"weight argument {argument} is negative")

    # Split the argument into integer, table index and interpolation step
    integer = argument >> 8
    fraction = argument & 255
    index = fraction >> 4
    step = fraction & 15
    if integer >= 9:
        return 0

    # Interpolate 2^(-f/256) scaled by 2^19
    v = 16 * TABLE[index] - (TABLE[index] - TABLE[index + 1]) * step

    # Round to 8 fraction bits and saturate 1.0
    w = round_half_even(v, 11 + integer)
    return min(w, 255)


def score(query, key):
    return sum(q * k for q, k in zip(query, key))


def run_tile(query, keys, values, scale, trace=False):
    check_bytes(query, "query")
    if not 0 <= scale <= 0xFFFF:
        raise ValueError(f"SCALE {scale} does not fit 16 bits")
    if len(keys) != len(values):
        raise ValueError("keys and values differ in number")

    accumulators = [0] * DIMENSIONS
    row_sum = 0
    maximum = None
    records = []

    for key, value in zip(keys, values):
        check_bytes(key, "key")
        check_bytes(value, "value")

        # Score and scaled argument
        s = score(query, key)
        assert -(1 << 21) <= s < (1 << 21)
        x = (s * scale) >> 8
        c = (x + 255) >> 8

        # Update the running maximum, first key sets it
        if maximum is None:
            maximum = c
            shift = 0
        else:
            previous = maximum
            maximum = max(previous, c)
            shift = min(maximum - previous, SHIFT_LIMIT)

        # Weight of this key
        e = maximum * 256 - x
        w = weight(e)

        # Rescale the row sum and the accumulators, then add
        row_sum = ((row_sum & MASK32) >> shift) + w
        assert row_sum <= MASK32
        for d in range(DIMENSIONS):
            accumulators[d] = (accumulators[d] >> shift) + w * value[d]
            assert -(1 << 31) <= accumulators[d] < (1 << 31)

        if trace:
            records.append(KeyTrace(s, x, c, maximum, shift, e, w))

    if maximum is None:
        maximum = 0
    return TileResult(accumulators, row_sum, maximum, records if trace else None)


def run_job(queries, keys, values, scale, trace=False):
    if len(queries) != TILES:
        raise ValueError(f"a job holds {TILES} queries, not {len(queries)}")
    if not 1 <= len(keys) <= MAX_LENGTH:
        raise ValueError(f"job length {len(keys)} is outside 1 to {MAX_LENGTH}")
    return [run_tile(query, keys, values, scale, trace) for query in queries]


def pack_bytes(vector):
    word = 0
    for position, value in enumerate(vector):
        word |= (value & 0xFF) << (8 * position)
    return word


def unpack_bytes(word, count):
    vector = []
    for position in range(count):
        byte = (word >> (8 * position)) & 0xFF
        vector.append(byte - 256 if byte & 0x80 else byte)
    return vector


def pack_result(result):
    beats = []

    # Beats 0 to 15 hold element n's four accumulators
    for n in range(BEAT_BYTES):
        beat = 0
        for b in range(BEATS_PER_KEY):
            beat |= (result.accumulators[16 * b + n] & MASK32) << (32 * b)
        beats.append(beat)

    # Beat 16 holds the row sum and the maximum
    beats.append((result.row_sum & MASK32) | ((result.maximum & MASK32) << 32))
    return beats


def signed32(value):
    return value - (1 << 32) if value & (1 << 31) else value


def unpack_result(beats):
    if len(beats) != RESULT_BEATS:
        raise ValueError(f"a tile result has {RESULT_BEATS} beats, not {len(beats)}")
    accumulators = [0] * DIMENSIONS
    for n in range(BEAT_BYTES):
        for b in range(BEATS_PER_KEY):
            accumulators[16 * b + n] = signed32((beats[n] >> (32 * b)) & MASK32)
    if beats[16] >> 64:
        raise ValueError("bits 127:64 of result beat 16 are not zero")
    row_sum = beats[16] & MASK32
    maximum = signed32((beats[16] >> 32) & MASK32)
    return TileResult(accumulators, row_sum, maximum, None)


def vector_transfers(vector):
    # Beats 0 and 1 first, then beats 2 and 3, low half first
    return [pack_bytes(vector[0:32]), pack_bytes(vector[32:64])]


def input_stream(queries, keys, values):
    if len(queries) != TILES:
        raise ValueError(f"a job holds {TILES} queries, not {len(queries)}")
    if len(keys) != len(values):
        raise ValueError("keys and values differ in number")
    stream = []

    # Query transfers 2t and 2t+1 for tile t
    for query in queries:
        stream.extend(vector_transfers(query))

    # Keys then values, one chunk at a time
    for start in range(0, len(keys), CHUNK_KEYS):
        for key in keys[start:start + CHUNK_KEYS]:
            stream.extend(vector_transfers(key))
        for value in values[start:start + CHUNK_KEYS]:
            stream.extend(vector_transfers(value))
    return stream


def unpack_input_stream(stream):
    if len(stream) < 16 + 4 or (len(stream) - 16) % 4:
        raise ValueError(f"{len(stream)} transfers do not make a job")

    def vector_at(index):
        return unpack_bytes(stream[index], 32) + unpack_bytes(stream[index + 1], 32)

    queries = [vector_at(2 * t) for t in range(TILES)]
    length = (len(stream) - 16) // 4
    keys = []
    values = []
    position = 16
    for start in range(0, length, CHUNK_KEYS):
        count = min(CHUNK_KEYS, length - start)
        keys.extend(vector_at(position + 2 * j) for j in range(count))
        position += 2 * count
        values.extend(vector_at(position + 2 * j) for j in range(count))
        position += 2 * count
    return queries, keys, values


def output_packet(results):
    if len(results) != TILES:
        raise ValueError(f"a packet holds {TILES} tile results, not {len(results)}")
    packet = []
    for result in results:
        packet.extend(pack_result(result))
    return packet
