# ============================================================================
# repair.py
# Row filter, spare allocation, repair maps and repair stream
# ============================================================================

from collections import deque
from dataclasses import dataclass, field

SPARES = 4
MAP_ENTRIES = 256
FILTER_ROWS = 4
QUEUE_ROWS = 8

# Longest time the allocator spends on one queued row
SERVICE_CYCLES = 8

VALID = 1 << 30
COMMITTED = 1 << 29
SENT = 1 << 28
ROW_BITS = 0xFFFF


def map_index(sid, bank, spare):
    return (sid & 0x3) << 6 | (bank & 0xF) << 2 | spare & 0x3


def split_index(index):
    return index >> 6 & 0x3, index >> 2 & 0xF, index & 0x3


def stored_entry(entry, polarity=0):
    entry &= 0x7FFFFFFF
    return 1 << 31 | entry ^ 0x7FFFFFFF if polarity else entry


def corrected_entry(stored):
    entry = stored & 0x7FFFFFFF
    return entry ^ 0x7FFFFFFF if stored >> 31 & 1 else entry


def repair_record(lane, index, entry):
    sid, bank, spare = split_index(index)
    return 1 << 31 | (lane & 1) << 24 | sid << 22 | bank << 18 | spare << 16 | entry & ROW_BITS


# ----------------------------------------------------------------------------
# Repair map
# ----------------------------------------------------------------------------

class RepairMap:
    def __init__(self, entries=None):
        self.entries = list(entries) if entries is not None else [0] * MAP_ENTRIES

    def bank_entries(self, sid, bank):
        return [self.entries[map_index(sid, bank, spare)] for spare in range(SPARES)]

    def used(self, sid, bank):
        valid = [spare for spare, entry in enumerate(self.bank_entries(sid, bank)) if entry & VALID]
        return valid[-1] + 1 if valid else 0

    def holds(self, sid, bank, row):
        entries = self.bank_entries(sid, bank)[:self.used(sid, bank)]
        return any(entry & VALID and entry & ROW_BITS == row for entry in entries)

    def commit(self):
        for index, entry in enumerate(self.entries):
            if entry & VALID and not entry & COMMITTED:
                self.entries[index] = entry | COMMITTED

    def discard(self):
        for index, entry in enumerate(self.entries):
            if entry & VALID and not entry & COMMITTED:
                self.entries[index] = 0


# ----------------------------------------------------------------------------
# Allocator
# ----------------------------------------------------------------------------

@dataclass
class Allocation:
    pushed: list = field(default_factory=list)
    allocated: list = field(default_factory=list)
    held: list = field(default_factory=list)
    refused: list = field(default_factory=list)
    may_overflow: bool = False


class Allocator:
    """Row filter and queue in front of the spare allocation of one lane.

    The filter holds the last four rows pushed into the queue, in push
    order; a hit neither pushes nor refreshes it.
    """

    def __init__(self, repair_map, service_cycles=SERVICE_CYCLES):
        self.map = repair_map
        self.service_cycles = service_cycles
        self.recent = deque(maxlen=FILTER_ROWS)
        self.pushes = []

    def take(self, word_index, key):
        if key in self.recent:
            return
        self.recent.append(key)
        self.pushes.append((word_index, key))

    def may_overflow(self):
        """Queue occupancy with every row taking the worst service time.

        Words leave the read pipeline at most one per cycle, so the index of
        a failing word among the compared words is its earliest arrival, and
        earliest arrivals give the fullest queue.
        """
        finish_times = deque()
        busy_until = 0
        for arrival, _ in self.pushes:
            while finish_times and finish_times[0] <= arrival:
                finish_times.popleft()
            if len(finish_times) >= QUEUE_ROWS:
                return True
            busy_until = max(arrival, busy_until) + self.service_cycles
            finish_times.append(busy_until)
        return False

    def drain(self):
        result = Allocation(pushed=[key for _, key in self.pushes], may_overflow=self.may_overflow())
        for _, key in self.pushes:
            sid, bank, row = key
            if self.map.holds(sid, bank, row):
                result.held.append(key)
                continue
            spare = self.map.used(sid, bank)
            if spare >= SPARES:
                result.refused.append(key)
                continue
            self.map.entries[map_index(sid, bank, spare)] = VALID | row
            result.allocated.append((key, spare))
        return result


# ----------------------------------------------------------------------------
# Repair stream
# ----------------------------------------------------------------------------

def stream(maps):
    """Send every committed, unsent entry of both maps and mark it sent."""
    records = set()
    for lane, repair_map in enumerate(maps):
        for index, entry in enumerate(repair_map.entries):
            if entry & VALID and entry & COMMITTED and not entry & SENT:
                records.add(repair_record(lane, index, entry))
                repair_map.entries[index] = entry | SENT
    return records
