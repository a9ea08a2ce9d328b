#!/usr/bin/env python3
"""Choose the nets whose start wiring can be put back after an ECO's route.

    eco_restore.py TECH_LEF CELL_LEF START.def ECO.def OUT.txt

The router, making room for an ECO's nets, also routes again nets that the
ECO did not touch. Many of them can take their start wiring back: where every
shape near a net's start wiring (within HALO, more than the largest spacing
of the routing layers, the non-default rule's included) is a shape of the
start, the start wiring sits among the same neighbours as in the start layout,
which was clean, so putting it back breaks no rule.

A net of the start with the same pins in both DEFs and other wiring is a
candidate. A shape of the ECO's layout is the start's when its routing item
(a wire, via or patch) is one of the same net's items in the start. The other
shapes belong to their net: a net that the ECO added or rewired (never put
back) or a candidate (whose new shapes go when it is put back). New cells
block their Metal1, Via1 and the layers of their pins and obstructions. The
candidates kept are the largest set in which every shape near a kept net's
start wiring is a start shape or a new shape of another kept net, found by
dropping candidates until none is blocked.

OUT.txt lists the nets to put back, one a line, with the figures on stdout.
"""
import collections
import re
import sys

HALO = int(__import__("os").environ.get("HALO", 600))          # DEF units (1000 per um): the largest spacing is 0.56 um
BUCKET = 4000       # spatial index cell, DEF units
FILL = re.compile(r'sg13g2_(fill|decap)_')


def read_lef_vias(path, vias, scale=1000):
    """Via name -> list of (layer, (x0, y0, x1, y1)) in DEF units."""
    name, layer = None, None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        key = words[0].upper()
        if key == 'VIA' and len(words) >= 2 and name is None:
            name, layer = words[1], None
            vias[name] = []
        elif name is not None and key == 'LAYER':
            layer = words[1].rstrip(';')
        elif name is not None and key == 'RECT' and layer:
            x0, y0, x1, y1 = (round(float(v) * scale) for v in words[1:5])
            vias[name].append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
        elif name is not None and key == 'END' and len(words) >= 2 and words[1] == name:
            name = None


def read_lef_macros(path, scale=1000):
    """Macro name -> (width, height, set of layers of pins and obstructions)."""
    macros = {}
    name = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == 'MACRO':
            name = words[1]
            macros[name] = [0, 0, set()]
        elif name and words[0] == 'SIZE':
            macros[name][0] = round(float(words[1]) * scale)
            macros[name][1] = round(float(words[3]) * scale)
        elif name and words[0] == 'LAYER':
            macros[name][2].add(words[1].rstrip(';'))
        elif name and words[0] == 'END' and len(words) > 1 and words[1] == name:
            name = None
    return macros


