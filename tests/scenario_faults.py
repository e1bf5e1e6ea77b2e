#!/usr/bin/env python3
"""Each scenario of the twelve runs that was written for one fault catches it.

For every fault below, the script copies rtl/ into a folder of its own,
changes the one line that the fault names, runs the twelve testbench runs
on the copy with `make bench` (Verilator) and `make bench-sim` (the
simulator), and checks that the fault's run fails with the errors that the
scenario gives, and that every other run passes. The runs leave the read
check of the line banks off (BENCH_PLUSARGS empty): it judges the reads
and not the scenarios, and with it on, general_22 fails the flat run too,
by the words that the narrower column extent no longer reads.

Usage: scenario_faults.py [--level LEVEL] [--out DIR] [--simulators LIST]
       [--jobs N] [--fault NAME ...] [--equivalent-edit]

--level names the level (malanga_ewa or malanga_ewa_r8), whose defines and
test data the benches take through make's LEVEL. --equivalent-edit edits the
copy with a rewrite of the line that keeps its function; the check must then
fail, since no scenario can catch it.
"""

import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

# name: the RTL file, the line as it stands, the line with the fault, an
# equivalent rewrite of the line (for the check's failing case), and the
# run that must fail with a pattern for each error line it must give. Runs
# under "also" fail on the fault at that level too, with their own errors.
FAULTS = {
    "general_22": {
        "file": "rtl/ewa_precheck.sv",
        "line": "assign c_extent_product     = c_fixed_3 * recip_3;",
        "fault": "assign c_extent_product     = {c_fixed_3[20:13], 1'b0, c_fixed_3[11:0]} * recip_3;",
        "same": "assign c_extent_product     = recip_3 * c_fixed_3;",
        "scenario": "column extent",
        "run": "chroma",
        "errors": [r"footprint 166: pixel "],
    },
    "control_97": {
        "file": "rtl/ewa_precheck.sv",
        "line": "assign load_1 = fp_valid && !flush;",
        "fault": "assign load_1 = fp_valid;",
        "same": "assign load_1 = !flush && fp_valid;",
        "scenario": "early window and line drop",
        "run": "sd_rotation",
        "errors": [r"footprint 1443 accepted after \d+ line words, expected 4840 to 4848",
                   r"footprint 1450 accepted after \d+ line words, expected 4920 to 4928"],
        # At 8 rows a paired Cr of the flat run takes the window a line early too.
        "also": {"malanga_ewa_r8": {
            "flat": [r"footprint 152 accepted after \d+ line words, expected 492 to 504"]}},
    },
}

RUNS = ["workload", "flat", "scan", "late_lines", "rotation", "fields", "chroma",
        "settings", "status", "core_reset", "apb_reset", "sd_rotation"]

TARGETS = {"verilator": ("bench", "verilator-runs"), "simulator": ("bench-sim", "sim-runs")}


def rtl_files(folder):
    """The RTL in the order that tests/bench.mk gives: packages first."""
    packages = ["ewa_pkg.sv", "ewa_tables_pkg.sv"]
    rest = sorted(p.name for p in folder.glob("*.sv") if p.name not in packages)
    return [str(folder / name) for name in packages + rest]


def make_copy(name, fault, out, keep_function):
    folder = out / name / "rtl"
    if folder.parent.exists():
        shutil.rmtree(folder.parent)
    shutil.copytree(ROOT / "rtl", folder)
    path = folder / pathlib.Path(fault["file"]).name
    text = path.read_text()
    count = text.count(fault["line"])
    if count != 1:
        raise SystemExit(f"{name}: '{fault['line']}' stands {count} times in {fault['file']}, not once")
    path.write_text(text.replace(fault["line"], fault["same"] if keep_function else fault["fault"]))
    return folder


def level_description(level):
    """Design description of the level, which must name the bench's defines and data."""
    path = ROOT / ("design.json" if level == "malanga_ewa" else f"designs/{level}.json")
    if not path.exists():
        raise SystemExit(f"scenario faults: level {level} has no design description {path}")
    bench = json.loads(path.read_text())["bench"]
    return bench.get("defines") or [], bench["data"][0]


