# wendover-ime

wendover-ime is the integer motion search unit of an HEVC encoder. It searches one 64x64
CTU against one reference picture every 4,096 core cycles at 1.06 GHz (0.943 ns), which
covers 4K60 with two references. Eight identical hardened search engines (`ime_engine`)
each coarse-search a slice of a 4x4-decimated window and refine one of the eight best
candidates at full resolution over 105 block shapes. The top (`wendover_ime`) decodes the
command stream, selects the survivors, asks the reference cache for pixels, merges the
engines' bests and holds the clock-domain crossings and the test clocking. It is built in
ASAP7 as an L around the encoder's reference cache.

![The top's final database (run 016, drawn by flow/scripts/picture.tcl): seven engines along the south edge, E7 above the hub, the result formatter in the strip above E7, the hub and spine between them, the notch empty](doc/images/wendover_ime.png)

The block is **not signed off**. Both levels have been routed to GDS (runs 010, 015 and 016).
The engine has had full sign-off runs (SIGNOFF OPEN, 25 checks passed, run 016). Run 017 ran
sign-off in full on run 016's routed top for the first time; its figures are below and in
[runs/017](runs/017-top-signoff-and-spread.rst).

Every top GDS until run 017 put the flipped engine E7 over E0: the engine's abstract has no
`ORIGIN`, and the KLayout binary that streams the GDS then gives a flipped instance no
offset. The stream now reads such an abstract from a copy with `ORIGIN 0 0` (aa6c8a3), and
run 016's GDS was streamed again for the sign-off run. Run 015's hand-off GDS and its drc and
lvs runs were of that wrong layout.

On run 016's routed top (one detailed routing pass, 19,692 markers) sign-off passes 22
checks, among them bench, coverage, mutants, gatesim (24 of 24), equivalence, crossings,
the power grid, IR drop and the constraint checks. It fails slack (func setup -276.1 ps at
SS, hold -88.7 ps at FF; shift hold -274.5 ps), clocks (clock pin slew 140.4 ps on 10 pins),
electrical (1.94 ns of slew on the phase gates' tied SE pins), routing (13,887 violations
from the one routing pass), lvs (1,041 shorts, VDD to VSS among them, from the same
markers) and rtl (1,030 of 9,945 registers differ on the routed netlist, cause not found).
Its drc, on 1,143 of the die's 5,712 windows as its draw gives, fails 16 of 19 items (M4
bends 1,734, M4 spacing 1,580 and 552, V3 spacing 44, ...), from the same markers. The run
ends SIGNOFF FAIL: routing was not on the pending list when the run judged it (it is now);
open are rtl, drc, lvs, slack, clocks, electrical and levels (the engine's own run is
OPEN). Its figures are in `runs/signoff.csv`.

