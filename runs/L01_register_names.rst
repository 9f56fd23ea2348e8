L01: registers that the rtl check could not pair
================================================

The sign-off ``rtl`` check failed on R02's block after 53 minutes:

.. code-block:: text

   registers  fail  979 of 9498 registers' next states differ from the RTL:
              slave.ahb_hrdata[0], slave.ahb_hrdata[10], ... and 974 more
   note: 72 registers of the RTL have no partner: spectrum.correlation.beat_token[1][1], ...
   note: 55 registers of the final netlist have no partner: registers.band_shift[0], ...

``points.txt`` listed 939 unmatched registers (every configuration register
of ``fabric_registers``, the peak search and the correlation control), 40
that differ in the random runs (``slave.ahb_hrdata``, ``slave.ahb_hreadyout``,
``slave.ahb_hresp``, ``slave.phase[3:1]`` and ``spectrum.correlation.beat_token[0]``),
26 undecided multiplier sums, and 127 registers on one side only.

Cause
-----

Two steps of the ORFS synthesis gave registers that the RTL does not have:

* Yosys extracted the AHB slave's data phase as a state machine and
  re-encoded it one-hot, so the netlist held ``slave.phase[8:0]`` where the
  RTL has a 4-bit binary ``phase``. Every register that a write commits, and
  every bit of the read data, depends on the phase, so none of them could be
  paired, and the read data differed in the random runs because the two
  designs started from unrelated phase states.
* The pipeline tokens (``beat_token``, ``read_token``) are unpacked arrays.
  Synthesis named their flops by one flattened index
  (``beat_token[0][17:0]``), while the RTL names them by stage and bit
  (``beat_token[5:0][2:0]``).

The RTL and synthesis agree on function, so this is not a design fault: the
equivalence check between the synthesized and final netlists and the
gate-level simulation of every bench run had passed on the same block.

Fix
---

``flow/synth_canonicalize.tcl`` runs right after ORFS reads the RTL
(``SYNTH_CANONICALIZE_TCL``). It lowers the processes, maps register arrays
to one flop per element and bit, and marks every wire
``fsm_encoding "none"``, so that no state machine is re-encoded.

Result
------

The check was run alone (``signoff run --only rtl``) on the new synthesis
after the floorplan step, which swaps in the scan flops (commit ``6da8742``):

.. code-block:: text

   registers  pass  9570 of 9570 registers' next states proved equal to the RTL
   clocks     pass  9474 of 9474 registers' clocks and edges proved equal to the RTL
   resets     pass  9474 of 9474 registers' resets and sets proved equal to the RTL
   FAIL  rtl  6 of 7 items passed, 105 s
          fail pending/*: nothing fails under the pending row hoylake_acq:rtl: remove the row

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (R02)
     - After
   * - Registers proved
     - 8,519 of 9,498
     - 9,570 of 9,570
   * - Check time
     - 3,204 s
     - 105 s
   * - Cells after synthesis
     - 68,971
     - 68,789
   * - Die (floorplan rule)
     - 215.244 x 166.320 µm
     - 215.244 x 166.320 µm

The pending row for ``rtl`` was removed. The whole block is rebuilt from this
synthesis, so the check's verdict on the routed block comes from that run.
