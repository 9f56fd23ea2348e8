S01: correlation lane count at the first synthesis
=================================================

The first full-size synthesis of ``hoylake_acq`` was run twice from the same
RTL, once for each allowed value of ``CORRELATION_LANES``. Both runs used the
ORFS synthesis of ``flow/config.mk`` at the slow corner (WC), with an empty
adder map, ``-noabc``, LVT then RVT and SLVT, and ``DFFHQx4`` kept out.

.. list-table::
   :header-rows: 1

   * - ``CORRELATION_LANES``
     - Standard cells
     - Standard-cell area (um2)
     - Correlation array (cells)
     - Frame cycles
   * - 8
     - 80,050
     - 9,991
     - 23,526
     - 32,768
   * - 4
     - 70,176
     - 8,555
     - about 13,650
     - 65,536

The cell counts are the instances of ASAP7 cells in each ``1_2_yosys.v``
(macros and clock gates aside). The 4-lane correlation array is the 8-lane
figure less the difference between the two totals. The 8-lane area comes from the synthesis
report of ``flow/synth_report.tcl``. The 4-lane area is the Yosys figure for
the whole top (17,216 um2) less the nine macros (8,661 um2).

Both counts lie well above the plan's estimate of about 50,000 cells. The
pilot lanes alone came to 20,600 cells against a plan of 14,000 for the whole
pilot correlator, and the accumulator and peak search to about 11,500 against
3,500 (the unit counts of ``flow/synth_report.tcl`` on the 8-lane netlist). The rule for the trial netlist keeps 8 lanes only if that lands
nearest 50,000 cells, so the lane count is set to 4. The product count of a
frame is unchanged (frame cycles times lanes is 262,144 either way), so only
the acquisition time grows, by 32,768 cycles per frame.

The SLVT share at synthesis was 30.6% of cells with 8 lanes, above the
specification's 28%. It is carried to placement and the clock tree, where a
threshold swap on paths with slack must bring it under the limit.

Not done here: the synthesis of either count was not placed, so the lane
count's effect on timing and congestion is judged in the placement runs.
