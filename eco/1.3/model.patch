--- a/model/attn_model.py
+++ b/model/attn_model.py
@@ -1,5 +1,6 @@
 # Bagnolite-ATTN reference model
 
+import math
 from collections import namedtuple
 
 DIMENSIONS = 64
@@ -296,3 +297,178 @@
     for result in results:
         packet.extend(pack_result(result))
     return packet
+
+
+CORE_PERIOD_NS = 0.7407
+HCLK_PERIOD_NS = 2.5
+READY_HOLD = 16
+STATE_DWELL = 16
+END_CYCLES = 52
+
+HclkRule = namedtuple("HclkRule", "name longest_ns")
+
+
+def level_changes(close_at, release="1.3", request_low_at=0):
+    # Step the state level {ready, busy} from a commit at clk edge 0, with PHASE_CLOSE entered at
+    # edge close_at, and list each edge at which the level changes
+    if close_at < 1:
+        raise ValueError(f"PHASE_CLOSE at edge {close_at} comes before the commit's run")
+    phase = "idle"
+    count = READY_HOLD
+    commit_shift = [0, 0]
+    close_shift = [0, 0]
+    ready, busy = 1, 0
+    changes = []
+    for edge in range(close_at + 2 * STATE_DWELL + 8):
+        commit = edge == 0
+        request = edge < request_low_at
+        dwell_end = count == STATE_DWELL - 1
+
+        # Release 1.2 ends both changes on the second shift bit, release 1.3 on the dwell count
+        if release == "1.2":
+            clear_ready = commit_shift[1]
+            clear_busy = close_shift[1]
+        else:
+            clear_ready = dwell_end and phase != "close"
+            clear_busy = dwell_end and phase == "close"
+
+        # Next phase and dwell count
+        next_phase = phase
+        if commit:
+            next_phase = "run"
+        elif edge == close_at:
+            next_phase = "close"
+        elif phase == "close" and clear_busy:
+            next_phase = "idle"
+        next_count = count
+        if commit_shift[1] or close_shift[1]:
+            next_count = 2
+        elif count < STATE_DWELL:
+            next_count = count + 1
+
+        # Next level
+        next_ready = ready
+        if clear_ready:
+            next_ready = 0
+        elif phase == "close" and not request:
+            next_ready = 1
+        next_busy = 1 if commit else (0 if clear_busy else busy)
+        close_shift = [int(phase == "close" and not request and not ready), close_shift[0]]
+        commit_shift = [int(commit), commit_shift[0]]
+
+        if (next_ready, next_busy) != (ready, busy):
+            changes.append((edge, f"{next_ready}{next_busy}"))
+        phase, count, ready, busy = next_phase, next_count, next_ready, next_busy
+    return changes
+
+
+def shortest_job(release="1.3", discarding=False):
+    # An early TLAST on the first query transfer, offered as soon as s_axis_tready rises; a
+    # transfer can be taken a cycle earlier while the input still discards after a core reset
+    taken = 1 if discarding else 2
+    flags = taken + 1
+    end = flags + 1
+    close = end + END_CYCLES
+    changes = level_changes(close, release)
+    return {"taken": taken, "flags": flags, "end": end, "close": close, "changes": changes}
+
+
+def status_after_hresetn(reads, release="1.3"):
+    # STATUS {READY, BUSY} of reads in the first hclk cycles after hresetn returns high, with the
+    # core idle; a read returns the view after the edge that starts its address phase
+    core_ready, core_busy = 1, 0
+    ready_stages = [0, 0]
+    busy_stages = [1, 1]
+    busy_previous = 1 if release != "1.2" else 0
+    views = []
+    for _ in range(reads):
+        busy = busy_stages[1] | busy_previous
+        views.append(f"{ready_stages[1] & (1 - busy)}{busy}")
+        if release != "1.2":
+            busy_previous = busy_stages[1]
+        ready_stages = [core_ready, ready_stages[0]]
+        busy_stages = [core_busy, busy_stages[0]]
+    return views
+
+
+def hclk_rules(crossing_ns=CORE_PERIOD_NS, dwell=STATE_DWELL, second_sample=True):
+    # Longest hclk period that each rule of the START handshake allows. A change reaches its first
+    # stage up to crossing_ns after the core edge, is taken at the first edge after that, and is
+    # shown one or two edges later. Two changes into hclk that reach their stages at least n
+    # periods apart are taken at least n edges apart, so one extra edge costs one period.
+    core = CORE_PERIOD_NS
+    samples = 1 if second_sample else 0
+    dwell_gap = dwell * core - crossing_ns
+    hold_gap = READY_HOLD * core - crossing_ns
+    rules = [
+        # Busy shown by the wait state no later than the loss of ready at a commit
+        HclkRule("commit", dwell_gap),
+        # READY shown by the time BUSY falls at the end of a job; the second sample covers any skew
+        HclkRule("end of a job", math.inf if samples else dwell_gap),
+        # The low ready of a core reset shown on at least one edge to a START's wait state
+        HclkRule("reset, START waits", hold_gap / 2),
+        # STATUS reads 00 on at least one edge after a core reset during a job
+        HclkRule("reset during a job", hold_gap / (2 + samples)),
+        # A request raised on a stale idle view reaches the core while it is still in PHASE_RESET:
+        # raised by crossing + 3 hclk periods, and seen at the third clk edge after it arrives,
+        # which must come before the first cycle of PHASE_IDLE, so the bound itself fails
+        HclkRule("request", ((READY_HOLD - 3) * core - 2 * crossing_ns) / 3),
+    ]
+    return rules
+
+
+def lowest_hclk_mhz(crossing_ns=CORE_PERIOD_NS, dwell=STATE_DWELL, second_sample=True):
+    rules = hclk_rules(crossing_ns, dwell, second_sample)
+    binding = min(rules, key=lambda rule: rule.longest_ns)
+    return 1000.0 / binding.longest_ns, binding.name
+
+
+def shown_at(change_fs, delay_fs, period_fs, phase_fs, extra):
+    # Edge at which a synchronizer shows a change: the second edge after it reaches the first
+    # stage, or the third when the first stage resolves to the old value
+    arrival = change_fs + delay_fs
+    first = phase_fs + ((arrival - phase_fs) // period_fs + 1) * period_fs
+    return first + (1 + extra) * period_fs
+
+
+def rule_fails(name, hclk_fs, core_fs, delays_fs, phase_fs, extras, dwell=STATE_DWELL, samples=1):
+    # Whether one case of a rule fails, for given delays, hclk phase and extra cycles
+    first, second = delays_fs
+    if name == "commit":
+        busy_seen = shown_at(0, first, hclk_fs, phase_fs, extras[0])
+        ready_lost = shown_at(dwell * core_fs, second, hclk_fs, phase_fs, extras[1])
+        return busy_seen > ready_lost
+    if name == "end of a job":
+        ready_seen = shown_at(0, first, hclk_fs, phase_fs, extras[0])
+        busy_lost = shown_at(dwell * core_fs, second, hclk_fs, phase_fs, extras[1]) + samples * hclk_fs
+        return ready_seen > busy_lost
+    if name == "reset, START waits":
+        ready_lost = shown_at(0, first, hclk_fs, phase_fs, extras[0])
+        ready_back = shown_at(READY_HOLD * core_fs, second, hclk_fs, phase_fs, extras[1])
+        return ready_lost >= ready_back
+    if name == "reset during a job":
+        busy_lost = shown_at(0, first, hclk_fs, phase_fs, extras[0]) + samples * hclk_fs
+        ready_back = shown_at(READY_HOLD * core_fs, second, hclk_fs, phase_fs, extras[1])
+        return busy_lost >= ready_back
+    if name == "request":
+        raised = shown_at(0, first, hclk_fs, phase_fs, extras[0])
+        seen = shown_at(raised, second, core_fs, 0, extras[1])
+        return seen >= READY_HOLD * core_fs
+    raise ValueError(f"no rule {name}")
+
+
+def rule_failure(name, hclk_ns, crossing_ns=CORE_PERIOD_NS, dwell=STATE_DWELL, samples=1, steps=2000):
+    # Search hclk phases, crossing delays and extra cycles for a failing case, in femtoseconds
+    hclk = round(hclk_ns * 1000000)
+    core = round(CORE_PERIOD_NS * 1000000)
+    crossing = round(crossing_ns * 1000000)
+    delays = sorted({0, crossing // 2, crossing})
+    for step in range(steps):
+        phase = step * hclk // steps
+        for first in delays:
+            for second in delays:
+                for extras in ((0, 0), (0, 1), (1, 0), (1, 1)):
+                    if rule_fails(name, hclk, core, (first, second), phase, extras, dwell, samples):
+                        return {"phase_ps": phase / 1000, "delays_ps": (first / 1000, second / 1000),
+                                "extras": extras}
+    return None
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -278,6 +278,71 @@
     check("99 keys with LENGTH 100 refused", refused, True)
 
 
+def test_handshake():
+    print("checking the state level and the START handshake's timing")
+
+    # The level passes through 11 for 16 cycles at a commit and at the close, 2 in release 1.2
+    check("levels, 1.3", model.level_changes(60), [(0, "11"), (16, "01"), (61, "11"), (77, "10")])
+    check("levels, 1.2", model.level_changes(60, "1.2"), [(0, "11"), (2, "01"), (61, "11"), (63, "10")])
+    check("close waits for the request", model.level_changes(60, request_low_at=70)[2:],
+          [(70, "11"), (86, "10")])
+    for release in ("1.2", "1.3"):
+        codes = ["10"] + [code for _, code in model.level_changes(60, release)]
+        flips = [sum(a != b for a, b in zip(old, new)) for old, new in zip(codes, codes[1:])]
+        check(f"one bit a change, {release}", flips, [1, 1, 1, 1])
+
+    # A close that met the commit's dwell would still change one bit
+    check("close during the commit's dwell", model.level_changes(10), [(0, "11"), (16, "10")])
+
+    # The shortest job closes long after the commit's dwell has ended
+    shortest = model.shortest_job()
+    check("shortest job", (shortest["taken"], shortest["flags"], shortest["end"], shortest["close"]),
+          (2, 3, 4, 56))
+    check("shortest job levels", shortest["changes"], [(0, "11"), (16, "01"), (57, "11"), (73, "10")])
+    check("shortest job while discarding", model.shortest_job(discarding=True)["close"], 55)
+    check("edges from the commit's dwell to the earliest close",
+          model.shortest_job(discarding=True)["close"] - shortest["changes"][1][0], 39)
+    check("framing flags before busy falls", shortest["changes"][-1][0] - shortest["flags"], 70)
+    check("framing flags before busy falls, 1.2",
+          model.shortest_job("1.2")["changes"][-1][0] - shortest["flags"], 56)
+
+    # BUSY lasts 14 core cycles longer at the end of a job
+    close_13 = model.level_changes(60)[-1][0]
+    close_12 = model.level_changes(60, "1.2")[-1][0]
+    check("longer BUSY at the end of a job", close_13 - close_12, 14)
+
+    # STATUS {READY, BUSY} after hresetn: the two stages and the second sample
+    check("STATUS after hresetn", model.status_after_hresetn(5), ["01", "01", "01", "10", "10"])
+    check("STATUS after hresetn, 1.2", model.status_after_hresetn(4, "1.2"), ["01", "01", "10", "10"])
+
+    # Lowest hclk from every rule, and the rule that binds
+    lowest, binding = model.lowest_hclk_mhz()
+    check("lowest hclk", (round(lowest, 1), binding), (368.2, "request"))
+    bounds = {rule.name: round(1000 / rule.longest_ns, 1) if rule.longest_ns != float("inf") else None
+              for rule in model.hclk_rules()}
+    check("rule bounds", bounds, {"commit": 90.0, "end of a job": None, "reset, START waits": 180.0,
+                                  "reset during a job": 270.0, "request": 368.2})
+    check("request rule without the crossing's bound", round(model.lowest_hclk_mhz(crossing_ns=0)[0], 1),
+          311.6)
+    check("margin of the request rule at 400 MHz", round(13 * model.CORE_PERIOD_NS
+          - (2 * model.CORE_PERIOD_NS + 3 * model.HCLK_PERIOD_NS), 2), 0.65)
+
+    # Each closed form against a search of hclk phases, delays and extra edges, on both sides
+    for rule in model.hclk_rules():
+        longest = rule.longest_ns if rule.longest_ns != float("inf") else 40.0
+        check(f"rule {rule.name} holds just below its bound", model.rule_failure(rule.name, 0.995 * longest), None)
+        failing = model.rule_failure(rule.name, 1.005 * longest) is not None
+        check(f"rule {rule.name} fails just above its bound", failing, rule.longest_ns != float("inf"))
+
+    # Release 1.2's dwell of two cycles fails at 400 MHz, and H2's case fails at 200 MHz
+    check("1.2 commit at 400 MHz", model.rule_failure("commit", 2.5, dwell=2, samples=0) is not None, True)
+    check("1.2 end of a job at 400 MHz",
+          model.rule_failure("end of a job", 2.5, dwell=2, samples=0) is not None, True)
+    check("request at 200 MHz", model.rule_failure("request", 5.0) is not None, True)
+    check("every rule at 400 MHz", [rule.name for rule in model.hclk_rules()
+                                    if model.rule_failure(rule.name, model.HCLK_PERIOD_NS)], [])
+
+
 def test_failure_is_seen():
     print("checking that a wrong expectation fails")
     raised = False
@@ -292,7 +357,7 @@
 
 def main():
     tests = [test_table, test_weights, test_scores_and_shifts, test_packing,
-             test_framing, test_extra_key, test_failure_is_seen]
+             test_framing, test_extra_key, test_handshake, test_failure_is_seen]
     try:
         for test in tests:
             test()
