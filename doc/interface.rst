Hoylake-ACQ interface
=====================

This page specifies everything that you can see at the ports and in the
registers of ``hoylake_acq``. A testbench written from it, together with the
reference model in ``model/acq_model.py``, checks the block without reading
its RTL. Numbers are decimal unless written with ``0x``. Signed values are
two's complement.

Clocks and resets
-----------------

``clk_core`` runs at 1.0 GHz. ``clk_fab`` runs at 500 MHz and is ``clk_core``
divided by two outside the block, so every rising edge of ``clk_fab``
coincides with a rising edge of ``clk_core``. No clock is asynchronous.

``rst_core_n`` and ``rst_fab_n`` are active low and synchronous to their own
clock. Each is registered once at its port and then once more in each unit,
so the logic behind a port is in reset from the second edge after the port
sees the reset until the second edge after the port sees the release.

.. list-table:: Reset lengths
   :header-rows: 1

   * - Reset
     - Minimum length
     - Derivation
   * - ``rst_core_n``
     - 8 ``clk_core`` cycles
     - Because the fabric samples the port register, a ``START`` or
       ``ABORT`` flips its fabric toggle no later than the fourth edge after
       the port first samples the reset. The core copies the toggle at the
       next two edges, and the units, one edge behind the port, must still
       be in reset then. The port must therefore sample the reset for 5
       cycles, and 3 cycles of margin are added for the replay and
       accumulator pipelines, whose valid flags clear in the first reset
       cycle.
   * - ``rst_fab_n``
     - 4 ``clk_fab`` cycles
     - 2 fabric edges to reach the units, one core cycle for the fabric's
       reset level to reach the core, which then drops commands and aborts,
       and one fabric cycle of margin so that the level is seen before the
       fabric's toggles clear.

Shorter resets are not supported. Resets of any length at or above the
minimum, alone or together, in any cycle of traffic, are supported.

What a reset of one domain does
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_core_n`` alone:

* The sequencer, spectrum and pilot engines return to idle. No handover
  strobe is issued during the reset or after it for an acquisition that was
  running.
* Result registers (``0x100`` to ``0x17C``) are cleared to 0.
* Both taps are ignored while the core logic is in reset.
* While the core logic is in reset, each core copy of a fabric command
  toggle follows the fabric toggle, so no command fires when the reset ends.
* The fabric side sees the core in reset through ``STATUS.CORE_RESET``, as
  described below. If ``STATUS.BUSY`` was 1, it is cleared and
  ``IRQ_STATUS.CORE_RESET`` is set, so the lost acquisition is reported.
* While the core logic is in reset, the core's returned start toggle
  (see Acquisition sequence) follows the fabric's start toggle, so an old
  completion never clears a later ``BUSY``.
* Configuration, profiles, the template and interrupt registers keep their
  values.

Let P be the ``clk_core`` edge at which the core reset port first samples
``rst_core_n`` low, and R the edge at which it first samples it high again.
A transfer is taken at E when its address phase is sampled at ``clk_fab``
edge E. ``STATUS.CORE_RESET`` is set at the first ``clk_fab`` edge after P
and cleared at the first ``clk_fab`` edge at or after R+2. A transfer sees
the value set at the ``clk_fab`` edge before its address phase, so a
transfer taken at E sees 1 from E = P+3 on.

While a transfer sees ``STATUS.CORE_RESET`` at 1, a read of a core-side
register and a template read get ERROR at once, and a ``START`` write gets
ERROR after the ``CONTROL`` wait state. Transfers taken shortly before
that meet the reset as follows.

.. list-table:: Transfers taken as a core reset begins
   :header-rows: 1
   :widths: 40 20 40

   * - Transfer
     - Taken at
     - Response
   * - Core-side read
     - E <= P+2 (E <= P directly after a write)
     - OKAY, with the value from before the reset
   * - Core-side read directly after a write
     - P+1 <= E <= P+2
     - ERROR after its wait state, because it takes its data at the end of
       that wait state
   * - Template read
     - P-1 <= E <= P+2
     - ERROR after its wait states, because its round trip meets the reset
   * - Template read directly after a write
     - P-3 <= E <= P+2
     - ERROR after its wait states
   * - ``START``
     - E <= P+2
     - OKAY, and the acquisition is lost to the reset like a running one

