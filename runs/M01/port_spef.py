#!/usr/bin/env python3
# Copy of a SPEF with the nets of its output ports alone, for the probe of
# run M01 (probe_load_reduction.tcl)

import sys

source, target = sys.argv[1], sys.argv[2]
outputs = set()
names = {}
section = "header"
keep = True
written = 0
with open(source) as spef, open(target, "w") as out:
    for line in spef:
        if line.startswith("*D_NET "):
            section = "net"
            net = line.split()[1]
            keep = names.get(net, net) in outputs
            written += keep
        elif section == "header" and line.startswith("*NAME_MAP"):
            section = "map"
        elif section == "map" and line.startswith("*PORTS"):
            section = "ports"
        elif section == "map" and line.startswith("*") and line.strip():
            key, name = line.split(None, 1)
            names[key] = name.strip().replace("\\", "")
        elif section == "ports" and line.strip():
            fields = line.split()
            if fields[1] == "O":
                outputs.add(fields[0])
        if keep:
            out.write(line)
        if section == "net" and line.startswith("*END"):
            keep = True
if written != len(outputs) or not outputs:
    sys.exit(f"port_spef: {written} nets written for {len(outputs)} output ports")
print(f"port_spef: {written} output nets of {source} in {target}")
