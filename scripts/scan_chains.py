#!/usr/bin/env python3
import argparse
import re
import sys

CHAINS = 16
PHYSICAL = re.compile(r"sky130_fd_sc_hd__(decap|fill|tapvpwrvgnd|diode)_\d+$")
PASSING = re.compile(r"sky130_fd_sc_hd__(buf|bufbuf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$")
INVERTING = re.compile(r"sky130_fd_sc_hd__(inv|bufinv|clkinv|clkinvlp)_\d+$")
GATE = re.compile(r"sky130_fd_sc_hd__sdlclkp_\d+$")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}
# Both ports are high in shift, so a gate whose test enable comes from either one is open there.
TEST_PORTS = ("scan_en", "test_mode")
INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return text


def read_netlist(path):
    text = open(path).read()
    cells = {}
    drivers = {}
    loads = {}
    kept = []
    last = 0
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if PHYSICAL.match(master):
            kept.append(text[last:match.start()])
            last = match.end()
            continue
        name = net_name(name)
        pins = {pin: net_name(net) for pin, net in PIN.findall(body) if net.strip()}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    kept.append(text[last:])
    return cells, drivers, loads, "".join(kept)


def next_links(net, cells, loads):
    """Scan inputs and output ports reached from a net through buffers and inverters, with the inversion."""
    found = []
    work = [(net, 0)]
    seen = set()
    while work:
        current, inverted = work.pop()
        if current in seen:
            continue
        seen.add(current)
        if re.fullmatch(r"scan_out\[\d+\]", current):
            found.append(("port", current, inverted))
        for name, pin in loads.get(current, []):
            master, pins = cells[name]
            if pin == "SCD":
                found.append(("flop", name, inverted))
            elif PASSING.match(master) and pin == "A":
                work.append((pins.get("X", ""), inverted))
            elif INVERTING.match(master) and pin == "A":
                work.append((pins.get("Y", ""), 1 - inverted))
    return found


def source_of(net, cells, drivers):
    """The port, constant or cell pin behind a net, through buffers and inverters, with the inversion."""
    inverted = 0
    seen = set()
    while net not in seen:
        seen.add(net)
        if net not in drivers:
            return net, inverted
        name, pin = drivers[net]
        master, pins = cells[name]
        if PASSING.match(master):
            net = pins.get("A", "")
        elif INVERTING.match(master):
            net = pins.get("A", "")
            inverted ^= 1
        else:
            return f"{name}/{pin}", inverted
    return net, inverted


def flops_behind(net, cells, loads):
    """Scan flops whose clock pin a gate output reaches through clock buffers, inverters and further gates."""
    found = []
    work = [net]
    seen = set()
    while work:
        current = work.pop()
        if current in seen:
            continue
        seen.add(current)
        for name, pin in loads.get(current, []):
            master, pins = cells[name]
            if pin == "CLK" and "SCD" in pins:
                found.append(name)
            elif pin == "A" and PASSING.match(master):
                work.append(pins.get("X", ""))
            elif pin == "A" and INVERTING.match(master):
                work.append(pins.get("Y", ""))
            elif pin == "CLK" and GATE.match(master):
                work.append(pins.get("GCLK", ""))
    return found


def check_gates(cells, drivers, loads, chain_of):
    """Every gate in front of scan flops must take its test enable, upright, from scan_en or test_mode."""
    failures = 0
    sources = {}
    behind_clock_gates = set()
    for name, (master, pins) in sorted(cells.items()):
        if not GATE.match(master):
            continue
        flops = flops_behind(pins.get("GCLK", ""), cells, loads)
        if name.startswith("clock_gate_"):
            behind_clock_gates.update(flops)
        source, inverted = source_of(pins.get("SCE", ""), cells, drivers)
        if source in TEST_PORTS and not inverted:
            sources[source] = sources.get(source, 0) + 1
            continue
        if not flops:
            continue
        chains = sorted({chain_of[flop] for flop in flops if flop in chain_of})
        print(f"SCAN FAIL {name}: test enable from {'inverted ' if inverted else ''}{source}, not scan_en or test_mode;"
              f" its {len(flops)} flops would hold in shift, on chains {' '.join(map(str, chains))}")
        failures += 1
    gates = sum(1 for master, _ in cells.values() if GATE.match(master))
    on_chains = len(behind_clock_gates & set(chain_of))
    print(f"clock gates: {gates}, test enable from {', '.join(f'{port} {count}' for port, count in sorted(sources.items())) or 'no port'};"
          f" flops behind clock_gate_ cells: {len(behind_clock_gates)}, {on_chains} of them on chains")
    return failures


def trace(index, cells, loads):
    net = f"scan_in[{index}]"
    flops = []
    parity = 0
    while True:
        links = next_links(net, cells, loads)
        if len(links) != 1:
            where = flops[-1] if flops else net
            raise ValueError(f"chain {index}: {len(links)} scan links after {where}: {links[:4]}")
        kind, name, inverted = links[0]
        parity ^= inverted
        if kind == "port":
            if name != f"scan_out[{index}]":
                raise ValueError(f"chain {index} ends at {name}")
            return flops, parity
        if name in flops:
            raise ValueError(f"chain {index} loops at {name}")
        flops.append(name)
        net = cells[name][1].get("Q")
        if net is None:
            raise ValueError(f"chain {index}: {name} has no Q connection")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lengths", required=True, help="file for 'index length inversion' lines")
    parser.add_argument("--logic", required=True, help="netlist copy without physical-only cells")
    args = parser.parse_args()

    cells, drivers, loads, logic = read_netlist(args.netlist)
    scan_flops = {name for name, (master, pins) in cells.items() if "SCD" in pins}
    failures = 0
    chained = set()
    chain_of = {}
    lines = []
    for index in range(CHAINS):
        try:
            flops, parity = trace(index, cells, loads)
        except ValueError as error:
            print(f"SCAN FAIL {error}")
            failures += 1
            continue
        chained.update(flops)
        chain_of.update((flop, index) for flop in flops)
        lines.append(f"{index} {len(flops)} {parity}")
        print(f"chain {index:2d}  {len(flops):4d} flops  {'inverting' if parity else 'upright  '}  {flops[0]} .. {flops[-1]}")
    loose = scan_flops - chained
    if not failures and loose:
        print(f"SCAN FAIL {len(loose)} scan flops lie on no chain, such as {sorted(loose)[0]}")
        failures += 1
    failures += check_gates(cells, drivers, loads, chain_of)
    if failures:
        sys.exit(1)
    print(f"chains: {CHAINS}, flops: {len(chained)}")
    with open(args.lengths, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.logic, "w") as handle:
        handle.write(logic)


if __name__ == "__main__":
    main()
