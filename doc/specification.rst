Hoylake-ACQ specification
=========================

Hoylake-ACQ is the blind-to-pilot acquisition engine of a coherent optical
DSP. At link start it finds the unknown symbol rate and format of the carrier
from its spectrum, then confirms the frame offset and the polarization order
from the pilot, and hands the result to the equalizer so that the equalizer
can switch to pilot-aided mode. The block is one flat ASAP7 design, top module
``hoylake_acq``, of about 69,000 standard cells with four correlation lanes
and nine SRAM macros, clocked at 1.0 GHz.

What you see at the ports and in the registers is specified in Hoylake-ACQ
interface, and this page does not repeat it. Here you find how the block is
built, and the sizes and margins behind it. Sizes are derived estimates until
the runs measure them. Figures that rest on the typical-only SRAM model are
estimates at all corners.

Operation
---------

You start an acquisition with a ``START`` write over AHB-Lite. The sequencer
then runs one spectrum pass for each programmed frame (1 to 64). A pass waits
for a frame start on the FFT tap, captures the 1,024-bin frame in 256 cycles
and correlates it for 65,536 cycles while the tap is ignored, because the
four correlation lanes take two cycles a beat. With a continuous tap a pass
repeats every 66,048 cycles (capture, correlation and the wait for the next
frame start), which is what the testbench measures as the growth of
``ACQ_CYCLES`` per added frame. The squared band sums of
all passes add up in 2,048 accumulators.

The peak search then finds the strongest cyclic line inside each profile's
lag window and lists the profiles whose peak passes their threshold,
strongest first. A profile holds a lag window, a peak threshold, a pilot
threshold and a pilot template. Profiles that share a symbol rate but differ
in format have overlapping windows, and the pilot decides between them.

The pilot correlator captures 2,048 symbols of each polarization from the
symbol tap, starting at a frame marker, and slides the first listed
profile's 128-symbol QPSK template over every offset and both polarization
orders. A weak pilot moves the search on to the next listed profile. When a
pilot passes, the sequencer waits for the next frame marker and drives the
handover word and strobe to the equalizer. The result is posted in registers
and the interrupt is raised. An attempt that finds no candidate or no pilot
is retried, each wait has a timeout, and ``ABORT`` returns the sequencer to
idle. Hoylake-ACQ interface, Acquisition sequence, gives the exact order and
outcomes.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 16 40 20 10

   * - Unit
     - Module
     - Function
     - Memories
     - Cells (estimate)
   * - Spectrum capture
     - ``spectrum_engine``
     - Port registers of the 192-bit tap, rounding of each 12-bit I and Q
       to 8 bits with the shift taken at the frame start, write of each
       beat to both copies
     - four ``sram_256x64`` (copy A and copy B of each polarization)
     - 3,000
   * - Correlation array
     - ``spectrum_engine``
     - Replay window over the four macros, ``CORRELATION_LANES``
       conjugate-multiply lanes, adder tree and band sums
     - none
     - 19,000
   * - Accumulator and peak search
     - ``spectrum_engine``
     - Rounding and squaring of each band sum, read-modify-write of the
       accumulators, peak search over 128 lags, candidate list
     - two ``sram_256x128``
     - 3,500
   * - Pilot correlator
     - ``pilot_engine``
     - Port registers of the 128-bit symbol tap, capture, two sliding
       symbol windows, 32 sign-add lanes, metric, peak and quadrants
     - two ``sram_256x128``, one ``template_regfile``
     - 14,000
   * - Sequencer and handover
     - control, ``CLK_CORE``
     - Acquisition state machine, timeouts, retries, handover outputs,
       cycle counters
     - none
     - 1,000
   * - AHB-Lite slave and registers
     - control, ``CLK_FAB``
     - Slave, configuration, eight profiles, interrupt, template write port,
       read path of the core's results
     - none
     - 5,000
   * - Wrappers
     - ``sram_*``, ``template_regfile``, ``clock_gate``
     - One wrapper for each macro and clock gate
     - none
     - 100

The estimates add up to about 45,600 cells, and the first plan put the
block at about 50,000 cells and 6,500 µm² with eight correlation lanes. The
first synthesis came to 80,050 cells (9,991 µm²) with eight lanes and 70,176
cells (8,555 µm²) with four, because the pilot lanes (20,600 cells) and the
accumulator and peak search (11,500) are larger than estimated. The planned
size is corrected to the four-lane figure of about 70,000 cells and
8,600 µm² of standard cells, and the floorplan below follows it.

