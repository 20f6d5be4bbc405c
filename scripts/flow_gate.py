#!/usr/bin/env python3
# ============================================================================
# flow_gate.py : router violations and final slack of one level or stage
# ============================================================================
import argparse
import filecmp
import math
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("level", help="cfe_part, cfe_top or an ECO stage's folder, such as cfe_part_1500_eco4")
parser.add_argument("--reports", help="report folder, default build/LEVEL/reports; a stage's DEF lies beside it")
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

# ECO stages by level and number: slack reports, the stage table and the
# stage of its final rows, and when the stage routes. The tops' final timing
# comes from the release's timing script under ECO 1's top rules.
top_final = ["8_final_ss_wns.rpt", "8_final_ff_wns.rpt"]
eco_stages = {
    ("cfe_part", 1): (["9_eco_wns.rpt"], None,                          "always"),
    ("cfe_part", 2): (["9_eco_wns.rpt"], None,                          "always"),
    ("cfe_part", 3): (["9_eco_wns.rpt"], ("9_eco_timing.rpt", "routed"), "always"),
    ("cfe_part", 4): (["9_eco_wns.rpt"], ("9_eco_timing.rpt", "routed"), "always"),
    ("cfe_top", 1):  (top_final,         ("9_eco_repair.rpt", "after"),  "repair"),
    ("cfe_top", 2):  (top_final,         ("9_eco_repair.rpt", "after"),  "repair"),
    ("cfe_top", 3):  (top_final,         ("9_eco_timing.rpt", "routed"), "always"),
    ("cfe_top", 4):  (top_final,         ("9_eco_repair.rpt", "views"),  "never"),
    ("cfe_top", 5):  (top_final,         ("9_eco_timing.rpt", "routed"), "always"),
}

# Rows that a final stage must hold. Shift mode has no setup row, since the
# stage times it at the functional period.
every_mode = {("func", "SS", "setup"), ("func", "SS", "hold"), ("func", "FF", "setup"),
              ("func", "FF", "hold"), ("shift", "SS", "hold"), ("shift", "FF", "hold")}
func_only = {row for row in every_mode if row[0] == "func"}

stage = re.fullmatch(r"(cfe_part|cfe_top)(_1500)?_eco(\d+)", arguments.level)
if stage:
    eco = eco_stages.get((stage.group(1), int(stage.group(3))))
    if eco is None:
        sys.exit(f"unknown ECO stage {arguments.level}")
    route_names = ["9_eco_drc.rpt"]
    slack_names, table, routes = eco
elif arguments.level in route_reports:
    route_names = route_reports[arguments.level]
    slack_names, table, routes = slack_reports[arguments.level], None, "always"
else:
    sys.exit(f"unknown level {arguments.level}")


# A slack in ps. The timer gives INF or about 1e30 where no path is
# constrained, which must not pass as met.
def slack(path, text):
    try:
        value = float(text)
    except ValueError:
        sys.exit(f"{path}: slack {text} is not a number")
    if not math.isfinite(value) or abs(value) >= 1e29:
        sys.exit(f"{path}: slack {text}, no constrained path")
    return value


