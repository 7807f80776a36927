#!/usr/bin/env python3
# ============================================================================
# layout_figures.py
# Threshold mix, SLVT share and utilization of a layout
# ============================================================================

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
DEFAULT_LEFS = [os.path.join(KIT_LEF, name) for name in (
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
    "fakeram7_256x32.lef",
    "fakeram7_64x28.lef",
)]

# Specification, power section: SLVT cells at most 35% of all cells
SLVT_LIMIT_PCT = 35.0

THRESHOLDS = (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT"))
THRESHOLD_NAME = re.compile(r"_ASAP7_75t_(R|L|SL)$")

# Spare cells for metal-only changes, counted among the logic cells
SPARE_PREFIX = "spare_"


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF: size and class of every cell and macro
# ----------------------------------------------------------------------------

def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"{path}: no such LEF")
        name = None
        kind = None
        with open(path) as text:
            for line in text:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) > 1:
                    name, kind = words[1], words[0]
                    if kind == "MACRO":
                        masters[name] = {"class": "", "area": None}
                elif name and words[0] == "CLASS" and kind == "MACRO":
                    masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif name and words[0] == "SIZE":
                    width, height = float(words[1]), float(words[3])
                    if kind == "MACRO":
                        masters[name]["area"] = width * height
                    else:
                        sites[name] = (width, height)
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters, sites


def cell_group(master, info):
    if info["class"].startswith("BLOCK"):
        return "macro"
    if info["class"] == "CORE WELLTAP":
        return "tap"
    if info["class"] == "CORE SPACER":
        return "decap" if master.startswith("DECAP") else "fill"
    return "logic"


# ----------------------------------------------------------------------------
# DEF: units, rows and components
# ----------------------------------------------------------------------------

def read_def(path, sites):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such DEF")
    units = None
    rows = []
    components = {}
    spares = 0
    expected = None
    in_components = False
    closed = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if in_components:
                if words[0] == "-":
                    components[words[2]] = components.get(words[2], 0) + 1
                    if words[1].startswith(SPARE_PREFIX):
                        spares += 1
                elif words[:2] == ["END", "COMPONENTS"]:
                    closed = True
                    break
            elif words[0] == "UNITS" and "MICRONS" in words:
                units = int(words[words.index("MICRONS") + 1])
            elif words[0] == "ROW":
                site, x, y = words[2], int(words[3]), int(words[4])
                columns, lines = int(words[7]), int(words[9])
                step_x, step_y = int(words[11]), int(words[12])
                if site not in sites:
                    raise InputError(f"{path}: row site {site} is in no LEF")
                rows.append((site, x, y, columns, lines, step_x, step_y))
            elif words[0] == "COMPONENTS":
                expected = int(words[1])
                in_components = True
    if units is None:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS line")
    if not rows:
        raise InputError(f"{path}: no ROW")
    if not closed or sum(components.values()) != expected:
        raise InputError(f"{path}: COMPONENTS section incomplete")
    return units, rows, components, spares


def core_box(units, rows, sites):
    """Bounding box of the rows in um, the core that the flow made."""
    x_low = min(row[1] for row in rows) / units
    y_low = min(row[2] for row in rows) / units
    x_high = max(row[1] / units + (row[3] - 1) * row[5] / units + sites[row[0]][0] for row in rows)
    y_high = max(row[2] / units + (row[4] - 1) * row[6] / units + sites[row[0]][1] for row in rows)
    return x_low, y_low, x_high, y_high


# ----------------------------------------------------------------------------
# Figures of one layout
# ----------------------------------------------------------------------------

