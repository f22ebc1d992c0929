Earliest-path guard of release 1.2 in the reference model, the guard case
in the case generator, and model tests of the rule.

diff -ruN -x __pycache__ -x '*.pyc' base/model/gen_cases.py eco/model/gen_cases.py
--- base/model/gen_cases.py	2026-12-21 07:43:57.157118569 +0000
+++ eco/model/gen_cases.py	2026-12-21 08:03:47.197749085 +0000
@@ -8,7 +8,7 @@
 import random
 import sys
 import time
-from dataclasses import dataclass, field
+from dataclasses import dataclass, field, replace
 from pathlib import Path
 
 sys.path.insert(0, str(Path(__file__).resolve().parent))
@@ -18,6 +18,10 @@
 CASE_DIRECTORY = Path(__file__).resolve().parents[1] / "tests" / "cases"
 CHECK_LANES = (3, 4)
 
+# G rides in bits [11:8] of the path limit word of a symbol record, so the
+# records of release 1.0's cases read G = 0 and stay as they were.
+GUARD_SHIFT = 8
+
 
 # =====================================================================
 # Symbols
@@ -122,8 +126,9 @@
 
     for symbol in symbols:
         configuration = symbol.configuration
+        limit_word = configuration.path_limit | configuration.guard << GUARD_SHIFT
         values = [len(symbol.transfers), symbol.tag, configuration.window, configuration.step,
-                  configuration.threshold, configuration.bins, configuration.path_limit, len(symbol.words)]
+                  configuration.threshold, configuration.bins, limit_word, len(symbol.words)]
         symbol_lines += [f"{value:08x}" for value in values]
         for index, transfer in enumerate(symbol.transfers):
             last = index == len(symbol.transfers) - 1
@@ -354,6 +359,93 @@
     return symbols
 
 
