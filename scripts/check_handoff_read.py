#!/usr/bin/env python3
"""Judges the sessions of flow/handoff_read.tcl, which read the hand-off views as chip integration does."""
import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

CORNERS = {"ss": "SS", "ff": "FF"}
# the kit's Liberty files hold timing groups on output pins, which every session reads
KNOWN_WARNINGS = {"1212": "timing group from output port"}

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL  {message}")


def plain(name):
    return name.replace("\\", "")


def routed_nets(def_path):
    """the DEF's instances, each connected pin with its net, and the nets that have wires"""
    instances = set()
    pins = {}
    routed = set()
    inside = False
    name = None
    header = True
    with open(def_path) as handle:
        for line in handle:
            if not inside:
                if line.startswith("    - ") and not line.startswith("    - PIN"):
                    instances.add(plain(line.split()[1]))
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = plain(stripped.split()[1])
                header = True
            if name is None:
                continue
            if header:
                text = stripped.split("+", 1)[0]
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                    key = plain(pin) if inst == "PIN" else f"{plain(inst)}/{plain(pin)}"
                    pins[key] = name
            if "+" in stripped:
                header = False
            if re.search(r"\+\s*(ROUTED|FIXED|COVER)\b", stripped):
                routed.add(name)
    if not pins:
        raise ValueError(f"{def_path} has no NETS section")
    return instances, pins, routed


def spef_names(path):
    """the nets of a SPEF, and the names that its divider splits into a hierarchy"""
    divider = "/"
    delimiter = ":"
    names = {}
    nets = set()
    split = set()
    section = None

    def check(name):
        if re.search(r"(?<!\\)" + re.escape(divider), name):
            split.add(name)

    with open(path) as handle:
        for line in handle:
            if line.startswith("*DIVIDER"):
                divider = line.split()[1]
            elif line.startswith("*DELIMITER"):
                delimiter = line.split()[1]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = "net"
                token = line.split()[1]
                net = names.get(token, token)
                if not token.startswith("*"):
                    check(token)
                nets.add(plain(net))
            elif section == "map" and re.match(r"^\*\d+\s+\S", line):
                index, name = line.split(None, 1)
                names[index] = name.strip()
                check(name.strip())
            elif section == "map" and line.startswith("*"):
                section = None
            elif section == "net" and (line.startswith("*I ") or line.startswith("*P ")):
                token = line.split()[1]
                if not token.startswith("*"):
                    check(token.rsplit(delimiter, 1)[0])
    return nets, split, divider


