import random

from . import cases, channel
from .hashes import (bank_of, chan_of, line_of, set_of, slice_of, tag_of, zone_from,
                     zone_of)
from .slice import (ACCESSED, PREFETCHED, STRIDES, UNTOUCHED, Slice, TagEntry,
                    choose_strides, empty_row, pick_victim, qualifying_strides,
                    row_word, tag_row_word, update_ages, update_row)


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.group_name = None
        self.group_passed = 0
        self.group_failed = 0

    def group(self, name):
        self.close()
        self.group_name = name
        self.group_passed = 0
        self.group_failed = 0

    def close(self):
        if self.group_name is not None:
            print(f"{self.group_name}: {self.group_passed} passed, {self.group_failed} failed")
            self.group_name = None

    def equal(self, label, got, expected):
        if got == expected:
            self.passed += 1
            self.group_passed += 1
        else:
            self.failed += 1
            self.group_failed += 1
            print(f"  FAIL {label}: got {got!r}, expected {expected!r}")


def row_with(accessed=(), prefetched=()):
    row = empty_row()
    for line in accessed:
        row[line] = ACCESSED
    for line in prefetched:
        row[line] = PREFETCHED
    return row


def same_set_zones(zone, count, rng):
    """Other zones with the slice, bank and set of zone."""
    zones = []
    while len(zones) < count:
        other = zone_from(rng.getrandbits(26), set_of(zone), bank_of(zone))
        if other != zone and other not in zones and slice_of(other) == slice_of(zone):
            zones.append(other)
    return zones


# HASHES

def check_hashes(checker):
    checker.group("hashes")

    # zone 1: group 0 = 001, bit 0 even, set bits 7:1 = 0
    checker.equal("zone of line 0x40", zone_of(0x40), 1)
    checker.equal("slice of zone 1", slice_of(1), 1)
    checker.equal("bank of zone 1", bank_of(1), 1)
    checker.equal("set of zone 1", set_of(1), 0)
    checker.equal("tag of zone 1", tag_of(1), 0)

    # zone bit 33 alone: groups 0..10 are 0, bit 33 flips slice bit 0, odd so no bank
    top = 1 << 33
    checker.equal("zone of line 1<<39", zone_of(1 << 39), top)
    checker.equal("slice of zone 1<<33", slice_of(top), 1)
    checker.equal("bank of zone 1<<33", bank_of(top), 0)
    checker.equal("set of zone 1<<33", set_of(top), 0)
    checker.equal("tag of zone 1<<33", tag_of(top), 0x2000000)

    # all ones: 11 groups of 111 fold to 111, bit 33 gives 110; 17 even bits; 4 equal set terms
    ones = (1 << 34) - 1
    checker.equal("slice of all ones", slice_of(ones), 6)
    checker.equal("bank of all ones", bank_of(ones), 1)
    checker.equal("set of all ones", set_of(ones), 0)
    checker.equal("tag of all ones", tag_of(ones), 0x3FFFFFF)

    # zone 0x100: bit 8 is bit 2 of group 2, even, zone[14:8] = 1
    checker.equal("slice of zone 0x100", slice_of(0x100), 4)
    checker.equal("bank of zone 0x100", bank_of(0x100), 1)
    checker.equal("set of zone 0x100", set_of(0x100), 1)
    checker.equal("tag of zone 0x100", tag_of(0x100), 1)

    # zone 0x155: groups 101, 010, 101 fold to 010; five even bits; 0x2A ^ 1
    checker.equal("slice of zone 0x155", slice_of(0x155), 2)
    checker.equal("bank of zone 0x155", bank_of(0x155), 1)
    checker.equal("set of zone 0x155", set_of(0x155), 0x2B)

    # channel: line[4:2] ^ line[7:5] ^ line[10:8]
    checker.equal("chan of 0x40", chan_of(0x40), 2)
    checker.equal("chan of 0x402c", chan_of(0x402C), 2)
    checker.equal("chan of 0x7ff", chan_of(0x7FF), 7)
    checker.equal("chan of 0x700", chan_of(0x700), 7)
    checker.equal("chan of 0x6e0", chan_of(0x6E0), 1)
    checker.equal("chan of 0x1c", chan_of(0x1C), 7)
    checker.equal("chan of 1<<11", chan_of(1 << 11), 0)

    # zone recovery
    checker.equal("zone from tag 0, set 0, bank 1", zone_from(0, 0, 1), 1)
    checker.equal("zone from tag 1, set 0x2b, bank 1", zone_from(1, 0x2B, 1), 0x155)
    rng = random.Random(7)
    mismatches = 0
    for _ in range(20000):
        zone = rng.getrandbits(34)
        if zone_from(tag_of(zone), set_of(zone), bank_of(zone)) != zone:
            mismatches += 1
    checker.equal("zone recovered for 20000 random zones", mismatches, 0)


