#!/usr/bin/env python3
# ============================================================================
# eco_cones.py  Functional patch from two synthesized netlists
# ============================================================================

import argparse
import hashlib
import os
import random
import re
import subprocess
import sys

sys.setrecursionlimit(100000)

# ============================================================================
# Cell views
# ============================================================================


def read_directions(lef_paths):
    """Pin direction of every master, by pin name without its bus index."""
    directions = {}
    for path in lef_paths:
        master = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                master = words[1]
                directions.setdefault(master, {})
            elif words[0] == "PIN" and master:
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1].lower()
            elif words[0] == "END" and len(words) == 2 and words[1] == master:
                master = None
                pin = None
    return directions


# ============================================================================
# Netlist
# ============================================================================


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.directions = directions
        self.ranges = {}
        self.ports = {}
        self.cells = {}
        self.drivers = {}
        self.loads = {}
        self.alias = {}
        self.read(path)
        self.index()

    # A name as the netlist writes it, with the escape taken off
    @staticmethod
    def plain(name):
        return name[1:] if name.startswith("\\") else name

    def bits(self, text):
        """The bits of a connection, most significant first."""
        text = text.strip()
        if not text:
            return []
        if text.startswith("{"):
            parts = split_top(text[1:-1])
            return [bit for part in parts for bit in self.bits(part)]
        constant = re.fullmatch(r"(\d+)'([bhd])([0-9a-fA-FxXzZ_]+)", text)
        if constant:
            width = int(constant.group(1))
            value = int(constant.group(3).replace("_", "").replace("x", "0").replace("z", "0"),
                        {"b": 2, "h": 16, "d": 10}[constant.group(2)])
            return ["1'b%d" % ((value >> index) & 1) for index in reversed(range(width))]
        match = re.fullmatch(r"(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[(\d+)(?::(\d+))?\])?", text)
        if not match:
            raise SystemExit("eco_cones: cannot read connection %r in %s" % (text, self.path))
        name = self.plain(match.group(1))
        if match.group(2) is not None:
            high = int(match.group(2))
            low = int(match.group(3)) if match.group(3) is not None else high
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
        if name in self.ranges and self.ranges[name] is not None:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
        return [name]

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in split_statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("wire", "input", "output", "inout", "reg"):
                match = re.fullmatch(r"(\w+)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)", statement.strip())
                if not match:
                    raise SystemExit("eco_cones: cannot read declaration %r" % statement)
                name = self.plain(match.group(4))
                value = (int(match.group(2)), int(match.group(3))) if match.group(2) else None
                self.ranges[name] = value
                if keyword in ("input", "output", "inout"):
                    self.ports[name] = keyword
            elif keyword == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                for target, source in zip(self.bits(left), self.bits(right)):
                    self.alias[target] = source
            else:
                match = re.fullmatch(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)", statement.strip(), flags=re.S)
                if not match:
                    raise SystemExit("eco_cones: cannot read statement %r" % statement[:200])
                master, name, pins = match.group(1), self.plain(match.group(2)), match.group(3)
                if master not in self.directions:
                    raise SystemExit("eco_cones: no LEF view of %s (%s)" % (master, name))
                connections = {}
                for pin_text in split_top(pins):
                    pin_match = re.fullmatch(r"\.(\w+)\s*\((.*)\)", pin_text.strip(), flags=re.S)
                    if not pin_match:
                        raise SystemExit("eco_cones: cannot read pin %r of %s" % (pin_text, name))
                    pin, net = pin_match.group(1), pin_match.group(2)
                    bits = self.bits(net)
                    if len(bits) == 1:
                        connections[pin] = bits[0]
                    else:
                        for index, bit in enumerate(reversed(bits)):
                            connections["%s[%d]" % (pin, index)] = bit
                self.cells[name] = (master, connections)

    def resolve(self, bit):
        seen = set()
        while bit in self.alias and bit not in seen:
            seen.add(bit)
            bit = self.alias[bit]
        return bit

    def direction(self, master, pin):
        base = re.sub(r"\[\d+\]$", "", pin)
        direction = self.directions[master].get(base)
        if direction is None:
            raise SystemExit("eco_cones: %s has no pin %s" % (master, pin))
        return direction

    def index(self):
        for name, kind in self.ports.items():
            for bit in self.bits(name):
                if kind == "input":
                    self.drivers[bit] = ("port", bit)
                else:
                    self.loads.setdefault(self.resolve(bit), []).append(("port", bit))
        for name, (master, connections) in self.cells.items():
            for pin, bit in list(connections.items()):
                bit = self.resolve(bit)
                connections[pin] = bit
                if self.direction(master, pin) == "output":
                    if bit in self.drivers:
                        raise SystemExit("eco_cones: %s has two drivers in %s" % (bit, self.path))
                    self.drivers[bit] = (name, pin)
                else:
                    self.loads.setdefault(bit, []).append((name, pin))


