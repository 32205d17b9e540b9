#!/usr/bin/env python3
"""Compare the routed wires of two DEF files of one design, layer by layer and net by net."""
import argparse
import collections
import re
import sys

SECTIONS = ("VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "GROUPS")
ROUTING_STARTS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


# DEF READING
def read_def(path):
    """Return the header lines, the text of each section and the lines of each net."""
    header = []
    sections = {}
    nets = {}
    current = None
    lines = []
    with open(path) as handle:
        for line in handle:
            word = line.split(None, 1)[0] if line.strip() else ""
            if current is None:
                if word in SECTIONS:
                    current = word
                    lines = []
                elif word not in ("END", ""):
                    header.append(line.rstrip())
                continue
            if line.startswith("END " + current):
                if current == "NETS":
                    nets = split_nets(lines)
                else:
                    sections[current] = "".join(lines)
                current = None
                continue
            lines.append(line)
    return header, sections, nets


def split_nets(lines):
    nets = {}
    entry = []
    for line in lines:
        entry.append(line.strip())
        if line.rstrip().endswith(";"):
            text = " ".join(entry)
            nets[text.split()[1]] = text
            entry = []
    return nets


def via_layers(lef_path, sections):
    """Layers of each via, from the technology LEF and the DEF's own VIAS section."""
    layers = {}
    name = None
    with open(lef_path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                name = words[1]
                layers[name] = []
            elif name and words[:1] == ["LAYER"]:
                layers[name].append(words[1])
            elif name and words[:1] == ["END"] and words[1:2] == [name]:
                name = None
    for text in (sections.get("VIAS", ""),):
        for entry in text.split(";"):
            match = re.search(r"-\s+(\S+)", entry)
            if not match:
                continue
            found = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", entry)
            if found:
                layers[match.group(1)] = list(found.groups())
            else:
                layers[match.group(1)] = list(dict.fromkeys(re.findall(r"\+ (?:RECT|POLYGON) (\S+)", entry)))
    return layers


# SHAPES
def shapes(text, vias):
    """Each wire element of a net as (layer, key), with the length of each segment."""
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    elements = collections.Counter()
    length = collections.Counter()
    index = 0
    while index < len(tokens) and not (tokens[index] == "+" and tokens[index + 1] in ROUTING_STARTS):
        index += 1
    index += 2
    layer = None
    point = None
    while index < len(tokens):
        token = tokens[index]
        if token == "+" or token == ";":
            if token == "+" and index + 1 < len(tokens) and tokens[index + 1] in ROUTING_STARTS:
                index += 2
                layer = None
                continue
            break
        if token == "NEW":
            layer = None
            index += 1
            continue
        if layer is None:
            layer = token
            point = None
            index += 1
            while index < len(tokens) and tokens[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
                index += 1 if tokens[index] == "TAPER" else 2
            continue
        if token == "(":
            values = []
            index += 1
            while tokens[index] != ")":
                values.append(tokens[index])
                index += 1
            index += 1
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            extension = values[2] if len(values) > 2 else ""
            if point is not None and (x, y) != point:
                ends = tuple(sorted([point, (x, y)]))
                elements[(layer, ("segment",) + ends + (extension,))] += 1
                length[layer] += abs(x - point[0]) + abs(y - point[1])
            point = (x, y)
            continue
        if token == "RECT":
            box = tuple(int(value) for value in tokens[index + 2:index + 6])
            elements[(layer, ("rect", point[0] + box[0], point[1] + box[1], point[0] + box[2], point[1] + box[3]))] += 1
            index += 7
            continue
        if token in ("MASK", "VIRTUAL"):
            index += 2 if token == "MASK" else 5
            continue
        if token not in vias:
            raise SystemExit(f"wire_diff: unknown via {token}")
        for via_layer in vias[token]:
            elements[(via_layer, ("via", token) + point)] += 1
        ordered = sorted(vias[token], key=layer_order)
        layer = ordered[-1] if layer == ordered[0] else ordered[0]
        index += 1
    return elements, length


def pins_of(text):
    head = text.split(" + ", 1)[0]
    return sorted(re.findall(r"\( (\S+ \S+) \)", head))


# COMPARISON
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start")
    parser.add_argument("result")
    parser.add_argument("--lef", required=True, help="technology LEF that defines the vias")
    parser.add_argument("--nets", help="file of the nets that may change, one a line")
    parser.add_argument("--frozen", default="", help="comma-separated layers that must not change")
    parser.add_argument("--copied", help="DEF whose wires of the listed nets the result must hold exactly")
    parser.add_argument("--report", help="file that gets the printed tables as well")
    arguments = parser.parse_args()

    start_header, start_sections, start_nets = read_def(arguments.start)
    result_header, result_sections, result_nets = read_def(arguments.result)
    if not start_nets or not result_nets:
        raise SystemExit("wire_diff: a DEF without nets")
    vias = via_layers(arguments.lef, start_sections)
    vias.update(via_layers(arguments.lef, result_sections))
    allowed = None
    if arguments.nets:
        with open(arguments.nets) as handle:
            allowed = {line.strip() for line in handle if line.strip()}
    frozen = [name for name in arguments.frozen.split(",") if name]
    failures = []
    lines = []

    # Cells, pins, power and the rest of the design
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "BLOCKAGES", "REGIONS", "GROUPS", "NONDEFAULTRULES"):
        if start_sections.get(name) != result_sections.get(name):
            failures.append(f"section {name} differs")
    header_changes = set(start_header) ^ set(result_header)
    if header_changes:
        failures.append(f"{len(header_changes)} header lines differ, such as {sorted(header_changes)[0]}")

    # Nets
    removed = collections.Counter()
    added = collections.Counter()
    length_before = collections.Counter()
    length_after = collections.Counter()
    changed = []
    rewired = []
    for name in sorted(set(start_nets) | set(result_nets)):
        before = start_nets.get(name)
        after = result_nets.get(name)
        if before == after:
            continue
        if before is None or after is None or pins_of(before) != pins_of(after):
            rewired.append(name)
        old, old_length = shapes(before, vias) if before else (collections.Counter(), collections.Counter())
        new, new_length = shapes(after, vias) if after else (collections.Counter(), collections.Counter())
        if old == new and before and after and pins_of(before) == pins_of(after):
            continue
        changed.append(name)
        net_frozen = collections.Counter()
        for key, count in (old - new).items():
            removed[key[0]] += count
            net_frozen[key[0]] += count if key[0] in frozen else 0
        for key, count in (new - old).items():
            added[key[0]] += count
            net_frozen[key[0]] += count if key[0] in frozen else 0
        if +net_frozen:
            layers_named = ", ".join(f"{layer} ({count} shapes)" for layer, count in sorted((+net_frozen).items(), key=lambda item: layer_order(item[0])))
            failures.append(f"net {name} changes frozen layers {layers_named}")
        length_before.update(old_length)
        length_after.update(new_length)
        if allowed is not None and name not in allowed:
            failures.append(f"net {name} changed but is not in {arguments.nets}")
    if allowed is not None:
        for name in sorted(allowed - set(start_nets) - set(result_nets)):
            failures.append(f"net {name} of {arguments.nets} is in neither DEF")

    # Wires copied from the routing session
    if arguments.copied:
        copied_nets = read_def(arguments.copied)[2]
        for name in sorted(allowed or []):
            copy = copied_nets.get(name)
            result = result_nets.get(name)
            if copy is None or result is None or shapes(copy, vias)[0] != shapes(result, vias)[0]:
                failures.append(f"net {name} differs from its wire in {arguments.copied}")

    # Tables
    layers = sorted(set(removed) | set(added) | set(length_before) | set(length_after) | set(frozen), key=layer_order)
    lines.append(f"{len(changed)} nets changed, {len(rewired)} of them in their pins: {' '.join(changed)}")
    lines.append("")
    lines.append(f"{'layer':8} {'shapes removed':>14} {'shapes added':>12} {'wire before um':>14} {'wire after um':>13} {'added um':>9}")
    for layer in layers:
        before = length_before[layer] / 1000.0
        after = length_after[layer] / 1000.0
        lines.append(f"{layer:8} {removed[layer]:14d} {added[layer]:12d} {before:14.1f} {after:13.1f} {after - before:+9.1f}")
    total_before = sum(length_before.values()) / 1000.0
    total_after = sum(length_after.values()) / 1000.0
    lines.append(f"{'total':8} {sum(removed.values()):14d} {sum(added.values()):12d} {total_before:14.1f} {total_after:13.1f} "
                 f"{total_after - total_before:+9.1f}")
    lines.append("")
    touched = [layer for layer in layers if removed[layer] or added[layer]]
    lines.append(f"layers changed: {' '.join(touched) or 'none'}")
    for layer in frozen:
        if removed[layer] or added[layer]:
            failures.append(f"frozen layer {layer} changed: {removed[layer]} shapes removed, {added[layer]} added")
    lines.append(f"frozen layers: {' '.join(frozen) or 'none given'}")
    lines.append("")
    lines.append(f"failures: {len(failures)}")
    lines.extend(f"  {failure}" for failure in failures)
    text = "\n".join(lines)
    print(text)
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(text + "\n")
    if failures:
        print("WIRE DIFF FAIL")
        return 1
    print("WIRE DIFF PASS")
    return 0


def layer_order(name):
    order = ["li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"]
    return (order.index(name), name) if name in order else (len(order), name)


if __name__ == "__main__":
    sys.exit(main())
