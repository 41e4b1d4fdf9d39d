Run 002: engine placed at four candidate rows
=============================================

``make ime_engine-place`` at commit c9de9c4 (RTL of 9d03a31), THREADS 4: synthesis,
floorplan, scan swap, power grid, global placement, scan stitching, repair and detailed
placement, timed at SS with 5% OCV, 30 ps setup uncertainty and ideal clocks.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis
     - 43,374 (5,910 um2)
   * - cells after placement
     - 48,317, of which 3,591 taps; 8,061 scan flops
   * - threshold voltages
     - LVT 13,954, RVT 27,664, SLVT 6,699 (13.9%)
   * - outline
     - 152.064 x 185.76 um, three facing SRAM pairs with 16 um pin channels
   * - utilization
     - 45.4% of the core less macros and keep-outs, before the clock tree
   * - setup WNS, TNS
     - -26.9 ps, -61.6 ps
   * - scan chains
     - 20, at most 404 flops

The four failing endpoints all start at ``cmd_data`` and end in ``u_decimator.row_sum``,
a 16-level adder tree behind an input that arrives at 377 ps (40% of the period)::

    Startpoint: cmd_data[...] (input port clocked by clk)
    Endpoint: u_decimator.row_sum[...]_reg
    ...
    worst slack max -26.89
    tns max -61.55

The decimator was moved onto the input ports so that a CTU word given in the cycle before
``slot_valid`` counts for the slot (review row 21). The fix is to register the engine's
inputs again and have the top leave a gap before ``slot_valid``. The worst register to
register path (window row select to ``candidate_rows``) has 2.8 ps of slack; its select
register drives 256 multiplexers through five buffer levels, which a duplicated select
would shorten.

Not run: clock tree, routing, hold, the other modes.
