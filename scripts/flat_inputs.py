# ============================================================================
# flat_inputs.py  Netlists and one stitched SPEF for flat timing
# ============================================================================
#
# Run by scripts/flat_timing.tcl in each session.

import os
import re
import resource
import sys
import time

TOP = "mossbank"
BLOCK = "mossbank_quadrant"


def fail(message):
    sys.exit("flat_inputs: FAIL %s" % message)


def read_text(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail("missing or empty input %s" % path)
    with open(path) as handle:
        return handle.read()


# ============================================================================
# Netlists
# ============================================================================

def module_text(text, name, path):
    match = re.search(r"^module %s \((.*?)\);\n(.*?)^endmodule" % re.escape(name), text, re.S | re.M)
    if not match:
        fail("%s holds no module %s" % (path, name))
    if len(re.findall(r"^module ", text, re.M)) != 1:
        fail("%s holds more than the module %s" % (path, name))
    return match


# Where the block's routed netlist lists each bus bit as an escaped port of
# its own, while the top connects whole buses, the block's ports are made
# buses again. A netlist that already has bus ports is left as it is.
def block_buses(text, path):
    match = module_text(text, BLOCK, path)
    ports = [port.strip() for port in match.group(1).split(",")]
    if not any(re.fullmatch(r"\\(\w+)\[(\d+)\]", port) for port in ports):
        return text, 0
    body = match.group(2)
    buses = {}
    order = []
    for port in ports:
        bit = re.fullmatch(r"\\(\w+)\[(\d+)\]", port)
        name = bit.group(1) if bit else port
        if name not in buses:
            buses[name] = set()
            order.append(name)
        if bit:
            buses[name].add(int(bit.group(2)))

    declared = {}
    lines = []
    for line in body.split("\n"):
        declaration = re.fullmatch(r"\s*(input|output|inout)\s+(\\\w+\[\d+\]|\w+)\s*;", line)
        if not declaration:
            lines.append(line)
            continue
        direction, port = declaration.groups()
        bit = re.fullmatch(r"\\(\w+)\[(\d+)\]", port)
        name = bit.group(1) if bit else port
        if name in declared:
            if declared[name] != direction:
                fail("%s declares the bits of %s with two directions" % (path, name))
            continue
        declared[name] = direction
        indices = buses.get(name)
        if indices:
            if indices != set(range(max(indices) + 1)):
                fail("%s: the bits of %s are not 0 to %d" % (path, name, max(indices)))
            lines.append(" %s [%d:0] %s;" % (direction, max(indices), name))
        else:
            lines.append(" %s %s;" % (direction, name))
    if set(declared) != set(order):
        fail("%s: ports and declarations differ" % path)

    body = "\n".join(lines)
    bus_ports = [name for name in order if buses[name]]
    if bus_ports:
        pattern = re.compile(r"\\(%s)\[(\d+)\](?=\s)" % "|".join(map(re.escape, bus_ports)))
        body = pattern.sub(r"\1[\2]", body)
    header = "module %s (%s);\n" % (BLOCK, ",\n    ".join(order))
    return text[:match.start()] + header + body + "endmodule" + text[match.end():], len(bus_ports)


# A net that has the name of an instance in the same module is renamed,
# because the SPEF reader takes NAME:INDEX for a pin of that instance.
def rename_clashes(text, name, path):
    match = module_text(text, name, path)
    body = match.group(2)
    instances = set(re.findall(r"^\s*\S+\s+(\\\S+|\w+)\s*\(\s*\.", body, re.M))
    wires = set(re.findall(r"^\s*wire\s+(?:\[\d+:\d+\]\s*)?(\\\S+|\w+)\s*;", body, re.M))
    clashes = sorted(instances & wires)
    for clash in clashes:
        if clash.startswith("\\"):
            fail("%s: escaped net %s clashes with an instance" % (path, clash))
        renamed = clash + "_net"
        if renamed in instances or renamed in wires:
            fail("%s: %s is taken" % (path, renamed))
        body = re.sub(r"(?<![\w\\$.])%s(?![\w$\[])(?!\s*\(\s*\.)" % re.escape(clash), renamed, body)
    return text[:match.start(2)] + body + text[match.end(2):], clashes


def netlists(top_path, block_path, output):
    os.makedirs(output, exist_ok=True)
    block_text, buses = block_buses(read_text(block_path), block_path)
    block_text, block_clashes = rename_clashes(block_text, BLOCK, block_path)
    top_text, top_clashes = rename_clashes(read_text(top_path), TOP, top_path)
    with open(os.path.join(output, BLOCK + ".v"), "w") as handle:
        handle.write(block_text)
    with open(os.path.join(output, TOP + ".v"), "w") as handle:
        handle.write(top_text)
    with open(os.path.join(output, "renamed_nets.txt"), "w") as handle:
        for clash in top_clashes:
            handle.write("%s %s\n" % (TOP, clash))
        for clash in block_clashes:
            handle.write("%s %s\n" % (BLOCK, clash))
    print("flat_inputs: %s ports made %d buses" % (BLOCK, buses))
    print("flat_inputs: nets renamed for instance clashes: %s" %
          (" ".join(["%s/%s" % (TOP, clash) for clash in top_clashes] +
                    ["%s/%s" % (BLOCK, clash) for clash in block_clashes]) or "none"))


# ============================================================================
# SPEF
# ============================================================================

HEADER_KEYS = ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT", "*DESIGN_FLOW")


class Spef:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.names = {}
        self.ports = []
        self.nets = []
        lines = read_text(path).split("\n")
        section = "header"
        net = None
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words or line.startswith("//"):
                continue
            key = words[0]
            if section == "header":
                if key == "*NAME_MAP":
                    section = "names"
                elif key.startswith("*"):
                    self.header.append(line)
                else:
                    self.unparsed(number, line)
            elif key == "*PORTS":
                section = "ports"
            elif key == "*D_NET":
                if len(words) != 3 or net is not None:
                    self.unparsed(number, line)
                net = {"id": int(words[1][1:]), "total": float(words[2]), "conn": [], "cap": [], "res": []}
                section = "net"
            elif section == "names":
                if len(words) != 2 or not re.fullmatch(r"\*\d+", key):
                    self.unparsed(number, line)
                self.names[int(key[1:])] = words[1]
            elif section == "ports":
                if len(words) < 2:
                    self.unparsed(number, line)
                self.ports.append(words)
            elif key in ("*CONN", "*CAP", "*RES"):
                if net is None:
                    self.unparsed(number, line)
                section = key[1:].lower()
            elif key == "*END":
                if net is None:
                    self.unparsed(number, line)
                self.nets.append(net)
                net = None
                section = "between"
            elif section == "conn" and key in ("*P", "*I") and len(words) >= 3:
                net["conn"].append(words)
            elif section == "cap" and len(words) in (3, 4):
                net["cap"].append(words[1:])
            elif section == "res" and len(words) == 4:
                net["res"].append(words[1:])
            else:
                self.unparsed(number, line)
        if net is not None:
            fail("%s ends inside a net" % path)
        self.settings = {}
        for line in self.header:
            words = line.split(None, 1)
            self.settings[words[0]] = words[1].strip() if len(words) > 1 else ""
        self.design = self.settings.get("*DESIGN", "").strip('"')

    def unparsed(self, number, line):
        fail("unparsed line %d of %s: %s" % (number, self.path, line.strip()[:80]))


def plain(name):
    return name.replace("\\", "")


def node_parts(token):
    if token.startswith("*") and ":" in token:
        head, suffix = token.rsplit(":", 1)
        return int(head[1:]), suffix
    return None, token


def stitch(top_path, block_path, renamed_path, output, instances):
    top = Spef(top_path)
    block = Spef(block_path)
    if top.design != TOP:
        fail("%s is the extraction of %s, not of %s" % (top_path, top.design or "nothing", TOP))
    if block.design != BLOCK:
        fail("%s is the extraction of %s, not of %s" % (block_path, block.design or "nothing", BLOCK))
    for key in HEADER_KEYS:
        if top.settings.get(key) != block.settings.get(key):
            fail("%s differs between %s and %s" % (key, top_path, block_path))

    if not os.path.isfile(renamed_path):
        fail("missing input %s" % renamed_path)
    renamed = {TOP: set(), BLOCK: set()}
    for line in open(renamed_path):
        words = line.split()
        if len(words) != 2 or words[0] not in renamed:
            fail("unparsed line of %s: %s" % (renamed_path, line.strip()))
        renamed[words[0]].add(words[1])

    # Identifiers of the instances of the block in the top
    net_ids = {net["id"] for net in top.nets}
    by_name = {}
    for number, name in top.names.items():
        if number not in net_ids:
            by_name[name] = number
    instance_ids = {}
    for index, instance in enumerate(instances):
        if instance not in by_name:
            fail("%s has no instance %s" % (top_path, instance))
        instance_ids[by_name[instance]] = index

    largest = max(list(top.names) + list(block.names) + [1])
    offset = 10 ** len(str(largest))
    block_ports = {plain(words[0]) for words in block.ports}
    largest_node = 0
    for spef in (top, block):
        for net in spef.nets:
            for words in net["cap"] + net["res"]:
                for token in words[:-1]:
                    number, suffix = node_parts(token)
                    if number is not None and suffix.isdigit():
                        largest_node = max(largest_node, int(suffix))
    node_step = 10 ** len(str(largest_node + 1))

    # Top nets at each block pin
    junction = {}
    for net in top.nets:
        for words in net["conn"]:
            number, suffix = node_parts(words[1]) if words[0] == "*I" else (None, None)
            if number in instance_ids:
                if plain(suffix) not in block_ports:
                    fail("%s: %s has no port %s" % (top_path, instances[instance_ids[number]], suffix))
                junction[(instance_ids[number], plain(suffix))] = net["id"]

    # Block nets that reach a port
    boundary = {}
    for net in block.nets:
        ports = [words[1] for words in net["conn"] if words[0] == "*P"]
        if len(ports) > 1:
            fail("%s: net *%d joins ports %s" % (block_path, net["id"], " ".join(ports)))
        if ports:
            boundary[net["id"]] = plain(ports[0])

    # A block pin becomes one node of the joined net, numbered apart from
    # the nodes of either side.
    def top_node(token):
        number, suffix = node_parts(token)
        if number in instance_ids:
            key = (instance_ids[number], plain(suffix))
            if key not in junction:
                fail("%s: %s is on no net" % (top_path, token))
            return "*%d:%d" % (junction[key], node_step * (key[0] + 1))
        return token

    def block_node(token, index, own_net):
        number, suffix = node_parts(token)
        if number is None:
            port = plain(suffix)
            if port not in block_ports:
                fail("%s: node %s is neither a pin nor a port" % (block_path, token))
            if (index, port) in junction:
                return "*%d:%d" % (junction[(index, port)], node_step * (index + 1))
            return "*%d:%d" % (own_net + offset * (index + 1), node_step * (index + 1))
        if number in boundary and (index, boundary[number]) in junction:
            return "*%d:%d" % (junction[(index, boundary[number])], int(suffix) + 1 + node_step * (index + 1))
        return "*%d:%s" % (number + offset * (index + 1), suffix)

    pieces = {}
    for net in block.nets:
        if net["id"] in boundary:
            for index in range(len(instances)):
                key = (index, boundary[net["id"]])
                if key in junction:
                    pieces.setdefault(junction[key], []).append((index, net))

    counts = {"nets": 0, "merged": 0, "unconnected": 0}

    def write_net(handle, number, total, conn, caps, res):
        handle.write("\n*D_NET *%d %.6g\n*CONN\n" % (number, total))
        for words in conn:
            handle.write(" ".join(words) + "\n")
        handle.write("*CAP\n")
        for index, words in enumerate(caps, 1):
            handle.write("%d %s\n" % (index, " ".join(words)))
        handle.write("*RES\n")
        for index, words in enumerate(res, 1):
            handle.write("%d %s\n" % (index, " ".join(words)))
        handle.write("*END\n")
        counts["nets"] += 1

    with open(output, "w") as handle:
        for line in top.header:
            handle.write(line + "\n")
        handle.write("\n*NAME_MAP\n")
        for number, name in top.names.items():
            if number in net_ids and name in renamed[TOP]:
                name += "_net"
            handle.write("*%d %s\n" % (number, name))
        block_net_ids = {net["id"] for net in block.nets}
        for index, instance in enumerate(instances):
            for number, name in block.names.items():
                if number in block_net_ids and name in renamed[BLOCK]:
                    name += "_net"
                handle.write("*%d %s/%s\n" % (number + offset * (index + 1), instance, name))
        handle.write("\n*PORTS\n")
        for words in top.ports:
            handle.write(" ".join(words) + "\n")

        for net in top.nets:
            conn = [words for words in net["conn"] if not (words[0] == "*I" and node_parts(words[1])[0] in instance_ids)]
            caps = [[top_node(token) for token in words[:-1]] + [words[-1]] for words in net["cap"]]
            res = [[top_node(token) for token in words[:-1]] + [words[-1]] for words in net["res"]]
            total = net["total"]
            for index, piece in pieces.get(net["id"], []):
                conn += [[words[0], block_node(words[1], index, piece["id"])] + words[2:]
                         for words in piece["conn"] if words[0] == "*I"]
                caps += [[block_node(token, index, piece["id"]) for token in words[:-1]] + [words[-1]] for words in piece["cap"]]
                res += [[block_node(token, index, piece["id"]) for token in words[:-1]] + [words[-1]] for words in piece["res"]]
                total += piece["total"]
                counts["merged"] += 1
            write_net(handle, net["id"], total, conn, caps, res)

        for index in range(len(instances)):
            for net in block.nets:
                if net["id"] in boundary and (index, boundary[net["id"]]) in junction:
                    continue
                if net["id"] in boundary:
                    counts["unconnected"] += 1
                conn = [[words[0], block_node(words[1], index, net["id"])] + words[2:]
                        for words in net["conn"] if words[0] == "*I"]
                caps = [[block_node(token, index, net["id"]) for token in words[:-1]] + [words[-1]] for words in net["cap"]]
                res = [[block_node(token, index, net["id"]) for token in words[:-1]] + [words[-1]] for words in net["res"]]
                write_net(handle, net["id"] + offset * (index + 1), net["total"], conn, caps, res)

    print("flat_inputs: %s, %d nets, %d block pieces joined to top nets, %d block port nets open at the top"
          % (output, counts["nets"], counts["merged"], counts["unconnected"]))


if __name__ == "__main__":
    started = time.time()
    if len(sys.argv) == 5 and sys.argv[1] == "netlists":
        netlists(sys.argv[2], sys.argv[3], sys.argv[4])
    elif len(sys.argv) >= 7 and sys.argv[1] == "spef":
        stitch(sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5], sys.argv[6:])
    else:
        sys.exit("usage: flat_inputs.py netlists TOP.v BLOCK.v DIR | spef TOP.spef BLOCK.spef RENAMED.txt OUT.spef INSTANCE...")
    print("flat_inputs: %s took %.0f s, peak memory %d MB"
          % (sys.argv[1], time.time() - started, resource.getrusage(resource.RUSAGE_SELF).ru_maxrss // 1024))
