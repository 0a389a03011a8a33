"""Rows of the per-instance table in doc/budgets.rst, section After the revision, from a make flat run.

Usage: python3 tests/flat/rst_table.py build/flat

For each port group, corner and instance it prints the latest and earliest delay outside the partition and the
worst setup and hold slack, the two modes combined by the worse figure. The scan ports take their maximum from
mode shift and their minimum from mode func, and rst_n takes mode func alone, since in mode shift the test mode
brings the reset straight from its port. Then it prints the whole design's slack per session and the mean clock
arrivals that flat timing measured. A missing file, group, instance or figure stops it with an error.
"""
import csv
import os
import sys

GROUPS = ['smp_data', 'smp_control', 'rec_last', 'zone_data', 'results', 'rst_n', 'scan_in', 'scan_out']
CORNERS = [('slow', 'ss'), ('fast', 'ff')]
INSTANCES = ['u_channel_%d' % index for index in range(4)]


def number(text):
    return float(text) if text not in ('', None) else None


def worse(old, new, pick):
    if new is None:
        return old
    return new if old is None else pick(old, new)


def main(folder):
    rows = list(csv.DictReader(open(os.path.join(folder, 'flat.csv'))))
    figures = {}
    budgets = {}
    for row in rows:
        group = row['group']
        if row['scope'] == 'zte' or group not in GROUPS:
            continue
        scan = group in ('scan_in', 'scan_out')
        if group == 'rst_n' and row['mode'] == 'shift':
            continue
        late = (not scan) or row['mode'] == 'shift'
        early = (not scan) or row['mode'] == 'func'
        entry = figures.setdefault((group, row['corner'], row['scope']), dict.fromkeys(['max', 'min', 'setup', 'hold']))
        if late:
            entry['max'] = worse(entry['max'], number(row['outside_max_ns']), max)
            budgets[(group, 'max')] = row['budget_max_ns']
        if early:
            entry['min'] = worse(entry['min'], number(row['outside_min_ns']), min)
            budgets[(group, 'min')] = row['budget_min_ns']
        entry['setup'] = worse(entry['setup'], number(row['setup_ns']), min)
        entry['hold'] = worse(entry['hold'], number(row['hold_ns']), min)
    for group in GROUPS:
        for corner, name in CORNERS:
            print('   * - ``%s``' % group)
            print('     - %s' % name)
            if (group, 'max') not in budgets or (group, 'min') not in budgets:
                raise SystemExit('rst_table: flat.csv gives no budget of %s' % group)
            print('     - %s / %s' % (budgets[(group, 'max')], budgets[(group, 'min')]))
            for instance in INSTANCES:
                entry = figures.get((group, corner, instance))
                if entry is None:
                    raise SystemExit('rst_table: flat.csv has no row of %s %s %s' % (group, corner, instance))
                if None in entry.values():
                    raise SystemExit('rst_table: %s %s %s lacks a figure: %s' % (group, corner, instance, entry))
                print('     - %.3f / %.3f, %.3f / %.3f' % (entry['max'], entry['min'], entry['setup'], entry['hold']))
    print()
    for row in rows:
        if row['scope'] == 'zte':
            print('%s %s: setup %s, TNS %s, hold %s' % (row['mode'], row['corner'], row['setup_ns'], row['tns_ns'],
                                                          row['hold_ns']))
    for session in ('func_slow', 'func_fast'):
        found = [line.strip() for line in open(os.path.join(folder, session + '.log')) if 'mean clock arrival' in line]
        if len(found) != 5:
            raise SystemExit('rst_table: %s.log gives %d mean clock arrivals, not 5' % (session, len(found)))
        for line in found:
            print('%s: %s' % (session, line))


if __name__ == '__main__':
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    main(sys.argv[1])
