#!/usr/bin/env python3
"""Enable duty of the clock gates and access rate of the SRAM ports in the workload run of a netlist.

Usage:
  enable_duty.py probe NETLIST.v CLOCK_GATES.tsv PROBE.sv
  enable_duty.py table NETLIST.v CLOCK_GATES.tsv RUN.log DUTY.tsv
"""
import re
import sys
from collections import Counter, defaultdict

SRAM = 'sky130_sram_1kbyte_1rw1r_32x256_8'
CLOCK_PORTS = {'smp_clk': 'smp', 'sys_clk': 'sys', 'ref_clk': 'ref'}
SOURCE_PINS = {'sdlclkp': ['CLK'], 'dlclkp': ['CLK'], 'mux2': ['A0', 'A1']}
OUTPUT_PINS = ('X', 'Y', 'Q', 'GCLK')


# NETLIST
def read_netlist(path):
    text = open(path).read()
    header = re.search(r'^module\s+(\w+)\s*\(', text, re.M)
    if not header:
        sys.exit('enable_duty: no module in %s' % path)
    cells = []
    for master, name, body in re.findall(r'^\s*(sky130_\w+)\s+(\S+)\s*\((.*?)\);', text, re.S | re.M):
        pins = {pin: net.strip() for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', body)}
        cells.append((master, name.lstrip('\\'), pins))
    return header.group(1), cells


def read_gates(path):
    gates = []
    for line in open(path):
        fields = line.rstrip('\n').split('\t')
        if fields[0].startswith('clock_gate_'):
            if len(fields) != 5:
                sys.exit('enable_duty: unparsed line in %s: %s' % (path, line.strip()))
            gates.append({'gate': fields[0], 'clock': fields[1], 'enable': fields[2], 'registers': int(fields[4])})
    if not gates:
        sys.exit('enable_duty: no gates in %s' % path)
    return gates


def verilog_net(net):
    """An escaped name needs its closing space, also inside a concatenation."""
    return net + ' ' if net.startswith('\\') and ' ' not in net else net


def clock_domains(net, drivers):
    """Clock ports behind a clock net, through buffers, multiplexers and clock gates; the test clock is left out."""
    found = set()
    seen = set()
    pending = [net]
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in CLOCK_PORTS:
            found.add(CLOCK_PORTS[current])
            continue
        if current not in drivers:
            continue
        master, pins = drivers[current]
        kind = next((key for key in SOURCE_PINS if '__' + key in master), None)
        pending.extend(pins[pin] for pin in SOURCE_PINS.get(kind, ['A']) if pin in pins)
    return found


def design(netlist, gates_tsv):
    top, cells = read_netlist(netlist)
    gates = read_gates(gates_tsv)
    drivers = {}
    for master, name, pins in cells:
        for pin in OUTPUT_PINS:
            if pin in pins:
                drivers[pins[pin]] = (master, pins)
    by_name = {name: pins for master, name, pins in cells if '__sdlclkp' in master}
    behind = defaultdict(list)
    gated_nets = {}
    for gate in gates:
        if gate['gate'] not in by_name:
            sys.exit('enable_duty: %s is not in %s' % (gate['gate'], netlist))
        pins = by_name[gate['gate']]
        if pins['CLK'] != gate['clock'] or pins['GATE'] != gate['enable']:
            sys.exit('enable_duty: %s in %s does not match %s' % (gate['gate'], gates_tsv, netlist))
        gate['gated'] = pins['GCLK']
        gated_nets[pins['GCLK']] = gate['gate']
    for master, name, pins in cells:
        if pins.get('CLK') in gated_nets and 'Q' in pins:
            behind[gated_nets[pins['CLK']]].append(name)
    for gate in gates:
        names = behind[gate['gate']]
        if len(names) != gate['registers']:
            sys.exit('enable_duty: %s drives %d registers, %s lists %d' % (gate['gate'], len(names), gates_tsv,
                                                                           gate['registers']))
        gate['module'], gate['bits'] = register_groups(names)
        domains = clock_domains(gate['clock'], drivers)
        if len(domains) != 1:
            sys.exit('enable_duty: %s clock %s reaches %s' % (gate['gate'], gate['clock'], sorted(domains) or 'no clock port'))
        gate['domain'] = domains.pop()
    macros = [(name, pins) for master, name, pins in cells if master == SRAM]
    if not macros:
        sys.exit('enable_duty: no %s in %s' % (SRAM, netlist))
    for name, pins in macros:
        domains = clock_domains(pins['clk0'], drivers) | clock_domains(pins['clk1'], drivers)
        pins['domain'] = '+'.join(sorted(domains)) or 'none'

    # every register, gated or not, by domain
    registers = Counter()
    domain_of = {}
    for master, name, pins in cells:
        if 'CLK' in pins and ('Q' in pins or 'Q_N' in pins) and '__dl' not in master:
            net = pins['CLK']
            if net not in domain_of:
                domain_of[net] = '+'.join(sorted(clock_domains(net, drivers))) or 'none'
            registers[domain_of[net]] += 1
    return top, gates, macros, registers


def register_groups(names):
    """Instance path shared by the registers, and their RTL names without bit indices."""
    paths = [name.split('$')[0].split('.') for name in names]
    common = paths[0][:-1]
    for path in paths[1:]:
        while path[:len(common)] != common:
            common = common[:-1]
    groups = Counter()
    for path in paths:
        rest = '.'.join(path[len(common):])
        groups[re.sub(r'\[\d+\]$', '', rest)] += 1
    listed = ', '.join(sorted(groups, key=natural))
    if len(groups) > 4:
        listed = '%s .. %s (%d names)' % (min(groups, key=natural), max(groups, key=natural), len(groups))
    return '.'.join(common) or '(top)', listed


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r'(\d+)', text)]


