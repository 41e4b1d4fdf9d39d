Run 019: the engine signed off, and the top's global route over the engines
==========================================================================

A new machine, so both levels were rebuilt from the committed files (bab3933 and on), the
engine at 8 threads and the top at 7. The engine reached SIGNOFF PASS. The top was rebuilt
with M7 open over the engines and with E7 moved to clear a global routing cause found here.

Engine setup and slew
---------------------

Rebuilt from bab3933, the engine's final database repeated run 018's: setup -11.4 ps at SS
and data pins over the 320 ps slew limit. Timed with the routed wires before the routed repair
(``5_2_route.spef``), it read -27.5 ps with 135 nets over the slew limit, the worst on flops
of the CTU buffers and the SAD array driving long routes::

    _48223_/A                             320.00  416.79  -96.79 (VIOLATED)
    u_ctu_buffers.g_buffer[0].u_buffer.write_data[34]_reg/QN  320.00  390.25  -70.25 (VIOLATED)

The global routes over the SAD array came out shorter than their detailed routes, so the repair
after global routing left these nets for the routed repair. A first attempt gave the routed
repair margins instead (15% slew, 20 ps setup): it inserted 232 buffers in 135 nets and
rerouted 6,993 nets around them, some of which detoured, and the final database read
-182.3 ps at SS (``candidate_rows[345]_reg`` driving 43.6 fF at 580 ps of slew). That
attempt was dropped.

The repair after global routing now keeps the margins (``route_margins`` in the engine's
settings: 20% slew and capacitance, 30 ps setup), and the routed repair none. The routed
repair then found 5 slew violations and 2 setup endpoints (-12.4 ps) and added 79 hold buffers.

.. list-table::
   :header-rows: 1

   * - final database, flow report
     - run 018
     - run 019, margins on the routed repair
     - run 019, margins after global routing
   * - setup at SS
     - -11.4 ps
     - -182.3 ps
     - +4.97 ps
   * - hold at FF
     - +8.15 ps
     - +4.63 ps
     - +9.29 ps
   * - slew violators at SS
     - several, 367 ps worst
     - many
     - none

Engine sign-off
---------------

``signoff run signoff/ime_engine.toml -j 6 --record`` at 63434f2 on that final database
ended::

    SIGNOFF PASS ime_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

in 1,339 s. Its figures: setup +4.974 ps at SS and hold +9.288 ps at FF in func and capture,
shift setup +3.713 ns; clock slew 27.5 ps, skew 74.8 ps, latency 262.3 ps at SS; static drop
0.320% (2.24 mV) against 0.4% at the workload's power (58.74 mW, typical SRAM models: an
estimate); 0 routing violations and drc clean; 96.7% of mutants caught. They are in
``runs/signoff.csv``.

The project's own scripts on the same database: ``make layout-check LEVEL=ime_engine``
passes (utilization 52.7%, SLVT 14.3%, insertion 263.5 to 343.8 ps at SS, mean 280.4 ps,
skew 80.3 ps; the 9 macro clock pins at 277.3 to 294.5 ps).

The functional IR drop at the peak of the workload, which sign-off does not judge, was measured
by a new script (``make ir-func``: activity of the busiest 64-cycle window of the sustained
workload, 1.25 times its power, typical SRAM power, SS, an estimate). On the signed-off engine
it reads 0.47% on VDD and 0.50% on VSS at 1.25 times 53.39 mW, against 0.5%: a pass with no
margin. On the dropped attempt's final database (same grid, 232 more buffers, 57.42 mW) it read
0.74% and 0.57%. With the placed top of this run, the top alone reads 2.44% and 2.59% against
2.5% (placement estimate), and both levels added 2.90% and 2.82% against 3%.

M7 over the engines
-------------------

Run 018 found that the global router blocks every layer over an instance of a BLOCK master,
also the layers above the abstract's obstructions. The global routing and routed repair
scripts now type the hardened levels' masters CORE while the global router builds its grid or
routes, and BLOCK again before anything places cells or writes the database
(``flow/scripts/block_type.tcl``). The engine has no hardened level inside, so its result is
unchanged.

E7's pin edge
-------------

