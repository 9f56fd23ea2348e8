R07: Release 1.2, the handover sequence bit in the metal layers
===============================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
``e288a4b``, with ``build`` a new link under ``/var/cache`` and the pinned
thread counts, from 19:20 to 20:35 (4,521 s), uninterrupted and with no
commit pulled in. It unpacked Release 1.1's routed block from ``start/``
(DEF sum ``c2c251cc...``, the sum of ``runs/R06/checksums.txt``), made the
sequence bit from spares in the metal layers, wrote the views and ran
sign-off and the own checks. Sign-off ended SIGNOFF FAIL with 29 checks
passed and only ``rebuilt`` failed, because the committed views were still
Release 1.1.1's. Commit ``b34e735`` adds the views that R07 built, and
``signoff run --release`` on R07's block at that commit ended SIGNOFF PASS
with 31 checks passed, ``rebuilt`` 14 of 14 and ``record`` 19 of 19
(``release.txt``).

Two earlier starts of the same build (at ``29ade5a`` and ``d296ed8``) were
stopped by their process group within minutes, once a dev build showed that
the views stage refused the DEF's date and that ``frozen`` counted the
retired tie cell as removed; both are fixed in ``e288a4b``.

The patch
---------

``flow/metal_patch.txt`` connects seven spares: a ``DFFHQNx1``, two
``INVx2``, an ``XOR2x2``, a ``NAND2x1`` and a ``BUFx6f`` of island
``north_r0c11`` (the nearest to the handover registers) and the ``BUFx6f``
of ``north_r0c13`` (the nearest to the port's pin) as the port buffer. The
register keeps the bit, its QN feeds an inverter, and the next state is
``not_reset & (bit ^ decision)`` from the existing nets ``handover/_001_``
(QN of ``handover/unit_reset``) and ``handover/net3135`` (the buffered
strobe decision). The read decode of ``HANDOVER`` already existed as the
``A1`` term of ``registers/_10553_``, which the patch moves from the port
net to its own buffered net. The tie cell that held bit 31 at 0 stays in
place on a net of its own. The register is clocked from
``clknet_leaf_24_clk_core_regs``, the leaf of four of the word's registers.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - start
     - seconds
     - unpacked, sum checked, ``c2c251cc...``
   * - metal change (``8_metal``)
     - 1,553 s, 8 threads
     - 38 table lines, 13 nets whose pins change, 0 cells added, removed,
       moved or resized (602,621), 51 router markers, none on the patch's
       nets
   * - views
     - 750 s
     - six models, six SDCs, SPEF, LEF, DEF, GDS, netlists, pins
   * - synthesis, floorplan, macros, start stream
     - 126 s, 18 s, 14 s, 26 s
     - 68,594 cells (68,591 at Release 1.1)

The router walks the whole die, so four iterations took 22 minutes. After
its first pass it marked 90 spacing violations, and 51 stayed after the
second. Every one lies between Release 1.1's clock trunks, which carry a
double-spacing rule, and the rails or their neighbours, none on a net of the
patch (``8_metal_markers.txt``):

::

    51 router markers after 1 rounds, 0 on the patch's nets
      1  Metal Spacing between clknet_0_clk_fab and registers/_01601_
      1  Metal Spacing between VDD and clock_match_clk_fab_75236

Those trunks have no global route in the metal stage, so the router cannot
move them, and a trial that let it run a fifth (stubborn-tile) iteration
spent over ten minutes without removing one. The stage stops after four
iterations and fails on any marker that touches a patched net. Sign-off's
``routing`` and ``drc`` checks pass on the result. The router also wrote 31
untouched clock nets back without their ``TAPER`` flags, at the same
coordinates; ``flow/restore_nets.py`` gives every untouched net its start
wiring back and stops if anything but that flag differs. ``frozen`` then
counts 12 nets rerouted (``8_metal_nets.txt`` lists 13, the tie cell's net
has no wire).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R06 (Release 1.1)
     - R07 (Release 1.2)
   * - frozen: cells added, removed, resized, moved
     - not run
     - 0, 0, 0, 0
   * - frozen: nets rerouted
     - not run
     - 12
   * - Setup, func, SS / TT / FF (sign-off)
     - +78.9 / +169.6 / +204.7 ps
     - +78.9 / +169.9 / +204.5 ps
   * - Hold, func, SS / TT / FF (sign-off)
     - +15.6 / +9.4 / +5.6 ps
     - +15.6 / +9.4 / +5.6 ps
   * - Hold, shift, SS / TT / FF (sign-off)
     - +15.1 / +9.4 / +5.6 ps
     - +15.2 / +9.4 / +5.6 ps
   * - Output hold at ``eq_handover_word[31]``, func, SS / TT / FF (sign-off)
     - tied
     - +124.5 / +91.9 / +71.6 ps
   * - Power (sign-off)
     - 68.878 mW
     - 68.880 mW
   * - Changed masks
     - 
     - M1, V1, M2, V2, M3, V3, M4, V4, M5

The new paths, from ``make metal-report`` (one session a corner and mode,
on the views' SPEF, ``metal_paths.txt``). The version at ``e288a4b`` also
printed a block-wide worst slack of its own session, which disagrees with
sign-off for the reason given at the end; those lines are left out of the
committed copy, and later versions no longer print them:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup
     - Worst hold
     - Worst setup path
   * - func SS
     - +134.3 ps
     - +90.2 ps
     - register to ``eq_handover_word[31]``
   * - func TT
     - +191.2 ps
     - +57.7 ps
     - register to ``eq_handover_word[31]``
   * - func FF
     - +236.0 ps
     - +40.0 ps
     - register to ``eq_handover_word[31]``
   * - shift SS / TT / FF
     - +4,268.2 / +4,410.6 / +4,485.7 ps
     - +90.2 / +57.7 / +40.0 ps
     - ``HANDOVER`` read into ``slave/ahb_hrdata[31]``

The worst hold of each corner is the register's own loop through the NAND
and the inverter. The register's clock arrives 0.0 to 0.7 ps after the
handover registers' (168.4 ps against 167.8 to 168.4 ps at FF), so no spare
was needed for hold.

The changed masks, from ``make mask-diff`` against Release 1.1's stream of
the start (whose GDS digest is R06's, ``3b90b5a0...``), every other layer
the same (``mask_diff.txt``):

::

    layer     name                  start    changed      xor um2  polygons   texts  verdict
    19/0      M1                  1961148    1961154     0.010741        59       0  changed
    20/0      M2                  1044626    1044758      2.53883       231       0  changed
    21/0      V1                  2939181    2939187     0.058968       182       0  changed
    25/0      V2                   449322     449406     0.122472       378       0  changed
    30/0      M3                   770700     770856      6.08654       180       0  changed
    35/0      V3                    91044      91059     0.020304        47       0  changed
    40/0      M4                   136880     136900      2.37271        23       0  changed
    45/0      V4                    47636      47634     0.002304         4       0  changed
    50/0      M5                    33139      33136     0.026448         2       0  changed

The patch routes on M2 to M4. V4 and M5 change because the port pin of
``eq_handover_word[31]`` lies on M5, and the net's old via stack to it is
replaced.

Both guards on the start were seen to fail once on a bad input
(``start_sum_check.txt``): the metal stage on a DEF cut short and altered
stops with ``metal: STOP`` and exit code 1, and ``make start`` with one
digit of the committed sum changed stops without writing the DEF.

Repeat
------

``make metal`` ran again from a second fresh clone of ``b34e735`` (whose
flow files are ``e288a4b``'s) into a new build folder, 1,499 s, after R07
had ended. Its DEF has R07's sum, ``54af1bd9...``, and its GDS R07's digest
with the dates zeroed, ``ec0d3da0...``, so the metal stage repeats to the
same DEF. An earlier trial on a dev build, with the table less its
tie-cell line, also differed from R07 only in that one-pin net. The views'
checksums are in ``checksums.txt``.

Own checks
----------

``check-targets``, ``check-scan-shift``, ``check-four-state``,
``check-spares``, ``check-handoff`` and ``mask-diff`` passed beside
sign-off, with their planted faults failing. ``check-spares``: 7 spares used
in 2 islands (2 buf, 1 dff, 2 inv, 1 nand2, 1 xor2), 30 of 30 table lines
hold, 1,393 unused spares checked as before. Scan: 32 chains of 295 to 296
flops, the new register in none. ``check-views``: all 42 points pass, every
output transition within 2.0% of the block's port slew, and every one of the
56 driven outputs in ``func`` has a clock-to-output arc, bit 31 included.

What is wrong or unchecked
--------------------------

- Every views session read its own extracted SPEF with OpenSTA warnings
  ``STA-1648`` and ``STA-1650`` (an instance pin or a net of the SPEF not
  found), each stopped at its limit of 1,000, where R06's views had none.
  A probe after the run found the likely cause: R06's database holds the
  netlist's 116 module instances, the block read from DEF holds none, and
  its names keep the ``/`` of the hierarchy (``registers/_06884_``), which
  OpenSTA takes as a divider when it reads the SPEF back. No fix was tried. Sign-off extracts for itself and is not affected, but the project's
  own timing on that SPEF is: the hold report gives -24.2 ps at FF (a
  ``fakeram`` write-data pin) where sign-off gives +5.6 ps
  (``hold_report.txt``), ``check-targets`` gives a tree match of 18.9 ps
  (8.3 ps at R06), and the models' input constraints moved by up to about
  3 ps from Release 1.1.1's at ports that the patch does not touch.
  ``check-views`` passes because it times the block with the same SPEF.
  The hand-off models of Release 1.2 therefore rest on a partly read SPEF.
- The metal report times the new paths on the same SPEF. Sign-off's own
  output hold at the new port (+71.6 ps at FF) agrees in kind.
- The combinational ``scan_en`` to ``scan_out`` arcs of the shift models
  are not rewritten from the block, and their minimum transitions lie up to
  12.3% under the block's port slews; ``check-views`` prints them as a note.
