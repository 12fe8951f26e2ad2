#!/usr/bin/env python3
# Reasons and plainness of the hand-off constraints

import argparse
import re
import sys

EXCEPTIONS = {'set_false_path', 'set_multicycle_path', 'set_max_delay', 'set_min_delay'}
HELD = {'set_case_analysis', 'set_disable_timing', 'set_clock_groups'}
OPTIONS = {'-from', '-to', '-through', '-rise_from', '-fall_from', '-rise_to', '-fall_to',
           '-rise_through', '-fall_through', '-group', '-name', '-comment'}
SDC = EXCEPTIONS | HELD | {
    'current_design', 'set_units', 'create_clock', 'create_generated_clock', 'set_clock_latency',
    'set_clock_transition', 'set_clock_uncertainty', 'set_propagated_clock', 'set_clock_sense', 'set_sense',
    'set_ideal_latency', 'set_ideal_network', 'set_ideal_transition', 'set_input_delay', 'set_output_delay',
    'set_driving_cell', 'set_drive', 'set_input_transition', 'set_load', 'set_fanout_load',
    'set_port_fanout_number', 'set_wire_load_model', 'set_wire_load_mode', 'set_operating_conditions',
    'set_logic_zero', 'set_logic_one', 'set_logic_dc', 'set_max_time_borrow', 'set_data_check',
    'set_clock_gating_check', 'set_timing_derate', 'set_max_transition', 'set_max_capacitance',
    'set_min_capacitance', 'set_max_fanout', 'set_max_area', 'set_min_pulse_width', 'set_resistance',
    'group_path', 'set_voltage'}
QUERIES = {'get_ports', 'get_pins', 'get_clocks', 'get_cells', 'get_nets', 'get_lib_cells', 'get_lib_pins',
           'all_inputs', 'all_outputs', 'all_clocks', 'all_registers', 'list'}


# Join continued lines into commands: (first line number, text)
def commands(lines):
    found = []
    start = text = None
    for number, line in enumerate(lines, 1):
        if text is None:
            if not line.strip() or line.lstrip().startswith('#'):
                continue
            start, text = number, ''
        text += line.rstrip('\n')
        if text.endswith('\\'):
            text = text[:-1] + ' '
        else:
            found.append((start, text.strip()))
            text = None
    return found


# Split a command into Tcl words, keeping brackets and braces whole
def words(text):
    found, word, depth = [], '', 0
    for char in text:
        if char in '[{':
            depth += 1
        elif char in ']}':
            depth -= 1
        if char.isspace() and depth == 0:
            if word:
                found.append(word)
            word = ''
        else:
            word += char
    return found + ([word] if word else [])


# Objects named by one word: (type, name or pattern)
def objects(word):
    found = []
    for kind, braced, bare in re.findall(r'get_(\w+)\s+(?:-\S+\s+)*(?:\{([^}]*)\}|([^\s\]]+))', word):
        found += [(kind, name) for name in (braced or bare).split()]
    return found


# Describe an exception by its command, flags, values and objects per option
def describe(text):
    parts = words(text)
    flags, values, roles = set(), [], {}
    index = 1
    while index < len(parts):
        part = parts[index]
        if part in OPTIONS and index + 1 < len(parts):
            roles.setdefault(part, []).extend(objects(parts[index + 1]))
            index += 2
            continue
        if part.startswith('-') and not re.fullmatch(r'-?[\d.]+', part):
            flags.add(part)
        elif part.startswith('['):
            roles.setdefault('objects', []).extend(objects(part))
        else:
            values.append(float(part) if re.fullmatch(r'-?[\d.]+', part) else part)
        index += 1
    return parts[0], frozenset(flags), sorted(values, key=str), roles


def matches(pattern, name):
    return re.fullmatch('.*'.join(re.escape(piece) for piece in pattern.split('*')), name) is not None


# Find the comment block that gives a command's reason, above it in its paragraph
def reason(lines, number):
    found = []
    for line in reversed(lines[:number - 1]):
        text = line.strip()
        if text.startswith('#'):
            found.insert(0, text.lstrip('#').strip())
        elif found or not text:
            break
    return found


