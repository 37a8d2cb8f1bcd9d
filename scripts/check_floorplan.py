#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
from collections import defaultdict

# LIMITS
ASPECT = 4.5
ASPECT_TOLERANCE = 0.05           # die width over height
UTILIZATION_TOLERANCE = 1.5       # points, at the floorplan
BAND_LEAST = 10.0                 # um of rows kept free north and south of the macro row
CLOCK_PIN_TOLERANCE = 0.1         # share of the die width from the middle of the north edge
REGION_TOLERANCE = 5.0            # um that a lookup port's pins may reach past its logic region
ORIENTATIONS = {"N": "R0", "FN": "MY"}
POWER_LAYERS = {"M8", "M9"}


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_sizes(lef_dir):
    sizes = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS)\s+\d+\s*;(.*?)^END\s+\1", text, re.M | re.S):
        found[match.group(1)] = [s.strip() for s in match.group(2).split(";") if s.strip().startswith("-")]
    return found


class Layout:
    def __init__(self, path, sizes):
        text = open(path).read()
        self.scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
        die = [float(v) / self.scale for v in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
        self.die = die
        rows = []
        for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(\S+)\s+(\S+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\S+)\s+(\S+)", text, re.M):
            x, y, count_x, count_y, step_x, step_y = [float(v) for v in match.groups()]
            rows.append((x / self.scale, y / self.scale, (x + count_x * step_x) / self.scale, (y + 0.27 * self.scale) / self.scale))
        self.rows = rows
        parts = sections(text)

        self.components = {}
        for statement in parts.get("COMPONENTS", []):
            words = statement.split()
            name, master = words[1], words[2]
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s*\(\s*(\S+)\s+(\S+)\s*\)\s*(\S+)", statement)
            if not place:
                self.components[name] = (master, None, None, None, None)
                continue
            x, y = float(place.group(2)) / self.scale, float(place.group(3)) / self.scale
            width, height = sizes.get(master, (0.0, 0.0))
            if place.group(4) in ("E", "W", "FE", "FW"):
                width, height = height, width
            self.components[name] = (master, x, y, place.group(4), (x, y, x + width, y + height))

        self.pins = {}
        for statement in parts.get("PINS", []):
            words = statement.split()
            layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM)\s*\(\s*(\S+)\s+(\S+)\s*\)", statement)
            location = (float(place.group(2)) / self.scale, float(place.group(3)) / self.scale) if place else None
            if not re.search(r"\+\s+USE\s+(POWER|GROUND)", statement):
                self.pins[words[1]] = (layer.group(1) if layer else None, location)

        self.nets = {}
        self.net_layers = {}
        for statement in parts.get("NETS", []):
            name = statement.split()[1]
            if re.search(r"\+\s+USE\s+(POWER|GROUND)", statement):
                continue
            self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
            self.net_layers[name] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", statement))
        self.special_layers = {}
        for statement in parts.get("SPECIALNETS", []):
            name = statement.split()[1]
            self.special_layers[name] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", statement))

    def core(self):
        return (min(r[0] for r in self.rows), min(r[1] for r in self.rows),
                max(r[2] for r in self.rows), max(r[3] for r in self.rows))


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, label, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {label}: {detail}")
        if not passed:
            self.failures += 1


def plain(name):
    return name.replace("\\", "")