Run 017 also found why the shift-mode hold repair after the tree saw almost nothing
(clock gates whose SE is held at 1 pass no clock in OpenSTA; the shift clocks' latency mixes
corners when two are loaded; clock wires on the platform's estimate). The top was built
again with that session fixed and with its cells spread wider, since the hub's and the
selector's cells stood at 45 to 55% of their bins where most markers lay (e473195). Its first routing pass left 18,642 markers (run 016:
19,692), so the density was not what left them; the top needs the router's later passes,
which take hours. Flow timing of its final database reads setup -204.7 ps at SS (run 016:
-276.1 ps), but hold -269.3 ps at FF at a refill entry's clock gate enable (run 016: -88.7
ps), and shift hold -168.4 ps at SS as the shift session now times it (-483.7 ps on run
016's top). Sign-off was not run on it.

**Run 018 (27ab5f0), on a new machine, rebuilt from the committed files.** The engine is now
sized for the specification's 52% (146.88 x 174.96 um, from 152.06 x 185.76 um: the
floorplan counted whole keep-out rings and tied the height to the top's bound), its M5
straps stand 2.7 um apart (the flow's own drop map of the placed engine: 1.63% to 0.87%),
and each macro clock pin has a clock buffer of its own. That engine routed with 0 violations
in 25 minutes and reached its final database (52.3% by `make layout-check`). On it,
sign-off's `ir` and `clocks` pass (0.316% drop against 0.4%, clock slew 26.8 ps against 60;
`--only ir,clocks`), but the flow reports setup -11.4 ps and slew misses, and the rest of
sign-off was not run on it. The global router was found to block M7 over every
engine although the abstract blocks only M1 to M6 (it blocks the whole area of a BLOCK
master); the flow does not use that M7 yet. The top was not built past placement on this
machine. The figures of runs 016 and 017 below are of the earlier outline.

Each figure below names the run or script that made it. [runs/](runs/index.rst) gives
each run's commit.

## Targets

| target | specification | measured | run |
| --- | --- | --- | --- |
| throughput | at most 4,096 cycles a pass | 3,703 cycles a pass (`FIGURE ctu_cycles`) | bench `workload`, sign-off run 012 |
| survivor latency | at most 16 core cycles | 12.9 cycles at worst | `make latency`, build of 2000a17 to 90c3236; again at 5846f4d (run 017) |
| core clock, engine | 0.943 ns at SS with OCV | setup +0.6 ps, hold +8.9 ps at FF, every mode, sign-off timing | run 012 |
| core clock, top | 0.943 ns at SS with OCV | routed top, one routing pass: setup -276.1 ps at SS, hold -88.7 ps at FF in func; shift setup passes, shift hold -274.5 ps at SS (sign-off) | run 016's top, sign-off in full in run 017 |
| cells | 42,500 an engine and 32,000 the top planned, at most 85,000 and 64,000 (corrected plan) | 42,470 an engine, 32,027 the top (synthesis) | runs 012, 016 |
| candidate rows | 4 to 8 | 4, nearest the planned cell count | run 001 |
| SLVT | at most 32% of cells | 13.7% engine, 10.9% top (final databases, cells without fill, decap and taps) | `make layout-check`, runs 010, 016 |
| engine utilization | 52%, within one point | 52.0% estimated at the floorplan of 27ab5f0 (146.88 x 174.96 um, 25,698 um2, at most 26,000); 44.3% in the first pass (152.06 x 185.76 um) | floorplan log, run 018; `make layout-check`, run 010 |
| channels between engines | at most 12 um | 12.000 um, every channel (final database) | `make layout-check`, run 015 |
| outline | 2.5:1 box, 40% notch, at most 540,000 um2 | 1,140.75 x 456.30 um (520,524 um2) with the engine of 27ab5f0, notch 40.0%; 1,189.35 x 475.74 um in runs 011 to 017 | floorplan log, run 018; run 011 |
| scan chains | at most 600 flops, no phase over 30% | at most 585 flops, 25.2% a phase at most; shift, capture and unload simulated through every chain of both levels (the top: 180 chains, 74,085 flops) | `make scan-check`, `make scan-sim`, build of 2000a17 to 90c3236; the top of run 016 again in run 017 |
| static IR drop | under 3% at 1.25x peak, each mode (0.4% engine, 2.0% top) | engine: functional 0.63% (sign-off), shift 0.23% VDD and 0.20% VSS; top: functional passes at sign-off (1.66% VDD and 1.56% VSS in its log), shift 0.34% and 0.39% (run 016's top, run 017); routed databases, all estimates | runs 012, 015, 017, `make ir-shift` |
| clock skew at port registers | within 5% of the period or 30 ps of the mean | engine passes; top: every port register within 30 ps at the tree (flow estimate, run 016); routed top of run 016: every port skew item of sign-off's clocks check passes | runs 012, 016 |

## What is closed and what is open

Closed: the full-size RTL of both levels passes its self-checking bench (16 runs at the top)
with coverage and mutants (5 survivors of 50 at the top and 4 at the engine, each with its
reason in runs 013 and 014); the reference model and its 33 tests; the engine from RTL to GDS,
with every mode timed clean at sign-off, DRC and LVS clean, and its gate-level bench passing
from random and all-ones starts; both levels routed to GDS (runs 010 and 015); the top's gate-level bench at sign-off (`gatesim`, 24 of 24 items on run 016's routed top, run 017); the top's hand-off views from run 016's routed top with the fixed GDS (`make handoff`, run 017; run 015's carried E7 over E0); the scan chain check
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
On run 016's routed top, built from d59a9dd, `equiv` passes and `rtl` fails (run 017; see
below).

Open, each with its cause in [runs/](runs/index.rst), [signoff/pending](signoff/pending) and
[doc/design_review.rst](doc/design_review.rst):

- Top timing (run 016's routed top, sign-off in run 017): setup -276.1 ps at SS (489
  endpoints, the survivor selector's cost to beats paths), hold -88.7 ps at FF in func, shift
  hold -274.5 ps and shift output hold -291.6 ps. The repair after global routing judges the
  nets it changes from placement, and the route after it undoes most of the gain. The func
  hold repair stops early (RSZ-0064) where hold and setup share a path. In run 017's build
  the shift session's buffers also cost func setup on the reference read path (-48.6 to
  -275.9 ps at the tree, estimated), which the repair after global routing took back to
  -66.3 ps; nothing repairs shift hold after global routing.
- Top routing: one detailed routing pass leaves 19,692 markers (run 016); sign-off's
  `routing` finds 13,887 violations in the routed database and `lvs` 1,041 shorts, VDD to
  VSS among them (run 017). More passes take hours at this density; run 017's build spreads
  the cells (see above).
- Top `rtl` check (run 017 on run 016's routed netlist): 1,030 of 9,945 registers' next
  states, 3 outputs (`refill_data[49]`, `[62]`, `[63]`) and 21 engine inputs differ from the
  RTL; 158 RTL registers and 56 netlist registers have no partner by name. The floorplanned
  netlist of d59a9dd passed; the cause is not found.
- Top clocks (run 016): every port register stands within sign-off's window, but 10 clock
  pins have up to 140 ps of slew at TT against 60 ps (`u_selector.arrived[1]_reg/CLK`).
- Top electrical (run 016): 1.94 ns of slew on the tied SE pins of the tree's clones of the
  phase gates, 1,150 pins over 320 ps at SS, and 3 pins over their capacitance limit. Since
  e473195 the clones get tie cells of their own.
- Top layout check (run 016): 3 of 1,502 clock nets have no parasitics in the SPEF, so the
  clock tree figures were not written.
- Engine: run 012's IR drop (0.63%) and clock slew (61.7 ps) are fixed on the build of run 018
  (0.316% and 26.8 ps by sign-off's `ir` and `clocks`); that build's own report shows setup
  -11.4 ps at SS and slew misses, and its full sign-off has not run.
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
Verilator, Icarus Verilog, KLayout (the `klayout` binary streams the GDS), Python 3 with NumPy, and the ASAP7 platform of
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
