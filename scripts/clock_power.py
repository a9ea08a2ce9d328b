#!/usr/bin/env python3
"""Clock network record of a layout: power, cells, wires and latency by level.

usage: clock_power.py FINAL_TABLES CTS_TABLES POWER DEF SYNTH_NETLIST

FINAL_TABLES and CTS_TABLES are folders written by scripts/clock_structure.tcl
on the routed layout and on the layout after the clock tree. POWER_TSV is the
power of each instance (instance, cell, internal, switching, leakage, total in
watts), as the sign-off's power check writes it. DEF is the routed layout, for
the clock wires by layer, and SYNTH_NETLIST the synthesized netlist, for the
cells that the layout adds. Prints reStructuredText tables; exits 1 on any
table or row that it cannot read.
"""
import collections
import json
import re
import statistics
import sys


def fail(text):
    print(f"clock_power: {text}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def table(path, columns):
    rows = []
    with open(path) as channel:
        header = channel.readline().rstrip("\n").split("\t")
        if header[: len(columns)] != columns:
            fail(f"{path}: header {header} is not {columns}")
        for number, line in enumerate(channel, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}:{number}: {len(fields)} fields, not {len(header)}")
            rows.append(dict(zip(header, fields)))
    if not rows:
        fail(f"{path}: no rows")
    return rows


def rst(headers, rows):
    widths = [max(len(str(x)) for x in [h] + [r[i] for r in rows]) for i, h in enumerate(headers)]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(headers, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(x).ljust(w) for x, w in zip(row, widths)))
    lines.append(rule)
    return "\n".join(lines)


