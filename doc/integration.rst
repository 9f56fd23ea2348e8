Hoylake-ACQ integration
=======================

Hoylake-ACQ is delivered to the chip as one hard block, ``hoylake_acq``, with
its taps and handover on the north edge facing the DSP pipeline, and AHB-Lite,
the interrupt and scan on the south edge. The block contains its own power
grid up to M9 and nine SRAM macros. Its ports, registers and behaviour are
in Hoylake-ACQ interface, and its plan in Hoylake-ACQ specification.

Hand-off views
--------------

``make views`` writes every view from the routed database into
``build/flow/views/``, and ``make check-handoff`` checks them against the
block. The views that a top reads (the abstract, the timing models, their
constraints and the pin report) are also committed in ``handoff/``, which
``make handoff`` fills from the build. Every whole sign-off run compares
them with the ones that it built. The GDS, DEF, SPEF and netlists stay
build products, and Hoylake-ACQ release notes give their checksums. The
figures on this page come from run R10, the ``make signoff`` of Release
1.4, except where a section names another run.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - File
     - Content
     - Corners and modes
   * - ``hoylake_acq.gds``, ``hoylake_acq.def``
     - routed block, the GDS with the macros' layouts merged
     - one
   * - ``hoylake_acq.lef``
     - abstract with the outline, signal pins, ``VDD`` and ``VSS`` on the
       M9 straps, and obstructions on M1 to M9
     - one
   * - ``hoylake_acq.v``, ``hoylake_acq_physical.v``
     - netlist without and with taps and fillers
     - one
   * - ``hoylake_acq_<corner>.spef``
     - extracted parasitics
     - SS, TT, FF
   * - ``hoylake_acq_<mode>_<corner>.lib``
     - timing model of the ports
     - ``func`` and ``shift`` at SS, TT and FF
   * - ``hoylake_acq_<mode>_<corner>.sdc``
     - plain SDC that a top reads alone
     - ``func`` and ``shift`` at SS, TT and FF
   * - ``hoylake_acq_pins.txt``
     - every pin with its edge, order, position and layer
     - one

Each model is written in a session with only its corner loaded, from an SDC
without ``set_driving_cell`` and with the clock insertion in its arcs. The
models carry the block's on-chip variation: the late clock-to-output arcs
and the setup checks hold the 5% late derate, an early copy of each
clock-to-output arc and the hold checks hold the early one, and the SRAM
arcs hold 10%. So give the model instance no cell derate of its own at the
top.

The input transition at a port moves the block's timing, because it changes
the delay of the first cell behind the port, and at a clock port the delay
of the tree's first stages. OpenROAD's ``write_timing_model`` gives scalar
setup and hold constraints and clock-to-output tables over the load only,
all at the transition of the session. ``flow/views.tcl`` therefore times the
block again at clock and data transitions of 5 to 320 ps and writes every
constraint as a table over the clock pin's and the data pin's transition,
and every clock-to-output arc as a table over the clock pin's transition
and the load. The two sweeps are added, because a data transition moves
only the input's own cone and a clock transition only the clock's arrival.

The load axis is the block's own as well. OpenSTA does not fully time a
port again when its load changes after the port's net was first timed
(run M01), so ``write_timing_model``'s load table, taken in a session
timed at the constraints' 10 fF, missed the change of the wire's delay
with the load, by up to 9.1 ps at 92 fF. ``flow/views.tcl`` therefore
times the outputs at ten loads from 1.44 to 92.16 fF (beyond the pin's own
capacitance), reading the output nets' parasitics again after each load,
and writes every clock-to-output arc, late and early, and every output
transition from those timings. The output transitions are the block's
slews at the port, for the combinational ``scan_en`` to ``scan_out`` arcs
of the shift models too, and ``check-views`` holds every arc's to 5% of the
block's port slew.

``check-views`` times every port group with the model and with the netlist
and SPEF at each corner and mode, and requires agreement within 3 ps at
seven points:

.. list-table::
   :header-rows: 1

   * - Output load
     - Input transition
     - Why
   * - 10 fF
     - 0 ps
     - the hand-off point: the specification's port load, with the ideal
       transition that the views are written at
   * - 1 fF, 10 fF and 40 fF
     - 10 ps and 90 ps
     - one neighbouring input pin up to four times the port load, and the
       specification's ``BUFx4_ASAP7_75t_R`` driver at FF into its lightest
       load up to the same driver at SS into 23 fF

