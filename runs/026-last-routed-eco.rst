Run 026: the top's last routed ECO on sign-off's port budgets
===============================================================

Run 025's routed repair database of the top (built at d3f5be5 and 32aba1d, against run 024's
signed-off engine) goes through one more ECO before fill: ``flow/wendover_ime/eco_last.tcl``,
which the top's fill stage now runs (17a76b3, ``make build/wendover_ime/6_final.gds`` from the
fill stage, 14 threads). The RTL, the constraints, the engine and every stage up to the routed
repair are run 025's.

What run 025's final database missed
-------------------------------------

Read with one corner a session on run 025's final database and its SPEF (scratch STA at
9359c44, the flow's libraries and ``func.sdc``), as sign-off times it:

- Port skew. 196 core port registers at SS stood from -88.0 to +46.1 ps of the mean
  (1,116.1 ps), 125 of them beyond the 47.15 ps window: the decoder's 128 CTU registers below
  the held-data clock gate (-47 to -52 ps at SS, about -31 at TT, -22 at FF),
  ``u_decoder.ready_reg_reg`` and ``u_decoder.held_reg`` (-88.0 and -85.6 ps at SS). The
  tree stage had balanced them to within -27.5 to +28.6 ps on estimated wires; the routed
  clock wires moved them. The result port's 66 registers stood at +35 to +46 ps at every
  corner. Sign-off also counts the two reset synchronizers' last stages, which the tree
  stage's search missed (it took the endpoint of each path to an output port for its
  start): ``u_core_reset.stages[1]_reg`` at -164.3, -116.0 and -89.1 ps at SS, TT and FF,
  and ``u_fabric_reset.stages[1]_reg`` at -107 ps at SS and -59 ps at FF.
- Setup at SS, -89.1 ps: ``ctu_data[24]`` into the decoder's held word, whose register stood
  119 ps before the reference pin. The input path carried six hold buffers of earlier repairs.
  Behind it, the paths from ``engine_idle[6]_reg`` (clocked 1,265 ps after the edge) through
  an AND5, an AND4 and an OR3 into ``broadcast_hub[53..56]_reg`` and ``coarse_seq[0..1]_reg``
  (clocked about 1,040 ps after it), -69.0 ps.
- Hold at FF, -38.9 ps, ``res_ready`` into ``res_data[10]_reg``. Sign-off takes the reference
  pin nearest the FF mean; the flow's two-corner sessions take the one pin nearest both
  means. The input budget's minimum of 0 ps counts from that pin's early latency (x0.95), the
  capture from the register's late latency (x1.05), with no common path credited, so at
  about 0.74 ns of latency at FF a path into a register 38 ps after the mean needs about
  150 ps; the longest res_ready branch has 316 ps at SS for its setup. On the same branches
  the earlier repairs had put hold buffers on the shared trunk (77 ps at SS).
- 13 pins over the 320 ps slew limit at SS (worst ``wire4279/A``, 370.9 ps).
- Parasitics: the tie cell ``scan_tie_lo`` bears the name of its net, and a SPEF names nets
  and instances in one map, so the reader took the pin ``scan_tie_lo:L`` for a node of the
  net (``STA-1652 pin scan_tie_lo:8 not found``) and the net read as partly extracted.

``signoff run signoff/wendover_ime.toml --only routing -j 6 --out
build/signoff/wendover_ime_025r`` on run 025's final database: PASS (6 of 6 items, 2,002 s).

The ECO
-------

In sessions of one phase each, on a copy in ``build/wendover_ime/eco_last``:

- Extraction with the cut layers' resistance from the platform's wire models (17.2 ohm a V1 to
  V3 cut, down to 6.3 on V8), which the technology LEF does not give.
