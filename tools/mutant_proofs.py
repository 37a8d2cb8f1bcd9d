import argparse
import csv
import json
import os
import re
import resource
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP = "belperite_tlb"

# JOB
# Both sides are gate netlists of the same file, so every register keeps its partner by name.
JOB = """input_paths:
  - ['eq/unmutated.v']
  - ['eq/mutant.v']
verilog_design1_top: '{top}'
verilog_design2_top: '{top}'
liberty_files: [{libraries}]
mode: replace
golden_x: free
coarse_cells: true
fine_cells: both
clock: ['clk']
{constants}reset: {{{reset}: {reset_value}}}
reset_cycles: 4
threads: {threads}
budget_wall_s: {budget}
report_json: eq/report.json
log_file: eq/eqcheck.log
trace_vcd: eq/trace.vcd
{extra}"""

# GATES
# The checker takes no x in the mutant, so its x become 0, as synthesis may make them. The
# unmutated side keeps its x, and under golden_x: free the mutant has to agree whatever they hold.
GATES = """read_verilog -sv -lib {boxes}
{reader} {source}
hierarchy -check -top {top}
pmuxtree
bwmuxmap
proc
flatten
delete t:$scopeinfo
memory_map
techmap
{undefined}
opt_clean
write_verilog -noattr -noexpr {output}
"""


# LIBRARIES
def liberty_files():
    makefile = "include tools/tools.mk\nprint_libraries:\n\t@echo $(ALL_SS_LIBS)\n"
    result = subprocess.run(["make", "-s", "--no-print-directory", "-f", "-", "print_libraries"],
                            cwd=ROOT, input=makefile, capture_output=True, text=True, check=True)
    libraries = result.stdout.split()
    missing = [library for library in libraries if not Path(library).is_file()]
    if not libraries or missing:
        sys.exit(f"liberty files not found: {missing or 'none listed'} (is FLOW_HOME set?)")
    return libraries


# MUTANT
def mutant_row(mutants, number):
    with open(mutants / "mutants.csv", newline="") as handle:
        for row in csv.DictReader(handle):
            if int(row["number"]) == number:
                return row
    sys.exit(f"mutant {number} is not in {mutants / 'mutants.csv'}")


def select(source, number, output):
    text = source.read_text()
    start = text.index("module signoff_select(")
    end = text.index("endmodule", start) + len("endmodule")
    width = int(re.match(r"module signoff_select\(output \[(\d+):0\] on\)", text[start:]).group(1)) + 1
    if not 0 <= number <= width:
        sys.exit(f"mutant {number} is outside the {width} the netlist selects from")
    module = f"module signoff_select(output [{width - 1}:0] on);\n  assign on = {width}'(1) << {number};\nendmodule"
    output.write_text(text[:start] + module + text[end:])
    return width


# NETLISTS
def to_gates(work, boxes, source, output, zero_undefined, top=TOP):
    script = work / f"{output.stem}.ys"
    reader = "read_json" if source.suffix == ".json" else "read_verilog -sv"
    script.write_text(GATES.format(boxes=boxes, reader=reader, source=source, top=top, output=output,
                                   undefined="setundef -zero -undriven" if zero_undefined else ""))
    log = work / f"{output.stem}.yosys.log"
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(script)],
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"Yosys failed on {source}, see {log}")


# UNIT
class Sources:
    root = ROOT

    def show(self, path):
        path = Path(path)
        return str(path.relative_to(self.root)) if path.is_relative_to(self.root) else str(path)


def signoff_mutate():
    command = shutil.which("signoff")
    if command is None:
        sys.exit("the signoff command is not on PATH")
    sys.path.insert(0, str(Path(command).resolve().parent.parent))
    from signoff import mutate
    return mutate


# UNIT ELABORATION
def elaborate_unit(mutants, module, parameters, work):
    script = (mutants / "read_slang.ys").read_text()
    script = re.sub(r"-lib \S*boxes\.v", f"-lib {mutants / 'boxes.v'}", script)
    script = re.sub(r"--top \S+", " ".join([f"--top {module}", *(f"-G {value}" for value in parameters)]), script)
    script = re.sub(r"^write_json .*$", f"write_json {work / 'unit.json'}", script, flags=re.M)
    (work / "unit_read.ys").write_text(script)
    log = work / "unit_read.log"
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(work / "unit_read.ys")], cwd=ROOT,
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"Yosys cannot read the unit {module}, see {log}")
    return json.loads((work / "unit.json").read_text())["modules"][module]


