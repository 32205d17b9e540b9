#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys
import tomllib
from collections import defaultdict

CLASSES = ['SRAM', 'flip-flop', 'clock gate', 'clock tree', 'repeater', 'spare', 'other logic']
COLUMNS = ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']
STOP_GATE = 'u_clock_control.u_stop_gate.u_cell'
TOLERANCE_MW = 0.01


class InputError(Exception):
    pass


# LIBERTY
GROUP = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')
MUX = re.compile(r'^\(?(!?\w+)&(!?\w+)\)?\|\(?(!?\w+)&(!?\w+)\)?$')


def read_liberty(paths):
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            raise InputError('no Liberty file %s' % path)
        stack = []
        with open(path) as handle:
            for line in handle:
                line = re.sub(r'/\*.*?\*/', '', line)
                group = GROUP.match(line)
                if group:
                    kind, name = group.group(1), group.group(2).strip().strip('"')
                    record = None
                    if kind == 'cell':
                        record = cells[name] = {'pins': {}, 'sequential': False, 'gate': False, 'memory': False}
                    elif stack and stack[-1][0] == 'cell':
                        cell = stack[-1][1]
                        if kind in ('pin', 'bus'):
                            record = cell['pins'].setdefault(re.sub(r'\[.*', '', name), {})
                        elif kind in ('ff', 'latch', 'ff_bank', 'latch_bank', 'statetable'):
                            cell['sequential'] = True
                        elif kind == 'memory':
                            cell['memory'] = True
                    elif stack and stack[-1][0] == 'bus' and kind == 'pin':
                        record = stack[-1][1]
                    stack.append((kind, record))
                else:
                    attribute = ATTRIBUTE.match(line)
                    if attribute and stack and stack[-1][1] is not None:
                        key, value = attribute.groups()
                        if stack[-1][0] == 'cell':
                            if key == 'clock_gating_integrated_cell':
                                stack[-1][1]['gate'] = True
                        elif key in ('direction', 'clock', 'function'):
                            stack[-1][1][key] = value.strip()
                stack += [(None, None)] * (line.count('{') - (1 if group else 0))
                for _ in range(line.count('}')):
                    if not stack:
                        raise InputError('%s: unbalanced braces' % path)
                    stack.pop()
    for cell in cells.values():
        cell['kind'] = cell_kind(cell)
    return cells


def cell_kind(cell):
    pins = cell['pins']
    inputs = [pin for pin, data in pins.items() if data.get('direction') == 'input']
    outputs = [pin for pin, data in pins.items() if data.get('direction') == 'output']
    clocked = [pin for pin in inputs if pins[pin].get('clock') == 'true']
    cell['inputs'], cell['clocks'] = inputs, clocked
    if not pins:
        return 'physical'
    if cell['gate']:
        return 'gate'
    if cell['sequential'] and clocked and set(outputs) & {'Q', 'Q_N'}:
        return 'flop'
    if cell['sequential'] or clocked:
        return 'macro'
    if len(outputs) != 1:
        return 'logic'
    function = pins[outputs[0]].get('function', '').replace(' ', '')
    while function.startswith('(') and function.endswith(')') and function.count('(') == 1:
        function = function[1:-1]
    if len(inputs) == 1 and function == inputs[0]:
        return 'buffer'
    if len(inputs) == 1 and function in ('!' + inputs[0], inputs[0] + "'"):
        return 'inverter'
    match = MUX.match(function)
    if len(inputs) == 3 and match:
        literals = match.groups()
        selects = [pin for pin in inputs if pin in literals and '!' + pin in literals]
        if len(selects) == 1:
            cell['data'] = [pin for pin in inputs if pin != selects[0]]
            return 'mux'
    return 'logic'


# Cells that the Liberty lacks (fill, taps) count as physical-only when their LEF macro has only supply pins.
def read_lef(paths, library):
    for path in paths:
        if not os.path.isfile(path):
            raise InputError('no LEF file %s' % path)
        macro = pin = None
        signals = {}
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == 'MACRO':
                    macro = words[1]
                    signals[macro] = 0
                elif macro and len(words) >= 2 and words[0] == 'PIN':
                    pin = words[1]
                    signals[macro] += 1
                elif pin and len(words) >= 2 and words[0] == 'USE' and words[1] in ('POWER', 'GROUND'):
                    signals[macro] -= 1
                elif pin and words == ['END', pin]:
                    pin = None
                elif macro and words == ['END', macro]:
                    macro = None
        for macro, count in signals.items():
            if macro not in library and count == 0:
                library[macro] = {'pins': {}, 'kind': 'physical', 'inputs': [], 'clocks': [], 'memory': False}


# NETLISTS
# Both readers give each instance its cell and each instance pin its nets. Backslashes are dropped from names, as
# sign-off drops them in its power table.
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBoOdDhH][\w]+|\d+|\S")


