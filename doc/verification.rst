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
   * - ``reset_core``
     - a core reset alone in mid-traffic and an access in the first cycle
       after it ends
   * - ``reset_fab``
     - a fabric reset alone in mid-traffic and an access in the first cycle
       after it ends, a fabric reset of 32 cycles while busy (``ACQ_CYCLES``
       must stop within 24 cycles of the edge that takes the reset), and
       transfers taken at the last and at earlier edges of a fabric reset
       with the bus ready from another slave
   * - ``reset_minimum`` (two seeds)
     - both resets at their minimum lengths, alone and together, from a
       random point of an acquisition and at each phase of a transfer
       between the clocks

Measured figures
----------------

The cycle figures come from the sign-off run ``--only
lock,design,bench,coverage,mutants,goals`` on the RTL of commit ``dbb7391``.
The coverage and mutant figures come from the runs ``--only design,bench``,
``--only mutants`` and ``--only coverage`` on the testbench of commit
``a1a3528``, whose RTL is the same.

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
     - within both bars, with four survivors (below)

Known weaknesses
----------------

These are not covered, or are covered only in part:

* Four mutants of the mutants check survive. Each is judged equivalent by
  reading the RTL, which is argument and not proof. The table below gives
  the reason that no port can see each one.
* The FRAMES clamp at exactly 64 is not run (it takes 4.2 million cycles).
  Only a value of 127 is shown to behave as more than one frame.
* Accumulator saturation is unreachable with legal inputs and is excluded
  from coverage.
* ``scan_out`` is not checked by the bench. The scan shift simulation in
  ``scripts/`` (``make check-scan-shift``) shifts a random pattern through
  every chain of the placed or routed netlist. At every ``scan_out``
  compare it also asserts that ``scan_en`` has been 1 for a full
  ``SCAN_CLK`` period, which is what the ``shift`` false path from
  ``scan_en`` to ``scan_out`` rests on. A run with ``scan_en`` dropped
  just before a compare (``+scan_en_glitch=320``) must fail, and does.
* The abort-against-strobe sweep narrows the meeting point to within two
  cycles, not to the exact cycle.

.. list-table:: Surviving mutants
   :header-rows: 1

   * - Mutant
     - Why no port sees it
   * - ``pilot.peak.held_valid`` set instead of cleared by a core reset or
       a cancel
     - ``held_last`` is still cleared, so no search finishes early. The
       flag only sets ``best_valid`` and loads the best-so-far registers
       with stale values. Every search begins with a search command that
       clears ``best_valid``, so its first candidate overwrites them before
       a result is posted. A cancel also flushes the metric pipeline, so no
       candidate of the cancelled search follows it.
   * - the enable of ``pilot.peak.held_quadrant_y`` stuck at 1
     - The register then loads in every lane clock cycle, not only with a
       candidate. It is read only in the cycle after a candidate, when
       ``held_valid`` is set, and the lane clock runs in the candidate's
       cycle because candidates come only while a search is active. The
       value read is the candidate's in both cases.
   * - the ``counting`` term of ``spectrum.correlation.frame_cycles`` stuck
       at 1
     - The frame-last token of the replay ends a run that began at beat 0 of
       lag 0, whose frame-first token sets ``counting``. An abort (every
       core reset and cancel) clears ``counting``, the run and the token
       pipeline together. ``counting`` is therefore always 1 when the
       frame-last token arrives.
   * - the toggle compare of ``command_crossing.template_read_enable``
       stuck at 1
     - The host side then reads the template macro in every cycle outside
       the resets, and only while the search does not own the port. The
       slave takes the captured word four core cycles after its toggle. In
       that time the select cannot change, because the bus waits on
       ``ahb_hreadyout``, and no template write can happen, because writes
       use the same bus. The original drops a toggle only while the core or
       the fabric is in reset. Such a read is then lost (fabric reset), or
       the word is cleared in both (core reset, which outlasts the read).

Two more mutants of the draw are killed only by ``reset_fab``:

* ``slave.transfer_taken`` inverted as the load enable of
  ``slave.shape_valid``. The register is only read by a transfer held
  through the last edge of a fabric reset, which then takes the shape of
  the cycle before. The byte write, the halfword read and the unaligned
  write taken at that edge must get ERROR. With the mutant they get OKAY.
* The next value of ``sequencer.drain_ending`` inverted. The flag then
  toggles every cycle and is right again at the third drain cycle, but a
  fabric reset holds the stop request, so the sequencer restarts its abort
  drain in every cycle of the reset and the acquisition ends only after the
  release. With the mutant, ``ACQ_CYCLES`` after the 32-cycle fabric
  reset reads 105 cycles for a reset taken 38 cycles after START, where at
  most 62 are allowed (42 without it).
