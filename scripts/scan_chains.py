#!/usr/bin/env python3
import argparse
import re
import sys

CHAINS = 16
PHYSICAL = re.compile(r"sky130_fd_sc_hd__(decap|fill|tapvpwrvgnd|diode)_\d+$")
PASSING = re.compile(r"sky130_fd_sc_hd__(buf|bufbuf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$")
INVERTING = re.compile(r"sky130_fd_sc_hd__(inv|bufinv|clkinv|clkinvlp)_\d+$")
GATE = re.compile(r"sky130_fd_sc_hd__sdlclkp_\d+$")
ANY_GATE = re.compile(r"sky130_fd_sc_hd__s?dlclkp_\d+$")
LATCH = re.compile(r"sky130_fd_sc_hd__dlxtn_\d+$")
MUX = re.compile(r"sky130_fd_sc_hd__mux2i?_\d+$")
DOMAINS = {"smp_clk": "smp", "sys_clk": "sys", "ref_clk": "ref"}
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
    """Scan inputs, lockup latch inputs and output ports reached from a net through buffers and inverters, with the
    inversion."""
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
            elif pin == "D" and LATCH.match(master):
                found.append(("latch", name, inverted))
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


def domain_of(net, cells, drivers):
    """The functional clock behind a clock pin's net, through clock buffers, inverters, delay cells and gates up to
    the clock multiplexer, with the inversion on the way."""
    inverted = 0
    seen = set()
    while net not in seen:
        seen.add(net)
        if net not in drivers:
            return f"port {net}", inverted
        name, pin = drivers[net]
        master, pins = cells[name]
        if PASSING.match(master):
            net = pins.get("A", "")
        elif INVERTING.match(master):
            net = pins.get("A", "")
            inverted ^= 1
        elif ANY_GATE.match(master) and pin == "GCLK":
            net = pins.get("CLK", "")
        elif MUX.match(master):
            if master.startswith("sky130_fd_sc_hd__mux2i"):
                inverted ^= 1
            for data in ("A0", "A1"):
                source, _ = source_of(pins.get(data, ""), cells, drivers)
                if source in DOMAINS:
                    return DOMAINS[source], inverted
            return f"{name} without a functional clock", inverted
        else:
            return f"{name}/{pin}", inverted
    return f"loop at {net}", inverted


def behind_clock_gate(net, cells, drivers):
    """The clock_gate_ cell that a clock pin's net hangs behind, through clock buffers and inverters, if any."""
    seen = set()
    while net in drivers and net not in seen:
        seen.add(net)
        name, pin = drivers[net]
        master, pins = cells[name]
        if ANY_GATE.match(master) and pin == "GCLK":
            return name if name.startswith("clock_gate_") else None
        if not (PASSING.match(master) or INVERTING.match(master)):
            return None
        net = pins.get("A", "")
    return None


def other_loads(net, cells, loads):
    """Loads of a net, through buffers and inverters, other than scan inputs."""
    found = []
    work = [net]
    seen = set()
    while work:
        current = work.pop()
        if current in seen:
            continue
        seen.add(current)
        if current.startswith("scan_out["):
            continue
        for name, pin in loads.get(current, []):
            master, pins = cells[name]
            if (PASSING.match(master) or INVERTING.match(master)) and pin == "A":
                work.append(pins.get("X", pins.get("Y", "")))
            elif pin != "SCD":
                found.append(f"{name}/{pin}")
    return found


def second_stage(name):
    """Name prefixes of the second stage of a synchronizer's first stage, or None for any other register."""
    match = re.match(r"(.*)\.stage_1(\[\d+\])?\$", name)
    if not match:
        return None
    base, index = match.group(1), match.group(2) or ""
    return (f"{base}.q{index}$", f"{base}.stage_2{index}$")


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
    """The flops and lockup latches of a chain in order, as (kind, name), and the chain's inversion."""
    net = f"scan_in[{index}]"
    items = []
    seen = set()
    parity = 0
    while True:
        links = next_links(net, cells, loads)
        if len(links) != 1:
            where = items[-1][1] if items else net
            raise ValueError(f"chain {index}: {len(links)} scan links after {where}: {links[:4]}")
        kind, name, inverted = links[0]
        parity ^= inverted
        if kind == "port":
            if name != f"scan_out[{index}]":
                raise ValueError(f"chain {index} ends at {name}")
            return items, parity
        if name in seen:
            raise ValueError(f"chain {index} loops at {name}")
        seen.add(name)
        items.append((kind, name))
        net = cells[name][1].get("Q")
        if net is None:
            raise ValueError(f"chain {index}: {name} has no Q connection")


