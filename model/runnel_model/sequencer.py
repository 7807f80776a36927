# ============================================================================
# sequencer.py
# Program decode, address sweeps and access rates
# ============================================================================

from dataclasses import dataclass, field
from fractions import Fraction

OP_END = 0
OP_MARCH = 1
OP_LOOP = 2
OP_PAUSE = 3

COLUMN_FAST = 0
ROW_FAST = 1

PROGRAM_WORDS = 64
CLOCK_GHZ = Fraction(9, 8)
WORD_BITS = 144
MAX_STEPS = 1 << 20


# ----------------------------------------------------------------------------
# Run settings
# ----------------------------------------------------------------------------

SETTING_NAMES = (
    "run_config", "addr_lo", "addr_hi", "seed", "timing0", "timing1",
    "refresh", "read_timeout", "drain_cycles", "tsv_threshold", "prog_start",
)

SETTING_MASKS = {
    "run_config":    0x3,
    "addr_lo":       0xFFFFFFF,
    "addr_hi":       0xFFFFFFF,
    "seed":          0xFFFFFFFF,
    "timing0":       0x3F3F3F3F,
    "timing1":       0x003F3F3F,
    "refresh":       0xFFFFFFFF,
    "read_timeout":  0xFFFF,
    "drain_cycles":  0x3FF,
    "tsv_threshold": 0xFFFF,
    "prog_start":    0x3F,
}


@dataclass
class Settings:
    run_config:    int = 0x3
    addr_lo:       int = 0x0000000
    addr_hi:       int = 0xFFFFFFF
    seed:          int = 0x1
    timing0:       int = 14 << 24 | 28 << 16 | 12 << 8 | 12
    timing1:       int = 4 << 16 | 8 << 8 | 4
    refresh:       int = 180 << 16 | 68
    read_timeout:  int = 1024
    drain_cycles:  int = 255
    tsv_threshold: int = 64
    prog_start:    int = 0

    def words(self):
        return [getattr(self, name) & SETTING_MASKS[name] for name in SETTING_NAMES]

    @classmethod
    def from_words(cls, words):
        values = {name: word & SETTING_MASKS[name] for name, word in zip(SETTING_NAMES, words)}
        return cls(**values)

    def lane_enabled(self, lane):
        return bool(self.run_config >> lane & 1)

    def timing(self):
        return Timing.from_registers(self.timing0, self.timing1, self.refresh)


@dataclass
class Timing:
    rcd: int = 12
    rp:  int = 12
    ras: int = 28
    wr:  int = 14
    rtw: int = 4
    wtr: int = 8
    rrd: int = 4
    refi_pb: int = 68
    rfc: int = 180
    rrefd: int = 0

    @classmethod
    def from_registers(cls, timing0, timing1, refresh):
        return cls(
            rcd=timing0 & 0x3F,
            rp=timing0 >> 8 & 0x3F,
            ras=timing0 >> 16 & 0x3F,
            wr=timing0 >> 24 & 0x3F,
            rtw=timing1 & 0x3F,
            wtr=timing1 >> 8 & 0x3F,
            rrd=timing1 >> 16 & 0x3F,
            refi_pb=refresh & 0xFFFF,
            rfc=refresh >> 16 & 0x3FF,
            rrefd=refresh >> 26 & 0x3F,
        )

    def timing0(self):
        return self.wr << 24 | self.ras << 16 | self.rp << 8 | self.rcd

    def timing1(self):
        return self.rrd << 16 | self.wtr << 8 | self.rtw

    def refresh(self):
        return self.rrefd << 26 | self.rfc << 16 | self.refi_pb

    @property
    def refresh_spacing(self):
        return max(self.rrefd, 1)

    def refresh_refused(self):
        """Release 3.0 range check of the run copies at START."""
        if self.refi_pb == 0:
            return False
        return self.refi_pb < self.rp + 3 or self.rfc > 16 * self.refi_pb or 3 * self.rrefd > self.refi_pb


# ----------------------------------------------------------------------------
# Instructions
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Operation:
    write: bool
    polarity: int


@dataclass(frozen=True)
class Element:
    index: int
    down: bool
    order: int
    operations: tuple
    code: int


def encode_end():
    return 0


def encode_march(operations, code, down=False, order=COLUMN_FAST):
    if not 1 <= len(operations) <= 4:
        raise ValueError("a march element holds one to four operations")
    word = OP_MARCH << 24 | int(down) << 23 | order << 22 | (len(operations) - 1) << 20
    for k, (write, polarity) in enumerate(operations):
        word |= (int(write) << 1 | polarity & 1) << (12 + 2 * k)
    return word | (code & 0x7) << 9


def encode_loop(target, count):
    return OP_LOOP << 24 | (target & 0x3F) << 18 | (count & 0x3FF) << 8


def encode_pause(cycles):
    return OP_PAUSE << 24 | cycles & 0xFFFFF


def stored_word(instruction, polarity=0):
    instruction &= 0x7FFFFFF
    if polarity:
        return 1 << 27 | instruction ^ 0x7FFFFFF
    return instruction


def corrected_instruction(stored):
    instruction = stored & 0x7FFFFFF
    return instruction ^ 0x7FFFFFF if stored >> 27 & 1 else instruction


def decode_march(index, instruction):
    count = (instruction >> 20 & 0x3) + 1
    operations = tuple(
        Operation(write=bool(instruction >> (13 + 2 * k) & 1), polarity=instruction >> (12 + 2 * k) & 1)
        for k in range(count)
    )
    return Element(
        index=index,
        down=bool(instruction >> 23 & 1),
        order=instruction >> 22 & 1,
        operations=operations,
        code=instruction >> 9 & 0x7,
    )