A template read taken before its window returns the word.

``rst_fab_n`` alone:

* Every fabric register (configuration, profiles, interrupt status and
  enable, ``BUSY``, the command toggles) returns to its reset value. The
  template macro has no reset and keeps its contents.
* The fabric's registered reset reaches the core as a level one fabric
  stage before the fabric's toggles clear. While it is asserted the core
  drops fabric commands and aborts a running acquisition (no strobe). The
  abort posts ``RESULT.OUTCOME`` = aborted in the core, but no interrupt,
  because the interrupt status is being reset. The core's copies of the
  command toggles and its returned start toggle follow the fabric's
  toggles to their reset value.
* A command written after the reset ends is acted on. If an engine is
  still finishing the cancel, the sequencer holds the command until the
  engine is idle, so no command is lost.
* ``ahb_hreadyout`` falls at the first ``clk_fab`` edge after the port
  samples ``rst_fab_n`` low, or at the second edge when a transfer's data
  phase ends there, and it stays 0 while the fabric logic is in reset. A
  bus whose ``ahb_hready`` follows it therefore starts no transfer then. A
  transfer whose address phase is sampled in the first cycle after the
  reset ends is performed normally.
* A transfer whose data phase ends at that second edge completes as usual,
  except that a register write has no effect. A template write taken at
  the first edge completes with OKAY and is written to the macro, so its
  word holds the written value after the reset.
* No ERROR response begins at the first edge. A transfer that would get
  one there, at its address phase or at the end of its wait states, is
  lost like the others.
* ``STATUS.CORE_RESET`` is not reset by ``rst_fab_n``. It follows the
  core's reset level through the fabric reset, so from the first cycle after
  the fabric reset it shows a core that is still in reset. A ``START``
  write, a core-side register access or a template read in that cycle then
  gets ERROR, as at any other time while ``STATUS.CORE_RESET`` is 1.
* A transfer taken at the last ``clk_fab`` edge of the fabric reset (only
  possible when ``ahb_hready`` comes from another slave) is held with
  ``ahb_hreadyout`` low and performed once the logic is out of reset.
* A transfer taken at an earlier edge of the reset, or still in its data
  phase after the second edge, is lost. It completes with OKAY after the
  reset, has no effect, and a read returns 0. The slave keeps no state
  across its own reset, so it cannot answer such a transfer.

Both together behave as each alone, and the block ends idle with every
register at its reset value.

Port list
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk_core``
     - in
     - 1
     - ``CLK_CORE``
     - north
     - core clock
   * - ``rst_core_n``
     - in
     - 1
     - ``clk_core``
     - north
     - core reset, active low
   * - ``fft_valid``
     - in
     - 1
     - ``clk_core``
     - north
     - spectrum tap beat valid
   * - ``fft_frame_start``
     - in
     - 1
     - ``clk_core``
     - north
     - first beat of a 1,024-bin frame
   * - ``fft_data``
     - in
     - 192
     - ``clk_core``
     - north
     - four bins of each polarization
   * - ``eq_symbol_valid``
     - in
     - 1
     - ``clk_core``
     - north
     - symbol tap beat valid
   * - ``eq_symbol_marker``
     - in
     - 1
     - ``clk_core``
     - north
     - frame marker on this beat
   * - ``eq_symbol_data``
     - in
     - 128
     - ``clk_core``
     - north
     - four symbols of each polarization
   * - ``eq_handover_word``
     - out
     - 32
     - ``clk_core``
     - north
     - handover word
   * - ``eq_handover_strobe``
     - out
     - 1
     - ``clk_core``
     - north
     - one-cycle handover strobe
   * - ``clk_fab``
     - in
     - 1
     - ``CLK_FAB``
     - south
     - fabric clock
   * - ``rst_fab_n``
     - in
     - 1
     - ``clk_fab``
     - south
     - fabric reset, active low
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``
     - in
     - 51
     - ``clk_fab``
     - south
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     - 34
     - ``clk_fab``
     - south
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - 1
     - ``clk_fab``
     - south
     - interrupt, active high level
   * - ``scan_en``
     - in
     - 1
     - ``SCAN_CLK``
     - south
     - scan shift enable, 0 in functional mode
   * - ``scan_in[31:0]``
     - in
     - 32
     - ``SCAN_CLK``
     - south
     - scan chain inputs
   * - ``scan_out[31:0]``
     - out
     - 32
     - ``SCAN_CLK``
     - south
     - scan chain outputs, 0 while ``scan_en`` is 0

