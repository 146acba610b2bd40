#!/usr/bin/env python3
"""Prints the clock table of the Orford integration guide from one revision's hand-off views.

The periods come from the SDC of each mode, and the insertion delays from the clock tree paths of
each corner's timing model at the smallest input slew: from the lower of the rising and falling
min_clock_tree_path to the higher of the rising and falling max_clock_tree_path. The table names
the run and the layout (its routed DEF, by SHA-256) that the figures come from.
"""
import argparse
import hashlib
import re
import sys
from pathlib import Path

CORNERS = (("ss", "SS"), ("ff", "FF"))
SOURCES = {
    "clk": "the decoder core clock",
    "axi_clk": "the clock of the AXI fabric on the north edge",
}


def groups(text, kind, start=0, end=None):
    """(name, body) of each group of the given kind between start and end"""
    end = len(text) if end is None else end
    for match in re.finditer(rf'\b{kind}\s*\(\s*"?([^")]*)"?\s*\)\s*\{{', text[start:end]):
        depth = 1
        position = start + match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            if brace is None:
                raise ValueError(f"unbalanced braces in a {kind} group")
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        yield match.group(1), text[start + match.end():position - 1]


def first_value(body, table):
    match = re.search(table + r"\s*\([^)]*\)\s*\{\s*values\s*\(\s*\"\s*([-\d.eE+]+)", body)
    if not match:
        raise ValueError(f"no {table} table")
    return float(match.group(1))


def insertion_delays(path):
    """{clock: (min, max)} in ps from a timing model"""
    text = Path(path).read_text()
    unit = re.search(r'time_unit\s*:\s*"1(ps|ns)"', text)
    if not unit:
        raise ValueError(f"{path} has no time unit of 1ps or 1ns")
    scale = 1000.0 if unit.group(1) == "ns" else 1.0
    delays = {}
    for name, body in groups(text, "pin"):
        if not re.search(r"\bclock\s*:\s*true\s*;", body):
            continue
        paths = {}
        for _, timing in groups(body, "timing"):
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", timing)
            if kind and kind.group(1) in ("min_clock_tree_path", "max_clock_tree_path"):
                paths[kind.group(1)] = [first_value(timing, "cell_rise") * scale,
                                        first_value(timing, "cell_fall") * scale]
        if len(paths) != 2:
            raise ValueError(f"clock pin {name} of {path} lacks a min or max clock tree path")
        delays[name] = (min(paths["min_clock_tree_path"]), max(paths["max_clock_tree_path"]))
    if not delays:
        raise ValueError(f"{path} has no clock pin")
    return delays


def periods(path):
    """{clock: period in ns}; write_sdc gives the times in the units of the first Liberty, ps here"""
    text = Path(path).read_text()
    found = {name: float(period) / 1000.0
             for name, period in re.findall(r"create_clock\s+-name\s+(\S+)\s+-period\s+(\S+)", text)}
    if not found:
        raise ValueError(f"{path} creates no clock")
    return found


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def number(value):
    return f"{value:g}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", help="folder of one revision's hand-off views")
    parser.add_argument("--run", required=True, help="the run whose layout the views are of, such as r26")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of that layout")
    args = parser.parse_args()
    views = Path(args.views)

    try:
        models = {corner: insertion_delays(views / f"orford_{corner}.lib") for corner, _ in CORNERS}
        functional = periods(views / "orford_func.sdc")
        shift = periods(views / "orford_shift.sdc")
        layout = sha256(args.def_path)
    except (OSError, ValueError) as error:
        print(f"clock table: FAIL, {error}")
        return 1
    clocks = [name for name in SOURCES if name in functional] + sorted(set(functional) - set(SOURCES))
    missing = [name for name in clocks if any(name not in models[corner] for corner, _ in CORNERS)]
    if missing:
        print(f"clock table: FAIL, no clock tree path for {', '.join(missing)} in the models")
        return 1

    print(f"Clock table of run {args.run}, from the hand-off views in {views} of the layout "
          f"{args.def_path} (SHA-256 {layout[:12]}):")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print("   :widths: 14 16 30 40")
    print()
    print("   * - Clock")
    print("     - Period")
    print("     - Source")
    print(f"     - Insertion delay in the models ({args.run}), min to max")
    for name in clocks:
        spans = ", ".join(f"{models[corner][name][0]:.0f} to {models[corner][name][1]:.0f} ps at {label}"
                          for corner, label in CORNERS)
        print(f"   * - ``{name}``")
        print(f"     - {number(functional[name])} ns")
        print(f"     - {SOURCES.get(name, '')}".rstrip())
        print(f"     - {spans}")
    shift_periods = sorted({number(shift[name]) for name in shift})
    if len(shift_periods) == 1:
        print()
        print(f"In scan shift every clock runs at {shift_periods[0]} ns.")
    else:
        print()
        print("In scan shift: " + ", ".join(f"``{name}`` {number(shift[name])} ns" for name in sorted(shift)) + ".")
    return 0


if __name__ == "__main__":
    sys.exit(main())
