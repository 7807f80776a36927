#!/usr/bin/env python3
# ============================================================================
# generate.py
# Writes the testbench scenarios from the reference model
# ============================================================================

import argparse
from fractions import Fraction
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

from runnel_model import (Settings, Timing, Fault, FAULT_CELL, FAULT_ROW, FAULT_PIN,  # noqa: E402
                          ROW_FAST, encode_march, encode_loop, encode_pause,
                          encode_end, make_address, background, run)
from runnel_model import casefiles  # noqa: E402

GENERATOR = "tests/cases/generate.py"

SOLID = 0
CHECKERBOARD = 1
COLUMN_STRIPES = 3
LFSR = 4

WRITE = True
READ = False


def cell(lane, address, beat, pin, fails_against):
    """Stuck cell whose value is the complement of the expected bit."""
    bit = 36 * beat + pin
    value = 1 - (fails_against(address) >> bit & 1)
    return Fault(FAULT_CELL, lane, address, bit, value)


def row(lane, sid, bank, row_number, beat, pin, value):
    return Fault(FAULT_ROW, lane, make_address(sid, bank, row_number, 0), 36 * beat + pin, value)


def failing_row(lane, sid, bank, row_number, beat, pin, fails_against):
    """Failing row whose value is the complement of the expected bit in column 0."""
    bit = 36 * beat + pin
    value = 1 - (fails_against(make_address(sid, bank, row_number, 0)) >> bit & 1)
    return row(lane, sid, bank, row_number, beat, pin, value)


# ----------------------------------------------------------------------------
# workload
# ----------------------------------------------------------------------------

def workload():
    seed = 0x5EED1234
    settings = Settings(
        addr_lo=make_address(0, 0, 0, 0),
        addr_hi=make_address(0, 7, 15, 31),
        seed=seed,
        refresh=Timing(refi_pb=0).refresh(),
    )
    program = [
        encode_march([(WRITE, 0)], LFSR),
        encode_pause(200),
        encode_march([(READ, 0)], LFSR),
        encode_march([(READ, 0)], LFSR, down=True),
        encode_end(),
    ]

    def expected(address):
        return background(address, LFSR, 0, seed)

    faults = [
        cell(0, make_address(0, 1, 2, 5), 0, 3, expected),
        cell(0, make_address(0, 4, 6, 10), 1, 7, expected),
        cell(0, make_address(0, 4, 6, 11), 2, 8, expected),
        cell(0, make_address(0, 4, 6, 12), 3, 9, expected),
        cell(0, make_address(0, 6, 9, 31), 3, 20, expected),
        failing_row(0, 0, 3, 1, 1, 12, expected),
        failing_row(0, 0, 0, 13, 2, 30, expected),
        cell(1, make_address(0, 2, 0, 4), 0, 1, expected),
        cell(1, make_address(0, 2, 1, 9), 1, 5, expected),
        cell(1, make_address(0, 2, 2, 17), 2, 9, expected),
        cell(1, make_address(0, 2, 3, 30), 3, 13, expected),
        cell(1, make_address(0, 2, 4, 0), 0, 17, expected),
        failing_row(1, 0, 5, 11, 2, 25, expected),
        cell(1, make_address(0, 5, 11, 7), 1, 26, expected),
        cell(1, make_address(0, 7, 7, 0), 0, 33, expected),
        cell(1, make_address(0, 7, 7, 0), 3, 34, expected),
    ]
    return program, settings, faults, 2


def check_workload(result):
    lane0, lane1 = result.lanes
    assert not lane0.discarded and not lane1.discarded
    assert lane0.read_path.tsv_flags == 0 and lane1.read_path.tsv_flags == 0
    assert lane1.counters["exhausted"] > 0 and lane0.counters["exhausted"] == 0
    assert lane0.counters["records"] < 512 and lane1.counters["records"] < 512
    assert any(b[0] == a[0] + 1 for a, b in zip(lane0.read_path.failing_words, lane0.read_path.failing_words[1:]))
    assert result.rates[2] == 1


# ----------------------------------------------------------------------------
# log_overflow
# ----------------------------------------------------------------------------

def log_overflow():
    settings = Settings(
        addr_lo=make_address(0, 0, 0, 0),
        addr_hi=make_address(0, 2, 3, 63),
        seed=0x00C0FFEE,
        tsv_threshold=1024,
        prog_start=2,
    )
    program = [
        0x7FFFFFF,
        0x4000000,
        encode_march([(WRITE, 0)], SOLID),
        encode_march([(READ, 0)], SOLID),
        encode_end(),
    ]
    lane0_rows = [(0, 0), (0, 1), (0, 2), (1, 0), (1, 1), (1, 2), (2, 0), (2, 1), (3, 2)]
    lane1_rows = [(r, b) for r in range(4) for b in range(3) if (r, b) not in ((1, 1), (2, 0))]
    faults = [row(0, 0, bank, number, k % 4, k, 1) for k, (number, bank) in enumerate(lane0_rows)]
    faults += [row(1, 0, bank, number, k % 4, 35 - k, 1) for k, (number, bank) in enumerate(lane1_rows)]
    return program, settings, faults, 3


