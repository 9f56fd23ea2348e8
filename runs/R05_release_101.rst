R05: Release 1.0.1 rebuild and sign-off
=======================================

``make signoff SIGNOFF_FLAGS=--record`` rebuilt the block in a fresh clone
of commit ``6cb8ee4``, with ``build`` a new link under ``/var/cache`` and
the thread counts that the Makefile pins. It ran uninterrupted from 23:31
to 02:30 (10,731 s) and exited 0. No commit was pulled into the clone while
it ran. The commit holds the reset race fix of run F01, so synthesis gave a
new netlist (68,591 cells against R03's 68,789) and every later stage a new
layout.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 195 s
     - 68,591 cells
   * - floorplan to regions
     - 100 s
     - 52.6% at the floorplan
   * - global placement, placement
     - 388 s, 58 s
     -
   * - clock tree
     - 993 s
     -
   * - global route
     - 697 s
     - 0 overflow
   * - detailed route
     - 2,801 s, 8 threads
     - 0 violations
   * - fill, final, GDS
     - 399 s
     - setup +52.3 ps, hold -0.3 ps at FF on 1 endpoint (extracted)
   * - ECO
     - 3,260 s
     - see below
   * - views
     - 634 s
     - six models with transition axes, six SDCs, SPEF, LEF, DEF, GDS,
       netlists, pins

ECO
---

The clock match took the ``CLK_FAB`` tree from 28.2 to 9.3 ps after
``CLK_CORE`` by swapping seven root stages to SLVT, which also lifted hold
at FF from -0.3 to +2.8 ps. The repair toward the project's 5 ps hold
margin then placed 253 cells, but the router stopped in both modes on a
pin that had lost its access point:

.. code-block:: text

   eco func after the match: setup WNS 72.5 ps, hold WNS 2.8 ps, 0 slew and 0 capacitance violations
   eco func: 253 new or changed cells
   eco func: 504 nets to route again
   [ERROR DRT-1231] Pin pilot/metric_pipeline/shadow\[470\]$_DFF_P_/D does not have access point
   eco func: KEPT THE UNREPAIRED BLOCK, the router stopped
   eco shift before: setup WNS 2149.2 ps, hold WNS 2.8 ps, 0 slew and 0 capacitance violations
   eco shift: KEPT THE UNREPAIRED BLOCK, the router stopped

So the signed-off block is the routed block with the clock match and no
new cells. Its hold of +2.8 ps at FF meets sign-off but not the 5 ps margin
that the ECO aims for, and 14 endpoints at FF lie under 5 ps. The pin is an
untouched register whose access was blocked by a new neighbour. The fix
that is known to work, taking the wires off the named pin's net as well and
routing again, is not yet in ``flow/eco.tcl``.

Sign-off
--------

``runs/R05/signoff.txt`` has every check line:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 308 s
   PASS  rtl          7 of 7 items passed, 823 s
   PASS  gatesim      24 of 24 items passed, 942 s
   PASS  ir           2 of 2 items passed, 1020 s
   PASS  drc          3 of 3 items passed, 1122 s
   PASS  mutants      2 of 2 items passed, 1199 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hoylake_acq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` wrote R05's figures, which the next commit holds, because the new
layout moves them. ``rebuilt`` had nothing to compare yet, because the views
were committed from this run (``38710a2``). ``signoff run --release`` on the
same block at that commit then compared them and ended SIGNOFF PASS with 30
checks passed, ``rebuilt`` 14 of 14 and ``record`` 19 of 19
(``runs/R05/release.txt``).

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - R03 (Release 1.0)
     - R05 (Release 1.0.1)
   * - Setup, func, SS / TT / FF (ps)
     - +63.1 / +194.5 / +223.8
     - +72.5 / +231.5 / +256.7
   * - Hold, func, SS / TT / FF (ps)
     - +14.3 / +15.9 / +9.8
     - +12.0 / +6.8 / +2.8
   * - Hold, shift, SS / TT / FF (ps)
     - +15.4 / +15.9 / +9.8
     - +12.9 / +6.8 / +2.8
   * - CLK_CORE latest register and skew, SS (ps)
     - 301.5, 60.1
     - 293.0, 48.5
   * - Hold buffers
     - 2,882, 2.22%
     - 2,469, 1.91%
   * - SLVT share
     - 22.8%
     - 23.2%
   * - IR drop VDD / VSS
     - 2.55% / 2.71%
     - 2.55% / 2.71%
   * - Power (workload)
     - 68.8 mW
     - 68.8 mW
   * - Standard-cell area
     - 9,471.2 µm²
     - 9,423.0 µm²

The own checks beside sign-off all passed (``runs/R05/own_checks.txt``),
each with its planted faults failing.

Hand-off checks
---------------

``make check-handoff``'s parts ran on this build with the scripts of
``26b138a`` (``runs/R05/handoff_checks.txt``), the model check as two jobs
side by side (SS, and TT with FF). The pin order, the hand-off SDCs, the
abstract and the hold report passed. The abstract's two bad cases were
generated again from R05's LEF, because the south pins moved by 0.144 µm
and the old cases no longer differed from the layout in only the planted
way.

The models agree with the block within 3 ps at 18 of the 30 points (six
corner and mode pairs, five loads and transitions). Every input group
agrees within 0.5 ps at every point, so the transition axes hold. The
misses are all at 40 fF:

.. list-table:: Model minus block at 40 fF, worst over 10 and 90 ps (ps)
   :header-rows: 1

   * - Group
     - SS
     - TT
     - FF
   * - ``handover`` setup
     - +4.1
     - +3.6
     - +3.4
   * - ``interrupt`` setup
     - +3.2
     - +3.1
     - within 3
   * - either, hold
     - -2.3
     - -2.1
     - -2.0

A positive figure is an optimistic model. The block's outputs are driven
by buffers about half a kilohm of routing away from their pins, and
``write_timing_model`` times the buffer into a lumped load, so the model's
delay grows more slowly with the load than the block's. The AHB outputs
stay within 3 ps as a group. The fix is to take the load axis from the
block's own timing, one session a load, as the check does.

Checksums
---------

``runs/R05/checksums.txt`` holds the SHA-256 sums, the GDS summed without
its header dates and each SPEF without its ``*DATE`` line. None equals
Release 1.0's, because the netlist changed. The three corners' SPEF files
are equal, because the kit has one set of extraction rules.

Incident
--------

At 02:26, while this run's sign-off was in its last four minutes, a
``make checksums BUILD=...`` started from the working tree pointed at this
build folder. Its stage runner found the working tree's command lines
different from the clone's and ran synthesis to global routing again in
the folder, until it was stopped at 02:56. Stages from detailed routing on,
the views and every report of the run were not touched. The sign-off checks
that read the synthesized netlist (``rtl``, ``gatesim``, ``equiv``) had
finished before 02:28, when the netlist was rewritten, and the rewritten
netlist is bit for bit equal to an independent synthesis of the same RTL
made at 23:25. The ``--release`` run read this rewritten netlist.
