F04: proofs on the RTL with back-to-back pilot searches
=======================================================

The RTL now runs the listed pilot searches back to back and refuses
core-side transfers from the core's first reset edge. At the last term of a
search, ``pilot_control`` steps on to term 0 of the next listed profile
(``follow``, ``follow_profile``), and the flag ``following`` keeps the
engine active until the finish of the search before. ``pilot_template``
gives the metric the symbol-0 negations of the group before, through a
second register. The sequencer drives ``search_follow``,
``search_follow_profile`` and ``search_stop``, and no longer starts a
search after a weak pilot. The fabric copy of the core reset also samples
the core port's reset register.

On this RTL, ``make formal-mutants`` passed 16 of 37 proofs. Nine
mutations no longer applied because their lines had moved, and twelve
proofs stopped at elaboration: eleven on the new ports, and
``mutant_term_cycles`` because its mutation, an ``end`` found by line
number, landed in another ``always`` block.

Cause and fix
-------------

The mutations were moved to the lines that the new draws give, and every
wrapper and miter now connects the new ports. Where a proof's top holds the
sequencer and the pilot engine, the engine takes ``search_follow``,
``search_follow_profile`` and ``search_stop`` from the sequencer, as in
``hoylake_acq``. Where the pilot engine or ``pilot_control`` stands alone,
the new inputs are free. The fabric registers take ``core_port_reset``
from the output of the core reset port, as in ``hoylake_acq``.

The hand-written lemmas were extended for a following search. The last
group of the search before runs through the metric during group 0 of the
following search, with a shadow load at term 2 and the last candidate at
term 72, as the tail of a single search does. ``guarantee_search_end``,
``guarantee_tail_taint`` and ``guarantee_capture_cancel`` state this for
``following`` beside the tail. The two-copy proofs keep the new negation
register apart until the search's own word reaches it.

``guarantee_pilot_commands`` ran by abc pdr in 6 s before. On this RTL pdr
had not finished after several minutes, so it now runs by k-induction of
depth 2 on the lemmas of ``guarantee_capture_cancel``, which cover the
sequencer states and the following search. ``guarantee_candidate_hold``
and ``mutant_next_search_last`` run by k-induction as well, since pdr had
not finished on them either.

Two rules are new, and each is proved at an enclosing level:

.. list-table::
   :header-rows: 1

   * - Rule
     - Assumed by
     - Proved by
   * - The candidate list and count do not change from the peak check to
       the end of the attempt
     - ``guarantee_pilot_commands``, ``guarantee_capture_cancel``,
       ``mutant_next_search_last``
     - ``guarantee_candidate_hold``: the sequencer and the peak search,
       with the spectrum engine's idle state and the accumulator data free
   * - ``search_follow`` and ``search_follow_profile`` keep their value
       over terms 113 to 127 of group 255 while the search runs
     - ``mutant_template_read_addresses``
     - ``guarantee_pilot_commands``

The peak tracker of ``guarantee_pilot_search`` now watches the peak's own
cancel input, which is the sequencer's cancel or ``search_stop``, so the
rules that ``mutant_held_valid`` and ``mutant_held_quadrant_y`` assume are
shown for the input that ``pilot_peak`` sees.

The rule that the sequencer holds ``search_profile`` while a search runs
no longer holds, because the sequencer moves it while the following search
runs. It was removed from ``guarantee_pilot_commands``. Only
``mutant_search_profile`` assumed it, and that mutant is not equivalent on
this RTL (below).

The taint models of ``formal/common`` (``priming_taint``, ``tail_taint``)
had one register for the symbol-0 negations. With the ports connected,
``guarantee_priming_word`` and ``guarantee_tail_taint`` passed on that old
model, which is not a model of the new RTL. The models now carry the
second register (``held``), and the lemmas of ``guarantee_tail_taint``
mark the first negations clean 128 steps later in a search that does not
follow another.

Seed 5, draw 98
---------------

