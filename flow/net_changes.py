# Nets whose wiring differs between two DEFs

import re
import sys


def read_nets(path):
    nets = {}
    section = None
    name = None
    with open(path) as file:
        for line in file:
            if line.startswith("NETS ") or line.startswith("SPECIALNETS "):
                section = line.split()[0]
                continue
            if line.startswith("END NETS") or line.startswith("END SPECIALNETS"):
                section = None
                continue
            if section is None:
                continue
            match = re.match(r"\s*- (\S+)", line)
            if match:
                name = (section, match.group(1))
                nets[name] = []
            if name is not None:
                nets[name].append(line.strip())
    return nets


def wiring(lines):
    text = " ".join(lines)
    connections = re.findall(r"\( (\S+) (\S+) \)", text.split("+ ROUTED")[0])
    routed = text.split("+ ROUTED", 1)[1] if "+ ROUTED" in text else ""
    return sorted(connections), routed


def layers(routed):
    return set(re.findall(r"\b(M\d)\b", routed)) | set(re.findall(r"\b(VIA\d+)\b", routed))


start_path, changed_path, report_path = sys.argv[1:4]
print(f"net_changes: reading {start_path} and {changed_path}")
start = read_nets(start_path)
changed = read_nets(changed_path)
if not start or not changed:
    sys.exit("net_changes: no NETS section read")

# Compare each net's pins and wiring
rows = []
used = set()
for key in sorted(set(start) | set(changed)):
    before = wiring(start.get(key, []))
    after = wiring(changed.get(key, []))
    if before == after:
        continue
    kind = "new" if key not in start else "removed" if key not in changed else \
        "pins and wiring" if before[0] != after[0] else "wiring"
    touched = layers(before[1]) | layers(after[1])
    used |= layers(after[1])
    rows.append(f"{key[0]:12s} {key[1]:40s} {kind:16s} {' '.join(sorted(touched))}")

with open(report_path, "w") as report:
    report.write(f"{len(rows)} nets differ between {start_path} and {changed_path}\n")
    report.write("\n".join(rows) + "\n")
    report.write(f"layers on the changed nets' new wiring: {' '.join(sorted(used))}\n")
print(f"net_changes: {len(rows)} nets rerouted or new, layers {' '.join(sorted(used))}, report {report_path}")
for row in rows:
    print("    " + row)
