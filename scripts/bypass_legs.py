#!/usr/bin/env python3
"""Slack and length of the two legs of the fill-and-key bypass.

Reads a final DEF and the facts file of the sign-off's slow-corner timing
(sta.tsv of the func mode at ss) and prints, for each leg, the ss setup
slack of its worst bit and its spread, and the Manhattan distance from the
port pin to the register's placed origin. The legs are bypass_in to the
first stage's register and the second stage's register to bypass_out.
A missing bit, pin, register or slack line stops it.

Usage: bypass_legs.py FINAL.def STA.tsv
"""
import re
import statistics
import sys

BITS = 60


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pins = {}
    pin_section = text[text.index("\nPINS "):text.index("END PINS")]
    for match in re.finditer(r"- (bypass_(?:in|out)\[\d+\]) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)",
                             pin_section, re.S):
        pins[match.group(1)] = (int(match.group(2)) / units, int(match.group(3)) / units)
    registers = {}
    component_section = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
    for match in re.finditer(r"- u_bypass\.(stage[12])\\\[(\d+)\\\]\$_DFF_P_ \S+ \+ (?:PLACED|FIXED) "
                             r"\( (-?\d+) (-?\d+) \)", component_section):
        registers[(match.group(1), int(match.group(2)))] = (int(match.group(3)) / units,
                                                            int(match.group(4)) / units)
    return pins, registers


def read_slacks(path):
    into_stage1 = {}
    out_of_stage2 = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack" or fields[1] != "max":
            continue
        match = re.fullmatch(r"u_bypass\.stage1\[(\d+)\]\$_DFF_P_/D", fields[5])
        if fields[2] == "setup" and match and fields[6].startswith("bypass_in["):
            bit = int(match.group(1))
            into_stage1[bit] = min(into_stage1.get(bit, 1e9), float(fields[4]))
        match = re.fullmatch(r"bypass_out\[(\d+)\]", fields[5])
        if fields[2] == "output setup" and match and fields[6].startswith("u_bypass.stage2["):
            bit = int(match.group(1))
            out_of_stage2[bit] = min(out_of_stage2.get(bit, 1e9), float(fields[4]))
    return into_stage1, out_of_stage2


def main():
    pins, registers = read_def(sys.argv[1])
    into_stage1, out_of_stage2 = read_slacks(sys.argv[2])
    legs = (("bypass_in to stage 1", "bypass_in", "stage1", into_stage1),
            ("stage 2 to bypass_out", "bypass_out", "stage2", out_of_stage2))
    for title, port, stage, slacks in legs:
        lengths = {}
        for bit in range(BITS):
            name = f"{port}[{bit}]"
            if name not in pins or (stage, bit) not in registers or bit not in slacks:
                raise SystemExit(f"bypass_legs: bit {bit} of {title} lacks a pin, a register or a slack")
            (px, py), (rx, ry) = pins[name], registers[(stage, bit)]
            lengths[bit] = abs(px - rx) + abs(py - ry)
        worst = min(range(BITS), key=lambda bit: slacks[bit])
        values = sorted(lengths.values())
        print(f"{title}: worst ss setup slack {slacks[worst]:+.3f} ns at bit {worst} ({lengths[worst]:.0f} um), "
              f"median {statistics.median(slacks.values()):+.3f} ns; "
              f"length {values[0]:.0f} to {values[-1]:.0f} um, median {statistics.median(values):.0f} um")


if __name__ == "__main__":
    main()
