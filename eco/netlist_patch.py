"""Logic patch between two synthesized netlists of one module.

usage: netlist_patch.py MODULE BASE_V PATCHED_V OUT_DIR LIBERTY...

Both netlists are simulated with the same random words on the module's
inputs, on the outputs of registers that correspond, and on the outputs of
submodule instances. A register of the patched netlist corresponds to the
base register of its name, or else to a base register with the same
next-state function. Registers whose next state differs, new registers and
outputs that differ are the patch's ends. Their fan-in cones are copied from
the patched netlist back to nets whose words equal a base net's, and the
copied logic is written as a Verilog module (OUT_DIR/patch.v) for mapping
onto the spare cells, with the table of its ports (OUT_DIR/patch.json).
"""
import gzip
import json
import os
import random
import re
import subprocess
import sys

WORDS = 16384
MASK = (1 << WORDS) - 1
# A net whose word is nearly constant is never a cut point: a decode that the
# words rarely hit could match another such net.
ENTROPY_MIN = 16


# LIBERTY

def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def read_cells(paths):
    cells = {}
    for path in paths:
        cell = pin = None
        for line in read_text(path).splitlines():
            match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                cell = cells.setdefault(match.group(1), {"pins": {}, "functions": {}, "ff": False})
                pin = None
                continue
            if cell is None:
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if match and pin:
                cell["pins"].setdefault(pin, match.group(1))
                continue
            match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if match and pin:
                cell["functions"].setdefault(pin, match.group(1))
                continue
            if re.match(r"\s*ff\s*\(", line):
                cell["ff"] = True
    return cells


def parse_function(expression, name, negate, conjoin, disjoin, exclusive, constant):
    """A Liberty function rebuilt by the given emitters: ! and ' for not, + and | for or, ^ for xor, * & or a space for and."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'+|^*&()]", expression)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def parse_or():
        value = parse_xor()
        while peek() in ("+", "|"):
            take()
            value = disjoin(value, parse_xor())
        return value

    def parse_xor():
        value = parse_and()
        while peek() == "^":
            take()
            value = exclusive(value, parse_and())
        return value

    def parse_and():
        value = parse_not()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value = conjoin(value, parse_not())
        return value

    def parse_not():
        if peek() == "!":
            take()
            return negate(parse_not())
        token = take()
        if token == "(":
            value = parse_or()
            if take() != ")":
                raise ValueError(expression)
        elif token in ("0", "1"):
            value = constant(token)
        else:
            value = name(token)
        while peek() == "'":
            take()
            value = negate(value)
        return value

    result = parse_or()
    if peek() is not None:
        raise ValueError(expression)
    return result


def to_python(expression):
    """A Liberty function as a Python expression on words."""
    return parse_function(expression, lambda n: f"v[{n!r}]", lambda a: f"(MASK ^ {a})", lambda a, b: f"({a} & {b})",
                          lambda a, b: f"({a} | {b})", lambda a, b: f"({a} ^ {b})",
                          lambda c: "MASK" if c == "1" else "0")


def to_verilog(expression, signals):
    return parse_function(expression, lambda n: signals[n], lambda a: f"~{a}", lambda a, b: f"({a} & {b})",
                          lambda a, b: f"({a} | {b})", lambda a, b: f"({a} ^ {b})",
                          lambda c: "1'b1" if c == "1" else "1'b0")


# NETLIST

def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def module_directions(text):
    """Port directions and widths of every module in a netlist file, by module name."""
    found = {}
    for match in re.finditer(r"^module\s+(\\\S+|\S+)\s*\((.*?)^endmodule", text, re.S | re.M):
        ports = {}
        for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", match.group(2), re.M):
            size = 1
            if width:
                high, low = (int(x) for x in re.findall(r"\d+", width))
                size = abs(high - low) + 1
            for name in names.split(","):
                ports[net_name(name)] = (direction, size)
        found[net_name(match.group(1))] = ports
    return found


def expand(expression, widths):
    """Bits of a connection, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        bits = []
        for part in re.findall(r"\\\S+\s|[^,{}\s]+(?:\s*\[[^\]]*\])?", expression[1:-1]):
            bits.extend(expand(part, widths))
        return bits
    match = re.fullmatch(r"(\\\S+\s*|[\w$]+)\s*\[(\d+):(\d+)\]", expression)
    if match:
        name, high, low = net_name(match.group(1)), int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    name = net_name(expression)
    if name in widths and widths[name] > 1 and not name.endswith("]"):
        return [f"{name}[{bit}]" for bit in range(widths[name] - 1, -1, -1)]
    return [name]


