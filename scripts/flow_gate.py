#!/usr/bin/env python3
# ============================================================================
# flow_gate.py : router violations and final slack of one level
# ============================================================================
import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("level")
parser.add_argument("--reports", help="report folder, default build/LEVEL/reports")
parser.add_argument("--pending", default="signoff/pending")
arguments = parser.parse_args()

reports = pathlib.Path(arguments.reports or f"build/{arguments.level}/reports")
problems = []

# Reports of the last routed stage and of the final timing
route_reports = {
    "cfe_part": ["7_hold_drc.rpt", "7_route_drc.rpt"],
    "cfe_top":  ["7_hold_drc.rpt", "7_route_drc.rpt"],
}
slack_reports = {
    "cfe_part": ["8_final_wns.rpt"],
    "cfe_top":  ["8_final_ss_wns.rpt", "8_final_ff_wns.rpt"],
}
if arguments.level not in route_reports:
    sys.exit(f"unknown level {arguments.level}")

# Router violations
drc_file = next((reports / name for name in route_reports[arguments.level]
                 if (reports / name).exists()), None)
if drc_file is None:
    sys.exit(f"no routing report in {reports}")
violations = sum(1 for line in drc_file.read_text().splitlines()
                 if line.startswith("violation type:"))
print(f"{arguments.level}: {violations} router violations ({drc_file.name})")
if violations:
    problems.append(("drc", f"{violations} router violations"))

# Final slack, setup and hold
for name in slack_reports[arguments.level]:
    path = reports / name
    if not path.exists():
        sys.exit(f"missing {path}")
    found = {}
    for line in path.read_text().splitlines():
        match = re.match(r"worst slack (max|min)\s+(\S+)", line)
        if match:
            found[match.group(1)] = float(match.group(2))
    if set(found) != {"max", "min"}:
        sys.exit(f"{path}: no setup and hold slack lines")
    print(f"{arguments.level}: {name} setup {found['max']:.2f} ps, hold {found['min']:.2f} ps")
    for kind, label in (("max", "setup"), ("min", "hold")):
        if found[kind] < 0:
            problems.append(("slack", f"{label} {found[kind]:.2f} ps in {name}"))

# Misses listed as pending pass, under keys such as flow_gate_cfe_top_drc
listed = set()
pending = pathlib.Path(arguments.pending)
if pending.exists():
    for line in pending.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            listed.add(line.split()[0])

failed = False
for kind, text in problems:
    key = f"flow_gate_{arguments.level}_{kind}"
    if key in listed:
        print(f"pending {key}: {text}")
    else:
        print(f"FAIL {key}: {text}")
        failed = True
sys.exit(1 if failed else 0)
