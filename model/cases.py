import random
import tempfile
from dataclasses import dataclass
from pathlib import Path

from .hashes import (LINES_PER_ZONE, TAG_BITS, ZONE_BITS, bank_of, line_of, set_key,
                     set_of, slice_of, zone_from, zone_of)
from .slice import STRIDES, Prefetcher

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
LANES = 4
DEMAND_DIGITS = 11
LINE_DIGITS = 10
SPREAD_WINDOW = 32
SPREAD_PEAK_LIMIT = 12


@dataclass
class Demand:
    lane: int
    line: int
    gap: int = 0

    def word(self):
        return (self.gap << 42) | (self.lane << 40) | self.line


@dataclass
class Case:
    name: str
    seed: int
    demands: list
    notes: dict
    free_keys: tuple = ()     # set keys whose demand order may differ between lanes
    spread_from: int = None   # lane demand index where the sustained-rate traffic starts


def interleave(lanes):
    """File order: one demand of each lane in turn, which keeps every lane's own order."""
    demands = []
    for index in range(max(len(lane) for lane in lanes)):
        for lane in lanes:
            if index < len(lane):
                demands.append(lane[index])
    return demands


def random_zone(rng):
    return rng.randrange(1 << 10, (1 << ZONE_BITS) - (1 << 10))


def zone_in(rng, slice_index, bank):
    while True:
        zone = random_zone(rng)
        if slice_of(zone) == slice_index and bank_of(zone) == bank:
            return zone


# SET OWNERSHIP

class Owners:
    """Each set key belongs to one lane, so lookups of a set follow that lane's order."""

    def __init__(self, reserved=()):
        self.owner = {key: -1 for key in reserved}

    def free(self, zones, lane):
        return all(self.owner.get(set_key(zone), lane) == lane for zone in zones)

    def claim(self, zones, lane):
        for zone in zones:
            self.owner[set_key(zone)] = lane


def check_order_free(case):
    lanes_of_key = {}
    for demand in case.demands:
        key = set_key(zone_of(demand.line))
        lanes_of_key.setdefault(key, set()).add(demand.lane)
    for key, lanes in lanes_of_key.items():
        if len(lanes) > 1 and key not in case.free_keys:
            raise ValueError(f"{case.name}: set {key} is used by lanes {sorted(lanes)}")


# LANE TRAFFIC

def stride_lines(start_line, stride, count):
    return [start_line + index * stride for index in range(count)]


