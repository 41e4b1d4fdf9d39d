Scan
====

Every register of wendover-ime is an ``SDFHx1`` scan flop on one of 180 chains, except ten
flops with an asynchronous clear: the two bits of the phase counter (``scan_phase[0]_reg``
and ``scan_phase[1]_reg``) and the two stages of each of the four reset synchronizers. Each
engine has 20 chains of its own and the top has 20 for its own registers. Chain ``k`` runs
from ``scan_in[k]`` to ``scan_out[k]``. Every chain stays inside one level and one shift
phase, so no chain holds a lockup latch, and the tester sees 180 independent chains.

The lengths on this page are those of the flow's stitching report of run 018's build
(``reports/scan_chains.json`` of each level, the top stitched on its global placement). The
chains are stitched by location, so the lengths can change with every placement. The chain
file of the hand-off gives the chains of the delivered layout.

Shift clocks
------------

In shift the tester drives 400 MHz (2.5 ns) on both clock pins. A two-bit counter in the hub
steps on each rising edge of ``clk_core``, and four clock gates on ``clk_core`` pass one high
half of it each in turn. This gives four shift clocks of 100 MHz, each a 1.25 ns pulse every
10 ns, 2.5 ns after the one before. The shift clocks rest low. The counter is cleared
asynchronously while ``test_mode`` or ``scan_en`` is low, so the first rising edge of every
burst pulses phase 0.

.. list-table::
   :header-rows: 1

   * - shift clock
     - rising edges in a burst
     - registers
     - chains
     - scan flops
   * - ``shift_clk0``
     - 0, 10, 20 ns, ...
     - E0, E4, top group 0
     - 0 to 19, 80 to 99, 160, 164, 168, 172, 176
     - 18,489 (25.0%)
   * - ``shift_clk1``
     - 2.5, 12.5, 22.5 ns, ...
     - E1, E5, top group 1
     - 20 to 39, 100 to 119, 161, 165, 169, 173, 177
     - 18,579 (25.1%)
   * - ``shift_clk2``
     - 5.0, 15.0, 25.0 ns, ...
     - E2, E6, top group 2
     - 40 to 59, 120 to 139, 162, 166, 170, 174, 178
     - 18,674 (25.2%)
   * - ``shift_clk3``
     - 7.5, 17.5, 27.5 ns, ...
     - E3, E7, top group 3
     - 60 to 79, 140 to 159, 163, 167, 171, 175, 179
     - 18,343 (24.8%)

Times count from the first rising edge of ``clk_core`` in the burst. The shift constraints
declare each shift clock on the output of its phase gate (``u_shift_clocks.u_phaseN.u_cell``)
and on the tree's clones of that gate. In each engine clock gate and each group clock root of
the top, a clock mux selects the shift clock while ``test_mode`` and ``scan_en`` are both
high, and every clock gate of the top except the phase gates takes ``scan_en`` as its test
enable, so every scan flop is clocked on every pulse of its phase.

``scan_phase`` is the counter. It changes just after each rising edge of ``clk_core`` and
names the phase that the next rising edge will pulse. Outside shift it is 0. The waveform of
one 10 ns shift in the middle of a burst (``-`` high, ``_`` low, delays left out):

.. code-block:: text

   time (ns)  -2.5    0       2.5     5.0     7.5     10.0    12.5
              |       |       |       |       |       |       |
   clk_core   ----____----____----____----____----____----____
   clk_fabric ----____----____----____----____----____----____
   shift_clk0 ________----____________________________----____
   shift_clk1 ________________----____________________________
   shift_clk2 ________________________----____________________
   shift_clk3 ----____________________________----____________
   scan_phase 000000001111111122222222333333330000000011111111

Chains
------

