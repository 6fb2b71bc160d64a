#!/usr/bin/env python3

import argparse
import bisect
import re
import sys


class Refused(Exception):
    pass


# LIBERTY READER
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


def tokens(text):
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                line = text.count('\n', 0, position) + 1
                raise Refused(f'unreadable Liberty text at line {line}')
            return
        position = match.end()
        _, string, punct, _, word = match.groups()
        if string is not None:
            yield ('word', string[1:-1])
        elif punct is not None:
            yield ('punct', punct)
        elif word is not None:
            yield ('word', word)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_group(stream, group):
    while True:
        kind, value = next(stream, ('end', None))
        if kind == 'end':
            raise Refused(f'Liberty group {group.kind} ends early')
        if (kind, value) == ('punct', '}'):
            return group
        if kind != 'word':
            raise Refused(f'unexpected {value!r} in Liberty group {group.kind}')
        name = value
        kind, value = next(stream, ('end', None))
        if (kind, value) == ('punct', ':'):
            words = []
            for kind, value in stream:
                if (kind, value) == ('punct', ';'):
                    break
                words.append(value)
            group.attributes[name] = ' '.join(words)
        elif (kind, value) == ('punct', '('):
            args = []
            for kind, value in stream:
                if (kind, value) == ('punct', ')'):
                    break
                if kind == 'word':
                    args.append(value)
            kind, value = next(stream, ('end', None))
            if (kind, value) == ('punct', '{'):
                group.groups.append(parse_group(stream, Group(name, args)))
            elif (kind, value) == ('punct', ';'):
                group.complex.setdefault(name, []).append(args)
            else:
                raise Refused(f'Liberty statement {name} has no semicolon')
        else:
            raise Refused(f'unreadable Liberty statement {name}')


def read_liberty(path):
    with open(path) as source:
        text = source.read()
    stream = tokens(text)
    kind, value = next(stream, ('end', None))
    if value != 'library':
        raise Refused(f'{path} holds no library')
    if next(stream, None) != ('punct', '('):
        raise Refused(f'{path}: unreadable library line')
    name = next(stream)[1]
    next(stream)
    if next(stream, None) != ('punct', '{'):
        raise Refused(f'{path}: unreadable library line')
    return parse_group(stream, Group('library', [name]))


def numbers(text):
    try:
        return [float(word) for word in text.replace(',', ' ').split()]
    except ValueError:
        raise Refused(f'unreadable numbers {text!r}')


# TABLES
class Table:
    def __init__(self, group, templates):
        name = group.args[0] if group.args else ''
        self.variables = []
        self.indices = []
        if name != 'scalar':
            if name not in templates:
                raise Refused(f'table template {name!r} is not defined')
            template = templates[name]
            for number in (1, 2, 3):
                variable = template.attributes.get(f'variable_{number}')
                if variable is None:
                    break
                own = group.complex.get(f'index_{number}') or template.complex.get(f'index_{number}')
                if not own:
                    raise Refused(f'table template {name!r} has no index_{number}')
                self.variables.append(variable)
                self.indices.append(numbers(' '.join(own[0])))
        rows = group.complex.get('values')
        if not rows:
            raise Refused(f'table of template {name!r} has no values')
        self.values = [numbers(row) for row in rows[0]]
        shape = [len(index) for index in self.indices]
        if len(shape) > 2:
            raise Refused(f'table of template {name!r} has {len(shape)} dimensions')
        if not shape:
            ok = len(self.values) == 1 and len(self.values[0]) == 1
        elif len(shape) == 1:
            ok = len(self.values) == 1 and len(self.values[0]) == shape[0]
        else:
            ok = len(self.values) == shape[0] and all(len(row) == shape[1] for row in self.values)
        if not ok:
            raise Refused(f'table of template {name!r} does not match its index')

    def at(self, point):
        for variable in self.variables:
            if variable not in point:
                raise Refused(f'no operating point for table variable {variable}')
        if not self.variables:
            return self.values[0][0]
        if len(self.variables) == 1:
            return interpolate(self.indices[0], self.values[0], point[self.variables[0]])
        column = [interpolate(self.indices[1], row, point[self.variables[1]]) for row in self.values]
        return interpolate(self.indices[0], column, point[self.variables[0]])


