#!/usr/bin/env python3
# Timing model without its transition axes

import re
import sys

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().split("\n")
# Hold every transition table at its first row and column, so that the copy
# agrees with the block at the lowest transition only
output = []
template = None
flattened = 0
i = 0
while i < len(lines):
    line = lines[i]
    header = re.match(r"\s*\w+\((\w+)\) \{$", line)
    if header:
        template = header.group(1)
    values = re.match(r"(\s*)values\(", line)
    if values and template in ("constraint_transitions", "clock_to_output"):
        # gather the whole values statement
        statement = line
        while not statement.rstrip().endswith(");"):
            i += 1
            statement += "\n" + lines[i]
        rows = [row.split(",") for row in re.findall(r'"([^"]*)"', statement)]
        if template == "constraint_transitions":
            rows = [[rows[0][0]] * len(row) for row in rows]
        else:
            rows = [rows[0] for row in rows]
        indent = values.group(1)
        quoted = ['"' + ",".join(row) + '"' for row in rows]
        output.append(indent + "values(" + (", \\\n" + indent + "       ").join(quoted) + ");")
        flattened += 1
        i += 1
        continue
    output.append(line)
    i += 1
if flattened == 0:
    sys.exit(f"views_flat_transition: no transition table in {source}")
open(target, "w").write("\n".join(output))
print(f"views_flat_transition: {flattened} tables held at their lowest transition in {target}")
