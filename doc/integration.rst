Hoylake-ACQ integration
=======================

Hoylake-ACQ is delivered to the chip as one hard block, ``hoylake_acq``, with
its taps and handover on the north edge facing the DSP pipeline, and AHB-Lite,
the interrupt and scan on the south edge. The block contains its own power
grid up to M9 and nine SRAM macros. Its ports, registers and behaviour are
in Hoylake-ACQ interface, and its plan in Hoylake-ACQ specification.

Hand-off views
--------------

The Makefile builds every view from the routed database.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - View
     - Content
     - Corners and modes
   * - GDS
     - routed block with the macros' layouts merged
     - one
   * - LEF abstract
     - outline, signal pins, ``VDD`` and ``VSS`` pins on the M9 straps,
       obstructions
     - one
   * - Liberty
     - timing model of the block's ports
     - ``func`` at SS, TT and FF, one file per corner
   * - Netlist
     - final Verilog netlist with scan stitched
     - one
   * - SPEF
     - extracted parasitics
     - SS with maximum RC, FF with minimum RC, TT
   * - SDC
     - ``constraints/hoylake_acq_func.sdc`` and
       ``constraints/hoylake_acq_shift.sdc``
     - ``func`` and ``shift``

Each Liberty view is written in a session with one corner loaded, because
with several corners loaded the fast view takes the slow clock-to-output and
hides hold misses at the top. The views are written from an SDC without a
driving cell on the clock ports, because the timing model would otherwise
count that cell into every arc (about 25 ps in ASAP7) and the top would read
hold better than it is. Every arc that passes through a macro rests on the
macros' typical-only model and is an estimate.

A top that is timed with the Liberty view leaves out the paths inside the
block, and its skew figures count only its own registers. Time the chip flat
at least once, with the block's netlist and SPEF. Hold inside the block can
read a few picoseconds worse there than in the block's own run.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Frequency
     - What the top delivers
   * - ``clk_core``
     - ``CLK_CORE``
     - 1.0 GHz
     - from the DSP PLL through the top's tree
   * - ``clk_fab``
     - ``CLK_FAB``
     - 500 MHz
     - ``clk_core`` divided by two, rising edges aligned at the pins
   * - both
     - ``SCAN_CLK``
     - 100 MHz
     - the tester's clock, from one source onto both pins, in ``shift``

The two clocks are synchronous and every crossing inside the block is timed
as a 1 ns path. The block builds its two trees to the same insertion, so any
offset between the two clocks at the pins adds straight to the skew of every
crossing. You must drive ``clk_fab`` from the chip clock controller with its
edges aligned to ``clk_core`` at the block's pins.

The block's insertion delay is expected to be about 300 ps (at most 350 ps).
Port budgets count from the mean clock arrival at the block's registers, so
the top must balance the insertion of the neighbours' flops (the equalizer,
the FFT and the AHB fabric) with that of the block.

Port budgets
------------

Each budget is the delay that the neighbour may use outside the block, counted
from the clock at its flops. The minimum is the delay that it must keep for
hold. Every input is planned as driven by ``BUFx4_ASAP7_75t_R`` and every
output as loaded with 10 fF.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Maximum
     - Minimum
   * - Symbol tap
     - ``eq_symbol_*``
     - ``CLK_CORE``
     - 650 ps in
     - 60 ps
   * - Handover
     - ``eq_handover_word``, ``eq_handover_strobe``
     - ``CLK_CORE``
     - 650 ps out
     - 0 ps
   * - Spectrum tap
     - ``fft_*``
     - ``CLK_CORE``
     - 450 ps in
     - 60 ps
   * - Core reset
     - ``rst_core_n``
     - ``CLK_CORE``
     - 500 ps in
     - 60 ps
   * - AHB-Lite, interrupt, fabric reset
     - ``ahb_*``, ``irq``, ``rst_fab_n``
     - ``CLK_FAB``
     - 1,000 ps in and out
     - 100 ps
   * - Every data port in ``shift``
     - all but the clocks
     - ``SCAN_CLK``
     - 5,000 ps in and out
     - 60 ps in, 0 ps out

