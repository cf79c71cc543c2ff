#!/usr/bin/env python3
# ============================================================
# eco_splice.py  Routed nets spliced into a DEF
# ============================================================
"""Usage: eco_splice.py BASE.def ROUTED.def NETS... --out OUT.def

Each named net of BASE.def takes its entry from ROUTED.def, which must
give it the same connections; every other line of BASE.def is kept. A
net whose BASE.def entry has wiring keeps that wiring too, beside the
new."""

import argparse
import re
import sys


def net_entries(text):
    """name -> (start, end) of each entry of the NETS section"""
    begin = re.search(r'^NETS \d+ ;\n', text, re.M).end()
    end = text.index('\nEND NETS', begin)
    entries = {}
    for match in re.finditer(r'^    - (\S+)(.*?;)\n', text[begin:end + 1], re.M | re.S):
        entries[match.group(1)] = (begin + match.start(), begin + match.end())
    return entries


TAP = re.compile(r'\( PIN eco2_tap_\d+ \) ')


def connections(entry):
    entry = TAP.sub('', entry)
    head = re.split(r'\+ (?:ROUTED|USE|FIXED|COVER|SOURCE|NONDEFAULTRULE|WEIGHT)', entry, maxsplit=1)[0]
    return sorted(re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('base')
    parser.add_argument('routed')
    parser.add_argument('nets', nargs='+', help='files with one net name a line')
    parser.add_argument('--out', required=True)
    parser.add_argument('--whole', help='nets, one a line, that take only the new wiring')
    parser.add_argument('--branches', help='new pins (net, instance, pin), one a line, of nets that keep '
                                           'their connections and wiring and gain the routed branches')
    args = parser.parse_args()

    branches = set()
    if args.branches:
        branches = {line.split()[0] for line in open(args.branches) if line.strip()}

    names = []
    for path in args.nets:
        names += [line.strip() for line in open(path) if line.strip()]
    whole = set()
    if args.whole:
        whole = {line.strip() for line in open(args.whole) if line.strip()}
        names += sorted(whole)
    base = open(args.base).read()
    routed = open(args.routed).read()
    base_entries = net_entries(base)
    routed_entries = net_entries(routed)

    replacements = []
    for name in sorted(set(names)):
        key = name if name in base_entries else re.sub(r'([\[\]])', r'\\\1', name)
        if key not in base_entries:
            sys.exit(f'eco_splice: net {name} is not in {args.base}')
        if key not in routed_entries:
            sys.exit(f'eco_splice: net {name} is not in {args.routed}')
        old = base[slice(*base_entries[key])]
        # The router's taps on kept wiring are no pins of the layout.
        new = TAP.sub('', routed[slice(*routed_entries[key])])
        if name in branches:
            if not set(connections(new)) < set(connections(old)) or '+ ROUTED' not in new or '+ ROUTED' not in old:
                sys.exit(f'eco_splice: branch net {name} is not a routed part of its old connections')
            start = old.index('+ ROUTED')
            kept = old[start + len('+ ROUTED'):].rstrip().rstrip(';').rstrip()
            branch = new[new.index('+ ROUTED') + len('+ ROUTED'):].rstrip().rstrip(';').rstrip()
            if '\n      + ' in branch or '\n      + ' in kept:
                sys.exit(f'eco_splice: branch net {name} has attributes after its wiring')
            # The old wiring comes first, so that each branch path starts
            # from a point that the net's wiring already has.
            replacements.append((base_entries[key], old[:start] + '+ ROUTED' + kept + '\n      NEW' + branch + ' ;\n'))
            continue
        if connections(old) != connections(new):
            sys.exit(f'eco_splice: net {name} connects differently in the two files')
        if '+ ROUTED' not in new and len(connections(new)) > 1:
            sys.exit(f'eco_splice: net {name} has no wires in {args.routed}')
        if '+ ROUTED' in old and name not in whole:
            kept = old[old.index('+ ROUTED') + len('+ ROUTED'):].rstrip().rstrip(';').rstrip()
            body = new.rstrip().rstrip(';').rstrip()
            joiner = '\n      NEW' if '+ ROUTED' in body else '\n      + ROUTED'
            new = body + joiner + kept + ' ;\n'
        replacements.append((base_entries[key], new))

    out = []
    position = 0
    for (start, end), text in sorted(replacements):
        out.append(base[position:start])
        out.append(text)
        position = end
    out.append(base[position:])
    with open(args.out, 'w') as handle:
        handle.write(''.join(out))
    print(f'eco_splice: {len(replacements)} nets spliced into {args.out}')


if __name__ == '__main__':
    main()
