# ============================================================================
# readpath.py
# Pseudo-channel memory, read compare, fail log and pin counts
# ============================================================================

from collections import deque
from dataclasses import dataclass

from .background import PINS, BEATS, background, pin_mask, split_address

FAULT_END = 0
FAULT_CELL = 1
FAULT_ROW = 2
FAULT_PIN = 3
FAULT_LOST_READ = 4

LOG_RECORDS = 512
COUNT_MAX = 0xFFFF
ROW_MASK = 0xFFFFFC0


@dataclass(frozen=True)
class Fault:
    kind: int
    lane: int
    address: int = 0
    bit: int = 0
    value: int = 0

    def word(self):
        return (self.kind & 0xF) << 44 | (self.lane & 0xF) << 40 | (self.address & 0xFFFFFFF) << 12 \
            | (self.bit & 0xFF) << 4 | self.value & 0xF

    @classmethod
    def from_word(cls, word):
        return cls(kind=word >> 44 & 0xF, lane=word >> 40 & 0xF, address=word >> 12 & 0xFFFFFFF,
                   bit=word >> 4 & 0xFF, value=word & 0xF)


# ----------------------------------------------------------------------------
# HBM pseudo-channel
# ----------------------------------------------------------------------------

class PseudoChannel:
    """Sparse word store; unwritten words read as zero, faults override reads."""

    def __init__(self, faults=()):
        self.words = {}
        self.faults = [f for f in faults if f.kind in (FAULT_CELL, FAULT_ROW, FAULT_PIN)]
        self.lost_reads = {f.address for f in faults if f.kind == FAULT_LOST_READ}
        self.reads = 0
        self.lost = 0

    def write(self, address, data):
        self.words[address] = data

    def _force(self, data, bit, value):
        return data | 1 << bit if value & 1 else data & ~(1 << bit)

    def read(self, address):
        data = self.words.get(address, 0)
        for fault in self.faults:
            if fault.kind == FAULT_CELL and fault.address == address:
                data = self._force(data, fault.bit, fault.value)
            elif fault.kind == FAULT_ROW and fault.address & ROW_MASK == address & ROW_MASK:
                data = self._force(data, fault.bit, fault.value)
            elif fault.kind == FAULT_PIN:
                for beat in range(BEATS):
                    data = self._force(data, PINS * beat + fault.bit, fault.value)
        return data

    def issue_read(self, address):
        """Return the word the PHY sends back, or None for a lost read."""
        number = self.reads
        self.reads += 1
        if number in self.lost_reads:
            self.lost += 1
            return None
        return self.read(address)


# ----------------------------------------------------------------------------
# Read checker and fail logger
# ----------------------------------------------------------------------------

def make_tag(address, code, polarity):
    return (polarity & 1) << 31 | (code & 0x7) << 28 | address & 0xFFFFFFF


def split_tag(tag):
    return tag & 0xFFFFFFF, tag >> 28 & 0x7, tag >> 31 & 1


class ReadPath:
    def __init__(self, seed, tsv_threshold):
        self.seed = seed
        self.tsv_threshold = tsv_threshold
        self.tags = deque()
        self.compared = 0
        self.failing = 0
        self.unlogged = 0
        self.untagged = 0
        self.records = []
        self.pin_counts = [0] * PINS
        self.pin_mask = 0
        self.tsv_flags = 0
        self.failing_words = []
        self._expected = {}

    def push_tag(self, tag):
        self.tags.append(tag)

    def _background(self, tag):
        if tag not in self._expected:
            address, code, polarity = split_tag(tag)
            self._expected[tag] = background(address, code, polarity, self.seed)
        return self._expected[tag]

    def receive(self, data):
        """One word leaves the receive FIFO."""
        if not self.tags:
            self.untagged += 1
            return None
        tag = self.tags.popleft()
        index = self.compared
        self.compared += 1

        mismatch = data ^ self._background(tag)
        if not mismatch:
            return None

        address = tag & 0xFFFFFFF
        mask = pin_mask(mismatch)
        self.failing += 1
        self.pin_mask |= mask
        if len(self.records) < LOG_RECORDS:
            self.records.append((address, mask))
        else:
            self.unlogged += 1

        for pin in range(PINS):
            if mask >> pin & 1:
                self.pin_counts[pin] = min(self.pin_counts[pin] + 1, COUNT_MAX)
                if self.tsv_threshold and self.pin_counts[pin] >= self.tsv_threshold:
                    self.tsv_flags |= 1 << pin

        self.failing_words.append((index, address, mask))
        return address, mask

    @property
    def log_full(self):
        return len(self.records) >= LOG_RECORDS

    @property
    def read_lost(self):
        return bool(self.tags)


def record_word(address, mask):
    return (address & 0xFFFFFFF) << 36 | mask & ((1 << PINS) - 1)


def row_key(address):
    sid, bank, row, _ = split_address(address)
    return sid, bank, row