def index(name, key):
    match = re.search(re.escape(key) + r"\[(\d+)\]", plain(name))
    return int(match.group(1)) if match else None


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser(description="Holds a placed layout and the flow settings to the floorplan and scan targets.")
    parser.add_argument("--config", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF after detailed placement")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    args = parser.parse_args()

    settings = read_settings(args.config)
    sizes = read_sizes(args.lef_dir)
    floorplan = Layout(args.floorplan, sizes)
    placed = Layout(args.placed, sizes)
    report = Report()

    # SETTINGS
    report.check(settings.get("MAX_ROUTING_LAYER") == "M7", "routing layers", f"MAX_ROUTING_LAYER = {settings.get('MAX_ROUTING_LAYER')}")
    chains = int(settings.get("SCAN_CHAINS", "0"))
    report.check(chains == 16, "scan setting", f"SCAN_CHAINS = {chains}")

    # OUTLINE
    die = placed.die
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    report.check(abs(aspect - ASPECT) <= ASPECT_TOLERANCE, "aspect", f"die {width:.2f} x {height:.2f} um, {aspect:.3f} : 1")

    core = floorplan.core()
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    target = float(settings.get("FLOORPLAN_UTILIZATION", "61"))
    for label, layout in (("starting utilization", floorplan), ("placed utilization", placed)):
        used = sum(sizes.get(c[0], (0.0, 0.0))[0] * sizes.get(c[0], (0.0, 0.0))[1]
                   for c in layout.components.values() if not c[0].startswith("TAPCELL"))
        utilization = 100.0 * used / core_area
        if layout is floorplan:
            report.check(abs(utilization - target) <= UTILIZATION_TOLERANCE, label,
                         f"{utilization:.1f}% of {core_area:.0f} um2, target {target:.0f}% +- {UTILIZATION_TOLERANCE}")
        else:
            print(f"INFO  {label}: {utilization:.1f}% of {core_area:.0f} um2, taps left out")

    # MACROS
    macros = {name: c for name, c in placed.components.items() if c[0].startswith(("fakeram", "fakeregfile"))}
    report.check(len(macros) == 26, "macro count", f"{len(macros)} placed")
    bad = [f"{plain(n)} {c[3]}" for n, c in macros.items() if c[3] not in ORIENTATIONS]
    report.check(not bad, "macro orientation", "R0 or MY only" if not bad else ", ".join(bad))

    groups = defaultdict(list)
    expected = {}
    for name, c in macros.items():
        if c[0] == "fakeram_256x128":
            copy = index(name, "g_copy")
            groups["instruction copy" if copy == 0 else "operand copy"].append(c)
            expected[name] = "MY" if copy == 0 else "R0"
        elif c[0] == "fakeram_256x64":
            groups["page block"].append(c)
            expected[name] = "MY" if index(name, "g_way") % 2 == 0 else "R0"
        else:
            groups["page block"].append(c)
            expected[name] = "R0" if index(name, "g_bank") == 0 else "MY"
    wrong = [f"{plain(n)} {ORIENTATIONS.get(c[3], c[3])} (planned {expected[n]})" for n, c in macros.items()
             if ORIENTATIONS.get(c[3]) != expected[n]]
    report.check(not wrong, "pin faces", "as planned" if not wrong else ", ".join(wrong))

    span = {g: (min(c[4][0] for c in cs), max(c[4][2] for c in cs)) for g, cs in groups.items()}
    order = ["instruction copy", "page block", "operand copy"]
    in_order = all(g in span for g in order) and span[order[0]][1] < span[order[1]][0] and span[order[1]][1] < span[order[2]][0]
    report.check(in_order, "macro regions", ", ".join(f"{g} {span[g][0]:.1f}-{span[g][1]:.1f} um" for g in order if g in span))

    row_low = min(c[4][1] for c in macros.values())
    row_high = max(c[4][3] for c in macros.values())
    south, north = row_low - core[1], core[3] - row_high
    report.check(south >= BAND_LEAST and north >= BAND_LEAST and abs(south - north) <= 1.0, "macro row",
                 f"bands of {south:.1f} um south and {north:.1f} um north")

    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
    keep_outs = [(c[4][0] - halo_x + 0.001, c[4][1] - halo_y + 0.001, c[4][2] + halo_x - 0.001, c[4][3] + halo_y - 0.001) for c in macros.values()]
    intruders = [plain(n) for n, c in placed.components.items() if c[4] and n not in macros
                 and any(overlap(c[4], box) for box in keep_outs)]
    report.check(not intruders, "keep-outs", f"no cell within {halo_x} / {halo_y} um of a macro" if not intruders
                 else f"{len(intruders)} cells, first {intruders[:5]}")
    boxes = list(macros.items())
    touching = [(plain(a[0]), plain(b[0])) for i, a in enumerate(boxes) for b in boxes[i + 1:] if overlap(a[1][4], b[1][4])]
    report.check(not touching, "macro overlap", "none" if not touching else str(touching[:3]))

    # PINS
    def side(location):
        x, y = location
        if abs(y - die[3]) < 0.5:
            return "north"
        if abs(y - die[1]) < 0.5:
            return "south"
        if abs(x - die[0]) < 0.5:
            return "west"
        if abs(x - die[2]) < 0.5:
            return "east"
        return "inside"

    ins_region = (span["instruction copy"][1] - REGION_TOLERANCE, span["page block"][0] + REGION_TOLERANCE)
    opd_region = (span["page block"][1] - REGION_TOLERANCE, span["operand copy"][0] + REGION_TOLERANCE)
    rules = [("ins_", "north", ins_region), ("opd_", "south", opd_region), ("walk_", "west", None),
             ("rst_n", "west", None), ("scan_en", "west", None), ("scan_in", "west", None),
             ("fab_", "east", None), ("scan_out", "east", None)]
    misplaced = []
    for name, (layer, location) in placed.pins.items():
        if location is None:
            misplaced.append(f"{name} unplaced")
            continue
        if name == "clk":
            middle = abs(location[0] - (die[0] + die[2]) / 2) <= CLOCK_PIN_TOLERANCE * width
            if side(location) != "north" or not middle:
                misplaced.append(f"clk at {location[0]:.1f}, {location[1]:.1f}")
            continue
        for prefix, wanted, region in rules:
            if name.startswith(prefix):
                where = side(location)
                if where != wanted or (region and not region[0] <= location[0] <= region[1]):
                    misplaced.append(f"{name} {where} at {location[0]:.1f}")
                break
        else:
            misplaced.append(f"{name} has no planned side")
    report.check(not misplaced, "pin sides", f"{len(placed.pins)} pins as planned" if not misplaced
                 else f"{len(misplaced)} pins, first {misplaced[:5]}")

    # SCAN CHAINS
    loads = defaultdict(list)
    outputs = {}
    for net, connections in placed.nets.items():
        for comp, pin in connections:
            loads[net].append((comp, pin))
            if comp != "PIN" and pin in ("QN", "Y"):
                outputs[comp] = net
    flops = {n for n, c in placed.components.items() if c[0].startswith("SDFH")}
    excluded = settings.get("SCAN_EXCLUDE", "").split()

    def net_of_port(name):
        for net, connections in placed.nets.items():
            if ("PIN", name) in connections:
                return net
        return None

    def next_flop(net, seen):
        frontier = [net]
        while frontier:
            current = frontier.pop()
            for comp, pin in loads.get(current, []):
                if comp in flops and pin == "SI":
                    return comp, None
            for comp, pin in loads.get(current, []):
                master = placed.components.get(comp, ("",))[0]
                if master.startswith(("BUF", "INV", "HB", "CKINV")) and comp not in seen:
                    seen.add(comp)
                    frontier.append(outputs.get(comp))
            ports = [pin for comp, pin in loads.get(current, []) if comp == "PIN" and pin.startswith("scan_out")]
            if ports:
                return None, ports
        return None, None

    lengths = []
    problems = []
    stitched = set()
    for chain in range(chains):
        net = net_of_port(f"scan_in[{chain}]")
        length = 0
        ports = None
        seen = set()
        while net:
            flop, ports = next_flop(net, seen)
            if flop is None or flop in stitched:
                break
            stitched.add(flop)
            length += 1
            net = outputs.get(flop)
        lengths.append(length)
        if not ports or f"scan_out[{chain}]" not in ports:
            problems.append(f"chain {chain} does not reach scan_out[{chain}]")
    unstitched = len(flops - stitched)
    report.check(not problems and unstitched == 0 and lengths and min(lengths) > 0, "scan chains",
                 f"{chains} chains, lengths {min(lengths)} to {max(lengths)}, {unstitched} scan flops off the chains"
                 + (f"; {problems[:3]}" if problems else ""))
    report.check(lengths and max(lengths) - min(lengths) <= max(2, 0.02 * max(lengths)), "chain balance",
                 f"longest {max(lengths)}, shortest {min(lengths)}")
    on_chain = [plain(f) for f in stitched if any(re.fullmatch(p.replace("*", ".*"), plain(f)) for p in excluded)]
    report.check(not on_chain, "synchronizer off the chains", "none stitched" if not on_chain else str(on_chain[:3]))

    # LAYERS
    high_pins = [n for n, (layer, _) in placed.pins.items() if layer and int(layer[1:]) > 7]
    high_nets = [n for n, layers in placed.net_layers.items() if any(int(l[1:]) > 7 for l in layers)]
    report.check(not high_pins and not high_nets, "signal layers", "M1 to M7 only" if not (high_pins or high_nets)
                 else f"above M7: {high_pins[:3] + high_nets[:3]}")
    power_only = all(net in ("VDD", "VSS") for net, layers in placed.special_layers.items() if layers & POWER_LAYERS)
    report.check(power_only, "power layers", "M8 and M9 carry VDD and VSS only")

    print(f"{'FAILED' if report.failures else 'PASSED'}: {report.failures} of the checks failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
