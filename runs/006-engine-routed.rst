Run 006: engine clock tree and routing
======================================

``make ime_engine-final THREADS=4`` at commit 235f819 (RTL of 3684846): the placement of
run 002, then the clock tree, global routing, detailed routing, fill, extraction and the
GDS stream. Repair after the tree ran with the SS and FF libraries loaded together, at
5% OCV and the specification's uncertainty.

First attempt
-------------

The first clock tree was built on the placement of run 002 (RTL of 9d03a31). Two faults
showed there.

The scan enable was not buffered. Every mode holds ``scan_en`` by case analysis, so
placement repair had left its 8,062 pins on the port buffer, and the report read::

    fine_mv_x[6]_reg/SE                   320.00 101082.70 -100762.70 (VIOLATED)

The clock tree stage now releases the case analysis, runs ``repair_design`` on the
placed cells (390 buffers on four nets) and sets it again before the tree is built.

Setup failed at the CTU input. ``cmd_data`` reached ``u_decimator.row_sum`` through a
16-level adder tree, so the path had about 540 ps of logic after the 377 ps input budget.
With propagated clocks the budget counts from the late arrival of the register nearest the
mean, and the capturing register takes its early arrival, so OCV on about 300 ps of
insertion delay was lost as well::

    Startpoint: cmd_data[81] (input port clocked by clk)
    Endpoint: u_decimator.row_sum[29]_reg
    worst slack max -72.87       (after the tree)
    worst slack max -89.07       (global route)

No tree or repair setting can recover that, so the run was stopped at global route.
Commit 3684846 registers every engine input inside the engine (run 004), after which placement
reached -0.12 ps and the tree stage met setup.

Clock tree
----------

The tree has 818 ``BUFx12_ASAP7_75t_L`` buffers, five to six levels deep, estimated on M5.
The nine SRAM clock pins are taken off the clock net before the tree is built and each is
connected to the nearest leaf net afterwards (2 to 13 um away), so the SRAMs are clocked
with the registers that they talk to. On the first attempt the register latencies at SS
spread from 271 to 337 ps around a mean of 307 ps (5th to 95th percentile 296 to 318 ps).

Hold is repaired with ``scan_en`` released, which times the functional inputs and the scan
inputs of every flop at once. The engine's two modes differ only in that pin, so this
covers the worst hold of both. The repair inserted 2,140 hold buffers after the tree and
85 more at global route, most of them on SRAM data inputs, on the boundary inputs (whose
minimum delay is zero from the mean arrival) and on short scan connections.

Results
-------

.. list-table:: Engine at each stage (setup at SS, hold at FF, cells including 3,591 taps)
   :header-rows: 1

   * - stage
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cell area
     - cells
   * - placed, first attempt (9d03a31)
     - -26.9 ps
     - -61.6 ps
     - -
     - -
     - -
     - 6,772 um2
     - 48,317
   * - clock tree, first attempt
     - -76.5 ps
     - -268.7 ps
     - +7.1 ps
     - -
     - -
     - 7,296 um2
     - 52,466
   * - placed (3684846)
     - -0.1 ps
     - -0.1 ps
     - -
     - -
     - -
     - 6,730 um2
     - 47,596
   * - clock tree
     - +4.3 ps
     - 0
     - +8.2 ps
     - -
     - -
     - 7,252 um2
     - 51,629
   * - global route
     - +4.0 ps
     - 0
     - +10.0 ps
     - 0
     - -
     - 7,279 um2
     - 51,874
   * - detailed route
     - -
     - -
     - -
     - -
     - 2
     - -
     - -

Detailed route
--------------

Detailed routing took 64 minutes on four threads. It found 13,364 markers after the first
pass, 1,520 after the second and 833 after the third, and ended with two::

    violation type: Metal Spacing
        srcs: inst:u_ctu_buffers.g_buffer\[0\].u_buffer.u_macro net:u_best.read_data\[0\]
        bbox = (9.4160, 85.1040) - (9.4910, 85.1520) on Layer M4
    violation type: Metal Spacing
        srcs: inst:u_windows.g_bank\[3\].u_bank.u_macro net:u_slice.read_data\[0\]
        bbox = (134.2640, 85.1040) - (134.2880, 85.1520) on Layer M4

Both lie where the best-per-shape memory and the slice stand directly on a 256x128 macro.
The lowest pin of the upper macro is then within M4 spacing of the lower macro's
obstruction, so the router cannot reach it cleanly. A gap of at least the macro halo
between the stacked macros is the likely fix.

The stage then stopped in fill with ``[ERROR DPL-0050] No fillers found for RVTN``,
because it offered only LVT fill and every row takes the threshold voltage of its cells.
The stage saved nothing before fill, so the routed database was lost. Fill is now a stage
of its own (``5_3_fill.odb``) that offers every flavour, and the routed database is written
first.

Not run
-------

The rerun from the routed stage onward had not finished when this record was written, so
the routed timing, extraction, GDS, views and the engine's sign-off run are still to come.
