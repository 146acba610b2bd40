#!/usr/bin/env python3
import re
import sys

source, port, target = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()

# the top module comes last in a flat netlist
modules = list(re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);", text, re.S))
if not modules:
    sys.exit(f"drop_port: no module header in {source}")
header = modules[-1]
names = [name.strip() for name in header.group(2).split(",")]
if port not in names:
    sys.exit(f"drop_port: {port} is not a port of {header.group(1)}")
names.remove(port)
new_header = f"module {header.group(1)} ({', '.join(names)});"
text = text[:header.start()] + new_header + text[header.end():]

# the port's net stays as a wire, so that its drivers keep a load name
declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
text, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2)}{port};", text)
if count != 1:
    sys.exit(f"drop_port: {count} output declarations of {port}, expected 1")
open(target, "w").write(text)