With M7 open, the top's global route on its tree database still needed more than 40 extra
iterations and was stopped. Five iterations on the same database left 64 overflows, all in
two gcell rows at E7's interface edge (y 267.90 to 269.04 um, x 9 to 108 um), on E7's own
nets::

    V 0 3 3 15.3900 267.9000 15.9600 268.4700 net:u_merge7.best_cost\[13\] ...
    V 1 6 5 37.0500 267.9000 37.6200 268.4700 net:net4319 net:net4321 ...
    H 0 3 3 15.3900 268.4700 15.9600 269.0400 net:u_merge7.best_cost\[10\] ...

(type, capacity, usage, overflow, gcell). The router's gcells are 0.57 um, and a macro pin
goes into the gcell that holds its centre. E7 is mirrored, so its pins (0.192 um deep) stand on
its lower edge at y = 268.38 um with their centres at 268.476 um, 0.006 um above the row
boundary at 268.47 um: in a row that lies wholly within E7, where every edge has almost no
capacity. E0's pins, on its upper edge, have their centres in a row that is mostly hub, and
E0's edge showed no overflow although 507 top cells stand within 5.6 um of it (290 at E7's).
Moved down by 0.216 um in a scratch session, E7 left 11 overflows after the same five
iterations, none at its edge, so ``flow/wendover_ime/macros.tcl`` now places it there. Its pin
centres (268.26 um) then lie in the row from 267.90 to 268.47 um, of which 0.264 um is hub and
0.306 um E7. A
grid origin given to the router (``-grid_origin``) changed nothing.

Top route
---------

The top was rebuilt with both changes at 7836535 (engine views of 63434f2's signed-off
engine). The global route stage ended without overflow after 9 extra iterations (run 017:
13), in 1,254 s with its repairs; flow timing after it read setup -158.3 ps at SS (the
``scan_in`` input budget into a gated decoder register) and TNS -14.8 ns.

The detailed route ran to the end for the first time, on 14 threads, in 2,477 s:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations
     - time
   * - 0
     - 18,221
     - 14 min
   * - 1
     - 2,573
     - 16 min
   * - 2
     - 1,304
     - 6 min
   * - 3
     - 20
     - 3 min
   * - 4 to 6
     - 1, 1, 0
     - under 1 min

Total wire 1,532,244 um (M7 14,188 um), 750,067 vias. The first pass left about the same
number of markers as in runs 016 and 017 (18,642 and 19,692), so the later passes, not the
first, were what the top needed; they took 27 minutes.

The detailed router cannot be continued from a saved routed database: started again on the
engine's database after one pass, it stopped at its first iteration on pins without an access
point (``DRT-1231``, 4 pins). The route is one stage, which at 41 minutes needs no checkpoint.

The rtl check and pin swapping
------------------------------