def main():
    if len(sys.argv) != 6:
        fail(__doc__.strip().splitlines()[2])
    final_dir, cts_dir, power_tsv, def_path, synth_path = sys.argv[1:]
    cell_columns = ["name", "master", "kind", "level", "branch", "leaf", "depth", "fanout", "registers", "in_net", "net", "arrival_slow"]
    sink_columns = ["pin", "kind", "level", "branch", "leaf", "net", "arrival_slow"]
    net_columns = ["net", "level", "branch", "loads", "registers", "rule", "pin_pf", "wire_pf"]
    cells = table(f"{final_dir}/cells.tsv", cell_columns)
    sinks = table(f"{final_dir}/sinks.tsv", sink_columns)
    nets = table(f"{final_dir}/nets.tsv", net_columns)
    cts_sinks = table(f"{cts_dir}/sinks.tsv", sink_columns)
    cts_cells = table(f"{cts_dir}/cells.tsv", cell_columns)

    power = {}
    whole = not power_tsv.endswith(".json")
    if whole:
        with open(power_tsv) as channel:
            header = channel.readline().split()
            if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
                fail(f"{power_tsv}: header {header}")
            for line in channel:
                f = line.rstrip("\n").split("\t")
                if len(f) != 6:
                    fail(f"{power_tsv}: unparsed line {line!r}")
                power[plain(f[0])] = (f[1], float(f[2]), float(f[3]), float(f[4]))
    else:
        # the clock cells alone, from report_power -instances -format json
        with open(power_tsv) as channel:
            for entry in json.load(channel):
                power[plain(entry["name"])] = ("", float(entry["internal"]), float(entry["switching"]), float(entry["leakage"]))

    net_of = {plain(n["net"]): n for n in nets}
    for n in nets:
        for key in ("pin_pf", "wire_pf"):
            value = n[key].split("-")[0] if not n[key].startswith("-") else n[key]
            try:
                n[key] = float(value)
            except ValueError:
                fail(f"net {n['net']}: {key} {n[key]!r} unread")

    # 1. power by level and kind
    print("Clock power by level and kind (mW, typical corner, full-load workload)\n")
    group = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    total = [0.0, 0.0, 0.0, 0.0]
    for c in cells:
        name = plain(c["name"])
        if name not in power:
            fail(f"no power for clock cell {name}")
        _, internal, switching, leakage = power[name]
        net = net_of.get(plain(c["net"]))
        if net is None:
            fail(f"no net row for {c['net']}")
        capacitance = net["pin_pf"] + net["wire_pf"]
        wire_share = net["wire_pf"] / capacitance if capacitance > 0 else 0.0
        # the gates' own level is where they stand; their output drives the level below
        key = (c["level"], c["kind"])
        g = group[key]
        g[0] += 1
        g[1] += internal * 1e3
        g[2] += switching * (1 - wire_share) * 1e3
        g[3] += switching * wire_share * 1e3
        g[4] += leakage * 1e3
        total[0] += internal * 1e3
        total[1] += switching * (1 - wire_share) * 1e3
        total[2] += switching * wire_share * 1e3
        total[3] += leakage * 1e3
    rows = []
    order = ["trunk", "root", "leaf"]
    for level in order:
        for kind in ("buffer", "inverter", "root_gate", "leaf_gate"):
            if (level, kind) in group:
                g = group[(level, kind)]
                rows.append([level, kind, g[0], f"{g[1]:.2f}", f"{g[2]:.2f}", f"{g[3]:.2f}", f"{g[1] + g[2] + g[3] + g[4]:.2f}"])
    rows.append(["all", "", len(cells), f"{total[0]:.2f}", f"{total[1]:.2f}", f"{total[2]:.2f}", f"{sum(total):.2f}"])
    print(rst(["level", "cell kind", "cells", "internal", "pins", "wire", "total"], rows))
    print("\nA cell's switching power is that of the net it drives, split into the pins' and")
    print("the wire's share by their capacitance; a root or leaf gate stands at the level of")
    print("its clock input and drives the level below.\n")

    # 2. buffers by level and role
    per_leaf = collections.Counter()
    for s in sinks:
        if s["level"] == "leaf" and s["kind"] == "register":
            per_leaf[plain(s["leaf"])] += 1
    driven_by = collections.defaultdict(list)
    for c in cells:
        driven_by[plain(c["in_net"])].append(c)
    sink_count = collections.Counter(plain(s["net"]) for s in sinks)
    role_count = collections.Counter()
    under_small = collections.Counter()
    for c in cells:
        if c["kind"] not in ("buffer", "inverter"):
            continue
        out = plain(c["net"])
        cell_loads = driven_by[out]
        net = net_of.get(out)
        if int(c["fanout"]) >= 2:
            role = "drives 2 or more"
        elif net is not None and net["wire_pf"] >= 0.010:
            role = "drives 1 over a long wire (repeater)"
        elif cell_loads and cell_loads[0]["kind"] in ("buffer", "inverter"):
            role = "drives 1 buffer or inverter nearby (delay)"
        elif cell_loads:
            role = "drives 1 clock gate nearby (delay)"
        else:
            role = "drives 1 register or memory nearby (delay)"
        role_count[(c["level"], c["kind"], role)] += 1
        if c["level"] == "leaf" and per_leaf[plain(c["leaf"])] <= 8:
            under_small[c["kind"]] += 1
    print("Buffers and inverters by level and role: a cell that drives one load over")
    print("less than 10 fF of wire (about 60 um) only delays its branch; over more, it")
    print("repeats a long wire.\n")
    rows = []
    for level in order:
        for kind in ("buffer", "inverter"):
            for role in ("drives 2 or more", "drives 1 over a long wire (repeater)", "drives 1 buffer or inverter nearby (delay)",
                         "drives 1 clock gate nearby (delay)", "drives 1 register or memory nearby (delay)"):
                if (level, kind, role) in role_count:
                    rows.append([level, kind, role, role_count[(level, kind, role)]])
    rows.append(["all", "", "", sum(role_count.values())])
    print(rst(["level", "kind", "role", "cells"], rows))
    masters = collections.Counter((c["level"], c["master"]) for c in cells if c["kind"] in ("buffer", "inverter"))
    print("\nBuffers and inverters by level and cell\n")
    print(rst(["level", "cell", "count"], [[l, m, n] for (l, m), n in sorted(masters.items(), key=lambda i: (order.index(i[0][0]), i[0][1]))]))

    print("\nRegisters per leaf gate\n")
    bands = [("1-2", 2), ("3-4", 4), ("5-8", 8), ("9-16", 16), ("17-32", 32), ("over 32", 10**9)]
    def band_of(count):
        return next(label for label, top in bands if count <= top)
    rows = []
    for label, _ in bands:
        gates = [n for n, c in per_leaf.items() if band_of(c) == label]
        rows.append([label, len(gates), sum(per_leaf[n] for n in gates)])
    rows.append(["all", len(per_leaf), sum(per_leaf.values())])
    print(rst(["registers", "leaf gates", "registers behind them"], rows))
    leaf_cells = sum(1 for c in cells if c["kind"] in ("buffer", "inverter") and c["level"] == "leaf")
    small_leaf = sum(1 for c in per_leaf.values() if c <= 8)
    print(f"\n{leaf_cells} buffers and inverters stand between the {len(per_leaf)} leaf gates and their registers; "
          f"{small_leaf} of these gates drive 8 registers or fewer, within the kit's fanout limit, and "
          f"{sum(under_small.values())} of the cells ({under_small['inverter']} inverters, {under_small['buffer']} buffers) "
          f"stand below them.")
    stages = collections.Counter()
    for s in sinks:
        if s["kind"] != "register":
            continue
        stages[s["level"]] += 1
    print(f"Registers by the level that drives them: " + ", ".join(f"{l} {stages[l]}" for l in order) + ".")
    depth = [int(c["depth"]) for c in cells if c["kind"] in ("buffer", "inverter")]
    print(f"Deepest clock cell: {max(depth)} cells below the pin.")

    # 3. wire length by layer (DEF '-' leaves it out)
    if def_path != "-":
        clock_nets = set(net_of)
        lengths = collections.defaultdict(lambda: collections.Counter())
        rules = collections.Counter()
        found = set()
        with open(def_path) as channel:
            in_nets = False
            current = None
            for line in channel:
                if line.startswith("NETS "):
                    in_nets = True
                    continue
                if line.startswith("END NETS"):
                    break
                if not in_nets:
                    continue
                stripped = line.strip()
                if stripped.startswith("- "):
                    name = plain(stripped.split()[1])
                    current = name if name in clock_nets else None
                    if current:
                        found.add(current)
                if current is None:
                    continue
                if "NONDEFAULTRULE" in stripped:
                    rules[re.search(r"NONDEFAULTRULE\s+(\S+)", stripped).group(1)] += 1
                m = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", stripped)
                if m:
                    layer, x1, y1, x2, y2 = m.groups()
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    length = abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))
                    lengths[net_of[current]["level"]][layer] += length / 1000.0
        missing = clock_nets - found
        if len(missing) > 1:
            fail(f"{len(missing)} clock nets not in {def_path}, such as {sorted(missing)[:3]}")
        layers = sorted({layer for c in lengths.values() for layer in c})
        rows = []
        for level in order:
            rows.append([level] + [f"{lengths[level][layer]:.0f}" for layer in layers] + [f"{sum(lengths[level].values()):.0f}"])
        rows.append(["all"] + [f"{sum(lengths[l][layer] for l in order):.0f}" for layer in layers] +
                    [f"{sum(sum(lengths[l].values()) for l in order):.0f}"])
        print("\nClock wire length by level and layer (um)\n")
        print(rst(["level"] + layers + ["all"], rows))
    ruled = collections.Counter()
    for n in nets:
        ruled[(n["level"], n["rule"])] += 1
    print("\nClock nets by level and routing rule\n")
    print(rst(["level", "rule", "nets"], [[l, r, c] for (l, r), c in sorted(ruled.items())]))
    wire = collections.defaultdict(float)
    pins = collections.defaultdict(float)
    for n in nets:
        wire[n["level"]] += n["wire_pf"]
        pins[n["level"]] += n["pin_pf"]
    print("\nClock net capacitance by level (pF, slow corner extraction)\n")
    print(rst(["level", "pins", "wire"], [[l, f"{pins[l]:.2f}", f"{wire[l]:.2f}"] for l in order]))

    # 4. latency by branch, after the tree and after routing
    def arrivals(rows):
        result = {}
        for s in rows:
            if s["kind"] != "register":
                continue
            if s["arrival_slow"] == "NA":
                fail(f"register pin {s['pin']} has no arrival")
            result[plain(s["pin"])] = (plain(s["branch"]), float(s["arrival_slow"]))
        return result
    before = arrivals(cts_sinks)
    after = arrivals(sinks)
    if set(before) != set(after):
        fail(f"the register pins differ: {len(set(before) ^ set(after))} in one table only")
    branches = collections.defaultdict(lambda: ([], []))
    for pin, (branch, time) in after.items():
        branches[branch][0].append(before[pin][1])
        branches[branch][1].append(time)
    rows = []
    for branch, (b, a) in sorted(branches.items(), key=lambda item: statistics.mean(item[1][1])):
        label = "registers without a root gate" if branch == "-" else branch.replace(".u_cell", "")
        rows.append([label, len(a), f"{min(b):.3f}", f"{statistics.mean(b):.3f}", f"{max(b):.3f}",
                     f"{min(a):.3f}", f"{statistics.mean(a):.3f}", f"{max(a):.3f}",
                     f"{statistics.mean(a) - statistics.mean(b):+.3f}"])
    all_b = [t for _, t in before.values()]
    all_a = [t for _, t in after.values()]
    rows.append(["all", len(all_a), f"{min(all_b):.3f}", f"{statistics.mean(all_b):.3f}", f"{max(all_b):.3f}",
                 f"{min(all_a):.3f}", f"{statistics.mean(all_a):.3f}", f"{max(all_a):.3f}",
                 f"{statistics.mean(all_a) - statistics.mean(all_b):+.3f}"])
    print("\nclk arrival at the registers by root gate, slow corner (ns): after the tree (wires")
    print("estimated from placement) and after routing (extracted)\n")
    print(rst(["branch", "registers", "tree least", "mean", "latest", "routed least", "mean", "latest", "mean shift"], rows))
    print(f"\nSkew after the tree {max(all_b) - min(all_b):.3f} ns, after routing {max(all_a) - min(all_a):.3f} ns.")
    gate_before = {plain(c["name"]): c["arrival_slow"] for c in cts_cells if c["kind"] == "root_gate"}
    rows = []
    shifts = []
    for c in cells:
        if c["kind"] != "root_gate":
            continue
        name = plain(c["name"])
        if name not in gate_before or "NA" in (gate_before[name], c["arrival_slow"]):
            fail(f"root gate {name} has no clock arrival in both tables")
        gate_shift = float(c["arrival_slow"]) - float(gate_before[name])
        b, a = branches[name]
        below = (statistics.mean(a) - float(c["arrival_slow"])) - (statistics.mean(b) - float(gate_before[name]))
        shifts.append((gate_shift, below))
    print(f"Of the mean shift of the {len(shifts)} gated branches from the tree to routing, the way from the pin "
          f"to the root gate takes {min(x for x, _ in shifts):+.3f} to {max(x for x, _ in shifts):+.3f} ns "
          f"(mean {statistics.mean(x for x, _ in shifts):+.3f}), and the way below the root gate "
          f"{min(y for _, y in shifts):+.3f} to {max(y for _, y in shifts):+.3f} ns (mean {statistics.mean(y for _, y in shifts):+.3f}).")
    spread_in = statistics.pstdev([statistics.mean(a) for _, a in branches.values()])
    print(f"Spread of the branch means after routing: {min(statistics.mean(a) for _, a in branches.values()):.3f} to "
          f"{max(statistics.mean(a) for _, a in branches.values()):.3f} ns; widest spread inside one branch "
          f"{max(max(a) - min(a) for _, a in branches.values()):.3f} ns.")

    # 5. cells added by the layout
    if not whole:
        print("\nCells that the layout adds: not counted, since the power file holds the clock cells alone.")
        return
    synth = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\S+)\s*\(")
    with open(synth_path) as channel:
        for line in channel:
            m = pattern.match(line)
            if m:
                synth[plain(m.group(2))] = m.group(1)
    if not synth:
        fail(f"no cells in {synth_path}")
    added = collections.Counter()
    resized = 0
    removed = set(synth)
    kinds_of = [("clock tree", r"^clkbuf_|^clkload"), ("hold repair", r"^hold\d"),
                ("timing repair", r"^(rebuffer|split|remap|clone|gate_clone)\d*"),
                ("design repair (slew, capacitance, fanout)", r"^(load_slew|max_cap|max_length|fanout|wire)\d"),
                ("port buffers", r"^(input|output)\d"), ("scan output buffers", r"^scan_out_buffer"),
                ("antenna diodes", r"^ANTENNA"), ("tie cells", r"^(tie|TIE)"), ("taps", r"^TAP_"),
                ("fill", r"^FILLER_")]
    for name, (cell, *_rest) in power.items():
        if name in synth:
            removed.discard(name)
            if synth[name] != cell:
                resized += 1
            continue
        if cell.startswith("sg13g2_tie"):
            added["tie cells"] += 1
            continue
        for label, regex in kinds_of:
            if re.match(regex, name):
                added[label] += 1
                break
        else:
            added["other: " + re.sub(r"\d+", "#", name)[:24]] += 1
    rows = [[label, count] for label, count in added.most_common() if label != "fill"]
    placed = sum(1 for n in power if not n.startswith("FILLER_"))
    rows.append(["all but fill", sum(c for l, c in added.items() if l != "fill")])
    print(f"\nCells that the layout adds to the synthesized netlist ({len(synth)} cells; {placed} placed "
          f"without fill; {len(removed)} synthesized cells removed, {resized} resized)\n")
    print(rst(["kind", "cells"], rows))


if __name__ == "__main__":
    main()