def split_statements(body):
    statements = []
    depth = 0
    current = []
    for character in body:
        if character == "(":
            depth += 1
        elif character == ")":
            depth -= 1
        if character == ";" and depth == 0:
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(character)
    return [statement for statement in statements if statement]


# Splits at commas outside parentheses and braces. Escaped names end at
# whitespace and may hold commas or brackets.
def split_top(text):
    parts = []
    depth = 0
    current = []
    escaped = False
    for character in text:
        if escaped:
            current.append(character)
            if character.isspace():
                escaped = False
            continue
        if character == "\\":
            escaped = True
        elif character in "({":
            depth += 1
        elif character in ")}":
            depth -= 1
        elif character == "," and depth == 0:
            parts.append("".join(current))
            current = []
            continue
        current.append(character)
    if "".join(current).strip():
        parts.append("".join(current))
    return parts


# ============================================================================
# Cells by role
# ============================================================================

FLOP = re.compile(r"^(DFF|SDF)")
GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE(LO|HI)")
CLOCK_PINS = {"CLK", "clk"}


def role(netlist, name):
    master = netlist.cells[name][0]
    if FLOP.match(master):
        return "flop"
    if GATE.match(master):
        return "gate"
    if TIE.match(master):
        return "tie"
    if master in macros:
        return "macro"
    return "logic"


# ============================================================================
# Structural signatures
# ============================================================================


