#!/usr/bin/env python3
# usage: scripts/eco_cones.py OUT_DIR LAYOUT_NETLIST NEW_NETLIST LIBERTY...
#
# Writes the edit list that makes a routed netlist compute a netlist
# synthesized from changed RTL. Both are simulated from the same random values
# on register outputs, input ports and macro outputs. A register counts as
# changed where its next state simulates differently or where it reads a new
# register. Its fan-in cone is copied from the new netlist, except where a net
# of the cone equals a routed net or its complement: each pair that simulation
# suggests is proved by z3 before the routed net is used. The equivalence
# check of the edited layout against the new RTL is the proof of the whole.
import hashlib
import re
import subprocess
import sys
from collections import defaultdict

WIDTH = 4096
MASK = (1 << WIDTH) - 1


SEGMENTS = 8
SEGMENT = WIDTH // SEGMENTS


def seeded(name):
    # each segment of the patterns has its own bias, so that rare values of
    # an address or a count (all zeros, all ones) occur too
    words = []
    for index in range(6):
        digest = b""
        for block in range(WIDTH // 512):
            digest += hashlib.sha512(("%s/%d/%d" % (name, index, block)).encode()).digest()
        words.append(int.from_bytes(digest, "little") & MASK)
    value = 0
    for segment in range(SEGMENTS):
        mask = ((1 << SEGMENT) - 1) << (segment * SEGMENT)
        if segment < 2:
            bits = words[0]
        elif segment in (2, 3):
            bits = words[0] & words[1] & words[2] & words[3]
        elif segment in (4, 5):
            bits = words[0] | words[1] | words[2] | words[3]
        elif segment == 6:
            bits = words[0] & words[1] & words[2] & words[3] & words[4] & words[5]
        else:
            bits = words[0] | words[1] | words[2] | words[3] | words[4] | words[5]
        value |= bits & mask
    return value


# liberty
def read_liberty(paths):
    cells = {}
    header = re.compile(r'(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
    for path in paths:
        stack = []
        for line in open(path, errors="replace"):
            text = line.strip()
            match = header.match(text)
            if match:
                group, name = match.group(1), match.group(2)
                record = {"group": group, "name": name}
                if group == "cell":
                    record["cell"] = {"inputs": [], "outputs": {}, "buses": {},
                                      "kind": "comb" if name.startswith("sg13g2_") else "macro"}
                    cells[name] = record["cell"]
                elif group in ("pin", "bus") and stack and stack[-1]["group"] == "cell":
                    record["pin"] = {"direction": None, "function": None}
                elif group in ("ff", "latch") and stack and stack[-1]["group"] == "cell":
                    if stack[-1]["cell"]["kind"] == "comb":
                        stack[-1]["cell"]["kind"] = "seq"
                stack.append(record)
                text = text[match.end():]
            if stack:
                top = stack[-1]
                if "pin" in top:
                    found = re.search(r"direction\s*:\s*\"?(\w+)", text)
                    if found:
                        top["pin"]["direction"] = found.group(1)
                    found = re.search(r'function\s*:\s*"([^"]*)"', text)
                    if found:
                        top["pin"]["function"] = found.group(1)
                if "clock_gating_integrated_cell" in text:
                    for record in reversed(stack):
                        if record["group"] == "cell":
                            record["cell"]["kind"] = "gate"
                            break
            for _ in range(text.count("{")):
                stack.append({"group": "other", "name": ""})
            for _ in range(text.count("}")):
                if not stack:
                    break
                record = stack.pop()
                if "pin" in record:
                    cell = stack[-1]["cell"]
                    if record["group"] == "bus":
                        cell["buses"][record["name"]] = record["pin"]["direction"]
                    elif record["pin"]["direction"] == "input":
                        cell["inputs"].append(record["name"])
                    elif record["pin"]["direction"] == "output":
                        cell["outputs"][record["name"]] = record["pin"]["function"]
    return cells


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    expression = re.sub(r"\b1\b", "MASK", re.sub(r"\b0\b", "ZERO", expression))
    source = "lambda %s: (%s) & MASK" % (", ".join(names), expression)
    return names, eval(source, {"MASK": MASK, "ZERO": 0})


# netlist
def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


TOKEN = re.compile(r"\\\S+|\d+'[bh]\w+|[\w$]+(?:\[\d+\])?|[.(){},]")


def read_netlist(path):
    text = open(path).read()
    ports = {}
    instances = {}
    body = text[text.index(");") + 2:]
    for match in re.finditer(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
        for name in match.group(5).split(","):
            name = clean(name)
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports["%s[%d]" % (name, bit)] = match.group(1)
            else:
                ports[name] = match.group(1)
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(body):
        master, name, pins = match.group(1), clean(match.group(2)), match.group(3)
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        connections = {}
        tokens = [clean(t) if t.startswith("\\") else t for t in TOKEN.findall(pins)]
        index = 0
        while index < len(tokens):
            if tokens[index] != ".":
                index += 1
                continue
            pin = tokens[index + 1]
            index += 3
            nets = []
            braced = False
            while tokens[index] != ")":
                if tokens[index] == "{":
                    braced = True
                elif tokens[index] not in "},":
                    nets.append(tokens[index])
                index += 1
            if len(nets) == 1 and not braced:
                connections[pin] = nets[0]
            elif nets:
                for position, net in enumerate(nets):
                    connections["%s[%d]" % (pin, len(nets) - 1 - position)] = net
        instances[name] = (master, connections)
    return ports, instances


class Netlist:
    def __init__(self, path, cells, label):
        self.label = label
        self.ports, self.instances = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)
            else:
                self.loads[name].append(("port", name))
        for name, (master, connections) in self.instances.items():
            cell = cells.get(master)
            if cell is None:
                raise SystemExit("%s: no Liberty cell %s for %s" % (label, master, name))
            for pin, net in connections.items():
                if pin in cell["outputs"] or cell["buses"].get(pin.split("[")[0]) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.values = {}
        self.paths = {}

    def register(self, instance):
        return instance.split("$")[0]

    def leaf(self, net):
        source, pin = self.driver[net]
        if source == "port":
            return seeded("port " + pin)
        master, connections = self.instances[source]
        kind = self.cells[master]["kind"]
        if kind == "seq":
            return seeded("register %s %s" % (self.register(source), pin))
        if kind == "gate":
            return seeded("clock %s" % net)
        if kind == "macro" or self.cells[master]["outputs"].get(pin) is None:
            return seeded("macro %s %s" % (source, pin))
        return None

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current not in self.driver:
                raise SystemExit("%s: net %s has no driver" % (self.label, current))
            value = self.leaf(current)
            if value is not None:
                self.values[current] = value
                stack.pop()
                continue
            source, pin = self.driver[current]
            master, connections = self.instances[source]
            names, function = self.cells[master]["compiled"][pin]
            pending = [connections[n] for n in names if connections.get(n) not in self.values]
            if pending:
                stack.extend(pending)
                continue
            self.values[current] = function(*[self.values[connections[n]] for n in names])
            stack.pop()
        return self.values[net]

    def reaches(self, sources):
        # nets whose cone holds the outputs of the given registers
        reached = set()
        queue = [self.instances[name][1]["Q"] for name in sources]
        while queue:
            net = queue.pop()
            if net in reached:
                continue
            reached.add(net)
            for name, pin in self.loads.get(net, []):
                if name == "port":
                    continue
                master, connections = self.instances[name]
                if self.cells[master]["kind"] != "comb":
                    continue
                for output in self.cells[master]["outputs"]:
                    if output in connections:
                        queue.append(connections[output])
        return reached

    def flops(self):
        result = {}
        for name, (master, connections) in self.instances.items():
            if self.cells[master]["kind"] == "seq":
                result[self.register(name)] = name
        return result

    def clock_path(self, instance):
        # gating cells between a register's clock pin and the port
        if instance not in self.paths:
            self.paths[instance] = self.clock_path_from(self.instances[instance][1]["CLK"])
        return self.paths[instance]

    def clock_keys(self, instance):
        return [("port:" + enable) if source == "port" else source for source, enable in self.clock_path(instance)]

    def next_state(self, instance):
        # the value after an edge: the data where every gate in the clock's
        # path is open, else the register's own value; synthesis may move an
        # enable between a gate and a multiplexer in front of the data pin
        connections = self.instances[instance][1]
        enable = MASK
        for value in self.clock_enable(instance):
            enable &= value
        data = self.value(connections["D"])
        held = self.value(connections["Q"])
        return (enable & data) | (~enable & held & MASK)

    def clock_enable(self, instance):
        return sorted(self.value(enable) for source, enable in self.clock_path(instance) if source != "port")

    def clock_path_from(self, net):
        gates = []
        while True:
            source, pin = self.driver[net]
            if source == "port":
                gates.append(("port", pin))
                return gates
            master, connections = self.instances[source]
            if self.cells[master]["kind"] == "gate":
                gates.append((source, connections["GATE"]))
                net = connections["CLK"]
            else:
                net = connections[self.cells[master]["inputs"][0]]


def main():
    out, layout_path, new_path = sys.argv[1:4]
    cells = read_liberty(sys.argv[4:])
    for cell in cells.values():
        cell["compiled"] = {}
        cell["smt"] = {}
        for pin, function in cell["outputs"].items():
            if function and cell["kind"] == "comb":
                cell["compiled"][pin] = compile_function(function)
                cell["smt"][pin] = smt_function(function)
    layout = Netlist(layout_path, cells, "layout")
    new = Netlist(new_path, cells, "synthesis")

    # every layout net by its values; near-constant nets are left out
    by_value = defaultdict(list)
    for net in sorted(layout.driver):
        source, pin = layout.driver[net]
        if source != "port" and cells[layout.instances[source][0]]["kind"] == "gate":
            continue
        value = layout.value(net)
        ones = bin(value).count("1")
        if min(ones, WIDTH - ones) < 16:
            continue
        candidates = by_value[value]
        if is_buffer(layout, net):
            candidates.append(net)
        else:
            candidates.insert(0, net)

    layout_flops = layout.flops()
    new_flops = new.flops()
    missing = sorted(set(layout_flops) - set(new_flops))
    if missing:
        raise SystemExit("registers of the layout missing from the new netlist: %s" % ", ".join(missing[:10]))
    added = sorted(set(new_flops) - set(layout_flops))

    # registers whose next state simulates differently, or that read a new one
    reads_new = new.reaches(set(new_flops[r] for r in added))
    changed = []
    for register in sorted(new_flops):
        if register in added:
            continue
        instance = new_flops[register]
        connections = new.instances[instance][1]
        old_connections = layout.instances[layout_flops[register]][1]
        if new.next_state(instance) != layout.next_state(layout_flops[register]) or connections["D"] in reads_new:
            changed.append(register)
        elif new.value(connections["RESET_B"]) != layout.value(old_connections["RESET_B"]):
            raise SystemExit("reset of %s changed; the edit list covers data pins only" % register)
    for register in changed:
        instance = new_flops[register]
        if new.clock_enable(instance) != layout.clock_enable(layout_flops[register]):
            raise SystemExit("clock enable of %s changed; the edit list covers data pins only" % register)

    # outputs come from registers and stay; macro inputs may change
    for port, direction in sorted(new.ports.items()):
        if direction == "output" and not port.startswith("scan_out"):
            if new.value(port) != layout.value(port) or port in reads_new:
                raise SystemExit("output %s changed; the edit list covers registers and macro pins only" % port)
    macro_pins = []
    for name, (master, connections) in sorted(new.instances.items()):
        if cells[master]["kind"] != "macro":
            continue
        old = layout.instances[name][1]
        for pin in sorted(connections):
            if pin.endswith("CLK") or not (pin in cells[master]["inputs"]
                                           or cells[master]["buses"].get(pin.split("[")[0]) == "input"):
                continue
            if new.value(connections[pin]) != layout.value(old[pin]) or connections[pin] in reads_new:
                macro_pins.append((name, pin))

    prover = Prover(layout, new)
    edits = Edits(layout, new, by_value, prover)
    for register in added:
        edits.new_flop(new_flops[register])
    for register in added:
        edits.flop_pins(new_flops[register], new_flops[register], ["D"])
    per_register = []
    for register in changed:
        before = edits.copied + edits.inverted
        edits.flop_pins(new_flops[register], layout_flops[register], ["D"])
        per_register.append((register, edits.copied + edits.inverted - before))
    for name, pin in macro_pins:
        before = edits.copied + edits.inverted
        edits.lines.append("connect %s %s %s" % (tcl(name), pin, tcl(edits.net(new.instances[name][1][pin]))))
        per_register.append(("%s/%s" % (name, pin), edits.copied + edits.inverted - before))
    for register in added:
        edits.flop_clock(new_flops[register], layout_flops)
    prover.close()
    dead = edits.dead([layout.instances[layout_flops[r]][1]["D"] for r in changed]
                      + [layout.instances[name][1][pin] for name, pin in macro_pins])

    # copies of a net through the buffers and inverter pairs of its repeater tree
    roots = defaultdict(list)
    key_of = {}
    for net in layout.driver:
        root, parity = net, 0
        while True:
            kind = repeater(layout, root)
            if kind is None:
                break
            if kind == "inverter":
                parity ^= 1
            source, pin = layout.driver[root]
            master, connections = layout.instances[source]
            root = connections[layout.cells[master]["inputs"][0]]
        key_of[net] = (root, parity)
        roots[(root, parity)].append(net)
    aliases = ["alias %s {%s}" % (tcl(net), " ".join(tcl(n) for n in sorted(roots[key_of[net]])))
               for net in sorted(edits.reused) if len(roots[key_of[net]]) > 1]

    with open(out + "/edits.tcl", "w") as file:
        file.write("# generated by scripts/eco_cones.py from %s and %s\n" % (layout_path, new_path))
        for line in edits.lines + aliases:
            file.write(line + "\n")
    counts = defaultdict(int)
    for master in edits.masters:
        counts[master] += 1
    with open(out + "/cones.txt", "w") as file:
        file.write("registers added: %d\n" % len(added))
        file.write("registers changed: %d\n" % len(changed))
        file.write("macro pins changed: %d\n" % len(macro_pins))
        file.write("cells copied: %d\n" % edits.copied)
        file.write("inverters for complements: %d\n" % edits.inverted)
        file.write("nets taken from the layout: %d\n" % len(edits.reused))
        file.write("layout cells left driving nothing: %d\n" % len(dead))
        file.write("proofs: %d equal, %d complement, %d refuted\n" % (prover.equal, prover.complement, prover.refuted))
        file.write("cells by master:\n")
        for master in sorted(counts):
            file.write("  %s %d\n" % (master, counts[master]))
        file.write("registers added:\n")
        for register in added:
            file.write("  %s\n" % register)
        file.write("registers changed, with the cells first copied for each:\n")
        for register, count in per_register:
            file.write("  %s %d\n" % (register, count))
    print("".join(open(out + "/cones.txt").readlines()[:6]), end="")


def is_buffer(netlist, net):
    source, pin = netlist.driver[net]
    if source == "port":
        return False
    master = netlist.instances[source][0]
    return netlist.cells[master]["outputs"].get(pin) == "A"


def repeater(netlist, net):
    source, pin = netlist.driver[net]
    if source == "port":
        return None
    master = netlist.instances[source][0]
    function = netlist.cells[master]["outputs"].get(pin)
    if netlist.cells[master]["kind"] != "comb":
        return None
    return {"A": "buffer", "!A": "inverter", "!(A)": "inverter"}.get(function)


def tcl(name):
    return "{%s}" % name


# liberty function to SMT-LIB
def smt_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^&|()]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            return "(not %s)" % primary()
        if token == "(":
            value = disjunction()
            take()
            return value
        if token == "1":
            return "true"
        if token == "0":
            return "false"
        return "{%s}" % token

    def conjunction():
        terms = [primary()]
        while peek() in ("*", "&"):
            take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else "(and %s)" % " ".join(terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else "(xor %s)" % " ".join(terms)

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else "(or %s)" % " ".join(terms)

    return disjunction()


class Prover:
    def __init__(self, layout, new):
        self.netlists = {"o": layout, "n": new}
        self.defined = set()
        self.leaves = set()
        self.process = subprocess.Popen(["z3", "-in", "-smt2"], stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                                        text=True, bufsize=1)
        self.equal = self.complement = self.refuted = 0

    def symbol(self, side, net):
        return "|%s:%s|" % (side, net.replace("|", "_"))

    def define(self, side, net):
        netlist = self.netlists[side]
        stack = [net]
        text = []
        while stack:
            current = stack[-1]
            key = (side, current)
            if key in self.defined:
                stack.pop()
                continue
            if netlist.leaf(current) is not None:
                leaf = "|leaf:%x|" % (netlist.leaf(current) & ((1 << 160) - 1))
                if leaf not in self.leaves:
                    self.leaves.add(leaf)
                    text.append("(declare-const %s Bool)" % leaf)
                text.append("(define-fun %s () Bool %s)" % (self.symbol(side, current), leaf))
                self.defined.add(key)
                stack.pop()
                continue
            source, pin = netlist.driver[current]
            master, connections = netlist.instances[source]
            function = netlist.cells[master]["smt"][pin]
            names = re.findall(r"\{(\w+)\}", function)
            pending = [connections[n] for n in names if (side, connections[n]) not in self.defined]
            if pending:
                stack.extend(pending)
                continue
            expression = re.sub(r"\{(\w+)\}", lambda m: self.symbol(side, connections[m.group(1)]), function)
            text.append("(define-fun %s () Bool %s)" % (self.symbol(side, current), expression))
            self.defined.add(key)
            stack.pop()
        if text:
            self.process.stdin.write("\n".join(text) + "\n")

    def ask(self, query):
        self.process.stdin.write("(push)\n(assert %s)\n(check-sat)\n(pop)\n" % query)
        self.process.stdin.flush()
        answer = self.process.stdout.readline().strip()
        if answer not in ("sat", "unsat"):
            raise SystemExit("z3 answered %r" % answer)
        return answer == "unsat"

    def same(self, layout_net, new_net, inverted=False):
        self.define("o", layout_net)
        self.define("n", new_net)
        old, new = self.symbol("o", layout_net), self.symbol("n", new_net)
        query = "(= %s %s)" % (old, new) if inverted else "(distinct %s %s)" % (old, new)
        if self.ask(query):
            if inverted:
                self.complement += 1
            else:
                self.equal += 1
            return True
        self.refuted += 1
        return False

    def close(self):
        self.process.stdin.close()
        self.process.wait()


class Edits:
    def __init__(self, layout, new, by_value, prover):
        self.layout = layout
        self.new = new
        self.by_value = by_value
        self.prover = prover
        self.built = {}
        self.lines = []
        self.copied = 0
        self.inverted = 0
        self.reused = set()
        self.masters = []
        self.count = 0
        self.checked = set()
        self.gate_copies = {}
        self.gate_targets = {}

    def name(self, kind):
        self.count += 1
        return "eco_%s_%d" % (kind, self.count)

    def match(self, net):
        value = self.new.value(net)
        for candidate in self.by_value.get(value, [])[:3]:
            if self.prover.same(candidate, net):
                return candidate, False
        for candidate in self.by_value.get(~value & MASK, [])[:3]:
            if self.prover.same(candidate, net, inverted=True):
                return candidate, True
        return None, False

    def net(self, net):
        # a layout net with the function of the new netlist's net, built if none
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.built:
                stack.pop()
                continue
            source, pin = self.new.driver[current]
            if source == "port":
                self.built[current] = current
                stack.pop()
                continue
            master, connections = self.new.instances[source]
            cell = self.new.cells[master]
            if cell["kind"] == "comb" and not cell["inputs"]:
                self.copy(current, master, pin, connections)
                stack.pop()
                continue
            if current not in self.checked:
                self.checked.add(current)
                candidate, inverted = self.match(current)
                if candidate and not inverted:
                    self.built[current] = candidate
                    self.reused.add(candidate)
                    stack.pop()
                    continue
                if candidate:
                    output = self.name("net")
                    self.lines.append("cell %s sg13g2_inv_1 {A %s Y %s}" % (self.name("cell"), tcl(candidate), tcl(output)))
                    self.reused.add(candidate)
                    self.inverted += 1
                    self.masters.append("sg13g2_inv_1")
                    self.built[current] = output
                    stack.pop()
                    continue
            if cell["kind"] != "comb":
                raise SystemExit("net %s comes from %s %s, which the layout lacks" % (current, master, source))
            pending = [connections[p] for p in cell["inputs"] if p in connections and connections[p] not in self.built]
            if pending:
                stack.extend(pending)
                continue
            self.copy(current, master, pin, connections)
            stack.pop()
        return self.built[net]

    def copy(self, net, master, pin, connections):
        output = self.name("net")
        pins = ["%s %s" % (p, tcl(self.built[connections[p]])) for p in self.new.cells[master]["inputs"] if p in connections]
        pins.append("%s %s" % (pin, tcl(output)))
        self.lines.append("cell %s %s {%s}" % (self.name("cell"), master, " ".join(pins)))
        self.copied += 1
        self.masters.append(master)
        self.built[net] = output

    def new_flop(self, instance):
        master, connections = self.new.instances[instance]
        output = self.name("net")
        self.built[connections["Q"]] = output
        self.lines.append("flop %s %s %s" % (tcl(instance), master.replace("sg13g2_dfrbpq", "sg13g2_sdfrbpq"), tcl(output)))
        self.masters.append(master)

    def flop_pins(self, instance, target, pins):
        master, connections = self.new.instances[instance]
        for pin in pins:
            self.lines.append("connect %s %s %s" % (tcl(target), pin, tcl(self.net(connections[pin]))))

    def flop_clock(self, instance, layout_flops):
        # registers of the layout clocked as this one: by the same leaf gate, or
        # by no leaf gate under the same root gate or pin
        keys = self.new.clock_keys(instance)
        layout_keys = {register: self.layout.clock_keys(name) for register, name in layout_flops.items()}
        gate = None
        if not keys[0].startswith("port:") and not keys[0].endswith(".u_cell"):
            gate = keys[0]
            keys = keys[1:]
        if gate is None:
            siblings = [layout_flops[r] for r in sorted(layout_flops) if layout_keys[r] == keys]
            self.clock_line(instance, siblings)
            return
        if gate not in self.gate_targets:
            shared = [self.new.register(name) for name, (master, connections) in self.new.instances.items()
                      if self.new.cells[master]["kind"] == "seq" and self.new.clock_keys(name)[0] == gate]
            targets = set(layout_keys[r][0] for r in shared if r in layout_flops)
            self.gate_targets[gate] = targets.pop() if len(targets) == 1 else None
        target = self.gate_targets[gate]
        if target is not None:
            siblings = [layout_flops[r] for r in sorted(layout_flops) if layout_keys[r][0] == target]
            self.clock_line(instance, siblings)
            return

        # a gate of its own for each eight registers, hung where the layout's
        # gates under the same root gate or pin hang
        copies = self.gate_copies.setdefault(gate, [])
        if not copies or copies[-1][1] == 8:
            master, connections = self.new.instances[gate]
            enable = self.net(connections["GATE"])
            output = self.name("clock")
            peers = [name for name, (m, c) in self.layout.instances.items()
                     if self.layout.cells[m]["kind"] == "gate" and not name.endswith(".u_cell")
                     and [("port:" + e) if s == "port" else s for s, e in self.layout.clock_path_from(c["CLK"])] == keys]
            if not peers:
                raise SystemExit("no gate of the layout hangs as %s" % gate)
            self.lines.append("gate %s %s %s %s {%s}" % (self.name("gate"), master, tcl(enable), tcl(output),
                                                       " ".join(tcl(p) for p in sorted(peers))))
            self.masters.append(master)
            copies.append([output, 0])
        copies[-1][1] += 1
        self.lines.append("connect %s CLK %s" % (tcl(instance), tcl(copies[-1][0])))
        siblings = self.usable(instance, [layout_flops[r] for r in sorted(layout_flops)
                                          if layout_keys[r][-len(keys):] == keys])
        if not siblings:
            raise SystemExit("no register of the layout can take %s into its chain" % instance)
        self.lines.append("scan %s {%s}" % (tcl(instance), " ".join(tcl(s) for s in siblings)))

    def dead(self, released):
        # layout cells that drive nothing once the changed pins take their new
        # cones
        loads = {net: len(pins) for net, pins in self.layout.loads.items()}
        for net in released:
            loads[net] -= 1
        used = set()
        for line in self.lines:
            used.update(re.findall(r"\{([^{}]*)\}", line))
        queue = list(released)
        dead = set()
        while queue:
            net = queue.pop()
            if loads.get(net, 0) > 0 or net in used:
                continue
            source, pin = self.layout.driver[net]
            if source == "port" or source in dead:
                continue
            master, connections = self.layout.instances[source]
            if self.layout.cells[master]["kind"] != "comb":
                continue
            dead.add(source)
            for input_pin in self.layout.cells[master]["inputs"]:
                if input_pin in connections:
                    loads[connections[input_pin]] -= 1
                    queue.append(connections[input_pin])
        return dead

    def usable(self, instance, siblings):
        # a register beside which a new one can go: the same reset, and no
        # synchroniser, whose first stage must not feed a scan chain's next flop
        reset = self.new.value(self.new.instances[instance][1]["RESET_B"])
        siblings = [s for s in siblings if "sync" not in s
                    and self.layout.value(self.layout.instances[s][1]["RESET_B"]) == reset]
        unit = instance.rsplit(".", 1)[0] + "."
        return [s for s in siblings if s.startswith(unit)] or siblings

    def clock_line(self, instance, siblings):
        siblings = self.usable(instance, siblings)
        if not siblings:
            raise SystemExit("no register of the layout is clocked as %s" % instance)
        self.lines.append("clock %s {%s}" % (tcl(instance), " ".join(tcl(s) for s in siblings)))


if __name__ == "__main__":
    main()