# MUTANT IN THE UNIT
DOTTED = re.compile(r"[\w\[\]]+(?:\.[\w\[\]]+)+")


def without_changed(text):
    return re.sub(r"^([^:]+:\d+): \S+ (inverted|stuck at [01])", r"\1: \2", text)


def without_names(text, all_names):
    text = without_changed(text) if all_names else text
    return DOTTED.sub(lambda name: name[0].rsplit(".", 1)[1], text)


# A signal that enters the unit is named as outside it, so a description that misses is compared
# again with shorter names, then without the changed signal's name.
def locate(mutate, unit, change, instance):
    logic = mutate.Logic(Sources(), unit)
    place = change.split(": ")[0]
    wanted = change.replace(f"{instance}.", "")
    described = []
    for name, cell in logic.cells.items():
        if not re.search(re.escape(place) + r"(?!\d)", cell["attributes"].get("src", "")):
            continue
        for port, changes in logic.changes(name).items():
            for index, modes in changes:
                described += [(mutate.Mutant(name, port, index, mode, logic.describe(name, port, index, mode)))
                              for mode in modes]
    found = [mutant for mutant in described if mutant.text == wanted]
    for all_names in (False, True):
        if not found:
            found = [mutant for mutant in described
                     if without_names(mutant.text, all_names) == without_names(wanted, all_names)
                     and all(name in wanted for name in DOTTED.findall(
                         without_changed(mutant.text) if all_names else mutant.text))]
    return found


def unit_netlists(mutate, unit, mutant, module, work, inputs, boxes):
    inserted = mutate.insert(unit, [mutant])
    switch = inserted["cells"].pop("signoff_select")["connections"]["on"][0]
    for value, name in (("0", "unmutated"), ("1", "mutant")):
        copy = json.loads(json.dumps(inserted))
        for bits in [*(cell["connections"].values() for cell in copy["cells"].values()),
                     [net["bits"] for net in copy["netnames"].values()]]:
            for wires in bits:
                wires[:] = [value if bit == switch else bit for bit in wires]
        source = work / f"{name}_unit.json"
        source.write_text(json.dumps({"modules": {module: copy}}))
        to_gates(work, boxes, source, inputs / f"{name}.v", name == "mutant", top=module)


# TRACE
def read_cycles(path, kept):
    codes = {}
    scope = None
    cycles = []
    values = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope = words[2]
            elif words[0] == "$var" and words[4] in kept:
                codes.setdefault(words[3], []).append((scope, words[4]))
            elif words[0] == "$enddefinitions":
                break
        for line in handle:
            line = line.strip()
            if not line:
                continue
            if line[0] == "#":
                if values.get(("golden", "clk")) == "0" and int(line[1:]) > 0:
                    cycles.append(dict(values))
                continue
            value, code = line[0], line[1:]
            if value in "bB":
                value, code = line[1:].split()
            for name in codes.get(code, []):
                values[name] = value
    cycles.append(dict(values))
    return cycles


# TRACE SUMMARY
def buses(cycle, scope, names):
    grouped = {}
    for name in names:
        match = re.match(r"(.+)\[(\d+)\]$", name)
        bus, bit = (match.group(1), int(match.group(2))) if match else (name, 0)
        grouped.setdefault(bus, {})[bit] = cycle.get((scope, name), "x")
    shown = {}
    for bus, bits in grouped.items():
        text = "".join(bits.get(bit, "x") for bit in range(max(bits), -1, -1))
        shown[bus] = text if len(text) == 1 or "x" in text else f"'h{int(text, 2):x}"
    return shown


