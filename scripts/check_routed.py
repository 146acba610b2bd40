#!/usr/bin/env python3
import json
import os
import subprocess
import sys
import time
import tomllib
from pathlib import Path

import openroad
import odb

failed = []
started = time.time()
MEMORIES = ("fakeram_256x128", "fakeram_256x64", "fakeram7_256x32")
MAIN_MODE = "func"


def report(kind, problems, limit=8):
    if problems:
        print(f"FAIL  {kind}: {len(problems)} ({elapsed()})")
        for problem in problems[:limit]:
            print(f"        {problem}")
        failed.append(kind)
    else:
        print(f"PASS  {kind} ({elapsed()})")
    sys.stdout.flush()


def elapsed():
    return f"{time.time() - started:.0f} s"


def tcl(design, text):
    return design.evalTclString(text)


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.add(words[0])
    return keys


def lib_files(platform, corner):
    libs = sorted(str(path) for vt in ("LVT", "SLVT")
                  for path in (platform / "lib/NLDM").glob(f"asap7sc7p5t_*_{vt}_{corner}_nldm_*.lib*"))
    return libs + [str(platform / "lib/NLDM" / f"{name}.lib") for name in MEMORIES]


def load(design, platform, def_path):
    lef = platform / "lef"
    tcl(design, f"read_lef {lef / 'asap7_tech_1x_201209.lef'}")
    for name in ("asap7sc7p5t_28_L_1x_220121a", "asap7sc7p5t_28_SL_1x_220121a") + MEMORIES:
        tcl(design, f"read_lef {lef / (name + '.lef')}")
    tcl(design, "define_corners slow fast")
    for corner, files in (("slow", lib_files(platform, "SS")), ("fast", lib_files(platform, "FF"))):
        for path in files:
            tcl(design, f"read_liberty -corner {corner} {path}")
    message = tcl(design, f"if {{[catch {{read_def {def_path}}} message]}} {{set message}} else {{set message ok}}")
    if message != "ok":
        print(f"FAIL  DEF could not be read: {message}")
        sys.exit(1)


def check_timing(design, mode, sdc_files, rules, pending):
    # parasitics extracted in this session, so that the check rests on no SPEF writer's names
    # (a SPEF read back once lost the kept modules' nets, whose names then held the divider)
    tcl(design, "define_process_corner -ext_model_index 0 X")
    tcl(design, f"extract_parasitics -ext_model_file {rules}")
    tcl(design, "set ::clock_tree_built 1")
    for sdc in sdc_files:
        message = tcl(design, f"if {{[catch {{source {sdc}}} message]}} {{set message}} else {{set message ok}}")
        if message != "ok":
            print(f"FAIL  {mode}: {sdc} could not be read: {message}")
            failed.append(f"{mode} constraints")
    tcl(design, "set_propagated_clock [all_clocks]")

    # the shift mode holds scan_en high, which leaves the functional inputs of every scan flop
    # and memory without a path, so only the main mode is held to this
    if mode == MAIN_MODE:
        text = tcl(design, "sta::with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}; set text")
        endpoints = [line.strip() for line in text.splitlines() if line.strip() and "unconstrained" not in line]
        report(f"{mode}: unconstrained endpoints", endpoints)


def placed_rect(inst, shape):
    transform = inst.getTransform()
    corners = [odb.Point(shape.xMin(), shape.yMin()), odb.Point(shape.xMax(), shape.yMax())]
    for corner in corners:
        transform.apply(corner)
    xs = sorted(corner.x() for corner in corners)
    ys = sorted(corner.y() for corner in corners)
    return odb.Rect(xs[0], ys[0], xs[1], ys[1])


