Specification
=============

wendover-ime is the integer motion search unit of an HEVC encoder. A pass searches one
64x64 CTU against one reference picture, and the block completes a pass every 4,096 cycles
of its 1.06 GHz core clock. Eight identical engines (``ime_engine``, instances
``u_engine0`` to ``u_engine7``) do the searching. Each is hardened once and placed eight
times in the top (``wendover_ime``), which decodes the command stream, picks the survivors,
asks the reference cache for pixels, merges the results, and holds the clock-domain
crossings and the test clocking. The block is built in ASAP7 and drawn as an L around the
encoder's reference cache.

Everything that you can see at the top ports and at the engine boundary is given in the
Interface document, with the symbols ``C`` (``CAND_ROWS``), ``F`` and ``T`` used below. This
page describes how the block meets it and derives the sizes and margins. Figures marked
(estimate) rest on first estimates of cell area or flop count, or on the abstract SRAM
models, and are replaced by measured figures as runs land.

Search
------

Every pass goes through the same steps in every engine.

The **coarse search** works at a quarter of the resolution in each direction. The
decimated CTU (16x16 pixels) is built while the CTU words arrive and is held in registers
beside the SAD array. Engine ``e`` owns ``C`` vertically adjacent candidate rows of the
coarse window and scores all 65 horizontal offsets. The SAD array, 16 columns by ``C``
candidate rows, scores the ``C`` candidates of one offset in 16 cycles, one CTU row a
cycle. Its reference pixels come from a register block of 16 columns by ``C + 15`` rows,
which follows the reference document on H.264/AVC inter-prediction VLSI (Section 2.2, the
caching scheme). After each offset the block moves one column to the right by loading one
new column, which is three words of the column-major slice memory, so the slice is read in
3 of every 16 cycles. The engine reports its best two candidates.

The **selection** in the top waits for the last engine's result. It then compares all 16
candidates pairwise in one cycle (120 comparators), ranks them in the next and selects in
the third. The eight best become survivors, survivor ``s`` going to engine ``s``, and the
top sends one window request per survivor to the reference cache.

The **fine search** of a pass runs in the next slot, at full resolution around its
survivor. For each of the four 16-pixel strips and each of the seven horizontal offsets,
the engine streams the ``63 + F`` window rows through a sliding register of ``C`` rows,
reading one unaligned 16-pixel row a cycle from the two banks of its window, and one CTU
row a cycle from the CTU buffer. The array scores ``F`` candidate rows at once and produces
8x8 SADs, a shape adder sums them into the 105 shapes, and the best cost and vector of
each shape are kept in the best-per-shape memory.

After the fine search the engine streams its 105 bests to the top. One merge stage per
engine on the spine compares them shape by shape in engine order, and the result formatter
in the hub sends one result packet per pass.

Cost is SAD plus lambda times the exp-Golomb length of the vector difference against the
predictor. The predictor is the merged 64x64 vector of the pass two positions back in the
same reference, because the pass just before has not finished its fine search when a pass
starts its coarse search.

The vertical ranges follow ``C``. Horizontal ranges never change: ±128 pixels in the
coarse search and ±3 in the fine search.

.. list-table:: Vertical ranges
   :header-rows: 1

   * - ``C``
     - coarse range (pixels)
     - ``F``
     - fine offsets
     - window rows
   * - 8 (planned)
     - -128 to +124
     - 7
     - -3 to +3
     - 70
   * - 7
     - -112 to +108
     - 7
     - -3 to +3
     - 70
   * - 6
     - -96 to +92
     - 6
     - -3 to +2
     - 69
   * - 5
     - -80 to +76
     - 5
     - -2 to +2
     - 68
   * - 4
     - -64 to +60
     - 4
     - -2 to +1
     - 67

Below seven rows the fine search narrows its vertical range instead of sweeping twice,
because two sweeps would take 3,724 cycles and a pass would no longer fit in 4,096.

The block is built with ``C`` = 4. The first synthesis gave 61,067 cells an engine at eight
rows and 43,804 at four, so four rows came nearest the planned 27,000 (run 001). The coarse
search then covers -64 to +60 pixels vertically and the fine search -2 to +1.

