F04: transfers at the start of a core reset, and the length of listed searches
==============================================================================

Two rules of the requirements were broken at the ports of Release 1.2.1.
No port may accept a transfer while the logic behind it is in reset, and a
pilot search takes 32,768 cycles. The bench had no test of either: the
reset tests took transfers only well inside a core reset or after it, and
the figure ``search_cycles`` was the ``SEARCH_CYCLES`` register, which counts
from the first term of a search to its last and reads 32,768 whatever the
search takes.

Cause
-----

The fabric's copy of the core reset sampled the core's unit reset, which is
set one edge after the port register. Call P the ``clk_core`` edge at which
the core port first samples ``rst_core_n`` low. The core logic is in reset
from P+2, but ``STATUS.CORE_RESET`` was seen by transfers taken from P+4
only. A ``RESULT`` read taken at P+3 returned the cleared 0 with OKAY. A
template read makes a round trip through the core: the core drops the read
and clears its word in reset, and the slave returned that word with OKAY
without looking at the reset again, for reads taken from P-1 to P+3. A
core-side read directly after a write takes its data at the end of its wait
state, which could also fall after P+2.

Every pilot search began with 136 priming steps, and the metric pipeline,
the peak and the sequencer's compare and check states followed its last
term, so each further listed profile added 32,981 cycles to an acquisition.

Fix
---

``e292171`` and ``61d72e4``:

* The fabric samples the core port's reset register as well as the unit
  reset, so ``STATUS.CORE_RESET`` is set at the first fabric edge after P
  and transfers taken from P+3 get ERROR. A template read checks the reset
  again at its response, and a core-side read at the end of its
  read-after-write wait state, and each ends with ERROR when the fabric sees
  the core in reset.
* The pilot engine goes on from the last term of a search directly to term
  0 of the next listed profile. The last 136 terms leave the symbol window
  as priming would, so the next search needs none. The sequencer checks the
  result of the search before while the next one runs, and stops it when
  the one before passes.

Tests
-----

``core_reset_edges`` (in the ``reset_core`` run) takes a ``STATUS`` read, a
``RESULT`` read alone and directly after a write, a template read alone and
directly after a write, and a ``START`` at every fabric edge from P-6 to
P+6, with both phases of P against ``clk_fab``, and checks each response,
its wait states and its data. ``search_length`` (in the ``workload`` run)
runs three acquisitions with profiles 1, 4 and 5 listed and the first,
second and third passing, and prints the growth of ``ACQ_CYCLES`` per further
search as the figure ``search_cycles``.

On Release 1.2.1's RTL both runs fail (``runs/F04/bench_released_rtl.txt``),
and on the mended RTL all twelve runs pass (``runs/F04/bench_mended_rtl.txt``):

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2.1
     - Mended
   * - ``STATUS.CORE_RESET`` first seen by a transfer taken at
     - P+4
     - P+3
   * - ``RESULT`` read at P+3
     - OKAY, 0
     - ERROR
   * - Template read at P-1 to P+2 (P-3 to P+2 after a write)
     - OKAY, 0 after its wait states
     - ERROR after its wait states
   * - ``START`` at P+3
     - OKAY, lost to the reset
     - ERROR after the ``CONTROL`` wait state
   * - ``ACQ_CYCLES`` with the first, second, third listed profile passing
     - 101,232, 134,213, 167,194
     - 101,232, 134,000, 166,768
   * - Growth per further search (``search_cycles``)
     - 32,981
     - 32,768
   * - Bench checks failed
     - 51 in ``reset_core``, 2 in ``workload``
     - 0

With the ``goals`` check added, the run on Release 1.2.1's RTL ends
SIGNOFF FAIL: the workload run prints ``FIGURE search_cycles 32981`` and
fails, so sign-off keeps no bench figure and ``goals`` stops with an error
on ``bench_search_cycles`` among others (``runs/F04/goal_released_rtl.txt``).
On the mended RTL the figure is 32,768 and ``goals`` passes (run R09's
release run).

The bench's simulated time rose from 3,829 us to 4,247 us over all runs.
