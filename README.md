# wendover-ime

wendover-ime is the integer motion search unit of an HEVC encoder. It searches one 64x64
CTU against one reference picture every 4,096 core cycles at 1.06 GHz (0.943 ns), which
covers 4K60 with two references. Eight identical hardened search engines (`ime_engine`)
each coarse-search a slice of a 4x4-decimated window and refine one of the eight best
candidates at full resolution over 105 block shapes. The top (`wendover_ime`) decodes the
command stream, selects the survivors, asks the reference cache for pixels, merges the
engines' bests and holds the clock-domain crossings and the test clocking. It is built in
ASAP7 as an L around the encoder's reference cache.

![The top after global routing (run 011): seven engines along the south edge, E7 above the hub, the hub and spine between them, the notch empty](doc/images/wendover_ime.png)

The block is **not signed off**. The engine is routed to GDS, and its latest full sign-off
run (run 014) is OPEN: 26 checks pass, setup and hold in every mode and corner, DRC, LVS,
routing, equivalence, crossings and the gate-level bench among them, and two stay on the
pending list, the functional IR drop and one clock pin's slew.

The top is rebuilt with the gate enable change of run 013, with each engine's enable register
kept apart and the inverter after it placed beside its gate (run 014). The engine gating
checks pass at global route (+78 ps at worst), which ends with no overflow. Its detailed
route now stops after its second pass and its routed repair is skipped for now. The spread
placement and the layer adjustments took the markers after the first pass from 35,802 (run
011) to 22,244 (run 014), but a pass still takes about 90 minutes, so the top has no GDS and no
sign-off run yet.
The top's setup misses after the tree are port paths: the tree, built without insertion
delay, leaves the registers at the ports 50 to 190 ps from the mean clock arrival that the
ports are timed from.

Each figure below names the run or script that made it. [runs/](runs/index.rst) gives
each run's commit.

## Targets

| target | specification | measured | run |
| --- | --- | --- | --- |
| throughput | at most 4,096 cycles a pass | 3,703 cycles a pass (`FIGURE ctu_cycles`) | bench `workload`, sign-off run 012 |
| survivor latency | at most 16 core cycles | 12.9 cycles at worst | `make latency`, build of 2000a17 to 90c3236 |
| core clock, engine | 0.943 ns at SS with OCV | setup +0.6 ps, hold +8.9 ps at FF, every mode, sign-off timing | run 012 |
| core clock, top | 0.943 ns at SS with OCV | not timed at sign-off yet; -278.9 ps setup at SS and -82.2 ps hold at FF at global route, flow timing | run 014 |
| cells | 27,000 an engine and 15,000 the top planned, at most 54,000 and 30,000 | 42,470 an engine, 31,706 the top (synthesis) | runs 012, 014 |
| candidate rows | 4 to 8 | 4, nearest the planned cell count | run 001 |
| SLVT | at most 32% of cells | 13.7% engine (final, cells without fill, decap and taps), 7.6% top (global route) | `make layout-check`, runs 010, 014 |
| engine utilization | 52% | 44.3% of the core less the macros and keep-outs: the engine is larger than the plan sized it | `make layout-check`, run 010 |
| channels between engines | at most 12 um | 12.0 um, every channel (engine positions in the placed top) | run 014 |
| outline | 2.5:1 box, 40% notch | 1,189.35 x 475.74 um, notch 40.0% | run 011 |
| scan chains | at most 600 flops, no phase over 30% | at most 585 flops, 25.2% a phase at most; shift, capture and unload simulated through every chain of both levels | `make scan-check`, `make scan-sim`, build of 2000a17 to 90c3236 |
| static IR drop | under 3% at 1.25x peak, each mode (0.4% engine, 2.0% top) | engine: functional 0.63% (sign-off), shift 0.26% on the routed engine; top: shift 1.66% on VDD and 1.71% on VSS on the placed top of run 011; all estimates | runs 012, 014, `make ir-shift` |
| clock skew at port registers | within 5% of the period or 30 ps of the mean | engine passes; top: 130 of 197 `clk_core` port registers beyond 47 ps after the second tree of run 014 (own count, not sign-off) | runs 012, 014 |

## What is closed and what is open

Closed: the full-size RTL of both levels passes its self-checking bench (12 runs) with
coverage and mutants (5 survivors of 50 at the top and 4 at the engine, each with its reason
in runs 013 and 014); the reference model and its 33 tests; the engine from RTL to GDS, with
every mode timed clean at sign-off, DRC and LVS clean, and its gate-level bench passing from
random and all-ones starts; the top's floorplan, placement, clock tree balanced against the
engines, engine gating checks, and global routing without overflow; the scan chain check and
the scan shift simulation of both levels; the four-state reset simulation of both netlists;
the survivor latency.

Open, each with its cause in [runs/](runs/index.rst), [signoff/pending](signoff/pending) and
[doc/design_review.rst](doc/design_review.rst):

- The top's detailed route leaves 22,244 markers after its first pass and takes about 90
  minutes a pass (run 014), so the top has no GDS, no sign-off run, no hand-off views, no flat
  timing of the routed levels and no routed shift IR drop yet. Its routed repair is skipped
  for now.
- The top's registers at ports stand 50 to 190 ps from the mean clock arrival that the port
  budgets count from, so port paths miss setup (-168 ps at the tree) and the clock check's
  5% window. They need their clocks moved after the tree.
- The top's setup after global routing is -279 ps and its hold at FF -82 ps, with no routed
  repair to mend them.
- Engine: the functional IR drop is 0.63% against the engine's 0.4% share (its grid needs
  more M5 and M6 straps), and one clock pin of 8,073 has 61.7 ps of slew against 60 ps at
  TT.
- Flat timing across both routed levels is still to come. On the placed stand-ins of run
  011 it misses setup by 37 ps in `capture` (the `res_ready` path).
- Global routing gives no track over an engine, M7 included, so no top wire crosses an
  engine; the CTU ports stand at the foot of the E0 to E1 channel.
- Cells: the engine is 57% over the planned 27,000 at the smallest accepted size, and the
  top 6% over its ceiling of 30,000.
- Icarus 13 does not compile the engine RTL, so the four-state reset simulation runs on the
  netlists only.
- RTL freeze is not declared: the gate enable changes are the last RTL changes that these
  runs call for, and the freeze waits for a sign-off run of the routed top.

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
pin the thread count. `build/` may be a link to a folder elsewhere.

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