The plan is corrected to what four candidate rows gave: 42,500 cells an engine and 32,000
in the top's own logic, with ceilings of twice that, 85,000 and 64,000. The first plan of
27,000 and 15,000 was set before the candidate count was chosen; four rows is the smallest
accepted size, and synthesis gave 42,470 an engine and 32,027 at the top (runs 012 and
016), so the first plan could not be met by any accepted configuration.

Slots
-----

A slot runs the coarse search of the newest pass ``k``, then the fine search of pass
``k - 1``, then streams the bests of that fine search. All eight engines run the same slot
in step. They are started together by ``slot_valid``, so every event of a slot reaches the
top in the same cycle from every engine.

.. list-table:: Slot at ``C`` = 4, the built size
   :header-rows: 1

   * - step
     - cycles
     - ends at about
   * - load the first 16 slice columns, one a 16-cycle period
     - 256
     - 256
   * - coarse search, 65 offsets x 16 cycles, and the selection pipeline
     - 1,054
     - 1,310
   * - fine search, 7 offsets x 4 strips x 67 rows
     - 1,876
     - 3,190
   * - stream of the 105 bests
     - 105
     - 3,300

The first 16 columns load on the same 16-cycle schedule as the offsets, which keeps the
reference block at one 2:1 multiplexer a flop. The searches and the bests take about 3,300
cycles. The sustained workload of the bench measures 3,701 cycles a pass in steady state
(``FIGURE ctu_cycles``), which leaves 395 cycles (9.6%) of the 4,096. The difference to the
slot is the loading of the next CTU, which waits for the fine search to release its
buffer.

The command decoder starts a slot when all of these hold:

- Every engine shows ``slot_idle``, so the previous slot has ended and the merge has taken
  every best of it.
- For the coarse search of pass ``k``: all 256 words of its CTU have been written, every
  slice word that it reads has been written, and pass ``k - 2`` and every pass before it
  have sent the last word of their result packets.
- For the fine search of pass ``k - 1``: every word of its eight windows has been written.

A pass that carries the error flag after a fabric reset waits for no reference word.

A slot normally carries both searches. The first pass after either reset or after a flush
gets a slot with the coarse search alone. A flush starts a slot with the fine search alone,
so that the last pass of a row gets its result without waiting for the next pass. Without a
flush, the fine search of the newest pass waits for the next pass packet.

The CTU buffers alternate between passes. The CTU of pass ``k + 1`` is written into the
buffer of pass ``k - 1`` once the fine search of pass ``k - 1`` releases it, after the coarse
search of pass ``k`` has ended. A CTU buffer has a single port, so the engine releases its
four strips in the four cycles after the last read of the fine search, and the source must
be ready to deliver the 256 words of a CTU during the stream of bests to avoid delaying the
next slot.

**Throughput.** At 0.943 ns a 4,096-cycle pass takes 3.863 us, so one unit completes about
258,900 passes a second. A 4K picture holds 60 x 34 = 2,040 CTUs, and 4K60 with two
references needs 2,040 x 60 x 2 = 244,800 passes a second. That is 4,332 cycles a pass,
which leaves 236 cycles (5.4%) for the longer slots at changes of row or reference.

Refills
-------

The reference port carries two kinds of refill, whose formats are given in the Interface
document (section Refill requests).

**Slice steps.** When the CTU moves one position along a row, 16 new decimated columns
replace the 16 oldest in each engine's slice ring. The four slice requests of pass
``k + 1``, one per engine pair, leave once its pass header has been decoded and the coarse
search of pass ``k`` has signalled ``coarse_past16``, at the latest about 260 cycles into
the slot. One request serves a pair because a slice word holds 32 decimated rows and a pair
needs ``2C + 15``, at most 31. The 64 words are written at one word every four cycles into
each pair (three slice memory writes and a free cycle for the coarse search), so they take
about 256 cycles. They must be written before the next slot starts, about 2,900 cycles
later.

