Run 016: the result formatter, shift hold, and the repair after global routing
=============================================================================

This run has four parts. The first is a set of top builds at commits 2dd786c to 6ed76ae,
whose folders were lost when the machine was replaced; their figures below come from the
notes kept while they ran. The second is the engine built again from a clean folder on the
new machine. The third is the top built from it at commits 24be622 to 5021951, first as a trial
against stand-in engine views and then against the engine's final views, and the fourth
routes that top and runs three of sign-off's checks on it.

Builds at 2dd786c to 6ed76ae
----------------------------

**Cloned phase gates.** The tree builder clones a clock gate whose sinks lie far apart (its
clones are named ``clone_N_`` before the gate's name), and it has no option to stop. In run
015 it had cloned the shift-clock phase gates, whose clones then carried ``clk_core`` in the
shift constraints, not the phase's clock. That was the cause of run 015's shift misses. The shift
constraints now define each phase clock on the clones' outputs too (2dd786c). With them, flow
timing of run 015's routed top in shift, SS, with its SPEF: setup +102.7 ps; hold -277.1 ps
at the synchronizers' first stages, and -46.9 ps (``scan_out[172]``; -33.6 ps at
``u_selector.g_hold[5].u_gate.enable_reg/SI``) once the Gray pointers into them keep a
crossing's bound in shift. No stage of the flow timed shift mode, so nothing repaired these
(part three).

**The repair after global routing.** GRT-0228 and GRT-0229 (an edge usage of 65535) stopped
the incremental router inside the repair after global routing in every build: with the design
repair and the setup repair in one session, at gcell (4, 485); after a full new route
(99077e5), at (2, 479) and (3, 480). Every stop lay at E7's lower west corner or under E7
(gcell (134, 464) in run 015). A session that repaired the design, routed the whole top again
and then repaired setup took the worst setup from -321.2 to -47.5 ps (188 buffers inserted, 37
removed, 942 cells resized, 5 cloned, 86 pin swaps), but its hold repair on the routed
estimates (3,903 endpoints, -94.3 ps) had not ended after 70 minutes and was stopped. Since
6ed76ae the top repairs without the incremental router: nets that the repair leaves alone
keep their routed estimates, changed ones are estimated from placement, and the top is then
routed again from scratch.

**The result port.** A global route of the tree of the build of d59a9dd gave a worst setup of
-870.9 ps at ``res_data[55]_reg`` (``u_formatter.skid_data`` -865 ps). The port's registers
stood in the strip above E7 (47a9439) and the formatter's control by the hub, so the loop
from the skid entry through ``output_free`` and ``push`` back to the skid and output registers
crossed the wire around E7 twice in one cycle. One buffer on it drove 92.6 fF, with 418 ps in
the next stage, and the result register was clocked 190 ps before the formatter's.

The engine again
----------------

``make ime_engine-views-placed ime_engine-views`` from an empty build folder at 6ed76ae with
``THREADS=6``. Since run 014 the engine's stage scripts changed only in branches that its
settings do not take. Synthesis took 166 s, the tree
266 s, global routing 417 s, detailed routing 5,001 s, the final stage 224 s and the views 204
s. Detailed routing began and ended with the same marker counts as run 010 (13,404 after the
first iteration, none at the end). The mean register clock latency that the views record is 241.4
ps at SS, 185.1 ps at TT and 153.1 ps at FF.

``signoff run signoff/ime_engine.toml -j 4 --record`` on that database, at 5021951, took 82
minutes and ended::

    SIGNOFF OPEN ime_engine (not signed off): 25 passed; open: ir, clocks; not applicable:
    frozen, antenna, rebuilt, levels, goals, faults, record

The two open items are run 012's, to the picosecond and the hundredth of a percent (clock pin
slew 61.694 ps at TT at ``u_best.written_data[18]_reg/CLK``; drop 0.62829% on VDD and 0.55886%
on VSS), and the 13 figures written to ``runs/signoff.csv`` equal the ones there (setup
+0.627 ps, hold +8.931 ps, 355,094 um of wire), so the file is unchanged. drc ran on 61 of
the die's 304 windows, as its draw gives.

