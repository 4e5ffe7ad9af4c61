# Bagnolite-ATTN reference model

import math
from collections import namedtuple

DIMENSIONS = 64
BEAT_BYTES = 16
BEATS_PER_KEY = 4
RESULT_BEATS = 17
TILES = 8
CHUNK_KEYS = 128
MAX_LENGTH = 4096
SHIFT_LIMIT = 31
QUERY_TRANSFERS = 2 * TILES

STATUS_READY = 1 << 1
STATUS_FRAME_ERROR = 1 << 2
STATUS_EARLY_LAST = 1 << 3

MASK32 = (1 << 32) - 1
MASK128 = (1 << 128) - 1

TABLE = [round(2 ** 15 * 2 ** (-n / 16)) for n in range(17)]

KeyTrace = namedtuple("KeyTrace", "score x ceiling maximum shift argument weight")
TileResult = namedtuple("TileResult", "accumulators row_sum maximum trace")
Framing = namedtuple("Framing", "packet frame_error early_last taken discarded")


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


def vector_order(length):
    # Queries, then keys and values one chunk at a time, two transfers a vector
    order = [("query", tile) for tile in range(TILES)]
    for start in range(0, length, CHUNK_KEYS):
        end = min(start + CHUNK_KEYS, length)
        order.extend(("key", index) for index in range(start, end))
        order.extend(("value", index) for index in range(start, end))
    return order


def job_transfers(length):
    return QUERY_TRANSFERS + 4 * length


def check_length(length):
    if not 1 <= length <= MAX_LENGTH:
        raise ValueError(f"LENGTH {length} is outside 1 to {MAX_LENGTH}")


def framing_outcome(length, last_index):
    # last_index counts from 0 at the packet's first transfer, None for a packet without TLAST
    check_length(length)
    if last_index is not None and last_index < 0:
        raise ValueError(f"TLAST on transfer {last_index}")
    expected = job_transfers(length)

    # End the job on an early TLAST, with no result packet
    if last_index is not None and last_index < expected - 1:
        return Framing(False, True, True, last_index + 1, 0)

    # Complete the job on its own transfers and discard the rest through TLAST
    if last_index == expected - 1:
        return Framing(True, False, False, expected, 0)
    discarded = None if last_index is None else last_index + 1 - expected
    return Framing(True, True, False, expected, discarded)


def status_after(framing):
    # Read STATUS once BUSY reads 0 after the job
    status = STATUS_READY
    if framing.frame_error:
        status |= STATUS_FRAME_ERROR
    if framing.early_last:
        status |= STATUS_EARLY_LAST
    return status


def core_sources(length, source_keys):
    # Name the source vector that the core takes as each of its keys and values, when
    # the source lays out source_keys keys and LENGTH is length
    check_length(length)
    source = vector_order(source_keys)
    core = vector_order(length)
    if len(source) < len(core):
        raise ValueError(f"{source_keys} keys end the job early, so it has no results")
    taken = {"key": [None] * length, "value": [None] * length}
    for position, (kind, index) in enumerate(core):
        if kind != "query":
            taken[kind][index] = source[position]
    return taken["key"], taken["value"]


def core_job(stream, length):
    # Take the job from the first transfers of a packet that is at least as long as LENGTH asks
    check_length(length)
    if len(stream) < job_transfers(length):
        raise ValueError(f"{len(stream)} transfers end the job early, so it has no results")
    return unpack_input_stream(stream[:job_transfers(length)])


def output_packet(results):
    if len(results) != TILES:
        raise ValueError(f"a packet holds {TILES} tile results, not {len(results)}")
    packet = []
    for result in results:
        packet.extend(pack_result(result))
    return packet


CORE_PERIOD_NS = 0.7407
HCLK_PERIOD_NS = 2.5
READY_HOLD = 16
STATE_DWELL = 16
END_CYCLES = 52

HclkRule = namedtuple("HclkRule", "name longest_ns")


