#!/usr/bin/env python3
# ============================================================================
# cell_models.py
# Simulation models of netlist cells from their Liberty functions
# ============================================================================

import argparse
import gzip
import re
import sys


PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def fail(message):
    print(f"cell_models: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# ----------------------------------------------------------------------------
# Netlist and model files
# ----------------------------------------------------------------------------

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_]*)", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def netlist_cells(path):
    text = read_text(path)
    tops = set(MODULE.findall(text))
    counts = {}
    for cell, _ in INSTANCE.findall(text):
        if cell in KEYWORDS or cell in tops:
            continue
        counts[cell] = counts.get(cell, 0) + 1
    if not counts:
        fail(f"no cell instances found in {path}")
    return counts


def modules_in(paths):
    found = {}
    for path in paths:
        for name in MODULE.findall(read_text(path)):
            found.setdefault(name, path)
    return found


# ----------------------------------------------------------------------------
# Liberty groups
# ----------------------------------------------------------------------------

def group_body(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:position]
    fail("unbalanced braces in a Liberty file")


def subgroups(body, kind):
    result = []
    for match in re.finditer(rf"\b{kind}\s*\(([^)]*)\)\s*\{{", body):
        result.append((match.group(1).strip().strip('"'), group_body(body, match.end() - 1)))
    return result