Every functional output comes from a register of its clock, through
buffers only. Each ``scan_out[i]`` comes from the last flop of chain i
through an AND gate with ``scan_en``, so it is 0 whenever ``scan_en`` is 0.
After reset, ``eq_handover_strobe``, ``eq_handover_word``, ``ahb_hresp``,
``ahb_hrdata``, ``irq`` and ``scan_out`` are 0. ``ahb_hreadyout`` is 0
while the fabric logic is in reset and 1 once it is idle.

Spectrum tap
------------

A beat is taken when ``fft_valid`` is 1 at a rising edge of ``clk_core``.
``fft_data`` carries eight 24-bit bins, ``fft_data[24*k +: 24]`` for
k = 0 to 7. Bins k = 0 to 3 are polarization X and k = 4 to 7 are
polarization Y. In beat t of a frame (t = 0 to 255), bin k of a polarization
is frequency bin 4t + (k mod 4). Each bin holds I in bits ``[11:0]`` and Q in
bits ``[23:12]``, each signed.

``fft_frame_start`` marks beat 0 of a frame and is read only when
``fft_valid`` is 1. A capture starts at the first beat with both set after
the sequencer begins to wait, and takes the next 256 valid beats (the start
beat included). After ``START``, the first frame start that can be taken is
the one sampled at the port at the eighth ``clk_core`` edge after the
``clk_fab`` edge that ends the ``START`` write's data phase.
``fft_frame_start`` on a later beat of the capture is ignored. Gaps in
``fft_valid`` only delay the capture. Outside a capture the tap is ignored.

Rounding
~~~~~~~~

Each I and Q value x (12 bits) becomes an 8-bit value with the shift s =
``SHIFTS.FFT_SHIFT`` that is in the register at the capture's start beat::

    y = sat8((x + (s > 0 ? 2**(s-1) : 0)) >> s)     (arithmetic shift)

where sat8 clamps to -128 .. 127.

Correlation
~~~~~~~~~~~

Let A[n] and B[n] be the rounded complex bins of one polarization (both
copies hold the same frame). For k = 0 to 127 the lag is
L(k) = (``LAGS.LAG_FIRST`` + k * ``LAGS.LAG_STEP``) mod 1024. For band b = 0
to 15 the band sum is::

    S(k, b) = sum over n = 64b .. 64b+63 and both polarizations of
              A[n] * conj(B[(n + L(k)) mod 1024])

with real part aI*bI + aQ*bQ and imaginary part aQ*bI - aI*bQ. Both parts
fit 24 bits signed. Each part is rounded with r = ``SHIFTS.BAND_SHIFT``::

    c = sat13((p + (r > 0 ? 2**(r-1) : 0)) >> r)     (arithmetic shift, -4096 .. 4095)

and the band power is P(k, b) = cI*cI + cQ*cQ (at most 2**25).

Lag 0 is computed like any other lag. Its band sums are the band powers,
which are far above any cyclic line, so you must program ``LAGS`` and the
windows so that no enabled window holds a k with L(k) = 0.

