#!/usr/bin/env python3
# =============================================================================
# latency_check.py : read latency of every port from a bench log
# =============================================================================

import argparse
import re
import sys

PORTS = 16
PORT_LINE = re.compile(r"^port\s+(\d+)\s.*\blatency (\d+)\.\.(\d+)\s*$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--expect", type=int, required=True)
    parser.add_argument("--summary", help="write the measured figures to this file")
    parser.add_argument("log")
    options = parser.parse_args()

    latency = {}
    passed = False
    for line in open(options.log):
        match = PORT_LINE.match(line.strip())
        if match:
            latency[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
        if line.strip() == "BENCH PASS":
            passed = True

    failures = []
    if not passed:
        failures.append("the bench did not pass")
    for port in range(PORTS):
        if port not in latency:
            failures.append(f"port {port}: no latency reported")
        elif latency[port] != (options.expect, options.expect):
            low, high = latency[port]
            failures.append(f"port {port}: latency {low} to {high}, expected {options.expect}")

    values = [value for pair in latency.values() for value in pair]
    low = min(values) if values else -1
    high = max(values) if values else -1
    print(f"read latency over {len(latency)} ports: {low} to {high} cycles")
    if options.summary:
        with open(options.summary, "w") as handle:
            handle.write(f"ports {len(latency)}\nlatency_min {low}\nlatency_max {high}\n"
                         f"verdict {'FAIL' if failures else 'PASS'}\n")
    for failure in failures:
        print("FAIL: " + failure)
    if failures:
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
