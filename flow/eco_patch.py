#!/usr/bin/env python3
import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

BLOCK = 256
BLOCKS = 24
# In each block of patterns every input takes its own probability of a one, so that wide terms that
# mix ones and zeros (a count at zero with a kind and a state) are reached too. A bias is the number
# of random words combined and how.
BIASES = [(0, "or"), (1, "and"), (1, "or"), (3, "and"), (3, "or")]
WIDTH = BLOCK * BLOCKS
MASK = (1 << WIDTH) - 1
# A signature with fewer ones or zeros than this is not trusted for matching.
MIN_WEIGHT = 16


# LIBERTY

def tokenize_function(text):
    return re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]", text)


def compile_function(text, pins):
    tokens = tokenize_function(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take()
        if token == "!":
            result = f"(~{factor()})"
        elif token == "(":
            result = expression()
            take()
        elif token in ("0", "1"):
            result = "0" if token == "0" else "-1"
        else:
            if token not in pins:
                pins.append(token)
            result = f"v[{pins.index(token)}]"
        while peek() == "'":
            take()
            result = f"(~{result})"
        return result

    def term():
        result = factor()
        while peek() is not None and (peek() in ("*", "&") or peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {factor()})"
        return result

    def xor_term():
        result = term()
        while peek() == "^":
            take()
            result = f"({result} ^ {term()})"
        return result

    def expression():
        result = xor_term()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {xor_term()})"
        return result

    code = expression()
    return eval(f"lambda v: {code}")


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            stack = []
            cell = None
            pin = None
            for line in handle:
                if "{" not in line and "}" not in line and ":" not in line:
                    continue
                header = re.match(r"\s*(\w+)\s*\((.*)\)\s*\{", line)
                if header:
                    kind, name = header.groups()
                    name = name.strip().strip('"')
                    stack.append((kind, name))
                    if kind == "cell":
                        cell = cells.setdefault(name, dict(directions={}, functions={}, kind="comb",
                                                           clocks=set()))
                    elif kind in ("pin", "bus") and cell is not None and len(stack) == 3:
                        pin = re.sub(r"\[.*", "", name)
                    elif kind in ("ff", "latch", "statetable") and cell is not None and cell["kind"] != "gate":
                        cell["kind"] = "flop"
                    if "}" in line[header.end():]:
                        stack.pop()
                    continue
                attribute = re.match(r"\s*(\w+)\s*:\s*\"?([^;\"]*)\"?\s*;", line)
                if attribute and cell is not None:
                    key, value = attribute.groups()
                    if key == "clock_gating_integrated_cell":
                        cell["kind"] = "gate"
                    elif stack and stack[-1][0] in ("pin", "bus") and len(stack) == 3:
                        if key == "direction":
                            cell["directions"][pin] = value.strip()
                        elif key == "function":
                            cell["functions"][pin] = value.strip()
                        elif key == "clock" and value.strip() == "true":
                            cell["clocks"].add(pin)
                for _ in range(line.count("}")):
                    if stack:
                        kind, _name = stack.pop()
                        if kind == "cell":
                            cell = None
    for cell in cells.values():
        cell["compiled"] = {}
        for pin, text in cell["functions"].items():
            inputs = []
            cell["compiled"][pin] = (compile_function(text, inputs), inputs)
    return cells


