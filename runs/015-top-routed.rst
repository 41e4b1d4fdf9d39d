Run 015: the top routed to GDS, and its first sign-off run
=========================================================

The top of run 014 (synthesis to global routing at commits 534412d to 1afe0cb, ``THREADS=9``)
routed in detail, filled, finished and streamed to GDS by ``make`` with the flow of commit
8696d45, in a second build folder, and copied into ``build/``. Its stamps were written by
``make`` from a clean checkout of 8696d45. The engine is run 010's database and views (run
014 showed that they are what the current scripts make).

Detailed route
--------------

The route stops after its first pass (``-droute_end_iter 0``) and has 14 threads of its own
(``wendover_ime_5_2_route_THREADS``). The pass took 74 minutes and left 22,244 markers, the
same count on every layer as run 014's first pass on 9 threads (93.5 minutes). The routed
repair is skipped (``route_eco 0``).

The routed repair stage stopped the first time at ``return`` outside a procedure, which a
script's top level does not allow; it now ends with ``exit`` (8696d45). ``make`` then routed
the top a second time, since an uncommitted edit of the clock tree hook in the working tree
had changed the stamp of every stage from the tree on. The second route, on the same global
route, took 68 minutes and gave the same 22,244 markers. The results below are from the
second. From here on the top is built from a clean checkout of the commit under test.

Fill took 33 s and the final stage with the GDS 358 s.

Sign-off
--------

``signoff run signoff/wendover_ime.toml -j 10 --record`` on the final database, at commit
8696d45 with the run's files, was stopped after 100 minutes, in drc, so that the work could
land: drc had checked 204 of its 1,143 windows in about an hour, six at a time, and would have
needed some four hours more. The run therefore has no verdict and no record. Checks that
passed: lock, rebuilt, size, bench (16 of 16), design, equiv, coverage, placement, grid,
macros, power, parasitics, corners, mutants, constrained, sdc, ir (17). Not applicable:
frozen, antenna. Not reached: drc, routing, exceptions, levels, goals, faults, record. All but
drc and record were started apart afterwards, with the configuration below, together with
structure and crossings: those two passed, exceptions passed (3 of 3, 38 minutes), and
routing, levels, goals and faults had not ended when this record was written, so they have no
result for this top. The
failures of the stopped run:

.. list-table::
   :header-rows: 1

   * - check
     - worst item, as sign-off prints it
     - cause
   * - structure
     - 96 constant outputs not listed: ``refill_data`` and ``res_data`` bits
     - bits that the word formats fix; the configuration had no entry (added since, below)
   * - crossings
     - 4,595 crossings in func and 5,392 in capture with no entry
     - the top's configuration had no ``[[crossing]]`` entry (added since, below)
   * - electrical
     - slew 8.07 ns at SS on the buffers of the constant output pins; 148 fF on
       ``u_shift_clocks.u_phase1.enable`` in shift, against 46 fF
     - one TIELO cell fed the 96 constant pins' buffers along two edges; the shift-clock gate
       enables switch only in the test modes, which the flow's case analysis holds at 0
   * - slack
     - setup in func at SS -324.0 ps (``u_selector.cost[48]_reg`` to
       ``u_selector.beats[0][40]_reg``, 462 endpoints); hold in func at FF -112.7 ps (1,062
       endpoints); setup in shift at SS -845.6 ps (``scan_in[143]`` to ``u_engine7/scan_in[3]``);
       hold in shift at SS -477.3 ps (792 endpoints); output setup in shift -377.6 ps
     - no timing repair after global routing or on the routed wires in this run; gated
       branches of the tree late (next section); the scan port budgets of the engines' chains
       across the top
   * - clocks
     - port skew at SS: 137 of 196 ``clk_core`` port registers beyond 47.15 ps (109.1 ps,
       ``u_formatter.skid_valid_reg``), 66 of 4,162 ``clk_fabric`` ones beyond 62.5 ps; clock
       pin slew 130 ps at TT on 19 pins (``engine_middle[16]_reg``), against 60 ps
     - this tree predates the port balancing below
   * - gatesim
     - ``final/test=scan_phase`` fails from every start: the cache model sees ``ref_ready`` high
       with no word owed
     - the bench's shift bursts move the chains of the final netlist, whose ``ref_ready``
       register is on a chain, while the bench's port checkers still read the ports; the RTL
       and the synthesized netlist have no chains there, and pass
   * - rtl
     - 253 of 9,985 registers' next states differ from the RTL, from
       ``u_selector.beats[0][10]``, and 16 engine inputs ``slot_fine_mv_x[9]``,
       ``slot_fine_mv_y[9]``
     - not settled: sign-off lists 21 ``u_selector.beats`` registers as only in the final
       netlist, which names that unpacked array's registers ``beats[0][k]`` and
       ``beats[1][k]``; the registers after them follow. ``equiv`` passes, and the bench passes
       on the synthesized netlist
   * - lvs
     - 999 shorts, among them VDD to VSS
     - the 22,244 markers left by the one routing pass
   * - drc
     - not finished (204 of 1,143 windows)
     - the top's GDS holds the eight engines flat; drc needs a run of its own with the whole
       machine

