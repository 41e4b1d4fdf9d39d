Integration
===========

wendover-ime is one hard macro, an L-shaped block that wraps the upper-right 40% of its
bounding box around the encoder's reference cache. It talks to three neighbours: the
command source on ``ctu_``, the reference cache on ``refill_`` and ``ref_``, and the result
sink on ``res_``. Every port, packet, request and reset outcome is given in the Interface
document, and the sizes behind them in the Specification. This page lists what you must
provide around the block, and what the block will deliver.

Placement and pins
------------------

.. list-table::
   :header-rows: 1

   * - interface
     - pins
     - clock
   * - ``ctu_``
     - south edge, west end
     - ``clk_core``
   * - ``ref_``, ``refill_``
     - vertical notch edge, beside the hub
     - ``clk_fabric``
   * - ``res_``
     - west edge, top end
     - ``clk_core``
   * - clocks, resets, test controls, ``scan_phase`` and the top's chains
     - west edge, beside the hub
     -
   * - engine chains
     - south edge under E0 to E6, north edge above E7
     - shift clocks

The notch belongs to the cache. The block puts no cell, wire, pin or grid there. Its size is
about 816 x 194 um in a bounding box of 994 x 398 um (estimate, fixed with the floorplan).
Every port is timed with a ``BUFx4_ASAP7_75t_R`` driver and a 5 fF load, so a neighbour's
register should sit close to the pins.

Reference cache
---------------

The block keeps no tags and never knows the picture size, so the cache has these duties:

- Answer every request in request order, with exactly the words that it asks for.
- Clamp every pixel coordinate into the picture, also for the pixels of decimated words.
- Build the decimated words with the rounding given in the Interface document (section
  Search). The block never decimates reference pixels itself.
- Send window words at one word per fabric cycle, and start answering a window request
  within about 710 ns, so that a pass fits in 4,096 core cycles.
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

The sink takes one packet of 106 words per pass, in pass order. A packet with the error flag
comes from a pass that lost reference words to a fabric reset, and its shape words are
unspecified. The sink may stall ``res_ready`` for any time. No new slot starts while the
results are stalled, and every result is the same as without the stall.

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - ``func`` and ``capture``
     - ``shift``
   * - ``clk_core``
     - 1.06 GHz (0.943 ns)
     - 400 MHz (2.5 ns) from the tester
   * - ``clk_fabric``
     - 800 MHz (1.25 ns)
     - 400 MHz (2.5 ns) from the tester

The two clocks are asynchronous to each other, and no phase or frequency relation is
required. The fabric clock sets the reference port's capacity. A pass moves 1,744 words of
256 bits, 1,680 of them after the selection, so a fabric clock below about 600 MHz cannot
deliver the windows within a 4,096-cycle pass even with no cache latency.

Resets
------

``rst_core_n`` and ``rst_fabric_n`` are active low and asynchronous, each synchronized
inside the block. At power-up, assert both with both clocks running, for at least three
cycles of each clock, and release them in either order. Either reset may also be asserted
alone at any time, and the block is ready two or three cycles after its pin rises. While a
domain is in reset its ports accept nothing.

After a core reset alone, restart the command stream at a packet boundary. A result packet
that was being sent is cut off, and the next word on ``res_`` is a header, so a sink that
was not reset must drop the partial packet when a header arrives. After a fabric reset
alone the passes that lost reference words end with the error flag.

Test controller
---------------

.. list-table:: Scan chains
   :header-rows: 1

   * - ports
     - level
     - phase
   * - ``scan_in[20e + c]``, ``scan_out[20e + c]``, ``c`` from 0 to 19
     - engine ``e``
     - ``e % 4``
   * - ``scan_in[160 + c]``, ``scan_out[160 + c]``, ``c`` from 0 to 19
     - top
     - ``c % 4``

These rules apply:

- Change ``test_mode`` and ``scan_en`` only with both clock pins parked low. ``scan_en``
  must be low whenever ``test_mode`` is low.
- In shift (``test_mode`` and ``scan_en`` high), drive 400 MHz on both clock pins. The
  first rising edge of ``clk_core`` in a burst pulses phase 0, and each phase shifts once
  every 10 ns.
- Time each chain by ``scan_phase``. It changes just after each rising edge of
  ``clk_core`` and names the phase that shifts at the next rising edge. Change ``scan_in``
  and sample ``scan_out`` of a chain while its phase clock is low, away from that edge.
- Each chain inverts at every flop. The chain description gives the length and polarity of
  every chain, at most 600 flops, which takes 6 us to shift.
- In capture (``test_mode`` high, ``scan_en`` low) the clocks run at their functional
  periods and stay asynchronous, so patterns must not rely on paths between the domains.
- In test mode the reset synchronizers follow their pins, so both resets act directly.

Power
-----

VDD and VSS bumps alternate on one 50 um array over the whole L and none over the notch.
The block's IR figures take each bump as an ideal source, so the drop in the package and
the bumps is outside the block's 3%.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the whole L, with the eight engines merged
   * - LEF
     - abstract of the top: outline, pins, blockages and power pins
   * - Liberty
     - timing model of the top for each mode, at the slow and fast corners
   * - netlist
     - Verilog of the engine and the top, with scan inserted
   * - SPEF
     - extracted parasitics of the engine and the top, for each corner
   * - SDC
     - constraints of the top for ``func``, ``shift`` and ``capture``
   * - scan
     - chain and shift-clock description
   * - results
     - IR drop and hold results for each mode, and the signed-off databases of both
       levels

``make handoff`` gathers these views from the routed databases in ``build/handoff``: the
top's abstract and its timing views for each mode at SS and FF, each written in a session of
its own and without port drivers, the GDS, the netlists and SPEF of both levels, the SDC of
each mode and the scan chain descriptions. The engine's own views (abstract, and Liberty at
SS, TT and FF) are written from its final database by ``make ime_engine-views``.

Open items
----------

- The engine's views exist and its sign-off run leaves two checks open. The top's views
  need its routed database, and neither level is signed off.
- The notch size and the arm widths rest on first estimates of the engine area and of the
  spine's wire count. The bounding box and the notch's share of 40% do not change.
- Every row of the design review is open until its runs have passed.
