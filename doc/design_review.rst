Design review
=============

Before design work the architecture was reviewed against the requirements by working
concrete cases through it and recomputing its budgets. Rows 1 to 10 are the faults that the
review showed, and row 11 its note on clock-group balance. Rows 12 to 17 are cases settled
on a second reading of the specification. Each row gives the failing case, the fix now in
the specification (or the reason for none), and the test or run that will cover it.

A row stays open until every run in its last column has passed. Bench runs are those of the
top-level testbench. Model tests are those of the reference model in tests/model, which
pass (31 tests) but check the model only.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 22 6

   * - row
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - 1
     - The single-port slice gives 8 decimated pixels a cycle, but the coarse search needs
       16 at any offset. The coarse search took 2,990 to 4,278 cycles and a pass 4,950 or
       more.
     - high
     - A register block of 16 columns by ``C + 15`` rows beside the array moves one column
       per offset, loading three slice words. An offset costs 16 cycles and the coarse
       search about 1,100.
     - bench ``workload``: cycles a pass and coarse cycles reported
     - open
   * - 2
     - The spine and the gap between E0 and E7 left 11 to 12 um for 600 to 1,100
       horizontal wires against about 400 M4 and M6 tracks, so global route would overflow
       about twofold.
     - high
     - The hub is the junction of the arms, and the spine and hub heights follow a wire
       count at their busiest cut at 65% of the M4 and M6 tracks. The count is about 1,050
       wires, so the spine is about 44 um.
     - top global route without overflow, floorplan and scan target check (channel widths,
       spine height against the count)
     - open
   * - 3
     - At ``C`` from 4 to 6 the fine search needed two sweeps, 3,724 cycles, and a pass took
       more than 4,950.
     - high
     - Below seven rows the fine range narrows to ``F`` = min(7, ``C``) rows in one sweep.
     - bench ``workload`` at the chosen ``C``, model test of the narrowed ranges
     - open
   * - 4
     - The slice columns of pass ``k + 1`` were requested after the windows of pass ``k``
       and arrived about 4,110 cycles after the coarse search, later than the next coarse
       search.
     - medium
     - Slice requests leave at ``coarse_past16`` once the next header is decoded. The
       survivor latency counts to the first window request.
     - bench ``workload`` (stall count of the coarse search), bench ``latency`` (long
       cache latency), bench ``late_packet``
     - open
   * - 5
     - With lambda 1, pass 1, pass 2, lambda 2, pass 3, the fine search of pass 2 runs in
       slot 3 and used lambda 2.
     - medium
     - Every configuration value is captured with its pass and travels with it.
     - bench ``config`` against the model, model test of lambda capture
     - open
   * - 6
     - A core reset while the cache owed about 1,470 words made the next refill take stale
       words and shifted every later one. A fabric reset lost slice columns that stay in
       use for five passes.
     - high
     - The fabric side counts owed words and discards them after a core reset. A fabric
       reset resets the cache too. Either reset refills the slice whole, and passes that
       lost words carry the error flag.
     - bench ``core_reset`` and ``fabric_reset``, each in mid-traffic with an access in
       the first cycle after the reset
     - open
   * - 7
     - Johnson-counter shift clocks of 50% duty had two phases high at once, so switching
       the muxes gave half the scan flops an extra edge. Capture pulses moved the counter,
       and the counter sat on a chain.
     - high
     - Shift clocks are pulses of four phase clock gates and rest low. The counter is
       cleared while ``scan_en`` is low and kept off the chains. Mode pins change with the
       clocks parked low. Crossings into a later phase pass a lockup latch.
     - scan shift simulation (shift, capture, shift), shift hold at FF in sign-off timing
       and in flat timing
     - open
   * - 8
     - The engine clock gates reset to closed, so no engine flop saw an edge during reset
       and all stayed unknown.
     - high
     - The gate's enable is forced on while the core reset is asserted.
     - four-state reset simulation, bench ``idle_reset``
     - open
   * - 9
     - Separate VDD and VSS grids offset by 25 um put bumps 35.4 um apart, off the 50 um
       pitch, and doubled the bumps that the IR split assumed.
     - medium
     - One 50 um array with VDD and VSS alternating. The split is 0.4% engine and 2.0% top
       at the measured peak.
     - sign-off ``ir`` at both levels, shift IR drop script
     - open
   * - 10
     - Six 84 um macros need 504 um of column height, but two side columns of a 175 um
       engine give 350, so some macros faced the back of another with no pin channel.
     - medium
     - The six 256x128 macros stand as three facing pairs along the die edge, each pair
       sharing a pin channel.
     - engine placement with legal macros, engine global route without overflow at the
       macro pins, floorplan and scan target check (macro orientation)
     - open
   * - 11
     - The hub's FIFOs hold about 4,600 flops, so clock groups drawn by location alone
       would put far more than a quarter of the top on one phase.
     - low
     - The four top groups are balanced by flop count, at most 2,400 scan flops each.
     - floorplan and scan target check (phase shares, chain lengths)
     - open
   * - 12
     - A core reset arrives while a request waits on ``refill_`` with ``refill_ready``
       low. Dropping it breaks valid/ready, and sending it uncounted makes its words
       answer a later request.
     - high
     - The request stays until accepted and its words are counted as owed. Requests still
       in the FIFO are never sent. No new request leaves until nothing is owed.
     - bench ``core_reset`` with ``refill_ready`` low at the reset
     - open
   * - 13
     - A core reset lands inside a pass packet on ``ctu_`` and a result packet on
       ``res_``. Pixel words could be taken as headers, or a result packet resumed midway.
     - medium
     - Every pass in flight is dropped without a result. The next word on ``res_`` is a
       header, and the first ``ctu_`` word accepted is decoded as a header.
     - bench ``core_reset`` (reset inside both packets, a header in the first cycle after),
       bench ``idle_reset``
     - open
   * - 14
     - With ``res_ready`` low for long, a coarse search that started early would use
       (0, 0) or the kept predictor depending on the stall, and a fine search that started
       early would overwrite bests not yet taken.
     - high
     - A coarse search starts only after every pass before ``k - 1`` has sent its result.
       A slot starts only when every engine shows ``slot_idle``.
     - bench ``stalls`` against the model
     - open
   * - 15
     - A CTU in column 0 asks for slice columns from ``X = -32`` and for windows left of the
       picture. Without a rule the block would need the picture size or skip candidates.
     - medium
     - Coordinates are signed and the cache clamps them. Every candidate is legal. A CTU
       past the picture edge is padded by the source.
     - bench ``rows`` (passes at the picture edges), model test of clamped decimation
     - open
   * - 16
     - With the counter left where the last burst stopped, the first chains to shift
       would vary from burst to burst, and ``scan_phase`` could be read one edge off.
     - high
     - The counter is cleared asynchronously while ``scan_en`` or ``test_mode`` is low, so
       every burst starts with phase 0. ``scan_phase`` names the phase of the next rising
       edge of ``clk_core``.
     - scan shift simulation (first pulse of every burst, ``scan_phase`` against the phase
       clocks)
     - open
   * - 17
     - Slice requests of the next pass written into the refill FIFO just before the
       selection would sit ahead of the first window request and push it past 16 cycles,
       and eight slice requests a pass would make this worse.
     - high
     - Slice requests are held back from ``coarse_last`` until the first window request
       is in the FIFO. One slice request serves an engine pair.
     - survivor latency assertion in the RTL in every bench run, bench ``late_packet``
       and ``latency``
     - open
