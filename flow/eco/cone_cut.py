# ============================================================================
# cone_cut.py  Functional patch of a routed database, cut at registers
# ============================================================================

# The tile is synthesized flat, so only registers and ports keep their names
# from one synthesis to the next. Each endpoint (a register's inputs, a
# clock gate's inputs, an output port) is compared between the frozen and
# the patched netlist by the structure of its cone down to registers, ports
# and constants. The cones of endpoints that differ are copied from the
# patched netlist under the ECO prefix and joined at register pins and
# ports of the database. The old cones are left without loads, and the
# database script sweeps them.

import argparse
import collections
import gzip
import hashlib
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")
TIE = re.compile(r"^TIE(HI|LO)")
DRIVE = re.compile(r"(x[0-9p]+)?_ASAP7_75t_(R|L|SL|SRAM)$")


def plain(name):
    return name.replace("\\", "").strip()


def register_key(name):
    """Register or clock gate name without the cell type that synthesis appends."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", plain(name))


def database_name(cell):
    """A register's name as the database spells it: its synthesis name."""
    return cell.replace("[", "\\[").replace("]", "\\]")


def function(master):
    return DRIVE.sub("", master)


# ============================================================================
# Netlists
# ============================================================================

class Netlist:
    def __init__(self):
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.driver = {}
        self.loads = collections.defaultdict(list)

    def finish(self, directions):
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                direction = directions.get(master, {}).get(pin)
                if direction is None:
                    sys.exit("cone_cut.py: no direction for %s/%s" % (master, pin))
                if direction == "OUTPUT":
                    if net in self.driver:
                        sys.exit("cone_cut.py: net %s has two drivers" % net)
                    self.driver[net] = (name, pin)
                elif direction == "INPUT":
                    self.loads[net].append((name, pin))
        for port in self.inputs:
            self.driver[port] = ("", port)


def read_verilog(path):
    netlist = Netlist()
    cell = None
    ports = {}
    with open(path) as file:
        for line in file:
            text = line.strip()
            match = re.match(r"^(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+);$", text)
            if match and cell is None:
                names = ([match.group(5)] if not match.group(2) else
                         ["%s[%d]" % (match.group(5), bit)
                          for bit in range(min(int(match.group(3)), int(match.group(4))),
                                           max(int(match.group(3)), int(match.group(4))) + 1)])
                (netlist.inputs if match.group(1) == "input" else netlist.outputs).update(names)
                continue
            match = re.match(r"^([A-Za-z0-9_]+)\s+(\\\S+|\S+)\s*\($", text)
            if match and cell is None:
                cell = plain(match.group(2))
                netlist.cells[cell] = (match.group(1), {})
                continue
            if cell is not None:
                match = re.match(r"^\.(\w+)\((.*)\),?$", text)
                if match:
                    net = plain(match.group(2))
                    if net:
                        netlist.cells[cell][1][match.group(1)] = net
                elif text == ");":
                    cell = None
                else:
                    sys.exit("cone_cut.py: unparsed line in %s: %s" % (path, text))
    return netlist


def read_dump(path):
    directions = {}
    types = {}
    database = {"insts": {}, "bterms": {}}
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "M":
                types[fields[1]] = fields[2]
                directions[fields[1]] = {}
                for term in fields[3:]:
                    pin, direction, signal = term.split(":")
                    directions[fields[1]][pin] = direction if signal in ("SIGNAL", "CLOCK", "RESET", "SCAN", "TIEOFF") else "SUPPLY"
            elif fields[0] == "B":
                database["bterms"][plain(fields[1])] = (fields[2], fields[3])
            elif fields[0] == "I":
                pins = {}
                for term in fields[6:]:
                    pin, net = term.split("=", 1)
                    pins[pin] = net
                database["insts"][plain(fields[1])] = {
                    "name": fields[1], "master": fields[2], "status": fields[3],
                    "x": int(fields[4]), "y": int(fields[5]), "pins": pins}
    return directions, types, database


