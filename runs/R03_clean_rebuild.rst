R03: clean rebuild and sign-off
===============================

The whole block was rebuilt by ``make signoff`` in a fresh clone with
``build`` a new link, from synthesis with the RTL's register names (run L01)
to the ECO, the hand-off views and the whole sign-off run. The clone started
at commit ``6da8742``. Later commits were pulled into it before the stages
that they touch ran (the ECO, the views, the ``signoff`` target), and the
last ``make signoff``, at ``996d862``, found every stage up to date and ran
sign-off and the own checks only. So every result below is what the files of
``996d862`` build.

The make of the first pass was stopped by a mistaken ``pkill`` of the stage
runner while detailed routing ran. The router and both of its stage reports
ran to the end (``5_route.log`` is complete, with 0 violations), but the
stage's stamp was not written. It was written afterwards with the stage
runner's own checksum of the unchanged inputs and command, so that the
80-minute route was not repeated.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 223 s
     - 68,789 cells
   * - floorplan to regions
     - 145 s
     - die 215.244 x 166.320 µm, 52.6% at the floorplan
   * - global placement, placement
     - 554 s, 120 s
     -
   * - clock tree
     - 1,201 s
     - setup +79.5 ps, hold +4.3 ps (placement parasitics)
   * - global route
     - 872 s
     - 0 overflow
   * - detailed route
     - about 67 min, 8 threads
     - 20,038, 2,218, 1,254 violations in the first three iterations,
       then 0
   * - fill, final, GDS
     - 551 s
     - setup +55.2 ps, hold -3.5 ps at FF on 2 endpoints, 65 slew pins
       (extracted)
   * - ECO
     - 3,110 s
     - see below
   * - views
     - 719 s
     - six models, six SDCs, SPEF, LEF, DEF, GDS, netlists, pins

ECO
---

The final block missed hold at FF by 3.5 ps on two endpoints and had 65
slew pins over the limit after extraction, so the ECO's repair and routing
branch ran for the first time on a real change:

.. code-block:: text

   eco func before: setup WNS 55.2 ps, hold WNS -3.5 ps, 65 slew and 0 capacitance violations
   eco func after the match: setup WNS 63.8 ps, hold WNS -3.5 ps, 65 slew and 0 capacitance violations
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   [INFO RSZ-0032] Inserted 325 hold buffers.
   eco func: 651 nets to route again
   eco func: 0 router violations
   eco func after: setup WNS 63.1 ps, hold WNS 9.6 ps, 0 slew and 0 capacitance violations
   eco shift before: setup WNS 1517.3 ps, hold WNS 9.8 ps, 0 slew and 0 capacitance violations
   eco shift: nothing to repair

The routing branch had stood at 665,750 violations at 30% of its first
iteration in an earlier attempt. That attempt still extracted in the ECO's
own session, which re-encodes the saved wires, so the router found every
net's wiring changed. With extraction in a session of its own (since
``2d76af2``), a trial on R02's block went from 343 to 275 violations into
its second iteration before it was stopped to free memory, and here the
router finished with 0. The router now runs at 8 threads. If it stops or
leaves a violation, the ECO keeps the unrepaired block.

Sign-off
--------

``make signoff`` at ``996d862`` (``runs/R03/signoff.txt``):

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 976 s
   PASS  slack        36 of 36 items passed, 476 s
   PASS  lvs          7 of 7 items passed, 491 s
   PASS  drc          3 of 3 items passed, 2061 s
   PASS  ir           2 of 2 items passed, 1755 s
   PASS  mutants      2 of 2 items passed, 2180 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS hoylake_acq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The run before it, ``make signoff SIGNOFF_FLAGS=--record`` at ``4892a66``
with the same built block, wrote ``runs/signoff.csv`` and ended SIGNOFF FAIL
with 27 passed, only because the pending row for ``record`` no longer had a
failure under it. The rows were removed in ``996d862``. ``lock`` is N/A in
the clone, because the clone does not sit beside the locked limits;
``signoff lock`` passes in the project.

