#!/usr/bin/env python3
# ============================================================================
# eco_cones.py
# Changed fan-in cones between two synthesized netlists
# ============================================================================

import argparse
import gzip
import os
import random
import re
import subprocess
import sys
import tempfile
from collections import Counter, defaultdict

# Random patterns: half with even odds, a quarter mostly 0 and a quarter
# mostly 1, so that wide AND and OR terms are seen switching too.
PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
SEEN = 16

MASTER = re.compile(r"^(.*?)x(p?\d+)([a-zA-Z]*)_ASAP7_75t_([A-Z]+)$")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def fail(message):
    print(f"eco_cones: {message}", file=sys.stderr)
    sys.exit(1)


def family(master):
    match = MASTER.match(master)
    return match.group(1) if match else master


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def register_key(name):
    return REGISTER_SUFFIX.sub("", name)


# ----------------------------------------------------------------------------
# Liberty: pin directions and cell kinds
# ----------------------------------------------------------------------------

class Library:
    def __init__(self, paths):
        self.outputs = defaultdict(set)
        self.inputs = defaultdict(set)
        self.sequential = set()
        self.clock_gates = set()
        self.functions = {}
        self.texts = {}
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                self.read(handle.read())
        if not self.outputs:
            fail("no cells in the Liberty files")

    def read(self, text):
        starts = [(match.start(), match.group(1)) for match in
                  re.finditer(r"\bcell\s*\(\s*\"?([^\"()\s]+)\"?\s*\)", text)]
        for index, (start, cell) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            if re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body):
                self.sequential.add(cell)
            if "clock_gating_integrated_cell" in body:
                self.clock_gates.add(cell)
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([^\"()\s]+)\"?\s*\)\s*\{", body):
                depth, position = 1, pin.end()
                while depth > 0 and position < len(body):
                    if body[position] == "{":
                        depth += 1
                    elif body[position] == "}":
                        depth -= 1
                    position += 1
                block = re.sub(r"\{[^{}]*\}", "", body[pin.end():position - 1])
                direction = re.search(r"direction\s*:\s*\"?(\w+)", block)
                if not direction:
                    continue
                name = pin.group(2)
                (self.outputs if direction.group(1) == "output" else self.inputs)[cell].add(name)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", block)
                if function and direction.group(1) == "output":
                    self.functions[(cell, name)] = self.compile(function.group(1))
                    self.texts[(cell, name)] = function.group(1)

    @staticmethod
    def compile(function):
        # Liberty's !, * and + become Python's bitwise operators on patterns
        text = function.replace("!", "~").replace("*", "&").replace("+", "|")
        text = re.sub(r"\b([A-Za-z_]\w*)'", r"(~\1)", text)
        text = re.sub(r"\b1\b", "MASK", text)
        return compile(f"({text}) & MASK", function, "eval")

    def is_output(self, cell, pin):
        base = pin.split("[")[0]
        if cell not in self.outputs and cell not in self.inputs:
            fail(f"cell {cell} is in no Liberty file")
        return base in self.outputs[cell]


# ----------------------------------------------------------------------------
# Flat netlist
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, path, library):
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.path = path
        self.library = library
        self.masters = {}
        self.pins = {}
        self.driver = {}
        self.sinks = defaultdict(list)
        self.alias = {}
        self.inputs = set()
        self.outputs = set()
        for statement in self.statements(text):
            self.statement(statement)
        for name, pins in self.pins.items():
            master = self.masters[name]
            for pin, net in pins.items():
                net = self.canonical(net)
                pins[pin] = net
                if library.is_output(master, pin):
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.sinks[net].append((name, pin))

    @staticmethod
    def statements(text):
        # Escaped names may hold a semicolon only in theory; none do here.
        for statement in text.split(";"):
            statement = statement.strip()
            if statement:
                yield statement

    def canonical(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def declare(self, kind, statement):
        match = re.match(r"(input|output|wire)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
        names = [plain(name) for name in match.group(5).split(",")]
        for name in names:
            bits = [name]
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            if kind == "input":
                self.inputs.update(bits)
            elif kind == "output":
                self.outputs.update(bits)

    def statement(self, statement):
        if statement.startswith(("module", "endmodule")):
            if statement.startswith("endmodule") and "module" in statement[9:]:
                fail(f"{self.path}: more than one module; the netlist must be flat")
            return
        word = statement.split(None, 1)[0]
        if word in ("input", "output", "wire"):
            self.declare(word, statement)
            return
        if word == "assign":
            match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            self.alias[plain(match.group(1))] = plain(match.group(2))
            return
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            fail(f"{self.path}: statement not understood: {statement[:80]}")
        master, name, body = match.groups()
        name = plain(name)
        self.masters[name] = master
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(((?:\\\S+ |[^()])*)\)", body):
            value = value.strip()
            if not value:
                continue
            if value.startswith("{"):
                items = [plain(item) for item in value.strip("{} \n").split(",")]
                width = len(items)
                for index, item in enumerate(items):
                    pins[f"{pin}[{width - 1 - index}]"] = item
            else:
                pins[pin] = plain(value)
        self.pins[name] = pins

    def kind(self, name):
        master = self.masters[name]
        if master in self.library.clock_gates:
            return "gate"
        if master.startswith("TIEHI"):
            return "high"
        if master.startswith("TIELO"):
            return "low"
        if master in self.library.sequential:
            return "register"
        if not MASTER.match(master):
            return "macro"
        return "logic"


# ----------------------------------------------------------------------------
# Canonical expressions
# ----------------------------------------------------------------------------

class Expressions:
    """Structural expressions shared by both netlists, each interned as a number."""

    def __init__(self):
        self.table = {}
        self.terms = []

    def intern(self, term):
        number = self.table.get(term)
        if number is None:
            number = len(self.terms)
            self.table[term] = number
            self.terms.append(term)
        return number


def constant(net):
    match = re.match(r"^\d*'[bh]([01])$", net)
    return match.group(1) if match else None


class Cones:
    def __init__(self, netlist, expressions):
        self.netlist = netlist
        self.expressions = expressions
        self.memo = {}
        self.patterns = {}
        self.keys = {}
        for name in netlist.masters:
            if netlist.kind(name) == "register":
                key = register_key(name)
                if key in self.keys:
                    fail(f"{netlist.path}: registers {self.keys[key]} and {name} share one name")
                self.keys[key] = name

    def leaf(self, net):
        """Term of a net at a cone's border, or None for a net driven by logic."""
        netlist = self.netlist
        value = constant(net)
        if value is not None:
            return ("constant", value)
        if net in netlist.inputs:
            return ("port", net)
        if net not in netlist.driver:
            return ("undriven", net)
        name, pin = netlist.driver[net]
        kind = netlist.kind(name)
        if kind == "register":
            return ("register", register_key(name), pin)
        if kind == "macro":
            return ("macro", name, pin)
        if kind == "gate":
            return ("gate", name, pin)
        if kind in ("high", "low"):
            return ("constant", "1" if kind == "high" else "0")
        return None

    def expression(self, net):
        """Number of the net's expression, built without recursion."""
        netlist = self.netlist
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        active = set()
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.memo[current] = self.expressions.intern(leaf)
                stack.pop()
                continue
            name, pin = netlist.driver[current]
            inputs = [(input_pin, input_net) for input_pin, input_net in sorted(netlist.pins[name].items())
                      if not netlist.library.is_output(netlist.masters[name], input_pin)]
            missing = [input_net for _, input_net in inputs if input_net not in self.memo]
            if missing:
                if current in active:
                    fail(f"{netlist.path}: combinational loop through {name}")
                active.add(current)
                stack.extend(missing)
                continue
            active.discard(current)
            term = ("cell", family(netlist.masters[name]), pin,
                    tuple((input_pin, self.memo[input_net]) for input_pin, input_net in inputs))
            self.memo[current] = self.expressions.intern(term)
            stack.pop()
        return self.memo[net]

    def leaf_pattern(self, term):
        if term[0] == "constant":
            return MASK if term[1] == "1" else 0
        source = random.Random(" ".join(term[1:]))
        uniform = source.getrandbits(PATTERNS // 2)
        low = source.getrandbits(PATTERNS // 4) & source.getrandbits(PATTERNS // 4) & \
            source.getrandbits(PATTERNS // 4)
        high = source.getrandbits(PATTERNS // 4) | source.getrandbits(PATTERNS // 4) | \
            source.getrandbits(PATTERNS // 4)
        return uniform | (low << (PATTERNS // 2)) | (high << (3 * PATTERNS // 4))

    def pattern(self, net):
        """Values of a net under the random patterns of the cone leaves."""
        netlist = self.netlist
        patterns = self.patterns
        if net in patterns:
            return patterns[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in patterns:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                patterns[current] = self.leaf_pattern(leaf)
                stack.pop()
                continue
            name, pin = netlist.driver[current]
            master = netlist.masters[name]
            inputs = {input_pin: input_net for input_pin, input_net in netlist.pins[name].items()
                      if not netlist.library.is_output(master, input_pin)}
            missing = [input_net for input_net in inputs.values() if input_net not in patterns]
            if missing:
                stack.extend(missing)
                continue
            code = netlist.library.functions.get((master, pin))
            if code is None:
                fail(f"no function for {master} pin {pin}")
            values = {input_pin: patterns[input_net] for input_pin, input_net in inputs.items()}
            values["MASK"] = MASK
            patterns[current] = eval(code, {}, values)
            stack.pop()
        return patterns[net]

    def endpoints(self):
        """Every endpoint's key and signature: registers, outputs, macro inputs, clock gates."""
        netlist = self.netlist
        found = {}
        for name, master in netlist.masters.items():
            kind = netlist.kind(name)
            pins = netlist.pins[name]
            if kind == "register":
                signature = tuple((pin, self.expression(pins[pin])) for pin in sorted(pins)
                                  if not netlist.library.is_output(master, pin))
                found[("register", register_key(name))] = (family(master),) + signature
            elif kind == "gate":
                signature = tuple((pin, self.expression(pins[pin])) for pin in sorted(pins)
                                  if not netlist.library.is_output(master, pin))
                found[("gate", name)] = (family(master),) + signature
            elif kind == "macro":
                for pin in sorted(pins):
                    if not netlist.library.is_output(master, pin):
                        found[("macro", name, pin)] = (self.expression(pins[pin]),)
        for port in sorted(netlist.outputs):
            found[("port", port)] = (self.expression(netlist.canonical(port)),)
        return found

    def endpoint_pins(self, key):
        """Pins and nets of an endpoint in this netlist."""
        netlist = self.netlist
        if key[0] == "register":
            name = self.keys[key[1]]
            master = netlist.masters[name]
            return [(pin, net) for pin, net in sorted(netlist.pins[name].items())
                    if not netlist.library.is_output(master, pin)]
        if key[0] == "gate":
            master = netlist.masters[key[1]]
            return [(pin, net) for pin, net in sorted(netlist.pins[key[1]].items())
                    if not netlist.library.is_output(master, pin)]
        if key[0] == "macro":
            return [(key[2], netlist.pins[key[1]][key[2]])]
        return [(None, netlist.canonical(key[1]))]


# ----------------------------------------------------------------------------
# Proof of endpoints that only the patterns call equal
# ----------------------------------------------------------------------------

def smt_function(text, names):
    """A Liberty function as an SMT-LIB term over the given pin terms."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()'01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            term = f"(not {primary()})"
        elif token == "(":
            term = either()
            take()
        elif token == "1":
            term = "true"
        elif token == "0":
            term = "false"
        else:
            term = names[token]
        while peek() == "'":
            take()
            term = f"(not {term})"
        return term

    def both():
        terms = [primary()]
        while peek() in ("*", "!", "(") or (peek() not in (None, "+", "^", ")") and peek() != "'"):
            if peek() == "*":
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else f"(and {' '.join(terms)})"

    def exclusive():
        terms = [both()]
        while peek() == "^":
            take()
            terms.append(both())
        term = terms[0]
        for other in terms[1:]:
            term = f"(xor {term} {other})"
        return term

    def either():
        terms = [exclusive()]
        while peek() == "+":
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else f"(or {' '.join(terms)})"

    return either()


def prove(pairs, old, new, budget_ms):
    """The solver's answer for each pair of nets (released, patched): unsat where they are equal."""
    if not pairs:
        return []
    lines = ["(set-logic QF_UF)", f"(set-option :timeout {budget_ms})"]
    leaves = {}
    defined = set()

    def define(cones, label, root):
        netlist = cones.netlist
        stack = [root]
        while stack:
            net = stack[-1]
            symbol = f"{label}{net}"
            if symbol in defined:
                stack.pop()
                continue
            leaf = cones.leaf(net)
            if leaf is not None:
                if leaf[0] == "constant":
                    term = "true" if leaf[1] == "1" else "false"
                else:
                    if leaf not in leaves:
                        leaves[leaf] = f"l{len(leaves)}"
                        lines.append(f"(declare-const {leaves[leaf]} Bool)")
                    term = leaves[leaf]
                lines.append(f"(define-fun |{symbol}| () Bool {term})")
                defined.add(symbol)
                stack.pop()
                continue
            name, pin = netlist.driver[net]
            master = netlist.masters[name]
            inputs = {input_pin: input_net for input_pin, input_net in netlist.pins[name].items()
                      if not netlist.library.is_output(master, input_pin)}
            missing = [input_net for input_net in inputs.values() if f"{label}{input_net}" not in defined]
            if missing:
                stack.extend(missing)
                continue
            names = {input_pin: f"|{label}{input_net}|" for input_pin, input_net in inputs.items()}
            lines.append(f"(define-fun |{symbol}| () Bool {smt_function(netlist.library.texts[(master, pin)], names)})")
            defined.add(symbol)
            stack.pop()

    for old_net, new_net in pairs:
        define(old, "a.", old_net)
        define(new, "b.", new_net)
    for old_net, new_net in pairs:
        lines.append(f"(push 1)(assert (not (= |a.{old_net}| |b.{new_net}|)))(check-sat)(pop 1)")
    with tempfile.NamedTemporaryFile("w", suffix=".smt2", delete=False) as handle:
        handle.write("\n".join(line.replace("\\", "") for line in lines) + "\n")
        path = handle.name
    try:
        result = subprocess.run(["z3", "-smt2", path], capture_output=True, text=True)
    finally:
        os.remove(path)
    answers = result.stdout.split()
    if len(answers) != len(pairs):
        fail(f"the solver gave {len(answers)} answers for {len(pairs)} checks: {result.stderr[:200]}")
    return answers


# ----------------------------------------------------------------------------
# Layout netlist, for the logic that can be kept
# ----------------------------------------------------------------------------

def layout_cells(path):
    cells = {}
    text = open(path).read()
    for match in re.finditer(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+\s|[A-Za-z_][\w.$\[\]]*)\s*\(", text, re.M):
        if match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        cells[plain(match.group(2))] = match.group(1)
    return cells


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def tcl(word):
    word = str(word)
    if re.match(r"^[\w.:/\-]+$", word):
        return word
    return "{" + word + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="synthesized netlist of the release")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", help="netlist of the released layout; its cells may be kept")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--synchronizers", help="synchronizer instances of the patched netlist")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--budget-ms", type=int, default=10000, help="solver budget of one endpoint")
    parser.add_argument("--out", required=True, help="changes for the layout script")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    library = Library(arguments.liberty)
    released = Netlist(arguments.released, library)
    patched = Netlist(arguments.patched, library)
    if released.inputs != patched.inputs or released.outputs != patched.outputs:
        fail("the ports differ; a functional ECO keeps them")

    expressions = Expressions()
    old = Cones(released, expressions)
    new = Cones(patched, expressions)
    old_endpoints = old.endpoints()
    new_endpoints = new.endpoints()

    # Synthesis restructures logic far from the change, so an endpoint whose
    # expression differs is compared again under random patterns. Only one
    # whose patterns differ, or tell too little, counts as changed.
    def informative(value):
        return SEEN <= bin(value).count("1") <= PATTERNS - SEEN

    def frame(cones, key):
        return [(pin, cones.expression(net) if pin == "CLK" else None) for pin, net in cones.endpoint_pins(key)]

    changed = []
    candidates = []
    for key in sorted(new_endpoints):
        if key not in old_endpoints or new_endpoints[key] == old_endpoints[key]:
            continue
        same_cell = key[0] not in ("register", "gate") or new_endpoints[key][0] == old_endpoints[key][0]
        if not same_cell or frame(old, key) != frame(new, key):
            changed.append(key)
            continue
        old_patterns = [old.pattern(net) for pin, net in old.endpoint_pins(key) if pin != "CLK"]
        new_patterns = [new.pattern(net) for pin, net in new.endpoint_pins(key) if pin != "CLK"]
        if old_patterns != new_patterns:
            changed.append(key)
        else:
            candidates.append(key)

    # Equal patterns are a hint only: each such endpoint is proved, and one
    # that the solver does not prove within its budget counts as changed.
    pairs = []
    owners = []
    for key in candidates:
        old_pins = dict(old.endpoint_pins(key))
        for pin, net in new.endpoint_pins(key):
            if pin != "CLK" and old.expression(old_pins[pin]) != new.expression(net):
                pairs.append((old_pins[pin], net))
                owners.append(key)
    answers = prove(pairs, old, new, arguments.budget_ms)
    differing = sorted({key for key, answer in zip(owners, answers) if answer == "sat"})
    uninformative = sorted({key for key, answer in zip(owners, answers) if answer not in ("sat", "unsat")} -
                           set(differing))
    by_patterns = len(candidates) - len(differing) - len(uninformative)
    changed = sorted(changed + differing + uninformative)
    added = sorted(key for key in new_endpoints if key not in old_endpoints)
    removed = sorted(key for key in old_endpoints if key not in new_endpoints)
    # Released logic that reads a removed register, even where the function
    # does not depend on it, is neither kept nor left on an unchanged
    # endpoint, because its input would be left undriven.
    tainted = set()
    frontier = []
    for key in removed:
        name = old.keys[key[1]]
        frontier += [net for pin, net in released.pins[name].items()
                     if library.is_output(released.masters[name], pin)]
    while frontier:
        net = frontier.pop()
        if net in tainted:
            continue
        tainted.add(net)
        for name, pin in released.sinks.get(net, []):
            if released.kind(name) == "logic":
                frontier += [output for output_pin, output in released.pins[name].items()
                             if library.is_output(released.masters[name], output_pin)]
    for key in sorted(new_endpoints):
        if key in old_endpoints and key not in changed and \
                any(net in tainted for pin, net in old.endpoint_pins(key)):
            changed.append(key)
    changed = sorted(set(changed))

    for key in added + removed:
        if key[0] != "register":
            fail(f"endpoint {' '.join(key[1:])} is {'added' if key in added else 'removed'}; "
                 "only registers may come and go")

    # Released nets by expression, for logic that is kept
    kept_cells = layout_cells(arguments.layout) if arguments.layout else None

    # The layout's repairs rewire and rebuild logic and keep the names, so a
    # released cell can drive a net of another function in the layout than
    # in synthesis. A net is reused only once the solver proves the layout's
    # net of that cell and pin equal to the patched net.
    if not arguments.layout:
        fail("the released layout netlist (--layout) is needed to reuse its nets")
    layout = Netlist(arguments.layout, library)
    laid = Cones(layout, expressions)
    by_expression = {}
    by_pattern = {}
    for net, (name, pin) in released.driver.items():
        if released.kind(name) != "logic" or net in tainted:
            continue
        if kept_cells is not None:
            if name not in kept_cells or family(kept_cells[name]) != family(released.masters[name]):
                continue
        number = old.expression(net)
        by_expression.setdefault(number, (name, pin))
        value = old.pattern(net)
        if informative(value):
            by_pattern.setdefault(value, (name, pin))

    # Nets of the patched cones: kept, at a border, or copied with their cell
    synchronizers = []
    if arguments.synchronizers:
        for line in open(arguments.synchronizers):
            words = line.split()
            if len(words) == 2:
                synchronizers.append(words[1] + ".")
    prefix = arguments.prefix

    # A released net whose expression or patterns agree with a patched net
    # is a candidate only. Random patterns miss a wide term such as the OR
    # of 64 owed pairs, and the layout's net of the same cell may differ
    # from the synthesized one. Each pass proves the candidates that it met
    # against the layout's nets, and the next pass resolves again with the
    # proved ones; one left unproved is copied.
    proved = {}
    refused = set()

    def resolve_all():
        reference = {}
        copied = {}
        kept = set()
        unproved = {}

        def resolve(root):
            stack = [root]
            while stack:
                net = stack[-1]
                if net in reference:
                    stack.pop()
                    continue
                leaf = new.leaf(net)
                if leaf is not None:
                    if leaf[0] == "undriven":
                        fail(f"net {net} of the patched netlist has no driver")
                    if leaf[0] == "register":
                        reference[net] = ("register", patched.driver[net][0])
                    elif leaf[0] == "constant":
                        reference[net] = ("constant", leaf[1])
                    else:
                        reference[net] = leaf
                    stack.pop()
                    continue
                found = proved.get(net)
                if not found and net not in refused:
                    candidate = by_expression.get(new.expression(net)) or by_pattern.get(new.pattern(net))
                    if candidate and candidate[0] in layout.pins and candidate[1] in layout.pins[candidate[0]]:
                        unproved[net] = candidate
                if found:
                    reference[net] = ("reuse",) + found
                    kept.add(found[0])
                    stack.pop()
                    continue
                name, pin = patched.driver[net]
                master = patched.masters[name]
                inputs = [input_net for input_pin, input_net in patched.pins[name].items()
                          if not library.is_output(master, input_pin)]
                missing = [input_net for input_net in inputs if input_net not in reference]
                if missing:
                    stack.extend(missing)
                    continue
                copied[name] = master
                for output_pin, output_net in patched.pins[name].items():
                    if library.is_output(master, output_pin):
                        reference[output_net] = ("net", prefix + output_net)
                stack.pop()

        for key in changed + added:
            for pin, net in new.endpoint_pins(key):
                if key[0] == "register" and pin == "CLK":
                    continue
                resolve(net)
        return reference, copied, kept, unproved

    for round_number in range(8):
        reference, copied, kept, unproved = resolve_all()
        if not unproved:
            break
        nets = sorted(unproved)
        pairs = [(layout.pins[unproved[net][0]][unproved[net][1]], net) for net in nets]
        answers = prove(pairs, laid, new, arguments.budget_ms)
        for net, answer in zip(nets, answers):
            if answer == "unsat":
                proved[net] = unproved[net]
            else:
                refused.add(net)
        print(f"eco_cones: reuse pass {round_number + 1}: {answers.count('unsat')} of {len(nets)} "
              f"candidates proved on the layout's nets", file=sys.stderr)
    else:
        fail("reuse of released nets did not settle in 8 passes")
    reuse_proved = len(proved)
    reuse_refused = len(refused)

    # Released cells left without a load: an estimate of the sweep
    live = set()
    frontier = []
    for key in old_endpoints:
        if key in changed or key in removed:
            continue
        frontier += [net for _, net in old.endpoint_pins(key)]
    frontier += [released.pins[name][pin] for name in kept for pin in released.pins[name]
                 if not library.is_output(released.masters[name], pin)]
    while frontier:
        net = frontier.pop()
        if net not in released.driver:
            continue
        name = released.driver[net][0]
        if name in live or released.kind(name) != "logic":
            continue
        live.add(name)
        frontier += [input_net for pin, input_net in released.pins[name].items()
                     if not library.is_output(released.masters[name], pin)]
    dead_estimate = []
    cone_nets = []
    for key in changed + removed:
        cone_nets += [net for pin, net in old.endpoint_pins(key) if pin != "CLK"]
    seen = set()
    while cone_nets:
        net = cone_nets.pop()
        if net not in released.driver:
            continue
        name = released.driver[net][0]
        if name in seen or released.kind(name) not in ("logic", "high", "low"):
            continue
        seen.add(name)
        if name not in live:
            dead_estimate.append(name)
        cone_nets += [input_net for pin, input_net in released.pins[name].items()
                      if not library.is_output(released.masters[name], pin)]

    # ------------------------------------------------------------------------
    # Changes for the layout
    # ------------------------------------------------------------------------

    def ref(net):
        return " ".join(tcl(word) for word in reference[net])

    lines = []
    for key in changed:
        if key[0] == "register":
            old_name = old.keys[key[1]]
            new_name = new.keys[key[1]]
            lines.append(f"register changed {tcl(new_name)} {patched.masters[new_name]} {tcl(old_name)}")
    for key in added:
        name = new.keys[key[1]]
        master = patched.masters[name]
        plain_flop = any(name.startswith(prefix_name) for prefix_name in synchronizers)
        output = [net for pin, net in patched.pins[name].items() if library.is_output(master, pin)]
        lines.append(f"register added {tcl(name)} {master} {'plain' if plain_flop else 'scan'} "
                     f"{tcl(prefix + output[0]) if output else '{}'}")
    for key in removed:
        lines.append(f"register removed {tcl(old.keys[key[1]])}")
    for name in sorted(copied):
        master = copied[name]
        connections = []
        for pin, net in sorted(patched.pins[name].items()):
            if library.is_output(master, pin):
                connections.append(f"{pin} {{drive {tcl(prefix + net)}}}")
            else:
                connections.append(f"{pin} {{{ref(net)}}}")
        lines.append(f"cell {tcl(prefix + name)} {master} {{{' '.join(connections)}}}")
    for key in changed + added:
        for pin, net in new.endpoint_pins(key):
            if key[0] == "register":
                name = new.keys[key[1]]
                if pin == "CLK":
                    if key in added or dict(old.endpoint_pins(key)).get("CLK") is None or \
                            old.expression(dict(old.endpoint_pins(key))["CLK"]) != new.expression(net):
                        lines.append(f"clock {tcl(name)} {{{ref_clock(new, net)}}}")
                    continue
                lines.append(f"endpoint register {tcl(name)} {pin} {{{ref(net)}}}")
            elif key[0] == "gate":
                lines.append(f"endpoint gate {tcl(key[1])} {pin} {{{ref(net)}}}")
            elif key[0] == "macro":
                lines.append(f"endpoint macro {tcl(key[1])} {tcl(key[2])} {{{ref(net)}}}")
            else:
                lines.append(f"endpoint port {tcl(key[1])} - {{{ref(net)}}}")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------

    def unit(key):
        name = key[1]
        return ".".join(name.split(".")[:1]) if "." in name else "(top)"

    def kinds(keys):
        return ", ".join(f"{count} {kind}" for kind, count in sorted(Counter(key[0] for key in keys).items())) \
            or "none"

    units = sorted({unit(key) for key in changed + added + removed})
    report = [
        f"endpoints compared:   {len(old_endpoints)} released, {len(new_endpoints)} patched",
        f"changed endpoints:    {len(changed)} ({kinds(changed)}), {len(differing)} of them found by the solver",
        f"proved equal:         {by_patterns} (expressions differ, patterns agree, the solver proves them)",
        f"not proved:           {len(uninformative)} (patterns agree, counted as changed)",
        f"registers added:      {len(added)}",
        f"registers removed:    {len(removed)}",
        f"units touched:        {' '.join(units) if units else 'none'}",
        f"cells to copy:        {len(copied)}",
        f"released cells kept:  {len(kept)} (nets of the patched cones found in the layout)",
        f"reuse candidates:     {reuse_proved} proved on the layout's nets and kept, {reuse_refused} copied",
        f"cells left unloaded:  {len(dead_estimate)} (estimate of the sweep, before buffers)",
        "",
        "changed, added and removed endpoints:",
    ]
    for label, keys in (("changed", [key for key in changed if key not in uninformative]),
                        ("unclear", uninformative), ("added", added), ("removed", removed)):
        for key in keys:
            report.append(f"  {label:<8} {key[0]:<9} {' '.join(key[1:])}")
    report.append("")
    report.append("cells to copy by type:")
    for master_family, count in Counter(family(master) for master in copied.values()).most_common():
        report.append(f"  {master_family:<12} {count}")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    for line in report[:10]:
        print(f"eco_cones: {line}")


def ref_clock(cones, net):
    """Source of a register's clock: a port, or a clock gate's output."""
    leaf = cones.leaf(net)
    netlist = cones.netlist
    while leaf is None:
        name, pin = netlist.driver[net]
        inputs = [input_net for input_pin, input_net in netlist.pins[name].items()
                  if not netlist.library.is_output(netlist.masters[name], input_pin)]
        if len(inputs) != 1:
            fail(f"clock net {net} is driven by logic {name}")
        net = inputs[0]
        leaf = cones.leaf(net)
    if leaf[0] == "port":
        return f"port {tcl(leaf[1])}"
    if leaf[0] == "gate":
        return f"gate {tcl(leaf[1])}"
    fail(f"clock net {net} comes from {leaf[0]} {leaf[1]}")


if __name__ == "__main__":
    main()
