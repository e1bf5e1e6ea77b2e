#!/usr/bin/env python3
"""The read check of the line banks fails where it must: its two failing cases.

1. The general mutant that the level's draw places at walker line 193 (a
   read enable stuck at 1 in the read_enable copy of banks_of), run from the
   sign-off's own repeat command, mutants/runs/NUMBER.log.cmd, in every run
   of the level's bench with that run's plusargs in place of the command's.
2. An RTL copy whose walker also enables the write bank's read port (the arm
   of banks_of for the write bank gives 1), built and run by `make bench`.

Each case names the runs that must end in BENCH FAIL with the read check's
own message; every other run must end in BENCH PASS, so a run that the
fault leaves with the expected reads shows as such.

Usage: read_check_cases.py --level LEVEL --mutants DIR --mutant NUMBER
       --mutant-runs RUN,... --out DIR [--jobs N]
"""

import argparse
import csv
import json
import pathlib
import re
import shlex
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = pathlib.Path(__file__).resolve().parent.parent

# the read check's messages (tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv, tb/malanga_ewa_tb.sv)
READ_CHECK = r"BENCH FAIL: read check: "
WRITE_BANK = (READ_CHECK + r"\S+ read at [0-9.]+ ns (while it receives line \d+, which no accepted "
              r"footprint needs|before any line was written to it)")

WALKER = "rtl/ewa_walker.sv"
WRITE_ARM = ("      end else begin\n        result[index] = 1'b0;\n      end\n",
             "      end else begin\n        result[index] = 1'b1;\n      end\n")


def level_runs(level):
    """Run name and plusargs of each bench run, from the level's design description."""
    path = ROOT / ("design.json" if level == "malanga_ewa" else f"designs/{level}.json")
    plusargs = json.loads(path.read_text())["bench"]["plusargs"]
    runs = []
    for entry in plusargs:
        found = re.search(r"\+test=(\S+)", entry)
        if not found:
            raise SystemExit(f"read check cases: no +test= in '{entry}' of {path}")
        runs.append((found.group(1), entry.split()))
    if not any("+read_check" in args for _, args in runs):
        raise SystemExit(f"read check cases: no run of {path} switches the read check on")
    return runs


def verdict(log):
    text = log.read_text(errors="replace") if log.exists() else ""
    lines = re.findall(r"^BENCH .*$", text, re.M)
    return lines[-1] if lines else "no verdict"


def judge(case, results, failing, pattern):
    """results: run to last BENCH line. The named runs fail with pattern, the others pass."""
    problems = []
    for run, last in results.items():
        if run in failing:
            if not re.match(pattern, last):
                problems.append(f"{case}: {run} ended in '{last}', not in the read check's failure")
            else:
                print(f"  {case} {run}: {last}")
        elif last != "BENCH PASS":
            problems.append(f"{case}: {run} ended in '{last}'; only {', '.join(sorted(failing))} may fail")
    missing = set(failing) - set(results)
    if missing:
        problems.append(f"{case}: no run named {', '.join(sorted(missing))}")
    return problems


# the draw's entry of the mutant: walker line 193, stuck at 1, in the read_enable copy of banks_of
DRAWN = ("rtl/ewa_walker.sv:193: ", "stuck at 1", "in the logic of u_walker.read_enable")


def drawn_entry(args):
    """The mutant's row of mutants.csv, which must still be the one at walker line 193."""
    table = pathlib.Path(args.mutants) / "mutants.csv"
    if not table.exists():
        return None, f"mutant {args.mutant}: no {table}; the sign-off's mutant check must run first"
    with open(table, newline="") as handle:
        for row in csv.DictReader(handle):
            if row["number"] == str(args.mutant):
                if not all(part in row["change"] for part in DRAWN):
                    return None, (f"mutant {args.mutant}: {table} gives '{row['change']}', not the mutant "
                                  f"at walker line 193 in the read_enable copy")
                return row, None
    return None, f"mutant {args.mutant}: no row in {table}"


