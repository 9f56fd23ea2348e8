R08: Release 1.2.1, the hand-off read whole
===========================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
``4052ab2``, with ``build`` a new link under ``/var/cache`` and the pinned
thread counts, from 23:20 to 01:12 (6,709 s), uninterrupted and
with no commit pulled in. It unpacked Release 1.1's routed block from
``start/``, made the metal change again, now with Release 1.1's module
instances restored, wrote the views and ran sign-off and the own checks.
Sign-off ended SIGNOFF FAIL with 29 checks passed and only ``rebuilt``
failed, because the committed views were Release 1.2's. Commit ``7d92d30``
adds the views that R08 built, and ``signoff run --release`` on R08's block
at commit ``7d92d30`` ended SIGNOFF PASS with 32 checks passed, ``rebuilt`` 14 of 14, ``record`` 19 of 19 and ``faults`` 2 of 2 (``R08/release.txt``).
The commits between ``4052ab2`` and ``7d92d30`` add tests, proofs, the
router probe on a database and no stage input.

Cause
-----

R07's views sessions read the block's own SPEF with over 1,000 pins and
1,000 nets not found. Short sessions on R07's block (``R08/spef_probe.txt``)
showed why. DEF carries no module hierarchy, so the block that the metal
stage read from DEF was flat, with the module paths inside its cell and net
names (``registers/_06884_``). OpenSTA in OpenROAD takes the ``/`` in a
SPEF name as a hierarchy divider and finds no instance ``registers`` on
such a block. Escaping the ``/`` in the SPEF did not help. Giving the same
block Release 1.1's 116 module instances did: the same SPEF then read with
nothing unfound. R07's netlist also reads it whole, in OpenROAD and in
``sta``, so the SPEF itself was right.

Fix
---

The fix is in the metal stage, where the block is read from DEF. The
stage gives the block Release 1.1's module instances before it writes its
database (``flow/hierarchy.tcl``), from ``start/hoylake_acq_1.1.hierarchy``,
which ``scripts/write_hierarchy.tcl`` wrote from Release 1.1's routed
database. A cell goes into the instance whose path is the longest prefix of
its name. On Release 1.1's database that rule places all 602,621 cells as
they are (67,629 in module instances), and the stage checks the count:

::

    hierarchy: 116 module instances, 67629 cells in them, as in .../start/hoylake_acq_1.1.hierarchy

This was chosen over a SPEF with other names because it keeps every name
of the hand-off as Release 1.1's, and every session reads the database as
it read Release 1.1's. The stage writes the same DEF, netlist and GDS as
R07 (below).

Every session that reads a SPEF now reads it through ``read_parasitics``
(``flow/parasitics.tcl``), which stops on any pin or net not found and on
any other reader message that the session has not listed. On R07's block
and SPEF it stops:

::

    parasitics: STOP, build/flow/views/hoylake_acq_SS.spef was not read whole: 1000 pins and 1000 nets
    not found (at least: the reader stopped printing STA-1650 and STA-1648), 0 other messages not listed

``make check-parasitics`` reads each of R08's SPEFs on R08's block, and
then R08's SS SPEF on R08's block read flat from its DEF, which must stop:

::

    parasitics: read build/flow/views/hoylake_acq_SS.spef, every pin and net found
    parasitics: read build/flow/views/hoylake_acq_TT.spef, every pin and net found
    parasitics: read build/flow/views/hoylake_acq_FF.spef, every pin and net found
    negative test flat-block: PASS, the check failed as it should:
        parasitics: STOP, build/flow/views/hoylake_acq_SS.spef was not read whole: 1000 pins and 1000 nets not found ...

Geometry
--------

R08's DEF, netlists, LEF, SPEFs and GDS have the sums of R07's
(``R08/checksums.txt``; the GDS without its dates). The DEF sum is
``54af1bd9...``. ``make metal-picture`` on R08's block drew
``R08/8_metal_change.png`` and its zoom, byte for byte R07's pictures.
``make mask-diff`` with R07's GDS as the start and no
layer allowed (``R08/mask_diff_r07.txt``):

::

    layer     name                  start    changed      xor um2  polygons   texts  verdict
    19/0      M1                  1961154    1961154            0         0       0  same
    ...       (44 layers, all same)
    changed layers: none
    PASS no layer changed

Figures
-------

.. list-table:: Hold report, worst slack in ps (``make hold-report``)
   :header-rows: 1

   * - Corner, mode
     - R06
     - R07
     - R08
     - Sign-off, R08
   * - SS ``func`` / ``shift``
     - +15.6 / +12.7
     - +3.2 / -1.2
     - +15.6 / +12.8
     - +15.6 / +15.2
   * - TT ``func`` / ``shift``
     - +9.4 / +9.4
     - -6.5 / -6.5
     - +9.4 / +9.4
     - +9.4 / +9.4
   * - FF ``func`` / ``shift``
     - +5.6 / +5.6
     - -24.2 / -24.2
     - +5.6 / +5.6
     - +5.6 / +5.6

