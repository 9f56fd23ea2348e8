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
     - the sequence bit (below), then ABORT swept across the cycles around
       the handover marker, with bit 31 inverted by each strobe that the
       abort does not stop and HANDOVER unchanged where it does
   * - ``reset_core``
     - a core reset alone in mid-traffic and an access in the first cycle
       after it ends
   * - ``reset_fab``
     - a fabric reset alone in mid-traffic and an access in the first cycle
       after it ends, a fabric reset of 32 cycles while busy (``ACQ_CYCLES``
       must stop within 24 cycles of the edge that takes the reset), and
       transfers taken at the last and at earlier edges of a fabric reset
       with the bus ready from another slave. It also takes a ``START``, a
       ``RESULT`` read and a template read at the first fabric edge after
       both resets, with the core reset released 0 to 4 fabric cycles after
       the fabric reset. Each must get ERROR while the fabric still sees the
       core in reset. With no gap the transfer is performed normally, and no
       acquisition, interrupt or strobe is left behind.
   * - ``reset_minimum`` (two seeds)
     - both resets at their minimum lengths, alone and together, from a
       random point of an acquisition and at each phase of a transfer
       between the clocks

Sequence bit
------------

The handover monitor keeps its own copy of the sequence bit, cleared while
the core logic is in reset and inverted at each strobe. In every run it
checks bit 31 of the word at each strobe against that copy and bits [30:19]
against 0, and it already fails any change of the word without a strobe. A
case file gives ``HANDOVER`` after the first strobe since a core reset, so
the bench inverts bit 31 of the file's word when the monitor's copy is 0.

The ``handover`` run starts with these steps on ``r1_power``. After each
one it reads ``HANDOVER`` and requires it to equal ``eq_handover_word``.

.. list-table::
   :header-rows: 1

   * - Step
     - Bit 31 expected
   * - power-up reset
     - 0, and the whole word 0
   * - lock
     - inverted (1)
   * - acquisition that fails by its frame timeout
     - unchanged, and the whole word unchanged
   * - acquisition aborted while it waits for a frame start
     - unchanged, and the whole word unchanged
   * - two more locks
     - inverted at each (0, then 1)
   * - core reset while idle
     - 0, and the whole word 0

The abort sweep that follows covers an abort after the commit point, where
the acquisition locks and bit 31 is inverted. With Release 1.1's
``handover_output``, 7 of the 12 runs fail on bit 31 (run F02,
``runs/F02/sequence_bit_on_release_11.txt``).

The mutant draw of the sign-off check holds no mutant of the sequence bit,
so five were made by hand in copies of ``handover_output`` and run in a
local build of the bench: no inversion, bit 31 stuck at 1, bit 19 set, bit
31 left out of the reset, and bit 31 reset to 1. Each fails the
``handover`` and ``cases`` runs, and from three to all twelve runs in all.

Measured figures
----------------

The cycle figures come from the sign-off run ``--only
lock,design,bench,coverage,mutants,goals`` on the RTL of commit ``dbb7391``.
The coverage and mutant figures come from the runs ``--only design,bench``,
``--only mutants`` and ``--only coverage`` on the testbench of commit
``a1a3528``, whose RTL is the same. Release 1.1 changes no RTL or
testbench, and its whole sign-off run R06 passed the bench (16 of 16
items), coverage (100% of lines and branches with the exclusions) and
mutants (93.3% killed, 90.0% of control mutants) again. On Release 1.2's
RTL and testbench, the run ``--only bench,coverage,mutants`` passed the
bench (16 of 16 items), coverage (1,081 of 1,081 lines and 443 of 443
branches with the exclusions) and mutants (28 of 30 caught, 93.3%, and 18
of 20 control mutants, 90.0%), with the same four survivors.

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

* Four mutants of the mutants check survive the testbench. Three are
  proved equivalent at their unit's ports, under assumptions that are
  proved at the enclosing engine. The fourth is argued by reading only.
  The table below gives each.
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

.. list-table:: Mutants the testbench does not kill
   :header-rows: 1

   * - Mutant
     - Result
     - Proof
   * - ``pilot.peak.held_valid`` set instead of cleared by a core reset or
       a cancel
     - Equivalent at the ports of ``pilot_peak``
     - Both copies start in one arbitrary state and every output is
       compared (sby, abc pdr, 3 s). The proof assumes two rules from the
       second cycle on. No candidate comes between a core reset or cancel
       and the next search command outside the reset, and the lane clock
       runs in the cycle after a candidate. A second proof shows that
       ``pilot_engine`` keeps both rules once ``core_reset`` is high in its
       first cycle (abc pdr, 6 s). Without either rule the proof fails.
   * - the enable of ``pilot.peak.held_quadrant_y`` stuck at 1
     - Equivalent at the ports of ``pilot_peak``
     - The proof assumes that the lane clock runs in the cycle of every
       candidate from the second cycle on (sby, abc pdr, 1 s). The same
       ``pilot_engine`` proof shows that it does.
   * - the ``counting`` term of ``spectrum.correlation.frame_cycles`` stuck
       at 1
     - Equivalent at the ports of ``correlation_array`` with four lanes
     - All eight outputs are compared from the third cycle. The proof
       assumes that ``reset`` and ``abort`` are both high in the second
       cycle, which ``spectrum_engine`` gives after ``core_reset`` in its
       first cycle (sby, k-induction, under 1 s). One task shows by
       k-induction that the replay never ends a frame while ``counting`` is
       clear (52 s). A second task assumes this and shows every output and
       every other register equal (54 s). The correlation clock is a gated
       copy of the core clock with any enable.
   * - the toggle compare of ``command_crossing.template_read_enable``
       stuck at 1
     - Equivalent at the ports of ``hoylake_acq``
     - A fabric miter of the slave, the registers and the command crossing
       compares every signal to the core, every register port and the AHB
       outputs (sby, abc pdr, 11 s). It assumes the interface's reset and
       AHB rules, and that the pilot search runs only while ``STATUS.BUSY``
       is 1. A proof of the fabric, the sequencer and the pilot engine shows
       that rule after the power-up resets (abc pdr, 157 s). Two copies of
       ``pilot_engine`` give equal outputs once the search has read its own
       template word (smtbmc with Yices, k-induction of depth 2, 205 s),
       which rests on a proof that the word read before the search's own
       first read never reaches the metric (abc pdr, 48 s). The sequencer,
       the spectrum engine and the handover logic are the same RTL in both
       tops and their inputs from the crossings are compared, so they are
       not in a miter. Without the rule the miter fails, and the rule fails
       on the RTL of Release 1.0 (run F01).

Every proof starts from the core reset that a power-up reset on
``rst_core_n`` applies. You can rerun all proofs with
``scripts/prove_mutants.sh`` (about 9 minutes), which reports PASS or FAIL for
each and fails when any proof fails or is undecided. Two mutations that are
not equivalent (``tests/cases/formal_finish_on_cancel.json``, and
``tests/cases/formal_template_read_level.json``, which reads the template on
the toggle's level instead of its edge) must fail it, and do.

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