def interpolate(index, values, x):
    # Linear between the two nearest points and beyond the ends, as the timer does.
    if len(index) == 1:
        return values[0]
    at = min(max(bisect.bisect_right(index, x) - 1, 0), len(index) - 2)
    x0, x1 = index[at], index[at + 1]
    return values[at] + (values[at + 1] - values[at]) * (x - x0) / (x1 - x0)


# MODEL FIGURES
CONSTRAINTS = {'setup_rising': 'setup', 'hold_rising': 'hold'}
EDGES = {'rise': ('rise_constraint', 'cell_rise'), 'fall': ('fall_constraint', 'cell_fall')}


def model_pins(library, cell_name):
    templates = {group.args[0]: group for group in library.children('lu_table_template')}
    cells = [cell for cell in library.children('cell') if cell.args == [cell_name]]
    if len(cells) != 1:
        raise Refused(f'the library holds {len(cells)} cells named {cell_name}')
    pins = {}
    for group in cells[0].groups:
        if group.kind == 'pin':
            pins[group.args[0]] = group
        elif group.kind == 'bus':
            for pin in group.children('pin'):
                pins[pin.args[0]] = pin
    return pins, templates


def model_figures(pin, templates, point, derate):
    """{(kind, edge): value} of one pin, at the operating point of the flat run."""
    figures = {}
    for timing in pin.children('timing'):
        related = timing.attributes.get('related_pin')
        kind = timing.attributes.get('timing_type')
        if related != 'clk':
            raise Refused(f'pin {pin.args[0]}: timing group related to {related}')
        if kind in CONSTRAINTS:
            names = {edge: tables[0] for edge, tables in EDGES.items()}
            label = CONSTRAINTS[kind]
            scale = 1.0
        elif kind == 'rising_edge':
            names = {edge: tables[1] for edge, tables in EDGES.items()}
            # The model's early arcs carry an sdf_cond. Its arcs carry no OCV derate, which the timer
            # applies to a cell arc at the top, as it does here.
            early = 'sdf_cond' in timing.attributes
            label = 'output_min' if early else 'output_max'
            scale = derate['early' if early else 'late']
        else:
            raise Refused(f'pin {pin.args[0]}: timing type {kind} is not compared')
        for edge, name in names.items():
            groups = timing.children(name)
            if len(groups) != 1:
                raise Refused(f'pin {pin.args[0]}: {kind} has {len(groups)} {name} tables')
            key = (label, edge)
            if key in figures:
                raise Refused(f'pin {pin.args[0]}: two {label} {edge} arcs')
            figures[key] = Table(groups[0], templates).at(point) * scale
    return figures


# FLAT FIGURES
def read_ports(path):
    flat = {}
    constants = {}
    loads = {}
    done = False
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == 'handoff:':
                if words[1:] == ['ports', 'done']:
                    done = True
                elif 'FAIL' in words:
                    raise Refused(f'flat run failed: {line.strip()}')
                continue
            if words[0] != 'port:':
                raise Refused(f'unread line in {path}: {line.strip()}')
            if len(words) == 4 and words[2] == 'constant':
                constants[words[1]] = words[3]
            elif len(words) == 4 and words[2] == 'load':
                loads[words[1]] = float(words[3])
            elif len(words) == 5 and words[2] in ('setup', 'hold', 'output_max', 'output_min') and words[3] in EDGES:
                value = None if words[4] == 'none' else float(words[4])
                flat.setdefault(words[1], {})[(words[2], words[3])] = value
            else:
                raise Refused(f'unread line in {path}: {line.strip()}')
    if not done:
        raise Refused(f'{path} does not end its port list')
    if not flat:
        raise Refused(f'{path} lists no port')
    return flat, constants, loads


