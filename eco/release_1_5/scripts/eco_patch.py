#!/usr/bin/env python3
"""Functional patch from the routed netlist of one release to the resynthesized netlist of the next.

Registers are matched by name. Random vectors on the matched register outputs, ports and macro outputs give
every register's next state and every output in both netlists; those that differ are the changed cones. The
patch reuses nets of the routed netlist and the spare cells nearest to the logic that they join, and is
written as a table for the layout's ECO stage. The patched netlist is simulated again, and every register and
output must then agree.
"""
import argparse
import random
import re
import sys

VECTORS = 2048
MASK = (1 << VECTORS) - 1
INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)\s*;", re.M)
PHYSICAL = re.compile(r"sky130_fd_sc_hd__(decap|fill|tapvpwrvgnd|diode)_\d+$")
FLOP = re.compile(r"sky130_fd_sc_hd__(s?df|s?edf)\w+_\d+$")
GATE = re.compile(r"sky130_fd_sc_hd__s?dlclkp_\d+$")
LATCH = re.compile(r"sky130_fd_sc_hd__dl[xr]\w+_\d+$")
CLOCK_PASS = re.compile(r"sky130_fd_sc_hd__(clkbuf|buf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)_\d+$")
CLOCK_INVERT = re.compile(r"sky130_fd_sc_hd__(clkinv|inv|clkinvlp)_\d+$")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}
# Functional mode holds the scan and test ports low.
HELD_LOW = {"scan_en", "test_mode"}


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return text


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.cells = {}
        self.drivers = {}
        self.loads = {}
        self.inputs = []
        self.outputs = []
        for kind, high, low, name in PORT.findall(text):
            bits = [name] if not high else [f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
            (self.inputs if kind == "input" else self.outputs).extend(bits)
        self.aliases = {}
        for left, right in ASSIGN.findall(text):
            self.aliases[net_name(left)] = net_name(right)
        for match in INSTANCE.finditer(text):
            master, name, body = match.groups()
            if PHYSICAL.match(master):
                continue
            pins = {pin: net_name(net) for pin, net in PIN.findall(body) if net.strip()}
            self.add(net_name(name), master, pins)

    def add(self, name, master, pins):
        self.cells[name] = [master, dict(pins)]
        for pin, net in pins.items():
            if pin in OUTPUTS:
                self.drivers[net] = (name, pin)
            else:
                self.loads.setdefault(net, []).append((name, pin))

    def connect(self, name, pin, net):
        master, pins = self.cells[name]
        old = pins.get(pin)
        if old is not None:
            if pin in OUTPUTS:
                self.drivers.pop(old, None)
            else:
                self.loads[old].remove((name, pin))
        pins[pin] = net
        if pin in OUTPUTS:
            self.drivers[net] = (name, pin)
        else:
            self.loads.setdefault(net, []).append((name, pin))

    def registers(self):
        """Flip-flop name by its key: the net on Q, or the cell's name without synthesis's suffix."""
        found = {}
        for name, (master, pins) in self.cells.items():
            if FLOP.match(master):
                found[register_key(name)] = name
        return found


BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$")


def scan_only(netlist, cell, pin):
    """True where a load serves only the scan path: a scan data pin, or a buffer whose own loads reach only scan data
    pins, scan outputs or nothing (an antenna load)."""
    if pin == "SCD":
        return True
    master, pins = netlist.cells[cell]
    if not BUFFER.match(master):
        return False
    net = pins.get("X")
    if net is None:
        return True
    if net.startswith("scan_out"):
        return True
    return all(scan_only(netlist, c, p) for c, p in netlist.loads.get(net, []))


def register_key(name):
    return re.sub(r"\$_.*$", "", name)


def read_functions(liberty):
    functions = {}
    cell = pin = None
    for line in open(liberty):
        match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r'\s*pin\s*\(\s*"?([\w]+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin:
            expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
            functions.setdefault(cell, {})[pin] = expression
    return functions


class Simulator:
    """Bit-parallel evaluation of nets; register outputs, ports and macro outputs are leaves."""

    def __init__(self, netlist, functions, leaves):
        self.netlist = netlist
        self.functions = functions
        self.leaves = leaves
        self.values = {}

    def leaf_key(self, net):
        driver = self.netlist.drivers.get(net)
        if driver is None:
            return ("port", net)
        name, pin = driver
        master = self.netlist.cells[name][0]
        if FLOP.match(master):
            return ("register", register_key(name), pin)
        if LATCH.match(master) or GATE.match(master):
            return ("latch", name, pin)
        if not master.startswith("sky130_fd_sc_hd__"):
            return ("macro", name, pin)
        return None

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'b0", "1'h0"):
                self.values[current] = 0
                stack.pop()
                continue
            if current in ("1'b1", "1'h1"):
                self.values[current] = MASK
                stack.pop()
                continue
            key = self.leaf_key(current)
            if key is not None:
                if key[0] == "port" and key[1].split("[")[0] in HELD_LOW:
                    self.values[current] = 0
                elif key[0] == "register" and key[2] == "Q_N":
                    self.values[current] = MASK ^ self.leaves.get(("register", key[1], "Q"), 0)
                else:
                    self.values[current] = self.leaves.get(key if key[0] != "register" else key[:2] + ("Q",), 0)
                stack.pop()
                continue
            name, pin = self.netlist.drivers[current]
            master, pins = self.netlist.cells[name]
            if master.endswith("conb_1"):
                self.values[current] = MASK if pin == "HI" else 0
                stack.pop()
                continue
            expression = self.functions.get(master, {}).get(pin)
            if expression is None or "IQ" in expression:
                sys.exit(f"eco_patch: no function for {master}/{pin} driving {current}")
            inputs = [p for p in pins if p not in OUTPUTS and p not in ("VPWR", "VGND", "VPB", "VNB")]
            missing = [pins[p] for p in inputs if pins[p] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            scope = {p: self.values[pins[p]] for p in inputs}
            self.values[current] = eval(expression, {}, scope) & MASK
            stack.pop()
        return self.values[net]

    def clock_enable(self, net):
        """AND of the enables of the clock gates that a register's clock passes; all-ones for a free clock."""
        enable = MASK
        seen = set()
        while net in self.netlist.drivers and net not in seen:
            seen.add(net)
            name, pin = self.netlist.drivers[net]
            master, pins = self.netlist.cells[name]
            if GATE.match(master):
                gate = self.value(pins["GATE"])
                if "SCE" in pins:
                    gate |= self.value(pins["SCE"])
                enable &= gate
                net = pins["CLK"]
            elif CLOCK_PASS.match(master) or CLOCK_INVERT.match(master):
                net = pins["A"]
            elif master.startswith("sky130_fd_sc_hd__mux2"):
                net = pins["A0"] if self.value(pins["S"]) == 0 else pins["A1"]
            else:
                break
        return enable

    def next_state(self, name):
        master, pins = self.netlist.cells[name]
        data = self.value(pins["D"])
        if "SCE" in pins:
            select = self.value(pins["SCE"])
            if select:
                data = (data & ~select | self.value(pins["SCD"]) & select) & MASK
        if "DE" in pins:
            enable = self.value(pins["DE"])
            data = (data & enable | self.leaves.get(("register", register_key(name), "Q"), 0) & ~enable) & MASK
        enable = self.clock_enable(pins["CLK"])
        held = self.leaves.get(("register", register_key(name), "Q"), 0)
        return (data & enable | held & ~enable) & MASK


def random_leaves(seed, keys, *netlists):
    """Random values for every leaf. Registers that load the same data net hold equal values, as they do in every
    reachable state (synthesis reads either copy)."""
    generator = random.Random(seed)
    values = {key: generator.getrandbits(VECTORS) for key in sorted(keys)}
    for netlist in netlists:
        groups = {}
        for key, name in sorted(netlist.registers().items()):
            data = netlist.cells[name][1].get("D")
            while data in netlist.drivers:
                driver, pin = netlist.drivers[data]
                master, pins = netlist.cells[driver]
                if not re.match(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$", master):
                    break
                data = pins["A"]
            groups.setdefault(data, []).append(key)
        for members in groups.values():
            if len(members) > 1:
                for key in members[1:]:
                    values[("register", key, "Q")] = values[("register", members[0], "Q")]
    for bus, width, lanes in DIRECTED:
        for lane, value in lanes:
            for bit in range(width):
                key = ("register", f"{bus}[{bit}]", "Q")
                if key in values:
                    values[key] = values[key] & ~(1 << lane) | ((value >> bit) & 1) << lane
    return values


# Lanes of the random vectors that take chosen values of a bus, so that boundaries which random values never
# reach are simulated too: (bus, width, [(lane, value), ...]).
DIRECTED = []


def direct(compares, buses):
    """Lanes 0 to 127: the two buses of each compare equal in their lower bits, with the top bits equal in even
    lanes and different in odd ones. Lanes 128 on: each listed bus at 0, one grid step and the half range."""
    generator = random.Random(7)
    for pair in compares:
        first, second, width = pair.split(":")
        width = int(width)
        firsts, seconds = [], []
        for lane in range(128):
            value = generator.getrandbits(width)
            top = 1 << (width - 1)
            firsts.append((lane, value))
            seconds.append((lane, value ^ (top if lane % 2 else 0)))
        DIRECTED.append((first, width, firsts))
        DIRECTED.append((second, width, seconds))
    for entry in buses:
        bus, width = entry.split(":")
        width = int(width)
        half = 1 << (width - 1)
        values = [0, 1, 127, 128, 767, 768, 1536, half - 128, half - 1, half, half + 1, half + 128,
                  (1 << width) - 128, (1 << width) - 1]
        DIRECTED.append((bus, width, [(128 + index, value) for index, value in enumerate(values)]))


def leaf_keys(netlist):
    keys = set()
    for key in netlist.registers():
        keys.add(("register", key, "Q"))
    for port in netlist.inputs:
        keys.add(("port", port))
    for name, (master, pins) in netlist.cells.items():
        if not master.startswith("sky130_fd_sc_hd__"):
            for pin, net in pins.items():
                if re.match(r"dout\d", pin):
                    keys.add(("macro", name, pin))
        elif LATCH.match(master) or GATE.match(master):
            for pin in pins:
                if pin in OUTPUTS:
                    keys.add(("latch", name, pin))
    return keys


def compare(old, new, functions, seed, renamed, only=""):
    keys = leaf_keys(old) | leaf_keys(new)
    leaves = random_leaves(seed, keys, old, new)
    for old_key, new_key in renamed.items():
        leaves[("register", old_key, "Q")] = leaves[("register", new_key, "Q")]
    old_sim = Simulator(old, functions, leaves)
    new_sim = Simulator(new, functions, leaves)
    old_registers = old.registers()
    new_registers = new.registers()
    differ = []
    inverse = {value: key for key, value in renamed.items()}
    for key, name in sorted(new_registers.items()):
        if not key.startswith(only):
            continue
        old_key = inverse.get(key, key)
        if old_key not in old_registers:
            differ.append(("new register", key))
            continue
        if old_sim.next_state(old_registers[old_key]) != new_sim.next_state(name):
            differ.append(("next state", key))
    for key in sorted(old_registers):
        if key.startswith(only) and key not in new_registers and key not in renamed:
            differ.append(("old register only", key))
    for port in old.outputs:
        if port.startswith("scan_out") or only:
            continue
        if old_sim.value(old.aliases.get(port, port)) != new_sim.value(new.aliases.get(port, port)):
            differ.append(("output", port))
    return differ, old_sim, new_sim


def read_places(def_path):
    places = {}
    inside = False
    for line in open(def_path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
    return places


def nearest_spares(places, kind, near, used, count=1):
    candidates = []
    for name, (x, y) in places.items():
        match = re.match(r"spare_(\d+)_(\d+)_" + kind + r"_\d+$", name)
        if match and name not in used:
            distance = abs(x - near[0]) + abs(y - near[1])
            candidates.append((distance, name))
    candidates.sort()
    if len(candidates) < count:
        sys.exit(f"eco_patch: fewer than {count} free spare {kind} cells")
    return [name for _, name in candidates[:count]]


def cluster_of(name):
    return re.match(r"(spare_\d+_\d+)_", name).group(1)


def centre(places, names):
    points = [places[name] for name in names if name in places]
    return (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))


def exclusive_cone(netlist, roots):
    """Cells in the fan-in cone of some nets whose every load lies in that cone, up to registers and ports."""
    if isinstance(roots, str):
        roots = [roots]
    cone = set()
    order = []
    stack = list(roots)
    while stack:
        current = stack.pop()
        driver = netlist.drivers.get(current)
        if driver is None:
            continue
        name, pin = driver
        master, pins = netlist.cells[name]
        if name in cone or FLOP.match(master) or LATCH.match(master) or GATE.match(master) or \
                not master.startswith("sky130_fd_sc_hd__") or master.endswith("conb_1"):
            continue
        cone.add(name)
        order.append(name)
        stack.extend(n for p, n in pins.items() if p not in OUTPUTS and p not in ("VPWR", "VGND", "VPB", "VNB"))
    changed = True
    while changed:
        changed = False
        for name in list(cone):
            if name in {netlist.drivers[root][0] for root in roots if root in netlist.drivers}:
                continue
            out = [n for p, n in netlist.cells[name][1].items() if p in OUTPUTS]
            for output in out:
                if any(load not in cone for load, _ in netlist.loads.get(output, [])):
                    cone.discard(name)
                    changed = True
                    break
    return cone


# Longest Manhattan span in database units from a spare buf_2 or a present driver to its next load on a new path.
# Segments of 455 um left 0.79 ns of slew at ss on sign-off's extraction, over the 0.75 ns limit.
SEGMENT = 350000


def reach(netlist, places, rows, used, net, cell, pin):
    """Connect a pin to a net, through spare buf_2 repeaters where the net's driver lies far away."""
    driver = netlist.drivers[net][0]
    start = places[driver]
    target = places[cell]
    source = net
    while abs(start[0] - target[0]) + abs(start[1] - target[1]) > SEGMENT:
        best = None
        for name, (x, y) in places.items():
            if not re.match(r"spare_\d+_\d+_buf_\d+$", name) or name in used:
                continue
            if abs(x - start[0]) + abs(y - start[1]) > SEGMENT:
                continue
            left = abs(x - target[0]) + abs(y - target[1])
            if best is None or left < best[0]:
                best = (left, name)
        if best is None or best[0] >= abs(start[0] - target[0]) + abs(start[1] - target[1]):
            sys.exit(f"eco_patch: no spare buf_2 within reach between {driver} and {cell}")
        repeater = best[1]
        used.add(repeater)
        repeated = f"{net}_eco_{len([r for r in rows if r[0] == 'use'])}"
        rows.extend([("use", repeater, "-", "-"), ("net", "-", "-", repeated),
                     ("connect", repeater, "A", source), ("connect", repeater, "X", repeated)])
        netlist.connect(repeater, "A", source)
        netlist.connect(repeater, "X", repeated)
        print(f"eco_patch: {repeater} repeats {net} toward {cell}")
        source = repeated
        start = places[repeater]
    rows.append(("connect", cell, pin, source))
    netlist.connect(cell, pin, source)


def check_patched(old, new, functions, args):
    """The routed netlist after the ECO against the new netlist."""
    renamed = {}
    used = []
    for line in open(args.patch):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "use":
            used.append(fields[1])
        if fields[0] == "connect" and fields[2] == "Q" and fields[1] in used:
            renamed[register_key(fields[1])] = register_key(fields[3])
    differ, _, _ = compare(old, new, functions, args.seed + 5, renamed)
    left = [(kind, key) for kind, key in differ
            if not (kind == "old register only" and (key.startswith("spare_") or key in args.dead))]
    print(f"eco_patch: {len(left)} registers and outputs differ from the new netlist, "
          f"{len(renamed)} spare flip-flops renamed, dead registers {', '.join(args.dead) or 'none'}")
    for kind, key in left:
        print(f"  differs\t{kind}\t{key}")
    if left:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", help="routed netlist of the start release")
    parser.add_argument("old_def", help="its routed DEF, for the places of spares and loads (unused with --check)")
    parser.add_argument("new", help="resynthesized netlist with the fix")
    parser.add_argument("liberty", help="Liberty with the cells' functions")
    parser.add_argument("--patch", required=True, help="patch table for the ECO stage (read with --check)")
    parser.add_argument("--check", action="store_true",
                        help="compare a patched netlist with the new one: every register and output must agree but "
                             "the dead registers and spares, with the spare flip-flops of the patch table renamed")
    parser.add_argument("--seed", type=int, default=15)
    parser.add_argument("--dead", action="append", default=[], help="a register of the start left dead (--check)")
    parser.add_argument("--boundary", action="append", default=[],
                        help="BUS:WIDTH, a register bus whose boundary values join the vectors")
    parser.add_argument("--compare", action="append", default=[],
                        help="FIRST:SECOND:WIDTH, register buses whose compare the new netlist takes modulo 2^WIDTH")
    args = parser.parse_args()

    direct(args.compare, args.boundary)
    functions = read_functions(args.liberty)
    old = Netlist(args.old)
    new = Netlist(args.new)
    if args.check:
        check_patched(old, new, functions, args)
        return
    places = read_places(args.old_def)
    renamed = {}
    rows = []
    used = set()

    # CHANGED CONES
    differ, _, _ = compare(old, new, functions, args.seed, renamed)
    print(f"eco_patch: {len(differ)} registers and outputs differ before the patch")
    for kind, key in differ:
        print(f"  before\t{kind}\t{key}")

    # DEAD REGISTERS
    # A register of the start that the new netlist lacks keeps its place and its chain. Each functional reader
    # outside its own next-state cone moves to the output of a register of the same bus, the first (from the top
    # bit down) with which the bus's module then agrees with the new netlist.
    old_registers = old.registers()
    dead = [key for kind, key in differ if kind == "old register only" and not key.startswith("spare_")]
    for key in dead:
        name = old_registers[key]
        pins = old.cells[name][1]
        q = pins["Q"]
        own = exclusive_cone(old, pins["D"]) if pins["D"] in old.drivers else set()
        readers = [(cell, pin) for cell, pin in old.loads.get(q, [])
                   if cell not in own and not scan_only(old, cell, pin) and cell != name]
        bus = re.sub(r"\[\d+\]$", "", key)
        module = bus.rsplit(".", 1)[0] + "."
        candidates = sorted((k for k in old_registers if re.sub(r"\[\d+\]$", "", k) == bus and k != key),
                            key=lambda k: -int(re.search(r"\[(\d+)\]$", k).group(1)))
        chosen = None
        for candidate in candidates:
            target = old.cells[old_registers[candidate]][1]["Q"]
            for cell, pin in readers:
                old.connect(cell, pin, target)
            still, _, _ = compare(old, new, functions, args.seed, renamed, module)
            if not [k for kind, k in still if kind == "next state" and k.startswith(module)
                    and not k.startswith(module + "time_valid")]:
                chosen = target
                break
            for cell, pin in readers:
                old.connect(cell, pin, q)
        if chosen is None:
            sys.exit(f"eco_patch: no register of {bus} takes the role of {key}")
        print(f"eco_patch: {key} is dead and stays on its chain; its {len(readers)} readers move to {chosen}")
        for cell, pin in readers:
            rows.append(("connect", cell, pin, chosen))

    # NEW REGISTERS
    # Each takes the spare flip-flop nearest to the register whose clock it shares in the new netlist. Its clock,
    # reset and constant data come from the nets of the start that feed the same registers' pins.
    spare_flops = {}
    for kind, key in differ:
        if kind != "new register":
            continue
        name = new.registers()[key]
        master, pins = new.cells[name]
        # The register read together with it through one gate anchors it.
        anchor = None
        for cell, pin in new.loads.get(pins["Q"], []):
            for p, n in new.cells[cell][1].items():
                driver = new.drivers.get(n)
                if p not in OUTPUTS and driver and register_key(driver[0]) in old_registers:
                    anchor = register_key(driver[0])
        if anchor is None:
            sys.exit(f"eco_patch: no register of the start is read together with {key}")
        partners = {}
        for pin in ("CLK", "RESET_B"):
            mates = [register_key(c) for c, p in new.loads.get(pins[pin], []) if p == pin and c != name
                     and FLOP.match(new.cells[c][0]) and register_key(c) in old_registers]
            if not mates:
                sys.exit(f"eco_patch: no register shares the {pin} of {key}")
            mate = anchor if anchor in mates else mates[0]
            partners[pin] = old.cells[old_registers[mate]][1][pin]
            print(f"eco_patch: {key} {pin} from the net of {mate} ({partners[pin]})")
        near = places[old_registers[anchor]]
        spare = nearest_spares(places, "dfrtp", near, used)[0]
        used.add(spare)
        cluster = cluster_of(spare)
        rows.append(("use", spare, "-", "-"))
        data = pins["D"]
        if data in ("1'b1", "1'h1") or (new.drivers.get(data) and new.cells[new.drivers[data][0]][0].endswith("conb_1")
                                        and new.drivers[data][1] == "HI"):
            high = f"eco_{cluster}_high"
            rows.append(("net", "-", "-", high))
            rows.append(("connect", f"{cluster}_tie", "HI", high))
            rows.append(("connect", spare, "D", high))
            old.connect(f"{cluster}_tie", "HI", high)
            old.connect(spare, "D", high)
        else:
            sys.exit(f"eco_patch: {key} has logic on D; only constant data is handled")
        # The spare's own clock stays where it carries the same enable as its partner's, so no clock net changes.
        check = Simulator(old, functions, random_leaves(args.seed + 3, leaf_keys(old), old))
        own_clock = old.cells[spare][1]["CLK"]
        if check.clock_enable(own_clock) == check.clock_enable(partners["CLK"]):
            print(f"eco_patch: {spare} keeps its clock {own_clock}, gated as {partners['CLK']} is")
        else:
            rows.append(("connect", spare, "CLK", partners["CLK"]))
            old.connect(spare, "CLK", partners["CLK"])
        reach(old, places, rows, used, partners["RESET_B"], spare, "RESET_B")
        q = new.cells[name][1]["Q"]
        rows.append(("net", "-", "-", q))
        rows.append(("connect", spare, "Q", q))
        old.connect(spare, "Q", q)
        renamed[register_key(spare)] = key
        spare_flops[key] = q
        print(f"eco_patch: {key} takes {spare} beside {anchor}")

    # REGISTERS WHOSE READERS TAKE A NEW TERM
    # In the new netlist a register of the start that reads its own output through an AND with a new register
    # hands that AND to every reader: a spare nand2 and inv_2 near the register form it.
    for key, q_new in spare_flops.items():
        for cell, pin in new.loads.get(q_new, []):
            out = [n for p, n in new.cells[cell][1].items() if p in OUTPUTS][0]
            others = [n for p, n in new.cells[cell][1].items() if p not in OUTPUTS and n != q_new]
            held = [new.drivers.get(n) for n in others]
            registers_in = [register_key(c) for c, p in held if c and FLOP.match(new.cells[c][0])]
            for register in registers_in:
                if register not in old_registers:
                    continue
                source = old.cells[old_registers[register]][1]["Q"]
                readers = [(c, p) for c, p in old.loads.get(source, []) if not scan_only(old, c, p)]
                near = places[old_registers[register]]
                cluster_gates = None
                for candidate in nearest_spares(places, "nand2", near, used, 12):
                    cluster = cluster_of(candidate)
                    inverters = [n for n in places if n.startswith(cluster + "_inv_") and n not in used]
                    if inverters:
                        cluster_gates = (candidate, inverters[0])
                        break
                nand, inverter = cluster_gates
                used.update(cluster_gates)
                term = f"{source}_current"
                inverted = f"{source}_current_n"
                rows += [("use", nand, "-", "-"), ("use", inverter, "-", "-"),
                         ("net", "-", "-", inverted), ("net", "-", "-", term),
                         ("connect", nand, "A", source), ("connect", nand, "B", q_new),
                         ("connect", nand, "Y", inverted), ("connect", inverter, "A", inverted),
                         ("connect", inverter, "Y", term)]
                for c, p in readers:
                    rows.append(("connect", c, p, term))
                for r in rows[-len(readers) - 7:]:
                    if r[0] == "connect":
                        old.connect(r[1], r[2], r[3])
                print(f"eco_patch: {len(readers)} readers of {source} take {source} AND {q_new} from {nand}, {inverter}")

    # MODULAR COMPARES
    # A compare of two buses that the new netlist takes modulo 2^n reuses the start's unsigned compare. Synthesis
    # forms that compare as the AND of two nets P and Q inside a complex gate. With both top bits tied inside the
    # cones of P and Q, nand(P, Q) gives the compare of the lower bits, and two spare xor2 cells and an inverter
    # add the top bits, since (a - b) mod 2^n < 2^(n-1) exactly when a[n-1] ^ b[n-1] ^ (a[n-2:0] >= b[n-2:0]).
    # The complex gate then reads that term on P's pin and a tie high on Q's.
    for pair in args.compare:
        first, second, width = pair.split(":")
        width = int(width)
        leaves = random_leaves(args.seed + 2, leaf_keys(old) | leaf_keys(new), old, new)
        for old_key, new_key in renamed.items():
            leaves[("register", old_key, "Q")] = leaves[("register", new_key, "Q")]
        a = [leaves[("register", f"{first}[{i}]", "Q")] for i in range(width)]
        b = [leaves[("register", f"{second}[{i}]", "Q")] for i in range(width)]
        lower = MASK
        for i in range(width - 1):
            lower = (a[i] & ~b[i] | ~(a[i] ^ b[i]) & lower) & MASK
        unsigned = (a[width - 1] & ~b[width - 1] | ~(a[width - 1] ^ b[width - 1]) & lower) & MASK
        modular = a[width - 1] ^ b[width - 1] ^ lower
        old_sim = Simulator(old, functions, leaves)
        new_sim = Simulator(new, functions, leaves)
        for register in old_registers.values():
            old_sim.next_state(register)
        for register in new.registers().values():
            new_sim.next_state(register)
        if not any(value in (modular, modular ^ MASK) for value in new_sim.values.values()):
            sys.exit(f"eco_patch: the new netlist has no net with ({first} - {second}) mod 2^{width} < 2^{width - 1}")
        places_found = []
        for cell, (master, pins) in old.cells.items():
            inputs = [(p, n) for p, n in pins.items() if p not in OUTPUTS and n in old_sim.values
                      and p not in ("VPWR", "VGND", "VPB", "VNB")]
            for i in range(len(inputs)):
                for j in range(i + 1, len(inputs)):
                    term = old_sim.values[inputs[i][1]] & old_sim.values[inputs[j][1]]
                    if term in (unsigned, unsigned ^ MASK):
                        places_found.append((cell, inputs[i], inputs[j]))
        if len(places_found) != 1:
            sys.exit(f"eco_patch: {len(places_found)} gates form {first} >= {second} as an AND of two nets")
        gate, (pin_p, net_p), (pin_q, net_q) = places_found[0]
        for net in (net_p, net_q):
            others = [c for c, _ in old.loads.get(net, []) if c != gate]
            if others:
                sys.exit(f"eco_patch: {net} also feeds {others[0]}, so its cone cannot be tied")
        cone = exclusive_cone(old, [net_p, net_q])
        print(f"eco_patch: {gate} ({old.cells[gate][0]}) forms {first} >= {second} from {net_p} and {net_q}, "
              f"whose cones hold {len(cone)} cells of their own")
        tops = {a[width - 1]: 0, a[width - 1] ^ MASK: 1, b[width - 1]: 0, b[width - 1] ^ MASK: 1}
        ties = []
        for cell in sorted(cone):
            for pin, net in old.cells[cell][1].items():
                if pin in OUTPUTS or pin in ("VPWR", "VGND", "VPB", "VNB"):
                    continue
                driver = old.drivers.get(net)
                if driver and driver[0] in cone:
                    continue
                if old_sim.values.get(net) in tops:
                    ties.append((cell, pin, tops[old_sim.values[net]]))
        near = places[gate]
        clusters = sorted({cluster_of(n) for n in places if re.match(r"spare_\d+_\d+_", n)},
                          key=lambda c: abs(places[c + "_tie"][0] - near[0]) + abs(places[c + "_tie"][1] - near[1]))
        tie_cluster = clusters[0]
        high = f"eco_{tie_cluster}_high"

        def tie(cell, pin, level):
            net = f"{tie_cluster}_low"
            if level:
                net = high
                if ("net", "-", "-", net) not in rows:
                    rows.extend([("net", "-", "-", net), ("connect", f"{tie_cluster}_tie", "HI", net)])
                    old.connect(f"{tie_cluster}_tie", "HI", net)
            rows.append(("connect", cell, pin, net))
            old.connect(cell, pin, net)

        for cell, pin, level in ties:
            tie(cell, pin, level)
        print(f"eco_patch: {len(ties)} pins in those cones read bit {width - 1} and are tied at {tie_cluster}")
        check = Simulator(old, functions, leaves)
        lower_term = check.value(net_p) & check.value(net_q)
        if lower_term not in (lower, lower ^ MASK):
            sys.exit(f"eco_patch: with bit {width - 1} tied, {net_p} AND {net_q} is not the compare of the lower bits")

        # The lower compare feeds the gate through a nand2 and an xor2 beside it, since that path is the long one.
        top_a = old.cells[old_registers[f"{first}[{width - 1}]"]][1]["Q"]
        top_b = old.cells[old_registers[f"{second}[{width - 1}]"]][1]["Q"]
        xors = nearest_spares(places, "xor2", near, used)
        used.update(xors)
        nand = nearest_spares(places, "nand2", near, used)[0]
        used.add(nand)
        # The inverted sum of the top bits is a spare mux2 beside the gate, which selects the second top bit or its
        # inverse by the first: mux(S = a, A0 = !b, A1 = b) = !(a ^ b). The first top bit comes from the copy of its
        # register's output nearest to the gate, so that no weak output takes a long branch.
        mux = nearest_spares(places, "mux2", near, used)[0]
        used.add(mux)
        inverter = nearest_spares(places, "inv", places[mux], used)[0]
        used.add(inverter)
        copies = [net for net, value in old_sim.values.items() if value == a[width - 1] and net in old.drivers
                  and old.drivers[net][0] in places]
        top_a = min(copies, key=lambda net: abs(places[old.drivers[net][0]][0] - places[mux][0])
                    + abs(places[old.drivers[net][0]][1] - places[mux][1]))
        print(f"eco_patch: the first top bit comes from {top_a}, driven by {old.drivers[top_a][0]}")
        stem = f"eco_{first.rsplit('.', 1)[1]}_{second.rsplit('.', 1)[1]}"
        edits = [("use", cell, "-", "-") for cell in (mux, xors[0], nand, inverter)]
        edits += [("net", "-", "-", f"{stem}_second_n"), ("net", "-", "-", f"{stem}_top_n"),
                  ("net", "-", "-", f"{stem}_lower"), ("net", "-", "-", f"{stem}_modular"),
                  ("connect", inverter, "A", top_b), ("connect", inverter, "Y", f"{stem}_second_n"),
                  ("connect", mux, "S", top_a), ("connect", mux, "A0", f"{stem}_second_n"),
                  ("connect", mux, "A1", top_b), ("connect", mux, "X", f"{stem}_top_n"),
                  ("connect", nand, "A", net_p), ("connect", nand, "B", net_q),
                  ("connect", nand, "Y", f"{stem}_lower"),
                  ("connect", xors[0], "A", f"{stem}_top_n"), ("connect", xors[0], "B", f"{stem}_lower"),
                  ("connect", xors[0], "X", f"{stem}_modular"),
                  ("connect", gate, pin_p, f"{stem}_modular")]
        for row in edits:
            rows.append(row)
            if row[0] == "connect":
                old.connect(row[1], row[2], row[3])
        tie(gate, pin_q, 1)
        print(f"eco_patch: {gate}/{pin_p} takes the modular term from {xors[0]} ({mux}, {nand}, {inverter}), "
              f"{gate}/{pin_q} is tied high")

    # CHECK
    after, _, _ = compare(old, new, functions, args.seed + 1, renamed)
    left = [(kind, key) for kind, key in after if not key.startswith("spare_") and key not in dead]
    print(f"eco_patch: {len(left)} registers and outputs differ after the patch")
    for kind, key in left:
        print(f"  after\t{kind}\t{key}")

    with open(args.patch, "w") as handle:
        for row in rows:
            handle.write("\t".join(row) + "\n")
    print(f"eco_patch: {len(rows)} rows, spares used: {', '.join(sorted(used))}")
    if left:
        sys.exit(1)


if __name__ == "__main__":
    main()