class Signatures:
    """A cone's structure down to registers, ports, macros and constants,
    independent of the names that synthesis gave its gates and nets."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def leaf(self, bit):
        netlist = self.netlist
        if bit.startswith("1'b"):
            return ("const", bit[-1])
        driver = netlist.drivers.get(bit)
        if driver is None:
            raise SystemExit("eco_cones: net %s has no driver in %s" % (bit, netlist.path))
        if driver[0] == "port":
            return ("port", bit)
        name, pin = driver
        kind = role(netlist, name)
        if kind == "flop":
            return ("reg", name, pin)
        if kind == "gate":
            return ("gate", name, pin)
        if kind == "macro":
            return ("macro", name, pin)
        if kind == "tie":
            return ("const", "0" if netlist.cells[name][0].startswith("TIELO") else "1")
        return None

    def of(self, bit):
        if bit in self.memo:
            return self.memo[bit]
        leaf = self.leaf(bit)
        if leaf is not None:
            digest = hashlib.sha1(repr(leaf).encode()).hexdigest()
            self.memo[bit] = digest
            return digest
        name, pin = self.netlist.drivers[bit]
        master, connections = self.netlist.cells[name]
        function = cell_function(master)
        inputs = {input_pin: net for input_pin, net in connections.items()
                  if self.netlist.direction(master, input_pin) != "output"}

        # ABC places buffers on large fanouts differently from run to run,
        # and pairs inverters, so both are looked through.
        if function == "BUF":
            digest = self.of(inputs["A"])
        elif function == "INV" and self.inverted(inputs["A"]) is not None:
            digest = self.of(self.inverted(inputs["A"]))
        else:
            text = repr((function, pin, canonical_inputs(function, {input_pin: self.of(net) for input_pin, net in inputs.items()})))
            digest = hashlib.sha1(text.encode()).hexdigest()
        self.memo[bit] = digest
        return digest

    # The input of the inverter that drives bit, through buffers
    def inverted(self, bit):
        while self.leaf(bit) is None:
            name, pin = self.netlist.drivers[bit]
            master, connections = self.netlist.cells[name]
            function = cell_function(master)
            if function == "BUF":
                bit = connections["A"]
            elif function == "INV":
                return connections["A"]
            else:
                return None
        return None


# Function of a kit cell, its drive and flavour taken off (AOI211x1 is AOI211)
def cell_function(master):
    match = re.match(r"^(.*?)x\d", master)
    return match.group(1) if match else master


# ABC also swaps the inputs of symmetric gates, and the pin groups of
# AND-OR cells, so the inputs are sorted within and across their groups.
SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR|MAJ)\d*$")
AND_OR = re.compile(r"^(AO|OA|AOI|OAI)\d+$")


def canonical_inputs(function, signatures):
    if SYMMETRIC.match(function):
        return sorted(signatures.values())
    if AND_OR.match(function):
        groups = {}
        for pin, digest in signatures.items():
            groups.setdefault(pin[0], []).append(digest)
        return sorted(sorted(group) for group in groups.values())
    return sorted(signatures.items())


# Endpoints are the inputs of flops, clock gates and macros, and the output
# ports, each with the signature of its cone.
def endpoints(netlist, signatures):
    found = {}
    for name, (master, connections) in netlist.cells.items():
        kind = role(netlist, name)
        if kind not in ("flop", "gate", "macro"):
            continue
        for pin, bit in connections.items():
            if netlist.direction(master, pin) == "output":
                continue
            found[("inst", name, pin)] = (signatures.of(bit), bit)
    for name, kind in netlist.ports.items():
        if kind != "output":
            continue
        for bit in netlist.bits(name):
            found[("port", bit, "")] = (signatures.of(netlist.resolve(bit)), netlist.resolve(bit))
    return found


# ============================================================================
# Functional comparison
# ============================================================================


# Liberty functions of the cells, as Python expressions on bit vectors
def read_functions(path):
    functions = {}
    cell = None
    pin = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin:
            expression = match.group(1)
            if re.search(r"[\^']", expression):
                raise SystemExit("eco_cones: cannot read function %r of %s" % (expression, cell))
            expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
            functions[(cell, pin)] = compile(expression, cell, "eval")
    return functions


class Simulation:
    """Bit-parallel evaluation of a netlist's logic on shared leaf values."""

    def __init__(self, netlist, signatures, functions, leaf_values, mask):
        self.netlist = netlist
        self.signatures = signatures
        self.functions = functions
        self.leaf_values = leaf_values
        self.mask = mask
        self.values = {}

    def value(self, bit):
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            leaf = self.signatures.leaf(current) if not current.startswith("1'b") else ("const", current[-1])
            if leaf is not None:
                if leaf[0] == "const":
                    self.values[current] = self.mask if leaf[1] == "1" else 0
                else:
                    if leaf not in self.leaf_values:
                        self.leaf_values[leaf] = random.getrandbits(self.mask.bit_length())
                    self.values[current] = self.leaf_values[leaf]
                stack.pop()
                continue
            name, pin = self.netlist.drivers[current]
            master, connections = self.netlist.cells[name]
            inputs = {input_pin: input_bit for input_pin, input_bit in connections.items()
                      if self.netlist.direction(master, input_pin) != "output"}
            missing = [input_bit for input_bit in inputs.values() if input_bit not in self.values]
            if missing:
                stack.extend(missing)
                continue
            if (master, pin) not in self.functions:
                raise SystemExit("eco_cones: no function for %s/%s" % (master, pin))
            arguments = {input_pin: self.values[input_bit] for input_pin, input_bit in inputs.items()}
            self.values[current] = eval(self.functions[(master, pin)], {}, arguments) & self.mask
            stack.pop()
        return self.values[bit]


# Cones that differ in structure are compared by function, because ABC
# maps the whole netlist at once and restructures unchanged logic too (the
# SEC-DED decoders came out with other gates after a change in the ring
# node alone). Both netlists are first simulated on the same random leaf
# values, 65,536 patterns at once, which finds most changed cones. Random
# patterns rarely reach a counter's upper bits or a full address decode,
# so every cone that agrees on them is then proved by ABC's equivalence
# checker, one failing output a run, until the rest are proved equal.
def functional_changes(released, patched, old, new, keys, liberty, work, patterns=65536, seed=1):
    if not keys:
        return []
    random.seed(seed)
    functions = read_functions(liberty)
    mask = (1 << patterns) - 1
    leaf_values = {}
    old_simulation = Simulation(released, Signatures(released), functions, leaf_values, mask)
    new_simulation = Simulation(patched, Signatures(patched), functions, leaf_values, mask)
    changed = [key for key in keys if old_simulation.value(old[key][1]) != new_simulation.value(new[key][1])]
    remaining = [key for key in keys if key not in changed]
    print("eco_cones: %d of %d cones differ in simulation, %d left to prove" % (len(changed), len(keys), len(remaining)))
    # Each counterexample is simulated again with its leaf values held and
    # the other leaves random, which finds the cones that fail with it.
    while remaining:
        failing, pattern = prove_equal(released, patched, old, new, remaining, liberty, work)
        if failing is None:
            break
        found = {failing}
        for leaf, value in pattern.items():
            leaf_values[leaf] = mask if value else 0
        for leaf in list(leaf_values):
            if leaf not in pattern:
                leaf_values[leaf] = random.getrandbits(patterns)
        old_simulation.values = {}
        new_simulation.values = {}
        found.update(key for key in remaining if old_simulation.value(old[key][1]) != new_simulation.value(new[key][1]))
        print("eco_cones: the prover finds %d more changed cones: %s" % (len(found), ", ".join(sorted(key[1] for key in found))))
        changed += sorted(found)
        remaining = [key for key in remaining if key not in found]
    return changed


