#!/usr/bin/env python3
"""Clock gates ahead of enable flip-flops whose enable starts on another clock.

Usage: cover_gates.py GATED.v COVERS.tsv

COVERS.tsv (from scripts/enable_cones.py --covers) lists enable flip-flops, each with a net of its own clock that is
high whenever its enable is, or ~NET where that holds for the inverse. Each flip-flop keeps its cell and its enable,
and its clock pin moves behind one latch-based clock gate per clock and net, which the netlist gets in place. The
gates and their nets continue the names of the gating pass, with the test enable on the pass's tied-low net.
"""
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r'^(\s*)(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.(\w+)\(\s*([^()]*?)\s*\)')


def net_text(net):
    """A net as it stands in a port connection: an escaped name ends with a space."""
    return net + ' ' if net.startswith('\\') else net


def fail(message):
    sys.exit('cover_gates: ' + message)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    netlist_path, covers_path = sys.argv[1:]
    covers = {}
    for line in open(covers_path):
        fields = line.rstrip('\n').split('\t')
        if len(fields) != 2:
            fail('unparsed line in %s: %s' % (covers_path, line.strip()))
        covers[fields[0].lstrip('\\')] = fields[1]
    text = open(netlist_path).read()
    if not covers:
        print('cover_gates: no flip-flop to gate')
        return

    cells = {}
    numbers = []
    test_enables = set()
    for match in INSTANCE.finditer(text):
        master, name, body = match.group(2), match.group(3), match.group(4)
        pins = dict(PIN.findall(body))
        cells[name.lstrip('\\')] = (master, pins, match)
        gate = re.fullmatch(r'clock_gate_(\d+)', name)
        if gate and 'GCLK' in pins:
            numbers.append(int(gate.group(1)))
            test_enables.add(pins['SCE'])
    if not numbers:
        fail('no clock gate of the gating pass in ' + netlist_path)
    if len(test_enables) != 1:
        fail('the gates of the pass have %d test enable nets, not one' % len(test_enables))
    test_enable = test_enables.pop()

    sets = defaultdict(list)
    for name, enable in covers.items():
        if name not in cells:
            fail('%s is not in %s' % (name, netlist_path))
        master, pins, match = cells[name]
        if not re.fullmatch(r'sky130_fd_sc_hd__edfxtp_\d', master):
            fail('%s is a %s, not an enable flip-flop' % (name, master))
        sets[(pins['CLK'], enable)].append(name)

    # NEW CELLS
    number = max(numbers) + 1
    inverters = 0
    added = []
    wires = []
    moved = {}
    for (clock, enable), members in sorted(sets.items()):
        gate_enable = enable
        if enable.startswith('~'):
            gate_enable = 'enable_inverter_cover_%d_out' % inverters
            wires.append(gate_enable)
            added.append('  sky130_fd_sc_hd__inv_1 enable_inverter_cover_%d (\n    .A(%s),\n    .Y(%s)\n  );\n'
                         % (inverters, net_text(enable[1:]), gate_enable))
            inverters += 1
        gated_clock = 'clock_gate_%d_clock' % number
        wires.append(gated_clock)
        added.append('  sky130_fd_sc_hd__sdlclkp_1 clock_gate_%d (\n    .CLK(%s),\n    .GATE(%s),\n    .GCLK(%s),\n'
                     '    .SCE(%s)\n  );\n' % (number, net_text(clock), net_text(gate_enable), gated_clock,
                                              net_text(test_enable)))
        for name in members:
            moved[name] = gated_clock
        print('cover_gates: clock_gate_%d on %s for %d enable flip-flops' % (number, enable, len(members)))
        number += 1

    # REWIRING
    pieces = []
    last = 0
    for name, gated_clock in sorted(moved.items(), key=lambda item: cells[item[0]][2].start()):
        match = cells[name][2]
        body = match.group(4)
        new_body, count = re.subn(r'\.CLK\(\s*[^()]*?\s*\)', '.CLK(%s)' % gated_clock, body, count=1)
        if count != 1:
            fail('%s has no clock pin' % name)
        pieces.append(text[last:match.start(4)])
        pieces.append(new_body)
        last = match.end(4)
    pieces.append(text[last:])
    text = ''.join(pieces)

    end = text.rfind('endmodule')
    if end < 0:
        fail('no endmodule in ' + netlist_path)
    declarations = ''.join('  wire %s;\n' % wire for wire in wires)
    first_instance = INSTANCE.search(text)
    text = text[:first_instance.start()] + declarations + text[first_instance.start():]
    end = text.rfind('endmodule')
    text = text[:end] + ''.join(added) + text[end:]
    open(netlist_path, 'w').write(text)
    print('cover_gates: %d gates for %d enable flip-flops' % (len(sets), len(moved)))


if __name__ == '__main__':
    main()
