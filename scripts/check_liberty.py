import argparse
import os
import re
import subprocess
import sys
import time

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


# LIBERTY
class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        for group in self.groups:
            if group.kind == kind:
                yield group
            yield from group.find(kind)


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[A-Za-z0-9_.+\-\[\]!]+|[(){}:;,]', text)


def parse_liberty(path):
    stream = tokens(open(path).read())
    position = 0

    def statement(parent):
        nonlocal position
        name = stream[position]
        position += 1
        if stream[position] == ":":
            parent.attributes[name] = stream[position + 1].strip('"')
            position += 2
            if stream[position] == ";":
                position += 1
            return
        if stream[position] != "(":
            raise ValueError(f"{path}: unexpected '{stream[position]}' after {name}")
        position += 1
        arguments = []
        while stream[position] != ")":
            if stream[position] != ",":
                arguments.append(stream[position].strip('"'))
            position += 1
        position += 1
        if position < len(stream) and stream[position] == "{":
            position += 1
            group = Group(name, arguments)
            while stream[position] != "}":
                statement(group)
            position += 1
            parent.groups.append(group)
        else:
            if position < len(stream) and stream[position] == ";":
                position += 1
            parent.attributes[name] = arguments

    root = Group("root", [])
    while position < len(stream):
        statement(root)
    return next(root.find("library"))


def model_pins(library):
    cell = next(library.find("cell"))
    return cell.arguments[0], [(pin.arguments[0], pin.attributes.get("direction")) for pin in cell.find("pin")]


def spoil(path, folder):
    """A copy of the model with its first setup constraint 50 ps larger."""
    text = open(path).read()
    found = re.search(r'timing_type\s*:\s*setup_rising\s*;\s*rise_constraint\s*\(\s*scalar\s*\)\s*\{\s*'
                      r'values\s*\(\s*"([-0-9.]+)"', text)
    pin = re.findall(r'pin\s*\(\s*"([^"]+)"', text[:found.start()])[-1]
    value = float(found.group(1))
    spoiled = os.path.join(folder, "spoiled_" + os.path.basename(path))
    with open(spoiled, "w") as stream:
        stream.write(text[:found.start(1)] + f"{value + 50.0:.5f}" + text[found.end(1):])
    return spoiled, f"setup of {pin} (rise) moved from {value:.3f} to {value + 50.0:.3f} ps"


# WRAPPER
# The model as the top sees it: one instance whose pins are wired to ports of
# the same names, with the SDC's clocks and port loads. The clocks propagate,
# or the timer takes the model's clock tree out of its clock-to-output delays.
# Its output pins add their own capacitance, the block's wire, to the load.
def wrapper(cell, pins, sdc, folder):
    buses = {}
    for name, direction in pins:
        found = re.match(r"(.+)\[(\d+)\]$", name)
        base, index = (found.group(1), int(found.group(2))) if found else (name, None)
        buses.setdefault(base, [direction, []])[1].append(index)
    declarations = []
    for base, (direction, indices) in buses.items():
        width = f"[{max(indices)}:{min(indices)}] " if indices[0] is not None else ""
        declarations.append(f"  {direction} {width}{base};")
    connections = ",\n".join(f"    .{base}({base})" for base in buses)
    netlist = os.path.join(folder, f"{cell}_wrapper.v")
    with open(netlist, "w") as stream:
        stream.write(f"module {cell}_wrapper ({', '.join(buses)});\n" + "\n".join(declarations) +
                     f"\n  {cell} block (\n{connections}\n  );\nendmodule\n")

    kept = [line for line in open(sdc) if line.startswith(("create_clock", "set_load"))]
    clocks = re.findall(r"create_clock -name (\S+) .*\[get_ports \{?([^}\]]+)\}?\]", "".join(kept))
    clock_ports = [port for _, port in clocks]
    inputs = [name for name, direction in pins if direction == "input" and name not in clock_ports]
    outputs = [name for name, direction in pins if direction == "output"]
    constraints = os.path.join(folder, f"{cell}_wrapper.sdc")
    with open(constraints, "w") as stream:
        stream.writelines(kept)
        stream.write("set_propagated_clock [all_clocks]\n")
        stream.write(f"set_input_delay 0 -clock {clocks[0][0]} [get_ports {{{' '.join(inputs)}}}]\n")
        stream.write(f"set_output_delay 0 -clock {clocks[0][0]} [get_ports {{{' '.join(outputs)}}}]\n")
    return netlist, constraints


