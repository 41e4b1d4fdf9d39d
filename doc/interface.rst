Interface
=========

wendover-ime searches one 64x64 CTU against one reference picture per pass. You feed it
configuration and pass packets with the CTU pixels on ``ctu_``, it asks the reference cache
for pixels on ``refill_``, takes them back on ``ref_``, and sends one result packet per pass
on ``res_``. This page gives everything that can be seen at the top ports and at the
boundary of each ``ime_engine``, with the outcome wherever two requests can meet on one
address or resource. Constants below are those of ``rtl/ime_pkg.sv``: ``C`` is
``CAND_ROWS`` (4), ``F`` is ``FINE_ROWS`` = min(7, C), and ``T`` is ``FINE_TOP`` = F / 2
rounded down.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - use
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 0.943 ns; 2.5 ns in shift
   * - ``clk_fabric``
     - in
     - 1
     -
     - fabric clock, 1.25 ns, asynchronous to ``clk_core``; 2.5 ns in shift
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core domain reset, active low
   * - ``rst_fabric_n``
     - in
     - 1
     - async
     - fabric domain reset, active low
   * - ``ctu_valid``, ``ctu_ready``, ``ctu_data``
     - in
     - 128
     - ``clk_core``
     - command packets and CTU pixels
   * - ``ref_valid``, ``ref_ready``, ``ref_data``
     - in
     - 256
     - ``clk_fabric``
     - reference pixels from the cache
   * - ``refill_valid``, ``refill_ready``, ``refill_data``
     - out
     - 64
     - ``clk_fabric``
     - refill requests to the cache
   * - ``res_valid``, ``res_ready``, ``res_data``
     - out
     - 128
     - ``clk_core``
     - result packets
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - static
     - test controls, changed only with both clocks parked low
   * - ``scan_in``, ``scan_out``
     - in, out
     - 180
     - shift clocks
     - scan chains; chain ``20*e + c`` belongs to engine ``e``, chains 160 to 179 to the top
   * - ``scan_phase``
     - out
     - 2
     - ``clk_core``
     - the shift phase whose pulse starts at the next rising edge of ``clk_core`` (0 outside shift)

Every interface follows the valid/ready rule: a word moves on a rising edge of its clock
when valid and ready are both high, and a sender never drops valid or changes data while
valid is high and ready is low. Ready may depend on nothing but registers.

Command packets (``ctu_``)
--------------------------

A packet starts with a header word. ``ctu_data[127:124]`` gives its type. A pass header is
followed by exactly 256 pixel words, which are never decoded as headers. A header of any
other type is one word long; an unknown type is dropped.

.. list-table:: Header words
   :header-rows: 1

   * - type
     - packet
     - fields
   * - 1
     - configuration
     - ``[7:0]`` lambda for later passes
   * - 2
     - pass
     - ``[7:0]`` CTU column ``cx``, ``[15:8]`` CTU row ``cy``, ``[16]`` reference index,
       ``[17]`` lambda override, ``[31:24]`` the override's lambda
   * - 3
     - flush
     - none

Other bits of a header are ignored. Lambda resets to 0. A pass takes the lambda in force when
its header is accepted, or its own if ``[17]`` is set, and keeps it through both of its
searches, whatever configuration follows.

Pixel word ``i`` (0 to 255) of a pass holds row ``i % 64`` of strip ``i / 64``: pixels
``16*(i/64)`` to ``16*(i/64) + 15`` of that row, pixel ``16*(i/64) + p`` in bits
``[8p+7:8p]``. The block scores whatever the words carry. A CTU that crosses the picture edge
must be padded by the source.

A flush ends a row of passes: the last pass gets a fine search of its own and its result,
and the next pass refills its slice whole. A flush with no pass waiting has no effect other
than that.

Search
------

The picture position of a pass is ``(64*cx, 64*cy)``. ``P(x, y)`` is a reference pixel with
its coordinates clamped into the picture by the cache, and the decimated reference is
``D(X, Y) = (sum of P(4X+i, 4Y+j) over i, j in 0..3 + 8) >> 4``. The decimated CTU ``d`` is
built from the CTU pixels ``c`` the same way, 16 by 16.

**Coarse search.** Engine ``e`` scores the candidates ``(dx, dy)`` with ``dx`` from -32 to
32 and ``dy`` from ``-4C + e*C`` to ``-4C + e*C + C - 1``:

``coarse cost = sum over i, j in 0..15 of |d(i, j) - D(16cx + dx + i, 16cy + dy + j)| + lambda * R(4dx - px, 4dy - py)``

where ``(px, py)`` is the pass's predictor and ``R(a, b) = L(a) + L(b)`` with
``L(v) = 2 * floor(log2(k + 1)) + 1``, ``k = 2v - 1`` for ``v > 0`` and ``k = -2v``
otherwise (the length of the signed exp-Golomb code). Each engine reports its best two
candidates: the first two under the order (cost, dx, dy), all ascending.