def unescape(name):
    return name.replace('\\', '')


def read_verilog(path):
    with open(path) as handle:
        tokens = TOKEN.findall(handle.read())
    instances = {}
    pins = defaultdict(lambda: defaultdict(list))
    aliases = []
    modules = 0
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise InputError('%s ends inside a statement' % path)
        token = tokens[position]
        position += 1
        if expected is not None and token != expected:
            raise InputError('%s: expected "%s", found "%s" near token %d' % (path, expected, token, position))
        return token

    def peek():
        if position >= len(tokens):
            raise InputError('%s ends inside a statement' % path)
        return tokens[position]

    def expression():
        nonlocal position
        token = take()
        if token == '{':
            nets = []
            while True:
                nets += expression()
                if take() == '}':
                    return nets
        if token in (')', ',', '}'):
            position -= 1
            return []
        if re.match(r"\d+'", token) or token.isdigit():
            return [None]
        name = unescape(token)
        if peek() == '[':
            while True:
                part = take()
                name += part
                if part == ']':
                    break
        return [name]

    while position < len(tokens):
        token = take()
        if token == 'module':
            modules += 1
            while take() != ';':
                pass
        elif token in ('input', 'output', 'inout', 'wire', 'tri', 'supply0', 'supply1'):
            while take() != ';':
                pass
        elif token == 'endmodule':
            continue
        elif token == 'assign':
            left = expression()
            take('=')
            right = expression()
            take(';')
            aliases += [(a, b) for a, b in zip(left, right) if a and b]
        else:
            cell, name = token, unescape(take())
            if name in instances:
                raise InputError('%s: instance %s twice' % (path, name))
            instances[name] = cell
            take('(')
            while peek() != ')':
                take('.')
                pin = take()
                take('(')
                for net in expression():
                    if net:
                        pins[name][pin].append(net)
                take(')')
                if peek() == ',':
                    take()
            take(')')
            take(';')
    if modules != 1:
        raise InputError('%s holds %d modules; a flat netlist was expected' % (path, modules))
    return instances, pins, aliases


def read_def(path):
    instances = {}
    pins = defaultdict(lambda: defaultdict(list))
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ('COMPONENTS', 'NETS') and section is None:
                section = words[0]
                continue
            if words[0] == 'END' and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == 'COMPONENTS' and words[0] == '-':
                name = unescape(words[1])
                if name in instances:
                    raise InputError('%s: component %s twice' % (path, name))
                instances[name] = words[2]
            elif section == 'NETS':
                if words[0] == '-':
                    net = unescape(words[1])
                    words = words[2:]
                if net is None:
                    continue
                for index, word in enumerate(words):
                    if word in ('+', ';'):
                        net = None
                        break
                    if word == '(' and index + 3 < len(words) and words[index + 3] == ')':
                        owner, pin = words[index + 1], words[index + 2]
                        if owner != 'PIN':
                            pins[unescape(owner)][re.sub(r'\[.*', '', unescape(pin))].append(net)
    if not instances:
        raise InputError('%s has no COMPONENTS' % path)
    return instances, pins, []


def read_netlist(path):
    if not os.path.isfile(path):
        raise InputError('no netlist %s' % path)
    if path.endswith('.def'):
        return read_def(path)
    if path.endswith('.v'):
        return read_verilog(path)
    raise InputError('netlist %s is neither .v nor .def' % path)


# POWER TABLE
def read_power(path):
    if not os.path.isfile(path):
        raise InputError('no power table %s' % path)
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip('\n').split('\t')
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise InputError('%s lacks column %s' % (path, ', '.join(missing)))
        index = [header.index(column) for column in COLUMNS]
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != len(header):
                raise InputError('%s line %d: %d fields, the header has %d' % (path, number, len(fields), len(header)))
            name, cell = fields[index[0]], fields[index[1]]
            try:
                watts = [float(fields[column]) for column in index[2:]]
            except ValueError:
                raise InputError('%s line %d: a power column is not a number' % (path, number))
            if not all(math.isfinite(value) for value in watts):
                raise InputError('%s line %d: a power column is not finite' % (path, number))
            if not math.isclose(sum(watts[:3]), watts[3], rel_tol=1e-6, abs_tol=1e-15):
                raise InputError('%s line %d: total_w is not the sum of the other three' % (path, number))
            if name in rows:
                raise InputError('%s line %d: instance %s twice' % (path, number, name))
            rows[name] = (cell, watts)
    if not rows:
        raise InputError('%s has no instances' % path)
    return rows