Accumulators
~~~~~~~~~~~~

Accumulator (k, b) holds, after frame f of a pass sequence (f = 0 is the
first frame of the attempt)::

    acc = P                       for f = 0
    acc = min(acc + P, 2**32-1)   for f > 0

The number of frames F is ``FRAMES`` clamped to 1 .. 64 (0 acts as 1, and
values above 64 act as 64).

Peak search
~~~~~~~~~~~

After the last frame, the lag metric is M(k) = sum of acc(k, b) over the
bands b whose ``BAND_ENABLE`` bit is 1 (36 bits, unsigned). For each profile
p with ``WINDOW.ENABLE`` = 1, the peak is the largest M(k) for ``LAG_LO``
<= k <= ``LAG_HI`` (the lowest k wins a tie). A window with ``LAG_LO`` >
``LAG_HI`` is empty and its profile never passes. Profile p passes when
its peak >= ``PEAK_THRESHOLD`` * 16.

The candidate list holds the passing profiles, largest peak first. Equal
peaks are listed in ascending profile number. ``PEAK_METRIC_p`` gets bits
``[35:4]`` of each enabled profile's peak and ``PEAK_LAG_p`` its k. A disabled
or empty profile reads 0 in both.

Symbol tap
----------

A beat is taken when ``eq_symbol_valid`` is 1. ``eq_symbol_data[16*j +:
16]`` for j = 0 to 3 is polarization X and j = 4 to 7 is polarization Y.
Symbol j of a polarization in beat m is symbol 4m + (j mod 4). Each symbol
holds I in bits ``[7:0]`` and Q in bits ``[15:8]``, each signed.
``eq_symbol_marker`` marks a frame marker and is read only when
``eq_symbol_valid`` is 1.

A pilot capture starts at the first beat with a marker after the sequencer
begins to wait, and takes 512 valid beats (the marker beat included), which
is 2,048 symbols R_X[0..2047] and R_Y[0..2047] of each polarization.

Pilot template
~~~~~~~~~~~~~~

The template macro holds 64 words of 64 bits. Profile p owns words 8p to
8p+7, which hold its 128 template symbols, 16 to a word. Symbol i
(i = 0 to 127) lies in word 8p + i/16, bits ``[4*(i mod 16) +: 4]``, which are
(from the lowest bit) the sign of X I, X Q, Y I and Y Q. A sign bit of 0
means +1 and 1 means -1, so T_X[i] = (±1) + j(±1).

Pilot search
~~~~~~~~~~~~

For each offset d = 0 to 2047 and order o = 0, 1, and each template
polarization q in {X, Y}, the lane sum is::

    U(d, o, q) = sum over i = 0 .. 127 of R_(pol)[(d + i) mod 2048] * conj(T_q[i])

where pol is q for o = 0 and the other polarization for o = 1. Real part
rI*tI + rQ*tQ, imaginary part rQ*tI - rI*tQ. Each part fits 17 bits signed.
The metric is::

    G(d, o) = |U(d, o, X)|**2 + |U(d, o, Y)|**2      (36 bits, unsigned)

The peak is the largest G, with ties to the lowest d and then to o = 0.
The profile's pilot passes when its peak >= ``PILOT_THRESHOLD`` * 16.

The quadrant of a lane sum U with real part a and imaginary part b is,
with u = a + b and v = b - a:

.. list-table::
   :header-rows: 1

   * - u
     - v
     - quadrant
   * - >= 0
     - < 0
     - 0
   * - >= 0
     - >= 0
     - 1
   * - < 0
     - >= 0
     - 2
   * - < 0
     - < 0
     - 3

Handover word
-------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[2:0]``
     - profile
   * - ``[13:3]``
     - pilot offset d
   * - ``[14]``
     - polarization order o
   * - ``[16:15]``
     - quadrant of U(d, o, X)
   * - ``[18:17]``
     - quadrant of U(d, o, Y)
   * - ``[30:19]``
     - 0
   * - ``[31]``
     - sequence bit

