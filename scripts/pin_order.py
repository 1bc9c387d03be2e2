#!/usr/bin/env python3
"""Pass-through pin order for integration, written from the routed DEF."""

import argparse
import re
import sys
from collections import defaultdict

# North and south pin of each bit of a direction
PAIRS = {
    "southbound": ("vl_sb_in", "vl_sb_out"),
    "northbound": ("vl_nb_out", "vl_nb_in"),
}


def read_pins(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not units or not die or not section:
        raise ValueError(f"{path}: no UNITS, DIEAREA or PINS section")
    scale = int(units.group(1))
    height = int(die.group(4))
    pins = {}
    for entry in section.group(1).split(";\n"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name or not name.group(1).startswith("vl_"):
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", entry)
        if not layer or not place:
            raise ValueError(f"{path}: pin {name.group(1)} has no layer or placement")
        x, y = int(place.group(1)), int(place.group(2))
        edge = "north" if y > height / 2 else "south"
        pins[name.group(1)] = (x, y, layer.group(1), edge)
    return pins, scale


def bit_of(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--width", type=int, default=576, help="bits of each pass-through bus")
    parser.add_argument("--out", help="pin order table (CSV)")
    args = parser.parse_args()

    try:
        pins, scale = read_pins(args.def_file)
    except (OSError, ValueError) as error:
        print(f"pin_order: ERROR {error}")
        return 2

    faults = []
    rows = []
    for direction, (north, south) in PAIRS.items():
        for bit in range(args.width):
            names = (f"{north}[{bit}]", f"{south}[{bit}]")
            missing = [name for name in names if name not in pins]
            if missing:
                faults.append(f"{' '.join(missing)} missing")
                continue
            (xn, _, layer_n, edge_n), (xs, _, layer_s, edge_s) = pins[names[0]], pins[names[1]]
            if edge_n != "north" or edge_s != "south":
                faults.append(f"{names[0]} on the {edge_n} edge, {names[1]} on the {edge_s} edge")
            if xn != xs:
                faults.append(f"bit {bit} {direction}: {names[0]} at x {xn / scale:.3f}, "
                              f"{names[1]} at x {xs / scale:.3f}")
            if layer_n != layer_s:
                faults.append(f"bit {bit} {direction}: layers {layer_n} and {layer_s}")
            rows.append((direction, bit, names[0], names[1], xn, layer_n))
    extra = [name for name in pins if bit_of(name)[1] is not None and bit_of(name)[1] >= args.width]
    faults += [f"{name} beyond the bus width" for name in extra]

    # Pitch between neighbouring bits on each layer
    pitches = defaultdict(set)
    order_ok = True
    for direction in PAIRS:
        xs = [row[4] for row in rows if row[0] == direction]
        steps = [b - a for a, b in zip(xs, xs[1:])]
        if steps and min(steps) <= 0:
            order_ok = False
            faults.append(f"{direction} bits are not in ascending x")
        pitches[direction] = sorted(set(steps))

    if args.out:
        with open(args.out, "w") as table:
            table.write("# Pass-through pin order, written by scripts/pin_order.py from "
                        f"{args.def_file}\n")
            table.write("direction,bit,north_pin,south_pin,x_um,layer\n")
            for direction, bit, north, south, x, layer in rows:
                table.write(f"{direction},{bit},{north},{south},{x / scale:.3f},{layer}\n")

    for direction in PAIRS:
        xs = [row[4] for row in rows if row[0] == direction]
        layers = sorted({row[5] for row in rows if row[0] == direction})
        if xs:
            steps = ", ".join(f"{step / scale:.3f}" for step in pitches[direction])
            print(f"pin_order: {direction} {len(xs)} bits on {'/'.join(layers)}, x {xs[0] / scale:.3f} "
                  f"to {xs[-1] / scale:.3f} um, pitch {steps} um")
    for fault in faults[:20]:
        print(f"pin_order: FAIL {fault}")
    if len(faults) > 20:
        print(f"pin_order: ... {len(faults) - 20} more")
    print(f"pin_order: {'PASS' if not faults and order_ok else 'FAIL'}")
    return 0 if not faults else 1


if __name__ == "__main__":
    sys.exit(main())
