#!/usr/bin/env python3
"""Scan chains of a gate-level netlist, traced from each scan_in port to its scan_out port."""

import argparse
import csv
import re
import sys
from collections import defaultdict, deque

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^\s()]+)?\s*\)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*$", re.S)
SCAN_PORT = re.compile(r"^(scan_in|scan_out)\[(\d+)\]$")

# Cells that pass the scan path on, with their input, output and inversion
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
LATCH = re.compile(r"^(DLL|DHL)")
CLOCK_GATE = re.compile(r"^ICG")
FIRST_SYNC_STAGE = re.compile(r"(^|\.)stage1(_n)?(\[\d+\])?(\$|$)")
SYNC_INSTANCE = re.compile(r"(^|\.)u_\w*sync\w*\.")

HOPS = 256


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.pins = {}
        self.terms = defaultdict(list)
        self.alias = {}
        self.ports = {"input": set(), "output": set()}
        self.read(path)

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        start = text.find("module ")
        end = text.rfind("endmodule")
        if start < 0 or end < 0:
            raise ValueError("no module in the netlist")
        body = text[text.find(";", start) + 1:end]

        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            word = statement.split(None, 1)[0]
            if word in ("input", "output"):
                self.declare(word, statement)
            elif word in ("wire", "inout", "supply0", "supply1", "tri"):
                continue
            elif word == "assign":
                found = ASSIGN.match(statement)
                if not found:
                    raise ValueError(f"assign not understood: {statement[:80]}")
                self.alias[clean(found.group(1))] = clean(found.group(2))
            else:
                found = INSTANCE.match(statement)
                if not found:
                    raise ValueError(f"statement not understood: {statement[:80]}")
                cell, name, connections = found.groups()
                name = clean(name)
                self.cells[name] = cell
                self.pins[name] = {}
                for pin, net in CONNECTION.findall(connections):
                    if net and not net.startswith("{"):
                        self.pins[name][pin] = clean(net)

        for name, pins in self.pins.items():
            for pin, net in pins.items():
                pins[pin] = self.net(net)
                self.terms[pins[pin]].append((name, pin))

    def declare(self, direction, statement):
        words = statement.split(None, 1)[1]
        bus = re.match(r"\[(\d+):(\d+)\]\s*(.*)", words, re.S)
        names = [clean(item) for item in (bus.group(3) if bus else words).split(",")]
        for name in names:
            if bus:
                high, low = int(bus.group(1)), int(bus.group(2))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[direction].add(f"{name}[{bit}]")
            else:
                self.ports[direction].add(name)

    def driver(self, net):
        """Cell and input pin that drive a net through a one-input cell, or the port it comes from."""
        if net in self.ports["input"]:
            return ("port", net)
        for name, pin in self.terms[net]:
            cell = self.cells[name]
            if pin == "Y" and (BUFFER.match(cell) or INVERTER.match(cell)):
                return ("cell", name, "A")
            if pin == "GCLK" and CLOCK_GATE.match(cell):
                return ("cell", name, "CLK")
        return None

    def clock_root(self, net):
        for _ in range(64):
            found = self.driver(net)
            if found is None:
                return None
            if found[0] == "port":
                return found[1]
            net = self.pins[found[1]].get(found[2])
            if net is None:
                return None
        return None


def next_stops(netlist, net, scan_outputs):
    """Scan inputs and scan_out ports reached from a net through buffers, inverters and latches."""
    stops = []
    queue = deque([(net, 0, 0, ())])
    seen = {net}
    while queue:
        net, inversions, hops, latches = queue.popleft()
        if net in scan_outputs:
            stops.append(("port", scan_outputs[net], inversions, latches))
        for name, pin in netlist.terms[net]:
            cell = netlist.cells[name]
            pins = netlist.pins[name]
            if pin == "SI":
                stops.append(("flop", name, inversions, latches))
                continue
            if hops >= HOPS:
                continue
            step = None
            if pin == "A" and BUFFER.match(cell):
                step = (pins.get("Y"), 0, latches)
            elif pin == "A" and INVERTER.match(cell):
                step = (pins.get("Y"), 1, latches)
            elif pin == "D" and LATCH.match(cell):
                step = (pins.get("Q"), 0, latches + ((name, inversions),))
            if step and step[0] and step[0] not in seen:
                seen.add(step[0])
                queue.append((step[0], inversions + step[1], hops + 1, step[2]))
    return stops


