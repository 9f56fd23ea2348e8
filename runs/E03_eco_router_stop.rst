E03: ECO router stopped on a pin without access point
=====================================================

R05's ECO repaired hold with 6 buffers and 253 new or changed cells in
``func`` mode, but its detailed route stopped in both modes in the second
optimization iteration:

.. code-block:: text

   [ERROR DRT-1231] Pin pilot/metric_pipeline/shadow\[470\]$_DFF_P_/D does not have access point

The register had not been touched. A new neighbour had taken its pin's
access points. The ECO kept the block as routed after the clock match,
with hold at FF of +2.8 ps. These runs repeat R05's ``func`` pass on a copy
of its ``6_final.odb``, at the ECO's 8 router threads, to find how the ECO
can route on past such a stop.

Same session
------------

The first attempt caught the error, read the pin from the router's log
(``tee -variable``, since ``catch`` gets only ``DRT-1231``), took the wires
off its net ``pilot/metric_pipeline/_3947_`` inside an incremental global
route, and called ``detailed_route`` again in the same session. The pass
repeated R05 to the stop exactly (27 minutes), and the second call did not
stop. It did not read the block again, though. It kept the stopped
router's own state and redid pin access and track assignment on top of it,
so its first iteration left 20,470 violations.

.. list-table:: Violations after each iteration
   :header-rows: 1

   * - Call
     - 0
     - 1
     - 2
     - 3
     - 4 to 64
   * - First (stopped in iteration 2)
     - 284
     - 94
     - stopped
     -
     -
   * - Second, same session
     - 20,470
     - 2,311
     - 1,531
     - 139
     - 95

The 95 that stayed have nearly the make-up of the 94 that the first call
had after its second iteration: 69 metal spacing, 20 shorts and 6 end-of-line
keep-outs. In 59 of them a clock root net meets ``VDD`` or ``VSS`` on M1 or
M2, and the 20 shorts are between new and kept signal nets on M2. From
iteration 5 on the router spent no time on them. So they come from the
ECO's own route rather than from the retry, but they were not compared
location by location. With violations left, the ECO kept the unrepaired
block. The repaired block would have read setup +73.8 ps and hold +8.1 ps
at FF.

Fresh session
-------------

Since a second call starts from the stopped state, ``flow/eco.tcl`` now
writes the named pins to ``build/backend/<stage>_blocked_pins.txt`` and
ends with code 3, and the stage runs the mode again in a new session
(commit ``998cdef``). A round after the first takes the wires off the
nets of every pin named before, and off every signal net of a cell whose
pin was named twice, at most three more rounds.

The release rebuild R06 (commit ``998cdef``) exercised it. Its ECO had
only a slew violation to repair in ``func`` mode (two new or changed
cells, three nets to route), and its router stopped on two other untouched
register pins in turn, on a scan enable and on a scan input. The third
session took the wires off both pins' nets as well and routed clean:

.. code-block:: text

   eco func: 2 new or changed cells
   [ERROR DRT-1231] Pin registers/lag_first\[3\]$_SDFFE_PP0P_/SE does not have access point
   eco func: round 0: the router stopped (DRT-1231) with 42 violations, on pins without access point: registers/lag_first\[3\]$_SDFFE_PP0P_/SE
   eco func: round 0: ROUTING AGAIN in a fresh session, round 1
   eco func: round 1: 1 more nets, on the pins that stopped the router before: registers/lag_first\[3\]$_SDFFE_PP0P_/SE
   [ERROR DRT-1231] Pin spectrum/correlation/lanes\[2\].multiply/lagged\[15\]$_DFF_P_/SI does not have access point
   eco func: round 1: the router stopped (DRT-1231) with 70 violations, on pins without access point: spectrum/correlation/lanes\[2\].multiply/lagged\[15\]$_DFF_P_/SI
   eco func: round 1: ROUTING AGAIN in a fresh session, round 2
   eco func: round 2: 2 more nets, on the pins that stopped the router before: registers/lag_first\[3\]$_SDFFE_PP0P_/SE, spectrum/correlation/lanes\[2\].multiply/lagged\[15\]$_DFF_P_/SI
   eco func: round 2: the router finished with 0 violations
   eco func after: setup WNS 78.9 ps, hold WNS 5.6 ps, 0 slew and 0 capacitance violations
   eco shift: nothing to repair

.. list-table:: Violations after each iteration, R06
   :header-rows: 1

   * - Session
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - Round 0
     - stopped
     -
     -
     -
     -
     -
   * - Round 1
     - 84
     - 70
     - stopped
     -
     -
     -
   * - Round 2
     - 89
     - 70
     - 68
     - 2
     - 2
     - 0

A round costs a whole ``func`` pass, extraction and clock match
included, about 15 minutes before the route and 21 minutes of routing in
the round that finished. Neither stopped pin lay beside a changed cell,
so the stop comes from the router's pin access on the routed block rather
than from the repair's placement.

Not run: the R05 case itself in a fresh session (its router was busy with
the release builds), and a fourth round or the widening to every net of a
cell, which no stop reached. The 95 violations that R05's same-session
retry kept were not explained.
