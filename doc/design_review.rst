Hoylake-ACQ design review
=========================

The plan was checked before any design work by working concrete cases
through it against the requirements alone. The cases covered area and pin
counts against the floorplan, timing budgets across boundaries and corners,
the clock and power plans, and the design's own hazards. Each finding below
was shown with a failing case, and the plan was changed for each one. A later
change to the architecture is checked the same way.

In the last column, ``+test=NAME`` is a run of the top-level testbench, a
case name is a directed case in ``tests/cases/``, and a check name in
``signoff`` refers to the sign-off command's check of that name.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With lags 0 to 127, lag 0 gives each band's own power, which is far
       above any cyclic line. The peak always fell on lag 0 and no profile
       ever matched.
     - high
     - Lags are a programmed first lag plus k times a programmed step, and
       each profile's peak is searched inside its own lag window.
     - ``+test=cases``, case ``r1_power`` (a cyclic line at a known lag
       under strong in-band power), and the reference model
   * - R2
     - Two profiles of one symbol rate and different formats both passed.
       The lower-numbered one always won, its template gave a weak pilot,
       and every retry picked it again, so the format was never found.
     - high
     - Passing profiles are listed strongest first, and a weak pilot moves
       the search on to the next listed profile.
     - ``+test=cases``, case ``r2_same_rate`` (the pilot matches the
       second profile)
   * - R3
     - X and Y keep their own carrier phase. One 2-bit quadrant in the
       handover word left Y 90° off, and a coherent sum of the two
       polarizations could cancel the peak.
     - medium
     - The handover word carries one quadrant for each polarization. The
       template polarizations are combined as the sum of squared
       magnitudes.
     - ``+test=cases``, case ``r3_quadrants`` (X and Y rotated by
       different quadrants)
   * - R4
     - With a continuous tap each added frame costs 33,280 cycles (capture,
       correlation and the wait for the next frame start), so a check of
       32,768 cycles against the growth per frame failed.
     - medium
     - ``FRAME_CYCLES`` counts the correlation alone. The testbench checks
       the growth per frame against it plus the capture and the wait.
     - ``+test=workload`` (``workload_f1`` and ``workload_f3``), and the
       goal on ``frame_cycles`` times lanes
   * - R5
     - A ``STATUS`` read right after the ``START`` write returned idle,
       because the core's busy flag set one core cycle after the read data
       had to leave. A poll loop ended at once.
     - medium
     - ``START`` sets ``BUSY`` in the ``CLK_FAB`` domain, and the core's
       completion clears it.
     - ``+test=review`` (``START`` and a ``STATUS`` read back to back)
   * - R6
     - A core reset alone cleared the core's copy of a command toggle that
       was 1, so a ``START`` fired when the reset ended. A fabric reset alone
       cleared the toggle under a running core, which ran ``START`` again
       on reset profiles.
     - high
     - During a core reset the core's copy follows the fabric toggle. The
       fabric reset reaches the core as a level ahead of the toggle clear,
       and the core then drops fabric commands and aborts.
     - ``+test=reset_core``, ``+test=reset_fab``, ``+test=reset_minimum``
       (toggles at 1, both resets at their minimum length, a reset at each
       core phase of a crossing)
   * - R7
     - Behind a two-stage synchronizer the AHB slave stayed in reset for
       three fabric edges after ``rst_fab_n`` was released, with
       ``ahb_hreadyout`` high, so a transfer in the first cycle completed
       OKAY while the logic was in reset.
     - high
     - Both resets are synchronous timed inputs, registered once at the port
       and once in each unit. The slave holds ``ahb_hreadyout`` low while
       any unit behind it is in reset. The ERROR window of core-side
       registers follows the core's unit reset.
     - ``+test=reset_core``, ``+test=reset_fab`` (a read and a write in the
       first cycle after each reset, fabric-side and core-side)
   * - R8
     - Holding ``scan_en`` at 0 in ``func`` and at 1 in ``shift`` broke the
       sign-off rule for an inserted enable. An ASAP7 clock gate with its
       test enable held at 1 passes no edge in the timer, so shift hold
       behind every gate went unrepaired.
     - medium
     - ``scan_en`` is constant in ``func`` only. In ``shift`` it is a timed
       input at the shift budget with a buffered tree.
     - placement repair in ``shift``, and ``signoff`` checks ``slack`` and
       ``constrained`` in ``shift``
   * - R9
     - A clock gate whose enable register started at 0 (power-up, a random
       start, a reset while idle) passed no edge, so the synchronous reset
       never reached its array.
     - medium
     - Each array gate is also enabled while its unit is in reset.
     - ``+test=cases`` (each reset while the arrays are idle, then an
       acquisition), and ``signoff`` check ``gatesim`` (random starts and
       all ones)
   * - R10
     - With markers or frame starts withheld the sequencer waited forever,
       with no strobe, interrupt or failure. A template rewrite during a
       search changed the template under it.
     - medium
     - Every wait has a programmed timeout that fails the attempt.
       ``ABORT`` returns to idle from every state. Writes to profiles,
       thresholds and the template while busy get ERROR.
     - ``+test=abort`` (abort in each phase), ``+test=timeouts`` (causes 3
       and 4), ``+test=registers`` and ``+test=review`` (writes while busy)
   * - R11
     - A core result read ran from a ``CLK_CORE`` flop launched at 1 ns
       through the read mux to ``ahb_hrdata``, whose 1,000 ps output budget
       leaves no time before the fabric edge at 2 ns (about -200 ps at SS).
     - medium
     - Every AHB output and ``irq`` comes from a ``CLK_FAB`` register. Read
       data is selected in the address phase and registered at its end.
     - placed timing at SS (no ``CLK_CORE`` startpoint reaches an AHB port
       or ``irq``), and ``signoff`` check ``slack`` in ``func``
   * - R12
     - The grid went from M6 straight to M8, which are both horizontal in
       ASAP7, so M8 and M9 joined the lower grid only where straps
       overlapped, and the via stacks cut every M7 route.
     - medium
     - Vertical M7 straps at a coarse pitch join M6 to M8, with via cut
       pitches that pass the deck.
     - ``signoff`` checks ``grid``, ``ir`` and ``drc``, and the routing
       report of M7 use
   * - R13
     - The correlation lanes (3,100 to 3,550 µm² after scan and repair) and
       the pilot lanes (2,300 µm²) filled 92 to 106% of their 40 and 30 µm
       channels.
     - medium
     - The spectrum channel is widened to 47 µm. The south band under each
       lane channel is reserved for its lanes, and the AHB slave,
       sequencer and template macro sit under the accumulator pair. Each
       array's region is at most 65% dense after repair.
     - region density printed at placement and after routing, and
       ``signoff`` check ``placement``