def check_log_overflow(result):
    lane0, lane1 = result.lanes
    assert lane0.counters["records"] == 512 and lane0.counters["unlogged"] == 64
    assert lane1.counters["records"] == 512 and lane1.counters["unlogged"] == 128
    assert len([r for r in result.repairs if not r >> 24 & 1]) == 9
    assert len([r for r in result.repairs if r >> 24 & 1]) == 10
    assert lane0.failing_rows == {key for key, _ in lane0.allocation.allocated}


# ----------------------------------------------------------------------------
# tsv_pin
# ----------------------------------------------------------------------------

def tsv_pin():
    settings = Settings(
        addr_lo=make_address(0, 0, 0, 0),
        addr_hi=make_address(0, 2, 1, 63),
        seed=0x1,
    )
    program = [
        encode_march([(WRITE, 0)], COLUMN_STRIPES),
        encode_march([(READ, 0)], COLUMN_STRIPES),
        encode_end(),
    ]

    def expected(address):
        return background(address, COLUMN_STRIPES, 0, 0x1)

    faults = [
        Fault(FAULT_PIN, 0, 0, 6, 1),
        cell(0, make_address(0, 1, 1, 40), 2, 21, expected),
        cell(1, make_address(0, 0, 1, 3), 1, 11, expected),
        cell(1, make_address(0, 2, 0, 62), 3, 0, expected),
    ]
    return program, settings, faults, 1


def check_tsv_pin(result):
    lane0, lane1 = result.lanes
    assert lane0.read_path.tsv_flags == 1 << 6 and lane0.discarded
    assert lane0.counters["records"] == 384 and len(lane0.allocation.allocated) == 6
    assert lane1.read_path.tsv_flags == 0 and not lane1.discarded
    assert len(result.repairs) == 2 and all(r >> 24 & 1 for r in result.repairs)


# ----------------------------------------------------------------------------
# row_fast
# ----------------------------------------------------------------------------

def row_fast():
    timing = Timing(rrd=1, refi_pb=0)
    settings = Settings(
        addr_lo=make_address(0, 0, 0, 0),
        addr_hi=make_address(0, 15, 3, 7),
        seed=0x2468ACE1,
        timing0=timing.timing0(),
        timing1=timing.timing1(),
        refresh=timing.refresh(),
    )
    program = [
        encode_march([(WRITE, 1)], CHECKERBOARD, order=ROW_FAST),
        encode_march([(READ, 1)], CHECKERBOARD, order=ROW_FAST),
        encode_loop(1, 1),
        encode_march([(READ, 1)], CHECKERBOARD, down=True, order=ROW_FAST),
        encode_end(),
    ]

    def expected(address):
        return background(address, CHECKERBOARD, 1, 0)

    faults = [
        cell(0, make_address(0, 12, 3, 6), 2, 14, expected),
        row(1, 0, 9, 2, 1, 27, 0),
        cell(1, make_address(0, 1, 0, 1), 0, 2, expected),
        cell(1, make_address(0, 5, 1, 1), 0, 3, expected),
        cell(1, make_address(0, 6, 3, 1), 0, 4, expected),
        cell(1, make_address(0, 14, 3, 1), 0, 5, expected),
    ]
    return program, settings, faults, 1


def check_row_fast(result):
    assert result.rates[1] == Fraction(1, 3)
    assert result.lanes[1].allocation.held


SCENARIOS = {
    "workload":     (workload, check_workload),
    "log_overflow": (log_overflow, check_log_overflow),
    "tsv_pin":      (tsv_pin, check_tsv_pin),
    "row_fast":     (row_fast, check_row_fast),
}


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

def scenario_texts(name):
    build, check = SCENARIOS[name]
    program, settings, faults, measured = build()
    result = run(program, settings, faults)
    check(result)
    if result.may_overflow or result.early_timeout_possible:
        raise AssertionError("%s: outcome depends on timing" % name)

    files = casefiles.input_files(program, settings, faults)
    files.update(casefiles.expected_files(result, measured))
    return casefiles.render(files, GENERATOR)


def main():
    parser = argparse.ArgumentParser(description="Write the testbench scenarios")
    parser.add_argument("--check", action="store_true", help="compare with the files in place, write nothing")
    parser.add_argument("--out", default=HERE, help="folder that holds one folder per scenario")
    args = parser.parse_args()

    failed = 0
    for name in SCENARIOS:
        texts = scenario_texts(name)
        folder = os.path.join(args.out, name)
        if args.check:
            differences = casefiles.compare_folder(folder, texts)
            for file_name in differences:
                print("%s/%s differs from the model" % (name, file_name))
            failed += bool(differences)
        else:
            casefiles.write_folder(folder, texts)
            print("wrote %s" % folder)
    if args.check:
        print("%d passed, %d failed" % (len(SCENARIOS) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