Sign-off's ``rtl`` check was run on each stage's netlist of this build (``--only rtl`` with a
scratch configuration naming the stage's database). The netlists of the scan stitch and of
detailed placement pass (7 of 7); the tree stage's fails as run 016's routed netlist did (1,054
of 9,944 registers, the outputs ``refill_data[49]``, ``[62]`` and ``[63]``, 21 engine inputs).
The tree stage was repeated in a scratch session, saving the database after each step:

.. list-table::
   :header-rows: 1

   * - after
     - rtl
   * - scan enable repair
     - pass
   * - tree and macro clock buffers
     - pass
   * - the top's engine and port balancing
     - pass
   * - setup repair
     - fail, 1,054 registers
   * - setup repair without pin swapping (``-skip_pin_swap``)
     - pass
   * - setup repair with pin swapping alone (``-sequence swap``)
     - fail, 1,054 registers

So the pin swaps of the setup repair bring the difference. The swap-only repair swapped pins
on 166 instances of 35 cell types; every swap looked at exchanges pins that the cell's function
treats alike (``A1`` and ``A2`` of an ``OA21x2``, ``B`` and ``C`` of an ``AOI211x1``, ``A``
and ``C`` of a ``MAJx2``). Whether the resizer or the check is wrong is not yet separated, and
no smaller netlist was made. The top's setup repairs now skip pin swapping
(``repair_timing_options`` in its settings); the engine's routed netlist passes ``rtl`` with
them and keeps them.

The routed repair of the top
----------------------------

The routed repair stage was on for the top in this build (it had been off since run 014). On
the routed top above it found 758 slew and 5 capacitance violations, repaired setup and hold,
and changed 5,308 cells, so it took the wires off 27,879 nets for rerouting. Its incremental
global route of those nets was still in maze routing (``FastRouteCore::mazeRouteMSMD`` under
``GlobalRouter::endIncremental``) after 70 minutes. The top skips the routed repair again
(``route_eco 0``), and its timing misses after global routing stand; the repairs have to
move ahead of routing, or the repair has to change far fewer cells.

A first try of this stage stopped with a Tcl error because ``eco.tcl`` was edited while the
stage read it; it was run again from a copy of the scripts in a scratch folder.

Top rebuilt without pin swaps
-----------------------------

At 2bf8322 the top was built again from its tree stage with pin swapping off. The tree stage
took 1,428 s and the global route stage 1,427 s, ending without overflow; flow timing after
global routing read setup -255.4 ps at SS and TNS -17.1 ns (-158.3 ps and -14.8 ns with pin
swaps). The detailed route ran to 0 violations in 2,373 s (17,521, 2,354, 1,341, 30, 2, 2 and 0
markers after its seven passes), and the final database and GDS were written (flow timing:
setup -193.1 ps at SS, TNS -13.2 ns).

Sign-off's ``rtl`` check on this routed top passes every item::

    FAIL  rtl          7 of 8 items passed, 108 s
            fail pending/*: nothing fails under the pending row wendover_ime:rtl: remove the row

(the eighth item asks for the pending row to go, and it went). 5 of 33,609 compare points rest
on random cycles, as at RTL freeze. So the difference of runs 016 and 017 came with the pin
swaps.

Sign-off of the rebuilt top
---------------------------

``signoff run signoff/wendover_ime.toml -j 10`` on the rebuilt top's final database, started at
5226951, which ended in 3,754 s::

    SIGNOFF FAIL wendover_ime (not signed off): 23 passed; failed: macros, routing, drc, record;
    open: lvs, slack, clocks, electrical; not applicable: frozen, antenna, faults

``routing`` and ``drc`` failed only on their pending rows, which had nothing left to cover and
are removed; ``macros`` was not on the pending list when the run judged it (it is now); ``record``
compares the figures with ``runs/signoff.csv``, which held run 016's top. The checks:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - pass
     - lock, rebuilt, size, structure, bench (16), equiv (6), crossings (12), design (14),
       placement, coverage, grid (7), parasitics, corners (14), power, gatesim (24 of 24),
       **rtl (7 of 7)**, mutants, constrained (26), exceptions, sdc (30), ir (2)
   * - drc (3 of 4)
     - every judged item passes on the 1,058 of the die's 5,290 windows that the deck drew;
       700,655 markers in 19 rules that stock blocks break too are not judged; run 017: 16 of
       19 items failed
   * - routing (6 of 7)
     - every routing item passes: no marker from the router's checker, no open, no short,
       nothing outside the die; the seventh item asks for the pending row to go (it went)
   * - clocks (30 of 33)
     - clock pin slew 140.6 ps at TT at ``engine_middle[16]_reg/CLK``, 37 of 9,511 pins over
       60 ps, in every mode; every port skew item passes
   * - lvs (6 of 7)
     - 3 shorts, each a top net to the inside of an engine (``net51`` and ``net7380`` with
       ``u_engine0``, ``net121`` and ``net15`` with ``u_engine1``, ``net4787`` with
       ``u_engine7``); run 017: 1,041 shorts
   * - macros (6 of 7)
     - the engine's final abstract differs from the one the top was laid out with in 12
       obstructions: the placed abstract ends its obstructions at x = 145.8 um, the core's
       edge, and the final one at 146.723 um
   * - slack (41 of 54)
     - func setup -193.1 ps at SS (``chain_cost[98]_reg`` to ``chain_cost[128]_reg``, 347
       endpoints); func hold -77.2 ps at SS, -169.8 ps at FF (a refill entry's clock gate
       enable, 1,064 endpoints at FF); shift hold -198.1 ps at SS (``scan_in[177]``) and
       -97.8 ps at FF; shift output hold -9.4 ps at TT
   * - electrical (1 of 19)
     - 969 pins over 320 ps at SS, worst the tied SE pins of the tree's clones of the phase
       gates (1.57 ns); 6 pins over their capacitance limit (29.5 fF against 23.04 fF)

The ``macros`` and ``lvs`` misses have one cause. The engine's abstracts are written with
``write_abstract_lef -bloat_occupied_layers``, which covers each layer up to the extent of
its shapes. The placed abstract, which the top is placed and routed against, has only cells and
rows, so its obstructions end at the core's east edge (x = 145.8 um). The engine's detailed
router then put wires in the 1.08 um margin east of the core (219 route points of the final
DEF lie beyond x = 145.8 um, up to 146.723 um), so the final abstract covers that strip. The
top ran its own wires through the same strip (21 nets on M3 along E7's east edge alone), and
three of them touch engine wires. The fix is a routing blockage on the engine's margins other
than its pin edge, so that the two abstracts agree, which means building and signing off the
engine again; it was not made in this run.

``make layout-check LEVEL=wendover_ime`` on the same database: SLVT 10.3%, utilization 11.1%
of the L's free core, channels 12.000 um; it fails because 4 of 1,600 clock nets have no
parasitics. Each is the output net of a leaf buffer that the top's balancing left without a
load, so it has no wire. ``flow/wendover_ime/cts.tcl`` now removes such buffers after the
balancing (not yet built through).

Own scripts on the routed levels
--------------------------------

Static IR drop at 1.25 times each mode's peak, on both routed databases (typical SRAM power,
the engine's abstract at the top, SS: estimates):

.. list-table::
   :header-rows: 1

   * - mode
     - engine (limit 0.5%)
     - top (limit 2.5%)
     - both levels (limit 3%)
   * - func, busiest 64-cycle window
     - 0.47% VDD, 0.50% VSS
     - 2.43%, 2.32%
     - 2.90%, 2.82%
   * - shift
     - 0.11%, 0.11%
     - 0.36%, 0.34%
     - 0.47%, 0.45%
   * - capture, 2 at-speed pulses in 64 cycles
     - 0.14%, 0.14%
     - 0.46%, 0.44%
     - 0.60%, 0.58%

Every rail stays within its share for up to 24 at-speed pulses in 64 cycles; with pulses
without end the top would read 3.62%.

``make flat-timing`` on both routed levels fails all six sessions:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup WNS
     - hold WNS
   * - func SS
     - -193.1 ps
     - -123.5 ps
   * - func FF
     - +168.7 ps
     - -169.8 ps
   * - shift SS
     - +960.5 ps
     - -139.9 ps
   * - shift FF
     - +1,069.6 ps
     - -105.2 ps
   * - capture SS
     - -193.1 ps
     - -123.5 ps
   * - capture FF
     - +168.7 ps
     - -169.8 ps

``make scan-check LEVEL=wendover_ime`` passes on this top (no chain ends on a synchronizer's
first stage, no lockup latch missing, phases 25.0%, 25.1%, 25.2% and 24.8% of 74,085 flops),
and ``make scan-sim LEVEL=wendover_ime`` passes (180 chains, 74,085 flops, 98 s of
simulation). The chain files written from both final databases match what the scan
simulations shifted (``make chain-file-check``: 20 chains and 8,073 flops; 180 chains and
74,085 flops). ``make handoff`` stopped at once on its first real use, since its check for
missing databases took a list of blanks for a missing file; the list is now stripped, and a
missing database still stops it.

Record, hand-off and CI
-----------------------

``signoff run signoff/wendover_ime.toml --only size,placement,slack,power --record`` wrote the
top's figures of this routed top into ``runs/signoff.csv`` (setup -0.193 ns, hold -0.198 ns,
520,520 um2 of die, 9,459.6 um2 of cells, 494.8 mW), replacing run 016's.

``make handoff RUN=019`` at 6e8986c wrote both levels' views from these final databases (42
files and a manifest with their hashes): database, GDS, abstract, netlist, SPEF, the SDC of
each mode with a resolved copy, a timing view of each mode at SS, TT and FF, and the chain
file. The top's views are of a design that is not signed off.

``.ci/run`` from a clean clone with an empty HOME at b67b7c8 and at 6e8986c: 10 of 10 steps
passed each time, in about 23 minutes beside the sign-off runs.
