#!/usr/bin/env python3
import json
import re
import sys

# The sign-off runs measure each level at the peak workload, and static drop is linear in current,
# so the sum is scaled to 1.25 times the peak before it is held to the specification's 3%.
LIMIT_PCT = 3.0
WORKLOAD_SCALE = 1.25

slice_report = sys.argv[1] if len(sys.argv) > 1 else "build/signoff/wb_slice/report.json"
top_report = sys.argv[2] if len(sys.argv) > 2 else "build/signoff/kunzite_wb/report.json"

# The slice's VDD pins are on VDD_SW in the cluster, and VSS is shared.
RAILS = {
    "VDD": [("kunzite_wb", "VDD")],
    "VDD_SW": [("kunzite_wb", "VDD_SW"), ("wb_slice", "VDD")],
    "VSS": [("kunzite_wb", "VSS"), ("wb_slice", "VSS")],
}
DROP = re.compile(r"^([0-9]+(?:\.[0-9]+)?) % \(at most [0-9.]+\), ([0-9]+(?:\.[0-9]+)?) mV")


def read_drops(path, design):
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        raise ValueError(f"{design} report {path} can't be read ({error})")
    if report.get("name") != design:
        raise ValueError(f"{path} is the report of {report.get('name')}, not of {design}")
    ir = report.get("checks", {}).get("ir")
    if ir is None or "ir" in report.get("not_run", []):
        raise ValueError(f"{design} report {path} has no ir check")
    if ir.get("status") not in ("pass", "fail", "open"):
        raise ValueError(f"{design} ir check ended {ir.get('status')}")
    drops = {}
    for item in ir.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = DROP.match(item.get("text", ""))
        if not match:
            raise ValueError(f"{design} {name} can't be read from '{item.get('text')}'")
        if float(match.group(1)) == 0:
            raise ValueError(f"{design} {name} is zero, so the net carried no current")
        drops[name[5:]] = (float(match.group(1)), float(match.group(2)))
    return drops


problems = []
drops = {}
for design, path in (("wb_slice", slice_report), ("kunzite_wb", top_report)):
    try:
        drops[design] = read_drops(path, design)
    except ValueError as error:
        problems.append(str(error))
        continue
    for net, (percent, millivolts) in sorted(drops[design].items()):
        print(f"{design} {net}: {percent:.3f} % ({millivolts:.2f} mV) at the peak")

for rail, parts in RAILS.items():
    for design, net in parts:
        if design in drops and net not in drops[design]:
            problems.append(f"{design} report has no drop/{net} figure, which the {rail} sum needs")
if problems:
    for problem in problems:
        print(f"ir sum: FAIL, {problem}")
    sys.exit(1)

# SUMS
failed = False
for rail, parts in RAILS.items():
    peak = sum(drops[design][net][0] for design, net in parts)
    scaled = peak * WORKLOAD_SCALE
    verdict = "PASS" if scaled <= LIMIT_PCT else "FAIL"
    failed |= verdict == "FAIL"
    terms = " + ".join(f"{design} {net} {drops[design][net][0]:.3f} %" for design, net in parts)
    print(f"ir sum: {verdict}, {rail} {scaled:.3f} % at {WORKLOAD_SCALE} times the peak ({terms}), limit {LIMIT_PCT} %")
sys.exit(1 if failed else 0)
