R01: first detailed route, GDS and whole sign-off run
=====================================================

R01 took the G01 database to a routed block, a GDS and a whole
``signoff run``. The global-route stage of G01 was run again once its
report line was fixed (the fix landed in ``91b1ef6``), and it then saved
``5_grt.odb``. Detailed routing, fill and the GDS ran at commit ``91b1ef6``
and the filler fix of ``1cf98c9``, in a build folder of their own
(``build/runA``). Sign-off ran on ``6_final`` with
``-D flow=build/runA -D stage=6_final``.

Detailed routing
----------------

Routing on eight threads took 92 minutes and 24 GB. It fell from 20,445
violations after the first iteration to 40 after the fourth, and then kept
the same two to the last::

    [INFO DRT-0199]   Number of violations = 20445.
    [INFO DRT-0199]   Number of violations = 2228.
    [INFO DRT-0199]   Number of violations = 1497.
    [INFO DRT-0199]   Number of violations = 40.
    ...
    detailed route: 2 violations

Both are M4 spacing at the bottom pin of an upper store copy, against the
abutted lower copy. P03 stands the copies apart
(``P03_C02_G02_second_pass.rst``).

Fill and GDS
------------

The first fill stopped with ``[ERROR DPL-0050] No fillers found for
RVTN``. A gap takes the implant of its neighbours, so the final and ECO
stages now give the L, R and SL fillers. With that, ``make do-final`` wrote
the database, the netlist and the GDS in 11 minutes.

The stage report, with extracted parasitics::

    clock     check corner    WNS ps      TNS ps   failing
    CLK_CORE  setup slow       51.0         0.0         0
    CLK_CORE  hold  fast        0.3         0.0         0
    CLK_FAB   setup slow      132.3         0.0         0
    SCAN_CLK  hold  fast        0.3         0.0         0

The clock figures of this report are not sound. Each clock feed of the tree
stage had a net with its own buffer's name, so the SPEF reader could not
place those nets (``pin clock_feed_10:8 not found``), and their wires were
left out.

Sign-off
--------

``SIGNOFF FAIL`` after 64 minutes on four cores (``R01/signoff.txt``)::

    SIGNOFF FAIL hoylake_acq (not signed off): 17 passed; failed: gatesim,
    equiv, rtl, structure, crossings, routing, power, ir, parasitics, slack,
    electrical, record; not applicable: frozen, antenna, rebuilt, levels,
    faults

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - pass
     - lock, size, design, bench, coverage, mutants, goals, placement,
       macros, grid, lvs, drc (75 of 374 windows), corners, clocks, sdc,
       constrained, exceptions
   * - fail
     - routing (2 M4 spacing), electrical (5 slew pins at SS in each mode),
       slack (3 shift hold endpoints, -11.7 ps at SS, -7.8 ps at TT, -4.4 ps
       at FF), parasitics (24 nets)
   * - error
     - rtl, structure, crossings, equiv, power, ir, gatesim (final
       netlist), record (``runs/signoff.csv`` has no row yet)

Setup slack at sign-off was +51.0 ps. The DRC deck judged 75 windows of 374
and passed them.

The failures have three causes:

* The feed nets' names. The written netlist declares ``clock_feed_0`` and
  the others as both a net and a cell, so Yosys stops (``Cannot add cell
  `\clock_feed_0' because a signal with the same name was already
  created``), and every check that reads the final netlist errs: rtl,
  structure, crossings, equiv, power, ir and gatesim. The same nets have no
  parasitics (24 of 70,677 loaded nets). The tree stage now names the nets
  apart (``a4929df``).
* The two M4 spacing violations above (routing).
* Five pins over the slew limit of 0.32 ns at SS (worst
  ``pilot/capture/_2133_/A`` at 0.378 ns), and three shift-mode hold misses
  from ``scan_in`` to the first flop of a chain (-11.7 ps at SS). The flow's
  own report saw +0.3 ps there. The endpoint hangs on the CLK_FAB tree,
  which the missing feed wires made look 34 ps later than CLK_CORE. The
  ECO stage repairs slew and hold. Its first run, on this database, changed
  2 cells and was stopped during its detailed route to leave memory for
  R02.

Not run in R01: the ECO's detailed route to its end, the hand-off views,
and the own scripts on the routed netlist (the netlist does not compile).