def check_macros(block):
    dbu = block.getDbUnitsPerMicron()
    tech = block.getDb().getTech()
    grid = tech.getManufacturingGrid() if tech.hasManufacturingGrid() else 1
    core = block.getCoreArea()
    tracks = {}
    problems = []
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    for inst in macros:
        name = inst.getName()
        box = inst.getBBox()
        x, y = inst.getLocation()
        if not inst.isPlaced():
            problems.append(f"{name} is not placed")
            continue
        if inst.getOrient() not in ("R0", "MY"):
            problems.append(f"{name} has orientation {inst.getOrient()}, not R0 or MY")
        if x % grid or y % grid:
            problems.append(f"{name} at ({x / dbu}, {y / dbu}) is off the manufacturing grid")
        if (box.xMin() < core.xMin() or box.yMin() < core.yMin()
                or box.xMax() > core.xMax() or box.yMax() > core.yMax()):
            problems.append(f"{name} reaches outside the core")
        off_track = []
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            for mpin in iterm.getMTerm().getMPins():
                for shape in mpin.getGeometry():
                    layer = shape.getTechLayer()
                    if layer is None or layer.getType() != "ROUTING":
                        continue
                    if layer.getName() not in tracks:
                        track_grid = block.findTrackGrid(layer)
                        tracks[layer.getName()] = (set(track_grid.getGridX()), set(track_grid.getGridY()))
                    rect = placed_rect(inst, shape)
                    if layer.getDirection() == "HORIZONTAL":
                        on_track = (rect.yMin() + rect.yMax()) // 2 in tracks[layer.getName()][1]
                    else:
                        on_track = (rect.xMin() + rect.xMax()) // 2 in tracks[layer.getName()][0]
                    if not on_track:
                        off_track.append(f"{iterm.getMTerm().getName()} ({layer.getName()})")
        if off_track:
            problems.append(f"{name} has {len(off_track)} pins off their tracks, {off_track[0]} first")
    for first in range(len(macros)):
        for second in range(first + 1, len(macros)):
            a = macros[first].getBBox()
            b = macros[second].getBBox()
            if min(a.xMax(), b.xMax()) > max(a.xMin(), b.xMin()) and min(a.yMax(), b.yMax()) > max(a.yMin(), b.yMin()):
                problems.append(f"{macros[first].getName()} overlaps {macros[second].getName()}")
    report(f"macros ({len(macros)}) placed legally", problems)


def check_supplies(block):
    problems = []
    for inst in block.getInsts():
        kinds = set()
        for iterm in inst.getITerms():
            kind = iterm.getSigType()
            if kind not in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            if net is None or net.getSigType() != kind:
                problems.append(f"{inst.getName()}/{iterm.getMTerm().getName()} is not on a {kind.lower()} net")
            else:
                kinds.add(kind)
        if kinds != {"POWER", "GROUND"} and not inst.getMaster().getName().startswith("FILLER"):
            problems.append(f"{inst.getName()} lacks a connected {' and '.join(sorted({'POWER', 'GROUND'} - kinds)).lower()} pin")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") and len(net.getSWires()) == 0:
            problems.append(f"supply net {net.getName()} has no wires")
    report("cells with both supplies connected", problems)


def touches(first, second):
    return (first[0] == second[0] and first[1] <= second[3] and second[1] <= first[3]
            and first[2] <= second[4] and second[2] <= first[4])


# paths and vias of a routed net; patches (RECT) only widen a path and are
# left out
def wire_shapes(wire):
    shapes = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    point = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            point = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            coordinates = decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            x, y = coordinates[0], coordinates[1]
            layer = decoder.getLayer()
            half = layer.getWidth() // 2
            if point is not None and point[2] == layer.getName():
                shapes.append((layer.getName(), min(point[0], x) - half, min(point[1], y) - half,
                               max(point[0], x) + half, max(point[1], y) + half))
            else:
                shapes.append((layer.getName(), x - half, y - half, x + half, y + half))
            point = (x, y, layer.getName())
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA) and point is not None:
            via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
            group = []
            for box in via.getBoxes():
                layer = box.getTechLayer()
                if layer is not None and layer.getType() == "ROUTING":
                    group.append((layer.getName(), point[0] + box.xMin(), point[1] + box.yMin(),
                                  point[0] + box.xMax(), point[1] + box.yMax()))
            shapes.append(("via", group))
            point = (point[0], point[1], decoder.getLayer().getName())
    return shapes


