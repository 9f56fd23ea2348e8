Hoylake-ACQ release notes
=========================

Each release is one commit on which ``make signoff`` rebuilt the block from
a clean clone and the sign-off command gave its verdict, except Release
1.1.1, whose views were rebuilt on Release 1.1's block, as its section
says. Releases 1.2 and 1.2.1 were rebuilt from Release 1.1's routed block,
committed in ``start/``, with a change in the metal layers only, and
Releases 1.3 and 1.4 are laid out again from their RTL. The hand-off views
that a top reads are committed in ``handoff/``. The GDS, DEF, SPEF and
netlists stay build products, so their checksums are given here. You can
compare a build of your own with ``make checksums``, which sums the GDS
without the dates in its header (``scripts/gds_digest.py``), because the GDS
writer stamps the time of the run there.

Release 1.4
-----------

Release 1.4 is commit ``e76927d``. ``make signoff`` rebuilt it from its
RTL on a clean clone of ``1f9005b`` (run R10), and ``signoff run --release``
on that block with its views committed ended SIGNOFF PASS with 31 checks
passed, ``rebuilt`` 14 of 14, ``record`` 19 of 19 and ``faults`` 2 of 2. The RTL
changes, so the block is laid out again from synthesis.

Changes from 1.3:

* **ERROR responses at the start of a fabric reset.** No ERROR response
  begins at the first ``clk_fab`` edge after the port samples ``rst_fab_n``
  low. A transfer that would get one there, at its address phase or at the
  end of its wait states, is lost to the reset like the other transfers
  still in their data phase, and completes with OKAY after the reset.
  Before, it got the first ERROR cycle only, then wait states and OKAY,
  which breaks the two-cycle ERROR response of AMBA 3 AHB-Lite
  (Hoylake-ACQ interface, What a reset of one domain does).
* **Tests.** ``fab_reset_errors`` takes refused transfers of every kind into
  a fabric reset and checks the response at every cycle. It fails on
  Release 1.3's RTL in the seven cases whose ERROR began at that edge (run
  F05). ``make formal-mutants`` passes its 38 proofs on the new RTL.
* **Hold report.** ``make hold-report`` reads the SPEF before the SDC, as
  sign-off does, so the reference pin of the port budgets is chosen from
  the clock arrivals with their wires (run H02).
* **Layout.** New layout from synthesis with the flow of Release 1.3.
  Sign-off reads setup +73.9 ps at SS and hold +9.2 ps at FF in both modes.
  The CLK_CORE tree has 302.9 ps of insertion and 48.9 ps of skew at SS,
  and 5,008 hold buffers take 3.72% of the standard-cell area (run R10).

Checksums of the 1.4 build products (run R10):

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``hoylake_acq.def``
     - ``6e86067961d7ec581408eafa7fcbc5caae1cdfa4eaacba698f90ec6f55755a93``
   * - ``hoylake_acq.v``
     - ``4bd823bb396efd15186b7c3a10084dd4f69cb468d207b85bf212cfb6ce000a93``
   * - ``hoylake_acq.lef``
     - ``e3e44e585228c2d357ccf8b8d6a9bfdf5a6397305b52c6ae3d864fba8d4a42f0``
   * - ``hoylake_acq_SS.spef`` (without ``*DATE``)
     - ``c99a9b8679ccbaecb2a21a830c87bea3d4b2d3f6a1e8d0c89281d34fe7e68f9c``
   * - ``hoylake_acq.gds`` (dates zeroed)
     - ``32424892ae782f6b469fb07e5056e5d2639c87ed9af7c132f590fc6d22bcb665``

Release 1.3
-----------

Release 1.3 is commit ``dd21b87``. ``make signoff`` rebuilt it from its RTL on
a clean clone of ``43c6687`` (run R09), and ``signoff run --release`` on
that block with its views committed ended SIGNOFF PASS with 31 checks
passed, ``rebuilt`` 14 of 14, ``record`` 19 of 19 and ``faults`` 2 of 2.
The RTL changes,
so the block is laid out again from synthesis, and the metal change of
Releases 1.2 and 1.2.1 is no longer part of the build.

