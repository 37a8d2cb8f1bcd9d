import argparse
import json
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DRAWS = Path("/work/main/build")

# UNDECIDED AT RELEASE 1.2
# Draw, mutant, the unit whose registers the shadow copies, and which of several cells with the
# mutant's description.
UNDECIDED = [
    ("default", 21, "u_fill_to_sweep."),
    ("default", 93, "u_page.g_bank[0].u_bank."),
    ("default", 100, "u_fill."),
    ("2", 9, "u_fill."),
    ("2", 97, "u_sweep."),
    ("3", 3, "u_sweep."),
    ("3", 93, "u_sweep."),
    ("3", 101, "u_sweep."),
    ("3", 107, "u_fill."),
    ("4", 21, "u_page.g_bank[0].u_bank."),
    ("4", 94, "u_sweep."),
    ("4", 95, "u_fill."),
    ("4", 108, "u_fill."),
    ("5", 94, "u_sweep."),
    ("6", 0, "u_page.u_sweep."),
    ("6", 1, "u_fill_bank."),
    ("6", 4, "u_marks.", 0),
    ("6", 4, "u_marks.", 1),
    ("6", 90, "u_fill."),
    ("6", 93, "g_copy[0].u_port."),
    ("4", 22, "u_queue.g_entry[12]."),
]

# SECOND ROUND
# A caught mutant that the method has to fail on, two proofs of the first round again with the
# mutant's own reset compared, and the units that a first-round counterexample reached.
SECOND = [
    ("default", 1, "u_sweep."),
    ("default", 100, "u_fill."),
    ("2", 97, "u_sweep."),
    ("4", 108, "u_fill. u_fill_to_sweep. u_sweep."),
    ("3", 107, "u_fill. u_fill_to_sweep. u_west_settings0. u_west_settings1. u_sweep."),
]


def mutants_folder(draw):
    return DRAWS / ("mut_s1" if draw == "default" else f"mut_s{draw}") / "mutants"


def prove(job, cpus, budget, build):
    draw, number, prefix, match = (*job, None)[:4]
    work = build / f"s{'1' if draw == 'default' else draw}_{number}" if match is None else \
        build / f"s{'1' if draw == 'default' else draw}_{number}_{match}"
    command = [sys.executable, str(ROOT / "tools/mutant_proofs.py"), str(mutants_folder(draw)), str(number),
               str(work), "--method", "shadow", "--threads", "2", "--cpus", cpus, "--budget", str(budget)]
    command += [word for unit in prefix.split() for word in ("--shadow", unit)]
    command += [] if match is None else ["--match", str(match)]
    start = time.monotonic()
    with open(f"{work}.out", "w") as output:
        code = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
    wall = time.monotonic() - start
    result = work / "result.json"
    reason = json.loads(result.read_text())["reason"] if result.is_file() else Path(f"{work}.out").read_text().splitlines()[-1]
    return {"draw": draw, "number": number, "match": match, "shadow": prefix, "exit": code,
            "seconds": round(wall), "reason": reason}


def main():
    parser = argparse.ArgumentParser(description="Run the shadow proofs of the survivors left undecided.")
    parser.add_argument("build", type=Path)
    parser.add_argument("--budget", type=int, default=900)
    parser.add_argument("--cpus", nargs="+", default=["1,2", "3,4", "12,13"], help="one CPU pair for each slot")
    parser.add_argument("--skip", nargs="*", default=[], help="draw:number pairs")
    parser.add_argument("--second", action="store_true", help="the second round")
    arguments = parser.parse_args()
    arguments.build.mkdir(parents=True, exist_ok=True)
    jobs = [job for job in (SECOND if arguments.second else UNDECIDED) if f"{job[0]}:{job[1]}" not in arguments.skip]
    free = list(arguments.cpus)
    results = arguments.build / "results.jsonl"

    def slot(job):
        cpus = free.pop()
        try:
            row = prove(job, cpus, arguments.budget, arguments.build)
        finally:
            free.append(cpus)
        with open(results, "a") as handle:
            handle.write(json.dumps(row) + "\n")
        print(f"{row['draw']:8} {row['number']:4} exit {row['exit']} {row['seconds']:5} s  {row['reason']}",
              flush=True)

    with ThreadPoolExecutor(len(arguments.cpus)) as pool:
        list(pool.map(slot, jobs))


if __name__ == "__main__":
    main()
