# ============================================================================
# cli.py
# Command line of the reference model
# ============================================================================

import argparse
import sys

from . import casefiles
from .engine import run
from .repair import SERVICE_CYCLES
from .rowslot import SWEEPS, RULE_10, RULE_11, RULE_30
from .sequencer import throughput_gbps, order_rates, COLUMN_FAST, ROW_FAST


def report(result, settings):
    lines = ["status        %05x (compare mask %05x)" % (result.status, result.status_mask)]
    rates = order_rates(settings)
    lines.append("single read   column-fast %s, row-fast %s accesses per cycle"
                 % (rates[COLUMN_FAST], rates[ROW_FAST]))
    for index, rate in sorted(result.rates.items()):
        order = "column-fast" if result.elements[index].order == COLUMN_FAST else "row-fast"
        lines.append("element %-5d %s, %s accesses per cycle, %.1f Gb/s"
                     % (index, order, rate, float(throughput_gbps(rate))))
    for lane, lane_result in enumerate(result.lanes):
        counters = lane_result.counters
        path = lane_result.read_path
        lines.append("lane %d        %s" % (lane, ", ".join("%s %d" % item for item in counters.items())))
        lines.append("              pin mask %09x, TSV flags %09x, failing rows %d, rows queued %d, may overflow %s"
                     % (path.pin_mask, path.tsv_flags, len(lane_result.failing_rows),
                        len(lane_result.allocation.pushed), "yes" if lane_result.allocation.may_overflow else "no"))
    lines.append("repairs       %d" % len(result.repairs))
    if result.early_timeout_possible:
        lines.append("note          a lost read may end the run before the program does")
    return "\n".join(lines)


def sweep_report():
    lines = ["%-21s %-4s %8s %9s %7s %6s %6s %6s %6s"
             % ("sweep", "rule", "5.3 rate", "accesses", "Gb/s", "most", "latest", "gap", "barred")]
    for sweep in SWEEPS:
        for rule in (RULE_10, RULE_11, RULE_30):
            result = sweep.run(rule)
            lines.append("%-21s %-4s %8.4f %9.4f %7.2f %6d %6d %6d %6d"
                         % (sweep.name, rule, float(sweep.rate()), float(result.rate), result.gbps,
                            result.most_outstanding, result.latest_after_due, result.longest_gap,
                            result.barred_cycles))
    return "\n".join(lines)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="runnel_model", description="Runnel-MBIST reference model")
    parser.add_argument("folder", nargs="?", help="scenario folder holding program.hex, settings.hex and faults.hex")
    parser.add_argument("--sweeps", action="store_true",
                        help="print the predicted throughput of the measured sweeps under releases 1.0, 1.1 and 3.0")
    parser.add_argument("--check", action="store_true", help="compare the expected files of the folder")
    parser.add_argument("--service-cycles", type=int, default=SERVICE_CYCLES,
                        help="worst allocator cycles per queued row (default %(default)s)")
    args = parser.parse_args(argv)
    if args.sweeps:
        print(sweep_report())
        return 0
    if args.folder is None:
        parser.error("a scenario folder or --sweeps is needed")

    program, settings, faults = casefiles.read_inputs(args.folder)
    result = run(program, settings, faults, service_cycles=args.service_cycles)
    print(report(result, settings))
    if not args.check:
        return 0

    files = casefiles.expected_files(result, casefiles.measured_element(args.folder))
    differences = casefiles.compare_folder(args.folder, casefiles.render(files, "runnel_model"))
    for name in differences:
        print("MISMATCH %s" % name)
    print("%d passed, %d failed" % (len(files) - len(differences), len(differences)))
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