``CORRELATION_LANES`` is 4. Eight lanes, as first planned, correlate a frame
in 32,768 cycles and repeat a pass every 33,280 cycles. Four lanes keep the
products of a frame (frame cycles times lanes is 262,144 either way) and land
nearer the planned size, so only the acquisition time grows, by 32,768 cycles
a frame.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Macro
     - Wrapper
     - Count
     - Use
     - Size (µm)
   * - ``fakeram_256x64``
     - ``sram_256x64``
     - 4
     - spectrum copy A and copy B, X and Y
     - 16.72 x 42.0
   * - ``fakeram_256x128``
     - ``sram_256x128``
     - 4
     - accumulators (2), pilot capture X and Y (2)
     - 16.72 x 84.0
   * - ``fakeregfile_64x64``
     - ``template_regfile``
     - 1
     - pilot templates, write port on ``clk_fab``, read port on ``clk_core``
     - 8.36 x 28.0

A read of a ``fakeram`` is registered inside the macro and valid in the cycle
after ``chip_enable`` was 1. A read during a write of the same word returns
the old word. In the cycle after a cycle without ``chip_enable`` the read
data is unknown, and logic uses read data only in the cycle right after the
read. A write replaces the whole word, because the macro has no bit mask.
The template macro writes under a bit mask, which is how a 32-bit AHB write
updates half of a 64-bit word.

The macros have a typical Liberty view only (clock to read data 218 ps,
setup and hold 50 ps on each input). The constraints derate the macros'
arcs by 10%, and paths to and from the macros remain estimates at SS and FF. SRAM outputs are registered next to the
macro before they fan out.

Unit boundaries
---------------

The top ``hoylake_acq`` registers each reset port once, instantiates the two
engines and the control units, and passes ``CORRELATION_LANES`` to
``spectrum_engine``. Each engine command is a one-cycle pulse that the
sequencer sends only while the engine reports ``engine_idle``. ``cancel``
wins over a command in the same cycle and leaves the engine idle within 8
cycles.

spectrum_engine
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 42 8 50

   * - Port
     - Dir
     - Function
   * - ``clk_core``, ``scan_en``, ``core_reset``
     - in
     - clock, test enable of the clock gates only, port-registered reset
       (active high)
   * - ``fft_valid``, ``fft_frame_start``, ``fft_data[191:0]``
     - in
     - spectrum tap as it comes from the pins, with the port flops inside
       this unit
   * - ``fft_shift[2:0]``, ``band_shift[3:0]``, ``lag_first[9:0]``,
       ``lag_step[9:0]``, ``band_enable[15:0]``
     - in
     - configuration from ``CLK_FAB`` registers, stable while an
       acquisition runs
   * - ``profile_enable[7:0]``, ``profile_lag_lo[55:0]``,
       ``profile_lag_hi[55:0]``, ``profile_peak_threshold[255:0]``
     - in
     - profile p at ``[7*p +: 7]`` and ``[32*p +: 32]``
   * - ``pass_start``, ``pass_first``
     - in
     - wait for a frame start, capture, correlate and accumulate.
       ``pass_first`` is sampled with ``pass_start`` and makes the pass
       write its powers instead of adding them
   * - ``peak_start``
     - in
     - peak search and candidate list
   * - ``cancel``
     - in
     - drop whatever runs (abort, timeout, reset) and go idle
   * - ``engine_idle``
     - out
     - 1 while no command runs
   * - ``frame_started``, ``pass_done``, ``peak_done``
     - out
     - one-cycle events: the capture's start beat was taken, the pass's
       last accumulator write is done, the peaks and the list are valid
   * - ``candidate_count[3:0]``, ``candidate_list[23:0]``
     - out
     - passing profiles, entry i at ``[3*i +: 3]``, strongest first
   * - ``peak_metric[255:0]``, ``peak_lag[55:0]``
     - out
     - bits ``[35:4]`` of profile p's peak at ``[32*p +: 32]``, its k at
       ``[7*p +: 7]``
   * - ``frame_cycles[31:0]``
     - out
     - last product cycle minus first product cycle plus 1, of the last pass

The unit contains the spectrum capture, the four ``sram_256x64`` (copy A X,
copy A Y, copy B X, copy B Y), the correlation array, the accumulator and
peak search with the two accumulator ``sram_256x128``, and three clock gates
(correlation lanes, accumulator datapath, spectrum capture path). Its results
hold until the next ``pass_start`` or ``peak_start``, or a core reset, which
clears them to 0.

