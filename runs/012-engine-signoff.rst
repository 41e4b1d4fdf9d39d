Run 012: first full sign-off of the engine
==========================================

``signoff run signoff/ime_engine.toml`` on the final database of run 010, at commit 80b5edb
with the configuration as committed then. It took 28 minutes and ended::

    SIGNOFF FAIL ime_engine (not signed off): 23 passed; failed: gatesim, structure, ir, clocks, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table:: Main figures
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst of func, shift and capture at SS
     - +0.6 ps
   * - hold slack, worst at FF
     - +8.9 ps
   * - placed cells, without fill
     - 48,710
   * - cell area and utilization (cells, taps and macros over the core)
     - 7,203 um2, 60.7%
   * - power in the workload (TT)
     - 58.1 mW, of which 26.6 mW in the SRAMs (estimate: the SRAM power is Liberty's)
   * - static IR drop at that power
     - 0.63% on VDD, 0.56% on VSS (estimate)

Every mode meets setup and hold at every corner (54 items of ``slack``), and ``drc``,
``lvs``, ``routing``, ``equiv``, ``rtl``, ``crossings``, ``constrained``, ``sdc``,
``electrical``, ``coverage``, ``mutants`` and ``power`` pass.

The misses
----------

- ``structure``: ``test_mode`` is an unread input. The top switches the engine's clock and
  resets for test, so nothing inside reads it. It is now listed under ``[[allow]]`` with that
  reason, and ``--only structure`` then passes (7 of 7).
- ``gatesim``: every run failed at 1 ns from a random start, on the result checker::

      error: result 0 header: got 54632c4ed09605a676bb05eedaad5b82, expected 80000000000000000000000000000503

  The bench sampled ``res_valid`` before the design's reset had reached the register that
  drives it. The bench now counts the valid outputs only after the first reset of their
  domain has ended. A first fix, which counted them from the moment the reset pin fell,
  still failed from the all-ones start, because the register clears only at a clock edge
  after the synchronizer. With the second, ``--only bench,gatesim`` passes 15 of 15 and 24
  of 24.
- ``clocks``: one clock pin of 8,073 has a slew of 61.7 ps at TT against 60 ps
  (``u_best.written_data[18]_reg/CLK``). The routed repair does not look at clock slew.
- ``ir``: the functional drop is 0.63% on VDD and 0.56% on VSS, against the engine's share of
  0.4%, fed at the engine's 53 M6 pin shapes of each rail. The engine's grid needs more M5
  and M6 straps. The project's own shift-mode estimate (at 1.25 times random-data shift
  power) is a separate figure.
- ``record``: ``runs/signoff.csv`` has no row for the engine yet.

Second run
----------

``signoff run signoff/ime_engine.toml --record`` on the same database, at commit a0aee22 with
the ``[[allow]]`` entry, the bench fix and the pending rows, took about an hour beside the top's
detailed routing and ended::

    SIGNOFF FAIL ime_engine (not signed off): 25 passed; failed: record; open: ir, clocks; not applicable: frozen, antenna, rebuilt, levels, goals, faults

``gatesim`` and ``structure`` now pass. ``record`` wrote the engine's row to
``runs/signoff.csv`` and failed only because the pending row for it had nothing left under
it, which is now removed. With that, the engine's verdict is SIGNOFF OPEN on ``ir`` and
``clocks``.

Not run here: the top's sign-off, and with it ``levels`` at the top.
