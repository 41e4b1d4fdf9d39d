Run 017: the top's full sign-off run, the GDS of a flipped engine, and a spread top
====================================================================================

This run has four parts. The first finds that the GDS stream put the flipped engine E7 over
E0 in every top GDS so far, and fixes the stream (aa6c8a3). The second is the first full
sign-off run of a routed top: run 016's database, with its GDS streamed again by the fixed
script. The third is the project's own scan scripts on that top. The fourth finds why the
shift-mode hold repair after the tree saw almost nothing, and builds the top again with that
session fixed and its cells spread wider (e473195).

The GDS of a flipped engine
---------------------------

Sign-off's ``lvs`` on run 016's top stopped before tracing any connection: "u_engine7
(ime_engine) is not at its place in the GDS, only the GDS has a ime_engine at 2.160 277.020
um". E7 stands above the hub flipped (``FS``) at (2.160, 277.020) um in the database, so in
the GDS its reference must be mirrored with its origin at the top edge, y = 462.780 um. Read
back with KLayout, run 016's GDS had the mirror but the origin at y = 277.020 um: E7 covered
y 91.3 to 278.1 um, over E0 and the hub's west end.

The stream script reads the DEF with the abstracts and fills the cells from their GDS. The
engine's abstract, written by OpenROAD's ``write_abstract_lef``, has no ``ORIGIN`` line.
Read by the ``klayout`` 0.30.8 binary that make runs, such a macro's flipped instance gets no
offset for the flip; read by the KLayout 0.30.12 Python module, the same DEF and LEF give the
right place. With ``ORIGIN 0 0`` added to a copy of the abstract, the 0.30.8 binary places E7
at (2.160, 462.780) um mirrored. The stream script now reads every LEF whose macros lack an
``ORIGIN`` from such a copy (aa6c8a3). The cells' and the fakerams' LEFs have their
``ORIGIN`` and are read as they are; the engine's own GDS, whose four flipped (``FN``)
fakerams were already in place, is unchanged.

What it touched: every top GDS since E7 was flipped above the hub, so run 015's hand-off GDS,
its drc run (stopped) and its lvs (999 shorts, VDD to VSS among them, some of which may have
come from E7 lying over E0) were all of a wrong layout. Run 016's final database, DEF, SPEF
and netlist are right; its GDS was streamed again with the fixed script for part two.

Sign-off of run 016's routed top
--------------------------------