def summarise_trace(path, report, ports, reset, reset_value, shown_cycles=8):
    if not path.is_file():
        return ["no trace was written"]
    cycles = read_cycles(path, set(ports["input"]))
    inputs = [port for port in ports["input"] if port != "clk"]
    released = next((index for index, cycle in enumerate(cycles)
                     if cycle.get(("golden", reset)) not in (reset_value, None)), None)
    lines = [f"{len(cycles)} cycles in {path}, {reset} at {reset_value} in cycles 0 to "
             f"{released - 1 if released else '?'}"]
    last = len(cycles) - 1
    for difference in report.get("comparison", {}).get("differences", []):
        lines.append(f"differs: {difference.get('golden')} in cycle {last}, the trace's last "
                     f"(frame {difference.get('frames')}), witness "
                     f"{'complete' if difference.get('witness_complete') else 'partial, x is any value'}")
    every = []
    previous = {}
    for number, cycle in enumerate(cycles):
        now = buses(cycle, "golden", inputs)
        changed = [f"{bus}={value}" for bus, value in now.items() if previous.get(bus) != value]
        previous = now
        every.append(f"inputs in cycle {number}: " + (" ".join(changed) or "as before"))
    path.with_name("inputs.txt").write_text("\n".join(every) + "\n")
    lines.append(f"inputs of every cycle, as changes: {path.with_name('inputs.txt')}")
    return lines + every[max(0, last - shown_cycles):]


# PORTS
def top_ports(netlist):
    ports = {"input": [], "output": []}
    pattern = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):0\]\s+)?(\\?\S+);")
    with open(netlist) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                direction, high, name = match.groups()
                if high is None:
                    ports[direction].append(name)
                else:
                    ports[direction] += [f"{name}[{bit}]" for bit in range(int(high) + 1)]
            elif line.startswith("endmodule"):
                break
    return ports


# SHADOW UNIT
# The shadow method keeps one copy of the design and a second copy of the mutated unit's
# registers, with the mutant on in the second. Every cell outside the unit reads the first copy,
# so the check claims that the unit's effects (the next state of every other register, macro pins
# and outputs) stay equal from reset, which gives the whole design by induction over time.
OPEN_NETLIST = """read_verilog -sv -lib {boxes}
read_json {source}
hierarchy -check -top {top}
memory_map
opt_clean
dffunmap
write_json {output}
"""

REGISTERS = {"$dff", "$adff", "$aldff", "$dffsr"}
MACRO_READS = {"fakeram_256x128": "ram", "fakeram_256x64": "ram", "fakeregfile_64x64": "regfile"}

CHECK = """module shadow_check({ports});
{declarations}
  reg [2:0] cycles = 3'd0;
  always @(posedge clk) if (cycles != 3'd4) cycles <= cycles + 3'd1;
  wire rst_n = cycles == 3'd4;
  wire differs;
  shadow_miter miter({connections});
  always @* assert (!differs);
endmodule
"""

SBY = """[options]
mode prove
timeout {budget}

[engines]
abc &get; &scl; &lcorr; &scorr; &put; pdr

[script]
read_verilog -formal shadow_check.sv
read_json shadow_miter.json
prep -top shadow_check

[files]
shadow_check.sv
shadow_miter.json
"""


class NotModelled(Exception):
    pass


# The draw's printed netlist has lost the register names, so the mutant is put again into the
# draw's elaborated design, found by its description, with its switch as an input.
def open_netlist(mutants, row, work, match):
    mutate = signoff_mutate()
    module = json.loads((mutants / "rtl.json").read_text())["modules"][TOP]
    logic = mutate.Logic(Sources(), module)
    place = row["change"].split(": ")[0]
    found = []
    for name, cell in logic.cells.items():
        if re.search(re.escape(place) + r"(?!\d)", cell["attributes"].get("src", "")):
            for port, changes in logic.changes(name).items():
                found += [mutate.Mutant(name, port, index, mode, logic.describe(name, port, index, mode))
                          for index, modes in changes for mode in modes]
    found = [mutant for mutant in found if mutant.text == row["change"]]
    if not found or len(found) > 1 and match is None:
        sys.exit(f"the change is found {len(found)} times in the design; with several, give --match")
    chosen = found[match or 0]
    print(f"in the design: {chosen.cell} pin {chosen.port} bit {chosen.index} {chosen.mode}, {len(found)} found",
          flush=True)
    inserted = mutate.insert(module, [chosen])
    switch = inserted["cells"].pop("signoff_select")["connections"]["on"]
    inserted["ports"]["signoff_on"] = {"direction": "input", "bits": switch}
    (work / "inserted.json").write_text(json.dumps({"modules": {TOP: inserted}}))
    script = work / "open_netlist.ys"
    script.write_text(OPEN_NETLIST.format(boxes=mutants / "boxes.v", source=work / "inserted.json", top=TOP,
                                          output=work / "open_netlist.json"))
    log = work / "open_netlist.log"
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(script)],
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"Yosys failed on the design with mutant {row['number']}, see {log}")
    return json.loads((work / "open_netlist.json").read_text())["modules"][TOP]


