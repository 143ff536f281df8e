#!/usr/bin/env python3
# Name two inferred clock gates of a netlist whose enables differ

import re
import sys

text = open(sys.argv[1]).read()
gates = re.findall(r"sg13g2_slgcp_1\s+\\?(\S*clockgate\S*)\s*\((.*?)\);", text, re.S)
seen = {}
for name, pins in gates:
    enable = re.search(r"\.GATE\(([^()]*)\)", pins)
    if not enable:
        sys.exit(f"gates: FAIL: {name} has no GATE pin")
    net = enable.group(1).strip()
    for other, other_net in seen.items():
        if other_net != net:
            print(other, name)
            sys.exit(0)
    seen[name] = net
sys.exit(f"gates: FAIL: {len(gates)} inferred clock gates in {sys.argv[1]}, none with another enable")
