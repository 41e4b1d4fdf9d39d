Run 014: the top to GDS
=======================

The top built again from synthesis with the gate enable change of run 013, at commits 534412d
to 1afe0cb, with ``THREADS=9`` for the top's stages. Its stages from global placement on ran in
a second build folder by ``make`` (the engine's views taken as built, with ``make -o``), and
the results were copied into ``build/``. The engine was not rebuilt (see the last section).

Placement and routing settings
------------------------------

Run 011 left the hub's 20 um bins at up to 0.8 of their area once the tree's 9,099 hold
buffers were in (about 400 a bin beside E1), and its first routing pass ended with 35,802
markers, 15,820 of them on M2. M2 carried 26% of the routed wire. Three settings changed:

.. list-table::
   :header-rows: 1

   * - setting
     - run 011
     - this run
   * - placement density
     - 0.50
     - 0.35
   * - tracks held back on M2 and M3 in global routing
     - 15%
     - 50% and 35%
   * - last detailed routing pass
     - 64
     - 16

The top's cells fill under a tenth of the L's free rows, so spreading them costs little wire.
Global placement took 199 s (26 minutes before), and the densest 20 um bin after detailed
placement is at 0.49. Global routing ended with no overflow, with M2 at 20% of its tracks.

The global route stage stopped once on GRT-0229 inside its setup repair, 45 minutes in::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (669, 339) usage=65535 limit=3400

A copy of the stage with the non-default rules of the tree's 336 nets taken off first went
past that point and repaired setup from -274 to -95 ps. The top's stage now leaves timing
repair to the routed repair (``route_repair_timing 0``), and the routed repair takes the rules
off first (``drop_clock_rules 1``). At the end of the stage, setup is -278.9 ps at SS and hold
-82.2 ps at FF (``engine_middle[77]_reg/D``), in the flow's own timing. The gating checks of
the eight engine clock gates there are +78.1 ps for setup and +140.6 ps for hold at worst.

Clock tree
----------

Three trees were built before one met the gating check.

.. list-table:: The top after its clock tree, SS for setup, flow's own timing
   :header-rows: 1

   * - commit
     - change
     - hold buffers
     - worst setup
     - where
   * - 534412d
     - HB delay cells offered to the hold repair
     - 6,482
     - -484.3 ps
     - gating check of E6's clock gate, from E5's enable register
   * - 46941d6
     - each engine's enable register kept, HB cells barred again
     - 10,518
     - -685.0 ps
     - gating check of E6's clock gate, through an inverter 200 um away
   * - 1e68944
     - the inverter placed beside the gate
     - 10,499
     - -167.7 ps
     - ``res_ready`` to ``res_data[55]_reg``

Synthesis had merged the eight ``gate_enable`` registers into four, one for each pair of
engines on a group clock, so E6's gate took its enable from E5's register. ``(* keep *)`` on
the register's process now keeps one at each engine. The register has only QN, and the
inverter that synthesis put after it stayed where global placement left it, so the placement
hook now moves it beside the gate as well. The HB cells cut the hold buffers by a third, but
the repair put them ahead of shared fanout, and a single path from ``u_builder.window_index``
to the refill slices took eight HB4 cells (900 ps) and missed setup by 391 ps, so the repair
uses buffers alone again.

The remaining setup misses at the tree are port paths. The ports are timed from the mean
clock arrival, and the tree leaves the registers at the ports far from it. ``res_data[55]_reg``
is clocked 191 ps ahead of the register that stands for the mean, and the input buffer of
``res_ready`` takes 217 ps more::

    1108.8 ^ broadcast_hub[222]_reg/CLK (SDFHx1_ASAP7_75t_L)
    1578.8 v input external delay
    1832.3 v input387/Y (BUFx6f_ASAP7_75t_SL)
    1860.6 ^ res_data[55]_reg/CLK (SDFHx1_ASAP7_75t_L)    (capture edge, 943 ps on)
    -167.7   slack (VIOLATED)

A count on the second tree's database with a script of the session (not committed) found
130 of 197 ``clk_core`` port registers more than 47 ps (5% of the period) from the mean:
``u_decoder.held_data``, behind its own clock gate, 75 to 100 ps late, and the result and
handshake registers up to 48 ps early. The tree builder does not balance gated branches
against free ones when built without insertion delay, so these registers need their clock
moved by hand after the tree.

The engine
----------

The shared stage scripts changed for the top (layer adjustments, router options, a repair
that a level may skip after global routing, neighbour search by bins in the routed repair), so
``make`` would route the engine again. Each change does nothing where a level's settings
do not ask for it. The engine's stages from global routing on were run again by ``make`` in
a second build folder with ``THREADS=6``: the global route database, the detailed route
database, the DEF, the netlist, the SPEF but for its date line, and the views equal run 010's
byte for byte, and the GDS differs only in its time stamps. The global route was run once more
after the last change to its script (1afe0cb) and again matched. Run 010's database and GDS
therefore stand. The routed repair's script changed twice after that (7cab160 and 2693302,
hooks that the engine does not ask for), so ``make`` runs the engine's repair, fill and final
stages again; that run had not ended when this record was written.

A full sign-off run of the engine on that database, at commit 1e68944 with ``-j 4`` beside the
top's stages, took 70 minutes and ended::

    SIGNOFF OPEN ime_engine (not signed off): 26 passed; open: ir, clocks; not applicable: frozen, antenna, rebuilt, levels, goals, faults

``record`` now passes against the row of run 012. ``ir`` (0.63% on VDD, 0.56% on VSS against
0.4%) and ``clocks`` (one pin of 8,073 at 61.7 ps of slew at TT against 60 ps) are unchanged.

Detailed routing
----------------

The top's detailed route stops after its second pass (``-droute_end_iter 1`` counts from
pass 0) and the routed repair is skipped (``route_eco 0``), so that the top reaches GDS and a
full sign-off run with its markers and timing misses counted. The route ran the stage script
by hand in the second build folder, from 22:14, with ``THREADS=9``.

The first pass took 93.5 minutes and left 22,244 markers, against 35,802 in run 011, and M2
carries 248 mm of wire, against 354 mm:

.. list-table:: Markers after the first pass
   :header-rows: 1

   * - layers
     - run 011
     - run 014
   * - M1
     - 153
     - 211
   * - M2 and V2
     - 16,002
     - 8,463
   * - M3 and V3
     - 8,575
     - 4,196
   * - M4 and V4
     - 8,792
     - 7,352
   * - V5 to M7
     - 2,280
     - 2,022
   * - total
     - 35,802
     - 22,244

The second pass was still running when this record was written, so the top's GDS, its
sign-off run, flat timing of the routed levels and its routed shift IR drop are not in it.