def run_bench(name, simulator, folder, out, jobs, level):
    target, runs_dir = TARGETS[simulator]
    bench_dir = out / name / simulator
    command = ["make", "--no-print-directory", "-C", str(ROOT), target, f"LEVEL={level}",
               f"BENCH_RTL={' '.join(rtl_files(folder))}", f"BENCH_DIR={bench_dir}",
               f"BENCH_JOBS={jobs}", "BENCH_PLUSARGS="]
    result = subprocess.run(command, capture_output=True, text=True)
    verdicts = {}
    for line in result.stdout.splitlines():
        fields = line.split()
        if len(fields) >= 2 and fields[0] in RUNS and fields[1] in ("pass", "FAIL"):
            verdicts[fields[0]] = fields[1]
    return verdicts, bench_dir / runs_dir, result


def level_rows(defines):
    rows = [define.split("=", 1)[1] for define in defines if define.startswith("EWA_ROWS=")]
    return int(rows[-1]) if rows else 7


def judge(name, fault, simulator, verdicts, logs, result, level_name, level):
    problems = []
    missing = [run for run in RUNS if run not in verdicts]
    if missing:
        tail = "\n".join((result.stdout + result.stderr).splitlines()[-10:])
        return [f"no verdict for {', '.join(missing)} (make exit {result.returncode}):\n{tail}"]

    # every run must have built and read the level's own ROWS and data
    defines, cases = level
    expected = f"ROWS {level_rows(defines)}, data {cases},"
    for run in RUNS:
        started = [line for line in (logs / f"{run}.log").read_text().splitlines()
                   if line.startswith(f"run {run}, ")]
        if not started or expected not in started[0]:
            problems.append(f"{run} did not run at the level's {expected.rstrip(',')}: "
                            f"{started[0] if started else 'no start line'}")
    if problems:
        return problems
    also = fault.get("also", {}).get(level_name, {})
    for run in RUNS:
        if run == fault["run"] or run in also:
            continue
        if verdicts[run] != "pass":
            problems.append(f"{run} failed on the copy, and only {', '.join([fault['run'], *also])} may")
    for run in also:
        if verdicts[run] != "FAIL":
            problems.append(f"{run} passed on the copy, though it catches the fault at {level_name}")
    if verdicts[fault["run"]] != "FAIL":
        problems.append(f"{fault['run']} passed on the copy: the {fault['scenario']} scenario does not catch it")
        return problems
    for run, patterns in [(fault["run"], fault["errors"]), *also.items()]:
        if verdicts[run] != "FAIL":
            continue
        errors = [line for line in (logs / f"{run}.log").read_text().splitlines() if "error:" in line]
        for pattern in patterns:
            hits = [line for line in errors if re.search(pattern, line)]
            if not hits:
                problems.append(f"{run} gives no error that matches '{pattern}'")
            else:
                print(f"  {name} {simulator} {run}: {hits[0].split('error: ', 1)[1]}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", default="malanga_ewa")
    parser.add_argument("--out", help="work folder, build/LEVEL/scenario_faults by default")
    parser.add_argument("--simulators", default="verilator,simulator")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--fault", action="append", choices=sorted(FAULTS))
    parser.add_argument("--equivalent-edit", action="store_true")
    args = parser.parse_args()
    defines, cases = level_description(args.level)
    out = (ROOT / (args.out or f"build/{args.level}/scenario_faults")).resolve()
    print(f"level {args.level}: defines {' '.join(defines) or 'none'}, data {cases}")
    simulators = args.simulators.split(",")
    for simulator in simulators:
        if simulator not in TARGETS:
            raise SystemExit(f"unknown simulator '{simulator}'")
    failed = 0
    for name in args.fault or sorted(FAULTS):
        fault = FAULTS[name]
        folder = make_copy(name, fault, out, args.equivalent_edit)
        for simulator in simulators:
            verdicts, logs, result = run_bench(name, simulator, folder, out, args.jobs, args.level)
            problems = judge(name, fault, simulator, verdicts, logs, result, args.level, (defines, cases))
            if problems:
                failed += 1
                for problem in problems:
                    print(f"{name} {simulator}: {problem}")
            else:
                also = list(fault.get("also", {}).get(args.level, {}))
                beside = f" ({', '.join(also)} too at {args.level})" if also else ""
                print(f"{name} {simulator}: {fault['run']} fails as the {fault['scenario']} "
                      f"scenario must{beside}, the other {len(RUNS) - 1 - len(also)} runs pass")
    total = len(args.fault or FAULTS) * len(simulators)
    print(f"scenario faults: {total - failed} of {total} caught as expected")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
