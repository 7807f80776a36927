# ============================================================================
# test_model.py
# Checks of the reference model and the scenario files
# ============================================================================

import dataclasses
import math
import multiprocessing
import os
import random
import shutil
import sys
import tempfile
import unittest
from fractions import Fraction
from unittest import mock

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(HERE, "..", "tests", "cases")
sys.path.insert(0, HERE)
sys.path.insert(0, CASES)

from runnel_model import (  # noqa: E402
    background, lfsr_step, lfsr_step32, make_address, pin_mask,
    Settings, Timing, Element, Operation, encode_march, encode_loop, encode_pause, encode_end,
    stored_word, corrected_instruction, execute, addresses, access_rate, throughput_gbps,
    COLUMN_FAST, ROW_FAST, Fault, ReadPath, FAULT_CELL, FAULT_ROW, FAULT_PIN, FAULT_LOST_READ,
    RepairMap, Allocator, repair_record, map_index, VALID, COMMITTED, SENT, run,
)
from runnel_model import casefiles, cli, rowslot  # noqa: E402
from runnel_model.sequencer import _spacings, box_fields  # noqa: E402
from runnel_model.engine import status_bit, STATUS_BAD_INSTRUCTION, STATUS_READ_LOST  # noqa: E402
import generate  # noqa: E402

WORD_ONES = (1 << 144) - 1
GRADE_1300 = Timing(rcd=14, rp=14, ras=33, wr=17, rtw=5, wtr=10, rrd=5, refi_pb=79, rfc=208)
READ0 = (False, 0)
WRITE0 = (True, 0)


def small_settings(**changes):
    values = dict(addr_lo=make_address(0, 0, 0, 0), addr_hi=make_address(0, 1, 1, 7), seed=0x1)
    values.update(changes)
    return Settings(**values)


# ----------------------------------------------------------------------------
# Backgrounds
# ----------------------------------------------------------------------------

class BackgroundTest(unittest.TestCase):
    def test_lfsr_step(self):
        self.assertEqual(lfsr_step(0x00000001), 0x00000003)
        self.assertEqual(lfsr_step(0x00000002), 0x00000005)
        self.assertEqual(lfsr_step(0x00200000), 0x00400001)
        self.assertEqual(lfsr_step(0x80000000), 0x00000001)
        self.assertEqual(lfsr_step(0x40000000), 0x80000000)

    def test_lfsr_step32_by_hand(self):
        # Bit stream of seed 1 worked out on paper: c(t+1) = c(t-31)^c(t-21)^c(t-1)^c(t).
        self.assertEqual(lfsr_step32(0x00000001), 0xB6DB68A3)
        self.assertEqual(lfsr_step32(0), 0)

    def test_lfsr_word(self):
        word = background(0, 4, 0, 0x1)
        self.assertEqual(word & 0xFFFFFFFF, 0x00000001)
        self.assertEqual(word >> 32 & 0xFFFFFFFF, 0xB6DB68A3)
        self.assertEqual(word >> 64 & 0xFFFFFFFF, lfsr_step32(0xB6DB68A3))
        self.assertLess(word, 1 << 144)

        address = make_address(0, 0, 0, 5)
        self.assertEqual(background(address, 4, 0, 0x1) & 0xFFFFFFFF, 0x50000004)
        address = make_address(3, 15, 0xFFFF, 63)
        self.assertEqual(background(address, 4, 0, 0) & 0xFFFFFFFF, 0xFFFFFFFF)

    def test_interface_examples(self):
        self.assertEqual(background(0x0000000, 4, 0, 0x1), 0x01d2_b93a9645_cf213212_b6db68a3_00000001)
        self.assertEqual(background(0x0000041, 4, 0, 0x1), 0x73ef_d1cd94f0_e28bf4f3_1b6c003c_10000040)

    def test_fixed_patterns(self):
        self.assertEqual(background(0, 0, 0, 7), 0)
        self.assertEqual(background(0, 0, 1, 7), WORD_ONES)
        for code in (5, 6, 7):
            self.assertEqual(background(0x1234567, code, 0, 7), 0)
            self.assertEqual(background(0x1234567, code, 1, 7), WORD_ONES)

        checker = background(0, 1, 0, 0)
        self.assertEqual([checker >> bit & 1 for bit in (0, 1, 36, 37, 143)], [0, 1, 1, 0, 0])
        self.assertEqual(background(make_address(0, 0, 0, 1), 1, 0, 0), checker ^ WORD_ONES)
        self.assertEqual(background(make_address(0, 0, 1, 1), 1, 0, 0), checker)

        self.assertEqual(background(make_address(0, 0, 1, 0), 2, 0, 0), WORD_ONES)
        self.assertEqual(background(make_address(0, 0, 2, 0), 2, 1, 0), WORD_ONES)

        stripes = background(0, 3, 0, 0)
        self.assertEqual([stripes >> bit & 1 for bit in (0, 1, 35, 36, 37)], [0, 1, 1, 0, 1])
        self.assertEqual(background(0x7FFFFFF, 3, 0, 0), stripes)

    def test_pin_mask(self):
        self.assertEqual(pin_mask(1 << 36 * 3 + 35), 1 << 35)
        self.assertEqual(pin_mask(1 << 5 | 1 << 36 + 5 | 1 << 72 + 6), 1 << 5 | 1 << 6)


# ----------------------------------------------------------------------------
# Program and sweeps
# ----------------------------------------------------------------------------

class SequencerTest(unittest.TestCase):
    def test_encoding(self):
        self.assertEqual(encode_march([READ0], 4), 0x1000800)
        self.assertEqual(encode_march([(True, 1), (False, 1)], 1, down=True, order=ROW_FAST), 0x1D07200)
        self.assertEqual(encode_loop(5, 3), 0x2140300)
        self.assertEqual(encode_pause(200), 0x30000C8)
        self.assertEqual(stored_word(0x1000800, 1), 0xEFFF7FF)
        self.assertEqual(corrected_instruction(0xEFFF7FF), 0x1000800)

    def test_loop_counts_jumps(self):
        program = [encode_march([READ0], 0), encode_loop(0, 2), encode_end()]
        self.assertEqual(len(execute(program, 0).elements), 3)
        program[1] = encode_loop(0, 0)
        self.assertEqual(len(execute(program, 0).elements), 1)

    def test_start_and_end(self):
        program = [0x7000000, encode_march([READ0], 0)]
        trace = execute(program, 1)
        self.assertEqual(len(trace.elements), 1)
        self.assertFalse(trace.bad_instruction)
        self.assertTrue(execute(program, 0).bad_instruction)
        full = [encode_march([READ0], 0)] * 64
        self.assertEqual(len(execute(full, 60).elements), 4)

    def test_sweep_orders(self):
        lo, hi = make_address(0, 0, 0, 0), make_address(0, 1, 1, 1)
        column_fast = Element(0, False, COLUMN_FAST, (Operation(False, 0),), 0)
        fields = [(a >> 22 & 0xF, a >> 6 & 0xFFFF, a & 0x3F) for a in addresses(column_fast, lo, hi)]
        self.assertEqual(fields[:5], [(0, 0, 0), (0, 0, 1), (1, 0, 0), (1, 0, 1), (0, 1, 0)])

        row_fast = Element(0, False, ROW_FAST, (Operation(False, 0),), 0)
        fields = [(a >> 22 & 0xF, a >> 6 & 0xFFFF, a & 0x3F) for a in addresses(row_fast, lo, hi)]
        self.assertEqual(fields[:5], [(0, 0, 0), (1, 0, 0), (0, 1, 0), (1, 1, 0), (0, 0, 1)])

        down = Element(0, True, ROW_FAST, (Operation(False, 0),), 0)
        self.assertEqual(list(addresses(down, lo, hi)), list(reversed(list(addresses(row_fast, lo, hi)))))

    def test_rates(self):
        timing = Timing()
        lo, hi = make_address(0, 0, 0, 0), make_address(0, 7, 3, 31)
        read = (Operation(False, 0),)
        self.assertEqual(access_rate(Element(0, False, COLUMN_FAST, read, 0), timing, lo, hi), 1)
        self.assertEqual(throughput_gbps(Fraction(1)), 162)

        lo, hi = make_address(0, 0, 0, 0), make_address(0, 15, 3, 7)
        self.assertEqual(access_rate(Element(0, False, ROW_FAST, read, 0), timing, lo, hi), Fraction(1, 6))
        self.assertEqual(access_rate(Element(0, False, ROW_FAST, read, 0), Timing(rrd=1), lo, hi), Fraction(1, 3))

        # one bank: every row visit waits for its own precharge and activate
        one_bank = make_address(0, 0, 3, 7)
        bank_cycle = 2 + 28 + 12
        self.assertEqual(access_rate(Element(0, False, ROW_FAST, read, 0), timing, lo, one_bank),
                         Fraction(1, bank_cycle))

        one_bank_two_columns = make_address(0, 0, 3, 1)
        self.assertEqual(access_rate(Element(0, False, COLUMN_FAST, read, 0), timing, lo, one_bank_two_columns),
                         Fraction(2, bank_cycle))

        # whole pseudo-channel at reset timing, as the interface states
        whole = make_address(3, 15, 0xFFFF, 63)
        self.assertEqual(access_rate(Element(0, False, ROW_FAST, read, 0), timing, 0, whole), Fraction(1, 6))
        self.assertEqual(access_rate(Element(0, False, COLUMN_FAST, read, 0), timing, 0, whole), 1)

        read_write = (Operation(False, 0), Operation(True, 1))
        self.assertEqual(access_rate(Element(0, False, COLUMN_FAST, read_write, 0), timing, lo, hi),
                         Fraction(16, 8 * (4 + 8)))


# ----------------------------------------------------------------------------
# Read path and records
# ----------------------------------------------------------------------------