def mutant_case(args, runs, out):
    """Case 1, from the sign-off's repeat command of the mutant."""
    row, problem = drawn_entry(args)
    if problem:
        return [problem]
    print(f"  mutant {args.mutant} ({row['draw']}, {row['verdict']}): {row['change']}")
    command_file = pathlib.Path(args.mutants) / "runs" / f"{args.mutant}.log.cmd"
    if not command_file.exists():
        return [f"mutant {args.mutant}: no repeat command {command_file}; the sign-off's mutant check "
                f"must run first"]
    command = command_file.read_text().strip()
    if f"+signoff_mutant={args.mutant}" not in command.split():
        return [f"mutant {args.mutant}: {command_file} does not select mutant {args.mutant}"]
    # the plusargs of the repeated run give way to each run's own
    words = command.split()
    first = next((i for i, w in enumerate(words) if w.startswith("+test=")), None)
    if first is None:
        return [f"mutant {args.mutant}: no +test= in {command_file}"]
    kept = [w for w in words[first:] if not (w.startswith("+test=") or w.startswith("+seed=")
                                              or w == "+read_check")]
    head = words[:first]
    folder = out / f"mutant_{args.mutant}"
    folder.mkdir(parents=True, exist_ok=True)

    def run_one(entry):
        name, plusargs = entry
        log = folder / f"{name}.log"
        line = " ".join(head + plusargs + kept)
        (folder / f"{name}.log.cmd").write_text(line + "\n")
        with open(log, "w") as handle:
            subprocess.run(["sh", "-c", line], stdout=handle, stderr=subprocess.STDOUT)
        return name, verdict(log)

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = dict(pool.map(run_one, runs))
    failing = set(args.mutant_runs.split(","))
    unknown = failing - set(results)
    if unknown:
        return [f"mutant {args.mutant}: {', '.join(sorted(unknown))} are not runs of {args.level}"]
    return judge(f"mutant {args.mutant}", results, failing, READ_CHECK)


def write_bank_case(args, runs, out):
    """Case 2: an RTL copy that also reads the write bank."""
    folder = out / "write_bank"
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(ROOT / "rtl", folder / "rtl")
    walker = folder / WALKER
    text = walker.read_text()
    if text.count(WRITE_ARM[0]) != 1:
        return [f"write bank: the write bank's arm of banks_of stands {text.count(WRITE_ARM[0])} times in {WALKER}, not once"]
    walker.write_text(text.replace(WRITE_ARM[0], WRITE_ARM[1]))
    packages = ["ewa_pkg.sv", "ewa_tables_pkg.sv"]
    files = [str(folder / "rtl" / name) for name in packages]
    files += sorted(str(p) for p in (folder / "rtl").glob("*.sv") if p.name not in packages)
    result = subprocess.run(["make", "--no-print-directory", "-C", str(ROOT), "bench", f"LEVEL={args.level}",
                             f"BENCH_RTL={' '.join(files)}", f"BENCH_DIR={folder / 'bench'}",
                             f"BENCH_JOBS={args.jobs}"], capture_output=True, text=True)
    logs = folder / "bench" / "verilator-runs"
    results = {name: verdict(logs / f"{name}.log") for name, _ in runs}
    if all(last == "no verdict" for last in results.values()):
        tail = "\n".join((result.stdout + result.stderr).splitlines()[-10:])
        return [f"write bank: no run gave a verdict (make exit {result.returncode}):\n{tail}"]
    return judge("write bank", results, {name for name, _ in runs}, WRITE_BANK)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--mutants", required=True, help="the sign-off's mutants folder")
    parser.add_argument("--mutant", type=int, required=True, help="number of the drawn mutant at walker line 193")
    parser.add_argument("--mutant-runs", required=True, help="runs in which the mutant must fail, by name")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    runs = level_runs(args.level)
    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    problems = mutant_case(args, runs, out) + write_bank_case(args, runs, out)
    for problem in problems:
        print(problem)
    if problems:
        print(f"read check cases at {args.level}: FAILED")
        return 1
    print(f"read check cases at {args.level}: the mutant failed the read check in its "
          f"{len(args.mutant_runs.split(','))} named runs and passed the others, and the write-bank "
          f"copy failed it in all {len(runs)} runs, as they must")
    return 0


if __name__ == "__main__":
    sys.exit(main())