pilot_engine
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 42 8 50

   * - Port
     - Dir
     - Function
   * - ``clk_core``, ``clk_fab``, ``scan_en``, ``core_reset``
     - in
     - core clock, write clock of the template macro, test enable of the
       clock gates, port-registered reset
   * - ``eq_symbol_valid``, ``eq_symbol_marker``,
       ``eq_symbol_data[127:0]``
     - in
     - symbol tap as it comes from the pins, with the port flops inside this
       unit
   * - ``marker_seen``
     - out
     - 1 for the cycle after the port edge at which a valid marker beat was
       taken
   * - ``capture_start``
     - in
     - wait for a marker and capture 512 valid beats
   * - ``search_start``, ``search_profile[2:0]``
     - in
     - search the pilot of one profile over every offset and both orders
   * - ``search_follow``, ``search_follow_profile[2:0]``
     - in
     - sampled at the last term of a search. When ``search_follow`` is 1 the
       engine goes on to term 0 of this profile's search
   * - ``search_stop``
     - in
     - stop the following search once the search before it has passed
   * - ``cancel``
     - in
     - drop whatever runs and go idle
   * - ``engine_idle``
     - out
     - 1 while no command runs
   * - ``capture_started``, ``capture_done``, ``search_done``
     - out
     - one-cycle events. Results are valid with ``search_done``
   * - ``pilot_peak[35:0]``, ``pilot_offset[10:0]``, ``pilot_order``,
       ``quadrant_x[1:0]``, ``quadrant_y[1:0]``
     - out
     - metric at the peak, its offset d and order o, and the quadrant of
       each template polarization's lane sum
   * - ``search_cycles[31:0]``
     - out
     - last term cycle minus first term cycle plus 1, of the last search
       that ran to its end
   * - ``template_write_enable``, ``template_write_address[5:0]``,
       ``template_write_data[63:0]``, ``template_write_mask[63:0]``
     - in
     - template write port on ``clk_fab``, from the AHB slave
   * - ``template_read_enable``, ``template_read_address[5:0]``
     - in
     - host read on ``clk_core``, used only while no search runs
   * - ``template_read_data[63:0]``
     - out
     - macro read data, valid the cycle after ``template_read_enable``

The unit contains the symbol tap port flops, the capture into two
``sram_256x128`` (X and Y), the ``template_regfile``, whose read port serves
both the search and the host read, the two symbol windows, the 32 lanes,
the metric, peak and quadrants, and two clock gates (pilot lanes, pilot
capture).

Control units and top
~~~~~~~~~~~~~~~~~~~~~

The AHB-Lite slave and the configuration, profile and interrupt registers
run on ``CLK_FAB``. The configuration feeds the engines directly. It is
stable while an acquisition runs, because a write to it while busy gets
ERROR. The sequencer and the core-side result registers run on
``CLK_CORE``. The sequencer counts the timeouts itself and raises
``cancel``, and it drives ``eq_handover_word`` and ``eq_handover_strobe``
from its own output registers, which are set from ``marker_seen``.

Bit 31 of the handover word is the sequence bit. It is a plain register
among the output registers (``handover_output``), cleared by the unit's core
reset and inverted in the cycle that loads the rest of the word. It lets
the equalizer's firmware, which reads the word back over its own path after
a warm restart, tell a new word from an earlier one with the same profile
and offset. ``HANDOVER`` reads the output register itself, so the port and
the register never differ.

Pipeline and derived sizes
--------------------------

Every stage is registered for 1.0 GHz at SS. The logic between two registers
is planned at no more than 600 ps at SS, which leaves the rest of the period
for the flops, the scan mux, OCV, uncertainty and clock skew. An 8x8
multiplier takes two stages and the real and imaginary sums a third. A 36-bit
add or compare gets its own stage.

Spectrum capture and correlation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four bins of each polarization arrive per beat, so a frame is 256 beats.
Each beat is rounded and written as one 64-bit word (four 8-bit complex bins)
at address t into copy A and copy B of its polarization.

For lag L, beat t multiplies bins 4t to 4t+3 of copy A with the conjugates of
bins 4t+L to 4t+L+3 of copy B, for both polarizations, which makes eight
products a beat. Because L is in general not a multiple of 4, copy B feeds a
two-word window and one new word is read each cycle. Over one lag the window
needs 257 words, and the last of them is the first again. That word is kept
in a register when it is first read, which frees the lag's last read slot to
load the first word of the next lag. Lags follow each other with no idle
cycle. The four lanes take two cycles a beat, so 128 lags of 256 beats
take exactly 65,536 cycles.

The candidate lags are ``LAG_FIRST`` plus k times ``LAG_STEP`` (k = 0 to
127), modulo 1,024. A lag of 0 gives only the band's power, which is far
above any cyclic line, and Hoylake-ACQ interface, Correlation, gives the
rule that keeps it out of the peak search.

Accumulators and peak search
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sixteen beats make a band of 64 bins. A band sum is rounded by
``BAND_SHIFT`` to 13 bits with saturation, squared and added into
accumulator (k, b). The first frame of an attempt writes its powers instead
of adding them, which saves a clearing pass.

The accumulator index is 16k + b, four 32-bit accumulators to a 128-bit
word. Accumulator (k, b) is lane ``b[1:0]`` of the word at address
2k + ``b[3]`` in accumulator macro ``b[2]``. One address across both macros
holds eight bands of a lag, and a lag takes two addresses. Because a
write replaces the whole word, each update is a read-modify-write of the
word. One band sum arrives every 32 cycles, and the
read-modify-write is under 8 cycles deep, so two updates of one word never
overlap.

The peak search reads one word from each macro per cycle, 512 words in 256
cycles, and sums the enabled bands of each lag into a 36-bit metric.

