#!/usr/bin/env python3
# =============================================================================
# budget_table.py : partition port budgets per instance
# =============================================================================

import argparse
import fnmatch
import os
import subprocess
import sys
import textwrap
import tomllib
from pathlib import Path

PARTS = 8
CORNERS = ("ss", "ff")
MODES = ("func", "shift")

# group: label, direction
GROUPS = {
    "client":   ("client inputs", "input"),
    "cfg":      ("configuration inputs", "input"),
    "req":      ("read requests", "input"),
    "rst":      ("reset", "input"),
    "sts":      ("status outputs", "output"),
    "blk":      ("block outputs", "output"),
    "stat":     ("fill and protocol outputs", "output"),
    "scan_in":  ("scan inputs", "input"),
    "scan_out": ("scan outputs", "output"),
}

HEADER = ["part", "group", "direction", "ports", "mean_arrival_ps",
          "setup_ps", "hold_ps", "top_share_ps", "endpoints"]

STAGES = {
    "final": "the routed netlists of both levels with their extracted parasitics",
    "place": "the placed netlists of both levels with parasitics estimated from "
             "the placement and ideal clocks",
}


class TableError(Exception):
    pass


def number(text, path, line_number):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        raise TableError(f"{path}:{line_number}: '{text}' is not a number")


