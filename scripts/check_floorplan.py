#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets of bucheon_ha."""

import argparse
import gzip
import os
import re
import sys
from collections import defaultdict

SCAN_CHAINS = 24
CHAIN_LIMIT = 700
CHAIN_BALANCE = 2
SLVT_SHARE = 0.25
TARGET_UTILIZATION = 62.0
TARGET_ASPECT = 1.25
SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def section(text, name):
    start = re.search(r"^%s\b.*?;\s*$" % name, text, re.M)
    if not start:
        return ""
    end = text.index("END %s" % name, start.end())
    return text[start.end():end]


class Design:
    def __init__(self, path):
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(value) / self.dbu for value in die.groups()]
        self.rows = []
        for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count, _, step, _ = (int(value) for value in row.groups())
            self.rows.append((x / self.dbu, y / self.dbu, (x + count * step) / self.dbu))
        self.components = {}
        for item in section(text, "COMPONENTS").split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                              item, re.S)
            if match:
                name, master, status, x, y, orient = match.groups()
                self.components[name] = (master, status, int(x) / self.dbu, int(y) / self.dbu, orient)
            elif re.search(r"-\s+\S+\s+\S+", item):
                name = re.search(r"-\s+(\S+)", item).group(1)
                self.components[name] = (re.search(r"-\s+\S+\s+(\S+)", item).group(1), "UNPLACED", None, None, None)
        self.pins = {}
        for item in section(text, "PINS").split(";"):
            name = re.search(r"-\s+(\S+)", item)
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
            layer = re.search(r"\+\s+LAYER\s+(\S+)", item)
            if name and "+ SPECIAL" not in item:
                self.pins[name.group(1)] = (
                    layer.group(1) if layer else None,
                    int(place.group(1)) / self.dbu if place else None,
                    int(place.group(2)) / self.dbu if place else None)
        self.nets = {}
        for item in section(text, "NETS").split(";"):
            name = re.search(r"-\s+(\S+)", item)
            if name:
                self.nets[name.group(1)] = (re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item),
                                            set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", item)))
        self.supply_wires = []
        for wire in re.finditer(r"(?:ROUTED|NEW)\s+(M\d+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)",
                                section(text, "SPECIALNETS")):
            layer, width, x1, y1, x2, y2 = wire.groups()
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            self.supply_wires.append((layer, int(width) / self.dbu, int(x1) / self.dbu, int(y1) / self.dbu,
                                      int(x2) / self.dbu, int(y2) / self.dbu))


