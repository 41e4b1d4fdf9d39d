Run 024: the engine's routed repair rerouted whole, and the result port's cells at the pins
==========================================================================================

Both levels are built once more with every change of run 023 (c94e818, e645043, 05a2881,
3de93e2) and two changes of the flow: the engine's routed repair routes the level again whole
in a session of its own where its incremental route stops (349a136 to 948189f), and the top's
placement puts the result port's cells nearest the ``res_`` pins (349a136).

Engine: the routed repair
-------------------------

Run 023's rebuild of the engine stopped in its routed repair: the incremental detailed route of
the repaired nets stopped on a pin without an access point (DRT-1231), and a detailed route of
the routed database with nothing changed, read in a fresh session, stops on the same pin. The
full reroute that the stage then ran in the same session started from the stopped router's
state and ended at 894 violations after 64 passes.

The routed repair (``flow/scripts/eco.tcl``) now writes the repaired, legalized level with
every signal wire taken off, where its incremental route stops, and
``flow/scripts/eco_reroute.tcl`` routes that database in detail in a new session, as the
detailed route stage routes the global route stage's database. A first version ran a new
global route there: it needed all 50 extra iterations and stopped with overflow (GRT-0116),
while the repair's incremental global route had ended without it. The database keeps the global
routes of 49,810 of its 49,845 signal nets, so the reroute now follows them.

``make engine`` at 948189f (engine stages at 8 threads):

- The routed repair found 1 slew violation (1 buffer), no setup violation, and 79 hold
  endpoints short of its 10 ps margin (80 hold buffers); 81 cells new or resized, 1,778 nets
  to reroute.
- Its incremental detailed route stopped as in run 023, at 30% of its first pass::

      Completing 30% with 894 violations.
      [ERROR DRT-1231] Pin u_shapes.g_lane\[0\].upper\[14\]_reg/SE does not have access point
      Detailed routing stopped (DRT-1231), so every signal net is routed again in a new session

- The whole reroute along the kept global routes ended with 0 violations after seven passes
  (14,609, 2,175, 1,574, 30, 9, 9, 0), in 58 min 55 s of detailed routing at 8 threads; the
  stage took 5,133 s with the repair and the stopped route. Its report reads setup +7.90 ps
  at SS on global-route parasitics (the flow's figure).
- Fill 35 s, final database and GDS 261 s, the views 240 s.

Engine sign-off
---------------

``signoff run signoff/ime_engine.toml -j 6 --record`` on that database (6_final of
948189f, judged at 948189f, beside the top's tree stage)::

    SIGNOFF PASS ime_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 024
     - run 020
   * - setup at SS (func and capture)
     - +2.78 ps
     - +2.75 ps
   * - hold at FF (every mode)
     - +9.26 ps
     - +9.26 ps
   * - static IR drop (``ir``)
     - 0.306% VDD, 0.254% VSS
     - 0.306%, 0.254%
   * - port skew, clock slew
     - 30.4 ps, 29.9 ps
     - 30.5 ps, -
   * - wire, vias
     - 370,979 um, 531,998
     - 370,976 um
   * - power (typical SRAM power, an estimate)
     - 58.73 mW
     - 58.73 mW
   * - drc, routing, lvs
     - pass (0 violations; the deck on 54 of 270 windows)
     - pass
   * - mutants
     - 4 survivors of the draw (96.7%)
     - 4 survivors

The figures repeat run 020's to within 0.03 ps and 3 um of wire: the whole reroute along the
repair's global routes gives the database that run 020's incremental route gave, as near as
sign-off reads it. ``runs/signoff.csv`` holds this run's engine row.

Top: the result port
--------------------

In run 023's top trial the worst paths after global routing ran from ``res_ready`` into the
``res_data`` registers (-158.1 ps). The top's placement lays the whole result formatter out
on a grid in the strip above E7, and orders its cells by their global placement; the
``res_ready`` gate (``output_open``) went to the strip's east end, 130 um from the pin, while
the registers that it enables stood near the pin. The port's cells (its registers, the logic
between them and the pins), every cell that ``res_ready`` reaches through logic, and the
output valid register now take the strip's west columns, nearest the pins, and the rest of
the formatter the columns east of them (654 and 815 cells).

At detailed placement with ideal clocks (a scratch STA session at SS, placement parasitics),
the ``res_ready`` path into ``res_data[62]_reg`` has +36.1 ps, where the flat timing of run
023's placements read -38 ps on the same kind of path. The floorplan and scan target check
of the top's placed database passes (18 of 18).

The top's tree and the res_valid path
-------------------------------------

``make top`` at 948189f, against the engine's final views (the top's stages at 4 threads,
beside the engine's sign-off), ran the tree stage in 3,361 s. Its report (SS, the flow's
figures) reads setup -156.9 ps, TNS -10.3 ns::

    Startpoint: u_formatter.valid_reg_reg
    Endpoint: res_valid (output port clocked by clk_core)
    ...  u_formatter.valid_reg_reg/QN        70.3 1240.6
         rebuffer7279/Y (BUFx6f)             24.6 1265.1
         _53580_/Y (NOR2x2)                  35.9 1301.1
         wire1547/Y (BUFx6f)                 40.5 1341.6
         load_slew1546/Y (BUFx16f)           38.5 1380.1
         output650/Y (BUFx16f)              191.5 1571.6
         res_valid (out)        slew 474.3  157.0 1728.6
    -156.9 slack (VIOLATED)

