#!/usr/bin/env python3
"""Registers of the gated sets whose enable duty on the workload is too high for a gate to pay.

Usage: ungated_sets.py DUTY.tsv GATED.v > UNGATED.tsv

DUTY.tsv is make enable-duty's table of a gated netlist, and GATED.v that netlist. Layout cuts a set into copies of at
most COPY_BITS registers. A copy of n bits pays while its duty stays below 1 - cost / (n saving), with the saving per
idle bit and the cost of a copy per clock edge at its domain's frequency (specification, Release 1.4, Gates). Every
register of a set above its bound is listed with its gate's duty, for the gating step to leave on its enable.
"""
import math
import re
import sys

COPY_BITS = 40
SAVING_UW = {'smp': 3.8, 'sys': 2.65, 'ref': 1.75}
COST_UW = {'smp': 5.0, 'sys': 3.0, 'ref': 2.3}


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    duty_path, netlist_path = sys.argv[1], sys.argv[2]
    duties = {}
    for line in open(duty_path):
        fields = line.rstrip('\n').split('\t')
        if fields[0] == 'item' or len(fields) < 12 or fields[1] != 'clock_gate':
            continue
        domain, bits, duty = fields[2], int(fields[4]), float(fields[11])
        if domain not in SAVING_UW:
            sys.exit('ungated_sets: %s is on an unknown domain %s' % (fields[0], domain))
        copies = math.ceil(bits / COPY_BITS)
        bound = 1 - COST_UW[domain] / (bits / copies * SAVING_UW[domain])
        duties[fields[0]] = (duty, bound)
        sys.stderr.write('%-14s %-3s %4d bits %d copies  duty %.4f  bound %.3f  %s\n'
                         % (fields[0], domain, bits, copies, duty, bound, 'ungated' if duty > bound else 'gated'))
    if not duties:
        sys.exit('ungated_sets: no clock gates in ' + duty_path)

    text = open(netlist_path).read()
    gate_clock = {}
    for master, name, body in re.findall(r'^\s*(sky130_\w+)\s+(\S+)\s*\((.*?)\);', text, re.S | re.M):
        if name in duties:
            pins = dict(re.findall(r'\.(\w+)\(([^()]*)\)', body))
            gate_clock[pins['GCLK'].strip()] = name
    missing = sorted(set(duties) - set(gate_clock.values()))
    if missing:
        sys.exit('ungated_sets: gates of the duty table missing from the netlist: ' + ' '.join(missing[:5]))

    rows = []
    for master, name, body in re.findall(r'^\s*(sky130_\w+)\s+(\S+)\s*\((.*?)\);', text, re.S | re.M):
        pins = dict(re.findall(r'\.(\w+)\(([^()]*)\)', body))
        gate = gate_clock.get(pins.get('CLK', '').strip())
        if gate and 'Q' in pins and duties[gate][0] > duties[gate][1]:
            rows.append((name.lstrip('\\'), gate, duties[gate][0]))
    print('# Registers left on their enables, as a gate copy would cost more than it saves at their duty.')
    print('# Written by scripts/ungated_sets.py (make ungated-sets) from make enable-duty on a netlist that gates every set.')
    for name, gate, duty in sorted(rows):
        print('%s\t%s\t%.4f' % (name, gate, duty))
    sys.stderr.write('ungated_sets: %d registers of %d gates above their bound\n' % (len(rows), len({row[1] for row in rows})))


if __name__ == '__main__':
    main()
