Run 010: engine to GDS with a routed repair
============================================

``make ime_engine-views`` on a clean build folder, at commits 90be8cc to 80b5edb, with
``THREADS=6``: synthesis, floorplan, scan, placement, the clock tree, global and detailed
routing, the routed repair stage, fill, extraction, GDS and the views, written from the final
database one session a corner. The engine's stage scripts did not change between those
commits, except the new repair stage and the fill stage that now reads its output.

The slice and best-per-shape memories now stand two halos above the row of 256x128 macros.
Detailed routing took 74 minutes and ended clean, where run 006 left an M4 spacing marker at
each stacked memory::

    [INFO DRT-0199]   Number of violations = 13404.
    [INFO DRT-0199]   Number of violations = 1637.
    ...
    [INFO DRT-0199]   Number of violations = 0.

Routed repair
-------------

The first final database missed setup by 33 ps on SRAM read paths (``u_windows`` bank 2 to
``candidate_rows``), hold by 6.6 ps at FF on a short scan connection, and the 320 ps slew
limit on 17 nets. Global routing had shown -8.2 ps and +8.2 ps. The new stage
``5_2_eco`` repairs on the extracted wires and reroutes only what changed.

It took three tries:

1. Extraction in the repair's own session dropped the router's patches from every wire it
   read, and the detailed router then faced 628,947 markers. Extraction now has a session
   of its own (``flow/scripts/extract.tcl``) and the repair reads its SPEF.
2. The router stopped on a pin of an untouched flop (``[ERROR DRT-1231] Pin
   u_block.block\[1903\]_reg/SE does not have access point``), whose access a new buffer beside
   it had taken. The repair now locks every unchanged cell while it legalizes, reroutes the
   nets of each new, moved or resized cell and of its neighbours within 0.5 um, and falls
   back to routing every signal net again along the global routes should the router stop
   once more.
3. The third try repaired 31 slew buffers, 10 resized cells and 73 hold buffers (113 cells
   touched, 2,246 nets rerouted), and detailed routing ended with no marker after six
   iterations. The stage took 50 minutes, most of it the router's first pass over the whole
   block.

Results
-------

.. list-table:: Engine at SS for setup and at FF for hold, func, flow's own timing
   :header-rows: 1

   * - stage
     - WNS
     - TNS
     - hold
     - DRC markers
     - slew misses
   * - clock tree
     - +3.2 ps
     - 0
     - (repaired)
     - -
     - -
   * - global route
     - -8.2 ps
     - -8.2 ps
     - +8.2 ps
     - -
     - -
   * - detailed route, extracted
     - -33.1 ps
     - -137.3 ps
     - -6.6 ps
     - 0
     - 17
   * - after the routed repair, extracted
     - +0.6 ps
     - 0
     - +8.8 ps
     - 0
     - 0

The final engine has 8,073 flops and 3,575 taps, 12.0% of its cells are SLVT, and its clock
tree has 814 buffers. The mean register clock latency that the views record is
241.4 ps at SS, 185.1 ps at TT and 153.1 ps at FF.

Not run here
------------

The sign-off run on this database is run 012. The flat timing, shift IR drop and scan
simulation of the routed engine are in the same run's records where they were reached.
