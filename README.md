# wendover-ime

wendover-ime is the integer motion search unit of an HEVC encoder. It searches one 64x64
CTU against one reference picture every 4,096 core cycles at 1.06 GHz (0.943 ns), which
covers 4K60 with two references. Eight identical hardened search engines (`ime_engine`)
each coarse-search a slice of a 4x4-decimated window and refine one of the eight best
candidates at full resolution over 105 block shapes. The top (`wendover_ime`) decodes the
command stream, selects the survivors, asks the reference cache for pixels, merges the
engines' bests and holds the clock-domain crossings and the test clocking. It is built in
ASAP7 as an L around the encoder's reference cache.

![The placed top (run 004): seven engines along the south edge, E7 above the hub, the hub and spine cells between them, the notch empty](doc/images/wendover_ime.png)

The block is **not signed off**. Both levels are placed on the designed floorplan. The
engine has been through its clock tree and a first detailed route (two spacing markers
left); the top is not routed, and no full sign-off run has been made.

## Targets

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| throughput | at most 4,096 cycles a pass | 3,703 cycles a pass (`FIGURE ctu_cycles`) | bench `workload`, 1821b25 |
| survivor latency | at most 16 core cycles | 12.9 cycles at worst | `make latency`, 1821b25 |
| core clock, engine | 0.943 ns at SS with OCV | WNS -0.12 ps after placement, ideal clocks; +4.0 ps after the clock tree at global route (RTL 3684846) | runs 007, 006 |
| core clock, top | 0.943 ns at SS with OCV | WNS +2.9 ps after placement, ideal clocks, in `func` | run 007, 91903f7 |
| hold at SS and FF | met in every mode | engine +10.0 ps at FF at global route; top not run | run 006 |
| cells | 27,000 an engine and 15,000 the top planned, at most 54,000 and 30,000 | 42,478 an engine, 31,826 the top (synthesis) | run 007 |
| candidate rows | 4 to 8 | 4, nearest the planned cell count | run 001 |
| SLVT | at most 32% of cells | 13.0% engine, 9.2% top | run 004 |
| engine utilization | 52% | 45.4% before the clock tree | run 002 |
| channels between engines | at most 12 um | 11.95 to 12.00 um | run 003 |
| outline | 2.5:1 box, 40% notch | 1,140.75 x 456.3 um, notch 40.0% | run 003 |
| scan chains | at most 600 flops, no phase over 30% | at most 584 flops, 25% a phase | run 003, `make scan-check` |
| static IR drop | under 3% at 1.25x peak, each mode (0.5% engine, 2.5% top) | shift: engine 0.30%, top 2.16% (estimates on placed databases); functional not run | run 007 |
| port budgets, clock skew | as the specification | not run (no clock tree) | |

## What is closed and what is open

Closed: the full-size RTL of both levels passes its self-checking bench (11 runs) on the
RTL and on the RTL as Yosys reads it, with coverage and mutants; the reference model and its
31 tests; constraints for `func`, `shift` and `capture` at both levels, which pass the early
sign-off checks; the flow through placement at both levels on the designed floorplan, with
scan swap and stitching; the scan shift simulation of the engine; the four-state reset
simulation on both netlists; the survivor latency measurement.

Open, each with its cause in [runs/](runs/index.rst) and
[doc/design_review.rst](doc/design_review.rst):

- After placement the top meets 0.943 ns in `func` (+2.9 ps) and the engine misses by
  0.12 ps, both with ideal clocks. Shift and capture timing and hold are not run at the top.
- Flat timing of the placed levels (ideal clocks, placement parasitics, run 009) misses
  setup by 0.1 ps in `func` and by 189 ps in `capture`, on the test-mode reset path to the
  engine reset copies, and hold by 5.1 ps at FF before hold repair, and finds unconstrained
  endpoints in `shift` and `capture`.
- The engine's first route left two M4 spacing markers where the best-per-shape and slice
  memories stand on a 256x128 SRAM, and was lost in the fill step (run 006).
- Cells: the engine is 57% over the planned 27,000 at the smallest accepted size, and the
  top 5% over its ceiling of 30,000.
- The top's clock tree and routing, GDS of both levels, the hand-off views from routed
  databases, `make signoff` and the functional IR drop are not built yet.
- Mutants survive the bench within the check's bars (4 at the top, 5 at the engine); run 008 gives each its reason,
  and the cases that would catch three of them are still to be written.
- Icarus 13 does not compile the engine RTL, so the four-state reset simulation runs on the
  netlists only.

## Using the repository

| command | what it does |
| --- | --- |
| `make ci` | the test command: model tests, sign-off of function (design, bench, coverage, mutants) at both levels, the engine through global placement, early sign-off of both levels, the floorplan and scan target check, the chain check and the survivor latency |
| `make engine`, `make top` | each level through placement, with its views; checkpoints in `build/<level>/` |
| `make scan-check LEVEL=...`, `make scan-sim LEVEL=...` | the scan chain check and the scan shift simulation |
| `make reset-sim`, `make latency` | the four-state reset simulation and the survivor latency |
| `make ir-shift`, `make flat-timing` | the shift-mode IR drop and flat timing across both levels (routed databases by default) |
| `make ime_engine-final` | the engine's clock tree, routing, fill, final database and GDS |
| `make pictures` | the layout pictures in `doc/images/` |
| `python3 model/make_cases.py` | regenerates the test vectors in `tests/cases/` from the reference model |

A stage is rebuilt when the content of its inputs changes. Set `THREADS` (default 4) to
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
