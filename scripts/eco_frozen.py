#!/usr/bin/env python3
# ============================================================================
# eco_frozen.py
# Frozen table of the refresh ECO's sign-off, from its log
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--log", required=True, help="log of the functional ECO (5_5_refresh.log)")
parser.add_argument("--start", required=True, help="released routed DEF that the frozen check compares with")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# ----------------------------------------------------------------------------
# Added and removed cells, as the ECO printed them
# ----------------------------------------------------------------------------

line_pattern = re.compile(r"^Functional ECO (added|removed)\s+(\S+)\s+(\S+)\s*$")
added = []
removed = []
with open(arguments.log) as log:
    for line in log:
        match = line_pattern.match(line)
        if match:
            kind, name, master = match.groups()
            (added if kind == "added" else removed).append((name.replace("\\", ""), master))

if not added or not removed:
    sys.exit(f"eco_frozen: no added or removed cells in {arguments.log}")


def is_flop(master):
    return master.startswith(("SDFH", "DFF"))


def is_clock_buffer(name):
    return name.startswith(("clkbuf_", "eco_clock_leaf_"))


def is_scan_enable_buffer(name):
    return name.startswith("scan_en_buffer")


groups = [
    ("Removed registers of release 1.0's refresh rule",
     [name for name, master in removed if is_flop(master)]),
    ("Removed clock leaf buffers that fed only removed registers",
     [name for name, master in removed if is_clock_buffer(name)]),
    ("Removed scan_en buffers that fed only removed registers",
     [name for name, master in removed if is_scan_enable_buffer(name)]),
    ("Removed logic left without a load",
     [name for name, master in removed
      if not is_flop(master) and not is_clock_buffer(name) and not is_scan_enable_buffer(name)]),
    ("Added registers of the new refresh rule, new sinks of the clock tree",
     [name for name, master in added if is_flop(master)]),
    ("Added clock leaf buffers of the new registers",
     [name for name, master in added if name.startswith("eco_clock_leaf_")]),
]

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

lines = [
    "# " + "=" * 76,
    "# runnel_mbist_refresh.frozen.toml",
    "# Frozen table of the refresh ECO, written by scripts/eco_frozen.py",
    "# " + "=" * 76,
    "",
    "# Generated from the functional ECO's log by 'make eco-frozen'; do not edit.",
    "# Every name below is a cell that the ECO removed from release 1.0's routed",
    "# layout or a register or clock buffer that it added to the clock tree.",
    "",
    "[frozen]",
    f'start  = "{arguments.start}"',
    'keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]',
    'reason = "the refresh ECO removes the registers of the old refresh rule and the logic, clock leaf '
    'and scan_en buffers left without a load, and adds the new registers with clock leaf buffers for them"',
    "except = [",
]
for title, names in groups:
    lines.append(f"  # {title}: {len(names)}")
    lines.extend(f"  '{name}'," for name in sorted(names))
lines.append("]")

with open(arguments.out, "w") as out:
    out.write("\n".join(lines) + "\n")
print(f"eco_frozen: {len(removed)} removed, {len(added)} added, "
      f"{sum(len(names) for _, names in groups)} names listed in {arguments.out}")
