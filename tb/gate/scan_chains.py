#!/usr/bin/env python3
# ============================================================================
# scan_chains.py
# Scan chain lengths, inversion and clocks traced in a netlist
# ============================================================================

import argparse
import os
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
PASS_THROUGH = re.compile(r"^(BUF|HB|INV)")
INVERTING = re.compile(r"^INV")
SCAN_FLOP = re.compile(r"^SDF")
CLOCK_GATE = re.compile(r"^ICG")


def fail(message):
    print(f"scan_chains: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def net_name(text):
    text = text.strip()
    return text[:-1] if text.endswith(" ") else text


class Netlist:
    def __init__(self, path):
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        text = re.sub(r"//[^\n]*", "", text)
        self.cells = {}
        self.pins = {}
        self.sinks = {}
        self.driver = {}
        self.alias = {}
        self.ports = set()
        for statement in text.split(";"):
            self.statement(statement.strip())
        if not self.cells:
            fail(f"no instances in {path}")

    def canonical(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def statement(self, statement):
        if not statement or statement.startswith(("module", "endmodule", "wire")):
            return
        if statement.startswith(("input", "output")):
            match = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(\S+)", statement)
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports.add(f"{match.group(5)}[{bit}]")
            else:
                self.ports.add(match.group(5))
            return
        if statement.startswith("assign"):
            match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            self.alias[net_name(match.group(1)).strip()] = net_name(match.group(2)).strip()
            return
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            fail(f"statement not understood: {statement[:80]}")
        cell, name, body = match.groups()
        self.cells[name] = cell
        self.pins[name] = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:\\\S+ |[^()])*)\)", body):
            net = net.strip()
            if not net or net.startswith("{"):
                continue
            self.pins[name][pin] = net

    def connect(self):
        # Sinks and drivers are keyed by canonical net once every alias is known
        for name, pins in self.pins.items():
            for pin, net in pins.items():
                net = self.canonical(net)
                pins[pin] = net
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.sinks.setdefault(net, []).append((name, pin))
        self.port_of = {}
        for port in self.ports:
            self.port_of.setdefault(self.canonical(port), []).append(port)


# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

def next_stage(netlist, net, outputs):
    """Scan inputs and scan outputs reached from net through buffers and inverters."""
    found, frontier, seen = [], [(net, 0)], set()
    while frontier:
        net, inversions = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in netlist.port_of.get(net, []):
            if port in outputs:
                found.append(("port", port, inversions))
        for name, pin in netlist.sinks.get(net, []):
            cell = netlist.cells[name]
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", name, inversions))
            elif PASS_THROUGH.match(cell) and pin == "A":
                step = 1 if INVERTING.match(cell) else 0
                frontier.append((netlist.pins[name]["Y"], inversions + step))
    return found


def clock_source(netlist, name):
    net = netlist.pins[name].get("CLK")
    for _ in range(1000):
        if net in netlist.port_of:
            return netlist.port_of[net][0]
        if net not in netlist.driver:
            return f"undriven net {net}"
        driver, pin = netlist.driver[net]
        cell = netlist.cells[driver]
        if PASS_THROUGH.match(cell):
            net = netlist.pins[driver]["A"]
        elif CLOCK_GATE.match(cell):
            net = netlist.pins[driver]["CLK"]
        else:
            return f"{cell} {driver}"
    return "clock path too long"


def trace(netlist, index, count):
    outputs = {f"scan_out[{chain}]" for chain in range(count)}
    net = netlist.canonical(f"scan_in[{index}]")
    flops, inversions = [], 0
    while True:
        found = next_stage(netlist, net, outputs)
        if len(found) != 1:
            where = flops[-1] if flops else f"scan_in[{index}]"
            targets = ", ".join(f"{kind} {name}" for kind, name, _ in found) or "nothing"
            fail(f"chain {index}: after {where} the chain reaches {targets}")
        kind, name, steps = found[0]
        inversions += steps
        if kind == "port":
            if name != f"scan_out[{index}]":
                fail(f"chain {index}: ends at {name}")
            return flops, inversions % 2
        if name in flops:
            fail(f"chain {index}: loops at {name}")
        flops.append(name)
        inversions += 1
        net = netlist.pins[name]["QN"]


# ----------------------------------------------------------------------------
# Placement log
# ----------------------------------------------------------------------------

def logged_chains(path):
    chains = {}
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for match in re.finditer(r"^Scan chain (\d+):\s+(\S+)\s+(\d+) flops", text, re.M):
        chains[int(match.group(1))] = (match.group(2), int(match.group(3)))
    if not chains:
        fail(f"no 'Scan chain' lines in {path}")
    return chains


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--clocks", required=True, help="clock port of each chain, in chain order")
    parser.add_argument("--placement-log", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--order", required=True, help="every chain's flops from scan_in to scan_out")
    arguments = parser.parse_args()

    clocks = arguments.clocks.split()
    netlist = Netlist(arguments.netlist)
    netlist.connect()
    logged = logged_chains(arguments.placement_log)
    if sorted(logged) != list(range(len(clocks))):
        fail(f"the placement log lists chains {sorted(logged)}, the flow settings {len(clocks)}")

    rows, plusargs, errors, order = [], [], [], []
    in_chains = set()
    for index, clock in enumerate(clocks):
        flops, parity = trace(netlist, index, len(clocks))
        in_chains.update(flops)
        order += [f"{index} {position} {name}" for position, name in enumerate(flops)]
        sources = {clock_source(netlist, name) for name in flops}
        if sources != {clock}:
            errors.append(f"chain {index}: flops clocked by {', '.join(sorted(sources))}, expected {clock}")
        if logged[index] != (clock, len(flops)):
            errors.append(f"chain {index}: {len(flops)} flops in the netlist with {clock} in the flow "
                          f"settings, {logged[index][1]} flops on {logged[index][0]} in the placement log")
        rows.append((index, clock, len(flops), "inverted" if parity else "true", flops[0], flops[-1]))
        plusargs.append(f"+chain{index}_length={len(flops)}")
        plusargs.append(f"+chain{index}_inverted={parity}")

    outside = sorted(name for name, cell in netlist.cells.items()
                     if SCAN_FLOP.match(cell) and name not in in_chains)
    if outside:
        errors.append(f"{len(outside)} scan flops outside every chain, first {outside[0]}")

    with open(arguments.table, "w") as handle:
        handle.write(f"{'chain':<6} {'clock':<9} {'flops':>6}  {'parity':<9} first and last flop\n")
        for index, clock, length, parity, first, last in rows:
            handle.write(f"{index:<6} {clock:<9} {length:>6}  {parity:<9} {first} ... {last}\n")
        plain = sorted(name for name, cell in netlist.cells.items() if re.match(r"^DFF", cell))
        handle.write(f"\nflops outside the chains: {len(plain)}\n")
        handle.writelines(f"  {netlist.cells[name]:<24} {name}\n" for name in plain)
    print(f"scan_chains: {len(rows)} chains, {len(in_chains)} scan flops, {len(plain)} other flops")
    for error in errors:
        print(f"scan_chains: {error}", file=sys.stderr)
    if errors:
        for path in (arguments.plusargs, arguments.order):
            if os.path.exists(path):
                os.remove(path)
        sys.exit(1)

    # The bench's chain table is written only for a netlist that passed
    with open(arguments.plusargs, "w") as handle:
        handle.write("\n".join(plusargs) + "\n")
    with open(arguments.order, "w") as handle:
        handle.write("\n".join(order) + "\n")


if __name__ == "__main__":
    main()
