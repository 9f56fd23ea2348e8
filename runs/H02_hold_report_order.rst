H02: the hold report's port budgets
===================================

On run R09's block, ``make hold-report`` read the worst ``shift`` hold at
SS as 11.0 ps, while sign-off read 7.7 ps on a path from ``scan_in[19]`` to
``pilot/template_feed/symbols[21]``. The report's SS ``shift`` session did
not list that path among its worst three.

Cause
-----

The mode SDCs place their port budgets at the mean register clock arrival
(``at_mean_arrival``), as a ``-reference_pin`` on one register's clock pin,
chosen from the clock arrivals when the SDC is read. Sign-off reads the
SPEF first. ``scripts/hold_report.tcl`` read the SDC first, so it chose the
pin from arrivals without wire parasitics. ``runs/H02/reference_pin_probe.tcl``
times the path both ways on R09's block and SS SPEF
(``H02/probe_and_report.txt``):

.. list-table::
   :header-rows: 1

   * - Order
     - Reference pin
     - Hold slack from ``scan_in[19]``
   * - SDC, then SPEF (the report before)
     - ``pilot/capture/capture_done$_SDFF_PP0_/CLK``
     - +48.44 ps
   * - SPEF, then SDC (as sign-off)
     - ``pilot/offsets[3]...lane/imag_sum[3]$_DFF_P_/CLK``
     - +7.68 ps

Fix
---

``a5c04ac``: the hold report reads the SPEF before the SDC. On R09's block it then reads
SS ``shift`` as 7.7 ps, sign-off's figure; every other corner and mode is
unchanged (``H02/probe_and_report.txt``).

Open
----

These sessions also read a mode SDC before their parasitics, so their port
budgets rest on a reference pin chosen without wires: the ECO stage
(``flow/eco.tcl``), the stage reports (``flow/stage_report.tcl``),
``scripts/check_targets.tcl``, the views (``flow/views.tcl``) and the block
session of ``scripts/check_views.tcl``. In the ECO, hold repair may then
see an input-port path better than sign-off does (by 40.8 ps on the path
above, if the ECO picks the same pin as this probe; not measured in the ECO).
Whether the order changes the views was not checked. None was changed in
this release, whose layout run had started.
