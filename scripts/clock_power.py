#!/usr/bin/env python3
# Clock network power by role

import argparse
import re
import sys

TREE_ROLES = ("trunk", "balance", "gate", "leaf", "load")
SINK_ROLES = ("register", "sram")
POWER_COLUMNS = ("internal_w", "switching_w", "leakage_w", "total_w")
TREE_NAME = re.compile(r"^(clkbuf|clkbal_|clkeco_|clklast_|clkclose_|clkload)")
GATE_MASTER = re.compile(r"^sg13g2_\w*lgcp")


class TableError(Exception):
    pass


def read_table(path, needed):
    """Rows of a tab-separated file as dicts, keyed by its header"""
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines:
        raise TableError(f"{path}: empty")
    header = lines[0].split("\t")
    missing = [name for name in needed if name not in header]
    if missing:
        raise TableError(f"{path}:1: no column {', '.join(missing)} in the header")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise TableError(f"{path}:{number}: {len(fields)} fields where the header has {len(header)}: '{line}'")
        rows.append((number, dict(zip(header, fields))))
    return rows


def number(text, path, line_number, column):
    try:
        return float(text)
    except ValueError:
        raise TableError(f"{path}:{line_number}: {column} is '{text}', not a number") from None


def read_census(path):
    census = {}
    for line_number, row in read_table(path, ("instance", "role", "master", "sinks", "pin_ff", "wire_ff")):
        role = row["role"]
        if role not in TREE_ROLES + SINK_ROLES:
            raise TableError(f"{path}:{line_number}: unknown role '{role}'")
        if row["instance"] in census:
            raise TableError(f"{path}:{line_number}: {row['instance']} listed twice")
        entry = {"role": role, "master": row["master"], "sinks": 0, "pin_ff": 0.0, "wire_ff": 0.0}
        if role in TREE_ROLES:
            entry["sinks"] = int(number(row["sinks"], path, line_number, "sinks"))
            entry["pin_ff"] = number(row["pin_ff"], path, line_number, "pin_ff")
            entry["wire_ff"] = number(row["wire_ff"], path, line_number, "wire_ff")
        census[row["instance"]] = entry
    return census


def read_power(path):
    power = {}
    for line_number, row in read_table(path, ("instance", "cell") + POWER_COLUMNS):
        values = {column: number(row[column], path, line_number, column) for column in POWER_COLUMNS}
        power[row["instance"]] = {"cell": row["cell"], **values}
    return power


def milliwatts(watts):
    return f"{watts * 1e3:.2f}"


def main():
    parser = argparse.ArgumentParser(description="Group sign-off's instance power by the clock census's roles")
    parser.add_argument("census", help="table written by scripts/clock_census.tcl")
    parser.add_argument("power", help="sign-off's power/instances.tsv")
    arguments = parser.parse_args()

    # Read both tables
    try:
        census = read_census(arguments.census)
        print(f"clock_power: read {len(census)} clock instances from {arguments.census}")
        power = read_power(arguments.power)
        print(f"clock_power: read {len(power)} instances from {arguments.power}")
    except (OSError, TableError) as error:
        print(f"clock_power: FAIL, {error}")
        return 1

    # Match the instances both ways
    absent = sorted(name for name in census if name not in power)
    unlisted = sorted(name for name, entry in power.items()
                      if name not in census and (TREE_NAME.match(name) or GATE_MASTER.match(entry["cell"])))
    if absent:
        print(f"clock_power: FAIL, {len(absent)} census instances have no power, first {absent[0]}")
    if unlisted:
        print(f"clock_power: FAIL, {len(unlisted)} clock cells are missing from the census, first {unlisted[0]}")
    if absent or unlisted:
        return 1

    # Sum each role
    totals = {}
    for name, entry in census.items():
        role = totals.setdefault(entry["role"], {"cells": 0, "pin_ff": 0.0, "wire_ff": 0.0, **{column: 0.0 for column in POWER_COLUMNS}})
        role["cells"] += 1
        role["pin_ff"] += entry["pin_ff"]
        role["wire_ff"] += entry["wire_ff"]
        for column in POWER_COLUMNS:
            role[column] += power[name][column]
    network = {key: sum(totals[role][key] for role in TREE_ROLES if role in totals)
               for key in ("cells", "pin_ff", "wire_ff") + POWER_COLUMNS}
    block_total = sum(entry["total_w"] for entry in power.values())

    # Print the table
    print()
    print(f"{'role':<26} {'cells':>6} {'pin_pF':>8} {'wire_pF':>8} {'internal_mW':>12} {'switching_mW':>13} {'leakage_mW':>11} {'total_mW':>9}")
    for label, role in [(role, totals.get(role)) for role in TREE_ROLES] + [("clock network", network)]:
        if role is None:
            continue
        print(f"{label:<26} {role['cells']:>6} {role['pin_ff'] / 1e3:>8.2f} {role['wire_ff'] / 1e3:>8.2f} "
              f"{milliwatts(role['internal_w']):>12} {milliwatts(role['switching_w']):>13} "
              f"{milliwatts(role['leakage_w']):>11} {milliwatts(role['total_w']):>9}")
    for role in SINK_ROLES:
        if role in totals:
            entry = totals[role]
            print(f"{role + 's, whole cells':<26} {entry['cells']:>6} {'-':>8} {'-':>8} {milliwatts(entry['internal_w']):>12} "
                  f"{milliwatts(entry['switching_w']):>13} {milliwatts(entry['leakage_w']):>11} {milliwatts(entry['total_w']):>9}")
    print(f"{'block':<26} {len(power):>6} {'-':>8} {'-':>8} {milliwatts(sum(e['internal_w'] for e in power.values())):>12} "
          f"{milliwatts(sum(e['switching_w'] for e in power.values())):>13} "
          f"{milliwatts(sum(e['leakage_w'] for e in power.values())):>11} {milliwatts(block_total):>9}")

    # Split the switching of the nets that reach the clock pins
    # A net's switching power is shared between its pins and its wire in proportion to their capacitance.
    pins_w = 0.0
    wires_w = 0.0
    drivers = 0
    for name, entry in census.items():
        load = entry["pin_ff"] + entry["wire_ff"]
        if entry["sinks"] == 0 or load <= 0:
            continue
        drivers += 1
        pins_w += power[name]["switching_w"] * entry["pin_ff"] / load
        wires_w += power[name]["switching_w"] * entry["wire_ff"] / load
    print()
    print(f"clock_power: nets that drive registers and SRAMs: {drivers} drivers, switching {milliwatts(pins_w + wires_w)} mW, "
          f"{milliwatts(pins_w)} mW in pins and {milliwatts(wires_w)} mW in wire")

    # Print each role by master
    print()
    print(f"{'role':<8} {'master':<32} {'cells':>6} {'total_mW':>9}")
    by_master = {}
    for name, entry in census.items():
        key = (entry["role"], entry["master"])
        cells, watts = by_master.get(key, (0, 0.0))
        by_master[key] = (cells + 1, watts + power[name]["total_w"])
    for (role, master), (cells, watts) in sorted(by_master.items(), key=lambda item: (TREE_ROLES + SINK_ROLES).index(item[0][0])):
        print(f"{role:<8} {master:<32} {cells:>6} {milliwatts(watts):>9}")
    print()
    print(f"clock_power: clock network {milliwatts(network['total_w'])} mW of {milliwatts(block_total)} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
