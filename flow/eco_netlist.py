import gzip
import random
import re
from collections import defaultdict

# LIBERTY

def tokenize_function(text):
    return re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]", text)


def parse_function(text):
    """A Liberty function as a nested tuple: ("var", pin), ("const", 0 or 1), ("not", x), (op, a, b)."""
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
            result = ("not", factor())
        elif token == "(":
            result = expression()
            take()
        elif token in ("0", "1"):
            result = ("const", int(token))
        else:
            result = ("var", token)
        while peek() == "'":
            take()
            result = ("not", result)
        return result

    def term():
        result = factor()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            result = ("and", result, factor())
        return result

    def xor_term():
        result = term()
        while peek() == "^":
            take()
            result = ("xor", result, term())
        return result

    def expression():
        result = xor_term()
        while peek() in ("+", "|"):
            take()
            result = ("or", result, xor_term())
        return result

    return expression()


def function_pins(tree, pins=None):
    pins = [] if pins is None else pins
    if tree[0] == "var":
        if tree[1] not in pins:
            pins.append(tree[1])
    elif tree[0] != "const":
        for child in tree[1:]:
            function_pins(child, pins)
    return pins


def python_code(tree, pins):
    kind = tree[0]
    if kind == "var":
        return f"v[{pins.index(tree[1])}]"
    if kind == "const":
        return "-1" if tree[1] else "0"
    if kind == "not":
        return f"(~{python_code(tree[1], pins)})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({python_code(tree[1], pins)} {operator} {python_code(tree[2], pins)})"


def add_function(cell, pin, text):
    tree = parse_function(text)
    pins = function_pins(tree)
    cell["functions"][pin] = text
    cell["compiled"][pin] = (eval(f"lambda v: {python_code(tree, pins)}"), pins)


def new_cell(kind="comb"):
    return dict(directions={}, functions={}, compiled={}, kind=kind, clocks=set())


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
                        cell = cells.setdefault(name, new_cell())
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
        for pin, text in list(cell["functions"].items()):
            add_function(cell, pin, text)
    return cells


# Yosys's internal gates, as the reference netlist writes them.
GENERIC = {
    "$_BUF_": "A", "$_NOT_": "!A", "$_AND_": "A*B", "$_NAND_": "!(A*B)", "$_OR_": "A+B", "$_NOR_": "!(A+B)",
    "$_XOR_": "A^B", "$_XNOR_": "!(A^B)", "$_ANDNOT_": "A*!B", "$_ORNOT_": "A+!B", "$_MUX_": "(A*!S)+(B*S)",
}


def add_generic(cells):
    for name, text in GENERIC.items():
        cell = new_cell()
        for pin in function_pins(parse_function(text)):
            cell["directions"][pin] = "input"
        cell["directions"]["Y"] = "output"
        add_function(cell, "Y", text)
        cells[name] = cell
    for name in ("$_DFF_P_", "$_DFF_N_", "$_DFF_PN0_", "$_DFF_PN1_", "$_DFF_PP0_", "$_DFF_PP1_"):
        cell = new_cell("flop")
        cell["directions"].update(C="input", D="input", R="input", Q="output")
        cell["functions"]["Q"] = "IQ"
        cell["clocks"].add("C")
        cells[name] = cell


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
        del self.tokens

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
            if value[1:].lower().strip("_") in ("x", "z") or re.search(r"[xXzZ]", value[1:]):
                return ["%0"] * int(size)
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
        self.insts[name] = (self.name(master), pins)

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 64:
            net = self.alias[net]
            seen += 1
        return net


# SIMULATION

BLOCK = 256


def register_base(name):
    return re.sub(r"\$_[A-Z0-9]+_[A-Z0-9_]*$", "", name)


