#!/usr/bin/env python3
import argparse
import re
import sys

CHAINS = 16
PHYSICAL = re.compile(r"sky130_fd_sc_hd__(decap|fill|tapvpwrvgnd|diode)_\d+$")
PASSING = re.compile(r"sky130_fd_sc_hd__(buf|bufbuf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$")
INVERTING = re.compile(r"sky130_fd_sc_hd__(inv|bufinv|clkinv|clkinvlp)_\d+$")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}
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

    cells, _, loads, logic = read_netlist(args.netlist)
    scan_flops = {name for name, (master, pins) in cells.items() if "SCD" in pins}
    failures = 0
    chained = set()
    lines = []
    for index in range(CHAINS):
        try:
            flops, parity = trace(index, cells, loads)
        except ValueError as error:
            print(f"SCAN FAIL {error}")
            failures += 1
            continue
        chained.update(flops)
        lines.append(f"{index} {len(flops)} {parity}")
        print(f"chain {index:2d}  {len(flops):4d} flops  {'inverting' if parity else 'upright  '}  {flops[0]} .. {flops[-1]}")
    loose = scan_flops - chained
    if not failures and loose:
        print(f"SCAN FAIL {len(loose)} scan flops lie on no chain, such as {sorted(loose)[0]}")
        failures += 1
    if failures:
        sys.exit(1)
    print(f"chains: {CHAINS}, flops: {len(chained)}")
    with open(args.lengths, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.logic, "w") as handle:
        handle.write(logic)


if __name__ == "__main__":
    main()