def binary(value, width=32):
    return format(value, f"0{width}b")


class Miter:
    def __init__(self, module):
        self.cells = {}
        self.netnames = {}
        self.points = []
        self.next_bit = 2 + max(bit for cell in module["cells"].values()
                                for bits in cell["connections"].values() for bit in bits if isinstance(bit, int))

    def bits(self, width):
        start = self.next_bit
        self.next_bit += width
        return list(range(start, start + width))

    def cell(self, kind, name, parameters, connections, directions):
        self.cells[name] = {"hide_name": 0, "type": kind, "parameters": parameters, "attributes": {},
                            "port_directions": directions, "connections": connections}

    def binary_cell(self, kind, name, a, b, width_y):
        y = self.bits(width_y)
        self.cell(kind, name, {"A_SIGNED": binary(0), "A_WIDTH": binary(len(a)), "B_SIGNED": binary(0),
                               "B_WIDTH": binary(len(b)), "Y_WIDTH": binary(width_y)},
                  {"A": a, "B": b, "Y": y}, {"A": "input", "B": "input", "Y": "output"})
        return y

    def differ(self, name, a, b, mask=None):
        if list(a) == list(b):
            return None
        y = self.binary_cell("$ne", f"compare${name}", list(a), list(b), 1)
        if mask is not None:
            y = self.binary_cell("$and", f"compare_when${name}", y, [mask], 1)
        self.points.append(name)
        self.netnames[f"compare_{len(self.points)}"] = {"hide_name": 0, "bits": y,
                                                        "attributes": {"keep": binary(1)}}
        return y[0]

    def any_of(self, name, terms):
        terms = [term for term in terms if term is not None]
        if not terms:
            return ["0"]
        y = self.bits(1)
        self.cell("$reduce_or", f"any${name}", {"A_SIGNED": binary(0), "A_WIDTH": binary(len(terms)),
                                       "Y_WIDTH": binary(1)},
                  {"A": terms, "Y": y}, {"A": "input", "Y": "output"})
        return y


# Clock gates become enables, as the kit's gate latches its enable while the clock is low.
def gates_to_enables(module, miter):
    cells = module["cells"]
    clock = module["ports"]["clk"]["bits"][0]
    gates = {name: cell for name, cell in cells.items() if cell["type"] == "ICGx1_ASAP7_75t_L"}
    gated = {cell["connections"]["GCLK"][0]: (name, cell) for name, cell in gates.items()}
    for name, cell in list(cells.items()):
        if name in gates:
            continue
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) != "input" or not set(bits) & set(gated):
                continue
            if cell["type"] not in REGISTERS or port != "CLK":
                raise NotModelled(f"a gated clock reaches {name} pin {port}")
            gate_name, gate = gated[bits[0]]
            if gate["connections"]["CLK"] != [clock]:
                raise NotModelled(f"clock gate {gate_name} is not clocked by clk in one of the copies")
            enable = miter.binary_cell("$or", f"enable${name}", gate["connections"]["ENA"],
                                       gate["connections"]["SE"], 1)
            q = cell["connections"]["Q"]
            held = miter.bits(len(q))
            miter.cell("$mux", f"gated${name}", {"WIDTH": binary(len(q))},
                       {"A": q, "B": cell["connections"]["D"], "S": enable, "Y": held},
                       {"A": "input", "B": "input", "S": "input", "Y": "output"})
            cell["connections"]["D"] = held
            cell["connections"]["CLK"] = [clock]
    for name in gates:
        del cells[name]
    cells.update(miter.cells)
    miter.cells = {}


