#!/usr/bin/env python3
"""Shared initial state of two module copies"""

import argparse
import json
import pathlib
import re
import subprocess
import sys

STATE_CELL = re.compile(r"^\$(dff|dffe|adff|adffe|sdff|sdffe|sdffce|aldff|aldffe|dffsr|dffsre|ff|dlatch|adlatch|dlatchsr)$")
HIERARCHICAL = re.compile(r"^[A-Za-z_]\w*(\[\d+\])*(\.[A-Za-z_]\w*(\[\d+\])*)*$")


def fail(message):
    print(f"initial_state: {message}", file=sys.stderr)
    sys.exit(1)


def read_design(top, files, parameters, work):
    netlist = work / "state.json"
    log = work / "state.log"
    overrides = " ".join(f"-G {setting}" for setting in parameters)
    script = (f"read_slang --top {top} {overrides} {' '.join(files)}; "
              f"hierarchy -top {top}; proc; flatten; opt_clean; write_json {netlist}")
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"yosys stopped with status {result.returncode}, see {log}\n{result.stderr.strip()}")
    return json.loads(netlist.read_text())["modules"][top]


def main():
    parser = argparse.ArgumentParser(description="Write assumptions that start two copies of a module in one state.")
    parser.add_argument("mutant", help="mutant description (JSON) with module, sources and parameters")
    parser.add_argument("root", help="repository root that holds the RTL")
    parser.add_argument("output", help="include file to write")
    parser.add_argument("--gold", default="original", help="instance name of the unmodified copy")
    parser.add_argument("--gate", default="mutant", help="instance name of the mutated copy")
    parser.add_argument("--enable", default="initial_step", help="wrapper signal that is set only in the first cycle")
    args = parser.parse_args()

    try:
        description = json.loads(pathlib.Path(args.mutant).read_text())
        # the unit that the miter compares: the copies' module, else the
        # outermost enclosing module, else the mutated one
        top = description.get("copies", description.get("enclosing", [description])[-1]["module"])
        files = [str(pathlib.Path(args.root) / source) for source in description["sources"]]
        parameters = description.get("parameters", [])
        apart = set(description.get("apart", []))
        exact_names = bool(description.get("exact_names", False))
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read {args.mutant}: {error}")

    work = pathlib.Path(args.output).parent
    work.mkdir(parents=True, exist_ok=True)
    module = read_design(top, files, parameters, work)

    # map every bit to its public names
    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name") or "$" in name:
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, []).append((name, index))

    # With exact_names, name a register by a wire of exactly its bits where
    # there is one. A shorter name can belong to an unpacked array that merely
    # contains them, which a packed compare would not accept.
    exact = {}
    for name, net in module["netnames"].items():
        if not exact_names or net.get("hide_name") or "$" in name:
            continue
        exact.setdefault(tuple(net["bits"]), []).append(name)

    # collect the register bits by wire
    registers = {}
    widths = {}
    for cell_name, cell in module["cells"].items():
        if not STATE_CELL.match(cell["type"]):
            continue
        output = tuple(cell["connections"]["Q"])
        if output in exact:
            name = min(exact[output], key=lambda entry: (len(entry), entry))
            registers.setdefault(name, set()).update(range(len(output)))
            widths[name] = len(output)
            continue
        for bit in output:
            if not isinstance(bit, int) or bit not in names:
                fail(f"register {cell_name} drives a bit with no public name")
            name, index = min(names[bit], key=lambda entry: (len(entry[0]), entry[0]))
            registers.setdefault(name, set()).add(index)
            widths[name] = len(module["netnames"][name]["bits"])

    memories = []
    for memid, memory in module.get("memories", {}).items():
        memories.append((memid, memory["start_offset"], memory["size"]))
    for memid, _, _ in memories:
        if not HIERARCHICAL.match(memid):
            fail(f"memory {memid} has no hierarchical name")
    for name in registers:
        if not HIERARCHICAL.match(name):
            fail(f"register {name} has no hierarchical name")
    if not registers and not memories:
        fail(f"module {top} has no state")

    # Compare bit ranges through flat copies, because a part select of a
    # multi-dimensional packed array would pick elements and not bits.
    declarations = []
    checks = []
    for number, name in enumerate(sorted(registers)):
        width = widths[name]
        gold = f"initial_{args.gold}_{number}"
        gate = f"initial_{args.gate}_{number}"
        declarations.append(f"logic [{width - 1}:0] {gold}, {gate};")
        declarations.append(f"assign {gold} = {args.gold}.{name};")
        declarations.append(f"assign {gate} = {args.gate}.{name};")
        bits = sorted(registers[name])
        ranges = []
        for bit in bits:
            if ranges and bit == ranges[-1][1] + 1:
                ranges[-1][1] = bit
            else:
                ranges.append([bit, bit])
        for low, high in ranges:
            checks.append((name, f"{gold}[{high}:{low}] == {gate}[{high}:{low}]"))
    for memid, offset, size in sorted(memories):
        for address in range(offset, offset + size):
            checks.append((memid, f"{args.gold}.{memid}[{address}] == {args.gate}.{memid}[{address}]"))

    unknown = apart - set(registers) - {memid for memid, _, _ in memories}
    if unknown:
        fail(f"{', '.join(sorted(unknown))} listed apart but not registers of {top}")

    # Assert the same equalities, less the registers kept apart, where a proof
    # needs them as lemmas for induction.
    output = pathlib.Path(args.output)
    with output.open("w") as handle:
        print(f"// Generated by formal/common/initial_state.py for module {top}", file=handle)
        for line in declarations:
            print(line, file=handle)
        print("always_comb begin", file=handle)
        print(f"    if ({args.enable}) begin", file=handle)
        for name, check in checks:
            print(f"        assume ({check}); // {name}", file=handle)
        print("    end", file=handle)
        print("end", file=handle)
        print("`ifdef EQUAL_STATE", file=handle)
        print("always_comb begin", file=handle)
        for name, check in checks:
            if name not in apart:
                print(f"    assert ({check}); // {name}", file=handle)
        print("end", file=handle)
        print("`endif", file=handle)
    register_bits = sum(len(bits) for bits in registers.values())
    print(f"initial_state: {top}: {register_bits} register bits in {len(registers)} wires, "
          f"{len(memories)} memories, {len(apart)} kept apart, written to {output}")


if __name__ == "__main__":
    main()