def module_bodies(text):
    found = {}
    for match in re.finditer(r"^module\s+(\\\S+|\S+)\s*\((.*?)^endmodule", text, re.S | re.M):
        found[net_name(match.group(1))] = match.group(2)
    return found


def parse_instances(body, modules=None):
    """Instances of a module body; a submodule's bus pins are split into bits."""
    widths = {}
    for width, names in re.findall(r"^\s*(?:input|output|wire)\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.M):
        size = 1
        if width:
            high, low = (int(x) for x in re.findall(r"\d+", width))
            size = abs(high - low) + 1
        for name in names.split(","):
            widths[net_name(name)] = size
    instances = {}
    cell_pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
    for cell, name, connections in cell_pattern.findall(body):
        if cell in ("input", "output", "wire", "reg", "inout"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\{[^}]*\})*)\)", connections):
            if not net.strip():
                continue
            if modules and cell in modules and modules[cell].get(pin, ("", 1))[1] > 1:
                bits = expand(net, widths)
                size = modules[cell][pin][1]
                if len(bits) != size:
                    raise ValueError(f"{name}.{pin} has {len(bits)} bits for {size}")
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{size - 1 - index}]"] = bit
            else:
                pins[pin] = net_name(net)
        instances[net_name(name)] = (cell, pins)
    return instances


def inline(instances, name, module_body, directions):
    """The instance's module body in place of the instance, its names under NAME/."""
    cell, pins = instances.pop(name)
    inner = parse_instances(module_body)
    for inner_name, (inner_cell, inner_pins) in inner.items():
        mapped = {}
        for pin, net in inner_pins.items():
            base_name = re.sub(r"\[\d+\]$", "", net)
            if base_name in directions:
                mapped[pin] = pins.get(net, net if net.startswith("1'") else f"{name}/unconnected/{net}")
            elif net.startswith("1'"):
                mapped[pin] = net
            else:
                mapped[pin] = f"{name}/{net}"
        instances[f"{name}/{inner_name}"] = (inner_cell, mapped)


