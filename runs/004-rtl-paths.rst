Run 004: placement after the RTL path fixes
===========================================

Run 003 left the top 220 ps short on four RTL paths. The RTL at 1821b25 fixes each at its
cause, and both levels were synthesised and placed again with the same scripts (``make
ime_engine-place`` and ``make wendover_ime-place`` in a copy of the repository with its own
build folder), timed at SS with 5% OCV, 30 ps setup uncertainty and ideal clocks.

.. list-table:: Fixes
   :header-rows: 1

   * - path
     - fix
   * - the core reset to every engine's ``rst_n``, unregistered across the die
     - a register beside each engine in the top and one inside the engine before it fans out
   * - ``res_ready`` to the predictor history and the pass records
     - a port register with one skid entry, so ``res_ready`` reaches only those two
   * - the engine's ``cmd_data`` and ``slot_coarse`` inputs into logic, 495 ps of setup
     - every engine input is registered; the decimator reads that register again
   * - ``u_decoder.word_index`` to the spine source, and the survivors to the refill FIFO
     - a registered strip gate, and a registered survivor one cycle before its request

.. list-table::
   :header-rows: 1

   * - figure
     - run 002 and 003
     - run 004
   * - engine WNS, TNS
     - -26.9 ps, -61.6 ps
     - -0.12 ps, -0.12 ps
   * - top WNS, TNS
     - -220 ps, -46.5 ns
     - -63.2 ps, -0.063 ns
   * - top cells after synthesis
     - 31,482
     - 31,826
   * - engine cells after placement
     - 48,317
     - 47,596 (13.0% SLVT)
   * - top cells after placement
     - 52,628
     - 52,571 (9.2% SLVT)
   * - bench ``FIGURE ctu_cycles``
     - 3,701
     - 3,703
   * - survivor latency at worst
     - 11.8 cycles
     - 12.9 cycles

Every functional path of the top now meets, the worst at +7.5 ps. The one failing endpoint
is a test path in ``func``::

    Startpoint: scan_in[163] (input port clocked by clk_core)
    Endpoint: broadcast_east[6]_reg
                          470.0  470.0 v input external delay
                   142.7   46.7  962.4 v broadcast_east[6]_reg/SI (SDFHx1_ASAP7_75t_L)
                          943.0  943.0   max_delay
                                 -63.2   slack (VIOLATED)

The chain of ``scan_in[163]`` starts at a spine register far east of its pin, so five
repeaters cross the spine after 470 ps of port budget. The stitching must start each top
chain at the flop nearest its pin; that is open.

The engine reset now reaches the engines two cycles after the top's core logic leaves
reset, and the engine clock gates stay open three cycles after the reset ends. The bench
(11 runs), the mutant check and the four-state reset simulation pass on this RTL.
