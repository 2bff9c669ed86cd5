from collections import deque

LINE_BITS = 42
LINE_MASK = (1 << LINE_BITS) - 1
STREAMS = 12
SLOTS = 8
FILTER_DEPTH = 32
RANGE = 1024

# Slot states
FREE = 0
HELD = 1

# Allocation outcomes
ALLOCATED = "allocated"
REALLOCATED = "reallocated"
RECLAIMED = "reclaimed"
DROP_FILTER = "filter"
DROP_DUPLICATE = "duplicate"
DROP_NO_VICTIM = "no_victim"
DROP_FULL = "full"


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def line_diff(line, other):
    return signed((line - other) & LINE_MASK, LINE_BITS)


class StridePredictor:
    def __init__(self):
        self.reset()

    def reset(self):
        self.entries = [None] * 256

    def train(self, line, pc):
        index = pc & 0xFF
        tag = (pc >> 8) & 0xFF
        entry = self.entries[index]
        if entry is None or entry["tag"] != tag:
            self.entries[index] = {"tag": tag, "last": line, "stride": 0, "conf": 0}
            return None
        delta = line_diff(line, entry["last"])
        if delta == 0:
            return None
        if -1024 <= delta <= 1023:
            candidate = None
            if delta == entry["stride"]:
                entry["conf"] = min(entry["conf"] + 1, 3)
                if entry["conf"] >= 2:
                    candidate = (line + delta) & LINE_MASK
            else:
                entry["stride"] = delta
                entry["conf"] = 0
            entry["last"] = line
            return candidate
        entry["stride"] = 0
        entry["conf"] = 0
        entry["last"] = line
        return None


class MarkovPredictor:
    def __init__(self):
        self.reset()

    def reset(self):
        self.entries = [None] * 2048
        self.previous = None

    @staticmethod
    def tag_of(line):
        return (line >> 11) & ((1 << 23) - 1)

    def predict(self, line):
        entry = self.entries[line & 0x7FF]
        if entry is None or entry["tag"] != self.tag_of(line):
            return None
        best = None
        for number in range(4):
            conf = entry["conf"][number]
            if conf >= 1 and (best is None or conf > entry["conf"][best]):
                best = number
        if best is None:
            return None
        return (line + entry["delta"][best]) & LINE_MASK

    def update(self, line):
        previous = self.previous
        self.previous = line
        if previous is None:
            return
        delta = line_diff(line, previous)
        if delta == 0 or not (-(1 << 23) <= delta < (1 << 23)):
            return
        index = previous & 0x7FF
        tag = self.tag_of(previous)
        entry = self.entries[index]
        if entry is not None and entry["tag"] == tag:
            for number in range(4):
                if entry["conf"][number] >= 1 and entry["delta"][number] == delta:
                    entry["conf"][number] = min(entry["conf"][number] + 1, 3)
                    return
            victim = min(range(4), key=lambda number: (entry["conf"][number], number))
            entry["delta"][victim] = delta
            entry["conf"][victim] = 1
            return
        self.entries[index] = {"tag": tag, "conf": [1, 0, 0, 0], "delta": [delta, 0, 0, 0]}


class RecentFilter:
    def __init__(self):
        self.reset()

    def reset(self):
        self.lines = deque()

    def check_insert(self, line):
        if line in self.lines:
            return False
        if len(self.lines) == FILTER_DEPTH:
            self.lines.popleft()
        self.lines.append(line)
        return True


# A held slot is pending, requested or ready.
class StreamTable:

    def __init__(self, base_reset=None):
        self.base_reset = base_reset
        self.reset()

    def reset(self):
        # None marks a stream that was never allocated. A base register reset to a value makes that
        # stream's range hold lines near it, which base_reset lets the generator compare against.
        self.base = [self.base_reset] * STREAMS
        self.priority = [0] * STREAMS
        self.pointer = 0
        self.state = [[FREE] * SLOTS for _ in range(STREAMS)]
        self.offset = [[0] * SLOTS for _ in range(STREAMS)]

    def slot_line(self, stream, slot):
        return (self.base[stream] + self.offset[stream][slot]) & LINE_MASK

    def find(self, line):
        for stream in range(STREAMS):
            for slot in range(SLOTS):
                if self.state[stream][slot] == HELD and self.slot_line(stream, slot) == line:
                    return stream, slot
        return None

    def in_range(self, stream, line):
        return self.base[stream] is not None and ((line - self.base[stream]) & LINE_MASK) < RANGE

    def allocate(self, line, looked_up=()):
        """Returns (outcome, stream, slot, freed lines). looked_up holds the lines of lookups in LK2."""
        if self.find(line) is not None:
            return DROP_DUPLICATE, None, None, []
        holders = [stream for stream in range(STREAMS) if self.in_range(stream, line)]
        for stream in holders:
            for slot in range(SLOTS):
                if self.state[stream][slot] == FREE:
                    self.state[stream][slot] = HELD
                    self.offset[stream][slot] = (line - self.base[stream]) & LINE_MASK
                    return ALLOCATED, stream, slot, []

        # Locks last a few cycles, and the untimed model has none at allocation. Held slots count as ready,
        # so every stream in range is full. Step 3 passes over a full stream only for a lookup in LK2 that
        # names one of its lines, and lookups elsewhere in its region do not count.
        if holders:
            reclaimable = [stream for stream in holders
                           if not any(self.state[stream][slot] == HELD and self.slot_line(stream, slot) in looked_up
                                      for slot in range(SLOTS))]
            if not reclaimable:
                return DROP_FULL, None, None, []
            victim = reclaimable[0]
            outcome = RECLAIMED
        else:
            # Equal counters go to the first stream from the pointer on.
            victim = min(range(STREAMS),
                         key=lambda stream: (self.priority[stream], (stream - self.pointer) % STREAMS))
            outcome = REALLOCATED
        self.pointer = (victim + 1) % STREAMS
        freed = [self.slot_line(victim, slot) for slot in range(SLOTS) if self.state[victim][slot] == HELD]
        self.base[victim] = line
        self.state[victim] = [HELD] + [FREE] * (SLOTS - 1)
        self.offset[victim] = [0] * SLOTS
        for stream in range(STREAMS):
            if stream == victim:
                self.priority[stream] = 4
            else:
                self.priority[stream] = max(self.priority[stream] - 1, 0)
        return outcome, victim, 0, freed

    def consume(self, stream, slot, hits):
        self.state[stream][slot] = FREE
        self.priority[stream] = min(self.priority[stream] + hits, 15)

    def invalidate(self, line):
        found = self.find(line)
        if found is None:
            return False
        self.state[found[0]][found[1]] = FREE
        return True

    def held_lines(self):
        return [self.slot_line(stream, slot) for stream in range(STREAMS) for slot in range(SLOTS)
                if self.state[stream][slot] == HELD]