Own scripts
-----------

Each ran on the final databases of both levels in ``build/``:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``make layout-check LEVEL=wendover_ime``
     - pass: SLVT 10.2% of 51,097 cells (fill, decap and taps aside); every engine channel
       12.000 um; utilization 9.4% of the L's free rows; clock skew of ``clk_core`` 804.2 ps over
       5,327 registers (614.7 to 1,418.9 ps of insertion), of ``clk_fabric`` 126.9 ps, of the
       eight engine clock pins 84.6 ps (no budget in the specification for these)
   * - ``make scan-check LEVEL=wendover_ime``
     - pass: longest chain 586 flops, phases 25.0%, 25.1%, 25.2% and 24.8% of 74,085 scan
       flops, no chain on the phase counter or a synchronizer, no lockup fault
   * - ``make flat-timing``
     - fail in all six sessions. func: setup -324.0 ps at SS, hold -71.6 ps at SS and -112.7 ps
       at FF; shift: setup -924.7 ps and hold -489.5 ps at SS; capture as func. The func
       figures equal sign-off's slack check to the tenth of a picosecond.
   * - ``make ir-shift``
     - pass (estimates, typical SRAM power, SS): top 0.34% on VDD and 0.33% on VSS against
       2.5% at 1.25 times 67.5 mW; engine 0.23% and 0.20% against 0.5%
   * - ``make handoff``
     - wrote the abstract, a timing view of func, shift and capture at SS and at FF (a
       session each), the GDS, both netlists and SPEF, the SDC and the scan chain lists into
       ``build/handoff``

The next tree
-------------

The fixes below are for the next build of the top. Each was judged at placement, at the tree
or at global routing, from run 014's placement (the port balancing) or its floorplan (the
rest), in build folders of their own with ``THREADS`` of 2 to 4, so their figures may differ a
little from a build at 9. None is in the routed top above.

**Port registers (dd9cced).** After the engine balancing, the clock tree hook feeds each clock
gate whose port registers come late from the next node up the tree, a node at a time, and
puts a buffer ahead of the early port registers of each leaf net. At the tree, at SS with the
flow's placement estimates:

.. list-table::
   :header-rows: 1

   * - figure
     - run 014's tree
     - with the port balancing
   * - ``clk_core`` port registers beyond 47 ps of the mean
     - 143 of 196 (-61.6 to +69.9 ps)
     - 0 (-29.0 to +4.9 ps)
   * - ``clk_fabric`` port registers beyond 47 ps of the mean
     - 66 of 4,162 (-85.8 to +27.5 ps)
     - 0 (-29.5 to +26.4 ps)
   * - worst setup after the tree's repair
     - -167.7 ps (``res_data[55]_reg``)
     - -150.9 ps (``res_data[5]_reg``)
   * - hold buffers
     - 10,499
     - 10,052
   * - at global route: setup at SS, hold at FF
     - -278.9 ps, -82.2 ps
     - -264.7 ps, -110.7 ps