+def flagged_path(symbol):
+    return [model.decode_report(word)["earliest"] for word in symbol.words].index(1)
+
+
+def on_guard_edge(delays, powers, guard):
+    """True when a path whose power equals floor(C_0 / 2**G) decides the flag."""
+    lowered = powers[:1] + [power - 1 for power in powers[1:]]
+    return model.earliest_path(delays, powers, guard) != model.earliest_path(delays, lowered, guard)
+
+
+def case_guard():
+    rng = random.Random(1009)
+    symbols = []
+
+    # Strong path late, then three weaker ones found in turn, each earlier
+    # than the one before, at about 1/4, 1/12 and 1/600 of path 0's power.
+    # Low noise puts a later noise path below 2**-15 of it, so G of 0, 1, 3
+    # and 15 flag four different paths.
+    count = 64
+    profile = model.Configuration(window=0, step=unit_step(count), threshold=0, bins=32, path_limit=8)
+    planted = [(440, 8000, 30), (300, 4000, 100), (170, 2400, 200), (60, 340, 300)]
+    paths = [(delay, polar(magnitude, degrees)) for delay, magnitude, degrees in planted]
+    levels = (0, 1, 3, 15)
+    for _ in range(50):
+        transfers = synthesize(rng, count, profile.step, paths, noise=2.0)
+        trace = {}
+        model.estimate(transfers, profile, trace=trace)
+        chosen = [model.earliest_path(trace["delays"], trace["powers"], guard) for guard in levels]
+        if len(set(chosen)) == len(levels) and chosen[1:3] == [0, 1]:
+            break
+    else:
+        raise RuntimeError("guard: no profile flags four paths")
+    for tag, guard in enumerate(levels, start=1):
+        symbols.append(Symbol(transfers, tag, replace(profile, guard=guard)))
+
+    # Small powers, so that a path's C equals floor(C_0 / 2**G) exactly
+    # for some G and the compare's equal case decides the flag
+    for _ in range(2000):
+        count = rng.choice((8, 12, 16))
+        step = unit_step(count)
+        edge = model.Configuration(window=0, step=step, threshold=0, bins=8, path_limit=8)
+        paths = [(rng.randint(10, 118), polar(rng.uniform(200, 3000), rng.uniform(0, 360))) for _ in range(3)]
+        transfers = synthesize(rng, count, step, paths)
+        trace = {}
+        model.estimate(transfers, edge, trace=trace)
+        powers = trace["powers"]
+        edges = [guard for guard in range(1, model.MAX_GUARD + 1)
+                 if powers[0] >> guard >= 8 and on_guard_edge(trace["delays"], powers, guard)]
+        if edges:
+            break
+    else:
+        raise RuntimeError("guard: no symbol on the compare's edge")
+    symbols.append(Symbol(transfers, 5, replace(edge, guard=edges[0])))
+
+    # C_0 above 2**32, with path 1 between the full and the 32-bit compare
+    count = 1024
+    step = unit_step(count)
+    wide = model.Configuration(window=512, step=step, threshold=0, bins=12, path_limit=2, guard=2)
+    paths = [(659, polar(20000, 10)), (555, polar(11000, 250))]
+    transfers = synthesize(rng, count, step, paths)
+    symbols.append(Symbol(transfers, 6, wide))
+
+    # Reset configuration, with a weak early path that G = 3 would not flag
+    count = 64
+    for _ in range(50):
+        paths = [(1500, polar(9000, rng.uniform(0, 360))),
+                 (rng.randint(0, 600), polar(rng.uniform(1000, 3000), rng.uniform(0, 360)))]
+        transfers = synthesize(rng, count, model.Configuration().step, paths)
+        trace = {}
+        model.estimate(transfers, model.Configuration(), trace=trace)
+        if len(trace["delays"]) >= 2 and model.earliest_path(trace["delays"], trace["powers"], 3) != \
+                model.earliest_path(trace["delays"], trace["powers"], 0):
+            break
+    else:
+        raise RuntimeError("guard: no weak early path at the reset configuration")
+    symbols.append(Symbol(transfers, 7, model.Configuration()))
+
+    evaluate(symbols)
+    require([flagged_path(symbol) for symbol in symbols[:4]] == chosen, "guard: profile flags moved")
+    delays = symbols[5].trace["delays"]
+    powers = symbols[5].trace["powers"]
+    require(powers[0] >= 1 << 32 and delays[1] < delays[0] and flagged_path(symbols[5]) == 0, "guard: C_0 not wide")
+    require(model.earliest_path(delays, [powers[0] % (1 << 32)] + powers[1:], 2) == 1,
+            "guard: a 32-bit compare flags the same path")
+    return symbols
+
+
 CASES = {
     "workload": case_workload,
     "basic": case_basic,
@@ -363,6 +455,7 @@
     "opposite": case_opposite,
     "short": case_short,
     "edges": case_edges,
+    "guard": case_guard,
 }
 
 
diff -ruN -x __pycache__ -x '*.pyc' base/model/pxe_model.py eco/model/pxe_model.py
--- base/model/pxe_model.py	2026-12-21 07:43:57.161344600 +0000
+++ eco/model/pxe_model.py	2026-12-21 08:14:46.756307529 +0000
@@ -12,6 +12,7 @@
 MAX_SUBCARRIERS = 1024
 MAX_BINS = 128
 MAX_PATHS = 8
+MAX_GUARD = 15
 SWEEPS = 4
 BIN_SPACING = 16
 GRAM_INPUT = 16384
@@ -385,10 +386,24 @@
     }
 
 
-def build_report(delays, gains, tag, sequence):
+def earliest_path(delays, powers=None, guard=0):
+    # Paths in the order found, each tested against path 0's power
+    earliest = 0
+    for path in range(1, len(delays)):
+        if delays[path] >= delays[earliest]:
+            continue
+        if guard and powers[path] < powers[0] >> guard:
+            continue
+        earliest = path
+    return earliest
+
+
+def build_report(delays, gains, tag, sequence, powers=None, guard=0):
     if not delays:
         return [report_word(1, 0, tag, 0, sequence, 0, 0, 0)]
