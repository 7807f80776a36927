#!/usr/bin/env python3
# ============================================================================
# design_grade.py
# Design description at another speed grade's clock period
# ============================================================================

import json
import sys

if len(sys.argv) != 5:
    sys.exit("usage: design_grade.py DESIGN PERIOD_NS FUNC_SDC OUT")
source, period, sdc, out = sys.argv[1], float(sys.argv[2]), sys.argv[3], sys.argv[4]

with open(source) as file:
    design = json.load(file)

# The core, read and write lane clocks run at the grade's period; pclk stays.
fast_clocks = {"clk_core", "rclk0", "rclk1"}
found = {clock["port"] for clock in design["clocks"]}
if not fast_clocks <= found:
    sys.exit(f"design_grade.py: {source} lacks clocks {sorted(fast_clocks - found)}")
for clock in design["clocks"]:
    if clock["port"] in fast_clocks:
        clock["period_ns"] = period
        clock["target_ns"] = period

design["flow"]["sdc"] = [sdc]

with open(out, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