.. list-table:: Engine chains
   :header-rows: 1

   * - engine
     - chains (``scan_in``, ``scan_out``)
     - phase
     - ports
     - lockup latches
   * - E0 (``u_engine0``)
     - 0 to 19
     - 0
     - south edge, under E0
     - none
   * - E1 (``u_engine1``)
     - 20 to 39
     - 1
     - south edge, under E1
     - none
   * - E2 (``u_engine2``)
     - 40 to 59
     - 2
     - south edge, under E2
     - none
   * - E3 (``u_engine3``)
     - 60 to 79
     - 3
     - south edge, under E3
     - none
   * - E4 (``u_engine4``)
     - 80 to 99
     - 0
     - south edge, under E4
     - none
   * - E5 (``u_engine5``)
     - 100 to 119
     - 1
     - south edge, under E5
     - none
   * - E6 (``u_engine6``)
     - 120 to 139
     - 2
     - south edge, under E6
     - none
   * - E7 (``u_engine7``)
     - 140 to 159
     - 3
     - north edge, above E7
     - none

Top chain ``20e + c`` enters engine ``e`` at the engine's own ``scan_in[c]`` and leaves at
its ``scan_out[c]``, through one port buffer at each end and no top register. The eight
engines are the same netlist, so chain ``c`` has the same length in each. An engine has
8,073 scan flops.

.. list-table:: Engine chain lengths
   :header-rows: 1

   * - engine chain ``c``
     - length
     - inversion
   * - 1, 5, 6, 10, 16, 17, 18
     - 403
     - 1
   * - 0, 2, 3, 4, 7, 8, 9, 11, 12, 13, 14, 15, 19
     - 404
     - 0

The top chains hold registers of one clock group each. A group's five chains are shared
between its core and fabric trees by their flop counts, so that no chain makes a path between
the asynchronous domains in ``func``. All their ports are on the west edge
beside the hub. The top has 9,501 scan flops.

.. list-table:: Top chains
   :header-rows: 1

   * - chain
     - phase
     - functional clock
     - length
     - inversion
     - lockup latches
   * - 160
     - 0
     - ``clk_fabric``
     - 391
     - 1
     - none
   * - 161
     - 1
     - ``clk_core``
     - 422
     - 0
     - none
   * - 162
     - 2
     - ``clk_core``
     - 453
     - 1
     - none
   * - 163
     - 3
     - ``clk_core``
     - 508
     - 0
     - none
   * - 164
     - 0
     - ``clk_fabric``
     - 390
     - 0
     - none
   * - 165
     - 1
     - ``clk_core``
     - 421
     - 1
     - none
   * - 166
     - 2
     - ``clk_core``
     - 454
     - 0
     - none
   * - 167
     - 3
     - ``clk_core``
     - 509
     - 1
     - none
   * - 168
     - 0
     - ``clk_fabric``
     - 391
     - 1
     - none
   * - 169
     - 1
     - ``clk_fabric``
     - 584
     - 0
     - none
   * - 170
     - 2
     - ``clk_core``
     - 453
     - 1
     - none
   * - 171
     - 3
     - ``clk_core``
     - 508
     - 0
     - none
   * - 172
     - 0
     - ``clk_core``
     - 585
     - 1
     - none
   * - 173
     - 1
     - ``clk_fabric``
     - 584
     - 0
     - none
   * - 174
     - 2
     - ``clk_fabric``
     - 584
     - 0
     - none
   * - 175
     - 3
     - ``clk_fabric``
     - 336
     - 0
     - none
   * - 176
     - 0
     - ``clk_core``
     - 586
     - 0
     - none
   * - 177
     - 1
     - ``clk_core``
     - 422
     - 0
     - none
   * - 178
     - 2
     - ``clk_fabric``
     - 584
     - 0
     - none
   * - 179
     - 3
     - ``clk_fabric``
     - 336
     - 0
     - none

The longest chain has 586 flops, so a load takes 586 shifts, 5.86 us. The block has 74,085
scan flops.

Loading, capturing and unloading
--------------------------------

Change ``test_mode`` and ``scan_en`` only with both clock pins parked low, so that every
clock mux switches between two low clocks and the counter's clear is released away from any
edge. ``scan_en`` must be low whenever ``test_mode`` is low. A pattern runs as below, with
``N`` the shifts of a load. The constraints hold both controls constant in each mode, so the
settling time after a change is not timed. The gaps of 10 ns are at least those of the scan
simulation.