def figures(def_path, masters, sites):
    units, rows, components, spares = read_def(def_path, sites)
    counts = {"logic": 0, "tap": 0, "fill": 0, "decap": 0, "macro": 0}
    areas = dict.fromkeys(counts, 0.0)
    by_threshold = {name: 0 for _, name in THRESHOLDS}
    other = 0
    for master, count in components.items():
        info = masters.get(master)
        if info is None or info["area"] is None:
            raise InputError(f"{def_path}: cell {master} is in no LEF")
        group = cell_group(master, info)
        counts[group] += count
        areas[group] += count * info["area"]
        if group != "logic":
            continue
        match = THRESHOLD_NAME.search(master)
        if match:
            by_threshold[dict(THRESHOLDS)[match.group(1)]] += count
        else:
            other += count
    if counts["logic"] == 0:
        raise InputError(f"{def_path}: no logic cells")
    x_low, y_low, x_high, y_high = core_box(units, rows, sites)
    core = (x_high - x_low) * (y_high - y_low)
    return {
        "counts": counts,
        "areas": areas,
        "thresholds": by_threshold,
        "other": other,
        "spares": spares,
        "slvt_pct": 100.0 * by_threshold["SLVT"] / counts["logic"],
        "core": (x_high - x_low, y_high - y_low, core),
        "utilization_pct": 100.0 * (areas["logic"] + areas["tap"] + areas["macro"]) / core,
    }


def report(stage, result):
    counts, areas = result["counts"], result["areas"]
    width, height, core = result["core"]
    lines = [f"Layout {stage}"]
    for _, name in THRESHOLDS:
        count = result["thresholds"][name]
        lines.append(f"  {name + ' cells':<26}{count:>10}  {100.0 * count / counts['logic']:6.1f} %")
    if result["other"]:
        lines.append(f"  {'cells of no threshold':<26}{result['other']:>10}")
    lines += [
        f"  {'logic cells':<26}{counts['logic']:>10}",
        f"  {'of them spare cells':<26}{result['spares']:>10}",
        f"  {'tap cells':<26}{counts['tap']:>10}",
        f"  {'fill cells':<26}{counts['fill']:>10}",
        f"  {'decap cells':<26}{counts['decap']:>10}",
        f"  {'macros':<26}{counts['macro']:>10}",
        f"  {'SLVT share':<26}{result['slvt_pct']:>10.1f} %",
        f"  {'standard cell area':<26}{areas['logic']:>10.1f} um2",
        f"  {'tap area':<26}{areas['tap']:>10.1f} um2",
        f"  {'fill and decap area':<26}{areas['fill'] + areas['decap']:>10.1f} um2",
        f"  {'macro area':<26}{areas['macro']:>10.1f} um2",
        f"  {'core area':<26}{core:>10.1f} um2  ({width:.3f} x {height:.3f} um)",
        f"  {'utilization':<26}{result['utilization_pct']:>10.1f} %",
    ]
    return "\n".join(lines)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Threshold mix, SLVT share and utilization of layouts.")
    parser.add_argument("layouts", nargs="+", metavar="STAGE=DEF", help="layout name and its DEF")
    parser.add_argument("--lef", action="append", help="cell or macro LEF (repeat); default the kit's")
    parser.add_argument("--slvt-limit", type=float, default=SLVT_LIMIT_PCT, help="largest SLVT share, percent")
    options = parser.parse_args()

    missed = []
    try:
        masters, sites = read_lefs(options.lef or DEFAULT_LEFS)
        if not sites:
            raise InputError("no SITE in the LEFs")
        for layout in options.layouts:
            if "=" not in layout:
                raise InputError(f"{layout}: give a layout as STAGE=DEF")
            stage, path = layout.split("=", 1)
            result = figures(path, masters, sites)
            print(report(stage, result))
            print()
            if result["slvt_pct"] > options.slvt_limit:
                missed.append(f"{stage}: SLVT share {result['slvt_pct']:.1f}% over {options.slvt_limit:g}%")
    except (InputError, OSError, ValueError, IndexError) as error:
        print(f"layout_figures: FAIL, {error}", file=sys.stderr)
        return 1

    print("Utilization counts standard cells, tap cells and macros over the core (the")
    print("rows' bounding box). Fill and decap cells are left out of it and of the share.")
    if missed:
        for miss in missed:
            print(f"layout_figures: FAIL, {miss}", file=sys.stderr)
        return 1
    print(f"layout_figures: SLVT share within {options.slvt_limit:g}% in every layout")
    return 0


if __name__ == "__main__":
    sys.exit(main())
