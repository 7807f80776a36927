# ============================================================================
# casefiles.py
# Hex files of the testbench scenarios
# ============================================================================

import os

from .readpath import Fault, FAULT_END, record_word
from .sequencer import Settings, PROGRAM_WORDS, throughput_gbps

SUMMARY_WORDS = 112
LANE_BASE = 16
LANE_STRIDE = 48
FLAG_MAY_OVERFLOW = 1 << 0
FLAG_EARLY_TIMEOUT = 1 << 1

INPUT_FILES = ("program.hex", "settings.hex", "faults.hex")
EXPECTED_FILES = ("records0.hex", "records1.hex", "map0.hex", "map1.hex", "repairs.hex", "summary.hex")


# ----------------------------------------------------------------------------
# Plain hex
# ----------------------------------------------------------------------------

def format_hex(words, digits, comment):
    lines = ["// " + comment]
    lines += ["%0*x" % (digits, word) for word in words]
    return "\n".join(lines) + "\n"


def parse_hex(text):
    words = []
    for line in text.splitlines():
        line = line.split("//", 1)[0].strip()
        if line:
            words += [int(token, 16) for token in line.split()]
    return words


def read_hex(path):
    with open(path) as handle:
        return parse_hex(handle.read())


# ----------------------------------------------------------------------------
# Scenario contents
# ----------------------------------------------------------------------------

def input_files(program, settings, faults):
    words = list(program) + [0] * (PROGRAM_WORDS - len(program))
    fault_words = [fault.word() for fault in faults] + [0]
    return {
        "program.hex":  (7, words),
        "settings.hex": (8, settings.words()),
        "faults.hex":   (12, fault_words),
    }


def summary_words(result, measured_index):
    words = [0] * SUMMARY_WORDS
    rate = result.rates[measured_index]
    words[0] = result.status
    words[1] = result.status_mask
    words[2] = measured_index
    words[3] = rate.numerator
    words[4] = rate.denominator
    words[5] = int(throughput_gbps(rate) * 1000)
    words[6] = len(result.repairs)
    words[7] = (FLAG_MAY_OVERFLOW if result.may_overflow else 0) \
        | (FLAG_EARLY_TIMEOUT if result.early_timeout_possible else 0)

    for lane, lane_result in enumerate(result.lanes):
        base = LANE_BASE + LANE_STRIDE * lane
        counters = lane_result.counters
        path = lane_result.read_path
        block = [
            counters["compared"], counters["failing"], counters["records"],
            counters["unlogged"], counters["untagged"], counters["exhausted"],
            path.pin_mask & 0xFFFFFFFF, path.pin_mask >> 32,
            path.tsv_flags & 0xFFFFFFFF, path.tsv_flags >> 32,
        ] + list(path.pin_counts)
        words[base:base + len(block)] = block
    return words


def expected_files(result, measured_index):
    files = {}
    for lane, lane_result in enumerate(result.lanes):
        files["records%d.hex" % lane] = (16, [record_word(a, m) for a, m in lane_result.records])
        files["map%d.hex" % lane] = (8, list(result.maps[lane].entries))
    files["repairs.hex"] = (8, sorted(result.repairs))
    files["summary.hex"] = (8, summary_words(result, measured_index))
    return files


def render(files, generator):
    return {name: format_hex(words, digits, "%s, written by %s" % (name, generator))
            for name, (digits, words) in files.items()}


def write_folder(folder, texts):
    os.makedirs(folder, exist_ok=True)
    for name, text in texts.items():
        with open(os.path.join(folder, name), "w") as handle:
            handle.write(text)


def compare_folder(folder, texts):
    """Names of files in the folder whose words differ from the texts."""
    differences = []
    for name, text in sorted(texts.items()):
        path = os.path.join(folder, name)
        if not os.path.exists(path) or read_hex(path) != parse_hex(text):
            differences.append(name)
    return differences


# ----------------------------------------------------------------------------
# Reading a scenario back
# ----------------------------------------------------------------------------

def read_inputs(folder):
    program = read_hex(os.path.join(folder, "program.hex"))
    settings = Settings.from_words(read_hex(os.path.join(folder, "settings.hex")))
    faults = []
    for word in read_hex(os.path.join(folder, "faults.hex")):
        fault = Fault.from_word(word)
        if fault.kind == FAULT_END:
            break
        faults.append(fault)
    if len(program) != PROGRAM_WORDS:
        raise ValueError("%s: program.hex holds %d words" % (folder, len(program)))
    return program, settings, faults


def measured_element(folder):
    return read_hex(os.path.join(folder, "summary.hex"))[2]