.. list-table::
   :header-rows: 1

   * - step
     - time (ns)
     - ``clk_core``
     - ``clk_fabric``
     - ``scan_en``
     - ``test_mode``
   * - enter test
     - 0
     - low
     - low
     - 0
     - rises
   * - start shift
     - 10
     - low
     - low
     - rises
     - 1
   * - load, test cycle ``k`` from 0 to ``4N - 1``
     - rise ``20 + 2.5k``, fall ``21.25 + 2.5k``
     - 400 MHz
     - 400 MHz
     - 1
     - 1
   * - park
     - ``20 + 10N``
     - low
     - low
     - 1
     - 1
   * - stop shift
     - ``30 + 10N``
     - low
     - low
     - falls
     - 1
   * - capture
     - first rise at ``40 + 10N``
     - pulses at least 0.943 ns apart, high 0.47 ns
     - pulses at least 1.25 ns apart, high 0.625 ns
     - 0
     - 1
   * - start shift
     - 10 after the last capture edge
     - low
     - low
     - rises
     - 1
   * - unload and next load
     - first rise 10 ns later
     - 400 MHz
     - 400 MHz
     - 1
     - 1

The unload of one pattern is the load of the next. To leave test, park both clocks and drop
``scan_en`` and then ``test_mode``.

While the chains shift, the tester must hold:

- ``test_mode`` and ``scan_en`` high.
- 400 MHz with a 50% duty cycle on both clock pins, from one source. A pause with both clocks
  low keeps the phase, and ``scan_phase`` shows the phase that comes next.
- ``rst_core_n`` and ``rst_fabric_n`` high. In test mode each reset pin bypasses its
  synchronizer and reaches every register of its domain, so a reset pin may change only with
  the clocks parked, at least 2.5 ns before the next rising edge.

The functional inputs may take any value while the chains shift, because every scan flop
takes ``SI``. The functional outputs toggle with the chains and mean nothing until the next
capture.

Scan port windows
~~~~~~~~~~~~~~~~~

A chain's data changes on the rising edge of its shift clock. The shift constraints give each
scan port 2.5 ns of the 10 ns period outside the block, counted from the mean arrival of the
chain's shift clock at its registers:

.. list-table::
   :header-rows: 1

   * - port
     - window, from the rising edge of the chain's shift clock
     - in ``scan_phase`` terms
   * - ``scan_in``
     - may change from 0 to 2.5 ns after the edge, and is stable until the next edge
     - the test cycle in which ``scan_phase`` shows ``p + 1``
   * - ``scan_out``
     - valid from 7.5 ns after the edge until the next edge, 10 ns after it
     - the test cycle in which ``scan_phase`` shows ``p``
   * - ``scan_phase``
     - valid from 1.25 ns after each rising edge of ``clk_core`` until the next
     -

Here ``p`` is the chain's phase. Since the windows count from the clock's arrival at the
registers, they lie later than the edges at the ``clk_core`` pin by the shift clock's
insertion delay. For example, strobe the ``scan_out`` of a phase 1 chain in the 2.5 ns
before the next ``shift_clk1`` edge and change its ``scan_in`` in the 2.5 ns after it.

Note that the scan simulation changes every ``scan_in`` and strobes every ``scan_out`` at one
time, 1.25 ns before each phase 0 pulse. It checks the chains and the capture without
delays, not these windows.

Capture
~~~~~~~

With ``scan_en`` low the clock muxes pass ``clk_core`` and ``clk_fabric``, the counter stays
cleared and the shift clocks stay low. The capture runs at speed: give each functional clock
the pulses that the pattern needs, no closer than its functional period. The two clocks
stay asynchronous, so a pattern must not rely on a path between the domains.

A capture burst holds at most 24 at-speed pulses of ``clk_core`` in any 64 core cycles. The
static drop of both routed levels stays inside every rail's share up to that count (``make
ir-capture`` on run 019's routed levels: 0.60% VDD and 0.58% VSS with 2 pulses in 64 cycles,
an estimate on typical SRAM power), and with pulses without end the top alone would read 3.62%
against its 2.5% share.

