Run 005: the top of run 004 timed with the scan input bound
===========================================================

The only failing endpoint of run 004 was ``scan_in[163]`` to the SI pin of
``broadcast_east[6]_reg``, held to ``set_max_delay 943`` in ``func``. With ``scan_en`` low
no path from a scan input is functional; the bound only keeps the crossing into the fabric
chains' first flops bounded. Commit 9c61b3d sets it to the 2.5 ns window that the tester
gives a scan input in shift, in ``func`` and ``capture``, with that reason beside it.

The placed top database of run 004 was timed again in OpenROAD with the committed
``func.sdc`` and placement parasitics (``estimate_parasitics -placement``), without placing
again::

    worst slack max 7.52
    tns max 0.00
    res_data[68]_reg/D (SDFHx1_ASAP7_75t_L)  889.78  882.26    7.52 (MET)

Early sign-off on the same database with the new constraints passes sdc (30 items),
constrained (26) and exceptions (3).

.. list-table::
   :header-rows: 1

   * - figure
     - run 004
     - run 005
   * - top WNS in ``func`` at SS
     - -63.2 ps
     - +7.5 ps
   * - top TNS
     - -0.063 ns
     - 0

Not run: shift and capture timing of the placed top, hold, and a new placement with the
changed constraint.