``signoff run signoff/wendover_ime.toml -j 6 --record`` at aa6c8a3 on run 016's final
database and netlist, with the GDS streamed again by the fixed script (make's own stamps for
that GDS are stale, since the stream script changed after the build; the database is
unchanged). The top's configuration gives every tool six times its usual time (``patience =
6``, b21308d), and its static ``scan_out`` crossing names only the chain ends of this layout
(a first start failed ``crossings`` on an entry for ``refill_read_address``, whose registers
ended chains in run 015 but not in run 016). A second start was stopped when lvs showed E7
out of place (part one).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - passed (22)
     - lock, rebuilt, goals, size, structure, design (14 items), placement, equiv (6), crossings (12),
       grid (7), macros (7), bench (16), coverage (3), power (4), parasitics (3), corners
       (14), gatesim (24 of 24: the gate-level bench of the final netlist, ``scan_phase``
       among them), mutants (2), ir (2; static, every bump a source), exceptions (3),
       constrained (26), sdc (30)
   * - not applicable
     - frozen (the configuration freezes nothing), antenna (the kit has no antenna rules)
   * - slack (40 of 54)
     - as in run 016: func setup -276.1 ps at SS (489 endpoints), hold -88.7 ps at FF, -34.4
       ps at TT, -5.2 ps at SS; shift hold -274.5 ps at SS, output hold -291.6 ps; capture as
       func
   * - clocks (30 of 33)
     - clock pin slew 140.4 ps at TT at ``u_selector.arrived[1]_reg/CLK``, 10 of 9,511 pins,
       in every mode; every port skew item passes
   * - electrical (1 of 19)
     - 1,150 pins over 320 ps of slew at SS in func and shift (worst the phase gates'
       clones' tied SE pins, 1.94 ns), 3 pins over their capacitance limit
   * - routing (4 of 44)
     - 13,887 violations in the routed database: M2 end-of-line keep-out 3,699, metal
       spacing 2,176, M4 end-of-line keep-out 1,564, shorts on M4 1,443 and on M2 1,236, and
       so on, in the hub and beside the selector; not on the pending list, so the run's verdict
       fails
   * - lvs (6 of 7)
     - every cell at its place and every pin on its net, but 1,041 shorts, VDD to VSS among
       them (``ctu_data[32]`` to ``net129``, ``ref_data[138]`` to ``ref_data[164]``, ...);
       asap7 has no LVS deck, so the GDS's metal and vias were traced to the cells' pins
   * - rtl (3 of 6)
     - 1,030 of 9,945 registers' next states, 3 of 198 outputs (``refill_data[49]``, ``[62]``,
       ``[63]``) and 21 of 4,072 engine inputs (``u_engine7/rst_n``, the ``slot_fine_mv``
       bit 9 of every engine, ...) differ from the RTL; 158 registers of the RTL and 56 of the
       netlist have no partner by name (``ref_read_address``, ``refill_write_address``,
       ``u_builder.route_read`` and more in the netlist; ``engine_edge`` bits in the RTL);
       compared with ``scan_en`` and ``test_mode`` at 0. The floorplanned netlist of d59a9dd
       passed; the cause is not found
   * - drc
     - 3 of 19 items pass; on 1,143 of the die's 5,712 windows, as its draw gives: M4 may
       not bend 1,734, M4 vertical spacing 1,580, M4 horizontal spacing 552, M5 spacing 50,
       V3 spacing 8 and 36, M6 spacing 22, M3 width 6, and a few more, all in the hub and
       beside the selector, from the routing markers; 678,560 markers in 23 rules that stock
       blocks break too are not judged (16,861 s for the whole run)
   * - levels (0 of 1)
     - the engine's own sign-off run is OPEN (listed at the engine's level)

The run ends::

    SIGNOFF FAIL wendover_ime (not signed off): 22 passed; failed: routing; open: rtl, drc,
    lvs, slack, clocks, electrical, levels; not applicable: frozen, antenna, faults, record

routing failed since it was not on the pending list when the run judged it; its row is there
now (2d6669e). goals passes. The 14 figures written to ``runs/signoff.csv`` are the top's
first: setup -0.276 ns, hold -0.292 ns, 32,019 cells at synthesis, 8,904 um2 of cell area,
1,514,410 um of wire, 489.3 mW, 65,488 timed endpoints, 29 exceptions over 9,147 endpoints.

gatesim passing removes the top's gatesim row from the pending list (aa6c8a3): the bench's
port checkers now ignore the ports while ``test_mode`` is high (11405f1).

Own scripts on run 016's top
----------------------------

``make scan-check LEVEL=wendover_ime`` on run 016's scan-stitched database passes: no chain
ends on a synchronizer's first stage, no lockup latch is missing, and the phases hold 25.0%,
25.1%, 25.2% and 24.8% of the 74,085 scan flops (limit 30%). ``make scan-sim
LEVEL=wendover_ime`` passes: 180 chains, 74,085 flops through the engines' shift models, 586
shifts unloaded with 0 errors after capture, 290 s of simulation. ``make layout-check`` and
``make flat-timing`` on this top are run 016's (both fail; see there).