def macro_differs(miter, name, kind, a, b):
    if kind == "ram":
        enable, write = a["ce_in"][0], a["we_in"][0]
        written = miter.binary_cell("$and", f"written${name}", [enable], [write], 1)[0]
        return [miter.differ(f"{name}.ce_in", a["ce_in"], b["ce_in"]),
                miter.differ(f"{name}.we_in", a["we_in"], b["we_in"], enable),
                miter.differ(f"{name}.addr_in", a["addr_in"], b["addr_in"], enable),
                miter.differ(f"{name}.wd_in", a["wd_in"], b["wd_in"], written)]
    read, write = a["ren_in"][0], a["wen_in"][0]
    data_a = miter.binary_cell("$and", f"data_a${name}", a["wdata_in"], a["wmask_in"], len(a["wdata_in"]))
    data_b = miter.binary_cell("$and", f"data_b${name}", b["wdata_in"], b["wmask_in"], len(b["wdata_in"]))
    return [miter.differ(f"{name}.ren_in", a["ren_in"], b["ren_in"]),
            miter.differ(f"{name}.raddr_in", a["raddr_in"], b["raddr_in"], read),
            miter.differ(f"{name}.wen_in", a["wen_in"], b["wen_in"]),
            miter.differ(f"{name}.waddr_in", a["waddr_in"], b["waddr_in"], write),
            miter.differ(f"{name}.wmask_in", a["wmask_in"], b["wmask_in"], write),
            miter.differ(f"{name}.wdata_in", data_a, data_b, write)]


# A long reset from any power-up, simulated with x, gives each register's settled bits. The
# unmutated design's start the proof, with the bits left at x free, and the mutant's are compared.
SETTLE = """read_json {source}
sim -clock clk -resetn rst_n -rstlen 16 -n 16 -w
write_json {output}
"""


def settled_registers(module, switches, work, switch):
    cells = {name: cell for name, cell in module["cells"].items() if cell["type"] not in MACRO_READS}
    design = json.loads(json.dumps({"modules": {TOP: {**module, "cells": cells}}}))
    held = set(switches) | set(module["ports"]["scan_en"]["bits"])
    del design["modules"][TOP]["ports"]["scan_en"]
    for cell in design["modules"][TOP]["cells"].values():
        for bits in cell["connections"].values():
            bits[:] = [switch if bit in switches else "0" if bit in held else bit for bit in bits]
    (work / f"reset{switch}.json").write_text(json.dumps(design))
    script = work / f"settle{switch}.ys"
    script.write_text(SETTLE.format(source=work / f"reset{switch}.json", output=work / f"settled{switch}.json"))
    log = work / f"settle{switch}.log"
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(script)],
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"Yosys could not simulate the reset, see {log}")
    settled = json.loads((work / f"settled{switch}.json").read_text())["modules"][TOP]
    values = {}
    for net in settled["netnames"].values():
        for bit, value in zip(net["bits"], net["attributes"].get("init", "")[::-1]):
            values[bit] = value
    return {name: [values.get(bit, "x") for bit in cell["connections"]["Q"]]
            for name, cell in settled["cells"].items() if cell["type"] in REGISTERS}


