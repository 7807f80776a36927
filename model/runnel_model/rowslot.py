# ============================================================================
# rowslot.py
# Cycle model of the row slot and refresh
# ============================================================================

from dataclasses import dataclass, field
from fractions import Fraction

from .background import make_address
from .sequencer import COLUMN_FAST, ROW_FAST, Element, Operation, Timing, access_rate, addresses

RULE_10 = "1.0"
RULE_11 = "1.1"
RULE_22 = "2.2"
RULE_30 = "3.0"

PAIRS = 64
BANKS = 16
POSTPONE_LIMIT = 24
RELEASE_CLOSINGS = 4
QUEUE_VISITS = 16
PREA_CYCLES = 4
MAX_CYCLES = 1 << 24


# ----------------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------------

@dataclass
class Visit:
    sid: int
    bank: int
    writes: list
    pass_index: int = 0
    act3: int = 0
    issued: int = 0
    row_fast: bool = False

    @property
    def pair(self):
        return self.sid * BANKS + self.bank

    @property
    def remaining(self):
        return len(self.writes) - self.issued


def visits(element, lo, hi, passes=1):
    """Row visits of an element run passes times, in sweep order."""
    writes = [operation.write for operation in element.operations]
    for pass_index in range(passes):
        visit = None
        for address in addresses(element, lo, hi):
            sid, bank, row = address >> 26, address >> 22 & 0xF, address >> 6 & 0xFFFF
            key = (sid, bank, row)
            if element.order == COLUMN_FAST and visit is not None and visit_key == key:
                visit.writes.extend(writes)
                continue
            if visit is not None:
                yield visit
            visit = Visit(sid, bank, list(writes), pass_index, row_fast=element.order == ROW_FAST)
            visit_key = key
        if visit is not None:
            yield visit


def program_visits(elements, lo, hi):
    """Row visits of elements run one after another, one pass each."""
    for pass_index, element in enumerate(elements):
        for visit in visits(element, lo, hi):
            visit.pass_index = pass_index
            yield visit


# ----------------------------------------------------------------------------
# Refresh rules
# ----------------------------------------------------------------------------