**Windows.** The eight window requests of pass ``k`` follow its selection. Their 1,608
words (8 windows x 67 rows x 3 words) take 2,131 core cycles at one word per fabric cycle,
and all of them must be written before the slot that runs the fine search of pass ``k``
starts, because the top never writes a window pair that a pending fine search reads. The
first request leaves at about cycle 1,330 of the slot, so the windows are complete at about
cycle 3,460 plus the cache's latency. The pass period of 3,703 cycles includes the load of
the next CTU, and the windows must be written before the next slot starts, so the first 88
cycles of the cache's latency cost nothing and each further cycle lengthens the pass by one.
At 800 MHz 4,096 cycles a pass hold up to a latency of about 452 ns (run 023, Integration,
section Clocks). This, not the searches, is the binding margin of the slot.

**Whole slice.** A new row or reference, the first pass after a flush and the first pass
after either reset refill the whole slice, 80 columns in each of the four requests. These
replace every column that the running coarse search reads, so they leave only after that
coarse search has ended and, by the rule below, after its first window request. The 320
words take 1,280 core cycles at one word every four cycles, and the responses come in
request order, so the first pass of a new row starts about 1,280 cycles later than it
otherwise would (estimate). On a 4K row this comes once in 60 passes, about 21 cycles a
pass on average.

**Holding slice requests back.** From ``coarse_last`` of a coarse search until the first
window request of that pass is in the refill FIFO, no slice request is written into the
FIFO. A slice request written earlier has the 16 cycles of the last offset and the
selection to leave, and four requests take four fabric cycles (5 ns). So, while
``refill_ready`` is high, the FIFO is empty when the first window request is written, and
no slice request can delay it. Which of the slice requests of pass ``k + 1`` and the later
window requests of pass ``k`` leave first is otherwise free.

The 16-cycle survivor latency is counted from the cycle in which the last ``coarse_valid``
is at the engine boundary to the first ``refill_valid`` at the port.

.. list-table:: Survivor latency budget
   :header-rows: 1

   * - step
     - core cycles
   * - spine transport from the farthest engine
     - 3
   * - selection: compare, rank, select
     - 3
   * - request build and refill FIFO write
     - 1
   * - pointer synchronizer, output register and phase, four fabric cycles (5 ns)
     - 6
   * - spare
     - 3
   * - total
     - 16

.. list-table:: Reference port load per pass at ``C`` = 4
   :header-rows: 1

   * - traffic
     - words of 256 bits
   * - windows, 8 x 67 rows x 3 words
     - 1,608
   * - slice steps, 4 requests x 16 columns
     - 64
   * - total
     - 1,672
   * - capacity in 4,096 core cycles (3,863 ns at 1.25 ns)
     - 3,090

The port is loaded to 54%, and to 62% in a pass with a whole-slice refill (1,928 words).
The refill port carries 12 requests a pass.

Stalls and picture edges
------------------------

**Results stalled.** While ``res_ready`` is low, the merge takes no bests, the engines keep
``slot_idle`` low and no slot starts. Two rules keep every result independent of how long
the stall lasts. A coarse search starts only after pass ``k - 2`` and every earlier pass have
sent their whole result, so the history already holds the predictor that it needs. A fine
search starts only in a new slot, after every best of the previous fine search has left the
best-per-shape memory, because the new search writes every entry.

**Search outside the picture.** The block never knows the picture size. Request
coordinates are signed and point outside the picture near its edges, for example slice
columns from ``X = -32`` for a CTU in column 0. The cache clamps every pixel coordinate into
the picture before it reads or decimates, so every candidate in the range is legal and is
scored like any other. A CTU that extends past the right or bottom edge (the last CTU row of
a 2160-line picture holds 48 lines) must be padded by the source, and the block scores
whatever the words carry.

Engine
------

.. list-table:: Engine memories
   :header-rows: 1

   * - memory
     - macro (size, um)
     - words used
     - contents
   * - CTU buffers A and B
     - ``fakeram_256x128`` x 2 (16.72 x 84)
     - 256 each
     - one CTU each, a word being 16 pixels of one row of one strip
   * - window banks 0 to 3
     - ``fakeram_256x128`` x 4 (16.72 x 84)
     - 210 each
     - two windows of ``63 + F`` rows by 96 pixels, one searched while the other is
       refilled. A window takes two banks, even 16-pixel columns in one and odd in the
       other, so an unaligned row is read from both in one cycle.
   * - decimated slice
     - ``fakeram_256x64`` (16.72 x 42)
     - 240
     - a ring of 80 columns of ``C + 15`` decimated rows, three words of 8 pixels a column
   * - best per shape
     - ``fakeregfile_128x64`` (8.36 x 33.6)
     - 105
     - cost (24 bits) and vector (2 x 10 bits) of each shape, read and written in the same
       cycle during the fine search