def shadow_miter(module, prefixes, power_up, work):
    miter = Miter(module)
    cells = module["cells"]
    switches = module["ports"].pop("signoff_on")["bits"]
    gates_to_enables(module, miter)

    # UNIT REGISTERS
    def in_unit(name):
        name = re.sub(r"^\$(driver|memory)\$?\\?", "", name)
        return any(name.startswith(prefix) for prefix in prefixes)
    unit = {name for name, cell in cells.items() if cell["type"] in REGISTERS and in_unit(name)}
    if not unit:
        sys.exit(f"no register's name starts with {' or '.join(prefixes)}")

    # START
    # A register takes its start value in the first cycle through a multiplexer, so both copies of
    # a unit register start alike without an assumption. Free power-up starts the unit's registers
    # free and leaves the others to any value.
    settled = settled_registers(module, switches, work, "0") if power_up == "reset" else {}
    mutant_settled = settled_registers(module, switches, work, "1") if power_up == "reset" else {}
    moved = sorted(name for name in settled if settled[name] != mutant_settled.get(name))
    first = miter.bits(1)
    starts = []
    for name in sorted(cells):
        cell = cells[name]
        if cell["type"] not in REGISTERS or power_up == "free" and name not in unit:
            continue
        q = cell["connections"]["Q"]
        start = [value if value in ("0", "1") else None for value in settled.get(name, ["x"] * len(q))]
        start = [value or miter.bits(1)[0] for value in start]
        starts += [bit for bit in start if isinstance(bit, int)]
        stored = miter.bits(len(q))
        cell["connections"]["Q"] = stored
        miter.cell("$mux", f"start${name}", {"WIDTH": binary(len(q))},
                   {"A": stored, "B": start, "S": first, "Y": q},
                   {"A": "input", "B": "input", "S": "input", "Y": "output"})
        module["netnames"][f"stored${name}"] = {"hide_name": 0, "bits": stored, "attributes": {"init": "0" * len(q)}}
    cells.update(miter.cells)
    miter.cells = {}
    shared = {name for name, cell in cells.items()
              if name not in unit and (cell["type"] in REGISTERS or cell["type"] in MACRO_READS)}

    # COPIES
    before = {bit: "0" for bit in switches}
    second = {bit: "1" for bit in switches}
    for name, cell in cells.items():
        if name in shared:
            continue
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] == "output":
                second.update(zip(bits, miter.bits(len(bits))))
    mapped = {}
    for name, cell in cells.items():
        connections = {port: [before.get(bit, bit) for bit in bits] for port, bits in cell["connections"].items()}
        mapped[name] = {port: [second.get(bit, bit) for bit in bits] for port, bits in cell["connections"].items()}
        if cell["type"] not in MACRO_READS:
            miter.cells[name] = {**cell, "connections": connections}
        if name not in shared:
            miter.cells[f"shadow.{name}"] = {**cell, "connections": mapped[name]}

    # COMPARE POINTS
    terms = []
    # Macros are left out, so their outputs are free and alike in both copies.
    for name in sorted(shared):
        kind = MACRO_READS.get(cells[name]["type"])
        if kind:
            terms += macro_differs(miter, name, kind, {port: [before.get(bit, bit) for bit in bits]
                                                       for port, bits in cells[name]["connections"].items()},
                                   mapped[name])
            continue
        cell = miter.cells[name]
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] == "input" and port != "CLK":
                terms.append(miter.differ(f"{name}.{port}", bits, mapped[name][port]))
    for name, port in module["ports"].items():
        if port["direction"] == "output":
            terms.append(miter.differ(name, [before.get(bit, bit) for bit in port["bits"]],
                                      [second.get(bit, bit) for bit in port["bits"]]))
    differs = miter.any_of("differs", terms)

    # MODULE
    ports = {name: port for name, port in module["ports"].items() if port["direction"] == "input"}
    ports["differs"] = {"direction": "output", "bits": differs}
    ports["first_cycle"] = {"direction": "input", "bits": first}
    ports["unit_start"] = {"direction": "input", "bits": starts}
    netnames = {}
    for name, net in module["netnames"].items():
        netnames[name] = {**net, "bits": [before.get(bit, bit) for bit in net["bits"]]}
        if any(isinstance(bit, int) and bit in second for bit in net["bits"]):
            netnames[f"shadow.{name}"] = {**net, "bits": [second.get(bit, bit) for bit in net["bits"]]}
    netnames.update(miter.netnames)
    netnames["differs"] = {"hide_name": 0, "bits": differs, "attributes": {}}
    result = {"attributes": {}, "ports": ports, "cells": miter.cells, "netnames": netnames}
    return result, sorted(unit), miter.points, moved


def shadow_check(module):
    inputs = [(name, port) for name, port in module["ports"].items()
              if port["direction"] == "input" and name not in ("rst_n", "scan_en", "first_cycle")]
    ports = ", ".join(name for name, _ in inputs)
    declarations = "\n".join(f"  input [{len(port['bits']) - 1}:0] {name};" for name, port in inputs)
    connections = ", ".join([*(f".{name}({name})" for name, _ in inputs), ".rst_n(rst_n)", ".scan_en(1'b0)",
                             ".first_cycle(cycles == 3'd0)", ".differs(differs)"])
    return CHECK.format(ports=ports, declarations=declarations, connections=connections)


def shadow_proof(arguments, mutants, row, work):
    module = open_netlist(mutants, row, work, arguments.match)
    miter, unit, points, moved = shadow_miter(module, arguments.shadow, arguments.power_up, work)
    (work / "reset_moved.txt").write_text("".join(f"{name}\n" for name in moved))
    print(f"{len(moved)} registers settle otherwise with the mutant after a long reset", flush=True)
    print(f"shadow of {len(unit)} registers under {', '.join(arguments.shadow)}, {len(points)} compare points",
          flush=True)
    (work / "compare_points.txt").write_text("\n".join(points) + "\n")
    (work / "unit_registers.txt").write_text("\n".join(unit) + "\n")
    (work / "shadow_miter.json").write_text(json.dumps({"modules": {"shadow_miter": miter}}))
    (work / "shadow_check.sv").write_text(shadow_check(miter))
    (work / "shadow.sby").write_text(SBY.format(budget=arguments.budget))
    command = ["sby", "-f", "shadow.sby"]
    if arguments.cpus:
        command = ["taskset", "-c", arguments.cpus] + command
    start = time.monotonic()
    with open(work / "sby.out", "w") as output:
        subprocess.run(command, cwd=work, stdout=output, stderr=subprocess.STDOUT)
    wall = time.monotonic() - start
    text = (work / "sby.out").read_text()
    status = re.findall(r"DONE \((\w+), rc=(\d+)\)", text)
    status = status[-1][0] if status else "ERROR"
    failed = failing_points(work)
    if status == "PASS":
        verdict, code, reason = "PROVED", 0, "every compare point holds in every state reached from reset"
    elif status == "FAIL":
        verdict, code = "COUNTEREXAMPLE", 1
        reason = "differs at " + (", ".join(failed) or "a point not named in the trace")
    else:
        verdict, code = "UNDECIDED", 2
        reason = f"the prover ended with {status}"
    return verdict, code, reason, wall, unit