``eq_handover_strobe`` is 1 for exactly one ``clk_core`` cycle. The word is
valid in that cycle and holds its value until the next strobe or a core
reset.

The sequence bit is 0 after a core reset and is inverted at each strobe, so
the word in the strobe cycle already carries the new value. A reader that
kept an earlier word can therefore tell a new word from it even when the
profile and the offset are the same. Only an acquisition that ends as locked
issues a strobe. A failed or aborted acquisition leaves the bit unchanged,
like the rest of the word.

Acquisition sequence
--------------------

A ``CONTROL.START`` write sets ``STATUS.BUSY`` at the fabric edge that ends
the write's data phase and starts an acquisition of at most
``RETRIES.RETRIES`` + 1 attempts. Each attempt runs as follows.

1. For each of F frames: wait for a frame start, capture 256 beats, and
   correlate for 32,768 cycles (65,536 with four lanes) while the tap is
   ignored.
2. Run the peak search and build the candidate list. An empty list fails
   the attempt.
3. Wait for a marker and capture 512 beats.
4. Search the pilot of each listed profile in list order. The first profile
   whose pilot passes wins, and if none passes, the attempt fails. A search
   runs 32,768 cycles from its first term to its last. The next listed
   profile's search starts directly after the last term of the one before
   and runs while the sequencer checks that one's result. It is stopped if
   that result passes. For a given candidate list, each further profile that
   is searched therefore adds exactly 32,768 cycles to ``ACQ_CYCLES``.
5. Wait for the next marker. The strobe register, which drives
   ``eq_handover_strobe``, is set with the handover word at the first
   ``clk_core`` edge after the edge at which the marker beat is taken at the
   port. The acquisition ends as locked.

A timeout covers a wait for a frame start or a marker only. A wait for a
frame start takes one in ``TIMEOUTS.FRAME`` * 64 - 1 consecutive
``clk_core`` cycles, counted from the first cycle at which it can take one,
or else it times out. The marker wait of step 3 allows
``TIMEOUTS.MARKER`` * 64 such cycles, and that of step 5
``TIMEOUTS.MARKER`` * 64 + 2. A timeout value of 0 acts as 1. Once a
capture has started it waits for its remaining valid beats without a limit,
and a tap that stops mid-capture holds the sequencer until ``ABORT`` or a
reset.

A failed attempt starts the next attempt at step 1, with the first frame
writing its powers again. After the last attempt fails the acquisition
ends as failed, with the cause of the last failed attempt.

An ``ABORT`` write while busy returns the sequencer to idle within 16
``clk_core`` cycles, counted from the ``clk_fab`` edge that ends the write's
data phase, and ends the acquisition as aborted. The strobe decision is the
commit point. A handover marker taken at the port at most one ``clk_core``
edge after that ``clk_fab`` edge still locks the acquisition, and a later
one issues no strobe. An ``ABORT`` that reaches the sequencer after the
acquisition has ended has no effect, whatever the outcome, and ``ABORT``
while idle is accepted and has no effect.

When an acquisition ends, the core posts ``RESULT`` and returns the start
command's toggle value to the fabric. ``STATUS.BUSY`` clears only when the
returned value equals the current start toggle, so a result left over from
an earlier acquisition never clears a new one. At the same fabric edge the
matching ``IRQ_STATUS`` bit is set.

The measured figures are:

* ``FRAME_CYCLES``: for the last correlated frame, the cycle of its last
  product minus the cycle of its first product, plus 1 (32,768 with eight
  lanes, 65,536 with four).
* ``SEARCH_CYCLES``: the same count from the first to the last term of the
  last pilot search that ran to its end (32,768). A following search that is
  stopped after a pass does not count.
* ``ACQ_CYCLES``: ``clk_core`` cycles from the core's receipt of ``START``
  to the end of the acquisition. It wraps at 2^32.

AHB-Lite slave
--------------

