#!/usr/bin/env python3
"""List the clock gates of a netlist: one line per gate with its clock net, enable net, test enable net and the
number of registers whose clock pin it drives, then a total line. Fails on a netlist without gates or on a gate
output that reaches anything but a register's clock pin.

Usage: clock_gate_list.py NETLIST.v > clock_gates.tsv
"""
import re
import sys

GATE = re.compile(r'sky130_fd_sc_hd__sdlclkp_\d$')


def instances(text):
    for master, name, body in re.findall(r'^\s*(sky130_\w+)\s+(\S+)\s*\((.*?)\);', text, re.S | re.M):
        pins = {pin: net.strip() for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', body)}
        yield master, name, pins


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    text = open(sys.argv[1]).read()
    cells = list(instances(text))
    gates = {pins['GCLK']: (name, pins) for master, name, pins in cells
             if GATE.match(master) and name.startswith('clock_gate_')}
    if not gates:
        sys.exit('clock_gate_list: no clock_gate_* in ' + sys.argv[1])
    loads = {net: 0 for net in gates}
    for master, name, pins in cells:
        for pin, net in pins.items():
            if net in loads and not (name == gates[net][0] and pin == 'GCLK'):
                if pin != 'CLK' or 'Q' not in pins:
                    sys.exit('clock_gate_list: %s drives %s/%s, not a register clock' % (gates[net][0], name, pin))
                loads[net] += 1
    print('gate\tclock\tenable\ttest_enable\tregisters')
    total = 0
    for net, (name, pins) in sorted(gates.items(), key=lambda item: int(re.sub(r'\D', '', item[1][0]) or 0)):
        if loads[net] == 0:
            sys.exit('clock_gate_list: %s drives no register' % name)
        print('\t'.join([name, pins['CLK'], pins['GATE'], pins['SCE'], str(loads[net])]))
        total += loads[net]
    print('total\t-\t-\t-\t%d registers behind %d gates' % (total, len(gates)))


if __name__ == '__main__':
    main()