class LaneTraffic:
    """Random mix of streams for one lane, taken one demand from each active stream in turn."""

    SEQUENTIAL_STRIDES = [1] * 8 + [-1] * 3 + [2] * 3 + [-2] + list(range(3, 17)) + list(range(-16, -2))

    def __init__(self, rng, owners, lane, active=32, noise_zones=32):
        self.rng = rng
        self.owners = owners
        self.lane = lane
        self.active_target = active
        self.noise_target = noise_zones
        self.noise = []
        self.streams = []
        self.turn = []

    def fresh_zones(self, zones):
        if not self.owners.free(zones, self.lane):
            return False
        self.owners.claim(zones, self.lane)
        return True

    def add(self, lines):
        self.streams.append(list(reversed(lines)))

    # sequential stream, may run on into the next zones
    def add_sequential(self):
        while True:
            stride = self.rng.choice(self.SEQUENTIAL_STRIDES)
            count = min(self.rng.randrange(8, 49), max(6, 3 * LINES_PER_ZONE // abs(stride)))
            start = line_of(random_zone(self.rng), self.rng.randrange(LINES_PER_ZONE))
            lines = stride_lines(start, stride, count)
            if self.fresh_zones({zone_of(line) for line in lines}):
                self.add(lines)
                return

    # one stream per zone, zones 8 KB, 64 KB or 1 MB apart
    def add_spaced(self):
        while True:
            spacing = self.rng.choice([2, 16, 256])
            stride = self.rng.choice([1, 1, 2, -1])
            count = self.rng.randrange(16, 33)
            span = abs(stride) * (count - 1)
            if stride > 0:
                offset = self.rng.randrange(0, LINES_PER_ZONE - span)
            else:
                offset = self.rng.randrange(span, LINES_PER_ZONE)
            base = random_zone(self.rng) & ~(spacing - 1)
            zones = [base + index * spacing for index in range(4)]
            if self.fresh_zones(zones):
                for zone in zones:
                    self.add(stride_lines(line_of(zone, offset), stride, count))
                return

    # short burst at random lines of the lane's noise zones
    def add_noise(self):
        while len(self.noise) < self.noise_target:
            zone = random_zone(self.rng)
            if self.fresh_zones([zone]):
                self.noise.append(zone)
        count = self.rng.randrange(4, 13)
        self.add([line_of(self.rng.choice(self.noise), self.rng.randrange(LINES_PER_ZONE))
                  for _ in range(count)])

    # zone A trained, evicted by B and C of its set, then resumed with a fresh row
    def add_revisit(self):
        while True:
            zone_a = random_zone(self.rng)
            if set_key(zone_a) not in self.owners.owner:
                break
        zone_b, zone_c = same_set(self.rng, zone_a, 2)
        self.owners.claim([zone_a, zone_b, zone_c], self.lane)
        offset = self.rng.randrange(0, 24)
        lines = stride_lines(line_of(zone_a, offset), 1, 10)
        lines += stride_lines(line_of(zone_b, self.rng.randrange(0, 40)), 2, 10)
        lines += stride_lines(line_of(zone_c, self.rng.randrange(30, 64)), -1, 10)
        lines += stride_lines(line_of(zone_a, offset + 10), 1, 20)
        self.add(lines)

    def refill(self):
        while len(self.streams) < self.active_target:
            pick = self.rng.randrange(100)
            if pick < 60:
                self.add_sequential()
            elif pick < 72:
                self.add_spaced()
            elif pick < 87:
                self.add_noise()
            else:
                self.add_revisit()

    # A lane is served in order and a bank starts at most one lookup every two cycles, so a
    # run of demands to one bank holds the whole lane to half rate once that bank has no
    # credits left. The lane therefore takes its streams in turn, as the interleaved misses
    # of many cores arrive from the mesh.
    def next_line(self):
        if not self.turn:
            self.refill()
            self.turn = list(self.streams)
            self.rng.shuffle(self.turn)
        stream = self.turn.pop()
        line = stream.pop()
        if not stream:
            self.streams = [other for other in self.streams if other is not stream]
        return line


def same_set(rng, zone, count):
    zones = []
    while len(zones) < count:
        other = zone_from(rng.getrandbits(TAG_BITS), set_of(zone), bank_of(zone))
        if other != zone and other not in zones and slice_of(other) == slice_of(zone):
            zones.append(other)
    return zones


# CASES

def workload(seed=1, per_lane=6000):
    rng = random.Random(seed)
    owners = Owners()
    traffic = [LaneTraffic(rng, owners, lane) for lane in range(LANES)]
    lanes = [[] for _ in range(LANES)]
    for _ in range(per_lane):
        for lane in range(LANES):
            lanes[lane].append(Demand(lane, traffic[lane].next_line()))
    return Case("workload", seed, interleave(lanes), {}, spread_from=0)


def latency(seed=2):
    rng = random.Random(seed)
    zone = random_zone(rng)
    demands = [Demand(0, line_of(zone, offset), gap=1) for offset in (8, 9, 10)]
    notes = {"timed_demand": 2, "first_prefetch": f"0x{line_of(zone, 11):010x}"}
    return Case("latency", seed, demands, notes)


EDGE_PATTERNS = [
    [15, 31, 47, 63],                # +16 ends on 63
    [48, 32, 16, 0],                 # -16 ends on 0
    [0, 1, 2, 5],                    # 3 prefetched, not accessed: 5 takes no +2
    [10, 11, 13, 12],                # 13 accessed: 12 takes no +1
    [26, 42, 37, 29, 30, 31, 32],    # at 32: +1, +3 and -5 qualify, -5 is not taken
    [26, 29, 34, 33, 32],            # at 32: -1 ahead of +3
]


def strides(seed=3):
    rng = random.Random(seed)
    patterns = []
    for stride in STRIDES:
        start = 0 if stride > 0 else LINES_PER_ZONE - 1
        patterns.append(list(range(start, -1 if stride < 0 else LINES_PER_ZONE, stride)))
    patterns += EDGE_PATTERNS

    # distinct sets, so no zone is evicted
    keys = set()
    zones = []
    while len(zones) < len(patterns):
        zone = random_zone(rng)
        if set_key(zone) not in keys:
            keys.add(set_key(zone))
            zones.append(zone)

    lanes = [[] for _ in range(LANES)]
    for index, (zone, pattern) in enumerate(zip(zones, patterns)):
        lanes[index % LANES].append([line_of(zone, offset) for offset in pattern])
    for lane, streams in enumerate(lanes):
        lane_lines = interleave(streams)
        lanes[lane] = [Demand(lane, line, gap=1) for line in lane_lines]
    demands = interleave(lanes)
    return Case("strides", seed, demands, {})


# offsets without a three-term progression, so no stride qualifies in any order
HOT_OFFSETS = [0, 1, 3, 4, 9, 10, 12, 13, 27, 28, 30, 31, 36, 37, 39, 40]


def hot_zone(seed=4, hot_per_lane=64, mixed_per_lane=320):
    rng = random.Random(seed)
    hot = random_zone(rng)
    owners = Owners(reserved=[set_key(hot)])
    lanes = [[Demand(lane, line_of(hot, rng.choice(HOT_OFFSETS))) for _ in range(hot_per_lane)]
             for lane in range(LANES)]

    # mixed phase on single lanes, one stream each in the other bank of the hot slice
    for lane in range(LANES):
        traffic = LaneTraffic(rng, owners, lane, active=24, noise_zones=8)
        while True:
            neighbour = zone_in(rng, slice_of(hot), 1 - bank_of(hot))
            if traffic.fresh_zones([neighbour]):
                break
        start = rng.randrange(0, 16)
        traffic.add(stride_lines(line_of(neighbour, start), 1, 40))
        lanes[lane] += [Demand(lane, traffic.next_line()) for _ in range(mixed_per_lane)]

    notes = {"hot_zone": f"0x{hot:09x}", "hot_demands_per_lane": hot_per_lane}
    return Case("hot_zone", seed, interleave(lanes), notes, free_keys=(set_key(hot),),
                spread_from=hot_per_lane)


def bank_alternate(seed=5, per_zone=32):
    rng = random.Random(seed)
    slice_index = rng.randrange(8)
    zone_a = zone_in(rng, slice_index, 0)
    zone_b = zone_in(rng, slice_index, 1)
    demands = []
    for index in range(per_zone):
        demands.append(Demand(0, line_of(zone_a, index)))
        demands.append(Demand(0, line_of(zone_b, LINES_PER_ZONE - 1 - index), gap=int(index == 0)))
    notes = {"slice": slice_index, "bank0_zone": f"0x{zone_a:09x}", "bank1_zone": f"0x{zone_b:09x}"}
    return Case("bank_alternate", seed, demands, notes)


CASE_BUILDERS = [workload, latency, strides, hot_zone, bank_alternate]


# FILES

def expected_prefetches(case):
    model = Prefetcher()
    prefetches = []
    for demand in case.demands:
        candidates = [line for line, _ in model.demand(demand.line).candidates]
        if candidates and set_key(zone_of(demand.line)) in case.free_keys:
            raise ValueError(f"{case.name}: demand {demand.line:#012x} of a shared set gives candidates")
        prefetches += candidates
    return sorted(prefetches), model


def pool_spread(case):
    """Per lane: percent of consecutive demands to one slice and bank, and the most demands
    to one slice and bank in any SPREAD_WINDOW consecutive demands."""
    repeats = []
    peaks = []
    for lane in range(LANES):
        lines = [demand.line for demand in case.demands if demand.lane == lane][case.spread_from:]
        pools = [(slice_of(zone_of(line)), bank_of(zone_of(line))) for line in lines]
        if len(pools) < SPREAD_WINDOW:
            raise ValueError(f"{case.name}: lane {lane} has {len(pools)} demands, "
                             f"fewer than {SPREAD_WINDOW}")
        repeat = sum(first == second for first, second in zip(pools, pools[1:]))
        counts = {}
        peak = 0
        for index, pool in enumerate(pools):
            counts[pool] = counts.get(pool, 0) + 1
            if index >= SPREAD_WINDOW:
                counts[pools[index - SPREAD_WINDOW]] -= 1
            peak = max(peak, counts[pool])
        repeats.append(round(100 * repeat / (len(pools) - 1), 1))
        peaks.append(peak)
        if peak > SPREAD_PEAK_LIMIT:
            raise ValueError(f"{case.name}: lane {lane} sends {peak} of {SPREAD_WINDOW} consecutive "
                             f"demands to one slice and bank, at most {SPREAD_PEAK_LIMIT} allowed")
    return repeats, peaks


def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in [len(values)] + values)


def write_case(case, out_dir):
    check_order_free(case)
    prefetches, model = expected_prefetches(case)
    zones = {zone_of(demand.line) for demand in case.demands}
    info = {"demands": len(case.demands), "prefetches": len(prefetches), "zones": len(zones),
            "hits": model.total("hits"), "seed": case.seed}
    info.update(case.notes)
    if case.spread_from is not None:
        repeats, peaks = pool_spread(case)
        info["pool_repeat_percent"] = ",".join(str(value) for value in repeats)
        info["pool_window_peak"] = ",".join(str(value) for value in peaks)

    out_dir = Path(out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    (out_dir / f"{case.name}.dmd.hex").write_text(
        hex_lines([demand.word() for demand in case.demands], DEMAND_DIGITS))
    (out_dir / f"{case.name}.exp.hex").write_text(hex_lines(prefetches, LINE_DIGITS))
    (out_dir / f"{case.name}.info").write_text(
        " ".join(f"{key}={value}" for key, value in info.items()) + "\n")
    return info


def case_files(name):
    return [f"{name}.dmd.hex", f"{name}.exp.hex", f"{name}.info"]


def generate_all(out_dir):
    for builder in CASE_BUILDERS:
        case = builder()
        info = write_case(case, out_dir)
        print(f"{case.name}: {info['demands']} demands, {info['prefetches']} prefetches, "
              f"{info['zones']} zones")
        if "pool_window_peak" in info:
            print(f"  per lane: {info['pool_repeat_percent']} percent repeats of slice and bank, "
                  f"peak {info['pool_window_peak']} in {SPREAD_WINDOW}")
    return 0


def check_all(cases_dir):
    cases_dir = Path(cases_dir)
    passed = 0
    failed = 0
    with tempfile.TemporaryDirectory() as scratch:
        for builder in CASE_BUILDERS:
            case = builder()
            write_case(case, scratch)
            for name in case_files(case.name):
                committed = cases_dir / name
                fresh = Path(scratch) / name
                if committed.is_file() and committed.read_bytes() == fresh.read_bytes():
                    passed += 1
                else:
                    failed += 1
                    print(f"  FAIL {committed} differs from the generator or is missing")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0
