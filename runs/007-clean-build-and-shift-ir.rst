Run 007: both levels from a clean checkout, and the shift IR drop
=================================================================

``make top THREADS=4`` in a fresh clone of commit 0b15005 built the engine through
placement and its views, then the top through placement, in 656 s of stage time. The top's
power grid was then changed (commit 91903f7, below) and the top rebuilt from its power grid
stage. Timed at SS with 5% OCV, 30 ps setup uncertainty and ideal clocks, in ``func``.

.. list-table::
   :header-rows: 1

   * - figure
     - engine
     - top
   * - cells after synthesis
     - 42,478
     - 31,826
   * - cells after placement
     - 47,596 (3,591 taps)
     - 52,582 (14,592 taps)
   * - SLVT share
     - 13.0%
     - 9.2%
   * - setup WNS, TNS
     - -0.12 ps, -0.12 ps
     - +2.92 ps, 0

Shift IR drop
-------------

``make ir-shift`` on the placed databases, with every scan flop toggling at half its phase
clock, SRAMs at 0.2 mW, all power times 1.25, the engine fed at its M6 pins and the top at
its bump points, at SS. The figures rest on placement parasitics and typical SRAM power, so
they are estimates.

The first run read 14.9% on the top's VSS rail. The worst cell sat at (239.8, 194.4) um, in
the first row above E1, whose VSS rail had no via to M5 between about x = 200 and 270 um:
pdngen ends the M5 straps about 0.5 um short of a macro's halo, and the grid's halo equalled
the rows' halo of 2.16 um, so the VSS straps began at y = 194.917 um, above the rail::

    VSS M5 249.84 194.917 .. 237.088
    first row above E1 at x=250: 194.4

Commit 91903f7 halves the grid's halo around the engines to 1.08 um.

.. list-table::
   :header-rows: 1

   * - rail
     - limit at 1.25x power
     - before
     - after
   * - engine VDD, VSS
     - 0.50%
     - 0.29%, 0.33%
     - 0.29%, 0.30%
   * - top VDD
     - 2.50%
     - 2.24%
     - 1.53%
   * - top VSS
     - 2.50%
     - 14.94%
     - 2.16%

::

    IR SHIFT PASS ime_engine: VDD 0.29%, VSS 0.30% against 0.50% at 1.25 times 7.78 mW
    IR SHIFT PASS wendover_ime: VDD 1.53%, VSS 2.16% against 2.50% at 1.25 times 68.42 mW

Not run: the functional IR drop (sign-off's ``ir`` check needs the routed levels), and the
shift figure on routed databases.
