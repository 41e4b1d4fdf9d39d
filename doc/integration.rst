Integration
===========

wendover-ime is one hard macro, an L-shaped block whose notch, the upper-right 40% of its
bounding box, holds the encoder's reference cache. It has three neighbours: the command
source on ``ctu_``, the reference cache on ``ref_`` and ``refill_``, and the result sink on
``res_``. The Interface document gives every port, packet and reset outcome. This page gives
what you need to place, power, clock, reset and test the block, and what its port budgets
assume of your side.

Outline
-------

The figures below are those of run 018's floorplan (commit 27ab5f0), which the flow draws
from the engine's abstract of 146.88 x 174.96 um. Coordinates are in um from the lower-left
corner of the bounding box.

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - bounding box
     - 1,140.75 x 456.3 um (2.5:1, 520,524 um2)
   * - notch
     - 976.104 x 213.3 um, from (164.646, 243.0) to (1,140.75, 456.3), 40.0% of the box
   * - inside the L
     - 312,321 um2
   * - left arm width, bottom arm height
     - 164.646 um, 243.0 um
   * - die outline
     - (0, 0), (1,140.75, 0), (1,140.75, 243.0), (164.646, 243.0), (164.646, 456.3), (0, 456.3)
   * - engines
     - E0 to E6 at y = 6.48 um from x = 2.16 um, 12.0 um apart; E7 mirrored about the x axis
       (``MX``) at (2.16, 268.164) um, 0.216 um below the hub's full height, above the hub

The block puts no cell, row, wire, pin or grid in the notch (checked on run 018's placed
top). Over the rest of the L it uses every layer from M1 to M9: the engines route signals up
to M6, the top up to M7, and M8 and M9 carry the power mesh over the whole L. Route nothing
of your own across the block.

Pins
----

Every signal pin is a shape of minimum width, 0.4 um deep, at the die edge.

.. list-table:: Pins in run 018's placed top
   :header-rows: 1

   * - ports
     - edge
     - span (um)
     - layers
   * - ``ctu_`` (130)
     - south, at the foot of the channel between E0 and E1
     - x 151.2 to 158.8
     - M5, M7
   * - ``ref_`` (258) and ``refill_`` (66)
     - the notch's vertical edge, x = 164.646, beside the hub
     - y 245.2 to 261.9 (``ref_``), 261.9 to 266.1 (``refill_``)
     - M4, M6
   * - ``res_`` (130)
     - west, at the top
     - y 443.3 to 454.0
     - M4, M6
   * - ``clk_core``, ``clk_fabric``, the resets, ``test_mode``, ``scan_en``, ``scan_phase``
       and the top's chains 160 to 179
     - west, beside the hub
     - y 183.6 to 264.5
     - M4, M6
   * - engine chains 0 to 139
     - south, under each engine's own scan pins
     - under E0 to E6
     - M5
   * - engine chains 140 to 159
     - north, above E7
     - x 26.7 to 124.4
     - M5
   * - ``VDD``, ``VSS``
     - the M9 straps over the whole L
     -
     - M9

Every input is timed as driven by a ``BUFx4_ASAP7_75t_R`` and every output as loading 5 fF,
so your registers or buffers for these ports must stand close to the pins.

Power
-----

VDD and VSS bumps alternate on one 50 um array whose first site, a VDD bump, is at
(25, 25) um, so each rail's bumps lie on a 70.7 um diagonal grid. A site is used when its
whole 16 um pad lies inside the L, which gives 64 VDD and 63 VSS bumps on run 018's outline
and none over the notch. Each bump feeds the M9 straps of its own rail under its pad, three
straps with eight points each, 2 um apart.

.. list-table:: Power grid of the top
   :header-rows: 1

   * - layer
     - use
     - width
     - pitch of one rail
   * - M1, M2
     - rails of the top's rows
     - 0.018 um
     - 0.54 um
   * - M5
     - straps of the top's rows
     - 0.12 um
     - 4.32 um
   * - M6
     - straps of the top's rows
     - 0.288 um
     - 8.64 um
   * - M7
     - straps over the whole L, joined to every engine's M6 supply pins
     - 0.544 um
     - 10.8 um
   * - M8, M9
     - mesh from the bumps, VDD and VSS straps 2.5 um apart
     - 1.6 um
     - 5.0 um

Each engine brings its own grid on M1 to M6 and is fed only through the top's M7 straps, so
the drops of the two levels add. The specification's limit of 3% static drop at 1.25 times
each mode's peak is therefore shared out as below. The drop is linear in current, so each
share at the measured peak is its share at 1.25 times the peak divided by 1.25.

.. list-table::
   :header-rows: 1

   * - level
     - share at each mode's peak
     - at 1.25 times the peak
   * - ``ime_engine``
     - 0.4%
     - 0.5%
   * - ``wendover_ime``
     - 2.0%
     - 2.5%
   * - total
     - 2.4%
     - 3.0%