def def_vias(lines, start, end, vias):
    """Vias of a DEF's VIAS section, by their via rule's parameters."""
    text = ' '.join(lines[start + 1:end])
    for entry in text.split(';'):
        words = entry.split()
        if len(words) < 2 or words[0] != '-':
            continue
        name = words[1]
        def value(key, count):
            if key not in words:
                return None
            i = words.index(key)
            return [int(v) if re.match(r'-?\d+$', v) else v for v in words[i + 1:i + 1 + count]]
        cut = value('CUTSIZE', 2)
        layers = value('LAYERS', 3)
        spacing = value('CUTSPACING', 2)
        enclosure = value('ENCLOSURE', 4)
        rowcol = value('ROWCOL', 2) or [1, 1]
        if not (cut and layers and spacing and enclosure):
            vias[name] = None
            continue
        w = rowcol[1] * cut[0] + (rowcol[1] - 1) * spacing[0]
        h = rowcol[0] * cut[1] + (rowcol[0] - 1) * spacing[1]
        shapes = [(layers[1], (-w // 2, -h // 2, w - w // 2, h - h // 2))]
        shapes.append((layers[0], (-w // 2 - enclosure[0], -h // 2 - enclosure[1],
                                   w - w // 2 + enclosure[0], h - h // 2 + enclosure[1])))
        shapes.append((layers[2], (-w // 2 - enclosure[2], -h // 2 - enclosure[3],
                                   w - w // 2 + enclosure[2], h - h // 2 + enclosure[3])))
        vias[name] = shapes


def read_def(path):
    with open(path) as f:
        lines = f.read().split('\n')
    spans = {}
    for i, line in enumerate(lines):
        match = re.match(r'^(VIAS|COMPONENTS|NETS|NONDEFAULTRULES) \d+ ;', line)
        if match:
            spans[match.group(1)] = [i, None]
        match = re.match(r'^END (VIAS|COMPONENTS|NETS|NONDEFAULTRULES)$', line)
        if match:
            spans[match.group(1)][1] = i
    widths = {}
    for i in range(*spans.get('NONDEFAULTRULES', (0, 0))):
        match = re.match(r'\s*\+ LAYER (\S+) WIDTH (\d+)', lines[i])
        if match:
            widths[match.group(1)] = int(match.group(2))
    cells = {}
    start, end = spans['COMPONENTS']
    for i in range(start + 1, end):
        match = re.match(r'\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)', lines[i])
        if match:
            cells[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
    nets = {}
    start, end = spans['NETS']
    i = start + 1
    while i < end:
        if not lines[i].lstrip().startswith('- '):
            i += 1
            continue
        first = i
        while not lines[i].rstrip().endswith(';'):
            i += 1
        nets[lines[first].split()[1]] = (first, i + 1)
        i += 1
    return lines, spans, cells, nets


def parse_net(entry):
    """Pins, non-default rule flag and routing items of a net's DEF entry."""
    text = ' '.join(line.strip() for line in entry)
    head, _, rest = text.partition(' + ROUTED ')
    pins = tuple(sorted(re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head.split(' + ')[0])))
    ndr = 'NONDEFAULTRULE' in head
    items = []
    if rest:
        rest = rest.rstrip(' ;')
        # attributes after the routing, such as + USE, end it
        rest = re.split(r' \+ (?!ROUTED)', rest)[0]
        for piece in rest.split(' NEW '):
            items.append(piece.strip())
    return pins, ndr, items


def item_shapes(item, ndr, widths, vias, default_width):
    """(layer, rect) of one routing item; None where a via is unknown."""
    words = item.replace('(', ' ( ').replace(')', ' ) ').split()
    layer = words[0]
    taper = 'TAPER' in words
    width = default_width.get(layer, 200)
    if ndr and not taper and layer in widths:
        width = widths[layer]
    shapes = []
    points = []
    i = 1
    last = None
    while i < len(words):
        word = words[i]
        if word == '(':
            close = words.index(')', i)
            values = words[i + 1:close]
            x = last[0] if values[0] == '*' else int(values[0])
            y = last[1] if values[1] == '*' else int(values[1])
            ext = int(values[2]) if len(values) > 2 else width // 2
            last = (x, y)
            points.append((x, y, ext))
            i = close + 1
        elif word == 'RECT':
            close = words.index(')', i)
            dx0, dy0, dx1, dy1 = (int(v) for v in words[i + 2:close])
            x, y = last
            shapes.append((layer, (x + dx0, y + dy0, x + dx1, y + dy1)))
            i = close + 1
        elif word in ('TAPER', 'MASK', 'VIRTUAL'):
            i += 2 if word in ('MASK',) else 1
        elif re.match(r'-?\d+$', word) and not points:
            width = int(word)
            i += 1
        else:
            via = vias.get(word)
            if via is None:
                return None
            x, y = last
            for vlayer, (x0, y0, x1, y1) in via:
                shapes.append((vlayer, (x + x0, y + y0, x + x1, y + y1)))
            i += 1
    half = width // 2
    for (xa, ya, ea), (xb, yb, eb) in zip(points, points[1:]):
        if xa == xb:
            y0, y1 = min(ya, yb), max(ya, yb)
            e0, e1 = (ea, eb) if ya <= yb else (eb, ea)
            shapes.append((layer, (xa - half, y0 - e0, xa + half, y1 + e1)))
        else:
            x0, x1 = min(xa, xb), max(xa, xb)
            e0, e1 = (ea, eb) if xa <= xb else (eb, ea)
            shapes.append((layer, (x0 - e0, ya - half, x1 + e1, ya + half)))
    if len(points) == 1 and not shapes:
        x, y, e = points[0]
        shapes.append((layer, (x - half, y - half, x + half, y + half)))
    return shapes


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    tech, cell_lef, start_path, eco_path, out_path = sys.argv[1:]
    vias = {}
    read_lef_vias(tech, vias)
    macros = read_lef_macros(cell_lef)
    default_width = {'Metal1': 160, 'Metal2': 200, 'Metal3': 200, 'Metal4': 200, 'Metal5': 200,
                     'TopMetal1': 1640, 'TopMetal2': 2000}
    s_lines, s_spans, s_cells, s_nets = read_def(start_path)
    e_lines, e_spans, e_cells, e_nets = read_def(eco_path)
    def_vias(s_lines, *s_spans['VIAS'], vias)
    e_vias = {}
    def_vias(e_lines, *e_spans['VIAS'], e_vias)
    for name, shapes in e_vias.items():
        if name in vias and vias[name] != shapes:
            sys.exit(f'eco_restore: via {name} differs between the DEFs')
        vias[name] = shapes
    widths = {}
    for i in range(*e_spans['NONDEFAULTRULES']):
        match = re.match(r'\s*\+ LAYER (\S+) WIDTH (\d+)', e_lines[i])
        if match:
            widths[match.group(1)] = int(match.group(2))

    fixed = 'fixed'   # owner of shapes that stay: new and rewired nets, new cells
    index = collections.defaultdict(list)

    def add(layer, rect, owner):
        x0, y0, x1, y1 = rect
        for bx in range(x0 // BUCKET, x1 // BUCKET + 1):
            for by in range(y0 // BUCKET, y1 // BUCKET + 1):
                index[(layer, bx, by)].append((rect, owner))

    candidates = {}
    counts = collections.Counter()
    for name, span in e_nets.items():
        pins, ndr, items = parse_net(e_lines[span[0]:span[1]])
        if name in s_nets:
            s_pins, s_ndr, s_items = parse_net(s_lines[s_nets[name][0]:s_nets[name][1]])
        else:
            s_pins, s_ndr, s_items = None, ndr, []
        if s_pins is not None and pins == s_pins and ndr == s_ndr and sorted(items) == sorted(s_items):
            counts['unchanged'] += 1
            continue
        if s_pins is None:
            counts['new'] += 1
            owner = fixed
        elif pins != s_pins or ndr != s_ndr:
            counts['rewired'] += 1
            owner = fixed
        else:
            counts['rerouted'] += 1
            owner = name
            candidates[name] = (ndr, s_items)
        base = collections.Counter(s_items)
        for item in items:
            if base[item] > 0:
                base[item] -= 1
                continue
            shapes = item_shapes(item, ndr, widths, vias, default_width)
            if shapes is None:
                sys.exit(f'eco_restore: net {name} uses an unknown via: {item}')
            for layer, rect in shapes:
                add(layer, rect, owner)
    for name in s_nets:
        if name not in e_nets:
            counts['removed'] += 1
    new_cells = 0
    for name, (master, x, y, orient) in e_cells.items():
        if FILL.match(master):
            continue
        if s_cells.get(name) == (master, x, y, orient):
            continue
        if master not in macros:
            sys.exit(f'eco_restore: new cell {name} of unknown master {master}')
        width, height, layers = macros[master]
        if orient in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        new_cells += 1
        for layer in layers | {'Metal1', 'Via1'}:
            add(layer, (x, y, x + width, y + height), fixed)

    blockers = {}
    for name, (ndr, items) in candidates.items():
        found = set()
        for item in items:
            shapes = item_shapes(item, ndr, widths, vias, default_width)
            if shapes is None:
                found.add(fixed)
                break
            for layer, (x0, y0, x1, y1) in shapes:
                x0, y0, x1, y1 = x0 - HALO, y0 - HALO, x1 + HALO, y1 + HALO
                for bx in range(x0 // BUCKET, x1 // BUCKET + 1):
                    for by in range(y0 // BUCKET, y1 // BUCKET + 1):
                        for (a0, b0, a1, b1), owner in index.get((layer, bx, by), ()):
                            if owner != name and a0 <= x1 and x0 <= a1 and b0 <= y1 and y0 <= b1:
                                found.add(owner)
        blockers[name] = found

    kept = {name for name, found in blockers.items() if fixed not in found}
    blocked_fixed = len(candidates) - len(kept)
    changed = True
    while changed:
        changed = False
        for name in list(kept):
            if not blockers[name] <= kept:
                kept.discard(name)
                changed = True
    with open(out_path, 'w') as f:
        for name in sorted(kept):
            f.write(name + '\n')
    total = counts['new'] + counts['rewired'] + counts['rerouted']
    print(f'eco_restore: {counts["unchanged"]} nets unchanged, {counts["new"]} new, '
          f'{counts["rewired"]} rewired, {counts["rerouted"]} rerouted, {counts["removed"]} removed; '
          f'{new_cells} new cells')
    print(f'eco_restore: of {len(candidates)} rerouted nets, {blocked_fixed} lie near new shapes that stay, '
          f'{len(candidates) - blocked_fixed - len(kept)} near other rerouted nets that stay; '
          f'{len(kept)} take their start wiring back')
    print(f'eco_restore: nets changed from {total} to {total - len(kept)}')


if __name__ == '__main__':
    main()