The transition applies to every input, the clock ports included. A model
with its transition axes taken out must fail the check, and does.
With the block's own load axis (run M01, Release 1.1.1's views on R06's
block), the models agree with the block within 3 ps at all 42 corner,
mode, load and transition points: every group within 1.0 ps, ``handover``
within 0.2 ps, and the largest single port 1.1 ps (``ahb_hrdata[21]``,
hold, SS, 40 fF). At R06, with ``write_timing_model``'s load axis, the
``handover`` outputs were 3.1 to 3.2 ps optimistic for setup at 40 fF.
Release 1.4's models (run R10) agree at all 42 points: every group
within 1.1 ps (``irq``, SS, 40 fF) and the largest single port 1.3 ps
(``scan_out[31]``, FF, 40 fF), with the output transitions of every
arc within 1.95% of the block's port slews.

The hand-off SDC is written by ``write_sdc`` in the timed session. Each port
delay is a plain number that includes the block's clock insertion at that
corner, because the block's own constraints count port budgets from the mean
register arrival, which only the full netlist has. That is why there is one
SDC a corner. The SPEF files of the three corners are equal, because the
kit has one set of extraction rules.

The netlist is flat, and its cell and net names keep the module path of
the RTL (``registers/_06884_``, ``handover/word[5]$_SDFFE_PP0P_``).
Each release that is laid out from its RTL (1.3 and 1.4) is synthesized
again, so its generated names (``_NNNNN_``) differ from the release
before. The SPEF uses the same names, with ``/`` as
its divider. OpenSTA and OpenROAD
read it whole on the netlist (``read_verilog``, ``link_design``). A block
read into OpenROAD from the DEF alone has no module instances, and there
the SPEF reader misses the pins and nets inside modules with only a
warning (``STA-1648``, ``STA-1650``). Read the netlist before the SPEF, or
give a DEF-read block its module instances as ``flow/hierarchy.tcl`` does,
and treat any of those warnings as an error.

A top that is timed with the models leaves out the paths inside the block,
and its skew figures count only its own registers. Time the chip flat at
least once, with the block's netlist and SPEF. Hold inside the block can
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

The trees were measured on the extracted block of run R10 (flow stage
report, 7_eco), and the port registers by sign-off's clocks check. The top must balance the insertion of the neighbours' flops
(the equalizer, the FFT and the AHB fabric) against the mean arrival,
because the port budgets count from it.

.. list-table:: Clock insertion at the registers (ps)
   :header-rows: 1

   * - Clock
     - Corner
     - Mean
     - Earliest
     - Latest
     - Port registers from the mean
   * - ``CLK_CORE``
     - SS
     - 267.9
     - 254.0
     - 302.9
     - at most 27.2
   * - ``CLK_CORE``
     - FF
     - 170.4
     - 158.6
     - 204.9
     - at most 30.7
   * - ``CLK_FAB``
     - SS
     - 276.3
     - 269.3
     - 282.1
     - at most 7.0
   * - ``CLK_FAB``
     - FF
     - 175.7
     - 169.8
     - 181.3
     - at most 5.9

At TT the mean arrivals are 204.7 ps (``CLK_CORE``) and 210.5 ps
(``CLK_FAB``), from the sign-off run. The two trees' means stand 8.4 ps
apart at SS, ``CLK_FAB`` the later. An offset between ``clk_core`` and
``clk_fab`` at the pins adds to that. Every path of the block, crossings
included, keeps at least 73.9 ps of setup and 9.2 ps of hold in the flow's
timing of R10, so an offset at the pins must stay well under the hold
figure.

Clock trunk spacing
~~~~~~~~~~~~~~~~~~~

