diff -ruN a/model/cases.py b/model/cases.py
--- a/model/cases.py
+++ b/model/cases.py
@@ -4,8 +4,8 @@
 from pathlib import Path
 
 from .hashes import (LINES_PER_ZONE, TAG_BITS, ZONE_BITS, bank_of, line_of, set_key,
-                     set_of, slice_of, zone_from, zone_of)
-from .slice import STRIDES, Prefetcher
+                     set_of, slice_of, tag_of, zone_from, zone_of)
+from .slice import MISS_COUNT_WRAP, STRIDES, Prefetcher, Slice, TagEntry, tag_row_word
 
 CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
 LANES = 4
@@ -383,24 +383,73 @@
         if "pool_window_peak" in info:
             print(f"  per lane: {info['pool_repeat_percent']} percent repeats of slice and bank, "
                   f"peak {info['pool_window_peak']} in {SPREAD_WINDOW}")
+    write_refresh_rule(out_dir)
+    print(f"{REFRESH_RULE_FILE}: {REFRESH_RULE_VECTORS} tag lookups")
     return 0
 
 
+# REFRESH RULE VECTORS
+# One tag lookup each, from a random tag row, miss count and shift register, through the model's
+# slice. The bench's own reference must give the same way, hit, refresh, row, count and register.
+
+REFRESH_RULE_FILE = "refresh_rule.hex"
+REFRESH_RULE_VECTORS = 2000
+
+
+def entry_from(word):
+    return TagEntry(bool(word >> 31 & 1), word >> 26 & 0x1F, word & ((1 << TAG_BITS) - 1))
+
+
+def refresh_rule_vector(rng):
+    valid = rng.choice([(0, 0), (1, 0), (0, 1), (1, 1), (1, 1), (1, 1)])
+    words = [(valid[way] << 31) | (rng.randrange(32) << 26) | rng.getrandbits(TAG_BITS) for way in range(2)]
+    zone = rng.getrandbits(ZONE_BITS)
+    pick = rng.randrange(4)
+    if pick < 2:
+        zone = zone_from(words[pick] & ((1 << TAG_BITS) - 1), set_of(zone), bank_of(zone))
+    count = rng.choice([MISS_COUNT_WRAP - 2, MISS_COUNT_WRAP - 1, MISS_COUNT_WRAP - 1, 0,
+                        rng.randrange(MISS_COUNT_WRAP)])
+    lfsr = rng.randrange(1, 256)
+    refresh_en = rng.randrange(2)
+
+    part = Slice(slice_of(zone))
+    part.refresh_en = bool(refresh_en)
+    bank = part.banks[bank_of(zone)]
+    bank.tags[set_of(zone)] = [entry_from(words[0]), entry_from(words[1])]
+    bank.miss_count = count
+    bank.lfsr = lfsr
+    result = part.lookup(line_of(zone, 0))
+    row = tag_row_word(bank.tags[set_of(zone)])
+    fields = [(words[1] << 32) | words[0], zone, count, lfsr, refresh_en, result.way, int(result.hit),
+              int(result.refresh), row, bank.miss_count, bank.lfsr]
+    return " ".join(f"{field:x}" for field in fields)
+
+
+def write_refresh_rule(out_dir):
+    rng = random.Random(6)
+    lines = [refresh_rule_vector(rng) for _ in range(REFRESH_RULE_VECTORS)]
+    Path(out_dir, REFRESH_RULE_FILE).write_text(f"{len(lines):x}\n" + "".join(line + "\n" for line in lines))
+
+
 def check_all(cases_dir):
     cases_dir = Path(cases_dir)
     passed = 0
     failed = 0
     with tempfile.TemporaryDirectory() as scratch:
+        names = []
         for builder in CASE_BUILDERS:
             case = builder()
             write_case(case, scratch)
-            for name in case_files(case.name):
-                committed = cases_dir / name
-                fresh = Path(scratch) / name
-                if committed.is_file() and committed.read_bytes() == fresh.read_bytes():
-                    passed += 1
-                else:
-                    failed += 1
-                    print(f"  FAIL {committed} differs from the generator or is missing")
+            names += case_files(case.name)
+        write_refresh_rule(scratch)
+        names.append(REFRESH_RULE_FILE)
+        for name in names:
+            committed = cases_dir / name
+            fresh = Path(scratch) / name
+            if committed.is_file() and committed.read_bytes() == fresh.read_bytes():
+                passed += 1
+            else:
+                failed += 1
+                print(f"  FAIL {committed} differs from the generator or is missing")
     print(f"{passed} passed, {failed} failed")
     return 1 if failed else 0