The top's placement
-------------------

Synthesis of the top gave 32,027 cells. With only the cells that keep the formatter's name
moved into the strip, the placed WNS at SS (ideal clocks, placement estimates) was -181.4 ps;
the worst ``clk_core`` path ran from ``u_formatter.buffer_read[2]_reg`` in the strip to the
formatter's read multiplexer, which synthesis had named apart from the formatter and which had
stayed in the hub, and back to ``u_formatter.skid_data[67]_reg`` (-120.7 ps). The placement
script now takes the formatter's logic by cone: every cell that a formatter register reaches
forward and that reaches one backward, through logic only (24be622). It moves 812 cells
with the 658 of the port, 1,470 in all (520 registers), into the strip from 35.4 to 154.2 um
from the west edge. The placed WNS is then -25.9 ps (``u_history.entry_cx[2][3]_reg``, a
one-way path from the formatter into the predictor history).

Trial tree and global route
---------------------------

To judge the flow's changes while the engine routed, the top's tree and global route were
built in a folder of their own from this placement, against stand-in engine views written
from the engine's tree database with placement estimates. Their latency at SS is 300.6 ps,
against 241.4 ps in the final views, so the top's groups took the most delay buffers allowed
(12 each), and ``clk_core`` ended with 975.5 ps between its earliest and latest register.
The timing figures of this trial are therefore no guide to the real top. What it shows:

- The tree stage (3,250 s at ``THREADS=9``): every port register within 30 ps of the mean
  (``clk_core`` -14.1 to +18.2 ps, ``clk_fabric`` -29.9 to +20.3 ps, flow estimate); the
  setup repair ended at -66.7 ps, and the hold repair stopped after 270 buffers at -69.5 ps
  (RSZ-0064).
- Shift hold, in the new session after the tree (5021951): -108.4 ps over 467 endpoints before,
  +10.0 ps after 762 buffers; shift setup +761.4 ps.
- The global route stage (3,319 s) ran its repair to the end for the first time at the top.
  The first route took 15.8 minutes and needed 13 extra iterations to end with no overflow;
  the setup repair went from -256.8 ps (``u_selector.beats[223]_reg``) to -83.6 ps, the hold
  repair from -137.9 to -43.3 ps with 3,668 buffers (RSZ-0064), and the second route took
  21.4 minutes and ended with no overflow. On that route the worst setup is -180.9 ps, from
  the core reset synchronizer to ``g_engine_reset[5].u_copy.data_out_reg`` beside E5 (about
  950 ps of data against a capture clock 160 ps earlier than the launch), and the worst hold
  -34.3 ps at FF (``res_data[8]_reg``).

The top against the final engine views
--------------------------------------

``make build/wendover_ime/5_1_grt.odb`` in ``build/`` at 5021951, from the placement above,
against the engine views of part two, ``THREADS=9``.

**Tree (3,247 s).** The top's registers' mean clock arrival at SS was 832.8 ps before the
engines were balanced, and 1,051.0 ps after 10 delay buffers at each core group; the engines
then took 0 to 9 buffers each and ended from -7.9 to +27.0 ps of the mean. Every port
register stands within 30 ps of the mean (``clk_core`` -14.1 to +18.2 ps, ``clk_fabric``
-29.9 to +20.3 ps). ``report_clock_skew`` gives 928.7 ps for ``clk_core``, from the phase
counter (``scan_phase[0]_reg``, 324.0 ps) to ``broadcast_middle[58]_reg`` (1,252.6 ps). The
setup repair went from -120.1 ps (``u_history.entry_cx[1][3]_reg``, 293 endpoints) to -61.7
ps, where five endpoints stay, the worst the reset path to
``g_engine_reset[5].u_copy.data_out_reg``. The hold repair found 7,087 endpoints from
-157.3 ps, inserted 9 buffers and stopped at -79.0 ps (RSZ-0064). The same repair stopped after
270 buffers in the trial and after 1,055 in the build of 2dd786c (-76.3 ps), and met hold with
10,389 in the build of d59a9dd (+9.4 ps). The worst hold endpoints after it are the merge
chain's registers fed from the engines' best outputs: ``u_merge3.taken_y[9]_reg`` misses by
120.2 ps at SS, behind E3's clock gate (the engine output at 1,274 ps) while its own clock
arrives at 1,517 ps, with 728.2 ps of setup slack to give. That endpoint has slack for both;
why the repair stops is in the last section below. The shift session then took shift hold from
-108.4 ps (469 endpoints) to +10.0 ps
with 764 buffers; shift setup +761.4 ps.

