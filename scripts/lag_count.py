#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import subprocess
import sys

FIGURE = re.compile(r'^FIGURE lag_accumulators\b(.*)$')


def fail(message):
    print('lag-count: FAIL, ' + message)
    sys.exit(1)


# BENCH FIGURE
# A folder stands for the bench output of one run set, in which the workload run's log is the one that prints it.
def workload_log(path):
    if os.path.isfile(path):
        return path
    if not os.path.isdir(path):
        fail('no bench output at %s' % path)
    logs = sorted(name for name in glob.glob(os.path.join(path, '*workload*.log')) if os.path.isfile(name))
    if len(logs) != 1:
        fail('%d workload run logs in %s, expected exactly one' % (len(logs), path))
    return logs[0]


def bench_figure(path):
    log = workload_log(path)
    values = []
    with open(log, errors='replace') as text:
        for line in text:
            match = FIGURE.match(line)
            if match:
                values.append(match.group(1).strip())
    if not values:
        fail('%s prints no lag_accumulators figure' % log)
    if len(set(values)) != 1:
        fail('%s prints lag_accumulators as %s' % (log, ', '.join(values)))
    if not values[0].isdigit():
        fail('%s prints lag_accumulators as %r, not a count' % (log, values[0]))
    return int(values[0]), log


# ELABORATION
# The front end prints the elaborated syntax tree on its standard output, with every parameter's final value.
def elaborate(arguments):
    os.makedirs(arguments.work, exist_ok=True)
    tree_path = os.path.join(arguments.work, 'elaborated.json')
    log_path = os.path.join(arguments.work, 'elaborate.log')
    for path in arguments.liberty + arguments.files:
        if not os.path.isfile(path):
            fail('%s is missing' % path)
    commands = ['read_liberty -lib %s' % path for path in arguments.liberty]
    commands.append('read_slang --threads %d --ignore-assertions --dump-ast --ast-compilation-only --top %s %s'
                    % (arguments.threads, arguments.top, ' '.join(arguments.files)))
    try:
        with open(tree_path, 'w') as tree, open(log_path + '.err', 'w') as errors:
            status = subprocess.run(['yosys', '-q', '-l', log_path, '-p', '; '.join(commands)],
                                    stdout=tree, stderr=errors).returncode
    except OSError as error:
        fail('the front end could not start: %s' % error)
    if status != 0:
        shown = log_path if os.path.isfile(log_path) else log_path + '.err'
        with open(shown, errors='replace') as log:
            print(''.join(log.readlines()[-10:]), end='')
        fail('the RTL did not elaborate (exit %d), see %s' % (status, log_path))
    try:
        with open(tree_path) as tree:
            return json.load(tree)
    except ValueError as error:
        fail('the elaborated tree in %s is not readable: %s' % (tree_path, error))


# Instances by definition name, with their paths and parameters; bodies that no generate condition selects are left out.
def instances(node, path, found, genvar=None):
    if isinstance(node, list):
        for item in node:
            instances(item, path, found, genvar)
        return
    if not isinstance(node, dict) or node.get('isUninstantiated'):
        return
    kind = node.get('kind')
    members = node.get('members') or []
    if kind == 'Instance':
        body = node.get('body') or {}
        if body.get('isUninstantiated'):
            return
        path = path + [node.get('name', '')]
        parameters = {member.get('name'): member.get('value') for member in body.get('members', [])
                      if isinstance(member, dict) and member.get('kind') == 'Parameter'}
        found.append((body.get('name'), '.'.join(path), parameters))
        instances(body.get('members', []), path, found)
        return
    if kind == 'GenerateBlockArray':
        genvar = next((member.get('name') for member in members
                       if isinstance(member, dict) and member.get('kind') == 'Genvar'), None)
        instances(members, path + [node.get('name', '')], found, genvar)
        return
    if kind == 'GenerateBlock':
        if node.get('branchKind') == 'LoopIteration' and path:
            index = next((member.get('value') for member in members if isinstance(member, dict)
                          and member.get('kind') == 'Parameter' and member.get('name') == genvar),
                         node.get('constructIndex'))
            path = path[:-1] + ['%s[%s]' % (path[-1], index)]
        elif node.get('name'):
            path = path + [node['name']]
    for key in ('members', 'body'):
        if key in node:
            instances(node[key], path, found)


def parameter_value(text, where):
    match = re.fullmatch(r"(?:\d*'s?d)?(\d+)", str(text).strip())
    if not match:
        fail('LAGS of %s reads as %r, not a count' % (where, text))
    return int(match.group(1))


def main():
    parser = argparse.ArgumentParser(description='The lag accumulator count of the elaborated RTL against the bench.')
    parser.add_argument('--bench', required=True, help='workload run log, or the folder of the bench run logs')
    parser.add_argument('--liberty', action='append', default=[], help='cells and macros that the RTL instantiates')
    parser.add_argument('--top', default='ptu')
    parser.add_argument('--module', default='channel_estimator')
    parser.add_argument('--work', required=True, help='folder for the elaborated tree and its log')
    parser.add_argument('--threads', type=int, default=1)
    parser.add_argument('files', nargs='+')
    arguments = parser.parse_args()

    figure, log = bench_figure(arguments.bench)

    found = []
    instances(elaborate(arguments), [], found)
    estimators = [item for item in found if item[0] == arguments.module]
    if len(estimators) != 1:
        fail('%d instances of %s in the elaborated %s, expected one' % (len(estimators), arguments.module, arguments.top))
    _, estimator_path, parameters = estimators[0]
    if 'LAGS' not in parameters:
        fail('%s has no parameter LAGS' % estimator_path)
    lags = parameter_value(parameters['LAGS'], estimator_path)

    # Every LAGS below the estimator must agree with its own, since the window correlator sizes its batches by it.
    below = [(path, parameter_value(values['LAGS'], path)) for _, path, values in found
             if path.startswith(estimator_path + '.') and 'LAGS' in values]
    print('lag-count: %s (%s) has LAGS %d' % (estimator_path, arguments.module, lags))
    for path, value in below:
        print('lag-count: %s has LAGS %d' % (path, value))
    print('lag-count: the bench prints lag_accumulators %d in %s' % (figure, log))
    inner = [path for path, value in below if value != lags]
    if inner:
        fail('LAGS of %s differs from the estimator\'s %d' % (', '.join(inner), lags))
    if figure != lags:
        fail('the bench prints lag_accumulators %d, but the RTL has LAGS %d' % (figure, lags))
    print('lag-count: pass, %d lag accumulators' % lags)


if __name__ == '__main__':
    main()