# The compare points that hold 1 in the trace's last step.
def failing_points(work):
    trace = next(iter(sorted(work.glob("shadow/engine_*/trace.vcd"))), None)
    if trace is None or not (work / "compare_points.txt").is_file():
        return []
    points = (work / "compare_points.txt").read_text().splitlines()
    codes, last = {}, {}
    with open(trace) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["$var"] and re.fullmatch(r"compare_\d+", words[4]):
                codes[words[3]] = int(words[4].split("_")[1])
            elif len(words) == 2 and words[0][:1] == "b" and words[1] in codes:
                last[words[1]] = words[0][1:]
    return sorted(points[codes[code] - 1] for code, value in last.items() if value == "1")


# COMMAND LINE
def main():
    parser = argparse.ArgumentParser(description="Prove one sign-off mutant equal to the unmutated design from reset.")
    parser.add_argument("mutants", type=Path, help="sign-off mutants folder (mutants.csv, mutated.v, boxes.v)")
    parser.add_argument("number", type=int, help="mutant number")
    parser.add_argument("work", type=Path, help="work folder, made anew")
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--budget", type=int, default=900, help="wall-clock budget of the search in seconds")
    parser.add_argument("--cpus", help="CPU list for taskset, such as 9,10")
    parser.add_argument("--unset-registers", choices=["fixed", "chosen_after_reset"], default="fixed")
    parser.add_argument("--unit", nargs=2, metavar=("MODULE", "INSTANCE"),
                        help="prove the mutated unit alone, with its inputs free, such as tlb_sweep u_sweep")
    parser.add_argument("--parameter", action="append", default=[], metavar="NAME=VALUE",
                        help="a parameter of the unit's instance")
    parser.add_argument("--match", type=int,
                        help="which of several cells of the unit with the same description, from 0")
    parser.add_argument("--method", choices=["search", "shadow"], default="search",
                        help="search: the equivalence job on two whole netlists; shadow: a second copy "
                             "of the unit's registers beside the design, proved with PDR from reset")
    parser.add_argument("--shadow", action="append", metavar="PREFIX",
                        help="names of the registers copied by --method shadow, such as u_fill.")
    parser.add_argument("--power-up", choices=["reset", "free"], default="reset",
                        help="start of --method shadow: the state a long reset leaves, or any state")
    arguments = parser.parse_args()

    mutants = arguments.mutants.resolve()
    row = mutant_row(mutants, arguments.number)
    print(f"mutant {arguments.number} ({row['draw']}, {row['verdict']}): {row['change']}", flush=True)

    # INPUTS
    work = Path(os.path.realpath(arguments.work))
    if work.exists():
        shutil.rmtree(work)
    inputs = work / "eq"
    inputs.mkdir(parents=True)
    unset = arguments.unset_registers
    if arguments.method == "shadow":
        if not arguments.shadow:
            sys.exit("--method shadow needs --shadow")
        try:
            verdict, code, reason, wall, unit = shadow_proof(arguments, mutants, row, work)
        except NotModelled as error:
            verdict, code, reason, wall, unit = "UNDECIDED", 2, f"not modelled: {error}", 0.0, []
        result = {"mutants": str(mutants), "number": arguments.number, "draw": row["draw"],
                  "signoff_verdict": row["verdict"], "change": row["change"], "verdict": verdict,
                  "exit": code, "wall_s": round(wall, 1), "budget_s": arguments.budget,
                  "method": "shadow", "shadow": arguments.shadow, "power_up": arguments.power_up, "unit_registers": len(unit), "reason": reason}
        (work / "result.json").write_text(json.dumps(result, indent=1) + "\n")
        print(f"{verdict}: exit {code}, {wall:.0f} s")
        print(f"reason: {reason}")
        return code
    if arguments.unit is None:
        top, reset, reset_value = TOP, "rst_n", 0
        width = select(mutants / "mutated.v", arguments.number, work / "mutant_source.v")
        select(mutants / "mutated.v", width, work / "unmutated_source.v")
        to_gates(work, mutants / "boxes.v", work / "unmutated_source.v", inputs / "unmutated.v", False)
        to_gates(work, mutants / "boxes.v", work / "mutant_source.v", inputs / "mutant.v", True)
    else:
        # A unit's reset comes through delay lines, so its unset registers may differ before it
        # starts: the unmutated unit's are chosen after the reset.
        (top, instance), reset, reset_value, unset = arguments.unit, "reset", 1, "chosen_after_reset"
        mutate = signoff_mutate()
        unit = elaborate_unit(mutants, top, arguments.parameter, work)
        found = locate(mutate, unit, row["change"], instance)
        if not found or len(found) > 1 and arguments.match is None:
            print(f"UNDECIDED: the change is found {len(found)} times in {top}; with several, give --match")
            return 2
        chosen = found[arguments.match or 0]
        print(f"in the unit: {chosen.text} ({chosen.cell}, {len(found)} found)", flush=True)
        unit_netlists(mutate, unit, chosen, top, work, inputs, mutants / "boxes.v")
    # JOB FILE
    ports = top_ports(inputs / "unmutated.v")
    constants = "constants: {scan_en: 0}\n" if "scan_en" in ports["input"] else ""
    extra = "" if unset == "fixed" else f"unset_registers: {unset}\n"
    (inputs / "job.yaml").write_text(JOB.format(
        top=top, threads=arguments.threads, budget=arguments.budget, extra=extra, constants=constants,
        reset=reset, reset_value=reset_value,
        libraries=", ".join(f"'{library}'" for library in liberty_files())))

    # PROOF
    command = ["eqcheck", "--config", "eq/job.yaml"]
    if arguments.cpus:
        command = ["taskset", "-c", arguments.cpus] + command
    start = time.monotonic()
    with open(work / "eqcheck.out", "w") as output:
        try:
            code = subprocess.run(command, cwd=work, stdout=output, stderr=subprocess.STDOUT,
                                  timeout=arguments.budget + 600).returncode
        except subprocess.TimeoutExpired:
            code = None
    wall = time.monotonic() - start
    peak = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024 / 1024

    # VERDICT
    report = {}
    if (inputs / "report.json").is_file():
        report = json.loads((inputs / "report.json").read_text())
    if code == 0:
        verdict, reason = "PROVED", report.get("claim", "")
    elif code == 1:
        verdict, reason = "COUNTEREXAMPLE", report.get("why", "")
    elif code is None:
        verdict, reason = "UNDECIDED", f"no exit after {arguments.budget + 600} s, ended from outside"
    else:
        verdict = "UNDECIDED"
        reason = report.get("why") or next((line for line in (work / "eqcheck.out").read_text().splitlines()
                                            if "Verdict:" in line), "see eqcheck.out")
    # RESULT
    trace = summarise_trace(inputs / "trace.vcd", report, ports, reset, str(reset_value)) if code == 1 else []
    result = {"mutants": str(mutants), "number": arguments.number, "draw": row["draw"],
              "signoff_verdict": row["verdict"], "change": row["change"], "verdict": verdict,
              "exit": code, "wall_s": round(wall, 1), "peak_rss_gb": round(peak, 2),
              "threads": arguments.threads, "budget_s": arguments.budget,
              "unit": " ".join(arguments.unit or []) or "whole design", "unset_registers": unset,
              "reason": reason, "trace": trace}
    (work / "result.json").write_text(json.dumps(result, indent=1) + "\n")
    print(f"{verdict}: exit {code}, {wall:.0f} s, {peak:.1f} GB, {arguments.threads} threads")
    print(f"reason: {reason}")
    for line in trace:
        print(f"  {line}")
    return 0 if verdict == "PROVED" else 1 if verdict == "COUNTEREXAMPLE" else 2


if __name__ == "__main__":
    sys.exit(main())
