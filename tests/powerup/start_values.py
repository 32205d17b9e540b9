#!/usr/bin/env python3
"""Writes a copy of a gate-level netlist whose registers without reset start from chosen values, and their cell models."""
import argparse
import random
import re
import sys

NO_RESET_CELLS = ('dfxtp', 'edfxtp', 'sdfxtp', 'sedfxtp')

CELL_MODELS = '''\
primitive start_flop_low (q, d, clock);
  output q;
  reg q;
  input d, clock;
  initial q = 1'b0;
  table
  // d  clock : q : next
     0  (01)  : ? : 0 ;
     1  (01)  : ? : 1 ;
     0  (0x)  : 0 : 0 ;
     1  (0x)  : 1 : 1 ;
     0  (x1)  : 0 : 0 ;
     1  (x1)  : 1 : 1 ;
     ?  (?0)  : ? : - ;
     ?  (1x)  : ? : - ;
     *  ?     : ? : - ;
  endtable
endprimitive

primitive start_flop_high (q, d, clock);
  output q;
  reg q;
  input d, clock;
  initial q = 1'b1;
  table
  // d  clock : q : next
     0  (01)  : ? : 0 ;
     1  (01)  : ? : 1 ;
     0  (0x)  : 0 : 0 ;
     1  (0x)  : 1 : 1 ;
     0  (x1)  : 0 : 0 ;
     1  (x1)  : 1 : 1 ;
     ?  (?0)  : ? : - ;
     ?  (1x)  : ? : - ;
     *  ?     : ? : - ;
  endtable
endprimitive

module start_flop #(parameter bit START = 1'b0) (output Q, input CLK, input D);
  if (START) begin : high
    start_flop_high flop (Q, D, CLK);
  end else begin : low
    start_flop_low flop (Q, D, CLK);
  end
endmodule

module start_dfxtp #(parameter bit START = 1'b0) (output Q, input CLK, input D);
  start_flop #(.START(START)) state (.Q(Q), .CLK(CLK), .D(D));
endmodule

module start_edfxtp #(parameter bit START = 1'b0) (output Q, input CLK, input D, input DE);
  start_flop #(.START(START)) state (.Q(Q), .CLK(CLK), .D(DE ? D : Q));
endmodule

module start_sdfxtp #(parameter bit START = 1'b0) (output Q, input CLK, input D, input SCD, input SCE);
  start_flop #(.START(START)) state (.Q(Q), .CLK(CLK), .D(SCE ? SCD : D));
endmodule

module start_sedfxtp #(parameter bit START = 1'b0) (output Q, input CLK, input D, input DE, input SCD, input SCE);
  start_flop #(.START(START)) state (.Q(Q), .CLK(CLK), .D(SCE ? SCD : DE ? D : Q));
endmodule
'''

INSTANCE = re.compile(r'^(\s*)sky130_fd_sc_hd__(\w+?)_(\d+)(\s+)(\S+)(\s.*)?$')
BIT = re.compile(r'^(.*)\[(\d+)\]$')


def register_bit(instance):
    name = instance.lstrip('\\').split('$')[0]
    match = BIT.match(name)
    if match:
        return match.group(1), int(match.group(2))
    return name, 0


def read_case(path):
    default = None
    values = {}
    broken = {}
    with open(path) as case:
        for number, line in enumerate(case, 1):
            words = line.split('#')[0].split()
            if not words:
                continue
            target = values
            if words[0] == 'broken':
                target = broken
                words = words[1:]
            if words[0] == 'default' and len(words) == 2 and target is values:
                default = words[1]
            elif len(words) == 2:
                target[words[0]] = int(words[1], 0)
            else:
                sys.exit(f'{path}:{number}: expected "REGISTER VALUE" or "default 0|1|random"')
    if default not in ('0', '1', 'random'):
        sys.exit(f'{path}: no default line')
    return default, values, broken


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--case', required=True)
    parser.add_argument('--seed', type=int)
    parser.add_argument('--broken', action='store_true',
                        help='the reset of every FIFO handshake counting flag sets it instead')
    parser.add_argument('--out', required=True, help='netlist copy')
    parser.add_argument('--models', required=True, help='cell models of the copy')
    parser.add_argument('--table', required=True, help='start value of every register bit, as applied')
    options = parser.parse_args()

    default, values, broken = read_case(options.case)
    if options.broken:
        values.update(broken)
    if default == 'random' and options.seed is None:
        sys.exit('start_values: a random default needs --seed')

    def start_value(register, bit):
        if register in values:
            return (values[register] >> bit) & 1
        if default == 'random':
            return random.Random(f'{options.seed}:{register}[{bit}]').getrandbits(1)
        return int(default)

    used = {name: 0 for name in values}
    counted = 0
    changed = 0
    table = []
    inside_counting = False
    with open(options.netlist) as source, open(options.out, 'w') as copy:
        for line in source:
            match = INSTANCE.match(line)
            if match:
                indent, cell, drive, space, instance, rest = match.groups()
                rest = rest or ''
                if cell in NO_RESET_CELLS:
                    register, bit = register_bit(instance)
                    value = start_value(register, bit)
                    if register in used:
                        used[register] += 1
                    table.append(f'{instance.lstrip(chr(92))} {value}')
                    line = f'{indent}start_{cell} #(.START(1\'b{value})){space}{instance}{rest}\n'
                    counted += 1
                elif options.broken and cell in ('dfrtp', 'sdfrtp') and '_handshake.counting$' in instance:
                    line = f'{indent}sky130_fd_sc_hd__{cell[:-3]}stp_{drive}{space}{instance}{rest}\n'
                    inside_counting = True
                    changed += 1
            if inside_counting:
                line = line.replace('.RESET_B(', '.SET_B(')
                if ');' in line:
                    inside_counting = False
            copy.write(line)

    with open(options.models, 'w') as models:
        models.write(CELL_MODELS)
    with open(options.table, 'w') as listing:
        listing.write('\n'.join(table) + '\n')

    # A table entry that names no register would leave the case untested.
    missing = [name for name, hits in used.items() if hits == 0]
    if missing:
        sys.exit('start_values: no register without reset named ' + ', '.join(missing))
    if options.broken and changed != 4:
        sys.exit(f'start_values: {changed} counting flags changed, expected 4')
    print(f'start_values: {counted} registers without reset, default {default}'
          + (f' seed {options.seed}' if default == 'random' else '')
          + f', {len(values)} from the table' + (', counting set by reset' if options.broken else ''))


if __name__ == '__main__':
    main()