**Global route stage.** The first route took 13.9 minutes and ended with no overflow. The
design repair on it fixed 752 slew and 8 capacitance misses (441 buffers, 289 cells resized).
The setup repair, without the incremental router, took the worst setup from -183.3 ps
(``u_selector.beats[223]_reg``, 373 endpoints) to -33.7 ps (``chain_cost[130]_reg``, 22
endpoints) with 78 buffers, 349 cells resized, 2 clones and 13 pin swaps. The hold repair
found 2,051 endpoints from -143.8 ps (``u_merge3.taken_y[9]_reg``) and stopped after 187
buffers at -49.2 ps (``res_data[4]_reg``, RSZ-0064). The route after the repair needed 48 extra
iterations (68.5 minutes) and ended with no overflow; the stage took 6,060 s. On that route
the flow's timing reads, at SS, setup -227.5 ps (``u_selector.beats[40]_reg``, TNS -12.16 ns)
and hold -7.1 ps (``u_decoder.held_data[68]_reg``), and at FF hold -44.1 ps
(``res_data[4]_reg``). So the new route undid most of what the repair had gained (-33.7 ps
with the changed nets estimated from placement): those estimates ignore the detours that the
router takes, as around E7, and the repair judged them too short. The tree stage's log was
overwritten afterwards by a start of that stage with a changed hook, which was stopped; its
figures above were read from it before, and its database was restored from a copy taken
before.

**Why hold repair stops.** Hold and setup pull against each other on many paths. The
tree's database was repaired for hold again in a session of its own with ``scan_en`` free,
first as the flow does and then with ``-allow_setup_violations``. As the flow does, the repair
reached -206.3 ps at ``u_refill_slice2.g_entry[1].word[10]_reg/SI`` after 56 buffers and
stayed there while it went on with other endpoints, and it was stopped after 170 iterations.
With the flag it met hold (+10.0 ps at SS and FF) with 10,269 buffers, but setup fell to
-899.0 ps (``u_refill_slice2.g_entry[4].word[13]_reg/D``, TNS -167.1 ns). The registers behind
the refill and reference entries' clock gates are clocked far from the rest: the gate of
``u_refill_slice2.g_entry[1]`` passes the clock at 1,536 ps and its registers take it at 1,596
ps on its late path at SS, against a mean arrival of 1,051 ps, while the scan input's delay counts from the mean
(reference pin at 1,105 ps early). So a path from an early register into an entry needs
hundreds of picoseconds of hold buffers, and a path out of the entries has that much less
time for setup; where the two meet on one net, a hold buffer costs setup. The tree hook moves
a late gate up the tree by one node a round for four rounds (78 moves for ``clk_core``), which
leaves these entries late. The liberty of ``SDFHx1`` has an unconditional hold check on
``SI`` beside the ones under ``SE``, so sign-off times the chains' hold in func as well.

That conflict does not explain every stop. ``u_merge3.taken_y[9]_reg``, where the tree's
repair stops, has 728.2 ps of setup slack; its data comes straight from an engine's output
pin. A trial of the tree with the clock-gate balancing changed to feed each late gate from
the node that cancels its lateness at once (53 moves for ``clk_core`` in three rounds, the
latest gate's registers 167.5 ps late on average at the first round, against 78 moves in four
rounds one node at a time) ended its hold repair after 187 buffers at -71.4 ps, at that same
endpoint, against 9 buffers and -79.0 ps; setup after the tree's repair was -61.7 ps in both.
So the cause of the stops is not settled, and that change is not in the flow.