No endpoint is under 5 ps at any corner in R08, as in R06. The report
agrees with sign-off in every corner and mode but ``shift`` at SS, where it
reads +12.8 ps on the path from ``scan_in[22]`` that sign-off reads at
+15.2 ps. R06 read the same path at +12.7 against +15.2; the gap lies on
that input port's path and was not traced further. The report
times 20,530 ``func`` and 30,034 ``shift`` endpoints, one fewer than R06.
The metal change adds two endpoints (``spare_north_r0c11_dff_0/D`` and the
port ``eq_handover_word[31]``, now driven) and removes three
(``registers/_10553_`` A2 and A3 and ``registers/_10554_`` B2). In
Release 1.1 the net ``eq_handover_word[31]`` held the A1 term of
``registers/_10553_`` at a tied 0, so the timer ended paths at those pins.
The patch moves that term to the net ``handover_sequence_read``. The lists
of both blocks were compared pin by pin.

.. list-table:: Clock trees at SS (``make check-targets``)
   :header-rows: 1

   * - Figure
     - R06
     - R07
     - R08
   * - CLK_CORE insertion, latest register
     - 290.1 ps
     - 283.1 ps
     - 290.1 ps
   * - CLK_CORE skew
     - 45.9 ps
     - 46.6 ps
     - 45.9 ps
   * - CLK_FAB skew
     - 10.6 ps
     - 7.9 ps
     - 10.6 ps
   * - Mean CLK_CORE minus mean CLK_FAB
     - -8.3 ps
     - -18.9 ps
     - -8.3 ps

The port registers from the mean arrival are judged by sign-off's
``clocks`` check, which passed. At TT and FF R08 reads insertions of 225.1
and 190.4 ps, skews of 41.5 and 40.0 ps (CLK_CORE) and 10.0 and 9.7 ps
(CLK_FAB), and matches of -7.3 and -8.4 ps.

The metal change's paths (``make metal-report``, ``R08/metal_paths.txt``):
worst setup +151.4 ps (SS, ``func``, into ``eq_handover_word[31]``) and
worst hold +49.8 ps (FF, both modes). R07 read +134.3 and +40.0 ps on the
partly read SPEF.

The models (``make check-views``) agree with the block at all 42 points
within 3 ps: every port group within 1.0 ps (``interrupt`` hold, ``func``,
SS, 40 fF, 10 ps) and the largest single port 1.3 ps (``scan_out[31]``,
``shift``, FF, 40 fF, 10 ps). The output transitions of every arc lie
within 5% of the block's port slews, the worst +1.96% (``scan_out[0]``
fall, ``shift``, FF). A shift model with the ``scan_en`` to
``scan_out[0]`` rise transition scaled by 1.2 fails:

::

    FAIL   transitions   1 of 768 points outside 5.0% of the block's port slew, worst +19.73%
           at scan_out[0] rise scan_en late, block 66.2 ps, model 79.3 ps

Router markers
--------------

The metal stage's router again ended with 51 markers between untouched
nets, none on a patched net. ``R08/router_markers.txt`` gives what was run
and found, with each marker's place. With no patch the router does not
start (DRT-0626, no global route). With one spare register's D moved from
its island's tie-low net to the next island's, so that two far nets get
global routes, the router marks the same 51 on the start DEF and on
Release 1.1's routed database read directly, with or without the fillers
in place. So the markers are there on
Release 1.1's block: at 51 places on M1 and M2 a clock net with the tree's
double-spacing rule stands closer than that rule to a rail or a signal net.
Sign-off's ``drc`` passes, and its ``routing`` check notes that it holds
such nets to the LEF's spacing. The router's rule checker alone
(``drt::check_drc``) applies no such rule and finds none of the 51. R06's
ECO router began at 89 violations, with global routes on every net, and
ended at 0. The probes on the database that it wrote begin at 70 to 79 and
end at 51, with global routes on two nets only and four iterations. Why
the block that R06's router left clean carries 51 markers for the next
router run was not found. The integration notes list the places (Hoylake-ACQ
integration notes, Clock trunk spacing).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - metal change (``8_metal``)
     - 2,136 s, 8 threads for the router
     - 38 table lines, 13 nets whose pins change, 602,621 cells unchanged,
       51 router markers, none on the patch's nets, 116 module instances
   * - views
     - 1,327 s
     - six models, six SDCs, SPEF, LEF, DEF, GDS, netlists, pins
   * - synthesis, floorplan, macros, start stream
     - 165 s, 21 s, 14 s, 33 s
     - 68,594 cells

The metal stage and the views took longer than R07's (1,553 and 750 s)
because probe sessions and a preview of the checks ran on the machine at
the same time. The sign-off and the own checks ran side by side.

Not done
--------

* Why R06's router ended clean on a block that later router runs mark at
  51 places was not found.
* The sign-off run's mutants check counts the 18 survivors that
  ``make formal-mutants`` proves as survivors, because it does not read
  those proofs.
