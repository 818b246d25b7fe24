#!/usr/bin/env python3
"""Power of a routed layout by group, unit and Vt, from a per-instance power table.

usage: power_groups.py --netlist 6_final.v --table instances.tsv [--sram-estimate-mw 22]
       [--figure power_mw=31.15] [--name NAME]

The table has one row an instance: instance, cell, internal_w, switching_w, leakage_w, total_w.
The clock network is traced from the clock ports through buffers, inverters and clock gates, so every
register is either free (on the register tree) or gated (behind a clock gate), and each clock buffer's
power is shared out over the registers below it.
"""
import argparse
import collections
import csv
import re
import sys

CLOCK_PORTS = ("core_clk", "fab_clk")
REGISTER_PREFIXES = ("DFF", "SDF", "ASYNC", "DHL", "DLL")
OUTPUT_PINS = ("Y", "GCLK", "Q", "QN", "CON", "SN", "H", "L")


def parse_netlist(path):
    """instances as {name: (cell, {pin: net})}"""
    text = open(path).read()
    body = text[text.index(";") + 1:]
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", re.S)
    for match in pattern.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("input", "output", "wire", "inout", "module", "assign"):
            continue
        connections = {}
        for pin, net in pin_pattern.findall(pins):
            connections[pin] = net.strip()
        instances[name.lstrip("\\").strip()] = (cell, connections)
    return instances


def unit_of(name):
    return name.split("/")[0] if "/" in name else "(top)"


