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
bench``. Each run is one ``+test=NAME`` entry of ``design.json``. A run may
name several tests separated by commas, which run in order after one reset
and share one watchdog, because the bench rules allow twelve runs.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``registers``
     - reset values, RW fields, read-only and unmapped addresses, sizes,
       alignment, IDLE and BUSY transfers, back-to-back transfers, the
       read-after-write wait state, template write and read back
   * - ``workload,search_length``
     - ``workload_f1`` and ``workload_f3`` back to back, the figures
       ``frame_cycles``, ``corr_lanes`` and ``marker_to_strobe_cycles``, and
       the growth of ``ACQ_CYCLES`` per frame. Then three acquisitions with
       profiles 1, 4 and 5 listed and the first, second and third passing,
       each ended by its marker timeout. Each further search must add
       exactly 32,768 cycles to ``ACQ_CYCLES``, and that growth is the
       figure ``search_cycles``
   * - ``cases,pilot_lanes,ranking_ties``
     - ``r1_power``, ``r2_same_rate``, ``r3_quadrants``, ``shifts``, and an
       acquisition after a reset with every clock gate closed. Then
       ``shifts`` and ``workload_f1`` with the marker on beat 1, which moves
       their pilot peaks onto the lanes of offsets 3 and 5 (``pilot_lanes``),
       and ``ranking_ties``: two profiles with equal peaks in the second
       round of the ranking, and beat 0 of every frame after the captured
       one changed, so that a capture taking a beat of the wrong frame is
       seen
   * - ``failures``
     - ``fail_no_candidate`` with a retry and ``fail_weak_pilot``
   * - ``timeouts``
     - withheld frame starts, withheld markers, a withheld handover marker,
       and profile and template writes during a search
   * - ``abort``
     - ABORT in every phase, and a ranking trial with thresholds set at the
       measured peaks
   * - ``review,search``
     - every RW register read directly after its write, STATUS directly
       after START, template reads and writes while busy, a second
       acquisition started while the first one's result is unread, and a
       core reset alone while busy. Then ``search_ties``, where every lag
       and every enabled profile tie and profile 0 is disabled over its
       window, a marker on the last edge of a 64-cycle marker wait, and a
       core reset after a search with every result register read back as 0
   * - ``handover``
     - the sequence bit (below), then ABORT swept across the cycles around
       the handover marker, with bit 31 inverted by each strobe that the
       abort does not stop and HANDOVER unchanged where it does
   * - ``reset_core,core_reset_edges``
     - a core reset alone in mid-traffic and an access in the first cycle
       after it ends. Then a ``STATUS`` read, a ``RESULT`` read alone and
       directly after a write, a template read alone and directly after a
       write, and a ``START``, each taken at every fabric edge from P-6 to
       P+6 around the edge P at which the core port samples the reset, with
       both phases of P against ``clk_fab``. Each response, its wait states
       and its data are checked against Hoylake-ACQ interface, What a reset
       of one domain does
   * - ``reset_fab``, with ``fab_reset_errors`` after it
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
       ``fab_reset_errors`` then takes refused transfers into a fabric reset
       of four cycles, with F the edge at which the port first samples
       ``rst_fab_n`` low: a read of ``0xA00``, an unaligned read of
       ``0x976``, writes to ``ID`` and ``RESULT`` and a ``START`` while busy,
       each taken at F-2, F and F+2 (core edges, two to a fabric cycle), a
       ``RESULT`` read after a write and a
       template read whose refusal comes from a core reset timed to meet
       them at F or F+2. The bus master checks the response at every cycle,
       and the test checks each response, its wait states and the data of
       a lost read: an ERROR that begins by F completes with its second
       cycle, and from F+2 none begins and the transfer completes with OKAY
       after the reset
   * - ``reset_minimum`` (two seeds), with ``profile_follow`` after seed 3
     - both resets at their minimum lengths, alone and together, from a
       random point of an acquisition and at each phase of a transfer
       between the clocks. ``profile_follow`` then plays ``r2_same_rate``
       with the marker on beat 75, which moves the pilot peak of the second
       listed profile to offset 0, in group 0 of the search that follows
       the first profile's, whose templates differ from it in words 1 to 5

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

Faults of the sequence bit
~~~~~~~~~~~~~~~~~~~~~~~~~~

