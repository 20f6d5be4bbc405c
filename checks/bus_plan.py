#!/usr/bin/env python3
# =============================================================================
# bus_plan.py : flat timing verdict and bus plan table
# =============================================================================

import argparse
import csv
import re
import subprocess
import sys
import textwrap
from pathlib import Path

CORNERS = ("ss", "ff")

# bus: width, direction, stations per partition, planned layer
BUSES = {
    "client": (66, "client landing to the partition", 2, "M6"),
    "cfg":    (50, "register block to the partition", 2, "M6"),
    "sts":    (12, "partition to the register block", 2, "M6"),
    "req":    (2,  "request landing to the partition", 1, "M7"),
    "blk":    (68, "partition to the block landing", 1, "M7"),
    "stat":   (20, "partition to the fill landing and register block", 1, "M7"),
    "rst":    (1,  "reset stages to the partition", 2, "M6"),
}

SOURCE_NAMES = {
    "client": "client landing",
    "cfg": "register block",
    "req": "request landing",
    "rst": "reset stage",
    "sts": "register block",
    "blk": "block landing",
    "stat": "fill landing, registers",
}


def read_summary(path):
    values = {}
    for line in path.read_text().splitlines():
        key, value = line.split()
        values[key] = value
    for key in ("setup_wns", "setup_tns", "hold_wns", "hold_tns"):
        values[key] = float(values[key])
    return values


def read_hops(path):
    with path.open() as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise SystemExit(f"{path}: no hops")
    return {(row["bus"], int(row["part"]), int(row["hop"])): row for row in rows}


