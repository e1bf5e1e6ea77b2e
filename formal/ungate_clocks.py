#!/usr/bin/env python3
"""Replace the clock gates of a flattened Yosys netlist by clock enables.

Usage: ungate_clocks.py IN.json OUT.json MODULE

Each sky130_fd_sc_hd__sdlclkp_4 instance passes CLK while GATE or SCE was
high at the rising edge of CLK (its latch takes them while CLK is low). In a
model in which every signal settles between clock edges, a rising-edge flop
on its GCLK therefore takes D exactly at the rising edges of CLK at which
GATE or SCE is high. This script moves each such flop to CLK and puts a
multiplexer before D that keeps Q unless GATE or SCE is high, then removes
the gates. An asynchronous reset or set of the flop stays as it is, since the
gate does not act on it.

The netlist must hold only $dff and $adff flops (run dffunmap before),
rising-edge on a gated clock. Any other cell on a gated clock (a
falling-edge flop, a latch, a memory, a gate behind a gate whose chain cannot
be resolved, another black box) stops the script with an error. The count of
gates and flops moved is printed.
"""
import json
import sys

GATE_TYPE = "sky130_fd_sc_hd__sdlclkp_4"
FLOPS = {"$dff", "$adff"}


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, target, top = sys.argv[1:]
    netlist = json.load(open(source))
    module = netlist["modules"][top]
    cells = module["cells"]

    # highest bit number in use, so that new bits do not collide
    highest = 1
    for cell in cells.values():
        for bits in cell["connections"].values():
            highest = max([highest] + [b for b in bits if isinstance(b, int)])
    for net in module["netnames"].values():
        highest = max([highest] + [b for b in net["bits"] if isinstance(b, int)])
    for port in module["ports"].values():
        highest = max([highest] + [b for b in port["bits"] if isinstance(b, int)])

    def new_bit():
        nonlocal highest
        highest += 1
        return highest

    gates = {}
    for name, cell in cells.items():
        if cell["type"] == GATE_TYPE:
            conn = cell["connections"]
            for pin in ("CLK", "GATE", "SCE", "GCLK"):
                if len(conn.get(pin, [])) != 1:
                    sys.exit(f"ungate_clocks: gate {name} has no single {pin} bit")
            gates[conn["GCLK"][0]] = (name, conn["CLK"][0], conn["GATE"][0], conn["SCE"][0])
    if not gates:
        sys.exit("ungate_clocks: no clock gate found")

    added = {}
    index = 0

    def add_cell(kind, parameters, connections):
        nonlocal index
        index += 1
        added[f"$ungate${index}"] = {
            "hide_name": 1,
            "type": kind,
            "parameters": parameters,
            "attributes": {},
            "port_directions": {},
            "connections": connections,
        }

    # enable bit of each gated clock, with a gate behind a gate resolved to
    # the root clock and the AND of the enables
    enable_of = {}

    def resolve(gclk, depth=0):
        if gclk in enable_of:
            return enable_of[gclk]
        if depth > len(gates):
            sys.exit("ungate_clocks: a loop of clock gates")
        name, clk, gate, sce = gates[gclk]
        enable = new_bit()
        add_cell("$or", {"A_SIGNED": "0", "B_SIGNED": "0", "A_WIDTH": "1", "B_WIDTH": "1", "Y_WIDTH": "1"},
                 {"A": [gate], "B": [sce], "Y": [enable]})
        if clk in gates:
            root, outer = resolve(clk, depth + 1)
            both = new_bit()
            add_cell("$and", {"A_SIGNED": "0", "B_SIGNED": "0", "A_WIDTH": "1", "B_WIDTH": "1", "Y_WIDTH": "1"},
                     {"A": [enable], "B": [outer], "Y": [both]})
            enable_of[gclk] = (root, both)
        else:
            enable_of[gclk] = (clk, enable)
        return enable_of[gclk]

    moved = 0
    for name, cell in cells.items():
        if cell["type"] == GATE_TYPE:
            continue
        conn = cell["connections"]
        gated_pins = [pin for pin, bits in conn.items()
                      if any(b in gates for b in bits if isinstance(b, int))]
        if not gated_pins:
            continue
        if cell["type"] not in FLOPS or gated_pins != ["CLK"]:
            sys.exit(f"ungate_clocks: {cell['type']} {name} reads a gated clock on {gated_pins}")
        if int(str(cell["parameters"]["CLK_POLARITY"]), 2) != 1:
            sys.exit(f"ungate_clocks: {name} is a falling-edge flop on a gated clock")
        root, enable = resolve(conn["CLK"][0])
        width = int(str(cell["parameters"]["WIDTH"]), 2)
        kept = [new_bit() for _ in range(width)]
        add_cell("$mux", {"WIDTH": format(width, "032b")},
                 {"A": conn["Q"], "B": conn["D"], "S": [enable], "Y": kept})
        conn["D"] = kept
        conn["CLK"] = [root]
        moved += 1

    for gclk, (name, clk, gate, sce) in gates.items():
        del cells[name]
    cells.update(added)
    # the gated clocks are now undriven; nothing reads them
    json.dump(netlist, open(target, "w"))
    print(f"ungate_clocks: {len(gates)} clock gates replaced, {moved} flops moved to their root clock")


if __name__ == "__main__":
    main()
