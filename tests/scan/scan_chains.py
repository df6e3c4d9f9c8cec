#!/usr/bin/env python3
import gzip
import json
import re
import sys

USAGE = """usage: scan_chains.py gates MODELS_V LIBERTY...
       scan_chains.py trace NETLIST CHAINS_JSON STUBS_V LIBERTY...
       scan_chains.py judge CHAINS_JSON STREAMS"""

SPARE_PREFIX = "spare_"


# LIBERTY

def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def read_cells(paths):
    """Pin directions, output functions and flop groups of every cell."""
    cells = {}
    cell = pin = None
    for path in paths:
        for line in read_text(path).splitlines():
            match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                cell = cells.setdefault(match.group(1), {"pins": {}, "functions": {}, "ff": None,
                                                         "gate": None, "gate_pins": {}})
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
            match = re.match(r"\s*clock_gating_integrated_cell\s*:\s*\"?(\w+)\"?", line)
            if match:
                cell["gate"] = match.group(1)
                continue
            match = re.match(r"\s*clock_gate_(clock|enable|test|out)_pin\s*:\s*true", line)
            if match and pin:
                cell["gate_pins"][match.group(1)] = pin
                continue
            match = re.match(r"\s*ff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell["ff"] = {"state": match.group(1), "inverse": match.group(2)}
                pin = None
                continue
            match = re.match(r"\s*next_state\s*:\s*\"([^\"]*)\"", line)
            if match and cell["ff"] is not None:
                cell["ff"]["next"] = match.group(1)
    return cells


def evaluate(expression, values):
    """Liberty Boolean expression: ! and ' for not, + and | for or, ^ for xor, * & or a space for and."""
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
            value = parse_xor() | value
        return value

    def parse_xor():
        value = parse_and()
        while peek() == "^":
            take()
            value ^= parse_and()
        return value

    def parse_and():
        value = parse_not()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value &= parse_not()
        return value

    def parse_not():
        if peek() == "!":
            take()
            return 1 - parse_not()
        token = take()
        if token == "(":
            value = parse_or()
            if take() != ")":
                raise ValueError(expression)
        elif token in ("0", "1"):
            value = int(token)
        elif token in values:
            value = values[token]
        else:
            raise ValueError(f"unknown name {token} in {expression}")
        while peek() == "'":
            take()
            value = 1 - value
        return value

    result = parse_or()
    if peek() is not None:
        raise ValueError(expression)
    return result


def classify(cells):
    """Cells a chain may pass: buffers and inverters by their function, scan flops by SI and SE."""
    kinds = {}
    for name, cell in cells.items():
        inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
        outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
        if cell["ff"] and "SI" in inputs and "SE" in inputs and "next" in cell["ff"]:
            for output in outputs:
                function = cell["functions"].get(output)
                if not function:
                    continue
                polarity = []
                for scan_in in (0, 1):
                    values = {pin: 0 for pin in inputs}
                    values.update(SE=1, SI=scan_in)
                    state = evaluate(cell["ff"]["next"], values)
                    polarity.append(evaluate(function, {cell["ff"]["state"]: state,
                                                        cell["ff"]["inverse"]: 1 - state}))
                if polarity in ([0, 1], [1, 0]):
                    kinds[(name, output)] = ("flop", polarity == [1, 0])
        elif len(inputs) == 1 and len(outputs) == 1 and outputs[0] in cell["functions"]:
            function = cell["functions"][outputs[0]]
            polarity = [evaluate(function, {inputs[0]: value}) for value in (0, 1)]
            if polarity == [0, 1]:
                kinds[(name, outputs[0])] = ("buffer", False, inputs[0])
            elif polarity == [1, 0]:
                kinds[(name, outputs[0])] = ("buffer", True, inputs[0])
    return kinds


def gates(models, liberty):
    """Latch-based models of the integrated clock gates, which Yosys leaves without a function."""
    cells = read_cells(liberty)
    written = []
    with open(models, "w") as handle:
        for name, cell in sorted(cells.items()):
            if cell["gate"] is None:
                continue
            pins = cell["gate_pins"]
            if cell["gate"] != "latch_posedge_precontrol" or set(pins) != {"clock", "enable", "test", "out"}:
                raise ValueError(f"clock gate {name} is {cell['gate']} with pins {pins}")
            handle.write(f"module {name} ({pins['out']}, {pins['enable']}, {pins['test']}, {pins['clock']});\n"
                         f"    output {pins['out']};\n"
                         f"    input {pins['enable']}, {pins['test']}, {pins['clock']};\n"
                         f"    reg enabled;\n"
                         f"    always @(*) if (!{pins['clock']}) enabled = {pins['enable']} | {pins['test']};\n"
                         f"    assign {pins['out']} = {pins['clock']} & enabled;\n"
                         f"endmodule\n\n")
            written.append(name)
    if not written:
        raise ValueError("no clock-gating cell in the Liberty files")
    print(" ".join(written))


# NETLIST

def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(path):
    text = read_text(path)
    body = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\bendmodule\b", text, re.S)
    if not body:
        raise ValueError(f"no module in {path}")
    if len(re.findall(r"\bmodule\b", text)) != 1:
        raise ValueError(f"{path} is not a flat netlist with one module")
    source = body.group(2)
    aliases = {}
    for left, right in re.findall(r"\bassign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[\w\[\]']+)\s*;", source):
        aliases[net_name(left)] = net_name(right)
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
    for cell, name, connections in pattern.findall(source):
        if cell in ("input", "output", "wire", "assign", "inout", "reg"):
            continue
        pins = {pin: net_name(net) for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections)}
        instances[net_name(name)] = (cell, pins)
    return instances, aliases, source


