#!/usr/bin/env python3
# Metal stage script for a probe on a database

# Writes a copy of flow/metal_eco.tcl that reads Release 1.1's routed
# database in place of its DEF, so that the router's markers on the two
# readings of one block can be compared. The sum check then takes the
# database's own sum, and the probe writes no block. With --remove-fillers
# the fillers are taken out before the route.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
remove_fillers = "--remove-fillers" in sys.argv[3:]
text = open(source).read()
replacements = [
    (r"# Read the start with the functional constraints on the built tree\n"
     r"foreach lef \$lef_files \{\n    read_lef \$lef\n\}\nread_def \$start\n",
     "# Read the start database with the functional constraints on the built tree. Clear the\n"
     "# dont-touch flags, which a block read from DEF does not have.\nread_db $start\n"
     "foreach object [concat [[ord::get_db_block] getNets] [[ord::get_db_block] getInsts]] {\n"
     "    $object setDoNotTouch 0\n}\n"),
    (r"set start_sum [0-9a-f]{64}\n", "set start_sum [lindex [exec sha256sum $start] 0]\n"),
    (r"exec env METAL_WRITE=1 [^\n]*\n", "puts \"metal: probe on a database, nothing written\"\n"),
]
for pattern, replacement in replacements:
    text, count = re.subn(pattern, lambda match: replacement, text)
    if count != 1:
        sys.exit(f"router_probe_db: {source} does not match '{pattern[:40]}...' once")
# Take the fillers out before the route, as Release 1.1's route and ECO did
if remove_fillers:
    text, count = re.subn(r"\nglobal_route -start_incremental\n",
                          lambda match: "\nremove_fillers\nglobal_route -start_incremental\n", text)
    if count != 1:
        sys.exit(f"router_probe_db: {source} does not start the incremental route once")
open(target, "w").write(text)
print(f"router_probe_db: wrote {target}")