-    earliest = min(range(len(delays)), key=lambda path: (delays[path], path))
+    if guard and (powers is None or len(powers) != len(delays)):
+        raise ValueError("the guard needs the power of every path")
+    earliest = earliest_path(delays, powers, guard)
     words = []
     for path, (delay, gain) in enumerate(zip(delays, gains)):
         last = path == len(delays) - 1
@@ -407,6 +422,7 @@
     threshold: int = 0x1000
     bins: int = 128
     path_limit: int = 8
+    guard: int = 0
 
     def check(self):
         if not 0 <= self.window <= 0xFFFF:
@@ -419,6 +435,8 @@
             raise ValueError("bins out of range")
         if not 1 <= self.path_limit <= MAX_PATHS:
             raise ValueError("path limit out of range")
+        if not 0 <= self.guard <= MAX_GUARD:
+            raise ValueError("guard out of range")
 
 
 def pack_transfer(y_i, y_q, r_i, r_q):
@@ -469,7 +487,8 @@
     """Report words of one symbol.
 
     transfers holds (y_I, y_Q, r_I, r_Q) per subcarrier. When trace is a
-    dict it receives the delays, gains, saturation counts and iterations.
+    dict it receives the delays, powers, gains, saturation counts and
+    iterations.
     """
     configuration.check()
     if lanes < 1:
@@ -482,6 +501,7 @@
 
     search_i, search_q = h_i, h_q
     delays = []
+    powers = []
     steps = []
     gains = []
     correlations = []
@@ -498,6 +518,7 @@
             break
 
         delays.append(peak.delay)
+        powers.append(peak.power)
         steps.append((peak.delay * configuration.step) & PHASE_MASK)
         correlation, new_gram = correlate_jobs(h_i, h_q, steps, lanes, statistics)
         correlations.append(correlation)
@@ -516,6 +537,7 @@
         trace.update({
             "response": (h_i, h_q),
             "delays": delays,
+            "powers": powers,
             "steps": steps,
             "gains": gains,
             "correlations": correlations,
@@ -523,7 +545,7 @@
             "iterations": iterations,
             "saturated": statistics,
         })
-    return build_report(delays, gains, tag, sequence)
+    return build_report(delays, gains, tag, sequence, powers, configuration.guard)
 
 
 # =====================================================================
--- base/tests/test_model.py	2026-12-21 07:43:57.171194475 +0000
+++ eco/tests/test_model.py	2026-12-21 07:54:30.476867606 +0000
@@ -19,6 +19,7 @@
 
 CASE_DIRECTORY = ROOT / "tests" / "cases"
 CASE_NAMES = list(gen_cases.CASES)
+RELEASE_CASES = [name for name in CASE_NAMES if name != "guard"]
 
 
 # =====================================================================
@@ -39,7 +40,9 @@
 
     symbols = []
     for start in range(0, len(fields), 8):
-        count, tag, window, step, threshold, bins, limit, words = fields[start:start + 8]
+        count, tag, window, step, threshold, bins, limit_word, words = fields[start:start + 8]
+        limit = limit_word & 0xFF
+        guard = limit_word >> gen_cases.GUARD_SHIFT
         batch, transfers = transfers[:count], transfers[count:]
         expected, reports = reports[:words], reports[words:]
         symbols.append({
@@ -48,7 +51,7 @@
             "last": [(word >> 60) & 1 for word in batch],
             "spare": [word >> 61 for word in batch],
             "tag": tag,
-            "configuration": model.Configuration(window, step, threshold, bins, limit),
+            "configuration": model.Configuration(window, step, threshold, bins, limit, guard),
             "reports": expected,
         })
     assert transfers == [] and reports == []
@@ -202,6 +205,98 @@
 
 
 # =====================================================================