Each macro sits behind a wrapper. The platform's behavioural model of the 128x64 register
file has the wrong ports, so the project supplies its own.

The eight macros take 9,410 um2. The standard cells of an engine are estimated at about
4,800 um2 placed, taps, buffers and clock tree included (estimate). About 5,000 of its flops
are fixed by the architecture: the decimated CTU (2,048) and the reference block (2,944 at
``C`` = 8). At 52% utilization the cells need about 9,230 um2 of rows, and with the macros
and their keep-outs an engine is about 20,000 um2, near 130 x 154 um (estimate).

Top
---

.. list-table:: Units of the top
   :header-rows: 1

   * - unit
     - place
     - contents
   * - command decoder
     - hub
     - decodes ``ctu_`` packets, keeps the passes in flight with their lambda and
       predictor, writes CTU words to the engines and starts the slots
   * - predictor history
     - hub
     - two passes per reference index: position and merged 64x64 vector
   * - survivor selector
     - hub
     - 16 candidates, 120 comparators, three cycles
   * - refill request builder
     - hub
     - slice and window requests, with the hold-back of slice requests
   * - reference FIFO
     - hub
     - fabric to core, 16 entries of 256 bits, Gray pointers
   * - refill FIFO
     - hub
     - core to fabric, 8 entries of 64 bits, Gray pointers
   * - owed-word counter
     - hub, fabric side
     - words still owed for the requests sent
   * - merge stages
     - spine, one per engine
     - per-shape comparison in engine order
   * - merge tail and result formatter
     - hub
     - header, 105 shape words and the error flag
   * - spine registers
     - spine
     - CTU broadcast, reference word bus, slot controls, survivors and coarse results
   * - reset synchronizers
     - hub
     - one per clock domain
   * - test clocking
     - hub
     - phase counter, four phase clock gates, eight engine clock gates and the group clock
       muxes

Apart from the clock, the reset and the test inputs, every engine input comes from a
register in the top and every engine output from a register in the engine, so no path
crosses the engine boundary combinationally. Nothing crosses between the clock domains
except the two FIFOs and the reset synchronizers. Each domain also takes the other's reset
through a synchronizer of its own, to discard owed words after a core reset and to flag
the passes that lost words after a fabric reset.

Clocks and resets
-----------------

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``clk_core``
     - ``clk_fabric``
     - engines and top groups clocked by
   * - ``func``
     - 0
     - 0
     - 0.943 ns
     - 1.25 ns
     - the functional clocks
   * - ``shift``
     - 1
     - 1
     - 2.5 ns
     - 2.5 ns
     - their shift clocks, 10 ns each
   * - ``capture``
     - 1
     - 0
     - 0.943 ns
     - 1.25 ns
     - the functional clocks, at speed

The two functional clocks are asynchronous in every mode. ``scan_en`` must be low whenever
``test_mode`` is low.

Registers use synchronous resets, because no ASAP7 scan flop has an asynchronous reset.
Each reset pin goes through a synchronizer in each domain, the only flops besides the phase
counter that use the asynchronous pin. In its own domain a reset is asserted with the pin, so
the logic is cleared at the first clock edge after the pin falls, and the ready and valid
ports that the reset gates are low from that edge. The copy in the other domain registers the
assertion, so that domain's logic sees it at the second edge of its own clock after the pin
falls, all at one edge, and its release one cycle after the own domain's. In test mode a
synchronizer's output follows its reset pin.
The engines take the core reset on ``rst_n``. Their clock gates are forced on while the
core reset is asserted, so that the engines' synchronous resets see clock edges.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - item
     - core reset
     - fabric reset
   * - ports held, from the first edge after the pin falls
     - ``ctu_ready`` and ``res_valid`` low
     - ``ref_ready`` and ``refill_valid`` low
   * - passes in flight
     - dropped without a result
     - error flag if still owed a word or a request, otherwise normal end
   * - lambda
     - cleared
     - kept
   * - predictor history
     - cleared
     - kept (a pass with the error flag is never kept)
   * - slice
     - refilled whole for the next pass
     - refilled whole for the first pass decoded afterwards
   * - refill FIFO
     - emptied by the fabric side, except a request already on ``refill_``
     - emptied
   * - owed reference words
     - accepted and discarded by the fabric side
     - none, since the cache is reset too

