# =============================================================================
# rerouted.py : nets whose wires differ between two DEFs
# =============================================================================
# Usage: rerouted.py START_DEF FINAL_DEF
#
# A net counts when its wires and vias differ from the start, or when it is
# new or gone. Power and ground nets are left out.

import re
import sys


def wires(path):
    text = open(path).read()
    section = re.search(r'^NETS \d+ ;(.*?)^END NETS', text, re.M | re.S)
    if not section:
        sys.exit(f'rerouted: no NETS section in {path}')
    nets = {}
    for entry in section.group(1).split(';'):
        entry = entry.strip()
        if not entry.startswith('-'):
            continue
        name = entry[1:].split(None, 1)[0]
        routing = re.search(r'\+ (ROUTED|FIXED|COVER|NOSHIELD)\b.*', entry, re.S)
        nets[name] = ' '.join(routing.group(0).split()) if routing else ''
    if not nets:
        sys.exit(f'rerouted: no net read from {path}')
    return nets


start = wires(sys.argv[1])
final = wires(sys.argv[2])
changed = sorted(name for name in final if name in start and final[name] != start[name])
added = sorted(name for name in final if name not in start)
removed = sorted(name for name in start if name not in final)

print(f'nets_rerouted {len(changed) + len(added) + len(removed)}')
print(f'changed       {len(changed)}')
print(f'added         {len(added)}')
print(f'removed       {len(removed)}')
for name in added:
    print(f'added   {name}')
for name in removed:
    print(f'removed {name}')
for name in changed:
    print(f'changed {name}')
