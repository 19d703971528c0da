#!/usr/bin/env python3
"""Check that a threshold-voltage swap changed nothing but the swapped masters.

The routed level's DEF before and after the swaps must agree line for line, except that the swapped components
name another master. Those changes, counted by old and new master, must be the list's own.

usage: vt_check.py BEFORE.def AFTER.def SWAPS.txt
"""
import collections
import re
import sys

COMPONENT = re.compile(r'^(\s*-\s+\S+\s+)(\S+)(.*)$')


def fail(message):
    print(f'vt_check: {message}', file=sys.stderr)
    sys.exit(1)


def main(argv):
    if len(argv) != 4:
        fail('usage: vt_check.py BEFORE.def AFTER.def SWAPS.txt')
    listed = collections.Counter()
    with open(argv[3]) as swaps:
        for number, line in enumerate(swaps, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 3:
                fail(f'{argv[3]}:{number}: cannot read {line.strip()!r}')
            listed[(fields[1], fields[2])] += 1

    found = collections.Counter()
    components = False
    lines = 0
    with open(argv[1]) as before, open(argv[2]) as after:
        for number, (old, new) in enumerate(zip(before, after), 1):
            lines = number
            if old.startswith('COMPONENTS '):
                components = True
            elif old.startswith('END COMPONENTS'):
                components = False
            if old == new:
                continue
            old_match = COMPONENT.match(old) if components else None
            new_match = COMPONENT.match(new) if components else None
            if not old_match or not new_match or old_match.group(1) != new_match.group(1) \
                    or old_match.group(3) != new_match.group(3):
                fail(f'line {number} differs beyond a component\'s master:\n  {old.rstrip()}\n  {new.rstrip()}')
            found[(old_match.group(2), new_match.group(2))] += 1
        if before.readline() or after.readline():
            fail('the two DEF files differ in length')
    if lines == 0:
        fail(f'{argv[1]} is empty')
    if found != listed:
        fail(f'the DEF changed {sum(found.values())} masters, the list names {sum(listed.values())}: '
             f'{sorted((found - listed).items())[:5]} {sorted((listed - found).items())[:5]}')
    print(f'vt_check: {lines} DEF lines, {sum(found.values())} swapped masters and nothing else changed')


if __name__ == '__main__':
    main(sys.argv)