The equalizer interface leaves the block about 320 ps on each side. Its port
flops sit next to their pins and are clocked close to the mean arrival, so a
neighbour flop that the top clocks late or early takes the difference
straight out of the block's setup or hold margin.

Resets
------

``rst_core_n`` and ``rst_fab_n`` are active low and synchronous to their own
clock. Your reset controller must assert and release each on an edge of its
own clock, because both are timed inputs. Do not put a synchronizer in
front of them, since the block registers each reset once at its port and
takes it from there.

Both clocks must run during a reset, because every reset in the block is
synchronous. At power-up, hold both resets for at least their minimum
lengths with both clocks running. The lengths, and what each reset does
alone, are in Hoylake-ACQ interface, Clocks and resets. Either reset may be
applied alone at any time, or both together, in any order. After
``rst_fab_n`` software must write the configuration, the profiles and the
template again.

Scan
----

The block has full scan in 32 chains, from ``scan_in[i]`` to ``scan_out[i]``,
balanced within 5% of each other. For shift, the tester drives ``SCAN_CLK``
at 100 MHz onto ``clk_core`` and ``clk_fab`` from one source and holds
``scan_en`` at 1. Capture runs at the same clock with ``scan_en`` at 0, and
the ``shift`` constraints time it. ``scan_en`` must be at 1 for a full
``SCAN_CLK`` period before the first ``scan_out`` compare and stay there to
the last, because the ``shift`` constraints cut the path from ``scan_en``
through the ``scan_out`` gates. Lockup latches (``DLLx1``) sit wherever a
chain passes from one clock tree to the other. The macros are not in the
chains.

In functional mode ``scan_en`` and ``scan_in`` must be held at 0, because
the ``func`` constraints hold them there by case analysis and a top that
drives them otherwise is not timed.

The scan stitch step writes a chain report, a plain text file with one line
per chain element in shift order. Your pattern tools must follow it, because
ASAP7's scan flop has only an inverted output.

Power
-----

The supply nets are ``VDD`` and ``VSS``. Signals inside the block use M1 to
M7, and M8 and M9 carry the block's straps, so the top should route no
signal across the block.

The chip's bumps feed the block through its M9 straps. The plan takes
``VDD`` and ``VSS`` bumps alternating at 50 µm per rail, each a 16 µm pad,
and the feed points are the points on the straps under each pad. The grid
script writes these points to a file, which the block's IR check uses as its
sources.

The block's static drop is held to 3% of the supply per rail, counted from
those feed points. The drops of the levels add, so the chip's own drop from
the package through the bumps must be budgeted from the chip's limit on top
of the block's figure.

Pin order
---------

The committed pin order is ``flow/pin_order.txt``, one port per line by
edge, west to east. The north edge carries 359 pins, with the spectrum tap
in the west part, ``clk_core`` and ``rst_core_n`` in the middle and the
equalizer interface in the east part. The south edge carries 153 pins, with
AHB-Lite, ``irq``, ``clk_fab`` and ``rst_fab_n`` in the middle and the scan
ports spread along the whole edge. The LEF abstract gives the exact
positions. Place the neighbours to match.

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die and core size, pin positions
     - die 215.244 x 166.320 µm, core 210.924 x 162.000 µm, pins from
       ``flow/pin_order.txt`` (run P02); frozen at RTL freeze
   * - ``CLK_CORE`` and ``CLK_FAB`` insertion at each corner
     - to be measured
   * - Mean clock arrival at the port registers at each corner
     - to be measured
   * - Crossing margin left for an offset between ``clk_core`` and
       ``clk_fab`` at the pins
     - to be measured
   * - Static IR drop per rail at the feed points
     - to be measured
   * - Power at the workload
     - to be measured
   * - Chain lengths and lockup latch count
     - 32 chains of 296 to 297 flops, 1 lockup latch (run P02); the chain
       list is ``build/flow/reports/scan_chains.txt``
   * - File names of the hand-off views and the Makefile target that
       builds them
     - ``make views`` writes them under ``build/flow/views/``; the feed
       points are ``signoff/hoylake_acq.power.toml``
   * - Liberty view for ``shift``
     - to be decided
