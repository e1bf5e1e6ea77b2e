#!/usr/bin/env python3
"""Write a gate-level netlist with each banned cell replaced by allowed cells of the same function."""

import re
import sys
from pathlib import Path

PREFIX = "sky130_fd_sc_hd__"
INSTANCE = re.compile(
    r"^(\s*)" + PREFIX + r"(xor3|xnor3|mux4|dlygate4sd1)_(\d+)\s+(\\\S+ |[A-Za-z_][\w$]*)\s*\((.*?)\);",
    re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+ |[^()\s]+)\s*\)")


replaced = []


def derived(name, suffix):
    if name.startswith("\\"):
        return name.rstrip() + suffix + " "
    return name + suffix


def replace(match):
    indent, kind, drive, name, body = match.groups()
    pins = dict(CONNECTION.findall(body))
    if kind == "mux4" and drive != "1":
        return match.group(0)
    replaced.append(name)
    if kind == "mux4":
        return match.group(0).replace(f"{PREFIX}mux4_1", f"{PREFIX}mux4_2", 1)
    if kind == "dlygate4sd1":
        return match.group(0).replace(f"{PREFIX}dlygate4sd1_{drive}", f"{PREFIX}dlygate4sd2_1", 1)

    # Three-input parity as a 2-input xor and a 2-input xor or xnor
    inner = derived(name, "_inner")
    second = "xor2" if kind == "xor3" else "xnor2"
    second_output = "X" if kind == "xor3" else "Y"
    return (f"{indent}wire {inner};\n"
            f"{indent}{PREFIX}xor2_1 {derived(name, '_first')} (.A({pins['A']}), .B({pins['B']}), .X({inner}));\n"
            f"{indent}{PREFIX}{second}_{drive} {derived(name, '_second')} "
            f"(.A({inner}), .B({pins['C']}), .{second_output}({pins['X']}));")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: map_banned.py NETLIST OUTPUT")
    text = Path(sys.argv[1]).read_text()
    mapped = INSTANCE.sub(replace, text)
    Path(sys.argv[2]).write_text(mapped)
    print(f"{sys.argv[2]}: {len(replaced)} banned instances written as allowed cells")


if __name__ == "__main__":
    main()
