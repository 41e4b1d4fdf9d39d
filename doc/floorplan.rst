Floorplan
=========

The top is an L around the reference cache. Seven engines stand in a row along the south
edge, the hub sits above E0 at the junction of the two arms, the spine runs east from the
hub above E1 to E6, and E7 stands above the hub, mirrored so that its interface pins face
down. The scripts in ``flow/wendover_ime`` draw all of it from the size of the engine's
abstract, so every figure below follows the engine when its outline changes. The engine's
own floorplan script sets that outline from its cells at 52% utilization. The figures given
here are those of run 019, whose placed engine's abstract is 146.88 x 174.96 um.

Margins
-------

.. list-table::
   :header-rows: 1

   * - item
     - size
     - reason
   * - core margin
     - 2.16 um
     - die edge to the rows, room for the pins and their first via
   * - engine halo
     - 2.16 um
     - no rows this close to an engine, so its pins stay reachable
   * - south strip
     - 6.48 um
     - one band of port buffers for the ``ctu_`` ports and the engines' scan ports
   * - north strip
     - 12.96 um
     - 130 result wires at 65% of the M4 and M6 tracks (5.5 um), doubled for repeaters, and
       E7's scan port buffers
   * - result channel beside E7
     - at least 12.96 um
     - the same 130 wires on M5 and M7, with the result registers

Spine
-----

The spine's busiest cut lies just east of the hub, where it still serves E1 to E6. The
floorplan script counts it from the engine's pins: a broadcast input is one wire, a signal
of one engine is six, and the merge chain passes once.

.. list-table:: Wires at the busiest spine cut
   :header-rows: 1

   * - group
     - pins of one engine
     - wires
   * - reference word bus (data, kind, restart, window pair)
     - 259
     - 259
   * - CTU broadcast
     - 138
     - 138
   * - shared slot controls
     - 61
     - 61
   * - merge chain (best valid, shape, cost and vector)
     - 52
     - 52
   * - coarse results and their pulses
     - 67
     - 402
   * - survivors (``slot_fine_mv_x``, ``slot_fine_mv_y``)
     - 20
     - 120
   * - ``ctu_release`` and ``slot_idle``
     - 5
     - 30
   * - reference word valid
     - 1
     - 6
   * - engine clock and reset
     - 2
     - 12
   * - total
     -
     - 1,080

M4 has 20.8 tracks per um (48 nm pitch) and M6 15.6 (64 nm). The top's own M6 straps, a
0.288 um pair every 8.64 um, take 8% of M6, so 35.2 tracks per um are left. At half of them
the spine carries 17.6 wires per um, and 1,080 wires need 61.4 um, which the script rounds
up to 228 rows (61.56 um). The bottom arm is then the south strip, an engine and the spine,
243.0 um. A first spine filled to 65% (47.25 um) overflowed horizontally in global routing
where the spine leaves the hub, because the spine's own cells and repeaters need M2 to M6
tracks as well.

Hub and notch pins
------------------

The ``ref_`` and ``refill_`` ports (324) sit on the vertical notch edge beside the hub, on
M4 and M6 at no more than 65% of their tracks, which takes 13.8 um. With a core margin at
each end this is 18.09 um, so the hub must be at least the spine plus 18.09 um tall
(79.65 um), and its top edge stands that far above the notch corner.

Bounding box
------------

Three conditions set the box. Call its width ``B``, so its height is ``B / 2.5``.

- The engine row needs ``B >= 7 W + 6 x 4.32 + 2 x 2.16`` (1,058.4 um), with two halos as
  the narrowest channel.
- The left arm needs ``B / 2.5 >=`` south strip + 2 ``H`` + least hub + north strip
  (449.01 um, so ``B >= 1,122.5`` um).
- The notch must be 40% of the box and still leave the left arm ``a`` (E7, its halo and
  the result channel, 164.16 um) and the bottom arm ``h`` (243.0 um). The notch is
  ``(B - a) x (B / 2.5 - h) = 0.16 B^2``, so ``0.24 B^2 - (h + 0.4 a) B + a h >= 0``, whose
  larger root is ``B = 1,140.3`` um.

The script takes the largest of the three and rounds the height up to a whole row. For this
engine the notch binds.

.. list-table:: Outline for a 146.88 x 174.96 um engine (run 019)
   :header-rows: 1

   * - item
     - size
   * - bounding box
     - 1,140.75 x 456.3 um (2.5:1)
   * - notch
     - 976.104 x 213.3 um, 40.0% of the box
   * - inside the L
     - 312,321 um2
   * - bottom arm height
     - 243.0 um
   * - left arm width
     - 164.646 um
   * - hub
     - 164.646 x 86.94 um, its top 25.38 um above the notch corner
   * - E7's lower edge
     - 268.164 um, 0.216 um below the hub's top
   * - engine channels
     - 12.0 um, spread evenly and never over 12 um

The die is a six-vertex polygon, and the core is the same L inset by the core margin. Rows,
taps and the power grid follow the polygon, so nothing is drawn in the notch. Should a
later step fail on the polygon, the fallback is a full blockage on every layer over the
notch.

Engines and pins
----------------

E0 to E6 stand at the south strip's top edge, E0 at the core margin and the rest at equal
channels. E7 stands above the hub in orientation MX, 0.216 um below the hub's full height.
``place_macro`` snaps every engine to the track grid, mirrored copies included.

