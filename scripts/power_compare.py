#!/usr/bin/env python3
"""Power by group of a derivative against its base layout, with the clock's and the solver's wire length.

usage: power_compare.py --base REPORT --derivative REPORT --base-wires LOG --derivative-wires LOG
       [--base-name NAME] [--derivative-name NAME]

REPORT is the workload report of scripts/power_groups.py, LOG the output of scripts/wire_lengths.tcl.
A report without its group table or a log without its wire lengths stops the comparison.
"""
import argparse
import re
import sys

GROUPS = ("SRAMs (their Liberty views)", "clock network", "registers", "combinational",
          "SRAM estimate added by sign-off", "total")
WIRES = ("clock nets", "solver nets", "all signal and clock nets")


def groups(path):
    found = {}
    for line in open(path):
        for group in GROUPS:
            match = re.match(re.escape(group) + r"\s+(-?[0-9.]+)\s*$", line)
            if match:
                found[group] = float(match.group(1))
    missing = [group for group in GROUPS if group not in found]
    if missing:
        sys.exit(f"power compare: {path} lacks {', '.join(missing)}")
    return found


def wires(path):
    found = {}
    for line in open(path):
        for kind in WIRES:
            match = re.match(r"wire lengths: " + re.escape(kind) + r"(?: \d+,)? ([0-9]+) um", line)
            if match:
                found[kind] = float(match.group(1))
    missing = [kind for kind in WIRES if kind not in found]
    if missing:
        sys.exit(f"power compare: {path} lacks the wire length of {', '.join(missing)}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--derivative", required=True)
    parser.add_argument("--base-wires", required=True)
    parser.add_argument("--derivative-wires", required=True)
    parser.add_argument("--base-name", default="base")
    parser.add_argument("--derivative-name", default="derivative")
    args = parser.parse_args()

    base = groups(args.base)
    derivative = groups(args.derivative)
    print(f"power by group, mW: {args.derivative_name} against {args.base_name}")
    print(f"{'group':<34}{args.base_name:>12}{args.derivative_name:>12}{'change':>10}")
    for group in GROUPS:
        print(f"{group:<34}{base[group]:>12.3f}{derivative[group]:>12.3f}{derivative[group] - base[group]:>+10.3f}")

    base_wires = wires(args.base_wires)
    derivative_wires = wires(args.derivative_wires)
    print()
    print(f"routed wire length, um")
    print(f"{'nets':<34}{args.base_name:>12}{args.derivative_name:>12}{'change':>10}")
    for kind in WIRES:
        change = 100.0 * (derivative_wires[kind] / base_wires[kind] - 1.0)
        print(f"{kind:<34}{base_wires[kind]:>12.0f}{derivative_wires[kind]:>12.0f}{change:>+9.1f}%")


if __name__ == "__main__":
    main()