def read_module(path, module):
    text = read_text(path)
    pattern = r"^module\s+(\\\S+|\S+)\s*\((.*?)^endmodule"
    for match in re.finditer(pattern, text, re.S | re.M):
        name = net_name(match.group(1))
        if name == module or re.fullmatch(r"\$paramod\\" + re.escape(module) + r"\\.*", name):
            body = match.group(2)
            break
    else:
        raise ValueError(f"no module {module} in {path}")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.M):
        for name in names.split(","):
            name = net_name(name)
            if width:
                high, low = (int(x) for x in re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if re.search(r"^\s*assign\b", body, re.M):
        raise ValueError(f"{module} in {path} has assign statements, which this reader does not take")
    modules = module_directions(text)
    instances = parse_instances(body, modules)
    return ports, instances, modules, module_bodies(text)


class Netlist:
    def __init__(self, ports, instances, modules, cells):
        modules = {name: {port: info[0] for port, info in pins.items()} for name, pins in modules.items()}
        self.ports = ports
        self.instances = instances
        self.cells = cells
        self.modules = modules
        self.driver = {}
        self.flops = {}
        self.boxes = {}
        self.functions = {}
        for name, (cell, pins) in instances.items():
            info = cells.get(cell)
            if info is None:
                if cell not in modules:
                    raise ValueError(f"{cell} is neither a Liberty cell nor a module of the netlist")
                self.boxes[name] = (cell, pins)
                for pin, net in pins.items():
                    if modules[cell].get(re.sub(r"\[\d+\]$", "", pin)) == "output":
                        self.driver[net] = ("box", name, pin)
                continue
            if info["ff"]:
                self.flops[name] = pins
                for pin, net in pins.items():
                    if info["pins"].get(pin) == "output":
                        self.driver[net] = ("flop", name, pin)
                continue
            for pin, net in pins.items():
                if info["pins"].get(pin) == "output":
                    if pin not in info["functions"]:
                        raise ValueError(f"{cell} output {pin} has no function")
                    self.driver[net] = ("gate", name, pin)
        for port, direction in ports.items():
            if direction == "input":
                self.driver[port] = ("input", port, None)

    def box_outputs(self):
        """Submodule pins that drive a net; clock gates' gclk, say."""
        return {net: key for net, key in self.driver.items() if key[0] == "box"}

    def simulate(self, sources):
        """Word of every net, from the words of its sources (keyed by source name)."""
        values = {}
        compiled = {}

        def source_key(kind, name, pin):
            if kind == "input":
                return f"port:{name}"
            if kind == "flop":
                return f"flop:{name}"
            return f"box:{name}/{pin}"

        def value(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                if current in ("1'h0", "1'b0"):
                    values[current] = 0
                    stack.pop()
                    continue
                if current in ("1'h1", "1'b1"):
                    values[current] = MASK
                    stack.pop()
                    continue
                kind, name, pin = self.driver.get(current, ("undriven", current, None))
                if kind == "undriven":
                    values[current] = 0
                    stack.pop()
                    continue
                if kind != "gate":
                    values[current] = sources[source_key(kind, name, pin)]
                    stack.pop()
                    continue
                cell, pins = self.instances[name]
                info = self.cells[cell]
                inputs = [p for p in pins if info["pins"].get(p) == "input"]
                missing = [pins[p] for p in inputs if pins[p] not in values]
                if missing:
                    if len(stack) > 200000:
                        raise ValueError("combinational loop")
                    stack.extend(missing)
                    continue
                key = (cell, pin)
                if key not in compiled:
                    compiled[key] = compile(to_python(info["functions"][pin]), cell, "eval")
                values[current] = eval(compiled[key], {"MASK": MASK}, {"v": {p: values[pins[p]] for p in inputs}}) & MASK
                stack.pop()
            return values[net]

        for net in list(self.driver):
            value(net)
        for pins in self.flops.values():
            if "D" in pins:
                value(pins["D"])
        for cell, pins in self.boxes.values():
            for pin, net in pins.items():
                value(net)
        return values

    def sources(self):
        keys = [f"port:{p}" for p, d in self.ports.items() if d == "input"]
        keys += [f"flop:{name}" for name in self.flops]
        keys += [f"box:{name}/{pin}" for net, (kind, name, pin) in self.driver.items() if kind == "box"]
        return keys


# PROOFS
# Words only suggest that two nets are equal. Each cut and each end is proved
# with Yosys's SAT solver on the two cones before the patch uses it.

def identifier(text):
    return re.sub(r"[^A-Za-z0-9_]", "_", text)


class Prover:
    def __init__(self, base, patched, pairs, work):
        self.sides = {"a": base, "b": patched}
        self.pairs = pairs
        self.work = work
        self.inputs = set()
        self.written = {"a": set(), "b": set()}
        self.lines = []

    def source(self, side, net):
        netlist = self.sides[side]
        kind, name, pin = netlist.driver.get(net, ("undriven", net, None))
        if kind == "input":
            return f"port_{identifier(net)}"
        if kind == "flop":
            if side == "b":
                name = self.pairs.get(name, "new/" + name)
            return f"state_{identifier(name)}_{pin}"
        if kind == "box":
            return f"box_{identifier(name)}_{identifier(pin)}"
        return None

    def signal(self, side, net):
        """A wire for NET of one side, its cone written as needed."""
        if net in ("1'h0", "1'b0"):
            return "1'b0"
        if net in ("1'h1", "1'b1"):
            return "1'b1"
        netlist = self.sides[side]
        pending = [net]
        while pending:
            current = pending[-1]
            if current in self.written[side] or current in ("1'h0", "1'b0", "1'h1", "1'b1"):
                pending.pop()
                continue
            name_of = f"{side}_{identifier(current)}"
            source = self.source(side, current)
            kind = netlist.driver.get(current, ("undriven",))[0]
            if source is not None:
                self.inputs.add(source)
                self.lines.append(f"    wire {name_of} = {source};")
                self.written[side].add(current)
                pending.pop()
                continue
            if kind == "undriven":
                self.lines.append(f"    wire {name_of} = 1'b0;")
                self.written[side].add(current)
                pending.pop()
                continue
            _, name, pin = netlist.driver[current]
            cell, pins = netlist.instances[name]
            info = netlist.cells[cell]
            inputs = [p for p in pins if info["pins"].get(p) == "input"]
            missing = [pins[p] for p in inputs if pins[p] not in self.written[side]
                       and pins[p] not in ("1'h0", "1'b0", "1'h1", "1'b1")]
            if missing:
                pending.extend(missing)
                continue
            values = {}
            for p in inputs:
                n = pins[p]
                values[p] = ("1'b0" if n in ("1'h0", "1'b0") else "1'b1" if n in ("1'h1", "1'b1")
                             else f"{side}_{identifier(n)}")
            self.lines.append(f"    wire {name_of} = {to_verilog(info['functions'][pin], values)};")
            self.written[side].add(current)
            pending.pop()
        return f"{side}_{identifier(net)}" if net not in ("1'h0", "1'b0", "1'h1", "1'b1") else self.signal(side, net)

    def prove(self, checks):
        """Each check is a Verilog expression that must be 1; returns one verdict each."""
        if not checks:
            return []
        os.makedirs(self.work, exist_ok=True)
        path = os.path.join(self.work, "proof.v")
        outputs = [f"check_{index}" for index in range(len(checks))]
        with open(path, "w") as handle:
            handle.write(f"module proof ({', '.join(sorted(self.inputs) + outputs)});\n")
            for name in sorted(self.inputs):
                handle.write(f"    input {name};\n")
            for name in outputs:
                handle.write(f"    output {name};\n")
            handle.write("\n".join(self.lines) + "\n")
            for name, check in zip(outputs, checks):
                handle.write(f"    assign {name} = {check};\n")
            handle.write("endmodule\n")
        script = [f"read_verilog {path}", "prep -top proof"]
        script += [f"sat -prove {name} 1" for name in outputs]
        result = subprocess.run(["yosys", "-q", "-p", "; ".join(script), "-l", os.path.join(self.work, "proof.log")],
                                capture_output=True, text=True)
        log = open(os.path.join(self.work, "proof.log")).read()
        verdicts = re.findall(r"SAT proof finished - (no model found: SUCCESS|model found: FAIL)", log)
        if len(verdicts) != len(checks):
            raise SystemExit(f"the proof run gave {len(verdicts)} verdicts for {len(checks)} checks:\n{result.stderr[-2000:]}")
        return [verdict.endswith("SUCCESS") for verdict in verdicts]


def main():
    if len(sys.argv) < 6:
        sys.exit(__doc__)
    module, base_path, patched_path, out_dir = sys.argv[1:5]
    cells = read_cells(sys.argv[5:])
    base_ports, base_instances, base_modules, _ = read_module(base_path, module)
    ports, instances, modules, bodies = read_module(patched_path, module)
    for name, (cell, pins) in sorted(instances.items()):
        if cell not in cells and name not in base_instances:
            print(f"INLINE {name} ({cell})")
            inline(instances, name, bodies[cell], modules[cell])
    base = Netlist(base_ports, base_instances, base_modules, cells)
    patched = Netlist(ports, instances, modules, cells)
    generator = random.Random(1)
    words = {}

    def word(key):
        if key not in words:
            words[key] = generator.getrandbits(WORDS)
        return words[key]

    # Narrow input buses take, in a quarter of the patterns each, zero or one
    # bit set, or one of 16 values of their own, so that address decodes
    # are hit too.
    buses = {}
    for port, direction in ports.items():
        match = re.fullmatch(r"(.+)\[(\d+)\]", port)
        if direction == "input" and match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
    for bus, bits in sorted(buses.items()):
        width = max(bits) + 1
        if width > 16:
            continue
        pool = [generator.getrandbits(width) for _ in range(16)]
        columns = [0] * width
        for pattern in range(WORDS):
            mode = generator.randrange(4)
            if mode == 0:
                value = generator.getrandbits(width)
            elif mode == 1:
                value = 0
            elif mode == 2:
                value = 1 << generator.randrange(width)
            else:
                value = pool[generator.randrange(16)]
            for bit in range(width):
                if value >> bit & 1:
                    columns[bit] |= 1 << pattern
        for bit in range(width):
            words[f"port:{bus}[{bit}]"] = columns[bit]

    base_sources = {key: word(key) for key in base.sources()}

    # REGISTER CORRESPONDENCE
    pairs = {name: name for name in patched.flops if name in base.flops}
    unmatched_base = sorted(set(base.flops) - set(pairs.values()))
    unmatched_patched = sorted(set(patched.flops) - set(pairs))
    base_values = base.simulate(base_sources)

    def patched_sources(pairs):
        found = {}
        for key in patched.sources():
            if key.startswith("flop:"):
                name = key[5:]
                found[key] = word(f"flop:{pairs[name]}") if name in pairs else word(f"new:{name}")
            else:
                found[key] = word(key)
        return found

    for name in unmatched_patched:
        for candidate in unmatched_base:
            trial = dict(pairs)
            trial[name] = candidate
            values = patched.simulate(patched_sources(trial))
            if values[patched.flops[name]["D"]] == base_values[base.flops[candidate]["D"]]:
                pairs[name] = candidate
                unmatched_base.remove(candidate)
                print(f"REGISTER {name} corresponds to {candidate}")
                break
    renamed = [(name, base_name) for name, base_name in pairs.items() if name != base_name]
    if renamed:
        pairing = Prover(base, patched, pairs, os.path.join(out_dir, "proof"))
        checks = [f"{pairing.signal('a', base.flops[b]['D'])} == {pairing.signal('b', patched.flops[n]['D'])}"
                  for n, b in renamed]
        for (name, base_name), verdict in zip(renamed, pairing.prove(checks)):
            if not verdict:
                raise SystemExit(f"register {name} does not compute what {base_name} does")
            print(f"PROOF {name} computes what {base_name} does")
    removed = [name for name in unmatched_base]
    if removed:
        raise SystemExit(f"registers without a counterpart in the patched netlist: {removed}")
    patched_values = patched.simulate(patched_sources(pairs))

    # ENDS
    ends = []
    for name, pins in sorted(patched.flops.items()):
        if name not in pairs:
            ends.append({"kind": "new_register", "register": name, "net": pins["D"], "output": pins.get("QN")})
        elif patched_values[pins["D"]] != base_values[base.flops[pairs[name]]["D"]]:
            ends.append({"kind": "register", "register": pairs[name], "net": pins["D"],
                         "base_net": base.flops[pairs[name]]["D"]})
    for port, direction in sorted(patched.ports.items()):
        if direction == "output" and patched_values.get(port) != base_values.get(port):
            ends.append({"kind": "output", "port": port, "net": port})
    for name, (cell, pins) in sorted(patched.boxes.items()):
        for pin, net in pins.items():
            if patched.modules[cell].get(re.sub(r"\[\d+\]$", "", pin)) != "input":
                continue
            base_net = base.boxes.get(name, (None, {}))[1].get(pin)
            if base_net is None or patched_values.get(net) != base_values.get(base_net):
                ends.append({"kind": "box_input", "instance": name, "pin": pin, "net": net})
    for end in ends:
        print("END " + " ".join(f"{k}={v}" for k, v in end.items()))

    # CONES
    # A cone is copied from the patched netlist back to nets that the base
    # has: inputs, registers that correspond, and nets with the same word.
    base_by_word = {}
    for net in sorted(base_values):
        if net in base.driver or net in base.ports:
            base_by_word.setdefault(base_values[net], []).append(net)
    prover = Prover(base, patched, pairs, os.path.join(out_dir, "proof"))
    proved = {}

    def match(net):
        """The first base net proved equal to NET, or None."""
        if net not in proved:
            proved[net] = None
            for candidate in base_by_word.get(patched_values[net], [])[:16]:
                if prover.prove([f"{prover.signal('a', candidate)} == {prover.signal('b', net)}"])[0]:
                    proved[net] = candidate
                    break
                print(f"PROOF {net} is not {candidate}")
        return proved[net]
    new_outputs = {end["output"]: end["register"] for end in ends if end["kind"] == "new_register"}

    def cone(targets):
        cuts = {}
        gates = []
        seen = set()
        pending = list(targets)
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in new_outputs:
                continue
            kind, name, pin = patched.driver.get(net, ("undriven", net, None))
            bits = bin(patched_values[net]).count("1")
            if kind == "input":
                cuts[net] = net
                continue
            if kind == "flop" and name in pairs:
                cuts[net] = base.flops[pairs[name]][pin]
                continue
            if kind == "box" and name in base.boxes:
                cuts[net] = base.boxes[name][1][pin]
                continue
            if kind == "gate" and ENTROPY_MIN <= bits <= WORDS - ENTROPY_MIN and patched_values[net] in base_by_word:
                found = match(net)
                if found is not None:
                    cuts[net] = found
                    continue
            if kind != "gate":
                raise SystemExit(f"net {net} of the patched netlist has no driver in the patch")
            cell, pins = patched.instances[name]
            gates.append(name)
            info = cells[cell]
            for p, n in pins.items():
                if info["pins"].get(p) == "input":
                    pending.append(n)
        return gates, cuts

    # RECTIFICATION
    # A register whose new next state only adds ones to the old (or only
    # removes them) keeps its old logic: the patch ORs (or ANDs) in the
    # cheapest net that covers the difference and stays inside the new
    # function.
    targets = []
    forms = {}
    for end in ends:
        if end["kind"] != "register":
            targets.append(end["net"])
            continue
        old = base_values[end["base_net"]]
        new = patched_values[end["net"]]
        difference = old ^ new
        if old & ~new & MASK == 0:
            fits = lambda word: difference & ~word & MASK == 0 and word & ~new & MASK == 0
            form = "or"
        elif new & ~old & MASK == 0:
            fits = lambda word: word & difference == 0 and new & ~word & MASK == 0
            form = "and"
        else:
            targets.append(end["net"])
            continue
        candidates = []
        for net, word_value in patched_values.items():
            if net in patched.driver and fits(word_value):
                candidates.append((len(cone([net])[0]), net))
        best = None
        operator = "|" if form == "or" else "&"
        for size, net in sorted(candidates)[:8]:
            check = (f"(({prover.signal('a', end['base_net'])} {operator} {prover.signal('b', net)}) == "
                     f"{prover.signal('b', end['net'])})")
            if prover.prove([check])[0]:
                best = (size, net)
                break
            print(f"PROOF {end['register']} is not {form} {net}")
        if best is None:
            targets.append(end["net"])
            continue
        forms[end["net"]] = (form, best[1])
        targets.append(best[1])
        print(f"RECTIFY {end['register']} {form} {best[1]} ({best[0]} gates)")

    gates, cuts = cone(targets)
    for end in ends:
        if end["net"] in forms:
            cuts[f"base:{end['base_net']}"] = end["base_net"]
    print(f"CONE gates={len(gates)} cuts={len(cuts)} new_registers={len(new_outputs)}")

    # PATCH MODULE
    os.makedirs(out_dir, exist_ok=True)
    names = {}

    def port_of(net, prefix):
        if net not in names:
            names[net] = f"{prefix}_{len(names)}"
        return names[net]

    lines = []
    inputs = []
    for net in sorted(cuts):
        inputs.append(port_of(net, "cut"))
    for end in ends:
        if end["net"] in forms:
            names[end["net"]] = port_of(end["net"], "end")
    for net in sorted(new_outputs):
        inputs.append(port_of(net, "state"))
    outputs = []
    for end in ends:
        outputs.append(port_of(end["net"], "end") if end["net"] not in names else names[end["net"]])
    rectified = []
    for end in ends:
        if end["net"] in forms:
            form, net = forms[end["net"]]
            operator = "|" if form == "or" else "&"
            rectified.append(f"    assign {names[end['net']]} = {names['base:' + end['base_net']]} {operator} "
                             f"{port_of(net, 'wire')};")
    wires = set()
    body = []
    for name in sorted(gates):
        cell, pins = patched.instances[name]
        info = cells[cell]
        values = {p: port_of(n, "wire") for p, n in pins.items() if info["pins"].get(p) == "input"}
        for p, n in pins.items():
            if info["pins"].get(p) != "output":
                continue
            target = port_of(n, "wire")
            verilog = to_verilog(info["functions"][p], values)
            body.append(f"    assign {target} = {verilog};")
    for net, name in names.items():
        if name.startswith("wire"):
            wires.add(name)
    ports = inputs + sorted(set(outputs))
    lines.append(f"module eco_patch ({', '.join(ports)});")
    for name in inputs:
        lines.append(f"    input {name};")
    for name in sorted(set(outputs)):
        lines.append(f"    output {name};")
    for name in sorted(wires - set(outputs)):
        lines.append(f"    wire {name};")
    lines.extend(body)
    lines.extend(rectified)
    lines.append("endmodule")
    with open(os.path.join(out_dir, "patch.v"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    table = {
        "module": module,
        "cuts": {names[net]: base_net for net, base_net in cuts.items()},
        "forms": {names[net]: form for net, (form, _) in forms.items()},
        "state": {names[net]: register for net, register in new_outputs.items()},
        "ends": [dict(end, port_name=names[end["net"]]) for end in ends],
        "gates_copied": sorted(gates),
    }
    with open(os.path.join(out_dir, "patch.json"), "w") as handle:
        json.dump(table, handle, indent=1)


if __name__ == "__main__":
    main()