def session(log_path, modes):
    """slack, unannotated drivers and warnings of one corner's session"""
    text = Path(log_path).read_text()
    scale = {"fs": 0.001, "ps": 1.0, "ns": 1000.0}
    unit = re.search(r"^\s*time\s+1(fs|ps|ns)\s*$", text, re.M)
    result = {"scale": scale[unit.group(1)] if unit else None, "modes": {}, "warnings": [], "errors": []}
    for line in text.splitlines():
        found = re.match(r"^(?:\[(WARNING|ERROR) [A-Z]+-(\d+)\]|(Warning|Error):? (\d+)?:?)\s*(.*)$", line)
        if not found:
            continue
        kind = (found.group(1) or found.group(3)).lower()
        code = found.group(2) or found.group(4) or ""
        if kind == "error":
            result["errors"].append(line)
        elif not (code in KNOWN_WARNINGS and KNOWN_WARNINGS[code] in found.group(5)):
            result["warnings"].append(line)
    for mode in modes:
        block = re.search(rf"^handoff read: {mode} at \w+, (\d+) nets in the netlist\n(.*?)"
                          rf"(?=^handoff read: (?!{mode} )\w+ at|\Z)", text, re.M | re.S)
        if not block:
            result["modes"][mode] = None
            continue
        body = block.group(2)
        drivers = {}
        for kind, listed in re.findall(r"^Found \d+ ((?:partially )?unannotated) drivers\.\n((?: .*\n)*)", body, re.M):
            drivers[kind] = [plain(entry.strip()) for entry in listed.splitlines() if entry.strip()]
        setup = re.search(r"worst setup\nworst slack max (\S+)", body)
        hold = re.search(r"worst hold\nworst slack min (\S+)", body)
        result["modes"][mode] = {
            "nets": int(block.group(1)),
            "unannotated": drivers.get("unannotated"),
            "partial": drivers.get("partially unannotated"),
            "setup": float(setup.group(1)) if setup else None,
            "hold": float(hold.group(1)) if hold else None,
        }
    result["done"] = "handoff read: done" in text
    return result


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def signoff_figures(report_path, report_def, def_path):
    """the sign-off figures, if the report is of the layout in def_path"""
    path = Path(report_path)
    if not path.is_file():
        fail(f"no sign-off report at {report_path}, so the figures are not compared")
        return None
    report = json.loads(path.read_text())
    listed = report.get("inputs", {}).get(report_def)
    if listed is None:
        fail(f"{report_path} lists no input {report_def}, so it may be of another layout")
        return None
    ours = sha256(def_path)
    if listed != ours:
        fail(f"{report_path} is of another layout: its {report_def} has SHA-256 {listed[:12]}, "
             f"{def_path} {ours[:12]}")
        return None
    print(f"sign-off report {report_path}: verdict {report.get('verdict')}, layout {listed[:12]}")
    return report.get("figures", {})


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the views' layout")
    parser.add_argument("--logs", required=True, help="folder of the sessions' logs, read_CORNER.log")
    parser.add_argument("--report", required=True, help="report.json of the layout's sign-off run")
    parser.add_argument("--report-def", required=True, help="the DEF's name among the report's inputs")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--tolerance-ps", type=float, default=3.0)
    args = parser.parse_args()

    instances, pins, routed = routed_nets(args.def_path)
    print(f"layout: {len(set(pins.values()))} nets, {len(routed)} with wires ({args.def_path})")

    figures = signoff_figures(args.report, args.report_def, args.def_path)
    rows = []
    for corner, upper in CORNERS.items():
        nets, split, divider = spef_names(Path(args.views) / f"orford_{corner}.spef")
        missing = sorted(routed - nets)
        print(f"{corner} spef: {len(nets)} nets, {len(routed) - len(missing)} of the {len(routed)} with wires")
        if missing:
            fail(f"{corner} spef lacks {len(missing)} nets that have wires, such as {missing[:3]}")
        if split:
            examples = sorted(split)[:3]
            fail(f"{corner} spef: {len(split)} names hold the divider {divider} unescaped, which a reader "
                 f"at the top takes for instances of a hierarchy that the flat netlist lacks, such as {examples}")

        log_path = Path(args.logs) / f"read_{corner}.log"
        if not log_path.is_file():
            fail(f"no session log {log_path}")
            continue
        result = session(log_path, args.modes)
        if not result["done"]:
            fail(f"{corner} session did not end ({log_path})")
        for line in result["errors"][:5]:
            fail(f"{corner} session: {line}")
        if result["warnings"]:
            fail(f"{corner} session: {len(result['warnings'])} warnings not accounted for, such as "
                 f"{result['warnings'][:3]}")
        if result["scale"] is None:
            fail(f"{corner} session reports no time unit")
        for mode in args.modes:
            found = result["modes"].get(mode)
            if not found or found["setup"] is None or found["hold"] is None:
                fail(f"{corner} {mode}: no worst slack in the session")
                continue
            if found["unannotated"] is None or found["partial"] is None:
                fail(f"{corner} {mode}: no annotation report in the session")
                continue
            drivers = found["unannotated"] + found["partial"]
            lost = sorted({pins[driver] for driver in drivers if driver in pins} & routed)
            # an output that the layout leaves open is on no net of the DEF
            open_pins = [driver for driver in drivers if driver not in pins and driver.rsplit("/", 1)[0] in instances]
            unknown = sorted(set(drivers) - set(pins) - set(open_pins))
            print(f"{corner} {mode}: {found['nets']} nets in the netlist, {len(found['unannotated'])} drivers "
                  f"unannotated and {len(found['partial'])} in part: {len(open_pins)} open outputs, "
                  f"{len(drivers) - len(open_pins) - len(unknown) - len(lost)} on nets without wires, "
                  f"{len(lost)} on nets with wires")
            if lost:
                fail(f"{corner} {mode}: {len(lost)} nets with wires not annotated, such as {lost[:3]}")
            if unknown:
                fail(f"{corner} {mode}: {len(unknown)} unannotated drivers that the DEF lacks, such as {unknown[:3]}")
            for kind in ("setup", "hold"):
                value = found[kind] * (result["scale"] or 1.0)
                row = [corner, mode, kind, f"{value:+.2f}", "", ""]
                if figures is not None:
                    key = f"{kind}_slack_{mode}_{upper}_ns"
                    if key not in figures:
                        fail(f"the sign-off report has no figure {key}")
                    else:
                        reference = figures[key] * 1000.0
                        row[4:] = [f"{reference:+.2f}", f"{value - reference:+.2f}"]
                        if abs(value - reference) > args.tolerance_ps:
                            fail(f"{corner} {mode} {kind}: {value:+.2f} ps, sign-off {reference:+.2f} ps, "
                                 f"more than {args.tolerance_ps} ps apart")
                rows.append(row)

    print(f"{'corner':6} {'mode':5} {'check':5} {'views ps':>9} {'sign-off':>9} {'diff':>7}")
    for row in rows:
        print(f"{row[0]:6} {row[1]:5} {row[2]:5} {row[3]:>9} {row[4]:>9} {row[5]:>7}")
    print("handoff read: " + ("FAIL" if failures else "PASS") + f", {args.views}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
