#!/usr/bin/env python3
"""Put the wiring of nets routed in a scratch DEF into the layout's DEF.

    def_splice.py LAYOUT.def ROUTED.def OUT.def

LAYOUT.def is the layout with the nets to route left without wires; ROUTED.def
is the scratch session's DEF (eco/held_route.tcl), whose NETS section holds the
nets that it routed: those left without wires, and held nets that gave way to
new pins. Each of those takes the scratch's entry, which must name the same
pins; the scratch's new vias join the VIAS section. Every other line stays as
it is, so that held wiring is unchanged to the byte. The splice stops where a
routed net is not in the layout or connects other pins, and where a net is
left with no wires that has two pins or more.
"""
import re
import sys


def sections(path):
    """Lines of a DEF, and for VIAS and NETS the line span of each entry."""
    with open(path) as f:
        lines = f.read().split('\n')
    found = {}
    i = 0
    while i < len(lines):
        match = re.match(r'^(VIAS|NETS) (\d+) ;', lines[i])
        if not match:
            i += 1
            continue
        kind, start = match.group(1), i
        entries, name, first = {}, None, None
        i += 1
        while not lines[i].startswith('END ' + kind):
            text = lines[i].strip()
            if text.startswith('- ') and name is None:
                name, first = text.split()[1], i
            if name is not None and text.endswith(';'):
                entries[name] = (first, i + 1)
                name = None
            i += 1
        found[kind] = (start, i, entries)
        i += 1
    for kind in ('VIAS', 'NETS'):
        if kind not in found:
            sys.exit(f'def_splice: {path} has no {kind} section')
    return lines, found


def routed(entry):
    return any('+ ROUTED' in line or line.strip().startswith('ROUTED') for line in entry)


def pins(entry):
    head = ' '.join(entry).split(' + ')[0]
    return sorted(re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head))


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    layout, ours = sections(sys.argv[1])
    scratch, theirs = sections(sys.argv[2])
    nets = ours['NETS'][2]
    replace = {}
    for name, span in theirs['NETS'][2].items():
        entry = scratch[span[0]:span[1]]
        if not routed(entry):
            continue
        if name not in nets:
            sys.exit(f'def_splice: net {name} of the scratch DEF is not in the layout')
        old = layout[nets[name][0]:nets[name][1]]
        if pins(old) != pins(entry):
            sys.exit(f'def_splice: net {name} connects other pins in the scratch DEF')
        replace[nets[name][0]] = (nets[name][1], entry)
    open_nets = [name for name, span in nets.items()
                 if span[0] not in replace and not routed(layout[span[0]:span[1]])
                 and len(pins(layout[span[0]:span[1]])) >= 2]
    if open_nets:
        sys.exit(f'def_splice: {len(open_nets)} nets with two pins or more have no wires, '
                 f'such as {open_nets[0]}')
    vias = [scratch[span[0]:span[1]] for name, span in theirs['VIAS'][2].items()
            if name not in ours['VIAS'][2]]
    out = []
    start, end, known = ours['VIAS']
    i = 0
    while i < len(layout):
        if i == start:
            out.append(f'VIAS {len(known) + len(vias)} ;')
            out.extend(layout[i + 1:end])
            for via in vias:
                out.extend(via)
            i = end
        elif i in replace:
            end_of, entry = replace[i]
            out.extend(entry)
            i = end_of
        else:
            out.append(layout[i])
            i += 1
    with open(sys.argv[3], 'w') as f:
        f.write('\n'.join(out))
    print(f'def_splice: {len(replace)} nets routed, {len(vias)} vias added')


if __name__ == '__main__':
    main()
