H01: hold lost from global route to extraction
==============================================

Hoylake-ACQ repairs hold at the clock tree stage (placement parasitics,
10 ps), at global route (global-route parasitics, func mode) and in the ECO
on the extracted block. Release 1.0.1 (R05) reached the ECO with -0.3 ps
of hold at FF, although global route had left 5.0 ps, and its ECO could not
route its repair. This run measured, endpoint by endpoint, how much of the
global-route hold slack extraction takes back, to set the margin at global
route from it.

The gap of an endpoint is its hold slack on R05's ``5_grt.odb`` at
global-route parasitics minus its slack on ``6_final.odb`` with the ECO's
extraction of it, at the same corner and mode. Every endpoint under 20 ps
in either database is compared. ``scripts/hold_gap.tcl`` times each
database and mode in a session of its own, set up as
``flow/global_route.tcl`` and ``flow/eco.tcl`` set up timing, and
``scripts/hold_gap.py`` pairs the tables. Run it as
``FLOW_BUILD=<build>/flow tclsh scripts/hold_gap.tcl`` (about 6 minutes).
Its sessions match the flow's own lines: hold 5.0 ps and setup 58.9 ps at
global route (``5_grt.log``), hold -0.3 ps and setup 52.3 ps extracted
(``eco func before`` in ``7_eco.log``).

Results
-------

Gap in ps, global route minus extracted. "Under 5" counts the endpoints
whose extracted slack is under 5 ps, and "needed" is the global-route
margin that would have kept them all at 5 ps (5 ps plus their largest
gap).

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Compared
     - Median
     - P95
     - P99
     - Max
     - Under 5
     - Needed
   * - func, FF
     - 7,377
     - 0.5
     - 3.2
     - 10.4
     - 30.6
     - 16
     - 18.6
   * - shift, FF
     - 7,500
     - 0.5
     - 3.4
     - 10.4
     - 30.6
     - 16
     - 18.6
   * - shift, SS
     - 135
     - -14.9
     - 17.6
     - 18.1
     - 18.8
     - 2
     - 22.4

The estimate is right on average at FF and the gap is a tail. The same 16
endpoints end under 5 ps in both modes. Seven are D pins with gaps up to
13.6 ps (``pilot/capture/word_x[67]/D``), and the worst is
``slave/ahb_hrdata[31]/D``, 10.6 ps at global route and -0.3 ps extracted.
Nine are scan inputs with gaps up to 10.3 ps
(``pilot/capture/word_y[69]/SI``). Over all endpoints under 20 ps the 99th
percentile is 13.6 ps at D pins and 6.0 ps at scan inputs.

A comparison of the paths with the largest gaps (report_checks on both
databases) puts the launch clock 19 to 38 ps later at global route than
extracted, and the capture clock 14 to 24 ps later. The two do not cancel,
because the estimate slows the launch branches more. The mean register
arrival of ``CLK_CORE`` at FF is 190.5 ps at global route against 167.2 ps
extracted.

.. code-block:: text

    gap   launch  data  capture  endpoint (deltas grt - ext, ps)
    10.9  23.2    2.6   14.5     slave/ahb_hrdata[31]$_SDFFE_PP0P_/D
    13.6  30.8    3.5   20.8     pilot/capture/word_x[67]$_DFFE_PP_/D
    30.6  27.5    23.5  23.5     spectrum/accumulator/round/rounded[3]$_DFF_P_/SI

Margins
-------

A 20 ps margin on every endpoint would have repaired 6,753 endpoints at
global route, about 6,000 of them scan inputs, for about 7,000 delay cells.
The flow therefore repairs in two passes (commit ``8a927ae``). The first
takes every endpoint to 12 ps, which covers the scan inputs' gaps up to
7 ps. The second takes the D pins to 20 ps with the scan inputs set false
for hold, and the exception is removed after it. On R05's slacks that is
about 1,300 endpoints and 1,400 delay cells. Two scan inputs of R05 had
gaps over 7 ps, so a few can still reach the ECO under 5 ps, and the ECO
repairs them at extracted parasitics.

Not run: the clock tree stage keeps its 10 ps margin. TT was not
measured. Shift mode at SS has two endpoints with gaps of 15 and 17 ps
(``slave/phase[3]/SI``, ``fab_reset_port/reset/D``), which the ECO's shift
pass repairs. Correcting the clock-net estimate at global route, which is
the cause of most of the gap, was not tried.