**Core reset alone.** Every pass in flight is dropped, including one whose result packet is
partly sent. The packet is not completed, so the next word on ``res_`` after the reset is
always a header, and a receiver that was not reset must drop a partial packet when a
header arrives. The first ``ctu_`` word accepted after the reset is decoded as a header, so
the source restarts at a packet boundary. The fabric side learns of the reset through its
own synchronizer and keeps running. A request that is already on ``refill_`` (valid high,
not yet accepted) stays there until the cache accepts it, because valid may not drop, and
its words are counted as owed with the others. From the second ``clk_fabric`` edge after
``rst_core_n`` falls, no request leaves the refill FIFO, and those still inside it are never
sent. The fabric side accepts and discards every owed word, and the block sends no
new request until nothing is owed.

**Fabric reset alone.** The cache shares the fabric domain and is taken to be reset with it,
so nothing is owed afterwards. Both FIFOs are emptied. A pass that was still owed a word or
still had a request to send sends no further request, runs its searches on whatever the
memories hold and ends with the error flag.

Test
----

**Shift clocks.** In shift the test controller drives 400 MHz on both clock pins, and the
hub divides ``clk_core`` into four shift clocks of 100 MHz. A two-bit phase counter steps on
each rising edge of ``clk_core``, and phase clock gate ``p`` is enabled while the counter
holds ``p``. Its latch samples the enable while ``clk_core`` is low, so shift clock ``p`` is
one 1.25 ns pulse every 10 ns, 2.5 ns after the pulse of phase ``p - 1``. The shift clocks
rest low. The generated clocks ``shift_clk0`` to ``shift_clk3`` are declared on the gate
outputs.

The counter is cleared asynchronously while ``scan_en`` or ``test_mode`` is low. Both change
only while the clocks are parked low, so the clear is released with no clock edge near it,
the first rising edge of a burst pulses phase 0, and capture cycles never move the counter.
``scan_phase`` is the counter itself. It changes just after each rising edge of
``clk_core`` and names the phase whose pulse starts at the next rising edge, which is the
phase that pulses in a tester cycle that begins with ``clk_core`` low. Outside shift it is
0. The counter and the reset synchronizers are kept off the scan chains.

**Engine clock gates.** Each engine's clock passes its own gate, which stands beside the
engine's clock pin: a clock mux that selects the engine's shift clock while ``test_mode`` and
``scan_en`` are both high, followed by a clock gate that stops the engine between passes,
with ``scan_en`` as its test enable. The gate's enable is registered beside it on the
engine's group clock, because the gate is clocked ahead of the top's registers by the
engine's own tree, so the gate follows the scheduler's enable one cycle late. The shift clocks join the functional tree here, so every mux switches between two
clocks that are low. Engines ``e`` and ``e + 4`` shift on phase ``e``, so neighbouring
engines never pulse together.

**Top clock groups.** The top's flops are split into four clock groups, each behind the
same kind of mux at the root of its group in both the core and the fabric tree, and group
``p`` shifts on phase ``p``. The groups follow location where possible but are balanced by
flop count, because the two FIFOs in the hub alone hold about 4,600 flops.

**Chains.** Scan is inserted after floorplanning by replacing plain flops with ``SDFHx1``
and stitched by location after global placement. ``SDFH`` has only an inverted output, so
every chain inverts at each flop, and the chain description gives the polarity of each
chain. These rules apply:

- A chain holds at most 600 flops and stays inside one phase and one level where it can.
- An engine chain runs from its top scan ports straight to its engine and back.
- A top chain stays within one clock group.
- A chain that crosses into a phase that pulses earlier in a burst (phase 0 first) needs
  no lockup latch, since its receiver captures before the sender shifts.