class RecordTest(unittest.TestCase):
    def test_record_order_follows_reads(self):
        cells = [make_address(0, 1, 0, 2), make_address(0, 0, 1, 5), make_address(0, 0, 0, 7)]
        faults = [Fault(FAULT_CELL, 0, address, 40, 1) for address in cells]
        program = [encode_march([READ0], 0), encode_march([READ0], 0, down=True)]
        result = run(program, small_settings(), faults)
        up = [cells[2], cells[0], cells[1]]
        self.assertEqual([a for a, _ in result.lanes[0].records], up + up[::-1])
        self.assertEqual({m for _, m in result.lanes[0].records}, {1 << 4})
        self.assertEqual(result.lanes[1].records, [])

    def test_log_holds_first_512(self):
        settings = small_settings(addr_hi=make_address(0, 1, 4, 63), tsv_threshold=0xFFFF)
        faults = [Fault(FAULT_ROW, 1, make_address(0, bank, row, 0), row, 1) for bank in range(2) for row in range(5)]
        result = run([encode_march([READ0], 0)], settings, faults)
        lane = result.lanes[1]
        self.assertEqual(lane.counters["failing"], 640)
        self.assertEqual(lane.counters["records"], 512)
        self.assertEqual(lane.counters["unlogged"], 128)
        self.assertEqual(lane.records[-1][0], make_address(0, 1, 3, 63))
        self.assertEqual(len(result.repairs), 8)
        self.assertEqual(lane.counters["exhausted"], 2)
        self.assertTrue(result.status & status_bit("log_full", 1))

    def test_pin_counts_and_tsv_flag(self):
        path = ReadPath(seed=0, tsv_threshold=3)
        for _ in range(3):
            path.push_tag(0)
            path.receive(1 << 7)
        self.assertEqual(path.pin_counts[7], 3)
        self.assertEqual(path.tsv_flags, 1 << 7)

        path.pin_counts[7] = 0xFFFE
        path.tsv_threshold = 0
        path.tsv_flags = 0
        for _ in range(2):
            path.push_tag(0)
            path.receive(1 << 7)
        self.assertEqual(path.pin_counts[7], 0xFFFF)
        self.assertEqual(path.tsv_flags, 0)

    def test_dead_pin_discards_its_lane(self):
        faults = [Fault(FAULT_PIN, 0, 0, 9, 1), Fault(FAULT_CELL, 1, make_address(0, 1, 1, 3), 0, 1)]
        settings = small_settings(tsv_threshold=16)
        result = run([encode_march([READ0], 0)], settings, faults)
        self.assertEqual(result.lanes[0].read_path.tsv_flags, 1 << 9)
        self.assertTrue(result.status & status_bit("discarded", 0))
        self.assertFalse(result.status & status_bit("discarded", 1))
        self.assertEqual(result.maps[0].entries, [0] * 256)
        self.assertEqual(result.repairs, {repair_record(1, map_index(0, 1, 0), VALID | 1)})

    def test_lost_read_shifts_tags(self):
        program = [encode_march([WRITE0], 4), encode_march([READ0], 4)]
        faults = [Fault(FAULT_LOST_READ, 0, 3)]
        result = run(program, small_settings(), faults)
        lane0, lane1 = result.lanes
        self.assertTrue(result.read_lost)
        self.assertTrue(result.status & STATUS_READ_LOST)
        self.assertEqual(lane0.counters["compared"], 31)
        self.assertEqual(lane0.records[0][0], make_address(0, 0, 0, 3))
        self.assertEqual(lane1.counters["failing"], 0)
        self.assertEqual(result.repairs, set())
        self.assertTrue(result.status & status_bit("discarded", 1))
        self.assertFalse(result.early_timeout_possible)

        program.append(encode_march([WRITE0], 0))
        self.assertTrue(run(program, small_settings(), faults).early_timeout_possible)

    def test_bad_instruction_discards(self):
        faults = [Fault(FAULT_CELL, 0, make_address(0, 0, 0, 0), 0, 1)]
        result = run([encode_march([READ0], 0), 0x5000000], small_settings(), faults)
        self.assertTrue(result.status & STATUS_BAD_INSTRUCTION)
        self.assertEqual(result.repairs, set())


# ----------------------------------------------------------------------------
# Filter, spares and stream
# ----------------------------------------------------------------------------

class RepairTest(unittest.TestCase):
    def test_filter_keeps_last_four_pushed(self):
        allocator = Allocator(RepairMap())
        rows = [(0, 0, r) for r in "ABACDEA"]
        for index, key in enumerate(rows):
            allocator.take(index * 100, key)
        self.assertEqual([key[2] for _, key in allocator.pushes], list("ABCDEA"))

    def test_spares_per_bank(self):
        repair_map = RepairMap()
        repair_map.entries[map_index(1, 3, 0)] = VALID | COMMITTED | SENT | 0x50
        allocator = Allocator(repair_map)
        for index, row in enumerate([0x50, 0x10, 0x11, 0x12, 0x13, 0x14]):
            allocator.take(index * 100, (1, 3, row))
        allocator.take(700, (1, 4, 0x10))
        result = allocator.drain()
        self.assertEqual(result.held, [(1, 3, 0x50)])
        self.assertEqual([spare for _, spare in result.allocated], [1, 2, 3, 0])
        self.assertEqual(result.refused, [(1, 3, 0x13), (1, 3, 0x14)])

        repair_map.commit()
        self.assertEqual(repair_map.entries[map_index(1, 3, 1)], VALID | COMMITTED | 0x10)
        self.assertEqual(repair_map.entries[map_index(1, 3, 0)], VALID | COMMITTED | SENT | 0x50)

    def test_next_spare_follows_highest_valid(self):
        repair_map = RepairMap()
        repair_map.entries[map_index(0, 2, 1)] = VALID | COMMITTED | 0x7
        allocator = Allocator(repair_map)
        allocator.take(0, (0, 2, 0x8))
        allocator.take(100, (0, 2, 0x9))
        allocator.take(200, (0, 2, 0x7))
        result = allocator.drain()
        self.assertEqual([spare for _, spare in result.allocated], [2, 3])
        self.assertEqual(result.held, [(0, 2, 0x7)])

        repair_map.discard()
        self.assertEqual(repair_map.used(0, 2), 2)

    def test_repair_record_layout(self):
        self.assertEqual(repair_record(1, map_index(2, 5, 3), VALID | COMMITTED | 0x1234), 0x81971234)
        self.assertEqual(repair_record(0, map_index(0, 0, 0), VALID | 0xFFFF), 0x8000FFFF)

    def test_repairs_accumulate_across_runs(self):
        faults = [Fault(FAULT_CELL, 0, make_address(0, 1, 1, 3), 0, 1)]
        first = run([encode_march([READ0], 0)], small_settings(), faults)
        self.assertEqual(len(first.repairs), 1)
        faults.append(Fault(FAULT_CELL, 0, make_address(0, 1, 0, 3), 0, 1))
        second = run([encode_march([READ0], 0)], small_settings(), faults, maps=first.maps_after_stream)
        self.assertEqual(second.repairs, {repair_record(0, map_index(0, 1, 1), VALID)})

    def test_queue_overflow_is_flagged(self):
        apart = Allocator(RepairMap(), service_cycles=12)
        for index in range(40):
            apart.take(index * 12, (0, index % 16, index))
        self.assertFalse(apart.may_overflow())

        # one new row per cycle: the tenth finds eight unfinished, the one in service counted
        burst = Allocator(RepairMap())
        for index in range(9):
            burst.take(index, (0, index, 0))
        self.assertFalse(burst.may_overflow())
        burst.take(9, (0, 9, 0))
        self.assertTrue(burst.may_overflow())

        settings = small_settings(addr_hi=make_address(0, 15, 3, 0), tsv_threshold=0xFFFF)
        faults = [Fault(FAULT_PIN, 0, 0, 1, 1)]
        result = run([encode_march([READ0], 0, order=ROW_FAST)], settings, faults)
        self.assertTrue(result.may_overflow)
        self.assertFalse(result.status_mask & status_bit("repair_incomplete", 0))


# ----------------------------------------------------------------------------
# Scenario files
# ----------------------------------------------------------------------------

class ScenarioTest(unittest.TestCase):
    def test_committed_files_match_model(self):
        for name in generate.SCENARIOS:
            texts = generate.scenario_texts(name)
            self.assertEqual(casefiles.compare_folder(os.path.join(CASES, name), texts), [], name)
            for text in texts.values():
                self.assertTrue(text.startswith("// ") and "tests/cases/generate.py" in text.splitlines()[0])

    def test_wrong_expectation_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            scenario = os.path.join(folder, "tsv_pin")
            shutil.copytree(os.path.join(CASES, "tsv_pin"), scenario)
            with open(os.path.devnull, "w") as quiet:
                stdout, sys.stdout = sys.stdout, quiet
                try:
                    self.assertEqual(cli.main([scenario, "--check"]), 0)
                    path = os.path.join(scenario, "records1.hex")
                    with open(path) as handle:
                        lines = handle.read().splitlines()
                    lines[1] = "%016x" % (int(lines[1], 16) ^ 1 << 20)
                    with open(path, "w") as handle:
                        handle.write("\n".join(lines) + "\n")
                    self.assertEqual(cli.main([scenario, "--check"]), 1)
                finally:
                    sys.stdout = stdout


# ----------------------------------------------------------------------------
# Row slot and refresh
# ----------------------------------------------------------------------------

def sweep(name):
    return next(item for item in rowslot.SWEEPS if item.name == name)


def shortened(name, passes):
    item = sweep(name)
    return rowslot.Sweep(item.name, item.element, item.timing, item.lo, item.hi, passes)


def refresh_violations(result, timing, clears=()):
    """Rule 1.1 checks of every REFpb and ACT1, rebuilt from the command trace."""
    # clears holds the cycles from which a REFpb sees the marks of a PAUSE
    # count cleared, as in release 2.2
    clears = sorted(clears)
    problems = []
    open_since = {}
    precharged = [rowslot.PREA_CYCLES - 1] * 16
    used = [False] * 16
    closings = [0] * 16
    closing_count = 0
    last_refresh = {}
    sent = 0
    for cycle, command, sid, bank in result.trace:
        while clears and clears[0] <= cycle:
            clears.pop(0)
            used = [False] * 16
        pair = 16 * sid + bank
        if command == "ACT1":
            if pair in last_refresh and cycle < last_refresh[pair] + timing.rfc:
                problems.append((cycle, "ACT1 within tRFC", sid, bank))
            open_since[bank] = cycle
            used[bank] = True
        elif command in ("PRE", "RDA", "WRA"):
            open_since.pop(bank, None)
            precharged[bank] = cycle + (timing.wr if command == "WRA" else 0)
            closing_count += 1
            closings[bank] = closing_count
        elif command == "REF":
            outstanding = cycle // timing.refi_pb - sent
            sent += 1
            if bank in open_since or cycle < precharged[bank] + timing.rp:
                problems.append((cycle, "REFpb to an open bank", sid, bank))
            if pair in last_refresh and cycle < last_refresh[pair] + timing.rfc:
                problems.append((cycle, "REFpb within tRFC", sid, bank))
            released = not used[bank] or closing_count - closings[bank] < rowslot.RELEASE_CLOSINGS
            if outstanding < rowslot.POSTPONE_LIMIT and not released:
                problems.append((cycle, "REFpb to a bank that is not released", sid, bank))
            last_refresh[pair] = cycle
    return problems