Two faults of bit 31 are planted by sign-off's ``faults`` check as
``[[fault]]`` entries of ``signoff/hoylake_acq.toml``, with patches in
``tests/cases/``. With the bit's reset left out, the ``cases``,
``handover`` and ``reset_core`` runs fail ("word changed to 80000000 during
a core reset"). With its enable stuck at 1, so that the bit inverts in
every cycle, all twelve runs fail. ``--only faults`` passes 2 of 2.

Measured figures
----------------

The figures come from the release run of Release 1.4 (``signoff run
--release`` on run R10's block at commit ``e76927d``,
``runs/R10/release.txt``). It passed the bench (16 of 16 items), coverage
(1,105 of 1,105 lines and 454 of 454 branches with the exclusions) and
mutants (28 of 30 caught, 93.3%, and 18 of 20 control mutants, 90.0%),
with the four survivors below. Run alone on the machine in run F05, the
bench check, its build included, ended 29 s after the run began.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - ``frame_cycles``
     - 65,536 (four lanes, so 262,144 products per frame)
   * - ``search_cycles``
     - 32,768, the growth of ``ACQ_CYCLES`` per further listed profile
       searched (``search_length``)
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
* The ``failures`` run sets a frame start 7 cycles after the START write as
  one "as the capture begins to wait". The RTL does not take it, because
  the engine enters its wait on that edge, and captures the frame 256
  cycles later. The run passes because its frames are all the same. A
  mutant that opens the capture clock on that edge takes the frame start,
  and it survived the seed 4 draw on Release 1.2.1 for this reason.
* Every case but ``ranking_ties`` plays one frame over and over, so a
  capture that takes a beat of the wrong frame is seen only there.
* The locked cases put the pilot peak on the lanes of offsets 3 and 5 only
  through ``pilot_lanes``, and never on offsets 3 and 7 for order 0 or 0,
  1, 4 and 5 for order 1, so a mutant in one of those lanes may survive.
* The timeouts are checked within 48 cycles, except the marker wait after
  the peak search, which ``search`` pins to its last edge.
* The lost reset of bit 31 shows only where a core reset meets the bit at
  1, since the bench starts every register at 0.
* Several proofs rest on hand-written k-induction lemmas tied to the step
  constants of ``pilot_control`` and the state numbers of
  ``acquisition_sequencer``, and ``mutant_engine_idle`` and
  ``mutant_capture_cancel`` assume no command and no cancel in their first
  cycle, which holds from the start of zeros of the mutants check but not
  from every power-up state.
* The taint models under ``formal/common`` follow the template and metric
  registers of the pilot engine by hand, and no check ties them to the RTL.
  When the symbol-0 negations gained a second register, both taint
  guarantees passed on the old model once their ports were connected, and
  the model was brought up to date by reading the RTL (run F04).
* ``guarantee_candidate_hold`` checks the peak search of the spectrum
  engine, not the whole engine. The engine's idle state and its
  accumulator data are free inputs there, which covers every behaviour of
  the whole engine towards the candidate list.
* After a pilot search passes, the search of the next listed profile has
  already started and runs a few cycles until the sequencer stops it. No
  result register changes then, and the bench checks the results, not the
  activity.
* ``mutant_search_profile`` (``pilot.control.profile`` loaded in every
  cycle) is not equivalent on the RTL with back-to-back searches, so its
  proof is refuted. After the last term of a search, the mutant reads
  group 0 of the following search with the templates of the profile
  before, until the sequencer moves ``search_profile`` on. ``profile_follow``
  kills it (7 checks fail, the acquisition fails as a weak pilot), and the
  proof is kept as a negative test that must fail. It is in no draw of
  seeds 1 to 5 on this RTL.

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
       (a sequencer cancel, or the stop of a following search) and the next
       search command outside the reset, and the lane clock
       runs in the cycle after a candidate. A second proof shows that
       ``pilot_engine`` keeps both rules once ``core_reset`` is high in its
       first cycle (abc pdr, 11 s). Without either rule the proof fails.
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
       outputs (sby, abc pdr, 22 s). It assumes the interface's reset and
       AHB rules, and that the pilot search runs only while ``STATUS.BUSY``
       is 1. A proof of the fabric, the sequencer and the pilot engine shows
       that rule after the power-up resets (abc pdr, 156 s). Two copies of
       ``pilot_engine`` give equal outputs once the search has read its own
       template word (smtbmc with Yices, k-induction of depth 2, 212 s),
       which rests on a proof that the word read before the search's own
       first read never reaches the metric (abc pdr, 96 s). The sequencer,
       the spectrum engine and the handover logic are the same RTL in both
       tops and their inputs from the crossings are compared, so they are
       not in a miter. Without the rule the miter fails, and the rule fails
       on the RTL of Release 1.0 (run F01).

Mutant draws with seeds 1 to 5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The draws of ``--only mutants --seed N`` for seeds 1 to 5 on the RTL with
back-to-back pilot searches left 17 survivors. Every other drawn mutant is
caught by the bench, set aside or proved equivalent by the check itself.
Each survivor is answered below: 16 by a proof under ``formal/`` and 1 is
open. Run F03 gives each proof's assumptions and the proof that covers
each, and run F04 the rules that are new on this RTL. Sign-off's mutants
check uses its own prover and does not read these proofs, so a proved
mutant still counts as a survivor there.

.. list-table::
   :header-rows: 1

   * - Seed
     - Draw
     - Module and change
     - Answer
   * - 1
     - 3, 106
     - ``spectrum_engine`` ``~pass_start`` stuck at 1; ``pilot_engine``
       host arm of the template port enable stuck at 1
     - proofs ``mutant_peak_accepted``, ``mutant_template_port_enable``
   * - 2
     - 10, 11, 15, 21, 99
     - ``pilot_control`` template read in every reading cycle;
       ``pilot_metric`` ``next_part[1]`` stuck at 0; ``replay_control``
       ``running`` stuck at 1; ``accumulator_store`` read enable bit;
       ``pilot_engine`` ``~search_active`` stuck at 1
     - proofs ``mutant_template_read_addresses`` and
       ``mutant_template_read_every_term``, ``mutant_next_part``,
       ``mutant_replay_beat_end``, ``mutant_accumulator_returned``,
       ``mutant_engine_idle``
   * - 3
     - 102, 104, 108
     - ``command_crossing`` ``template_sampled`` inverted; ``pilot_peak``
       enable of ``greater`` stuck at 1; ``spectrum_store`` ``abort`` stuck
       at 0 for copy B
     - proofs ``mutant_template_sampled``, ``mutant_greater_enable``,
       ``mutant_copy_b_enable``
   * - 4
     - 95, 99, 100, 109
     - ``pilot_control`` load enable of ``shadow_group`` inverted;
       ``symbol_capture`` ``take_beat`` ignores cancel;
       ``correlation_array`` ``counting`` stuck at 1;
       ``fabric_registers`` ``busy`` term of ``abort_commit`` stuck at 1
     - proofs ``mutant_shadow_group``, ``mutant_capture_cancel``,
       ``mutant_frame_cycles``, ``mutant_abort_idle``
   * - 5
     - 90
     - ``correlation_array`` ``beat_valid`` stuck at 1 for ``sum_real``
     - proof ``mutant_band_sum``
   * - 5
     - 92
     - ``acquisition_sequencer`` reset follow of ``acquisition_toggle``
       stuck at 0
     - open: ``formal/open_acquisition_toggle`` passes only under a rule
       that each engine is idle from the cycle after a cancel, reset or done
       until its next command, and proving that rule timed out in run F03
   * - 5
     - 98
     - ``acquisition_sequencer`` last-profile compare stuck at 0 in
       ``next_search``
     - proof ``mutant_next_search_last`` (below)

Seed 5, draw 98 makes ``next_search`` fire also when the last listed
profile fails its threshold. The attempt still fails, and the extra
``next_search`` only moves ``candidate_index`` and ``search_profile``. No
search runs then, because the last profile's search ended without a
following one, and nothing reads the two registers before the next
attempt's peak check loads them again. ``mutant_next_search_last`` shows
this with both sequencers beside one pilot engine, which the original
drives. Every sequencer output is compared, the profile only with a search
start, the follow inputs only while the search runs, and the handover word
only with the handover decision, since the engine and the handover logic
take them only then (sby, k-induction of depth 2). It assumes that the
spectrum engine holds its candidate list from the peak check to the end of
the attempt, which ``guarantee_candidate_hold`` shows on the sequencer and
the peak search.

Every draw of seeds 1 to 5 passes both bars of the mutants check on the
RTL and bench of ``428a0f5`` (``runs/F05/seed_draws.txt``), with the
survivors of Release 1.3's draws (``runs/F04/seed_draws.txt``). Only the
number of seed 2's ``pilot_engine`` survivor moved, from 98 to 99:

.. list-table::
   :header-rows: 1

   * - Seed
     - All (at least 85%)
     - Control (at least 70%)
   * - 1
     - 29 of 30, 96.7%
     - 19 of 20, 95.0%
   * - 2
     - 26 of 30, 86.7%
     - 19 of 20, 95.0%
   * - 3
     - 30 of 30, 100%
     - 17 of 20, 85.0%
   * - 4
     - 30 of 30, 100%
     - 16 of 20, 80.0%
   * - 5
     - 30 of 30, 100%
     - 17 of 20, 85.0%

Every proof starts from the core reset that a power-up reset on
``rst_core_n`` applies. You can rerun all proofs with
``scripts/prove_mutants.sh`` (50 minutes on a shared machine), which
reports PASS or FAIL for each and fails when any proof fails or is
undecided. It leaves out a proof whose folder holds a ``refuted`` file,
which ``make formal-mutants`` runs as a negative test. Four mutations that
are not equivalent must fail it, and do:
``tests/cases/formal_finish_on_cancel.json``,
``tests/cases/formal_template_read_level.json``, which reads the template
on the toggle's level instead of its edge,
``tests/cases/formal_abort_ignored.json``, an ABORT that never commits, and
``tests/cases/formal_peak_during_abort.json``, a peak search started during
an abort. On the RTL with back-to-back searches, 38 of the 39 proofs
passed and ``mutant_search_profile`` failed, as Known weaknesses explains,
and the four negative mutations failed as they must (run F04,
``runs/F04/formal_mutants.txt``). On the RTL of Release 1.4 (``1f9005b``)
the 38 proofs pass, and the four negative mutations and the refuted proof
fail as they must (run F05, ``runs/F05/formal_mutants_1f9005b.txt``).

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