# PROBE
def write_probe(netlist, gates_tsv, out):
    top, gates, macros, registers = design(netlist, gates_tsv)
    lines = ['module enable_duty_probe (']
    ports = ['  input logic %s' % clock for clock in CLOCK_PORTS]
    ports += ['  input logic [%d:0] %s' % (len(gates) - 1, name) for name in ('gate_clock', 'gate_enable', 'gated_clock')]
    ports += ['  input logic [%d:0] %s' % (len(macros) - 1, name) for name in ('clk0', 'csb0', 'web0', 'clk1', 'csb1')]
    lines += [',\n'.join(ports), ');', '']

    lines.append('  // CLOCK PORTS')
    for clock in CLOCK_PORTS:
        lines += ['  longint %s_rises = 0;' % clock,
                  '  always @(posedge %s) %s_rises++;' % (clock, clock),
                  '  final $display("DUTY clock %s %%0d", %s_rises);' % (clock, clock)]
    lines.append('')

    # The enable is sampled at the gate's clock edge, as the latch closes, and the gated clock edges are counted too.
    lines += ['  // CLOCK GATES',
              '  for (genvar index = 0; index < %d; index++) begin : g_gate' % len(gates),
              '    longint clock_rises = 0;',
              '    longint enabled = 0;',
              '    longint gated_rises = 0;',
              '    always @(posedge gate_clock[index]) begin',
              '      clock_rises++;',
              '      if (gate_enable[index])',
              '        enabled++;',
              '    end',
              '    always @(posedge gated_clock[index]) gated_rises++;',
              '    final $display("DUTY gate %0d %0d %0d %0d", index, clock_rises, enabled, gated_rises);',
              '  end', '']

    # Port 0 and port 1 are sampled as the macro's model samples them, at the rising edge of its own clock.
    lines += ['  // SRAM PORTS',
              '  for (genvar index = 0; index < %d; index++) begin : g_macro' % len(macros),
              '    longint rises_0 = 0;',
              '    longint access_0 = 0;',
              '    longint writes_0 = 0;',
              '    longint rises_1 = 0;',
              '    longint access_1 = 0;',
              '    always @(posedge clk0[index]) begin',
              '      rises_0++;',
              '      if (!csb0[index])',
              '        access_0++;',
              '      if (!csb0[index] && !web0[index])',
              '        writes_0++;',
              '    end',
              '    always @(posedge clk1[index]) begin',
              '      rises_1++;',
              '      if (!csb1[index])',
              '        access_1++;',
              '    end',
              '    final $display("DUTY sram %0d %0d %0d %0d %0d %0d", index, rises_0, access_0, writes_0, rises_1, access_1);',
              '  end', '',
              '  final $display("DUTY end_ns %0.3f", $realtime);', '',
              'endmodule', '']

    def concat(nets):
        return '{' + ', '.join(verilog_net(net) for net in reversed(nets)) + '}'

    connections = ['  .%s(%s)' % (clock, clock) for clock in CLOCK_PORTS]
    connections += ['  .gate_clock(%s)' % concat([gate['clock'] for gate in gates]),
                    '  .gate_enable(%s)' % concat([gate['enable'] for gate in gates]),
                    '  .gated_clock(%s)' % concat([gate['gated'] for gate in gates])]
    for pin in ('clk0', 'csb0', 'web0', 'clk1', 'csb1'):
        connections.append('  .%s(%s)' % (pin, concat([pins[pin] for name, pins in macros])))
    lines += ['bind %s enable_duty_probe u_enable_duty_probe (' % top, ',\n'.join(connections), ');', '']
    with open(out, 'w') as handle:
        handle.write('\n'.join(lines))