def cone_module(netlist, module, outputs, leaf_names, path):
    signatures = Signatures(netlist)
    cells = set()
    stack = list(outputs.values())
    seen = set()
    while stack:
        bit = stack.pop()
        if bit in seen or bit.startswith("1'b") or signatures.leaf(bit) is not None:
            continue
        seen.add(bit)
        name, pin = netlist.drivers[bit]
        cells.add(name)
        master, connections = netlist.cells[name]
        stack += [net for input_pin, net in connections.items() if netlist.direction(master, input_pin) != "output"]
    local = {}

    def net(bit):
        leaf = ("const", bit[-1]) if bit.startswith("1'b") else signatures.leaf(bit)
        if leaf is not None:
            return "1'b" + leaf[1] if leaf[0] == "const" else leaf_names[leaf]
        return local.setdefault(bit, "n%d" % len(local))

    ports = sorted(set(leaf_names.values())) + sorted(outputs)
    lines = ["module %s(%s);" % (module, ", ".join(ports))]
    lines += ["  input %s;" % name for name in sorted(set(leaf_names.values()))]
    lines += ["  output %s;" % name for name in sorted(outputs)]
    body = []
    for index, name in enumerate(sorted(cells)):
        master, connections = netlist.cells[name]
        body.append("  %s c%d (%s);" % (master, index, ", ".join(".%s(%s)" % (pin, net(bit)) for pin, bit in sorted(connections.items()))))
    body += ["  assign %s = %s;" % (name, net(bit)) for name, bit in sorted(outputs.items())]
    lines += ["  wire %s;" % name for name in sorted(set(local.values()))] + body + ["endmodule"]
    open(path, "w").write("\n".join(lines) + "\n")


