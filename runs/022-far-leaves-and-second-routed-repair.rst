Run 022: far leaves on every clock net, a second routed repair on the repaired wires
====================================================================================

The top was rebuilt from its tree stage against run 020's engine (whose files did not change),
with two changes:

* the far-leaf pass of the tree stage takes every net that clocks a register and runs again
  after ``repair_clock_nets`` (96911cf; run 021's clock slew misses were on nets that were not
  the tree builder's leaves);
* a second routed repair, ``flow/wendover_ime/eco_late.tcl``, runs after the first in the
  same stage (a01e1a2, a9fedc6, f04928a, 15642da). It extracts the first repair's database and
  repairs on those wires, one mode a session: slew at SS (drivers of pins over the limit take
  the next drive strength; a net whose driver has none larger takes a buffer halfway), func
  setup and hold at SS and FF, shift hold at FF and then at SS (each corner alone, as the
  tree stage's shift session does), with delay buffers in front of an output port that the
  hold repair leaves; then one legalization of the new and resized cells and a reroute of
  the nets they changed.

How the build ran
-----------------

``make top`` at 5d3f169 rebuilt the tree, global route and detailed route (the synthesis and
placement stamps were unchanged). When the detailed route had ended, that make was stopped and
``make top`` started again at a9fedc6, whose Makefile adds the second repair to the routed
repair stage; it ran the first repair and stopped in the second one's slew session, on a halfway
buffer for an engine output (the buffer's threshold voltage was taken from the engine's master
name). f04928a fixes that. The second repair was then run by hand with the stage's own command
and thread count on the first repair's database of that make, which a new make reruns to the
same database from the same files; the stage's stamp was rewritten for the landed files, and
``make top`` ran fill and the final stage.

That database's sign-off (first run, below) found 34 nets without a wire: 34 of the 264 nets
that the repair sessions had made got no global route in the routing session, where they were
only reconnected. 15642da makes such nets again inside the router's session and fails the step
on any net left without a wire; its routing session was run again by hand on the same repaired
database (the earlier sessions' outputs were unchanged), then fill and the final stage by make.

The step's new check, its lines taken out of ``eco_late.tcl`` into a session of their own
(scratch), fails on the database of that first routing session ("34 nets without a wire after
routing: net22628 net22630 ...") and passes on the one of the second.

Flow figures
------------

From ``build/wendover_ime/logs`` and ``reports`` of this run (the flow's own timing):

.. list-table::
   :header-rows: 1

   * - stage
     - run 021
     - run 022
   * - tree: far leaf registers moved
     - 40 registers on 28 buffers (leaf nets only)
     - 42 registers on 30 buffers; none in the second pass
   * - tree: shift hold at SS after its repair, at FF
     - +11.1 ps, +10.0 ps
     - +11.1 ps, +10.0 ps (the tree stage at 96911cf in a scratch folder gave the same)
   * - tree stage time
     - -
     - 1,541 s
   * - global route: repair after the first route
     - setup -45.6 ps, 2,708 hold buffers
     - setup -63.3 ps (``u_decoder.u_held_gate.u_cell/ENA``), 3,925 hold buffers
   * - global route: overflow, time
     - 0 after extra iterations
     - 0 after 10 and 3 extra iterations; 1,796 s
   * - detailed route, 14 threads
     - 17,560 markers after the first pass, then 0 (1,953 s)
     - 17,700, 2,162, 914, 19, 5, 3, 3, 0 (2,165 s)
   * - first routed repair
     - 3,024 cells changed, 19,556 nets rerouted
     - slew: 158 found, 28 resized, 35 buffers; setup: 233 resized, 2 cloned (-88.8 ps left);
       hold: 811 endpoints, 740 buffers; 973 cells changed, 9,009 nets rerouted, 19,519
       markers after the first pass, then 782, 374, 12, 0
   * - second repair: slew at SS
     - -
     - 91 pins over on the extracted wires; 90 drivers sized up, 3 halfway buffers
   * - second repair: func setup at SS
     - -
     - -91.8 ps, TNS -1.95 ns, to -91.8 ps, TNS -0.61 ns (50 resized, 1 cloned)
   * - second repair: func hold
     - -
     - -0.1 ps to +4.1 ps (56 buffers)
   * - second repair: shift hold at FF, at SS
     - -
     - FF -50.7 ps to +6.5 ps (196 buffers, 8 in front of ``scan_phase[1]``, which ends at
       +6.5 ps); SS +24.5 ps, nothing to do
   * - second repair: reroute
     - -
     - 693 nets, 3,795 markers after the first pass, then 88, 50, 0 (2,373 s for the second
       repair's sessions)
   * - final, setup at SS
     - -87.2 ps
     - -91.8 ps, TNS -0.66 ns (``u_selector.cost[251]_reg`` to ``u_selector.beats[189]_reg``)

On run 021's routed repair database (a scratch folder) the same sessions had found 107 slew
misses (106 sizings, 4 halfway buffers), func hold -32.0 ps (+9.7 ps after 122 buffers), setup
-87.2 ps to -53.2 ps and TNS -3.07 to -0.38 ns, and shift hold at FF -35.8 ps (+10.0 ps after
200 buffers); its routing session was stopped in the first detailed pass, so it was not
judged.

Sign-off
--------

``signoff run signoff/wendover_ime.toml -j 10 --record`` at 15642da on the final database
ended in about 72 minutes (``drc`` 4,316 s)::

    SIGNOFF FAIL wendover_ime (not signed off): 27 passed; failed: clocks; open: slack,
    electrical; not applicable: frozen, antenna, faults, record

``clocks`` failed on one item only: its pending row (``wendover_ime:clocks``, run 021's clock pin
slew) matched no miss, and sign-off asks for such a row to go. The row is taken out with this
record. Figures written to ``runs/signoff.csv``: 9,153.5 um2 of cells, 1.544 m of wire, 495.1 mW
at the workload.

After the row was taken out, ``signoff run signoff/wendover_ime.toml --only clocks -j 4`` (its
own output folder) passed 33 of 33 items. The top's full sign-off was not run again.

CI from a clean clone with an empty HOME at 15642da passed (10 of 10 steps, 1,222 s, run beside
the hand-off and the clocks run).

A first sign-off run on the database before 15642da's routing session (stopped after about 25
minutes, once its results were read) had failed ``lvs`` (34 nets open, each a hold buffer's
output) and ``parasitics`` (the same 34 nets without values); this run passes both.

.. list-table::
   :header-rows: 1

   * - check
     - run 021
     - run 022
   * - slack, func setup at SS
     - -87.2 ps, ``engine_hub[72]_reg`` to ``u_builder.chosen_y[6]_reg``, 154 endpoints, TNS
       -2.90 ns
     - -91.8 ps, ``u_selector.cost[251]_reg`` to ``u_selector.beats[189]_reg``, 20 endpoints,
       TNS -0.51 ns
   * - slack, func hold
     - -16.7 ps at FF, 2 endpoints (``SI`` pins)
     - -8.6 ps at FF, ``res_ready`` to ``res_data[127]_reg/D``, 29 endpoints; -1.4 ps at TT, 1;
       none at SS
   * - slack, shift hold
     - -3.0 ps at SS (1), -8.6 ps at TT, -24.8 ps at FF (45); ``scan_phase[1]`` output -35.8 ps
       at FF
     - -9.4 ps at FF, ``scan_in[176]`` to ``u_engine_clock0.gate_enable_reg/SI``, 1 endpoint;
       none at SS or TT; the ``scan_phase[1]`` output meets hold
   * - clocks
     - clock pin slew 130.1 ps at TT on 15 pins
     - every clock item passes; the check fails only on its pending row, which now matches
       nothing (the row is taken out after this run)
   * - electrical
     - 107 pins over 320 ps at SS, 3 at TT and FF
     - 6 at SS (worst ``return_edge6[41]_reg/D`` 0.436 ns, an engine 6 output, and
       ``_33062_/Y`` 0.334 ns), 1 at TT and FF (the same pin); no capacitance miss
   * - drc, routing, lvs, rtl, ir, parasitics
     - pass
     - drc, routing, lvs, rtl, ir and parasitics pass; ``levels`` passes on the engine's
       report of 47101a3

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``make layout-check LEVEL=wendover_ime``
     - passes: 11.8% SLVT, 12.000 um channels; ``clk_core`` insertion 670.4 to 1,398.6 ps at
       SS (mean 1,152.6 ps) over 5,327 registers, engines' clock pins within 36.3 ps
   * - ``make scan-check LEVEL=wendover_ime``, ``make scan-sim LEVEL=wendover_ime``
     - pass: 180 chains, 74,085 flops simulated through shift, capture and unload
   * - ``make flat-timing``
     - fails all six sessions: func and capture setup -175.7 ps at SS (``broadcast_edge[166]_reg``
       into engine 7's CTU buffer, as in run 021), hold -63.8 ps at FF (``res_ready`` to
       ``res_data[127]_reg``); shift hold -15.8 ps at SS (``scan_in[165]``) and -30.2 ps at FF
       (engine 0's registers to ``scan_out[13]``)
   * - ``make ir-shift``
     - passes: engine 0.11%, top 0.36% and 0.34%, both levels 0.47% and 0.45% (estimates)
   * - ``make ir-func``, ``make ir-capture``
     - pass: func, top 2.43% and 2.32%, both levels 2.90% and 2.82% against 3%; capture, both
       levels 0.60% and 0.58% (estimates: typical SRAM power, the engine's abstract at the top)
   * - ``make handoff RUN=022``, ``make chain-file-check``
     - ``make handoff RUN=022`` wrote 42 files with their manifest (at 310e491, with two
       documents changed and not yet committed, as the manifest says); ``make chain-file-check``
       passes at both levels (``ime_engine``: 20 chains, 8,073 flops; ``wendover_ime``: 180
       chains, 74,085 flops)

What the remaining misses come from
-----------------------------------

* **Setup** (20 endpoints at SS, all in the survivor selector's compare): the launching cost
  register sits behind a hold gate (``u_selector.g_hold[6]``), whose gate the root's tree
  reaches at 1,080 ps and whose own subtree of four levels reaches the register at 1,341 ps;
  the capturing ``beats`` register, on the free-running branch of the same root, is reached at
  995 ps in the capture path (early derate), 1,106 ps with the reconvergence credit of 110.7 ps.
  Those arrivals are from the same path timed in a scratch session on the first repair's
  database and its extraction, whose worst slack (-91.8 ps) is sign-off's. The data path crosses four wire buffers (about 190 ps) from the cost registers to
  the compare. The first and second repairs took the TNS from -3.07 ns to -0.51 ns but not the
  worst path. Balancing gated subtrees inside each root, or the compare's extra stage that the
  survivor latency allows (12.9 of 16 cycles; its first form crashed the tree builder, run
  021), is the next step.
* **Func hold at FF** (29 endpoints, ``res_ready`` into the result registers): sign-off times the
  port against a register clock pin (``-reference_pin``), and the flow's constraints against
  the mean arrival; the second repair left these paths at +4.1 ps, short of its 10 ps margin,
  with setup at SS in view (the same input has 470 ps of input delay for setup).
* **Shift hold at FF** (1 endpoint, ``scan_in[176]``): an input port path as above.
* **Electrical** (6 pins at SS): the worst is an engine output whose net the second repair's
  extraction did not show over the limit; the second repair sized 90 drivers and split 3 nets,
  and the rest were not traced.
* **Flat timing**: the engine's view does not show the wire and hold buffer behind its CTU
  input pins (setup), and the ports' budgets differ from a flat session's (hold); unchanged in
  cause since run 021.
