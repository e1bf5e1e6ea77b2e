#!/usr/bin/env python3
"""Foundry kit update: banned cells out of the Liberty, 10% more wire capacitance on li1 to met3."""

import argparse
import fnmatch
import os
import re
import sys
from decimal import Decimal
from pathlib import Path

PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))

LIBERTY = [PDK_ROOT / f"sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__{corner}.lib"
           for corner in ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")]
RULES = [PDK_ROOT / f"sky130A/libs.tech/openlane/rules.openrcx.sky130A.{rc}.calibre"
         for rc in ("min", "nom", "max")]
SET_RC = FLOW_HOME / "platforms/sky130hd/setRC.tcl"

FACTOR = Decimal("1.10")

# The extraction rules number the routing layers from the bottom: Metal 1 is
# li1, Metal 2 to 6 are met1 to met5.
RULES_LAYERS = {1, 2, 3, 4}
RC_LAYERS = {"li1", "met1", "met2", "met3"}


def read_banned():
    path = Path(__file__).with_name("banned_cells.txt")
    lines = [line.split("#")[0].strip() for line in path.read_text().splitlines()]
    return [line for line in lines if line]


def is_banned(name, banned):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in banned)


# Liberty cell groups

CELL = re.compile(r'^[ \t]*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', re.M)
BRACE = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|[{}]', re.S)


def cell_groups(text):
    """Name, start and end of each cell group, as whole lines."""
    groups = []
    position = 0
    while match := CELL.search(text, position):
        depth = 0
        for token in BRACE.finditer(text, match.end() - 1):
            if token.group() == "{":
                depth += 1
            elif token.group() == "}":
                depth -= 1
                if depth == 0:
                    break
        if depth != 0:
            raise ValueError(f"cell {match.group(1)} has no closing brace")
        end = text.find("\n", token.end())
        end = len(text) if end < 0 else end + 1
        groups.append((match.group(1), match.start(), end))
        position = end
    return groups


def remove_cells(text, groups, banned):
    kept = []
    position = 0
    for name, start, end in groups:
        if is_banned(name, banned):
            kept.append(text[position:start])
            position = end
    kept.append(text[position:])
    return "".join(kept)


# Capacitance figures

def capacitance_columns(lines, kind):
    """For each line, the indices of its space-separated fields that are capacitances to scale."""
    columns = []
    layer, table, in_rows = 0, "", False
    for line in lines:
        fields = line.split(" ")
        found = set()
        if kind == "rules":
            if fields[0] == "Metal":
                layer, table = int(fields[1]), fields[2]
            elif fields[0] == "DIST":
                in_rows = True
            elif fields[0] == "END":
                in_rows = False
            elif in_rows and layer in RULES_LAYERS and table != "RESOVER":
                # distance, coupling, fringe, resistance
                found = {1, 2}
        elif fields[0] == "set_layer_rc" and "-layer" in fields and "-capacitance" in fields:
            if fields[fields.index("-layer") + 1] in RC_LAYERS:
                found = {fields.index("-capacitance") + 1}
        columns.append(found)
    return columns


def scale(figure):
    value = Decimal(figure) * FACTOR
    if value == 0:
        return figure
    match = re.fullmatch(r"[-+]?[\d.]+([eE])([-+]?)(\d+)", figure)
    if not match:
        return format(value.normalize(), "f")
    letter, sign, digits = match.groups()
    exponent = int(sign + digits)
    mantissa = value.scaleb(-exponent)
    if abs(mantissa) >= 10:
        mantissa = mantissa.scaleb(-1)
        exponent += 1
    sign = "-" if exponent < 0 else "+"
    return f"{format(mantissa.normalize(), 'f')}{letter}{sign}{abs(exponent):0{len(digits)}d}"


def scale_text(text, kind):
    lines = text.split("\n")
    for number, columns in enumerate(capacitance_columns(lines, kind)):
        if columns:
            fields = lines[number].split(" ")
            for column in columns:
                fields[column] = scale(fields[column])
            lines[number] = " ".join(fields)
    return "\n".join(lines)


def is_scaled(old, new):
    """New is 1.10 times old, with no fewer digits than old and rounded only in its last one."""
    try:
        printed = Decimal(new)
        exact = Decimal(old) * FACTOR
    except ArithmeticError:
        return False
    if len(printed.as_tuple().digits) < len(Decimal(old).as_tuple().digits):
        return False
    return abs(printed - exact) <= Decimal(1).scaleb(printed.as_tuple().exponent) / 2


# Check

def check_scaled(kit_text, text, kind, name, errors):
    kit_lines = kit_text.split("\n")
    lines = text.split("\n")
    if len(lines) != len(kit_lines):
        errors.append(f"{name}: {len(lines)} lines where the kit has {len(kit_lines)}")
        return 0
    count = 0
    columns = capacitance_columns(kit_lines, kind)
    for number, (kit_line, line) in enumerate(zip(kit_lines, lines), 1):
        kit_fields = kit_line.split(" ")
        fields = line.split(" ")
        if len(fields) != len(kit_fields):
            errors.append(f"{name} line {number}: '{line}' does not match the kit's '{kit_line}'")
            continue
        for column, (old, new) in enumerate(zip(kit_fields, fields)):
            if column in columns[number - 1]:
                count += Decimal(old) != 0
                if not is_scaled(old, new):
                    errors.append(f"{name} line {number}: {new} is not 1.10 times the kit's {old}")
            elif old != new:
                errors.append(f"{name} line {number}: {new} differs from the kit's {old}, which must stay")
    if count == 0:
        errors.append(f"{name}: no capacitance figure found to scale")
    return count


def check_liberty(kit_text, text, banned, name, errors):
    kit_groups = cell_groups(kit_text)
    kit_cells = [cell for cell, _, _ in kit_groups]
    cells = [cell for cell, _, _ in cell_groups(text)]
    removed = [cell for cell in kit_cells if is_banned(cell, banned)]
    left = [cell for cell in cells if is_banned(cell, banned)]
    if not removed:
        errors.append(f"{name}: the kit has none of the banned cells")
    if left:
        errors.append(f"{name}: banned cells left: {' '.join(left)}")
    if len(cells) != len(kit_cells) - len(removed):
        errors.append(f"{name}: {len(cells)} cells where the kit has {len(kit_cells)} less {len(removed)} banned")
    if text != remove_cells(kit_text, kit_groups, banned):
        errors.append(f"{name}: differs from the kit in more than the banned cell groups")
    return len(kit_cells), removed


def check(outdir, banned):
    errors = []
    summary = []
    for kit in LIBERTY + RULES + [SET_RC]:
        path = outdir / kit.name
        if not path.is_file():
            errors.append(f"{path}: missing")
            continue
        kit_text = kit.read_bytes().decode("latin-1")
        text = path.read_bytes().decode("latin-1")
        if kit.suffix == ".lib":
            kit_count, removed = check_liberty(kit_text, text, banned, kit.name, errors)
            names = " ".join(cell.removeprefix("sky130_fd_sc_hd__") for cell in removed)
            summary.append(f"{kit.name}: {kit_count} cells less {len(removed)} banned ({names})")
        else:
            kind = "rules" if kit in RULES else "rc"
            count = check_scaled(kit_text, text, kind, kit.name, errors)
            summary.append(f"{kit.name}: {count} capacitance figures scaled by 1.10")
    for line in summary:
        print(line)
    if errors:
        for line in errors[:20]:
            print(f"ERROR: {line}")
        if len(errors) > 20:
            print(f"ERROR: and {len(errors) - 20} more")
        print(f"kit check FAILED on {outdir}: {len(errors)} errors")
        return 1
    print(f"kit check passed on {outdir}")
    return 0


def write(outdir, banned):
    outdir.mkdir(parents=True, exist_ok=True)
    for kit in LIBERTY:
        text = kit.read_bytes().decode("latin-1")
        kept = remove_cells(text, cell_groups(text), banned)
        (outdir / kit.name).write_bytes(kept.encode("latin-1"))
    for kit in RULES + [SET_RC]:
        text = kit.read_bytes().decode("latin-1")
        kind = "rules" if kit in RULES else "rc"
        (outdir / kit.name).write_bytes(scale_text(text, kind).encode("latin-1"))
    print(f"wrote {len(LIBERTY + RULES) + 1} files to {outdir}")


def main():
    parser = argparse.ArgumentParser(description="Foundry kit update: banned cells and wire capacitance")
    parser.add_argument("--check", action="store_true", help="only check OUTDIR")
    parser.add_argument("outdir", type=Path)
    args = parser.parse_args()

    banned = read_banned()
    for kit in LIBERTY + RULES + [SET_RC]:
        if not kit.is_file():
            sys.exit(f"kit file missing: {kit}")
    if not args.check:
        write(args.outdir, banned)
    return check(args.outdir, banned)


if __name__ == "__main__":
    sys.exit(main())
