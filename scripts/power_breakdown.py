#!/usr/bin/env python3
"""Power by unit and by kind from a per-instance power table.

The table has the columns instance, cell, internal_w, switching_w,
leakage_w and total_w, as the sign-off power check and the flow's own
power report write it. Kinds: SRAM (each macro with the specification's
fixed share added), clock (buffers and gates of the clock tree),
sequential (flip-flops and latches) and combinational (the rest).
"""

import argparse
import collections
import re
import sys

KINDS = ["SRAM", "clock", "sequential", "combinational"]

# Cells of the clock network, by master name
CLOCK_CELL = re.compile(r"sky130_fd_sc_hd__(clkbuf|clkinv|clkdlybuf|sdlclkp|dlclkp)")
SEQUENTIAL_CELL = re.compile(r"sky130_fd_sc_hd__(s?df|s?edf|dl[xr]|dlrt|dlxb)")
SRAM_CELL = re.compile(r"sky130_sram_")
# Cells without power of their own
PHYSICAL_CELL = re.compile(r"sky130_fd_sc_hd__(fill|decap|tapvpwrvgnd|diode)")

# Top-level cells that the layout added, by name
ADDED_NAMES = [
    (re.compile(r"^clkbuf_|^clkload|^clone|^cts"), "clock tree"),
    (re.compile(r"^(hold|delay)"), "hold repair"),
    (re.compile(r"^(rebuffer|split|gate_clone|sizeup|clone)"), "setup repair"),
    (re.compile(r"^(input|output)\d"), "port buffers"),
    (re.compile(r"^(load_slew|max_cap|max_length|wire|fanout|buffer)"), "design repair"),
    (re.compile(r"^remap"), "synthesis remap"),
    (re.compile(r"^(ant|ANTENNA)"), "antenna"),
]


def unit_of(instance):
    head = instance.split(".", 1)[0] if "." in instance else ""
    if head.startswith("gen_bank["):
        return "line banks"
    if head:
        return head.lstrip("u_").replace("_", " ") if head.startswith("u_") else head
    for pattern, unit in ADDED_NAMES:
        if pattern.search(instance):
            return unit
    return "top level"


# Clock gates are clock cells wherever they stand. Buffers and inverters
# count as clock cells only in the clock tree, because repair also uses
# clkbuf and clkinv masters on data paths.
CLOCK_GATE = re.compile(r"sky130_fd_sc_hd__(sdlclkp|dlclkp)")


def kind_of(instance, cell, unit, groups):
    if SRAM_CELL.match(cell):
        return "SRAM"
    if groups is not None:
        return groups.get(instance, "combinational")
    if CLOCK_GATE.match(cell) or (unit == "clock tree" and CLOCK_CELL.match(cell)):
        return "clock"
    if unit == "clock tree":
        return "clock"
    if SEQUENTIAL_CELL.match(cell):
        return "sequential"
    return "combinational"


def read_groups(path):
    """Instance kinds from lines 'GROUP KIND NAME', as the sign-off's power check lists them."""
    groups = {}
    with open(path) as listing:
        for line in listing:
            fields = line.split()
            if len(fields) == 3 and fields[0] == "GROUP":
                groups[fields[2].replace("\\", "")] = fields[1]
    if not groups:
        sys.exit(f"FAIL: {path} lists no GROUP lines")
    return groups


def read_table(path, macro_mw, groups=None):
    power = collections.defaultdict(float)
    count = collections.Counter()
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            sys.exit(f"FAIL: {path}: header {header} is not {expected}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"FAIL: {path}:{number}: {len(fields)} fields")
            instance, cell = fields[0], fields[1]
            if PHYSICAL_CELL.match(cell):
                continue
            milliwatts = float(fields[5]) * 1e3
            unit = unit_of(instance)
            kind = kind_of(instance, cell, unit, groups)
            if kind == "SRAM":
                milliwatts += macro_mw
            key = (unit, kind)
            power[key] += milliwatts
            count[key] += 1
    return power, count


def rst_table(power, count, title):
    units = sorted({unit for unit, _ in power}, key=lambda u: -sum(power[(u, k)] for k in KINDS))
    rows = []
    for unit in units:
        cells = [f"{power[(unit, kind)]:.2f}" if (unit, kind) in power else "" for kind in KINDS]
        total = sum(power[(unit, kind)] for kind in KINDS)
        instances = sum(count[(unit, kind)] for kind in KINDS)
        rows.append([unit, str(instances)] + cells + [f"{total:.2f}"])
    totals = [f"{sum(power[(u, kind)] for u in units):.2f}" for kind in KINDS]
    rows.append(["total", str(sum(count.values()))] + totals + [f"{sum(power.values()):.2f}"])
    header = ["Unit", "Cells"] + [f"{kind} (mW)" for kind in KINDS] + ["Total (mW)"]
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)), rule]
    for row in rows:
        if row[0] == "total":
            lines.append(rule.replace("=", "-"))
        lines.append("  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("table", help="per-instance power, tab-separated")
    parser.add_argument("--macro-mw", type=float, default=5.0,
                        help="fixed power that the specification adds for each SRAM (mW)")
    parser.add_argument("--title", default="Power by unit and kind")
    parser.add_argument("--csv", help="also write unit,kind,cells,mW rows here")
    parser.add_argument("--groups", help="kinds by instance, as lines 'GROUP KIND NAME'")
    args = parser.parse_args()

    groups = read_groups(args.groups) if args.groups else None
    power, count = read_table(args.table, args.macro_mw, groups)
    if not power:
        sys.exit(f"FAIL: {args.table} holds no instance")
    print(rst_table(power, count, args.title))
    if args.csv:
        with open(args.csv, "w") as out:
            out.write("unit,kind,cells,mw\n")
            for (unit, kind), milliwatts in sorted(power.items()):
                out.write(f"{unit},{kind},{count[(unit, kind)]},{milliwatts:.4f}\n")


if __name__ == "__main__":
    main()
