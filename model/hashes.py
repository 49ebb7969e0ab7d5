LINE_BITS = 40
ZONE_BITS = 34
OFFSET_BITS = 6
TAG_BITS = 26
SET_BITS = 7
LINES_PER_ZONE = 1 << OFFSET_BITS
SLICES = 8
BANKS = 2
SETS = 1 << SET_BITS
CHANNELS = 8


def field(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


# ZONE AND OFFSET

def zone_of(line):
    return field(line, LINE_BITS - 1, OFFSET_BITS)


def offset_of(line):
    return field(line, OFFSET_BITS - 1, 0)


def line_of(zone, offset):
    return (zone << OFFSET_BITS) | offset


# HASHES

def slice_of(zone):
    fold = 0
    for group in range(11):
        fold ^= field(zone, 3 * group + 2, 3 * group)
    return fold ^ field(zone, 33, 33)


def bank_of(zone):
    parity = 0
    for index in range(0, ZONE_BITS, 2):
        parity ^= field(zone, index, index)
    return parity


def set_of(zone):
    return field(zone, 7, 1) ^ field(zone, 14, 8) ^ field(zone, 21, 15) ^ field(zone, 28, 22)


def tag_of(zone):
    return field(zone, 33, 8)


def chan_of(line):
    return field(line, 4, 2) ^ field(line, 7, 5) ^ field(line, 10, 8)


def set_key(zone):
    """Zones with the same key compete for the two ways of one set."""
    return (slice_of(zone), bank_of(zone), set_of(zone))


# ZONE RECOVERY

def zone_from(tag, set_index, bank):
    zone = tag << 8
    low = set_index ^ field(zone, 14, 8) ^ field(zone, 21, 15) ^ field(zone, 28, 22)
    zone |= low << 1

    # bit 0 is the only even bit still free, so it sets the bank parity
    return zone | (bank_of(zone) ^ bank)