The tool's own count of port registers (196 and 4,162) is the project's too, and its port
skew on the routed top of this run (137 and 66 over) is near the project's count on that tree.

**Clock gates and the result port (47a9439).** The global route's worst path launches from ``u_selector.cost[48]_reg``,
behind the gate ``u_selector.g_hold[1]``, 278 ps after the ungated register that it feeds; the
setup repair after the tree had also cloned the group mux ``u_core_group3.u_cell``, whose clone
drove its half of the group with 143 ps of slew. Three changes:

- every top clock gate whose registers come more than 20 ps late on average is fed from an
  earlier node (72 moves for ``clk_core``, 17 for ``clk_fabric``);
- the result port's 129 registers and the 559 cells between them and the pins move from the
  hub to the strip above E7, ending at E7's east edge, where the bus turns west. At placement
  (ideal clocks) the ``res_ready`` paths went from -17.6 to -0.8 ps, and the formatter's
  internal paths to the result registers, which now carry the long wire, from positive to
  -147 ps. Two earlier layouts of the strip were worse: cells by the pins with the whole
  backward cone (-241 ps, paths crossing the wire twice), and by the pins without it (-107 ps);
- the tree's non-default rules come off in the hook, and the top repairs timing after global
  routing again (``route_repair_timing 1``; set back to 0 in 0e0b0a1, below).

With these and ``set_dont_touch`` on the clock gates and muxes, the worst setup after the tree's
repair was -34.5 ps (``res_data[10]_reg``, 73 endpoints), against -150.9 ps with the port
balancing alone; the hold repair then stopped on RSZ-3009 (``insert_buffer`` with no loads, at
a gate's enable), so ``set_dont_touch`` is dropped. The build without it, with the tie split
and the test-mode repair below (47a9439, placement again from run 014's floorplan), ended the
tree's setup repair at -27.1 ps (``u_formatter.skid_data[16]_reg``, 49 endpoints), against
-167.7 ps for run 014's tree. Its hold repair took 11,073 buffers (10,499 for run 014's tree),
and the stage ended at -28.3 ps of setup at SS, +10.4 ps of hold at SS and +0.1 ps at FF
(flow timing, 3,462 s at ``THREADS=4``). Global routing then ended with no overflow, but
its wires put setup back at -320.0 ps at SS (``u_builder.chosen_y[6]_reg``, 423 endpoints),
against -278.9 ps for run 014's tree and -264.7 ps with the port balancing alone, and the
repair after global routing stopped on GRT-0229 again, at gcell (134, 464), with the tree's
rules off. The repair is skipped again (0e0b0a1). The gain at the tree therefore does not
carry to the routed wires as the flow estimates them; the paths and the cause are still to be
read.

**Ties and test-mode nets.** The placement hook gives each load of a synthesis tie cell a tie
cell of its own (188 at the top; ``repair_tie_fanout`` would also have split the scan tie into
9,665 cells that the chain stitch then leaves unloaded), and the tree hook repairs slew and
capacitance with ``test_mode`` and ``scan_en`` free.

**Survivor selector RTL (7ddc64b, reverted in 167215e).** Registering only the 112 compared
pairs of ``beats`` passed design, bench, coverage and mutants, but our synthesis had already
kept only those 112 as flops (9,501 flops before and after), so the change did not touch what
the ``rtl`` check found, and it cost 928 cells at synthesis (31,706 to 32,634). It is
reverted, and the ``rtl`` failure stays open with its cause not settled.

**Configuration.** Entries for the 96 constant output bits (``[[allow]]``) and for the
crossings: the four Gray pointer synchronizers, the two FIFOs' words as ``qualified``, the
resets by synchronizer in func and as ``other`` in capture, and the scan ports as ``static``.
With them, ``--only structure,crossings`` on this run's final database passes both (7 of 7 and
12 of 12). Sign-off prints the ``other`` and ``static`` entries as not verified, and leaves Gray
coding and data stability to the bench.
