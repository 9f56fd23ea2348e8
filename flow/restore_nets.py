# Untouched nets' wiring back from the start DEF

import re
import sys

start_path, routed_path, touched_path, out_path = sys.argv[1:5]


# Read the NETS section as raw lines, one block a net
def net_blocks(path):
    blocks = {}
    order = []
    head, tail = [], []
    section = "head"
    name = None
    with open(path) as file:
        for line in file:
            if section == "head":
                head.append(line)
                if re.match(r"NETS \d+ ;", line):
                    section = "nets"
                continue
            if section == "tail":
                tail.append(line)
                continue
            if line.startswith("END NETS"):
                section = "tail"
                tail.append(line)
                continue
            match = re.match(r"\s*- (\S+)", line)
            if match:
                name = match.group(1)
                order.append(name)
                blocks[name] = []
            blocks[name].append(line)
    if section != "tail":
        sys.exit(f"restore_nets: no complete NETS section in {path}")
    return head, order, blocks, tail


def unescape(name):
    return name.replace("\\", "")


print(f"restore_nets: {routed_path} with the untouched nets of {start_path}")
with open(touched_path) as file:
    touched = {line.strip() for line in file if line.strip()}
_, _, start, _ = net_blocks(start_path)
head, order, routed, tail = net_blocks(routed_path)

# Put back each untouched net's start wiring, which the router may write
# again with its TAPER flags dropped; any other difference stops the stage
restored = kept = 0
with open(out_path, "w") as out:
    out.writelines(head)
    for name in order:
        if unescape(name) in touched:
            kept += 1
            out.writelines(routed[name])
            continue
        if name not in start:
            sys.exit(f"restore_nets: net {name} is not in the start and not touched by the patch")
        if routed[name] != start[name]:
            if [line.replace(" TAPER", "") for line in routed[name]] != \
                    [line.replace(" TAPER", "") for line in start[name]]:
                sys.exit(f"restore_nets: untouched net {name} was routed again")
            restored += 1
        out.writelines(start[name])
    out.writelines(tail)
missing = touched - {unescape(name) for name in order}
if missing:
    sys.exit(f"restore_nets: touched nets missing from {routed_path}: {' '.join(sorted(missing))}")
print(f"restore_nets: {kept} touched nets routed, {restored} untouched nets given back their TAPER flags, "
      f"{len(order) - kept} untouched nets as they started")