and -133.2 ps from ``res_ready`` into ``res_data[48]_reg``, through five hold buffers of the
stage's hold repair (153 ps) ahead of the ``output_open`` gate.

Since c94e818 the port is ``valid_reg && reset_n`` (``ime_result_formatter``), and the gate
that forms it, ``_53580_``, was not among the port's cells: the port's registers were the
output data registers, the skid entry and ``result_done``, not the output valid register. So
the gate stood among the rest of the formatter at the strip's east end (x 137.6 um, y 449.6 um)
and the port's output buffer ``output650``, which ``buffer_ports`` adds ahead of global
placement, stayed where global placement put it (x 51.6 um, y 249.2 um), 200 um south of the
pin at (0, 443.3) um. The output valid register now counts among the port's registers, so its
gate and the output buffer, which feed nothing but the port, go with the port's cells.

The global route stage was stopped in its first pass, and the top is built again from global
placement with that change.

Rebuilt from placement at 1ad4bdb, the port's cells are 657 (were 654), the gate ``_53580_``
and the buffer ``output650`` stand beside ``u_formatter.valid_reg_reg`` (x 74.7 to 77.8 um,
y 446 um), and a scratch STA session at SS on the placed database (ideal clocks, placement
parasitics) reads:

.. list-table::
   :header-rows: 1

   * - path
     - before (948189f)
     - after (1ad4bdb)
   * - ``valid_reg`` to ``res_valid``
     - -288.2 ps
     - +40.5 ps
   * - ``res_ready`` into ``res_data``
     - +36.1 ps
     - +40.4 ps

The worst at that point are paths that the stages after placement repair (``ctu_ready``
-154.1 ps, from the core reset's tree, and two engine clock gates' enable registers), as in
the earlier builds. The floorplan and scan target check passes on the new placement (18 of
18).

The tree stage at 1ad4bdb (3,427 s) reads setup -10.6 ps at SS, TNS -0.13 ns (the flow's
figures), against -156.9 ps and -10.3 ns at 948189f: the worst are now ``ctu_valid`` into
the decoder's held-word clock gate (-10.6 ps) and the request builder's ``chosen_x`` into the
refill entries (-8.4 ps and less); no ``res_`` path is among them. The port registers stand
within -27.5 to +28.6 ps of the mean arrival of ``clk_core`` and -28.1 to +21.5 ps of
``clk_fabric`` after balancing. The functional hold repair of this stage ended after 101
buffers at -141.0 ps (TNS -1.6 ns, worst ``u_refill_slice2.g_entry[0].u_gate.u_cell/ENA``),
where the stage at 948189f had added 7,376 and ended at -3.2 ps from the same start
(-195.2 ps on 6,330 endpoints); the repairs after global routing and routing repair hold
again. Why the tree stage's repair stopped early this time was not found in its log (no
repair warning).

The global route stage's repair at 1ad4bdb (the flow's figures, SS and FF loaded) took setup
from -154.3 ps to -9.4 ps (worst ``u_decoder.u_held_gate.u_cell/ENA``; 622 resized, 72
buffers, 5 clones), and hold from -179.9 ps (TNS -22.2 ns, 1,415 endpoints) to -127.2 ps
(TNS -0.66 ns), ending, as the tree stage's repair did, at
``u_refill_slice2.g_entry[0].u_gate.u_cell/ENA``. That refill entry's clock gate enable is
the endpoint on which both hold repairs stop; finding why its enable is that early against
its gate's clock, and mending it there, comes before the top is routed. The session landed
while the stage's final global route ran, so the top has no routed database in this run.