def trace(netlist, count):
    scan_flops = {name for name, pins in netlist.pins.items() if "SI" in pins}
    scan_outputs = {}
    for port in netlist.ports["output"]:
        found = SCAN_PORT.match(port)
        if found and found.group(1) == "scan_out":
            scan_outputs[netlist.net(port)] = int(found.group(2))

    chains = []
    visited = {}
    for index in range(count):
        chain = {"index": index, "flops": [], "links": [], "parities": [], "end": None, "errors": []}
        chains.append(chain)
        port = f"scan_in[{index}]"
        if port not in netlist.ports["input"]:
            chain["errors"].append(f"no port {port}")
            continue
        net = netlist.net(port)
        inversions = 0
        while True:
            stops = next_stops(netlist, net, scan_outputs)
            if not stops:
                after = chain["flops"][-1] if chain["flops"] else port
                chain["errors"].append(f"cut after {after}: no scan input or scan_out follows")
                break
            if len(stops) > 1:
                names = ", ".join(str(stop[1]) for stop in stops[:4])
                chain["errors"].append(f"forks after {chain['flops'][-1] if chain['flops'] else port}: {names}")
                break
            kind, target, path_inversions, latches = stops[0]
            latches = tuple((name, inversions + at) for name, at in latches)
            inversions += path_inversions
            if kind == "port":
                chain["end"] = target
                chain["links"].append(latches)
                if target != index:
                    chain["errors"].append(f"ends on scan_out[{target}]")
                break
            if target in visited:
                chain["errors"].append(f"reaches {target} again, which chain {visited[target]} already holds")
                break
            visited[target] = index
            chain["flops"].append(target)
            chain["links"].append(latches)
            pins = netlist.pins[target]
            output = "QN" if "QN" in pins else "Q"
            inversions += 1 if output == "QN" else 0
            chain["parities"].append(inversions)
            net = pins.get(output)
            if net is None:
                chain["errors"].append(f"{target} has no output net")
                break
        chain["inversions"] = inversions
    return chains, scan_flops, visited


def first_stage(name):
    return bool(FIRST_SYNC_STAGE.search(name) or (SYNC_INSTANCE.search(name) and "stage1" in name))


def judge_latches(netlist, chain, position):
    """Lockup latches ahead of flop POSITION (or of scan_out after the last flop): one at each change of
    clock, transparent while the launching clock is low and clocked by it, and none elsewhere."""
    errors = []
    flops, domains, latches = chain["flops"], chain["domains"], chain["links"][position]
    launching = domains[position - 1] if position > 0 else None
    receiving = domains[position] if position < len(flops) else None
    if launching and receiving and launching != receiving and not latches:
        errors.append(f"passes from {launching} to {receiving} at {flops[position]} without a lockup latch")
    if latches and (launching is None or receiving is None or launching == receiving):
        errors.append(f"lockup latch {latches[0][0]} where the chain does not change clock")
    if len(latches) > 1:
        errors.append(f"{len(latches)} latches in a row ahead of "
                      f"{flops[position] if receiving else 'scan_out'}")
    for name, _ in latches:
        if not netlist.cells[name].startswith("DLL"):
            errors.append(f"lockup latch {name} ({netlist.cells[name]}) is transparent while its clock is "
                          f"high, so it does not hold the launching flop's bit")
        root = netlist.clock_root(netlist.pins[name].get("CLK", ""))
        if launching and root != launching:
            errors.append(f"lockup latch {name} is clocked by {root}, not by the launching {launching}")
    if latches and position > 0 and first_stage(flops[position - 1]):
        errors.append(f"a synchronizer's first stage, {flops[position - 1]}, drives lockup latch {latches[0][0]}")
    return errors


def judge(netlist, chains, scan_flops, visited, limit, balance):
    failures = []
    for chain in chains:
        domains = []
        for flop in chain["flops"]:
            root = netlist.clock_root(netlist.pins[flop].get("CLK", ""))
            domains.append(root)
            if root is None:
                chain["errors"].append(f"{flop}: its clock reaches no clock port")
        chain["domains"] = domains
        for position in range(len(chain["links"])):
            chain["errors"] += judge_latches(netlist, chain, position)
        if chain["flops"] and first_stage(chain["flops"][-1]):
            chain["errors"].append(f"ends on a synchronizer's first stage, {chain['flops'][-1]}")
        if len(chain["flops"]) > limit:
            chain["errors"].append(f"{len(chain['flops'])} flops, over the limit of {limit}")
        failures += [f"chain {chain['index']}: {error}" for error in chain["errors"]]

    lengths = [len(chain["flops"]) for chain in chains]
    if lengths and max(lengths) - min(lengths) > balance:
        failures.append(f"chains unbalanced: {min(lengths)} to {max(lengths)} flops, "
                        f"more than {balance} apart")

    stray = sorted(scan_flops - set(visited))
    if stray:
        failures.append(f"{len(stray)} scan flops on no chain, such as {', '.join(stray[:5])}")
    return failures


def reference(name, pin):
    """Hierarchical reference to a pin of an instance of the netlist's top, as seen from the testbench."""
    if re.fullmatch(r"[A-Za-z_]\w*", name):
        return f"dut.{name}.{pin}"
    return f"dut.\\{name} .{pin}"


