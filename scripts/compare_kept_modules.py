#!/usr/bin/env python3
"""Compares the modules that synthesis keeps in two flat netlists (the Orford specification, ECO
readiness): the base's and the ECO resynthesis's.

A kept module's cells and inner nets begin with its instance path and a dot. Each instance must
have the same cells, of the same types, with the same inner nets on the same pins, in both
netlists. Its nets to the rest of the design may carry other names, but must pair one to one.
"""
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
KEPT = re.compile(r"^(.*\.(?:u_temporal_scale|u_reciprocal))\.")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def kept_cells(path):
    text = open(path).read()
    if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
        raise ValueError(f"{path} is not one flat module")
    cells = {}
    for cell, name, connections in INSTANCE.findall(text):
        name = plain(name)
        found = KEPT.match(name)
        if cell in ("module", "input", "output", "wire", "assign") or not found:
            continue
        pins = {pin: plain(net) if net else None for pin, net in CONNECTION.findall(connections)}
        cells[name] = (found.group(1), cell, pins)
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="flat netlist of the base")
    parser.add_argument("other", help="flat netlist of the ECO resynthesis")
    args = parser.parse_args()
    try:
        base, other = kept_cells(args.base), kept_cells(args.other)
    except (OSError, ValueError) as error:
        print(f"kept modules: FAIL, {error}")
        return 1
    instances = sorted({found[0] for found in base.values()})
    if not instances:
        print(f"kept modules: FAIL, no kept module in {args.base}")
        return 1

    faults = []
    outside = {}
    for name in sorted(set(base) | set(other)):
        if name not in base or name not in other:
            faults.append(f"{name} only in {args.base if name in base else args.other}")
            continue
        instance, cell, pins = base[name]
        if other[name][1] != cell or set(other[name][2]) != set(pins):
            faults.append(f"{name} is {cell} with pins {sorted(pins)} against {other[name][1]} with "
                          f"{sorted(other[name][2])}")
            continue
        for pin, net in pins.items():
            theirs = other[name][2][pin]
            if net is not None and net.startswith(instance + "."):
                if theirs != net:
                    faults.append(f"{name}/{pin} on {net} against {theirs}")
            elif outside.setdefault(net, theirs) != theirs:
                faults.append(f"{name}/{pin}: {net} pairs with both {outside[net]} and {theirs}")
    if len(set(outside.values())) != len(outside):
        faults.append("two outer nets of the base pair with one of the other netlist")

    for instance in instances:
        count = sum(1 for found in base.values() if found[0] == instance)
        print(f"kept modules: {instance}, {count} cells")
    if faults:
        for fault in faults[:10]:
            print(f"kept modules: {fault}")
        print(f"kept modules: FAIL, {len(faults)} differences between {args.base} and {args.other}")
        return 1
    print(f"kept modules: PASS, {len(instances)} instances with {len(base)} cells the same in both, "
          f"{len(outside)} outer nets paired")
    return 0


if __name__ == "__main__":
    sys.exit(main())
