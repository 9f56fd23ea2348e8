R10: Release 1.4, laid out again from the RTL
==============================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
``1f9005b``, with ``build`` a new link under ``/var/cache`` and the pinned
thread counts, from 15:04 to 17:53 (10,099 s), uninterrupted and with no
commit pulled in. The RTL carries the mend of run F05 in ``ahb_slave``, so
the block was built from synthesis with Release 1.3's flow. Sign-off ended
SIGNOFF FAIL with 29 checks passed and only ``rebuilt`` failed, because
``handoff/`` still held Release 1.3's views and ``signoff/pending`` was
empty (``R10/signoff.txt``). Commit ``e76927d`` adds the views that R10
built, and ``signoff run --release`` on R10's block at that commit ended
SIGNOFF PASS with 31 checks passed, ``rebuilt`` 14 of 14, ``record`` 19 of
19 and ``faults`` 2 of 2 (``R10/release.txt``). It ran the tests of
``e76927d``, which add ``fab_reset_errors`` to the ``reset_fab`` run; R10's
own run at ``1f9005b`` had the bench without that test.

The commits between ``1f9005b`` and ``e76927d`` add the test
``fab_reset_errors``, documents and records, and mend the hold report's
reading order (run H02). No RTL, flow script, constraint or setting
changed.

Layout
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, floorplan to regions
     - 136 s, 79 s
     - 68,631 cells, 52.6% at the floorplan
   * - global placement, spares, placement
     - 304 s, 13 s, 53 s
     - setup +105.9 ps with ideal clocks, regions at 36.5% and 57.9%
   * - clock tree
     - 773 s
     - 3,322 hold buffers
   * - global route
     - 871 s
     - 0 congested edges, setup +50.2 ps, hold +7.3 ps at FF, 4,945 hold
       buffers
   * - detailed route
     - 2,275 s, 8 threads
     - 0 violations after 7 iterations (20,483 after the first)
   * - fill, final, GDS
     - 322 s
     - extracted: setup +56.5 ps, hold -3.0 ps at SS (4 endpoints) and
       -0.7 ps at FF (1)
   * - ECO
     - 1,816 s
     - clock match, hold to 5 ps, 63 cells and 126 nets, routed clean in
       one session; ``shift`` had nothing to repair
   * - views
     - 1,134 s
     - six models, six SDCs, SPEF, LEF, DEF, GDS, netlists, pins

::

    eco func before: setup WNS 56.5 ps, hold WNS -3.0 ps, 0 slew and 0 capacitance violations
    eco func after the match: setup WNS 73.7 ps, hold WNS -3.0 ps, 0 slew and 0 capacitance violations
    eco func: round 0: the router finished with 0 violations
    eco func after: setup WNS 73.9 ps, hold WNS 9.2 ps, 0 slew and 0 capacitance violations
    eco shift: nothing to repair

``R10/placement.png`` shows the placement with the spare islands and the
region densities, ``R10/wiring.png`` the routed block on M4 to M7, and
``R10/congestion.png`` the global route's congestion map.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R09 (Release 1.3)
     - R10 (Release 1.4)
   * - Cells after synthesis
     - 68,358
     - 68,631
   * - Setup, func, SS / TT / FF (sign-off, ps)
     - +109.7 / +167.8 / +200.8
     - +73.9 / +163.1 / +194.5
   * - Hold, func, SS / TT / FF (sign-off, ps)
     - +11.0 / +10.5 / +7.8
     - +11.2 / +12.2 / +9.2
   * - Hold, shift, SS / TT / FF (sign-off, ps)
     - +7.7 / +10.5 / +7.8
     - +11.2 / +12.2 / +9.2
   * - CLK_CORE insertion, skew (SS, ps)
     - 317.7, 61.3
     - 302.9, 48.9
   * - CLK_FAB skew, match of the trees (SS, ps)
     - 9.6, 7.7
     - 12.8, 8.4
   * - Hold buffers
     - 4,761, 3.54%
     - 5,008, 3.72%
   * - SLVT share of cells
     - 22.2%
     - 22.7%
   * - Standard-cell area
     - 9,792.0 um2
     - 9,821.9 um2
   * - Static IR drop, VDD / VSS
     - 2.54% / 2.71%
     - 2.54% / 2.70%
   * - Power (TT, workload)
     - 69.0 mW
     - 69.8 mW
   * - Scan chains
     - 32 of 296 to 297 flops
     - 32 of 296 to 297 flops

Setup at SS is 35.8 ps below R09's. The worst path runs from the profile
lag register ``registers/profile_lag_lo[49]`` to
``spectrum/search/ranking/best_peak[6]``; R09's ran from the handover word
register to ``eq_handover_word[18]``. Detailed routing brought setup from
+50.2 ps at global route to +56.5 ps extracted, where R09 gained 60 ps over
the same step. Why this run gained less was not traced. The hold misses
after routing (4 endpoints at SS, worst -3.0 ps, and 1 at FF) were repaired
by the ECO, which R09 reached with none. The synthesized netlist has 273 cells more than R09's for a change in
one small module; how synthesis spread the change was not examined.

Hold report and models
----------------------

``make hold-report`` with the script of ``a5c04ac`` (SPEF read before the
SDC, run H02) on R10's views reads what sign-off reads at every corner and
mode (``R10/hold_report.txt``) and finds no endpoint under 5 ps. The run's
own copy of the report, with the script of ``1f9005b``, read the same
figures.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``func`` worst (ps)
     - ``shift`` worst (ps)
     - Endpoints, ``func`` / ``shift``
   * - SS
     - 11.2
     - 11.2
     - 20,591 / 30,120
   * - TT
     - 12.2
     - 12.2
     - 20,591 / 30,120
   * - FF
     - 9.2
     - 9.2
     - 20,591 / 30,120

``make check-handoff`` passed. The models agree with the block at all 42
points, every group within 1.1 ps (``irq``, SS, 40 fF) and the largest
single port within 1.3 ps (``scan_out[31]``, FF, 40 fF), and every output
transition within 1.95% of the block's port slew. Each planted fault failed
as it must (``R10/own_checks.txt``).

Own checks
----------

``check-floorplan``, ``check-targets``, ``check-scan-shift``,
``check-four-state``, ``check-spares`` and ``check-handoff`` all passed
beside sign-off, with 31 planted faults caught. ``check-spares`` ran without
a patch table: 70 islands, 1,400 spares and 70 ties, 200.0 um2 (2.04%), the
worst functional register 19.55 um from an island.

Checksums
---------

``R10/checksums.txt``; the DEF sum is ``6e860679...`` and the GDS digest
``32424892...``. No second build of this commit was made.

Not done
--------

No top was timed flat with the block, and the SRAMs have typical views
only. The ECO, the stage reports, ``check-targets``, the views and the block
session of ``check-views`` still read the SDC before their parasitics
(run H02).
