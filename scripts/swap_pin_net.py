#!/usr/bin/env python3
# Swap the nets on two pins of a Verilog netlist

import re
import sys

source, target, first_cell, first_pin, second_cell, second_pin = sys.argv[1:7]
text = open(source).read()


# Find an instance's connection of one pin
def locate(cell, pin):
    start = re.search(r"\s\\?" + re.escape(cell) + r"\s+\(", text)
    if not start:
        sys.exit(f"swap: FAIL: no instance {cell} in {source}")
    end = text.index(";", start.end())
    found = re.compile(r"\." + re.escape(pin) + r"\(([^()]*)\)").search(text, start.end(), end)
    if not found:
        sys.exit(f"swap: FAIL: {cell} has no pin {pin}")
    return found.span(1), found.group(1)


# Swap the two nets, the later span first so that the earlier keeps its place
(first_span, first_net), (second_span, second_net) = locate(first_cell, first_pin), locate(second_cell, second_pin)
if first_net == second_net:
    sys.exit(f"swap: FAIL: {first_cell}/{first_pin} and {second_cell}/{second_pin} share the net {first_net}")
for span, net in sorted([(first_span, second_net), (second_span, first_net)], reverse=True):
    text = text[:span[0]] + net + text[span[1]:]
open(target, "w").write(text)
print(f"swap: {first_cell}/{first_pin} now on {second_net}, {second_cell}/{second_pin} on {first_net}")