# The engine is untimed. Misses are taken in the order they are accepted, which is what the forwarding
# between back-to-back misses gives. A lookup sees every held line as ready, as the engine does once
# its fills have landed and the lookups are spaced so that the hit queue never runs out of credits.
class Engine:

    def __init__(self, base_reset=None, filter_kept=False):
        self.stride = StridePredictor()
        self.markov = MarkovPredictor()
        self.filter = RecentFilter()
        self.filter_kept = filter_kept
        self.table = StreamTable(base_reset)
        self.ctrl = 0x7
        self.requests = []      # (miss number, position, stream, line) in issue order
        self.deliveries = []    # lines in delivery order
        self.responses = []     # (hit lane 0, hit lane 1) for each lookup
        self.misses = 0
        self.counters = {"HIT_COUNT": 0, "TRAIN_COUNT": 0, "ISSUE_COUNT": 0, "CAND_DROP": 0,
                         "INVAL_HIT": 0}
        self.equal_drops = 0
        self.outcomes = []      # (miss number, position, line, outcome)

    def reset(self):
        self.stride.reset()
        self.markov.reset()
        if not self.filter_kept:
            self.filter.reset()
        self.table.reset()
        self.ctrl = 0x7
        for name in self.counters:
            self.counters[name] = 0
        self.equal_drops = 0

    def candidates(self, line, pc):
        # The Markov entry of the line is read before this miss updates the entry of the previous one,
        # as T1 reads the tables and T4 writes them.
        stride = self.stride.train(line, pc)
        markov = self.markov.predict(line)
        self.markov.update(line)
        found = []
        if stride is not None and self.ctrl & 1:
            found.append(stride)
        if markov is not None and self.ctrl & 2:
            if found and found[0] == markov:
                self.equal_drops += 1
            else:
                found.append(markov)
        return found

    def miss(self, line, pc):
        number = self.misses
        self.misses += 1
        self.counters["TRAIN_COUNT"] += 1
        results = []
        for position, candidate in enumerate(self.candidates(line, pc)):
            if not self.filter.check_insert(candidate):
                outcome = DROP_FILTER
                stream = None
            else:
                outcome, stream, _, _ = self.table.allocate(candidate)
            if outcome in (ALLOCATED, REALLOCATED, RECLAIMED):
                self.requests.append((number, position, stream, candidate))
                self.counters["ISSUE_COUNT"] += 1
            else:
                self.counters["CAND_DROP"] += 1
            self.outcomes.append((number, position, candidate, outcome))
            results.append((position, candidate, outcome, stream))
        return results

    def lookup(self, line0, valid0, line1, valid1):
        enabled = bool(self.ctrl & 4)
        slot0 = self.table.find(line0) if valid0 and enabled else None
        slot1 = self.table.find(line1) if valid1 and enabled else None
        if slot0 is not None and slot0 == slot1:
            # both lanes answered hit, so the stream counts two hits
            self.table.consume(slot0[0], slot0[1], 2)
            self.deliveries.append(line0)
        else:
            for found, line in ((slot0, line0), (slot1, line1)):
                if found is not None:
                    self.table.consume(found[0], found[1], 1)
                    self.deliveries.append(line)
        hits = (slot0 is not None, slot1 is not None)
        self.counters["HIT_COUNT"] += hits[0] + hits[1]
        self.responses.append(hits)
        return hits

    def invalidate(self, line):
        if self.table.invalidate(line):
            self.counters["INVAL_HIT"] += 1