def pin_shapes(net):
    pins = []
    for iterm in net.getITerms():
        inst = iterm.getInst()
        boxes = []
        for mpin in iterm.getMTerm().getMPins():
            for shape in mpin.getGeometry():
                layer = shape.getTechLayer()
                if layer is None or layer.getType() != "ROUTING":
                    continue
                rect = placed_rect(inst, shape)
                boxes.append((layer.getName(), rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
        pins.append((f"{inst.getName()}/{iterm.getMTerm().getName()}", boxes))
    for bterm in net.getBTerms():
        boxes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                if layer is not None:
                    boxes.append((layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        pins.append((bterm.getName(), boxes))
    return pins


def open_pins(net, wire):
    pieces = []
    for shape in wire_shapes(wire):
        pieces.append(shape[1] if shape[0] == "via" else [shape])
    parent = list(range(len(pieces)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    # shapes meet only within a bucket of 2 um on their own layer
    step = 2000
    buckets = {}
    for index, piece in enumerate(pieces):
        for box in piece:
            for x in range(box[1] // step, box[3] // step + 1):
                for y in range(box[2] // step, box[4] // step + 1):
                    buckets.setdefault((box[0], x, y), []).append((index, box))
    for members in buckets.values():
        for first in range(len(members)):
            for second in range(first + 1, len(members)):
                a, b = members[first], members[second]
                if root(a[0]) != root(b[0]) and touches(a[1], b[1]):
                    parent[root(a[0])] = root(b[0])
    # a terminal's shapes are one conductor, so the pieces that reach it are joined there
    reached = []
    loose = []
    for name, boxes in pin_shapes(net):
        found = set()
        for box in boxes:
            for x in range(box[1] // step, box[3] // step + 1):
                for y in range(box[2] // step, box[4] // step + 1):
                    for index, shape in buckets.get((box[0], x, y), []):
                        if touches(shape, box):
                            found.add(root(index))
        if not found:
            loose.append(name)
        found = sorted(found)
        for index in found[1:]:
            if root(index) != root(found[0]):
                parent[root(index)] = root(found[0])
        reached.extend(found)
    return loose, len({root(index) for index in reached})


def check_routing(block):
    unrouted = []
    opens = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
            continue
        terminals = len(net.getITerms()) + len(net.getBTerms())
        if terminals < 2:
            continue
        wire = net.getWire()
        if wire is None:
            unrouted.append(net.getName())
            continue
        loose, groups = open_pins(net, wire)
        if loose or groups > 1:
            opens.append(f"{net.getName()}: {groups} pieces, {', '.join(loose[:3]) or 'all pins reached'}")
    report("unrouted nets", unrouted)
    report("open nets", opens)


def check_drc(report_path, pending):
    # the router's own count after its last iteration
    if not report_path.exists():
        print(f"FAIL  router DRC: no report at {report_path}")
        failed.append("router DRC")
        return
    count = sum(1 for line in report_path.read_text().splitlines() if line.startswith("violation type"))
    if count == 0:
        print("PASS  router DRC: no violation in the router's report")
    elif "routed_drc" in pending:
        print(f"OPEN  router DRC: {count} violations, listed as routed_drc")
    else:
        print(f"FAIL  router DRC: {count} violations, not listed in signoff/pending ({report_path})")
        failed.append("router DRC")


def check_slack(metrics_path, pending):
    # the flow's final report, timed at both corners on its own parasitics
    if not metrics_path.exists():
        print(f"FAIL  slack: no final report at {metrics_path}")
        failed.append("slack")
        return
    metrics = json.loads(metrics_path.read_text())
    for kind in ("setup", "hold"):
        name = f"finish__timing__{kind}__ws"
        if name not in metrics:
            print(f"FAIL  {kind} slack: {name} missing from {metrics_path}")
            failed.append(f"{kind} slack")
            continue
        slack = float(metrics[name])
        key = f"routed_{kind}_slack"
        if slack >= 0:
            print(f"PASS  {kind} slack: worst {slack:.1f} ps")
        elif key in pending:
            print(f"OPEN  {kind} slack: worst {slack:.1f} ps, listed as {key}")
        else:
            print(f"FAIL  {kind} slack: worst {slack:.1f} ps, not listed in signoff/pending")
            failed.append(f"{kind} slack")


def main():
    root = Path.cwd()
    def_path = Path(os.environ["ROUTED_DEF"]).resolve()
    config = tomllib.loads((root / os.environ.get("SIGNOFF_CONFIG", "signoff/orford.toml")).read_text())
    pending = pending_keys(root / os.environ.get("PENDING", "signoff/pending"))
    platform = Path(os.environ["FLOW_HOME"]) / "platforms/asap7"
    rules = platform / "rcx_patterns.rules"
    modes = [(mode["name"], mode["sdc"]) for mode in config["mode"]]
    mode = os.environ.get("CHECK_ROUTED_MODE")

    tech = openroad.Tech()
    design = openroad.Design(tech)
    load(design, platform, def_path)
    block = design.getBlock()

    # one mode a session, on parasitics that the first session extracts
    if mode:
        check_timing(design, mode, dict(modes)[mode], rules, pending)
        sys.exit(1 if failed else 0)

    print(f"checking {def_path}")
    check_macros(block)
    check_supplies(block)
    check_routing(block)
    check_drc(Path(os.environ["ROUTER_DRC_REPORT"]).resolve(), pending)
    check_slack(Path(os.environ["FINAL_METRICS"]).resolve(), pending)
    for name, _ in modes:
        environment = dict(os.environ, CHECK_ROUTED_MODE=name)
        result = subprocess.run(["openroad", "-python", "-exit", "-no_splash",
                                 "-threads", os.environ.get("CHECK_THREADS", "4"), __file__],
                                env=environment, capture_output=True, text=True)
        for line in result.stdout.splitlines():
            if line.startswith(("PASS", "FAIL", "OPEN", "        ")):
                print(line)
        # the timer warns of every query in the constraints that finds nothing
        unmatched = [line.strip() for line in (result.stdout + result.stderr).splitlines()
                     if "WARNING STA" in line and "not found" in line]
        report(f"{name}: constraints that match nothing", unmatched)
        if result.returncode != 0:
            failed.append(f"{name} timing")
    print("check_routed: " + ("FAIL " + ", ".join(failed) if failed else "PASS"))
    sys.exit(1 if failed else 0)


main()
