F01: reset race behind the last surviving mutant
================================================

The last mutant that the testbench did not kill is the toggle compare of
``command_crossing.template_read_enable`` stuck at 1. It reads the template
macro in every cycle outside the resets and outside a search, and refreshes
``template_read_word`` in every cycle. Release 1.0 listed it as argued by
reading only. This run tried to prove it equivalent at the ports of
``hoylake_acq`` by splitting the claim into a fabric-side miter, two
``pilot_engine`` properties and the rule that a pilot search runs only
while ``STATUS.BUSY`` is 1 (Hoylake-ACQ interface, Same-cycle outcomes).

That rule did not hold. sby with abc pdr on the slave, the registers, the
command crossing, the sequencer and the pilot control, under the reset
lengths and the AHB-Lite rules:

.. code-block:: text

   summary: engine_0 (abc pdr) returned FAIL
   summary:   failed assertion wrapper._witness_.check_2300 at wrapper.sv:273.13-273.51 step 556
   DONE (FAIL, rc=2)

The counterexample was rerun as a simulation of the whole top, original
and mutant side by side (Verilator, every output compared every core
cycle). Both resets are applied at power-up, ``rst_fab_n`` ends after 4
fabric edges and ``rst_core_n`` after 14 core edges, and a ``START`` is
taken at the first fabric edge after the fabric reset with ``ahb_hready``
from another slave:

.. code-block:: text

   t=145000 write 008 data 00000001 -> original 00000000/0 mutant 00000000/0
   t=225000 after START: BUSY 0 CORE_RESET 0, sequencer state 2, irq_status 1000
   t=668945000 read  800 data 00000000 -> original 11111111/0 mutant 22222222/0
   done, 41 port mismatches

The fabric reset cleared the fabric's copy of the core reset, so the slave
took the ``START`` with OKAY while the core logic was still in reset. The
core acted on it once its own reset ended, one fabric edge later the fabric
saw the core in reset with ``BUSY`` set, cleared ``BUSY`` and reported a
lost acquisition. The search then ran with ``BUSY`` at 0, so template reads
were accepted during it, and that is where the mutant shows. So the mutant
is not equivalent, and the block broke the rule that no port accepts a
transfer while the logic behind it is in reset.

Fix
---

The fabric's copy of the core reset (``core_in_reset`` in
``fabric_registers``) has no reset now and follows the core in every
fabric cycle (commit ``3ab5bdd``). ``+test=reset_fab`` takes a ``START``, a
``RESULT`` read and a template read at the first fabric edge after both
resets, with the core reset released 0 to 4 fabric cycles after the fabric
reset.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``reset_fab``
     - Other runs
   * - Release 1.0 (``fabric_registers.sv`` of ``c471a94``)
     - BENCH FAIL, 26 checks failed
     - 11 of 11 BENCH PASS
   * - ``3ab5bdd``
     - BENCH PASS
     - 11 of 11 BENCH PASS

Lines of the failing run on the released RTL:

.. code-block:: text

   [START ... core released 1 fabric cycle(s) later] START: OKAY response, expected ERROR (cycle 119515)
   [START ... 3 ...] START: OKAY response, expected ERROR (cycle 121318)
   [START ... 3 ...] probe after START ...: ACQ_CYCLES 531 for a 256-cycle frame timeout
   [RESULT read ... 1/2/3/4 ...] RESULT read: OKAY response, expected ERROR
   [template read ... 1/2/3/4 ...] template read: OKAY response, expected ERROR

``signoff run --only lock,design,bench`` passed on ``3ab5bdd`` (16 of 16
bench items, 28.3 s of simulation). The fix changes the netlist, so the
block was built again from synthesis (run R05).

Proofs on the fixed RTL
-----------------------

With the fix, the same side-by-side simulation gives no port mismatch in
440 runs (core reset released 3 core cycles before to 8 after the fabric
reset, template read delays of 0 to 200 cycles), and the first ``START``
always gets ERROR. The split claim then proves (``scripts/prove_mutants.sh``):

.. code-block:: text

   PASS  mutant_template_read_enable  (12 s)
   PASS  guarantee_priming_word  (49 s)
   PASS  guarantee_search_busy  (157 s)
   PASS  guarantee_template_priming  (207 s)

The rule that a search runs only while ``BUSY`` is 1 fails on the released
RTL at step 543, and the miter fails without it at step 17. The miter gives
both template macros one free read word, which covers every content,
because their write ports are compared and two reads in one cycle are
asserted to use one address.
