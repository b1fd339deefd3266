#!/usr/bin/env python3
# Sets the slack check of a sign-off report to the status "waived"
import json
import sys
from pathlib import Path

good, bad = sys.argv[1:3]
report = json.loads(Path(good).read_text())
if "slack" not in report.get("checks", {}):
    sys.exit(f"no slack check in {good}")
report["checks"]["slack"]["status"] = "waived"
Path(bad).write_text(json.dumps(report, indent=1))
print("slack set to waived")
