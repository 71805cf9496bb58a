#!/usr/bin/env python3
# Scan enable timing to every SCE pin

import argparse
import csv
import math
import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
SESSION = ROOT / "scripts" / "scan_enable_check.tcl"
CORNERS = ("slow", "fast")
CHECKS = ("setup", "hold")
SESSION_SECONDS = 600


class CheckFailed(Exception):
    pass


def run_corner(args, corner, folder):
    """Time one corner in an OpenROAD session of its own and read its report"""
    report = folder / f"{args.name}_{corner}.csv"
    log = folder / f"{args.name}_{corner}.log"
    report.unlink(missing_ok=True)
    environment = dict(os.environ)
    environment.update(
        SCAN_ENABLE_CHECK_CORNER=corner,
        SCAN_ENABLE_CHECK_SDC=str(args.sdc),
        SCAN_ENABLE_CHECK_REPORT=str(report),
        SCAN_ENABLE_CHECK_ODB=str(args.odb or ""),
        SCAN_ENABLE_CHECK_NETLIST=str(args.netlist or ""),
        SCAN_ENABLE_CHECK_EXTRACT="1" if args.extract else "0",
        SCAN_ENABLE_CHECK_TREE="1" if args.tree else "0",
    )
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(args.threads), str(SESSION)]
    print(f"scan_enable_check: timing {corner} in {log}", flush=True)
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=SESSION_SECONDS, cwd=ROOT)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckFailed(f"{corner}: OpenROAD did not finish: {error}")
    lines = log.read_text(errors="replace").splitlines()
    for line in lines:
        if line.startswith("scan_enable_check:") or line.startswith("[ERROR"):
            print(line, flush=True)
    if result.returncode != 0:
        raise CheckFailed(f"{corner}: OpenROAD exited with {result.returncode}, see {log}")
    if not any(line.startswith(f"scan_enable_check: {corner}: report written") for line in lines):
        raise CheckFailed(f"{corner}: the session did not finish its report, see {log}")
    return read_report(report, corner)


def read_report(report, corner):
    """Slack of each pin and check, and the list of every SCE pin"""
    pins = {}
    slack = {}
    with open(report, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != ["pin", "cell", "check", "slack_ns"]:
        raise CheckFailed(f"{corner}: {report} has no header")
    for number, row in enumerate(rows[1:], 2):
        if len(row) != 4:
            raise CheckFailed(f"{corner}: {report} line {number} cannot be read")
        pin, cell, check, value = row
        if check == "pin":
            pins[pin] = cell
            continue
        if check not in CHECKS:
            raise CheckFailed(f"{corner}: {report} line {number} names check {check}")
        try:
            number_value = float(value)
        except ValueError:
            raise CheckFailed(f"{corner}: {report} line {number} has slack {value}")
        if not math.isfinite(number_value):
            raise CheckFailed(f"{corner}: {report} line {number} has slack {value}")
        if (pin, check) in slack:
            raise CheckFailed(f"{corner}: {report} times {pin} twice for {check}")
        slack[pin, check] = number_value
    if not pins:
        raise CheckFailed(f"{corner}: {report} lists no SCE pin")
    return pins, slack


def main():
    parser = argparse.ArgumentParser(description="Time scan_enable to every SCE pin at the slow and fast corners.")
    design = parser.add_mutually_exclusive_group(required=True)
    design.add_argument("--odb", type=pathlib.Path, help="placed or routed database")
    design.add_argument("--netlist", type=pathlib.Path, help="stitched netlist, timed without wires")
    parser.add_argument("--tree", action="store_true", help="time with the built clock tree")
    parser.add_argument("--extract", action="store_true", help="extract the routed wires instead of estimating them")
    parser.add_argument("--paths-only", action="store_true",
                        help="judge only that every SCE pin is timed, as on a placed database whose enable net is not yet buffered")
    parser.add_argument("--sdc", type=pathlib.Path, default=ROOT / "flow" / "constraints" / "shift.sdc")
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "scan_enable")
    parser.add_argument("--name", default="scan_enable")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    if args.netlist and (args.tree or args.extract):
        parser.error("a netlist has no wires or clock tree to time")
    args.build.mkdir(parents=True, exist_ok=True)

    # Time each corner in its own session
    results = {}
    try:
        for corner in CORNERS:
            results[corner] = run_corner(args, corner, args.build)
    except CheckFailed as error:
        print(f"scan_enable_check: FAIL, {error}")
        return 1

    # Judge every pin at every corner
    failures = []
    pins = results[CORNERS[0]][0]
    for corner in CORNERS[1:]:
        if results[corner][0].keys() != pins.keys():
            failures.append(f"the SCE pins differ between {CORNERS[0]} and {corner}")
    summary = args.build / f"{args.name}.csv"
    with open(summary, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["pin", "cell"] + [f"{check}_{corner}_ns" for corner in CORNERS for check in CHECKS])
        for pin in sorted(pins):
            row = [pin, pins[pin]]
            for corner in CORNERS:
                for check in CHECKS:
                    value = results[corner][1].get((pin, check))
                    row.append("" if value is None else f"{value:.3f}")
            writer.writerow(row)
    gates = sum(1 for cell in pins.values() if "lgcp" in cell)
    print(f"scan_enable_check: {len(pins)} SCE pins, {len(pins) - gates} on scan flops and {gates} on clock gates; "
          f"every slack in {summary}")
    for corner in CORNERS:
        slack = results[corner][1]
        for check in CHECKS:
            untimed = sorted(pin for pin in pins if (pin, check) not in slack)
            missed = sorted((slack[pin, check], pin) for pin in pins if slack.get((pin, check), 0.0) < 0.0)
            timed = [(slack[pin, check], pin) for pin in pins if (pin, check) in slack]
            if timed:
                worst, worst_pin = min(timed)
                print(f"scan_enable_check: {corner} {check}: worst slack {worst:+.3f} ns at {worst_pin}, "
                      f"{len(timed)} pins timed, {len(missed)} missed, {len(untimed)} without a path")
            else:
                print(f"scan_enable_check: {corner} {check}: no pin timed")
            if untimed:
                failures.append(f"{corner} {check}: {len(untimed)} SCE pins have no timed path from scan_enable, "
                                f"such as {', '.join(untimed[:3])}")
            if missed and not args.paths_only:
                failures.append(f"{corner} {check}: {len(missed)} SCE pins miss, the worst {missed[0][1]} "
                                f"by {missed[0][0]:.3f} ns")

    # Give the verdict
    for failure in failures:
        print(f"scan_enable_check: FAIL, {failure}")
    if failures:
        print(f"scan_enable_check: FAIL ({len(failures)})")
        return 1
    if args.paths_only:
        print("scan_enable_check: PASS, every SCE pin is timed from scan_enable (slack reported, not judged)")
    else:
        print("scan_enable_check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