- Slew (``eco_late.tcl``'s phase, SS): 21 drivers sized and 1 buffer halfway along a net; 13
  pins over before.
- Measuring, one session a corner: 4,360 port registers, the reset stages included.
- Port-register clocks: the held-data clock gate takes 2 clock buffers (all its 128 registers
  early), ``ready_reg`` and ``held_reg`` 3 each, five leaves of the reference slice's entry-0
  gate 1 each, the fabric reset's last stage 4; 17 buffers. The core reset's last stage is
  left: its outputs have -1.6 ps of setup at SS (``ctu_ready``, through the domain's reset
  tree) and 22.7 ps into ``u_formatter.skid_valid_reg``, against the 150 ps it would need.
  The tie cell is renamed ``scan_tie_lo_cell``.
- Timing (func at SS and FF, each budget moved to that corner's mean: the two-corner
  session's reference pin ``engine_edge[135]_reg/CLK`` stood +8.0 ps from the SS mean and
  -6.8 ps from the FF mean). Setup repair: -68.95 to -68.95 ps (TNS -1.70 to -1.18 ns);
  clock buffers on 45 registers that missed setup where their outputs had room (81 buffers):
  -18.31 ps (TNS -0.04 ns), left on ``u_builder.window_active_reg`` (20.2 ps of room at its
  outputs); hold repair from -61.8 ps and branch buffers, then 18 of the repair's buffers
  taken off again since they left setup missed: hold -38.24 ps at FF on the res_ready paths.
- Shift hold at FF and SS: nothing to repair.
- Route: 577 nets rerouted.

The fill stage took 4,541 s at 14 threads, most of it in the detailed route of the 577
nets (two full passes over the level, 0 violations after the last); the final stage 486 s.
The flow's final report, with SS and FF loaded in one session and the SDC's one reference
pin for both, reads setup -77.30 ps at SS (``u_decoder.held_data[45]_reg/D``) and hold
-4.22 ps at FF; a scratch STA session at SS alone on the final database and its SPEF reads
-41.08 ps on 6 endpoints (TNS -0.07 ns), as sign-off does. For hold at FF the ECO's timing
phase, with its budgets moved to each corner's mean, read -38.24 ps on the res_ready paths
before routing, and sign-off -38.18 ps after it; the final report, whose budgets are not
moved, reads -4.22 ps. Why the unmoved budgets read 34 ps better, when the two-corner
session's reference pin stood only 6.8 ps from the FF mean, was not found.

Where the ECO fell short: the hold repair of the timing phase put five buffers on the
``ctu_data`` inputs of the held word after the held-data gate was delayed (``hold22642`` to
``hold22645`` and ``hold22847`` on ``ctu_data[45]``). Its session timed the nets that it made
by pin loads alone, since the extracted wires cover only the nets that were there; routed,
the five take about 205 ps at SS, and the path misses by 41.1 ps. The next round estimates
the wires of new nets in the repair sessions.

Sign-off
--------

``signoff run signoff/wendover_ime.toml -j 14 --record`` at 17a76b3 on this database, with
``signoff/pending`` as run 025 left it (so its rows give run 025's figures; 40bd389 then gave
run 026's figures, dropped the parasitics row, whose check now passes, and added rows for
clocks and rtl)::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 49 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 96 s
    PASS  bench        16 of 16 items passed, 115 s
    PASS  structure    7 of 7 items passed, 117 s
    PASS  equiv        6 of 6 items passed, 150 s
    PASS  crossings    12 of 12 items passed, 183 s
    PASS  coverage     3 of 3 items passed, 204 s
    PASS  placement    4 of 4 items passed, 220 s
    PASS  grid         7 of 7 items passed, 480 s
    PASS  gatesim      24 of 24 items passed, 1145 s
    PASS  macros       7 of 7 items passed, 1226 s
    FAIL  parasitics   3 of 4 items passed, 1349 s
    OPEN  electrical   16 of 19 items passed, 1350 s
    OPEN  slack        45 of 54 items passed, 1363 s
    PASS  corners      14 of 14 items passed, 1370 s
    PASS  power        4 of 4 items passed, 1387 s
    PASS  mutants      2 of 2 items passed, 1763 s
    PASS  lvs          7 of 7 items passed, 2302 s
    FAIL  rtl          3 of 6 items passed, 2551 s
    PASS  exceptions   3 of 3 items passed, 3322 s
    FAIL  clocks       30 of 33 items passed, 3323 s
    PASS  constrained  26 of 26 items passed, 3324 s
    PASS  sdc          30 of 30 items passed, 3326 s
    PASS  ir           2 of 2 items passed, 3650 s
    PASS  routing      6 of 6 items passed, 5141 s
    PASS  drc          3 of 3 items passed, 7818 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL wendover_ime (not signed off): 25 passed; failed: rtl, parasitics, clocks; open: slack, electrical; not applicable: frozen, antenna, faults, record

The failing items (their bracketed pending reasons, run 025's, left out)::

    fail slew/func/SS: 3 pins over; worst _33967_/Y 0.3239 ns (at most 0.32), wire4357/A 0.3219 ns (at most 0.32)
    fail slew/shift/SS: 3 pins over; worst _33967_/Y 0.3239 ns (at most 0.32), wire4357/A 0.3219 ns (at most 0.32)
    fail slew/capture/SS: 3 pins over; worst _33967_/Y 0.3239 ns (at most 0.32), wire4357/A 0.3219 ns (at most 0.32)
    fail setup/func/SS: -0.041078 ns (at least 0), ctu_data[45] to u_decoder.held_data[45]_reg/D; 6 of 23094 endpoints miss, by 0.06764 ns in all
    fail hold/func/SS: -0.008113 ns (at least 0), ctu_data[120] to u_decoder.held_data[120]_reg/D; 1 of 23082 endpoints miss, by 0.008113 ns in all
    fail hold/func/TT: -0.026919 ns (at least 0), res_ready to res_data[10]_reg/D; 38 of 23082 endpoints miss, by 0.4219 ns in all
    fail hold/func/FF: -0.038176 ns (at least 0), res_ready to res_data[10]_reg/D; 71 of 23082 endpoints miss, by 1.158 ns in all
    fail hold/shift/FF: -0.000462 ns (at least 0), u_fabric_reset.stages[0]_reg/QN to u_fabric_reset.stages[1]_reg/D; 1 of 18855 endpoints miss, by 0.000462 ns in all
    fail setup/capture/SS: -0.041078 ns (at least 0), ctu_data[45] to u_decoder.held_data[45]_reg/D; 6 of 23091 endpoints miss, by 0.06764 ns in all
    fail hold/capture/SS: -0.008113 ns (at least 0), ctu_data[120] to u_decoder.held_data[120]_reg/D; 1 of 23060 endpoints miss, by 0.008113 ns in all
    fail hold/capture/TT: -0.026919 ns (at least 0), res_ready to res_data[10]_reg/D; 38 of 23060 endpoints miss, by 0.4219 ns in all
    fail hold/capture/FF: -0.038176 ns (at least 0), res_ready to res_data[10]_reg/D; 71 of 23060 endpoints miss, by 1.158 ns in all
    fail outputs: 3 of 198 outputs differ from the RTL: refill_data[49], refill_data[62], refill_data[63]
    fail registers: 1054 of 9947 registers' next states differ from the RTL: broadcast_hub[30], broadcast_hub[31], broadcast_hub[32], broadcast_hub[33], broadcast_hub[34] and 1049 more
    fail macros: 21 of 4072 macro inputs differ from the RTL: u_engine7/best_ready, u_engine7/rst_n, u_engine7/slot_fine_mv_x[9], u_engine7/slot_fine_mv_y[9], u_engine6/rst_n and 16 more
    fail port_skew/func/SS/clk_core: 0.16577 ns (at most 0.04715), u_core_reset.stages[1]_reg/CLK at 0.9518, mean 1.118; 1 of 197 port registers over
    fail port_skew/func/TT/clk_core: 0.11703 ns (at most 0.04715), u_core_reset.stages[1]_reg/CLK at 0.7592, mean 0.8762; 1 of 197 port registers over
    fail port_skew/func/FF/clk_core: 0.089994 ns (at most 0.04715), u_core_reset.stages[1]_reg/CLK at 0.6508, mean 0.7408; 1 of 197 port registers over

``clocks``: only ``u_core_reset.stages[1]_reg`` is over the port-skew window, at -165.8 ps
(SS), -117.0 ps (TT) and -90.0 ps (FF) from the mean; the fabric reset's last stage and the
decoder's registers are within it. ``parasitics`` now passes on every net; only its pending
row fails, since nothing fails under it. ``rtl`` fails: 3 of 198 outputs
(``refill_data[49,62,63]``) and 1,054 of 9,947 registers' next states differ from the RTL;
its list of points gives 85 registers with a counterexample (``broadcast_hub[30..49]``, 44 of
``res_data``, ``u_scheduler.fine_pred_x`` and ``fine_pred_y``, ``record_fine_started``) and
969 unmatched; 21 engine inputs are unmatched, and 152 RTL registers and 50 netlist registers
have no partner. 1,054 is also the count that run 019's setup repair left with pin swapping,
which the flow's settings have turned off since; ``equiv`` (final against synthesized netlist, with each register's clock) and
``gatesim`` (the bench on both netlists, 24 runs) pass. The same check could not read run
025's final netlist (``signoff run`` with ``--only rtl`` on a copy of the configuration that
names run 025's exported database: yosys stopped on the tie cell ``scan_tie_lo`` and its net
of the same name), so there is no earlier top netlist of this RTL to compare with. Not
settled.

The floorplan and scan target check (``make targets LEVEL=wendover_ime
TARGETS_ODB=build/wendover_ime/6_final.odb``, 68a5d9c) passes every item on this final
database (0 targets missed; pin_sides 952 of 952, engine_chains 0 faults), as on run 025's.

``make picture-final`` drew ``doc/images/wendover_ime_final.png`` from this database.