# The first output that ABC's cec finds unequal and the leaf values of its
# counterexample, or None when all are equal
def prove_equal(released, patched, old, new, keys, liberty, work):
    leaves = set()
    for netlist, found in ((released, old), (patched, new)):
        signatures = Signatures(netlist)
        stack = [found[key][1] for key in keys]
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen or bit.startswith("1'b"):
                continue
            seen.add(bit)
            leaf = signatures.leaf(bit)
            if leaf is not None:
                if leaf[0] != "const":
                    leaves.add(leaf)
                continue
            master, connections = netlist.cells[netlist.drivers[bit][0]]
            stack += [net for pin, net in connections.items() if netlist.direction(master, pin) != "output"]
    leaf_names = {leaf: "l%d" % index for index, leaf in enumerate(sorted(leaves))}
    names = {"e%d" % index: key for index, key in enumerate(keys)}
    cone_module(released, "cones", {name: old[key][1] for name, key in names.items()}, leaf_names, work + "/released_cones.v")
    cone_module(patched, "cones", {name: new[key][1] for name, key in names.items()}, leaf_names, work + "/patched_cones.v")
    for side in ("released", "patched"):
        script = "read_liberty -ignore_miss_func %s; read_verilog %s/%s_cones.v; hierarchy -top cones; flatten; " \
                 "techmap; opt_clean; write_blif %s/%s_cones.blif" % (liberty, work, side, work, side)
        result = subprocess.run(["yosys", "-q", "-p", script], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if result.returncode != 0:
            raise SystemExit("eco_cones: yosys could not write the %s cones:\n%s" % (side, result.stdout[-2000:]))
    result = subprocess.run(["yosys-abc", "-c", "cec -T 600 -C 1000000 %s/released_cones.blif %s/patched_cones.blif" % (work, work)],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    open(work + "/cec.log", "a").write("\n".join(line[:300] for line in result.stdout.splitlines()) + "\n")
    if "Networks are equivalent" in result.stdout:
        return None, {}
    match = re.search(r"^Output (e\d+): Value in Network1", result.stdout, re.M)
    assignments = re.search(r"^Input pattern:(.*)$", result.stdout, re.M)
    if not match or not assignments:
        raise SystemExit("eco_cones: the prover gave no verdict, see %s/cec.log" % work)
    by_name = {name: leaf for leaf, name in leaf_names.items()}
    pattern = {}
    for name, value in re.findall(r"(l\d+)=([01])", assignments.group(1)):
        pattern[by_name[name]] = int(value)
    return names[match.group(1)], pattern


# ============================================================================
# Patch
# ============================================================================


def tcl_word(text):
    return "{%s}" % text


def main():
    global macros
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    macros = set(arguments.macro)

    directions = read_directions(arguments.lef)
    released = Netlist(arguments.released, directions)
    patched = Netlist(arguments.patched, directions)
    old = endpoints(released, Signatures(released))
    new = endpoints(patched, Signatures(patched))

    def flops(netlist):
        return {name for name in netlist.cells if role(netlist, name) == "flop"}

    old_flops = flops(released)
    new_flops = flops(patched)
    added_flops = sorted(new_flops - old_flops)
    removed_flops = sorted(old_flops - new_flops)

    # Cells that the patch cannot make are refused here rather than
    # half-applied in the database.
    for name in patched.cells:
        kind = role(patched, name)
        if kind in ("gate", "macro") and name not in released.cells:
            raise SystemExit("eco_cones: new %s %s is not supported" % (kind, name))
    for name in sorted(old_flops & new_flops):
        clock_old = old.get(("inst", name, "CLK"), (None,))[0]
        clock_new = new.get(("inst", name, "CLK"), (None,))[0]
        if clock_old != clock_new:
            raise SystemExit("eco_cones: the clock of %s changes, which the patch does not support" % name)

    different = []
    for key, (digest, bit) in sorted(new.items()):
        if key[0] == "inst" and key[1] in added_flops:
            continue
        if key[0] == "inst" and key[2] in CLOCK_PINS:
            continue
        if key not in old:
            raise SystemExit("eco_cones: endpoint %s is new in the patched netlist and not a new flop" % (key,))
        if old[key][0] != digest:
            different.append(key)
    for key in old:
        if key[0] == "inst" and key[1] in removed_flops:
            continue
        if key not in new:
            raise SystemExit("eco_cones: endpoint %s is gone from the patched netlist" % (key,))

    work = os.path.dirname(os.path.abspath(arguments.output))
    changed = sorted(functional_changes(released, patched, old, new, different, arguments.liberty, work))
    print("eco_cones: %d endpoints differ in structure, %d of them in function" % (len(different), len(changed)))

    # Cones of the changed endpoints and of the new flops' inputs
    roots = [(key, new[key][1]) for key in changed]
    for name in added_flops:
        master, connections = patched.cells[name]
        for pin, bit in sorted(connections.items()):
            if patched.direction(master, pin) != "output" and pin not in CLOCK_PINS:
                roots.append((("inst", name, pin), bit))

    signatures = Signatures(patched)
    gates = {}
    nets = {}
    order = []

    def visit(bit):
        if bit in nets:
            return
        leaf = signatures.leaf(bit)
        if leaf is not None:
            nets[bit] = ("leaf",) + leaf
            return
        name, pin = patched.drivers[bit]
        master, connections = patched.cells[name]

        # Synthesis buffers are not copied. The repair after the patch buffers
        # the new nets for their placed loads.
        if cell_function(master) == "BUF":
            nets[bit] = ("alias", connections["A"])
            visit(connections["A"])
            return
        nets[bit] = ("new",)
        if name in gates:
            return
        gates[name] = master
        for input_pin, input_bit in sorted(connections.items()):
            if patched.direction(master, input_pin) != "output":
                visit(input_bit)
        order.append(name)

    for key, bit in roots:
        visit(bit)

    for bit, entry in nets.items():
        if entry[0] == "leaf" and entry[1] == "gate":
            raise SystemExit("eco_cones: a clock gate output (%s) feeds logic in a copied cone" % bit)

    # Clock of each new flop, as the port or clock gate that drives its pin
    clocks = {}
    for name in added_flops:
        master, connections = patched.cells[name]
        bit = connections.get("CLK")
        driver = patched.drivers.get(bit)
        if driver is None:
            raise SystemExit("eco_cones: new flop %s has no clock" % name)
        while driver[0] != "port" and role(patched, driver[0]) == "logic" \
                and patched.cells[driver[0]][0].startswith("BUF"):
            driver = patched.drivers[patched.cells[driver[0]][1]["A"]]
        if driver[0] == "port":
            clocks[name] = ("port", driver[1])
        elif role(patched, driver[0]) == "gate":
            clocks[name] = ("gate", driver[0])
        else:
            raise SystemExit("eco_cones: the clock of new flop %s comes from %s" % (name, driver[0]))

    # ========================================================================
    # Tcl output
    # ========================================================================

    net_names = {}
    for index, bit in enumerate(sorted(bit for bit, entry in nets.items() if entry[0] == "new")):
        net_names[bit] = "eco_net_%d" % index
    gate_names = {name: "eco_cell_%d" % index for index, name in enumerate(order)}

    def reference(bit):
        while nets[bit][0] == "alias":
            bit = nets[bit][1]
        entry = nets[bit]
        if entry[0] == "new":
            return "net %s" % net_names[bit]
        kind = entry[1]
        if kind == "reg":
            return "reg %s %s" % (tcl_word(entry[2]), entry[3])
        if kind == "port":
            return "port %s" % tcl_word(entry[2])
        if kind == "macro":
            return "macro %s %s" % (tcl_word(entry[2]), tcl_word(entry[3]))
        if kind == "const":
            return "const %s" % entry[2]
        raise SystemExit("eco_cones: no reference for %s" % bit)

    lines = ["# Generated by eco_cones.py from %s and %s" % (arguments.released, arguments.patched), ""]
    lines.append("set eco_patch(added_flops) {")
    for name in added_flops:
        master = patched.cells[name][0]
        output_pins = [pin for pin in patched.cells[name][1] if patched.direction(master, pin) == "output"]
        lines.append("    {%s %s {%s} {%s}}" % (tcl_word(name), master, " ".join(clocks[name]), " ".join(output_pins)))
    lines.append("}")
    lines.append("set eco_patch(removed_flops) {")
    for name in removed_flops:
        lines.append("    %s" % tcl_word(name))
    lines.append("}")
    lines.append("set eco_patch(changed) {")
    for kind, name, pin in changed:
        lines.append("    {%s %s %s}" % (kind, tcl_word(name), tcl_word(pin)))
    lines.append("}")
    lines.append("set eco_patch(structural) {")
    for name in sorted({key[1] for key in different if key not in changed}):
        lines.append("    %s" % tcl_word(name))
    lines.append("}")
    lines.append("set eco_patch(gates) {")
    for name in order:
        master, connections = patched.cells[name]
        pins = []
        for pin, bit in sorted(connections.items()):
            if patched.direction(master, pin) == "output":
                if bit in net_names:
                    pins.append("%s {net %s}" % (pin, net_names[bit]))
            else:
                pins.append("%s {%s}" % (pin, reference(bit)))
        lines.append("    {%s %s %s {%s}}" % (gate_names[name], master, tcl_word(name), " ".join(pins)))
    lines.append("}")
    lines.append("set eco_patch(endpoints) {")
    for (kind, name, pin), bit in roots:
        lines.append("    {%s %s %s {%s}}" % (kind, tcl_word(name), tcl_word(pin), reference(bit)))
    lines.append("}")
    open(arguments.output, "w").write("\n".join(lines) + "\n")

    registers = sorted({key[1] for key in changed if key[0] == "inst" and role(patched, key[1]) == "flop"})
    print("eco_cones: %d endpoints, %d new flops, %d removed flops, %d changed endpoints on %d registers, %d gates in the copied cones"
          % (len(new), len(added_flops), len(removed_flops), len(changed), len(registers), len(order)))
    for key in changed:
        print("eco_cones: changed %s %s %s" % key)
    for name in added_flops:
        print("eco_cones: new flop %s" % name)
    for name in removed_flops:
        print("eco_cones: removed flop %s" % name)


macros = set()

if __name__ == "__main__":
    main()