# Top-level pins of each timed path, in path order
def read_hop_points(path):
    points = {}
    with path.open() as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["bus", "part", "hop", "path", "pin", "net"]:
            raise SystemExit(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise SystemExit(f"{path}:{number}: cannot parse {line.strip()!r}")
            bus, part, hop, index, pin, net = fields
            paths = points.setdefault((bus, int(part), int(hop)), {})
            paths.setdefault(int(index), []).append((pin.replace("\\", ""), net.replace("\\", "")))
    return points


def pin_key(pin):
    instance, _, name = pin.rpartition("/")
    return (instance, name) if instance else ("PIN", name)


# Connections and routed layers of every net in the DEF's NETS section
def read_def_nets(def_path):
    connections = {}
    layers = {}
    in_nets = False
    name = None
    in_connections = False
    with open(def_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not in_nets:
                in_nets = words[0] == "NETS"
                continue
            if words[0] == "END" and words[1:2] == ["NETS"]:
                break
            if words[0] == "-":
                name = words[1].replace("\\", "")
                connections[name] = []
                layers[name] = set()
                in_connections = True
                words = words[2:]
            if in_connections:
                for index, word in enumerate(words):
                    if word.startswith("+") or word == ";":
                        in_connections = False
                        break
                    if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                        connections[name].append((words[index + 1].replace("\\", ""),
                                                  words[index + 2].replace("\\", "")))
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                    layers[name].add(words[index + 1])
                via = re.fullmatch(r"VIA(\d)(\d)", word)
                if via:
                    layers[name].add("M" + via.group(2))
    if not in_nets or not connections:
        raise SystemExit(f"{def_path}: no NETS section")
    net_of_pin = {}
    for net, pins in connections.items():
        for pin in pins:
            net_of_pin[pin] = net
    return connections, layers, net_of_pin


# DEF nets of one hop, traced pin by pin along each of its paths. A path
# must stay on one net from a driver to its load and on one cell from an
# input to its output, so a dropped point or a renamed net is caught.
def trace_hop(key, paths, from_name, to_name, connections, net_of_pin):
    bus, part, hop = key
    label = f"{bus} p{part} hop {hop}"
    partition = f"u_part{part}"
    nets = set()
    problems = []
    for index, points in sorted(paths.items()):
        path_nets = []
        for pin, net in points:
            found = net_of_pin.get(pin_key(pin))
            if found is None:
                problems.append(f"{label} path {index}: pin {pin} is on no DEF net")
            elif found != net:
                problems.append(f"{label} path {index}: pin {pin} is on DEF net {found}, timed as {net}")
            path_nets.append(found)
        if len(path_nets) != len(points) or None in path_nets:
            continue
        for (pin, _), (next_pin, _), net, next_net in zip(points, points[1:], path_nets, path_nets[1:]):
            if net != next_net and pin_key(pin)[0] != pin_key(next_pin)[0]:
                problems.append(f"{label} path {index}: no wire or cell joins {pin} and {next_pin}")
        ends = {"first": (from_name, path_nets[0]), "last": (to_name, path_nets[-1])}
        for end, (name, net) in ends.items():
            if name == "part" and not any(instance == partition for instance, _ in connections[net]):
                problems.append(f"{label} path {index}: {end} net {net} does not reach {partition}")
        nets.update(path_nets)
    return nets, problems


def layer_key(layer):
    match = re.match(r"M(\d+)", layer)
    return int(match.group(1)) if match else 99


def run_name():
    def git(*args):
        return subprocess.run(["git", *args], capture_output=True, text=True, check=True).stdout.strip()
    commit = git("rev-parse", "--short=12", "HEAD")
    changed = git("status", "--porcelain", "--untracked-files=no", "--", "rtl", "constraints", "flow", "checks")
    return commit + ("+local changes" if changed else "")


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def station_label(name, bus):
    if name == "source" or name == "sink":
        return SOURCE_NAMES[bus]
    if name == "part":
        return "partition"
    return "``" + name + "``"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", type=Path, required=True)
    parser.add_argument("--def", dest="def_path", type=Path, required=True)
    parser.add_argument("--stage", choices=("final", "place"), required=True)
    parser.add_argument("--min-slack", type=float, default=0.0)
    parser.add_argument("--rst", type=Path)
    parser.add_argument("--layout", help="name of the layout, given in the run table")
    options = parser.parse_args()

    summary = {corner: read_summary(options.results / f"{corner}_summary.txt") for corner in CORNERS}
    hops = {corner: read_hops(options.results / f"{corner}_hops.tsv") for corner in CORNERS}
    hop_points = read_hop_points(options.results / "ss_nets.tsv")
    connections, net_layers, net_of_pin = read_def_nets(options.def_path)

    hop_nets = {}
    problems = []
    for key, row in hops["ss"].items():
        if key not in hop_points:
            problems.append(f"{key[0]} p{key[1]} hop {key[2]}: no path pins in ss_nets.tsv")
            continue
        hop_nets[key], found = trace_hop(key, hop_points[key], row["from"], row["to"], connections, net_of_pin)
        problems += found
    for key in set(hop_points) - set(hops["ss"]):
        problems.append(f"{key[0]} p{key[1]} hop {key[2]}: path pins of a hop that was not timed")
    if problems:
        for problem in problems[:40]:
            print(problem, file=sys.stderr)
        raise SystemExit(f"bus_plan.py: hop wiring not traced in {options.def_path} "
                         f"({len(problems)} faults), no table written")

    feedthrough = {}
    for line in (options.results / "ss_feedthrough.txt").read_text().splitlines():
        part, count = line.split()
        feedthrough[part] = int(count)
    if len(feedthrough) != 8:
        raise SystemExit("feedthrough report incomplete")

    failures = []
    limit = options.min_slack
    if summary["ss"]["setup_wns"] < limit:
        failures.append(f"setup WNS at SS {summary['ss']['setup_wns']:.1f} ps")
    for corner in CORNERS:
        if summary[corner]["hold_wns"] < limit:
            failures.append(f"hold WNS at {corner.upper()} {summary[corner]['hold_wns']:.1f} ps")
    for part, count in feedthrough.items():
        if count:
            failures.append(f"{part}: {count} paths from an input pin to an output pin")

    expected = {(bus, part, hop) for bus, (_, _, stations, _) in BUSES.items()
                for part in range(8) for hop in range(stations + 1)}
    for corner in CORNERS:
        missing = expected - set(hops[corner])
        if missing:
            failures.append(f"{corner}: {len(missing)} hops not timed")

    stage_label = "routed, extracted" if options.stage == "final" else "placed, estimated parasitics, ideal clocks"
    print(f"flat timing ({stage_label}), limit {limit:.1f} ps")
    for corner in CORNERS:
        values = summary[corner]
        print(f"  {corner.upper()}  setup WNS {values['setup_wns']:8.1f}  TNS {values['setup_tns']:10.1f}"
              f"  hold WNS {values['hold_wns']:8.1f}  TNS {values['hold_tns']:10.1f}")

    bus_rows = []
    sections = []
    for bus, (width, direction, stations, planned) in BUSES.items():
        rows = []
        bus_layers = set()
        routed_any = False
        for part in range(8):
            for hop in range(stations + 1):
                key = (bus, part, hop)
                if key not in hops["ss"] or key not in hops["ff"]:
                    continue
                slow = hops["ss"][key]
                fast = hops["ff"][key]
                setup = float(slow["setup_ps"])
                hold_slow = float(slow["hold_ps"])
                hold_fast = float(fast["hold_ps"])
                if setup < limit:
                    failures.append(f"{bus} p{part} hop {hop}: setup {setup:.1f} ps")
                if min(hold_slow, hold_fast) < limit:
                    failures.append(f"{bus} p{part} hop {hop}: hold {min(hold_slow, hold_fast):.1f} ps")
                layers = set()
                for net in sorted(hop_nets[key]):
                    if net_layers[net]:
                        routed_any = True
                        layers |= net_layers[net]
                    elif options.stage == "final":
                        failures.append(f"{bus} p{part} hop {hop}: net {net} has no wires")
                bus_layers |= layers
                layer_text = " ".join(sorted(layers, key=layer_key)) if layers else "not routed"
                rows.append((f"u_part{part}", hop,
                             station_label(slow["from"], bus), station_label(slow["to"], bus),
                             layer_text, f"{setup:.1f}", f"{hold_slow:.1f}", f"{hold_fast:.1f}"))
        upper = sorted((layer for layer in bus_layers if layer_key(layer) >= 6), key=layer_key)
        used = " ".join(upper) if routed_any and upper else ("not routed" if not routed_any else "none above M5")
        bus_rows.append((bus, width, stations, stations + 1, planned, used, "none"))
        sections.append((bus, direction, stations, rows))

    if options.rst:
        write_rst(options, stage_label, summary, bus_rows, sections)
        print(f"wrote {options.rst}")

    if failures:
        print(f"FAIL: {len(failures)} findings")
        for failure in failures[:40]:
            print("  " + failure)
        return 1
    print("PASS")
    return 0


def write_rst(options, stage_label, summary, bus_rows, sections):
    lines = [
        ".. " + "=" * 75,
        ".. bus_plan.rst : spine stations, layers and per-hop slack",
        ".. " + "=" * 75,
        "",
        ".. Generated by checks/bus_plan.py from ``make flat-timing``. Edit the",
        ".. generator, not this file.",
        "",
        "=========================",
        "idabel-cfe spine bus plan",
        "=========================",
        "",
        "Every bus between the top level and a partition passes the same number of",
        "spine stations for all eight partitions. Its hops run from the register",
        "that drives the bus, through each station, to the boundary register of the",
        "partition or of the top. The slack figures come from flat timing of both",
        "levels, with each partition linked as its own netlist and its own",
        "parasitics read at its instance. Setup is taken at SS and hold at SS and",
        "FF, with the derates and uncertainty of sign-off.",
        "",
        "1. Run",
        "======",
        "",
        "This document is generated by ``checks/bus_plan.py`` from the results of",
        "``make flat-timing``, and every run replaces its tables. The figures were",
        "produced by the run listed in the table below.",
        "",
    ]
    run_rows = [
        ("commit", run_name()),
        ("data", stage_label),
        *([("layout", options.layout)] if options.layout else []),
        ("setup WNS at SS", f"{summary['ss']['setup_wns']:.1f} ps"),
        ("setup TNS at SS", f"{summary['ss']['setup_tns']:.1f} ps"),
        ("hold WNS at SS", f"{summary['ss']['hold_wns']:.1f} ps"),
        ("hold WNS at FF", f"{summary['ff']['hold_wns']:.1f} ps"),
        ("hold TNS at FF", f"{summary['ff']['hold_tns']:.1f} ps"),
    ]
    lines += table(("Item", "Value"), run_rows)
    if options.stage != "final":
        lines += [
            "",
            "These figures come from placed netlists, with wires estimated from the",
            "placement and ideal clocks. They are planning figures until the run on",
            "the routed netlists and extracted parasitics replaces them.",
        ]
    lines += [
        "",
        "2. Buses",
        "========",
        "",
        "The buses are listed in the table below with the stations of one",
        "partition and the metal layers above M5 that their routed wires use.",
        "The layers of a hop are read from the DEF of the top for every net along",
        "its timed paths, which includes the nets that repair buffers split off.",
        "No bus has a feedthrough in a partition, because every partition port",
        "ends at a register. Flat timing finds no path from an input pin of any",
        "partition to one of its outputs.",
        "",
    ]
    lines += table(("Bus", "Width", "Stations", "Hops", "Planned", "Routed", "Feedthroughs"), bus_rows)
    for number, (bus, direction, stations, rows) in enumerate(sections, start=3):
        title = f"{number}. {bus} bus"
        lines += [
            "",
            title,
            "=" * len(title),
            "",
            *textwrap.wrap(f"The {bus} bus runs from the {direction} through {stations} "
                           f"station{'s' if stations > 1 else ''} per partition. The worst "
                           "slack of each hop is listed in the table below, in ps.", 76),
            "",
        ]
        lines += table(("Partition", "Hop", "From", "To", "Layers", "Setup SS", "Hold SS", "Hold FF"), rows)
    options.rst.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