Pilot correlator
~~~~~~~~~~~~~~~~

The symbol tap carries four symbols of each polarization per beat. Two beats
make one 128-bit word of eight symbols. Each polarization has its own macro,
and 512 beats fill 256 words of each. A template symbol is four sign
bits, and the template macro holds 8 profiles of 128 symbols in 8 words
each.

The 32 lanes cover 8 offsets, 2 polarization orders and the 2 template
polarizations. A group of 8 offsets takes 128 cycles while both symbol
windows slide by one symbol a cycle. A capture macro is then read once in 8
cycles, and the next group's first word is loaded into a second window
register in a free read slot. Groups also follow each other with no idle
cycle, and the 2,048 cyclic offsets make 256 groups, which take 32,768
cycles.

The first search of an attempt primes the windows in 136 steps, which run
the tail of group 254 and all of group 255 with the lanes discarding their
sums. A search that follows another in the candidate list needs no priming,
because the last terms of the search before leave the windows in the same
state, so the engine goes on from that search's last term directly to
term 0 of the next profile. The result of a search follows its last term
through the metric pipeline, and the sequencer checks it while the next
search runs. If it passes, the sequencer stops the following search, and if
not, that search is already under way.

The two template polarizations are combined without phase, as the sum of
both lanes' squared magnitudes, because each polarization keeps its own
carrier phase. For the same reason the handover word carries one quadrant
for each polarization.

Marker to strobe
~~~~~~~~~~~~~~~~

The port flop takes the marker beat at edge n, and ``marker_seen`` is 1 in
the following cycle. The sequencer's output registers, strobe and word, are
set at edge n+1, so marker to strobe is 1 cycle against the limit of 4.
The pilot has passed before the wait for that marker begins, so little
logic sits between ``marker_seen`` and the output registers.

Derived sizes
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Quantity
     - Derivation
     - Value
   * - Frame
     - 1,024 bins at 4 bins of each polarization a beat
     - 256 beats
   * - Correlation of one frame
     - 128 lags x 256 beats, four products a cycle
     - 65,536 cycles
   * - Pass with a continuous tap
     - 256 capture + 65,536 correlation + wait for the next frame start
     - 66,048 cycles (measured by the testbench)
   * - Product, each part
     - 2 x 128 x 128
     - at most 2^15
   * - Band sum
     - 128 products (64 bins, 2 polarizations) x 2^15 = 2^22
     - 24 bits signed, I and Q
   * - Rounded band sum
     - ``BAND_SHIFT``, saturated
     - 13 bits signed
   * - Band power
     - 2 x 4,096^2
     - at most 2^25
   * - Accumulator
     - 64 frames x 2^25 = 2^31
     - 32 bits, saturating at 2^32 - 1
   * - Accumulator store
     - 128 lags x 16 bands, 4 to a word
     - 2,048 in 512 words over two macros
   * - Update spacing
     - one band sum every 32 cycles, read-modify-write under 8 deep
     - no overlap on a word
   * - Peak search
     - 512 words, one from each macro a cycle
     - 256 cycles
   * - Lag metric
     - 16 x (2^32 - 1) < 2^36
     - 36 bits
   * - Symbol capture
     - 2,048 symbols at 4 a beat, 8 a word
     - 512 beats, 256 words a polarization
   * - Template store
     - 8 profiles x 128 symbols x 4 bits
     - 64 words of 64 bits
   * - Pilot lanes
     - 8 offsets x 2 orders x 2 template polarizations
     - 32
   * - Pilot search
     - 2,048 offsets / 8 = 256 groups x 128 cycles
     - 32,768 cycles
   * - Each further listed profile searched
     - its search starts after the last term of the one before, without
       priming
     - 32,768 cycles
   * - Lane sum
     - 128 symbols x 2 x 128 = 2^15
     - 17 bits signed, I and Q
   * - Pilot metric
     - 2 template polarizations x 2 x (2^15)^2 = 2^32
     - 36 bits
   * - Marker to strobe
     - port flop, then output register
     - 1 cycle (limit 4)

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Mode
   * - ``CLK_CORE``
     - ``clk_core``
     - 1,000 ps
     - 30 ps
     - 10 ps
     - ``func``
   * - ``CLK_FAB``
     - ``clk_fab``
     - 2,000 ps
     - 60 ps
     - 10 ps
     - ``func``
   * - ``SCAN_CLK``
     - ``clk_core`` and ``clk_fab``
     - 10,000 ps
     - 300 ps
     - 10 ps
     - ``shift``

``CLK_FAB`` is ``CLK_CORE`` divided by two outside the block, with rising
edges aligned, and both are defined on their ports. No clock is
asynchronous and the block contains no synchronizer. Every crossing between
the two domains is a timed path of 1 ns that ends on a register.