The draw sticks ``{1'b0, candidate_index} + 4'd1 == candidate_count`` at 0
in the logic of ``sequencer.next_search``, so ``next_search`` also fires
when the last listed profile fails. The attempt still fails, since
``attempt_fails`` and the next state keep the compare. The extra
``next_search`` only moves ``candidate_index`` and ``search_profile``, and
``search_follow`` and ``following_profile`` a cycle later. The last
profile's search ended without a following search, so the engine is idle,
and the next attempt's peak check loads both registers before any search
starts.

``mutant_next_search_last`` proves this. Both sequencers run beside one
pilot engine, which the original drives, and the spectrum side, the
crossing and the pilot results are free inputs shared by both. Every
sequencer output is compared from the second cycle. The profile is compared
with a search start, the follow inputs while the search runs and the
handover word with the handover decision, because the engine and the
handover output take them only then. A pilot engine driven by the mutant
would then run in step with this one. The lemmas of
``guarantee_pilot_commands`` carry the engine, and the copies may differ
only in the candidate index, the profile and the registers loaded from
them, outside states 6 to 11. A sanity mutation that keeps
``candidate_index`` at the peak check fails the same miter.

Draws on this RTL
-----------------

Sign-off run ``signoff/hoylake_acq.toml --only mutants --seed N`` on this
RTL, every survivor with its answer:

.. list-table::
   :header-rows: 1

   * - Seed
     - Draw
     - Change
     - Answer
   * - 1
     - 3
     - ``spectrum_engine.sv:95`` ``~pass_start`` stuck at 1 in
       ``peak_accepted``
     - ``mutant_peak_accepted``
   * - 1
     - 106
     - ``pilot_engine.sv:206`` ``template_read_enable`` stuck at 1 in the
       template port enable
     - ``mutant_template_port_enable``, ``guarantee_template_priming``,
       ``guarantee_priming_word``
   * - 2
     - 10
     - ``pilot_control.sv:117`` ``term[3:0] == 4'd0`` stuck at 1 in
       ``template_read``
     - ``mutant_template_read_addresses``,
       ``mutant_template_read_every_term``, ``guarantee_pilot_commands``
   * - 2
     - 11
     - ``pilot_metric`` ``next_part[1]`` stuck at 0
     - ``mutant_next_part``, ``guarantee_correction_taint``
   * - 2
     - 15
     - ``replay_control`` ``running`` stuck at 1
     - ``mutant_replay_beat_end``
   * - 2
     - 21
     - ``accumulator_store`` bit 0 of ``~{2{memory_write}}`` stuck at 1
     - ``mutant_accumulator_returned``
   * - 2
     - 98
     - ``pilot_engine.sv:97`` ``~search_active`` stuck at 1 in
       ``engine_idle``
     - ``mutant_engine_idle``, ``guarantee_pilot_commands``
   * - 3
     - 102
     - ``command_crossing`` ``template_sampled`` inverted
     - ``mutant_template_sampled``
   * - 3
     - 104
     - ``pilot_peak`` ``candidate_valid`` stuck at 1 in ``greater``
     - ``mutant_greater_enable``
   * - 3
     - 108
     - ``spectrum_store`` ``abort`` stuck at 0 in ``copy_b_enable``
     - ``mutant_copy_b_enable``
   * - 4
     - 95
     - ``pilot_control.sv:136`` ``running & shadow_step`` inverted as the
       load enable of ``shadow_group``
     - ``mutant_shadow_group``
   * - 4
     - 99
     - ``symbol_capture`` ``~cancel`` stuck in ``take_beat``
     - ``mutant_capture_cancel``, ``guarantee_capture_cancel``
   * - 4
     - 100
     - ``correlation_array`` ``counting`` stuck at 1
     - ``mutant_frame_cycles``
   * - 4
     - 109
     - ``fabric_registers`` ``busy`` stuck at 1 in ``abort_commit``
     - ``mutant_abort_idle``
   * - 5
     - 90
     - ``correlation_array`` ``beat_valid`` stuck at 1 for ``sum_real``
     - ``mutant_band_sum``
   * - 5
     - 92
     - ``acquisition_sequencer.sv:410`` ``unit_reset || fabric_in_reset``
       stuck at 0 for ``acquisition_toggle``
     - open, as in run F03. The mutation of
       ``formal/open_acquisition_toggle`` was moved to line 411, and the
       proof was not run.
   * - 5
     - 98
     - ``acquisition_sequencer.sv:240`` last-profile compare stuck at 0 in
       ``next_search``
     - ``mutant_next_search_last``, ``guarantee_candidate_hold``,
       ``guarantee_pilot_commands``

The default seed leaves the four survivors of Hoylake-ACQ verification,
Known weaknesses: ``pilot_peak.sv:41`` (``mutant_held_valid``),
``command_crossing.sv:60`` (``mutant_template_read_enable``),
``pilot_peak.sv:54`` (``mutant_held_quadrant_y``) and
``correlation_array.sv:199`` (``mutant_frame_cycles``).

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
   * - default
     - 28 of 30, 93.3%
     - 18 of 20, 90.0%

These figures come from the sign-off runs on this RTL, which do not read
``formal/``. The draws were not run again for this record.

Results
-------

.. list-table::
   :header-rows: 1

   * - Proof
     - First run on this RTL
     - This run
   * - ``mutant_abort_idle``
     - mutation did not apply
     - PASS (259 s)
   * - ``mutant_accumulator_returned``
     - PASS (343 s)
     - PASS (349 s)
   * - ``mutant_band_sum``
     - PASS (61 s)
     - PASS (65 s)
   * - ``mutant_capture_cancel``
     - mutation did not apply
     - PASS (272 s)
   * - ``mutant_copy_b_enable``
     - PASS (286 s)
     - PASS (296 s)
   * - ``mutant_engine_idle``
     - mutation did not apply
     - PASS (195 s)
   * - ``mutant_frame_cycles``
     - PASS (76 s)
     - PASS (77 s)
   * - ``mutant_greater_enable``
     - PASS (2 s)
     - PASS (2 s)
   * - ``mutant_held_quadrant_y``
     - PASS (2 s)
     - PASS (1 s)
   * - ``mutant_held_valid``
     - PASS (2 s)
     - PASS (3 s)
   * - ``mutant_next_part``
     - PASS (11 s)
     - PASS (12 s)
   * - ``mutant_next_search_last``
     - new
     - PASS (3 s)
   * - ``mutant_peak_accepted``
     - PASS (273 s)
     - PASS (244 s)
   * - ``mutant_replay_beat_end``
     - PASS (84 s)
     - PASS (86 s)
   * - ``mutant_search_profile``
     - mutation did not apply
     - FAIL (1 s)
   * - ``mutant_shadow_group``
     - mutation did not apply
     - PASS (1 s)
   * - ``mutant_tail_reading``
     - mutation did not apply
     - PASS (196 s)
   * - ``mutant_template_port_enable``
     - mutation did not apply
     - PASS (258 s)
   * - ``mutant_template_read_addresses``
     - mutation did not apply
     - PASS (0 s)
   * - ``mutant_template_read_enable``
     - stopped at elaboration
     - PASS (22 s)
   * - ``mutant_template_read_every_term``
     - mutation did not apply
     - PASS (214 s)
   * - ``mutant_template_sampled``
     - stopped at elaboration
     - PASS (20 s)
   * - ``mutant_term_cycles``
     - stopped at elaboration
     - PASS (0 s)
   * - ``guarantee_accumulator_reads``
     - PASS (1 s)
     - PASS (3 s)
   * - ``guarantee_band_sample``
     - PASS (34 s)
     - PASS (34 s)
   * - ``guarantee_candidate_hold``
     - new
     - PASS (7 s)
   * - ``guarantee_capture_cancel``
     - stopped at elaboration
     - PASS (1 s)
   * - ``guarantee_copy_b_rewrite``
     - PASS (2 s)
     - PASS (3 s)
   * - ``guarantee_correction_taint``
     - stopped at elaboration
     - PASS (7 s)
   * - ``guarantee_pass_containment``
     - PASS (2 s)
     - PASS (3 s)
   * - ``guarantee_pilot_commands``
     - stopped at elaboration
     - PASS (1 s)
   * - ``guarantee_pilot_search``
     - stopped at elaboration
     - PASS (11 s)
   * - ``guarantee_priming_word``
     - stopped at elaboration
     - PASS (96 s)
   * - ``guarantee_search_busy``
     - stopped at elaboration
     - PASS (156 s)
   * - ``guarantee_search_end``
     - stopped at elaboration
     - PASS (1 s)
   * - ``guarantee_spectrum_commands``
     - PASS (1 s)
     - PASS (0 s)
   * - ``guarantee_spectrum_reset``
     - PASS (1 s)
     - PASS (1 s)
   * - ``guarantee_tail_taint``
     - stopped at elaboration
     - PASS (1 s)
   * - ``guarantee_template_priming``
     - stopped at elaboration
     - PASS (212 s)

The run took 3,328 s. 38 of 39 proofs passed, and the four negative
mutations failed as they must, so ``make formal-mutants`` exits with an
error on ``mutant_search_profile`` alone. The summary lines of the run are
kept with this record. The labels of the proofs still name the Release
1.2.1 draw that each was written for. The table of draws above gives the
draws on this RTL.

What was not settled
--------------------

``mutant_search_profile`` fails. Its mutant loads ``pilot.control.profile``
from ``search_profile`` in every cycle, and after the last term of a search
the original takes ``follow_profile``. Group 0 of the following search then
reads template words 1 to 5 of the profile before, until the sequencer
moves ``search_profile`` on after the check of the search before. A case
with two listed profiles whose templates differ in those words, the first
failing its threshold and the second with its pilot peak in group 0, shows
the difference in ``PILOT_PEAK`` or the offset. The proof fails in its
induction step and gives no trace, since a trace needs a whole search of
32,768 terms. The mutant is in no draw of seeds 1 to 5 on this RTL.

``formal/open_acquisition_toggle`` stays open and was not run. The
sign-off mutants check was not run again, and no bench test was added.