# Stage table
# Rows of "stage mode corner check slack", or ECO 1's "corner check before
# after", which times the functional mode only. The record lines above the
# table and its decision lines are kept as fields.
fields = {}
if table:
    table_name, final = table
    path = reports / table_name
    if not path.exists():
        sys.exit(f"missing {path}")
    layout = None
    rows = []
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if layout is None:
            if words in (["stage", "mode", "corner", "check", "slack"], ["corner", "check", "before", "after"]):
                layout = words
            else:
                fields[words[0]] = line.split(None, 1)[1] if len(words) > 1 else ""
        elif words[0] == "decision":
            fields["decision"] = line.split(None, 1)[1] if len(words) > 1 else ""
        elif layout[0] == "stage" and len(words) == 5 and words[1] in ("func", "shift") \
                and words[2] in ("SS", "FF") and words[3] in ("setup", "hold"):
            rows.append((words[0], words[1], words[2], words[3], slack(path, words[4])))
        elif layout[0] == "corner" and len(words) == 4 and words[0] in ("ss", "ff") \
                and words[1] in ("setup", "hold"):
            for label, text in (("before", words[2]), ("after", words[3])):
                rows.append((label, "func", words[0].upper(), words[1], slack(path, text)))
        else:
            sys.exit(f"{path}: line not understood: {line}")
    if layout is None:
        sys.exit(f"{path}: no slack table")
    if not rows:
        sys.exit(f"{path}: slack table without rows")
    if rows[-1][0] != final:
        sys.exit(f"{path}: table ends with stage {rows[-1][0]}, not {final}")
    final_rows = [row[1:4] for row in rows if row[0] == final]
    expected = every_mode if layout[0] == "stage" else func_only
    if len(final_rows) != len(set(final_rows)):
        sys.exit(f"{path}: stage {final} has a row twice")
    if not expected <= set(final_rows):
        missing = ", ".join(" ".join(row) for row in sorted(expected - set(final_rows)))
        sys.exit(f"{path}: stage {final} has no row for {missing}")
    for label, mode, corner, check, value in rows:
        if label != final:
            continue
        print(f"{arguments.level}: {table_name} {final} {mode} {corner} {check} {value:.1f} ps")
        if value < 0:
            problems.append(("slack", f"{final} {mode} {corner} {check} {value:.1f} ps in {table_name}"))

# Does the stage route
if routes == "repair":
    decision = fields.get("decision", "")
    if decision.startswith("no repair"):
        routes = "never"
    elif decision.startswith("repair"):
        routes = "always"
    else:
        sys.exit(f"{reports / table[0]}: decision not understood: {decision or 'none'}")

# Router violations
# A stage that routes nothing must hand on the DEF of its base as it is, so
# the two files are compared instead.
if routes == "always":
    drc_file = next((reports / name for name in route_names if (reports / name).exists()), None)
    if drc_file is None:
        sys.exit(f"no routing report in {reports}")
    violations = 0
    for line in drc_file.read_text().splitlines():
        text = line.strip()
        if text.startswith("violation type:"):
            violations += 1
        elif violations and text.startswith(("srcs:", "bbox =")):
            continue
        elif text:
            sys.exit(f"{drc_file}: line not understood: {line}")
    print(f"{arguments.level}: {violations} router violations ({drc_file.name})")
    if violations:
        problems.append(("drc", f"{violations} router violations"))
else:
    if "base" not in fields:
        sys.exit(f"{reports / table[0]}: no base line")
    base_def = pathlib.Path(fields["base"]).with_suffix(".def")
    stage_def = reports.parent / "9_eco.def"
    for path in (base_def, stage_def):
        if not path.exists():
            sys.exit(f"missing {path}")
    if not filecmp.cmp(base_def, stage_def, shallow=False):
        sys.exit(f"{arguments.level}: the stage routes nothing, yet {stage_def} differs from {base_def}")
    print(f"{arguments.level}: the stage routes nothing, and {stage_def} is the same as {base_def}")

# Final slack, setup and hold
for name in slack_names:
    path = reports / name
    if not path.exists():
        sys.exit(f"missing {path}")
    found = {}
    for line in path.read_text().splitlines():
        text = line.strip()
        match = re.fullmatch(r"worst slack (max|min)\s+(\S+)", text)
        if match and match.group(1) in found:
            sys.exit(f"{path}: worst slack {match.group(1)} twice")
        elif match:
            found[match.group(1)] = slack(path, match.group(2))
        elif text and not re.fullmatch(r"tns (max|min)\s+\S+", text) and not text.startswith("[INFO "):
            sys.exit(f"{path}: line not understood: {line}")
    if set(found) != {"max", "min"}:
        sys.exit(f"{path}: no setup and hold slack lines")
    print(f"{arguments.level}: {name} setup {found['max']:.2f} ps, hold {found['min']:.2f} ps")
    for kind, label in (("max", "setup"), ("min", "hold")):
        if found[kind] < 0:
            problems.append(("slack", f"{label} {found[kind]:.2f} ps in {name}"))

# Misses listed as pending pass, under keys such as flow_gate_cfe_top_drc
# and flow_gate_cfe_part_eco4_slack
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
