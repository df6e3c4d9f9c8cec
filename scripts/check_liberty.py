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


# SPOILED MODELS
# Each moves the first arc of one kind 50 ps to the optimistic side. The
# earliest clock-to-output is the arc marked sdf_cond early.
TABLE = r'\s*(?:index_1\s*\(\s*"[^"]*"\s*\)\s*;\s*)?values\s*\(\s*"([^"]+)"'
SPOILS = {
    "setup": (r'timing_type\s*:\s*setup_rising\s*;\s*rise_constraint\s*\(\s*scalar\s*\)\s*\{' + TABLE, -50.0),
    "hold": (r'timing_type\s*:\s*hold_rising\s*;\s*rise_constraint\s*\(\s*scalar\s*\)\s*\{' + TABLE, -50.0),
    "output": (r'timing_type\s*:\s*rising_edge\s*;\s*cell_rise\s*\(\s*\w+\s*\)\s*\{' + TABLE, -50.0),
    "min_output": (r'timing_type\s*:\s*rising_edge\s*;\s*sdf_cond\s*:\s*"early"\s*;\s*cell_rise\s*\(\s*\w+\s*\)\s*\{' + TABLE,
                   50.0),
}


def spoil(path, folder, check):
    """A copy of the model with one arc moved, the arc's pin and related pin, and a description."""
    text = open(path).read()
    pattern, shift = SPOILS[check]
    found = re.search(pattern, text)
    if not found:
        sys.exit(f"check_liberty: {path} has no {check} arc to spoil")
    pin = re.findall(r'pin\s*\(\s*"([^"]+)"', text[:found.start()])[-1]
    group = list(re.finditer(r'timing\s*\(\s*\)', text[:found.start()]))[-1]
    related = re.search(r'related_pin\s*:\s*"([^"]+)"', text[group.end():found.start()]).group(1)
    values = [float(value) for value in found.group(1).split(",")]
    spoiled = os.path.join(folder, "spoiled_" + os.path.basename(path))
    with open(spoiled, "w") as stream:
        stream.write(text[:found.start(1)] + ",".join(f"{value + shift:.5f}" for value in values) + text[found.end(1):])
    return spoiled, pin, related, f"{check} of {pin} (rise) from {related} moved by {shift:+g} ps"


def clock_ports(sdc):
    """Each clock of the SDC and its port, in order."""
    return re.findall(r"^create_clock -name (\S+) .*\[get_ports \{?([^}\]]+)\}?\]", open(sdc).read(), re.M)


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
    clocks = clock_ports(sdc)
    clock_pins = [port for _, port in clocks]
    inputs = [name for name, direction in pins if direction == "input" and name not in clock_pins]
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
# side has fails as well. port_timing.tcl gives the latest arrival at each
# output only and unsets the derates before its last report, so the earliest
# arrivals follow, with the SDC's derates read again for the block.
EARLIEST = r"""source $::env(PORT_SCRIPT)

# EARLIEST ARRIVALS
set prefix ""
if {$::env(PORT_DERATES) ne ""} {
    read_sdc $::env(PORT_DERATES)
    set prefix "derated "
}
foreach port [get_ports -filter "direction == output"] {
    set name [get_full_name $port]
    foreach clock [all_clocks] {
        foreach edge {rise fall} {
            set earliest {}
            foreach path_end [find_timing_paths -from $clock -${edge}_to $port -path_delay min \
                                  -group_path_count 100000 -endpoint_path_count 1] {
                if {[$path_end is_unconstrained]} continue
                set arrival [[$path_end path] arrival]
                if {$earliest eq "" || $arrival < $earliest} {
                    set earliest $arrival
                }
            }
            if {$earliest ne ""} {
                puts "${prefix}min_output $name [get_name $clock] $edge [ps $earliest]"
            }
        }
    }
}
"""
CHECKS = ("setup", "hold", "output", "min_output")


def port_timing(liberty, netlist, top, spef, sdc, threads, log, derates=""):
    script = os.path.splitext(log)[0] + ".tcl"
    with open(script, "w") as stream:
        stream.write(EARLIEST)
    environment = dict(os.environ, PORT_LIBERTY=" ".join(liberty), PORT_NETLIST=netlist, PORT_TOP=top,
                       PORT_SPEF=spef, PORT_SDC=sdc, PORT_DERATES=derates,
                       PORT_SCRIPT=os.path.join(PROJECT, "scripts", "port_timing.tcl"))
    if derates:
        environment["PORT_DERATED"] = "1"
    command = ["sta", "-no_init", "-no_splash", "-exit", "-threads", str(threads), script]
    with open(log, "w") as stream:
        result = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=stream, text=True)
        stream.write(result.stdout)
    if result.returncode:
        sys.exit(f"check_liberty: OpenSTA stopped with code {result.returncode}, see {log}")
    arcs = {"": {}, "derated": {}}
    for line in result.stdout.splitlines():
        words = line.split()
        prefix = words.pop(0) if words[:1] == ["derated"] else ""
        if len(words) == 5 and words[0] in CHECKS:
            check, port, clock, edge, value = words
            arcs[prefix][check, port, clock, edge] = float(value)
    return arcs