- A chain that crosses into a phase that pulses later, or from the top into an engine on
  the same phase, passes a ``DHLx1`` lockup latch clocked by the receiving clock, which
  holds the sender's old value until the receiver has captured it.
- No chain ends on the first stage of a synchronizer.

.. list-table:: Scan (estimate)
   :header-rows: 1

   * - level
     - scan flops
     - chains
     - capacity at 600
   * - engine, each
     - 8,061 at ``C`` = 4
     - 20
     - 12,000
   * - top
     - 9,415 at the first synthesis
     - 20
     - 12,000
   * - whole block
     - about 73,900
     - 180
     -

A phase holds two engines and a quarter of the top, about 18,400 flops or 25% of the scan
flops, against the limit of 30%. A top group has five chains, so it can hold 3,000 flops,
against about 2,450 in each group at the first synthesis. Sixteen chains would have held
only 2,400 a group. A full chain shifts in 6 us.

Floorplan
---------

The outline is an L. Its bounding box has an aspect ratio of 2.5:1, and its upper-right
40% (the notch) is the reference cache. Nothing of wendover-ime lies in the notch: no cell,
wire, pin or grid. The die is drawn as a rectilinear polygon. If a later step cannot handle
the polygon, the notch becomes a full blockage on every layer.

The arrangement follows the data flow from the notch and from the south-west corner:

- E0 to E6 stand in one row along the south edge, west to east, with channels of at most
  12 um. Their interface pins are on their north edge and their scan pins on their south
  edge.
- The hub is the junction of the two arms. It spans the width of the left arm directly
  above E0, and its east side meets the vertical notch edge, where the ``ref_`` and
  ``refill_`` pins are placed.
- The ``ctu_`` pins lie at the west end of the south edge, under E0, and reach the hub on M7
  over E0.
- The spine runs east from the hub above E1 to E6, under the horizontal notch edge. It
  carries the CTU broadcast, the reference word bus, the slot controls, the survivors, the
  coarse results and the merge chain, with their pipeline registers.
- E7 stands above the hub against the west edge, mirrored about the x axis so that its
  interface pins face the hub.
- The result bus runs up beside E7 and west through a strip above it to the ``res_`` pins
  at the top of the west edge.

Engines route up to M6 and the top up to M7, so over an engine the top has only M7, which
is vertical. Horizontal top buses therefore run only where no engine is, in the hub, the
spine and the north strip, on M2 to M6. Vertical top wires cross the engines on M7.

Inside an engine, the six 256x128 macros stand as three facing pairs along the edge that
faces away from the spine (the die edge), each pair sharing one pin channel wide enough for
about five hold buffers an input. The 256x64 and the 128x64 stand beside the SAD array,
which sits with its registers between the macro row and the interface edge, where the power
grid is densest.

**Spine height.** The spine and hub heights are set from the wire count at their busiest
cut, at no more than 65% of the M4 and M6 tracks. At pitches of 48 nm and 64 nm these give
36.5 tracks per um together, so 23.7 wires per um. The busiest cut of the spine lies just
east of the hub, where it still serves E1 to E6.

.. list-table:: Wires at the busiest spine cut (estimate)
   :header-rows: 1

   * - group
     - wires
   * - reference word bus: data, kind, restart, window pair and six engine valids
     - 265
   * - CTU broadcast: data, index, buffer and valid
     - 138
   * - common slot controls: lambdas, predictors, flags
     - 61
   * - survivors, 20 bits for each of six engines
     - 120
   * - coarse results, 65 bits for each of six engines
     - 390
   * - engine status: ``slot_idle`` of six engines and the common pulses
     - 12
   * - merge chain
     - 53
   * - engine clocks, resets and test controls
     - 15
   * - total
     - about 1,050

This needs about 44 um of spine. The hub's height is set the same way at its own busiest
cut.

