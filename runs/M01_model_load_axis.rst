M01: the models' load axis from the block's own timing
=======================================================

At R06 the ``handover`` models were 3.1 to 3.2 ps optimistic for setup at
40 fF at every corner and mode, and about as much pessimistic for hold:
the model's outputs arrived about 3 ps early at 40 fF, and about 0.4 ps
late at 1 fF. The miss was the same at SS, TT and FF, so it grew with the
load and not with the cells' delay.

Probe
-----

``runs/M01/probe_load_reduction.tcl`` times ``eq_handover_word[14]`` and
``irq`` on R06's routed block (``/var/cache`` build of ``998cdef``, R06's
SS SPEF) at SS in ``func``, at a list of loads in one session, and reads
nothing, the whole SPEF or only the output nets' SPEF
(``runs/M01/port_spef.py``, 100 nets) again after each ``set_load``. Each
line below is one session; arrivals in ps, late rise of
``eq_handover_word[14]``:

.. list-table::
   :header-rows: 1

   * - Loads in order (fF)
     - Read again
     - 1.44 fF
     - 10 fF
     - 46.08 fF
   * - 46.08
     - nothing
     -
     -
     - 560.16
   * - 1.44, 46.08
     - nothing
     - 435.59
     -
     - 555.29
   * - 10, 46.08, 1.44
     - nothing
     - 460.09
     - 460.09
     - 555.29
   * - 10, 46.08, 1.44
     - whole SPEF (19.5 s a read)
     - 435.59
     - 460.09
     - 560.16
   * - 10, 46.08, 1.44
     - output nets (0.6 to 0.8 s a read)
     - 435.59
     - 460.09
     - 560.16

OpenSTA therefore does not fully time a port again when its load changes
after the port's net was first timed: a larger load arrives 4.9 ps early,
and a smaller one keeps the earlier arrival. ``irq`` moved the same way
(530.05 fresh at 46.08 fF, 525.15 after another load). Reading the output
nets' parasitics again gives the fresh session's figures to the digit, and
the block's other timing is untouched (worst setup slack 3.66 ps at
46.08 fF and 74.91 ps at 10 fF in every case). The views session times the
block at the constraints' 10 fF first, so ``write_timing_model``'s load
table missed the change of the wire's delay with the load. The check's
block side was right all along, because it sets the load before it first
times the block.

Fix
---

``flow/views.tcl`` (commit ``9534b82``, comment corrected in ``99de30a``)
now times the outputs at ten loads from 1.44 to 92.16 fF, reading the
output nets' SPEF again after each ``set_load``, checks that the
constraints' loads give the first timing back within 0.01 ps, and writes
every clock-to-output arc, late and early, and every output transition
from those timings. The transition sweep is added to the load sweep as
before. The block's own load axis differs from ``write_timing_model``'s
by up to 9.1 ps at 92.16 fF (``ahb_hrdata[28]``, every corner).

With the doubling loads alone (1.44 to 92.16 fF, seven points), a first
trial on R06's block at SS in ``func`` put ``handover`` within 0.3 ps at
40 fF, but ``irq`` 1.6 ps pessimistic for setup, between the points at
23.04 and 46.08 fF. With midpoints at 17.28, 34.56 and 69.12 fF, ``irq``
was within 1.0 ps there, and that axis was committed.

Check on R06's block
--------------------

The views stage ran by ``make views`` in R06's clone at ``99de30a``
(log excerpt ``runs/M01/views.txt``). The stage runner found synthesis to
the ECO up to date by content and reran only the views, in 881 s (731 s in
R06). ``make check-handoff`` then ran on that build with six block
sessions at a time (``runs/M01/handoff_checks.txt``):

.. code-block:: text

   check_views: func at SS, 40 fF and 10 ps, slack in ps, model minus block, bound 3.0 ps
   PASS   handover          33      20.4      20.4    +0.0       209.8     209.8    -0.0   -0.8 eq_handover_word[14] hold
   PASS   AHB               86     129.6     129.6    -0.0        78.9      78.9    +0.0   +1.1 ahb_hrdata[21] hold
   PASS   interrupt          1     693.9     692.9    -1.0       284.8     285.8    +1.0   +1.0 irq hold

All 42 points passed (six corner and mode pairs; 10 fF at 0 ps, and 1, 10
and 40 fF at 10 and 90 ps). The worst group difference is 1.0 ps
(``irq`` at 40 fF, in both modes), ``handover`` is within 0.2 ps, and the
largest single port difference 1.1 ps (``ahb_hrdata[21]`` and
``ahb_hrdata[24]`` at 40 fF). At R06 the ``handover`` group missed at all
12 points at 40 fF by 3.1 to 3.2 ps. The model with ``set_driving_cell``
and the model without its transition axes failed as they should. The pin
order, the hand-off SDCs, the abstract and the hold report passed, the
hold report with R06's figures (``runs/M01/hold_report.txt``: at least
5.6 ps at every corner and mode, 0 endpoints under 5 ps, hold buffers
2.74%).

The hand-off SDCs of this run differed from R06's in four of six files,
in the order of the two SRAM derate pairs only (equal when sorted), so
``write_sdc``'s order is not stable between sessions of the same block.
Commit ``71d026e`` sorts those lines, and ``make views`` ran again at that
commit (1,274 s). Its six models are byte for byte those that
``check-handoff`` passed, the SDCs equal them line for line when sorted,
and ``check-handoff-sdc`` passed on them again
(``runs/M01/handoff_sdc_final.txt``). These are the views committed in
``handoff/`` at ``fe348fb``.

Both views runs wrote the same DEF, GDS (by content), LEF, netlists and
SPEF (without the date line) as R06 (``runs/M01/checksums.txt``): DEF
``c2c251cc...``, GDS ``3b90b5a0...``, SPEF ``85c0b482...``. That shows the
views stage repeats; it does not show that a second build from synthesis
gives the same DEF, since the routed database was R06's.

Release
-------

``signoff run signoff/hoylake_acq.toml --release`` ran in R06's clone at
``fe348fb``, which commits the views of ``71d026e`` in ``handoff/`` and an
empty ``signoff/pending``, on R06's block with the new views
(``runs/M01/release.txt``, 15:07 to 15:24):

.. code-block:: text

   PASS  rebuilt      14 of 14 items passed, 4 s
   PASS  bench        16 of 16 items passed, 60 s
   PASS  coverage     7 of 7 items passed, 98 s
   PASS  mutants      2 of 2 items passed, 526 s
   PASS  drc          3 of 3 items passed, 824 s
   PASS  rtl          7 of 7 items passed, 827 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS hoylake_acq: 30 passed; not applicable: frozen, antenna, levels, faults

The figures are R06's to the digit (setup +78.9 ps, hold +5.6 ps, 68.878 mW,
9,710.2 µm²), as the block is. The RTL is unchanged, and this run passed
the bench (16 items), coverage and mutant checks again. This is Release
1.1.1.

Not done
--------

* No ``make signoff`` of Release 1.1.1 from a clean clone has been run.
  The stages up to the ECO are Release 1.1's scripts, which R06 ran from a
  clean clone; only the views stage changed.
* ``check-views`` compares slacks; the models' output transitions (the
  block's port slews) are not compared with anything.
* The cause inside OpenSTA was not traced further than the probe above.