Commands from ``CLK_FAB`` to ``CLK_CORE`` (``START``, ``ABORT``) are
toggles, and the core acts once on each edge that it detects. Status from
``CLK_CORE`` to ``CLK_FAB`` is a level that stays stable until it is read.
``STATUS.BUSY`` follows a start and acknowledge rule. The ``START`` write
sets ``BUSY`` and flips the start toggle in the fabric. When the acquisition
ends, the core returns the start toggle's value, and the fabric clears
``BUSY`` only when the returned value equals its current start toggle. A
done level left from an earlier acquisition cannot clear a new one.

No ``CLK_CORE`` register reaches an AHB output or ``irq`` except through a
``CLK_FAB`` register, because the 1,000 ps output budget leaves a crossing no
time. AHB read data is selected during the address phase and registered on
the fabric edge that ends it, and core-side results reach that read mux as
timed 1 ns paths. A template read makes a registered round trip into the core
domain and back, which gives its 1 to 4 wait states.

Resets
------

The chip's reset controller asserts and releases each reset on an edge of
its own clock, so both resets are timed inputs. The top registers each reset
once at its port (``core_reset`` and ``fab_reset``, active high). Each unit
registers its copy once more and uses only that unit reset, synchronously.
No flop has an asynchronous reset, because ASAP7's scan flop has none and all
flops become scan flops. A synchronizer inside the block would keep
the AHB slave in reset for two cycles after the port releases, and a
transfer in that first cycle would be taken while the logic is still in
reset. Datapath registers without a reset are allowed where a valid bit or a
state machine qualifies them.

``STATUS.CORE_RESET`` is a fabric register that samples the core's port
reset register as well as the core's unit reset. The fabric therefore sees
the core in reset from no later than the edge at which the core logic
resets until the core logic is out of reset, and it refuses a transfer
whose address phase meets the core logic in reset. A core-side read whose
read-after-write wait state, or a template read whose round trip, meets a
core reset ends with ERROR, because the core clears the value that it would
return.

Each array clock gate is also enabled while its unit is in reset (enable =
unit reset or a registered functional enable). A gate that was closed at
power-up or before the reset would otherwise block the synchronous reset of
its array.

The clocks must run for the whole reset. The minimum length of each reset
and what a reset of one domain alone does are given in Hoylake-ACQ
interface, Clocks and resets.

Modes and scan
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - ``scan_en``
     - Use
   * - ``func``
     - ``CLK_CORE`` 1.0 GHz, ``CLK_FAB`` 500 MHz
     - held at 0 by case analysis, and ``scan_in`` too
     - operation
   * - ``shift``
     - ``SCAN_CLK`` 100 MHz from the tester on both clock ports
     - timed input at the shift budget, with its own buffered tree
     - scan load, unload and capture

``scan_en`` is constant only in ``func``. An ASAP7 clock gate whose test
enable is held at 1 passes no clock edge in the timer. A constant ``scan_en``
in ``shift`` would leave the registers behind the gates untimed and their
shift hold unrepaired. Because ``scan_en`` is free in ``shift``,
that mode times the functional paths at 10 ns as well, which covers capture
at the tester clock.

Full scan uses 32 chains, balanced within 5% of each other (about 250 flops
each, from an estimate of about 8,000 flops), and stitched by location after
global placement. A chain may change clock tree, and wherever it does a
lockup latch (``DLLx1``) is placed at the crossing. In ``shift`` both trees run
from one clock, and a crossing carries the skew between trees that were built
for 1 GHz. The clock gates take ``scan_en`` on their test enable. The macros
are not in the chains.

Port timing budgets
-------------------

Port budgets count from the mean clock arrival at the block's registers. The
top balances the neighbours' flops with that insertion, and the outside delay
is then all that the neighbour takes.

.. list-table::
   :header-rows: 1
   :widths: 28 12 16 16 14 14

   * - Interface
     - Clock
     - Outside (max)
     - Inside, after uncertainty
     - Minimum
     - Edge
   * - Symbol tap in, handover out
     - ``CLK_CORE``
     - 650 ps
     - 320 ps
     - 60 ps in, 0 ps out
     - north
   * - Spectrum tap in
     - ``CLK_CORE``
     - 450 ps
     - 520 ps
     - 60 ps
     - north
   * - ``rst_core_n``
     - ``CLK_CORE``
     - 500 ps
     - 470 ps
     - 60 ps
     - north
   * - AHB-Lite, ``irq``, ``rst_fab_n``
     - ``CLK_FAB``
     - 1,000 ps
     - 940 ps
     - 100 ps
     - south
   * - Data ports in ``shift``
     - ``SCAN_CLK``
     - 5,000 ps
     - 4,700 ps
     - 60 ps in, 0 ps out
     - both

Every port is driven by ``BUFx4_ASAP7_75t_R`` and loaded with 10 fF.

The equalizer interface is the tight one. It leaves about 320 ps inside the
block on each side, and its 60 ps minimum input delay sits against any skew
at the port flops, so those flops are tight for setup and for hold at once.
Its port flops are placed within 10 µm of their pins, outputs leave a flop
through one buffer, and the port flops are clocked close to the mean
arrival.

