# Start of the metal change

`hoylake_acq_1.1.def.xz` is the routed block that Release 1.1 shipped
(commit `998cdef`, run R06), as its ECO stage wrote it to
`build/flow/7_eco.def`, compressed with `xz -9`. Its SHA-256 before
compression is in `hoylake_acq_1.1.def.sha256` and equals the DEF sum of
`runs/R06/checksums.txt`.

`make start` unpacks it to `build/start/hoylake_acq.def` and stops unless
the sum matches. The metal change (`make metal`, `flow/metal_eco.tcl`)
checks the sum again before it reads the file, and the `frozen` check of
sign-off compares the changed block with it.

A DEF was kept rather than an OpenDB database, because it needs only the
kit's LEF files to be read and does not depend on the database format of
one OpenROAD build. Read back and written again by OpenROAD, it differs
from the original only in the member order of its GROUPS.

DEF carries no module hierarchy, so a block read from it is flat, with the
module paths inside its cell and net names (`registers/_06884_`). OpenSTA
in OpenROAD takes the `/` in a SPEF name as a hierarchy divider and, on such
a block, cannot find the pins and nets inside modules. `hoylake_acq_1.1.hierarchy`
lists Release 1.1's 116 module instances with their modules, parents first,
and the number of cells that sit in them (67,629). It was written by
`scripts/write_hierarchy.tcl` from Release 1.1's routed database
(`build/flow/7_eco.odb` of R06, whose DEF is the one above). The metal stage
gives the changed block these module instances again before it writes its
database (`flow/hierarchy.tcl`): a cell belongs to the instance whose path is
the longest prefix of its name, which places exactly the cells that Release
1.1's database had in each. DEF, netlist and GDS are written as before.
