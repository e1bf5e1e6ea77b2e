#!/usr/bin/env python3
"""Run the testbench on two RTL trees with the port trace and compare the traces line for line."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

CLOCKS = ("clk", "pclk")


def top_ports(tree):
    """Name, direction and width of each port of the tree's top module."""
    design = json.load(open(os.path.join(tree, "design.json")))
    top = design["top"]
    for name in design["files"]:
        text = open(os.path.join(tree, name)).read()
        found = re.search(r"^\s*module\s+" + top + r"\b(.*?)\);", text, re.S | re.M)
        if found:
            ports = {}
            pattern = r"\b(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)"
            for direction, high, low, port in re.findall(pattern, found.group(1)):
                width = abs(int(high) - int(low)) + 1 if high else 1
                ports[port] = (direction, width)
            return ports
    raise SystemExit(f"port trace: no module {top} in the files of {tree}/design.json")


def write_file_list(tree, options, bench, path):
    design = json.load(open(os.path.join(tree, "design.json")))
    sources = [os.path.join(tree, name) for name in design["files"]]
    with open(path, "w") as out:
        out.write("\n".join(options + sources + bench) + "\n")


def run_once(simulator, file_list, plusargs, prefix, timeout):
    command = shlex.split(simulator) + ["-f", file_list] + plusargs + ["+port_trace=" + prefix]
    for clock in CLOCKS:
        if os.path.exists(f"{prefix}.{clock}"):
            os.remove(f"{prefix}.{clock}")
    start = time.time()
    with open(prefix + ".log", "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    return status, time.time() - start


def bench_verdict(prefix, status):
    """None for a passing run, else the reason."""
    text = open(prefix + ".log").read()
    verdicts = re.findall(r"^BENCH .*$", text, re.M)
    last = verdicts[-1] if verdicts else "no verdict"
    if status != 0 or last != "BENCH PASS" or "BENCH FAIL" in text:
        return f"exit {status}, {last}"
    return None


def read_trace(path, ports):
    """Port layout and edge lines of a trace, or raises ValueError with the fault."""
    if not os.path.exists(path):
        raise ValueError(f"no trace {path}")
    lines = open(path).read().splitlines()
    if not lines or not lines[0].startswith("ports "):
        raise ValueError(f"{path} has no port list")
    layout = []
    for field in lines[0].split()[1:]:
        name, width = field.split(":")
        layout.append((name, int(width)))

    # the monitor's port list against the top module of the tree
    traced = dict(layout)
    missing = sorted(set(ports) - set(traced))
    if missing:
        raise ValueError(f"{path} leaves out port {', '.join(missing)}")
    for name, width in layout:
        if name not in ports or ports[name][1] != width:
            raise ValueError(f"{path} has {name}:{width}, which the top module does not declare")
    bits = sum(width for _, width in layout)

    if len(lines) < 2 or not lines[-1].startswith("end "):
        raise ValueError(f"{path} is cut off (no end line)")
    closing = lines[-1].split()
    edges = lines[1:-1]
    if len(edges) != int(closing[1]):
        raise ValueError(f"{path} holds {len(edges)} edges, its end line counts {closing[1]}")
    if "bench" in closing:
        counted = int(closing[closing.index("bench") + 1])
        if len(edges) < counted:
            raise ValueError(f"{path} holds {len(edges)} edges, the testbench counted {counted}")
    if not edges:
        raise ValueError(f"{path} holds no edge")
    for number, line in enumerate(edges, 1):
        fields = line.split()
        if len(fields) != 3 or int(fields[0]) != number or len(fields[2]) != bits:
            raise ValueError(f"{path} line {number + 1} is malformed")
    return layout, edges


def port_value(bits):
    if set(bits) <= set("01"):
        return "'h" + format(int(bits, 2), "x").zfill((len(bits) + 3) // 4)
    return "'b" + bits


def first_difference(layout, ports, reference, candidate, names):
    """(time, message) of the first line that differs, or None."""
    for index in range(min(len(reference), len(candidate))):
        if reference[index] == candidate[index]:
            continue
        number, reference_time, reference_bits = reference[index].split()
        _, candidate_time, candidate_bits = candidate[index].split()
        if reference_time != candidate_time:
            return int(reference_time), f"edge {number} at {reference_time} ps in {names[0]}, {candidate_time} ps in {names[1]}"
        differences = []
        offset = 0
        for name, width in layout:
            old = reference_bits[offset:offset + width]
            new = candidate_bits[offset:offset + width]
            if old != new:
                differences.append(f"{name} ({ports[name][0]}) {port_value(old)} / {port_value(new)}")
            offset += width
        return int(reference_time), f"edge {number} at {reference_time} ps: " + ", ".join(differences)
    if len(reference) != len(candidate):
        shorter = min(len(reference), len(candidate))
        return float("inf"), f"{names[0]} has {len(reference)} edges, {names[1]} has {len(candidate)} (equal up to edge {shorter})"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="tree with rtl/ and design.json, the expected behavior")
    parser.add_argument("candidate", help="tree with rtl/ and design.json, compared with the reference")
    parser.add_argument("--simulator", required=True, help="simulator command that takes -f FILE and plusargs")
    parser.add_argument("--options", default="", help="simulator options and cell models ahead of the RTL")
    parser.add_argument("--bench", required=True, help="testbench files after the RTL, the port trace monitor included")
    parser.add_argument("--runs", default="design.json", help="file whose bench.plusargs lists the runs")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=300, help="seconds for one run")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    runs = json.load(open(arguments.runs))["bench"]["plusargs"]
    if not runs:
        raise SystemExit(f"port trace: no runs in {arguments.runs}")
    trees = [arguments.reference, arguments.candidate]
    names = [os.path.basename(os.path.normpath(tree)) for tree in trees]
    if names[0] == names[1]:
        names = ["reference", "candidate"]
    ports = [top_ports(tree) for tree in trees]

    # file lists and run folders, one of each for each tree
    jobs = []
    for tree, name in zip(trees, names):
        folder = os.path.join(arguments.out, name)
        os.makedirs(folder, exist_ok=True)
        file_list = os.path.join(folder, "files.f")
        write_file_list(tree, shlex.split(arguments.options), shlex.split(arguments.bench), file_list)
        for plusargs in runs:
            run = re.search(r"\+test=(\S+)", plusargs).group(1)
            jobs.append((name, run, file_list, shlex.split(plusargs), os.path.join(folder, run)))

    start = time.time()
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda job: run_once(arguments.simulator, job[2], job[3], job[4], arguments.timeout), jobs))
    elapsed = time.time() - start
    outcome = {(job[0], job[1]): (job[4], status, seconds) for job, (status, seconds) in zip(jobs, results)}

    # one line for each run
    counts = {"equal": 0, "differs": 0, "FAIL": 0}
    for plusargs in runs:
        run = re.search(r"\+test=(\S+)", plusargs).group(1)
        seconds = [outcome[(name, run)][2] for name in names]
        faults = []
        traces = []
        for name, port_list in zip(names, ports):
            prefix, status, _ = outcome[(name, run)]
            reason = bench_verdict(prefix, status)
            if reason:
                faults.append(f"{name} run: {reason}")
                continue
            try:
                traces.append([read_trace(f"{prefix}.{clock}", port_list) for clock in CLOCKS])
            except ValueError as fault:
                faults.append(f"{name} trace: {fault}")
        if faults:
            verdict, detail = "FAIL", "; ".join(faults)
        else:
            found = []
            for index, clock in enumerate(CLOCKS):
                layout, reference = traces[0][index]
                _, candidate = traces[1][index]
                difference = first_difference(layout, ports[0], reference, candidate, names)
                if difference:
                    found.append((difference[0], f"{clock} {difference[1]}"))
            if found:
                verdict, detail = "differs", min(found)[1]
            else:
                sizes = [len(traces[0][index][1]) for index in range(len(CLOCKS))]
                verdict, detail = "equal", ", ".join(f"{size} {clock} edges" for clock, size in zip(CLOCKS, sizes))
        counts[verdict] += 1
        timing = "/".join(f"{value:.1f}" for value in seconds)
        print(f"{run:<12} {verdict:<7} {timing:>9} s  {detail}")

    print(f"{names[1]} against {names[0]}: {counts['equal']} of {len(runs)} runs equal, "
          f"{counts['differs']} differ, {counts['FAIL']} failed; {len(jobs)} runs in {elapsed:.1f} s "
          f"with {arguments.jobs} jobs")
    return 0 if counts["equal"] == len(runs) else 1


if __name__ == "__main__":
    sys.exit(main())
