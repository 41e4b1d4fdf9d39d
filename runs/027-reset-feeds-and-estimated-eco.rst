Run 027: the last routed ECO with estimated wires, the core reset synchronizer at the mean, and the rtl check's scan fault
=========================================================================================================================

Run 025's routed repair database of the top (built at d3f5be5 and 32aba1d, against run 024's
signed-off engine) goes through the last routed ECO again, as changed after run 026
(``flow/wendover_ime/eco_last.tcl`` and ``eco_last_patch.tcl``, 28937d8 to ade8f0d). The RTL, the constraints, the engine
and every stage up to the routed repair are run 025's, as in run 026.

What changed in the ECO
-----------------------

- Every session after the extraction estimates all nets from placement and then reads the
  extraction over them, so that a net that a repair adds or changes is timed with a wire. On
  run 026 the hold repair's five buffers on ``ctu_data[45]`` were timed by pin loads; routed,
  they took about 205 ps at SS and left setup 41.1 ps short.
- The shift hold repair runs in the script's own sessions with those estimates (run 026:
  ``u_fabric_reset.stages[0]_reg`` to ``stages[1]_reg`` 0.46 ps short at FF in shift).
- A reset synchronizer's last stage that stands early of the mean is delayed although its
  reset tree has little room. First the gates of its output ports are fed from the head of
  their buffer chain: ``ctu_ready``'s AND gate took the core reset from a leaf whose chain ran
  from the tree's root beside the gate 400 um east and back (322 ps at SS); ``res_valid``'s
  gate likewise, and on the fabric side ``refill_valid``'s and ``ref_ready``'s.
- After the shift phases, a session at SS alone feeds each endpoint that misses setup on a path
  from a reset synchronizer from a new buffer at the head of its buffer chain, repairs setup,
  and sizes up the drivers of pins within 10 ps of the slew limit.

A trial on run 026's final database at SS (scratch STA with the flow's libraries and
``func.sdc``): six clock buffers on ``u_core_reset.stages[1]_reg`` with ``ctu_ready``'s gate
fed from the chain's head, then a setup repair, left the port with room and two engine
clock-gate enables at -67.1 and -39.5 ps, whose own outputs have 121 and 205 ps of room;
without the gate fed, ``ctu_ready`` stayed at -42.4 ps after the repair.

The fill stage
--------------

``make wendover_ime-final`` at 28937d8 ran the fill stage's phases through the timing phase
(extraction, slew, measuring, port-register clocks, timing, 26 minutes at 14 threads). Its
shift session stopped on ``Unknown phase 3``: the shift SDC loops over the scan phases in a
global variable named ``phase``, which overwrote the script's own (ec046cb renames it and adds
``LAST_FROM``, which starts the phases from one of them on the copy that the earlier run
left). From the shift phase on the stage ran by hand, with the make's settings (14 threads) and
``LAST_FROM="shift FF"``, each time from the timing phase's database, which was copied aside
when the shift phase began:

- at 9c2bdf6 the route phase stopped in the detailed router on a buffer that a reset feed had
  left without a load (``DRT-0222``, a pin that no guide visits); 3d4d66f takes such buffers
  out;
- at 3d4d66f the slew step, under a design limit lowered by its 10 ps margin, counted the
  engines' inputs, which the engines' views leave without a limit of their own (up to 2.19 ns
  at SS on ``u_engine6/scan_en``), and sized 1,171 drivers; the route was stopped, and 618c2d3
  leaves those inputs out;
- at 618c2d3 it ran through the route phase: 531 nets rerouted, with 3 violations left after
  the detailed router's last pass, all on ``_17560_``, the net that now fed ``res_valid``'s
  gate from the head of its chain across engine 7 (a short with the engine's obstruction and
  with VDD on M6, and a V6 cut spacing). ``flow/wendover_ime/eco_last_patch.tcl`` (8e6fc41)
  puts a buffer where run 026's last buffer of that chain stood, driven from the head, and
  routes the two nets: 0 violations. The final database built from it read, in a scratch STA
  session a corner on its SPEF, setup -49.11 ps at SS (``u_formatter.valid_reg_reg``, TNS
  -0.84 ns), hold -38.45 ps at FF, -27.20 at TT and -9.13 at SS, and three pins over the slew
  limit (355.3 ps at ``wire4384/A``);
- a phase on the routed wires was tried (91b8d81 to 1dfe021): the routed database extracted
  again and, at SS, a setup repair that swaps threshold voltages only, and SLVT drivers for
  the pins over the slew limit. Its first run stopped in the global router's callback of the
  swap (signal 11, no router started); its second, with the incremental router started, in
  fill's placement check (5 of its 19 changes had taken larger cells); its third kept 10
  swaps (setup -49.11 to -37.23 ps at SS), but ending the incremental route had taken the
  detailed wires off 38 nets, which was found while the final database's sign-off ran (that
  run was stopped); its fourth, without ending it, found 34 nets without a wire after the
  swaps. The phase is not run (ade8f0d): the final database is the patched routed one, filled.