class Model:
    """One flat netlist as cells over nets, with one bit-parallel value per net."""

    def __init__(self, netlist, cells, held):
        self.netlist = netlist
        self.cells = cells
        self.held = held
        self.driver = {}
        self.loads = defaultdict(list)
        self.kind = {}
        self.inputs = {}
        self.outputs = {}
        self.key = {}
        self.registers = defaultdict(list)
        for name, (master, pins) in netlist.insts.items():
            for pin, net in pins.items():
                pins[pin] = netlist.resolve(net)
            cell = cells.get(master)
            outputs = [pin for pin in pins if self.direction(master, pin) == "output"]
            if cell is None:
                kind = "macro"
            elif cell["kind"] in ("flop", "gate"):
                kind = cell["kind"]
            elif outputs and all(re.sub(r"\[.*", "", pin) in cell["compiled"] for pin in outputs):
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
            if kind == "flop":
                self.key[name] = "reg:" + register_base(name)
                self.registers[register_base(name)].append(name)
            elif kind == "macro":
                self.key[name] = "macro:" + name
        self.input_bits = []
        self.output_bits = []
        for port, (kind, _msb, _lsb) in netlist.ports.items():
            for bit in netlist.bits(port):
                net = netlist.resolve(bit)
                if kind == "output":
                    self.loads[net].append(("", bit))
                    self.output_bits.append((port, bit, net))
                else:
                    self.input_bits.append((port, bit, net))
        self.order = self.levelize()
        self.value = {}

    def direction(self, master, pin):
        cell = self.cells.get(master)
        base = re.sub(r"\[.*", "", pin)
        if cell is not None and base in cell["directions"]:
            return cell["directions"][base]
        return "input"

    def levelize(self):
        insts = self.netlist.insts
        known = {"%0", "%1"} | {net for _port, _bit, net in self.input_bits}
        for name in insts:
            if self.kind[name] in ("flop", "gate", "macro"):
                known |= {insts[name][1][pin] for pin in self.outputs[name]}
        count = {}
        waiting = defaultdict(list)
        ready = []
        for name in insts:
            if self.kind[name] != "comb":
                continue
            nets = {insts[name][1][pin] for pin in self.inputs[name]} - known
            count[name] = len(nets)
            for net in nets:
                waiting[net].append(name)
            if not nets:
                ready.append(name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for pin in self.outputs[name]:
                for other in waiting.pop(insts[name][1][pin], []):
                    count[other] -= 1
                    if count[other] == 0:
                        ready.append(other)
        stuck = [name for name, left in count.items() if left > 0]
        if stuck:
            # a cycle among the stuck cells, for the message
            stuck_set = set(stuck)
            name = stuck[0]
            path = []
            for _ in range(len(stuck) + 1):
                if name in path:
                    path = path[path.index(name):]
                    break
                path.append(name)
                pins = insts[name][1]
                name = next((self.driver[pins[pin]][0] for pin in self.inputs[name]
                             if pins[pin] in self.driver and self.driver[pins[pin]][0] in stuck_set), None)
                if name is None:
                    break
            print("eco: cycle " + " <- ".join(path[:40]))
            raise SystemExit(f"eco: {len(stuck)} cells in a loop or behind an undriven net, first {stuck[0]}")
        return order

    def simulate(self, patterns, overrides=None):
        overrides = overrides or {}
        mask = patterns.mask
        value = {"%0": 0, "%1": mask}
        for port, bit, net in self.input_bits:
            if port in self.held:
                value[net] = mask if self.held[port] else 0
            else:
                value[net] = patterns.word("port:" + bit)
        for name, (master, pins) in self.netlist.insts.items():
            kind = self.kind[name]
            if kind not in ("flop", "gate", "macro"):
                continue
            for pin in self.outputs[name]:
                net = pins[pin]
                if kind == "flop":
                    state = patterns.word(self.key[name])
                    text = self.cells[master]["functions"].get(re.sub(r"\[.*", "", pin), "IQ")
                    value[net] = (~state & mask) if "IQN" in text else state
                elif kind == "gate":
                    value[net] = 0
                else:
                    value[net] = patterns.word(f"{self.key[name]}/{pin}")
        for net, word in overrides.items():
            if net in value:
                value[net] = word
        for name in self.order:
            master, pins = self.netlist.insts[name]
            compiled = self.cells[master]["compiled"]
            for pin in self.outputs[name]:
                net = pins[pin]
                if net in overrides:
                    value[net] = overrides[net]
                    continue
                function, names = compiled[re.sub(r"\[.*", "", pin)]
                value[net] = function([value.get(pins.get(p, "%0"), 0) for p in names]) & mask
        self.value = value
        return value

    def register_inputs(self):
        """Data pins of every flop, clock gate and macro, and the output ports: the compare points."""
        points = {}
        for name, (master, pins) in self.netlist.insts.items():
            if self.kind[name] not in ("flop", "macro", "gate"):
                continue
            cell = self.cells.get(master)
            clocks = cell["clocks"] if cell else set()
            for pin in self.inputs[name]:
                base = re.sub(r"\[.*", "", pin)
                if base in clocks or base in ("clk", "CLK", "C", "SI", "SE"):
                    continue
                points[(self.key.get(name, name), pin)] = pins[pin]
        for _port, bit, net in self.output_bits:
            points[("port", bit)] = net
        return points

    def fanout(self, nets):
        """Nets that the given nets reach through logic, up to registers, macros and ports."""
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, _pin in self.loads.get(net, []):
                if name and self.kind[name] == "comb":
                    stack += [self.netlist.insts[name][1][pin] for pin in self.outputs[name]]
        return seen

    def cone(self, nets):
        """Cells behind the given nets, back to registers, macros and ports."""
        seen = set()
        cells = []
        stack = list(nets)
        while stack:
            net = stack.pop()
            driver = self.driver.get(net)
            if driver is None or self.kind[driver[0]] != "comb" or driver[0] in seen:
                continue
            seen.add(driver[0])
            cells.append(driver[0])
            pins = self.netlist.insts[driver[0]][1]
            stack += [pins[pin] for pin in self.inputs[driver[0]]]
        return cells


def group_of(key):
    return re.sub(r"\[\d+\]$", "", key)


class Patterns:
    """Random source words, the same for a key in every model.

    The bits of one register vector share a mode in each block of patterns: fair, sparse or dense bits,
    or exactly one bit set. The one-hot mode gives decoded selects (a registered row decode, a one-hot
    FIFO pointer) the values that the design holds them to, so that the status read behind them is not
    the OR of many rows."""

    MODES = ["fair", "fair", "sparse", "dense", "sparser", "denser", "onehot", "onehot", "onehot", "onehot"]

    def __init__(self, blocks, seed, keys=()):
        self.blocks = blocks
        self.seed = seed
        self.width = BLOCK * blocks
        self.mask = (1 << self.width) - 1
        self.cache = {}
        self.members = defaultdict(list)
        for key in sorted(set(keys)):
            self.members[group_of(key)].append(key)
        self.onehot = {}

    def hot(self, group, block):
        if (group, block) not in self.onehot:
            rng = random.Random(f"{self.seed}:hot:{group}:{block}")
            members = self.members[group]
            masks = defaultdict(int)
            for position in range(BLOCK):
                masks[members[rng.randrange(len(members))]] |= 1 << position
            self.onehot[(group, block)] = masks
        return self.onehot[(group, block)]

    def word(self, key):
        if key in self.cache:
            return self.cache[key]
        group = group_of(key)
        rng = random.Random(f"{self.seed}:{key}")
        value = 0
        for block in range(self.blocks):
            mode = "fair" if block < 2 else random.Random(f"{self.seed}:mode:{group}:{block}").choice(self.MODES)
            if mode == "onehot" and len(self.members.get(group, ())) < 2:
                mode = "sparse"
            if mode == "onehot":
                word = self.hot(group, block).get(key, 0)
            else:
                count, kind = {"fair": (0, "or"), "sparse": (1, "and"), "dense": (1, "or"),
                               "sparser": (3, "and"), "denser": (3, "or")}[mode]
                word = rng.getrandbits(BLOCK)
                for _ in range(count):
                    other = rng.getrandbits(BLOCK)
                    word = word & other if kind == "and" else word | other
            value |= word << (block * BLOCK)
        self.cache[key] = value
        return value