def read_boundary(path):
    if not path.is_file():
        raise TableError(f"missing {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise TableError(f"{path}:1: header is not {' '.join(HEADER)}")

    rows = {}
    for line_number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            raise TableError(f"{path}:{line_number}: {len(fields)} fields, not {len(HEADER)}")
        part, group, direction, ports, mean, setup, hold, share, endpoints = fields
        if not part.isdigit() or int(part) >= PARTS:
            raise TableError(f"{path}:{line_number}: unknown instance '{part}'")
        if group not in GROUPS:
            raise TableError(f"{path}:{line_number}: unknown group '{group}'")
        if direction != GROUPS[group][1]:
            raise TableError(f"{path}:{line_number}: {group} is an {GROUPS[group][1]} group, not {direction}")
        if not endpoints.isdigit():
            raise TableError(f"{path}:{line_number}: '{endpoints}' is not a count of endpoints")
        key = (int(part), group)
        if key in rows:
            raise TableError(f"{path}:{line_number}: u_part{part} {group} is given twice")
        row = {
            "ports": ports.split(","),
            "mean": number(mean, path, line_number),
            "setup": number(setup, path, line_number),
            "hold": number(hold, path, line_number),
            "share": number(share, path, line_number),
            "endpoints": int(endpoints),
        }
        if row["mean"] is None or not all(row["ports"]):
            raise TableError(f"{path}:{line_number}: no mean arrival or no ports")
        if (row["setup"] is None) != (row["endpoints"] == 0) or (row["setup"] is None) != (row["share"] is None):
            raise TableError(f"{path}:{line_number}: slack, share and endpoints disagree")
        rows[key] = row

    missing = [f"u_part{part} {group}" for part in range(PARTS) for group in GROUPS
               if (part, group) not in rows]
    if missing:
        raise TableError(f"{path}: no row for {', '.join(missing)}")
    return rows


def read_budgets(path):
    if not path.is_file():
        raise TableError(f"missing {path}")
    try:
        config = tomllib.loads(path.read_text())
    except tomllib.TOMLDecodeError as error:
        raise TableError(f"{path}: {error}")
    entries = config.get("timing", {}).get("port", [])
    if not entries:
        raise TableError(f"{path}: no [[timing.port]] budgets")
    for entry in entries:
        for key in ("name", "modes", "input_ns", "output_ns"):
            if key not in entry:
                raise TableError(f"{path}: a [[timing.port]] entry has no {key}")
        for key in ("input_ns", "output_ns"):
            if len(entry[key]) != 2:
                raise TableError(f"{path}: {entry['name']} {key} is not [min, max]")
    return entries


def group_budget(entries, ports, direction, mode, path):
    """(min, max) in ps that every port of the group gets in this mode"""
    key = "input_ns" if direction == "input" else "output_ns"
    found = set()
    for port in ports:
        matches = [entry for entry in entries
                   if mode in entry["modes"] and fnmatch.fnmatchcase(port, entry["name"])]
        if not matches:
            raise TableError(f"{path}: no {mode} budget for port {port}")
        low, high = matches[-1][key]
        found.add((round(low * 1000, 1), round(high * 1000, 1)))
    if len(found) != 1:
        raise TableError(f"{path}: the ports {', '.join(ports)} have different {mode} budgets")
    return found.pop()


def run_name():
    def git(*args):
        return subprocess.run(["git", *args], capture_output=True, text=True, check=True).stdout.strip()
    commit = git("rev-parse", "--short=12", "HEAD")
    changed = git("status", "--porcelain", "--untracked-files=no", "--", "rtl", "constraints", "flow", "checks")
    return f"``{commit}``" + (" with local changes" if changed else "")


def port_list(ports):
    prefix = os.path.commonprefix(ports)
    if len(ports) > 2 and prefix.endswith("_"):
        return f"``{prefix}*``"
    return ", ".join(f"``{port}``" for port in ports)


def paragraph(text):
    return textwrap.wrap(" ".join(text.split()), 80) + [""]


def ps(value):
    return "no path" if value is None else f"{value:.1f}"


def whole(value):
    return f"{value:g}"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description="partition port budgets per instance")
    parser.add_argument("--results", required=True, type=Path, help="flat timing results folder")
    parser.add_argument("--config", required=True, type=Path, help="sign-off configuration of the partition")
    parser.add_argument("--stage", required=True, choices=sorted(STAGES))
    parser.add_argument("--rst", required=True, type=Path)
    parser.add_argument("--layout", help="name of the layout, given with the source of the figures")
    args = parser.parse_args()

    # Inputs
    try:
        results = {(corner, mode): read_boundary(args.results / f"{corner}_{mode}_boundary.tsv")
                   for corner in CORNERS for mode in MODES}
        entries = read_budgets(args.config)
        budgets = {}
        for group, (label, direction) in GROUPS.items():
            ports = sorted({port for rows in results.values() for part in range(PARTS)
                            for port in rows[(part, group)]["ports"]})
            for mode in MODES:
                budgets[(group, mode)] = group_budget(entries, ports, direction, mode, args.config)
    except TableError as error:
        print(f"budget table: {error}", file=sys.stderr)
        return 1

    # Instance tables
    header = ["Group", "Mode", "Budget (ps)", "Hold allowance (ps)", "Setup SS (ps)",
              "Hold SS (ps)", "Hold FF (ps)", "Top share (ps)", "Of budget"]
    sections = []
    over = []
    for part in range(PARTS):
        rows = []
        for group, (label, direction) in GROUPS.items():
            for mode in MODES:
                low, high = budgets[(group, mode)]
                slow = results[("ss", mode)][(part, group)]
                fast = results[("ff", mode)][(part, group)]
                share = slow["share"]
                used = "" if share is None else f"{100 * share / high:.0f} %"
                if share is not None and share > high:
                    over.append((list(GROUPS).index(group), part,
                                 f"{label} of u_part{part} in {mode} mode ({share:.1f} ps against {whole(high)} ps)"))
                rows.append([label, mode, whole(high), whole(low), ps(slow["setup"]),
                             ps(slow["hold"]), ps(fast["hold"]), ps(share), used])
        sections.append((part, rows))

    # Document
    try:
        run = run_name()
    except (OSError, subprocess.CalledProcessError) as error:
        print(f"budget table: the commit cannot be read ({error})", file=sys.stderr)
        return 1
    lines = ["======================", "Partition port budgets", "======================", ""]
    layout = f" ({args.layout})" if args.layout else ""
    lines += paragraph(f"""
        The eight placements of ``cfe_part`` in ``cfe_top`` (``u_part0`` to ``u_part7``)
        share one set of port budgets, and every port is registered on both sides of
        the boundary. This document gives, for each placement, what flat timing of both
        levels measures across every port group, from {STAGES[args.stage]}{layout} at commit
        {run}.""")
    lines += paragraph("""
        It is generated by ``checks/budget_table.py`` from the boundary results of
        ``make flat-timing`` and the partition's sign-off configuration, and every run
        replaces it.""")
    lines += ["1. Budgets and measures", "=======================", ""]
    lines += paragraph("""
        The budgets of the port groups are given below. The first figure is the
        external delay given to the top's side of the boundary and the second the hold
        allowance, which is the minimum external delay.""")
    budget_rows = []
    for group, (label, direction) in GROUPS.items():
        ports = sorted({port for part in range(PARTS) for port in results[("ss", "func")][(part, group)]["ports"]})
        func_low, func_high = budgets[(group, "func")]
        shift_low, shift_high = budgets[(group, "shift")]
        budget_rows.append([label, direction, port_list(ports),
                            f"{whole(func_high)} / {whole(func_low)}", f"{whole(shift_high)} / {whole(shift_low)}"])
    lines += table(["Group", "Direction", "Ports", "func (ps)", "shift (ps)"], budget_rows)
    lines.append("")
    lines += paragraph("""
        Slacks are the worst over every path through the group's pins, setup at SS and
        hold at SS and FF, under the top's constraints of the mode. The top's share is
        the external delay that would give the partition the same timing as the flat
        design. For an input it is the latest arrival at the first cell inside the
        partition, and for an output the period less the required time at the last
        cell inside the partition and less the setup uncertainty, both counted from the
        mean clock arrival at the placement's own registers at SS. The boundary net is
        therefore counted on the top's side.""")
    if over:
        lines += paragraph("""
            The top's share is over the budget for the following groups (the scan inputs
            in ``func`` mode are covered in section 3):""")
        lines += [f"* {item}" for order, part, item in sorted(over)]
    else:
        lines += ["The top's share is within the budget for every group."]
    lines += [
        "",
        "2. Placements",
        "=============",
        "",
    ]
    for part, rows in sections:
        title = f"2.{part + 1} u_part{part}"
        lines += [title, "-" * len(title), "",
                  f"The boundary of ``u_part{part}`` measures as follows.", ""]
        lines += table(header, rows)
        lines.append("")
    lines += ["3. Scan ports", "=============", ""]
    lines += paragraph("""
        ``scan_en`` and ``scan_mode`` are held constant in both modes and carry no timed
        path. In ``func`` mode ``scan_mode`` holds every ``scan_out`` at 0, so the scan
        outputs have no path there.""")
    lines += paragraph("""
        The scan inputs are still timed in ``func`` mode, into the scan data pin of the
        first register of each chain, from the top's ``scan_in`` ports and their tester
        share of the period, which is why their share can exceed the functional budget.
        The chains never shift in ``func`` mode, so these paths carry no data. In
        ``shift`` mode the partition chains run straight to the top's scan ports, and
        the share includes the tester's part of the shift period.""")
    args.rst.parent.mkdir(parents=True, exist_ok=True)
    args.rst.write_text("\n".join(lines).rstrip() + "\n")
    print(f"wrote {args.rst}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
