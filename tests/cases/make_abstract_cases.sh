#!/bin/bash
# Bad abstracts for the negative tests of scripts/check_abstract.py

set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
lef=${1:-$here/../../build/flow/views/hoylake_acq.lef}
pin=${ABSTRACT_PIN:-ahb_haddr[0]}

# Move one pin 0.144 um east, a quarter of the pin pitch, onto no other pin
python3 - "$lef" "$pin" "$here/abstract_pin_moved.lef" <<'EOF'
import re
import sys

source, pin, target = sys.argv[1:4]
text = open(source).read()
block = re.search(rf"  PIN {re.escape(pin)}\n.*?  END {re.escape(pin)}\n", text, re.DOTALL)
if block is None:
    sys.exit(f"make_abstract_cases: no pin {pin} in {source}")
rect = re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", block.group(0))
x1, y1, x2, y2 = (float(value) for value in rect.groups())
moved = block.group(0).replace(rect.group(0), f"RECT  {x1 + 0.144:.3f} {y1:g} {x2 + 0.144:.3f} {y2:g} ;", 1)
with open(target, "w") as output:
    output.write(f"# Abstract with pin {pin} moved 0.144 um east, written by tests/cases/make_abstract_cases.sh from {source}\n")
    output.write(text[:block.start()] + moved + text[block.end():])
print(f"make_abstract_cases: {target}, {pin} at {x1 + 0.144:.3f} {y1:g} {x2 + 0.144:.3f} {y2:g}")
EOF

# Cut the M4 obstruction to the lower half of the block
python3 - "$lef" "$here/abstract_obs_cut.lef" <<'EOF'
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
obstruction = re.search(r"(  OBS\n.*?    LAYER M4 ;\n\s+RECT\s+)(\S+) (\S+) (\S+) (\S+) ;", text, re.DOTALL)
if obstruction is None:
    sys.exit(f"make_abstract_cases: no M4 obstruction in {source}")
x1, y1, x2, y2 = (float(value) for value in obstruction.groups()[1:])
half = y1 + (y2 - y1) / 2
with open(target, "w") as output:
    output.write(f"# Abstract with the M4 obstruction cut at y = {half:.3f}, written by tests/cases/make_abstract_cases.sh from {source}\n")
    output.write(text[:obstruction.start()] + obstruction.group(1) + f"{x1:g} {y1:g} {x2:g} {half:.3f} ;"
                 + text[obstruction.end():])
print(f"make_abstract_cases: {target}, M4 obstruction {x1:g} {y1:g} {x2:g} {half:.3f}")
EOF
