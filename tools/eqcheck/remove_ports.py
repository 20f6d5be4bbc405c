#!/usr/bin/env python3
# =============================================================================
# remove_ports.py : turn output ports of a netlist's top into wires
# =============================================================================
"""Usage: remove_ports.py TOP PORT... < netlist.v > netlist_without_ports.v"""

import re
import sys


def main():
    top, ports = sys.argv[1], set(sys.argv[2:])
    text = sys.stdin.read()

    header = re.search(r"\bmodule\s+\\?" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"remove_ports: no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    if len(kept) + len(ports) != len(names):
        sys.exit(f"remove_ports: {sorted(ports)} not all among the ports of {top}")
    text = text[: header.start(1)] + ", ".join(kept) + text[header.end(1):]

    body_end = text.index("endmodule", header.end())
    body = text[header.end(): body_end]
    for port in ports:
        body, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;",
                              lambda match: f"wire{match.group(1) or ''} {port};", body)
        if count != 1:
            sys.exit(f"remove_ports: no output declaration of {port}")
    sys.stdout.write(text[: header.end()] + body + text[body_end:])


if __name__ == "__main__":
    main()