# Setup, hold and the latest clock-to-output are safe when the model's figure
# is at least the block's, the earliest clock-to-output when it is at most.
SAFE_SIDE = {"setup": 1.0, "hold": 1.0, "output": 1.0, "min_output": -1.0}


def compare(model, block, tolerance):
    """For each check, whether it passed, its summary and its misses; and every arc's pessimism in ps."""
    results = []
    pessimism = {}
    for check in CHECKS:
        keys = sorted(key for key in set(model) | set(block) if key[0] == check)
        both = [key for key in keys if key in model and key in block]
        margins = sorted((SAFE_SIDE[check] * (model[key] - block[key]) + 0.0, key) for key in both)
        pessimism.update((key, margin) for margin, key in margins)
        misses = [f"{' '.join(key[1:])}: model {model[key]:.3f} ps, block {block[key]:.3f} ps, "
                  f"{-margin:.3f} ps optimistic" for margin, key in margins if margin < -tolerance]
        misses += [f"{' '.join(key[1:])}: in the model only" for key in keys if key not in block]
        misses += [f"{' '.join(key[1:])}: in the block's timing only" for key in keys if key not in model]
        summary = f"{check}: {len(both)} arcs"
        if margins:
            (low, least), (high, most) = margins[0], margins[-1]
            summary += (f", pessimism from {low:.3f} ps ({' '.join(least[1:])}) to {high:.3f} ps "
                        f"({' '.join(most[1:])})")
        results.append((not misses and bool(both), summary + f", {tolerance:g} ps optimism allowed", misses))
    return results, pessimism


def main():
    parser = argparse.ArgumentParser(description="Checks a timing model against the block's own derated timing of its ports")
    parser.add_argument("model", help="the timing model of one mode and corner")
    parser.add_argument("--liberty", nargs="+", required=True, help="the corner's cell and macro libraries")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True, help="the mode's hand-off SDC, with its derates")
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps that an arc may be optimistic")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--work", required=True, help="folder for the wrapper and the logs")
    parser.add_argument("--spoil", choices=SPOILS,
                        help="check a copy of the model with one such arc 50 ps optimistic; passes only if that arc fails")
    arguments = parser.parse_args()

    start = time.time()
    os.makedirs(arguments.work, exist_ok=True)
    name = os.path.basename(arguments.model)
    stem = os.path.splitext(name)[0]
    model_file = arguments.model
    if arguments.spoil:
        model_file, pin, related, change = spoil(arguments.model, arguments.work, arguments.spoil)
        clock = next(clock for clock, port in clock_ports(arguments.sdc) if port == related)
        spoiled = (arguments.spoil, pin, clock, "rise")
        print(f"SPOILED model {name}: {change}")
        stem = f"spoiled_{arguments.spoil}_{stem}"

    # DERATES
    derate_lines = [line for line in open(arguments.sdc) if line.startswith("set_timing_derate")]
    if not derate_lines:
        sys.exit(f"check_liberty: {arguments.sdc} sets no derates, and the model is checked against derated timing")
    derates = os.path.join(arguments.work, f"{stem}_derates.sdc")
    with open(derates, "w") as stream:
        stream.writelines(derate_lines)

    cell, pins = model_pins(parse_liberty(model_file))
    netlist, constraints = wrapper(cell, pins, arguments.sdc, arguments.work)
    model = port_timing([model_file], netlist, f"{cell}_wrapper", "", constraints, 1,
                        os.path.join(arguments.work, f"{stem}_model.log"))[""]
    block = port_timing(arguments.liberty, arguments.netlist, cell, arguments.spef, arguments.sdc, arguments.threads,
                        os.path.join(arguments.work, f"{stem}_block.log"), derates)["derated"]

    results, pessimism = compare(model, block, arguments.tolerance)
    for passed, summary, misses in results:
        print(f"{'PASS' if passed else 'FAIL'} {name} {summary}")
        for miss in misses[:10]:
            print(f"    {miss}")
        if len(misses) > 10:
            print(f"    and {len(misses) - 10} more")
    failed = not all(passed for passed, _, _ in results)
    verdict = f"check_liberty: {name} {'FAIL' if failed else 'PASS'} against the derated block"
    if pessimism:
        safest = max(pessimism, key=pessimism.get)
        riskiest = min(pessimism, key=pessimism.get)
        if pessimism[safest] > 0:
            verdict += f", largest pessimism {pessimism[safest]:.3f} ps ({' '.join(safest)})"
        else:
            verdict += ", no arc pessimistic"
        if pessimism[riskiest] < 0:
            verdict += f", largest optimism {-pessimism[riskiest]:.3f} ps ({' '.join(riskiest)})"
        else:
            verdict += ", no arc optimistic"
    print(f"{verdict}, {time.time() - start:.0f} s")
    if arguments.spoil:
        caught = failed and pessimism.get(spoiled, 0.0) < -arguments.tolerance
        print(f"check_liberty: the spoiled {' '.join(spoiled)} is {'caught' if caught else 'NOT caught'}")
        sys.exit(0 if caught else 1)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
