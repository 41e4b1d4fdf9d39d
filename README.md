# wendover-ime

wendover-ime is the integer motion search unit of an HEVC encoder. It searches one 64x64
CTU against one reference picture every 4,096 core cycles at 1.06 GHz (0.943 ns), which
covers 4K60 with two references. Eight identical hardened search engines (`ime_engine`)
each coarse-search a slice of a 4x4-decimated window and refine one of the eight best
candidates at full resolution over 105 block shapes. The top (`wendover_ime`) decodes the
command stream, selects the survivors, asks the reference cache for pixels, merges the
engines' bests and holds the clock-domain crossings and the test clocking. It is built in
ASAP7 as an L around the encoder's reference cache.

![The top's final database (run 015): seven engines along the south edge, E7 above the hub, the hub and spine between them, the notch empty](doc/images/wendover_ime.png)

The block is **not signed off**. Both levels have been routed to GDS (runs 010 and 015).
The engine has had full sign-off runs; the top's was stopped in drc (run 015).

The engine was built again from an empty folder on a new machine (run 016) and gave the same
layout as run 010: the same marker counts in detailed routing, and the same two open items at
sign-off, the functional IR drop (0.63% against its 0.4% share) and one clock pin's slew
(61.7 ps against 60 ps). Its sign-off run on the new machine is SIGNOFF OPEN with 25
checks passed and the same figures as run 012.

The top's last routed database is run 015's: one detailed routing pass and no timing repair
after global routing, so that every miss is known. Its sign-off run was stopped in drc and
has no verdict; it misses setup by 324 ps and hold by 113 ps in func, and more in shift, and
one routing pass left 22,244 markers. Run 015 gives each cause.

Since then (run 016) the top's flow has these fixes, judged at placement, at the tree and at
global routing, not yet routed in detail:

- the whole result formatter stands in the strip above E7 with the result port, so that no
  path crosses the wire around E7 twice (placed WNS -25.9 ps, against -181.4 ps with only the
  cells that keep the formatter's name moved);
- the shift-mode hold checks are repaired in a session of their own after the tree (-108.4
  to +10.0 ps, flow timing);
- the repair after global routing no longer uses the incremental router, which stopped it on
  GRT-0229 in every earlier build; in the trial build of run 016 it ran to its end;
- the shift clocks are also defined on the tree builder's clones of the phase gates, which
  were the cause of run 015's shift misses.

The top built with them against the engine's final views reached global routing (run 016):
the repair left setup at -33.7 ps at SS over 22 endpoints as it estimated it, but on the new
route after it setup reads -227.5 ps at SS (TNS -12.2 ns) and hold -44.1 ps at FF, since the
repair estimated the nets that it changed from placement. The hold repair stops early
(RSZ-0064). Hold and setup pull against each other on many paths: the registers behind the
FIFO entries' clock gates are clocked far after the mean, and allowed to break setup the
repair met hold with 10,269 buffers and left setup at -899 ps. But the endpoint where it stops
after the tree has 728 ps of setup slack, so the cause is not settled. It has not been routed
in detail yet.

Each figure below names the run or script that made it. [runs/](runs/index.rst) gives
each run's commit.

## Targets

| target | specification | measured | run |
| --- | --- | --- | --- |
| throughput | at most 4,096 cycles a pass | 3,703 cycles a pass (`FIGURE ctu_cycles`) | bench `workload`, sign-off run 012 |
| survivor latency | at most 16 core cycles | 12.9 cycles at worst | `make latency`, build of 2000a17 to 90c3236 |
| core clock, engine | 0.943 ns at SS with OCV | setup +0.6 ps, hold +8.9 ps at FF, every mode, sign-off timing | run 012 |
| core clock, top | 0.943 ns at SS with OCV | routed top, no timing repair after global routing: setup -324.0 ps at SS, hold -112.7 ps at FF in func; shift -845.6 ps setup and -477.3 ps hold at SS (sign-off timing; flat timing agrees in func) (run 015). The current flow, not routed: after the tree setup -61.7 ps and hold -79.0 ps at SS, shift hold +10.0 ps; at global routing, setup -227.5 ps at SS and hold -44.1 ps at FF (flow timing, run 016) | runs 015, 016 |
| cells | 27,000 an engine and 15,000 the top planned, at most 54,000 and 30,000 | 42,470 an engine, 32,027 the top (synthesis) | runs 012, 016 |
| candidate rows | 4 to 8 | 4, nearest the planned cell count | run 001 |
| SLVT | at most 32% of cells | 13.7% engine, 10.2% top (final databases, cells without fill, decap and taps) | `make layout-check`, runs 010, 015 |
| engine utilization | 52% | 44.3% of the core less the macros and keep-outs: the engine is larger than the plan sized it | `make layout-check`, run 010 |
| channels between engines | at most 12 um | 12.000 um, every channel (final database) | `make layout-check`, run 015 |
| outline | 2.5:1 box, 40% notch | 1,189.35 x 475.74 um, notch 40.0% | run 011 |
| scan chains | at most 600 flops, no phase over 30% | at most 585 flops, 25.2% a phase at most; shift, capture and unload simulated through every chain of both levels | `make scan-check`, `make scan-sim`, build of 2000a17 to 90c3236 |
| static IR drop | under 3% at 1.25x peak, each mode (0.4% engine, 2.0% top) | engine: functional 0.63% (sign-off), shift 0.23% VDD and 0.20% VSS; top: functional passes at sign-off (1.66% VDD and 1.56% VSS in its log), shift 0.34% and 0.33%; routed databases, all estimates | runs 012, 015, `make ir-shift` |
| clock skew at port registers | within 5% of the period or 30 ps of the mean | engine passes; routed top: 137 of 196 `clk_core` port registers beyond 47.15 ps and 66 of 4,162 `clk_fabric` ones beyond 62.5 ps at SS (sign-off, run 015); the current tree: every one within 30 ps at SS (flow estimate, not routed, run 016) | runs 012, 015, 016 |

## What is closed and what is open

Closed: the full-size RTL of both levels passes its self-checking bench (16 runs at the top)
with coverage and mutants (5 survivors of 50 at the top and 4 at the engine, each with its
reason in runs 013 and 014); the reference model and its 33 tests; the engine from RTL to GDS,
with every mode timed clean at sign-off, DRC and LVS clean, and its gate-level bench passing
from random and all-ones starts; both levels routed to GDS (runs 010 and 015); the top's hand-off views (`make handoff`, run 015); the scan chain check
and the scan shift simulation of both levels; the four-state reset simulation of both
netlists; the survivor latency; the shift IR drop of both routed levels; the layout targets
of the routed top (SLVT, channels).

**RTL freeze is declared at d59a9dd.** From that commit on, an RTL change needs a reason from
a report, a review or a failing test, given in its commit message. The last change made the
survivor selector's `beats` and `rank` packed arrays: synthesis had inferred memories for them,
merged their words and dropped constant lanes, so the flops' names pointed at other bits and
sign-off's `rtl` check found 253 registers differing on the routed top of run 015. At d59a9dd
the `rtl` and `equiv` checks pass on the floorplanned netlist (7 of 7 and 6 of 6 items; 12 of
33,609 points rest on random cycles), and design, bench (16 of 16), coverage and mutants pass.
A routed top built from d59a9dd has not been checked yet.

Open, each with its cause in [runs/](runs/index.rst), [signoff/pending](signoff/pending) and
[doc/design_review.rst](doc/design_review.rst):

- Top timing. Run 015's routed top: setup -324 ps and hold -113 ps in func, setup -846 ps
  and hold -477 ps in shift, with no timing repair after global routing or on the routed
  wires. The current flow (run 016, not routed): the tree's hold repair stops after 9
  buffers at -79.0 ps (RSZ-0064); hold and setup conflict on many paths, but the endpoint
  where it stops has 728 ps of setup slack, so the cause is not settled. The reset path from
  the core reset
  synchronizer to the reset copy beside E5 misses setup by 61.7 ps after the tree's repair.
  At global routing setup reads -227.5 ps at SS and hold -44.1 ps at FF once the top is routed
  again after the repair, which judged the nets it changed from placement.
- Top routing: one detailed routing pass (68 to 74 minutes on 14 threads) leaves 22,244
  markers, so LVS finds 999 shorts, VDD to VSS among them, and its DRC is not
  finished: 204 of 1,143 windows in an hour, six at a time.
- Top clocks: 137 of 196 `clk_core` and 66 of 4,162 `clk_fabric` port registers stand
  outside sign-off's window in run 015's routed top (every one within 30 ps at the current
  tree, run 016), and 19 clock pins have up to 130 ps of slew at TT against 60 ps.
- Top electrical: one tie cell fed 96 constant output pins (8 ns of slew), and the
  shift-clock gate enables carry 148 fF against 46 fF; both are fixed in the flow (47a9439),
  not yet routed.
- Top gate-level bench: `scan_phase` failed on run 015's final netlist, whose shift bursts
  move the chains while the bench's port checkers read the ports. The bench now ignores the
  ports while `test_mode` is high (11405f1), and `scan_phase` passes on that netlist outside
  sign-off; sign-off's `gatesim` has not been run with it.
- Top `rtl` check: fixed in the RTL at d59a9dd (see above), not yet checked on a routed top.
- Engine: the functional IR drop is 0.63% against the engine's 0.4% share (its grid needs
  more M5 and M6 straps), and one clock pin of 8,073 has 61.7 ps of slew against 60 ps at
  TT.
- Global routing gives no track over an engine, M7 included, so no top wire crosses an
  engine; the CTU ports stand at the foot of the E0 to E1 channel.
- Cells: the engine is 57% over the planned 27,000 at the smallest accepted size, and the
  top 7% over its ceiling of 30,000 (32,027 at synthesis, run 016).
- Icarus 13 does not compile the engine RTL, so the four-state reset simulation runs on the
  netlists only.

## Using the repository

| command | what it does |
| --- | --- |
| `make ci` | the test command: model tests, sign-off of function (design, bench, coverage, mutants) at both levels, the engine through global placement, early sign-off of both levels, the floorplan and scan target check, the chain check and the survivor latency |
| `make engine`, `make top` | each level to GDS, the engine with its views; checkpoints in `build/<level>/` |
| `make signoff` | every level from a clean build to GDS, `signoff run` on each, and the project's own scripts (several hours) |
| `make scan-check LEVEL=...`, `make scan-sim LEVEL=...` | the scan chain check and the scan shift simulation |
| `make reset-sim`, `make latency` | the four-state reset simulation and the survivor latency |
| `make layout-check LEVEL=...` | the SLVT share, utilization, channels and clock latency and skew of a routed level |
| `make handoff` | the top's hand-off views from its routed database, in `build/handoff/` |
| `make ir-shift`, `make flat-timing` | the shift-mode IR drop and flat timing across both levels (routed databases by default) |
| `make <level>-final` | a level's clock tree, routing, routed repair, fill, final database and GDS |
| `make pictures` | the layout pictures in `doc/images/` |
| `python3 model/make_cases.py` | regenerates the test vectors in `tests/cases/` from the reference model |

A stage is rebuilt when the content of its inputs changes. Set `THREADS` (default 6) to
pin the thread count; the top's stages use 9 (`wendover_ime_THREADS`) and its detailed route
14 (`wendover_ime_5_2_route_THREADS`). A stage's thread count is part of its stamp. `build/` may be a link to a folder elsewhere.

The tools that the project needs: the `signoff` command installed on the machine (the
project's sign-off: only SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, Python 3 with NumPy, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. `.ci/run` installs Icarus and NumPy where they are
missing.

## Contents

| folder | contents |
| --- | --- |
| `rtl/` | the SystemVerilog RTL: `ime_pkg.sv`, `engine/`, `top/`, and `lib/` for the wrappers of SRAMs, clock gates and synchronizers |
| `macros/` | the project's model of `fakeregfile_128x64` |
| `tb/` | the self-checking top-level testbench |
| `model/` | the reference model and the case generator |
| `tests/` | the vectors (`cases/`), the model tests, and the own scripts: scan, reset, latency, targets |
| `constraints/` | SDC by level and mode |
| `flow/` | the Yosys and OpenROAD stage scripts and each level's floorplan, pins and power grid |
| `signoff/` | the sign-off configurations and the locked limits |
| `doc/` | the specification, interface, floorplan, scan, integration notes and design review |
| `runs/` | the runs table and a record of each run that decided something |
