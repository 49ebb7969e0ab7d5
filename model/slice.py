from dataclasses import dataclass

from .hashes import (LINES_PER_ZONE, SETS, SLICES, bank_of, chan_of, line_of, offset_of,
                     set_of, slice_of, tag_of, zone_of)

UNTOUCHED = 0
ACCESSED = 1
PREFETCHED = 2

WAYS = 2
AGE_MAX = 31
MAX_CHOSEN = 2

# +1, -1, +2, -2, ... +16, -16
STRIDES = sorted((k for k in range(-16, 17) if k != 0), key=lambda k: (abs(k), k < 0))


# TAG ENTRIES

@dataclass
class TagEntry:
    valid: bool = False
    age: int = 0
    tag: int = 0

    def word(self):
        return (int(self.valid) << 31) | (self.age << 26) | self.tag


def tag_row_word(entries):
    return (entries[1].word() << 32) | entries[0].word()


def find_hit(entries, tag):
    for way, entry in enumerate(entries):
        if entry.valid and entry.tag == tag:
            return way
    return None


def pick_victim(entries):
    for way, entry in enumerate(entries):
        if not entry.valid:
            return way
    if entries[1].age > entries[0].age:
        return 1
    return 0


def update_ages(entries, used_way):
    for way, entry in enumerate(entries):
        if way == used_way:
            entry.age = 0
        elif entry.valid:
            entry.age = min(entry.age + 1, AGE_MAX)


# MAP ROWS

def empty_row():
    return [UNTOUCHED] * LINES_PER_ZONE


def row_word(row):
    word = 0
    for line, state in enumerate(row):
        word |= state << (2 * line)
    return word


def stride_qualifies(row, offset, stride):
    ahead = offset + stride
    back = offset - stride
    back_two = offset - 2 * stride
    for line in (ahead, back, back_two):
        if line < 0 or line >= LINES_PER_ZONE:
            return False
    return row[back] == ACCESSED and row[back_two] == ACCESSED and row[ahead] == UNTOUCHED


def qualifying_strides(row, offset):
    return [k for k in STRIDES if stride_qualifies(row, offset, k)]


def choose_strides(row, offset, room=MAX_CHOSEN, enabled=True):
    """Return the chosen strides, nearest first, and how many of the nearest two did not fit."""
    if not enabled:
        return [], 0
    nearest = qualifying_strides(row, offset)[:MAX_CHOSEN]
    chosen = nearest[:max(0, min(room, MAX_CHOSEN))]
    return chosen, len(nearest) - len(chosen)


def update_row(row, offset, chosen):
    new_row = list(row)
    new_row[offset] = ACCESSED
    for stride in chosen:
        new_row[offset + stride] = PREFETCHED
    return new_row


# SLICE

@dataclass
class Lookup:
    line: int
    hit: bool
    way: int
    candidates: list          # (line, channel), nearest first
    dropped: int


@dataclass
class Counters:
    lookups: int = 0
    hits: int = 0
    candidates: int = 0
    dropped: int = 0


class Bank:
    def __init__(self):
        self.tags = [[TagEntry() for _ in range(WAYS)] for _ in range(SETS)]
        self.rows = {}

    def row(self, set_index, way):
        return self.rows.get((set_index, way), empty_row())


class Slice:
    def __init__(self, slice_id=0):
        self.slice_id = slice_id
        self.banks = [Bank(), Bank()]
        self.cand_en = True
        self.counters = Counters()

    def lookup(self, line, room=MAX_CHOSEN):
        zone = zone_of(line)
        if slice_of(zone) != self.slice_id:
            raise ValueError(f"line {line:#012x} belongs to slice {slice_of(zone)}, not {self.slice_id}")
        bank = self.banks[bank_of(zone)]
        set_index = set_of(zone)
        tag = tag_of(zone)
        offset = offset_of(line)
        entries = bank.tags[set_index]

        # tag compare and victim
        way = find_hit(entries, tag)
        hit = way is not None
        if not hit:
            way = pick_victim(entries)
            entries[way].valid = True
            entries[way].tag = tag
        update_ages(entries, way)

        # stride tests and row update
        row = bank.row(set_index, way) if hit else empty_row()
        chosen, dropped = choose_strides(row, offset, room, self.cand_en)
        bank.rows[(set_index, way)] = update_row(row, offset, chosen)

        candidates = []
        for stride in chosen:
            candidate = line_of(zone, offset + stride)
            candidates.append((candidate, chan_of(candidate)))

        self.counters.lookups += 1
        self.counters.hits += int(hit)
        self.counters.candidates += len(candidates)
        self.counters.dropped += dropped
        return Lookup(line, hit, way, candidates, dropped)


class Prefetcher:
    """All eight slices; lookups in the order given, which must keep each zone's demand order."""

    def __init__(self):
        self.slices = [Slice(index) for index in range(SLICES)]

    def demand(self, line, room=MAX_CHOSEN):
        return self.slices[slice_of(zone_of(line))].lookup(line, room)

    def total(self, name):
        return sum(getattr(one.counters, name) for one in self.slices)