class RuleTen:
    """Release 1.0: pair order, idle or follow or limit, bar at the limit."""

    def __init__(self, timing):
        self.timing = timing
        self.hold_until = [0] * PAIRS
        self.group = None

    def outstanding_pairs(self, sent, outstanding):
        return {(sent + i) % PAIRS for i in range(outstanding)}

    def choose(self, lane, t):
        pair = lane.sent % PAIRS
        bank, sid = pair % BANKS, pair // BANKS
        if t < self.hold_until[pair]:
            return None
        idle = not lane.used[bank] or lane.bank_sid[bank] != sid
        if idle:
            closed = t >= lane.prea_settled
        else:
            closed = lane.bank_closed(bank, t)
        follows = lane.last_close_pair == pair
        if closed and (idle or follows or lane.outstanding(t) >= POSTPONE_LIMIT):
            return pair
        return None

    def act_barred(self, lane, pair, t):
        if t < self.hold_until[pair]:
            return True
        outstanding = lane.outstanding(t)
        return outstanding >= POSTPONE_LIMIT and pair in self.outstanding_pairs(lane.sent, outstanding)

    def sent(self, pair, t):
        # A refresh joins the newest group while that group is younger than
        # half of tRFC, and restarts the group's tRFC timer for all its pairs.
        span = max(1, (self.timing.rfc + 1) // 2)
        group = self.group
        if group is not None and t < group["expires"] and t - group["opened"] < span:
            group["expires"] = t + self.timing.rfc
            group["pairs"].append(pair)
        else:
            group = self.group = {"opened": t, "expires": t + self.timing.rfc, "pairs": [pair]}
        for member in group["pairs"]:
            self.hold_until[member] = group["expires"]

    def closing(self, bank, t):
        pass

    def pause_count(self, lane):
        pass

    def pause_cycle(self, release):
        pass

    def yields(self, lane, t):
        return False

    def cycle_end(self, candidate, ready, command, t):
        pass


class RuleEleven:
    """Release 1.1: rounds of 64, closed, recent, released, lowest pair."""

    def __init__(self, timing):
        self.timing = timing
        self.owed = set(range(PAIRS))
        self.recent = set()
        self.timer = [0] * BANKS
        self.age = [RELEASE_CLOSINGS] * BANKS
        self.closed_in = [None] * BANKS

    def is_recent(self, pair, t):
        return pair in self.recent and t < self.timer[pair % BANKS]

    def released(self, lane, bank):
        return not lane.used[bank] or self.age[bank] < RELEASE_CLOSINGS

    def choose(self, lane, t):
        limit = lane.outstanding(t) >= POSTPONE_LIMIT
        for pair in sorted(self.owed):
            bank = pair % BANKS
            if not lane.bank_closed(bank, t) or self.is_recent(pair, t):
                continue
            if limit or self.released(lane, bank):
                return pair
        return None

    def act_barred(self, lane, pair, t):
        return self.is_recent(pair, t)

    def sent(self, pair, t):
        self.owed.discard(pair)
        if not self.owed:
            self.owed = set(range(PAIRS))

        # An expired timer has cleared the recent bits of its bank index
        bank = pair % BANKS
        if t >= self.timer[bank]:
            self.recent -= {other for other in self.recent if other % BANKS == bank}
        self.recent.add(pair)
        self.timer[bank] = t + self.timing.rfc

    def closing(self, bank, t):
        self.closed_in[bank] = t
        for other in range(BANKS):
            if other == bank:
                self.age[other] = 0
            elif self.closed_in[other] != t:
                self.age[other] = min(RELEASE_CLOSINGS, self.age[other] + 1)

    def pause_count(self, lane):
        pass

    def pause_cycle(self, release):
        pass

    def yields(self, lane, t):
        return False

    def cycle_end(self, candidate, ready, command, t):
        pass


class RuleTwentyTwo(RuleEleven):
    """Release 2.2: release 1.1's rule, a PAUSE count clearing the marks."""

    def pause_count(self, lane):
        lane.used = [False] * BANKS


class RuleThirty(RuleEleven):
    """Release 3.0: REFpb spacing and yield, held bank index, PAUSE release part."""

    def __init__(self, timing):
        super().__init__(timing)
        self.spacing = timing.refresh_spacing
        self.last_sent = -(1 << 20)
        self.held = None
        self.pause_release = False
        self.yielding = False

    def released(self, lane, bank):
        return self.pause_release or super().released(lane, bank)

    def choose(self, lane, t):
        if t < self.last_sent + self.spacing:
            return None
        limit = lane.outstanding(t) >= POSTPONE_LIMIT
        for pair in sorted(self.owed):
            bank = pair % BANKS
            if bank == self.held or not lane.bank_closed(bank, t) or self.is_recent(pair, t):
                continue
            if limit or self.released(lane, bank):
                return pair
        return None

    def act_barred(self, lane, pair, t):
        return self.is_recent(pair, t) or t < self.last_sent + self.spacing

    def sent(self, pair, t):
        super().sent(pair, t)
        self.last_sent = t
        self.yielding = True

    def pause_cycle(self, release):
        self.pause_release = release

    def yields(self, lane, t):
        return self.yielding and lane.outstanding(t) < POSTPONE_LIMIT

    def cycle_end(self, candidate, ready, command, t):
        # The check is registered as in the sequencer, so a candidate whose
        # pair is recent in cycle t, or takes a REFpb in it, holds its bank
        # index from t + 1 until its ACT1. Only a candidate that meets every
        # other condition of its ACT1 but the spacing and the row slot sets
        # the hold, because a hold through a long lookahead wait keeps the
        # round from ending.
        if command == "ACT1":
            self.held = None
            self.yielding = False
        elif candidate is not None and ready and self.held is None and self.is_recent(candidate, t):
            self.held = candidate % BANKS


RULES = {RULE_10: RuleTen, RULE_11: RuleEleven, RULE_22: RuleTwentyTwo, RULE_30: RuleThirty}


# ----------------------------------------------------------------------------
# Lane
# ----------------------------------------------------------------------------

@dataclass
class RowSlotResult:
    rule: str
    accesses: int
    first_cycle: int
    last_cycle: int
    cycles: int
    refreshes: list = field(default_factory=list)
    most_outstanding: int = 0
    latest_after_due: int = 0
    longest_gap: int = 0
    barred_cycles: int = 0
    refused: bool = False
    pause_counts: list = field(default_factory=list)
    trace: list = field(default_factory=list)

    @property
    def rate(self):
        return Fraction(self.accesses, self.last_cycle - self.first_cycle + 1)

    @property
    def gbps(self):
        return float(self.rate) * 144 * 1.125


class Lane:
    def __init__(self, timing, rule):
        self.timing = timing
        self.refresh_on = timing.refi_pb != 0
        self.rule = RULES[rule](timing)
        self.sent = 0

        # PREA to every SID in cycles 0 to 3
        last_prea = PREA_CYCLES - 1
        self.prea_settled = last_prea + timing.rp
        self.open = [False] * BANKS
        self.bank_sid = [0] * BANKS
        self.used = [False] * BANKS
        self.act3 = [0] * BANKS
        self.precharged = [last_prea] * BANKS
        self.last_write = [-(1 << 20)] * BANKS
        self.close_pending = [False] * BANKS
        self.last_close_pair = None

        # First cycle in which the sequencer sees no bank open
        self.quiet_from = PREA_CYCLES

    def outstanding(self, t):
        if not self.refresh_on:
            return 0
        return t // self.timing.refi_pb - self.sent

    def bank_closed(self, bank, t):
        return not self.open[bank] and t >= self.precharged[bank] + self.timing.rp and t >= self.prea_settled

    def close(self, bank, sid, t, precharge_cycle):
        self.open[bank] = False
        self.close_pending[bank] = False
        self.precharged[bank] = precharge_cycle
        self.last_close_pair = sid * BANKS + bank
        self.rule.closing(bank, t)

    def precharge_allowed(self, bank, t):
        return t >= self.act3[bank] + self.timing.ras and t >= self.last_write[bank] + self.timing.wr


def lookahead_limit(timing):
    return max(timing.rcd, timing.ras) + timing.rrd + 12


def simulate(element, timing, lo, hi, passes=1, rule=RULE_11, window_passes=None, pause_until=0,
             pause_after=None, pause_cycles=0, max_cycles=MAX_CYCLES, check_range=True):
    """Run one element over its box and measure the steady window."""
    # With pause_until the lane stays idle after the sweep, as in a PAUSE, and
    # keeps closing banks and sending refreshes up to that cycle.
    # With pause_after the visits of that pass and later ones wait for a PAUSE
    # of pause_cycles. Its count takes pause_cycles + 1 cycles, as the
    # sequencer counts it, and the sweep goes on in the cycle after, without
    # the cycles of the instruction fetch.
    # The bank state takes every command in its own cycle, where the sequencer
    # sees column closes a cycle late, and the lookahead counts the queued
    # accesses exactly. Passes run back to back, with no fetch, tag stop or
    # read return, so the figures are predictions to within a few cycles.
    # A list of elements runs each of them for one pass, in order. Release
    # 3.0 refuses a run outside the refresh range at START, unless
    # check_range is off.
    if rule == RULE_30 and check_range and timing.refresh_refused():
        return RowSlotResult(rule, 0, None, None, 0, refused=True)

    if isinstance(element, (list, tuple)):
        passes = len(element)
        sweep = program_visits(element, lo, hi)
    else:
        sweep = visits(element, lo, hi, passes)
    lane = Lane(timing, rule)
    window_from = passes - (window_passes if window_passes is not None else max(1, passes // 2))

    pending = next(sweep, None)
    queue = []
    activate_phase = 0
    last_act3 = -(1 << 20)
    last_read = last_write = -(1 << 20)
    first_cycle = last_cycle = None
    accesses = 0
    result = RowSlotResult(rule, 0, 0, 0, 0)
    refresh_times = {}
    ends = []
    resume_pass = pause_after
    count_end = None
    clear_at = None
    release_span = None
    t = 0

    while pending is not None or queue or t < pause_until:
        if t > max_cycles:
            raise RuntimeError("sweep does not end within %d cycles" % max_cycles)

        # PAUSE count. It starts in the cycle after the sequencer sees no bank
        # open, no visit queued and no activate in flight, and the REFpb sees
        # its cleared marks from the cycle after its start.
        holding = resume_pass is not None and pending is not None and pending.pass_index >= resume_pass
        if holding and count_end is not None and t >= count_end:
            resume_pass = None
            holding = False
            count_end = None
        waiting = holding or (pending is None and t < pause_until)
        quiet = not queue and activate_phase == 0 and not any(lane.open) and t >= lane.quiet_from
        if waiting and count_end is None and quiet:
            count_end = t + pause_cycles + 2 if holding else pause_until
            clear_at = t + 2
            result.pause_counts.append((t + 1, count_end))
            release_span = (t + 2, count_end - 1 - timing.rfc)
        if t == clear_at:
            lane.rule.pause_count(lane)

        # Release part of the count, s < t <= e - tRFC
        lane.rule.pause_cycle(release_span is not None and release_span[0] <= t <= release_span[1])
        candidate = pending.pair if pending is not None and not holding else None

        # Column slot
        closed_now = None
        if queue:
            head = queue[0]
            write = head.writes[head.issued]
            turnaround = t >= (last_read + timing.rtw if write else last_write + timing.wtr)
            last_of_visit = head.remaining == 1
            if write:
                can_close = t + timing.wr >= head.act3 + timing.ras
            else:
                can_close = lane.precharge_allowed(head.bank, t)
            waits = last_of_visit and head.row_fast and not can_close
            if t >= head.act3 + timing.rcd and turnaround and not waits:
                head.issued += 1
                if write:
                    last_write = t
                    lane.last_write[head.bank] = t
                else:
                    last_read = t
                if head.pass_index >= window_from:
                    if first_cycle is None:
                        first_cycle = t
                    last_cycle = t
                    accesses += 1
                if last_of_visit:
                    queue.pop(0)
                if last_of_visit and can_close:
                    closed_now = (head, t + timing.wr if write else t)
                    result.trace.append((t, "WRA" if write else "RDA", head.sid, head.bank))
                else:
                    result.trace.append((t, "WR" if write else "RD", head.sid, head.bank))
                    if last_of_visit:
                        lane.close_pending[head.bank] = True

        # Row slot candidates. The hold takes the conditions of the ACT1 other
        # than the refresh bars and the row slot, in ACT2 and ACT3 cycles too.
        refresh_pair = None
        act_ready = False
        open_ready = False
        precharge_bank = None
        if t >= PREA_CYCLES and candidate is not None:
            queued_work = sum(visit.remaining for visit in queue)
            open_ready = (len(queue) < QUEUE_VISITS and queued_work <= lookahead_limit(timing)
                          and not lane.open[pending.bank] and lane.bank_closed(pending.bank, t)
                          and t >= last_act3 + timing.rrd)
        if t >= PREA_CYCLES and activate_phase == 0:
            if lane.refresh_on and lane.outstanding(t) > 0:
                refresh_pair = lane.rule.choose(lane, t)
            if candidate is not None:
                act_ready = open_ready
                if act_ready and lane.refresh_on and lane.rule.act_barred(lane, pending.pair, t):
                    act_ready = False
                    if pending.pass_index >= window_from:
                        result.barred_cycles += 1
            for bank in range(BANKS):
                if lane.close_pending[bank] and lane.precharge_allowed(bank, t):
                    precharge_bank = bank
                    break

        # Row slot order of section 4.4. Below the limit a ready ACT1 takes
        # the place of a REFpb from a REFpb until the next ACT1.
        act_first = act_ready and lane.rule.yields(lane, t)
        if act_first:
            refresh_pair = None
        command = None
        if t < PREA_CYCLES:
            command = "PREA"
        elif activate_phase:
            command = "ACT"
        elif timing.rrd >= 2:
            if act_ready:
                command = "REF" if refresh_pair is not None else "ACT1"
            elif precharge_bank is not None:
                command = "PRE"
            elif refresh_pair is not None:
                command = "REF"
        else:
            if precharge_bank is not None:
                command = "PRE"
            elif refresh_pair is not None:
                command = "REF"
            elif act_ready:
                command = "ACT1"

        # Bank state, the column close counting after a PRE in its cycle
        if command == "PRE":
            result.trace.append((t, "PRE", lane.bank_sid[precharge_bank], precharge_bank))
            lane.close(precharge_bank, lane.bank_sid[precharge_bank], t, t)
            lane.quiet_from = max(lane.quiet_from, t + 1)
        if closed_now is not None:
            visit, precharge_cycle = closed_now
            lane.close(visit.bank, visit.sid, t, precharge_cycle)
            lane.quiet_from = max(lane.quiet_from, t + 2)

        if command == "ACT":
            activate_phase -= 1
        elif command == "ACT1":
            visit = pending
            visit.act3 = t + 2
            last_act3 = t + 2
            lane.open[visit.bank] = True
            lane.used[visit.bank] = True
            lane.bank_sid[visit.bank] = visit.sid
            lane.act3[visit.bank] = t + 2
            queue.append(visit)
            result.trace.append((t, "ACT1", visit.sid, visit.bank))
            pending = next(sweep, None)
            activate_phase = 2
        elif command == "REF":
            due = (lane.sent + 1) * timing.refi_pb
            result.most_outstanding = max(result.most_outstanding, lane.outstanding(t))
            result.latest_after_due = max(result.latest_after_due, t - due)
            if refresh_pair in refresh_times:
                result.longest_gap = max(result.longest_gap, t - refresh_times[refresh_pair])
            refresh_times[refresh_pair] = t
            result.refreshes.append((t, refresh_pair))
            result.trace.append((t, "REF", refresh_pair // BANKS, refresh_pair % BANKS))
            lane.rule.sent(refresh_pair, t)
            lane.sent += 1

        lane.rule.cycle_end(candidate, open_ready, command, t)
        t += 1

    # Refreshes still outstanding when the sweep ends count for the credit
    if lane.refresh_on:
        result.most_outstanding = max(result.most_outstanding, lane.outstanding(t))
    result.accesses = accesses
    result.first_cycle = first_cycle
    result.last_cycle = last_cycle
    result.cycles = t
    return result


# ----------------------------------------------------------------------------
# Measured sweeps
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Sweep:
    name: str
    element: Element
    timing: Timing
    lo: int
    hi: int
    passes: int

    def run(self, rule):
        return simulate(self.element, self.timing, self.lo, self.hi, self.passes, rule)

    def rate(self):
        return access_rate(self.element, self.timing, self.lo, self.hi)


def _read_element(down=False):
    return Element(0, down, COLUMN_FAST, (Operation(False, 0),), 0)


# Passes give each sweep about 260,000 cycles, so that the release 1.0 rule
# has settled into its lock within the first half.
SWEEPS = (
    Sweep("pc_gbps", _read_element(), Timing(), 0, make_address(0, 15, 3, 63), 64),
    Sweep("pc_gbps_refresh_off", _read_element(), Timing(refi_pb=0), 0, make_address(0, 15, 3, 63), 64),
    Sweep("pc_gbps_four_sids", _read_element(), Timing(), 0, make_address(3, 15, 3, 63), 16),
    Sweep("pc_gbps_down", _read_element(down=True), Timing(), 0, make_address(0, 15, 3, 63), 64),
    Sweep("pc_gbps_read_write", Element(0, False, COLUMN_FAST, (Operation(False, 0), Operation(True, 1)), 0),
          Timing(rtw=1, wtr=1), 0, make_address(0, 15, 3, 63), 32),
    Sweep("pc_gbps_sid_fastest", _read_element(), Timing(), 0, make_address(3, 15, 0, 63), 64),
    Sweep("pc_gbps_refi34", _read_element(), Timing(refi_pb=34), 0, make_address(0, 15, 3, 63), 64),
    Sweep("pc_gbps_refi48", _read_element(), Timing(refi_pb=48), 0, make_address(0, 15, 3, 63), 64),
)
