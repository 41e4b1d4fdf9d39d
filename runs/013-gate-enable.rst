Run 013: bench and mutants after the gate enable change
=======================================================

``signoff run --only bench,coverage,mutants`` at both levels on the RTL of commit ba1c0e5,
which registers each engine clock gate's enable beside the gate. The bench passes (16 runs at
the top, 15 at the engine), as do coverage and mutants at both levels. The workload still
takes 3,703 cycles a pass.

The change moves the top's mutant draw, so its survivors differ from run 008's. The top has
seven of 50 and the engine four of 50, both within the check's bars:

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - why no run catches it
   * - top
     - 13: ``u_decoder.record_fine_started[1]`` stuck at 0
     - reasoned and seen in simulation: the bit becomes a one-cycle pulse, the result header
       that reads it loads in that same cycle, and a second flush that marks a pass whose fine
       search has started has no effect (``blocks_reset`` reaches that case)
   * - top
     - 24: ``u_engine_clock0.enable`` stuck at 1 in ``enable | ~core_reset_n``
     - reasoned: the engine's clock then runs between passes, and every engine register
       holds through its own enable, so only power changes
   * - top
     - 98, 101, 103: the column rate's load, ``state == FINE`` for ``ctu_row`` and
       ``state == IDLE`` in ``accept``, in engine copies
     - reasoned as in run 008: no legal input through the top reaches them
   * - top
     - 102, 105: the ``KEEP_UPPER`` case of lane 1's ``upper`` register stuck at 0, in
       engines 5 and 7
     - not analysed yet; lane 1's partial sums also hid mutant 15 below
   * - engine
     - 15: bit 6 of lane 1's ``top64`` register inverted
     - reasoned and seen in simulation: the tool inverts the register's output, which also
       feeds its hold path, so the bit flips every cycle while held, and every use comes an
       odd 33 cycles after the load, so the value read is always right
   * - engine
     - 90: ``slot_valid`` inverted when ``fine_pred_y`` is loaded
     - reasoned: the top changes the slot inputs only when it starts a slot, and the fine
       search reads them hundreds of cycles later
   * - engine
     - 95: the slice ring's ``hold_valid`` loses its reset
     - reasoned and seen in simulation: ``blocks_reset`` lands a core reset with a word held,
       and the leftover parts go to slice addresses that the whole-slice refill after every
       core reset rewrites before any read
   * - engine
     - 109: ``accept`` stuck at 1 for ``alignment``
     - reasoned: the value reloaded each cycle comes from ``fine_mv_x``, which changes only
       with ``slot_valid`` and holds through the slot

Not run here: the layout of the changed top, and with it the gating check that the change is
for.