# COMPARISON
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--ports', required=True)
    parser.add_argument('--label', required=True)
    parser.add_argument('--late-derate', type=float, required=True)
    parser.add_argument('--early-derate', type=float, required=True)
    parser.add_argument('--percent', type=float, required=True)
    parser.add_argument('--floor', type=float, required=True)
    parser.add_argument('--residual', type=float, required=True)
    parser.add_argument('--show', type=int, default=10)
    options = parser.parse_args()
    label = options.label

    try:
        pins, templates = model_pins(read_liberty(options.liberty), 'sce_top')
        flat, constants, loads = read_ports(options.ports)
        derate = {'late': options.late_derate, 'early': options.early_derate}

        faults = []
        if 'clk' not in pins:
            faults.append('the model has no clk pin')
        model_ports = set(pins) - {'clk'}
        flat_ports = set(flat) | set(constants)
        for port in sorted(model_ports - flat_ports):
            faults.append(f'{port}: in the model, not in the flat run')
        for port in sorted(flat_ports - model_ports):
            faults.append(f'{port}: in the flat run, not in the model')

        compared = 0
        worst = (0.0, '')
        rows = []
        for port in sorted(model_ports & flat_ports):
            pin = pins[port]
            direction = pin.attributes.get('direction')
            load = loads.get(port, 0.0)
            if direction == 'output':
                if port not in loads:
                    faults.append(f'{port}: the flat run gives no load')
                    continue
                load += float(pin.attributes.get('capacitance', 'nan'))
            point = {'related_pin_transition': 0.0, 'constrained_pin_transition': 0.0,
                     'input_net_transition': 0.0, 'total_output_net_capacitance': load}
            model = model_figures(pin, templates, point, derate)
            if port in constants:
                if model:
                    faults.append(f'{port}: held at {constants[port]} by the mode, but the model times it')
                continue
            expected = {'input': ('setup', 'hold'), 'output': ('output_max', 'output_min')}.get(direction)
            if expected is None:
                faults.append(f'{port}: direction {direction}')
                continue
            for kind in expected:
                for edge in EDGES:
                    key = (kind, edge)
                    flat_value = flat[port].get(key)
                    model_value = model.get(key)
                    if flat_value is None or model_value is None:
                        side = 'flat run' if flat_value is None else 'model'
                        faults.append(f'{port} {kind} {edge}: no figure in the {side}')
                        continue
                    difference = model_value - flat_value
                    allowed = max(options.percent / 100 * abs(flat_value), options.floor) + options.residual
                    compared += 1
                    rows.append((abs(difference) - allowed, port, kind, edge, flat_value, model_value))
                    if abs(difference) > abs(worst[0]):
                        worst = (difference, f'{port} {kind} {edge}')
                    if abs(difference) > allowed:
                        faults.append(f'{port} {kind} {edge}: model {model_value:.2f} flat {flat_value:.2f} ps, '
                                      f'{difference:+.2f} beyond {allowed:.2f}')
            extra = set(model) - {(kind, edge) for kind in expected for edge in EDGES}
            for kind, edge in sorted(extra):
                faults.append(f'{port} {kind} {edge}: in the model of an {direction}')
    except (Refused, OSError, StopIteration) as error:
        print(f'handoff compare: {label} FAIL {error}')
        return 1

    for margin, port, kind, edge, flat_value, model_value in sorted(rows, reverse=True)[:options.show]:
        print(f'handoff compare: {label} {port} {kind} {edge} flat {flat_value:.2f} model {model_value:.2f} '
              f'difference {model_value - flat_value:+.2f} ps')
    print(f'handoff compare: {label} ports {len(model_ports & flat_ports)} constant {len(constants)} '
          f'figures {compared} worst {worst[0]:+.2f} ps at {worst[1]}')
    for fault in faults[:40]:
        print(f'handoff compare: {label} fault {fault}')
    if faults or not compared:
        print(f'handoff compare: {label} FAIL {len(faults)} faults')
        return 1
    print(f'handoff compare: {label} PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