# TIMING
# The same script times the block and the wrapped model; an arc that only one
# side has fails as well.
def port_timing(liberty, netlist, top, spef, sdc, threads, log, derated=False):
    environment = dict(os.environ, PORT_LIBERTY=" ".join(liberty), PORT_NETLIST=netlist, PORT_TOP=top,
                       PORT_SPEF=spef, PORT_SDC=sdc)
    if derated:
        environment["PORT_DERATED"] = "1"
    command = ["sta", "-no_init", "-no_splash", "-exit", "-threads", str(threads),
               os.path.join(PROJECT, "scripts", "port_timing.tcl")]
    with open(log, "w") as stream:
        result = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=stream, text=True)
        stream.write(result.stdout)
    if result.returncode:
        sys.exit(f"check_liberty: OpenSTA stopped with code {result.returncode}, see {log}")
    arcs = {"": {}, "derated": {}}
    for line in result.stdout.splitlines():
        words = line.split()
        prefix = words.pop(0) if words[:1] == ["derated"] else ""
        if len(words) == 5 and words[0] in ("setup", "hold", "output"):
            check, port, clock, edge, value = words
            arcs[prefix][check, port, clock, edge] = float(value)
    return arcs


def compare(model, block, tolerances):
    """For each check, whether it passed, its summary and its misses; and the largest difference."""
    results = []
    largest = 0.0
    for check in ("setup", "hold", "output"):
        keys = sorted(key for key in set(model) | set(block) if key[0] == check)
        both = [key for key in keys if key in model and key in block]
        differences = sorted(((abs(model[key] - block[key]), key) for key in both), reverse=True)
        worst, where = differences[0] if differences else (0.0, None)
        largest = max(largest, worst)
        misses = [f"{' '.join(key[1:])}: model {model[key]:.3f} ps, block {block[key]:.3f} ps"
                  for difference, key in differences if difference > tolerances[check]]
        misses += [f"{' '.join(key[1:])}: in the model only" for key in keys if key not in block]
        misses += [f"{' '.join(key[1:])}: in the block's timing only" for key in keys if key not in model]
        summary = f"{check}: {len(both)} arcs, largest difference {worst:.3f} ps"
        if where:
            summary += f" ({' '.join(where[1:])}: model {model[where]:.3f}, block {block[where]:.3f})"
        results.append((not misses and bool(both), summary + f", tolerance {tolerances[check]:g} ps", misses))
    return results, largest


def main():
    parser = argparse.ArgumentParser(description="Checks a timing model against the block's own timing of its ports")
    parser.add_argument("model", help="the timing model of one mode and corner")
    parser.add_argument("--liberty", nargs="+", required=True, help="the corner's cell and macro libraries")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True, help="the mode's hand-off SDC")
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps, for setup and hold")
    parser.add_argument("--output-tolerance", type=float, default=10.0, help="ps, for clock-to-output delays")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--work", required=True, help="folder for the wrapper and the logs")
    parser.add_argument("--spoil", action="store_true",
                        help="check a copy of the model with one setup constraint 50 ps off, which must fail")
    arguments = parser.parse_args()

    start = time.time()
    os.makedirs(arguments.work, exist_ok=True)
    name = os.path.basename(arguments.model)
    stem = os.path.splitext(name)[0]
    model_file = arguments.model
    if arguments.spoil:
        model_file, change = spoil(arguments.model, arguments.work)
        print(f"SPOILED model {name}: {change}")
        stem = "spoiled_" + stem
    cell, pins = model_pins(parse_liberty(model_file))
    netlist, constraints = wrapper(cell, pins, arguments.sdc, arguments.work)
    model = port_timing([model_file], netlist, f"{cell}_wrapper", "", constraints, 1,
                        os.path.join(arguments.work, f"{stem}_model.log"))[""]
    block = port_timing(arguments.liberty, arguments.netlist, cell, arguments.spef, arguments.sdc, arguments.threads,
                        os.path.join(arguments.work, f"{stem}_block.log"), derated=True)

    tolerances = {"setup": arguments.tolerance, "hold": arguments.tolerance, "output": arguments.output_tolerance}
    # write_timing_model leaves the SDC's derates out of the model, so the
    # block is compared without them too.
    results, largest = compare(model, block[""], tolerances)
    for passed, summary, misses in results:
        print(f"{'PASS' if passed else 'FAIL'} {name} {summary}")
        for miss in misses[:10]:
            print(f"    {miss}")
        if len(misses) > 10:
            print(f"    and {len(misses) - 10} more")
    derated = compare(model, block["derated"], tolerances)[1]
    print(f"INFO {name}: against the block timed with the SDC's derates, which the model leaves out, "
          f"the largest difference is {derated:.3f} ps")
    failed = not all(passed for passed, _, _ in results)
    print(f"check_liberty: {name} {'FAIL' if failed else 'PASS'}, largest difference {largest:.3f} ps, "
          f"{time.time() - start:.0f} s")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