The stamp of the fill stage was then written for ade8f0d and ``make wendover_ime-final``
built the final database and GDS from it.

The phases, as their logs read (the timing phase with SS and FF loaded, the others one corner):

- Port-register clocks: 23 buffers, among them 6 on ``u_core_reset.stages[1]_reg`` (-164.3,
  -116.0 and -89.1 ps from the mean at SS, TT and FF), 4 on the fabric reset's last stage,
  2 on the held-data gate; the gates of ``ctu_ready``, ``res_valid``, ``refill_valid`` and
  ``ref_ready`` fed from their chains' heads.
- Timing: setup -119.15 ps before repair, -24.54 ps after it; clock buffers on 14 registers
  that missed setup where their outputs had room (15 buffers): -18.13 ps; hold repair from
  -103.19 ps, with branch buffers, then 12 of the repair's buffers taken off again since they
  left setup missed: hold -38.23 ps at FF (the ``res_ready`` paths) and setup -61.07 ps.
- Shift hold: 10.03 ps at FF and 14.18 ps at SS before repair; nothing to repair.
- Final slew, at SS alone: setup -61.07 ps (``u_formatter.skid_valid_reg``, behind eleven
  buffers of the reset tree from its root 250 um away); reset feeds on ``skid_valid``,
  ``buffer_read[3]`` and ``buffer_read[1]`` (three of the old chain's buffers left without a
  load taken out); setup repair to -18.13 ps (``u_builder.window_active_reg``); 1,171 drivers
  sized.
- Final slew (3d4d66f onwards): 43 drivers sized at 618c2d3, with 8 pins left within the
  margin whose drivers had no larger drive.
- Route: 531 nets rerouted; 3 violations left on ``_17560_`` (above); the patch then routed
  its two nets with 0 violations.
