Run 021: survivor registers on an enable, far leaves, port roots trimmed, routed repair on
==========================================================================================

The top was rebuilt from synthesis at 47101a3 against run 020's engine (whose files did not
change), with four changes, each aimed at a class of run 020's sign-off misses:

* the survivor selector's survivor registers take an enable on the free-running clock instead of
  a clock gate (``rtl/top/ime_survivor_selector.sv``);
* after the tree's balancing, registers more than 40 um from their leaf buffer hang on a buffer
  of their own (``split_far_leaves`` in ``flow/wendover_ime/cts.tcl``);
* group roots whose port registers average more than 25 ps after the clock's mean give up delay
  buffers (``trim_port_roots``, same file);
* the routed repair runs for the top (``route_eco 1``).

The shift session's new balance of the shift clocks (c3644f3, landed before this run and not
built through until now) is in this build too. The engine was not rebuilt; its sign-off of run
020 stands.

A tried change that did not build
---------------------------------

The first version also copied the selector's 16 held costs onto the free-running clock ahead of
the compare, a fourth selection cycle (survivor latency 13.9 of 16 cycles in ``make latency``).
On that netlist the tree builder stopped with a segmentation fault in ``cloneClockGaters`` /
``findLongEdges`` at the start of ``clock_tree_synthesis``, twice on the same database. A build
of the copy alone crashed the same way, and a build of the survivor enable alone did not, so the
copy was dropped; the held costs stay gated and the routed repair takes their paths. The crash
is the tree builder's, on a legal placed database; no smaller case was made.

That build of the survivor enable alone (synthesis to the tree, at four threads) is the one that
continued: the top's stages now run on four threads (global route on seven, detailed route and
routed repair on 14), and its checkpoints through the tree were taken into the build folder with
their stamps rewritten for the landed files, whose content is the same. A later rebuild from
synthesis at four threads in a scratch build folder, from the landed files, gave the same
synthesized netlist and the same detailed placement database, byte for byte (same MD5).

Flow figures
------------

