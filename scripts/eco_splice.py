#!/usr/bin/env python3
# ============================================================
# eco_splice.py  Routed nets spliced into a DEF
# ============================================================
"""Usage: eco_splice.py BASE.def ROUTED.def NETS... --out OUT.def

Each named net of BASE.def takes its entry from ROUTED.def, which must
give it the same connections; every other line of BASE.def is kept."""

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


def connections(entry):
    head = re.split(r'\+ (?:ROUTED|USE|FIXED|COVER|SOURCE|NONDEFAULTRULE|WEIGHT)', entry, 1)[0]
    return sorted(re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('base')
    parser.add_argument('routed')
    parser.add_argument('nets', nargs='+', help='files with one net name a line')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    names = []
    for path in args.nets:
        names += [line.strip() for line in open(path) if line.strip()]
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
        new = routed[slice(*routed_entries[key])]
        if connections(old) != connections(new):
            sys.exit(f'eco_splice: net {name} connects differently in the two files')
        if '+ ROUTED' not in new and len(connections(new)) > 1:
            sys.exit(f'eco_splice: net {name} has no wires in {args.routed}')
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