class Checks:
    def __init__(self):
        self.failed = 0

    def report(self, name, passed, detail):
        print("%-26s %s  %s" % (name, "pass" if passed else "FAIL", detail))
        if not passed:
            self.failed += 1


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--start", help="DEF of the scan stage, before placement adds cells")
    parser.add_argument("--settings", default="flow/config.mk")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    sizes = read_lef_sizes([os.path.join(platform, name) for name in os.listdir(platform) if name.endswith(".lef")])
    design = Design(args.def_file)
    checks = Checks()

    die_left, die_bottom, die_right, die_top = design.die
    row_left = min(row[0] for row in design.rows)
    row_right = max(row[2] for row in design.rows)
    row_bottom = min(row[1] for row in design.rows)
    row_top = max(row[1] for row in design.rows) + 0.27
    core_area = (row_right - row_left) * (row_top - row_bottom)
    macros = {name: item for name, item in design.components.items() if item[0] in ("fakeram_256x128", "fakeregfile_64x64")}

    # Settings
    checks.report("settings", settings.get("CORE_UTILIZATION") == "62" and settings.get("CORE_WIDTH_OVER_HEIGHT") == "1.25"
                  and settings.get("SIGNAL_LAYERS") == "M2-M7" and settings.get("SCAN_CHAINS") == str(SCAN_CHAINS)
                  and settings.get("SCAN_CHAIN_MAX") == str(CHAIN_LIMIT),
                  "utilization %s, width/height %s, signal layers %s, %s chains of at most %s" % (
                      settings.get("CORE_UTILIZATION"), settings.get("CORE_WIDTH_OVER_HEIGHT"), settings.get("SIGNAL_LAYERS"),
                      settings.get("SCAN_CHAINS"), settings.get("SCAN_CHAIN_MAX")))

    # Outline and utilization
    aspect = (row_right - row_left) / (row_top - row_bottom)
    checks.report("aspect", abs(aspect - TARGET_ASPECT) < 0.01,
                  "core %.2f x %.2f um, width/height %.3f" % (row_right - row_left, row_top - row_bottom, aspect))

    def utilization(components):
        area = 0.0
        for master, _, _, _, _ in components.values():
            if master.startswith(("TAPCELL", "FILLER", "DECAP")):
                continue
            width, height = sizes[master]
            area += width * height
        return 100.0 * area / core_area

    placed_utilization = utilization(design.components)
    if args.start:
        start_utilization = utilization(Design(args.start).components)
        checks.report("utilization", abs(start_utilization - TARGET_UTILIZATION) < 1.0,
                      "%.1f%% at the start, %.1f%% placed" % (start_utilization, placed_utilization))
    else:
        checks.report("utilization", False, "no start DEF given; %.1f%% placed" % placed_utilization)

    # Macros: fixed, in facing pairs along the north and south edges, line buffer at the west end of the band
    srams = sorted((item for item in macros.values() if item[0] == "fakeram_256x128"), key=lambda item: (item[3], item[2]))
    regfiles = [item for item in macros.values() if item[0] == "fakeregfile_64x64"]
    sram_width, sram_height = sizes["fakeram_256x128"]
    problems = []
    if len(srams) != 32 or len(regfiles) != 8:
        problems.append("%d SRAMs and %d register files" % (len(srams), len(regfiles)))
    problems += ["%s is %s" % (name, item[1]) for name, item in macros.items() if item[1] not in ("FIXED", "FIRM")]
    channels = []
    # The south row is mirrored top to bottom, so that read pins face the band in both rows
    for row, orientations in ((srams[:16], ("S", "FS")), (srams[16:], ("FN", "N"))):
        row = sorted(row, key=lambda item: item[2])
        for index, item in enumerate(row):
            if item[4] != orientations[index % 2]:
                problems.append("SRAM at x %.2f is %s" % (item[2], item[4]))
        for left, right in zip(row[0::2], row[1::2]):
            channels.append(right[2] - left[2] - sram_width)
    if srams and abs(srams[0][3] - row_bottom) > 0.05:
        problems.append("south row starts at y %.2f" % srams[0][3])
    if srams and abs(srams[-1][3] + sram_height - row_top) > 0.05:
        problems.append("north row ends at y %.2f" % (srams[-1][3] + sram_height))
    if channels and not all(6.0 <= channel <= 8.0 for channel in channels):
        problems.append("channels %.2f to %.2f um" % (min(channels), max(channels)))
    for name, item in macros.items():
        bank = re.match(r"u_bank(\d)", name)
        if bank and (item[3] > (row_bottom + row_top) / 2) != (bank.group(1) in "01"):
            problems.append("%s is in the wrong row" % name)
    band_bottom = row_bottom + sram_height
    band_top = row_top - sram_height
    for item in regfiles:
        if not (band_bottom < item[3] < band_top) or item[2] > row_left + (row_right - row_left) / 3:
            problems.append("register file at (%.2f, %.2f) is not at the west end of the band" % (item[2], item[3]))
    checks.report("macros", not problems, "; ".join(problems) if problems else
                  "32 SRAMs in facing pairs, channels %.2f um, 8 register files in the band" % min(channels))

    # Keep-outs: no standard cell within the halo of a macro
    halo = float(settings.get("MACRO_HALO", "1.0"))
    boxes = []
    for item in macros.values():
        width, height = sizes[item[0]]
        if item[4] in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((item[2] - halo, item[3] - halo, item[2] + width + halo, item[3] + height + halo))
    intruders = 0
    for name, item in design.components.items():
        if item[0] in ("fakeram_256x128", "fakeregfile_64x64") or item[2] is None:
            continue
        width, height = sizes[item[0]]
        for box in boxes:
            if item[2] < box[2] and item[2] + width > box[0] and item[3] < box[3] and item[3] + height > box[1]:
                intruders += 1
                break
    unplaced = sum(1 for item in design.components.values() if item[2] is None)
    checks.report("keep-outs", intruders == 0 and unplaced == 0,
                  "%d cells inside a macro halo of %.1f um, %d unplaced" % (intruders, halo, unplaced))

    # Pin sides and layers
    def side(pin):
        _, x, y = design.pins[pin]
        if x is None:
            return "unplaced"
        distances = {"west": x - die_left, "east": die_right - x, "south": y - die_bottom, "north": die_top - y}
        return min(distances, key=distances.get)

    wanted = [(r"ms_.*|mesh_clk|mesh_rst_n", "west"), (r"vl_sb_in.*|vl_nb_out.*", "north"),
              (r"vl_sb_out.*|vl_nb_in.*", "south"), (r"ahb_.*|fab_clk|fab_rst_n|scan_.*", "east")]
    misplaced = []
    for pin in design.pins:
        for pattern, edge in wanted:
            if re.fullmatch(pattern, pin) and side(pin) != edge:
                misplaced.append("%s on %s" % (pin, side(pin)))
        layer = design.pins[pin][0]
        if pin.startswith("vl_sb") and layer != "M5" or pin.startswith("vl_nb") and layer != "M7":
            misplaced.append("%s on %s" % (pin, layer))
        if pin.startswith("ms_"):
            y = design.pins[pin][2]
            expected = "M4" if band_bottom < y < band_top else "M6"
            if layer != expected:
                misplaced.append("%s on %s" % (pin, layer))
    for bit in range(576):
        for upper, lower in (("vl_sb_in", "vl_sb_out"), ("vl_nb_out", "vl_nb_in")):
            a = design.pins.get("%s[%d]" % (upper, bit))
            b = design.pins.get("%s[%d]" % (lower, bit))
            if not a or not b or a[1] is None or b[1] is None or abs(a[1] - b[1]) > 0.001:
                misplaced.append("%s[%d] and %s[%d] apart" % (upper, bit, lower, bit))
    checks.report("pin sides", not misplaced, "; ".join(misplaced[:4]) + (" and %d more" % (len(misplaced) - 4)
                  if len(misplaced) > 4 else "") if misplaced else "%d pins on their edges, link bits aligned" % len(design.pins))

    # Routing layers: signals on M1 to M7; supply straps on M1, M2, M8 and M9, and on M5 only over macros
    high_signals = [name for name, (_, layers) in design.nets.items() if layers - SIGNAL_LAYERS]
    high_pins = [pin for pin, (layer, _, _) in design.pins.items() if layer and layer not in SIGNAL_LAYERS]
    stray = 0
    for layer, width, x1, y1, x2, y2 in design.supply_wires:
        if width == 0 or layer in ("M1", "M2", "M8", "M9"):
            continue
        if layer == "M5" and any(inside(box, x1, y1) and inside(box, x2, y2) for box in boxes):
            continue
        stray += 1
    checks.report("routing layers", not high_signals and not high_pins and stray == 0,
                  "%d signal nets and %d pins above M7, %d supply straps off M1, M2, M8, M9 and the macro M5" % (
                      len(high_signals), len(high_pins), stray))

    # Threshold voltages
    logic = [item[0] for item in design.components.values()
             if item[0].endswith(("_L", "_R", "_SL")) and not item[0].startswith(("TAPCELL", "FILLER", "DECAP"))]
    slvt = sum(1 for master in logic if master.endswith("_SL"))
    checks.report("SLVT share", slvt <= SLVT_SHARE * len(logic),
                  "%d of %d cells (%.1f%%)" % (slvt, len(logic), 100.0 * slvt / max(1, len(logic))))

    # Scan chains, traced back from each SI pin through buffers, inverters and lockup latches to a flop
    # or a scan_in port
    scan_flops = {name for name, item in design.components.items() if item[0].startswith("SDFH")}
    latches = {name for name, item in design.components.items() if item[0].startswith(("DLL", "DHL"))}
    driver_of = {}
    input_of = {}
    si_net = {}
    for net, (connections, _) in design.nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                if pin.startswith("scan_in"):
                    driver_of[net] = ("PIN", pin)
            elif pin in ("QN", "Q", "Y"):
                driver_of[net] = (instance, pin)
            elif pin == "A" or (pin == "D" and instance in latches):
                input_of[instance] = net
            elif pin == "SI":
                si_net[instance] = net

    def source(net):
        passed = []
        for _ in range(1000):
            driver = driver_of.get(net)
            if not driver:
                return None, passed
            instance, pin = driver
            if instance == "PIN" or pin == "QN":
                return (pin if instance == "PIN" else instance), passed
            master = design.components[instance][0]
            if not master.startswith(("BUF", "INV", "CKINV", "HB", "DLL", "DHL")) or instance not in input_of:
                return None, passed
            if instance in latches:
                passed.append(instance)
            net = input_of[instance]
        return None, passed

    flop_after = {}
    lockups = set()
    for flop, net in si_net.items():
        start, passed = source(net)
        if start:
            flop_after[start] = flop
            lockups.update(passed)
    lengths = []
    for chain in range(SCAN_CHAINS):
        here = "scan_in[%d]" % chain
        length = 0
        seen = set()
        while here in flop_after and here not in seen:
            seen.add(here)
            here = flop_after[here]
            length += 1
        lengths.append(length)
    stitched = sum(lengths)
    if stitched == 0:
        checks.report("scan chains", False, "not stitched; %d scan flops against %d x %d" % (
            len(scan_flops), SCAN_CHAINS, CHAIN_LIMIT))
    else:
        checks.report("scan chains", min(lengths) > 0 and max(lengths) <= CHAIN_LIMIT
                      and max(lengths) - min(lengths) <= CHAIN_BALANCE and stitched == len(scan_flops),
                      "%d chains, %d to %d flops (at most %d, at most %d apart), %d of %d scan flops stitched, "
                      "%d lockup latches" % (
                          sum(1 for length in lengths if length), min(lengths), max(lengths), CHAIN_LIMIT,
                          CHAIN_BALANCE, stitched, len(scan_flops), len(lockups)))

    print("%d of the checks failed" % checks.failed if checks.failed else "all checks passed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
