#!/usr/bin/env python3
import re
import sys
from pathlib import Path

VIEWS = ["orford.gds", "orford.lef", "orford.v", "orford_ss.lib", "orford_ff.lib",
         "orford_ss.spef", "orford_ff.spef", "orford_func.sdc", "orford_shift.sdc"]

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def def_pins(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = tuple(int(v) for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
    section = text[text.index("\nPINS "):text.index("\nEND PINS")]
    pins = {}
    for entry in section.split("\n    - ")[1:]:
        name = entry.split()[0]
        layer = None
        shapes = set()
        for line in entry.splitlines():
            match = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                layer = match.group(1)
                shapes.add((layer,) + tuple(int(v) for v in match.groups()[1:]))
            placed = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if placed:
                x, y, orient = int(placed.group(1)), int(placed.group(2)), placed.group(3)
        if orient != "N":
            fail(f"def pin {name} has orientation {orient}, which this check does not turn")
        pins[name] = {(layer, x0 + x, y0 + y, x1 + x, y1 + y) for layer, x0, y0, x1, y1 in shapes}
    return units, die, pins


def lef_macro(path, units):
    text = Path(path).read_text()
    size = re.search(r"SIZE (\S+) BY (\S+) ;", text)
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)\n  END \1$", text, re.S | re.M):
        shapes = set()
        layer = None
        for line in match.group(2).splitlines():
            layer_match = re.match(r"\s*LAYER (\S+) ;", line)
            if layer_match:
                layer = layer_match.group(1)
            rect = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if rect:
                shapes.add((layer,) + tuple(round(float(v) * units) for v in rect.groups()))
        pins[match.group(1)] = shapes
    return (round(float(size.group(1)) * units), round(float(size.group(2)) * units)), pins


def liberty_groups(text):
    """Yields (kind, name, body) for every pin group, with the body's own text."""
    for match in re.finditer(r'\bpin\("([^"]+)"\) \{', text):
        depth = 1
        position = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        yield match.group(1), text[match.end():position - 1]


def timing_groups(body):
    for match in re.finditer(r"timing\(\) \{", body):
        depth = 1
        position = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(body, position)
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        yield body[match.end():position - 1]


def first_value(group, table):
    match = re.search(table + r"\([^)]*\) \{\s*values\(\"([-\d.]+)", group)
    return float(match.group(1)) if match else None


def liberty_model(path):
    text = Path(path).read_text()
    pins = {}
    for name, body in liberty_groups(text):
        direction = re.search(r"direction : (\w+);", body).group(1)
        arcs = []
        for group in timing_groups(body):
            kind = re.search(r"timing_type : (\w+);", group).group(1)
            related = re.search(r'related_pin : "([^"]+)";', group)
            related = related.group(1) if related else None
            late = "sdf_cond" not in group
            delay = None
            if kind == "rising_edge":
                rise = first_value(group, "cell_rise")
                fall = first_value(group, "cell_fall")
                delay = max(v for v in (rise, fall) if v is not None)
            arcs.append((kind, related, late, delay))
        pins[name] = (direction, arcs)
    return pins


if len(sys.argv) != 3:
    sys.exit("usage: check_handoff.py VIEW_DIR ROUTED_DEF")
view_dir = Path(sys.argv[1])
routed_def = sys.argv[2]

# files
for view in VIEWS:
    path = view_dir / view
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{view} is missing or empty")
    else:
        print(f"{view:18} {path.stat().st_size:>12,} bytes")
if failures:
    sys.exit(1)

# abstract against the routed def
units, die, def_shapes = def_pins(routed_def)
size, lef_shapes = lef_macro(view_dir / "orford.lef", units)
if size != (die[2] - die[0], die[3] - die[1]):
    fail(f"lef size {size} is not the die {die}")
if set(lef_shapes) != set(def_shapes):
    fail(f"lef and def pins differ: only in lef {sorted(set(lef_shapes) - set(def_shapes))[:5]}, "
         f"only in def {sorted(set(def_shapes) - set(lef_shapes))[:5]}")
mismatched = [name for name in lef_shapes if name in def_shapes and lef_shapes[name] != def_shapes[name]]
if mismatched:
    fail(f"{len(mismatched)} pins have other shapes in the lef than in the def, such as {mismatched[:3]}")
print(f"lef: {len(lef_shapes)} pins, {sum(len(s) for s in lef_shapes.values())} shapes, "
      f"{len(mismatched)} unlike the def; size {size[0] / units} x {size[1] / units} um")
signal_pins = {name for name in def_shapes if name not in ("VDD", "VSS")}

# netlist ports
netlist = (view_dir / "orford.v").read_text()
header = re.search(r"module orford\s*\((.*?)\);", netlist, re.S)
if not header:
    fail("orford.v has no module orford")
else:
    ports = set()
    for declaration in re.finditer(r"^\s*(input|output)\s+(\[(\d+):(\d+)\])?\s*([^;]+);", netlist, re.M):
        for name in declaration.group(5).split(","):
            name = name.strip()
            if declaration.group(2):
                high, low = int(declaration.group(3)), int(declaration.group(4))
                ports.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                ports.add(name)
    if ports != signal_pins:
        fail(f"netlist ports differ from the def: {sorted(ports ^ signal_pins)[:5]}")
    print(f"netlist: {len(ports)} ports")

# timing models
models = {}
for corner in ("ss", "ff"):
    model = liberty_model(view_dir / f"orford_{corner}.lib")
    models[corner] = model
    if set(model) != signal_pins:
        fail(f"{corner} model pins differ from the def: {sorted(set(model) ^ signal_pins)[:5]}")
    counts = {}
    for direction, arcs in model.values():
        for kind, related, late, delay in arcs:
            counts[kind] = counts.get(kind, 0) + 1
    checked = [name for name, (direction, arcs) in model.items()
               if direction == "input" and {"setup_rising", "hold_rising"} <= {a[0] for a in arcs}]
    driven = [name for name, (direction, arcs) in model.items()
              if direction == "output" and any(a[0] == "rising_edge" for a in arcs)]
    print(f"{corner} model: {len(checked)} inputs with setup and hold, {len(driven)} outputs with "
          f"clock-to-output arcs; arcs by type {dict(sorted(counts.items()))}")
    unchecked = [name for name, (direction, arcs) in model.items()
                 if direction == "input" and not arcs]
    print(f"{corner} model: inputs with no arc {sorted(unchecked)}")
    if not checked or not driven:
        fail(f"{corner} model has no setup and hold checks or no clock-to-output arcs")

# clock-to-output, late arcs at the smallest slew and load
slower = []
worst = {}
for name, (direction, arcs) in models["ss"].items():
    ss_delays = {a[1]: a[3] for a in arcs if a[0] == "rising_edge" and a[2]}
    ff_delays = {a[1]: a[3] for a in models["ff"][name][1] if a[0] == "rising_edge" and a[2]}
    if set(ss_delays) != set(ff_delays):
        fail(f"{name} has clock-to-output arcs from {sorted(ss_delays)} at ss and {sorted(ff_delays)} at ff")
    for clock in ss_delays.keys() & ff_delays.keys():
        if not ff_delays[clock] < ss_delays[clock]:
            slower.append(name)
        for corner, delay in (("ss", ss_delays[clock]), ("ff", ff_delays[clock])):
            key = (corner, clock)
            if key not in worst or delay > worst[key][0]:
                worst[key] = (delay, name)
if slower:
    fail(f"{len(slower)} outputs are not faster at ff than at ss, such as {slower[:3]}")
for (corner, clock), (delay, name) in sorted(worst.items()):
    print(f"longest clock-to-output at {corner} from {clock}: {delay:.1f} ps ({name})")

# parasitics
nets = {}
for corner in ("ss", "ff"):
    with open(view_dir / f"orford_{corner}.spef") as spef:
        head = spef.read(4096)
        if '*DESIGN "orford"' not in head:
            fail(f"orford_{corner}.spef does not describe orford")
        spef.seek(0)
        nets[corner] = sum(1 for line in spef if line.startswith("*D_NET"))
    print(f"{corner} spef: {nets[corner]} nets")
if nets["ss"] != nets["ff"] or nets["ss"] == 0:
    fail(f"the spef files hold {nets['ss']} and {nets['ff']} nets")

# constraints by mode
for mode, periods in (("func", {"clk": 847.0, "axi_clk": 1250.0}), ("shift", {"clk": 10000.0, "axi_clk": 10000.0})):
    text = (view_dir / f"orford_{mode}.sdc").read_text()
    found = {m.group(1): float(m.group(2)) for m in re.finditer(
        r"create_clock -name (\S+) -period (\S+)", text)}
    if found != periods:
        fail(f"{mode} constraints have clocks {found}, not {periods}")
    delays = len(re.findall(r"^set_(?:input|output)_delay", text, re.M))
    print(f"{mode} sdc: clocks {found}, {delays} port delays")

# layout
try:
    import klayout.db
except ImportError:
    fail("klayout's python module is missing, so the gds was not read")
else:
    layout = klayout.db.Layout()
    layout.read(str(view_dir / "orford.gds"))
    top = layout.top_cells()
    box = top[0].dbbox() if len(top) == 1 else None
    if len(top) != 1 or top[0].name != "orford":
        fail(f"gds top cells are {[cell.name for cell in top]}")
    else:
        print(f"gds: top cell orford, {layout.cells()} cells, bounding box {box}")
        if (round(box.width() * units), round(box.height() * units)) != size:
            fail(f"gds box {box} is not the lef size {size}")

print("handoff check: " + ("FAIL" if failures else "PASS") + f", {view_dir}")
sys.exit(1 if failures else 0)