The roots and trunks of the clock trees (``clknet_0_*``,
``clock_match_clk_fab_*``, ``delaynet_*`` and the gated clocks' roots)
carry the tree's non-default rule of double width and double spacing. The
detailed router and the ECO's router ended with 0 violations on R10's
block, and sign-off's ``routing`` check holds these nets to the LEF's
spacing, not to that rule's.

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

Handover to the equalizer
-------------------------

The equalizer takes ``eq_handover_word`` in the cycle in which
``eq_handover_strobe`` is 1, and the word holds until the next strobe or a
core reset (Hoylake-ACQ interface, Handover word). Bit 31 is the sequence
bit. It is 0 after a core reset and is inverted at each strobe, and the word
in the strobe cycle already carries the new value. Bits [30:19] are 0.

Firmware that reads the word back after a warm restart, over the
equalizer's own path or as ``HANDOVER`` (``0x104``), which reads the same 32
bits, can compare bit 31 with the word that it kept. A different bit means
a new handover, even with the same profile and offset. Failed and aborted
acquisitions issue no strobe and leave the word as it was. Because a core
reset clears the bit, the first word after a core reset can repeat a word
kept from before it, so discard the kept word when you reset the block's
core.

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

The block has full scan in 32 chains of 296 to 297 flops, from
``scan_in[i]`` to ``scan_out[i]``, with one lockup latch. For shift, the tester drives ``SCAN_CLK``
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

Hold
----

Hold was timed on the block of R10 (Release 1.4) with its extracted SPEF,
one session a corner and mode (``make hold-report``). The flow repairs
hold at global route with the margin that extraction takes back, and the
ECO repairs what is left under 5 ps at every corner, because the SRAM
paths rest on typical-only views.

.. list-table::
   :header-rows: 1

   * - Corner
     - Mode
     - Worst hold (ps)
     - TNS (ps)
     - Endpoints under 5 ps
   * - SS
     - ``func`` / ``shift``
     - 11.2 / 11.2
     - 0 / 0
     - 0 / 0
   * - TT
     - ``func`` / ``shift``
     - 12.2 / 12.2
     - 0 / 0
     - 0 / 0
   * - FF
     - ``func`` / ``shift``
     - 9.2 / 9.2
     - 0 / 0
     - 0 / 0

Sign-off, which extracts afresh, reads the same worst hold at every corner
and mode. The report reads the SPEF before the constraints, as sign-off
does, because the port budgets hang on a register chosen from the clock
arrivals (run H02). Hold inside a
block can read a few picoseconds worse in flat timing of the chip than in
the block alone, so time the chip flat before you rely on the FF figure.
The hold buffers are 5,008 ``BUFx2_ASAP7_75t_R`` cells named
``hold<N>``, 365.1 µm² or 3.72% of the standard-cell area (limit 8%). The
worst paths run into scan inputs: in the spectrum accumulator and search at
SS and FF, and from the pilot peak into a pilot lane at TT. The report with
the three worst paths of each corner and mode is in
``runs/R10/hold_report.txt``, and it times 20,591 endpoints in ``func`` and
30,120 in ``shift``.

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
those feed points. At R10 it was 2.54% of the supply on ``VDD`` and 2.70%
on ``VSS``. The drops of the levels add, so the chip's own drop from
the package through the bumps must be budgeted from the chip's limit on top
of the block's figure.

Spare cells and late fixes
--------------------------

The base layers hold 70 islands of spare cells, so that a late logic fix
can be made in the metal layers only, from the routed database of the
release that the fix starts from. Hoylake-ACQ specification, Spare cells,
gives the plan and the cells of an island. ``make check-spares`` lists the
islands from a routed database, with their cells, tie connections and open
outputs, and the worst distance from a functional register to an island.

To make such a fix, take the spares from the islands nearest the logic
that changes, cut their inputs from the island's tie net
(``spare_<island>_tie``) and connect them, and connect their outputs, in
the metal layers only. A spare register takes no clock, so join its
``CLK`` to the nearest leaf net of its clock tree, and list it with a
reason under ``except`` of the frozen check, because the tree then gains
a sink. The ECO stage's router runs
again when it stops on a pin without an access point, so the same stage
can route such a change. Sign-off's ``frozen`` check, with ``base_layers``
kept against the release's routed database, shows that only the metal
layers changed.

Pin order
---------

The committed pin order is ``flow/pin_order.txt``, one port per line by
edge, west to east. The north edge carries 359 pins, with the spectrum tap
in the west part, ``clk_core`` and ``rst_core_n`` in the middle and the
equalizer interface in the east part. The south edge carries 154 pins, with
AHB-Lite, ``irq``, ``clk_fab`` and ``rst_fab_n`` in the middle and the scan
ports spread along the whole edge. ``hoylake_acq_pins.txt`` and the LEF
abstract give the exact positions, and ``make check-pin-order`` fails if
the flow moved a pin off its edge or out of its order. Place the neighbours
to match.

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - State
   * - Hold report against sign-off, ``shift`` at SS
     - 11.0 ps in the report, 7.7 ps in sign-off on a path from
       ``scan_in[19]``; not traced
   * - Flat timing of a top with the block's netlist and SPEF
     - not run here
   * - Paths through the SRAMs
     - estimates at every corner, because the macros have a typical view
       only (derated by 10%)
