#!/usr/bin/env python3
import argparse
import glob
import re
import sys

# Writes the edit list of a functional patch: the fan-in cone of each named register, taken from
# the netlist of the fixed RTL, as new cells and nets for the routed base. The cone ends at
# registers, macros, clock gates and input ports, whose nets are found in the base by the names of
# their cells, which synthesis and the layout share. The edit list is a Tcl file that the patch
# stage reads.

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
DECLARATION = re.compile(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(.+?);", re.M)


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def pin_directions(lef_dir):
    directions = {}
    for path in sorted(glob.glob(f"{lef_dir}/*.lef")):
        macro = pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 2 and words[0] == "PIN" and macro:
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
                directions[(macro, pin)] = words[1].upper()
    return directions


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    module = re.search(r"^\s*module\s+\w+\s*\(.*?\);(.*)^\s*endmodule", text, re.S | re.M)
    if not module:
        fail(f"no module in {path}")
    body = module.group(1)
    inputs = set()
    for kind, width, names in DECLARATION.findall(body):
        if kind != "input":
            continue
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(x) for x in re.findall(r"\d+", width))
                inputs.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                inputs.add(name)
    cells = {}
    for master, name, connections in INSTANCE.findall(body):
        if master in ("input", "output", "wire", "assign", "module"):
            continue
        pins = {}
        for pin, net in CONNECTION.findall(connections):
            if net:
                pins[pin] = clean(net)
        cells[clean(name)] = (master, pins)
    return inputs, cells


def drivers(cells, directions):
    driven = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            direction = directions.get((master, pin))
            if direction is None:
                fail(f"no direction for {master}/{pin}")
            if direction == "OUTPUT":
                driven[net] = (name, pin)
    return driven


def is_leaf(master):
    return bool(SEQUENTIAL.match(master)) or "_ASAP7_75t_" not in master


def main():
    parser = argparse.ArgumentParser(description="Writes the cone of each register from the fixed netlist "
                                                 "as an edit list for the routed base.")
    parser.add_argument("--fixed", required=True, help="netlist of the fixed RTL")
    parser.add_argument("--base", required=True, help="netlist of the routed base")
    parser.add_argument("--lef-dir", required=True, help="folder of the cell and macro LEF files")
    parser.add_argument("--register", action="append", required=True, help="register whose D cone is copied")
    parser.add_argument("--prefix", required=True, help="prefix of the new cell and net names")
    parser.add_argument("--out", required=True, help="Tcl edit list")
    args = parser.parse_args()

    directions = pin_directions(args.lef_dir)
    if not directions:
        fail(f"no LEF pins in {args.lef_dir}")
    fixed_inputs, fixed_cells = read_netlist(args.fixed)
    base_inputs, base_cells = read_netlist(args.base)
    fixed_driven = drivers(fixed_cells, directions)

    # CONE
    cone = []
    leaves = {}
    for register in args.register:
        if register not in fixed_cells or register not in base_cells:
            fail(f"register {register} missing from a netlist")
        data_net = fixed_cells[register][1].get("D")
        if data_net is None:
            fail(f"register {register} has no D pin")
        pending = [data_net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in fixed_inputs:
                leaves[net] = ("port", net)
                continue
            if net not in fixed_driven:
                fail(f"net {net} of the cone has no driver")
            name, pin = fixed_driven[net]
            master, pins = fixed_cells[name]
            if is_leaf(master):
                leaves[net] = ("cell", name, pin)
                continue
            if name not in cone:
                cone.append(name)
            for other_pin, other_net in pins.items():
                if directions[(master, other_pin)] == "INPUT":
                    pending.append(other_net)

    # LEAVES IN THE BASE
    base_of = {}
    for net, leaf in sorted(leaves.items()):
        if leaf[0] == "port":
            if net not in base_inputs:
                fail(f"port {net} missing from the base")
            base_of[net] = ("port", net)
        else:
            name, pin = leaf[1], leaf[2]
            if name not in base_cells:
                fail(f"leaf cell {name} missing from the base")
            base_net = base_cells[name][1].get(pin)
            if base_net is None:
                fail(f"leaf pin {name}/{pin} unconnected in the base")
            base_of[net] = ("net", base_net)

    # EDIT LIST
    net_names = {}
    for net in sorted({n for name in cone for n in fixed_cells[name][1].values()} - set(base_of)):
        net_names[net] = f"{args.prefix}net_{len(net_names)}"
    with open(args.out, "w") as out:
        out.write(f"# Generated by scripts/patch_cone.py from {args.fixed} and {args.base}; do not edit.\n")
        out.write("set ::patch_registers {\n")
        for register in args.register:
            data_net = fixed_cells[register][1]["D"]
            target = base_of[data_net][1] if data_net in base_of else net_names[data_net]
            out.write(f"    {{{{{register}}} {{{target}}}}}\n")
        out.write("}\nset ::patch_nets {\n")
        for net, new in net_names.items():
            out.write(f"    {{{{{net}}} {{{new}}}}}\n")
        out.write("}\nset ::patch_leaves {\n")
        for net, (kind, base_net) in sorted(base_of.items()):
            out.write(f"    {{{{{net}}} {kind} {{{base_net}}}}}\n")
        out.write("}\nset ::patch_cells {\n")
        for index, name in enumerate(cone):
            master, pins = fixed_cells[name]
            connections = " ".join(
                f"{{{pin} {{{net_names[net] if net in net_names else base_of[net][1]}}} {base_of[net][0] if net in base_of else 'new'}}}"
                for pin, net in sorted(pins.items()))
            out.write(f"    {{{{{args.prefix}{index}}} {master} {{{name}}} {{{connections}}}}}\n")
        out.write("}\n")
    print(f"PASS  cone of {len(args.register)} registers: {len(cone)} cells, {len(net_names)} new nets, "
          f"{len(base_of)} leaf nets in the base")


if __name__ == "__main__":
    main()
