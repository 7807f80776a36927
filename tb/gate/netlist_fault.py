#!/usr/bin/env python3
# ============================================================================
# netlist_fault.py
# Copy of a netlist with one deliberate fault
# ============================================================================

import argparse
import itertools
import re
import sys

from cell_models import evaluator, liberty_cells, subgroups, attribute
from scan_chains import Netlist, OUTPUT_PINS

SEQUENTIAL = re.compile(r"^(SDF|DFF|ICG|fakeram)")


def fail(message):
    print(f"netlist_fault: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Editing one pin of one instance
# ----------------------------------------------------------------------------

def rewire(text, netlist, instance, pin, net):
    start = re.search(rf"^\s*{re.escape(netlist.cells[instance])}\s+{re.escape(instance)}\s*\(", text, re.M)
    if not start:
        fail(f"instance {instance} not found")
    end = text.index(";", start.end())
    statement = text[start.start():end]
    # An escaped name ends at white space, so it keeps a space before ')'
    net = f"{net} " if net.startswith("\\") else net
    edited, count = re.subn(rf"\.{pin}\s*\((?:\\\S+ |[^()])*\)", lambda _: f".{pin}({net})", statement)
    if count != 1:
        fail(f"pin {pin} of {instance} not found")
    return text[:start.start()] + edited + text[end:]


# ----------------------------------------------------------------------------
# Scan fault: one flop's scan input taken from its own D net
# ----------------------------------------------------------------------------

def scan_fault(text, netlist, order_file, chain):
    flops = []
    for line in open(order_file):
        index, position, name = line.split(maxsplit=2)
        if int(index) == chain:
            flops.append(name.strip())
    if not flops:
        fail(f"chain {chain} is not in {order_file}")
    victim = flops[len(flops) // 2]
    data = netlist.pins[victim]["D"]
    print(f"chain {chain}: SI of flop {len(flops) // 2} of {len(flops)} ({victim}) tied to its D net {data}")
    return rewire(text, netlist, victim, "SI", data)


# ----------------------------------------------------------------------------
# Reset fault: one flop's synchronous reset tied to its inactive level
# ----------------------------------------------------------------------------

def functions(liberty, cells):
    found = liberty_cells(liberty, cells)
    result = {}
    for cell, (_, body) in found.items():
        outputs = {}
        for name, pin in subgroups(body, "pin"):
            if attribute(pin, "direction") == "output" and attribute(pin, "function"):
                outputs[name] = evaluator(attribute(pin, "function"), cell)
        result[cell] = outputs
    return result


def evaluate(function, values):
    names, table = function
    known = [values.get(name) for name in names]
    open_inputs = [index for index, value in enumerate(known) if value is None]
    results = set()
    for choice in itertools.product([False, True], repeat=len(open_inputs)):
        trial = list(known)
        for index, value in zip(open_inputs, choice):
            trial[index] = value
        results.add(table(trial))
        if len(results) > 1:
            return None
    return results.pop()


def inactive_reset_levels(netlist, cell_functions):
    # Nets that the reset synchronizers and the mode pins alone decide, at
    # their levels in functional mode with every reset released.
    level = {netlist.canonical(port): value
             for port, value in (("rst_core_n", True), ("presetn", True),
                                 ("test_mode", False), ("scan_en", False))}
    for name, cell in netlist.cells.items():
        if not cell.startswith("DFF"):
            continue
        if ".sync_first" in name or ".sync_second" in name:
            level[netlist.pins[name]["QN"]] = False
        elif ".pipe_first" in name or ".pipe_second" in name:
            level[netlist.pins[name]["QN"]] = True
    frontier = list(level)
    while frontier:
        net = frontier.pop()
        for name, _ in netlist.sinks.get(net, []):
            cell = netlist.cells[name]
            if SEQUENTIAL.match(cell):
                continue
            if cell not in cell_functions:
                fail(f"no Liberty function for {cell}")
            values = {pin: level.get(value) for pin, value in netlist.pins[name].items()}
            for pin, function in cell_functions[cell].items():
                out = netlist.pins[name].get(pin)
                if out is None or out in level:
                    continue
                result = evaluate(function, values)
                if result is not None:
                    level[out] = result
                    frontier.append(out)
    return level


def reset_fault(text, netlist, liberty, flop):
    matches = [name for name, cell in netlist.cells.items() if flop in name and SEQUENTIAL.match(cell)]
    if len(matches) != 1:
        fail(f"'{flop}' names {len(matches)} flops")
    victim = matches[0]
    cell_functions = functions(liberty, set(netlist.cells.values()))
    level = inactive_reset_levels(netlist, cell_functions)

    # Walk back from D through logic, and tie every input that the reset
    # decides to the level it has once the reset is released.
    ties, seen, frontier = [], set(), [netlist.pins[victim]["D"]]
    while frontier:
        net = frontier.pop()
        if net in seen or net not in netlist.driver:
            continue
        seen.add(net)
        name, _ = netlist.driver[net]
        if SEQUENTIAL.match(netlist.cells[name]):
            continue
        for pin, source in netlist.pins[name].items():
            if pin in OUTPUT_PINS:
                continue
            if source in level:
                ties.append((name, pin, source, level[source]))
            else:
                frontier.append(source)
    if not ties:
        fail(f"no reset input found in the logic before {victim}")
    for name, pin, source, value in ties:
        print(f"{victim}: {name} pin {pin} ({source}) tied to {int(value)}")
        text = rewire(text, netlist, name, pin, "1'b1" if value else "1'b0")
    return text


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--scan-chain", type=int, help="chain whose middle flop takes SI from D")
    parser.add_argument("--chain-order", help="flop order written by scan_chains.py")
    parser.add_argument("--no-reset", help="part of the name of the flop to leave without reset")
    parser.add_argument("--liberty", nargs="*", default=[])
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    netlist.connect()
    text = open(arguments.netlist).read()
    if arguments.scan_chain is not None:
        if not arguments.chain_order:
            fail("--scan-chain needs --chain-order")
        text = scan_fault(text, netlist, arguments.chain_order, arguments.scan_chain)
    elif arguments.no_reset:
        if not arguments.liberty:
            fail("--no-reset needs --liberty")
        text = reset_fault(text, netlist, arguments.liberty, arguments.no_reset)
    else:
        fail("give --scan-chain or --no-reset")
    with open(arguments.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