def check_domains(index, items, cells, drivers, loads):
    """Domains of a chain in order with their counts, and its faults: a change of domain without a lockup latch, a
    latch that is not at a change, one whose enable comes from another domain than the flop before it, or inverted
    against that flop's clock, one after a flop behind a clock gate, and one whose output drives anything but the
    next scan input. A synchronizer's first stage must be followed by its own second stage."""
    faults = []
    runs = []
    previous = None
    latch = None
    for position, (kind, name) in enumerate(items):
        master, pins = cells[name]
        pair = second_stage(name)
        if pair:
            following = items[position + 1][1] if position + 1 < len(items) else "the scan output"
            if not following.startswith(pair):
                faults.append(f"chain {index}: synchronizer first stage {name} is followed by {following}, not by its second stage")
        if kind == "latch":
            if previous is None:
                faults.append(f"chain {index}: latch {name} has no flop before it")
            elif latch is not None:
                faults.append(f"chain {index}: latches {latch[0]} and {name} follow each other")
            else:
                domain, inverted = domain_of(pins.get("GATE_N", ""), cells, drivers)
                if domain != previous[1]:
                    faults.append(f"chain {index}: latch {name} takes its enable from {domain}, but {previous[0]} before it is in {previous[1]}")
                elif inverted != previous[2]:
                    faults.append(f"chain {index}: latch {name} takes its enable inverted against the clock of {previous[0]}")
                gate = behind_clock_gate(cells[previous[0]][1].get("CLK", ""), cells, drivers)
                if gate:
                    faults.append(f"chain {index}: latch {name} follows {previous[0]}, which lies behind {gate}")
                extra = other_loads(pins.get("Q", ""), cells, loads)
                if extra:
                    faults.append(f"chain {index}: latch {name} also drives {', '.join(extra[:3])}")
            latch = (name, previous)
            runs.append(["latch", 1])
            continue
        domain, inverted = domain_of(pins.get("CLK", ""), cells, drivers)
        if domain not in DOMAINS.values():
            faults.append(f"chain {index}: {name} is clocked from {domain}, not from a functional clock")
        if previous is not None and domain != previous[1] and latch is None:
            faults.append(f"chain {index}: {previous[1]} to {domain} without a latch, from {previous[0]} to {name}")
        if latch is not None and previous is not None and domain == previous[1]:
            faults.append(f"chain {index}: latch {latch[0]} lies between two {domain} flops, not at a change of domain")
        if runs and runs[-1][0] == domain:
            runs[-1][1] += 1
        else:
            runs.append([domain, 1])
        previous = (name, domain, inverted)
        latch = None
    if latch is not None:
        faults.append(f"chain {index}: latch {latch[0]} is the last cell of the chain")
    text = " > ".join("latch" if domain == "latch" else f"{domain} {count}" for domain, count in runs)
    return text, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lengths", required=True, help="file for 'index length inversion' lines")
    parser.add_argument("--logic", required=True, help="netlist copy without physical-only cells")
    parser.add_argument("--min-length", type=int, help="fewest flops on a chain, by default the scan flops / 16")
    parser.add_argument("--max-length", type=int, help="most flops on a chain, by default that rounded up")
    parser.add_argument("--table", help="file for the chain table that goes to the top")
    parser.add_argument("--off-chain", action="append", default=[],
                        help="a spare flip-flop that an ECO made functional, which stays off the chains")
    args = parser.parse_args()

    cells, drivers, loads, logic = read_netlist(args.netlist)
    scan_flops = {name for name, (master, pins) in cells.items() if "SCD" in pins}
    failures = 0
    chained = set()
    chain_of = {}
    lines = []
    table = ["port\tflops\tdomains\tlatches after flop\tfirst flop\tlast flop"]
    latch_total = 0
    chain_lengths = {}
    for index in range(CHAINS):
        try:
            items, parity = trace(index, cells, loads)
        except ValueError as error:
            print(f"SCAN FAIL {error}")
            failures += 1
            continue
        flops = [name for kind, name in items if kind == "flop"]
        latches = len(items) - len(flops)
        latch_total += latches
        domains, faults = check_domains(index, items, cells, drivers, loads)
        chained.update(flops)
        chain_of.update((flop, index) for flop in flops)
        lines.append(f"{index} {len(flops)} {parity}")
        after = []
        count = 0
        for kind, name in items:
            if kind == "flop":
                count += 1
            else:
                after.append(str(count))
        table.append(f"{index}\t{len(flops)}\t{domains}\t{','.join(after) or '-'}\t{flops[0] if flops else '-'}\t"
                     f"{flops[-1] if flops else '-'}")
        print(f"chain {index:2d}  {len(flops):4d} flops  {latches} latches  {'inverting' if parity else 'upright  '}"
              f"  {flops[0] if flops else '-'} .. {flops[-1] if flops else '-'}  {domains}")
        chain_lengths[index] = len(flops)
        for fault in faults:
            print(f"SCAN FAIL {fault}")
        failures += len(faults)

    # Balanced chains hold the scan flops shared out to within one.
    shortest = args.min_length if args.min_length is not None else len(scan_flops) // CHAINS
    longest = args.max_length if args.max_length is not None else -(-len(scan_flops) // CHAINS)
    print(f"chain lengths: {len(scan_flops)} scan flops on {CHAINS} chains, each must hold {shortest} to {longest}")
    for index, length in chain_lengths.items():
        if not shortest <= length <= longest:
            print(f"SCAN FAIL chain {index} holds {length} flops, outside {shortest} to {longest}")
            failures += 1
    loose = scan_flops - chained
    if not failures and loose:
        print(f"SCAN FAIL {len(loose)} scan flops lie on no chain, such as {sorted(loose)[0]}")
        failures += 1
    # Every flip-flop is a scan flop on a chain, except the spares, which stay off the chains.
    plain = sorted(name for name, (master, pins) in cells.items()
                   if "CLK" in pins and "Q" in pins and "SCD" not in pins and not name.startswith("spare_"))
    if plain:
        print(f"SCAN FAIL {len(plain)} flip-flops are neither scan flops nor spares, such as {plain[0]}")
        failures += 1
    spares = sum(1 for name, (master, pins) in cells.items() if name.startswith("spare_") and "CLK" in pins)
    # A spare flip-flop that drives logic must be one that an ECO lists, so that no other functional register can
    # leave the chains under a spare's name.
    functional = sorted(name for name, (master, pins) in cells.items()
                        if name.startswith("spare_") and "CLK" in pins and loads.get(pins.get("Q", ""), []))
    for name in functional:
        if name not in args.off_chain:
            print(f"SCAN FAIL spare flip-flop {name} drives logic but is not listed as off the chains")
            failures += 1
    for name in args.off_chain:
        if name not in functional:
            print(f"SCAN FAIL {name} is listed as a functional spare off the chains but drives no logic")
            failures += 1
    failures += check_gates(cells, drivers, loads, chain_of)
    if failures:
        sys.exit(1)
    print(f"chains: {CHAINS}, flops: {len(chained)}, lockup latches: {latch_total}, spare flip-flops off the chains: {spares}"
          f"{', of them functional: ' + ', '.join(functional) if functional else ''}")
    if args.table:
        with open(args.table, "w") as handle:
            handle.write("\n".join(table) + "\n")
    with open(args.lengths, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.logic, "w") as handle:
        handle.write(logic)


if __name__ == "__main__":
    main()