# ----------------------------------------------------------------------------
# Program execution
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Pause:
    index: int
    cycles: int


@dataclass
class ProgramTrace:
    steps: list = field(default_factory=list)
    bad_instruction: bool = False
    end_index: int = 0

    @property
    def elements(self):
        return [step for step in self.steps if isinstance(step, Element)]


def execute(program, start):
    words = list(program) + [0] * (PROGRAM_WORDS - len(program))
    trace = ProgramTrace()
    index = start & 0x3F
    loop_counter = 0

    for _ in range(MAX_STEPS):
        if index >= PROGRAM_WORDS:
            trace.end_index = index
            return trace
        instruction = words[index] & 0x7FFFFFF
        opcode = instruction >> 24 & 0x7

        if opcode == OP_END:
            trace.end_index = index
            return trace

        if opcode == OP_MARCH:
            trace.steps.append(decode_march(index, instruction))
            index += 1
        elif opcode == OP_LOOP:
            if loop_counter < (instruction >> 8 & 0x3FF):
                loop_counter += 1
                index = instruction >> 18 & 0x3F
            else:
                loop_counter = 0
                index += 1
        elif opcode == OP_PAUSE:
            trace.steps.append(Pause(index, instruction & 0xFFFFF))
            index += 1
        else:
            trace.bad_instruction = True
            trace.end_index = index
            return trace

    raise RuntimeError("program does not end within %d instructions" % MAX_STEPS)


# ----------------------------------------------------------------------------
# Address sweeps
# ----------------------------------------------------------------------------

def box_fields(lo, hi):
    fields = {}
    for name, shift, width in (("sid", 26, 2), ("bank", 22, 4), ("row", 6, 16), ("column", 0, 6)):
        low = lo >> shift & ((1 << width) - 1)
        high = hi >> shift & ((1 << width) - 1)
        if low > high:
            raise ValueError("address box %s field runs down (LO %d above HI %d)" % (name, low, high))
        fields[name] = (low, high)
    return fields


def _sweep(bounds, down):
    low, high = bounds
    return range(high, low - 1, -1) if down else range(low, high + 1)


def addresses(element, lo, hi):
    fields = box_fields(lo, hi)
    sids = _sweep(fields["sid"], element.down)
    banks = _sweep(fields["bank"], element.down)
    rows = _sweep(fields["row"], element.down)
    columns = _sweep(fields["column"], element.down)

    if element.order == COLUMN_FAST:
        for sid in sids:
            for row in rows:
                for bank in banks:
                    for column in columns:
                        yield sid << 26 | bank << 22 | row << 6 | column
    else:
        for sid in sids:
            for column in columns:
                for row in rows:
                    for bank in banks:
                        yield sid << 26 | bank << 22 | row << 6 | column


# ----------------------------------------------------------------------------
# Access rates
# ----------------------------------------------------------------------------

def _spacing(timing, previous, following):
    if previous.write == following.write:
        return 1
    return max(1, timing.wtr if previous.write else timing.rtw)


def _spacings(element, timing):
    """Column slot cycles from each operation to the next, wrapping to the next address."""
    operations = element.operations
    return [_spacing(timing, a, b) for a, b in zip(operations, operations[1:] + operations[:1])]


def slot_cycles(element, timing):
    """Column slot cycles per address, the step to the next address included."""
    return sum(_spacings(element, timing))


def activate_spacing(timing):
    return max(3, timing.rrd + 2)


def access_rate(element, timing, lo, hi):
    """Steady accesses per cycle of one element with refresh off."""
    fields = box_fields(lo, hi)
    banks = fields["bank"][1] - fields["bank"][0] + 1
    columns = fields["column"][1] - fields["column"][0] + 1
    operations = element.operations
    spacings = _spacings(element, timing)
    slots = sum(spacings)
    writes = [k for k, operation in enumerate(operations) if operation.write]

    # A row-fast address that ends with a read after a write holds the column
    # slot until its RDA may go, tWR after the write.
    if element.order == ROW_FAST and writes and not operations[-1].write:
        slots = max(slots, sum(spacings[:writes[-1]]) + timing.wr + spacings[-1])

    # Column slot cycles of one row visit, and the offsets of its last access
    # and its last write from its first access
    visit = slots if element.order == ROW_FAST else columns * slots
    last = visit - spacings[-1]
    close = max(timing.ras, timing.rcd + last)
    if writes:
        last_write = visit - slots + sum(spacings[:writes[-1]])
        close = max(close, timing.rcd + last_write + timing.wr)
    bank_cycle = 2 + close + timing.rp

    if element.order == ROW_FAST:
        return Fraction(len(operations)) / max(Fraction(activate_spacing(timing)), Fraction(slots),
                                               Fraction(bank_cycle, banks))

    # A visit whose last access cannot carry auto-precharge needs a PRE slot.
    last_writes = int(operations[-1].write)
    precharge_slot = 0 if close == timing.rcd + last + last_writes * timing.wr else 1
    row_slot = max(3 + precharge_slot, timing.rrd + 2)
    limit = min(Fraction(1), Fraction(visit, row_slot), Fraction(banks * visit, bank_cycle))
    return Fraction(len(operations), slots) * limit


def order_rates(settings, operations=(Operation(False, 0),)):
    """Rates of one element over the run's box in either order."""
    timing = settings.timing()
    return {
        order: access_rate(Element(0, False, order, tuple(operations), 0), timing, settings.addr_lo, settings.addr_hi)
        for order in (COLUMN_FAST, ROW_FAST)
    }


def throughput_gbps(rate):
    return WORD_BITS * rate * CLOCK_GHZ