# Write a copy of the written constraints with each exception's reason above it
def add_reasons(args):
    sources = []
    for entry in open(args.sources).read().split():
        path, number = entry.rsplit(':', 1)
        lines = open(path).readlines()
        for start, text in commands(lines):
            if start == int(number):
                sources.append((describe(text), reason(lines, start), f'{path}:{number}'))

    lines = open(args.written).readlines()
    output = [f'# Written by flow/handoff.tcl ({args.mode} mode); the reason of each exception was added\n',
              '# by flow/handoff_sdc.py from the comments of the constraints that made it.\n']
    faults = set()
    previous = None
    taken = 0
    for start, text in commands(lines):
        output += lines[taken:start - 1]
        end = start
        while lines[end - 1].rstrip('\n').endswith('\\'):
            end += 1
        command = text.split()[0]
        if command in EXCEPTIONS | HELD:
            name, flags, values, roles = describe(text)
            reasons = []
            elements = [[]]
            for role in sorted(roles):
                elements = [element + [(role, item)] for element in elements for item in roles[role]]
            if not elements:
                faults.add(f'{args.written} line {start}: no objects can be read from {text[:120]}')
            for element in elements:
                covering = [(why, where) for (s_name, s_flags, s_values, s_roles), why, where in sources
                            if (s_name, s_flags, s_values, sorted(s_roles)) == (name, flags, values, sorted(roles))
                            and all(any(kind == s_kind and matches(pattern, item)
                                        for s_kind, pattern in s_roles[role]) for role, (kind, item) in element)]
                if not covering:
                    faults.add(f'{args.written} line {start}: no constraint in this mode makes {text[:120]}')
                for why, where in covering:
                    if not why:
                        faults.add(f'{where} gives no reason for its exception')
                    elif why not in reasons:
                        reasons.append(why)
            if not (command in HELD and previous == (command, reasons)):
                output += [f'# {line}\n' for why in reasons for line in why]
            previous = (command, reasons)
        else:
            previous = None
        output += lines[start - 1:end]
        taken = end
    output += lines[taken:]

    for fault in sorted(faults):
        print(f'sdc: {fault}')
    if faults:
        print(f'sdc: FAIL, {len(faults)} exceptions of {args.written} without a reason')
        return 1
    open(args.out, 'w').writelines(output)
    print(f'sdc: wrote {args.out} with the reason of every exception')
    return 0


# Check that a hand-off SDC is plain SDC and that every exception keeps a reason
def check(args):
    faults = 0
    for path in args.sdc:
        lines = open(path).readlines()
        found = commands(lines)
        count = 0
        previous = None
        for start, text in found:
            command = text.split()[0]
            above = lines[start - 2].strip() if start > 1 else ''
            bare = re.sub(r'\{[^{}]*\}', '{}', text)
            problem = None
            if command not in SDC:
                problem = f'{command} is no SDC command'
            elif '$' in bare:
                problem = 'it uses a Tcl variable'
            elif any(query not in QUERIES for query in re.findall(r'\[\s*([^\s\]]+)', bare)):
                problem = 'it runs a command that is no object query'
            elif command in EXCEPTIONS | HELD:
                count += 1
                commented = above.startswith('#') and above.strip('# ')
                if not commented and not (command in HELD and previous == command):
                    problem = 'it has no reason in a comment above it'
            if problem:
                faults += 1
                if faults <= 20:
                    print(f'sdc: {path} line {start}: {problem}: {text[:100]}')
            previous = command
        print(f'sdc: {path}: {len(found)} commands, {count} exceptions')
    if faults:
        print(f'sdc: FAIL, {faults} faults')
        return 1
    print('sdc: every file is plain SDC with a reason for each exception')
    return 0


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest='step', required=True)
    step = steps.add_parser('reasons', help='add the reasons to the written constraints of one mode')
    step.add_argument('--sources', required=True, help='file:line of each exception that the mode ran')
    step.add_argument('--mode', required=True)
    step.add_argument('written')
    step.add_argument('out')
    step = steps.add_parser('check', help='check hand-off constraints')
    step.add_argument('sdc', nargs='+')
    args = parser.parse_args()
    return add_reasons(args) if args.step == 'reasons' else check(args)


if __name__ == '__main__':
    sys.exit(main())
