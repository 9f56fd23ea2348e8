R04: second rebuild of Release 1.0
==================================

To check that the Release 1.0 layout repeats, ``make views`` ran in a fresh
clone of ``c471a94`` (the release's design with records added), with
``build`` a new link and the pinned thread counts, from 22:35. It was meant
to give the DEF, netlist and LEF checksums of the release for comparison.

Synthesis, placement, both trees, routing and the final stage ran through.
The final block and the ECO's first steps printed R03's figures to the
digit:

.. code-block:: text

   eco func before: setup WNS 55.2 ps, hold WNS -3.5 ps, 65 slew and 0 capacitance violations
   eco func: CLK_FAB mean insertion 17.4 ps after CLK_CORE, 9 LVT match stages
   eco func after the match: setup WNS 63.8 ps, hold WNS -3.5 ps, 65 slew and 0 capacitance violations
   eco func: 326 new or changed cells
   eco func: 651 nets to route again

R03's ECO gave the same lines (``runs/R03/eco.txt``). The ECO's router was
then stopped by the kernel for lack of memory four times, each time while
run R05 or the checks on its block ran beside it (from the second attempt
on, R04's sessions were started as the first to be stopped). So R04 has no
views and no checksums, and whether the release's DEF, netlists and LEF
repeat to the byte is not shown. What is shown is that every stage up to the
ECO's routing repeats R03's reported figures exactly.
