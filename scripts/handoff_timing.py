#!/usr/bin/env python3
"""Worst slack of the hand-off views, each mode and corner in a fresh timer session, against the flow's final report."""

import argparse
import os
import re
import subprocess
import sys
import time

SESSION = os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_timing.tcl")


def flow_figures(path):
    """{corner: (setup, hold)} from a report of flow/report.tcl."""
    figures = {}
    with open(path) as report:
        for line in report:
            found = re.match(r"corner (\S+): setup WNS (-?[\d.]+) TNS \S+, hold WNS (-?[\d.]+) TNS", line)
            if found:
                figures[found.group(1)] = (float(found.group(2)), float(found.group(3)))
    if not figures:
        raise ValueError(f"{path}: no corner line")
    return figures


def session(args, mode, corner):
    """(setup, hold) of one mode at one corner, and the session's log."""
    os.makedirs(args.work, exist_ok=True)
    log = os.path.join(args.work, f"{mode}_{corner}.log")
    sdc = os.path.join(args.sdc_dir, f"{mode}.sdc")
    if not os.path.isfile(sdc):
        raise ValueError(f"{sdc} missing")
    environment = dict(os.environ, HANDOFF_VIEWS=args.views, HANDOFF_SDC=sdc, HANDOFF_CORNER=corner)
    command = [args.timer, "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", SESSION]
    with open(log, "w") as output:
        result = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT,
                                timeout=args.timeout)
    text = open(log).read()
    found = re.search(r"^handoff_timing: setup (-?[\d.]+) hold (-?[\d.]+)$", text, re.M)
    if result.returncode != 0 or not found:
        raise ValueError(f"{mode} {corner}: the session ended with {result.returncode} and no slack line, log {log}")

    # The constraints must read cleanly in a timer that has only the hand-off files
    warnings = [line for line in text.splitlines() if re.match(r"(Warning|Error)", line) and sdc in line]
    if warnings:
        raise ValueError(f"{mode} {corner}: {len(warnings)} warnings on the SDC, first: {warnings[0]}")
    return (float(found.group(1)), float(found.group(2))), log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="hand-off folder: netlist, SPEF of each corner, sdc/")
    parser.add_argument("--reports", required=True, help="the flow's report folder")
    parser.add_argument("--sdc-dir", help="hand-off SDC folder; default VIEWS/sdc")
    parser.add_argument("--stage", default="10_final", help="stage whose reports are compared")
    parser.add_argument("--modes", nargs="+", default=["func", "mbist", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--tolerance", type=float, default=1.0, help="largest difference that passes (ps)")
    parser.add_argument("--timer", default="sta", help="OpenSTA or OpenROAD binary")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "4")))
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for one session")
    parser.add_argument("--work", help="folder of the session logs; default VIEWS/timing")
    args = parser.parse_args()
    args.sdc_dir = args.sdc_dir or os.path.join(args.views, "sdc")
    args.work = args.work or os.path.join(args.views, "timing")

    rows = []
    faults = []
    for mode in args.modes:
        try:
            flow = flow_figures(os.path.join(args.reports, f"{args.stage}_{mode}.txt"))
        except (OSError, ValueError) as error:
            print(f"handoff_timing: ERROR {error}")
            return 2
        for corner in args.corners:
            if corner not in flow:
                print(f"handoff_timing: ERROR the {mode} report has no corner {corner}")
                return 2
            start = time.time()
            try:
                handoff, log = session(args, mode, corner)
            except (OSError, ValueError, subprocess.TimeoutExpired) as error:
                print(f"handoff_timing: ERROR {error}")
                return 2
            print(f"handoff_timing: {mode} {corner} read in {time.time() - start:.0f} s, log {log}", flush=True)
            for check, ours, theirs in zip(("setup", "hold"), handoff, flow[corner]):
                difference = ours - theirs
                rows.append((mode, corner, check, theirs, ours, difference))
                if abs(difference) > args.tolerance:
                    faults.append(f"{mode} {corner} {check}: {ours:.1f} ps from the hand-off views, "
                                  f"{theirs:.1f} ps in the flow's report")

    # Side by side, in ps
    print(f"{'mode':6} {'corner':6} {'check':5} {'flow report':>11} {'hand-off':>9} {'difference':>10}")
    for mode, corner, check, theirs, ours, difference in rows:
        mark = "" if abs(difference) <= args.tolerance else "  over"
        print(f"{mode:6} {corner:6} {check:5} {theirs:11.1f} {ours:9.1f} {difference:+10.1f}{mark}")
    for fault in faults:
        print(f"handoff_timing: FAIL {fault}")
    print(f"handoff_timing: {'FAIL' if faults else 'PASS'} (tolerance {args.tolerance:.1f} ps)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