The fill stage's phases from the timing phase's database on took about 100 minutes at 14
threads, most of it in the two detailed routes (the route phase's, about 60 minutes, and the
patch's, about 30, each a full pass over the level); the final stage about 8 minutes.

The final database
------------------

Read by a scratch STA session a corner on the final database and its SPEF, with the flow's
libraries and ``func.sdc`` (``report_worst_slack``, ``report_tns``), and by the ECO's
measuring phase run on it in a scratch folder:

.. list-table::
   :header-rows: 1

   * - figure
     - run 026 (sign-off)
     - run 027 (scratch STA)
   * - func setup at SS
     - -41.1 ps, TNS -0.07 ns
     - -49.11 ps (``u_formatter.valid_reg_reg``), TNS -0.84 ns
   * - func hold at FF, TT, SS
     - -38.2, -26.9, -8.1 ps
     - -38.45, -27.20, -9.13 ps
   * - port registers' largest offset from the mean (SS, TT, FF)
     - 165.8 ps (``u_core_reset.stages[1]_reg``)
     - 45.2, 43.3, 42.9 ps (``res_data[5]_reg``); the core reset's last stage at -29.6,
       -15.4 and -7.9 ps
   * - pins over the slew limit at SS
     - 3 (323.9 ps at worst)
     - 3 (``wire4384/A`` 355.3 ps, ``wire6496/A`` 350.5 ps, ``hold21113/A`` 329.7 ps)

The worst setup endpoints at SS are ``u_formatter.valid_reg_reg`` and
``buffer_write[0]_reg``, ``u_engine_clock6.gate_enable_reg``, ``broadcast_hub[24]_reg``,
``u_decoder.held_data[24]_reg`` and ``coarse_seq[1]_reg``; the timing phase and the slew
session, on estimated wires for the nets that they had changed, had read -18.1 ps at most.
The reroute of 531 nets (and their neighbours' wires) took that back.

The floorplan and scan target check (``make targets LEVEL=wendover_ime
TARGETS_ODB=build/wendover_ime/6_final.odb``) passes every item on this database (0 targets
missed).

Sign-off
--------

``signoff run signoff/wendover_ime.toml -j 14 --record`` at ade8f0d on this database (with
``signoff/pending`` as 336da23 left it), started 18:17 and ended at 20:11 (``drc`` the last, 5,414 s). An earlier run at cc3f07f, on the
database with the threshold voltage swaps, was stopped after 35 minutes when 38 nets were
found without a wire (its ``parasitics`` had failed on them). The checks, as the run printed
them::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 53 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        16 of 16 items passed, 106 s
    PASS  design       14 of 14 items passed, 109 s
    PASS  structure    7 of 7 items passed, 110 s
    PASS  equiv        6 of 6 items passed, 113 s
    PASS  crossings    12 of 12 items passed, 146 s
    PASS  placement    4 of 4 items passed, 162 s
    PASS  coverage     3 of 3 items passed, 170 s
    PASS  grid         7 of 7 items passed, 374 s
    PASS  macros       7 of 7 items passed, 754 s
    PASS  gatesim      24 of 24 items passed, 865 s
    PASS  parasitics   3 of 3 items passed, 951 s
    OPEN  electrical   10 of 19 items passed, 953 s
    OPEN  slack        45 of 54 items passed, 961 s
    PASS  power        4 of 4 items passed, 964 s
    PASS  corners      14 of 14 items passed, 968 s
    PASS  mutants      2 of 2 items passed, 1352 s
    PASS  lvs          7 of 7 items passed, 1765 s
    OPEN  rtl          3 of 6 items passed, 1878 s
    PASS  exceptions   3 of 3 items passed, 2789 s
    PASS  clocks       33 of 33 items passed, 2790 s
    PASS  constrained  26 of 26 items passed, 2790 s
    PASS  sdc          30 of 30 items passed, 2792 s
    PASS  ir           2 of 2 items passed, 2979 s
    PASS  routing      6 of 6 items passed, 3547 s
    PASS  drc          3 of 3 items passed, 5414 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN wendover_ime (not signed off): 27 passed; open: rtl, slack, electrical; not applicable: frozen, antenna, faults, record

``clocks`` passes all 33 items: every port register is within the skew window at every
corner. ``rtl`` is open on its pending row, whose reason is the check's (below). The failing
items of ``slack``: setup -49.1 ps at SS in func (``u_formatter.valid_reg_reg``) and -37.2 ps
in capture; hold -38.4 ps at FF, -27.2 ps at TT (``res_ready`` into ``res_data[10]_reg``) and
-9.1 ps at SS (``ctu_data[120]`` into the held word) in func and capture; shift hold -0.8 ps
at FF (``u_fabric_reset.stages[0]_reg`` to ``stages[1]_reg``). ``electrical``: the three slew
pins at SS, TT and FF in every mode (``wire4384/A``, ``wire6496/A``, ``hold21113/A``; 355.3 ps
at worst).

The rtl check and scan stitching
--------------------------------

Sign-off's ``rtl`` check failed on run 026's final database (1,054 of 9,947 registers' next
states, 3 outputs and 21 engine inputs differ, 152 RTL and 50 netlist registers without a
partner) while ``equiv`` passed. Run with ``--only rtl`` on a copy of the configuration naming
each stage's database of run 025's build (the tie cell that bears its net's name renamed in a
copy, as the last ECO renames it, since the check's netlist reader stops on it):

.. list-table::
   :header-rows: 1

   * - database
     - rtl
   * - ``2_1_floorplan`` (the synthesized netlist)
     - pass, 7 of 7 (185 s)
   * - ``2_2_scan`` (scan flip-flops swapped in)
     - pass, 7 of 7 (195 s)
   * - ``3_3_place_gp`` (global placement, port buffers and tie cells split)
     - pass, 7 of 7 (183 s)
   * - ``3_3_scan_stitch``
     - fail, 1,054 registers (312 s)
   * - ``3_4_place_resized``, ``3_5_place_dp``, ``4_cts``, ``5_2_route``, ``5_2_eco``
     - fail, 1,054 registers each
   * - run 026's final database with its 9,503 scan inputs tied low
     - pass, 7 of 7 (211 s)

The netlists written from ``3_3_place_gp`` and ``3_3_scan_stitch`` differ only in the
flip-flops' scan inputs, 20 tie cells and 20 buffers of the top's unused scan outputs taken
out, and 40 buffers at the scan ports added (a comparison of every instance's connections,
scan inputs aside). Every one of the 9,503 scan flip-flops' and 105 clock gates' scan enables
is driven from ``scan_en`` through buffers (10 clock gates are tied low), and the check holds
``scan_en`` at 0. So the check's verdict changes with connections that cannot reach a
register's next state in the mode it compares: a fault of the check, listed as a ``tool:``
row in ``signoff/pending``. Run 019's pin swaps had brought the same count of 1,054
registers, which the flow then gave up; it is the closure of registers that the check
reports once one register of that cluster fails: a copy of the tied database with the data
input of ``u_decoder.window_done_count[0]_reg`` inverted fails with the same list.

``make rtl-unstitched`` ties the scan inputs low in a copy of the final database
(``tests/tie_scan_inputs.tcl``) and runs the check on it with sign-off's own configuration,
the copy named as the final database; it stands in for ``rtl`` on the top. On run 026's final
database it passes (7 of 7, 236 s). ``make rtl-unstitched-cases`` inverts one register's data
input in that copy (``tests/cases/rtl_unstitched_inverted.tcl``), and the check fails on it
(3 of 6 items, 330 s). On run 027's final database ``make rtl-unstitched`` passes too (7 of 7).
