#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path


# ports from the top's ANSI header
def top_ports(files, top):
    for name in files:
        if Path(name).stem != top:
            continue
        text = Path(name).read_text()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        header = re.search(r"\bmodule\s+" + top + r"\b\s*(?:import\s[^;]*;\s*)*"
                           r"(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?\((.*?)\)\s*;", text, flags=re.S)
        if header is None:
            break
        ports = []
        direction = None
        width = ""
        for item in header.group(1).split(","):
            match = re.match(r"\s*(input|output|inout)?\s*(wire|logic|reg)?\s*(signed)?\s*(\[[^\]]*\])?\s*(\w+)\s*$", item)
            if match is None:
                sys.exit(f"loop-trace: can't read the port declaration '{item.strip()}' of {top}")
            if match.group(1):
                direction = match.group(1)
                width = match.group(4) or ""
            elif match.group(4):
                width = match.group(4)
            ports.append((direction, width, match.group(5)))
        return ports
    sys.exit(f"loop-trace: no module {top} in a file of its name")


# a probe bound into the top prints every output at each edge of each clock, so the bench
# itself is left as it is
def write_probe(path, top, ports, clocks):
    outputs = [(width, name) for direction, width, name in ports if direction == "output"]
    lines = ["module loop_trace_probe ("]
    declarations = [" ".join(filter(None, ["  input logic", width, name])) for direction, width, name in ports]
    lines.append(",\n".join(declarations))
    lines.append(");")
    lines.append("  integer trace_file;")
    lines.append("  string trace_name;")
    lines.append("  initial begin")
    lines.append('    if (!$value$plusargs("loop_trace=%s", trace_name)) trace_name = "trace.txt";')
    lines.append("    trace_file = $fopen(trace_name, \"w\");")
    lines.append("  end")
    fields = " ".join("%h" for _ in outputs)
    values = ", ".join(f"$sampled({name})" for _, name in outputs)
    for clock in clocks:
        lines.append(f"  always @(posedge {clock}) begin")
        lines.append(f'    $fwrite(trace_file, "%0t {clock} {fields}\\n", $time, {values});')
        lines.append("  end")
    lines.append("  final $fclose(trace_file);")
    lines.append("endmodule")
    lines.append(f"bind {top} loop_trace_probe u_loop_trace_probe (.*);")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--record-dir", default="rtl/record")
    parser.add_argument("--work", default="build/loop/trace")
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--build", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    bench = design["bench"]
    files = design["files"]
    record_dir = Path(args.record_dir)
    substituted = [name for name in files if (record_dir / Path(name).name).exists()]
    if not substituted:
        sys.exit(f"loop-trace: no file of {record_dir} has a namesake among the design's files")

    clocks = [clock["port"] for clock in design["clocks"]]
    period_ns = design["clocks"][0]["period_ns"]
    ports = top_ports(files, design["top"])
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    probe = work / "loop_trace_probe.sv"
    write_probe(probe, design["top"], ports, clocks)

    # simulation models stand in for their namesakes, or for kit cells and macros that the design instantiates
    models = {Path(name).name: name for name in args.models}
    with_models = [models.pop(Path(name).name, name) for name in files] + list(models.values())
    variants = {
        "rtl": with_models,
        "record": [str(record_dir / Path(name).name) if name in substituted else name for name in with_models],
    }

    # modules that only the record has (restructuring folded them into another module)
    design_names = {Path(name).name for name in files}
    variants["record"] += [str(path) for path in sorted(record_dir.glob("*.sv")) if path.name not in design_names]
    options = []
    for folder in design.get("inc", []) + bench.get("inc", []):
        options.append(f"+incdir+{folder}")
    for define in (design.get("defines") or []) + (bench.get("defines") or []):
        options.append(f"+define+{define}")

    traces = {}
    for variant, sources in variants.items():
        folder = work / variant
        folder.mkdir(exist_ok=True)
        file_list = folder / "files.f"
        file_list.write_text("\n".join(options + sources + bench["files"] + [str(probe)]) + "\n")
        fields = {"dir": str(folder), "files": str(file_list), "top": bench["top"],
                  "timescale": bench.get("timescale") or "1ns/1ps"}
        command = args.build.format(**fields)
        if command.strip():
            with open(folder / "build.log", "w") as log:
                if subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
                    sys.exit(f"loop-trace: build of {variant} failed, see {folder / 'build.log'}")
        for index, plusargs in enumerate(bench["plusargs"]):
            trace = folder / f"run{index}.trace"
            if trace.exists():
                trace.unlink()
            command = args.run.format(**fields) + f" {plusargs} +period_ns={period_ns} +loop_trace={trace}"
            log_path = folder / f"run{index}.log"
            with open(log_path, "w") as log:
                try:
                    result = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT,
                                            timeout=args.timeout)
                except subprocess.TimeoutExpired:
                    sys.exit(f"loop-trace: run '{plusargs}' of {variant} took over {args.timeout} s")
            if not trace.exists() or trace.stat().st_size == 0:
                sys.exit(f"loop-trace: run '{plusargs}' of {variant} left no trace, see {log_path}")
            verdicts = [line for line in log_path.read_text(errors="replace").splitlines() if "BENCH" in line]
            outcome = f"exit {result.returncode}, {verdicts[-1].strip() if verdicts else 'no bench verdict'}"
            traces[(variant, index)] = (trace, outcome)

    # the two runs must also end alike, so a bench that stops early on one side fails
    failed = 0
    for index, plusargs in enumerate(bench["plusargs"]):
        rtl_trace, rtl_outcome = traces[("rtl", index)]
        record_trace, record_outcome = traces[("record", index)]
        rtl_lines = rtl_trace.read_text().splitlines()
        record_lines = record_trace.read_text().splitlines()
        differences = [number for number, (a, b) in enumerate(zip(rtl_lines, record_lines)) if a != b]
        if len(rtl_lines) != len(record_lines):
            differences.append(min(len(rtl_lines), len(record_lines)))
        if differences or rtl_outcome != record_outcome:
            failed += 1
            print(f"DIFFER '{plusargs}': {len(differences)} of {len(rtl_lines)} lines")
            if differences:
                first = differences[0]
                print(f"  first at line {first + 1}")
                if first < len(rtl_lines):
                    print(f"  rtl    {rtl_lines[first][:160]}")
                if first < len(record_lines):
                    print(f"  record {record_lines[first][:160]}")
            print(f"  rtl    {rtl_outcome}")
            print(f"  record {record_outcome}")
        else:
            print(f"SAME   '{plusargs}': {len(rtl_lines)} lines, {rtl_outcome}")
            rtl_trace.unlink()
            record_trace.unlink()
    print(f"loop-trace: {', '.join(sorted(Path(name).stem for name in substituted))} of record; "
          f"{len(bench['plusargs']) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