# STRIDES

def check_strides(checker):
    checker.group("strides")

    checker.equal("choice order", STRIDES[:6], [1, -1, 2, -2, 3, -3])
    checker.equal("stride count", len(STRIDES), 32)

    # plain +1
    checker.equal("t=32 after 30, 31", qualifying_strides(row_with([30, 31]), 32), [1])

    # near offset 0
    checker.equal("t=1 after 3, 2", qualifying_strides(row_with([2, 3]), 1), [-1])
    checker.equal("t=0 after 2, 1", qualifying_strides(row_with([1, 2]), 0), [])
    checker.equal("t=2 after 0, 1 (t-2k < 0 for k=2)", qualifying_strides(row_with([0, 1]), 2), [1])
    checker.equal("t=1 after 0", qualifying_strides(row_with([0]), 1), [])

    # near offset 63
    checker.equal("t=62 after 60, 61", qualifying_strides(row_with([60, 61]), 62), [1])
    checker.equal("t=63 after 61, 62", qualifying_strides(row_with([61, 62]), 63), [])

    # k = +16 and -16 at the zone edges
    checker.equal("t=32 after 0, 16", qualifying_strides(row_with([0, 16]), 32), [16])
    checker.equal("t=47 after 15, 31", qualifying_strides(row_with([15, 31]), 47), [16])
    checker.equal("t=48 after 16, 32", qualifying_strides(row_with([16, 32]), 48), [])
    checker.equal("t=31 after 63, 47", qualifying_strides(row_with([47, 63]), 31), [-16])
    checker.equal("t=16 after 48, 32", qualifying_strides(row_with([32, 48]), 16), [-16])
    checker.equal("t=15 after 47, 31", qualifying_strides(row_with([31, 47]), 15), [])
    checker.equal("k=17 is not tested", qualifying_strides(row_with([0, 17]), 34), [])

    # prefetched or accessed lines
    checker.equal("t-k prefetched, not accessed",
                  qualifying_strides(row_with([30], [31]), 32), [])
    checker.equal("t-2k prefetched, not accessed",
                  qualifying_strides(row_with([31], [30]), 32), [])
    checker.equal("t+k accessed", qualifying_strides(row_with([30, 31, 33]), 32), [])
    checker.equal("t+k prefetched", qualifying_strides(row_with([30, 31], [33]), 32), [])
    checker.equal("own line state ignored", qualifying_strides(row_with([30, 31], [32]), 32), [1])

    # three qualify: +1 (31, 30), +3 (29, 26), -5 (37, 42); nothing else has two accessed lines
    three = row_with([26, 29, 30, 31, 37, 42])
    checker.equal("three qualify", qualifying_strides(three, 32), [1, 3, -5])
    checker.equal("nearest two chosen", choose_strides(three, 32), ([1, 3], 0))
    checker.equal("room 1", choose_strides(three, 32, room=1), ([1], 1))
    checker.equal("room 0", choose_strides(three, 32, room=0), ([], 2))
    checker.equal("candidates disabled", choose_strides(three, 32, enabled=False), ([], 0))

    # -1 (33, 34) ranks ahead of +3 (29, 26) by distance
    checker.equal("nearest first across signs",
                  choose_strides(row_with([26, 29, 33, 34]), 32), ([-1, 3], 0))

    # a single qualifying stride leaves no drop with room 1
    checker.equal("one qualifies, room 1", choose_strides(row_with([30, 31]), 32, room=1), ([1], 0))

    # row update: own line accessed even if prefetched, chosen lines prefetched, the rest kept
    updated = update_row(row_with([26, 29, 30, 31, 37, 42], [32]), 32, [1, 3])
    checker.equal("own line accessed", updated[32], ACCESSED)
    checker.equal("chosen +1 prefetched", updated[33], PREFETCHED)
    checker.equal("chosen +3 prefetched", updated[35], PREFETCHED)
    checker.equal("not chosen -5 untouched", updated[27], UNTOUCHED)
    checker.equal("row word bit pairs", row_word(row_with([0], [63])), (2 << 126) | 1)


# TAGS