The block's drop is computed with every bump as an ideal source at its pad. The drop in the
package and the bumps is yours, outside the 3%. The grid stage writes the bumps' source points
to ``reports/bumps.toml`` in the build folder, and sign-off reads the committed copy,
``signoff/wendover_ime.bumps.toml``, and checks that it equals the one just built.

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - ``func``
     - ``capture``
     - ``shift``
   * - ``clk_core``
     - 0.943 ns (1.06 GHz)
     - 0.943 ns, at speed
     - 2.5 ns (400 MHz) from the tester
   * - ``clk_fabric``
     - 1.25 ns (800 MHz)
     - 1.25 ns, at speed
     - 2.5 ns (400 MHz) from the tester

The two clocks are asynchronous in ``func`` and ``capture``. The block is timed at the
periods above and accepts any longer ones, with no phase relation between the two. The
survivor latency of 16 ``clk_core`` cycles (Interface, section Refill requests) holds where
three ``clk_fabric`` periods fit in seven ``clk_core`` periods, as at 0.943 ns and 1.25 ns.
Every clock is timed with 30 ps of setup and 8 ps of hold
uncertainty, so your jitter must fit in those, and with 5% derates, early and late, at SS
(0.63 V, 100 C), with hold also at FF. Both clock pins are timed as driven by a
``BUFx4_ASAP7_75t_R``, like every input.

The fabric clock and the cache's latency set the pass period. The eight windows of a pass,
1,608 words at four candidate rows, arrive at one word a fabric cycle and must all be
written before the next slot starts. On a row of passes, with the source always ready, the
sink never stalling and a cache that answers each request after a fixed latency, the pass
period at 800 MHz is 3,703 core cycles up to a latency of about 88 core cycles, and each
further cycle of latency lengthens it by one:

.. list-table:: Pass period against cache latency at 800 MHz (run 023)
   :header-rows: 1

   * - cache latency
     - 2.5 ns
     - 125 ns
     - 250 ns
     - 375 ns
     - 452.5 ns
     - 453.75 ns
     - 500 ns
   * - core cycles a pass
     - 3,703
     - 3,748
     - 3,881
     - 4,013
     - 4,095
     - 4,096.3
     - 4,145

So 4,096 cycles a pass hold with a cache that starts answering within 452 ns. With a cache
that answers one fabric cycle after each request, they hold for a fabric clock down to
1.58 ns, 633 MHz (4,087 cycles a pass, and 4,101 at 1.59 ns, run 023).

Resets
------

``rst_core_n`` and ``rst_fabric_n`` are active low and asynchronous. Each is synchronized in
both domains inside the block, so you can drive them from any clock or from none. At power-up,
assert both with both clocks running, for at least three cycles of each clock, and release
them in either order. A pass decoded while the core side still sees the fabric reset ends
with the error flag (Interface, section Resets), so release ``rst_fabric_n`` no later than
``rst_core_n``, or hold the first pass until both sides are out of reset. Either may be
asserted alone at any time, for at least three cycles of each clock, and the logic behind it
leaves reset two or three cycles after the pin rises. The Interface document (section Resets)
gives what each reset alone does to the traffic on every port.

In ``test_mode`` each reset pin bypasses its synchronizers and reaches every register of its
domain directly, so the tester must move it only with both clocks parked low, at least
2.5 ns before the next rising edge.

Test
----

Connect ``test_mode``, ``scan_en``, ``scan_in[179:0]``, ``scan_out[179:0]`` and
``scan_phase[1:0]`` to the test controller. In function, hold ``test_mode`` and ``scan_en``
low. ``scan_en`` must be low whenever ``test_mode`` is low, because it selects ``SI`` at
every scan flop whatever ``test_mode`` is. Change either one only with both clock pins parked
low. The block reads ``scan_in`` only while it shifts, so you can tie it low where no tester
drives it.

In shift (``test_mode`` and ``scan_en`` high) the tester drives 400 MHz on both clock pins,
and the block divides it into four shift clocks of 100 MHz, 2.5 ns apart. Engines ``e`` and
``e + 4`` shift on phase ``e`` and top chain ``160 + c`` on phase ``c % 4``. No chain is
longer than 586 flops in run 018's stitch (at most 600 by the specification), so a load takes
at most 6 us. The Scan document gives every chain, the waveforms of a load, a capture and an
unload, and the windows of the scan ports.

Port budgets
------------

Each budget is the part of the clock period that belongs to your side of the boundary. It
counts from the mean arrival of the clock at the block's registers, not from the clock pin,
so the edge that you time against lies later than the pin's edge by the block's insertion
delay (about 1.0 ns at SS at the tree of run 011). Sign-off holds the registers on port paths
within 5% of the period or 30 ps of that mean. The hand-off's timing views time the ports
from the clock pins, so they contain the insertion delay.

.. list-table:: ``func`` and ``capture``
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
   * - ``ctu_valid``, ``ctu_data`` in, ``ctu_ready`` out
     - ``clk_core``
     - 420 ps
     - 420 ps
   * - ``ref_valid``, ``ref_data`` in, ``ref_ready`` out
     - ``clk_fabric``
     - 500 ps
     - 500 ps
   * - ``refill_ready`` in, ``refill_valid``, ``refill_data`` out
     - ``clk_fabric``
     - 500 ps
     - 500 ps
   * - ``res_ready`` in, ``res_valid``, ``res_data`` out
     - ``clk_core``
     - 470 ps
     - 470 ps
   * - ``scan_in`` in, ``scan_out``, ``scan_phase`` out
     - ``clk_core``
     - 470 ps, and at most 2.5 ns to any register
     - 470 ps, not timed

