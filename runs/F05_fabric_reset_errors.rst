F05: ERROR responses at the start of a fabric reset
===================================================

AMBA 3 AHB-Lite gives an ERROR response two cycles: HREADYOUT low with HRESP
high, then HREADYOUT high with HRESP still high. On Release 1.3 a refused
transfer whose first ERROR cycle began at the first ``clk_fab`` edge after
the port sampled ``rst_fab_n`` low got only that first cycle. The slave's
reset then cleared HRESP, held HREADYOUT low for the rest of the reset and
completed the transfer with OKAY, so a master that had seen the first ERROR
cycle was given OKAY for the same transfer. No bench run took a refused
transfer into a fabric reset.

Cause
-----

``ahb_slave`` sees the port-registered reset (``fab_reset``) one edge
before its unit reset, which clears its outputs. It began an ERROR response
in four places without looking at ``fab_reset``: at the launch of a refused
transfer, at the end of a ``START``'s ``CONTROL`` wait state, at the end of
a core-side read's read-after-write wait state that met a core reset, and
at the end of a template read's round trip that met a core reset.

Fix
---

``1f9005b``: in those four places the slave goes to ``error_phase``, which
is ``PHASE_NONE`` while ``fab_reset`` is 1, and drives HRESP from
``~fab_reset``. No ERROR begins at the edge before the unit reset; the
transfer keeps HREADYOUT low, is lost to the reset like any other transfer
still in its data phase, and completes with OKAY and read data 0 once the
slave is idle. An ERROR that began one edge earlier still completes,
because the unit reset is then still 0 when its second cycle starts.

Test
----

``fab_reset_errors`` (``800208c``, run after ``reset_fab``) holds
``rst_fab_n`` low for four fabric cycles. Call F the core edge, a fabric
edge, at which the port first samples it low. The test takes a read of
``0xA00``, an unaligned read of ``0x976``, writes to ``ID`` and ``RESULT``
and a ``START`` while busy at F-2, F and F+2, a ``RESULT`` read after a
write at F-2 and F, and a template read at F-4, F-2 and F. The last two are
refused by a core reset timed, as in ``core_reset_edges``, so that the
fabric sees it at the end of their wait states and not at their address
phase. The bus master checks the response shape at every cycle, and the
test checks the response, the number of wait states and, for a lost read,
data 0.

``signoff run --only design,bench`` with the tests of ``800208c``:

.. list-table::
   :header-rows: 1

   * - RTL
     - Result
     - Record
   * - Release 1.3's ``ahb_slave`` (``dd21b87``)
     - ``bench`` 15 of 16, the run ``reset_fab,fab_reset_errors`` fails
       with 21 failed checks. Each of the seven cases whose ERROR began at
       F+2 (the four refused addresses at F+2, ``START`` at F, the
       ``RESULT`` read at F, the template read at F-2) reports "ERROR first
       cycle followed by a wait state" and one wait state too few
     - ``F05/bench_released_rtl.txt``
   * - ``1f9005b``
     - ``bench`` 16 of 16. ERROR with 0, 1 or 2 wait states where it
       begins by F, OKAY with 5 to 7 wait states from F+2
     - ``F05/bench_mended_rtl.txt``

The mutants and coverage checks were not part of these runs. Beside run
R10's layout, ``make formal-mutants`` at ``1f9005b`` passed all 38 proofs,
and its five must-fail checks failed as they should
(``F05/formal_mutants_1f9005b.txt``). ``--only mutants --seed N`` for seeds
1 to 5 on ``428a0f5`` passed both bars with the survivors of Release 1.3's
draws (``F05/seed_draws.txt``).