Each engine clock gate follows its enable register (``u_engine_clockN.gate_enable_reg``), a
flop of a top chain, so an engine takes a capture pulse only if the pattern loads that
register with 1. The top's other clock gates follow their functional enables in the same
way. The engines' SRAMs are on no chain and are clocked while the chains shift, with
enables and addresses from scan flops, so their outputs are unknown in a capture. Mask the
flops that capture them.

Inversion
---------

``SDFHx1`` has only a ``QN`` output, and each flop's ``SI`` takes the ``QN`` of the flop
before it, so every flop inverts. The port buffers do not. Number the flops of a chain from 1
at ``scan_in`` to ``L`` at ``scan_out``. Then:

- After a load, flop ``i`` holds the bit that was applied ``i`` shifts before the end,
  inverted when ``i`` is even.
- Before the first unload shift, ``scan_out`` shows the inverse of flop ``L``. The bit
  strobed before shift ``k`` (``k`` from 0) is flop ``L - k``, inverted when ``k`` is even.
- A bit applied at ``scan_in`` comes out ``L`` shifts later, inverted when ``L`` is odd. This
  is the inversion in the tables above.

Chain file
----------

The chain file of the hand-off gives each chain's cells in shift order, from ``scan_in``,
with its shift clock and phase. The stitching stage also writes
``reports/scan_chains.json`` in each level's build folder, which the chain check and the
scan simulation read. Besides the cells, clock and phase, it gives each chain's ports,
functional clock, length, inversion and lockup latches, and at the top the engine instance
and the engine's own chain number of each engine chain. Engine flops appear at the top as
``u_engineN/name``. At the engine level a chain has no phase and shifts on ``clk``.

Stitching
---------

The scan swap after the floorplan replaces every plain flop by ``SDFHx1`` with ``SE`` on
``scan_en`` and ``SI`` tied low. The stitching stage (``3_3_scan_stitch``, after global
placement) traces each flop's clock pin through buffers and clock gates to a clock port, or
through a group or engine clock mux to its phase and functional clock. Top chain
``160 + c`` goes to the group of phase ``c % 4``. The stage cuts each group's flops of each
tree into clusters of equal size, always halving the longer side, walks each cluster as a U
from the end nearest its ports, and matches the clusters to the chains in their order along
the port edge. It never ends a chain on the first stage of a bit synchronizer, because that
flop can go metastable in a capture. A ``BUFx2`` is placed at every scan port, and the
placement is legalized. The stage stops with an error when a group holds more flops than its
chains can take at 600 flops each.

Checks
------

``make scan-check LEVEL=ime_engine`` (or ``wendover_ime``) traces every chain of the
stitched database from ``scan_in`` to ``scan_out``. It fails when a chain breaks or forks,
differs from the report in order, length or inversion, holds more than 600 flops, steps into
a later phase without a lockup latch clocked by the receiving phase, holds a flop of the
phase counter or a reset synchronizer, or ends on a synchronizer's first stage, when a scan
flop is on no chain, and, at the top, when a phase holds more than 30% of the scan flops. It
passes on both levels of run 018's build: longest chain 404 flops in the engine and 586 at
the top, phases at 25.0, 25.1, 25.2 and 24.8%.

``make scan-sim LEVEL=...`` simulates the stitched netlist in Icarus with the ASAP7 cell
models and SRAM stubs that read zero. It loads random bits through every chain, checks each
flop against its place in the report, captures one edge of each functional clock, checks that
every flop took its ``D`` input (at the top, a gated flop may keep its value), and unloads
the captured values. At the top each engine is a shift model built from the engine's chain
report, so the engine's own run covers the engine netlist. The run ends with ``SCAN SIM
PASS`` or ``SCAN SIM FAIL``. It last passed on run 016's top in run 017 (180 chains, 74,085
flops) and has not been run on run 018's build.