def trace(netlist, chains_json, stubs, liberty):
    cells = read_cells(liberty)
    kinds = classify(cells)
    if not any(kind[0] == "flop" for kind in kinds.values()):
        raise ValueError("no scan flop found in the Liberty files")
    instances, aliases, source = read_netlist(netlist)

    # Physical cells such as taps have no Liberty view and no connections.
    connected = {cell for cell, pins in instances.values() if pins}
    physical = sorted({cell for cell, _ in instances.values()} - connected - set(cells))
    with open(stubs, "w") as handle:
        for cell in physical:
            handle.write(f"module {cell};\nendmodule\n\n")

    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if cells.get(cell, {}).get("pins", {}).get(pin) == "output":
                drivers[net] = (name, pin)
    flop_cells = {cell for (cell, _), kind in kinds.items() if kind[0] == "flop"}
    # Unused spare flops stay off the chains, with their pins tied.
    scan_flops = sum(1 for name, (cell, _) in instances.items()
                     if cell in flop_cells and not name.lstrip("\\").startswith(SPARE_PREFIX))

    match = re.search(r"\boutput\s*\[(\d+)\s*:\s*(\d+)\]\s*scan_out\s*;", source)
    if not match:
        raise ValueError("no scan_out bus in the netlist")
    high, low = sorted((int(match.group(1)), int(match.group(2))), reverse=True)
    ports = list(range(low, high + 1))

    chains = []
    for port in ports:
        chain = {"out": port, "in": None, "length": 0, "inversions": 0, "error": None}
        net = aliases.get(f"scan_out[{port}]", f"scan_out[{port}]")
        seen = set()
        while True:
            net = aliases.get(net, net)
            match = re.match(r"^scan_in\[(\d+)\]$", net)
            if match:
                chain["in"] = int(match.group(1))
                break
            if net in seen:
                chain["error"] = f"loop at net {net}"
                break
            seen.add(net)
            if net not in drivers:
                chain["error"] = f"net {net} has no cell driver after {chain['length']} flops"
                break
            name, pin = drivers[net]
            cell, pins = instances[name]
            kind = kinds.get((cell, pin))
            if kind is None:
                chain["error"] = f"passes {name} ({cell}) after {chain['length']} flops"
                break
            if kind[0] == "flop":
                chain["length"] += 1
                chain["spares"] = chain.get("spares", 0) + name.lstrip("\\").startswith(SPARE_PREFIX)
                chain["inversions"] += kind[1]
                net = pins.get("SI", "")
            else:
                chain["inversions"] += kind[1]
                net = pins.get(kind[2], "")
        chains.append(chain)

    with open(chains_json, "w") as handle:
        json.dump({"netlist": netlist, "scan_flops": scan_flops, "chains": chains}, handle, indent=1)
    for chain in chains:
        origin = "?" if chain["in"] is None else chain["in"]
        state = chain["error"] or ("ok" if chain["in"] == chain["out"] else "CROSSED")
        print(f"chain {chain['out']}: scan_in[{origin}] to scan_out[{chain['out']}], "
              f"{chain['length']} flops, {chain['inversions']} inversions, {state}")
    print(f"{scan_flops} scan flops in the netlist, {sum(c['length'] for c in chains)} on chains")


