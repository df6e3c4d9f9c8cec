"""Plan of a mapped patch against the layout's names.

usage: patch_plan.py PATCH_DIR BASE_V INSTANCE LIBERTY...

Reads PATCH_DIR/patch.json and PATCH_DIR/mapped.v (the patch mapped onto the
spare kinds) and writes PATCH_DIR/plan.txt for eco/apply_patch.tcl. A cut net
is found in the layout by the pin of the base netlist that drives it, or by
one that it drives, since repair renames and splits nets but keeps the cells
of synthesis by name. Names of the module INSTANCE get its prefix, with the
brackets escaped as the database has them.
"""
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_patch  # noqa: E402


def layout_name(instance, name):
    return f"{instance}/" + name.replace("[", "\\[").replace("]", "\\]")


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    patch_dir, base_path, instance = sys.argv[1:4]
    cells = netlist_patch.read_cells(sys.argv[4:])
    table = json.load(open(os.path.join(patch_dir, "patch.json")))
    ports, instances, modules, _ = netlist_patch.read_module(base_path, table["module"])
    base = netlist_patch.Netlist(ports, instances, modules, cells)

    loads = {}
    for name, (cell, pins) in instances.items():
        info = cells.get(cell)
        for pin, net in pins.items():
            direction = info["pins"].get(pin) if info else modules.get(cell, {}).get(re.sub(r"\[\d+\]$", "", pin), ("",))[0]
            if direction == "input":
                loads.setdefault(net, []).append((name, pin))

    lines = []
    for port, net in sorted(table["cuts"].items()):
        choices = []
        kind, name, pin = base.driver.get(net, ("undriven", net, None))
        if kind in ("gate", "flop", "box"):
            choices.append(f"{{driver {{{layout_name(instance, name)}}} {pin}}}")
        # Loads behind buffers carry the same signal, and repair may have
        # removed the buffer itself.
        level = [net]
        for depth in range(4):
            following = []
            for current in level:
                for name, pin in sorted(loads.get(current, []))[:8]:
                    choices.append(f"{{load {{{layout_name(instance, name)}}} {pin}}}")
                    cell, pins = instances[name]
                    if cell.startswith("BUF") and "Y" in pins:
                        following.append(pins["Y"])
            level = following
        if not choices:
            sys.exit(f"cut net {net} has neither a driver nor a load in the base netlist")
        lines.append(f"cut {port} {' '.join(choices)}")

    for end in table["ends"]:
        port = end["port_name"]
        if end["kind"] == "register":
            register = layout_name(instance, end["register"])
            lines.append(f"end {port} register {{{register}}}")
            if port in table["forms"]:
                base_port = [p for p, n in table["cuts"].items() if n == end["base_net"]]
                lines = [line for line in lines if not any(line.startswith(f"cut {p} ") for p in base_port)]
                for p in base_port:
                    lines.append(f"cut {p} {{pin {{{register}}} D}}")
        elif end["kind"] == "new_register":
            lines.append(f"end {port} new_register {{{end['register']}}}")
        elif end["kind"] == "output":
            lines.append(f"end {port} output {end['port']}")
        else:
            sys.exit(f"an end of kind {end['kind']} is not handled")
    for port, register in sorted(table["state"].items()):
        lines.append(f"state {port} {{{register}}}")

    # A net that Yosys keeps under two names is one net, named by the patch
    # port where it is one.
    mapped = open(os.path.join(patch_dir, "mapped.v")).read()
    aliases = {}
    for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", mapped, re.M):
        left, right = netlist_patch.net_name(left), netlist_patch.net_name(right)
        if not re.fullmatch(r"[A-Za-z_]\w*", right):
            sys.exit(f"the mapped patch assigns {right} to {left}")
        if re.match(r"(cut|state|end)_", left):
            aliases[right] = left
        else:
            aliases[left] = right

    def canonical(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    for cell, name, connections in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\S+)\s*\((.*?)\);", mapped, re.S | re.M):
        if cell in ("module", "input", "output", "wire"):
            continue
        pins = re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections)
        text = " ".join(f"{{{pin} {canonical(netlist_patch.net_name(net))}}}" for pin, net in pins)
        lines.append(f"gate {netlist_patch.net_name(name)} {cell} {text}")

    with open(os.path.join(patch_dir, "plan.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"PLAN cuts={len(table['cuts'])} ends={len(table['ends'])} gates={sum(1 for l in lines if l.startswith('gate'))}")


if __name__ == "__main__":
    main()