The slave follows AHB-Lite with a 12-bit address and 32-bit data. Only word
transfers (``ahb_hsize`` = 2) at word-aligned addresses are supported.
``ahb_htrans`` IDLE and BUSY get a zero-wait OKAY and do nothing. NONSEQ
and SEQ are treated alike. A transfer is taken when ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` are 1.

The slave answers with an ERROR response (one cycle with
``ahb_hreadyout`` = 0 and ``ahb_hresp`` = 1, then one with both 1) for:

* a size other than word, or an unaligned address;
* an address that the register map does not name;
* a write to a read-only register;
* a write to a configuration register (``0x020`` to ``0x0BC``) or to the
  template while ``STATUS.BUSY`` is 1;
* a template read while ``STATUS.BUSY`` is 1, because the pilot correlator
  then owns the template read port;
* a read of a core-side register (``0x100`` to ``0x17C``), a template read,
  or a ``START`` write that a core reset refuses (see What a reset of one
  domain does);
* a ``START`` write while ``STATUS.BUSY`` is 1.

A transfer that gets ERROR has no effect. A transfer whose address phase is
taken at the edge that ends a ``START`` write's data phase already sees
``STATUS.BUSY`` at 1.

Wait states
~~~~~~~~~~~

* A read whose address phase overlaps the data phase of a write to this
  slave gets one wait state, also when the write gets ERROR, and returns
  the value after the write. A write to another slave, or one lost in a
  fabric reset, adds none.
* A template read gets 1 to 4 wait states in all.
* A ``CONTROL`` write while the transfer sees ``STATUS.BUSY`` or
  ``STATUS.CORE_RESET`` at 1 gets one wait state, because whether it holds
  START is known only from ``ahb_hwdata`` in the data phase. It then
  completes with OKAY (ABORT) or the two-cycle ERROR (START).
* Every other transfer completes with no wait state.

A transfer that gets ERROR gets it at once, without the wait states above,
except for these, which get it after their wait states:

* a ``START`` that is refused after the ``CONTROL`` wait state;
* a template read whose round trip meets a core reset;
* a core-side read directly after a write whose wait state meets a core
  reset.

Same-cycle outcomes
~~~~~~~~~~~~~~~~~~~

* ``IRQ_STATUS``: a hardware set in the same cycle as a write of 1 to clear
  the same bit leaves the bit set.
* ``CONTROL``: ABORT and START in one write acts as ABORT alone (ignored
  when idle). START is rejected with ERROR while busy, so two acquisitions
  never overlap.
* ``STATUS.BUSY``: the end of an acquisition and a ``START`` write in the
  same cycle cannot meet, because START is rejected while busy.
* Template: the write port (``clk_fab``) and the read port (``clk_core``)
  never meet on one word, since template writes and AHB template reads are
  refused while busy and the pilot search runs only while busy. A write and
  an AHB read of the same word in back-to-back transfers return the written
  value, because the read waits for the write.
* A write to any other register followed directly by a read of it returns
  the written value.

Register map
------------

Offsets are byte addresses. Fields not listed read 0 and ignore writes.
RW registers are on the fabric side and reset to the value given. RO
registers from ``0x100`` are on the core side and reset with the core.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x484C4151``
     - identification
   * - ``0x004``
     - ``HWCFG``
     - RO
     - see fields
     - ``[7:0]`` correlation lanes (4 in this build), ``[15:8]`` pilot lanes (32),
       ``[23:16]`` profiles (8)
   * - ``0x008``
     - ``CONTROL``
     - WO, reads 0
     - 0
     - ``[0]`` START, ``[1]`` ABORT
   * - ``0x00C``
     - ``STATUS``
     - RO
     - 0
     - ``[0]`` BUSY, ``[1]`` CORE_RESET
   * - ``0x010``
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - ``[0]`` LOCKED, ``[1]`` FAILED, ``[2]`` ABORTED, ``[3]`` CORE_RESET
   * - ``0x014``
     - ``IRQ_ENABLE``
     - RW
     - 0
     - ``[3:0]``, same bits; ``irq`` = OR of ``IRQ_STATUS & IRQ_ENABLE``
   * - ``0x020``
     - ``FRAMES``
     - RW
     - 1
     - ``[6:0]`` frames per attempt
   * - ``0x024``
     - ``SHIFTS``
     - RW
     - 0
     - ``[2:0]`` FFT_SHIFT, ``[11:8]`` BAND_SHIFT
   * - ``0x028``
     - ``LAGS``
     - RW
     - ``0x00010001``
     - ``[9:0]`` LAG_FIRST, ``[25:16]`` LAG_STEP
   * - ``0x02C``
     - ``BAND_ENABLE``
     - RW
     - ``0x0000FFFF``
     - ``[15:0]`` one bit per band
   * - ``0x030``
     - ``RETRIES``
     - RW
     - 0
     - ``[3:0]`` extra attempts
   * - ``0x034``
     - ``TIMEOUTS``
     - RW
     - ``0xFFFFFFFF``
     - ``[15:0]`` FRAME, ``[31:16]`` MARKER, in units of 64 ``clk_core``
       cycles
   * - ``0x040 + 16p``
     - ``WINDOW_p``
     - RW
     - 0
     - ``[6:0]`` LAG_LO, ``[14:8]`` LAG_HI, ``[31]`` ENABLE (p = 0 to 7)
   * - ``0x044 + 16p``
     - ``PEAK_THRESHOLD_p``
     - RW
     - 0
     - ``[31:0]``
   * - ``0x048 + 16p``
     - ``PILOT_THRESHOLD_p``
     - RW
     - 0
     - ``[31:0]``
   * - ``0x100``
     - ``RESULT``
     - RO
     - 0
     - ``[1:0]`` OUTCOME (0 none, 1 locked, 2 failed, 3 aborted),
       ``[6:4]`` CAUSE (0 none, 1 no candidate, 2 weak pilot, 3 frame
       timeout, 4 marker timeout, 0 unless OUTCOME is failed), ``[12:8]``
       attempts started (0 to 16, 0 when an abort comes before the first
       attempt starts)
   * - ``0x104``
     - ``HANDOVER``
     - RO
     - 0
     - the last handover word, ``[31:0]`` as on ``eq_handover_word``
   * - ``0x108``
     - ``CANDIDATES``
     - RO
     - 0
     - ``[3*i+2:3*i]`` profile of entry i (i = 0 to 7), ``[27:24]``
       count, from the last peak search
   * - ``0x10C``
     - ``PILOT_PEAK``
     - RO
     - 0
     - bits ``[35:4]`` of the last pilot peak
   * - ``0x110``
     - ``ACQ_CYCLES``
     - RO
     - 0
     - see above
   * - ``0x114``
     - ``FRAME_CYCLES``
     - RO
     - 0
     - see above
   * - ``0x118``
     - ``SEARCH_CYCLES``
     - RO
     - 0
     - see above
   * - ``0x120 + 4p``
     - ``PEAK_METRIC_p``
     - RO
     - 0
     - bits ``[35:4]`` of profile p's peak
   * - ``0x140 + 4p``
     - ``PEAK_LAG_p``
     - RO
     - 0
     - ``[6:0]`` k of profile p's peak
   * - ``0x800 + 8w + 4h``
     - ``TEMPLATE``
     - RW
     - undefined
     - word w (0 to 63), half h: ``[31:0]`` (h = 0) or ``[63:32]`` (h = 1)

Unused ``CANDIDATES`` entries read 0. Core-side registers hold the values
of the current acquisition as they are found. Read them once
``STATUS.BUSY`` is 0. A ``START`` clears ``RESULT`` to 0 at the core's
receipt of the command, and ``ACQ_CYCLES`` counts from 0 from then on. The
other core-side registers keep their values until the acquisition writes
them again.