**Detailed route and final.** ``make wendover_ime-final`` from that global route (the tree and
global route databases given to make as done with ``-o``, since the tree's stamp had been
rewritten by the stopped start), with 14 threads for the route: one pass in 2,472 s left
19,692 markers (run 015: 22,244 after 74 minutes). The routed repair is skipped (``route_eco
0``, 151 s), fill took 38 s, and the final stage with the GDS 385 s. The final stage's own
timing (SPEF, flow SDC): setup -276.1 ps at SS (``u_selector.beats[24]_reg``, TNS -20.6 ns),
hold -24.1 ps at SS (``ctu_ready_reg``) and -88.7 ps at FF (``chain_cost[83]_reg``).

**Sign-off, three checks.** ``signoff run signoff/wendover_ime.toml -j 12 --only
slack,clocks,electrical`` on the final database at 910852c (no sign-off verdict, by
``--only``; 1,723 s):

.. list-table::
   :header-rows: 1

   * - check
     - worst items, as sign-off prints them
   * - slack (40 of 54 items)
     - setup in func at SS -276.1 ps (``u_selector.cost[148]_reg`` to
       ``u_selector.beats[24]_reg``, 489 of 23,100 endpoints); hold in func -88.7 ps at FF (513
       endpoints), -34.4 ps at TT, -5.2 ps at SS; hold in shift -274.5 ps at SS
       (``u_engine7/coarse_cost1[5]`` to ``u_selector.cost[275]_reg/D``, 235 endpoints) and
       output hold in shift -291.6 ps (``u_engine3/scan_out[3]`` to ``scan_out[63]``); capture
       as func. Setup in shift passes (run 015: -845.6 ps).
   * - electrical (1 of 19 items)
     - slew 1.94 ns at SS on ``clone_1_u_shift_clocks.u_phase1.u_cell/SE`` and
       ``clone_1_u_shift_clocks.u_phase2.u_cell/SE`` (the tree's clones of the phase gates,
       whose ``scan_en`` input no repair reached), 1,150 pins over 320 ps at SS; capacitance
       31.4 fF at ``_31267_/Y`` against 23.04 fF, 3 pins. The constant outputs' 8 ns slew of run
       015 is gone.
   * - clocks (30 of 33 items)
     - every port skew item passes: the port registers of both clocks stand within sign-off's
       window; clock pin slew 140.4 ps at TT at ``u_selector.arrived[1]_reg/CLK``, 10 of
       9,511 pins over 60 ps (run 015: 130 ps on 19 pins), in every mode

The shift hold misses that the session after the tree had repaired (+10.0 ps there) are back
on the routed wires: that session runs before global routing, and nothing after it times
shift mode.

**Own scripts.** ``make layout-check LEVEL=wendover_ime`` fails: SLVT 10.9% of 55,764 cells,
utilization 9.9% and every engine channel 12.000 um pass, but 3 of 1,502 clock nets have no
parasitics in the SPEF (``clkbuf_leaf_84_g_engine_reset[3].u_copy.clk/Y``,
``clkbuf_leaf_17_g_engine_reset[1].u_copy.clk/Y``,
``clkbuf_3_2_0_u_core_reset_in_fabric.clk/Y``), so the clock tree figures were not written.
``make flat-timing`` (both final netlists and SPEF, propagated clocks) fails in all six
sessions: func at SS setup -276.1 ps (TNS -22.98 ns), hold -18.3 ps; func at FF hold -88.7
ps; shift at SS setup +812.8 ps, hold -498.6 ps; shift at FF hold -348.6 ps; capture as func (setup -276.1 ps at SS,
hold -88.7 ps at FF). The scan checks and the rest of
sign-off (drc, lvs, gatesim, rtl among them) were not run on this top.

CI
--

``.ci/run`` from a clean clone at 5021951 with an empty HOME: 10 of 10 steps passed in about
32 minutes; from a clean clone at a36591d, again 10 of 10.
