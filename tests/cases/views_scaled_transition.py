#!/usr/bin/env python3
# Timing model with one output transition table scaled

import re
import sys

source, target, port, table, factor = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4], float(sys.argv[5])
kind = sys.argv[6] if len(sys.argv) > 6 else "clock-to-output"
if kind not in ("clock-to-output", "combinational"):
    sys.exit(f"views_scaled_transition: unknown arc kind {kind}")
timing_type = r"(rising|falling)_edge" if kind == "clock-to-output" else r"combinational"
lines = open(source).read().split("\n")

# Scale the table in the first arc of the kind at the port, the late copy of
# a clock-to-output arc
output = []
pin = None
arc = 0
scaled = 0
i = 0
while i < len(lines):
    line = lines[i]
    header = re.match(r'\s*pin\("([^"]+)"\) \{$', line)
    if header:
        pin = header.group(1)
        arc = 0
    if pin == port and re.match(rf"\s*timing_type : {timing_type};$", line):
        arc += 1
    if pin == port and arc == 1 and not scaled and re.match(rf"\s*{table}\(\w+\) \{{$", line):
        output.append(line)
        i += 1
        while not re.match(r"\s*values\(", lines[i]):
            output.append(lines[i])
            i += 1
        statement = lines[i]
        while not statement.rstrip().endswith(");"):
            i += 1
            statement += "\n" + lines[i]
        indent = re.match(r"(\s*)", statement).group(1)
        rows = re.findall(r'"([^"]*)"', statement)
        quoted = ['"' + ",".join(f"{float(value) * factor:.5f}" for value in row.split(",")) + '"' for row in rows]
        output.append(indent + "values(" + (", \\\n" + indent + "       ").join(quoted) + ");")
        scaled += 1
        i += 1
        continue
    output.append(line)
    i += 1
if scaled != 1:
    sys.exit(f"views_scaled_transition: no {table} in a {kind} arc of {port} in {source}")
open(target, "w").write("\n".join(output))
print(f"views_scaled_transition: the {table} of {port}'s first {kind} arc scaled by {factor} in {target}")