+# Earliest-path guard
+# =====================================================================
+
+def release_earliest(delays):
+    return min(range(len(delays)), key=lambda path: (delays[path], path))
+
+
+@pytest.mark.parametrize("name", RELEASE_CASES)
+def test_guard_zero_is_release_rule(name):
+    for index, symbol in enumerate(read_case(name)):
+        assert symbol["configuration"].guard == 0
+        trace = {}
+        words = model.estimate(symbol["transfers"], symbol["configuration"], symbol["tag"], index % 4,
+                               trace=trace)
+        assert words == symbol["reports"], f"symbol {index}"
+        delays = trace["delays"]
+        if delays:
+            assert model.earliest_path(delays, trace["powers"], 0) == release_earliest(delays)
+
+
+def test_guard_by_hand():
+    # Path 0 late and strong, paths 1 and 2 earlier at 3/10 and 1/50 of its power
+    delays = [500, 300, 100]
+    powers = [1000, 300, 20]
+    expected = {0: 2, 1: 0, 2: 1, 5: 1, 6: 2, 15: 2}
+    for guard, path in expected.items():
+        assert model.earliest_path(delays, powers, guard) == path, f"G = {guard}"
+
+    # A power equal to floor(C_0 / 2**G) passes, one below it does not
+    assert model.earliest_path([500, 300], [1000, 250], 2) == 1
+    assert model.earliest_path([500, 300], [1000, 249], 2) == 0
+    assert model.earliest_path([500, 300, 200], [1000, 300, 30], 5) == 1
+
+    # Equal delays never replace, and path 0 qualifies whatever its power
+    assert model.earliest_path([300, 300, 300], [10, 1000, 1000], 3) == 0
+    assert model.earliest_path([300], [0], 15) == 0
+
+    # The compare spans 36 bits
+    top = (1 << 36) - 1
+    assert model.earliest_path([500, 300], [top, top >> 15], 15) == 1
+    assert model.earliest_path([500, 300], [top, (top >> 15) - 1], 15) == 0
+
+
+def test_guard_report_words():
+    gains = [(10, -10), (20, 0), (-5, 7)]
+    for guard, flagged in ((0, 2), (1, 0), (2, 1)):
+        words = model.build_report([500, 300, 100], gains, tag=3, sequence=1, powers=[1000, 300, 20],
+                                   guard=guard)
+        assert [model.decode_report(word)["earliest"] for word in words] == [path == flagged for path in range(3)]
+    with pytest.raises(ValueError):
+        model.build_report([500, 300], gains[:2], tag=3, sequence=1, guard=1)
+
+
+def test_guard_range():
+    model.Configuration(guard=15).check()
+    for guard in (-1, 16):
+        with pytest.raises(ValueError):
+            model.Configuration(guard=guard).check()
+
+
+def test_guard_weak_early_path():
+    # Only G separates the four symbols of the profile
+    symbols = read_case("guard")
+    reports = [[model.decode_report(word) for word in symbol["reports"]] for symbol in symbols[:4]]
+    assert [symbol["configuration"].guard for symbol in symbols[:4]] == [0, 1, 3, 15]
+    assert len({tuple(symbol["transfers"]) for symbol in symbols[:4]}) == 1
+    flagged = [[field["earliest"] for field in report].index(1) for report in reports]
+    assert flagged[1] == 0 and flagged[2] == 1
+    assert len(set(flagged)) == 4
+
+    # Every flag move is toward an earlier path that passes the guard
+    trace = {}
+    model.estimate(symbols[0]["transfers"], symbols[0]["configuration"], trace=trace)
+    delays = trace["delays"]
+    powers = trace["powers"]
+    for guard, path in zip((0, 1, 3, 15), flagged):
+        assert delays[path] <= delays[0]
+        assert guard == 0 or powers[path] >= powers[0] >> guard
+        earlier = [other for other in range(len(delays)) if delays[other] < delays[path]]
+        assert all(guard and powers[other] < powers[0] >> guard for other in earlier)
+
+
+def test_guard_reset_symbol():
+    # A stale G = 3 after presetn would move the flag
+    symbol = read_case("guard")[-1]
+    assert symbol["configuration"] == model.Configuration()
+    words = model.estimate(symbol["transfers"], model.Configuration(guard=3))
+    stale = [model.decode_report(word)["earliest"] for word in words]
+    assert stale != [model.decode_report(word)["earliest"] for word in symbol["reports"]]
+
+
+# =====================================================================
 # Reconstruction across lanes
 # =====================================================================
 
