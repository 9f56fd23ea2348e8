R09: Release 1.3, laid out again from the RTL
==============================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
``43c6687``, with ``build`` a new link under ``/var/cache`` and the pinned
thread counts, from 10:19 to 13:28 (11,290 s), uninterrupted and with no
commit pulled in. The RTL carries the two mends of run F04, so the block
was built from synthesis with Release 1.1's flow, and the metal change of
Releases 1.2 and 1.2.1 is not part of the build. Sign-off ended SIGNOFF
OPEN with 29 checks passed and only ``rebuilt`` open, which
``signoff/pending`` listed because ``handoff/`` still held Release 1.2.1's
views. Commit ``dd21b87`` adds the views that R09 built, and ``signoff run
--release`` on R09's block at that commit ended SIGNOFF PASS with 31
checks passed, ``rebuilt`` 14 of 14, ``record`` 19 of 19 and ``faults`` 2
of 2 (``R09/release.txt``). It ran the tests of ``dd21b87``, so its bench
figure ``search_cycles`` is the measured growth of ``ACQ_CYCLES`` per
further search (32,768), where R09's own run printed the ``SEARCH_CYCLES``
register of ``43c6687``'s bench.

The commits between ``43c6687`` and ``dd21b87`` add tests, proofs, records
and documents. One of them changes a comment in
``rtl/fabric_registers.sv``: synthesis of that RTL in the CI run of
``dd7f145`` wrote a ``1_synth.v`` byte for byte R09's (SHA-256
``ba315701...``). No flow script, constraint or setting changed.

Layout
------

The one change to the flow is at global route, which repairs slew and
capacitance 10% inside the limits. At R06 one net read 310 ps there and
332 ps extracted, against the 320 ps limit, and only the ECO's router could
repair it. R09 reached the ECO with no slew or capacitance violation.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, floorplan to regions
     - 132 s, 77 s
     - 68,358 cells, 52.5% at the floorplan
   * - global placement, spares, placement
     - 344 s, 18 s, 65 s
     - setup +103.9 ps with ideal clocks, regions at 36.2% and 57.9%
   * - clock tree
     - 940 s
     - 2,799 hold buffers at 10 ps
   * - global route
     - 1,133 s
     - 0 congested edges, setup +44.2 ps, hold +11.3 ps at FF, 4,708 hold
       buffers
   * - detailed route
     - 2,689 s, 8 threads
     - 0 violations after 8 iterations (20,234 after the first)
   * - fill, final, GDS
     - 387 s
     - extracted: setup +104.6 ps, hold at FF +4.6 ps
   * - ECO
     - 1,912 s
     - clock match, hold to 5 ps, 53 cells and 106 nets, routed clean in
       one session; ``shift`` had nothing to repair
   * - views
     - 1,213 s
     - six models, six SDCs, SPEF, LEF, DEF, GDS, netlists, pins

::

    eco func after the match: setup WNS 104.6 ps, hold WNS 2.3 ps, 0 slew and 0 capacitance violations
    eco func: round 0: the router finished with 0 violations
    eco func after: setup WNS 104.0 ps, hold WNS 7.8 ps, 0 slew and 0 capacitance violations
    eco shift: nothing to repair

``R09/placement.png`` shows the placement with the spare islands and the
region densities, ``R09/wiring.png`` the routed block on M4 to M7, and
``R09/congestion.png`` the global route's congestion map.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R06 (Release 1.1)
     - R09 (Release 1.3)
   * - Cells after synthesis
     - 68,591
     - 68,358
   * - Setup, func, SS / TT / FF (sign-off, ps)
     - +78.9 / +169.9 / +204.5
     - +109.7 / +167.8 / +200.8
   * - Hold, func, SS / TT / FF (sign-off, ps)
     - +15.6 / +9.4 / +5.6
     - +11.0 / +10.5 / +7.8
   * - Hold, shift, SS / TT / FF (sign-off, ps)
     - +15.1 / +9.4 / +5.6
     - +7.7 / +10.5 / +7.8
   * - CLK_CORE insertion, skew (SS, ps)
     - 290.1, 45.9
     - 317.7, 61.3
   * - CLK_FAB skew, match of the trees (SS, ps)
     - 10.6, 8.3
     - 9.6, 7.7
   * - Hold buffers
     - 3,656, 2.74%
     - 4,761, 3.54%
   * - SLVT share of cells
     - 22.3%
     - 22.2%
   * - Standard-cell area
     - 9,710.2 um2
     - 9,792.0 um2
   * - Static IR drop, VDD / VSS
     - 2.55% / 2.71%
     - 2.54% / 2.71%
   * - Power (TT, workload)
     - 68.9 mW
     - 69.0 mW
   * - Scan chains
     - 32 of 295 to 296 flops
     - 32 of 296 to 297 flops, the sequence bit's register in a chain

Setup at SS is 30.8 ps better than R06's, and its worst path runs from
the handover word register to ``eq_handover_word[18]``. The CLK_CORE tree
is 27.6 ps later and 15.4 ps more skewed than R06's, inside the 350 ps and
80 ps limits. The ECO's clock match swapped five ``clock_match_clk_fab``
buffers to SLVT and brought CLK_FAB from 18.5 ps to 7.6 ps after CLK_CORE.
Why the CLK_CORE tree came out later and wider than R06's was not traced.
The tree step placed 2,799 hold buffers (R06: 2,041) and global route
brought them to 4,708 (R06: 3,292), so hold buffers rose by 1,105 in all,
well under 8%.

Hold report and models
----------------------

``make hold-report`` on R09's views (``R09/hold_report.txt``) finds no
endpoint under 5 ps. It reads 11.0 ps at SS in ``shift``, where sign-off
reads 7.7 ps on the path from ``scan_in[19]``. The gap on that port path
was not traced. At R06 and R08 the same mode and corner showed a gap the
other way (report 12.7 and 12.8 ps, sign-off 15.2 ps).

.. list-table::
   :header-rows: 1

   * - Corner
     - ``func`` worst (ps)
     - ``shift`` worst (ps)
     - Endpoints, ``func`` / ``shift``
   * - SS
     - 11.0
     - 11.0
     - 20,594 / 30,123
   * - TT
     - 10.5
     - 10.5
     - 20,594 / 30,123
   * - FF
     - 7.8
     - 7.8
     - 20,594 / 30,123

``make check-handoff`` passed. The models agree with the block at all 42
points, every group within 1.1 ps (``irq``, FF, 40 fF) and the largest
single port within 1.3 ps (``scan_out[31]``), and every output transition
within 1.95% of the block's port slew. Each planted fault failed as it
must (``R09/own_checks.txt``).

Own checks
----------

``check-floorplan``, ``check-targets``, ``check-scan-shift``,
``check-four-state``, ``check-spares`` and ``check-handoff`` all passed
beside sign-off, with 31 planted faults caught. ``check-spares`` ran without
a patch table: 70 islands, 1,400 spares and 70 ties, 200.0 um2 (2.04%), the
worst functional register 19.4 um from an island.

Checksums
---------

``R09/checksums.txt``; the DEF sum is ``0401677a...`` and the GDS digest
``e2b00289...``. No second build of this commit was made.

Not done
--------

The hold-report gap at SS in ``shift`` was not traced, and no top was timed
flat with the block. The SRAMs have typical views only.
