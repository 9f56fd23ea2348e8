R06: Release 1.1 rebuild and sign-off
=====================================

``make signoff SIGNOFF_FLAGS=--record`` rebuilt the block in a fresh clone
of commit ``998cdef``, with ``build`` a new link under ``/var/cache`` and
the pinned thread counts. It ran uninterrupted from 05:03 to 08:36
(12,767 s) and exited 0, and no commit was pulled into the clone while it
ran. The RTL is Release 1.0.1's, so synthesis gave the same 68,591 cells.
The layout is new: 70 spare islands after global placement, the output
port buffers on the core edge at their pins, and hold repaired at global
route to 20 ps at D pins and 12 ps at scan inputs (run H01).

An earlier start of the same build at ``58f1dab`` was stopped during
synthesis by hand, because the ECO's retry was moved into a fresh session
(run E03) before any layout stage had run.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, floorplan to regions
     - 185 s, 93 s
     - 68,591 cells, 52.6% at the floorplan
   * - global placement, spares, placement
     - 484 s, 26 s, 76 s
     - 55 output buffers moved to their pins, 70 islands of 21 cells
   * - clock tree
     - 954 s
     - 2,041 hold buffers at 10 ps
   * - global route
     - 894 s
     - 0 overflow, 802 and 449 hold buffers (12 ps, then 20 ps at D pins),
       setup +62.1 ps, hold +11.0 ps at FF
   * - detailed route
     - 2,618 s, 8 threads
     - 0 violations with the spares in
   * - fill, final, GDS
     - 394 s
     - extracted: setup +56.1 ps, hold at FF +6.4 ps in both modes, one
       slew miss at SS (``scan_out_gate_3/A``, 332 ps against 320 ps)
   * - ECO
     - 4,831 s
     - three ``func`` sessions (run E03), then ``shift`` had nothing to
       repair
   * - views
     - 731 s
     - six models, six SDCs, SPEF, LEF, DEF, GDS, netlists, pins

The block reached the ECO with hold above 5 ps at FF in both modes, as the
global-route margins intended (``5_route`` reports: +6.4 ps at FF in
``func`` and ``shift``). In ``shift`` at SS two endpoints stood at -1.2 ps,
which the ECO's clock match lifted above 8 ps. The ECO had only the slew
miss to repair. Its router stopped twice on untouched register pins, and
the third session routed clean:

.. code-block:: text

   eco func after the match: setup WNS 79.2 ps, hold WNS 6.4 ps, 1 slew and 0 capacitance violations
   eco func: round 0: the router stopped (DRT-1231) with 42 violations, on pins without access point: registers/lag_first\[3\]$_SDFFE_PP0P_/SE
   eco func: round 1: the router stopped (DRT-1231) with 70 violations, on pins without access point: spectrum/correlation/lanes\[2\].multiply/lagged\[15\]$_DFF_P_/SI
   eco func: round 2: the router finished with 0 violations
   eco func after: setup WNS 78.9 ps, hold WNS 5.6 ps, 0 slew and 0 capacitance violations
   eco shift: nothing to repair

The slew miss would not have needed the ECO with 10% slew margin at
global route (310 ps there). That change (``3becd55``) was made while this
run was going and reverted (``dddc822``), because it was not in the
released build. It is left for the next release.

Sign-off
--------

``runs/R06/signoff.txt`` has every check line:

.. code-block:: text

   OPEN  rebuilt      2 of 14 items passed, 4 s
   PASS  electrical   13 of 13 items passed, 337 s
   PASS  slack        36 of 36 items passed, 345 s
   PASS  lvs          7 of 7 items passed, 353 s
   PASS  clocks       13 of 13 items passed, 805 s
   PASS  rtl          7 of 7 items passed, 1092 s
   PASS  gatesim      24 of 24 items passed, 1213 s
   PASS  drc          3 of 3 items passed, 1384 s
   PASS  mutants      2 of 2 items passed, 1471 s
   SIGNOFF OPEN hoylake_acq (not signed off): 28 passed; open: rebuilt; not applicable: frozen, antenna, levels, faults, record

