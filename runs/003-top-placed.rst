Run 003: top placed on the L with the real engine
=================================================

The top's stage scripts at commit b85325e, run by hand from a separate folder with a frozen
copy of the engine views of run 002, because ``make wendover_ime-place`` rebuilt the engine
while another run wrote to it. Timed at SS with 5% OCV, 30 ps setup uncertainty and ideal
clocks, in ``func``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis
     - 31,482 (9,416 flops, 5,020 um2), over the specification's ceiling of 30,000
   * - cells after placement
     - 52,628, of which 14,592 taps
   * - threshold voltages
     - 9.8% SLVT
   * - bounding box
     - 1,140.75 x 456.3 um (2.5:1), notch 960.282 x 216.81 um (40.0%)
   * - area of the L
     - 312,325 um2, 8.8% of the room left for the top's cells used
   * - channels between engines
     - 11.952 to 12.000 um
   * - bumps
     - 64 VDD and 63 VSS on the 50 um array
   * - scan chains of the top
     - 20, 336 to 584 flops, 25% of the top's flops on each phase

.. list-table:: Setup at placement
   :header-rows: 1

   * - step
     - WNS
     - TNS
   * - stock placement
     - -507 ps
     - -15.6 ns
   * - pipeline registers centred between driver and loads
     - -156 ps
     - -22.5 ns
   * - the same, with the engine view of run 002
     - -220 ps
     - -46.5 ns

Centring the spine's pipeline registers (about 1,957, found by their connections) in the
box of their driver and loads cut the worst path by 351 ps. The engine view of run 002
asks 495 ps of setup on ``cmd_data``, against about 330 ps before, which cost the rest.

The remaining paths are RTL structure:

- The core reset goes from ``u_core_reset`` to every engine's ``rst_n`` without a register
  (-220 ps at E6), and the engine needs 463 ps of setup on ``rst_n``.
- ``res_ready`` reaches the predictor history, ``res_data`` and the pass records in one
  cycle (-150 ps).
- The spine copies of ``cmd_data`` into E7 and E6 miss by 173 and 64 ps, because of the
  engine's input depth (run 002).
- Two hub paths, ``u_decoder.word_index`` to ``broadcast_hub`` and the survivors to
  ``u_refill_slice1``, miss by about 110 ps.

Early sign-off on the placed top passed lock, placement, sdc, constrained and exceptions
(SIGNOFF PARTIAL). Not run: global route, shift and capture timing, hold.