**Selection.** The 16 reported candidates are numbered ``2e`` (an engine's best) and
``2e + 1`` (its second) and ordered by (cost, number). The first eight are the survivors:
survivor ``s`` is refined by engine ``s``.

**Fine search.** For survivor ``(4dx, 4dy) = (mx, my)``, engine ``s`` scores each position
``(ox, oy)``, ``ox`` from -3 to 3 and ``oy`` from ``-T`` to ``F - 1 - T``, for each of the
105 shapes:

``shape cost = sum over the shape's pixels (x, y) of |c(x, y) - P(64cx + mx + ox + x, 64cy + my + oy + y)| + lambda * R(mx + ox - px, my + oy - py)``

The engine keeps, for each shape, the first position under the order (cost, ox, oy).

**Merge.** For each shape, the result is the best of the eight engines under the order
(cost, engine). Its vector is ``(mx + ox, my + oy)``.

**Predictor.** The top keeps, for each reference index, the merged 64x64 results (shape 84)
of the two newest passes that ended without error, with their positions. A pass at
``(cx, cy)`` with reference ``r`` takes as its predictor the kept vector of reference ``r``
at ``(cx - 2, cy)`` (the newer, if both are), or ``(0, 0)`` if there is none. A core reset clears the history. A
fabric reset leaves it as it is, but a pass that ends with the error flag is never kept. A
slot starts only after the bests of the slot before it have been merged and the history
updated, so a coarse search sees every earlier pass but the one whose fine search runs in its
own slot, and the predictor never depends on ``res_ready`` timing. After a flush, the next
pass therefore sees the flushed pass.

Shapes
------

.. list-table::
   :header-rows: 1

   * - index
     - shape
   * - 0 to 63
     - 8x8 blocks in raster order: block ``(bx, by)`` is ``8*by + bx``
   * - 64 to 79
     - 16x16 blocks in raster order, ``64 + 4*by + bx``
   * - 80 to 83
     - 32x32 blocks in raster order, ``80 + 2*by + bx``
   * - 84
     - 64x64
   * - 85 to 104
     - halves of square ``q`` (32x32 blocks 0 to 3, then 64x64 as ``q = 4``):
       ``85 + 4*q + h`` with ``h`` 0 top, 1 bottom, 2 left, 3 right

Result packets (``res_``)
-------------------------

One packet of 106 words per pass, in pass order, never interleaved: a header, then one word
per shape in index order. Unused bits are 0.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - header
     - ``[127:124]``
     - 8
   * -
     - ``[7:0]``, ``[15:8]``, ``[16]``
     - ``cx``, ``cy``, reference index of the pass
   * -
     - ``[17]``
     - error: a reference word of this pass was lost to a fabric reset
   * - shape
     - ``[127:124]``
     - 1
   * -
     - ``[6:0]``
     - shape index
   * -
     - ``[25:16]``, ``[41:32]``
     - vector x and y, signed, full-resolution pixels
   * -
     - ``[71:48]``
     - cost

The shape words of a packet with the error flag are unspecified.

Refill requests (``refill_``) and reference words (``ref_``)
--------------------------------------------------------------

Each request is one 64-bit word. The cache answers every request, in request order, with
exactly the words it asks for. Coordinates are signed and may lie outside the picture.

.. list-table::
   :header-rows: 1

   * - bits
     - slice request (kind 1)
     - window request (kind 2)
   * - ``[63:62]``
     - 1
     - 2
   * - ``[61]``
     - reference index
     - reference index
   * - ``[55:48]``
     - columns: 16 or 80
     - rows: ``63 + F``
   * - ``[47:32]``
     - ``X``, decimated column of the first word
     - ``x``, pixel column, a multiple of 16
   * - ``[31:16]``
     - ``Y``, decimated row
     - ``y``, pixel row
   * - other
     - 0
     - 0

A slice request is answered with one word per column, ``X`` first. Word ``k`` holds
``D(X + k, Y + j)`` for ``j`` from 0 to 31, row ``j`` in bits ``[8j+7:8j]``. A window
request is answered row by row from ``y``, three words a row, word ``w`` of a row holding
``P(x + 32w + p, row)`` in bits ``[8p+7:8p]``.

For each pass the top sends four slice requests in order of ``q``, one for each pair of
engines ``2q`` and ``2q + 1`` (``q`` from 0 to 3), with ``Y = 16cy - 4C + 2qC``, and eight window requests, one
for each survivor ``s`` in order, with ``x = 16 * floor((64cx + mx - 3) / 16)`` and
``y = 64cy + my - T``. A pass refills its slice whole (80 columns from ``X = 16cx - 32``)
when it is the first pass after either reset or after a flush, or when its reference, its
``cy``, or ``cx - 1`` differs from the pass before it. Otherwise it asks only for its 16 new
columns, from ``X = 16cx + 32``.

The slice requests of a pass leave after the coarse search of the pass before it has moved
past the columns that they replace, and never between the start of that coarse search's last
offset and its first window request. The window requests of a pass leave once its
selection is made: the first ``refill_valid`` comes at most 16 ``clk_core`` cycles after the
last coarse result leaves its engine, when ``refill_ready`` is high, the refill FIFO is
empty and three ``clk_fabric`` periods fit in seven ``clk_core`` periods (the 1.25 ns and
0.943 ns of the targets do). Which of the slice requests of one pass and the window requests of the one before
it leave first is otherwise free.

``ref_ready`` is high only while words are owed for requests already sent. A word that
arrives while none is owed is never accepted.

Resets
------

Both resets may be asserted at any time, for at least three cycles of each clock, and
are released on their own. Each is taken in through a synchronizer, so the logic behind it
leaves reset two or three cycles after the pin rises. The engines take the core reset
through two more registers, one beside each engine in the top and one inside it, and leave
reset two cycles after the top's core logic, before any traffic can reach them. Until then its ports accept nothing:
``ctu_ready`` and ``res_valid`` are low in a core reset, ``ref_ready`` and ``refill_valid``
are low in a fabric reset, from the first edge of its clock after the pin falls. The other
domain sees a reset from the second edge of its own clock after the pin falls until three or
four cycles after the pin rises. ``ctu_ready`` rises at the third ``clk_core`` edge after
``rst_core_n`` rises, one cycle after the core logic leaves reset, so a valid held high from
then on is taken at the fourth.

**Core reset alone.** Every pass in flight is dropped without a result, the predictor
history and lambda are cleared, and every engine refills its slice whole for its next pass.
The first ``ctu_`` word accepted afterwards is decoded as a header, so the source must
restart at a packet boundary. The fabric side keeps running: it empties the refill FIFO,
holds a request that is already on ``refill_`` until it is accepted, and accepts and
discards every word still owed for the requests that it has sent, that one included. It
sends no new request until nothing is owed.

**Fabric reset alone.** The cache is taken to be reset with it, so nothing is owed
afterwards. Both FIFOs are emptied. Every pass in flight that was still owed a reference word,
or still had a request to send, ends with the error flag in its result; it sends no further
request, and its searches run on whatever the memories hold. Passes whose window words had
all left the reference FIFO end normally. A pass decoded while the core side sees the reset,
from the second ``clk_core`` edge after the pin falls to the third after it rises, also ends
with the error flag. The first pass decoded after that point refills its slice whole.

Test ports
----------

In shift (``test_mode`` and ``scan_en`` high) the tester drives both clock pins at 2.5 ns.
A two-bit counter, cleared asynchronously while ``scan_en`` or ``test_mode`` is low, steps
on each rising edge of ``clk_core``. Shift clock ``p`` pulses high for the high half of the
``clk_core`` cycle that starts at the first rising edge after the counter has come to hold
``p``, so the first pulse of a burst is phase 0 and each phase runs at 10 ns, 2.5 ns after
the one before. ``scan_phase`` shows the counter, which names the phase of the next pulse.
Engines ``e`` and ``e + 4`` shift on phase ``e``; top chain ``160 + c`` shifts on phase
``c % 4``. Scan data of a chain changes on the rising edge of its phase clock, and the tester
samples ``scan_out`` and changes ``scan_in`` of a chain while its phase clock is low. Each
scan port has 2.5 ns of the 10 ns phase period on each side of the top's boundary, counted
from its phase clock's mean arrival, and ``scan_phase`` has half a ``clk_core`` cycle.

Engine boundary
---------------

Every ``ime_engine`` input comes from a register in the top and goes into a register in the
engine, and every output leaves from a register in the engine, except the clock, the test
inputs and ``engine_id``, which is tied. Each side has 40% of the core period for its part of a
boundary path. The engines run in
step: from ``slot_valid`` on, the cycle of every event below is independent of the data, of
reference traffic and of other engines, except the stream of bests, which waits for
``best_ready``.

.. list-table:: Inputs
   :header-rows: 1

   * - port
     - width
     - use
   * - ``clk``
     - 1
     - the engine clock from its clock gate in the top
   * - ``rst_n``
     - 1
     - synchronous reset, active low. The engine registers it before use, so its logic enters
       and leaves reset one cycle after the pin, and ``clk`` must run for that cycle too.
   * - ``engine_id``
     - 3
     - the engine's index ``e``, tied in the top
   * - ``test_mode``, ``scan_en``, ``scan_in``
     - 1, 1, 20
     - test controls and scan chains
   * - ``cmd_valid``, ``cmd_buf``, ``cmd_index``, ``cmd_data``
     - 1, 1, 8, 128
     - a CTU pixel word ``cmd_index`` for CTU buffer ``cmd_buf``, broadcast to every engine
   * - ``slot_valid``
     - 1
     - starts a slot; given only while ``slot_idle`` is high
   * - ``slot_coarse``, ``slot_coarse_lambda``, ``slot_coarse_pred_x``, ``slot_coarse_pred_y``
     - 1, 8, 10, 10
     - run a coarse search of the CTU loaded last, with this lambda and predictor
   * - ``slot_fine``, ``slot_fine_buf``, ``slot_fine_win``
     - 1, 1, 1
     - run a fine search of CTU buffer ``slot_fine_buf`` in window pair ``slot_fine_win``
   * - ``slot_fine_mv_x``, ``slot_fine_mv_y``, ``slot_fine_lambda``, ``slot_fine_pred_x``, ``slot_fine_pred_y``
     - 10, 10, 8, 10, 10
     - the survivor ``(mx, my)`` of this engine, lambda and predictor of that pass
   * - ``refw_valid``, ``refw_kind``, ``refw_restart``, ``refw_win``, ``refw_data``
     - 1, 1, 1, 1, 256
     - a reference word: a slice column (kind 0) or a window word (kind 1) for window pair ``refw_win``
   * - ``best_ready``
     - 1
     - take token: the engine gives up the best on its outputs in the cycle after
       ``best_ready``, and the merge must take it in that cycle

.. list-table:: Outputs
   :header-rows: 1

   * - port
     - width
     - use
   * - ``slot_idle``
     - 1
     - no slot is running and every best has been taken
   * - ``coarse_past16``
     - 1
     - pulse: the running coarse search needs the 16 oldest slice columns no more
   * - ``coarse_last``
     - 1
     - pulse: the coarse search starts its last offset
   * - ``coarse_valid``
     - 1
     - pulse: the coarse search has ended, with its best two below
   * - ``coarse_cost0``, ``coarse_dx0``, ``coarse_dy0``
     - 18, 7, 7
     - the best candidate; ``dy`` is absolute, not relative to the engine's rows
   * - ``coarse_cost1``, ``coarse_dx1``, ``coarse_dy1``
     - 18, 7, 7
     - the second best
   * - ``ctu_release``, ``ctu_release_buf``, ``ctu_release_strip``
     - 1, 1, 2
     - pulse: the fine search will read this strip of this CTU buffer no more
   * - ``best_valid``, ``best_shape``, ``best_cost``, ``best_mv_x``, ``best_mv_y``
     - 1, 7, 24, 10, 10
     - the bests of the last fine search, shape 0 to 104 in order, with ``best_ready``; the
       vector is the whole one, ``(mx + ox, my + oy)``
   * - ``scan_out``
     - 20
     - scan chains

A slot runs the coarse search, if asked, then the fine search, if asked, then streams the
105 bests of the fine search. A CTU or reference word given in any cycle before
``slot_valid`` counts for that slot. The ``slot_`` inputs count only in the cycle of ``slot_valid``:
the engine keeps what it needs, and the top may change them while the slot runs. ``slot_idle``
falls two cycles after ``slot_valid`` and rises when the last best has been taken.

**CTU buffers.** Word ``cmd_index`` goes to row ``cmd_index % 64`` of strip ``cmd_index / 64``
of buffer ``cmd_buf``, and into the decimated CTU, which holds one CTU for the next coarse
search. The top writes a strip only after ``ctu_release`` for it (or after a reset), and
starts loading the next CTU only after the coarse search of the one before it has ended. A
buffer has one port, so the engine releases the four strips of a buffer in the four cycles
after the last read of its fine search, and a write never meets a read of that buffer.

**Slice.** Slice words fill a ring of 80 columns. ``refw_restart`` marks the first word of a
whole-slice refill and sets the ring to start there. Engine ``e`` keeps rows ``(e % 2) * C``
to ``(e % 2) * C + C + 14`` of each word. A coarse search takes the 80 columns written last,
oldest first. The top gives an engine at most one slice word every four cycles, and step
words only after ``coarse_past16`` of the search that reads the columns they replace, so a
write never meets a read of a column that is still needed.

**Windows.** Window words of one window go to pair ``refw_win``, ``refw_restart`` marking the
first. Word ``w`` is written at address ``w`` of banks ``2*refw_win`` (pixels 0 to 15) and
``2*refw_win + 1`` (pixels 16 to 31) in the same cycle. The top never refills the pair that a
pending or running fine search reads.

**Best per shape.** During a fine search each shape's entry is read and written in one cycle.
Two updates of one shape in consecutive cycles see each other: the entry ends as the better
of both under the order of the fine search.