diff -ruN a/model/selftest.py b/model/selftest.py
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -3,9 +3,9 @@
 from . import cases, channel
 from .hashes import (bank_of, chan_of, line_of, set_of, slice_of, tag_of, zone_from,
                      zone_of)
-from .slice import (ACCESSED, PREFETCHED, STRIDES, UNTOUCHED, Slice, TagEntry,
-                    choose_strides, empty_row, pick_victim, qualifying_strides,
-                    row_word, tag_row_word, update_ages, update_row)
+from .slice import (ACCESSED, LFSR_RESET, MISS_COUNT_WRAP, PREFETCHED, STRIDES, UNTOUCHED,
+                    Slice, TagEntry, choose_strides, empty_row, lfsr_next, pick_victim,
+                    qualifying_strides, row_word, tag_row_word, update_ages, update_row)
 
 
 class Checker:
@@ -272,6 +272,153 @@
     return False
 
 
+# STALE-MAP REFRESH
+
+def bank_zones(slice_index, bank, count, rng, avoid_set=None):
+    """Distinct zones of one slice and bank, none in avoid_set."""
+    zones = []
+    while len(zones) < count:
+        zone = rng.getrandbits(34)
+        if (slice_of(zone) == slice_index and bank_of(zone) == bank and set_of(zone) != avoid_set
+                and zone not in zones):
+            zones.append(zone)
+    return zones
+
+
+def check_refresh(checker):
+    checker.group("refresh")
+
+    # shift register: first bits 1, 0, 0, 0, 1, 1, 1, 0 and a period of 255
+    state = LFSR_RESET
+    bits = []
+    for _ in range(8):
+        bits.append(state & 1)
+        state = lfsr_next(state)
+    checker.equal("first bits", bits, [1, 0, 0, 0, 1, 1, 1, 0])
+    checker.equal("second state", lfsr_next(LFSR_RESET), 0x02)
+    checker.equal("feedback of 0x80", lfsr_next(0x80), 0x01)
+    checker.equal("feedback of 0x38", lfsr_next(0x38), 0x71)
+    state = LFSR_RESET
+    seen = set()
+    for _ in range(255):
+        seen.add(state)
+        state = lfsr_next(state)
+    checker.equal("period 255", (state, len(seen), 0 in seen), (LFSR_RESET, 255, False))
+    checker.equal("no shorter period", [n for n in range(1, 255) if pow_lfsr(LFSR_RESET, n) == LFSR_RESET],
+                  [])
+
+    # victim rule
+    def entries(valid0, age0, valid1, age1):
+        return [TagEntry(valid0, age0, 0), TagEntry(valid1, age1, 0)]
+
+    checker.equal("refresh, both invalid, r 1: way 0", pick_victim(entries(False, 0, False, 0), True, 1), 0)
+    checker.equal("refresh, way 1 invalid, r 0: way 1", pick_victim(entries(True, 0, False, 0), True, 0), 1)
+    checker.equal("refresh, way 0 older, r 1: way 1", pick_victim(entries(True, 9, True, 2), True, 1), 1)
+    checker.equal("refresh, way 1 older, r 0: way 0", pick_victim(entries(True, 2, True, 9), True, 0), 0)
+    checker.equal("no refresh ignores r", pick_victim(entries(True, 9, True, 2), False, 1), 0)
+
+    # every miss counts, hits do not; misses 128 and 256 are the refresh misses
+    rng = random.Random(11)
+    part = Slice(2)
+    part.refresh_en = True
+    zones = bank_zones(2, 1, 300, rng)
+    refreshes = []
+    hits = 0
+    for index, zone in enumerate(zones):
+        result = part.lookup(line_of(zone, 0))
+        if result.refresh:
+            refreshes.append(index + 1)
+        hits += part.lookup(line_of(zone, 1)).hit
+    bank = part.banks[1]
+    checker.equal("refresh misses", refreshes, [MISS_COUNT_WRAP, 2 * MISS_COUNT_WRAP])
+    checker.equal("hits in between", hits, 300)
+    checker.equal("count after 300 misses", bank.miss_count, 300 % MISS_COUNT_WRAP)
+    checker.equal("shift register after two refreshes", bank.lfsr, pow_lfsr(LFSR_RESET, 2))
+    checker.equal("other bank untouched", (part.banks[0].miss_count, part.banks[0].lfsr), (0, LFSR_RESET))
+
+    # count at its wrap: the 128th miss finds 127 and leaves 0
+    part = Slice(2)
+    part.refresh_en = True
+    zones = bank_zones(2, 0, 130, rng)
+    for zone in zones[:127]:
+        part.lookup(line_of(zone, 0))
+    checker.equal("count before the 128th miss", part.banks[0].miss_count, 127)
+    checker.equal("128th miss refreshes", part.lookup(line_of(zones[127], 0)).refresh, True)
+    checker.equal("count wraps to 0", part.banks[0].miss_count, 0)
+    checker.equal("129th miss does not", part.lookup(line_of(zones[128], 0)).refresh, False)
+
+    # refresh disabled: the count still runs, and the first miss after enabling at 127 refreshes
+    part = Slice(2)
+    for zone in zones[:127]:
+        part.lookup(line_of(zone, 0))
+    checker.equal("count runs with refresh off", part.banks[0].miss_count, 127)
+    part.refresh_en = True
+    checker.equal("first miss after enabling at 127", part.lookup(line_of(zones[127], 0)).refresh, True)
+    part = Slice(2)
+    results = [part.lookup(line_of(zone, 0)) for zone in zones[:128]]
+    checker.equal("no refresh while off", [result.refresh for result in results].count(True), 0)
+    checker.equal("shift register holds while off", part.banks[0].lfsr, LFSR_RESET)
+
+    # refresh misses on sets with invalid ways take them, against r, and still advance the shift register
+    zone_a = bank_zones(3, 0, 1, rng)[0]
+    zone_b, zone_c = same_set_zones(zone_a, 2, rng)
+    fillers = bank_zones(3, 0, 254, rng, avoid_set=set_of(zone_a))
+
+    part = Slice(3)
+    part.refresh_en = True
+    for zone in fillers[:127]:
+        part.lookup(line_of(zone, 0))
+    result = part.lookup(line_of(zone_a, 0))
+    checker.equal("refresh on an empty set with r 1 takes way 0", (result.refresh, result.way), (True, 0))
+    checker.equal("shift register advanced", part.banks[0].lfsr, lfsr_next(LFSR_RESET))
+
+    part = Slice(3)
+    part.refresh_en = True
+    for zone in fillers:
+        part.lookup(line_of(zone, 0))
+    part.lookup(line_of(zone_a, 0))
+    result = part.lookup(line_of(zone_b, 0))
+    checker.equal("refresh with way 1 invalid and r 0 takes way 1", (result.refresh, result.way), (True, 1))
+    checker.equal("shift register advanced twice", part.banks[0].lfsr, pow_lfsr(LFSR_RESET, 2))
+    checker.equal("way 0 kept", part.lookup(line_of(zone_a, 1)).hit, True)
+
+    # a refresh victim against the age order: A (way 0) is younger than B (way 1), and the second
+    # refresh draws r = 0, so C evicts A where the age order would evict B
+    def second_refresh_on_full_set():
+        part = Slice(3)
+        part.refresh_en = True
+        for zone in fillers[:253]:
+            part.lookup(line_of(zone, 0))
+        part.lookup(line_of(zone_a, 0))
+        part.lookup(line_of(zone_b, 0))
+        part.lookup(line_of(zone_a, 1))
+        return part
+
+    part = second_refresh_on_full_set()
+    result = part.lookup(line_of(zone_c, 0))
+    checker.equal("refresh takes way r = 0, not the older way 1", (result.refresh, result.way), (True, 0))
+    checker.equal("B kept", part.lookup(line_of(zone_b, 2)).hit, True)
+    checker.equal("A evicted", part.lookup(line_of(zone_a, 2)).hit, False)
+    part = second_refresh_on_full_set()
+    part.refresh_en = False
+    checker.equal("with refresh off the older way 1 goes", part.lookup(line_of(zone_c, 0)).way, 1)
+
+    # core reset: CTRL, counts and shift registers back to their reset values
+    part = Slice(2)
+    part.refresh_en = True
+    for zone in zones:
+        part.lookup(line_of(zone, 0))
+    part.core_reset()
+    state = [part.refresh_en] + [(bank.miss_count, bank.lfsr) for bank in part.banks]
+    checker.equal("core reset", state, [False, (0, LFSR_RESET), (0, LFSR_RESET)])
+
+
+def pow_lfsr(state, steps):
+    for _ in range(steps):
+        state = lfsr_next(state)
+    return state
+
+
 # CHANNEL PORTS
 
 def check_channel(checker):
