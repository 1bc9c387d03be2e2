#!/usr/bin/env python3
"""Hand-off views: every file present and not empty, and the abstract's pins equal to the routed ports."""

import argparse
import os
import re
import sys


def def_ports(path):
    """{port: (direction, layers)} and the die size in microns, from a DEF's PINS section."""
    ports = {}
    scale = None
    die = None
    entry = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    scale = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = (numbers[2] - numbers[0], numbers[3] - numbers[1])
                elif line.startswith("PINS "):
                    inside = True
                continue
            if line.startswith("END PINS"):
                break
            found = re.match(r"\s*-\s+(\S+)\s", line)
            if found:
                entry = ports.setdefault(found.group(1), ["", set()])
            if entry is None:
                continue
            direction = re.search(r"\+ DIRECTION (\w+)", line)
            if direction:
                entry[0] = direction.group(1)
            entry[1].update(re.findall(r"\+ LAYER (\S+)", line))
    if not inside or scale is None or die is None:
        raise ValueError(f"{path}: no UNITS, DIEAREA or PINS section")
    size = (die[0] / scale, die[1] / scale)
    return {name: (direction, layers) for name, (direction, layers) in ports.items()}, size


def lef_pins(path):
    """{pin: (direction, layers)} and the size of the LEF's one macro."""
    pins = {}
    size = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and pin is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = ["", set()]
            elif pin is not None and words[0] == "DIRECTION":
                pins[pin][0] = words[1]
            elif pin is not None and words[0] == "LAYER":
                pins[pin][1].add(words[1])
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "OBS":
                pin = None
    if size is None or not pins:
        raise ValueError(f"{path}: no macro SIZE or no PIN")
    return {name: (direction, layers) for name, (direction, layers) in pins.items()}, size


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", nargs="*", help="view files that must exist and not be empty")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", required=True, help="abstract of the block")
    args = parser.parse_args()

    faults = []
    for view in dict.fromkeys([args.lef] + args.views):
        if not os.path.isfile(view):
            faults.append(f"{view} missing")
        elif os.path.getsize(view) == 0:
            faults.append(f"{view} empty")
        else:
            print(f"views: {view} {os.path.getsize(view)} bytes")

    if os.path.isfile(args.lef):
        try:
            ports, die = def_ports(args.def_file)
            pins, size = lef_pins(args.lef)
        except (OSError, ValueError, IndexError) as error:
            print(f"views: ERROR {error}")
            return 2

        # Pins against ports, by name, direction and layers
        for name in sorted(set(ports) - set(pins)):
            faults.append(f"port {name} has no pin in the abstract")
        for name in sorted(set(pins) - set(ports)):
            faults.append(f"pin {name} of the abstract is no port")
        for name in sorted(set(ports) & set(pins)):
            if ports[name][0] != pins[name][0]:
                faults.append(f"{name}: direction {pins[name][0]} in the abstract, {ports[name][0]} in the DEF")
            if ports[name][1] != pins[name][1]:
                faults.append(f"{name}: layers {' '.join(sorted(pins[name][1]))} in the abstract, "
                              f"{' '.join(sorted(ports[name][1]))} in the DEF")
        if any(abs(a - b) > 0.001 for a, b in zip(size, die)):
            faults.append(f"abstract is {size[0]} x {size[1]} um, the die {die[0]} x {die[1]} um")
        print(f"views: {len(pins)} pins in the abstract, {len(ports)} ports in the DEF, "
              f"die {die[0]:.3f} x {die[1]:.3f} um")

    for fault in faults[:20]:
        print(f"views: FAIL {fault}")
    if len(faults) > 20:
        print(f"views: ... {len(faults) - 20} more")
    print(f"views: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