Floorplan
---------

Outline
~~~~~~~

The die is a rectangle 1.3 times as wide as it is tall, sized for 53%
utilization (standard cells and macros over the core area) from the
synthesized netlist. The final size comes from the first synthesis and is
frozen with the RTL.

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Value
   * - Standard cells
     - 68,971 cells of the synthesis at RTL freeze, with scan flops
     - 9,335 µm²
   * - Macros
     - 4 x 702.24 + 4 x 1,404.48 + 234.08
     - 8,661 µm²
   * - Core area
     - 17,996 µm² / 0.53
     - about 33,955 µm²
   * - Core
     - width = 1.3 x height, height on the 2.16 µm grid, width in whole
       sites
     - 210.924 x 162.000 µm
   * - Die
     - core and a 2.16 µm margin on each side
     - 215.244 x 166.320 µm (35,799 µm²)
   * - Standard-cell density
     - 9,335 / (34,170 - 8,661)
     - 36.6%

The die is frozen with the RTL and held by a goal on the die area of 35,795
to 35,805 µm². The rebuilt netlist, whose registers keep the RTL's names
and encodings, has 68,789 cells and 9,310.5 µm² with scan flops, and the
same rule gives it the same outline. The netlist of Release 1.0.1 (68,591 cells) keeps
that outline.

Macro band
~~~~~~~~~~

The macros keep their pins and supply straps on M4, which is horizontal, so
they stay upright (R0 with pins west, or MY with pins east). They stand in a
band 84 µm tall across the middle of the core, which is the height of a
``fakeram_256x128`` and of two stacked ``fakeram_256x64``. The band holds
three face-to-face pairs, west to east. Each pair's pin edges face the logic
between them, and the pairs meet back to back with no gap.

.. list-table::
   :header-rows: 1
   :widths: 22 28 22 28

   * - Pair
     - West column
     - Channel
     - East column
   * - Spectrum, under the spectrum tap
     - copy A, two ``fakeram_256x64`` stacked, MY, on the core's west edge
     - replay window and correlation lanes, 47 µm
     - copy B, two stacked, R0
   * - Accumulator, under the core clock pin
     - ``fakeram_256x128``, MY
     - accumulate, square and peak search, 15.7 µm
     - ``fakeram_256x128``, R0
   * - Pilot capture, under the symbol tap
     - X polarization ``fakeram_256x128``, MY
     - symbol windows and pilot lanes, 30 µm
     - Y polarization, R0, on the core's east edge

The six macro columns take 6 x 16.72 = 100.3 µm of the 193 µm core width.
The spectrum and pilot channels take 47 and 30 µm, and the remaining
15.7 µm goes to the accumulator channel. Any gap beside a macro, to the core
edge or to another macro, is either zero or at least 15 µm, because a
shorter row segment gets no tap cell. Macro pin edges keep a halo for pin
access and for hold buffers, because each macro input needs 50 ps of hold
(estimate) at all corners.

Bands and regions
~~~~~~~~~~~~~~~~~

A band 24 µm tall along the north edge holds the tap port registers, the
rounding and write pipelines and the handover outputs. A band 40 µm tall
below the macros continues each channel. The three bands make the core
height of 24 + 84 + 40 = 148 µm.

The correlation lanes and the pilot lanes do not fit their channels once
scan, repair and hold buffers are added, so the south band directly under
each of those two channels is reserved for its lanes. The AHB slave and
registers, the sequencer and the template macro (MY, pins towards the pilot
lanes and the AHB logic) sit in the south band under the accumulator pair,
next to the AHB pins. Each array's region is sized for at most 65% density
after repair.

.. list-table::
   :header-rows: 1

   * - Region
     - Area
     - Cells after scan and repair (estimate)
     - Density
   * - Correlation lanes, spectrum channel and the south band under it
     - 47 x 124 = 5,828 µm²
     - 3,100 to 3,550 µm²
     - 53 to 61%
   * - Pilot lanes, pilot channel and the south band under it
     - 30 x 124 = 3,720 µm²
     - 2,300 µm²
     - 62%

Pins
~~~~

Both taps and the handover sit on the north edge, facing the DSP pipeline,
with the spectrum tap west of the equalizer interface. AHB-Lite, the
interrupt and scan go on the south edge. Both edges are placed by a script
from the committed pin order ``flow/pin_order.txt``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports, west to east
     - Pins
   * - North
     - ``fft_*`` over the spectrum pair, ``clk_core`` and ``rst_core_n``
       over the accumulator pair, ``eq_symbol_*`` and ``eq_handover_*``
       over the pilot pair
     - 359
   * - South
     - ``ahb_*``, ``irq``, ``clk_fab`` and ``rst_fab_n`` under the
       accumulator pair, ``scan_*`` spread along the whole edge
     - 153