# CLOCK NETWORK
# The network is traced back from every clock pin of a flip-flop, clock gate or macro, spare flip-flops included
# because they sit on clock leaves. It passes buffers, inverters and the data inputs of multiplexers. It stops at a
# gate, a flip-flop or any other cell.
def clock_network(instances, pins, aliases, library):
    drivers = defaultdict(list)
    for name, cell in instances.items():
        for pin, nets in pins[name].items():
            if library[cell]['pins'].get(pin, {}).get('direction') == 'output':
                for net in nets:
                    drivers[net].append(name)
    joined = defaultdict(set)
    for left, right in aliases:
        joined[left].add(right)
        joined[right].add(left)

    pending = []
    for name, cell in instances.items():
        if library[cell]['kind'] in ('flop', 'gate', 'macro'):
            for pin in library[cell]['clocks']:
                pending += pins[name].get(pin, [])
    seen = set()
    network = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        pending += joined[net]
        for name in drivers[net]:
            cell = library[instances[name]]
            if name in network or cell['kind'] not in ('buffer', 'inverter', 'mux'):
                continue
            network.add(name)
            for pin in cell.get('data', cell['inputs']):
                pending += pins[name].get(pin, [])
    return network


def classify(instances, network, library, macros):
    classes = {}
    for name, cell in instances.items():
        kind = library[cell]['kind']
        if cell in macros:
            classes[name] = 'SRAM'
        elif name.startswith('spare_'):
            classes[name] = 'spare'
        elif kind == 'gate':
            classes[name] = 'clock gate'
        elif kind == 'flop':
            classes[name] = 'flip-flop'
        elif name in network:
            classes[name] = 'clock tree'
        elif kind in ('buffer', 'inverter'):
            classes[name] = 'repeater'
        else:
            classes[name] = 'other logic'
    uncharged = sorted({cell for cell in instances.values() if library[cell]['memory'] and cell not in macros})
    if uncharged:
        raise InputError('the limits set no macro_mw for the memory %s' % uncharged[0])
    named_gates = [name for name in instances if name.startswith('clock_gate_') or name == STOP_GATE]
    if STOP_GATE not in instances:
        raise InputError('no stop gate %s in the netlist' % STOP_GATE)
    wrong = [name for name in named_gates if classes[name] != 'clock gate']
    if wrong:
        raise InputError('%d named clock gates are not clock-gating cells, e.g. %s (%s)'
                         % (len(wrong), wrong[0], instances[wrong[0]]))
    return classes


# CHECKS
def compare(rows, instances, library):
    def physical(cell):
        return cell in library and library[cell]['kind'] == 'physical'

    unknown = sorted({cell for cell in instances.values() if cell not in library})
    if unknown:
        raise InputError('no Liberty model for %d cells, e.g. %s' % (len(unknown), unknown[0]))
    only_table = sorted(name for name, (cell, _) in rows.items() if name not in instances and not physical(cell))
    only_netlist = sorted(name for name, cell in instances.items() if name not in rows and not physical(cell))
    differ = sorted(name for name, (cell, _) in rows.items() if name in instances and instances[name] != cell)
    problems = []
    if only_table:
        problems.append('%d instances of the power table are not in the netlist, e.g. %s' % (len(only_table), only_table[0]))
    if only_netlist:
        problems.append('%d instances of the netlist are not in the power table, e.g. %s' % (len(only_netlist), only_netlist[0]))
    if differ:
        problems.append('%d instances have another cell in the netlist, e.g. %s (%s, %s)'
                        % (len(differ), differ[0], rows[differ[0]][0], instances[differ[0]]))
    if problems:
        raise InputError('; '.join(problems))


def signoff_total(arguments):
    if arguments.power_mw is not None:
        return arguments.power_mw
    if not os.path.isfile(arguments.report):
        raise InputError('no sign-off report %s' % arguments.report)
    with open(arguments.report) as handle:
        figures = json.load(handle).get('figures', {})
    if 'power_mw' not in figures:
        raise InputError('%s has no power_mw figure' % arguments.report)
    return float(figures['power_mw'])