From ``build/wendover_ime/logs`` and ``reports`` of this run (the flow's own timing):

.. list-table::
   :header-rows: 1

   * - stage
     - run 020
     - run 021
   * - tree: far leaf registers moved
     - -
     - 40 registers on 28 buffers
   * - tree: port roots trimmed
     - -
     - 1 delay buffer (the formatter's root, +27.6 ps before)
   * - tree: port registers of ``clk_core`` against the mean
     - -19.9 to +51.4 ps, 22 of 196 beyond 47 ps
     - -12.9 to +11.3 ps, none beyond
   * - tree: shift hold at SS, before balance, before repair, after
     - -236.3 ps at sign-off (D pins left out of the repair)
     - -265.6, -73.3 and +11.1 ps (82 hold buffers); at FF -32.9 and +10.0 ps (326)
   * - global route: repair after the first route
     - setup -59.7 ps, 4,638 hold buffers
     - setup -45.6 ps (``res_data[17]_reg``), 2,708 hold buffers
   * - global route: overflow
     - 0 after 9 and 7 extra iterations
     - 0 after extra iterations
   * - detailed route, 14 threads
     - 17,313 markers after the first pass, then 0
     - 17,560, 2,073, 985, 17, 4, 3, 3, 0 (1,953 s)
   * - routed repair: slew
     - off
     - 176 slew and 1 capacitance misses found; 25 resized, 35 buffers
   * - routed repair: setup
     - off
     - -125.5 ps to -46.4 ps on the extracted wires, 439 resized, 12 cloned
   * - routed repair: hold (scan_en free)
     - off
     - -59.3 ps, 1,314 endpoints, to +10.0 ps with 2,634 hold buffers
   * - routed repair: reroute
     - off
     - 3,024 cells new, moved or resized; 19,556 nets rerouted; 31,343 markers after the first
       pass, then 1,388, 601, 20, 0; 2,304 s for the stage
   * - final, setup at SS
     - -115.3 ps
     - -87.2 ps (``engine_hub[72]_reg`` to ``u_builder.chosen_y[6]_reg``)

An earlier trial of the routed repair on run 020's routed database (in a scratch folder, six
threads) changed 1,263 cells and rerouted 11,278 nets; its detailed route stopped in the second
pass on a pin without an access point (DRT-1231), and the stage fell back to routing every
signal net again, which was stopped. In this run the reroute ended without that stop.

Sign-off
--------

``signoff run signoff/wendover_ime.toml -j 10 --record`` at 47101a3 on the final database ended
in about 65 minutes (``drc`` 3,704 s)::

    SIGNOFF FAIL wendover_ime (not signed off): 26 passed; failed: levels; open: slack, clocks,
    electrical; not applicable: frozen, antenna, faults, record

``levels`` failed because the engine's sign-off report was made before the commit changed a file
that it fingerprints (``rtl/top/ime_survivor_selector.sv``), not for a figure of the engine; the
engine's database did not change. The engine's sign-off is run again at this commit (below).
``drc``, ``routing``, ``lvs``, ``rtl``, ``macros``, ``ir`` and ``gatesim`` pass. Figures written
to ``runs/signoff.csv``: 32,405 cells at synthesis, 9,170.4 um2 of cells, 1.545 m of wire,
495.1 mW at the workload.

.. list-table::
   :header-rows: 1

   * - check
     - run 020
     - run 021
   * - slack, func setup at SS
     - -115.3 ps, ``u_selector.cost[195]_reg`` to ``u_selector.beats[174]_reg``, 240 endpoints
     - -87.2 ps, ``engine_hub[72]_reg`` to ``u_builder.chosen_y[6]_reg``, 154 endpoints (TNS
       -2.90 ns, against -6.55 ns)
   * - slack, func hold
     - -64.2 ps at SS, -57.7 ps at FF (415 endpoints, port paths)
     - -16.7 ps at FF, ``chain_cost[50]_reg`` to ``u_selector.cost[216]_reg/SI``, 2 endpoints;
       none at SS
   * - slack, shift hold
     - -236.3 ps at SS, -175.8 ps at FF
     - -3.0 ps at SS (``scan_in[91]`` to ``u_engine4/scan_in[11]``, 1 endpoint), -8.6 ps at TT,
       -24.8 ps at FF (45 endpoints); ``scan_phase[1]`` output hold -16.0 ps at TT and -35.8 ps
       at FF
   * - clocks, clock pin slew at TT
     - 133.6 ps, 24 pins
     - 130.1 ps at ``scan_phase[0]_reg/CLK``, 15 pins
   * - clocks, port skew
     - 51.4 ps at SS, 30 of 196 over
     - every item passes
   * - electrical
     - 173 pins over 320 ps at SS, 6 at TT, 4 at FF; 1 capacitance miss
     - 107 at SS (worst ``_33824_/Y``, 0.381 ns), 3 at TT and FF; no capacitance miss
   * - drc, routing, lvs, rtl
     - pass
     - pass

``signoff run signoff/ime_engine.toml -j 10 --record`` was run again on run 020's engine database
(unchanged, its files as at bc64a40) with 47101a3's tree, and gave the figures of run 020::

    SIGNOFF PASS ime_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +2.753 ps at SS and hold +9.259 ps. After it, ``signoff run signoff/wendover_ime.toml
--only levels`` on the top passes (1 of 1); the top's full sign-off was not run again.

Own scripts
-----------

The project's own scripts on the routed levels of this run:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``make layout-check LEVEL=wendover_ime``
     - passes: 11.7% SLVT, 12.000 um channels
   * - ``make scan-check LEVEL=wendover_ime``, ``make scan-sim LEVEL=wendover_ime``
     - pass: 180 chains, 74,085 flops simulated through shift, capture and unload
   * - ``make ir-func``
     - passes: engine 0.47% and 0.50%, top 2.43% and 2.32%, both levels 2.90% and 2.82% against
       3% (estimates: typical SRAM power, the engine's abstract at the top)
   * - ``make ir-shift``, ``make ir-capture``
     - pass: both levels 0.47% and 0.45% in shift, 0.60% and 0.58% in capture (estimates)
   * - ``make flat-timing``
     - fails all six sessions: func and capture setup -180.8 ps at SS (``broadcast_edge[145]_reg``
       into engine 7's CTU buffer, through a 606 ps stage into a hold buffer behind the engine's
       pin), hold -64.4 ps at FF (``scan_in[70]`` into ``u_engine3``); shift hold -4.0 ps at SS
       and -67.7 ps at FF (``scan_phase[1]_reg`` to the ``scan_phase[1]`` output); run 020:
       -232.4 ps setup, -233.3 ps shift hold at SS
   * - ``make handoff RUN=021``, ``make chain-file-check``
     - ``make handoff RUN=021`` wrote 42 files with their manifest; ``make chain-file-check`` passes
       at both levels (``ime_engine``: 20 chains, 8,073 flops; ``wendover_ime``: 180 chains,
       74,085 flops, every flop in its shifted place)

What the remaining misses come from
-----------------------------------

* **Setup** (154 endpoints at SS): the worst path starts at a survivor register on
  ``clone_1_u_core_group3``'s tree, whose leaf reaches it at 1,172 ps, and ends at the request
  builder on group 0's tree at 917 ps, with seven hold buffers in a row behind the launching
  register. Those buffers serve a second load of the same net, the spine's pipeline register
  towards the engines, whose clock comes later; the hold repair put them ahead of the fork. The
  registers of one root still spread over more than 200 ps, so balancing the roots' means does
  not balance such a pair. Clock arrival at SS of each core root's registers on the routed
  top with its extracted wires (an analysis script outside the flow, func mode):

  .. list-table::
     :header-rows: 1

     * - root
       - registers
       - min, mean, max (ps)
     * - ``u_core_group0``
       - 661
       - 958, 1,007, 1,115
     * - ``clone_1_u_core_group0`` (the formatter)
       - 512
       - 1,072, 1,083, 1,101
     * - ``u_core_group1``
       - 1,263
       - 1,071, 1,103, 1,171
     * - ``u_core_group2``
       - 1,358
       - 1,105, 1,153, 1,273
     * - ``u_core_group3``
       - 32
       - 1,085, 1,086, 1,088
     * - ``clone_1_u_core_group3``
       - 1,491
       - 1,028, 1,106, 1,342

  The roots' means, within 14 ps of each other after their balancing at the tree stage (placement
  estimate, before the clock gates moved and the repairs), lie 146 ps apart once routed,
  and ``clone_1_u_core_group3``'s registers spread over 314 ps. The next step is a tree whose
  gated branches and far subtrees are balanced inside each root, judged at the tree stage and
  again at global routing.
* **Clock slew** (15 pins over 60 ps at TT, worst ``scan_phase[0]_reg/CLK`` at 130.1 ps): the far
  leaf pass only looked at the tree builder's leaf nets (``clknet_*``), and ran before
  ``repair_clock_nets`` buffered the clock's trunk, which left the phase counter's two
  registers 144.5 and 69.1 um from the trunk buffers that drive them. The pass now takes every
  net that clocks a register and runs again after that repair (landed after this run; on this
  run's tree database, in a scratch session, it moved those 2 registers onto 2 buffers and a
  second pass found nothing). The tree stage at 96911cf, rebuilt from synthesis in a scratch
  build folder, ran through in 1,372 s: 42 registers on 30 buffers in the first pass, none in
  the second, shift hold +11.1 ps at SS and +10.0 ps at FF after its repair as in this run; it
  was not routed or signed off. The other 13 pins over were not traced.
* **Electrical** (107 pins over 320 ps at SS): the routed repair found 176 and fixed most; the
  rest, and 3 at TT and FF at ``clone_1_u_core_group0.u_cell/A2``, a group mux's clock input fed
  through ``wire4526``, remain.
* **Shift hold** at FF (45 endpoints, -24.8 ps) and the ``scan_phase[1]`` output hold: the
  routed repair repairs func hold only; the shift session's repair holds at the tree (+10.0 ps at
  FF) but the routed wires take part of it back.
