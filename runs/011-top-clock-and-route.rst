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
routed without the stage's repairs, and detailed routing started from there.