After the sign-off run, at 5846f4d: ``make reset-sim`` on both synthesis netlists passes (no
control output unknown after reset; the fabric's known from fabric cycle -5 on); ``make
latency`` passes (12.9 core cycles at worst over 12 passes, against 16); ``make handoff`` wrote
the top's hand-off views from run 016's final database, with the GDS streamed again (a timing
view for each mode at SS and FF, the abstract, netlists, SPEF, constraints and scan chains);
``make ir-shift`` gives the engine 0.23% on VDD and 0.20% on VSS at 1.25 times its 7.68 mW of
shift power (routed database, typical SRAM power: an estimate), as before. The top, on run 016's routed database, reads 0.34% on VDD and 0.39% on VSS at 1.25 times
67.71 mW, against 2.50% (an estimate on the same terms; run 015: 0.34% and 0.33%).

CI
--

``.ci/run`` from a clean clone with an empty HOME at e473195 and at fe96dda: 10 of 10 steps
passed each time, in about 40 and 34 minutes (beside the build and the sign-off run).

The shift hold session
----------------------

Run 016's session after the tree read shift hold at +10.0 ps after its repair, but sign-off
read -274.5 ps on the routed top. Four causes, each found on run 016's tree database
(``4_cts.odb``) and routed database:

1. **Clock gates with SE held at 1 pass no clock in OpenSTA.** The shift constraints hold
   ``scan_en`` at 1, which holds the SE pin of the engines' clock gates and of the top's
   functional gates at 1, and OpenSTA then passes no rising edge through them: the engines
   and the registers behind the gates had no clock in the session. On run 016's routed top
   with its SPEF the session's timing read +6.1 ps; with ``scan_en`` free and the
   clock-group select (``shifting``, the AND of ``test_mode`` and ``scan_en``) held at 1 in its
   place, it read -164.0 ps at ``u_merge0.taken_x[3]_reg`` (an engine output), as sign-off
   does, and -483.7 ps at ``scan_out[63]``, whose output budget in the flow's constraints is
   stricter than sign-off's (-291.6 ps there). Holding only the select keeps every register on
   its shift clock; leaving ``scan_en`` free alone let ``clk_core`` through the group muxes
   (-1,112.9 ps, TNS -7,857 ns).
2. **Two corners in one session.** The shift clocks are generated clocks, and with SS and FF
   loaded together their latency mixes the corners. On run 016's tree, with clock wires on M5,
   a session with both read -450.0 ps at ``u_merge0.taken_x[3]_reg`` at SS; one with SS alone
   -199.9 ps, with 377 endpoints missing hold at SS (against 9,538 with both corners and the
   platform's clock wires).
3. **Clock wires on the platform's estimate.** The tree's session estimates clock wires on
   M5; the shift session did not, and used the platform's estimate, nearly three times M5's
   resistance. With both corners loaded the worst shift hold read -611.2 ps with it and
   -512.2 ps with M5's.
4. **Nothing after the tree.** The session runs before global routing, and no later stage
   times shift mode. This stays open.

Since e473195 the session holds the select in place of ``scan_en``, estimates clock wires on
M5, repairs each corner in a session of its own (the session starts itself once per corner),
and keeps the setup slack in shift above the difference of the two periods (1,557 ps), so
that its buffers leave setup slack at the functional period on the same paths. Trial on run
016's tree (before these runs of the flow): with a hold margin of 30 ps the SS session took
-307.9 ps (377 endpoints) to +24.8 ps with 4,145 buffers, and the FF session found 9,005 chain
links within 30 ps and inserted 13,946 buffers, so the flow's own margin of 10 ps is kept.

The same session gives the tree's and the repairs' clones of a tied cell tie cells of their
own: one ``TIELO`` cell fed the SE pins of three clones of the phase-3 gate across the spine,
and six phase-gate SE pins read 1.0 to 1.94 ns of slew in shift at sign-off. On run 016's
tree it added 6 tie cells.

The top built with e473195
--------------------------

``make wendover_ime-final`` in a folder of its own with the flow files of e473195 (a first
start of the tree stage was stopped by mistake, and the stage was started again), from run
016's synthesis and floorplan, against run 016's engine views, at the default thread counts.
The engine's final stage and views were made again there, since the stream script had
changed; its views came out byte for byte the same.

**Placement.** Global placement at a density of 0.20 took 494 s. After detailed placement
the densest 25 um bin holds 35.8% cell area (run 016: 44.9%; bins in the hub and beside the
selector), and the placed WNS at SS is -31.3 ps (run 016: -25.9 ps), TNS -1.88 ns (-1.95 ns).

**Tree (2,833 s).** The groups took 9 delay buffers each (run 016: 10), the engines 0 to 9,
ending -7.5 to +24.6 ps from the top's mean; every port register within 30 ps of the mean.
The setup repair ended at -48.6 ps (run 016: -61.7 ps). The func hold repair found 7,208
endpoints from -328.8 ps, inserted 5 buffers and stopped at -182.0 ps
(``engine_middle[16]_reg``, RSZ-0064). The shift session at SS took shift hold from -160.3 ps
(205 endpoints) to +9.9 ps with 1,474 buffers and gave 6 tied loads tie cells of their own;
the one at FF from -46.6 ps (353 endpoints) to +10.0 ps with 1,267 buffers.

Timing the tree's database afterwards in func (SS and FF loaded, placement estimates) reads
setup -275.9 ps at SS, against -48.6 ps before the shift sessions: the shift buffers stand on
the reference read path, from the reference FIFO words through the read multiplexer to
``broadcast_hub``, which in shift is a same-clock path with hold to repair and in func shares
its gates with the path from ``ref_read_address`` (``broadcast_hub[212]_reg``, -275.9 ps).
The setup margin that the session keeps did not prevent it.

**Global route stage (5,326 s).** The first route took 14.8 minutes with 13 extra iterations
and no overflow (1,678,074 um). The design repair fixed 697 slew and 7 capacitance misses (413
buffers, 244 cells resized). The setup repair took -315.5 ps (``broadcast_hub[162]_reg``, 693
endpoints) to -66.3 ps (276 endpoints), removing 107 buffers, inserting 127 and resizing
1,779 cells; the hold repair found 1,375 endpoints, inserted 26 buffers and stopped at -160.3
ps (``u_refill_slice2.g_entry[2].u_gate.u_cell/ENA``, RSZ-0064). The route after it took 29.8
minutes and ended with no overflow (1,716,921 um). On it the flow reads setup -202.0 ps at SS
(``u_decoder.held_data[84]_reg``, TNS -29.42 ns; run 016: -227.5 ps, -12.16 ns), hold -137.6
ps at SS and -238.3 ps at FF, both at that clock gate's enable (run 016: -44.1 ps at FF). The
level has 81,318 cells with 17,919 taps (run 016: 73,683) and 10,075 um2 of cell area (9,427).

**Detailed route and final.** The route's first pass took 3,111 s on 14 threads, beside
sign-off's drc windows, and left 18,642 markers (run 016: 19,692): end-of-line keep-out
5,606, rechecks 5,463, shorts 3,577, metal spacing 2,142. They moved from the hub's bins
toward 300 to 400 um and 500 to 600 um from the west edge, but their count fell by only 5%,
so the density of the hub and the selector is not what leaves them. The engine, too, had
13,404 markers after its first pass and none after its later ones (run 016); the top needs
those later passes, whose first took 24 minutes for 10% of the top in run 014. The routed
repair is skipped (172 s), fill took 48 s and the final stage with the GDS 445 s.

Flow timing of the final database (its SPEF, SS and FF loaded, func): setup -204.7 ps at SS
(``u_decoder.held_data[101]_reg``, TNS -26.02 ns; run 016: -276.1 ps), hold -182.1 ps at SS
and -269.3 ps at FF, both at the enable of ``u_refill_slice2.g_entry[2]``'s clock gate (run
016: -24.1 ps and -88.7 ps). The hold repairs after the tree and after global routing both
stopped (RSZ-0064) with that gate's enable among the worst; a clock gate's enable check is
one that they did not mend. Shift hold, timed as the shift session now does, one corner a
session: -168.4 ps at SS (``u_selector.dy[108]_reg/D``, TNS -9.17 ns) and -103.9 ps at FF
(TNS -6.08 ns), against -483.7 ps (TNS -47.24 ns) on run 016's routed top at SS. So the
session's repair holds in part, and the routed wires take back the rest, since nothing
after the tree repairs shift hold.

Sign-off was not run on this top: the machine's cores went to run 016's drc, and the flow's
figures above are the project's own. Neither its hand-off views nor its picture were made.

So the new build gains 71 ps of setup, routes no cleaner, keeps part of its shift hold
repair, and misses hold at the refill entries' clock gates by more. This build changed the
placement and the shift session at once, so it does not tell which of them moved that
enable's hold. Both changes stay in the flow (e473195): the spread placement lowered the
densest bin and the setup at global routing, and without the session's changes it does not
see the engines. Rows 42 and 43 of the review stay open.
