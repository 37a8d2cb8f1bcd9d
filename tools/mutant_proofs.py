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
