MARKER = 0xB5A3C01E
IDLE = 0x1D1E_0000
FLAG = 1 << 32

KIND_ACTIVATION = 0
KIND_FAIL = 1
KIND_REFRESH = 2
KIND_CONFIG = 3

REG_SELECT = 0
REG_MASK = 1
REG_THRESH = 2

SELECT_IDENTITY = 0x98_7654_3210
THRESH_RESET = 0xFFFF
ROWS = 1024
BANKS = 8
LANES = 4

SEARCH = "search"
PROVISIONAL = "provisional"
CONFIRMED = "confirmed"


# FIELDS AND LANE WORDS

def field(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def split_lanes(record):
    return [field(record, 32 * lane + 31, 32 * lane) for lane in range(LANES)]


def join_lanes(words):
    record = 0
    for lane, word in enumerate(words):
        record |= (word & 0xFFFF_FFFF) << (32 * lane)
    return record


def marker_words():
    return [FLAG | MARKER] * LANES


def idle_words(code=IDLE):
    return [FLAG | code] * LANES


def tag_check(ident, bank, row):
    spread = (ident * 0x9E37) & 0xFFFF
    return (((bank << 10) | row) ^ spread ^ 0xA5C3) & 0xFFFF


def fail_tag(ident, bank, row):
    return ((ident & 0xFFFF) << 16) | tag_check(ident & 0xFFFF, bank, row)


# RECORD BUILDERS

def activation(bank, row, filler=0):
    record = filler & ~((1 << 15) - 1)
    return record | (row << 5) | (bank << 2) | KIND_ACTIVATION


def fail_capture(bank, row, ident, filler=0):
    keep = ~(((1 << 15) - 1) | (0xFFFF_FFFF << 32))
    record = filler & keep
    record |= fail_tag(ident, bank, row) << 32
    return record | (row << 5) | (bank << 2) | KIND_FAIL


def refresh(mask, filler=0):
    record = filler & ~((0xFF << 16) | 3)
    return record | (mask << 16) | KIND_REFRESH


def configuration(bank, select, data, status=False, ident=0, filler=0):
    keep = ((1 << 64) - 1) & ~((1 << 9) - 1) & ~(0xFFFF << 16)
    record = filler & keep
    record |= (data & ((1 << 64) - 1)) << 64
    record |= (ident & 0xFFFF) << 16
    record |= int(status) << 8
    return record | (select << 5) | (bank << 2) | KIND_CONFIG


# SCRAMBLER

def scramble(row, select, mask):
    physical = 0
    for bit in range(10):
        source = field(select, 4 * bit + 3, 4 * bit)
        value = 0 if source > 9 else (row >> source) & 1
        physical |= value << bit
    return physical ^ (mask & 0x3FF)


# RESULT RECORDS

def correlation_record(bank, row, physical, flags, tag, counts):
    record = 1 | (bank << 2) | (row << 5) | (physical << 15) | (flags << 25)
    record |= tag << 32
    for place, count in enumerate(counts):
        record |= count << (64 + 16 * place)
    return record


def status_record(bank, echo, overflow, lock_losses, dropped):
    record = 2 | (bank << 2) | (echo << 16)
    for lane, count in enumerate(overflow):
        record |= count << (32 + 8 * lane)
    return record | (lock_losses << 64) | (dropped << 72)


class Result:
    def __init__(self, kind, value, ident, source):
        self.kind = kind
        self.value = value
        self.ident = ident
        self.source = source

    def __repr__(self):
        return f"Result({self.kind}, id={self.ident}, {self.value:032x})"


# BLOCK MODEL

class RhaModel:
    """Record-level model of the block: lanes arrive already deskewed, one slot at a time."""

    def __init__(self):
        self.reset_core()

    def reset_core(self):
        self.counters = [[0] * ROWS for _ in range(BANKS)]
        self.select = [SELECT_IDENTITY] * BANKS
        self.mask = [0] * BANKS
        self.thresh = [THRESH_RESET] * BANKS
        self.overflow = [0] * LANES
        self.lock_losses = 0
        self.dropped = 0
        self.state = SEARCH

    # STATUS COUNTERS

    def count_overflow(self, lane, events=1):
        self.overflow[lane] = min(0xFF, self.overflow[lane] + events)

    def count_drop(self, records=1):
        self.dropped = min(0xFFFF, self.dropped + records)

    def lose_lock(self):
        if self.state != SEARCH:
            self.lock_losses = min(0xFF, self.lock_losses + 1)
        self.state = SEARCH

    # LANE SLOTS

    def slot(self, words):
        """Take one word from each lane and return the result records it produces."""
        flags = [(word >> 32) & 1 for word in words]
        data = [word & 0xFFFF_FFFF for word in words]

        if len(set(flags)) > 1:
            self.lose_lock()
            return []

        if flags[0]:
            markers = [value == MARKER for value in data]
            if all(markers):
                if self.state == SEARCH:
                    self.state = PROVISIONAL
                else:
                    self.state = CONFIRMED
            elif any(markers):
                self.lose_lock()
            return []

        if self.state != CONFIRMED:
            return []
        return self.record(join_lanes(data))

    # RECORDS

    def physical_row(self, bank, row):
        return scramble(row, self.select[bank], self.mask[bank])

    def record(self, record):
        kind = field(record, 1, 0)
        bank = field(record, 4, 2)
        row = field(record, 14, 5)

        if kind == KIND_ACTIVATION:
            physical = self.physical_row(bank, row)
            self.counters[bank][physical] = min(0xFFFF, self.counters[bank][physical] + 1)
            return []

        if kind == KIND_FAIL:
            return self.fail(record, bank, row)

        if kind == KIND_REFRESH:
            mask = field(record, 23, 16)
            for target in range(BANKS):
                if mask >> target & 1:
                    self.counters[target] = [0] * ROWS
            return []

        return self.configure(record, bank)

    def neighbor_counts(self, bank, physical):
        counts = []
        for distance in (-2, -1, 1, 2):
            neighbor = physical + distance
            inside = 0 <= neighbor < ROWS
            counts.append(self.counters[bank][neighbor] if inside else 0)
        return counts

    def fail(self, record, bank, row):
        physical = self.physical_row(bank, row)
        counts = self.neighbor_counts(bank, physical)
        flags = 0
        for place, count in enumerate(counts):
            if count > self.thresh[bank]:
                flags |= 1 << place
        if not flags:
            return []
        tag = field(record, 63, 32)
        value = correlation_record(bank, row, physical, flags, tag, counts)
        return [Result("correlation", value, tag >> 16, record)]

    def configure(self, record, bank):
        select = field(record, 7, 5)
        data = field(record, 127, 64)
        if select == REG_SELECT:
            self.select[bank] = data & ((1 << 40) - 1)
        elif select == REG_MASK:
            self.mask[bank] = data & 0x3FF
        elif select == REG_THRESH:
            self.thresh[bank] = data & 0xFFFF

        if not field(record, 8, 8):
            return []
        echo = field(record, 31, 16)
        value = status_record(bank, echo, self.overflow, self.lock_losses, self.dropped)
        return [Result("status", value, echo, record)]

    # STREAMS

    def run(self, slots):
        results = []
        for words in slots:
            results.extend(self.slot(words))
        return results
