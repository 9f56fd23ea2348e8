P01 and P02: first placements at full size
==========================================

P01 placed the first 8-lane netlist. The setup report at SS (ideal clocks,
placement parasitics, 5% derate, 30 ps uncertainty) had five failing paths,
all from the pilot correlator's symbol select into the two symbol windows::

    Startpoint: pilot/control/symbol_select[0]$_DFF_P_
    Endpoint: pilot/window_y/lane_difference[69]$_DFF_P_
     12   31.33  132.39   63.15  136.20 ^ pilot/control/_409_/Y (INVx4_ASAP7_75t_R)
     29   38.94  175.41   87.64  223.83 ^ pilot/place4439/Y (BUFx3_ASAP7_75t_L)
     15   28.97  195.50   98.68  322.51 ^ pilot/place4438/Y (BUFx2_ASAP7_75t_L)
    ...
                               1014.80   data arrival time
                                -89.02   slack (VIOLATED)

The 3-bit select fans out to both windows through three buffer levels (250
ps), then drives an 8:1 multiplexer and a 9-bit adder that forms I+Q or I-Q
of the entering symbol. The cause is in the RTL: the adder sits behind the
select. The fix (commit ``867c758``) forms I+Q and I-Q of all eight symbols
of a word between the store output and its register, so the select drives
only the multiplexer. The cycle timing is unchanged and the bench passes.

P01 also failed in detailed placement (DPL-0036, on cells of the spectrum
capture's rounding pipelines) with the array fences in force, so it has no
hold figure. The placement stage now releases the fences before
legalization. Global placement has already put each array in its region, and
each array stays a group with its region's box kept on it for the reports.

P02 placed the 4-lane netlist with the window fix, the scan swap ahead of core
sizing, signals held to M2 to M7, the stage checks, and a strip that holds
the equalizer interface's port flops at the north edge.

.. list-table::
   :header-rows: 1

   * - Figure
     - P01
     - P02
   * - CLK_CORE setup WNS at SS
     - -89.0 ps (5 failing paths)
     - +70.5 ps
   * - CLK_FAB setup WNS at SS
     - not kept
     - +202.0 ps
   * - Hold WNS at FF
     - not reached
     - +4.2 ps (CLK_CORE), +4.8 ps (CLK_FAB)
   * - Standard cells placed
     - not reached
     - 65,697, 9,045 um2
   * - Utilization at the floorplan
     - 51.6%
     - 52.7%
   * - Region density (correlation, pilot)
     - 39.6%, 59.1% at the floorplan
     - 36.3%, 57.0%
   * - Scan chains
     - 32, 300 to 301 flops
     - 32, 296 to 297 flops, 1 lockup latch
   * - Hold buffers
     - 311
     - 348 (about 0.3% of cell area)

The worst P02 paths are in ``P02/``. Setup at SS is led by one control flop
of the band accumulator that fans out to the whole rounding datapath through
six repair buffers (+70.5 ps). Hold at FF is led by macro write-data and
address pins, which need 50 ps of hold.

Not run or unchecked in P02: every figure uses ideal clocks, so the clock
tree's skew at the macros and port flops is not in the hold figure. The IR
drop, routing and extracted timing are not run. The SLVT share was 28.7% of
cells after synthesis and 23.5% after placement.