# TABLE
def read_counts(log):
    counts = {'clock': {}, 'gate': {}, 'sram': {}}
    end_ns = None
    passed = False
    for line in open(log):
        fields = line.split()
        if line.startswith('BENCH PASS'):
            passed = True
        if line.startswith('BENCH FAIL') or line.startswith('%Error'):
            sys.exit('enable_duty: the workload run failed, see %s' % log)
        if not fields or fields[0] != 'DUTY':
            continue
        if fields[1] == 'end_ns':
            end_ns = float(fields[2])
        elif fields[1] == 'clock':
            counts['clock'][fields[2]] = int(fields[3])
        elif fields[1] in ('gate', 'sram'):
            counts[fields[1]][int(fields[2])] = [int(value) for value in fields[3:]]
        else:
            sys.exit('enable_duty: unparsed line in %s: %s' % (log, line.strip()))
    if not passed or end_ns is None:
        sys.exit('enable_duty: no BENCH PASS or no counts in %s' % log)
    return counts, end_ns


def ratio(part, whole):
    return part / whole if whole else 0.0


def write_table(netlist, gates_tsv, log, out):
    top, gates, macros, registers = design(netlist, gates_tsv)
    counts, end_ns = read_counts(log)
    if sorted(counts['gate']) != list(range(len(gates))) or sorted(counts['sram']) != list(range(len(macros))):
        sys.exit('enable_duty: %s has counts for %d gates and %d SRAMs, the netlist %d and %d' % (
            log, len(counts['gate']), len(counts['sram']), len(gates), len(macros)))

    rows = [['item', 'kind', 'domain', 'module', 'registers', 'register_names', 'clock_net', 'enable_net',
             'clock_rises', 'active_rises', 'writes', 'duty', 'gated_clock_rises']]
    weighted = defaultdict(lambda: [0, 0.0])
    for index, gate in enumerate(gates):
        rises, enabled, gated = counts['gate'][index]
        if enabled != gated:
            print('enable_duty: %s: enable high at %d clock edges, gated clock rose %d times' % (
                gate['gate'], enabled, gated))
        rows.append([gate['gate'], 'clock_gate', gate['domain'], gate['module'], gate['registers'], gate['bits'],
                     gate['clock'], gate['enable'], rises, enabled, '-', '%.4f' % ratio(enabled, rises), gated])
        weighted[gate['domain']][0] += gate['registers']
        weighted[gate['domain']][1] += gate['registers'] * (1.0 - ratio(enabled, rises))
    for index, (name, pins) in enumerate(macros):
        rises_0, access_0, writes_0, rises_1, access_1 = counts['sram'][index]
        rows.append([name, 'sram_port0', pins['domain'], name.rsplit('.', 1)[0], '-', '-', pins['clk0'], pins['csb0'],
                     rises_0, access_0, writes_0, '%.4f' % ratio(access_0, rises_0), '-'])
        rows.append([name, 'sram_port1', pins['domain'], name.rsplit('.', 1)[0], '-', '-', pins['clk1'], pins['csb1'],
                     rises_1, access_1, '-', '%.4f' % ratio(access_1, rises_1), '-'])
    with open(out, 'w') as handle:
        for row in rows:
            handle.write('\t'.join(str(field) for field in row) + '\n')

    # SUMMARY
    print('window: 0 to %.1f ns of the workload run' % end_ns)
    for clock in CLOCK_PORTS:
        print('  %-8s %8d rising edges' % (clock, counts['clock'].get(clock, 0)))
    print('registers behind gates, weighted by the share of edges at which they are gated (1 - duty):')
    print('  %-6s %9s %9s %9s %7s' % ('domain', 'all', 'behind', 'weighted', 'share'))
    for domain in sorted(set(registers) | set(weighted), key=lambda name: (name not in CLOCK_PORTS.values(), name)):
        behind, gated = weighted.get(domain, [0, 0.0])
        print('  %-6s %9d %9d %9.1f %7.3f' % (domain, registers[domain], behind, gated, ratio(gated, behind)))
    behind = sum(value[0] for value in weighted.values())
    gated = sum(value[1] for value in weighted.values())
    print('  %-6s %9d %9d %9.1f %7.3f' % ('total', sum(registers.values()), behind, gated, ratio(gated, behind)))
    print('enable_duty: %d gates and %d SRAM ports in %s' % (len(gates), 2 * len(macros), out))


def main():
    if len(sys.argv) == 5 and sys.argv[1] == 'probe':
        write_probe(*sys.argv[2:])
    elif len(sys.argv) == 6 and sys.argv[1] == 'table':
        write_table(*sys.argv[2:])
    else:
        sys.exit(__doc__)


if __name__ == '__main__':
    main()
