Scan
====

Every register of wendover-ime except the phase counter and the reset synchronizers is an
``SDFHx1`` scan flop on one of 180 chains. Each engine has 20 chains of its own, and the top
has 20 more for its own registers. A chain runs from ``scan_in[k]`` to ``scan_out[k]`` and
shifts on one of the four shift clocks that the hub divides from ``clk_core``, so the tester
sees 180 independent chains of at most 600 flops.

Chains
------

.. list-table::
   :header-rows: 1

   * - chains
     - registers
     - shift clock
     - ports
   * - ``20*e`` to ``20*e + 19``
     - engine ``e`` (``u_engine0`` to ``u_engine7``)
     - ``shift_clk`` of phase ``e % 4``
     - south edge under E0 to E6, north edge above E7
   * - ``160 + c``, ``c`` from 0 to 19
     - top clock group ``c % 4``
     - ``shift_clk`` of phase ``c % 4``
     - west edge beside the hub

An engine chain enters the engine at its own scan pins and leaves it again, with no top
register on the way. A top chain holds registers of one clock group only, so no chain
crosses from one phase into another, and none needs a lockup latch. Within a group, the
registers of the core tree and those of the fabric tree are put on separate chains, with
the group's five chains shared between the two trees in proportion to their flop counts.
A chain that mixed them would make a path between the asynchronous domains in ``func``.
If a group's two trees ever needed more chains than the group has, the stitching would mix
them and say so in its log. It stops with an error when a group holds more flops than its
five chains can take.

The phase counter (``u_shift_clocks``) and the four reset synchronizers use flops with an
asynchronous clear and are never put on a chain. The first stage of a bit synchronizer is
never the last flop of a chain, because it may go metastable in a capture and
``scan_out`` would pass that straight to the tester.

A phase holds two engines and one top group, so each phase carries about a quarter of the
scan flops, against the specification's limit of 30%.

Shifting
--------

To shift, park both clock pins low, set ``test_mode`` and then ``scan_en`` high, and drive
400 MHz on both clock pins. The phase counter starts at 0 with the first rising edge, so
the rising edges of ``clk_core`` pulse phases 0, 1, 2 and 3 in turn, and every chain
shifts once in each group of four test clock cycles (10 ns). ``scan_phase`` shows the phase
that the next rising edge will pulse.

Change ``scan_in`` and strobe ``scan_out`` of a chain while its phase clock is low. The
simplest schedule, which the scan simulation uses, changes every ``scan_in`` and strobes
every ``scan_out`` in the low half of the test clock cycle before phase 0.

For a capture, park the clocks low, drop ``scan_en`` and give the functional clocks the
pulses that the pattern needs. The group and engine clock muxes then select ``clk_core``
and ``clk_fabric``, and each engine clock gate follows its enable register, a flop of a top
chain that the pattern loads. Park the
clocks again before you raise ``scan_en`` for the next shift.

Inversion
---------

``SDFHx1`` has only a ``QN`` output, and each flop's ``SI`` takes the ``QN`` of the flop
before it, so every flop inverts. Number the flops of a chain from 1 at ``scan_in`` to
``L`` at ``scan_out``. Then:

- After a load, flop ``i`` holds the bit that was applied ``i`` shifts before the end,
  inverted when ``i`` is even. Its ``QN`` pin shows the inverse of that.
- Before the first unload shift, ``scan_out`` shows the inverse of flop ``L``. The bit
  strobed before shift ``k`` (``k`` from 0) is flop ``L - k``, inverted when ``k`` is even.
- A bit applied at ``scan_in`` comes out ``L`` shifts later, inverted when ``L`` is odd.
  The chain description gives this parity as ``inversion``.

The port buffers on ``scan_in`` and ``scan_out`` do not invert.

Chain description
-----------------

The stitching stage writes ``reports/scan_chains.json`` in the build folder of each level.
It is the chain and shift-clock description of the hand-off, and the pattern generator
takes the flop order from it.

.. list-table::
   :header-rows: 1

   * - field
     - meaning
   * - ``chain``, ``scan_in``, ``scan_out``
     - chain number and its two ports
   * - ``instance``, ``instance_chain``
     - the engine instance and its own chain number, for an engine chain at the top
   * - ``phase``, ``clock``
     - shift phase and shift clock (at the engine level, ``null`` and ``clk``)
   * - ``functional_clock``
     - the clock pin behind the chain's registers in a capture
   * - ``length``
     - flops on the chain
   * - ``inversion``
     - 1 when ``scan_out`` shows the inverse of the bit applied ``length`` shifts earlier
   * - ``lockup_latches``
     - lockup latches on the chain (none in this design)
   * - ``cells``
     - flop instances in shift order, from ``scan_in``; engine flops at the top are given as
       ``u_engineN/name``

The top's description also gives the scan flops of each phase (``phase_flops``), counting
the engines, and the registers kept off the chains (``off_chain``).

Stitching
---------

The chains are stitched after global placement by ``flow/scripts/scan_stitch.tcl``, the
``3_3_scan_stitch`` stage between global placement and placement repair. The scan swap
after the floorplan has already replaced every plain flop by ``SDFHx1`` with ``SE`` on
``scan_en`` and ``SI`` tied low.

The stage traces each flop's clock pin back through buffers and clock gates to a clock port,
or through a group or engine clock mux to its shift phase and its functional clock. It cuts
the flops of each phase and tree into as many clusters of equal size as the tree has chains,
always halving the longer side. Each cluster is walked as a U: out from the end nearest
its ports along one half, and back along the other, sweeping across each half in narrow
bins. The clusters are matched to the chains in their order along the port edge. A
``BUFx2`` is placed at every ``scan_in`` and ``scan_out`` pin, the constant drivers of the
scan outputs and the scan tie are removed, and the placement is legalized.

Checks
------

``make scan-check LEVEL=ime_engine`` (or ``wendover_ime``) traces every chain in the
stitched database from its ``scan_in`` port, through buffers, flops and latches, to its
``scan_out`` port. It fails when a chain breaks, forks, differs from the description in
order, length or inversion, holds more than 600 flops, steps into a later phase without a
lockup latch clocked by the receiving phase, holds a flop of the phase counter or a reset
synchronizer, or ends on a synchronizer's first stage. It also fails when a scan flop is on
no chain, and, at the top, when a phase holds more than 30% of the scan flops.

``make scan-sim LEVEL=ime_engine`` writes the netlist from the stitched database and
simulates it in Icarus with the ASAP7 cell models and SRAM stubs that read zero. The
testbench shifts random bits through every chain and checks that each arrives after the
chain's length with its inversion. It then reads every flop and checks it against its place
in the description, captures one functional clock edge, checks that every flop took its
``D`` input, and unloads the captured values through ``scan_out``. The run ends with
``SCAN SIM PASS`` or ``SCAN SIM FAIL``. At the engine level the clock is the engine's
``clk`` and a run takes a few minutes.

At the top, the testbench drives both clock pins at 400 MHz as above, and each engine is a
shift model built from the engine's chain description, with stages that invert like
``SDFHx1``. It therefore checks the top's own chains flop by flop, and each engine chain's
ports, phase and length, while the engine run covers the engine's netlist. The top has so
far been stitched, checked and simulated only on a trial global placement without its power
grid, because its own flow does not yet reach global placement.
