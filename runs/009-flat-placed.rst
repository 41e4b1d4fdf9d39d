Run 009: flat timing of the placed levels
=========================================

``make flat-placed`` at commit ae1f762 (the placements of run 007) wrote the placed netlist
and placement SPEF of each level and timed them flat in OpenSTA: the top's netlist linked
with eight copies of the engine's (390,102 instances), each engine's SPEF read under its
instance, the top's SDC of each mode, ideal clocks, one session a mode and corner.

.. list-table::
   :header-rows: 1

   * - session
     - setup WNS
     - hold WNS
     - other
   * - func SS
     - -0.1 ps (TNS -0.9 ps)
     - +13.6 ps
     -
   * - func FF
     - +125.8 ps
     - -5.1 ps (TNS -43.6 ps)
     -
   * - capture SS
     - -189.3 ps (TNS -346.3 ps)
     - +13.6 ps
     - 4 unconstrained endpoints
   * - capture FF
     - +105.8 ps
     - -5.1 ps
     - 4 unconstrained endpoints
   * - shift SS
     - +908.4 ps
     - +13.6 ps
     - 9,900 unconstrained endpoints

The setup miss in ``func`` is the engine's own -0.12 ps of run 007. The hold misses at FF are
inside the engines (``u_best.check_valid_reg`` to the best-per-shape memory), where run 007
has no clock tree and no hold repair yet; run 006 repaired hold at FF after the tree.

In ``capture`` the reset synchronizers pass ``rst_core_n`` straight through in test mode,
so the pin reaches the per-engine reset copies across the die::

    Startpoint: rst_core_n (input port)
    Endpoint: g_engine_reset[5].u_copy.data_out_reg
           -189.3   slack (VIOLATED)

and four of those copies have no constraint at all. The capture constraints must give the
test-mode reset path its own bound. In ``shift`` the unconstrained endpoints are scan
outputs and registers whose clocks the flat session does not see through the engine clock
gates (their test enable is 1 in shift, which OpenSTA passes no rising edge through). An
earlier flat run on placements before the RTL fixes of run 004 read -203.7 ps in ``func``,
on the scan input bound that run 005 replaced.

Not run: shift FF to its end, and any routed or propagated-clock timing.