``rebuilt`` was open by plan: the committed views were Release 1.0.1's, and
``signoff/pending`` listed it. The LEF and the pin report were equal, the
twelve models and SDCs were not. The views of this run were committed
(``1b1180b``) and ``signoff run --release`` was run on the same block at
that commit (``runs/R06/release.txt``). It ended SIGNOFF PASS with 30
checks passed, ``rebuilt`` 14 of 14 and ``record`` 19 of 19. The spare registers and gates
passed ``structure``, ``rtl``, ``equiv``, ``gatesim``, ``lvs`` and
``clocks`` without any entry.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - R05 (Release 1.0.1)
     - R06 (Release 1.1)
   * - Setup, func, SS / TT / FF (ps)
     - +72.5 / +231.5 / +256.7
     - +78.9 / +169.6 / +204.7
   * - Hold, func, SS / TT / FF (ps)
     - +12.0 / +6.8 / +2.8
     - +15.6 / +9.4 / +5.6
   * - Hold, shift, SS / TT / FF (ps)
     - +12.9 / +6.8 / +2.8
     - +15.1 / +9.4 / +5.6
   * - CLK_CORE latest register and skew, SS (ps)
     - 293.0, 48.5
     - 290.1, 45.9
   * - CLK_FAB skew, match (ps)
     - 11.5, 9.3
     - 10.6, 8.3
   * - Hold buffers
     - 2,469, 1.91%
     - 3,656, 2.74%
   * - SLVT share
     - 23.2%
     - 22.3%
   * - IR drop VDD / VSS
     - 2.55% / 2.71%
     - 2.55% / 2.71%
   * - Power (workload)
     - 68.8 mW
     - 68.9 mW
   * - Standard-cell area, spares included
     - 9,423.0 µm²
     - 9,710.2 µm²

The own checks beside sign-off all passed (``runs/R06/own_checks.txt``),
each planted fault failing. ``check-spares`` found all 70 islands whole,
every spare input on its tie net, every output open, and the worst
functional register 19.4 µm from an island (median 9.8 µm, 25 µm
allowed). The spares take 200.0 µm², 2.06% of the standard-cell area.
Five islands in the south-west corner (``south_r0c0`` to ``south_r0c3``
and ``south_r1c0``) are the nearest island of no register, because no
logic was placed there. The grid spreads islands evenly over each area
rather than by the logic's density.

The RTL is Release 1.0.1's, and the bench, coverage and mutant checks
passed again in this run: all 16 bench items, 100% of lines and branches
with the listed exclusions, and 93.3% of mutants and 90.0% of control
mutants killed.

Hand-off checks
---------------

``make check-handoff`` ran on this build at ``1b1180b``
(``runs/R06/handoff_checks.txt``, ``runs/R06/hold_report.txt``). The pin
order, the hand-off SDCs, the abstract and the hold report passed. Hold is
at least 5.6 ps at every corner in both modes, with no endpoint under
5 ps, and the hold buffers take 2.74% of the standard-cell area. The
models agreed with the block within 3 ps at 30 of the 42 points (six corner
and mode pairs, seven loads and transitions). Every input group agreed
within 0.5 ps and ``irq`` within 1.5 ps. The 12 misses are all the
``handover`` group at 40 fF, 3.1 to 3.2 ps optimistic for setup, against
4.1 ps at R05. Moving the port buffers to their pins took about 1 ps off,
so the wire to the pin was only part of the cause. The rest was not
traced. The model's load axis steps from 23 to 46 fF, and a load axis
taken from the block's own timing at each load is the next fix.
``check-handoff`` therefore exits non-zero, and ``check_views`` stays in
``signoff/pending``. Each planted bad input failed as it should.

Checksums
---------

``runs/R06/checksums.txt`` holds the SHA-256 sums of the views, the GDS
summed without its header dates and each SPEF without its ``*DATE`` line.
The LEF equals Release 1.0.1's, since no pin moved. No second build of
``998cdef`` was made, so it is not shown that another build gives the
same DEF sum. A build of the same stage scripts in another folder
(``/var/cache``, not kept) gave the same synthesized netlist, placement
and global-route guides, but its placement DEF listed the members of one
region group in another order. A DEF sum can therefore differ between
builds whose layout is equal, and the ``GROUPS`` section should be left out
when two builds are compared.

``make checksums`` on an empty build now stops without starting a stage:

.. code-block:: text

   checksums: /tmp/emptyb/flow/views/hoylake_acq.def is missing, build it first (make views)
   make: *** [flow/backend.mk:107: checksums] Error 1