def read_functions(paths):
    """Output functions of the cells, as Python expressions on integers."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as file:
            for line in file:
                match = re.match(r"^\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"^\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"^\s*function\s*:\s*\"(.*)\"\s*;", line)
                if match and cell and pin:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[(cell, pin)] = text
    return functions


# ============================================================================
# Cone values
# ============================================================================

class Cones:
    """Random-vector values of every net, from the registers, ports and
    constants inward. Both netlists see the same vectors at leaves of the
    same name, so an endpoint whose values differ has a changed function."""

    def __init__(self, netlist, directions, functions, vectors, seed):
        self.netlist = netlist
        self.directions = directions
        self.functions = functions
        self.mask = (1 << vectors) - 1
        self.seed = seed
        self.values = {}

    def through_buffers(self, net):
        """The net behind the buffers that synthesis put on a net."""
        while net in self.netlist.driver and net not in self.netlist.inputs:
            cell, _ = self.netlist.driver[net]
            master, pins = self.netlist.cells[cell]
            if not re.match(r"^BUFx", master):
                break
            net = pins["A"]
        return net

    def leaf(self, net):
        """Leaf description of a net, or None for a net driven by logic."""
        if net in self.netlist.inputs:
            return ("port", net)
        if net not in self.netlist.driver:
            return ("undriven", net)
        cell, pin = self.netlist.driver[net]
        master = self.netlist.cells[cell][0]
        if SEQUENTIAL.match(master):
            return ("register", register_key(cell), pin)
        if TIE.match(master):
            return ("constant", master[3:5])
        return None

    def leaf_value(self, leaf):
        if leaf[0] == "constant":
            return self.mask if leaf[1] == "HI" else 0
        if leaf[0] == "undriven":
            sys.exit("cone_cut.py: net %s is undriven" % leaf[1])
        digest = hashlib.sha256(repr((self.seed, leaf)).encode()).digest()
        value = 0
        while value.bit_length() < self.mask.bit_length():
            value = (value << 256) | int.from_bytes(digest, "big")
            digest = hashlib.sha256(digest).digest()
        return value & self.mask

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.values[current] = self.leaf_value(leaf)
                stack.pop()
                continue
            cell, pin = self.netlist.driver[current]
            master, pins = self.netlist.cells[cell]
            waiting = [value for name, value in pins.items()
                       if self.directions[master].get(name) == "INPUT" and value not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            expression = self.functions.get((master, pin))
            if expression is None:
                sys.exit("cone_cut.py: no function for %s/%s" % (master, pin))
            inputs = {name: self.values[value] for name, value in pins.items()
                      if self.directions[master].get(name) == "INPUT"}
            self.values[current] = eval(expression, {}, inputs) & self.mask
            stack.pop()
        return self.values[net]

    def endpoints(self):
        """Values at the inputs of every register and clock gate, and at every output."""
        result = {}
        for cell, (master, pins) in self.netlist.cells.items():
            if SEQUENTIAL.match(master):
                values = {pin: self.value(net) for pin, net in pins.items()
                          if self.directions[master].get(pin) == "INPUT"}
                result[register_key(cell)] = (cell, function(master), values)
        for port in self.netlist.outputs:
            result["port:" + port] = (port, "port", {"": self.value(port)})
        return result

    def cone(self, net, cells, reused):
        """Cells of the logic cone behind a net, down to its leaves and to
        nets whose function the database already has."""
        stack = [net]
        seen = set()
        while stack:
            current = self.through_buffers(stack.pop())
            if current in seen or self.leaf(current) is not None or current in reused:
                continue
            seen.add(current)
            cell, _ = self.netlist.driver[current]
            if cell in cells:
                continue
            cells.add(cell)
            master, pins = self.netlist.cells[cell]
            stack.extend(value for name, value in pins.items()
                         if self.directions[master].get(name) == "INPUT")
        return cells


# ============================================================================
# Plan
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="netlist of the frozen synthesis")
    parser.add_argument("--patched", required=True, help="netlist of the patched synthesis")
    parser.add_argument("--dump", required=True, help="connectivity of the routed database")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--plan", required=True, help="Tcl plan for tile_eco.tcl")
    parser.add_argument("--report", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="cell libraries, for the cell functions")
    parser.add_argument("--vectors", type=int, default=262144)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    directions, types, database = read_dump(arguments.dump)
    frozen = read_verilog(arguments.frozen)
    patched = read_verilog(arguments.patched)
    frozen.finish(directions)
    patched.finish(directions)
    functions = read_functions(arguments.liberty)
    frozen_cones = Cones(frozen, directions, functions, arguments.vectors, arguments.seed)
    patched_cones = Cones(patched, directions, functions, arguments.vectors, arguments.seed)
    before = frozen_cones.endpoints()
    after = patched_cones.endpoints()

    # Nets of the frozen netlist that the database still has, driven by the
    # same cell, by their values. A patched net of the same values is taken
    # from the database instead of being built again.
    database_driver = {}
    for name, inst in database["insts"].items():
        for pin, net in inst["pins"].items():
            if directions.get(inst["master"], {}).get(pin) == "OUTPUT":
                database_driver[plain(net)] = (name, net)
    existing = {}
    for net, (cell, pin) in frozen.driver.items():
        if cell and frozen_cones.leaf(net) is None and database_driver.get(net, ("",))[0] == cell:
            existing.setdefault(frozen_cones.value(net), database_driver[net][1])
    inverse = {value ^ frozen_cones.mask: net for value, net in existing.items()}

    if frozen.inputs != patched.inputs or frozen.outputs != patched.outputs:
        sys.exit("cone_cut.py: the ports differ between the netlists")

    # Database registers by their names in synthesis
    by_key = {}
    for name, inst in database["insts"].items():
        if SEQUENTIAL.match(inst["master"]):
            by_key[register_key(name)] = name

    changed = collections.OrderedDict()
    added = []
    removed = []
    for key in sorted(after):
        if key not in before:
            added.append(key)
            continue
        pins = sorted(pin for pin, value in after[key][2].items() if before[key][2].get(pin) != value)
        if after[key][1] != before[key][1] and not key.startswith("port:"):
            sys.exit("cone_cut.py: %s changed its cell from %s to %s" % (key, before[key][1], after[key][1]))
        if pins:
            changed[key] = pins
    removed = sorted(key for key in before if key not in after)
    for key in list(changed) + removed:
        if not key.startswith("port:") and key not in by_key:
            sys.exit("cone_cut.py: register %s is not in the database" % key)
    for key in added:
        if key.startswith("port:") or not after[key][1].startswith("DFF"):
            sys.exit("cone_cut.py: added endpoint %s is not a flip-flop" % key)

    # New cones: every cell behind a changed pin, an added register's pins
    # included, down to registers, ports and constants
    cone_cells = set()
    joins = []
    # A net whose complement the database has is taken from it through an
    # inverter
    reused = {}
    inverted = {}
    for net in patched.driver:
        if patched_cones.leaf(net) is None:
            value = patched_cones.value(net)
            if value in existing:
                reused[net] = existing[value]
            elif value in inverse:
                inverted[net] = inverse[value]
    stops = dict(reused)
    stops.update(inverted)
    for key, pins in changed.items():
        cell = after[key][0]
        for pin in pins:
            if key.startswith("port:"):
                joins.append((key, pin, cell))
                patched_cones.cone(cell, cone_cells, stops)
            else:
                net = patched.cells[cell][1][pin]
                joins.append((key, pin, net))
                patched_cones.cone(net, cone_cells, stops)
    for key in added:
        cell = after[key][0]
        for pin, net in patched.cells[cell][1].items():
            if directions[patched.cells[cell][0]].get(pin) == "INPUT" and pin != "CLK":
                joins.append((key, pin, net))
                patched_cones.cone(net, cone_cells, stops)

    # Leaves of the new cones in the database
    def new_name(net):
        return "%s_%s" % (arguments.prefix, net.strip("_").replace("[", "_").replace("]", "_").replace(".", "_"))

    def database_net(net):
        net = patched_cones.through_buffers(net)
        if net in reused:
            return ("net", reused[net])
        if net in inverted:
            return ("new", new_name(net))
        leaf = patched_cones.leaf(net)
        if leaf is None:
            return ("new", new_name(net))
        if leaf[0] == "port":
            bterm_net = database["bterms"][net][0]
            loads = [(name, inst) for name, inst in database["insts"].items()
                     if bterm_net in inst["pins"].values() and name.startswith("input")]
            if len(loads) == 1 and loads[0][1]["master"].startswith("BUF"):
                return ("net", loads[0][1]["pins"]["Y"])
            return ("net", bterm_net)
        if leaf[0] == "register":
            if leaf[1] in added:
                return ("new", "%s_%s_%s" % (arguments.prefix, leaf[1].replace("[", "_").replace("]", "_").replace(".", "_"), leaf[2]))
            return ("net", database["insts"][by_key[leaf[1]]]["pins"][leaf[2]])
        if leaf[0] == "constant":
            return ("tie", leaf[1])
        sys.exit("cone_cut.py: net %s is undriven" % net)

    lines = []
    emit = lines.append
    emit("# Generated by flow/eco/cone_cut.py from %s and %s; do not edit" % (arguments.frozen, arguments.patched))
    nets = {}
    for cell in sorted(cone_cells):
        master, pins = patched.cells[cell]
        for pin, net in sorted(pins.items()):
            if directions[master].get(pin) == "SUPPLY":
                continue
            nets[net] = database_net(net)
            nets[patched_cones.through_buffers(net)] = nets[net]

    for key in added:
        cell = after[key][0]
        master, pins = patched.cells[cell]
        peers = sorted(database["insts"][by_key[register_key(name)]]["name"] for name, (other, other_pins) in patched.cells.items()
                       if SEQUENTIAL.match(other) and other.startswith("DFF")
                       and other_pins.get("CLK") == pins["CLK"] and register_key(name) in by_key)
        name = database_name(cell)
        emit("eco_register {%s} %s {%s} {%s}" % (name, master, nets.get(pins["QN"], database_net(pins["QN"]))[1],
                                               " ".join("{%s}" % peer for peer in peers)))
    register_outputs = {database_net(patched.cells[after[key][0]][1]["QN"])[1] for key in added}
    for target in sorted({target for kind, target in nets.values() if kind == "new"} - register_outputs):
        emit("eco_net {%s}" % target)
    used = {patched_cones.through_buffers(net) for net in nets} | {patched_cones.through_buffers(net) for _, _, net in joins}
    inverters = sorted(net for net in used if net in inverted)
    for net in inverters:
        if ("new", new_name(net)) not in nets.values():
            emit("eco_net {%s}" % new_name(net))
        emit("eco_cell {%s_inverse} INVx1_ASAP7_75t_R {A {net {%s}} Y {new {%s}}}"
             % (new_name(net), inverted[net], new_name(net)))
    for cell in sorted(cone_cells):
        master, pins = patched.cells[cell]
        name = "%s_%s" % (arguments.prefix, cell.strip("_").replace("[", "_").replace("]", "_").replace(".", "_"))
        connections = []
        for pin, net in sorted(pins.items()):
            if directions[master].get(pin) == "SUPPLY":
                continue
            kind, target = nets[net]
            connections.append("%s {%s {%s}}" % (pin, kind, target))
        emit("eco_cell {%s} %s {%s}" % (name, master, " ".join(connections)))
    for key, pin, net in joins:
        kind, target = database_net(net)
        if key.startswith("port:"):
            emit("eco_join_port {%s} {%s %s}" % (key[5:], kind, target))
        elif key in added:
            emit("eco_join {%s} %s {%s {%s}}" % (database_name(after[key][0]), pin, kind, target))
        else:
            emit("eco_join {%s} %s {%s {%s}}" % (database["insts"][by_key[key]]["name"], pin, kind, target))
    for key in removed:
        if key.startswith("port:"):
            sys.exit("cone_cut.py: output %s has no driver in the patched netlist" % key)
        emit("eco_remove_register {%s}" % database["insts"][by_key[key]]["name"])

    with open(arguments.plan, "w") as file:
        file.write("\n".join(lines) + "\n")

    # Old cones: frozen cells behind the changed endpoints that no unchanged
    # endpoint uses, the cells that the database sweep is expected to remove
    def endpoint_nets(netlist, cones, keys, table):
        nets = []
        for key in keys:
            cell = table[key][0]
            if key.startswith("port:"):
                nets.append(cell)
                continue
            master, pins = netlist.cells[cell]
            nets.extend(net for pin, net in pins.items() if directions[master].get(pin) == "INPUT")
        return nets

    kept = set()
    for net in endpoint_nets(frozen, frozen_cones, [key for key in before if key not in changed and key not in removed], before):
        frozen_cones.cone(net, kept, {})
    old_cells = set()
    for net in endpoint_nets(frozen, frozen_cones, list(changed) + removed, before):
        frozen_cones.cone(net, old_cells, {})
    old_cells -= kept

    area = collections.Counter(patched.cells[cell][0] for cell in cone_cells)
    with open(arguments.report, "w") as file:
        file.write("endpoints     frozen %d, patched %d\n" % (len(before), len(after)))
        file.write("changed       %d\n" % len(changed))
        file.write("added         %d\n" % len(added))
        file.write("removed       %d\n" % len(removed))
        file.write("cone cells    %d\n" % len(cone_cells))
        file.write("inverters     %d\n" % len(inverters))
        file.write("old cells     %d\n" % len(old_cells))
        file.write("nets reused   %d\n" % len({net for net in reused if any(net in pins.values() for _, pins in (patched.cells[cell] for cell in cone_cells))}))
        for key, pins in changed.items():
            file.write("changed  %s %s\n" % (key, ",".join(pins)))
        for key in added:
            file.write("added    %s\n" % key)
        for key in removed:
            file.write("removed  %s\n" % key)
        for master, count in sorted(area.items()):
            file.write("cell     %-32s %d\n" % (master, count))
    print(open(arguments.report).read().split("changed  ")[0].strip())


if __name__ == "__main__":
    main()