E7 is lowered because the global router puts a macro pin in the 0.57 um gcell that holds the
pin's centre. E7's pins are 0.192 um deep, and at the hub's full height their centres lay
0.006 um above the gcell boundary at 268.47 um, in a row wholly inside E7 whose edges have
almost no capacity. About 60 overflows stayed in that row through every rip-up iteration.
Lowered, E7's pin centres lie at 268.26 um, in the row from 267.90 um that reaches 0.264 um
into the hub, and the top's global route of run 019 ended without overflow. The north strip
grows to 13.176 um by the same amount.

The plan ran the CTU ports under E0 and up over it on M7. The global router, however, blocks
every layer over an instance of a BLOCK master, also those above the abstract's obstructions
(M1 to M6), so on a trial route of the placed top every one of those columns overflowed. The
ports therefore stand at the foot of the channel between E0 and E1, which is still the south
edge's west end and holds about 580 vertical tracks for their 130 wires. The global routing
and routed repair scripts now type the engine master CORE while the global router builds its
grid or routes, and BLOCK again before anything places cells or writes the database
(``flow/scripts/block_type.tcl``), so the top has M7 over the engines. In the routed top of
run 019, 46 nets cross E7 on M7 (about 8,050 of the 14,200 um of M7 signal wire) and 4 cross
E0 (355 um).

.. list-table:: Pins
   :header-rows: 1

   * - ports
     - edge
     - layers
   * - ``scan_in`` and ``scan_out`` of engine ``e`` (chains ``20e`` to ``20e + 19``)
     - south, directly under the engine's own scan pin; E7's on the north edge above it
     - the engine pin's layer
   * - ``ctu_``
     - south, at the foot of the channel between E0 and E1
     - M5 and M7, so they rise through the channel to the hub
   * - ``ref_`` and ``refill_``
     - vertical notch edge beside the hub
     - M4 and M6
   * - ``res_``
     - west, beside the north strip
     - M4 and M6
   * - clocks, resets, ``test_mode``, ``scan_en``, ``scan_phase`` and the top chains
       (160 to 179)
     - west, beside the hub
     - M4 and M6

Pipeline registers
------------------

The spine copies of the broadcast, the per-engine registers beside them and the return stages
of E3 to E6 are pure pipeline registers: each takes its data from a register or an engine
output and feeds only register data pins and engine inputs, through nothing but repeaters.
Global placement pulls such a register towards whichever end has more nets, which left the
middle copy beside the hub and the east copy 250 um short of E6. After global placement,
``flow/wendover_ime/place.tcl`` finds these registers by that rule, moves each to the centre
of the box around its driver and its loads (taking the latest place of a neighbouring
pipeline register), repeats this until the chain settles, and legalizes. In run 019 it
moved 1,958 registers, 106 um on average. Each stage then spans about half the distance
between its two ends.

.. list-table:: Where the spine stages settle (run 019)
   :header-rows: 1

   * - stage
     - x (um)
   * - hub registers (placed by global placement)
     - about 340
   * - middle copy
     - about 545
   * - west copy (E0, E7, E1, E2)
     - about 300
   * - centre copy (E3, E4)
     - about 625
   * - east copy (E5, E6)
     - about 790

Power grid
----------

.. list-table::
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

The M6 to M7 vias use a cut pitch of 0.34 by 0.08 um and the M8 to M9 vias 0.114 um, to
keep the via spacing rules. VDD and VSS bumps alternate on one 50 um array from (25, 25) um.
A site is used when its whole 16 um pad lies inside the L, which gives 64 VDD and 63 VSS
bumps in run 019. The power script reads the L from the die polygon, so it runs in a session
of its own. Each bump becomes eight source points on each M9 strap of its rail under its pad
(1,536 VDD and 1,512 VSS points), and the power script writes them to ``reports/bumps.toml``
in the build directory as a ``[power]`` table that you can give sign-off as
``power.sources``.

Clock trees
-----------

``clk_core`` enters on the west edge beside the hub. The tree builder draws one H-tree from
it to the sixteen cells that it drives: the four phase gates, the four core group muxes and
the eight engine clock muxes. Below each group mux it builds the group's own tree, with a
subtree under each of the top's clock gates. ``clk_fabric`` has its own tree to the four
fabric group muxes. The builder's latency balancing is off (``-no_insertion_delay``),
because it cannot time through the group muxes and padded them with delay buffers.

Each engine's clock mux and gate stand beside the engine's clock pin, so the engine's branch
ends where the H-tree reaches its mux. The engine's registers sit behind its own tree, whose
mean latency the engine's views record (241.4 ps at SS in run 011). After the tree is built,
``flow/wendover_ime/cts.tcl`` balances the two levels at SS:

1. It delays the four core group roots with BUFx12 buffers until the latest engine's
   registers trail the top's mean arrival by less than 20 ps.
2. It then delays each engine's clock pin that leads the top's mean by more than 10 ps.

At the clock tree stage of run 011 this put nine buffers at each group root, and every engine's
registers came within 18 ps of the top's mean arrival of about 1.0 ns. The price is a long
tree, and each engine gate's enable, which leaves the hub, must now arrive ahead of a gate
clocked about 240 ps before the top's registers.
