Verification
============

The block is verified by a self-checking top-level testbench (``tb/``)
written from the interface specification and the reference model
(``model/acq_model.py``), not from the RTL. The model generates each
acquisition case into ``tests/cases/`` with ``python3 model/gen_cases.py``,
and ``python3 model/test_model.py`` checks the model against hand-worked
values. The bench reads the cases with ``$readmemh``, plays them on both taps,
drives the AHB-Lite port, and compares every response, result register and
handover strobe with the specification.

Runs
----

You run the bench through ``signoff run signoff/hoylake_acq.toml --only
bench``. Each run is one ``+test=NAME`` entry of ``design.json``.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``registers``
     - reset values, RW fields, read-only and unmapped addresses, sizes,
       alignment, IDLE and BUSY transfers, back-to-back transfers, the
       read-after-write wait state, template write and read back
   * - ``workload``
     - ``workload_f1`` and ``workload_f3`` back to back, the figures
       ``frame_cycles``, ``corr_lanes``, ``search_cycles`` and
       ``marker_to_strobe_cycles``, and the growth of ``ACQ_CYCLES`` per frame
   * - ``cases``
     - ``r1_power``, ``r2_same_rate``, ``r3_quadrants``, ``shifts``, and an
       acquisition after a reset with every clock gate closed
   * - ``failures``
     - ``fail_no_candidate`` with a retry and ``fail_weak_pilot``
   * - ``timeouts``
     - withheld frame starts, withheld markers, a withheld handover marker,
       and profile and template writes during a search
   * - ``abort``
     - ABORT in every phase, and a ranking trial with thresholds set at the
       measured peaks
   * - ``review``
     - every RW register read directly after its write, STATUS directly
       after START, template reads and writes while busy, a second
       acquisition started while the first one's result is unread, and a
       core reset alone while busy
   * - ``handover``
     - ABORT swept across the cycles around the handover marker
   * - ``reset_core``, ``reset_fab``
     - each reset alone in mid-traffic and an access in the first cycle after
       it ends
   * - ``reset_minimum`` (two seeds)
     - both resets at their minimum lengths, alone and together, from a
       random point of an acquisition and at each phase of a transfer
       between the clocks

Measured figures
----------------

These figures come from the sign-off run ``--only
lock,design,bench,coverage,mutants,goals`` on the RTL of commit ``dbb7391``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - ``frame_cycles``
     - 65,536 (four lanes, so 262,144 products per frame)
   * - ``search_cycles``
     - 32,768
   * - ``marker_to_strobe_cycles``
     - 1
   * - Line and branch coverage
     - every point but six, which the exclusions in
       ``signoff/hoylake_acq.toml`` give with their reasons
   * - Mutants
     - within both bars, with six survivors (below)

Known weaknesses
----------------

These are not covered, or are covered only in part:

* Six mutants survive. Three are judged equivalent in practice by reading
  the RTL, which is argument and not proof: the reset value of
  ``pilot.peak.held_valid``, the enable of ``pilot.peak.held_quadrant_y``,
  and the ``counting`` term of ``spectrum.correlation.frame_cycles``. The
  sequencer's ``drain_ending`` inversion flips back before it is read. The
  template read enable of ``command_crossing`` stuck at 1 only reads the
  macro more often. The ``ahb_slave`` ``shape_valid`` survivor lies in the
  logic for a transfer taken at the last edge of a fabric reset, which the
  bench does not drive yet.
* The FRAMES clamp at exactly 64 is not run (it takes 4.2 million cycles).
  Only a value of 127 is shown to behave as more than one frame.
* Accumulator saturation is unreachable with legal inputs and is excluded
  from coverage.
* ``scan_out`` is not checked by the bench. The scan shift simulation in
  ``scripts/`` checks the chains on the placed and routed netlists.
* The abort-against-strobe sweep narrows the meeting point to within two
  cycles, not to the exact cycle.