@@ -362,6 +509,7 @@
     check_strides(checker)
     check_tags(checker)
     check_slice(checker)
+    check_refresh(checker)
     check_channel(checker)
     check_spread(checker)
     checker.close()
diff -ruN a/model/slice.py b/model/slice.py
--- a/model/slice.py
+++ b/model/slice.py
@@ -10,6 +10,8 @@
 WAYS = 2
 AGE_MAX = 31
 MAX_CHOSEN = 2
+MISS_COUNT_WRAP = 128
+LFSR_RESET = 0x01
 
 # +1, -1, +2, -2, ... +16, -16
 STRIDES = sorted((k for k in range(-16, 17) if k != 0), key=lambda k: (abs(k), k < 0))
@@ -38,15 +40,25 @@
     return None
 
 
-def pick_victim(entries):
+def pick_victim(entries, refresh=False, r=0):
     for way, entry in enumerate(entries):
         if not entry.valid:
             return way
+    if refresh:
+        return r
     if entries[1].age > entries[0].age:
         return 1
     return 0
 
 
+# STALE-MAP REFRESH
+
+def lfsr_next(state):
+    """x^8 + x^6 + x^5 + x^4 + 1, Fibonacci form, shifting towards bit 7."""
+    feedback = ((state >> 7) ^ (state >> 5) ^ (state >> 4) ^ (state >> 3)) & 1
+    return ((state << 1) & 0xFF) | feedback
+
+
 def update_ages(entries, used_way):
     for way, entry in enumerate(entries):
         if way == used_way:
