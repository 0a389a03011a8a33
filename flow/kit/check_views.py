#!/usr/bin/env python3
import re
import sys

COMMENT = re.compile(r'^\s*/\*.*\*/\s*$')
GROUP = re.compile(r'^\s*(\w+)\s*\(([^()]*)\)\s*\{\s*$')
END = re.compile(r'^\s*\}\s*$')
# OpenSTA writes the cell's area without its semicolon.
SIMPLE = re.compile(r'^\s*(\w+)\s*:\s*(.*?)\s*;?\s*$')
COMPLEX = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*;\s*$')
TREE_PATHS = ('min_clock_tree_path', 'max_clock_tree_path')


class ViewError(Exception):
    pass


class Group:
    def __init__(self, kind, name, line):
        self.kind = kind
        self.name = name.strip().strip('"')
        self.line = line
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse(path):
    top = Group('file', path, 0)
    stack = [top]
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if not line.strip() or COMMENT.match(line):
                continue
            match = GROUP.match(line)
            if match:
                group = Group(match.group(1), match.group(2), number)
                stack[-1].groups.append(group)
                stack.append(group)
                continue
            if END.match(line):
                if len(stack) == 1:
                    raise ViewError(f'{path}:{number}: closing brace outside any group')
                stack.pop()
                continue
            match = COMPLEX.match(line) or SIMPLE.match(line)
            if not match:
                raise ViewError(f'{path}:{number}: unparsed line: {line.strip()}')
            stack[-1].attributes[match.group(1)] = match.group(2).strip().strip('"')
    if len(stack) != 1:
        raise ViewError(f'{path}: group {stack[-1].kind}({stack[-1].name}) of line {stack[-1].line} is not closed')
    return top


def scalar(timing, table, path):
    groups = timing.find(table)
    if len(groups) != 1 or 'values' not in groups[0].attributes:
        raise ViewError(f'{path}:{timing.line}: {timing.attributes["timing_type"]} has no single {table} table')
    text = groups[0].attributes['values'].strip('"')
    try:
        return float(text)
    except ValueError:
        raise ViewError(f'{path}:{groups[0].line}: {table} value {text} is not one number') from None


def clock_tree_paths(path):
    libraries = parse(path).find('library')
    if len(libraries) != 1:
        raise ViewError(f'{path}: {len(libraries)} library groups, not one')
    library = libraries[0]
    unit = library.attributes.get('time_unit')
    if unit is None:
        raise ViewError(f'{path}: no time_unit')
    cells = library.find('cell')
    if not cells:
        raise ViewError(f'{path}: no cell')
    rows = []
    for cell in cells:
        clocks = [pin for pin in cell.find('pin') if pin.attributes.get('clock') == 'true']
        if not clocks:
            raise ViewError(f'{path}: cell {cell.name} has no clock pin')
        for pin in clocks:
            found = {}
            for timing in pin.find('timing'):
                kind = timing.attributes.get('timing_type')
                if kind not in TREE_PATHS:
                    continue
                if kind in found:
                    raise ViewError(f'{path}:{timing.line}: clock {pin.name} has a second {kind}')
                found[kind] = [scalar(timing, table, path) for table in ('cell_rise', 'cell_fall')]
            for kind in TREE_PATHS:
                if kind not in found:
                    raise ViewError(f'{path}: clock {pin.name} of cell {cell.name} has no {kind}')
            rows.append((cell.name, pin.name, unit, found['min_clock_tree_path'], found['max_clock_tree_path']))
    return rows


def main(paths):
    if not paths:
        print('usage: check_views.py VIEW.lib ...')
        return 1
    faults = 0
    clocks = 0
    for path in paths:
        try:
            rows = clock_tree_paths(path)
        except (OSError, ViewError) as error:
            print(f'ERROR {error}')
            faults += 1
            continue
        for cell, pin, unit, early, late in rows:
            clocks += 1
            verdict = 'PASS'
            if early[0] > late[0] or early[1] > late[1]:
                verdict = 'FAIL'
                faults += 1
            print(f'{verdict} {path} {cell}/{pin}: clock tree path min {early[0]:.3f} max {late[0]:.3f} rise, '
                  f'min {early[1]:.3f} max {late[1]:.3f} fall ({unit})')
    if faults:
        print(f'check_views: {faults} faults in {len(paths)} views, minimum clock tree path above its maximum '
              'or view not read')
        return 1
    print(f'check_views: {clocks} clocks in {len(paths)} views, every minimum clock tree path within its maximum')
    return 0


if __name__ == '__main__':
    sys.exit(main(sys.argv[1:]))