def attribute(body, name):
    match = re.search(rf"\b{name}\s*:\s*\"?([^\";]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def liberty_cells(paths, wanted):
    cells = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in wanted and name not in cells:
                cells[name] = (path, group_body(text, match.end() - 1))
    return cells


# ----------------------------------------------------------------------------
# Liberty expressions to Verilog
# ----------------------------------------------------------------------------

# Every function is written as the sum of all its prime implicants, so that a
# known output is never lost to an unknown input that cannot change it (an ICG
# with SE at 1 and ENA unknown must still pass the clock).

def variables(text):
    return sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", text)))


def evaluator(text, cell):
    # Precedence, highest first: ! and ', then ^, then * and &, then + and |.
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[()!'*&+|^01]|\S", text)
    names = variables(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def unary():
        token = take() if peek() else fail(f"{cell}: truncated expression: {text}")
        if token == "!":
            inner = unary()
            node = lambda values: not inner(values)
        elif token == "(":
            node = either()
            if take() != ")":
                fail(f"{cell}: unbalanced expression: {text}")
        elif token in ("0", "1"):
            node = lambda values, constant=token == "1": constant
        elif re.match(r"[A-Za-z_]", token):
            node = lambda values, index=names.index(token): values[index]
        else:
            fail(f"{cell}: unsupported token '{token}' in {text}")
        while peek() == "'":
            take()
            node = lambda values, inner=node: not inner(values)
        return node

    def exclusive():
        node = unary()
        while peek() == "^":
            take()
            node = lambda values, left=node, right=unary(): left(values) != right(values)
        return node

    def product():
        node = exclusive()
        while peek() in ("*", "&") or (peek() not in (None, ")", "+", "|")):
            if peek() in ("*", "&"):
                take()
            node = lambda values, left=node, right=exclusive(): left(values) and right(values)
        return node

    def either():
        node = product()
        while peek() in ("+", "|"):
            take()
            node = lambda values, left=node, right=product(): left(values) or right(values)
        return node

    function = either()
    if peek() is not None:
        fail(f"{cell}: unparsed rest of expression: {text}")
    return names, lambda values: bool(function(values))


def prime_implicants(ones, width):
    terms = {(minterm, 0) for minterm in ones}
    primes = set()
    while terms:
        merged, used = set(), set()
        for value, mask in terms:
            for bit in range(width):
                if mask & (1 << bit) or value & (1 << bit):
                    continue
                partner = (value | (1 << bit), mask)
                if partner in terms:
                    merged.add((value, mask | (1 << bit)))
                    used.add((value, mask))
                    used.add(partner)
        primes |= terms - used
        terms = merged
    return sorted(primes)


def sum_of_primes(names, rows):
    width = len(names)
    ones = [index for index in range(1 << width) if rows(index)]
    if not ones:
        return "1'b0"
    if len(ones) == 1 << width:
        return "1'b1"
    products = []
    for value, mask in prime_implicants(ones, width):
        literals = []
        for bit, name in enumerate(names):
            if not mask & (1 << bit):
                literals.append(name if value & (1 << bit) else f"~{name}")
        products.append(" & ".join(literals))
    if len(products) == 1:
        return products[0]
    return " | ".join(f"({product})" if "&" in product else product for product in products)


def expression(text, cell):
    names, function = evaluator(text, cell)
    bits = lambda index: [bool(index >> bit & 1) for bit in range(len(names))]
    return sum_of_primes(names, lambda index: function(bits(index)))


def statetable_latch(body, cell):
    # The first input of the table is the clock. The state holds (N) at one
    # clock level and follows the other inputs at the other level.
    tables = re.findall(r"statetable\s*\(\s*\"([^\"]*)\"\s*,\s*\"([^\"]*)\"\s*\)\s*\{(.*?)\}", body, re.S)
    if len(tables) != 1:
        fail(f"{cell}: expected one statetable")
    inputs, state, table = tables[0][0].split(), tables[0][1].strip(), tables[0][2]
    rows = re.search(r"table\s*:\s*\"(.*?)\"", table, re.S)
    if not rows:
        fail(f"{cell}: statetable without rows")
    clock, data = inputs[0], inputs[1:]
    hold_level, high_rows = None, []
    for row in rows.group(1).replace("\\", " ").split(","):
        fields = row.split(":")
        if len(fields) != 3 or len(fields[0].split()) != len(inputs):
            fail(f"{cell}: statetable row '{row.strip()}' not understood")
        levels, next_state = fields[0].split(), fields[2].strip()
        if next_state == "N":
            hold_level = levels[0]
        elif next_state == "H":
            high_rows.append(levels[1:])
        elif next_state != "L":
            fail(f"{cell}: statetable state '{next_state}' not modelled")
    if hold_level not in ("H", "L"):
        fail(f"{cell}: statetable has no holding clock level")

    def high(index):
        levels = ["H" if index >> bit & 1 else "L" for bit in range(len(data))]
        return any(all(want in ("-", have) for want, have in zip(row, levels)) for row in high_rows)

    open_level = "1'b0" if hold_level == "H" else "1'b1"
    closed_level = "1'b1" if hold_level == "H" else "1'b0"
    return clock, open_level, closed_level, state, sum_of_primes(data, high)


# ----------------------------------------------------------------------------
# One model per cell
# ----------------------------------------------------------------------------

def model(cell, body):
    pins = subgroups(body, "pin")
    inputs = [name for name, pin in pins if attribute(pin, "direction") == "input"]
    outputs = [(name, pin) for name, pin in pins if attribute(pin, "direction") == "output"]
    if not outputs:
        fail(f"{cell}: no output pin")
    lines = [f"module {cell} ({', '.join([name for name, _ in outputs] + inputs)});"]
    lines += [f"  output {name};" for name, _ in outputs]
    lines += [f"  input {name};" for name in inputs]

    flops = subgroups(body, "ff")
    latches = subgroups(body, "latch")
    if latches:
        fail(f"{cell}: latch groups are not modelled")
    if len(flops) > 1:
        fail(f"{cell}: more than one ff group")

    if flops:
        names, flop = flops[0]
        state, state_bar = [name.strip() for name in names.split(",")]
        edge = attribute(flop, "clocked_on")
        if attribute(flop, "clear") or attribute(flop, "preset"):
            fail(f"{cell}: flops with clear or preset are not modelled")
        clock = f"negedge {edge[1:]}" if edge.startswith("!") else f"posedge {edge}"
        lines += [f"  reg {state};",
                  f"  always @({clock}) {state} <= {expression(attribute(flop, 'next_state'), cell)};"]
        if any(state_bar in variables(attribute(pin, "function") or "") for _, pin in outputs):
            lines.append(f"  wire {state_bar} = ~{state};")
    elif "statetable" in body:
        clock, open_level, closed_level, state, enable = statetable_latch(body, cell)
        lines += [f"  reg {state};",
                  f"  always @* if ({clock} === {open_level}) {state} = {enable};",
                  f"    else if ({clock} !== {closed_level}) {state} = 1'bx;"]

    for name, pin in outputs:
        function = attribute(pin, "function") or attribute(pin, "state_function")
        if function is None:
            fail(f"{cell}: output {name} has no function")
        lines.append(f"  assign {name} = {expression(function, cell)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# A flop with clear or preset in another threshold takes the kit's model of
# its RVT twin, which has the same pins and function.
def twin_model(cell, body, twin):
    pins = [name for name, pin in subgroups(body, "pin")
            if attribute(pin, "direction") in ("input", "output")]
    connections = ", ".join(f".{name}({name})" for name in pins)
    lines = [f"module {cell} ({', '.join(pins)});"]
    for name, pin in subgroups(body, "pin"):
        direction = attribute(pin, "direction")
        if direction in ("input", "output"):
            lines.append(f"  {direction} {name};")
    lines.append(f"  {twin} u_twin ({connections});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def rvt_twin(cell, body, kit):
    twin = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)
    flops = subgroups(body, "ff")
    if twin == cell or twin not in kit or not flops:
        return None
    flop = flops[0][1]
    if not (attribute(flop, "clear") or attribute(flop, "preset")):
        return None
    return twin


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--kit-models", nargs="+", required=True)
    parser.add_argument("--macro-models", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    used = netlist_cells(arguments.netlist)
    kit = modules_in(arguments.kit_models)
    macros = modules_in(arguments.macro_models)
    missing = sorted(cell for cell in used if cell not in kit and cell not in macros)
    found = liberty_cells(arguments.liberty, set(missing))

    # Fill, tap and decap cells have no Liberty view and no function
    physical = [cell for cell in missing if cell not in found and PHYSICAL.match(cell)]
    unknown = [cell for cell in missing if cell not in found and cell not in physical]
    if unknown:
        fail("no kit model and no Liberty cell for: " + " ".join(unknown))

    with open(arguments.out, "w") as handle:
        handle.write("// Models written from the Liberty functions of cells that the kit's\n")
        handle.write("// Verilog models do not cover. Generated, do not edit.\n\n")
        for cell in missing:
            if cell in physical:
                handle.write(f"module {cell};\nendmodule\n\n")
            elif rvt_twin(cell, found[cell][1], kit):
                handle.write(twin_model(cell, found[cell][1], rvt_twin(cell, found[cell][1], kit)) + "\n")
            else:
                handle.write(model(cell, found[cell][1]) + "\n")

    with open(arguments.report, "w") as handle:
        handle.write(f"{'cell':<28} {'instances':>9}  model\n")
        for cell in sorted(used):
            twin = rvt_twin(cell, found[cell][1], kit) if cell in found else None
            source = kit.get(cell) or macros.get(cell) or \
                (f"kit model of {twin}" if twin else None) or \
                (f"Liberty, {found[cell][0]}" if cell in found else "physical only, empty model")
            handle.write(f"{cell:<28} {used[cell]:>9}  {source}\n")

    macro_count = len([cell for cell in used if cell in macros])
    print(f"cell_models: {len(used)} cell types, {len(used) - len(missing) - macro_count} "
          f"from the kit's models, {macro_count} macros, {len(missing) - len(physical)} "
          f"written from Liberty, {len(physical)} physical only")


if __name__ == "__main__":
    main()
