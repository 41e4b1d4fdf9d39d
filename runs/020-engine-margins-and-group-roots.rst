Run 020: the engine's margins blocked, and the top's group roots balanced
=========================================================================

The engine was rebuilt from its power grid on with routing blockages over its east and west
margins (bc64a40), signed off again, and the top was rebuilt from its floorplan against the new
views with a new balance of its clock tree's group roots (94c09f8). Both levels ran on the
machine of run 019 (engine stages at 8 threads, the top at 7 and its detailed route at 14).

Engine margins
--------------

Run 019 found that the engine's detailed router put wires into the 1.08 um margin east of the
core, which the placed abstract (from the placement, whose shapes end at the core's edge) left
free and the top routed through: 3 shorts at the top's ``lvs`` and the ``macros`` miss.
``flow/ime_engine/pdn.tcl`` now puts a routing obstruction on each of M1 to M6 over the die's
strips west and east of the core. The north margin holds the engine's ports and the south one
its 42 scan ports, so both stay open: a first build that also blocked the south margin stopped
in global routing with 117 overflows, 30 of them scan port nets on the south edge in gcells of
no capacity (GRT-0116). With east and west blocked only, the engine's global route ended without
overflow after its extra iterations, and the detailed route in 1,628 s at 8 threads.

``write_abstract_lef -bloat_occupied_layers`` counts the obstructions as occupied, so both of the
engine's abstracts now cover the die (0 to 146.88 um) on M1 to M6; the obstructions of
``views/ime_engine.lef`` and ``views_placed/ime_engine.lef`` are the same, line for line (run
019: 145.8 against 146.723 um).

Engine sign-off
---------------

``signoff run signoff/ime_engine.toml -j 6 --record`` at 94c09f8 (the engine's files as at
bc64a40) on the rebuilt final database ended in 1,390 s::

    SIGNOFF PASS ime_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - run 019
     - run 020
   * - setup at SS, func
     - +4.974 ps
     - +2.753 ps (``u_windows.data_swap_reg`` to ``candidate_rows[465]_reg``)
   * - hold at FF, func and shift
     - +9.288 ps
     - +9.259 ps
   * - shift hold at SS
     - -
     - +23.4 ps (``scan_in[1]`` to ``u_decimator.chain[414]_reg/SI``)
   * - clock pin slew at TT
     - 27.5 ps
     - 29.9 ps (``u_windows.data_pair_reg/CLK``)
   * - port register skew at SS
     - 29.1 ps
     - 30.5 ps, against 47.15 ps
   * - static drop, VDD and VSS
     - 0.320%
     - 0.306% and 0.254%, against 0.4% (typical SRAM power: an estimate)
   * - cell area, wire length
     - 7,259.8 um2, 372,065 um
     - 7,258.2 um2, 370,976 um
   * - mutants
     - 2 of 2
     - 2 of 2; survivors 15, 90, 95 and 109 as in run 019

The top's clock groups
----------------------

Run 019's routed top missed setup by 193.1 ps at SS from ``chain_cost[98]_reg`` to
``chain_cost[128]_reg``: the launch register's clock arrived at 1,416 ps and the capture
register's at 943 ps after its edge, 473 ps of skew on a path between two clock groups. The
clock arrival of every register below each group mux was read on run 019's final database with
its SPEF at SS (a script of this run, not committed)::

    root                        registers  min    mean   max (ps)
    u_core_group0.u_cell              661   977   1016   1122
    clone_1_u_core_group0.u_cell      512  1089   1094   1100
    u_core_group1.u_cell             1263   997   1014   1072
    u_core_group2.u_cell             1358  1221   1279   1372
    u_core_group3.u_cell               35   872    944    956
    clone_1_u_core_group3.u_cell     1488   964   1045   1166

The tree is built without insertion delay, so each group mux, and each clone of one that the
tree builder makes in its own session (the clones are not in the placed database and are in
the tree's), has a tree of its own balanced against no other; the tree stage then put the same
nine delay buffers at every root. Group 2, along the middle spine, came out 260 ps after the
others. Two more causes showed in the same database:

- The tree stage feeds a late clock gate from an earlier node of the tree. It had moved refill
  slice 2's eight gates (at x = 130 um) onto a node of group 2's tree whose driver stands at
  x = 338 um: their clock pins read 0.55 ns of slew at TT at sign-off, and the node's 76 fF made
  the subtree below it 111 ps slower.
- The phase-gate clones' SE pins were tied from 660 um away (1.57 ns of slew at sign-off) and
  ``u_fabric_reset_in_core.stages[1]_reg/SETN`` from 400 um (0.87 ns): the shift-mode session
  gave each extra load of a tie cell a tie of its own beside it, but left the original tie,
  with the load that kept it, where it stood.

The tree stage (``flow/wendover_ime/cts.tcl``, 94c09f8) now balances each root on its own: it
fixes a target from the latest root's mean and the latest engine's registers, and gives each
root the number of delay buffers nearest to its shortfall (a buffer there is about 23 ps at
SS). A first version that raised the target each round ratcheted it up by overshoots. A root
that clocks registers on port paths is measured at those alone; measured at all its registers,
group 0's root left the decoder's held-data registers, three buffers below their clock gate, up
to 82 ps after the mean, with 128 of the 196 port registers of ``clk_core`` outside the 47 ps
window (at the middle of their range: 103; at the latest less 40 ps: 66; at their mean: 23,
kept, and 22 in the build). These variants were judged on run 019's placed top with the same
engine views, after the balancing and before any repair. A gate now moves only to a node within
80 um, long clock wires are buffered after the balancing (``repair_clock_nets``), and each tie
moves beside its load.
A first top tree built this way (on the rebuilt placement, against the rebuilt engine's views)
came out of the tree stage with setup +5.3 ps after the tree's repair, but its global route stage
read -448.5 ps at SS before its repair, at ``broadcast_hub[206]_reg/D``. The path from
``ref_read_address[0]_reg`` ran through twelve hold buffers in a row, put in by the shift-mode
session after the tree (2,496 buffers at SS, 1,108 at FF). That session leaves ``scan_en`` free
so that the gated registers keep their shift clocks, and so it also timed hold at every scan
flop's D pin between the shift phases, where a scan flop takes SI. Those checks are false in
shift, and sign-off's shift mode, with ``scan_en`` at 1, times SI alone. The session now sets a
false path for hold to the 9,501 D pins (30ea358), and the run was stopped at global route and
started again from the tree.

The tree stage of the second build, at SS with placement parasitics (the flow's own figures,
from ``build/wendover_ime/logs/4_cts.log``):

.. list-table::
   :header-rows: 1

   * - figure
     - run 019 (tree stage)
     - run 020 (tree stage)
   * - core root means, placement estimate
     - -
     - 942 (group 0, measured at its port registers) and 994 to 1,047 ps
   * - delay buffers at the roots
     - 9 at each
     - by root, to a target of 1,046.1 ps
   * - clock gate moves
     - every late gate with a node above it, in rounds of 29, 27, 20 and 17
     - 78, each within 80 um
   * - port registers of ``clk_core`` outside 47 ps of the mean
     - 0 of 196
     - 22 of 196, up to +51.4 ps
   * - port registers of ``clk_fabric`` outside the window
     - 0 of 4,162
     - 0 of 4,162
   * - setup after the tree's repair
     - -0.06 ps
     - +5.27 ps
   * - func hold after the tree's repair (scan_en free)
     - -155.3 ps (RSZ-0064)
     - -37.5 ps (RSZ-0064)
   * - shift hold buffers, SS and FF sessions
     - 1,594 and 1,166
     - 221 and 214

The global route stage ended without overflow after 9 extra iterations on its first route and 7
on the route after its repair. Its repair after the first route buffered 733 nets for slew with
the new margins; setup read -185.2 ps at SS before the setup repair and -59.7 ps after it
without margin (the repair stopped at -89.7 ps with its 30 ps margin, at the decoder's held-data
gate enable), and hold needed 4,638 buffers. On the final global route the flow read setup
-111.7 ps at ``u_builder.chosen_y[2]_reg/D`` and hold -27.9 ps at SS and -30.7 ps at FF.

The detailed route ran to the end at 14 threads: 17,313 markers after the first pass, then
2,182, 1,064, 10 and 0. The top's routed repair stays off. The flow's own final report read
setup -115.3 ps at SS (``u_selector.beats[174]_reg``) and hold -32.0 ps at SS and -34.7 ps at
FF.

Sign-off of the rebuilt top
---------------------------

``signoff run signoff/wendover_ime.toml -j 10 --record`` at 30ea358 on the final database ended
in about 68 minutes (``drc`` 4,076 s)::

    SIGNOFF FAIL wendover_ime (not signed off): 25 passed; failed: macros, lvs; open: slack, clocks,
    electrical; not applicable: frozen, antenna, faults, record

``macros`` and ``lvs`` failed only on their pending rows, which had nothing left to cover and
are removed; ``drc`` (3 of 3) and ``routing`` (6 of 6) pass as in run 019. Its figures, written
to ``runs/signoff.csv``: 32,019 cells at synthesis, 9,009.4 um2 of cells, 1.515 m of wire,
494.4 mW at the workload.

.. list-table::
   :header-rows: 1

   * - check
     - run 019
     - run 020
   * - lvs
     - 3 shorts, top nets to engine wires in the engines' east margins
     - passes: no short; only the pending row was left to remove (removed)
   * - macros
     - 12 obstructions differ between the engine's abstracts
     - passes; only the pending row was left to remove (removed)
   * - slack, func setup at SS
     - -193.1 ps, ``chain_cost[98]_reg`` to ``chain_cost[128]_reg`` (between groups 2 and 1),
       347 endpoints
     - -115.3 ps, ``u_selector.cost[195]_reg`` to ``u_selector.beats[174]_reg``, 240 endpoints
   * - slack, func hold
     - -77.2 ps at SS, -169.8 ps at FF at a refill entry's clock gate enable (1,064 endpoints)
     - -64.2 ps at SS (``ctu_data[108]`` into ``u_decoder.held_data[108]_reg``), -57.7 ps at
       FF (``res_ready`` into ``res_data[127]_reg``, 415 endpoints)
   * - slack, shift hold
     - -198.1 ps at SS at ``scan_in[177]``, -97.8 ps at FF; output hold -9.4 ps at TT
     - -236.3 ps at SS (``u_engine7/coarse_dy1[5]`` to ``u_selector.dy[110]_reg/D``, 186
       endpoints), -175.8 ps at FF (``u_ref_slice1`` to ``broadcast_hub[178]_reg/D``); output
       hold passes
   * - clocks
     - slew 140.6 ps at TT, 37 pins over 60 ps; port skew passes
     - slew 133.6 ps at TT at ``engine_middle[16]_reg/CLK``, 24 pins over; port skew 51.4 ps
       at SS (30 of 196 port registers over 47.15 ps), 52.7 ps at TT, 53.5 ps at FF
   * - electrical
     - 969 pins over 320 ps at SS (worst 1.57 ns, a tied SE pin); 6 over capacitance
     - 173 pins over at SS (worst 0.44 ns, ``u_decoder.held_data[71]_reg/D``), 6 at TT, 4 at
       FF; 1 over capacitance (23.05 fF against 23.04 fF)
   * - drc, routing, rtl, gatesim, equiv, bench, ir, sdc, constrained, exceptions, crossings,
       mutants and 13 more
     - pass
     - pass

The shift hold misses are the D-pin checks that the flow's shift session now leaves out: sign-off
times them, contrary to what 30ea358's comment assumed (the comment is corrected). In shift each
group mux, engine clock mux and fabric group mux takes the shift clock of its phase, so a path
from a fabric group (``u_ref_slice1``) or an engine to a core group on the same phase is a path on
one clock, and the core groups' trees, delayed to the engines' registers in func, stand about
230 ps after them there. Repairing those checks in the flow is what put twelve hold buffers on a
functional path and func setup at -448.5 ps; what is needed is a balance of the shift clocks
where such paths cross (review row 58). The func hold misses are port paths into the hub: the
decoder's held-data registers hang three buffers below their clock gate, and group 0's root is
balanced at the mean of its port registers, which spread over about 110 ps (row 59).

Own scripts on the routed levels
--------------------------------

- ``make layout-check``: both levels pass. Engine: SLVT 14.3%, utilization 52.6%, clock
  insertion 265.1 to 340.6 ps (skew 75.5 ps). Top: SLVT 12.3%, channels 12.000 um, every clock
  net with parasitics (run 019: 4 without); ``clk_core`` insertion 644.2 to 1,296.3 ps (mean
  1,141.7 ps, the early end the phase counter's registers), ``clk_fabric`` 330.5 to 484.4 ps,
  the engines' clock pins 862.4 to 896.7 ps.
- ``make scan-check`` and ``make scan-sim`` pass at both levels (20 chains and 8,073 flops;
  180 chains and 74,085 flops).
- ``make ir-shift`` and ``make ir-func``: the same drops as run 019 to the last digit given
  (shift 0.47% and 0.45% for both levels; func 2.90% and 2.82%, the top alone 2.43% and 2.32%
  against 2.5%; estimates on typical SRAM power).
- ``make flat-timing`` fails all six sessions: func setup -232.4 ps at SS from
  ``broadcast_edge[157]_reg`` into ``u_engine7/u_ctu_buffers.g_buffer[0].u_buffer.write_data[84]_reg``,
  through a 684 ps stage from the top's ``max_cap4349`` (BUFx24) to the engine's first buffer
  behind its pin; func hold -88.6 ps at SS and -45.4 ps at FF; shift hold -233.3 ps at SS and
  -175.8 ps at FF (review row 60).

- ``make handoff RUN=020`` wrote both levels' views, 42 files with their manifest, from the
  final databases of this run; ``make chain-file-check`` passes at both levels (20 chains and
  8,073 flops; 180 chains and 74,085 flops).
- ``make ir-capture``: 0.60% and 0.58% for both levels with 2 pulses in 64 cycles, as in run 019.

CI from a clean clone with an empty HOME passed at 30ea358 and at 210a6d7 (10 of 10 steps, about
18 minutes each).

What comes next
---------------

- Shift clocks (row 58): in shift the trees of the core groups, the fabric groups and the
  engines hang from one phase gate, and only the core roots carry the delay that func needs.
  Delay on the shift clock inputs of the muxes alone lines them up in shift without touching
  func. The shift session now does this (``balance_shift_clocks`` in
  ``flow/wendover_ime/cts_shift.tcl``) and times the D pins again. Judged on run 020's tree
  database in the SS session alone, after this run and not built through: each mux's shift
  input waits until its registers meet the latest tree of its phase (the fabric groups by 208
  to 333 ps, engines 3, 4 and 7 by 226 to 345 ps), 107 delay buffers in all; shift hold went
  from -214.6 ps (TNS -11.7 ns, D pins included) to -22.9 ps before the repair, and the repair
  then needed 22 hold buffers to reach +10.7 ps, where run 020's build had taken 221 at SS with
  the D pins left out. A first trial that met the core groups' mean instead of the latest tree
  read +1.0 ps with 96 buffers before any repair. Shift setup stays at +935.6 ps.
- Port registers (row 59): feed the decoder's held-data gate earlier, or give its subtree one
  level less, so that group 0's port registers fit the 94 ps window.
- The broadcast into the engines (row 60) and the survivor selector's setup: buffering at the
  engines' pins, and the selector's pipeline stage that the survivor latency (12.9 of 16
  cycles) allows.
