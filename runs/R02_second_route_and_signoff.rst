R02: second detailed route, GDS and sign-off run
================================================

R02 routed, filled and streamed the G02 block
(``P03_C02_G02_second_pass.rst``) at commit ``1cf98c9``, and ran the whole
sign-off on its final database with ``-D stage=6_final`` at commit
``e75d84e``, before the ECO.

Detailed routing
----------------

Routing on eight threads took 80 minutes and peaked at 25 GB. It ended
clean at the seventh iteration, with the store copies apart::

    violations by iteration: 19567, 2268, 1373, 41, 3, 3, 0
    Total wire length = 315910 um.
    Total number of vias = 677064.
    detailed route: 0 violations

The wiring on M4 to M7 is in ``R02/wiring.png`` (``make routed-picture``
draws it from the GDS).

Timing and clocks after extraction
----------------------------------

The final stage's report (``R02/6_final_func.txt``)::

    clock     check corner    WNS ps      TNS ps   failing
    CLK_CORE  setup slow       69.9         0.0         0
    CLK_CORE  hold  fast        1.2         0.0         0
    CLK_FAB   setup slow      165.2         0.0         0

    clock     tree     corner    mean     min     max    skew    slew registers
    CLK_CORE  clk_core slow    266.0   238.8   295.1    56.3    28.6      8681
    CLK_FAB   clk_fab  slow    292.6   288.0   298.4    10.4    23.9       793

The CLK_CORE insertion (295.1 ps) and skew (56.3 ps) are inside their
limits. The two trees' means stand 26.6 ps apart against the 20 ps allowed.
The tree stage matched them to 0.3 ps with placement parasitics, and
extraction took CLK_CORE's long M5 branches down further than CLK_FAB's
chain of nine root stages (16.2 ps apart at TT, 10.1 ps at FF).

Sign-off
--------

``SIGNOFF FAIL`` after 68 minutes on four cores (``R02/signoff.txt``)::

    SIGNOFF FAIL hoylake_acq (not signed off): 25 passed; failed: rtl,
    structure, slack, record; not applicable: frozen, antenna, rebuilt,
    levels, faults

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - pass
     - lock, size, design, bench, coverage, mutants, gatesim (24 items, the
       synthesized and the final netlist), equiv, crossings, goals,
       placement, macros, grid, routing, lvs, drc (75 of 374 windows),
       power, ir (VDD 2.55%, VSS 2.71%), parasitics, electrical, corners,
       clocks, sdc, constrained, exceptions
   * - fail
     - rtl, structure, slack (one shift hold endpoint), record (no row in
       ``runs/signoff.csv`` yet)

Every failure of R01 is gone. The remaining ones:

* structure named ``eq_handover_word[31:19]`` as constant outputs and
  ``ahb_htrans[0]`` as an unread input. Both follow the interface, and both
  now stand under ``[[allow]]`` with the reason. No run has read those
  entries yet.
* rtl counted 979 of 9,498 registers whose next state differs from the
  RTL: 939 it could not match, and 40 that differ in its random runs, all
  of them ``slave.ahb_hrdata``, ``slave.phase`` and the other registers of
  the AHB slave that read the fabric registers. The unmatched ones are
  mostly the fabric registers (thresholds, profile lags, timeouts) and the
  peak search's registers. The fabric
  registers that are module outputs (``registers.frames``,
  ``registers.band_shift`` and others) stand "only in the final netlist".
  equiv proves the final netlist equal to the synthesized one, and gatesim
  passes every bench run on both, so the mismatch lies between the RTL as
  this check reads it and synthesis. It is not explained yet, and stands in
  ``signoff/pending``.

Worst paths at each mode and corner, from the sign-off's own timing
reports (``R02/worst_paths.txt``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup slack (ps)
     - Hold slack (ps)
   * - func
     - SS
     - +69.9
     - +11.6
   * - func
     - TT
     - +164.5
     - +6.2
   * - func
     - FF
     - +201.4
     - +1.2
   * - shift
     - SS
     - +2000.8
     - -0.7
   * - shift
     - TT
     - +2690.8
     - +6.2
   * - shift
     - FF
     - +3013.6
     - +1.2

The one hold miss is ``scan_in[16]`` to the first flop of chain 16
(``slave/ahb_hrdata[23]``) at SS, where the port's budget counts from the
CLK_CORE mean and the flop hangs on the later CLK_FAB tree. The flow's own
session read +7.4 ps there at SS. The ECO's hold floor of 5 ps and margin
of 10 ps cover it, and taking a stage off the CLK_FAB root clocks that flop
about 18 ps earlier.

The ECO
-------

The ECO stage (commit ``8e4d053``) read the routed block, extracted it,
and swapped the CLK_FAB root's match stages from LVT to SLVT one at a time
until the two means stood within 10 ps. Seven swaps of about 2.7 ps each
took the gap from 26.6 ps to 7.7 ps. Swapped cells keep their footprint
and pins, so no wire changed and no routing was needed. Nothing else
called for repair in either mode (``R02/eco.txt``)::

    eco func before: setup WNS 69.9 ps, hold WNS 1.2 ps, 0 slew and 0 capacitance violations
    eco func: CLK_FAB mean insertion 26.6 ps after CLK_CORE, 9 LVT match stages
    eco func: clock_match_clk_fab_25230 swapped to SLVT, CLK_FAB now 7.7 ps after CLK_CORE
    eco func after the match: setup WNS 90.1 ps, hold WNS 1.2 ps, 0 slew and 0 capacitance violations
    eco shift: nothing to repair

The ECO's stage report (``R02/7_eco_func.txt``)::

    CLK_CORE  clk_core slow    266.0   238.8   295.1    56.3    28.6      8681
    CLK_FAB   clk_fab  slow    273.7   269.1   279.5    10.4    23.9       793

Two earlier ECO attempts on this block failed. The first took the last
match stage off the CLK_FAB root and repaired hold below a 5 ps floor (271
new or changed cells, 542 nets). Its incremental detailed route on eight
threads reached 30 GB beside a sign-off run and was killed for memory. On
four threads the same route stood at 665,750 violations at 30% of its first
iteration, and was stopped. The cause of that count was not found. The swap
needs no routing, so the ECO was rewritten around it.

The whole sign-off run on the ECO's block (commit ``8e4d053``, with
``--record``) was stopped after its first 14 checks. Structure passed with
the two new ``[[allow]]`` entries, and equiv, crossings, placement, macros,
grid, parasitics and electrical passed, but lvs failed::

    fail gds/wires: 10 wires, vias or pins of the database are missing from
    the GDS: on M2 at 46.734 42.003 um, on M2 at 50.736 80.577 um, ...

The ECO's DEF differed from the final stage's in the encoding of every
wire, not only in the seven swapped masters. The ECO had extracted in the
session that wrote its database, and extraction re-encodes the wires it
reads. The GDS streamed from that DEF lost ten M2 shapes. The ECO now
extracts a scratch copy in a session of its own (``flow/extract.tcl``), so
the saved database keeps the router's wires, and the stage was run again.
Its DEF now differs from the final stage's only in the seven swapped
masters. The own checks on the ECO block are in ``R02/own_checks_eco.txt``.

The whole run on the rebuilt ECO block (E02, commit ``9609e94``, with
``--record``) had passed 20 checks when this record was written
(``R02/signoff_eco_partial.txt``): lvs now passes, structure passes with the
``[[allow]]`` entries, and the shift hold endpoint is met, so its pending row
was removed (sign-off asked for that). The slack check failed only on that
stale row. rtl, routing, macros, ir, drc, gatesim, mutants, goals and record
had not finished, and their results on this block are not known.
