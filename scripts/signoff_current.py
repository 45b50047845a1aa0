#!/usr/bin/env python3
"""Exit 0 only if a sign-off run read the file as it is now, by the checksum in its report."""
import hashlib
import json
import pathlib
import sys

if len(sys.argv) != 3:
    sys.exit("usage: signoff_current.py REPORT.json FILE")
report, path = pathlib.Path(sys.argv[1]), sys.argv[2]
if not report.exists():
    sys.exit(f"signoff_current: no sign-off report {report}")
inputs = json.loads(report.read_text()).get("inputs", {})
if path not in inputs:
    sys.exit(f"signoff_current: {report} did not read {path}")
digest = hashlib.sha256(pathlib.Path(path).read_bytes()).hexdigest()
if digest != inputs[path]:
    sys.exit(f"signoff_current: {path} changed after the sign-off run of {report}")
print(f"signoff_current: {path} is the file that {report} read")
