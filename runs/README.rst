Runs
====

Each row is one run of the flow at full size. Slack is in ps, at SS for setup
and FF for hold, with ideal clocks before the tree and the parasitics of the
stage (placement, global route or extraction). Area is standard-cell area
without taps. DRC counts the detailed router's violations. A record of each
run that decided something is in this folder. Paths in the report
excerpts are relative to the clone that ran, with ``build/`` for its build
link; a scratch folder outside the clone is shown as ``<scratch>``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (CLK_CORE)
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - S01
     - ``3886000``
     - synthesis, 8 and 4 lanes
     - not timed
     -
     -
     -
     -
     - 9,991 and 8,555
     - ``S01_lane_count.rst``
   * - P01
     - ``af547f2``
     - placement (8-lane netlist)
     - -89.0
     - not kept
     - not kept
     - not run
     - not run
     - not kept
     - ``P01_P02_placement.rst``
   * - P02
     - ``e1ce5dd``
     - placement (4 lanes)
     - +70.5
     - 0
     - +4.2
     - not run
     - not run
     - 9,045
     - ``P01_P02_placement.rst``
   * - C01
     - ``c1503d7``
     - clock tree, both modes
     - +7.8
     - 0
     - +8.8
     - not run
     - not run
     - 9,569
     - ``C01_clock_tree.rst``
   * - G01
     - ``24dc833``
     - global route (stopped before saving)
     - +17.5 after repair (-34.4 before)
     - not kept
     - +5.0 after repair (-12.5 before)
     - 0
     - not run
     - not kept
     - ``G01_global_route.rst``
   * - R01
     - ``91b1ef6``
     - G01 rerun, detailed route, GDS, whole sign-off (FAIL)
     - +51.0 (sign-off)
     - 0
     - -11.7 (sign-off, shift at SS)
     - 0
     - 2
     - 9,540
     - ``R01_first_route_and_signoff.rst``
   * - P03
     - ``a92ae43``
     - placement, store copies 2.16 um apart
     - +119.0
     - 0
     - +4.8
     - not run
     - not run
     - 9,045
     - ``P03_C02_G02_second_pass.rst``
   * - C02
     - ``a1a3528``
     - clock tree with the late-tail step
     - +81.5
     - 0
     - +10.0
     - not run
     - not run
     - 9,464
     - ``P03_C02_G02_second_pass.rst``
   * - G02
     - ``a1a3528``
     - global route
     - +65.2
     - 0
     - +5.0
     - 0
     - not run
     - 9,472
     - ``P03_C02_G02_second_pass.rst``
   * - R02
     - ``1cf98c9``
     - detailed route, GDS, whole sign-off (FAIL: rtl, structure, slack, record)
     - +69.9 (sign-off)
     - 0
     - +1.2 func, -0.7 shift at SS (sign-off)
     - 0
     - 0
     - 9,472
     - ``R02_second_route_and_signoff.rst``
   * - E02
     - ``8e4d053``
     - ECO on R02: seven CLK_FAB root stages to SLVT, trees 7.7 ps apart
     - +90.1
     - 0
     - +1.2
     - 0
     - 0 (no routing)
     - 9,472
     - ``R02_second_route_and_signoff.rst``
   * - L01
     - ``6da8742``
     - synthesis with RTL register names, floorplan, ``rtl`` check alone
     - not timed
     -
     -
     -
     -
     - 9,310 (with scan flops)
     - ``L01_register_names.rst``
   * - R03
     - ``996d862``
     - clean rebuild by ``make signoff``: synthesis to ECO with routed hold
       repair, views, whole sign-off (PASS)
     - +63.1 (sign-off)
     - 0
     - +9.8 (sign-off, FF)
     - 0
     - 0
     - 9,471
     - ``R03_clean_rebuild.rst``
   * - F01
     - ``c471a94``, ``3ab5bdd``
     - formal split of the last surviving mutant, then the reset race fix
     - not timed
     -
     -
     -
     -
     -
     - ``F01_reset_race.rst``
   * - R04
     - ``c471a94``
     - second rebuild of Release 1.0 to the ECO's routing (stopped for memory)
     - +55.2 (final), as R03
     - 0
     - -3.5 (final, FF), as R03
     - 0
     - 0
     - not kept
     - ``R04_release_10_rebuild.rst``
   * - R05
     - ``6cb8ee4``
     - Release 1.0.1 by ``make signoff``: synthesis to ECO (router stopped,
       block kept after the clock match), views, whole sign-off (PASS)
     - +72.5 (sign-off)
     - 0
     - +2.8 (sign-off, FF)
     - 0
     - 0
     - 9,423
     - ``R05_release_101.rst``
   * - H01
     - ``8a927ae``
     - hold at global route against extracted hold, R05's databases
     - +58.9 (global route)
     - 0
     - +5.0 (global route), -0.3 (extracted, FF)
     - 0
     - not run
     - 9,423
     - ``H01_hold_gap.rst``
   * - E03
     - ``998cdef``
     - ECO router stops on pins without access point: R05's ``func`` pass
       in one session, R06's in fresh sessions
     - +73.8 (R05, not kept), +78.9 (R06)
     - 0
     - +8.1 (R05, not kept), +5.6 (R06)
     - 0
     - 95 (R05), 0 (R06)
     - 9,710
     - ``E03_eco_router_stop.rst``
   * - R06
     - ``998cdef``
     - Release 1.1 by ``make signoff``: spares, port buffers at the pins,
       hold margins, ECO in three sessions, views, whole sign-off (OPEN on
       ``rebuilt`` by plan, PASS with ``--release``)
     - +78.9 (sign-off)
     - 0
     - +5.6 (sign-off, FF)
     - 0
     - 0
     - 9,710
     - ``R06_release_11.rst``
   * - M01
     - ``71d026e``
     - timing models' load axis from the block; ``make views`` and
       ``make check-handoff`` on R06's build, ``--release`` with the new
       views (Release 1.1.1)
     - +78.9 (sign-off, R06's block)
     - 0
     - +5.6 (hold report, FF)
     - 0
     - 0 (R06)
     - 9,710
     - ``M01_model_load_axis.rst``
   * - F02
     - ``ae53258``
     - sequence bit tests on Release 1.1's ``handover_output`` (fail, 7
       of 12 runs) and mutant draws over the new bit
     - not timed
     -
     -
     -
     -
     -
     - ``F02/``
   * - R07
     - ``e288a4b``
     - Release 1.2: metal-only patch on Release 1.1's routed block,
       views, sign-off (``rebuilt`` failed on the 1.1.1 views), then
       ``--release`` at ``b34e735``
     - +78.9 (sign-off)
     - 0
     - +5.6 (sign-off, FF)
     - not run
     - 0 (sign-off ``routing``), 51 router markers off the patch
     - 9,710
     - ``R07_metal_change.rst``
   * - F03
     - ``70b700e``
     - answers to the 28 survivors of the mutant draws with seeds 1 to 5:
       tests ``pilot_lanes``, ``ranking_ties`` and ``search``, 28 proofs,
       2 open; two planted faults of the sequence bit
     - not timed
     -
     -
     -
     -
     -
     - ``F03/``
   * - R08
     - ``4052ab2``
     - Release 1.2.1: the metal change with Release 1.1's module
       instances, views on the SPEF read whole, sign-off (``rebuilt``
       failed on the 1.2 views), then ``--release`` at ``7d92d30``
     - +78.9 (sign-off)
     - 0
     - +5.6 (sign-off and hold report, FF)
     - not run
     - 0 (sign-off ``routing``), 51 router markers on Release 1.1's block
     - 9,710
     - ``R08_release_121.rst``
   * - F04
     - ``1220b89``
     - tests ``core_reset_edges`` and ``search_length`` on Release 1.2.1's
       RTL (both fail) and on the mended RTL of ``61d72e4`` (all twelve
       runs pass)
     - not timed
     -
     -
     -
     -
     -
     - ``F04_reset_edges_search_length.rst``
   * - F05
     - ``800208c``
     - test ``fab_reset_errors`` on Release 1.3's ``ahb_slave`` (fails in
       the seven cases whose ERROR began at the first edge of the fabric
       reset) and on the mended RTL of ``1f9005b`` (all twelve runs pass)
     - not timed
     -
     -
     -
     -
     -
     - ``F05_fabric_reset_errors.rst``
   * - H02
     - ``a5c04ac``
     - the hold report's SS ``shift`` figure against sign-off's, on run
       R09's block: the SDC's reference pin read before and after the SPEF
     - not timed
     -
     -
     - +7.7 (hold report after the fix, SS ``shift``), was +11.0
     -
     -
     -
     - ``H02_hold_report_order.rst``
   * - R09
     - ``43c6687``
     - Release 1.3: the RTL mends of F04 laid out from synthesis, ECO,
       views, sign-off (``rebuilt`` open on the 1.2.1 views), then
       ``--release`` at ``dd21b87``
     - +109.7 (sign-off)
     - 0
     - +7.7 (sign-off, SS ``shift``), +7.8 (FF)
     - 0 congested edges
     - 0
     - 9,792
     - ``R09_release_13.rst``
   * - R10
     - ``1f9005b``
     - Release 1.4: the ERROR mend of F05 laid out from synthesis, ECO,
       views, sign-off (``rebuilt`` failed on the 1.3 views), then
       ``--release`` at ``e76927d``
     - +73.9 (sign-off)
     - 0
     - +9.2 (sign-off, FF, both modes)
     - 0 congested edges
     - 0
     - 9,822
     - ``R10_release_14.rst``