.. list-table:: Sign-off slack (ps)
   :header-rows: 1

   * - Mode
     - Check
     - SS
     - TT
     - FF
   * - ``func``
     - setup
     - +63.1
     - +194.5
     - +223.8
   * - ``func``
     - hold
     - +14.3
     - +15.9
     - +9.8
   * - ``shift``
     - setup
     - +1,510.1
     - +2,384.7
     - +2,776.7
   * - ``shift``
     - hold
     - +15.4
     - +15.9
     - +9.8

Own checks
----------

``make signoff`` ran ``check-floorplan``, ``check-targets``,
``check-scan-shift`` and ``check-four-state`` beside sign-off, and
``make check-handoff`` ran the view checks. All passed, and every planted
fault failed as it should (``R03/own_checks.txt``,
``R03/handoff_checks.txt``).

.. code-block:: text

   check_targets: PASS, all 11 items passed
   PASS insertion    CLK_CORE 301.5 ps at the latest register (350 ps)
   PASS skew         CLK_CORE 60.1 ps from the earliest to the latest register (80 ps)
   PASS skew         CLK_FAB 9.9 ps from the earliest to the latest register (80 ps)
   PASS match        mean CLK_CORE arrival minus mean CLK_FAB arrival -9.7 ps (20 ps)
   PASS hold         2882 hold buffers (instances named hold<N>), 210.1 of 9471.2 um2, 2.22% of cell area in every corner and mode (under 8%), 0 HB delay cells
   PASS slvt         15802 of 69162 cells, 22.8% (28%)
   PASS scan         32 chains of 295 to 296 flops, spread 0.3% (5%)
   scan_shift: PASS, all 32 chains shift
   four_state: PASS, no control output unknown in 600 cycles
   check_floorplan: PASS, and every planted fault was caught
   check_views: PASS, every timed group of the shift model at FF lies within 3.0 ps of the block
   check_abstract: PASS, hoylake_acq.lef agrees with 7_eco.gds
   pin_order: PASS, all 513 pins keep their edge and order
   hold_report: PASS

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R02 / E02 (sign-off ``e75d84e``, ECO ``8e4d053``)
     - R03 (``996d862``)
   * - Sign-off verdict
     - FAIL (rtl, structure, slack, record)
     - PASS, 28 checks
   * - ``rtl`` registers proved
     - 8,519 of 9,498
     - all 9,570
   * - Setup, ``func`` at SS / TT / FF (ps)
     - +69.9 / +164.5 / +201.4
     - +63.1 / +194.5 / +223.8
   * - Hold, ``func`` at SS / TT / FF (ps)
     - +11.6 / +6.2 / +1.2
     - +14.3 / +15.9 / +9.8
   * - Hold, ``shift`` at SS (ps)
     - -0.7 (before the ECO)
     - +15.4
   * - ``CLK_CORE`` latest insertion, skew at SS (ps)
     - 295.1, 56.3
     - 301.5, 60.1
   * - ``CLK_FAB`` skew, tree match at SS (ps)
     - 10.4, 7.7
     - 9.9, 9.7
   * - Hold buffers
     - 2,672, 2.06%
     - 2,882, 2.22%
   * - SLVT share
     - 22.7%
     - 22.8%
   * - Static IR drop VDD / VSS
     - 2.55% / 2.71%
     - 2.55% / 2.71%
   * - Cells after synthesis
     - 68,971
     - 68,789

Not checked
-----------

The models agree with the block at the hand-off load only, and no top was
timed flat with the block. The SRAM paths rest on typical-only views.

``signoff run --release`` on the same built block, in the clone at
``cf0897e``, ended ``SIGNOFF PASS hoylake_acq: 28 passed`` with the same
figures (``R03/release.txt``).

Files
-----

``R03/`` holds the routed wiring picture (M4 to M7), the worst setup and
hold path of each mode and corner from sign-off, the flow's stage reports
before and after the ECO, the ECO's log lines, the hold report and the own
and hand-off checks' results.
