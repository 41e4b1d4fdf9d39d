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
The engine has had full sign-off runs; the top's was stopped in drc (run 015), and the top of
run 016 has had slack, clocks and electrical only.

The engine was built again from an empty folder on a new machine (run 016) and gave the same
layout as run 010: the same marker counts in detailed routing, and the same two open items at
sign-off, the functional IR drop (0.63% against its 0.4% share) and one clock pin's slew
(61.7 ps against 60 ps). Its sign-off run on the new machine is SIGNOFF OPEN with 25
checks passed and the same figures as run 012.

Run 015 routed the top once with no timing repair after global routing, so that every miss
was known; run 015 gives each cause.

Run 016 built the top again from synthesis with these fixes, and routed it (one detailed
routing pass):

- the whole result formatter stands in the strip above E7 with the result port, so that no
  path crosses the wire around E7 twice (placed WNS -25.9 ps, against -181.4 ps with only the
  cells that keep the formatter's name moved);
- the shift-mode hold checks are repaired in a session of their own after the tree (-108.4
  to +10.0 ps, flow timing);
- the repair after global routing no longer uses the incremental router, which stopped it on
  GRT-0229 in every earlier build; in the trial build of run 016 it ran to its end;
- the shift clocks are also defined on the tree builder's clones of the phase gates, which
  were the cause of run 015's shift misses.

At global routing the repair left setup at -33.7 ps as it estimated it, but the route after
it reads -227.5 ps, since the repair estimated the nets that it changed from placement. The
hold repair stops early (RSZ-0064). Hold and setup pull against each other on many paths
(allowed to break setup, the repair met hold with 10,269 buffers and left setup at -899 ps),
but the endpoint where it stops after the tree has 728 ps of setup slack, so the cause is not
settled. On the routed top, sign-off's slack reads setup -276.1 ps at SS and hold -88.7 ps at
FF in func, and hold -274.5 ps in shift, whose repair after the tree does not survive routing;
shift setup now passes. Its electrical check finds 1.94 ns of slew on the scan enable of the
tree's clones of the phase gates. Its clocks check passes every port skew item; 10 clock
pins have up to 140 ps of slew at TT against 60 ps. One routing pass left 19,692 markers.

Each figure below names the run or script that made it. [runs/](runs/index.rst) gives
each run's commit.

## Targets

| target | specification | measured | run |
| --- | --- | --- | --- |
| throughput | at most 4,096 cycles a pass | 3,703 cycles a pass (`FIGURE ctu_cycles`) | bench `workload`, sign-off run 012 |
| survivor latency | at most 16 core cycles | 12.9 cycles at worst | `make latency`, build of 2000a17 to 90c3236 |
| core clock, engine | 0.943 ns at SS with OCV | setup +0.6 ps, hold +8.9 ps at FF, every mode, sign-off timing | run 012 |
| core clock, top | 0.943 ns at SS with OCV | routed top, one routing pass: setup -276.1 ps at SS, hold -88.7 ps at FF in func; shift setup passes, shift hold -274.5 ps at SS (sign-off, slack only) | run 016 |
| cells | 27,000 an engine and 15,000 the top planned, at most 54,000 and 30,000 | 42,470 an engine, 32,027 the top (synthesis) | runs 012, 016 |
| candidate rows | 4 to 8 | 4, nearest the planned cell count | run 001 |
| SLVT | at most 32% of cells | 13.7% engine, 10.9% top (final databases, cells without fill, decap and taps) | `make layout-check`, runs 010, 016 |
| engine utilization | 52% | 44.3% of the core less the macros and keep-outs: the engine is larger than the plan sized it | `make layout-check`, run 010 |
| channels between engines | at most 12 um | 12.000 um, every channel (final database) | `make layout-check`, run 015 |
| outline | 2.5:1 box, 40% notch | 1,189.35 x 475.74 um, notch 40.0% | run 011 |
| scan chains | at most 600 flops, no phase over 30% | at most 585 flops, 25.2% a phase at most; shift, capture and unload simulated through every chain of both levels | `make scan-check`, `make scan-sim`, build of 2000a17 to 90c3236 |
| static IR drop | under 3% at 1.25x peak, each mode (0.4% engine, 2.0% top) | engine: functional 0.63% (sign-off), shift 0.23% VDD and 0.20% VSS; top: functional passes at sign-off (1.66% VDD and 1.56% VSS in its log), shift 0.34% and 0.33%; routed databases, all estimates | runs 012, 015, `make ir-shift` |
| clock skew at port registers | within 5% of the period or 30 ps of the mean | engine passes; top: every port register within 30 ps at the tree (flow estimate, run 016); routed top of run 016: every port skew item of sign-off's clocks check passes | runs 012, 016 |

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

- Top timing (run 016, routed, sign-off slack): setup -276.1 ps at SS (489 endpoints, the
  survivor selector's cost to beats paths), hold -88.7 ps at FF in func, shift hold -274.5 ps
  and shift output hold -291.6 ps. The repair after global routing judges the nets it changes
  from placement, and the route after it undoes most of the gain (-33.7 ps estimated, -227.5
  ps routed). The hold repair stops early for a reason not settled. The shift hold repair
  runs only after the tree. The reset path to the reset copy beside E5 missed setup by
  61.7 ps after the tree.
- Top routing: one detailed routing pass leaves 19,692 markers (run 016, 41 minutes on 14
  threads; 22,244 in run 015, whose LVS found 999 shorts, VDD to VSS among them). drc, lvs,
  gatesim and rtl have not been run on the top of run 016; run 015's drc was not finished
  (204 of 1,143 windows in an hour, six at a time).
- Top clocks (run 016): every port register stands within sign-off's window (run 015: 137
  of 196 `clk_core` and 66 of 4,162 `clk_fabric` outside it), but 10 clock pins have up to
  140 ps of slew at TT against 60 ps (`u_selector.arrived[1]_reg/CLK`).
- Top electrical (run 016): 1.94 ns of slew on the scan enable of the tree's clones of the
  phase gates, which no repair reaches, 1,150 pins over 320 ps at SS, and 3 pins over their
  capacitance limit. The constant outputs' 8 ns slew of run 015 is gone.
- Top layout check (run 016): 3 of 1,502 clock nets have no parasitics in the SPEF, so the
  clock tree figures were not written.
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
