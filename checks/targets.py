#!/usr/bin/env python3
# =============================================================================
# targets.py : table of the targets that sign-off does not measure
# =============================================================================

import argparse
import json
import sys
from pathlib import Path

UTILIZATION_TARGET  = 0.62
UTILIZATION_MARGIN  = 0.01
CHANNEL_LIMIT_UM    = 12.0
SLVT_LIMIT          = 0.32
READ_LATENCY        = 8
IR_LIMIT_PERCENT    = {"cfe_top": 2.5, "cfe_part": 0.5}

# Routed netlists of the release flow and of an ECO stage
FINAL_NETLISTS      = ("8_final.v", "9_eco.v")

# Side-by-side partitions with a plain channel between them. The pairs
# across the spine and across the hub column are not plain channels.
PLAIN_CHANNELS = (("u_part0", "u_part2"), ("u_part2", "u_part4"),
                  ("u_part1", "u_part3"), ("u_part3", "u_part5"),
                  ("u_part6", "u_part7"))
SPINE_PAIRS = (("u_part1", "u_part0"), ("u_part3", "u_part2"), ("u_part5", "u_part4"))


def read_values(path):
    values = {}
    if not path.exists():
        return values
    for line in path.read_text().splitlines():
        key, _, value = line.partition(" ")
        values[key] = value
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--part-floorplan", type=Path, required=True)
    parser.add_argument("--part", type=Path, required=True)
    parser.add_argument("--top", type=Path, required=True)
    parser.add_argument("--latency", type=Path, required=True)
    parser.add_argument("--signoff", type=Path, required=True)
    parser.add_argument("--signoff-suffix", default="", help="suffix of the runs' folders, such as _eco1")
    parser.add_argument("--part-run", default=None,
                        help="the partition's run folder under --signoff, such as cfe_part_eco4 "
                             "(default: cfe_part and --signoff-suffix)")
    parser.add_argument("--table", type=Path, required=True)
    options = parser.parse_args()

    floorplan = read_values(options.part_floorplan)
    part = read_values(options.part)
    top = read_values(options.top)
    latency = read_values(options.latency)
    rows = []

    def row(target, limit, measured, verdict, source):
        rows.append((target, limit, measured, verdict, source))

    # Utilization
    if "utilization" in floorplan:
        value = float(floorplan["utilization"])
        verdict = "pass" if abs(value - UTILIZATION_TARGET) <= UTILIZATION_MARGIN else "FAIL"
        row("partition utilization", f"{UTILIZATION_TARGET:.0%} at RTL freeze", f"{value:.1%}", verdict,
            floorplan["stage"])
    else:
        row("partition utilization", f"{UTILIZATION_TARGET:.0%} at RTL freeze", "-", "NOT MEASURED", "no floorplan")
    if "utilization" in part:
        row("partition utilization", "for information", f"{float(part['utilization']):.1%}", "-", part["stage"])

    # Channels
    boxes = {key[4:]: [float(word) for word in value.split()] for key, value in top.items()
             if key.startswith("box_")}
    if len(boxes) == 8:
        widths = []
        for left, right in PLAIN_CHANNELS:
            a, b = boxes[left], boxes[right]
            if a[0] > b[0]:
                a, b = b, a
            overlap = min(a[3], b[3]) - max(a[1], b[1])
            widths.append(b[0] - a[2] if overlap > 0 else float("inf"))
        widest = max(widths)
        verdict = "pass" if 0 <= min(widths) and widest <= CHANNEL_LIMIT_UM else "FAIL"
        row("plain channel width", f"at most {CHANNEL_LIMIT_UM:g} um",
            f"{min(widths):.2f} to {widest:.2f} um", verdict, top["stage"])
        spine = [boxes[upper][1] - boxes[lower][3] for lower, upper in SPINE_PAIRS]
        row("spine height", "for information", f"{min(spine):.2f} to {max(spine):.2f} um", "-", top["stage"])
    else:
        row("plain channel width", f"at most {CHANNEL_LIMIT_UM:g} um", "-", "NOT MEASURED",
            f"{len(boxes)} partitions found")

    # Threshold voltage mix
    for name, values in (("cfe_part", part), ("cfe_top", top)):
        if "cells" in values:
            share = int(values["slvt_cells"]) / int(values["cells"])
            verdict = "pass" if share <= SLVT_LIMIT else "FAIL"
            row(f"SLVT share, {name}", f"at most {SLVT_LIMIT:.0%}",
                f"{share:.1%} of {int(values['cells']):,}", verdict, values["stage"])
        else:
            row(f"SLVT share, {name}", f"at most {SLVT_LIMIT:.0%}", "-", "NOT MEASURED", "no layout")

    # Clock at the port registers
    for name, values in (("cfe_part", part), ("cfe_top", top)):
        if "port_latency_max" in values:
            low = float(values["port_latency_min"])
            high = float(values["port_latency_max"])
            mean = float(values["port_latency_mean"])
            row(f"port register skew, {name}", "measured", f"{high - low:.1f} ps over "
                f"{values['port_registers']} registers", "-", values["stage"] + ", SS")
            row(f"port register insertion, {name}", "measured",
                f"{low:.1f} to {high:.1f} ps, mean {mean:.1f}", "-", values["stage"] + ", SS")
        else:
            row(f"port register clock, {name}", "measured", "-", "NOT MEASURED", "no routed layout")

    # Read latency
    routed = all(Path(latency.get(level, "")).name in FINAL_NETLISTS for level in ("partition", "top"))
    if latency.get("verdict") in ("PASS", "FAIL"):
        low, high = int(latency["latency_min"]), int(latency["latency_max"])
        verdict = "pass" if latency["verdict"] == "PASS" and low == high == READ_LATENCY else "FAIL"
        if not routed:
            verdict = "NOT MEASURED"
        stages = "/".join(Path(latency.get(level, "none")).stem for level in ("top", "partition"))
        row("read latency", f"{READ_LATENCY} cycles on all 16 ports",
            f"{low} to {high} cycles on {latency['ports']} ports", verdict, f"bench on {stages}")
    else:
        row("read latency", f"{READ_LATENCY} cycles on all 16 ports", "-", "NOT MEASURED", "no gate-latency run")

    # Rate adapter
    if "adapter_slack" in part:
        slack = float(part["adapter_slack"])
        row("rate adapter decision", "one cycle (slack at least 0)", f"{slack:.1f} ps",
            "pass" if slack >= 0 else "FAIL", part["stage"] + ", SS")
    else:
        row("rate adapter decision", "one cycle (slack at least 0)", "-", "NOT MEASURED", "no routed partition")

    # IR drop
    for name, limit in IR_LIMIT_PERCENT.items():
        run = name + options.signoff_suffix
        if name == "cfe_part" and options.part_run:
            run = options.part_run
        report = options.signoff / run / "report.json"
        ir = None
        if report.exists():
            ir = json.loads(report.read_text()).get("checks", {}).get("ir")
        if ir and ir.get("status") in ("pass", "fail"):
            drops = []
            for item in ir.get("items", []):
                rail = item["name"].split("/")[-1]
                drops.append(f"{rail} {item['text'].split(' (')[0]}")
            row(f"static IR drop, {name}", f"{limit}% per rail (estimate)", ", ".join(drops) or "-",
                "pass" if ir["status"] == "pass" else "FAIL", "sign-off report")
        else:
            row(f"static IR drop, {name}", f"{limit}% per rail (estimate)", "-", "NOT MEASURED",
                "no sign-off IR report")

    header = ("Target", "Limit", "Measured", "Verdict", "Source")
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip() for line in rows]
    lines.append(rule)
    options.table.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    failed = [line[0] for line in rows if line[3] == "FAIL"]
    missing = [line[0] for line in rows if line[3] == "NOT MEASURED"]
    if failed or missing:
        print(f"FAIL: {len(failed)} targets missed, {len(missing)} not measured")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
