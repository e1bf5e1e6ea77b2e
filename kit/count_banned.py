#!/usr/bin/env python3
"""Count instances of the kit update's banned cells in gate-level Verilog netlists."""

import fnmatch
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "macromodule", "primitive", "task", "function"}


def read_banned():
    path = Path(__file__).with_name("banned_cells.txt")
    lines = [line.split("#")[0].strip() for line in path.read_text().splitlines()]
    return [line for line in lines if line]


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: count_banned.py NETLIST...")
    banned = read_banned()

    total = 0
    for netlist in sys.argv[1:]:
        try:
            text = Path(netlist).read_text()
        except OSError as error:
            sys.exit(f"ERROR: cannot read {netlist}: {error.strerror}")
        instances = [(cell, name) for cell, name in INSTANCE.findall(text) if cell not in KEYWORDS]
        if not instances:
            sys.exit(f"ERROR: no cell instances found in {netlist}")

        found = {}
        for cell, name in instances:
            if any(fnmatch.fnmatchcase(cell, pattern) for pattern in banned):
                found.setdefault(cell, []).append(name)
        count = sum(len(names) for names in found.values())
        total += count
        print(f"{netlist}: {count} banned instances among {len(instances)}")
        for cell in sorted(found):
            print(f"  {cell}: {len(found[cell])}")
            for name in found[cell]:
                print(f"    {name}")

    if total:
        print(f"FAIL: {total} banned instances")
        return 1
    print("PASS: no banned instances")
    return 0


if __name__ == "__main__":
    sys.exit(main())
