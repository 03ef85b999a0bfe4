#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib
from collections import defaultdict


class ParseError(Exception):
    pass


# LIBERTY READER
TOKEN = re.compile(r'[ \t\r]*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([A-Za-z0-9_.+\-\[\]!\']+)|([(){}:;,])|(\\\n)|(\n))', re.S)


def tokens(text):
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == '':
                break
            raise ParseError(f'line {line}: cannot read {text[position:position + 30]!r}')
        comment, string, word, mark, _, newline = match.groups()
        line += match.group(0).count('\n')
        position = match.end()
        if comment or match.group(5):
            continue
        if newline:
            yield ('newline', None, line)
        elif string is not None:
            yield ('word', string[1:-1], line)
        elif word is not None:
            yield ('word', word, line)
        elif mark is not None:
            yield ('mark', mark, line)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = defaultdict(list)
        self.groups = []

    def all(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(text):
    stream = [token for token in tokens(text)]
    index = 0

    def peek(skip_newlines=True):
        nonlocal index
        while skip_newlines and index < len(stream) and stream[index][0] == 'newline':
            index += 1
        return stream[index] if index < len(stream) else ('end', None, -1)

    def take(kind=None, value=None):
        nonlocal index
        token = peek()
        if (kind and token[0] != kind) or (value and token[1] != value):
            raise ParseError(f'line {token[2]}: expected {value or kind}, found {token[1]!r}')
        index += 1
        return token

    def body(group):
        while True:
            token = peek()
            if token[0] == 'mark' and token[1] == '}':
                take('mark', '}')
                return
            if token[0] == 'end':
                raise ParseError(f'group {group.kind} is not closed')
            name = take('word')[1]
            if peek()[1] == ':':
                take('mark', ':')
                value = take('word')[1]
                # write_timing_model leaves the semicolon off the cell's area, so a line end also closes an attribute.
                if peek(skip_newlines=False)[1] == ';':
                    take('mark', ';')
                elif peek(skip_newlines=False)[0] != 'newline':
                    raise ParseError(f'line {peek()[2]}: attribute {name} is not closed')
                group.attributes[name] = value
                continue
            take('mark', '(')
            args = []
            while peek()[1] != ')':
                token = take()
                if token[1] != ',':
                    args.append(token[1])
            take('mark', ')')
            if peek()[1] == '{':
                take('mark', '{')
                child = Group(name, args)
                body(child)
                group.groups.append(child)
            else:
                if peek(skip_newlines=False)[1] == ';':
                    take('mark', ';')
                group.complex[name].append(args)

    kind = take('word')[1]
    take('mark', '(')
    args = [take('word')[1]]
    take('mark', ')')
    take('mark', '{')
    library = Group(kind, args)
    body(library)
    if peek()[0] != 'end':
        raise ParseError(f'line {peek()[2]}: text after the library')
    return library


def numbers(text):
    return [float(value) for value in text.replace('\\', ' ').replace(',', ' ').split()]


def table_value(table, load):
    """Value of a one-dimensional load table at the load, or of a scalar; the largest value otherwise."""
    values = [numbers(row) for row in (table.complex['values'] or [[]])[0]]
    flat = [value for row in values for value in row]
    if not flat:
        raise ParseError(f'table {table.kind} has no values')
    index = table.complex['index_1']
    if len(flat) == 1 or not index:
        return max(flat)
    if table.complex['index_2'] or len(values) != 1:
        return max(flat)
    axis = numbers(index[0][0])
    if load <= axis[0]:
        return flat[0]
    for low, high, below, above in zip(axis, axis[1:], flat, flat[1:]):
        if load <= high:
            return below + (above - below) * (load - low) / (high - low)
    return flat[-1] + (flat[-1] - flat[-2]) * (load - axis[-1]) / (axis[-1] - axis[-2])


def read_model(path):
    with open(path) as file:
        library = parse_liberty(file.read())
    # The SDC views are written in the libraries' units, so the models must be in picoseconds as well.
    if library.attributes.get('time_unit') != '1ps':
        raise ParseError(f'{path}: time_unit is {library.attributes.get("time_unit")}, not 1ps')
    cells = library.all('cell')
    if len(cells) != 1:
        raise ParseError(f'{path}: {len(cells)} cells, expected one')
    pins = {}

    def collect(group):
        for child in group.groups:
            if child.kind == 'pin':
                pins[child.args[0]] = child
            elif child.kind == 'bus':
                collect(child)

    collect(cells[0])
    return library, pins


def arcs(pin):
    for timing in pin.all('timing'):
        yield timing.attributes.get('timing_type', 'combinational'), timing.attributes.get('related_pin'), timing


def insertion(pins, clock_port):
    """Mid-point of the clock's shortest and longest tree paths to rising-edge registers."""
    paths = {}
    for kind, _, timing in arcs(pins[clock_port]):
        if kind in ('min_clock_tree_path', 'max_clock_tree_path') and \
                timing.attributes.get('timing_sense') == 'positive_unate':
            paths[kind] = table_value(timing.all('cell_rise')[0], 0.0)
    if len(paths) != 2:
        raise ParseError(f'{clock_port} has no minimum and maximum clock tree path')
    return (paths['min_clock_tree_path'] + paths['max_clock_tree_path']) / 2


# SDC READER
def read_sdc(path):
    with open(path) as file:
        text = file.read().replace('\\\n', ' ')
    clocks = {}
    uncertainty = {}
    budgets = {}
    loads = {}
    held = set()
    for line in text.splitlines():
        words = line.split()
        if not words or words[0].startswith('#'):
            continue
        command = words[0]
        if command == 'create_clock':
            match = re.match(r'create_clock -name (\S+) -period ([0-9.]+) (?:-waveform \{[^}]*\} )?'
                             r'\[get_ports \{(\S+)\}\]$', line.strip())
            if not match:
                raise ParseError(f'{path}: cannot read {line.strip()}')
            clocks[match[1]] = (float(match[2]), match[3])
        elif command == 'set_clock_uncertainty' and '-setup' in words:
            uncertainty[words[-1]] = float(words[words.index('-setup') + 1])
        elif command in ('set_input_delay', 'set_output_delay'):
            match = re.match(r'\S+ ([0-9.\-]+) -clock \[get_clocks \{(\S+)\}\]( -clock_fall)? -(min|max)'
                             r'(?: -add_delay)?(?: -reference_pin \[get_pins \{[^}]*\}\])? \[get_ports \{(\S+)\}\]$',
                             line.strip())
            if not match:
                raise ParseError(f'{path}: cannot read {line.strip()}')
            if match[4] == 'max':
                if match[3]:
                    raise ParseError(f'{path}: {match[5]} counts from the falling edge, which is not handled')
                direction = 'input' if command == 'set_input_delay' else 'output'
                budgets[match[5]] = (direction, match[2], float(match[1]))
        elif command == 'set_load':
            match = re.match(r'set_load -pin_load ([0-9.]+) \[get_ports \{(\S+)\}\]$', line.strip())
            if not match:
                raise ParseError(f'{path}: cannot read {line.strip()}')
            loads[match[2]] = float(match[1])
        elif command == 'set_case_analysis':
            match = re.match(r'set_case_analysis \S+ \[get_ports \{(\S+)\}\]$', line.strip())
            if match:
                held.add(match[1])
    if not clocks or not budgets:
        raise ParseError(f'{path}: no clock or no port delay')
    for clock in clocks:
        if clock not in uncertainty:
            raise ParseError(f'{path}: clock {clock} has no setup uncertainty')
    return clocks, uncertainty, budgets, loads, held


# BUDGETS
def bus_name(port):
    return re.sub(r'\[\d+\]$', '', port)


def used_time(pin, direction, clock_port, period, load, offset):
    """Time that the block takes at the port, counted from the mean clock arrival at its registers."""
    worst = None
    for kind, related, timing in arcs(pin):
        if related != clock_port:
            continue
        if direction == 'input' and kind in ('setup_rising', 'setup_falling'):
            edge = period / 2 if kind == 'setup_falling' else 0.0
            tables = timing.all('rise_constraint') + timing.all('fall_constraint')
            value = max(table_value(table, 0.0) for table in tables) + offset + edge
        elif direction == 'output' and kind in ('rising_edge', 'falling_edge'):
            edge = period / 2 if kind == 'falling_edge' else 0.0
            tables = timing.all('cell_rise') + timing.all('cell_fall')
            value = max(table_value(table, load) for table in tables) - offset + edge
        else:
            continue
        worst = value if worst is None else max(worst, value)
    return worst


def check_mode(mode, sdc_path, pins, unread, model_held):
    clocks, uncertainty, budgets, loads, held = read_sdc(sdc_path)
    mids = {}
    for clock, (period, port) in clocks.items():
        mids[clock] = insertion(pins, port)
    groups = defaultdict(list)
    for port, (direction, clock, budget) in budgets.items():
        groups[(bus_name(port), direction, clock, budget)].append(port)
    failures = 0
    for (name, direction, clock, budget), ports in sorted(groups.items()):
        period, clock_port = clocks[clock]
        allowed = period - uncertainty[clock] - budget
        timed = []
        skipped = []
        for port in ports:
            if port not in pins:
                print(f'port_budgets: {mode} {port} has a budget but no pin in the model')
                failures += 1
                continue
            used = used_time(pins[port], direction, clock_port, period, loads.get(port, 0.0), mids[clock])
            if used is None:
                if port in held:
                    skipped.append(f'{port} held by case analysis')
                elif port in model_held:
                    skipped.append(f'{port} held by case analysis in func')
                elif port in unread:
                    skipped.append(f'{port} unread')
                else:
                    print(f'port_budgets: {mode} {port} has a budget but no {direction} arc against {clock_port}')
                    failures += 1
                continue
            timed.append((used, port))
        label = name if len(ports) == 1 else f'{name}[{len(ports)}]'
        if not timed:
            print(f'port_budgets: {mode:7} {direction:6} {label:22} {clock:3} budget {budget:7.1f} ps, '
                  f'no arc ({"; ".join(sorted(set(skipped)))[:80]})')
            continue
        used, worst = max(timed)
        verdict = 'PASS' if used <= allowed else 'FAIL'
        if verdict == 'FAIL':
            failures += 1
        note = f', {len(skipped)} without arcs ({skipped[0].split(" ", 1)[1]})' if skipped else ''
        print(f'port_budgets: {mode:7} {direction:6} {label:22} {clock:3} budget {budget:7.1f} of {period:7.1f} ps, '
              f'inside {allowed:7.1f} ps, used {used:7.1f} ps at {worst}{note}  {verdict}')
    unbudgeted = sorted(port for port, pin in pins.items()
                        if pin.attributes.get('direction') in ('input', 'output')
                        and port not in budgets and port not in {p for p, _ in clocks.values()})
    if unbudgeted:
        print(f'port_budgets: {mode:7} no budget in the SDC: {", ".join(unbudgeted)}')
    return failures, mids


def check_corner_order(models):
    """The clock-to-output of every output arc must fall from SS to TT to FF."""
    order = [corner for corner in ('slow', 'typical', 'fast') if corner in models]
    failures = 0
    count = 0
    pins = models[order[0]][1]
    for port, pin in sorted(pins.items()):
        for kind, related, _ in arcs(pin):
            if kind not in ('rising_edge', 'falling_edge', 'max_clock_tree_path'):
                continue
            values = []
            for corner in order:
                matches = [timing for k, r, timing in arcs(models[corner][1][port]) if k == kind and r == related]
                values.append(max(table_value(table, 10.0) for timing in matches
                                  for table in timing.all('cell_rise') + timing.all('cell_fall')))
            count += 1
            if any(slower <= faster for slower, faster in zip(values, values[1:])):
                print(f'port_budgets: {port} {kind} is not slower at SS than at TT and FF: '
                      + ', '.join(f'{corner} {value:.1f} ps' for corner, value in zip(order, values)))
                failures += 1
    print(f'port_budgets: corner order {"PASS" if failures == 0 else "FAIL"}, '
          f'{count} clock-to-output and insertion arcs compared over {", ".join(order)}')
    return failures


def main():
    parser = argparse.ArgumentParser(description='Compares the Liberty model with the port budgets of the SDC views.')
    parser.add_argument('--liberty', action='append', required=True, metavar='CORNER=FILE',
                        help='slow, typical and fast models; the slow one is held to the budgets')
    parser.add_argument('--sdc', action='append', required=True, metavar='MODE=FILE')
    parser.add_argument('--config', required=True, help='sign-off configuration that lists the unread inputs')
    options = parser.parse_args()

    try:
        with open(options.config, 'rb') as file:
            config = tomllib.load(file)
        unread = {name for entry in config.get('allow', []) if entry.get('what') == 'unread_input'
                  for name in entry.get('names', [])}
        models = {}
        for item in options.liberty:
            corner, path = item.split('=', 1)
            models[corner] = read_model(path)
        if 'slow' not in models:
            raise ParseError('no slow model given')
        # The models are written with the func SDC, so a port that it holds has no arc in them in any mode.
        sdcs = dict(item.split('=', 1) for item in options.sdc)
        if 'func' not in sdcs:
            raise ParseError('no func SDC given')
        model_held = read_sdc(sdcs['func'])[4]
        failures = 0
        for mode, path in sdcs.items():
            count, mids = check_mode(mode, path, models['slow'][1], unread, model_held)
            failures += count
        print('port_budgets: mid-point clock insertion at SS '
              + ', '.join(f'{clock} {value:.1f} ps' for clock, value in mids.items()))
        failures += check_corner_order(models)
    except (ParseError, OSError, ValueError, KeyError, IndexError) as error:
        print(f'port_budgets: FAIL, {type(error).__name__}: {error}')
        return 1
    print(f'port_budgets: {"PASS" if failures == 0 else f"FAIL, {failures} over budget or out of order"}')
    return 0 if failures == 0 else 1


if __name__ == '__main__':
    sys.exit(main())
