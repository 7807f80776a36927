# ============================================================================
# engine.py
# One run of the program on both lanes
# ============================================================================

from dataclasses import dataclass, field

from .background import background
from .readpath import PseudoChannel, ReadPath, make_tag, row_key
from .repair import RepairMap, Allocator, SERVICE_CYCLES, stream
from .sequencer import Settings, Pause, execute, addresses, access_rate, corrected_instruction

LANES = 2
COUNTER_MAX = 0xFFFFFFFF

# STATUS bits
STATUS_DONE = 1 << 4
STATUS_READ_LOST = 1 << 6
STATUS_BAD_INSTRUCTION = 1 << 7


def status_bit(name, lane):
    base = {"discarded": 9, "spare_exhausted": 11, "repair_incomplete": 13, "log_full": 15, "tsv": 17}[name]
    return 1 << (base + lane)


@dataclass
class LaneResult:
    enabled: bool
    read_path: ReadPath
    allocation: object
    discarded: bool = False

    @property
    def records(self):
        return self.read_path.records

    @property
    def counters(self):
        path = self.read_path
        counts = {
            "compared":  path.compared,
            "failing":   path.failing,
            "records":   len(path.records),
            "unlogged":  path.unlogged,
            "untagged":  path.untagged,
            "exhausted": len(self.allocation.refused),
        }
        return {name: min(value, COUNTER_MAX) for name, value in counts.items()}

    @property
    def failing_rows(self):
        return {row_key(address) for _, address, _ in self.read_path.failing_words}


@dataclass
class RunResult:
    lanes: list
    maps: list
    maps_after_stream: list
    repairs: set
    status: int
    status_mask: int
    read_lost: bool
    bad_instruction: bool
    rates: dict = field(default_factory=dict)
    elements: dict = field(default_factory=dict)
    early_timeout_possible: bool = False

    @property
    def may_overflow(self):
        return any(lane.allocation.may_overflow for lane in self.lanes)


def run(program, settings=None, faults=(), maps=None, service_cycles=SERVICE_CYCLES):
    """Run a program of stored words (polarity bit 27) on both lanes."""
    settings = settings or Settings()
    instructions = [corrected_instruction(word) for word in program]
    trace = execute(instructions, settings.prog_start)
    timing = settings.timing()

    channels = [PseudoChannel([f for f in faults if f.lane == lane]) for lane in range(LANES)]
    paths = [ReadPath(settings.seed, settings.tsv_threshold) for _ in range(LANES)]
    repair_maps = [RepairMap(m.entries if isinstance(m, RepairMap) else m) for m in (maps or [None, None])]
    allocators = [Allocator(repair_maps[lane], service_cycles) for lane in range(LANES)]
    enabled = [settings.lane_enabled(lane) for lane in range(LANES)]

    # program steps
    rates = {}
    gap_after_loss = False
    for step in trace.steps:
        if isinstance(step, Pause):
            gap_after_loss |= any(channel.lost for channel in channels)
            continue
        element = step
        rates.setdefault(element.index, access_rate(element, timing, settings.addr_lo, settings.addr_hi))
        if any(operation.write for operation in element.operations):
            gap_after_loss |= any(channel.lost for channel in channels)
        for address in addresses(element, settings.addr_lo, settings.addr_hi):
            for operation in element.operations:
                for lane in range(LANES):
                    if not enabled[lane]:
                        continue
                    if operation.write:
                        data = background(address, element.code, operation.polarity, settings.seed)
                        channels[lane].write(address, data)
                        continue
                    paths[lane].push_tag(make_tag(address, element.code, operation.polarity))
                    data = channels[lane].issue_read(address)
                    if data is None:
                        continue
                    failure = paths[lane].receive(data)
                    if failure:
                        allocators[lane].take(paths[lane].compared - 1, row_key(failure[0]))

    # run end
    read_lost = any(path.read_lost for path in paths)
    run_ok = not read_lost and not trace.bad_instruction
    status = STATUS_DONE
    status |= STATUS_READ_LOST if read_lost else 0
    status |= STATUS_BAD_INSTRUCTION if trace.bad_instruction else 0
    status_mask = 0xFFFFF

    lanes = []
    for lane in range(LANES):
        path = paths[lane]
        allocation = allocators[lane].drain()
        tsv = path.tsv_flags != 0
        discarded = not run_ok or tsv
        if discarded:
            repair_maps[lane].discard()
        else:
            repair_maps[lane].commit()

        status |= status_bit("discarded", lane) if discarded else 0
        status |= status_bit("spare_exhausted", lane) if allocation.refused else 0
        status |= status_bit("log_full", lane) if path.log_full else 0
        status |= status_bit("tsv", lane) if tsv else 0
        if allocation.may_overflow:
            status_mask &= ~status_bit("repair_incomplete", lane)
            status_mask &= ~status_bit("spare_exhausted", lane)
        lanes.append(LaneResult(enabled=enabled[lane], read_path=path, allocation=allocation, discarded=discarded))

    maps_before = [RepairMap(m.entries) for m in repair_maps]
    repairs = stream(repair_maps)
    return RunResult(
        lanes=lanes,
        maps=maps_before,
        maps_after_stream=repair_maps,
        repairs=repairs,
        status=status,
        status_mask=status_mask,
        read_lost=read_lost,
        bad_instruction=trace.bad_instruction,
        rates=rates,
        elements={element.index: element for element in trace.elements},
        early_timeout_possible=gap_after_loss,
    )