def level_changes(close_at, release="1.3", request_low_at=0):
    # Step the state level {ready, busy} from a commit at clk edge 0, with PHASE_CLOSE entered at
    # edge close_at, and list each edge at which the level changes
    if close_at < 1:
        raise ValueError(f"PHASE_CLOSE at edge {close_at} comes before the commit's run")
    phase = "idle"
    count = READY_HOLD
    commit_shift = [0, 0]
    close_shift = [0, 0]
    ready, busy = 1, 0
    changes = []
    for edge in range(close_at + 2 * STATE_DWELL + 8):
        commit = edge == 0
        request = edge < request_low_at
        dwell_end = count == STATE_DWELL - 1

        # Release 1.2 ends both changes on the second shift bit, release 1.3 on the dwell count
        if release == "1.2":
            clear_ready = commit_shift[1]
            clear_busy = close_shift[1]
        else:
            clear_ready = dwell_end and phase != "close"
            clear_busy = dwell_end and phase == "close"

        # Next phase and dwell count
        next_phase = phase
        if commit:
            next_phase = "run"
        elif edge == close_at:
            next_phase = "close"
        elif phase == "close" and clear_busy:
            next_phase = "idle"
        next_count = count
        if commit_shift[1] or close_shift[1]:
            next_count = 2
        elif count < STATE_DWELL:
            next_count = count + 1

        # Next level
        next_ready = ready
        if clear_ready:
            next_ready = 0
        elif phase == "close" and not request:
            next_ready = 1
        next_busy = 1 if commit else (0 if clear_busy else busy)
        close_shift = [int(phase == "close" and not request and not ready), close_shift[0]]
        commit_shift = [int(commit), commit_shift[0]]

        if (next_ready, next_busy) != (ready, busy):
            changes.append((edge, f"{next_ready}{next_busy}"))
        phase, count, ready, busy = next_phase, next_count, next_ready, next_busy
    return changes


def shortest_job(release="1.3", discarding=False):
    # An early TLAST on the first query transfer, offered as soon as s_axis_tready rises; a
    # transfer can be taken a cycle earlier while the input still discards after a core reset
    taken = 1 if discarding else 2
    flags = taken + 1
    end = flags + 1
    close = end + END_CYCLES
    changes = level_changes(close, release)
    return {"taken": taken, "flags": flags, "end": end, "close": close, "changes": changes}


def status_after_hresetn(reads, release="1.3"):
    # STATUS {READY, BUSY} of reads in the first hclk cycles after hresetn returns high, with the
    # core idle; a read returns the view after the edge that starts its address phase
    core_ready, core_busy = 1, 0
    ready_stages = [0, 0]
    busy_stages = [1, 1]
    busy_previous = 1 if release != "1.2" else 0
    views = []
    for _ in range(reads):
        busy = busy_stages[1] | busy_previous
        views.append(f"{ready_stages[1] & (1 - busy)}{busy}")
        if release != "1.2":
            busy_previous = busy_stages[1]
        ready_stages = [core_ready, ready_stages[0]]
        busy_stages = [core_busy, busy_stages[0]]
    return views


def hclk_rules(crossing_ns=CORE_PERIOD_NS, dwell=STATE_DWELL, second_sample=True):
    # Longest hclk period that each rule of the START handshake allows. A change reaches its first
    # stage up to crossing_ns after the core edge, is taken at the first edge after that, and is
    # shown one or two edges later. Two changes into hclk that reach their stages at least n
    # periods apart are taken at least n edges apart, so one extra edge costs one period.
    core = CORE_PERIOD_NS
    samples = 1 if second_sample else 0
    dwell_gap = dwell * core - crossing_ns
    hold_gap = READY_HOLD * core - crossing_ns
    rules = [
        # Busy shown by the wait state no later than the loss of ready at a commit
        HclkRule("commit", dwell_gap),
        # READY shown by the time BUSY falls at the end of a job; the second sample covers any skew
        HclkRule("end of a job", math.inf if samples else dwell_gap),
        # The low ready of a core reset shown on at least one edge to a START's wait state
        HclkRule("reset, START waits", hold_gap / 2),
        # STATUS reads 00 on at least one edge after a core reset during a job
        HclkRule("reset during a job", hold_gap / (2 + samples)),
        # A request raised on a stale idle view reaches the core while it is still in PHASE_RESET:
        # raised by crossing + 3 hclk periods, and seen at the third clk edge after it arrives,
        # which must come before the first cycle of PHASE_IDLE, so the bound itself fails
        HclkRule("request", ((READY_HOLD - 3) * core - 2 * crossing_ns) / 3),
    ]
    return rules