Changes from 1.2.1:

* **Transfers at the start of a core reset.** The fabric's copy of the core
  reset also samples the core port's reset register, so
  ``STATUS.CORE_RESET`` is set at the first ``clk_fab`` edge after the port
  samples ``rst_core_n`` low, and a core-side read, a template read or a
  ``START`` taken from the third ``clk_core`` edge after that one gets
  ERROR. A template read whose round trip meets a core reset, and a
  core-side read whose read-after-write wait state meets one, end with
  ERROR after their wait states. Before, such reads could complete with
  OKAY and the value that the reset had just cleared (Hoylake-ACQ
  interface, What a reset of one domain does).
* **Listed pilot searches back to back.** The pilot engine goes on from the
  last term of a search directly to term 0 of the next listed profile, with
  no priming, and the sequencer stops that search when the one before
  passes. Each further listed profile that is searched adds exactly 32,768
  cycles to ``ACQ_CYCLES``, where it added 32,981 (Hoylake-ACQ interface,
  Acquisition sequence).
* **Pilot-search figure.** The bench's figure ``search_cycles`` is the
  growth of ``ACQ_CYCLES`` per further listed profile searched, measured by
  the ``search_length`` test, in place of the ``SEARCH_CYCLES`` register,
  which counts from the first term to the last and so always reads 32,768.
* **Tests.** ``core_reset_edges`` checks every transfer kind at every
  fabric edge from P-6 to P+6 around the start of a core reset, and
  ``search_length`` the length of listed searches. Both fail on Release
  1.2.1's RTL (run F04). ``profile_follow`` puts the pilot peak of a
  following search in its group 0, which kills a mutant that reads that
  group with the profile before. The proofs of ``make formal-mutants``
  follow the new RTL, and seed 5 draw 98 has a new proof (run F04).
* **Documents.** The interface states the ``clk_core`` and ``clk_fab`` edges
  of ``STATUS.CORE_RESET``, which transfers get ERROR around a core reset,
  the wait states and ERROR rules, when ``ahb_hreadyout`` falls in a fabric
  reset, the first frame start that can be taken, the length of each wait,
  the ABORT commit point at the ports, and marker to strobe counted as one
  cycle in every document.
* **Layout.** New layout from synthesis with the flow of Release 1.1, whose
  global route now repairs slew and capacitance 10% inside the limits.
  Sign-off reads setup +109.7 ps at SS and hold +7.8 ps at FF (``func``)
  and +7.7 ps at SS (``shift``). The CLK_CORE tree has 317.7 ps of
  insertion and 61.3 ps of skew at SS, and 4,761 hold buffers take 3.54%
  of the standard-cell area (run R09). The sequence bit's register is a
  scan flop in a chain, so every register of the block is in a chain.

Checksums of the 1.3 build products (run R09):

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``hoylake_acq.def``
     - ``0401677ac3cd756509422cf234226a015d46894698e0a100b1ddff884797fbc2``
   * - ``hoylake_acq.v``
     - ``16d86dde4f32600414cf2deaffaa156082a30c1f0b2012383962c567c89d3e8b``
   * - ``hoylake_acq.lef``
     - ``bd7e20b3bc0c2af89553f3dedf2c02227a0e4117949a81cc01903e99acf68391``
   * - ``hoylake_acq_SS.spef`` (without ``*DATE``)
     - ``d1664110c24c1b62019986c3aebedb98e0e8948c1c3e9e3be618447eeef10a6f``
   * - ``hoylake_acq.gds`` (dates zeroed)
     - ``e2b00289f986a68602629addb05f97207c3ce23c807a98be9e2e8b5c380a6098``

Release 1.2.1
-------------

Release 1.2.1 is commit ``7d92d30``. ``make signoff`` rebuilt it on a
clean clone of ``4052ab2`` (run R08), and ``signoff run --release`` on that
block with its views committed ended SIGNOFF PASS with 32 checks passed, ``rebuilt`` 14 of 14, ``record`` 19 of 19 and ``faults`` 2 of 2. The RTL and the layout
are Release 1.2's. The hand-off is now true of that layout.

Changes from 1.2:

* **SPEF read whole.** The changed block was read from DEF, flat, and
  OpenSTA in OpenROAD took the ``/`` inside its names as a hierarchy
  divider, so every session that read the block's own SPEF missed at
  least 1,000 pins and 1,000 nets of it. The metal stage now gives the
  block Release 1.1's 116 module instances (``start/hoylake_acq_1.1.hierarchy``,
  ``flow/hierarchy.tcl``), and the SPEF reads with every pin and net found
  at SS, TT and FF. Every session that reads a SPEF stops when any pin or
  net of it is not found, or on any other message of the reader that it
  has not listed (``flow/parasitics.tcl``, ``make check-parasitics``).
* **Views.** The models were written again on the SPEF read whole. The
  hold report (worst +5.6 ps at FF in both modes) and the clock-tree
  figures (CLK_CORE 290.1 ps insertion and 45.9 ps skew at SS) equal
  Release 1.1's, and the models agree with the block at all 42 points.
  The combinational ``scan_en`` to ``scan_out`` arcs of the shift models
  carry the block's port slews, and ``check-views`` holds the output
  transitions of every arc to 5%.
* **Tests.** The ``pilot_lanes``, ``ranking_ties`` and ``search`` tests
  join the ``cases`` and ``review`` runs, 28 proofs join ``make
  formal-mutants``, and two faults of the sequence bit are planted by
  sign-off's ``faults`` check (Verification, Mutant draws with seeds 1 to
  5, and Faults of the sequence bit).
* **Names.** The netlist, DEF and SPEF name every cell and net as Release
  1.1's and 1.2's did. The DEF, netlists, LEF, SPEF and GDS equal Release
  1.2's byte for byte (the GDS without its dates), and ``make mask-diff``
  against Release 1.2's GDS finds no layer changed.

The checksums of the 1.2.1 build products (run R08) equal those of 1.2
below.

Release 1.2
-----------

Release 1.2 is commit ``b34e735``. ``make signoff`` rebuilt it on a clean
clone of ``e288a4b`` (run R07), and ``signoff run --release`` on that block
with its views committed ended SIGNOFF PASS with 31 checks passed. It
carries a change of the specification made after the RTL freeze. The equalizer's firmware reads the handover word back over its own
path after a warm restart, and it could not tell a new word from an earlier
one with the same profile and offset.

Changes from 1.1.1:

* **Sequence bit in the handover word.** Bit 31 of ``eq_handover_word`` is
  0 after a core reset and is inverted at each handover strobe, and
  ``HANDOVER`` (``0x104``) reads it with the rest of the word (Hoylake-ACQ
  interface, Handover word). Bits [30:19] stay 0. In ``handover_output``
  the bit is bit 31 of the ``word`` register, which loads its own inverse
  with the rest of the word at the strobe decision and clears on the unit's
  core reset. No other RTL changes.
* **Model and cases.** The reference model takes the word before an
  acquisition and inverts bit 31 when it locks. The expected ``HANDOVER``
  of each locked case, as the first lock after a core reset, now has bit
  31 set.
* **Testbench.** The handover monitor checks bit 31 and bits [30:19] at
  every strobe, and the ``handover`` run checks the bit after the reset,
  after three locks, a failed and an aborted acquisition, and a core reset
  (Verification, Sequence bit). 7 of the 12 runs fail on
  Release 1.1's ``handover_output`` (run F02). The run ``--only
  bench,coverage,mutants`` passed with 16 of 16 bench items, 100% of lines
  and branches with the exclusions, and 28 of 30 mutants caught (18 of 20
  control).
* **Metal-only layout change.** Release 1.1's base layers are kept as
  taped out. The bit is built from seven spare cells (six of island
  ``north_r0c11`` and the port buffer of ``north_r0c13``) by the patch
  table ``flow/metal_patch.txt`` and the metal stage ``flow/metal_eco.tcl``,
  which reroutes only the 12 nets whose pins change. Sign-off's ``frozen``
  check against Release 1.1's routed block finds no cell added, removed,
  resized or moved, 12 nets rerouted and the layers V5 to M9 unchanged.
  The masks that change are M1, V1, M2, V2, M3, V3, M4, V4 and M5
  (run R07, ``runs/R07/mask_diff.txt``). The tie cell that held bit 31 at
  0 stays in place on a net of its own.