Second reading
--------------

A second reading of the plan found five more cases. Each is settled in
Hoylake-ACQ interface, and the testbench checks each one directly.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Case
     - Failing case
     - Severity
     - Settled as
     - Covered by
   * - 1
     - A completion level left from the last acquisition cleared ``BUSY``
       for the next one, so the old result was read as the new one.
     - high
     - The start and acknowledge toggle rule. ``BUSY`` clears only when the
       returned toggle equals the current start toggle.
     - ``+test=review`` (a second ``START`` right after the first ends)
   * - 2
     - A core reset alone during an acquisition left ``BUSY`` set with no
       completion, and software waited forever.
     - high
     - ``BUSY`` clears and ``IRQ_STATUS.CORE_RESET`` is set.
     - ``+test=review``
   * - 3
     - An AHB read right after a write to the same register returned the
       old value.
     - medium
     - The read gets one wait state and returns the written value.
     - ``+test=review`` (each RW register read right after its write)
   * - 4
     - An ``ABORT`` that met the handover reported an abort after the
       equalizer had already switched.
     - high
     - The strobe decision is the commit point. An abort that arrives after
       it is ignored and the outcome is locked.
     - ``+test=handover`` (abort swept over the cycles around the marker)
   * - 5
     - An AHB template read during a pilot search competed with the search
       for the template read port.
     - medium
     - Template reads get ERROR while ``BUSY`` is 1.
     - ``+test=review``
   * - 6
     - ``rst_fab_n`` ends while ``rst_core_n`` is still asserted, and a
       ``START`` is taken in the first fabric cycle after the fabric reset.
       The fabric reset had cleared the fabric's copy of the core's reset,
       so the ``START`` got OKAY while the core logic was in reset. The core
       acted on it once its own reset ended, the fabric then cleared
       ``BUSY``, and the pilot search ran while template reads and
       configuration writes were accepted. Found after Release 1.0 by a
       formal check of the rule that a search runs only while ``BUSY`` is 1.
     - high
     - The fabric's copy of the core's reset has no reset and follows the
       core in every fabric cycle, so such a ``START`` gets ERROR.
     - ``+test=reset_fab`` (release gaps of the two resets)

Two smaller corrections were made at the same time. The insertion target is
now two trees matched within 20 ps (about 300 ps expected, 350 ps at most)
in place of 250 ps, which LVT buffers do not reach. The peak search's sum of
16 bands is 36 bits wide.

The other cases that were worked through held: the copy B window (256 reads
per lag, lags back to back), the band sum, square and accumulator widths, the
read-modify-write spacing, the pilot search length and lane width, marker to
strobe, the pin counts, the equalizer port budgets at SS and hold at FF
against the 60 ps minimum delay, SRAM read-path hold, the SLVT share, the
hold-buffer share and the IR drop.