def elements(netlist, chains):
    """Every flop and lockup latch of the traced chains, with the flop whose bit it holds at the end of a
    shift and the parity of its output against the bit that entered at scan_in."""
    found = []
    for chain in chains:
        if chain["end"] is None:
            continue
        for position, flop in enumerate(chain["flops"]):
            for name, parity in chain["links"][position]:
                found.append((chain["index"], position, parity % 2, name, "Q"))
            output = "QN" if "QN" in netlist.pins[flop] else "Q"
            found.append((chain["index"], position, chain["parities"][position] % 2, flop, output))
    return found


def write_include(path, chains, found, netlist_path, limit):
    lengths = ", ".join(str(len(chain["flops"]) if chain["end"] is not None else 0) for chain in chains)
    inversions = ", ".join(str(chain["inversions"] % 2) for chain in chains)
    count = max(1, len(found))
    rows = found or [(0, 0, 0, "", "")]
    with open(path, "w") as handle:
        handle.write(f"// Generated by scripts/scan_shift/chains.py from {netlist_path}\n")
        handle.write(f"localparam int CHAINS = {len(chains)};\n")
        handle.write(f"localparam int CHAIN_LIMIT = {limit};\n")
        handle.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n")
        handle.write(f"localparam bit CHAIN_INVERTS [CHAINS] = '{{{inversions}}};\n")
        handle.write(f"localparam int ELEMENTS = {count};\n")
        for title, column, kind in (("ELEMENT_CHAIN", 0, "int"), ("ELEMENT_POSITION", 1, "int"),
                                    ("ELEMENT_PARITY", 2, "bit")):
            values = ", ".join(str(row[column]) for row in rows)
            handle.write(f"localparam {kind} {title} [ELEMENTS] = '{{{values}}};\n")
        names = ", ".join('"%s"' % row[3].replace("\\", "\\\\") for row in rows)
        handle.write(f"localparam string ELEMENT_NAME [ELEMENTS] = '{{{names}}};\n")


def write_reader(path, found, netlist_path):
    with open(path, "w") as handle:
        handle.write(f"// Generated by scripts/scan_shift/chains.py from {netlist_path}\n")
        handle.write("task automatic read_elements();\n")
        for index, (_, _, _, name, pin) in enumerate(found):
            handle.write(f"  element_value[{index}] = {reference(name, pin)};\n")
        if not found:
            handle.write("  element_value[0] = 1'b0;\n")
        handle.write("endtask\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--limit", type=int, required=True, help="most flops a chain may hold")
    parser.add_argument("--balance", type=int, default=2, help="largest difference of chain lengths")
    parser.add_argument("--include", help="SystemVerilog include with the lengths, for the testbench")
    parser.add_argument("--reader", help="SystemVerilog include that reads every flop and latch of the chains")
    parser.add_argument("--list", help="file to receive every chain's flops in shift order")
    parser.add_argument("--csv", help="chain order table for integration (CSV: chain, position, instance, clock)")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
    except (OSError, ValueError) as error:
        print(f"scan chains: FAIL, netlist not read: {error}")
        return 2

    chains, scan_flops, visited = trace(netlist, args.chains)
    failures = judge(netlist, chains, scan_flops, visited, args.limit, args.balance)

    print(f"{'chain':>5}  {'flops':>5}  {'latches':>7}  {'inverts':>7}  clocks")
    total_latches = 0
    for chain in chains:
        clocks = sorted({domain or "none" for domain in chain["domains"]})
        latches = sum(len(link) for link in chain["links"])
        total_latches += latches
        print(f"{chain['index']:>5}  {len(chain['flops']):>5}  {latches:>7}  "
              f"{'yes' if chain['inversions'] % 2 else 'no':>7}  {' '.join(clocks)}")
    print(f"scan flops: {len(scan_flops)}, on chains: {len(visited)}, lockup latches: {total_latches}")

    found = elements(netlist, chains)
    if args.include:
        write_include(args.include, chains, found, args.netlist, args.limit)
    if args.reader:
        write_reader(args.reader, found, args.netlist)
    if args.list:
        with open(args.list, "w") as handle:
            handle.write(f"# Generated by scripts/scan_shift/chains.py from {args.netlist}\n")
            for chain in chains:
                for position, flop in enumerate(chain["flops"]):
                    handle.write(f"{chain['index']} {position} {chain['domains'][position]} {flop}\n")
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            handle.write(f"# Chain order, written by scripts/scan_shift/chains.py from {args.netlist}\n")
            table = csv.writer(handle, lineterminator="\n")
            table.writerow(["chain", "position", "instance", "clock"])
            for chain in chains:
                for position, flop in enumerate(chain["flops"]):
                    table.writerow([chain["index"], position, flop, chain["domains"][position] or "none"])

    for failure in failures:
        print(f"  {failure}")
    print(f"scan chains: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