# NETLIST

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdBHD][0-9a-fA-FxXzZ_]+|\d+|[\[\]:(){},;.=]")


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.widths = {}
        self.ports = {}
        self.insts = {}
        self.alias = {}
        self.parse()

    def peek(self):
        return self.tokens[self.position]

    def take(self, expected=None):
        token = self.tokens[self.position]
        self.position += 1
        if expected is not None and token != expected:
            raise SystemExit(f"netlist: expected {expected}, found {token} at token {self.position}")
        return token

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def parse(self):
        while self.take() != "module":
            pass
        self.take()
        if self.peek() == "(":
            while self.take() != ")":
                pass
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire"):
                self.declaration(token)
            elif token == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                for a, b in zip(left, right):
                    self.alias[a] = b
            else:
                self.instance(token)

    def declaration(self, kind):
        msb = lsb = None
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
        while True:
            name = self.name(self.take())
            if msb is not None:
                self.widths[name] = (msb, lsb)
            if kind != "wire":
                self.ports[name] = (kind, msb, lsb)
            if self.take() == ";":
                return

    def bits(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def expression(self):
        token = self.take()
        if token == "{":
            result = []
            while True:
                result += self.expression()
                if self.take() == "}":
                    return result
        if token[0].isdigit():
            size, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return [f"%{(number >> i) & 1}" for i in reversed(range(int(size)))]
        name = self.name(token)
        if self.position < len(self.tokens) and self.peek() == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return self.bits(name)

    def instance(self, master):
        name = self.name(self.take())
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression()
            self.take(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.insts[name] = (master, pins)

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 64:
            net = self.alias[net]
            seen += 1
        return net


# SIMULATION

# Focused patterns copy the inputs of one pattern that told the netlists apart and flip a few of them,
# so that the difference reaches every register behind it. In some of them one unit's registers take
# fresh values, which meets the difference with rare states of the units around it (a full free FIFO).
FOCUS = []
FLIPS = (3, 4, 5)


def source(key):
    rng = random.Random(key)
    value = 0
    for block in range(BLOCKS):
        count, kind = BIASES[0] if block < 2 else rng.choice(BIASES)
        word = rng.getrandbits(BLOCK)
        for _ in range(count):
            other = rng.getrandbits(BLOCK)
            word = word & other if kind == "and" else word | other
        value |= word << (block * BLOCK)
    base = value
    ones = (1 << BLOCK) - 1
    unit = key.split(":", 1)[1].split(".", 1)[0]
    for index, (position, fresh) in enumerate(FOCUS):
        if unit == fresh:
            count, kind = rng.choice(BIASES)
            word = rng.getrandbits(BLOCK)
            for _ in range(count):
                other = rng.getrandbits(BLOCK)
                word = word & other if kind == "and" else word | other
            value |= word << ((BLOCKS + index) * BLOCK)
            continue
        word = ones if (base >> position) & 1 else 0
        flip = rng.getrandbits(BLOCK)
        for _ in range(FLIPS[index % len(FLIPS)] - 1):
            flip &= rng.getrandbits(BLOCK)
        value |= (word ^ flip) << ((BLOCKS + index) * BLOCK)
    return value


def focus_on(positions):
    global WIDTH, MASK
    FOCUS[:] = positions
    WIDTH = BLOCK * (BLOCKS + len(FOCUS))
    MASK = (1 << WIDTH) - 1


class Model:
    """One netlist as cells over nets, with one signature per net."""

    def __init__(self, netlist, cells, held, inserted=()):
        self.netlist = netlist
        self.inserted = set(inserted)
        self.alias = {}
        self.cells = cells
        self.held = held
        self.driver = {}
        self.loads = defaultdict(list)
        self.kind = {}
        self.inputs = {}
        self.outputs = {}
        for name, (master, pins) in netlist.insts.items():
            cell = cells.get(master)
            for pin, net in pins.items():
                pins[pin] = netlist.resolve(net)
            outputs = [pin for pin in pins if self.direction(master, pin) == "output"]
            if cell is None:
                kind = "macro"
            elif cell["kind"] in ("flop", "gate"):
                kind = cell["kind"]
            elif outputs and all(re.sub(r"\[.*", "", pin) in cell["functions"] for pin in outputs):
                kind = "comb"
            elif outputs:
                kind = "macro"
            else:
                kind = "none"
            self.kind[name] = kind
            self.outputs[name] = outputs
            self.inputs[name] = [pin for pin in pins if pin not in outputs]
            for pin in outputs:
                self.driver[pins[pin]] = (name, pin)
            for pin in self.inputs[name]:
                self.loads[pins[pin]].append((name, pin))
        self.input_bits = []
        for port, (kind, _msb, _lsb) in netlist.ports.items():
            for bit in netlist.bits(port):
                net = netlist.resolve(bit)
                if kind == "output":
                    self.loads[net].append(("", bit))
                else:
                    self.input_bits.append((port, bit, net))

        # clock nets: from the clock ports and the clock gates' outputs through buffers
        self.clock = set()
        frontier = [net for port, _bit, net in self.input_bits if port in ("clk", "hclk")]
        frontier += [pins[pin] for name, (master, pins) in netlist.insts.items()
                     if self.kind[name] == "gate" for pin in self.outputs[name]]
        while frontier:
            net = frontier.pop()
            if net in self.clock:
                continue
            self.clock.add(net)
            for name, _pin in self.loads.get(net, []):
                if name and self.kind[name] == "comb":
                    frontier += [netlist.insts[name][1][pin] for pin in self.outputs[name]]

        # evaluation order
        self.order = []
        known = {"%0", "%1"} | {net for _port, _bit, net in self.input_bits}
        for name in netlist.insts:
            if self.kind[name] in ("flop", "gate", "macro"):
                known |= {netlist.insts[name][1][pin] for pin in self.outputs[name]}
        count = {}
        waiting = defaultdict(list)
        ready = []
        for name in netlist.insts:
            if self.kind[name] != "comb":
                continue
            nets = {netlist.insts[name][1][pin] for pin in self.inputs[name]} - known
            count[name] = len(nets)
            for net in nets:
                waiting[net].append(name)
            if not nets:
                ready.append(name)
        while ready:
            name = ready.pop()
            self.order.append(name)
            for pin in self.outputs[name]:
                for other in waiting.pop(netlist.insts[name][1][pin], []):
                    count[other] -= 1
                    if count[other] == 0:
                        ready.append(other)
        stuck = [name for name, left in count.items() if left > 0]
        if stuck:
            print(f"eco_patch: {len(stuck)} cells not reached from any source, first {stuck[0]}")
        self.sig = {}

    def direction(self, master, pin):
        cell = self.cells.get(master)
        base = re.sub(r"\[.*", "", pin)
        if cell is not None and base in cell["directions"]:
            return cell["directions"][base]
        return "input"

    def simulate(self, overrides=None):
        overrides = overrides or {}
        sig = {"%0": 0, "%1": MASK}
        for port, bit, net in self.input_bits:
            if port in self.held:
                sig[net] = MASK if self.held[port] else 0
            else:
                sig[net] = source("port:" + bit)
        for name, (master, pins) in self.netlist.insts.items():
            kind = self.kind[name]
            for pin in self.outputs[name] if kind in ("flop", "gate", "macro") else []:
                net = pins[pin]
                if kind == "flop":
                    state = source("reg:" + self.alias.get(name, name))
                    text = self.cells[master]["functions"].get(re.sub(r"\[.*", "", pin), "IQ")
                    sig[net] = (~state & MASK) if "IQN" in text else state
                elif kind == "gate":
                    sig[net] = 0
                else:
                    sig[net] = source(f"macro:{name}/{pin}")
        sig.update({net: value for net, value in overrides.items() if net in sig})
        for name in self.order:
            master, pins = self.netlist.insts[name]
            compiled = self.cells[master]["compiled"]
            for pin in self.outputs[name]:
                net = pins[pin]
                if net in overrides:
                    sig[net] = overrides[net]
                    continue
                function, names = compiled[re.sub(r"\[.*", "", pin)]
                sig[net] = function([sig.get(pins.get(p, "%0"), 0) for p in names]) & MASK
        self.sig = sig
        return sig

    def compare_points(self):
        points = {}
        for name, (master, pins) in self.netlist.insts.items():
            if self.kind[name] not in ("flop", "macro", "gate"):
                continue
            cell = self.cells.get(master)
            clocks = cell["clocks"] if cell else set()
            for pin in self.inputs[name]:
                base = re.sub(r"\[.*", "", pin)
                if base in clocks or base in ("clk", "CLK", "SI", "SE"):
                    continue
                points[(name, pin)] = pins[pin]
        for port, (kind, _msb, _lsb) in self.netlist.ports.items():
            if kind == "output" and port not in self.inserted:
                for bit in self.netlist.bits(port):
                    points[("", bit)] = self.netlist.resolve(bit)
        return points

    def fanin(self, net):
        if net not in self.driver:
            return None, []
        name, _pin = self.driver[net]
        pins = self.netlist.insts[name][1]
        return name, [(pin, pins[pin]) for pin in self.inputs[name]]


def weight_ok(value):
    ones = bin(value).count("1")
    return MIN_WEIGHT <= ones <= WIDTH - MIN_WEIGHT


def base_function(master):
    return re.sub(r"x\d+(p\d+)?f?_ASAP7_75t_(L|R|SL)$", "", master)


# PATCH

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--old", required=True, help="netlist written from the start database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=["scan_en", "test_mode"],
                        help="input ports held at 0 in functional mode")
    parser.add_argument("--inserted", nargs="*", default=["scan_out"],
                        help="output ports that the back end rewires")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    held = {port: 0 for port in args.hold}
    new = Model(Netlist(args.new), cells, held, args.inserted)
    old = Model(Netlist(args.old), cells, held, args.inserted)
    new_sig = new.simulate()
    old_sig = old.simulate()
    report = open(args.report, "w")

    def log(text):
        print(text)
        report.write(text + "\n")

    # REGISTERS
    # Synthesis keeps one of several registers that load the same data, and may keep another one's name
    # after a change. A new register whose data equals that of a register gone from the database is
    # that register under its other name.
    new_points = new.compare_points()
    old_points = old.compare_points()
    added = sorted({name for name, _pin in new_points if name and name not in old.netlist.insts})
    removed = sorted(name for name in old.netlist.insts
                     if old.kind[name] == "flop" and name not in new.netlist.insts
                     and not name.startswith("spare_"))
    for _ in range(2):
        data_old = {}
        for name in removed:
            pins = old.netlist.insts[name][1]
            if "D" in pins:
                data_old.setdefault(old_sig.get(pins["D"]), name)
        for name in added:
            pins = new.netlist.insts[name][1]
            if name not in new.alias and "D" in pins and new_sig.get(pins["D"]) in data_old:
                new.alias[name] = data_old.pop(new_sig[pins["D"]])
        new_sig = new.simulate()
    for name, other in sorted(new.alias.items()):
        log(f"register {name} is {other} of the database")
    added = [name for name in added if name not in new.alias]
    removed = [name for name in removed if name not in new.alias.values()]
    new_points = {(new.alias.get(name, name), pin): net for (name, pin), net in new_points.items()}

    # FOCUS
    # Two more rounds of simulation, each on patterns near those that showed a difference.
    rng = random.Random(1)
    for _ in range(3):
        differ = 0
        for key, net in new_points.items():
            if key in old_points:
                differ |= new_sig.get(net, 0) ^ old_sig.get(old_points[key], 0)
        positions = [bit for bit in range(WIDTH) if (differ >> bit) & 1 and bit < BLOCK * BLOCKS]
        if not positions:
            break
        units = sorted({name.split(".", 1)[0] for name in old.netlist.insts if name.startswith("u_")})
        picked = [(position, "") for position in rng.sample(positions, min(16, len(positions)))]
        picked += [(rng.choice(positions), unit) for unit in units for _ in range(2)]
        focus_on(FOCUS + picked)
        new_sig = new.simulate()
        old_sig = old.simulate()
        log(f"focused on {len(FOCUS)} patterns, {WIDTH} in all")

    def points_wrong(signatures):
        return {key for key, net in new_points.items() if key[0] not in added
                and key in old_points and new_sig.get(net) != signatures.get(old_points[key])}

    for key in new_points:
        if key[0] not in added and key not in old_points:
            raise SystemExit(f"eco_patch: {key[0]}/{key[1]} of the new netlist has no pin in the database")
    changed = sorted(points_wrong(old_sig))
    log(f"compare points: {len(new_points)}, changed {len(changed)}, new registers {len(added)}, "
        f"registers gone {len(removed)}")
    for name, pin in changed:
        log(f"changed {name or 'port'}/{pin}")
    for name in added:
        log(f"new register {name} ({new.netlist.insts[name][0]})")
    for name in removed:
        log(f"register gone {name}")

    # RECTIFICATION
    # From each disagreeing point the two netlists are walked back together, gate by gate. Where both
    # gates have the same function and all inputs but one agree, the walk follows that input. Where
    # they part, the database's net is re-driven with a copy of the new netlist's gate and of whatever
    # the database lacks behind it. Repair buffers of the database are stepped through.
    def usable(net, model):
        if net.startswith("%") or net in model.clock:
            return False
        driver = model.driver.get(net)
        return driver is not None and model.kind[driver[0]] == "comb" and not driver[0].startswith("spare_")

    def step_buffers(net):
        for _ in range(64):
            driver = old.driver.get(net)
            if driver is None or old.kind[driver[0]] != "comb":
                return net
            master = old.netlist.insts[driver[0]][0]
            inputs = old.fanin(net)[1]
            if base_function(master) != "BUF" or len(inputs) != 1:
                return net
            net = inputs[0][1]
        return net

    rectify = {}
    visited = set()

    def align(a, b):
        a = step_buffers(a)
        if a in visited:
            return
        visited.add(a)
        if old_sig.get(a) == new_sig.get(b):
            return
        driver_a = old.driver.get(a)
        driver_b = new.driver.get(b)
        if driver_a is None or driver_b is None or old.kind[driver_a[0]] != "comb" \
                or new.kind[driver_b[0]] != "comb" or not usable(a, old):
            rectify[a] = b
            return
        inputs_a = old.fanin(a)[1]
        inputs_b = new.fanin(b)[1]
        same_function = base_function(old.netlist.insts[driver_a[0]][0]) \
            == base_function(new.netlist.insts[driver_b[0]][0])
        if not same_function or len(inputs_a) != len(inputs_b):
            rectify[a] = b
            return
        left_a = list(inputs_a)
        left_b = []
        for pin_b, net_b in inputs_b:
            match = next((item for item in left_a if old_sig.get(item[1]) == new_sig.get(net_b)), None)
            if match is None:
                left_b.append((pin_b, net_b))
            else:
                left_a.remove(match)
        if not left_b:
            rectify[a] = b
            return
        if len(left_b) == 1:
            align(left_a[0][1], left_b[0][1])
            return
        by_pin = dict(left_a)
        if all(pin in by_pin for pin, _net in left_b):
            for pin, net_b in left_b:
                align(by_pin[pin], net_b)
            return
        rectify[a] = b

    for key in changed:
        align(old_points[key], new_points[key])
    overrides = {a: new_sig[b] for a, b in rectify.items()}
    current = old.simulate(overrides)
    copy_points = sorted(points_wrong(current))
    for a, b in sorted(rectify.items()):
        log(f"re-driven {a} with the function of {b}")
    log(f"{len(rectify)} nets re-driven, {len(copy_points)} points still differ")

    # CELLS
    # Each re-driven net and each point left over gets a copy of its gate and of any cone behind it down
    # to nets that the database has. Candidates for an input are listed so that the flow can take the
    # nearest.
    # Nets behind a re-driven net are left out, or a copy could feed on its own output.
    downstream = set()
    stack = list(rectify)
    while stack:
        net = stack.pop()
        if net in downstream:
            continue
        downstream.add(net)
        for name, _pin in old.loads.get(net, []):
            if name and old.kind[name] == "comb":
                stack += [old.netlist.insts[name][1][pin] for pin in old.outputs[name]]
    available = defaultdict(list)
    for net, value in current.items():
        driver = old.driver.get(net)
        if net.startswith("%") or net in old.clock or net in downstream \
                or (driver is not None and driver[0].startswith("spare_")):
            continue
        if driver is not None or net in dict((n, 1) for _p, _b, n in old.input_bits):
            available[value].append(net)
    lines = []
    made = {}
    counter = [0]

    def new_cell(name):
        master, pins = new.netlist.insts[name]
        counter[0] += 1
        cell_name = f"eco_b_{counter[0]}"
        connections = [(pin, resolve(n)) for pin, n in new.fanin(pins[new.outputs[name][0]])[1]]
        lines.append(["cell", cell_name, master, base_function(master), name])
        for pin, candidates in connections:
            lines.append(["connect", cell_name, pin] + candidates)
        return cell_name, new.outputs[name][0]

    def resolve(net):
        if net in ("%0", "%1"):
            return [net]
        if net in made:
            return [made[net]]
        value = new_sig.get(net)
        if value is not None and weight_ok(value) and value in available:
            return sorted(available[value], key=lambda n: (len(old.loads.get(n, [])), n))[:8]
        # The database often has the complement, since synthesis picks either polarity.
        if value is not None and weight_ok(value) and (~value & MASK) in available:
            out_net = f"eco_b_net_{counter[0] + 1}"
            made[net] = out_net
            counter[0] += 1
            cell_name = f"eco_b_{counter[0]}"
            lines.append(["cell", cell_name, "INVx1_ASAP7_75t_R", "INV", "complement"])
            lines.append(["connect", cell_name, "A"]
                         + sorted(available[~value & MASK], key=lambda n: (len(old.loads.get(n, [])), n))[:8])
            lines.append(["drive", cell_name, "Y", out_net])
            return [out_net]
        name, _inputs = new.fanin(net)
        if name is None or new.kind[name] != "comb":
            raise SystemExit(f"eco_patch: net {net} has no driver in the new netlist that the flow can copy")
        out_net = f"eco_b_net_{counter[0] + 1}"
        made[net] = out_net
        cell_name, out_pin = new_cell(name)
        lines.append(["drive", cell_name, out_pin, out_net])
        return [out_net]

    for a, b in rectify.items():
        name, _inputs = new.fanin(b)
        cell_name, out_pin = new_cell(name)
        lines.append(["redrive", cell_name, out_pin, a])

    for key in copy_points:
        name, pin = key
        lines.append(["move", name or "", pin] + resolve(new_points[key]))

    with open(args.out, "w") as handle:
        for line in lines:
            handle.write(" ".join("{" + word + "}" for word in line) + "\n")

    # CHECK
    # Every compare point of the database, with the re-driven nets and the moved points, is held to the
    # new netlist.
    cells_made = sum(1 for line in lines if line[0] == "cell")
    log(f"patch: {cells_made} cells, {len(rectify)} nets re-driven, {len(copy_points)} points moved to copied cones")
    for key in copy_points:
        log(f"moved {key[0] or 'port'}/{key[1]}")
    if added or removed:
        log("registers added or gone: the flow places and stitches them")
    report.close()


if __name__ == "__main__":
    main()
