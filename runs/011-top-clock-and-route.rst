Run 011: the top's clock tree and routing
=========================================

The top's stages from the clock tree on, at commits af1db98 to 80b5edb, with ``THREADS=6``
for the clock tree and 12 for routing. The top was placed by ``make wendover_ime-place``.
Its clock tree and routing stages were run by hand with the stage scripts of those commits,
against the engine views written before the engine's routed repair (run 010), while that
repair ran. ``make`` from this commit therefore builds the top's tree again against the
repaired engine's views, which differ from these in their data arcs by the repair's buffers
and in the mean latency by 0.3 ps.

Trial routes
------------

A trial global route of the first placed top (1,140.75 x 456.3 um) overflowed by 17,835
after one pass of rip-up. Two causes showed in the congestion report:

- Every gcell over an engine had no vertical capacity, M7 included::

      violation type: Vertical congestion
          srcs: net:net110
          comment: capacity:0 usage:1 overflow:1
          bbox = (80.9400, 58.7100) - (81.5100, 59.2800) on Layer -

  Removing every obstruction from the engine's abstract in the session changed nothing, so
  the router itself keeps the area of a hardened block, and the 128 CTU ports that the plan
  ran over E0 on M7 overflowed a column each. The CTU ports now stand at the foot of the
  channel between E0 and E1.
- The spine overflowed horizontally where it leaves the hub (capacity 23, usage 29), with
  its cells at a density of 0.6. The spine is now sized for half of the M4 and M6 tracks
  (61.56 um), the placement density is 0.5 and 15% of the tracks are held back, not 25%.

One pass on the final placement left 7,531 of overflow, most of it on ``test_mode``,
``scan_en`` and E7's port nets, which reach pins on the far side of an engine. The stage's
own global route (50 passes) ended with none.

Clock tree
----------

The tree builder's latency balancing put 16,287 delay buffers into the gated and muxed
branches of a first tree, for a mean latency of about 30 ns, after its timing of the fabric
group muxes found no paths (``CTS-0179``). The tree is now built with
``-no_insertion_delay``, and ``flow/wendover_ime/cts.tcl`` balances the engines by hand.

With each engine's clock mux and gate left where placement put them, in the hub, E6's
registers trailed the top's by about 550 ps. The placement hook now stands them beside each
engine's clock pin. The hook then put nine BUFx12 in front of each of the four core group
trees and up to nine in front of each engine's pin::

    Top registers' mean clock arrival at SS 813.2 ps; engine registers 1009 936 885 929 865 913 938 1023 ps (latency 241.1 ps)
    Core groups: 9 delay buffers each, mean arrival 1004.8 ps
    Engine 0: 0 delay buffers, registers +4.4 ps from the top's mean
    ...
    Engine 7: 0 delay buffers, registers +17.8 ps from the top's mean

Every engine's registers now lie within 18 ps of the top's mean arrival, at the cost of a
mean insertion delay of about 1.0 ns at SS.

The gate of each engine clock now stands about a millimetre from the registers that enable
it, and ahead of the engine's own 241 ps of tree, so its gating check fails::

    Endpoint: u_engine_clock6.u_gate.u_cell
              (rising clock gating-check end-point clocked by clk_core)
    ...
    u_engine_clock6.u_gate.u_cell/ENA (ICGx1_ASAP7_75t_R)    1842.4
    ...
                            -404.0   slack (VIOLATED)

The enable leaves the core reset synchronizer and the slot scheduler in the hub. It needs a
register beside each engine, clocked ahead of the gate, which is an RTL change.

Global route
------------

The first run of the global route stage reached no overflow, then stopped in the
incremental route after its slew repair (234 buffers)::

    [ERROR GRT-0116] Global routing finished with congestion.

The stage now lets that route through and reports it. For this run, the top was globally
routed without the stage's repairs (no overflow, 13 minutes), and detailed routing started
from there. With global-route parasitics and no repair after the tree, the top's worst
setup slack at SS was -469 ps and its total -29.8 ns.

Detailed route
--------------

Detailed routing ran on 12 threads. Its first pass took 85 minutes and left 35,802 markers,
spread over every layer from M2 to M6 and most of them on M2::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Metal Spacing      145    890      0   1836      0   1896      0    256      0     85      0     10
    Short                0   4198    182   1453     27   1920     80    248     53    419     23      1
    eolKeepOut           0   6768      0   1994      0   2688      0    338      0     48      0      3

The second pass had reached 20% (28,786 markers) after 26 minutes when the run was stopped,
since it could not have ended within the session. The engine's first pass left 13,404
markers over a denser block, so the top's cells, which sit in the hub and spine with about
9,100 hold buffers from the tree stage, route far worse than their density suggests. The
picture of the globally routed top (``doc/images/wendover_ime.png``) shows most of the top's
cells packed into a block at the hub end of the spine, beside E1, while the spine east of E3
is nearly empty. The marker map was not read before the run was stopped; that block, the
hold buffers that the group delays forced, and the CTU port buffers in the E0 to E1 channel
are the first suspects.

Not reached
-----------

The routed repair, fill, final database, GDS and sign-off run of the top, flat timing of the
routed levels and the top's routed shift IR drop.

An early sign-off run on the top's clock tree database (ideal clocks, no parasitics) passes
``constrained`` (26 items, every mode), ``exceptions``, ``sdc`` (30 items) and the tap check,
so the constraints of all three modes leave no endpoint unconstrained.
