import re
import sys


def slacks(path):
    found = {}
    for line in open(path):
        match = re.match(r"reset bound: (\S+) slack (-?[0-9.]+)$", line.strip())
        if match:
            found[match.group(1)] = float(match.group(2))
    return found


functional = slacks(sys.argv[1])
flow = slacks(sys.argv[2])
failed = False
for port in ("rst_n", "hresetn"):
    if port not in functional or port not in flow:
        print(f"reset bound: no slack of {port} in both logs")
        failed = True
        continue
    verdict = "PASS" if flow[port] <= functional[port] + 0.5 else "FAIL"
    failed |= verdict == "FAIL"
    print(f"reset bound: {port} functional slack {functional[port]:.1f}, flow slack {flow[port]:.1f} ps: {verdict}")
sys.exit(1 if failed else 0)