def vt_of(cell):
    if cell.startswith("fakeram"):
        return "SRAM"
    suffix = cell.rsplit("_", 1)[-1]
    return {"R": "RVT", "L": "LVT", "SL": "SLVT"}.get(suffix, suffix)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--sram-estimate-mw", type=float, default=0.0)
    parser.add_argument("--figure", action="append", default=[])
    parser.add_argument("--name", default="")
    args = parser.parse_args()

    instances = parse_netlist(args.netlist)
    if not instances:
        sys.exit("power_groups: no instances in " + args.netlist)

    # loads of every net
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or net == "":
                continue
            loads[net].append((name, pin))

    # clock network from the ports: gate of each net, or None on the register tree
    clock_cells = {}
    register_gate = {}
    sram_clocked = set()
    frontier = [(port, None) for port in CLOCK_PORTS]
    seen = set()
    while frontier:
        net, gate = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads[net]:
            cell, pins = instances[name]
            if cell.startswith("ICG") and pin == "CLK":
                clock_cells[name] = gate
                frontier.append((pins["GCLK"], name))
            elif cell.startswith(REGISTER_PREFIXES) and pin == "CLK":
                register_gate[name] = gate
            elif cell.startswith("fakeram") and pin == "clk":
                sram_clocked.add(name)
            elif cell.startswith(("BUF", "INV", "HB")) and pin == "A":
                clock_cells[name] = gate
                frontier.append((pins["Y"], gate))

    # the leaf buffer of each register: the clock cell that drives its clock pin
    driver = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ("Y", "GCLK"):
                driver[net] = name
    below = collections.defaultdict(list)
    for register in register_gate:
        leaf = driver.get(instances[register][1].get("CLK"))
        if leaf in clock_cells and not instances[leaf][0].startswith("ICG"):
            below[leaf].append(register)

    rows = list(csv.DictReader(open(args.table), delimiter="\t"))
    if not rows:
        sys.exit("power_groups: empty table " + args.table)
    physical = ("FILLER", "DECAP", "TAPCELL")
    missing = [row["instance"] for row in rows
               if row["instance"] not in instances and not row["cell"].startswith(physical)]
    if missing:
        sys.exit("power_groups: %d table rows not in the netlist, %s first" % (len(missing), missing[0]))

    group = collections.defaultdict(float)
    leakage = collections.defaultdict(float)
    cells_by_vt = collections.Counter()
    unit_register = collections.defaultdict(lambda: collections.defaultdict(float))
    unit_tree = collections.defaultdict(lambda: collections.defaultdict(float))
    register_count = collections.defaultdict(lambda: collections.Counter())
    power = {}
    for row in rows:
        name, cell = row["instance"], row["cell"]
        total = float(row["total_w"]) * 1e3
        power[name] = total
        vt = vt_of(cell)
        leakage[vt] += float(row["leakage_w"]) * 1e3
        if not cell.startswith(physical):
            cells_by_vt[vt] += 1
        if cell.startswith("fakeram"):
            group["SRAMs (their Liberty views)"] += total
        elif name in clock_cells:
            group["clock network"] += total
        elif cell.startswith(REGISTER_PREFIXES):
            group["registers"] += total
            kind = "free" if register_gate.get(name) is None else "gated"
            if name not in register_gate:
                kind = "unclocked"
            unit_register[unit_of(name)][kind] += total
            register_count[unit_of(name)][kind] += 1
        else:
            group["combinational"] += total

    for cell_name, registers in below.items():
        share = power.get(cell_name, 0.0) / len(registers)
        for register in registers:
            kind = "free" if register_gate[register] is None else "gated"
            unit_tree[unit_of(register)][kind] += share

    title = args.name or args.table
    print("power by group: %s" % title)
    print("%-34s %10s" % ("group", "mW"))
    cell_sum = 0.0
    for key in ("SRAMs (their Liberty views)", "clock network", "registers", "combinational"):
        print("%-34s %10.3f" % (key, group[key]))
        cell_sum += group[key]
    print("%-34s %10.3f" % ("SRAM estimate added by sign-off", args.sram_estimate_mw))
    total = cell_sum + args.sram_estimate_mw
    print("%-34s %10.3f" % ("total", total))
    for figure in args.figure:
        key, value = figure.split("=")
        print("%-34s %10.3f (difference %.3f)" % ("sign-off " + key, float(value), total - float(value)))
    print()
    print("leakage by Vt")
    print("%-8s %8s %10s" % ("Vt", "cells", "mW"))
    logic_cells = sum(count for vt, count in cells_by_vt.items() if vt != "SRAM")
    for vt in ("RVT", "LVT", "SLVT", "SRAM"):
        share = "" if vt == "SRAM" else " %5.1f%%" % (100.0 * cells_by_vt[vt] / max(logic_cells, 1))
        print("%-8s %8d %10.4f%s" % (vt, cells_by_vt[vt], leakage[vt], share))
    print()
    print("register and leaf clock power by unit, mW (a leaf buffer's power shared out over its registers)")
    print("%-16s %7s %7s %9s %9s %9s %9s" % ("unit", "free", "gated", "reg free", "reg gated", "leaf free",
                                               "leaf gated"))
    units = sorted(set(unit_register) | set(unit_tree))
    sums = collections.defaultdict(float)
    for unit in units:
        values = (unit_register[unit]["free"], unit_register[unit]["gated"], unit_tree[unit]["free"],
                  unit_tree[unit]["gated"])
        for index, value in enumerate(values):
            sums[index] += value
        print("%-16s %7d %7d %9.3f %9.3f %9.3f %9.3f" % (unit, register_count[unit]["free"],
                                                        register_count[unit]["gated"], *values))
    print("%-16s %7d %7d %9.3f %9.3f %9.3f %9.3f" % (
        "all", sum(c["free"] for c in register_count.values()), sum(c["gated"] for c in register_count.values()),
        sums[0], sums[1], sums[2], sums[3]))
    unclocked = sum(c["unclocked"] for c in register_count.values())
    if unclocked:
        print("registers with no traced clock: %d" % unclocked)
    print("clock trunk and clock gates, not shared out: %.3f mW" % sum(
        power.get(name, 0.0) for name in clock_cells if name not in below))


if __name__ == "__main__":
    main()
