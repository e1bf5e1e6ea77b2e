#!/usr/bin/env python3
"""Where each antenna ECO diode stands against the pin that it protects.

Reads a final DEF and the SRAM's LEF. For each diode antenna_eco_diode_N it
finds the SRAM pin on its net, and prints the pin's position, the diode's
position and distance, the SRAM's outline, the nearest row site that lies
above, below, east or west of the pin outside the SRAM, and the net's
routed length by layer. A diode without an SRAM pin on its net, or a
section that cannot be read, stops it.

Usage: antenna_diode_site.py FINAL.def SRAM.lef
"""
import re
import sys


def read_lef(path):
    text = open(path).read()
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", text)
    pins = {}
    for match in re.finditer(r"PIN (\S+)\s.*?LAYER (\S+) ;\s*RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;",
                             text, re.S):
        x0, y0, x1, y1 = (float(value) for value in match.group(3, 4, 5, 6))
        pins[match.group(1)] = (match.group(2), (x0 + x1) / 2, (y0 + y1) / 2)
    return float(size.group(1)), float(size.group(2)), pins


def section(text, name):
    start = text.index(f"\n{name} ")
    return text[start:text.index(f"END {name}", start)]


def main():
    text = open(sys.argv[1]).read()
    width, height, lef_pins = read_lef(sys.argv[2])
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = section(text, "COMPONENTS")
    place = {}
    for match in re.finditer(r"- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components):
        place[match.group(1)] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units,
                                 match.group(5))
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
        x, y, count, step = (int(value) for value in match.groups())
        rows.append((x / units, (x + count * step) / units, y / units))
    nets = section(text, "NETS")
    diodes = sorted(name for name in place if name.startswith("antenna_eco_diode_"))
    if not diodes:
        print("antenna_diode_site: no ECO diode in this layout")
    for diode in diodes:
        match = re.search(r"\n\s*- (\S+) ([^;]*?\( " + re.escape(diode) + r" DIODE \)[^;]*);", nets)
        if not match:
            raise SystemExit(f"antenna_diode_site: no net holds {diode}")
        net, body = match.group(1), match.group(2)
        pins = re.findall(r"\( (\S*u_sram) (\S+) \)", body)
        if not pins:
            raise SystemExit(f"antenna_diode_site: the net of {diode} reaches no SRAM pin")
        _, dx, dy, _ = place[diode]
        lengths = {}
        for layer, points in re.findall(r"(?:ROUTED|NEW) (\S+) ((?:\( [-\d*]+ [-\d*]+(?: [-\d]+)? \) ?)+)", body):
            coordinates = re.findall(r"\( ([-\d*]+) ([-\d*]+)", points)
            x_prev = y_prev = None
            for x, y in coordinates:
                x = x_prev if x == "*" else int(x) / units
                y = y_prev if y == "*" else int(y) / units
                if x_prev is not None:
                    lengths[layer] = lengths.get(layer, 0.0) + abs(x - x_prev) + abs(y - y_prev)
                x_prev, y_prev = x, y
        for instance, pin in pins:
            _, sx, sy, orient = place[instance.replace("\\", "")] if instance.replace("\\", "") in place \
                else place[instance]
            layer, px, py = lef_pins[pin]
            if orient == "FS":
                py = height - py
            elif orient != "N":
                raise SystemExit(f"antenna_diode_site: orientation {orient} of {instance} is not read")
            px, py = sx + px, sy + py
            distance = abs(px - dx) + abs(py - dy)
            print(f"{diode} on {net}: pin {instance.replace(chr(92), '')}/{pin} ({layer}) at "
                  f"({px:.2f}, {py:.2f}) um; diode at ({dx:.2f}, {dy:.2f}), {abs(px - dx):.1f} um in x, "
                  f"{abs(py - dy):.1f} um in y, {distance:.1f} um apart")
            print(f"  SRAM outline ({sx:.2f}, {sy:.2f}) to ({sx + width:.2f}, {sy + height:.2f}), "
                  f"orientation {orient}")
            under = [row for row in rows if row[0] <= px <= row[1]]
            below = [py - y for _, _, y in under if y < sy]
            above = [y - py for _, _, y in under if y >= sy + height]
            beside = [min(abs(px - x0), abs(px - x1)) + abs(py - y) for x0, x1, y in rows
                      if sy <= y < sy + height and not (x0 <= px <= x1)]
            print(f"  nearest row site straight below the pin: {min(below):.1f} um; "
                  + (f"straight above: {min(above):.1f} um; " if above else "no row above it; ")
                  + f"nearest beside the SRAM at the pin's height: {min(beside):.1f} um")
        print("  routed length by layer: " + ", ".join(f"{layer} {length:.1f} um"
                                                       for layer, length in sorted(lengths.items())))


if __name__ == "__main__":
    main()
