#!/usr/bin/env python3
"""Give the two copies of a miter the same power-up state.

Reads an ASCII AIGER file written with start-value inputs for registers that
have no start value, and the verbose map beside it. Each start-value input of
a register of the changed copy is replaced by the input of its twin in the
design's copy, so that both copies power up alike in every bit while that
state stays free. The result is written as binary AIGER, which the prover
reads. A register of one copy without a twin in the other, a map line that
this script does not read, or a file out of the canonical order stops it.

Usage: tie_start_values.py IN.aag IN.map OUT.aig DESIGN_PREFIX CHANGED_PREFIX
"""
import re
import sys


def register_name(name):
    """The register's own name, without the prefix and suffix of the pass
    that samples the clock."""
    match = re.fullmatch(r"\$auto\$clk2fflogic\.cc:\d+:sample_data\$(.*)#sampled\$\d+", name)
    if not match:
        raise SystemExit(f"tie_start_values: unread register name {name}")
    return match.group(1)


def main():
    aag_in, map_in, aag_out, design, changed = sys.argv[1:6]
    starts = {}
    for line in open(map_in):
        fields = line.split(None, 3)
        if not fields:
            continue
        kind = fields[0]
        if kind in ("input", "output", "latch", "invlatch", "wire", "ninitff"):
            continue
        if kind != "init" or len(fields) != 4:
            raise SystemExit(f"tie_start_values: unread map line {line.rstrip()}")
        index, bit, name = int(fields[1]), int(fields[2]), fields[3].rstrip("\n")
        key = (register_name(name), bit)
        if key in starts:
            raise SystemExit(f"tie_start_values: {key} has two start inputs")
        starts[key] = index

    lines = open(aag_in).read().split("\n")
    header = lines[0].split()
    if header[0] != "aag" or len(header) != 6:
        raise SystemExit(f"tie_start_values: unread header {lines[0]}")
    _, inputs, latches, outputs, ands = (int(value) for value in header[1:])
    input_lines = lines[1:1 + inputs]
    input_vars = [int(line) // 2 for line in input_lines]

    # input index in the map -> AIGER variable
    tie = {}
    alone = []
    for (name, bit), index in sorted(starts.items()):
        if name.startswith("\\" + changed + "."):
            twin = "\\" + design + "." + name[len(changed) + 2:]
            if (twin, bit) not in starts:
                alone.append(f"{name}[{bit}]")
                continue
            tie[input_vars[index]] = input_vars[starts[(twin, bit)]]
        elif name.startswith("\\" + design + "."):
            twin = "\\" + changed + "." + name[len(design) + 2:]
            if (twin, bit) not in starts:
                alone.append(f"{name}[{bit}]")
        else:
            raise SystemExit(f"tie_start_values: register {name} is in neither copy")
    if alone:
        raise SystemExit("tie_start_values: registers without a twin: " + ", ".join(alone))

    def substitute(literal):
        variable, negated = divmod(int(literal), 2)
        return 2 * tie.get(variable, variable) + negated

    if input_vars != list(range(1, inputs + 1)):
        raise SystemExit("tie_start_values: inputs out of canonical order")
    body_start = 1 + inputs
    latch_lines = lines[body_start:body_start + latches]
    output_lines = lines[body_start + latches:body_start + latches + outputs]
    and_lines = lines[body_start + latches + outputs:body_start + latches + outputs + ands]

    out = bytearray(f"aig {header[1]} {inputs} {latches} {outputs} {ands}\n".encode())
    for position, line in enumerate(latch_lines):
        fields = line.split()
        if int(fields[0]) != 2 * (inputs + position + 1) or len(fields) > 3 \
                or (len(fields) == 3 and fields[2] != "0"):
            raise SystemExit(f"tie_start_values: latch line {line} out of order or with a start value")
        out += f"{substitute(fields[1])}\n".encode()
    for line in output_lines:
        out += f"{substitute(line)}\n".encode()

    def number(value):
        encoded = bytearray()
        while value >= 0x80:
            encoded.append((value & 0x7F) | 0x80)
            value >>= 7
        encoded.append(value)
        return encoded

    for position, line in enumerate(and_lines):
        lhs, right0, right1 = (int(field) for field in line.split())
        if lhs != 2 * (inputs + latches + position + 1):
            raise SystemExit(f"tie_start_values: gate {line} out of order")
        right0, right1 = substitute(right0), substitute(right1)
        if right0 < right1:
            right0, right1 = right1, right0
        if right0 >= lhs:
            raise SystemExit(f"tie_start_values: gate {line} reads a later gate")
        out += number(lhs - right0) + number(right0 - right1)
    open(aag_out, "wb").write(bytes(out))
    print(f"tie_start_values: {len(tie)} start bits of {changed} tied to {design}, "
          f"{len(starts) - 2 * len(tie)} start bits outside both copies")


if __name__ == "__main__":
    main()
