Design review
=============

Before design work the architecture was reviewed against the requirements by working
concrete cases through it and recomputing its budgets. Rows 1 to 10 are the faults that the
review showed, and row 11 its note on clock-group balance. Rows 12 to 17 are cases settled
on a second reading of the specification. Each row gives the failing case, the fix now in
the specification (or the reason for none), and the test or run that will cover it.

A row stays open until every run in its covering column has passed. Bench runs are those
of the top-level testbench, which pass (12 runs) on the RTL and on the RTL as Yosys reads
it. Model tests are those of the reference model in tests/model, which pass (32 tests).
Rows 18 to 54 were found while the design was built.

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
     - bench ``workload``: 3,701 cycles a pass (``FIGURE ctu_cycles``)
     - closed
   * - 2
     - The spine and the gap between E0 and E7 left 11 to 12 um for 600 to 1,100
       horizontal wires against about 400 M4 and M6 tracks, so global route would overflow
       about twofold.
     - high
     - The hub is the junction of the arms, and the spine and hub heights follow a wire
       count at their busiest cut at 65% of the M4 and M6 tracks. The count is about 1,050
       wires, so the spine is about 44 um.
     - the top's global route stage ended with no overflow on the widened spine (run 011)
     - closed
   * - 3
     - At ``C`` from 4 to 6 the fine search needed two sweeps, 3,724 cycles, and a pass took
       more than 4,950.
     - high
     - Below seven rows the fine range narrows to ``F`` = min(7, ``C``) rows in one sweep.
     - bench ``workload`` at ``C`` = 4, model test of the narrowed ranges
     - closed
   * - 4
     - The slice columns of pass ``k + 1`` were requested after the windows of pass ``k``
       and arrived about 4,110 cycles after the coarse search, later than the next coarse
       search.
     - medium
     - Slice requests leave at ``coarse_past16`` once the next header is decoded. The
       survivor latency counts to the first window request.
     - bench ``workload``, ``latency`` (600 fabric cycles of cache latency) and
       ``late_packet``
     - closed
   * - 5
     - With lambda 1, pass 1, pass 2, lambda 2, pass 3, the fine search of pass 2 runs in
       slot 3 and used lambda 2.
     - medium
     - Every configuration value is captured with its pass and travels with it.
     - bench ``config`` against the model, model test of lambda capture
     - closed
   * - 6
     - A core reset while the cache owed about 1,470 words made the next refill take stale
       words and shifted every later one. A fabric reset lost slice columns that stay in
       use for five passes.
     - high
     - The fabric side counts owed words and discards them after a core reset. A fabric
       reset resets the cache too. Either reset refills the slice whole, and passes that
       lost words carry the error flag.
     - bench ``core_reset`` (840 words owed at the reset) and ``fabric_reset``, each in
       mid-traffic with an access in the first cycle after the reset
     - closed
   * - 7
     - Johnson-counter shift clocks of 50% duty had two phases high at once, so switching
       the muxes gave half the scan flops an extra edge. Capture pulses moved the counter,
       and the counter sat on a chain.
     - high
     - Shift clocks are pulses of four phase clock gates and rest low. The counter is
       cleared while ``scan_en`` is low and kept off the chains. Mode pins change with the
       clocks parked low. Crossings into a later phase pass a lockup latch.
     - engine scan shift simulation (shift, capture, shift) passes; shift hold at FF in
       sign-off timing and in flat timing not run yet
     - open
   * - 8
     - The engine clock gates reset to closed, so no engine flop saw an edge during reset
       and all stayed unknown.
     - high
     - The gate's enable is forced on while the core reset is asserted.
     - four-state reset simulation on both netlists (every engine takes ten clock edges
       in reset), bench ``idle_reset``
     - closed
   * - 9
     - Separate VDD and VSS grids offset by 25 um put bumps 35.4 um apart, off the 50 um
       pitch, and doubled the bumps that the IR split assumed.
     - medium
     - One 50 um array with VDD and VSS alternating. The split is 0.4% engine and 2.0% top
       at the measured peak.
     - shift IR drop script on the placed levels (0.30% engine, 2.16% top, estimates,
       run 007); sign-off ``ir`` of the engine misses its 0.4% share at 0.63% (run 012)
     - open
   * - 10
     - Six 84 um macros need 504 um of column height, but two side columns of a 175 um
       engine give 350, so some macros faced the back of another with no pin channel.
     - medium
     - The six 256x128 macros stand as three facing pairs along the die edge, each pair
       sharing a pin channel.
     - engine placement and the target check (three facing pairs, 16 um pin channels), and
       the engine routed with no marker (run 010)
     - closed
   * - 11
     - The hub's FIFOs hold about 4,600 flops, so clock groups drawn by location alone
       would put far more than a quarter of the top on one phase.
     - low
     - The four top groups are balanced by flop count, at most 2,400 scan flops each.
     - scan chain check on the placed top: phases 25.0, 25.1, 25.2 and 24.8% of 74,077 scan
       flops, longest chain 585 (``make scan-check``, run 011's placement)
     - closed
   * - 12
     - A core reset arrives while a request waits on ``refill_`` with ``refill_ready``
       low. Dropping it breaks valid/ready, and sending it uncounted makes its words
       answer a later request.
     - high
     - The request stays until accepted and its words are counted as owed. Requests still
       in the FIFO are never sent. No new request leaves until nothing is owed.
     - bench ``core_reset`` with ``refill_ready`` low at the reset
     - closed
   * - 13
     - A core reset lands inside a pass packet on ``ctu_`` and a result packet on
       ``res_``. Pixel words could be taken as headers, or a result packet resumed midway.
     - medium
     - Every pass in flight is dropped without a result. The next word on ``res_`` is a
       header, and the first ``ctu_`` word accepted is decoded as a header.
     - bench ``core_reset`` and ``idle_reset``
     - closed
   * - 14
     - With ``res_ready`` low for long, a coarse search that started early would use
       (0, 0) or the kept predictor depending on the stall, and a fine search that started
       early would overwrite bests not yet taken.
     - high
     - A slot starts only after the bests of the slot before it are merged and the history
       updated, and only when every engine shows ``slot_idle``.
     - bench ``stalls`` (a 1,500-cycle ``res_ready`` stall) against the model
     - closed
   * - 15
     - A CTU in column 0 asks for slice columns from ``X = -32`` and for windows left of the
       picture. Without a rule the block would need the picture size or skip candidates.
     - medium
     - Coordinates are signed and the cache clamps them. Every candidate is legal. A CTU
       past the picture edge is padded by the source.
     - bench ``rows`` (passes at the picture edges), model test of clamped decimation
     - closed
   * - 16
     - With the counter left where the last burst stopped, the first chains to shift
       would vary from burst to burst, and ``scan_phase`` could be read one edge off.
     - high
     - The counter is cleared asynchronously while ``scan_en`` or ``test_mode`` is low, so
       every burst starts with phase 0. ``scan_phase`` names the phase of the next rising
       edge of ``clk_core``.
     - bench ``scan_phase`` (two bursts, each from phase 0), scan shift simulation
     - closed
   * - 17
     - Slice requests of the next pass written into the refill FIFO just before the
       selection would sit ahead of the first window request and push it past 16 cycles,
       and eight slice requests a pass would make this worse.
     - high
     - Slice requests are held back from ``coarse_last`` until the first window request
       is in the FIFO. One slice request serves an engine pair.
     - survivor latency measurement (at most 11.8 cycles, also with headers held back),
       the RTL's latency assertion in every bench run, bench ``late_packet``
     - closed
   * - 18
     - The plan counted 27,000 cells an engine, but the first synthesis gave 61,067 at
       eight candidate rows, because the engine holds about 8,000 to 11,000 flops.
     - medium
     - ``CAND_ROWS`` is 4, the accepted value nearest the plan (43,804 cells at the first
       synthesis). The count stays over the plan and is listed as open.
     - run 001 (cells at every value of ``C``)
     - open
   * - 19
     - The top's first synthesis held 9,415 scan flops, about 2,450 a clock group, but four
       chains of 600 a group hold only 2,400.
     - medium
     - The top has 20 chains, five a group, so 180 scan ports in all.
     - scan chain check (chain lengths)
     - closed
   * - 20
     - Releasing a CTU strip during the last fine offset lets the next CTU's words collide
       with reads of the other strips, because a CTU buffer has one port.
     - medium
     - The engine releases a buffer's four strips after the fine search's last read.
     - bench ``workload`` (3,701 cycles a pass with the later release)
     - closed
   * - 21
     - A slot started one cycle after the last slice word reached an engine, while that
       word still sat in the engine's input register, so the coarse search started one
       column late. The last CTU row could reach the decimated CTU after the search began.
     - high
     - A word given in any cycle before ``slot_valid`` counts for the slot: the ring's base
       includes the word of the current cycle, and the decimator takes words from the
       ports.
     - bench ``workload`` and ``rows`` against the model
     - closed
   * - 22
     - A variable part-select (``staging[64*load_part +: 64]``) is read by Yosys as a
       shift by a negative amount, which Verilator then reads as zero, so the netlist and
       the RTL disagree.
     - high
     - The select is a loop over the three parts with constant selects.
     - the mutant check's run with no mutant on (the RTL as Yosys reads it), in CI
     - closed
   * - 23
     - The spine's busiest cut carries about 1,080 wires, not the plan's 600, so a 30 um
       spine would overflow.
     - high
     - The floorplan script counts the wires from the engine's pins and sizes the spine at
       half of the M4 and M6 tracks, 61.56 um, after a spine at 65% (47.25 um) overflowed
       in a trial global route.
     - the top's global route stage ended with no overflow (run 011)
     - closed
   * - 24
     - A fabric reset that cleared the predictor history made the predictors of later
       passes depend on when the reset landed.
     - medium
     - A fabric reset keeps the history, and a pass with the error flag is never kept.
     - read in the RTL only: the bench's fabric case runs at lambda 0 and cannot see it
     - open
   * - 25
     - In capture the engine clock gate's test enable (``scan_en``) is low, so an idle
       engine gets a capture pulse only if its functional enable, which the scan load sets,
       is on.
     - low
     - None in the design. The test program must load each engine's enable register, a
       flop of a top chain, with the pattern.
     - scan shift simulation at the top with engine netlists: not run yet
     - open
   * - 26
     - A whole-slice refill at one word every four cycles takes 1,280 cycles, not the plan's
       600, since the words of one engine pair come in a row.
     - low
     - None. It comes once a row, about 21 cycles a pass on a 4K row, within the 236 cycles
       of headroom.
     - bench ``rows`` (changes of row and reference)
     - closed
   * - 27
     - pdngen ends the top's M5 straps about 0.5 um short of a macro's halo, so with the
       grid's halo equal to the rows' halo the first row above the engines kept its VSS rail
       without a via for 70 um, and the shift IR drop of the top read 14.9%.
     - high
     - The grid's halo around the engines is half the rows' halo, 1.08 um.
     - shift IR drop script on the placed top: 2.16% against 2.5% (run 007, an estimate)
     - closed
   * - 28
     - The best-per-shape and slice memories stand directly on a 256x128 SRAM, and the
       router left two M4 spacing markers between their lowest pins and the SRAM below.
     - medium
     - The stacked memories stand two halos (4.32 um) apart in the engine's macro placement.
     - engine detailed route with no marker, the memories two halos apart (run 010)
     - closed
   * - 29
     - Each engine's clock gate stands at its engine, clocked ahead of the top's registers by
       the engine's own tree, and its enable came from the hub a millimetre away, so the
       gating check missed by 404 ps after the top's clock tree.
     - high
     - The enable is registered beside each gate on the engine's group clock, and the gate
       follows the scheduler's enable one cycle late.
     - bench (12 runs pass at both levels); the gating checks of all eight gates at the top's
       global route: +78.1 ps setup and +140.6 ps hold at worst (run 014, the flow's timing);
       sign-off's slack on the routed top: +32.3 ps setup at SS and +128.4 ps hold at FF at
       worst, in func and capture (run 015)
     - closed
   * - 30
     - Every engine's enable register has the same input, so synthesis merged the registers of
       engines on one group clock, and E6's gate took its enable from E5's register across the
       spine (-484 ps). Kept apart, the register's inverter stayed where global placement left
       it, 200 um away (-685 ps).
     - high
     - ``(* keep *)`` on the register's process, and the placement script moves the logic
       between the register and its gate beside the gate.
     - the top's clock tree and global route (run 014)
     - closed
   * - 31
     - Ports are timed from the mean clock arrival, and the top's tree, built without insertion
       delay, leaves the registers at the ports far from it: ``res_data`` 191 ps early, and the
       CTU data registers behind their clock gate 75 to 100 ps late. The setup of
       ``res_ready`` misses by 168 ps after the tree, and sign-off's clock check asks for 5% of
       the period.
     - high
     - After the tree, each clock gate whose port registers come late is fed from an earlier
       node of the tree, and the early port registers get a buffer on their leaf (dd9cced).
     - every port register within 30 ps of the mean at the tree, flow estimate (run 015);
       sign-off's ``clocks`` on run 016's routed top: every port skew item passes (run 015,
       before the fix: 137 of 196 ``clk_core`` port registers over); the ``res_ready`` setup
       on a top whose ``slack`` passes
     - open
   * - 32
     - Gated branches of the top's tree come 25 to 120 ps after the free ones, more once
       routed: ``u_selector``'s gated cost registers launched 278 ps after the ungated
       registers that they feed, and missed setup by 265 ps at global route.
     - high
     - Every top clock gate whose registers come late on average is fed from an earlier node
       (47a9439).
     - setup after the tree's repair -27.1 ps, against -167.7 ps, but -320.0 ps at global
       routing, against -278.9 ps (run 015, flow timing); sign-off's ``slack`` on a routed top
       built with it
     - open
   * - 33
     - The result pins stand at the top of the west edge and the hub reaches them only around
       E7, about 500 um of wire, which the ``res_ready`` path could not afford within its
       470 ps budget.
     - medium
     - The result port's registers and the logic between them and the pins are placed in the
       strip above E7, where the bus turns west (47a9439); since row 39, the whole formatter
       stands there.
     - ``res_ready`` paths at placement from -17.6 to -0.8 ps (run 015); sign-off's ``slack``
       on a routed top built with it
     - open
   * - 34
     - Sign-off's ``rtl`` check finds 253 registers of the routed top whose next states differ
       from the RTL, from ``u_selector.beats``, an unpacked array whose registers the netlist
       names ``beats[0][k]`` and ``beats[1][k]``, and 16 engine inputs after them. Registering
       only the compared pairs changed nothing there (synthesis had already dropped the
       constant ones) and was reverted.
     - high
     - Synthesis infers a memory for each unpacked array, merges its words into wide ports and
       drops its constant lanes, so the flops' names point at other bits of the RTL. ``beats``,
       ``rank`` and ``rank_next`` are packed arrays now (d59a9dd), and no memory is inferred.
     - sign-off's ``rtl`` check: passes on the floorplanned netlist of d59a9dd (7 of 7 items);
       on a routed top built with it
     - open
   * - 35
     - Synthesis maps every constant to one tie cell, and at the top one cell fed the buffers of
       96 output pins along two edges (8 ns of slew); the test-mode nets, held by case analysis
       in the flow, were never repaired (148 fF).
     - medium
     - A tie cell for each load, and a repair with the test controls free (47a9439).
     - sign-off's ``electrical`` on a routed top built with it
     - open
   * - 36
     - The bench's ``scan_phase`` run shifts with both clocks while its port checkers read the
       ports; in a netlist with chains the shift moves the port registers, and the cache
       model saw ``ref_ready`` high with nothing owed.
     - medium
     - Both resets are asserted before the clocks run again (1e1230d), and the bench's models
       and checkers read the ports only while ``test_mode`` is low, and the valid outputs
       only once the next reset has reached the logic (11405f1).
     - ``scan_phase`` on run 015's final netlist passes from seeds 1 to 3 and all ones
       (Verilator, outside sign-off); sign-off's ``gatesim`` on the final netlist
     - open
   * - 37
     - The tree builder clones a clock gate whose sinks lie far apart. The clones of the phase
       gates carried ``clk_core`` rather than their shift clock, so in shift the engines' scan
       inputs were timed against a 2.5 ns clock and the engines' outputs into the top against
       another phase (run 015: shift setup -845.6 ps, hold -477.3 ps).
     - high
     - Each shift clock is also defined on the clones' outputs, and the Gray pointers into the
       synchronizers keep a crossing's bound in shift (2dd786c).
     - flow timing of run 015's routed top with the shift constraints: setup +102.7 ps, hold
       -46.9 ps (``scan_out[172]``); sign-off's ``slack`` in shift on run 016's routed top:
       setup passes, hold -274.5 ps (row 40)
     - open
   * - 38
     - The timing repair after global routing stopped at its first move with an edge usage of
       65535 (GRT-0229, GRT-0228), with or without the tree's rules and after a full new
       route, so routed tops carried the setup misses that only the routed wires show (run
       015: -324.0 ps). Every stop lay at the foot of E7 or beside it, on the west edge.
     - high
     - The top repairs after global routing without the incremental router: nets that the
       repair leaves alone keep their routed estimates, changed ones are estimated from
       placement, and the top is routed again from scratch after it (6ed76ae).
     - the global route stage of run 016's top ran to its end, but the new route after the
       repair read -227.5 ps against the -33.7 ps that the repair estimated; sign-off's
       ``slack`` on a routed top built with it
     - open
   * - 39
     - With only the result port's registers in the strip above E7 (row 33), the formatter's
       control stayed in the hub, and its loop from the skid entry through ``output_free`` and
       ``push`` back to the skid and output registers crossed the wire around E7 twice in one
       cycle: -870.9 ps at ``res_data[55]_reg`` at global routing (run 016, build of d59a9dd).
     - high
     - The placement script moves the whole formatter to the strip: its registers and clock
       gates and the logic between them, found by cone since synthesis names that logic apart
       (24be622). Every path on the long wire then goes one way.
     - placed WNS at SS from -181.4 ps (only the cells that keep the formatter's name moved)
       to -25.9 ps, on a one-way path into the predictor history (run 016); at run 016's
       global route no result path is the worst for setup, but ``res_data[4]_reg`` is the
       worst for hold at FF (-44.1 ps); sign-off's ``slack`` passing
     - open
   * - 40
     - The flow timed only the functional constraints, with ``scan_en`` free for hold, so
       nothing repaired the hold checks that exist only in shift: the phase clocks from the
       phase gates and the tree's clones of them, and the chains that cross clock groups and
       enter the engines through lockup latches (run 015's routed top: -46.9 ps at
       ``scan_out[172]``).
     - high
     - After the tree the top repairs hold once more, in a session of its own with the shift
       constraints (5021951).
     - at run 016's tree: shift hold -108.4 ps to +10.0 ps with 764 buffers; but sign-off's
       ``slack`` on run 016's routed top: shift hold -274.5 ps at SS
       (``u_engine7/coarse_cost1[5]`` to ``u_selector.cost[275]_reg``), since nothing after
       the tree times shift mode
     - open
   * - 41
     - The GDS stream placed the flipped engine E7 (``FS``) with its mirror but without the
       offset of the flip: E7 stood at y 91.3 to 278.1 um, over E0, where the database has it
       at 277.0 to 462.8 um. The engine's abstract has no ``ORIGIN``, and the ``klayout``
       0.30.8 binary that streams the GDS then gives a flipped instance no offset. Every top
       GDS since E7 was flipped was of a wrong layout, run 015's hand-off GDS and its drc and
       lvs runs among them.
     - high
     - The stream reads every LEF whose macros lack an ``ORIGIN`` from a copy with ``ORIGIN
       0 0`` added (aa6c8a3).
     - run 016's GDS streamed again: E7 read back at (2.160, 462.780) um mirrored; sign-off's
       ``lvs`` finds every cell at its place (run 017)
     - closed
   * - 42
     - The shift hold session after the tree saw almost none of shift mode's hold checks.
       OpenSTA passes no rising edge through a clock gate whose SE is held at 1, so with
       ``scan_en`` at 1 the engines and the registers behind the top's gates had no clock; the
       shift clocks are generated clocks, whose latency mixes corners when SS and FF are
       loaded together; and clock wires were estimated on the platform's resistance, not M5's.
       Run 016's session read +10.0 ps after its repair, sign-off -274.5 ps on the routed top.
     - high
     - The session holds the clock-group select in place of ``scan_en``, estimates clock
       wires on M5, repairs each corner in a session of its own and keeps setup slack for the
       functional period (e473195).
     - on run 016's routed top the session's timing reads -164.0 ps at
       ``u_merge0.taken_x[3]_reg``, as sign-off does (run 017); run 017's build: shift hold
       after the tree +9.9 ps at SS and +10.0 ps at FF (2,741 buffers), on its routed top
       -168.4 ps at SS as the session times it (-483.7 ps on run 016's), and the session's
       buffers cost func setup on the reference read path at the tree (-48.6 to -275.9 ps,
       estimated); sign-off's ``slack`` in shift on a routed top
     - open
   * - 43
     - With the global placer's density at 0.35, the hub's and the survivor selector's cells
       stood at 34 to 42% of 25 um bins after global placement, and the repairs and hold
       buffers took those bins to 45 to 55%; they held most of the 19,692 markers that one
       detailed routing pass left on run 016's top (M2 end-of-line and shorts first).
     - high
     - The top places at a density of 0.20, with a free site beside every cell in detailed
       placement (e473195).
     - densest 25 um bin after detailed placement 35.8% (44.9% in run 016), but the first
       detailed routing pass left 18,642 markers (19,692), so the density is not what leaves
       them (run 017); the top needs the router's later passes; sign-off's ``routing``,
       ``drc`` and ``lvs``
     - open
   * - 44
     - The tree's and the repairs' clones of a gate keep the original's tie cell: one
       ``TIELO`` cell fed the SE pins of three clones of the phase-3 gate across the spine,
       and six phase-gate SE pins read 1.0 to 1.94 ns of slew in shift at sign-off (run 016).
     - medium
     - After the tree, every load that shares a tie cell gets one of its own beside it
       (e473195).
     - 6 tie cells added on run 016's tree and on run 017's; sign-off's ``electrical`` on a
       routed top built with it
     - open
   * - 45
     - The engine's outline left it at 44.3% utilization against the specification's 52%
       (run 010): the floorplan counted whole keep-out rings where the macros stand at the
       core's edges and abut, and tied the height to the top's bound.
     - medium
     - Keep-outs counted inside the core, the bound taken as a ceiling, the growth factor
       from the first pass's final database (27ab5f0): 146.88 x 174.96 um, 52.0% estimated.
     - run 018 (floorplan); ``make layout-check`` on run 019's final database: 52.7%
     - closed
   * - 46
     - The engine's functional drop was 0.63% against its 0.4% share (run 012); the drop lay
       on the rails over the SAD array, between M5 straps 5.4 um apart.
     - medium
     - M5 straps at 2.7 um (27ab5f0): 1.63% to 0.87% in the flow's own map of the placed
       engine.
     - run 018 (flow estimate); sign-off's ``ir`` on run 019's final database: 0.320%
     - closed
   * - 47
     - A macro clock pin (25 fF) hung on a leaf net raised that leaf's slew to 61.7 ps at TT
       (run 012).
     - low
     - Each macro clock pin gets a clock buffer of its own from the leaves' input net
       (27ab5f0).
     - run 018 builds it; sign-off's ``clocks`` on run 019's final database: 27.5 ps
     - closed
   * - 48
     - The global router gives no track over a hardened engine on any layer, M7 included,
       although the engine's abstract blocks only M1 to M6, so the top's M7 over the engines
       is unused and vertical top wires crowd the channels and the hub.
     - high
     - Found in run 018: the router blocks the whole area of a BLOCK master; typed CORE in the
       session, M7 is free and M2 to M6 stay blocked. Used in the flow since 63434f2 (run
       019: 46 nets cross E7 on M7).
     - run 018 (capacity figures); a top global route with it
     - closed
   * - 49
     - The top's global route kept about 60 overflows on E7's pin edge through every
       iteration: the router puts a macro pin in the 0.57 um gcell that holds its centre, and
       E7's pin centres lay 0.006 um inside a gcell row wholly within E7.
     - high
     - E7 lowered by 0.216 um, so that its pin centres lie in a row of which 0.264 um is
       hub and 0.306 um E7 (run 019).
     - run 019: 64 to 11 overflows after 5 iterations on the tree database; the top's global
       route stage, without overflow after 9 extra iterations
     - closed
   * - 50
     - The engine's routed repair fixed 135 nets over the slew limit, and the reroutes around
       its buffers detoured: setup -11.4 ps and slew misses in run 018, -182.3 ps with margins
       on that repair.
     - medium
     - The repair after global routing keeps 20% slew and 30 ps setup margin, so the routed
       repair has almost nothing left (63434f2).
     - run 019: engine SIGNOFF PASS, setup +4.97 ps
     - closed
   * - 51
     - The detailed router cannot be continued from a saved routed database: started again on
       one, it stopped on pins without an access point (DRT-1231).
     - medium
     - The top's detailed route runs to the end in one session, with its markers reported
       every 8 iterations (63434f2).
     - run 019: the top routed to 0 violations in 40 minutes; sign-off's ``routing`` passes
     - closed
   * - 52
     - At the peak of the workload the top's own functional drop is 2.59% on VSS against its
       2.5% share at 1.25 times the power (placed top, an estimate); both levels added read
       2.90% and 2.82% against 3%, and the signed-off engine 0.47% and 0.50% against 0.5%.
     - medium
     - None yet; the figure rests on the placed top and charges every engine at its own peak.
     - ``make ir-func`` on run 019's routed top: 2.43% and 2.32%
     - closed
   * - 53
     - Sign-off's ``rtl`` check found 1,030 to 1,054 registers of the routed top differing
       from the RTL (runs 016, 017 and 019); the stage netlists differ from the tree stage's
       setup repair on, and its pin swaps alone bring the difference.
     - high
     - The top's setup repairs skip pin swapping (2bf8322).
     - run 019: ``rtl`` passes on the routed top built that way
     - closed
   * - 54
     - The top is laid out against the engine's placed abstract, whose obstructions end at the
       core's east edge, but the engine's router puts wires in the 1.08 um margin beyond it:
       3 shorts at sign-off's ``lvs`` and the ``macros`` miss on run 019's top.
     - high
     - Routing blockages on M1 to M6 over the engine core's east and west margins (bc64a40);
       the north and south margins hold the pins. The engine's placed and final abstracts now
       have the same obstructions, the die's width on M1 to M6.
     - run 020: the two abstracts agree line for line; sign-off's ``lvs`` (no short; run 019:
       3) and ``macros`` pass on the top built against them
     - closed
   * - 55
     - The top's clock tree is built without insertion delay, so each group mux, and each
       clone of one that the tree builder makes, has a tree of its own balanced against no
       other; the same nine delay buffers stood at every root. On run 019's routed top the
       roots' register means ranged from 944 to 1,279 ps at SS, and func setup missed by
       193.1 ps from a group 2 register launched at 1,416 ps to a group 1 register.
     - high
     - Each root waits with delay buffers until its registers' mean, or its port registers'
       where it has any, reaches a target fixed from the latest root and engine (94c09f8).
     - run 020: core root means 942 to 1,047 ps at the tree stage; setup at sign-off -115.3 ps
       at SS inside the survivor selector (run 019: -193.1 ps between groups)
     - closed
   * - 56
     - The tree stage fed late clock gates from an earlier node of the tree however far it
       stood: refill slice 2's eight gates hung on a node 210 um away, their clock pins read
       0.55 ns of slew at TT, and the node's 76 fF load delayed the whole subtree below it.
     - high
     - A gate moves only to a node whose driver stands within 80 um, and long clock wires are
       buffered after the balancing (94c09f8).
     - run 020: no clock pin of a gate among the top's slew misses at sign-off (run 019: the eight
       gates at 0.55 ns); worst slew 0.44 ns at a data pin
     - closed
   * - 57
     - Tie cells stayed where the original stood when the tree builder or a repair cloned
       their load: a phase-gate clone's SE pin was tied from 660 um away (1.57 ns of slew), a
       reset synchronizer's SETN from 400 um (0.87 ns).
     - medium
     - The shift-mode session after the tree moves each tie beside the load that keeps it,
       and gives every other load a tie of its own (94c09f8).
     - run 020: no SE or SETN pin among the slew misses at sign-off in any mode (run 019: 1.57 ns and
       0.87 ns)
     - closed
   * - 58
     - In shift, every group mux, engine clock mux and fabric group mux takes its phase's
       shift clock, so functional paths between the core groups, the fabric groups and the
       engines become paths on one clock, and sign-off times hold at their scan flops' D pins.
       The core groups' trees, delayed to the engines in func, stand after the others there:
       up to 236.3 ps of hold miss at SS on run 020's routed top. Repairing them in the flow
       put up to twelve hold buffers on functional paths and func setup at -448.5 ps.
     - high
     - The shift session delays each group and engine clock mux's shift input until its
       registers meet the latest tree of its phase, and times the D pins again; func clocks are
       untouched. On run 020's tree database at SS: 107 delay buffers, shift hold -214.6 ps to
       -22.9 ps before the repair and +10.7 ps after 22 hold buffers.
     - sign-off's shift hold on run 021's routed top: -3.0 ps at SS (1 endpoint) and -24.8 ps
       at FF (45 endpoints), against -236.3 and -175.8 ps on run 020's; the routed repair
       repairs func hold only, and the routed wires took back part of the tree stage's +10.0 ps.
       On run 022's, with the second routed repair (row 64): none at SS or TT, -9.4 ps at FF on
       1 endpoint (``scan_in[176]``, a port path)
     - open
   * - 59
     - The group root that clocks the hub's port registers is balanced at their mean, but
       the decoder's held-data registers, three buffers below their clock gate, and the
       formatter's spread over about 110 ps below it, wider than the 94 ps window: port skew
       51.4 ps at SS against 47.15 ps on run 020's routed top, and port hold misses at
       ``ctu_data`` and ``res_ready``.
     - medium
     - The formatter's root held its port registers alone and stood 52.9 ps late once the
       clock gates, fed earlier, had pulled the mean forward. A group root whose port registers
       average more than 25 ps after the clock's mean now gives up delay buffers (47101a3).
     - sign-off's ``clocks`` on run 021's routed top: every port skew item passes (run 021's
       tree: ``clk_core``'s port registers within -12.9 to +11.3 ps of the mean); the
       ``ctu_data`` and ``res_ready`` hold misses are gone (func hold -16.7 ps at FF, at a
       scan input)
     - closed
   * - 60
     - Flat timing across both levels reads setup -232.4 ps at SS from ``broadcast_edge[157]_reg``
       into an engine 7 input register, through a 684 ps stage from a BUFx24 of the top to the
       engine's first buffer behind its pin; the top's own timing with the engine's view reads
       its worst path at -115.3 ps.
     - high
     - None yet: the broadcast to the engines needs its own buffering at the engines' pins.
     - ``make flat-timing``: on run 021's routed levels, setup -180.8 ps at SS, again from
       ``broadcast_edge`` into engine 7's CTU buffer
     - open
   * - 61
     - The survivor selector's held costs and its survivor registers stand below clock gates
       whose branches of the top's tree reach them 106 ps and 250 ps after the free-running
       registers that they feed: func setup -115.3 ps at SS from ``u_selector.cost[195]_reg``
       into ``u_selector.beats[174]_reg`` (61 endpoints) and -110.1 ps from the survivor
       registers into ``u_builder.chosen_y`` on run 020's routed top, with the clock gate
       balancing of row 32 in place.
     - high
     - The survivor registers take an enable on the free-running clock instead of a gate. A
       copy of the costs onto the free-running clock ahead of the compare (a fourth selection
       cycle, survivor latency 13.9 of 16 cycles) was tried, but the tree builder stopped on a
       segmentation fault while cloning clock gates on that netlist (twice, in
       ``cloneClockGaters``), so the costs stay gated and the routed repair takes that path.
     - sign-off's ``slack`` on run 021's routed top: the compare paths no longer lead; setup
       -87.2 ps at SS, still from a survivor register into ``u_builder.chosen_y``, now through
       seven hold buffers that serve the spine's pipeline register on the same net;
       ``make latency``: 12.9 of 16 cycles
     - open
   * - 62
     - The tree builder's leaf clusters reach far along the spine in places: on run 020's tree a
       leaf buffer drove ``engine_middle[16]_reg`` 113 um away, and that pin read 133.6 ps of
       slew at TT at sign-off against 60 ps, with 23 more pins over on such nets.
     - medium
     - After the balancing, the registers more than 40 um from their leaf buffer hang on a
       buffer of their own at their centre, grouped within 25 um (47101a3). The pass now looks
       at every net that clocks a register and runs again after ``repair_clock_nets``, whose
       trunk buffers left the phase counter's registers 144.5 and 69.1 um from their driver on
       run 021's tree (on that database: 2 registers on 2 buffers, a second pass finds none).
       The tree stage at 96911cf, rebuilt from synthesis in a scratch folder, ran through: 42
       registers on 30 buffers in the first pass, none in the second; not routed or signed
       off.
     - sign-off's ``clocks`` on run 021's routed top: 40 registers on 28 buffers; 15 pins over
       60 ps at TT, against 24, worst ``scan_phase[0]_reg/CLK`` at 130.1 ps, on a net that is not
       one of the tree builder's leaves. On run 022's routed top (96911cf's pass, 42 registers on
       30 buffers): every clock item passes
     - closed
   * - 63
     - The top had no routed repair (route_eco off since run 019, whose repair changed 5,308
       cells and whose incremental global route did not end in 70 minutes), so its slew misses
       (173 pins over 320 ps at SS) and the port hold misses of run 020 stood at sign-off.
     - high
     - The routed repair is on for the top. On run 020's routed database it changed 1,263
       cells (475 resized, 7 cloned, 32 slew and 492 hold buffers) and took its own timing,
       before the reroute, from -115.3 ps to -30.9 ps setup and -34.7 ps to -0.2 ps func hold.
     - sign-off on run 021's routed top: ``electrical`` 107 pins over 320 ps at SS (run 020:
       173) and no capacitance miss; func hold -16.7 ps at FF on 2 endpoints (run 020: -64.2 ps
       at SS, 415 endpoints); setup -87.2 ps, 154 endpoints (run 020: -115.3 ps, 240). Run 022's
       figures, with the second routed repair, are in row 64
     - open
   * - 64
     - The routed repair repairs on the wires from before its own changes and reroutes every net
       near a changed cell (19,556 nets on run 021's top), so its figures do not hold after the
       reroute: func hold -16.7 ps at FF, shift hold -24.8 ps at FF on 45 endpoints and
       -35.8 ps at the ``scan_phase[1]`` output (shift is not repaired there at all), and 107
       pins over the slew limit, nearly all inverters after the scan flops' QN driving a
       broadcast wire into the engines, which its own sizing left.
     - high
     - A second routed repair (``flow/wendover_ime/eco_late.tcl``) extracts the first one's
       database and repairs on those wires, one mode a session: slew by the next drive strength
       or a halfway buffer, func setup and hold, shift hold at FF and at SS with delay buffers in
       front of an output port; then one legalization and a reroute of what it changed. Its
       first routing session left 34 of the nets that the repair sessions had made without a
       route (sign-off's ``lvs`` and ``parasitics`` failed); those nets are now made again in
       the router's session, and the step fails on any net without a wire (15642da).
     - sign-off on run 022's routed top: slew 6 pins at SS (run 021: 107), 1 at TT and FF; setup
       -91.8 ps on 20 endpoints, TNS -0.51 ns (run 021: -87.2 ps, 154, -2.90 ns); func hold
       -8.6 ps at FF on 29 endpoints from ``res_ready``; shift hold -9.4 ps at FF on 1; ``lvs``,
       ``parasitics`` and ``routing`` pass
     - open
   * - 65
     - A core reset whose pin falls between two edges with a header on ``ctu_``: at the next
       edge ``ctu_ready`` was still high, so the header moved while the decoder was cleared,
       and the pixel words that followed were decoded as packets. ``res_valid``, ``ref_ready``
       and ``refill_valid`` moved words at the first edge of their resets in the same way.
     - high
     - Each of the four ports is gated by the reset of its own logic, which is asserted with
       the pin (c94e818).
     - bench ``reset_ports`` (case ``reset_c``) and the reset-pin transfer check of every bench
       run; before the fix a ``refill_`` request, a ``ref_`` word, the ``ctu_`` header and a
       ``res_`` word moved while the pin was low
     - closed
   * - 66
     - Each reset's copy in the other domain fell with the pin, through the synchronizer's
       asynchronous clear, into enables of registers that the reset does not clear
       (``refill_valid``, ``refill_data``, ``request_words``; the reference FIFO's read side),
       so those registers could see the assertion at different edges.
     - high
     - The other domain's copy registers the assertion, so its logic sees it at one edge of its
       own clock; the specification gives the edges (c94e818).
     - ``make reset-domains`` on the synthesized top: before the fix ``rst_core_n`` reached 136
       ``clk_fabric`` pins and ``rst_fabric_n`` 341 ``clk_core`` pins; after it, none
     - closed
   * - 67
     - A pass at ``cx`` 0 after one at ``cx`` 255 asked for a step slice, since ``cx - 1`` was
       compared in eight bits.
     - high
     - The comparison is made in nine bits (c94e818); no other position arithmetic of eight
       bits was found in the top.
     - bench ``row_wrap``
     - closed
   * - 68
     - The survivor-latency assertion sampled ``refill_valid`` on ``clk_core``, so at 2.74 ns
       and 1.25 ns it missed requests that had come and gone, and at 0.943 ns and 4.3 ns it
       failed where the 16 cycles cannot be met although every result was right.
     - medium
     - The assertion counts core cycles to the write into the refill FIFO (8 at most) and fabric
       cycles from there to the port (3 at most); the documents give the clock condition of
       the 16 cycles (c94e818).
     - bench ``clock_ratio`` at both ratios; latency bench, 12.9 core cycles; bounds of 7 and 2
       fail there
     - closed
   * - 69
     - The floorplan and scan target check could run on the engine only, so ``make signoff``
       could not pass and the top's pin sides, keep-outs and scan swap were held by no script.
     - medium
     - ``tests/check_targets.tcl`` covers the top's targets and runs in CI on both placed
       levels (3de93e2).
     - CI ``targets-top`` and ``targets-cases`` (a moved port and an unflipped E7 fail)
     - closed
   * - 70
     - The survivor selector's candidate registers sat below per-engine clock gates whose
       subtrees reached them about 240 ps after the compare's registers: run 022's setup miss
       (-91.8 ps, 20 endpoints).
     - high
     - The candidate registers take an enable on the free-running clock (e645043).
     - sign-off of run 023
     - open
   * - 71
     - Sign-off refers each port budget to a register clock pin of its own choosing, so input
       paths that the second routed repair left at +4.1 ps missed hold at sign-off (run 022).
     - medium
     - The second routed repair lowers the inputs' minimum delays by 15 ps in func and shift
       (05a2881).
     - sign-off of run 023
     - open
