#!/usr/bin/env python3
# ============================================================================
# compare_abstracts.py
# Pins and outline of two abstracts and pin orders
# ============================================================================

import argparse
import re
import sys


def read_lef(path):
    with open(path) as handle:
        text = handle.read()
    macros = re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S)
    if len(macros) != 1:
        sys.exit(f"compare_abstracts: {path}: {len(macros)} macros, not one")
    name, body = macros[0]
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    if not size:
        sys.exit(f"compare_abstracts: {path}: no SIZE")
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\S+) ;", pin_body)
        use = re.search(r"USE (\S+) ;", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
        pins[pin] = (direction.group(1) if direction else None, use.group(1) if use else None,
                     tuple(sorted(shapes)))
    obstructions = re.search(r"^\s*OBS\n(.*?)^\s*END\s*$", body, re.M | re.S)
    return name, (float(size.group(1)), float(size.group(2))), pins, obstructions


def read_pin_order(path):
    with open(path) as handle:
        rows = [line.rstrip("\n") for line in handle if not line.startswith("#")]
    if not rows or not rows[0].startswith("edge,"):
        sys.exit(f"compare_abstracts: {path}: no header row")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference_lef")
    parser.add_argument("lef")
    parser.add_argument("reference_pin_order")
    parser.add_argument("pin_order")
    arguments = parser.parse_args()

    faults = []
    old_name, old_size, old_pins, _ = read_lef(arguments.reference_lef)
    new_name, new_size, new_pins, _ = read_lef(arguments.lef)
    if old_name != new_name:
        faults.append(f"macro {old_name} became {new_name}")
    if old_size != new_size:
        faults.append(f"size {old_size} became {new_size}")
    for pin in sorted(set(old_pins) | set(new_pins)):
        if pin not in new_pins:
            faults.append(f"pin {pin} is gone")
        elif pin not in old_pins:
            faults.append(f"pin {pin} is new")
        elif old_pins[pin] != new_pins[pin]:
            faults.append(f"pin {pin} changed: {old_pins[pin]} to {new_pins[pin]}")

    old_order = read_pin_order(arguments.reference_pin_order)
    new_order = read_pin_order(arguments.pin_order)
    if len(old_order) != len(new_order):
        faults.append(f"pin order has {len(new_order)} rows, not {len(old_order)}")
    for number, (old, new) in enumerate(zip(old_order, new_order)):
        if old != new:
            faults.append(f"pin order row {number}: {old} became {new}")

    print(f"Abstracts: {new_name} {new_size[0]} x {new_size[1]} um, {len(new_pins)} pins "
          f"against {len(old_pins)}; pin order {len(new_order) - 1} rows against {len(old_order) - 1}")
    for fault in faults[:20]:
        print(f"  {fault}")
    if faults:
        print(f"Abstracts: FAIL, {len(faults)} differences")
        sys.exit(1)
    print("Abstracts: pass, outline, every pin's direction, use, layer and shape, and the pin order are equal")


if __name__ == "__main__":
    main()
