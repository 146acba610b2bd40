#!/usr/bin/env python3
import json
import sys
from pathlib import Path

metrics_path = Path(sys.argv[1])
pending_path = Path(sys.argv[2]) if len(sys.argv) > 2 else Path("signoff/pending")

# rows of the project's own checks carry a key without a colon
pending = set()
if pending_path.exists():
    for line in pending_path.read_text().splitlines():
        words = line.split()
        if words and not words[0].startswith("#"):
            pending.add(words[0])

if not metrics_path.exists():
    print(f"FAIL  no placement metrics at {metrics_path}")
    sys.exit(1)

metrics = json.loads(metrics_path.read_text())
# hold is repaired after the clock tree, so with ideal clocks here it is only shown, and the
# routed check holds it to zero
names = {
    "setup": "detailedplace__timing__setup__ws",
}
failed = []
for kind, name in names.items():
    if name not in metrics:
        print(f"FAIL  {kind}: {name} missing from {metrics_path}")
        failed.append(kind)
        continue
    slack = float(metrics[name])
    key = f"placed_{kind}_slack"
    if slack >= 0:
        print(f"PASS  {kind}: worst slack {slack:.1f} ps")
    elif key in pending:
        print(f"OPEN  {kind}: worst slack {slack:.1f} ps, listed as {key} in {pending_path}")
    else:
        print(f"FAIL  {kind}: worst slack {slack:.1f} ps, not listed in {pending_path}")
        failed.append(kind)

hold = metrics.get("detailedplace__timing__hold__ws")
if hold is not None:
    print(f"note  hold worst slack {float(hold):.1f} ps with ideal clocks, before hold repair")

tns = metrics.get("detailedplace__timing__setup__tns")
if tns is not None:
    print(f"note  setup total negative slack {float(tns):.0f} ps")

sys.exit(1 if failed else 0)
