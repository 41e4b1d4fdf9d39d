Run 008: mutants and coverage in CI
===================================

``tests/ci.sh`` at commit 26cc2df (a fresh clone, as CI runs it) passed every step in about
21 minutes. Coverage passes at both levels (90% of lines and branches). The mutant check
passes its bars at both levels, with these survivors left:

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - why no run catches it
   * - top
     - ``u_decoder.record_fine_started[1]`` stuck at 0
     - not understood: the same change by hand hangs every run of the bench
   * - top
     - ``rate_valid[1] && !rate_row_kind[1]`` stuck at 1 in ``u_coarse``
     - reasoned, not proved: the column rate is written again before it is used
   * - top, engine
     - ``state == FINE`` stuck at 1 for ``ctu_row``, ``state == IDLE`` and ``accept`` stuck at 1
     - the top never gives ``slot_valid`` to a busy engine, and the fine search resets its
       counters when it starts, so no legal input reaches them
   * - engine
     - a bit of ``top64`` inverted in lane 1 of the shape adder
     - a 64-wide partial sum of one vertical candidate is off by 64, which shows only when
       that candidate wins a 64x64 or 64x32 shape; no case makes it win
   * - engine
     - ``slot_valid`` inverted when ``fine_pred_y`` is loaded
     - the top holds the slot inputs between slots, so a load in every other cycle keeps
       the same value
   * - engine
     - ``rst_n`` stuck at 1 for the slice ring's ``hold_valid``
     - no core reset in the bench lands while a slice word waits in the holding register

The one survivor that an added run could reach directly, ``scan_en`` inverted in the shift
counter's enable (run of commit d92d5a4), is now caught by the bench's ``scan_phase`` run.
The others are listed as a weakness of the bench; each needs a case of its own (a core reset
during a slice refill, a pass whose 64x64 best lies on the second candidate row).