def check_tags(checker):
    checker.group("tags")

    def entries(valid0, age0, valid1, age1):
        return [TagEntry(valid0, age0, 0), TagEntry(valid1, age1, 0)]

    checker.equal("both invalid: way 0", pick_victim(entries(False, 0, False, 0)), 0)
    checker.equal("way 0 invalid: way 0", pick_victim(entries(False, 5, True, 0)), 0)
    checker.equal("way 1 invalid: way 1", pick_victim(entries(True, 0, False, 9)), 1)
    checker.equal("older way 1", pick_victim(entries(True, 3, True, 4)), 1)
    checker.equal("older way 0", pick_victim(entries(True, 4, True, 3)), 0)
    checker.equal("tie: way 0", pick_victim(entries(True, 7, True, 7)), 0)

    ways = entries(True, 30, True, 4)
    update_ages(ways, 1)
    checker.equal("age increments, used way 0", (ways[0].age, ways[1].age), (31, 0))
    update_ages(ways, 1)
    checker.equal("age saturates at 31", ways[0].age, 31)
    ways = entries(True, 2, False, 6)
    update_ages(ways, 0)
    checker.equal("invalid way keeps age", (ways[0].age, ways[1].age), (0, 6))

    checker.equal("entry word", TagEntry(True, 31, 0x3FFFFFF).word(), 0xFFFFFFFF)
    checker.equal("entry word age 1", TagEntry(True, 1, 0).word(), 0x84000000)
    checker.equal("tag row word", tag_row_word([TagEntry(True, 0, 5), TagEntry(False, 2, 0)]),
                  (0x08000000 << 32) | 0x80000005)


# SLICE LOOKUPS

def check_slice(checker):
    checker.group("slice")

    # zone 1 lies in slice 1; lines 0x40..0x5f have line[7:5] = 2, line[4:2] = offset >> 2
    one = Slice(1)
    results = [one.lookup(line_of(1, t)) for t in range(6)]
    checker.equal("first lookup misses", results[0].hit, False)
    checker.equal("second lookup hits", results[1].hit, True)
    checker.equal("t=0, 1 no candidates", results[0].candidates + results[1].candidates, [])
    checker.equal("t=2 gives 3", results[2].candidates, [(0x43, 2)])
    checker.equal("t=3 gives 4", results[3].candidates, [(0x44, 3)])
    checker.equal("t=4 gives 5, 6", results[4].candidates, [(0x45, 3), (0x46, 3)])
    checker.equal("t=5 gives 7", results[5].candidates, [(0x47, 3)])
    checker.equal("counters", (one.counters.lookups, one.counters.hits, one.counters.candidates),
                  (6, 5, 5))
    checker.equal("wrong slice refused", raises(lambda: one.lookup(line_of(0x100, 0))), True)

    # room 1 at t=4: 6 stays untouched, so t=5 takes +1 to 6 as well as +2 to 7
    one = Slice(1)
    for t in range(4):
        one.lookup(line_of(1, t))
    narrow = one.lookup(line_of(1, 4), room=1)
    checker.equal("room 1 keeps nearest", (narrow.candidates, narrow.dropped), ([(0x45, 3)], 1))
    checker.equal("dropped counted", one.counters.dropped, 1)
    checker.equal("dropped line untouched", [c for c, _ in one.lookup(line_of(1, 5)).candidates],
                  [0x46, 0x47])

    # candidates disabled: history is kept, so enabling again finds the stride at once
    one = Slice(1)
    one.cand_en = False
    quiet = [one.lookup(line_of(1, t)).candidates for t in (10, 11, 12)]
    checker.equal("cand_en 0 gives none", quiet, [[], [], []])
    one.cand_en = True
    checker.equal("cand_en 1 after history", one.lookup(line_of(1, 13)).candidates, [(0x4E, 1)])

    # three zones of one set: C evicts A, B hits, then A evicts C and starts a fresh row
    rng = random.Random(3)
    zone_a = 0x155
    zone_b, zone_c = same_set_zones(zone_a, 2, rng)
    part = Slice(slice_of(zone_a))
    part.lookup(line_of(zone_a, 0))
    part.lookup(line_of(zone_a, 1))
    b_first = part.lookup(line_of(zone_b, 40))
    c_first = part.lookup(line_of(zone_c, 50))
    checker.equal("A way 0, B way 1", b_first.way, 1)
    checker.equal("C evicts A (older) in way 0", (c_first.hit, c_first.way), (False, 0))
    checker.equal("B still hits", part.lookup(line_of(zone_b, 41)).hit, True)
    a_again = part.lookup(line_of(zone_a, 2))
    checker.equal("A misses, evicts C in way 0", (a_again.hit, a_again.way), (False, 0))
    checker.equal("A row is fresh", a_again.candidates, [])
    checker.equal("B hit after A", part.lookup(line_of(zone_b, 42)).candidates,
                  [(line_of(zone_b, 43), chan_of(line_of(zone_b, 43)))])


def raises(action):
    try:
        action()
    except ValueError:
        return True
    return False


# CHANNEL PORTS

