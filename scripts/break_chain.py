#!/usr/bin/env python3
"""Scan chain breaker for the negative test of the shift simulation."""

import re
import sys

netlist, chain_list, output = sys.argv[1:4]
chain = sys.argv[4] if len(sys.argv) > 4 else "7"
position = sys.argv[5] if len(sys.argv) > 5 else "100"

# Find the flop at that place in the chain list
flop = None
with open(chain_list) as lines:
    for line in lines:
        fields = line.split()
        if len(fields) >= 4 and fields[0] == chain and fields[1] == position and fields[2] == "flop":
            flop = fields[3]
if flop is None:
    sys.exit(f"break_chain: chain {chain} has no flop at position {position}")

# Tie its scan input low
with open(netlist) as source:
    text = source.read()
declaration = re.search(rf"^\s*\w+\s+\\?{re.escape(flop)}\s+\(", text, re.MULTILINE)
if declaration is None:
    sys.exit(f"break_chain: {flop} is not in {netlist}")
start = declaration.start()
end = text.index(");", start)
instance, count = re.subn(r"\.SI\([^()]*\)", ".SI(1'b0)", text[start:end])
if count != 1:
    sys.exit(f"break_chain: {flop} has {count} SI connections")
with open(output, "w") as target:
    target.write(text[:start] + instance + text[end:])
print(f"break_chain: tied SI of {flop} (chain {chain}, position {position}) low in {output}")