.. list-table:: Floorplan sizes (estimate)
   :header-rows: 1

   * - item
     - size
   * - bounding box
     - 994 x 398 um, 2.5:1
   * - notch
     - about 816 x 194 um, 40% of the box
   * - inside the L
     - about 237,000 um2
   * - engine
     - 130 x 154 um
   * - bottom arm height: engine row, spine and margins
     - 204 um
   * - left arm width
     - about 178 um
   * - left arm height: E0, hub, E7 and north strip
     - 154 + 74 + 154 + 16 um

The width is set by the row of seven engines (7 x 130 um, six channels of 12 um and 12 um
of margin) and the height by the aspect ratio. Keeping the notch at 40% of the box then
fixes the left arm, which must hold E7 and the result bus beside it. The floorplan script
derives the final figures by query from the engine's abstract.

Power
-----

VDD and VSS bumps alternate on one 50 um array over the whole L, so each rail's bumps lie
on a 70.7 um diagonal grid. The L holds about 95 bump sites, and each engine lies under
about eight, four of each rail. Each bump is a set of source points on the M9 straps under
its pad. M9 and M8 carry the mesh from the bumps, M7 straps bring it down over the engines
to their M6 power pins, and each engine has its own grid from M1 to M6, denser over its SAD
array.

Static IR drop is judged at 1.25 times each mode's peak: the sustained search workload in
``func``, and random data shifting at 100 MHz in ``shift``. Drop is linear in current, so
the limit of 3% becomes 2.4% at the measured peak. The drops of the two levels add, and
the 2.4% is divided between them as follows.

.. list-table:: IR drop budget at the measured peak (0.63 V)
   :header-rows: 1

   * - level
     - share
     - drop
   * - engine, from its M6 power pins
     - 0.4%
     - 2.5 mV
   * - top, from the bumps to the engine pins and the top's cells
     - 2.0%
     - 12.6 mV
   * - total
     - 2.4%
     - 15.1 mV

The engine's share is small because an engine is fed over all of its M6 straps from M7
just above it. The top's share is large because its bumps are sparse. The SAD arrays switch
together, so the functional hot spot lies where shift activity is densest, and the phase
assignment keeps neighbouring engines from shifting at the same time.

.. list-table:: SRAM power for IR analysis
   :header-rows: 1

   * - macro
     - ``func``
     - ``shift``
   * - 256x128 (six an engine)
     - 3 mW each
     - 0.2 mW each
   * - 256x64 and 128x64 (two an engine)
     - 2 mW each
     - 0.2 mW each
   * - an engine
     - 22 mW
     - 1.6 mW
   * - eight engines
     - 176 mW
     - 12.8 mW

The functional drop is judged by the ``ir`` check of sign-off at each level, and the shift
drop by the project's own script with the same sources and limits.

Targets
-------

.. list-table::
   :header-rows: 1

   * - item
     - target
   * - core clock
     - 1.06 GHz (0.943 ns), uncertainty 30 ps setup and 8 ps hold
   * - corners
     - SS 0.63 V 100 C with 5% OCV in every mode, hold also at FF
   * - port budgets
     - 420 ps ``ctu_``, 500 ps ``ref_`` and ``refill_``, 470 ps ``res_``, for both
       directions of each interface, counted from the mean clock arrival at the
       registers, with no positive minimum
   * - port drive and load
     - ``BUFx4_ASAP7_75t_R``, 5 fF
   * - throughput
     - at most 4,096 cycles a pass in the sustained workload
   * - survivor latency
     - at most 16 core cycles from the last coarse result to the first refill request
   * - cells
     - 42,500 an engine and 32,000 in the top planned, at most 85,000 and 64,000
       (corrected from 27,000 and 15,000, see Search)
   * - engine utilization
     - 52%, as a target: the engine's outline is sized for it
   * - outline
     - at most 26,000 um2 an engine (52% utilization) and 540,000 um2 for the top's
       bounding box (the L that such an engine gives by the floorplan's rules)
   * - channels between engines
     - at most 12 um
   * - SLVT
     - at most 32% of the cells at each level
   * - layers
     - engine signals up to M6, top signals up to M7, supply up to M9
   * - IR drop
     - under 3% per rail at 1.25 times the peak of each mode
   * - scan
     - chains of at most 600 flops, lockup latches where they cross phases, no phase
       over 30% of the scan flops