.. list-table:: ``shift``
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
   * - ``scan_in[k]``, ``scan_out[k]``
     - the shift clock of chain ``k``
     - 2.5 ns
     - 2.5 ns
   * - ``scan_phase``
     - ``clk_core``
     -
     - 1.25 ns
   * - ``ctu_``, ``ref_``, ``refill_``, ``res_``
     - ``clk_core``
     - 1.25 ns, not timed
     - 1.25 ns, not timed

Every minimum delay is 0. The budgets assume this of your side:

- An input delay is the time from the clock edge to the signal at the pin: your register's
  clock to output, your wire and a ``BUFx4_ASAP7_75t_R`` driving the pin. The block takes the
  rest of the period, less the uncertainty.
- An output delay is the time that you need from the pin to your register, its setup
  included, with no more than 5 fF on the pin.
- A minimum of 0 means that the block meets its hold when an input changes at the clock edge
  itself, and that an output never changes before that edge. Your register's hold time and
  the clock skew between the two sides are yours to cover.

The ready signals are budgeted like the data of their interface, in the opposite direction.
``test_mode`` and ``scan_en`` are constants in every mode: 0 and 0 in ``func``, 1 and 1 in
``shift``, 1 and 0 in ``capture``. The reset pins are bounded to one period of their own
clock in ``func`` (0.943 and 1.25 ns to their synchronizers) and to 2.5 ns in ``shift`` and
``capture``, with no hold or removal check. The functional ports are cut in ``shift``, and
``scan_out`` and ``scan_phase`` in ``func`` and ``capture``, because nothing captures or
reads them then.

Reference cache
---------------

The block keeps no tags and never knows the picture size, so the cache has these duties:

- Answer every request in request order, with exactly the words that it asks for.
- Clamp every pixel coordinate into the picture, also for the pixels of decimated words.
- Build the decimated words with the rounding given in the Interface document (section
  Search). The block never decimates reference pixels itself.
- Send window words at one word per fabric cycle, and start answering a window request
  within the time given under Clocks.
- Hold up to eight requests. The block has at most eight between the refill FIFO and the
  last of their words, so at most 1,608 words are owed at four candidate rows.
- Reset with ``rst_fabric_n``. The block takes nothing to be owed after a fabric reset and
  never accepts a word that is not owed.

``ref_ready`` is high only while words are owed, so the cache must not depend on it at any
other time. After a core reset alone the block keeps accepting the owed words and drops
them, and the cache sees nothing unusual.

Command source and result sink
------------------------------

The source sends configuration, pass and flush packets on ``ctu_``. To hold the rate it
should have the next pass ready, because the last 64 words of a CTU are taken near the end
of the fine search of the pass two positions back. A pass's fine search and result wait
for the next pass, so send a flush at the end of a row of passes or of a picture when the
result of the last pass is needed at once. A CTU that extends past the right or bottom edge
of the picture must be padded by the source.

The rate of 4,096 cycles a pass holds for runs of passes along a row in one reference. A
change of reference refills the slice whole, which costs about 1,280 cycles (Specification,
section Refills), so references that alternate pass by pass need about 5,160 cycles a pass
with a cache that answers after 250 ns (estimate), more than the 4,332 of 4K60 with two references.
Send the passes of one reference along a row, or a row of each reference in turn.

The sink takes one packet of 106 words per pass, in pass order. A packet with the error flag
comes from a pass that lost reference words to a fabric reset, and its shape words are
unspecified. The sink may stall ``res_ready`` for any time. No new slot starts while the
results are stalled, and every result is the same as without the stall.

Hand-off
--------

``make handoff RUN=NNN`` packs the final databases of both levels as they stand, one folder a
level under ``build/handoff/``, and builds no flow stage, so that the hand-off is exactly what
sign-off judged. Each level gets its database, GDS (the top's with the eight engines merged),
abstract, netlist, SPEF (ASAP7 has one set of extraction rules, so one SPEF serves every
corner), the SDC of each mode with a copy resolved for use outside the project, a timing view
for each mode at SS, TT and FF, and the chain file, which gives each chain's cells in shift
order with its shift clock and phase. ``manifest.toml`` names every file with its hash, the
commit and the run. The command fails when a level has no final database.

The hold and IR drop results of both levels in every mode, each with the run that made it,
are in the Results document.

Status
------

The block is not signed off; its engine is (run 020). Run 022's routed top passes sign-off's
lvs, macros, drc, routing, parasitics, rtl and ir checks, every port skew item and every clock
item, and misses slack (setup -91.8 ps at SS on 20 endpoints, func hold -8.6 ps at FF on the
``res_ready`` input's paths, shift hold -9.4 ps at FF on one ``scan_in`` path) and electrical
(6 slew misses at SS). The hand-off views of run 022 are of that top and of the signed-off
engine of run 020.