# TABLE
def split(arguments):
    with open(arguments.limits, 'rb') as handle:
        power = tomllib.load(handle).get('power', {})
    macros = power.get('macro_mw', {})
    if not macros:
        raise InputError('%s has no [power] macro_mw' % arguments.limits)
    corner = power.get('corner')
    kit = os.path.join(os.environ.get('PDK_ROOT', ''), 'sky130A', 'libs.ref')
    if 'PDK_ROOT' not in os.environ and not (arguments.liberty and arguments.lef):
        raise InputError('PDK_ROOT is not set, so give --liberty and --lef')
    liberty = arguments.liberty
    if not liberty:
        if not corner:
            raise InputError('%s has no [power] corner, so give --liberty' % arguments.limits)
        liberty = [os.path.join(kit, 'sky130_fd_sc_hd', 'lib', 'sky130_fd_sc_hd__%s.lib' % corner)]
        # The kit has typical SRAM models only, which suffice for pins.
        liberty += [os.path.join(kit, 'sky130_sram_macros', 'lib', '%s_TT_1p8V_25C.lib' % cell) for cell in macros]
    lef = arguments.lef or [os.path.join(kit, 'sky130_fd_sc_hd', 'lef', 'sky130_fd_sc_hd.lef')]

    total_mw = signoff_total(arguments)
    rows = read_power(arguments.power)
    library = read_liberty(liberty)
    read_lef(lef, library)
    instances, pins, aliases = read_netlist(arguments.netlist)
    compare(rows, instances, library)
    network = clock_network(instances, pins, aliases, library)
    classes = classify(instances, network, library, macros)

    # A physical-only cell that the netlist lacks counts as other logic.
    sums = {name: [0, 0.0, 0.0, 0.0, 0.0, 0.0] for name in CLASSES}
    physical = [0, 0.0]
    for name, (cell, watts) in rows.items():
        if library.get(cell, {}).get('kind') == 'physical':
            physical[0] += 1
            physical[1] += watts[3] * 1e3
        entry = sums[classes.get(name, 'other logic')]
        entry[0] += 1
        for column, value in zip((1, 2, 3, 5), watts):
            entry[column] += value * 1e3
        if cell in macros:
            entry[4] += macros[cell]
            entry[5] += macros[cell]
    charge = sums['SRAM'][4]
    overall = [sum(sums[name][column] for name in CLASSES) for column in range(6)]
    return sums, overall, charge, physical, total_mw, corner


def print_table(sums, overall, physical, total_mw, corner, tsv):
    heading = ['class', 'cells', 'internal', 'switching', 'leakage', 'charge', 'total', 'share']
    print('Power by class at %s, mW' % (corner or 'the sign-off corner'))
    print('%-12s %7s %10s %10s %10s %10s %10s %7s' % tuple(heading))
    lines = []
    for name in CLASSES + ['total']:
        entry = overall if name == 'total' else sums[name]
        cells, internal, switching, leakage, charge, total = entry
        share = 100.0 * total / overall[5]
        print('%-12s %7d %10.3f %10.3f %10.3f %10.3f %10.3f %6.1f%%'
              % (name, cells, internal, switching, leakage, charge, total, share))
        lines.append('\t'.join([name, str(cells)] + ['%.6f' % value for value in entry[1:]] + ['%.2f' % share]))
    print('%-12s %7s %10s %10s %10s %10s %10.3f' % ('sign-off', '', '', '', '', '', total_mw))
    print('Other logic includes %d physical-only cells (fill, decap, taps) at %.3f mW.' % tuple(physical))
    if tsv:
        with open(tsv, 'w') as handle:
            handle.write('\t'.join(heading[:1] + ['cells'] + [column + '_mw' for column in heading[2:7]] + ['share_pct']) + '\n')
            handle.write('\n'.join(lines) + '\n')


def main():
    parser = argparse.ArgumentParser(description="Sign-off's power split by class of cell, with the SRAM charge of "
                                                 'the limits added to the SRAM class.')
    parser.add_argument('power', help="sign-off's per-instance power table (power/instances.tsv)")
    parser.add_argument('netlist', help='routed netlist of the same layout, flat Verilog (.v) or DEF (.def)')
    total = parser.add_mutually_exclusive_group(required=True)
    total.add_argument('--power-mw', type=float, help="sign-off's total power")
    total.add_argument('--report', help="sign-off's report.json, for its power_mw figure")
    parser.add_argument('--limits', default='signoff/ptu.limits.toml')
    parser.add_argument('--liberty', action='append', help='Liberty files (default: the kit at the corner of the limits)')
    parser.add_argument('--lef', action='append', help='cell LEF files (default: the kit)')
    parser.add_argument('--tsv', help='also write the table here')
    arguments = parser.parse_args()

    try:
        sums, overall, charge, physical, total_mw, corner = split(arguments)
    except (InputError, OSError, tomllib.TOMLDecodeError, json.JSONDecodeError) as error:
        print('power_classes: FAIL %s' % error, file=sys.stderr)
        return 1
    print_table(sums, overall, physical, total_mw, corner, arguments.tsv)

    # The total must close on sign-off's own figure, or a cell or the charge is missing.
    if abs(overall[5] - total_mw) > TOLERANCE_MW:
        print('power_classes: FAIL the classes add up to %.3f mW, sign-off reports %.3f mW (SRAM charge %.3f mW)'
              % (overall[5], total_mw, charge), file=sys.stderr)
        return 1
    print('power_classes: PASS, %.3f mW against %.3f mW from sign-off' % (overall[5], total_mw))
    return 0


if __name__ == '__main__':
    sys.exit(main())
