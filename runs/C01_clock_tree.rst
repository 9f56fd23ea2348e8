C01: first clock tree on the placed block
=========================================

C01 ran ``make cts`` on the P02 database (commit ``c1503d7``). The stage
builds the CLK_CORE and CLK_FAB trees with BUFx16f buffers under a BUFx24
root and clock wires estimated on M5, hangs the macros' clock pins on the
register tree, sources both SDC files again with the tree built, and repairs
setup and hold in ``func`` and then hold in ``shift``. All figures use
placement parasitics, not extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - C01
   * - CLK_CORE setup WNS at SS (func)
     - >= 0
     - +7.8 ps
   * - CLK_CORE hold WNS at FF (func)
     - >= 0
     - +8.8 ps
   * - CLK_FAB setup and hold (func)
     - >= 0
     - +155.5 ps, +10.1 ps
   * - SCAN_CLK hold at FF (shift)
     - >= 0
     - +10.0 ps
   * - CLK_CORE insertion, latest register at SS
     - at most 350 ps
     - 374.5 ps (mean 313.9 ps), missed
   * - CLK_CORE skew at SS
     - at most 80 ps
     - 81.5 ps, missed
   * - CLK_FAB skew at SS
     - at most 80 ps
     - 9.0 ps
   * - Insertion match of the two trees (means)
     - within 20 ps
     - 9.9 ps
   * - Port registers from the mean arrival, CLK_CORE at SS
     - 30 ps
     - 56.1 ps (``pilot/capture/port_data[102]``), missed
   * - Hold buffers
     - under 8% of cell area
     - 4,014, 292.6 um2, 3.06%
   * - SLVT share
     - at most 28%
     - 22.3%

The report lines, from ``runs/C01/4_cts_func.txt``::

    clock     tree     corner    mean     min     max    skew    slew registers
    CLK_CORE  clk_core slow    313.9   293.1   374.5    81.5    32.5      8681
    CLK_FAB   clk_fab  slow    323.8   319.1   328.1     9.0    21.1       793

The CLK_CORE tree is late at a few leaves: the minimum and mean arrivals
are close to the plan's 300 ps, and the latest 5% of the registers make both
the insertion and the skew miss. The symbol tap's port flops in the north
strip are among them, which also takes them 56 ps from the mean arrival that
their port budget counts from. The next run must balance those leaf groups
(for example drive the north strip's flops from a tap of their own near the
root) rather than raise the whole tree.

Not run in C01: routing, extraction, the TT corner, and the sign-off timing
with its own parasitics.
