#!/usr/bin/env python3
"""Hold the last stage of the layout flow to its bars: slack in every mode and corner, untimed
endpoints, constraints that match nothing, port registers far from the mean clock arrival, router DRC markers, unrouted nets, unconnected supply pins and
loose macros. A miss passes only where signoff/pending lists its key."""

import argparse
import os
import re
import sys

STAGES = ["10_final", "9_route", "8_groute", "7_cts", "6_place"]
MODES = ["func", "mbist", "shift"]

# Port registers (ms_ and vl_) from the mean mesh_clk arrival, at most
PORT_SKEW_PS = 30.0


def read_pending(path):
    keys = {}
    if not os.path.exists(path):
        return keys
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        keys[key] = reason.strip()
    return keys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build/flow")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    reports = os.path.join(args.build, "reports")
    stage = next((name for name in STAGES if os.path.exists(os.path.join(args.build, name + ".odb"))), None)
    if stage is None:
        print("flow: no stage of the layout has been saved")
        return 2

    misses = []
    unreadable = []

    # Slack and constraints, from the stage's reports of each mode
    worst = {"flow_setup": None, "flow_hold": None}
    untimed = 0
    unmatched = 0
    for mode in MODES:
        path = os.path.join(reports, "%s_%s.txt" % (stage, mode))
        if not os.path.exists(path):
            unreadable.append(path)
            continue
        text = open(path).read()
        corners = re.findall(r"^corner (\S+): setup WNS (\S+) TNS (\S+), hold WNS (\S+) TNS (\S+)$", text, re.M)
        if not corners:
            unreadable.append(path)
        for corner, setup, setup_total, hold, hold_total in corners:
            print("flow: %s %s %s setup WNS %s TNS %s ps, hold WNS %s TNS %s ps"
                  % (stage, mode, corner, setup, setup_total, hold, hold_total))
            for key, value in (("flow_setup", float(setup)), ("flow_hold", float(hold))):
                if worst[key] is None or value < worst[key][0]:
                    worst[key] = (value, "%s %s" % (mode, corner))
        # Port registers near the mean clock arrival, and the tree's insertion delay
        if stage != "6_place":
            arrivals = re.search(r"^  registers +(\d+) pins +mean +(\S+)", text, re.M)
            ports = re.search(r"^  port registers +(\d+) pins .* off mean +(\S+)$", text, re.M)
            if arrivals is None or ports is None:
                unreadable.append("clock arrivals in " + path)
            else:
                print("flow: %s %s mesh_clk insertion delay %s ps (mean of %s registers), port registers "
                      "within %s ps of it" % (stage, mode, arrivals.group(2), arrivals.group(1), ports.group(2)))
                if float(ports.group(2)) > PORT_SKEW_PS:
                    misses.append(("flow_port_skew", "port registers %s ps off the mean arrival in %s"
                                   % (ports.group(2), mode)))
        count = re.search(r"^unconstrained endpoints: (\d+)$", text, re.M)
        if count is None:
            unreadable.append(path)
        else:
            untimed += int(count.group(1))
        log = path + ".log"
        if os.path.exists(log):
            unmatched += len(re.findall(r"^\[WARNING STA-\d+\].*(not found|matches nothing|no .* match)", open(log).read(), re.M))
    for key, item in worst.items():
        if item is not None and item[0] < 0:
            misses.append((key, "%.1f ps in %s" % item))
    if untimed:
        misses.append(("flow_untimed", "%d unconstrained endpoints" % untimed))
    if unmatched:
        misses.append(("flow_constraints", "%d constraints match nothing" % unmatched))

    # Layout figures, from the final stage's log once routing exists
    if stage in ("10_final",):
        log = open(os.path.join(args.build, "logs", "10_final.log")).read()
        for key, label in (("flow_drc", "router DRC violations"), ("flow_unrouted", "unrouted nets"),
                           ("flow_supply", "unconnected supply pins"), ("flow_macros", "illegal macros")):
            found = re.search(r"^final: (\d+) %s$" % label, log, re.M)
            if found is None:
                unreadable.append("%s in logs/10_final.log" % label)
            elif int(found.group(1)):
                misses.append((key, "%s %s" % (found.group(1), label)))
            else:
                print("flow: 0 %s" % label)

    pending = read_pending(args.pending)
    failed = 0
    for key, figure in misses:
        if key in pending:
            print("flow: %s: %s (pending: %s)" % (key, figure, pending[key]))
        else:
            print("flow: %s: %s FAIL" % (key, figure))
            failed += 1
    missed_keys = {key for key, _ in misses}
    for key in pending:
        if key.startswith("flow_") and key not in missed_keys:
            print("flow: %s is pending but passes; remove its row" % key)
    for item in unreadable:
        print("flow: can't read %s" % item)

    if unreadable:
        return 2
    print("flow: %s %s" % (stage, "FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