* **Scan.** The new register has no scan input and joins no chain. The
  logic that scan cannot test is listed in Hoylake-ACQ integration notes,
  Scan.
* **Views.** ``eq_handover_word[31]`` now has clock-to-output arcs in every
  model, and ``check-views`` also holds the models' output transitions to
  the block's port slews within 5% (worst 1.96%). The views were written
  from an extraction that OpenSTA read with over 1,000 pins and nets not
  found; see the run record of R07.

Checksums of the 1.2 build products (run R07):

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``hoylake_acq.def``
     - ``54af1bd90ce8a7ae4adcac590039431d14c4343e2ca51b343272937044820ef7``
   * - ``hoylake_acq.v``
     - ``29a974631daf49a677ac22786f410a921bd2dce4d2cb055a32e1b7d6b41af10d``
   * - ``hoylake_acq.lef``
     - ``b104bf16a390e9d18b8e262da48b521b18d45c92729b287c63fe621cbf75e829``
   * - ``hoylake_acq_SS.spef`` (without ``*DATE``)
     - ``8832166175e5b01d25727b253755ed1ac85835a7fda4ec088a304120d1ca9098``
   * - ``hoylake_acq.gds`` (dates zeroed)
     - ``ec0d3da096188826965d02155b5d40665fc1a5abcfa45244ec00ddb94bf6f38f``

Release 1.1.1
-------------

Release 1.1.1 is commit ``fe348fb``. It is Release 1.1's RTL and layout
with new timing models. ``make views`` at commit ``71d026e`` on R06's build,
whose stages from synthesis to the ECO were up to date, wrote the same DEF,
GDS, LEF, netlists and SPEF as R06 and new Liberty models (run M01).
``make check-handoff`` passed on the views of ``99de30a``, whose models are
these byte for byte and whose SDCs differ only in the order that
``71d026e`` sorts (``check-handoff-sdc`` passed again on these), and ``signoff run --release`` with
them committed ended SIGNOFF PASS with 30 checks passed, ``rebuilt`` 14 of 14 and ``record`` 19 of 19 (``runs/M01/release.txt``). No
``make signoff`` of this commit from a clean clone has been run.

Changes from 1.1:

* **Load axis from the block.** The clock-to-output arcs and output
  transitions of every model come from the block timed at ten loads from
  1.44 to 92.16 fF, with the output nets' parasitics read again at each
  load, because OpenSTA does not fully time a port again when its load
  changes (run M01). The models now agree with the block within 1.0 ps at
  1, 10 and 40 fF and 10 and 90 ps, every corner and mode; ``handover`` was
  3.1 to 3.2 ps optimistic at 40 fF in 1.1.
* **Stable SDCs.** The SRAM derates in the hand-off SDCs are sorted, since
  ``write_sdc``'s order changed between two sessions of the same block.

Known limits:

* ``check-views`` compares slacks, not the output transitions.
* Five of the 70 islands lie where no logic was placed (south-west corner)
  and are the nearest island of no register.

The DEF, GDS, LEF, netlist and SPEF checksums are Release 1.1's below.

Release 1.1
-----------

Release 1.1 is commit ``998cdef``. ``make signoff`` on a clean clone of it,
with ``build`` a fresh link and the pinned thread counts, ran uninterrupted
for 3 h 33 min and ended SIGNOFF OPEN with 28 checks passed and only
``rebuilt`` open, as ``signoff/pending`` listed, because the committed
views were Release 1.0.1's (run R06). Commit ``1b1180b`` adds R06's views,
and ``signoff run --release`` on the same block at that commit ended
SIGNOFF PASS with 30 checks passed, ``rebuilt`` 14 of 14 and ``record`` 19 of 19 (``runs/R06/release.txt``). The RTL and the testbench are unchanged, and R06 passed the bench,
coverage and mutant checks again.

Changes from 1.0.1:

* **Spare cells.** 70 islands of 20 spares and a tie cell each (1,470
  cells, 200.0 µm², 2.06% of the standard-cell area) stand in the base
  layers, every functional register within 19.4 µm of one (Hoylake-ACQ
  specification, Spare cells). ``make check-spares`` lists them.
* **Hold margin restored.** Hold is repaired at global route to 20 ps at
  D pins and 12 ps at scan inputs, from the gap to extraction measured on
  R05 (run H01). Sign-off hold at FF is +5.6 ps in both modes.
* **ECO routes past a stopped router.** When the ECO's router stops on a
  pin without access point, the mode runs again in a fresh session with
  that pin's net rerouted, at most three more rounds (run E03).
* **Output port buffers at the pins.** The models are now at most 3.2 ps
  optimistic at 40 fF, against 4.1 ps before.
* **Read-only targets.** ``make checksums``, ``handoff``,
  ``routed-picture`` and ``check-handoff`` stop on a missing product and
  never start a stage.

Known limits:

* At 40 fF the ``handover`` models are 3.1 to 3.2 ps optimistic for setup
  at every corner and mode (3 ps allowed). Every other group agrees within
  3 ps at 1, 10 and 40 fF and at 10 and 90 ps, and ``irq`` within 1.5 ps.
  If your top loads the handover outputs with more than 10 fF, add 4 ps of
  setup margin on them, or time them flat. Release 1.1.1's models mend
  this.
* Five of the 70 islands lie where no logic was placed (south-west corner)
  and are the nearest island of no register.

.. list-table:: Release 1.1 checksums (SHA-256, run R06)
   :header-rows: 1

   * - File
     - Sum
   * - ``hoylake_acq.def``
     - ``c2c251cca12ab5ff104c36f66dfc33307ee102d444d92de3fa06032c433416e2``
   * - ``hoylake_acq.v``
     - ``75c9880fc80b1f68f85e3486edc7acc904d1e4a6dfd06addba1152b9f6355287``
   * - ``hoylake_acq_physical.v``
     - ``8034e5a724017610ad07c7d772d55a3498d105885329ed80d0b5b1a74b666239``
   * - ``hoylake_acq.lef``
     - ``220206124dd72ae8726991591d17f367c4993513b548b4d44caa742f21af558c``
   * - ``hoylake_acq.gds``, without its header dates
     - ``3b90b5a022053bf2cbc471b195d355b722e6c169ca864f8b8d745b3b46e8a7ad``
   * - ``hoylake_acq_<corner>.spef``, without its ``*DATE`` line, each of
       SS, TT and FF
     - ``85c0b4826faaaf2d1b97f403024b57a1d7ac956f7fa989a6564c2626395571bc``

The LEF equals Release 1.0.1's, because no pin moved. No second build of
``998cdef`` was made, so it is not shown that another build gives the same
DEF sum. Two builds of the same placement scripts gave equal placements
whose DEFs listed the members of one region group in another order, so
leave the ``GROUPS`` section out when you compare two builds' DEFs.
The routed database of this release is the start of a metal-only change.

Release 1.0.1
-------------

Release 1.0.1 is commit ``6cb8ee4``. ``make signoff`` on a clean clone of
it, with ``build`` a fresh link and the pinned thread counts, ran
uninterrupted for 2 h 59 min and ended SIGNOFF PASS with 28 checks passed
(run R05). Commit ``38710a2`` adds the views that R05 built in ``handoff/``,
and ``signoff run --release`` on the same block at that commit
also ended SIGNOFF PASS, with 30 checks passed. Its ``rebuilt`` check found
all 14 committed views equal to the ones that R05 built, and ``record``
found R05's figures.

Changes from 1.0:

* **Reset race fixed.** When ``rst_fab_n`` ended while ``rst_core_n`` was
  still asserted, a ``START`` taken in the first fabric cycle got OKAY and
  the core acted on it once its own reset ended, with ``STATUS.BUSY`` at 0
  during the search. ``STATUS.CORE_RESET`` now follows the core through a
  fabric reset, so that ``START`` gets ERROR (Hoylake-ACQ interface, What a
  reset of one domain does). The netlist changed, so the layout is new.