The 194 spectrum tap pins share about 80 µm of edge (0.41 µm a pin) and the
163 equalizer pins about 63 µm (0.39 µm a pin), which is about eight M5
tracks of 0.048 µm.

Output port buffers
~~~~~~~~~~~~~~~~~~~

Every output that switches is driven by a ``BUFx2`` port buffer, which is
moved onto the first row at its pin after global placement. The wire from
the register to the buffer is then timed inside the block, and only about
2.5 µm of wire lies between the buffer and the pin. With the buffer beside
its register (up to 12 µm from the pin, about 0.5 kΩ), the timing models
were up to 4.1 ps optimistic at 40 fF (run R05), and 3.1 ps with the
buffers at the pins (run R06). The rest came from the models' load axis,
which is now taken from the block's own timing at each load (Hoylake-ACQ
integration, Hand-off views).

Spare cells
~~~~~~~~~~~

Spare cells are built into the base layers, so that a late logic fix can
be made in the metal layers only. They stand in 70 islands on a grid in
each standard-cell area, sized so that every row of the core lies within
20 µm (Manhattan) of an island centre. Legalization and the later stages
move the cells by about a micron, so every functional register stays
within the 25 µm that a fix can reach on short wires.

.. list-table::
   :header-rows: 1

   * - Area
     - Holds
     - Islands
   * - North band, 210.9 x 24.0 µm
     - spectrum capture and rounding, equalizer port
     - 14 x 1
   * - South band, 210.9 x 54.0 µm
     - correlation and pilot lanes' south parts, AHB slave, fabric
       registers, command crossing, sequencer, template port
     - 10 x 3
   * - Spectrum channel, 44.3 x 86.2 µm
     - replay window and correlation lanes
     - 2 x 5
   * - Accumulator channel, 15.7 x 84.0 µm
     - accumulate, square and peak search
     - 1 x 4
   * - Pilot channel, 50.6 x 84.0 µm
     - symbol windows and pilot lanes
     - 3 x 4

Each island holds 20 spares and one ``TIELOx1``. The mix covers what a fix
of a few gates needs: two-input logic, a complex gate for a mux or a
masked enable, an XOR for a parity or compare bit, inverters, a strong
buffer for a net across a channel, and registers for a pipeline stage or a
held flag. All spares are LVT, like the functional registers.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Per island
     - Area per island
   * - ``nand2``
     - ``NAND2x1``
     - 4
     - 0.350 µm²
   * - ``nor2``
     - ``NOR2x1``
     - 3
     - 0.262 µm²
   * - ``inv``
     - ``INVx2``
     - 2
     - 0.117 µm²
   * - ``aoi21``, ``oai21``
     - ``AOI21x1``, ``OAI21x1``
     - 2 each
     - 0.467 µm²
   * - ``aoi22``
     - ``AOI22x1``
     - 1
     - 0.146 µm²
   * - ``xor2``
     - ``XOR2x2``
     - 1
     - 0.160 µm²
   * - ``buf``
     - ``BUFx6f``
     - 1
     - 0.146 µm²
   * - ``dff``
     - ``DFFHQNx1``
     - 4
     - 1.166 µm²
   * - tie
     - ``TIELOx1``
     - 1
     - 0.044 µm²

The 70 islands hold 1,400 spares and 70 tie cells, 200.0 µm² in all,
which is 2.06% of the 9,710 µm² of standard cells of the routed block
(run R06), where the worst functional register stands 19.4 µm from an
island.
Instances are named ``spare_<island>_<kind>_<index>`` (for example
``spare_pilot_r2c1_nand2_0``), and each island's tie cell
``spare_<island>_tielo`` drives the net ``spare_<island>_tie``. Every
input, the registers' ``CLK`` and ``D`` included, is on that net, and
every output is left open. The spare registers therefore take no clock
and join no scan chain. A fix that uses one joins its ``CLK`` to the
nearest leaf net of the clock it needs, and the chains keep their balance.
The logic spares and tie cells are marked dont-touch, so that repair and
resizing leave them alone. The spare registers are not, because a
dont-touch register stops the clock tree builder. Every stage pads the
spares by one site on each side before it legalizes, so that no spare
abuts a register and takes its pin's access points.

The plan is the committed file ``flow/spare_islands.txt``, written from the
floorplan by ``make spare-plan``. The stage ``3_spares`` builds it after
global placement, and ``make check-spares`` lists the islands on the routed
block.

Routing layers
~~~~~~~~~~~~~~

Signals route on M1 to M7. M8 and M9 carry power only. ASAP7 alternates
direction from M1 (vertical), so M6 and M8 are both horizontal.

Power grid and IR drop
----------------------

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Use
   * - M1, M2
     - horizontal
     - standard-cell rails
   * - M5
     - vertical
     - straps that also cross each macro to reach its M4 supply pins
   * - M6
     - horizontal
     - straps
   * - M7
     - vertical
     - straps at a coarse pitch that join M6 to M8, costing a few percent
       of the M7 tracks
   * - M8
     - horizontal
     - power only
   * - M9
     - vertical
     - power only, fed from the bumps

