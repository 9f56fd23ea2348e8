#!/usr/bin/env python3
# Timing model without the clock-to-output arcs of one output

import re
import sys

source, target, port = sys.argv[1], sys.argv[2], sys.argv[3]
lines = open(source).read().split("\n")

# Drop every timing group of the port whose type is a clock edge
output = []
pin = None
dropped = 0
i = 0
while i < len(lines):
    line = lines[i]
    header = re.match(r'\s*pin\("([^"]+)"\) \{$', line)
    if header:
        pin = header.group(1)
    if pin == port and re.match(r"\s*timing\(\) \{$", line):
        group = [line]
        depth = line.count("{") - line.count("}")
        while depth:
            i += 1
            group.append(lines[i])
            depth += lines[i].count("{") - lines[i].count("}")
        i += 1
        if any(re.match(r"\s*timing_type : (rising|falling)_edge;$", each) for each in group):
            dropped += 1
        else:
            output.extend(group)
        continue
    output.append(line)
    i += 1
if dropped == 0:
    sys.exit(f"views_missing_arc: {port} has no clock-to-output arc in {source}")
open(target, "w").write("\n".join(output))
print(f"views_missing_arc: {dropped} clock-to-output arcs of {port} dropped in {target}")
