#!/usr/bin/env python3
"""Write Verilog wrappers that give the kit's RVT cell models the LVT and SLVT names of the netlist."""

import argparse
import pathlib
import re
import sys

MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b(.*?)^endmodule", re.M | re.S)
DECLARATION = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)


def read_models(paths):
    cells = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for match in MODULE.finditer(text):
            name, body = match.groups()
            ports = []
            for direction, names in DECLARATION.findall(body):
                ports += [(direction, port.strip()) for port in names.split(",")]
            cells[name] = (ports, "SEQ" in pathlib.Path(path).name)
    return cells


def wrapper(name, flavour, ports, sequential, clock_to_q):
    lines = [f"module {name}_ASAP7_75t_{flavour} ({', '.join(port for _, port in ports)});"]
    for direction, port in ports:
        lines.append(f"  {direction} {port};")
    # flop and latch outputs change a little after the clock, so that no zero-delay clock
    # buffer or gate ahead of another flop lets that flop take the new value in the same edge
    delayed = sequential and not name.startswith("ICG")
    outputs = [port for direction, port in ports if direction == "output"]
    if delayed:
        for port in outputs:
            lines.append(f"  wire {port}_cell;")
            lines.append(f"  assign #{clock_to_q} {port} = {port}_cell;")
    pins = []
    for _, port in ports:
        net = f"{port}_cell" if delayed and port in outputs else port
        pins.append(f".{port}({net})")
    lines.append(f"  {name}_ASAP7_75t_R model ({', '.join(pins)});")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--flavours", nargs="+", default=["L", "SL"])
    parser.add_argument("--clock-to-q", default="0.01", help="ns")
    parser.add_argument("models", nargs="+")
    args = parser.parse_args()

    cells = read_models(args.models)
    if not cells:
        sys.exit("cell shim: no RVT cell models found")

    blocks = ["`timescale 1ns/1ps"]
    for flavour in args.flavours:
        for name in sorted(cells):
            ports, sequential = cells[name]
            blocks.append(wrapper(name, flavour, ports, sequential, args.clock_to_q))
    pathlib.Path(args.out).write_text("\n\n".join(blocks) + "\n")
    print(f"cell shim: {len(cells)} cells for {', '.join(args.flavours)} in {args.out}")


if __name__ == "__main__":
    main()