M6 and M8 run the same way, so without the M7 straps the upper grid would
join the lower one only where straps happen to overlap. Via arrays between
straps use cut pitches that pass the DRC deck. The supply nets are ``VDD``
and ``VSS``.

The block is fed through its M9 straps at the points where the chip's bumps
land. The plan takes ``VDD`` and ``VSS`` bumps alternating at 50 µm per rail,
each a 16 µm pad, and the feed points are the points on the straps under each
pad. Static drop must stay under 3% of the supply per rail (21 mV at the
nominal 0.7 V) at the workload's power, with each ``fakeram_256x64`` at
2.0 mW, each ``fakeram_256x128`` at 3.5 mW and the template macro at 1.0 mW
(23 mW of macros). The first estimate is about 1.3 to 2%. In a hierarchy the
limit is split between the levels because their drops add. The chip's own
drop from the package to these feed points must be budgeted on top of the
block's.

Clock tree
----------

``CLK_CORE`` and ``CLK_FAB`` are built as two trees with the same insertion
delay, within 20 ps of each other and at most 350 ps. About 300 ps is
expected with LVT ``BUFx12``-class buffers and clock nets estimated on M5.
Skew is at most 80 ps in each tree. The match matters because the crossing
paths, the shift paths and the neighbours' flops at the ports all rely on it.
The macros' clock pins are balanced with the registers that talk to them,
never on a separate early macro tree.

Closure plan
------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Stage
     - Settings
   * - Synthesis
     - Slow corner, empty adder map, ``-noabc``, LVT first (so flops and
       clock buffers are LVT) with RVT and SLVT allowed, ``DFFHQx4`` kept
       out so that scan can swap each flop for ``SDFHx1``, hierarchy kept
       so that the lane regions can find their cells
   * - Floorplan
     - Outline from the netlist's area, macros and pins by script, power
       grid, lane regions, scan flop swap
   * - Placement
     - Timing-driven global placement, scan stitching by location, repair
       at SS and FF
   * - Clock tree
     - Matched trees as above, macros' clock pins on the register tree
   * - Routing and sign-off
     - Hold fixed at its cause first (skew at the macros and the port
       flops), buffers last

SLVT is held under 28% of cells (about 16% expected). Hold buffers stay under
8% of standard-cell area after routing, across both modes and all corners
(about 5 to 6.5% expected). The macro read paths feed the lane registers
through little logic and the replay window fans out from four macros to
every lane, so those paths will draw hold buffers at FF.

Measured figures
----------------

The layout and bench figures come from run R10, the clean rebuild that
``make signoff`` made at commit ``1f9005b`` (Release 1.4). The records are
in ``runs/``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Measured
   * - Cells, area after synthesis
     - about 70,000 cells, about 8,600 µm² (corrected plan)
     - 68,631 cells, 8,602 µm² at four lanes
   * - Core size
     - 210.924 x 162.000 µm, frozen
     - 210.924 x 162.000 µm, 52.6% at the floorplan
   * - Lane region density after repair
     - at most 65%
     - 36.5% (correlation), 57.9% (pilot)
   * - Setup and hold, both modes
     - met at SS with 5% OCV, hold also at TT and FF
     - ``func`` setup +73.9 ps at SS, hold +9.2 ps at FF, at least
       +11.2 ps at SS and TT; ``shift`` hold the same as ``func`` at every
       corner (sign-off)
   * - ``CLK_CORE`` insertion, skew
     - at most 350 ps, at most 80 ps
     - 302.9 ps, 48.9 ps at SS
   * - ``CLK_FAB`` skew, insertion match
     - at most 80 ps, within 20 ps
     - 12.8 ps, 8.4 ps at SS
   * - Scan chain balance
     - within 5%
     - 32 chains of 296 to 297 flops, 1 lockup latch
   * - SLVT share
     - at most 28% of cells
     - 22.7% of cells
   * - Hold buffers
     - under 8% of standard-cell area
     - 5,008 buffers, 3.72% of standard-cell area
   * - Static IR drop
     - at most 3% per rail
     - 2.54% (VDD), 2.70% (VSS) at sign-off
   * - ``frame_cycles`` x lanes
     - 262,144
     - 65,536 x 4 = 262,144 (bench)
   * - Pilot search (``search_cycles``, the growth of ``ACQ_CYCLES`` per
       further listed profile searched)
     - 32,768
     - 32,768 (bench, workload run)
   * - Marker to strobe
     - 1 to 4 cycles
     - 1 cycle (bench)
   * - Spare cells
     - every functional register within 25 µm of an island, about 2% of
       standard-cell area
     - 70 islands, worst register 19.55 µm, 200.0 µm² (2.04%)