def lowest_hclk_mhz(crossing_ns=CORE_PERIOD_NS, dwell=STATE_DWELL, second_sample=True):
    rules = hclk_rules(crossing_ns, dwell, second_sample)
    binding = min(rules, key=lambda rule: rule.longest_ns)
    return 1000.0 / binding.longest_ns, binding.name


def shown_at(change_fs, delay_fs, period_fs, phase_fs, extra):
    # Edge at which a synchronizer shows a change: the second edge after it reaches the first
    # stage, or the third when the first stage resolves to the old value
    arrival = change_fs + delay_fs
    first = phase_fs + ((arrival - phase_fs) // period_fs + 1) * period_fs
    return first + (1 + extra) * period_fs


def rule_fails(name, hclk_fs, core_fs, delays_fs, phase_fs, extras, dwell=STATE_DWELL, samples=1):
    # Whether one case of a rule fails, for given delays, hclk phase and extra cycles
    first, second = delays_fs
    if name == "commit":
        busy_seen = shown_at(0, first, hclk_fs, phase_fs, extras[0])
        ready_lost = shown_at(dwell * core_fs, second, hclk_fs, phase_fs, extras[1])
        return busy_seen > ready_lost
    if name == "end of a job":
        ready_seen = shown_at(0, first, hclk_fs, phase_fs, extras[0])
        busy_lost = shown_at(dwell * core_fs, second, hclk_fs, phase_fs, extras[1]) + samples * hclk_fs
        return ready_seen > busy_lost
    if name == "reset, START waits":
        ready_lost = shown_at(0, first, hclk_fs, phase_fs, extras[0])
        ready_back = shown_at(READY_HOLD * core_fs, second, hclk_fs, phase_fs, extras[1])
        return ready_lost >= ready_back
    if name == "reset during a job":
        busy_lost = shown_at(0, first, hclk_fs, phase_fs, extras[0]) + samples * hclk_fs
        ready_back = shown_at(READY_HOLD * core_fs, second, hclk_fs, phase_fs, extras[1])
        return busy_lost >= ready_back
    if name == "request":
        raised = shown_at(0, first, hclk_fs, phase_fs, extras[0])
        seen = shown_at(raised, second, core_fs, 0, extras[1])
        return seen >= READY_HOLD * core_fs
    raise ValueError(f"no rule {name}")


def rule_failure(name, hclk_ns, crossing_ns=CORE_PERIOD_NS, dwell=STATE_DWELL, samples=1, steps=2000):
    # Search hclk phases, crossing delays and extra cycles for a failing case, in femtoseconds
    hclk = round(hclk_ns * 1000000)
    core = round(CORE_PERIOD_NS * 1000000)
    crossing = round(crossing_ns * 1000000)
    delays = sorted({0, crossing // 2, crossing})
    for step in range(steps):
        phase = step * hclk // steps
        for first in delays:
            for second in delays:
                for extras in ((0, 0), (0, 1), (1, 0), (1, 1)):
                    if rule_fails(name, hclk, core, (first, second), phase, extras, dwell, samples):
                        return {"phase_ps": phase / 1000, "delays_ps": (first / 1000, second / 1000),
                                "extras": extras}
    return None
