--- a/model/attn_model.py
+++ b/model/attn_model.py
@@ -10,6 +10,11 @@
 CHUNK_KEYS = 128
 MAX_LENGTH = 4096
 SHIFT_LIMIT = 31
+QUERY_TRANSFERS = 2 * TILES
+
+STATUS_READY = 1 << 1
+STATUS_FRAME_ERROR = 1 << 2
+STATUS_EARLY_LAST = 1 << 3
 
 MASK32 = (1 << 32) - 1
 MASK128 = (1 << 128) - 1
@@ -18,6 +23,7 @@
 
 KeyTrace = namedtuple("KeyTrace", "score x ceiling maximum shift argument weight")
 TileResult = namedtuple("TileResult", "accumulators row_sum maximum trace")
+Framing = namedtuple("Framing", "packet frame_error early_last taken discarded")
 
 
 def check_bytes(vector, name):
@@ -213,6 +219,76 @@
     return queries, keys, values
 
 
+def vector_order(length):
+    # Queries, then keys and values one chunk at a time, two transfers a vector
+    order = [("query", tile) for tile in range(TILES)]
+    for start in range(0, length, CHUNK_KEYS):
+        end = min(start + CHUNK_KEYS, length)
+        order.extend(("key", index) for index in range(start, end))
+        order.extend(("value", index) for index in range(start, end))
+    return order
+
+
+def job_transfers(length):
+    return QUERY_TRANSFERS + 4 * length
+
+
+def check_length(length):
+    if not 1 <= length <= MAX_LENGTH:
+        raise ValueError(f"LENGTH {length} is outside 1 to {MAX_LENGTH}")
+
+
+def framing_outcome(length, last_index):
+    # last_index counts from 0 at the packet's first transfer, None for a packet without TLAST
+    check_length(length)
+    if last_index is not None and last_index < 0:
+        raise ValueError(f"TLAST on transfer {last_index}")
+    expected = job_transfers(length)
+
+    # End the job on an early TLAST, with no result packet
+    if last_index is not None and last_index < expected - 1:
+        return Framing(False, True, True, last_index + 1, 0)
+
+    # Complete the job on its own transfers and discard the rest through TLAST
+    if last_index == expected - 1:
+        return Framing(True, False, False, expected, 0)
+    discarded = None if last_index is None else last_index + 1 - expected
+    return Framing(True, True, False, expected, discarded)
+
+
+def status_after(framing):
+    # Read STATUS once BUSY reads 0 after the job
+    status = STATUS_READY
+    if framing.frame_error:
+        status |= STATUS_FRAME_ERROR
+    if framing.early_last:
+        status |= STATUS_EARLY_LAST
+    return status
+
+
+def core_sources(length, source_keys):
+    # Name the source vector that the core takes as each of its keys and values, when
+    # the source lays out source_keys keys and LENGTH is length
+    check_length(length)
+    source = vector_order(source_keys)
+    core = vector_order(length)
+    if len(source) < len(core):
+        raise ValueError(f"{source_keys} keys end the job early, so it has no results")
+    taken = {"key": [None] * length, "value": [None] * length}
+    for position, (kind, index) in enumerate(core):
+        if kind != "query":
+            taken[kind][index] = source[position]
+    return taken["key"], taken["value"]
+
+
+def core_job(stream, length):
+    # Take the job from the first transfers of a packet that is at least as long as LENGTH asks
+    check_length(length)
+    if len(stream) < job_transfers(length):
+        raise ValueError(f"{len(stream)} transfers end the job early, so it has no results")
+    return unpack_input_stream(stream[:job_transfers(length)])
+
+
 def output_packet(results):
     if len(results) != TILES:
         raise ValueError(f"a packet holds {TILES} tile results, not {len(results)}")
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -163,6 +163,121 @@
         check(f"tile {tile} round trip", unpacked[:3], results[tile][:3])
 
 