* **Last surviving mutant settled.** The template read enable mutant is
  proved equivalent at the ports of ``hoylake_acq`` on the fixed RTL
  (Hoylake-ACQ verification, Mutants). The proof's first attempt found the
  race above (run F01).
* **Hand-off views committed.** ``handoff/`` holds the LEF abstract, the six
  Liberty models, the six hand-off SDCs and the pin report, and the
  sign-off configuration compares them with every whole run's build.
* **Timing models over input transitions.** Setup and hold constraints are
  tables over the clock and data transitions, and clock-to-output arcs
  tables over the clock transition and the load (Hoylake-ACQ integration,
  Hand-off views).
* **Models checked across loads and transitions.** ``make check-views``
  compares every port group at 1 and 40 fF and at 10 and 90 ps as well as
  at the hand-off point.

Known limits:

* At 40 fF the ``handover`` models are up to 4.1 ps optimistic for setup
  at every corner, and the ``irq`` model up to 3.2 ps at SS and TT (3 ps
  allowed), because ``write_timing_model`` times each output buffer into a
  lumped load and leaves out the wire to the pin. At 1 and 10 fF every
  group agrees within 3 ps, and every input group within 0.5 ps at every
  load and transition (run R05).
* The ECO's hold repair did not route (DRT-1231 on an untouched pin), so
  hold at FF is +2.8 ps, under the ECO's own 5 ps aim but above sign-off's
  zero.

.. list-table:: Release 1.0.1 checksums (SHA-256, run R05)
   :header-rows: 1

   * - File
     - Sum
   * - ``hoylake_acq.def``
     - ``3fd99b3e0acd5f0aeb5bab954409c196a7267ad5ba0715947e9e7a3ced92f40c``
   * - ``hoylake_acq.v``
     - ``24056869d10f7ecf18b6ed3797b632fc1eb69813c161c9b1b5cc30a9f309aaf0``
   * - ``hoylake_acq_physical.v``
     - ``8118dee9b51e31bcc6a70381a21d6aa7a74bf29a38c945fb0186f869e4d0ba8b``
   * - ``hoylake_acq.lef``
     - ``220206124dd72ae8726991591d17f367c4993513b548b4d44caa742f21af558c``
   * - ``hoylake_acq.gds``, without its header dates
     - ``9717ff7ffb0d6b15b8a677cbe01f1745116711d0b9df4e7f2cb92af78e366097``
   * - ``hoylake_acq_<corner>.spef``, without its ``*DATE`` line, each of
       SS, TT and FF
     - ``0f6ec43c5c5c23d10acbb5338cb7283ed3e27daa57f7bda7639a1d39453c4764``

None of these equals Release 1.0's, because the reset race fix changed the
netlist from synthesis on. The LEF differs in its pin positions too (the
south pins moved by 0.144 µm) although every pin keeps its edge and order.

Release 1.0
-----------

Release 1.0 is commit ``996d862``. ``make signoff`` on a clean clone ended
SIGNOFF PASS with 28 checks passed (run R03), and ``signoff run --release``
on the same block also passed. Its views were build products only. A
second clean rebuild of the release's design, from commit ``c471a94``,
reproduced R03's figures to the digit through the ECO's repair (run R04),
but its ECO router was stopped for memory, so its checksums were not
obtained. The sums below are those of the clean rebuild of ``c471a94``
before this release.

.. list-table:: Release 1.0 checksums (SHA-256)
   :header-rows: 1

   * - File
     - Clean rebuild of ``c471a94``
   * - ``hoylake_acq.def``
     - ``0e6c746932d7d64e35ad4db7f76b4eb32b0703c535610a5e3e0273d2eeffb1d7``
   * - ``hoylake_acq.v``
     - ``fc095061348f4136bdb57f35b749195fc32963d54f4f4077e183f6afbe1d81ca``
   * - ``hoylake_acq_physical.v``
     - ``d068ba35d1b5a18c73d0e3147228ae0136df9b10a921e5bbd7c642e0dfc8bbec``
   * - ``hoylake_acq.lef``
     - ``e3e44e585228c2d357ccf8b8d6a9bfdf5a6397305b52c6ae3d864fba8d4a42f0``