def check_channel(checker):
    checker.group("channel")

    checker.equal("reset cfg", channel.cfg_fields(channel.CFG_RESET), (0, 8, 12))
    checker.equal("steer", channel.steer(0x7FF), 7)

    # limit 0 closes the port
    issues, port = channel.issue_pattern(channel.CFG_RESET, [4, 0, 0, 0], [0] * 4, [0] * 4)
    checker.equal("limit 0 issues none", issues, [])

    # limit 2, no credits: two issues then stop
    cfg = channel.cfg_word(2, 8, 12)
    issues, port = channel.issue_pattern(cfg, [5, 0, 0, 0, 0], [0] * 5, [0] * 5)
    checker.equal("limit 2 issues two", issues, [0, 1])
    checker.equal("outstanding 2", port.outstanding, 2)

    # a credit in cycle 3 frees one slot for cycle 4
    issues, port = channel.issue_pattern(cfg, [5, 0, 0, 0, 0, 0], [0, 0, 0, 1, 0, 0], [0] * 6)
    checker.equal("credit reopens", issues, [0, 1, 4])

    # issue and credit in one cycle keep the count
    checker.equal("issue with credit", channel.next_outstanding(1, True, True), (1, False))
    checker.equal("credit at 0", channel.next_outstanding(0, False, True), (0, True))
    checker.equal("credit at 0 with issue", channel.next_outstanding(0, True, True), (1, True))

    # sticky error, write 1 to clear
    port = channel.ChannelPort(cfg)
    port.step(False, True, 0)
    port.step(False, False, 0)
    checker.equal("sticky error", port.read_stat(), 0x100)
    port.write_stat(0x000)
    checker.equal("write 0 keeps error", port.read_stat(), 0x100)
    port.write_stat(0x100)
    checker.equal("write 1 clears", port.read_stat(), 0)

    # lowering the limit pauses, raising it resumes
    port = channel.ChannelPort(channel.cfg_word(4, 8, 12))
    for _ in range(3):
        port.step(True, False, 0)
    port.write_cfg(channel.cfg_word(1, 8, 12))
    checker.equal("limit below outstanding pauses", port.step(True, True, 0), False)
    checker.equal("still above new limit", port.outstanding, 2)
    port.write_cfg(channel.cfg_word(4, 8, 12))
    checker.equal("limit raised resumes", port.step(True, False, 0), True)

    # throttle: low 4, high 6
    cfg = channel.cfg_word(63, 4, 6)
    for occ, expected in ((3, [0, 1, 2, 3, 4, 5]), (4, [0, 2, 4]), (6, [0, 2, 4]), (7, [])):
        issues, _ = channel.issue_pattern(cfg, [6, 0, 0, 0, 0, 0], [0] * 6, [occ] * 6)
        checker.equal(f"throttle occ {occ}", issues, expected)
    checker.equal("between marks after idle", channel.throttle_allows(5, 4, 6, False), True)
    checker.equal("between marks after issue", channel.throttle_allows(5, 4, 6, True), False)


# DEMAND SPREAD

def spread_case(lane_zones):
    demands = [cases.Demand(lane, line_of(zone, 0)) for lane in range(cases.LANES) for zone in lane_zones]
    return cases.Case("spread", 0, demands, {}, spread_from=0)


def check_spread(checker):
    checker.group("spread")

    # one zone in each of the 16 slice and bank pairs, taken in turn: each pair twice in 32
    zones = {}
    zone = 0
    while len(zones) < 16:
        zones.setdefault((slice_of(zone), bank_of(zone)), zone)
        zone += 1
    spread = list(zones.values())
    checker.equal("pools in turn", cases.pool_spread(spread_case([spread[i % 16] for i in range(64)])),
                  ([0.0] * 4, [2] * 4))

    # 12 repeats of one pool at the start: 11 of 63 pairs repeat, 12 in a window is allowed
    lane = [spread[0]] * 12 + [spread[1 + i % 15] for i in range(52)]
    checker.equal("12 of 32 allowed", cases.pool_spread(spread_case(lane)), ([17.5] * 4, [12] * 4))
    lane = [spread[0]] * 13 + [spread[1 + i % 15] for i in range(51)]
    checker.equal("13 of 32 refused", raises(lambda: cases.pool_spread(spread_case(lane))), True)
    checker.equal("short lane refused", raises(lambda: cases.pool_spread(spread_case(spread))), True)


def run():
    checker = Checker()
    check_hashes(checker)
    check_strides(checker)
    check_tags(checker)
    check_slice(checker)
    check_channel(checker)
    check_spread(checker)
    checker.close()
    print(f"{checker.passed} passed, {checker.failed} failed")
    return 1 if checker.failed else 0