+def test_framing():
+    print("checking the framing outcome of a packet")
+
+    # LENGTH 100 expects 416 transfers, TLAST on transfer 415
+    check("transfers of LENGTH 100", model.job_transfers(100), 416)
+    good = model.framing_outcome(100, 415)
+    check("TLAST on the last transfer", good, (True, False, False, 416, 0))
+    check("STATUS after a good job", model.status_after(good), 0x2)
+
+    # Early TLAST on the first transfer, a query, a key, the last value of chunk 0 and the
+    # transfer before the last
+    for length, last_index in ((100, 0), (1, 9), (300, 116), (300, 527), (128, 526)):
+        outcome = model.framing_outcome(length, last_index)
+        check(f"LENGTH {length}, TLAST on transfer {last_index}", outcome,
+              (False, True, True, last_index + 1, 0))
+        check(f"STATUS after LENGTH {length}, TLAST on transfer {last_index}",
+              model.status_after(outcome), 0xE)
+
+    # Missing TLAST completes the job and discards the rest through the next TLAST
+    missing = model.framing_outcome(129, 532 + 10)
+    check("TLAST 11 transfers late", missing, (True, True, False, 532, 11))
+    check("STATUS after a missing TLAST", model.status_after(missing), 0x6)
+    check("no TLAST at all", model.framing_outcome(1, None), (True, True, False, 20, None))
+
+    # Exactly one position of TLAST is good, and EARLY_LAST never stands without FRAME_ERROR
+    for length in (1, 2, 128, 129):
+        expected = model.job_transfers(length)
+        outcomes = [model.framing_outcome(length, index) for index in range(expected + 8)]
+        check(f"good positions for LENGTH {length}",
+              [index for index, outcome in enumerate(outcomes) if not outcome.frame_error],
+              [expected - 1])
+        check(f"packets for LENGTH {length}",
+              sum(outcome.packet for outcome in outcomes), 9)
+        check(f"EARLY_LAST without FRAME_ERROR for LENGTH {length}",
+              [outcome for outcome in outcomes if outcome.early_last and not outcome.frame_error], [])
+        check(f"EARLY_LAST exactly when no packet for LENGTH {length}",
+              [outcome.early_last for outcome in outcomes],
+              [not outcome.packet for outcome in outcomes])
+
+    # LENGTH outside 1 to 4,096 and a negative index are refused
+    for length, last_index in ((0, 10), (4097, 10), (1, -1)):
+        refused = False
+        try:
+            model.framing_outcome(length, last_index)
+        except ValueError:
+            refused = True
+        check(f"refused LENGTH {length}, TLAST on {last_index}", refused, True)
+
+
+def test_extra_key():
+    print("checking a 101-key packet with LENGTH 100")
+    generator = random.Random(101)
+
+    def vector():
+        return [generator.randint(-128, 127) for _ in range(model.DIMENSIONS)]
+
+    # The core takes transfers 216 and 217, the source's key 100, as value 0
+    keys_from, values_from = model.core_sources(100, 101)
+    check("keys taken", keys_from, [("key", index) for index in range(100)])
+    check("value 0 taken", values_from[0], ("key", 100))
+    check("values 1 to 99 taken", values_from[1:], [("value", index) for index in range(99)])
+    position = model.vector_order(100).index(("value", 0))
+    check("transfers of value 0", (2 * position, 2 * position + 1), (216, 217))
+    check("source vector at transfer 216", model.vector_order(101)[position], ("key", 100))
+
+    # The packet is sent with FRAME_ERROR and without EARLY_LAST, ending at transfer 415
+    outcome = model.framing_outcome(100, model.job_transfers(101) - 1)
+    check("outcome of 101 keys", outcome, (True, True, False, 416, 4))
+    check("last transfer of the job", outcome.taken - 1, 415)
+
+    # Every weight meets the previous key's value
+    queries = [vector() for _ in range(model.TILES)]
+    keys = [vector() for _ in range(101)]
+    values = [vector() for _ in range(101)]
+    stream = model.input_stream(queries, keys, values)
+    taken = model.core_job(stream, 100)
+    check("core queries", taken[0], queries)
+    check("core keys", taken[1], keys[:100])
+    check("core values", taken[2], [keys[100]] + values[:99])
+    shifted = model.run_job(queries, keys[:100], [keys[100]] + values[:99], 20)
+    correct = model.run_job(queries, keys[:100], values[:100], 20)
+    check("shifted packet", model.output_packet(model.run_job(*taken, 20)), model.output_packet(shifted))
+    check("shifted packet differs from the correct one",
+          model.output_packet(shifted) != model.output_packet(correct), True)
+
+    # Without the extra key the core takes the source as sent
+    check("100 keys with LENGTH 100", model.core_sources(100, 100),
+          ([("key", index) for index in range(100)], [("value", index) for index in range(100)]))
+
+    # Past a full chunk the shift starts in the last chunk
+    keys_from, values_from = model.core_sources(200, 201)
+    check("chunk 0 values of 201 keys", values_from[:128], [("value", index) for index in range(128)])
+    check("value 128 of 201 keys", values_from[128], ("key", 200))
+    check("value 199 of 201 keys", values_from[199], ("value", 198))
+
+    # Layout of the labels matches the input stream
+    order = model.vector_order(300)
+    long_keys = [vector() for _ in range(300)]
+    long_values = [vector() for _ in range(300)]
+    vectors = {"query": queries, "key": long_keys, "value": long_values}
+    long_stream = model.input_stream(queries, long_keys, long_values)
+    check("vector order length", 2 * len(order), len(long_stream))
+    for position, (kind, index) in enumerate(order):
+        check(f"vector {position}", long_stream[2 * position:2 * position + 2],
+              model.vector_transfers(vectors[kind][index]))
+
+    # Fewer keys than LENGTH end the job early
+    refused = False
+    try:
+        model.core_sources(100, 99)
+    except ValueError:
+        refused = True
+    check("99 keys with LENGTH 100 refused", refused, True)
+
+
 def test_failure_is_seen():
     print("checking that a wrong expectation fails")
     raised = False
@@ -177,7 +292,7 @@
 
 def main():
     tests = [test_table, test_weights, test_scores_and_shifts, test_packing,
-             test_failure_is_seen]
+             test_framing, test_extra_key, test_failure_is_seen]
     try:
         for test in tests:
             test()