def most_outstanding_between(result, refi_pb, start, end):
    """Most refreshes outstanding at a REFpb sent in cycles start to end - 1."""
    return max(cycle // refi_pb - sent for sent, (cycle, _) in enumerate(result.refreshes) if start <= cycle < end)


def pause_bound_misses(result, timing):
    """REFpbs of a PAUSE count sent later than the release 2.2 bound."""
    # REFpb number m, the j-th after the count's start s, goes by the later
    # of its due cycle m*REFI_PB and c + j - 1, where c is the later of
    # s + 1 and s + tRP + tWR - 3 (tWR at least 1).
    misses = []
    for start, end in result.pause_counts:
        closed = max(start + 1, start + timing.rp + max(timing.wr, 1) - 3)
        before = sum(1 for cycle, _ in result.refreshes if cycle < start)
        number = before + 1
        while True:
            bound = max(closed + number - before - 1, number * timing.refi_pb)
            if bound >= end:
                break
            if number > len(result.refreshes) or result.refreshes[number - 1][0] > bound:
                misses.append((number, bound))
            number += 1
    return misses


def catch_up(result, timing):
    """REFpbs sent before the first PAUSE count, those outstanding at its start and when the last of them goes."""
    start = result.pause_counts[0][0]
    before = sum(1 for cycle, _ in result.refreshes if cycle < start)
    outstanding = start // timing.refi_pb - before
    last = result.refreshes[before + outstanding - 1][0] if outstanding else None
    return before, outstanding, last


def last_late(result, timing):
    """Cycle of the last REFpb of the first PAUSE count sent after the cycle in which it fell due."""
    start, end = result.pause_counts[0]
    late = [cycle for number, (cycle, _) in enumerate(result.refreshes, 1)
            if start <= cycle < end and cycle > number * timing.refi_pb]
    return max(late, default=None)


def rule_30_violations(result, timing):
    """Release 3.0 checks of every command, rebuilt from the command trace."""
    # The candidate of each ACT1 runs from the cycle after the ACT1 before it,
    # or from the end of a PAUSE count between the two. The row slot decides
    # on the bank state of earlier cycles and on the visit queue after the
    # column command of its own cycle, as the lane does.
    spacing = timing.refresh_spacing
    lookahead = rowslot.lookahead_limit(timing)
    counts = result.pause_counts
    windows = []
    previous = -1
    for cycle, command, sid, bank in result.trace:
        if command == "ACT1":
            begin = previous + 1
            for start, end in counts:
                if previous < start and end <= cycle:
                    begin = max(begin, end)
            windows.append((begin, cycle, 16 * sid + bank))
            previous = cycle

    # Accesses of each visit, the column commands to its bank up to the next
    # ACT1 of that bank
    lengths = []
    visit_of = {}
    cycles = {}
    for cycle, command, sid, bank in result.trace:
        cycles.setdefault(cycle, []).append((command, sid, bank))
        if command == "ACT1":
            visit_of[bank] = len(lengths)
            lengths.append(0)
        elif command in ("RD", "WR", "RDA", "WRA"):
            lengths[visit_of[bank]] += 1

    problems = []
    open_since = {}
    precharged = [rowslot.PREA_CYCLES - 1] * 16
    used = [False] * 16
    closings = [0] * 16
    closing_count = 0
    expires = [0] * 16
    recent = [set() for _ in range(16)]
    last_refresh = None
    last_act1 = None
    yielding = False
    sent = 0
    window = 0
    held_from = None
    queued = {}
    queued_work = 0
    visit_of = {}
    visits = 0

    def is_recent(pair, cycle):
        return pair in recent[pair % 16] and cycle < expires[pair % 16]

    for cycle in range(max(cycles, default=-1) + 1):
        commands = cycles.get(cycle, ())
        while window < len(windows) and windows[window][1] < cycle:
            window, held_from = window + 1, None
        begin, act_cycle, candidate = windows[window] if window < len(windows) else (None, None, None)
        inside = begin is not None and begin <= cycle

        # Visit queue after the column command
        for command, sid, bank in commands:
            if command in ("RD", "WR", "RDA", "WRA"):
                visit = visit_of[bank]
                queued[visit] -= 1
                queued_work -= 1
                if queued[visit] == 0:
                    del queued[visit]

        # Candidate's ACT1 conditions apart from the refresh bars and the row
        # slot, and with them
        open_ready = ready = False
        if inside and cycle >= rowslot.PREA_CYCLES:
            bank = candidate % 16
            open_ready = (len(queued) < rowslot.QUEUE_VISITS and queued_work <= lookahead
                          and bank not in open_since and cycle >= precharged[bank] + timing.rp
                          and (last_act1 is None or cycle >= last_act1 + 2 + timing.rrd))
            ready = (open_ready and (last_act1 is None or cycle >= last_act1 + 3) and not is_recent(candidate, cycle)
                     and (last_refresh is None or cycle >= last_refresh + spacing))

        # Commands against the state of earlier cycles
        for command, sid, bank in commands:
            pair = 16 * sid + bank
            if command != "REF" and any(start <= cycle < end for start, end in counts):
                problems.append((cycle, command + " in a PAUSE count", sid, bank))
            if command == "ACT1":
                if is_recent(pair, cycle):
                    problems.append((cycle, "ACT1 to a recent pair", sid, bank))
                if last_refresh is not None and cycle < last_refresh + spacing:
                    problems.append((cycle, "ACT1 within the spacing", sid, bank))
            elif command == "REF":
                outstanding = cycle // timing.refi_pb - sent
                if bank in open_since or cycle < precharged[bank] + timing.rp:
                    problems.append((cycle, "REFpb to an open bank", sid, bank))
                if is_recent(pair, cycle):
                    problems.append((cycle, "REFpb to a recent pair", sid, bank))
                if last_refresh is not None and cycle < last_refresh + spacing:
                    problems.append((cycle, "REFpb within the spacing", sid, bank))
                if inside and held_from is not None and held_from <= cycle and bank == candidate % 16:
                    problems.append((cycle, "REFpb to the held bank index", sid, bank))
                if yielding and ready and outstanding < rowslot.POSTPONE_LIMIT:
                    problems.append((cycle, "REFpb before a ready ACT1", sid, bank))
                pausing = any(start < cycle <= end - 1 - timing.rfc for start, end in counts)
                released = not used[bank] or closing_count - closings[bank] < rowslot.RELEASE_CLOSINGS or pausing
                if outstanding < rowslot.POSTPONE_LIMIT and not released:
                    problems.append((cycle, "REFpb to a bank that is not released", sid, bank))

        # Bank state, closings first
        for command, sid, bank in commands:
            if command in ("PRE", "RDA", "WRA"):
                open_since.pop(bank, None)
                precharged[bank] = cycle + (timing.wr if command == "WRA" else 0)
                closing_count += 1
                closings[bank] = closing_count
        for command, sid, bank in commands:
            pair = 16 * sid + bank
            if command == "ACT1":
                open_since[bank] = cycle
                used[bank] = True
                last_act1 = cycle
                yielding = False
                visit_of[bank] = visits
                queued[visits] = lengths[visits]
                queued_work += lengths[visits]
                visits += 1
            elif command == "REF":
                if cycle >= expires[bank]:
                    recent[bank] = set()
                recent[bank].add(pair)
                expires[bank] = cycle + timing.rfc
                last_refresh = cycle
                yielding = True
                sent += 1

        # Registered hold of the candidate's bank index
        if inside and cycle < act_cycle and held_from is None and open_ready and is_recent(candidate, cycle):
            held_from = cycle + 1
    return problems


def pause_bound_30(result, timing, condition="bound"):
    """REFpbs of each PAUSE count held to the release 3.0 bound: (number, due, bound, sent)."""
    # REFpb number m, the j-th sent in cycle s or later, goes by the later of
    # its due cycle and c_d + (j - 1)*d, where c is the later of s + 1 and
    # s + tRP + tWR - 3 (tWR at least 1), and c_d is c or the last REFpb
    # before c plus d, whichever is later. The bound is checked where it lies
    # in the release part, up to e - tRFC, or with condition "due" for every
    # refresh that falls due by then.
    spacing = timing.refresh_spacing
    checked = []
    for start, end in result.pause_counts:
        last = end - 1 - timing.rfc
        closed = max(start + 1, start + timing.rp + max(timing.wr, 1) - 3)
        earlier = [cycle for cycle, _ in result.refreshes if cycle < closed]
        if earlier:
            closed = max(closed, earlier[-1] + spacing)
        before = sum(1 for cycle, _ in result.refreshes if cycle < start)
        number = before + 1
        while True:
            due = number * timing.refi_pb
            bound = max(closed + (number - before - 1) * spacing, due)
            if (bound if condition == "bound" else due) > last:
                break
            sent = result.refreshes[number - 1][0] if number <= len(result.refreshes) else None
            checked.append((number, due, bound, sent))
            number += 1
    return checked


def bound_misses(checked):
    return [item for item in checked if item[3] is None or item[3] > item[2]]


def lateness_terms(element, timing, lo, hi):
    """W, X, H*Y where X is not 0, and U of one element over its box."""
    # U = G + E - tRCD + tRP with E of section 5.3 and the activate lead
    # G = (K + n)/R of section 5.4, W = 4*tRFC - 3 + U, and X = (H - 1)*Y
    # when the sweep can return to a bank index at once
    fields = box_fields(lo, hi)
    banks, sids, rows, columns = (high - low + 1 for low, high in
                                  (fields["bank"], fields["sid"], fields["row"], fields["column"]))
    row_fast = element.order == ROW_FAST
    operations = element.operations
    spacings = _spacings(element, timing)
    rate = access_rate(element, timing, lo, hi)
    slots = sum(spacings)
    writes = [k for k, operation in enumerate(operations) if operation.write]
    if row_fast and writes and not operations[-1].write:
        slots = max(slots, sum(spacings[:writes[-1]]) + timing.wr + spacings[-1])
    visit = slots * (1 if row_fast else columns)
    last = visit - spacings[-1]
    close = max(timing.ras, timing.rcd + last)
    if writes:
        last_write = visit - slots + sum(spacings[:writes[-1]])
        close = max(close, timing.rcd + last_write + timing.wr)
    spacing = timing.refresh_spacing
    lead = math.ceil((rowslot.lookahead_limit(timing) + len(operations)) / rate)
    wait = lead + close - timing.rcd + timing.rp

    # P = 2 + E + tRP, and at least 4 more than ACT3 to the RDA or WRA that
    # closes the visit
    bank_cycle = 2 + close + timing.rp
    if close == timing.rcd + last + (timing.wr if operations[-1].write else 0):
        bank_cycle = max(bank_cycle, close - (timing.wr if operations[-1].write else 0) + 4)
    visit_time = len(operations) * (1 if row_fast else columns) / rate
    lap = max(banks * visit_time, bank_cycle + timing.rfc + 1 + 4 * spacing)
    per_sid = rows * (columns if row_fast else 1)
    closings = 2 if sids == 1 else 3 if per_sid >= 2 else 4
    returns = (banks - 1) * visit <= wait + 4 * spacing
    if not returns:
        return 4 * timing.rfc - 3 + wait, 0, 0, wait
    return 4 * timing.rfc - 3 + wait, (closings - 1) * lap, closings * lap, wait


def lateness_bound(elements, timing, lo, hi):
    """23*REFI_PB + W + X + d - 1, with W + X of the element that gives the largest."""
    waits = [sum(lateness_terms(element, timing, lo, hi)[:2]) for element in elements]
    return 23 * timing.refi_pb + math.ceil(max(waits)) + timing.refresh_spacing - 1


def lateness_conditions(elements, timing, lo, hi):
    """U + 64*d within 64*REFI_PB and, where X is not 0, H*Y within 64*REFI_PB."""
    for element in elements:
        _, _, closings, wait = lateness_terms(element, timing, lo, hi)
        if max(wait + 64 * timing.refresh_spacing, closings) > 64 * timing.refi_pb:
            return False
    return True


class RowSlotTest(unittest.TestCase):
    def test_refresh_off_gives_section_5_3_rate(self):
        timing = Timing(refi_pb=0)
        read, write = Operation(False, 0), Operation(True, 1)
        cases = [
            (COLUMN_FAST, (read,), make_address(0, 15, 3, 63)),
            (COLUMN_FAST, (read, write), make_address(0, 15, 3, 63)),
            (COLUMN_FAST, (write,), make_address(0, 7, 3, 31)),
            (COLUMN_FAST, (read,), make_address(0, 0, 15, 1)),
            (COLUMN_FAST, (read,), make_address(0, 3, 15, 7)),
            (ROW_FAST, (read,), make_address(0, 15, 3, 7)),
            (ROW_FAST, (read, write), make_address(0, 15, 3, 7)),
        ]
        for order, operations, high in cases:
            element = Element(0, False, order, operations, 0)
            expected = access_rate(element, timing, 0, high)
            per_pass = len(list(addresses(element, 0, high))) * len(operations)
            result = rowslot.simulate(element, timing, 0, high, passes=2 * -(-2000 // per_pass))
            self.assertLess(abs(result.rate / expected - 1), Fraction(2, 100), (order, operations, hex(high)))
            self.assertEqual(result.refreshes, [])

    def test_every_pair_once_per_round(self):
        for name in ("pc_gbps", "pc_gbps_read_write", "pc_gbps_refi34"):
            result = shortened(name, 8).run(rowslot.RULE_11)
            pairs = [pair for _, pair in result.refreshes]
            self.assertGreater(len(pairs), 64 * 5, name)
            for start in range(0, len(pairs) - 63, 64):
                self.assertEqual(sorted(pairs[start:start + 64]), list(range(64)), (name, start))

    def test_never_to_a_recent_or_open_bank(self):
        cases = [shortened("pc_gbps", 8), shortened("pc_gbps_down", 8), shortened("pc_gbps_read_write", 4),
                 shortened("pc_gbps_four_sids", 2), shortened("pc_gbps_refi34", 8),
                 # long visits, so that the last owed pairs of a round wait for the limit
                 rowslot.Sweep("long_visits", Element(0, False, COLUMN_FAST, (Operation(False, 0), Operation(True, 1)), 0),
                               Timing(), 0, make_address(0, 15, 1, 63), 4)]
        for case in cases:
            result = case.run(rowslot.RULE_11)
            self.assertEqual(refresh_violations(result, case.timing)[:3], [], case.name)
        self.assertGreaterEqual(cases[-1].run(rowslot.RULE_11).most_outstanding, rowslot.POSTPONE_LIMIT)

    def test_release_after_the_sweep_leaves(self):
        # A refresh below the limit goes to a bank index within four closings of its own
        result = shortened("pc_gbps", 8).run(rowslot.RULE_11)
        self.assertLess(result.most_outstanding, rowslot.POSTPONE_LIMIT)
        self.assertEqual(result.barred_cycles, 0)

    def test_release_1_0_cases(self):
        # pc_gbps as the testbench measured it with the rule of release 1.0
        result = shortened("pc_gbps", 8).run(rowslot.RULE_10)
        self.assertEqual(result.gbps, 162.0)
        self.assertEqual((result.most_outstanding, result.latest_after_due), (12, 804))

        # review row V2: a read and a write per address locks below 162 Gb/s
        result = shortened("pc_gbps_read_write", 8).run(rowslot.RULE_10)
        self.assertAlmostEqual(result.gbps, 152.47, places=2)

    def test_release_1_1_keeps_the_rate(self):
        for item in rowslot.SWEEPS:
            result = shortened(item.name, max(4, item.passes // 4)).run(rowslot.RULE_11)
            self.assertEqual(result.rate, item.rate(), item.name)
            self.assertLess(result.most_outstanding, rowslot.POSTPONE_LIMIT, item.name)
            if item.timing.refi_pb:
                visit = 64 * len(item.element.operations)
                late = 23 * item.timing.refi_pb + visit + item.timing.rp
                self.assertLessEqual(result.latest_after_due, late, item.name)
                self.assertLess(result.longest_gap, 128 * item.timing.refi_pb + late, item.name)

    def test_review_range(self):
        # No sweep, only a PAUSE, so every bank index stays closed and released
        element = sweep("pc_gbps").element
        window = 60000
        figures = {}
        for rfc in (957, 958, 959):
            timing = Timing(refi_pb=15, rfc=rfc)
            result = rowslot.simulate(element, timing, 0, 0, passes=0, pause_until=2 * window)
            figures[rfc] = [most_outstanding_between(result, 15, start, start + window) for start in (0, window)]

        # 64*REFI_PB >= tRFC + 3 holds at 957 only
        self.assertLessEqual(figures[957][1], figures[957][0], figures)
        self.assertEqual(figures[957], [48, 48])
        for rfc in (958, 959):
            self.assertGreaterEqual(figures[rfc][1], figures[rfc][0] + 5, figures)

        # The whole run is one PAUSE count, and release 2.2 does no better:
        # every owed pair is recent, so the catch-up bound does not hold here
        timing = Timing(refi_pb=15, rfc=957)
        result = rowslot.simulate(element, timing, 0, 0, passes=0, rule=rowslot.RULE_22, pause_until=2 * window)
        self.assertEqual(result.pause_counts, [(5, 2 * window)])
        self.assertEqual([most_outstanding_between(result, 15, start, start + window) for start in (0, window)],
                         [48, 48])
        self.assertNotEqual(pause_bound_misses(result, timing), [])

    def test_review_short_run(self):
        timing = Timing()
        element = sweep("pc_gbps").element
        lap = make_address(0, 15, 0, 63)

        # One lap, then a PAUSE, then END at 79 intervals
        end = 79 * timing.refi_pb
        result = rowslot.simulate(element, timing, 0, lap, passes=1, pause_until=end)
        pairs = {pair for _, pair in result.refreshes}
        self.assertLess(result.last_cycle, 20 * timing.refi_pb)
        self.assertGreater(result.cycles, 64 * timing.refi_pb)
        self.assertEqual((result.cycles, len(result.refreshes), len(pairs)), (5372, 55, 55))

        # W of section 4.2 for a single read over 64 columns
        wait = 4 * timing.rfc - 3 + 45 + 75 - timing.rcd + timing.rp
        self.assertEqual(wait, 837)
        result = rowslot.simulate(element, timing, 0, lap, passes=1, pause_until=87 * timing.refi_pb)
        self.assertLess(len({pair for _, pair in result.refreshes}), 64)
        result = rowslot.simulate(element, timing, 0, lap, passes=1, pause_until=87 * timing.refi_pb + wait)
        self.assertEqual({pair for _, pair in result.refreshes}, set(range(64)))

    def test_release_2_2_short_run(self):
        timing = Timing()
        element = sweep("pc_gbps").element
        lap = make_address(0, 15, 0, 63)

        # Row W2's run: one lap, a PAUSE, END at 79 intervals
        end = 79 * timing.refi_pb
        result = rowslot.simulate(element, timing, 0, lap, passes=1, rule=rowslot.RULE_22, pause_until=end)
        pairs = {pair for _, pair in result.refreshes}
        self.assertEqual((result.cycles, len(result.refreshes), len(pairs)), (5372, 78, 64))
        self.assertEqual((result.most_outstanding, result.latest_after_due), (1, 0))

        # REFpb 64 goes in the cycle it falls due, so the run needs 64*REFI_PB + 1 cycles
        # where release 2.1 needs 87*REFI_PB + 1
        for rule, intervals in ((rowslot.RULE_22, 64), (rowslot.RULE_11, 87)):
            figures = []
            for extra in (0, 1):
                result = rowslot.simulate(element, timing, 0, lap, passes=1, rule=rule,
                                          pause_until=intervals * timing.refi_pb + extra)
                figures.append(len({pair for _, pair in result.refreshes}))
            self.assertEqual(figures, [63, 64], rule)

    def test_review_refresh_lockout(self):
        # One single-read lap. A bank index takes four REFpb a round of 64
        # intervals and each restarts tRFC for all four pairs, so with tRFC
        # above 16*REFI_PB it can stay recent for good and the lap never ends,
        # in both releases, inside the old range 64*REFI_PB >= tRFC + 3.
        element = sweep("pc_gbps").element
        lap = make_address(0, 15, 0, 63)
        for rule in (rowslot.RULE_11, rowslot.RULE_22):
            ending = [Timing(), GRADE_1300, Timing(refi_pb=34, rfc=600)]
            ending += [Timing(refi_pb=refi, rfc=16 * refi) for refi in (15, 30, 34, 48)]
            for timing in ending:
                result = rowslot.simulate(element, timing, 0, lap, passes=1, rule=rule, max_cycles=200000)
                self.assertLess(result.last_cycle, 10000, (rule, timing))
            for timing in (Timing(refi_pb=30, rfc=600), Timing(refi_pb=15, rfc=300), Timing(refi_pb=34, rfc=612)):
                self.assertGreaterEqual(64 * timing.refi_pb, timing.rfc + 3)
                with self.assertRaises(RuntimeError, msg=(rule, timing)):
                    rowslot.simulate(element, timing, 0, lap, passes=1, rule=rule, max_cycles=200000)

    def test_review_drain_start(self):
        # With tRP + tWR of 3 or less, s + tRP + tWR - 3 lies before the
        # cycle s + 1 from which the marks read cleared, and the first
        # REFpbs of the count go a cycle or two after that bound.
        element = sweep("pc_gbps").element
        lap = make_address(0, 15, 0, 63)
        for timing in (Timing(refi_pb=30, rfc=480, rp=1, wr=1), Timing(refi_pb=15, rfc=240, rp=2, wr=1)):
            result = rowslot.simulate(element, timing, 0, lap, passes=1, rule=rowslot.RULE_22, pause_until=30000)
            self.assertGreater(catch_up(result, timing)[1], 0, timing)
            self.assertEqual(pause_bound_misses(result, timing), [], timing)
            start = result.pause_counts[0][0]
            before = catch_up(result, timing)[0]
            first = result.refreshes[before][0]
            self.assertGreater(first, start + timing.rp + timing.wr - 3, timing)

    def test_review_pause(self):
        timing = Timing()
        element = sweep("pc_gbps").element
        result = rowslot.simulate(element, timing, 0, make_address(0, 15, 0, 63), passes=1,
                                  pause_until=4 * 64 * timing.refi_pb)
        closings = [(cycle, bank) for cycle, command, _, bank in result.trace if command in ("PRE", "RDA", "WRA")]
        pause_from = closings[-1][0]
        self.assertEqual([bank for _, bank in closings[-4:]], [12, 13, 14, 15])

        # Below the limit only the last four closed bank indexes take a REFpb
        paused = [(cycle, pair, cycle // timing.refi_pb - sent, cycle - (sent + 1) * timing.refi_pb)
                  for sent, (cycle, pair) in enumerate(result.refreshes) if cycle > pause_from]
        below = {pair % 16 for _, pair, outstanding, _ in paused if outstanding < rowslot.POSTPONE_LIMIT}
        self.assertEqual(below, {12, 13, 14, 15})

        # The count sits at the limit and refreshes go 23 intervals late
        self.assertEqual(result.most_outstanding, rowslot.POSTPONE_LIMIT)
        self.assertEqual(result.latest_after_due, 23 * timing.refi_pb)
        self.assertEqual([late for _, _, _, late in paused[-10:]], [1564] * 10)
        self.assertLessEqual(result.latest_after_due, 23 * timing.refi_pb + 837)
        self.assertNotEqual(pause_bound_misses(result, timing), [])

        # Release 2.2: the count starts three cycles after the last RDA, and
        # every refresh of the count goes in the cycle in which it falls due
        fixed = rowslot.simulate(element, timing, 0, make_address(0, 15, 0, 63), passes=1, rule=rowslot.RULE_22,
                                 pause_until=4 * 64 * timing.refi_pb)
        start = pause_from + 3
        self.assertEqual(fixed.pause_counts, [(start, 4 * 64 * timing.refi_pb)])
        self.assertEqual(catch_up(fixed, timing), (19, 0, None))
        self.assertEqual((fixed.most_outstanding, fixed.latest_after_due), (1, 0))
        self.assertEqual((len(result.refreshes), len(fixed.refreshes)), (232, 255))
        self.assertEqual({pair % 16 for cycle, pair in fixed.refreshes if cycle > start}, set(range(16)))
        self.assertEqual(pause_bound_misses(fixed, timing), [])
        self.assertEqual(refresh_violations(fixed, timing, clears=[start + 1]), [])
        self.assertNotEqual(refresh_violations(fixed, timing), [])

    def test_release_2_2_pause_at_the_limit(self):
        # A read and a write per address over 16 bank indexes reaches the
        # limit, and the PAUSE that follows starts with 23 outstanding
        element = Element(0, False, COLUMN_FAST, (Operation(False, 0), Operation(True, 1)), 0)
        high = make_address(0, 15, 1, 63)
        timing = Timing()
        figures = {}
        for rule in (rowslot.RULE_11, rowslot.RULE_22):
            result = rowslot.simulate(element, timing, 0, high, passes=2, rule=rule, pause_until=60000)
            figures[rule] = result
            self.assertEqual(result.pause_counts, [(49176, 60000)], rule)
            self.assertEqual(result.most_outstanding, 31, rule)
            self.assertEqual(catch_up(result, timing)[:2], (700, 23), rule)

        # The last closing is a WRA in cycle 49173, so every bank index is
        # closed from 49199 on, and the 23 go by 49220 against 50728
        closings = [(cycle, command) for cycle, command, _, _ in figures[rowslot.RULE_22].trace
                    if command in ("PRE", "RDA", "WRA")]
        self.assertEqual(closings[-1], (49173, "WRA"))
        self.assertEqual(catch_up(figures[rowslot.RULE_22], timing)[2], 49220)
        self.assertEqual(catch_up(figures[rowslot.RULE_11], timing)[2], 50728)
        fixed = figures[rowslot.RULE_22]
        self.assertEqual(pause_bound_misses(fixed, timing), [])
        self.assertEqual(last_late(fixed, timing), 49220)
        self.assertEqual(most_outstanding_between(fixed, timing.refi_pb, 49221, 60000), 1)
        self.assertEqual(refresh_violations(fixed, timing, clears=[49177])[:3], [])
        self.assertNotEqual(pause_bound_misses(figures[rowslot.RULE_11], timing), [])

        # After one pass the first REFpb of the count goes in cycle s + 1, to a
        # bank index that only the cleared marks release
        result = rowslot.simulate(element, timing, 0, high, passes=1, rule=rowslot.RULE_22, pause_until=30000)
        self.assertEqual(result.pause_counts, [(24600, 30000)])
        self.assertEqual(catch_up(result, timing), (343, 18, 24618))
        self.assertEqual(refresh_violations(result, timing, clears=[24601]), [])
        self.assertEqual(refresh_violations(result, timing, clears=[24602])[:1],
                         [(24601, "REFpb to a bank that is not released", 0, 7)])

        # At REFI_PB 34 the count starts with 40 outstanding and the last of
        # them goes exactly at the bound, s + tRP + tWR - 3 + 40 - 1. The
        # refreshes that fall due meanwhile wait behind them.
        timing = Timing(refi_pb=34)
        result = rowslot.simulate(element, timing, 0, high, passes=2, rule=rowslot.RULE_22, pause_until=60000)
        self.assertEqual(catch_up(result, timing), (1406, 40, 49176 + 12 + 14 - 3 + 39))
        self.assertEqual(pause_bound_misses(result, timing), [])
        waiting = [cycle - number * 34 for number, (cycle, _) in enumerate(result.refreshes, 1)
                   if 49176 < number * 34 and cycle < 49260]
        self.assertEqual(max(waiting), 41)
        self.assertEqual(last_late(result, timing), 49240)
        self.assertEqual(most_outstanding_between(result, 34, 49241, 60000), 1)

    def test_release_2_2_resume_after_pause(self):
        # One pass of pc_gbps, a PAUSE, and the pass after it measured alone
        element = sweep("pc_gbps").element
        high = make_address(0, 15, 3, 63)
        figures = {}
        for timing in (Timing(), Timing(refi_pb=34), Timing(refi_pb=48), GRADE_1300):
            refi_pb = timing.refi_pb
            for pause in (0, 64 * refi_pb):
                for rule in (rowslot.RULE_11, rowslot.RULE_22):
                    result = rowslot.simulate(element, timing, 0, high, passes=2, rule=rule, window_passes=1,
                                              pause_after=1, pause_cycles=pause)
                    end = result.pause_counts[0][1]
                    waiting = end // refi_pb - sum(1 for cycle, _ in result.refreshes if cycle < end)
                    figures[refi_pb, pause, rule] = (result.last_cycle - result.first_cycle + 1,
                                                     result.barred_cycles, waiting)
                    if (refi_pb, pause, rule) == (68, 64 * 68, rowslot.RULE_22):
                        self.assertAlmostEqual(result.gbps, 159.66, places=2)

        # Release 2.1 resumes 23 short of the limit at 68 without cost. Release
        # 2.2 resumes with none outstanding and repeats the first lap's cost.
        self.assertEqual(figures[68, 64 * 68, rowslot.RULE_11], (4096, 0, 23))
        self.assertEqual(figures[68, 64 * 68, rowslot.RULE_22], (4156, 704, 0))
        self.assertEqual(figures[68, 0, rowslot.RULE_11], (4096, 0, 2))
        self.assertEqual(figures[68, 0, rowslot.RULE_22], (4335, 698, 2))
        self.assertEqual(figures[34, 64 * 34, rowslot.RULE_11], (4096, 0, 23))
        self.assertEqual(figures[34, 64 * 34, rowslot.RULE_22], (4219, 217, 0))
        self.assertEqual(figures[48, 64 * 48, rowslot.RULE_22][:2], (4096, 0))
        self.assertEqual(figures[79, 64 * 79, rowslot.RULE_22][:2], (4096, 0))

        # The first pass of a run, for comparison
        result = rowslot.simulate(element, Timing(), 0, high, passes=1, rule=rowslot.RULE_22, window_passes=1)
        self.assertEqual((result.last_cycle - result.first_cycle + 1, result.barred_cycles), (4389, 727))

    def test_release_2_2_bound_at_other_timings(self):
        # REFI_PB 34 and 48, and the 1.3 GHz values of the specification
        single = sweep("pc_gbps").element
        both = Element(0, False, COLUMN_FAST, (Operation(False, 0), Operation(True, 1)), 0)
        expected = {
            34: ((1190, 34, 1, 1190, None), (49176, 1406, 40, 49238, 49240)),
            48: ((1220, 25, 0, None, None), (49176, 1001, 23, 49202, 49203)),
            79: ((1554, 19, 0, None, None), (61466, 755, 23, 61506, 61506)),
        }
        for timing in (Timing(refi_pb=34), Timing(refi_pb=48), GRADE_1300):
            refi_pb = timing.refi_pb
            lap = rowslot.simulate(single, timing, 0, make_address(0, 15, 0, 63), passes=1, rule=rowslot.RULE_22,
                                   pause_until=4 * 64 * refi_pb)
            limit = rowslot.simulate(both, timing, 0, make_address(0, 15, 1, 63), passes=2, rule=rowslot.RULE_22,
                                     pause_until=75000)
            figures = tuple((result.pause_counts[0][0],) + catch_up(result, timing) + (last_late(result, timing),)
                            for result in (lap, limit))
            self.assertEqual(figures, expected[refi_pb], refi_pb)
            for result in (lap, limit):
                self.assertEqual(pause_bound_misses(result, timing), [], refi_pb)
                start, end = result.pause_counts[0]
                settled = (last_late(result, timing) or start) + 1
                self.assertEqual(most_outstanding_between(result, refi_pb, settled, end), 1, refi_pb)

            # At 34 one REFpb of the sweep goes 2 cycles late, before the PAUSE
            self.assertEqual(lap.latest_after_due, 0 if refi_pb != 34 else 2)

    def test_release_2_2_without_pause(self):
        # Without a PAUSE the two rules send the same commands
        for name, passes in (("pc_gbps", 4), ("pc_gbps_down", 4), ("pc_gbps_read_write", 2)):
            item = shortened(name, passes)
            self.assertEqual(item.run(rowslot.RULE_11).trace, item.run(rowslot.RULE_22).trace, name)

    def test_review_precharge_lag(self):
        element = Element(0, False, COLUMN_FAST, (Operation(True, 0), Operation(False, 0)), 0)
        figures = {}
        for banks, write_recovery in ((8, 14), (8, 4), (16, 14)):
            timing = Timing(rtw=1, wtr=1, wr=write_recovery)
            high = make_address(3, banks - 1, 3, 37)
            self.assertEqual(access_rate(element, timing, 0, high), 1)
            visit = 38 * 2
            lead = rowslot.lookahead_limit(timing) + 2
            late = timing.wr - timing.wtr - 1
            self.assertEqual((visit, lead), (76, 46))

            result = rowslot.simulate(element, timing, 0, high, passes=8 if banks == 8 else 4)
            commands = {command for _, command, _, _ in result.trace}
            self.assertNotIn("RDA", commands)
            self.assertNotIn("WRA", commands)
            figures[banks, write_recovery] = ((banks - 5) * visit >= timing.rfc + lead,
                                              (banks - 5) * visit >= timing.rfc + lead + late,
                                              result.barred_cycles)

        # Old condition holds at 8 banks (228 >= 226), corrected one fails at tWR 14
        self.assertEqual(figures[8, 14][:2], (True, False))
        self.assertGreater(figures[8, 14][2], 0, figures)
        self.assertEqual(figures[8, 4], (True, True, 0))
        self.assertEqual(figures[16, 14], (True, True, 0))

    def test_review_same_cycle_closings(self):
        rule = rowslot.RuleEleven(Timing())
        for bank in range(16):
            rule.closing(bank, 100 + bank)

        # A PRE and an RDA of one cycle, as the lane applies them
        rule.closing(3, 200)
        rule.closing(5, 200)
        self.assertEqual((rule.age[3], rule.age[5]), (0, 0))
        self.assertEqual(rule.age[14], 3)

    def test_sweep_command(self):
        with open(os.path.devnull, "w") as quiet:
            stdout, sys.stdout = sys.stdout, quiet
            try:
                original = rowslot.SWEEPS
                cli.SWEEPS = tuple(shortened(item.name, 2) for item in original[:2])
                self.assertEqual(cli.main(["--sweeps"]), 0)
            finally:
                cli.SWEEPS = rowslot.SWEEPS
                sys.stdout = stdout


# ----------------------------------------------------------------------------
# Release 3.0 refresh rule
# ----------------------------------------------------------------------------

BOTH = Element(0, False, COLUMN_FAST, (Operation(False, 0), Operation(True, 1)), 0)
LAP = make_address(0, 15, 0, 63)
TWO_ROWS = make_address(0, 15, 1, 63)
SMALL_LAP = make_address(0, 15, 0, 3)
SLOW = os.environ.get("RUNNEL_MODEL_SLOW") == "1"


def spaced(timing, **changes):
    return dataclasses.replace(timing, **changes)


class WithoutYield(rowslot.RuleThirty):
    """Release 3.0 with a REFpb ahead of a ready ACT1 throughout."""

    def yields(self, lane, t):
        return False


class PairHold(rowslot.RuleThirty):
    """Release 3.0 with the hold set by the recent pair alone."""

    def cycle_end(self, candidate, ready, command, t):
        super().cycle_end(candidate, True, command, t)


def simulate_variant(rule, *arguments, **options):
    with mock.patch.dict(rowslot.RULES, {rule.__name__: rule}):
        return rowslot.simulate(*arguments, rule=rule.__name__, **options)


def count_figures(result, timing):
    """Outstanding at the start and after the end of the first PAUSE count, and the latest REFpb in it."""
    start, end = result.pause_counts[0]
    at_start = start // timing.refi_pb - sum(1 for cycle, _ in result.refreshes if cycle < start)
    at_end = (end - 1) // timing.refi_pb - sum(1 for cycle, _ in result.refreshes if cycle < end)
    latest = max((cycle - number * timing.refi_pb for number, (cycle, _) in enumerate(result.refreshes, 1)
                  if start <= cycle < end), default=None)
    return at_start, at_end, latest


def least_margin(checked):
    return min(bound - sent for _, _, bound, sent in checked if sent is not None)


def lap_problem(values):
    """One lap of the exhaustive run: None when it ends within the wait of each ACT1, else the reason."""
    rp, rrd, refi_pb, rfc, rrefd, check = values
    timing = Timing(rp=rp, rrd=rrd, refi_pb=refi_pb, rfc=rfc, rrefd=rrefd)
    element = sweep("pc_gbps").element

    # Wait of one ACT1: the recent mark, 63 REFpbs before the hold and 120
    # to other bank indexes after it, d apart, and an allowance for the
    # timing rules. The hold waits for the other conditions of the ACT1, so
    # the REFpbs before it count too.
    wait = rfc + 1 + (63 + 120) * timing.refresh_spacing + rp + timing.ras + rrd + 20
    try:
        result = rowslot.simulate(element, timing, 0, SMALL_LAP, rule=rowslot.RULE_30, check_range=check,
                                  max_cycles=16 * wait + 1000)
    except RuntimeError:
        return values, "lap does not end"
    if result.refused:
        return values, "refused"

    activates = [cycle for cycle, command, _, _ in result.trace if command == "ACT1"]
    longest = max(later - earlier for earlier, later in zip([0] + activates, activates))
    if len(activates) != 16 or longest > wait:
        return values, "%d ACT1, %d cycles apart at most" % (len(activates), longest)
    problems = rule_30_violations(result, timing)
    if problems:
        return values, problems[0]
    if check and result.latest_after_due > lateness_bound([element], timing, 0, SMALL_LAP):
        return values, "REFpb %d cycles late" % result.latest_after_due
    return None


def range_values(rp, rrd, highest):
    # Spacings from a third of REFI_PB up are refused and run with the check off
    for refi_pb in range(rp + 3, highest + 1):
        for rfc in range(1, 16 * refi_pb + 1):
            for rrefd in range(refi_pb):
                yield rp, rrd, refi_pb, rfc, rrefd, 3 * rrefd <= refi_pb


def unchecked_values(rp, rrd):
    for refi_pb in range(1, 25):
        rfcs = {1, 2, 5, 16 * refi_pb - 1, 16 * refi_pb, 16 * refi_pb + 1, 20 * refi_pb, 32 * refi_pb,
                64 * refi_pb, 1023}
        spacings = {0, 1, 2, refi_pb // 3, refi_pb // 3 + 1, refi_pb - 1, refi_pb, refi_pb + 1, 2 * refi_pb, 31, 63}
        for rfc in sorted(value for value in rfcs if 1 <= value <= 1023):
            for rrefd in sorted(value for value in spacings if 0 <= value <= 63):
                yield rp, rrd, refi_pb, rfc, rrefd, False


def lateness_cases(count, seed=31):
    """Single-element programs over small and large boxes, drawn inside the range of section 4.2.1."""
    draw = random.Random(seed)
    elements = [(READ0,), (WRITE0,), (READ0, (True, 1)), (WRITE0, READ0), ((False, 1), WRITE0, READ0, (True, 1)),
                (READ0,) * 4, (WRITE0, READ0, (True, 1), (False, 1)), (READ0, (True, 1), READ0)]
    cases = []
    while len(cases) < count:
        operations = tuple(Operation(write, polarity) for write, polarity in draw.choice(elements))
        element = Element(0, draw.random() < 0.3, ROW_FAST if draw.random() < 0.2 else COLUMN_FAST, operations, 0)
        banks = draw.choice([1, 1, 2, 2, 3, 3, 4, 5, 6, 8, 12, 16])
        sids = draw.choice([1, 2, 3, 4])
        rows = draw.choice([1, 2, 3, 4])
        columns = draw.choice([1, 2, 3, 4, 6, 8, 12, 16, 24, 32, 64])
        sid, bank, column = draw.randrange(5 - sids), draw.randrange(17 - banks), draw.randrange(65 - columns)
        lo = make_address(sid, bank, 0x100, column)
        hi = make_address(sid + sids - 1, bank + banks - 1, 0x100 + rows - 1, column + columns - 1)
        rp = draw.choice([2, 3, 4, 8, 12, 12, 14, 20, 40])
        refi_pb = max(rp + 3, draw.choice([rp + 3, rp + 4, 16, 20, 24, 32, 40, 48, 68, 79, 100, 150]))
        rfc = draw.choice([1, 2, 10, 20, 29, 60, 100, 180, 208, refi_pb, 2 * refi_pb, 4 * refi_pb, 8 * refi_pb,
                           12 * refi_pb, 16 * refi_pb, draw.randint(1, 16 * refi_pb)])
        rrefd = draw.choice([0, 0, 1, 2, 4, refi_pb // 3, draw.randint(0, refi_pb // 3)])
        timing = Timing(rcd=draw.choice([2, 6, 12, 12, 14, 30]), rp=rp, ras=draw.choice([1, 10, 28, 28, 33, 50]),
                        wr=draw.choice([2, 5, 14, 14, 17, 40]), rtw=draw.choice([1, 2, 4, 4, 5, 20]),
                        wtr=draw.choice([1, 2, 8, 8, 10, 30]), rrd=draw.choice([0, 1, 2, 4, 4, 5, 10]),
                        refi_pb=refi_pb, rfc=min(rfc, 16 * refi_pb, 1023), rrefd=rrefd)
        if not timing.refresh_refused():
            cases.append((element, timing, lo, hi))
    return cases


def lateness_run(case):
    """One case of the sweep run for about 96 rounds: (case, conditions, latest, bound, X, bound less X)."""
    element, timing, lo, hi = case
    one = rowslot.simulate(element, timing, lo, hi, passes=1, rule=rowslot.RULE_30)
    passes = max(2, min(96 * 64 * timing.refi_pb, 300000) // one.cycles)
    result = rowslot.simulate(element, timing, lo, hi, passes, rule=rowslot.RULE_30, max_cycles=1 << 23)
    wait, extra, _, _ = lateness_terms(element, timing, lo, hi)
    return (case, lateness_conditions([element], timing, lo, hi), result.latest_after_due,
            lateness_bound([element], timing, lo, hi), extra, 23 * timing.refi_pb + wait + timing.refresh_spacing - 1)


class ReleaseThirtyTest(unittest.TestCase):
    def test_refresh_register(self):
        refresh = 47 << 26 | 180 << 16 | 68
        timing = Timing.from_registers(Timing().timing0(), Timing().timing1(), refresh)
        self.assertEqual((timing.refi_pb, timing.rfc, timing.rrefd, timing.refresh_spacing), (68, 180, 47, 47))
        self.assertEqual(timing.refresh(), 0xBCB40044)
        settings = Settings.from_words(Settings(refresh=refresh).words())
        self.assertEqual(settings.timing(), timing)
        self.assertEqual((Settings().timing().rrefd, Timing().refresh_spacing), (0, 1))

        # Range at START, both sides of each edge at tRP 12. A spacing above
        # a third of REFI_PB is refused, tRREFD 22 and 26 being the largest
        # at the two grades.
        accepted = [Timing(refi_pb=0, rfc=1023, rrefd=63), Timing(refi_pb=15, rfc=240, rrefd=5),
                    Timing(rrefd=22), spaced(GRADE_1300, rrefd=26), Timing(refi_pb=18, rrefd=6)]
        refused = [Timing(refi_pb=14, rfc=100), Timing(refi_pb=15, rfc=241), Timing(refi_pb=15, rfc=240, rrefd=6),
                   Timing(rrefd=23), spaced(GRADE_1300, rrefd=27), Timing(refi_pb=18, rrefd=7),
                   Timing(refi_pb=48, rrefd=47), Timing(rrefd=63)]
        self.assertEqual([timing.refresh_refused() for timing in accepted], [False] * 5)
        self.assertEqual([timing.refresh_refused() for timing in refused], [True] * 8)

    def test_spacing_at_every_value(self):
        # A read and a write per address over one row leaves 23 refreshes
        # outstanding at the PAUSE, so the catch-up runs at the spacing.
        # Spacings above 22 are refused at START and run with the check off.
        high = make_address(0, 15, 0, 63)
        margins = {}
        for rrefd in range(64):
            timing = Timing(rrefd=rrefd)
            self.assertEqual(timing.refresh_refused(), rrefd > 22, rrefd)
            result = rowslot.simulate(BOTH, timing, 0, high, rule=rowslot.RULE_30, pause_until=42300,
                                      check_range=False)
            self.assertEqual(rule_30_violations(result, timing), [], rrefd)
            gaps = [later - earlier for (earlier, _), (later, _) in zip(result.refreshes, result.refreshes[1:])]
            self.assertEqual(min(gaps), timing.refresh_spacing, rrefd)
            self.assertEqual(catch_up(result, timing)[1], 23, rrefd)

            checked = pause_bound_30(result, timing)
            self.assertEqual(bound_misses(checked), [], rrefd)
            margins[rrefd] = least_margin([item for item in checked if item[2] > item[1]])
        self.assertEqual(min(margins.values()), 0)

        # Release 2.2 sends the catch-up back to back, and release 2.1 late
        timing = Timing(rrefd=8)
        result = rowslot.simulate(BOTH, timing, 0, high, rule=rowslot.RULE_22, pause_until=42300)
        self.assertIn("REFpb within the spacing", {problem[1] for problem in rule_30_violations(result, timing)})
        result = rowslot.simulate(BOTH, timing, 0, high, rule=rowslot.RULE_11, pause_until=42300)
        self.assertNotEqual(bound_misses(pause_bound_30(result, timing)), [])

    def test_pause_bound(self):
        # Catch-up after a lap and after a sweep at the limit, at other timings.
        # Spacings above a third of REFI_PB are refused at START and run with
        # the check off.
        cases = []
        for base in (Timing(refi_pb=34), Timing(refi_pb=48), GRADE_1300, Timing(refi_pb=30, rfc=240, rp=1, wr=1)):
            for rrefd in (0, 5, base.refi_pb // 3, 21):
                timing = spaced(base, rrefd=rrefd)
                lap = rowslot.simulate(sweep("pc_gbps").element, timing, 0, LAP, rule=rowslot.RULE_30,
                                       pause_until=4 * 64 * timing.refi_pb, check_range=False)
                limit = rowslot.simulate(BOTH, timing, 0, make_address(0, 15, 1, 63), passes=2, rule=rowslot.RULE_30,
                                         pause_until=75000, check_range=False)
                for result in (lap, limit):
                    checked = pause_bound_30(result, timing)
                    self.assertEqual(bound_misses(checked), [], timing)
                    self.assertEqual(rule_30_violations(result, timing), [], timing)
                    cases.append((catch_up(result, timing)[1], least_margin(checked), timing.refresh_refused()))
        self.assertEqual(min(margin for _, margin, _ in cases), 0)

        # The sweep before the count falls behind and leaves up to 40
        # outstanding inside the range, and 52 at REFI_PB 30 and tRREFD 21,
        # and the count keeps its bound still
        self.assertEqual(max(outstanding for outstanding, _, refused in cases if not refused), 40)
        self.assertEqual(max(outstanding for outstanding, _, _ in cases), 52)

        # At tRFC = 16*REFI_PB every owed pair can be recent at once, so the
        # bound is not sure to hold, and it misses inside the range and at
        # tRREFD 14 outside it
        misses = []
        for rrefd in (0, 10, 14):
            timing = Timing(refi_pb=30, rfc=480, rp=1, wr=1, rrefd=rrefd)
            self.assertEqual(64 - math.ceil((4 * timing.rfc - 3) / timing.refi_pb), 0)
            result = rowslot.simulate(BOTH, timing, 0, TWO_ROWS, passes=2, rule=rowslot.RULE_30, pause_until=75000,
                                      check_range=False)
            misses.append((timing.refresh_refused(), len(bound_misses(pause_bound_30(result, timing)))))
        self.assertEqual(misses, [(False, 6), (False, 30), (True, 42)])

        # A PAUSE of tRFC + 3 has a release part of three cycles. The 23
        # refreshes outstanding at its start fell due before it, but the
        # bound lies after it, and 20 of them go later than the bound by the
        # ordinary rule.
        timing = Timing()
        result = rowslot.simulate(BOTH, timing, 0, LAP, passes=2, rule=rowslot.RULE_30, window_passes=1,
                                  pause_after=1, pause_cycles=timing.rfc + 3)
        self.assertEqual(catch_up(result, timing)[1], 23)
        self.assertEqual(pause_bound_30(result, timing), [])
        self.assertEqual(len(bound_misses(pause_bound_30(result, timing, "due"))), 20)
        self.assertEqual(rule_30_violations(result, timing), [])

    def test_lateness_bound(self):
        # Every sweep of the throughput table at tRREFD 0, 8 and the largest
        # accepted spacing, and the pc_gbps box and a read and write element
        # with visits of 768 cycles at other intervals
        single = sweep("pc_gbps").element
        runs = []
        for item in rowslot.SWEEPS:
            if item.timing.refi_pb:
                for rrefd in (0, 8):
                    runs.append((item.element, spaced(item.timing, rrefd=rrefd), item.hi, 4))
                runs.append((item.element, spaced(item.timing, rrefd=item.timing.refi_pb // 3), item.hi,
                             max(4, item.passes // 4)))
        for base in (Timing(refi_pb=15), Timing(refi_pb=20), Timing(refi_pb=34), Timing(refi_pb=48), Timing(),
                     GRADE_1300):
            timing = spaced(base, rrefd=base.refi_pb // 3)
            runs.append((single, timing, sweep("pc_gbps").hi, 16))
            runs.append((BOTH, timing, TWO_ROWS, 4))
        for refi_pb in (15, 20, 30):
            runs.append((BOTH, Timing(refi_pb=refi_pb), TWO_ROWS, 4))

        misses = []
        for element, timing, high, passes in runs:
            self.assertFalse(timing.refresh_refused(), timing)
            result = rowslot.simulate(element, timing, 0, high, passes, rule=rowslot.RULE_30)
            bound = lateness_bound([element], timing, 0, high)
            if result.latest_after_due > bound:
                misses.append((timing.refi_pb, timing.rrefd, len(element.operations), result.latest_after_due, bound))
        self.assertEqual(misses, [])

        # Spacings above a third of REFI_PB are refused because the
        # outstanding count then grows without bound. Near REFI_PB the REFpbs
        # of the limit keep the activates back, and at half of REFI_PB the
        # long visits stall a round each.
        outside = []
        for element, timing, high, passes in ((single, Timing(refi_pb=15, rrefd=14), sweep("pc_gbps").hi, 16),
                                              (single, Timing(refi_pb=48, rrefd=47), sweep("pc_gbps").hi, 16),
                                              (BOTH, Timing(refi_pb=20, rrefd=10), TWO_ROWS, 4),
                                              (BOTH, Timing(rrefd=63), TWO_ROWS, 2)):
            self.assertTrue(timing.refresh_refused(), timing)
            result = rowslot.simulate(element, timing, 0, high, passes, rule=rowslot.RULE_30, check_range=False)
            outside.append((timing.refi_pb, timing.rrefd, result.latest_after_due,
                            lateness_bound([element], timing, 0, high)))
        self.assertEqual(outside, [(15, 14, 12964, 1195), (48, 47, 6969, 1987), (20, 10, 7983, 2248),
                                   (68, 63, 9311, 3405)])

    def test_lateness_needs_short_visits(self):
        # The bound needs U + 64*d within 64*REFI_PB, with U the time from an
        # ACT1 until its bank index is closed again. The last owed pair of a
        # round can wait for the next visit to its bank index, and with longer
        # waits more refreshes fall due in a round than it sends, whatever the
        # spacing. Inside the condition the bound holds, and just outside it a
        # run can still keep up.
        four = Element(0, False, COLUMN_FAST, (Operation(False, 0), Operation(True, 1), Operation(False, 1),
                                               Operation(True, 0)), 0)
        figures = []
        for element, timing in ((BOTH, Timing(refi_pb=18)), (BOTH, Timing(refi_pb=12, rp=1)),
                                (BOTH, Timing(refi_pb=11, rp=1, rfc=176)), (four, Timing(refi_pb=30)),
                                (four, Timing(refi_pb=24, rrefd=8)), (four, Timing(refi_pb=23, rrefd=7)),
                                (BOTH, Timing(rtw=30, wtr=40))):
            self.assertFalse(timing.refresh_refused(), timing)
            lates = [rowslot.simulate(element, timing, 0, LAP, passes, rule=rowslot.RULE_30).latest_after_due
                     for passes in (2, 4)]
            figures.append((lateness_conditions([element], timing, 0, LAP), lates,
                            lateness_bound([element], timing, 0, LAP)))
        self.assertEqual(figures, [(True, [1199, 1217], 2193), (False, [829, 829], 2044), (False, [2042, 4090], 2005),
                                   (True, [1997, 1997], 3249), (False, [1655, 1655], 3118),
                                   (False, [2100, 4148], 3094), (False, [8539, 12635], 8357)])

    def test_lateness_small_boxes(self):
        # Boxes of three and two bank indexes over four SIDs, whose sweep
        # returns to a bank index as soon as it closes. Each closing can then
        # send a single owed pair of that bank index before the candidate's
        # ACT1, so the last pairs of a round wait for up to H closings, later
        # than 23*REFI_PB + W + d - 1.
        element = Element(0, False, COLUMN_FAST, (Operation(False, 1), Operation(True, 0), Operation(False, 0),
                                                  Operation(True, 1)), 0)
        figures = []
        for timing, lo, hi, passes in ((Timing(refi_pb=32, rfc=29, rrefd=4), make_address(0, 6, 0x3BFD, 10),
                                        make_address(3, 8, 0x3BFF, 15), 4),
                                       (Timing(refi_pb=16, rfc=20, rrefd=4), make_address(0, 6, 100, 0),
                                        make_address(3, 7, 103, 5), 41)):
            self.assertFalse(timing.refresh_refused(), timing)
            self.assertTrue(lateness_conditions([element], timing, lo, hi), timing)
            result = rowslot.simulate(element, timing, lo, hi, passes, rule=rowslot.RULE_30)
            self.assertEqual(rule_30_violations(result, timing), [], timing)
            _, extra, closings, _ = lateness_terms(element, timing, lo, hi)
            bound = lateness_bound([element], timing, lo, hi)
            self.assertGreater(result.latest_after_due, bound - extra, timing)
            self.assertLessEqual(result.latest_after_due, bound, timing)
            self.assertLess(result.longest_gap, 128 * timing.refi_pb + bound, timing)
            figures.append((result.latest_after_due, result.most_outstanding, bound - extra, bound, closings))
        self.assertEqual(figures, [(1311, 41, 1302, 2166, 1296), (1151, 72, 898, 1474, 864)])

        # One bank index over four SIDs and one row, both inside the range.
        # H*Y is within 64*REFI_PB at tRFC 180 and beyond it at 200, where
        # the refreshes fall further behind the longer the run.
        single = sweep("pc_gbps").element
        box = make_address(3, 0, 0, 3)
        figures = []
        for rfc in (180, 200):
            timing = Timing(refi_pb=15, rfc=rfc)
            self.assertFalse(timing.refresh_refused(), timing)
            lates = [rowslot.simulate(single, timing, 0, box, passes, rule=rowslot.RULE_30).latest_after_due
                     for passes in (200, 400)]
            closings = round(lateness_terms(single, timing, 0, box)[2])
            figures.append((lateness_conditions([single], timing, 0, box), closings, lates,
                            lateness_bound([single], timing, 0, box)))
        self.assertEqual(figures, [(True, 908, [474, 474], 2244), (False, 988, [2178, 3778], 2384)])

    def test_same_as_release_2_1_without_pause(self):
        # At tRREFD 0 and without a PAUSE the hold never changes a command.
        # The yield moves an ACT1 ahead of a REFpb now and then, and keeps
        # the rate, the order of the REFpbs and the lateness.
        moved = {}
        for name, passes in (("pc_gbps", 4), ("pc_gbps_down", 4), ("pc_gbps_read_write", 2), ("pc_gbps_refi34", 4)):
            item = shortened(name, passes)
            older = item.run(rowslot.RULE_11)
            plain = simulate_variant(WithoutYield, item.element, item.timing, item.lo, item.hi, item.passes)
            self.assertEqual(plain.trace, older.trace, name)

            result = item.run(rowslot.RULE_30)
            self.assertEqual([pair for _, pair in result.refreshes], [pair for _, pair in older.refreshes], name)
            self.assertEqual((result.rate, result.most_outstanding, result.latest_after_due),
                             (older.rate, older.most_outstanding, older.latest_after_due), name)
            refreshes = {cycle for cycle, command, _, _ in older.trace if command == "REF"}
            moved[name] = sum(1 for cycle, command, _, _ in result.trace if command == "ACT1" and cycle in refreshes)
        self.assertEqual(moved, {"pc_gbps": 1, "pc_gbps_down": 1, "pc_gbps_read_write": 0, "pc_gbps_refi34": 4})

    def test_review_refresh_lockout(self):
        # Row E11's values are refused at START. With the check off the held
        # bank index lets the lap end, where release 2.2 stops for good.
        element = sweep("pc_gbps").element
        for refi_pb, rfc, last in ((34, 612, 4915), (15, 300, 2905), (30, 600, 4605)):
            timing = Timing(refi_pb=refi_pb, rfc=rfc)
            refused = rowslot.simulate(element, timing, 0, LAP, rule=rowslot.RULE_30)
            self.assertEqual((refused.refused, refused.cycles, refused.trace), (True, 0, []), timing)
            result = rowslot.simulate(element, timing, 0, LAP, rule=rowslot.RULE_30, check_range=False,
                                      max_cycles=200000)
            self.assertEqual(result.last_cycle, last, timing)
            self.assertEqual(rule_30_violations(result, timing), [], timing)
        with self.assertRaises(RuntimeError):
            rowslot.simulate(element, Timing(refi_pb=34, rfc=612), 0, LAP, rule=rowslot.RULE_22, max_cycles=200000)

        # Edge of the range: 16*REFI_PB runs, one more is refused
        for refi_pb in (15, 30, 34, 48):
            inside = Timing(refi_pb=refi_pb, rfc=16 * refi_pb)
            outside = Timing(refi_pb=refi_pb, rfc=16 * refi_pb + 1)
            result = rowslot.simulate(element, inside, 0, LAP, rule=rowslot.RULE_30, max_cycles=200000)
            self.assertFalse(result.refused)
            self.assertLess(result.last_cycle, 10000, refi_pb)
            self.assertTrue(rowslot.simulate(element, outside, 0, LAP, rule=rowslot.RULE_30).refused)
            result = rowslot.simulate(element, outside, 0, LAP, rule=rowslot.RULE_30, check_range=False,
                                      max_cycles=200000)
            self.assertLess(result.last_cycle, 10000, refi_pb)

    def test_hold_while_ready(self):
        # A visit of 768 cycles keeps the next candidate waiting for the
        # lookahead through most of the visit. Held from its first recent
        # pair, that bank index keeps each round from ending and the
        # refreshes fall behind without bound. Held only while the ACT1 waits
        # for nothing else, they keep the bound.
        figures = {}
        for refi_pb in (15, 20):
            timing = Timing(refi_pb=refi_pb)
            result = rowslot.simulate(BOTH, timing, 0, TWO_ROWS, 4, rule=rowslot.RULE_30)
            self.assertEqual(rule_30_violations(result, timing), [], refi_pb)
            early = [simulate_variant(PairHold, BOTH, timing, 0, TWO_ROWS, passes).latest_after_due
                     for passes in (2, 4)]
            figures[refi_pb] = (result.latest_after_due, lateness_bound([BOTH], timing, 0, TWO_ROWS), early)
        self.assertEqual(figures, {15: (1187, 2124, [18113, 36545]), 20: (1327, 2239, [8023, 16215])})

    def test_resume_after_pause(self):
        # One pass of pc_gbps, a PAUSE, and the pass after it measured alone
        element = sweep("pc_gbps").element
        high = make_address(0, 15, 3, 63)
        figures = {}
        for timing in (Timing(), Timing(refi_pb=34), Timing(refi_pb=48), GRADE_1300):
            refi_pb = timing.refi_pb
            for pause in (0, 64 * refi_pb, timing.rfc + 3):
                for rule in (rowslot.RULE_11, rowslot.RULE_22, rowslot.RULE_30):
                    result = rowslot.simulate(element, timing, 0, high, passes=2, rule=rule, window_passes=1,
                                              pause_after=1, pause_cycles=pause)
                    end = result.pause_counts[0][1]
                    waiting = end // refi_pb - sum(1 for cycle, _ in result.refreshes if cycle < end)
                    figures[refi_pb, pause, rule] = (result.last_cycle - result.first_cycle + 1,
                                                     result.barred_cycles, waiting)

        # Release 3.0 keeps one access per cycle after every PAUSE
        for (refi_pb, pause, rule), (cycles, barred, _) in figures.items():
            if rule == rowslot.RULE_30:
                self.assertEqual((cycles, barred), (4096, 0), (refi_pb, pause))
        self.assertEqual(figures[68, 0, rowslot.RULE_22], (4335, 698, 2))
        self.assertEqual(figures[68, 64 * 68, rowslot.RULE_22], (4156, 704, 0))
        self.assertEqual(figures[68, 183, rowslot.RULE_22], (4146, 513, 0))
        self.assertEqual(figures[34, 64 * 34, rowslot.RULE_22], (4219, 217, 0))
        self.assertEqual(figures[68, 64 * 68, rowslot.RULE_11], (4096, 0, 23))
        self.assertEqual([figures[68, pause, rowslot.RULE_30][2] for pause in (0, 64 * 68, 183)], [2, 0, 0])

    def test_long_pause(self):
        # A lap, a PAUSE and END at 256 intervals, and the testbench's PAUSE
        # of 80 intervals between a read and write element and a read, at
        # the largest accepted spacing and at 63 with the check off
        single = sweep("pc_gbps").element
        write = Element(0, False, COLUMN_FAST, (Operation(True, 0),), 0)
        read = Element(3, False, COLUMN_FAST, (Operation(False, 1),), 0)
        box = make_address(0, 15, 0, 31)
        figures = {}
        for base in (Timing(), GRADE_1300):
            for rrefd in (0, base.refi_pb // 3, 63):
                timing = spaced(base, rrefd=rrefd)
                self.assertEqual(timing.refresh_refused(), rrefd == 63)
                lap = rowslot.simulate(single, timing, 0, LAP, rule=rowslot.RULE_30,
                                       pause_until=4 * 64 * timing.refi_pb, check_range=False)
                program = rowslot.simulate([write, BOTH, read], timing, 0, box, rule=rowslot.RULE_30, pause_after=2,
                                           pause_cycles=80 * timing.refi_pb, check_range=False)
                for name, result, elements, high in (("lap", lap, [single], LAP),
                                                     ("program", program, [write, BOTH, read], box)):
                    self.assertEqual(rule_30_violations(result, timing), [], (name, timing))
                    self.assertEqual(bound_misses(pause_bound_30(result, timing)), [], (name, timing))
                    self.assertLessEqual(result.latest_after_due, lateness_bound(elements, timing, 0, high))
                    figures[name, base.refi_pb, rrefd] = count_figures(result, timing) + (result.latest_after_due,)

        # Outstanding at the count's start and after it, latest in the count
        # and in the run. At tRREFD 63 and REFI_PB 68 the catch-up gains one
        # refresh in about 13 intervals, too slow for the 31 of the 80-interval
        # count.
        expected = {
            ("lap", 68, 0): (0, 0, 0, 0), ("lap", 68, 22): (0, 0, 0, 0), ("lap", 68, 63): (0, 0, 0, 0),
            ("lap", 79, 0): (0, 0, 0, 0), ("lap", 79, 26): (0, 0, 0, 0), ("lap", 79, 63): (0, 0, 0, 0),
            ("program", 68, 0): (15, 0, 1001, 1775), ("program", 68, 22): (15, 0, 1001, 1775),
            ("program", 68, 63): (31, 24, 2103, 2133), ("program", 79, 0): (16, 0, 1262, 1982),
            ("program", 79, 26): (15, 0, 1183, 1982), ("program", 79, 63): (23, 2, 1776, 2074),
        }
        self.assertEqual(figures, expected)

    def test_review_spacing_rate(self):
        # d + tRCD + 2 <= G holds for every tRREFD up to 31 at the reset
        # values. With a REFpb ahead of every ready ACT1, a run of REFpbs at
        # the start of a round holds the ACT1 for d cycles each, and pc_gbps
        # loses cycles from 5 on. The yield keeps one access per cycle, at
        # 31 too, which is refused at START and runs with the check off.
        item = shortened("pc_gbps", 16)
        figures = {}
        for rrefd in (4, 5, 16, 22, 31):
            timing = spaced(item.timing, rrefd=rrefd)
            self.assertLessEqual(rrefd + timing.rcd + 2, 45)
            result = rowslot.simulate(item.element, timing, item.lo, item.hi, item.passes, rowslot.RULE_30,
                                      check_range=False)
            self.assertEqual(rule_30_violations(result, timing), [], rrefd)
            plain = simulate_variant(WithoutYield, item.element, timing, item.lo, item.hi, item.passes)
            figures[rrefd] = (round(result.gbps, 2), round(plain.gbps, 2))
        self.assertEqual(figures, {4: (162.0, 162.0), 5: (162.0, 161.95), 16: (162.0, 157.77), 22: (162.0, 156.17),
                                   31: (162.0, 152.02)})


@unittest.skipUnless(SLOW, "takes about two minutes on 4 processes, run with RUNNEL_MODEL_SLOW=1")
class ReleaseThirtySlowTest(unittest.TestCase):
    def test_every_lap_ends(self):
        # A single-read lap over 16 bank indexes, one row of 4 columns in SID
        # 0, at every value of REFI_PB up to 20, tRFC and tRREFD below
        # REFI_PB that passes the other two range conditions, for tRP of 1, 4
        # and 12 at tRRD 4 and tRP 1 at tRRD 1 up to 16, the spacings above
        # the range with the check off. With the check off a grid of REFI_PB
        # 1 to 24, tRFC and tRREFD on both sides of the range runs at tRP 1
        # and 12 with tRRD 4 and at tRP 12 with tRRD 1. Every lap is also held
        # to the rule checks and, when accepted, to the lateness bound. Left
        # out are PAUSEs, writes, row-fast and down sweeps, other SIDs, rows
        # and columns, second passes, tRCD, tRAS, tWR, tRTW and tWTR other
        # than at reset, and the values between the grid points.
        cases = list(range_values(1, 4, 20)) + list(range_values(4, 4, 20)) + list(range_values(12, 4, 20))
        cases += list(range_values(1, 1, 16))
        cases += list(unchecked_values(1, 4)) + list(unchecked_values(12, 4)) + list(unchecked_values(12, 1))
        with multiprocessing.get_context("fork").Pool(4) as pool:
            problems = [problem for problem in pool.imap_unordered(lap_problem, cases, chunksize=100) if problem]
        self.assertEqual((len(cases), sum(1 for case in cases if case[-1])), (150575, 54384))
        self.assertEqual(problems[:5], [])


    def test_lateness_sweep(self):
        # 400 single-element programs drawn with a fixed seed inside the range
        # of section 4.2.1: boxes of 1 to 16 bank indexes, 1 to 4 SIDs and
        # rows and 1 to 64 columns, eight elements either way and in either
        # order, and timing values from short lists, each run for about 96
        # rounds of refresh or 300,000 cycles. Every run that meets the
        # conditions of the lateness bound keeps it. Left out are PAUSEs,
        # programs of several elements, wider boxes and the values between
        # those of the lists.
        with multiprocessing.get_context("fork").Pool(4) as pool:
            results = pool.map(lateness_run, lateness_cases(400), chunksize=1)
        inside = [result for result in results if result[1]]
        misses = [(result[0][1], result[2], result[3]) for result in inside if result[2] > result[3]]
        self.assertEqual(misses[:5], [])
        self.assertEqual((len(inside), sum(1 for result in inside if result[4]),
                          sum(1 for result in inside if result[2] > result[5])), (352, 255, 6))


if __name__ == "__main__":
    unittest.main()
