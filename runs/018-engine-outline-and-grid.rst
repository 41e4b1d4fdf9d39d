Run 018: the engine at 52%, its grid from a drop map, and the M7 capacity over an engine
=====================================================================================

Built at 27ab5f0 on a new machine (every result rebuilt from the committed files), engine at
8 threads, top at 7. The session ended before the engine's final stage, so no sign-off run was
made on this build; every figure below is the flow's own.

Engine outline
--------------

The first full pass drew the engine 152.064 x 185.760 um (28,247 um2), and the layout check
measured 44.3% (run 010). Two causes, both in ``flow/ime_engine/floorplan.tcl``:

- The keep-outs were counted as whole 2.16 um rings round each macro: 3,195 um2. The macros
  stand against the core's south, west and east edges and the inner row macros abut, so only
  1,624 um2 of keep-out lies inside the core outside any macro. The floorplan now measures that
  area as the layout check does.
- The height was tied to the top's bound, (7 W + 76.32 - 2.5 x 84.78) / 5, so that each step
  of width also added about one row of height. The bound is now a ceiling: the narrowest width
  that fits, then the least height.

The placed-area estimate was 1.15 times the synthesized cells with the scan flops; the first
pass's final database held about 1.13 times that (7,203 to 7,270 um2 of placed cells and taps
for 6,424), so the factor is 1.13. The outline is now 146.880 x 174.960 um, 25,698 um2
(limit 26,000), with a free core of 13,974 um2 for 7,259 um2 estimated: 52.0%. The top's box
that it gives is 1,140.750 x 456.300 um, 520,524 um2 (limit 540,000), the hub 86.94 um.

``make layout-check`` now fails an engine more than one point from 52%, either way. It failed
on the first pass's floorplan (36.0%, 5,940 um2 of synthesized cells in 16,486 um2) and on
this build's floorplan before placement growth (42.5%); it was not run on this build's
final database. The floorplan check of CI (``tests/check_targets.tcl``) counted whole rings
too and read 53.1% on this build's global placement; it now counts keep-outs as the layout
check does and reads 47.1% (a ceiling there, since the tree and repairs come later).

Engine grid
-----------

The flow's own drop map of this build's placed engine (``analyze_power_grid`` at SS, the M6
straps as sources, 114 mW of default activity, a scratch session, not sign-off's ``ir``) put
the worst drop, 10.3 mV, on the cells' rails over the SAD array (x 50 to 130 um, y 105 to
140 um), against about 2 mV elsewhere. Candidate grids on the same placement:

.. list-table::
   :header-rows: 1

   * - M5 straps
     - VDD
     - VSS
   * - 0.12 um at 5.4 um (first pass)
     - 1.63%
     - 1.77%
   * - 0.216 um at 5.4 um
     - 1.20%
     - 1.37%
   * - 0.312 um at 5.4 um
     - 1.05%
     - 1.30%
   * - 0.12 um at 2.7 um (taken)
     - 0.87%
     - 0.88%
   * - 0.216 um at 2.7 um
     - 0.52%
     - 0.63%

The pitch counts more than the width, so the current is limited by the rails and the via
stacks down to them. Halving the pitch scales sign-off's 0.63% and 0.56% (run 012) to about
0.34% and 0.28%, an estimate until sign-off's ``ir`` runs; the wider option costs twice the M5
tracks and was kept in reserve.

Engine clock
------------

A macro clock pin loads 25 fF. The tree hung each one on the nearest leaf net, and the
registers on that leaf beside the best-per-shape memory saw 61.7 ps of slew (run 012). Each
of the 9 macro clock pins now has a clock buffer of its own beside it, driven from the net
that feeds the nearest leaf buffer. The slew was not measured on this build.

Engine build
------------

Tree 108 s; global route 386 s, ending without overflow after extra iterations (21 of 50),
setup -1.1 ps at SS and hold +9.8 ps at FF after its repair; detailed route 1,518 s with 0
violations (371,262 um of wire). The routed repair, fill, final stage and views were still
running when the session ended.

M7 over an engine
-----------------

In a scratch session on the placed top with all but a few nets removed and no layer
adjustment, the global router gives M7 2,679,878 resources with the engines in place and
7,623,192 without them: nothing over an engine, although the engine's abstract has
obstructions on M1 to M6 only. With the engine master's type set from BLOCK to CORE in the
session, M7 has 7,623,192 while M2 to M6 keep their blocked figures (M2 4,225,420 against
4,223,642). So the global router blocks every layer over an instance of a BLOCK master,
beyond its obstructions. The flow does not use this yet.

A first global route of this build's placed top (no tree, the flow's layer adjustments, no
rip-up iterations, scratch sessions) with and without M7 over the engines:

.. list-table:: Overflow after the first route, by layer
   :header-rows: 1

   * - layer
     - engines BLOCK
     - engines CORE in the session
   * - M2
     - 58,913
     - 34,409
   * - M3
     - 24,480
     - 24
   * - M4
     - 224,089
     - 131,021
   * - M5
     - 11,200
     - 176
   * - M6
     - 64,786
     - 176,851
   * - M7
     - 4 (2,649 of demand)
     - 615 (97,685 of demand)
   * - total
     - 383,472
     - 343,096

M7 over the engines takes almost all the vertical overflow (M3 and M5), but the total falls
only 10.5%: the horizontal layers M4 and M6 carry most of it, and M6 more than before. So the
hub's and the spine's horizontal capacity is the bottleneck, not vertical access, and the
top's next floorplan has to give the hub and spine more height (the box bound leaves about
8 um) or move horizontal wires out of them.

Engine final stage
------------------

The final database of this build (flow report): setup -11.4 ps at SS
(``candidate_rows[487]_reg/D``), hold +8.15 ps at FF, slew misses at SS on data pins (367 ps
against 320 ps at ``_73125_/A``), the routed repair having run as configured. ``make
layout-check``: utilization 52.3% (7,302 um2 of cells in 13,971 um2), SLVT 13.8%, clock
insertion 264.4 to 343.5 ps at SS (mean 280.1 ps, skew 79.1 ps over 8,073 registers), the 9
macro clock pins at 277.9 to 294.6 ps (mean 287.1 ps).

Sign-off of the two engine items
--------------------------------

``signoff run signoff/ime_engine.toml --only ir,clocks -j 4`` on this build's final database
(2048e35's configuration, 542 s and 591 s): every item of ``ir`` and ``clocks`` passes; each
failed only on its pending row, which had nothing left under it and is now removed. Static
drop 0.316% (2.21 mV) on the worse rail against the 0.4% share (run 012: 0.63%), fed at the
engine's 49 M6 pin shapes of each rail, an estimate on Liberty SRAM power; clock pin slew at
most 26.8 ps at TT (run 012: 61.7 ps); skew 73.7 ps, latency 262.0 ps at SS. The rest of
sign-off (slack, electrical and the others) was not run on this build: the flow's own report
shows setup -11.4 ps and slew misses, so slack and electrical are expected to fail.
