P03, C02 and G02: copies apart and the late tail pulled in
==========================================================

The first detailed route (R01) left two M4 spacing violations that the
router kept from iteration 4 to its last, one at each store column::

    violation type: Metal Spacing
        srcs: inst:spectrum/store/copy_b_y_macro/macro net:spectrum/store/copy_b_x_data\[0\]
        bbox = (63.0640, 98.1600) - (63.0880, 98.2080) on Layer M4

The two copies of a column were abutted. The upper copy's ``rd_out[0]``
lies 0.048 um above its bottom edge, and the lower copy's M4 obstruction
reaches that edge, so the pin's access breaks the spacing rule whatever the
router does. The macro stage now stands the copies 2.16 um apart (one step
of the M4 pin grid) and cuts the rows in the gap with a 1.08 um tap cell
halo above and below every macro. ``scripts/check_floorplan.sh`` gained a
pin-clearance item (every macro pin at least 1 um from any other macro) and
a planted fault that abuts the copies again. On P03 the nearest pin stands
2.208 um from another macro and all 13 items pass (``P03/check_floorplan.txt``).

At G01 nine CLK_CORE leaves under one branch (the sequencer and the peak
search, south of the pilot X store) arrived 60 ps after the mean, and set
both the insertion (382.9 ps) and the skew (80.6 ps). The feeds that pull
the north strip's port registers in hang on the same upper branch nets and
load them. The clock tree stage now ends with a late-tail step: it finds
the highest tree buffer whose registers arrive late on average, hangs it one
level higher, and keeps the move only if the latest arrival falls and the
spread does not grow. In C02 the first move took the whole register tree
past one root stage, and the seven later trials were rejected
(``C02/late_tail.txt``)::

    late tail round 0: CLK_CORE mean 307.4 ps, latest 366.8 ps, spread 86.4 ps
    late tail: clkbuf_0_clk_core_regs (1320 registers) moved above clkbuf_regs_0_CLK_CORE, latest 344.9 ps, spread 64.5 ps

The first C02 attempt stopped with EST-0104 at the insertion match, since
the last rejected move reconnected a buffer after the last parasitic
estimate. The stage now estimates again after the step. The same run found
that each feed's net carried its buffer's name, which the written netlist
then declared twice. Feed nets now take a ``_net`` suffix.

P03 ran at commit ``a92ae43``, and C02 and G02 at ``a1a3528``, whose
placement inputs are the same. Clock figures are at SS, with placement
parasitics for C02 and global-route parasitics for G02.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - C01 / G01
     - C02 / G02
   * - CLK_CORE setup WNS (func)
     - >= 0
     - +7.8 / +17.5 ps
     - +81.5 / +65.2 ps
   * - Hold WNS at FF (func)
     - >= 0
     - +8.8 / +5.0 ps
     - +10.0 / +5.0 ps
   * - CLK_CORE mean and latest arrival
     - latest at most 350 ps
     - 313.9 and 374.5 / 322.2 and 382.9 ps
     - 303.9 and 345.4 / 310.0 and 358.4 ps
   * - CLK_CORE skew
     - at most 80 ps
     - 81.5 / 80.6 ps
     - 72.8 / 78.4 ps
   * - CLK_FAB mean and skew
     - skew at most 80 ps
     - 323.8 and 9.0 / 335.0 and 10.4 ps
     - 304.2 and 9.6 / 313.9 and 11.4 ps
   * - Port register furthest from the mean (CLK_CORE)
     - see sign-off
     - 56.1 / 49.9 ps
     - 38.4 ps (``core_reset_port/reset``) / not kept
   * - Hold buffers, share of cell area
     - under 8%
     - 3.06% / 2.63%
     - 2.03% at C02
   * - SLVT share of cells
     - at most 28%
     - 22.3% / 22.4%
     - 22.7% at C02
   * - Global-route overflow
     -
     - 0 / 0
     - 0, 12.53% usage, 431,898 um

G02's latest arrival (358.4 ps) is over the limit with global-route
parasitics. R01's extracted clock read 61 ps below its global-route figure,
but that extraction left the feed nets out (their names clashed with their
buffers), so the comparison does not hold. The routed figure of R02
decides. The congestion map is ``G02/congestion.png``, and the
stage reports are in ``C02/`` and ``G02/``.