@@ -108,6 +120,7 @@
     way: int
     candidates: list          # (line, channel), nearest first
     dropped: int
+    refresh: bool = False
 
 
 @dataclass
@@ -122,6 +135,17 @@
     def __init__(self):
         self.tags = [[TagEntry() for _ in range(WAYS)] for _ in range(SETS)]
         self.rows = {}
+        self.miss_count = 0
+        self.lfsr = LFSR_RESET
+
+    # Returns whether this miss is a refresh miss and the bit it draws, and counts the miss.
+    def count_miss(self, refresh_en):
+        refresh = refresh_en and self.miss_count == MISS_COUNT_WRAP - 1
+        r = self.lfsr & 1
+        if refresh:
+            self.lfsr = lfsr_next(self.lfsr)
+        self.miss_count = (self.miss_count + 1) % MISS_COUNT_WRAP
+        return refresh, r
 
     def row(self, set_index, way):
         return self.rows.get((set_index, way), empty_row())
@@ -130,8 +154,14 @@
 class Slice:
     def __init__(self, slice_id=0):
         self.slice_id = slice_id
+        self.core_reset()
+
+    # Tags cleared, CTRL, counters, miss counts and shift registers at their reset values. A ring
+    # reset changes nothing here.
+    def core_reset(self):
         self.banks = [Bank(), Bank()]
         self.cand_en = True
+        self.refresh_en = False
         self.counters = Counters()
 
     def lookup(self, line, room=MAX_CHOSEN):
@@ -147,8 +177,10 @@
         # tag compare and victim
         way = find_hit(entries, tag)
         hit = way is not None
+        refresh = False
         if not hit:
-            way = pick_victim(entries)
+            refresh, r = bank.count_miss(self.refresh_en)
+            way = pick_victim(entries, refresh, r)
             entries[way].valid = True
             entries[way].tag = tag
         update_ages(entries, way)
@@ -167,7 +199,7 @@
         self.counters.hits += int(hit)
         self.counters.candidates += len(candidates)
         self.counters.dropped += dropped
-        return Lookup(line, hit, way, candidates, dropped)
+        return Lookup(line, hit, way, candidates, dropped, refresh)
 
 
 class Prefetcher:
