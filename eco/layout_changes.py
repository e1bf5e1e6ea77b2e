#!/usr/bin/env python3
"""Cells and nets of an ECO layout that differ from the frozen one, from their DEF files."""

import argparse
import hashlib
import sys


def statements(lines, section):
    """The statements of one DEF section, each joined into one string."""
    inside = False
    statement = []
    for line in lines:
        text = line.strip()
        if not inside:
            inside = text.startswith(section + " ")
            continue
        if text == "END " + section:
            return
        if not text:
            continue
        statement.append(text)
        if text.endswith(";"):
            yield " ".join(statement)
            statement = []


def read_def(path, ignored_masters):
    with open(path) as file:
        lines = file.read().split("\n")

    cells = {}
    for statement in statements(lines, "COMPONENTS"):
        words = statement.split()
        name, master = words[1], words[2]
        if master in ignored_masters:
            continue
        place = None
        for status in ("PLACED", "FIXED", "COVER"):
            if status in words:
                index = words.index(status)
                place = " ".join(words[index + 2:index + 4] + words[index + 5:index + 6])
        cells[name] = (master, place)

    nets = {}
    for statement in statements(lines, "NETS"):
        name = statement.split()[1]
        head, _, rest = statement.partition(" + ")
        connections = " ".join(sorted(head.split("(")[1:]))
        routing = ""
        for kind in ("ROUTED", "FIXED", "COVER"):
            index = statement.find("+ " + kind + " ")
            if index >= 0:
                routing = statement[index:]
                break
        nets[name] = (connections, hashlib.sha1(routing.encode()).hexdigest() if routing else "")
    return cells, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("frozen")
    parser.add_argument("changed")
    parser.add_argument("--ignore", nargs="*", default=[], help="masters left out of the counts (fill)")
    parser.add_argument("--details", help="file that lists each cell and net counted")
    args = parser.parse_args()

    ignored = set(args.ignore)
    frozen_cells, frozen_nets = read_def(args.frozen, ignored)
    cells, nets = read_def(args.changed, ignored)

    added = sorted(set(cells) - set(frozen_cells))
    removed = sorted(set(frozen_cells) - set(cells))
    kept = sorted(set(cells) & set(frozen_cells))
    resized = [name for name in kept if cells[name][0] != frozen_cells[name][0]]
    moved = [name for name in kept if cells[name][1] != frozen_cells[name][1]]
    new_nets = sorted(set(nets) - set(frozen_nets))
    gone_nets = sorted(set(frozen_nets) - set(nets))
    rerouted = [name for name in sorted(set(nets) & set(frozen_nets)) if nets[name][1] != frozen_nets[name][1]]
    rewired = [name for name in sorted(set(nets) & set(frozen_nets)) if nets[name][0] != frozen_nets[name][0]]

    print(f"cells_added {len(added)}")
    print(f"cells_removed {len(removed)}")
    print(f"cells_resized {len(resized)}")
    print(f"cells_moved {len(moved)}")
    print(f"nets_added {len(new_nets)}")
    print(f"nets_removed {len(gone_nets)}")
    print(f"nets_reconnected {len(rewired)}")
    print(f"nets_rerouted {len(rerouted) + len([name for name in new_nets if nets[name][1]])}")

    if args.details:
        with open(args.details, "w") as out:
            for name in added:
                out.write(f"added    {name} {cells[name][0]}\n")
            for name in removed:
                out.write(f"removed  {name} {frozen_cells[name][0]}\n")
            for name in resized:
                out.write(f"resized  {name} {frozen_cells[name][0]} -> {cells[name][0]}\n")
            for name in moved:
                out.write(f"moved    {name} {frozen_cells[name][1]} -> {cells[name][1]}\n")
            for name in new_nets:
                out.write(f"new net  {name}\n")
            for name in gone_nets:
                out.write(f"gone net {name}\n")
            for name in rerouted:
                out.write(f"rerouted {name}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