# SIMULATION RESULT

def judge(chains_json, streams):
    with open(chains_json) as handle:
        table = json.load(handle)
    chains = table["chains"]
    width = len(chains)
    inputs, outputs = [], []
    with open(streams) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 3 or len(fields[1]) != width or len(fields[2]) != width:
                raise ValueError(f"unparsed line in {streams}: {line.strip()}")
            inputs.append(fields[1][::-1])
            outputs.append(fields[2][::-1])
    cycles = len(inputs)
    if cycles == 0:
        raise ValueError(f"no cycles in {streams}")
    if any(set(row) - {"0", "1"} for row in outputs):
        raise ValueError(f"unknown value on scan_out in {streams}")
    window = 256

    def stream(rows, bit):
        return [int(row[bit]) for row in rows]

    sent = [stream(inputs, bit) for bit in range(width)]
    found = [stream(outputs, bit) for bit in range(width)]

    def matches(out_bit, in_bit, delay, inverted):
        if cycles - delay < window:
            return False
        received = found[out_bit][delay:]
        expected = sent[in_bit][:cycles - delay]
        return all(r == (e ^ inverted) for r, e in zip(received, expected))

    failures = 0
    for chain in chains:
        port = chain["out"]
        measured = None
        for in_bit in range(width):
            for delay in range(cycles - window + 1):
                for inverted in (0, 1):
                    if matches(port, in_bit, delay, inverted):
                        measured = (in_bit, delay, inverted)
                        break
                if measured:
                    break
            if measured:
                break
        expected = (port, chain["length"], chain["inversions"] % 2)
        good = chain["error"] is None and chain["in"] == port and measured == expected
        if measured:
            seen = (f"scan_in[{measured[0]}] after {measured[1]} cycles, "
                    f"{'inverted' if measured[2] else 'true'}")
        else:
            seen = "no delayed copy of any scan_in"
        if chain["error"]:
            wanted = f"scan_in[{port}], but the trace stops: {chain['error']}"
        elif chain["in"] != port:
            wanted = f"scan_in[{port}], but the netlist joins scan_in[{chain['in']}] over {chain['length']} flops"
        else:
            wanted = (f"scan_in[{port}] after {chain['length']} cycles, "
                      f"{'inverted' if expected[2] else 'true'}")
        print(f"chain {port}: expected {wanted}; seen {seen}: {'ok' if good else 'WRONG'}")
        failures += not good
    # Spare flops in use are on chains but not in the count of scan flops.
    on_chains = sum(chain["length"] - chain.get("spares", 0) for chain in chains if chain["error"] is None)
    if on_chains != table["scan_flops"]:
        print(f"{table['scan_flops'] - on_chains} scan flops are on no complete chain")
    return failures, on_chains, table["scan_flops"], cycles


def main():
    if len(sys.argv) >= 4 and sys.argv[1] == "gates":
        gates(sys.argv[2], sys.argv[3:])
        return 0
    if len(sys.argv) >= 6 and sys.argv[1] == "trace":
        trace(sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5:])
        return 0
    if len(sys.argv) == 4 and sys.argv[1] == "judge":
        wrong, on_chains, flops, cycles = judge(sys.argv[2], sys.argv[3])
        print(f"RESULT wrong={wrong} on_chains={on_chains} scan_flops={flops} cycles={cycles}")
        return 1 if wrong or on_chains != flops else 0
    print(USAGE)
    return 2


if __name__ == "__main__":
    sys.exit(main())
