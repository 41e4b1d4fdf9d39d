Run 025: the top's hold repair on the early branches of the refill entry enables
================================================================================

The top is built again from its clock tree stage, against run 024's signed-off engine, with one
change of the flow: the early inputs of hold paths whose endpoint has no setup room for the
delay are buffered on their own (``flow/wendover_ime/hold_branch.tcl``, d3f5be5). The RTL, the
constraints, the synthesis and the placement are those of 1ad4bdb.

The fault
---------

In run 024 both hold repairs of the top stopped on one endpoint, the clock gate enable of the
refill FIFO's slice 2, entry 0: the tree stage's repair after 101 buffers at -141.0 ps, the
repair after global routing at -127.2 ps (TNS -0.66 ns, the eight enables of that slice). A
scratch STA session at FF on run 024's tree-stage database (1ad4bdb, placement parasitics, the
clock wires on M5 as the tree stage sets them) reads the path::

    Startpoint: refill_write_address[1]_reg        (clk_core, group 0)
    Endpoint:   u_refill_slice2.g_entry[0].u_gate.u_cell   (clock gating check, group 2)
      refill_write_address[1]_reg/CLK        583.5
      refill_write_address[1]_reg/QN          612.0
      _43917_/Y (AND2x2)                      625.6
      _47151_/Y (AND3x1)                      644.4
      .../u_gate.u_cell/ENA                   645.8   data arrival
      .../u_gate.u_cell/CLK                   792.0   clock arrival
                                              -112.3  slack (VIOLATED)

and at SS the same enable has +105.4 ps of setup through the AND gate's third input, which
comes from the request builder (``u_builder.window_index[0]_reg``, 14 cells). The refill
FIFO keeps a 16-bit slice in each clock group, and group 2's slice stands in the hub with the
FIFO's write side (x 128 to 143 um), while group 2's root mux ``u_core_group2.u_cell`` stands at
x 462.7 um and most of its 1,359 registers between x 400 and 700 um. Built without insertion
delay balancing, group 2's tree reaches the slice through a chain of single-fanout buffers
(``clkbuf_1_0_0`` to ``clkbuf_3_0_1`` and a wire buffer) to a leaf at x 129.4 um: the slice's
gates are clocked 209 ps after the group 0 register that drives their enables. Delaying the
enable at the gate's pin costs setup on the builder's path, so the repair could not mend it, and
it stopped there with the rest of the design unrepaired.

The mend
--------

``hold_branch_repair`` walks each hold path whose endpoint pin has no setup room for the delay
(the setup slack there, less twice the hold shortfall, under the setup margin) back from the
endpoint to the nearest input pin that has the room, and buffers every early input of that
cell on its own (``insert_buffer -load_pins``, BUFx2 in RVT). The top's tree hook runs it once
the tree is balanced, ahead of the stage's repairs. On run 024's tree-stage database in a
scratch session it put 157 buffers on the early inputs of slice 2's enable gates and took the
worst enable from -136.1 ps to -26.7 ps with the scan enable free, setup at the gate staying at
+105.5 ps; the rest had setup room for ``repair_timing``.

The hook runs before the stage reads the constraints again with the tree built, so the input
ports' budgets still assume an ideal clock and their hold paths read about -900 ps there. The
procedure found no pin with setup room on any of those 215 port paths and left them; a port
path with such a pin would have taken buffers for a shortfall that is not there. It acts only
where the endpoint has no room, so this is a weakness of where it runs, not of what it did in
this run.

The build
---------

``make top`` at d3f5be5 (tree stage and global route at 14 threads, alone on the machine):

- Tree stage, 3,298 s. The branch repair added 923 buffers in three rounds, all on the early
  inputs of refill slice 2's entry gates (18 pins) and of the AND gates ahead of its data
  words (75 pins). The functional hold repair then ran from -195.2 ps (6,326 endpoints, TNS
  -43.6 ns) to -78.4 ps (TNS -0.83 ns), now stopping on a scan input of the same slice,
  ``u_refill_slice2.g_entry[0].word[12]_reg/SI``, timed with functional clocks while the scan
  enable is free; the shift sessions that follow repaired shift hold to +10.0 ps at FF. A
  scratch STA session on the stage's database (placement parasitics, scan enable at 0) reads
  functional hold -22.9 ps at FF (11 endpoints, no refill enable among them) and setup
  -43.2 ps at SS (``u_decoder.u_held_gate.u_cell/ENA``, TNS -1.27 ns).
- Global route, 3,018 s, no overflow (14.03% of the resources). Its repair took setup from
  -136.4 ps (641 endpoints, worst ``chain_cost[136]_reg/D``) to -10.0 ps on the global
  routes' estimate with its 30 ps margin, and
  hold from -92.6 ps (1,616 endpoints, TNS -26.2 ns) to -22.7 ps (TNS -0.24 ns), stopping on
  ``coarse_valid[4]_reg/D``. After its final global route of the repaired nets the stage's
  report reads setup -104.35 ps at SS (``chain_cost[84]_reg/D``) and hold -16.59 ps at FF
  (``coarse_valid[4]_reg/D``), the flow's figures.
- Detailed route, 5,139 s at 14 threads: 0 violations after five passes (17,931, 2,285,
  1,059, 15, 0); 708,786 vias.
- Routed repair (``flow/scripts/eco.tcl``, on the extracted wires of the routed database):
  187 slew violations (27 resized, 51 buffers); setup from -140.5 ps at SS (114 endpoints,
  worst ``broadcast_hub[53]_reg/D``) to -80.9 ps (35 endpoints), where ``repair_timing``
  stopped (RSZ-0062); hold from -45.4 ps (1,127 endpoints) to -10.6 ps (TNS -0.06 ns) with 954
  buffers (RSZ-0064, worst ``res_data[10]_reg/D``). The flow's figures.
- Second routed repair (``eco_late.tcl`` of 32aba1d, on the extracted wires of the routed
  repair's database): 122 pins over the slew limit at SS, 139 sizings and 6 buffers halfway
  along long nets, 6 pins left; func setup from -105.7 ps to -74.7 ps at SS (worst
  ``broadcast_hub[53]_reg/D``, TNS -1.33 ns); func hold from -78.9 ps to -61.7 ps (515
  buffers, RSZ-0064), with the input ports' minimum delays 15 ps lower than the
  specification's. The branch repair that followed found no pin with setup room on any of the
  remaining paths (all from ``res_ready`` into the result port's registers and
  ``u_formatter.res_last_reg``) and added nothing; the repair after it left -61.7 ps
  (TNS -2.96 ns at that session's margins). Shift hold: -42.1 ps to +6.95 ps at FF (22 buffers,
  8 in front of output ports), -6.8 ps to +10.2 ps at SS. The flow's figures.

The worst setup path after routing
----------------------------------

A scratch STA session on the routed database (``5_2_route.odb`` with its extracted wires, SS,
one thread beside the routed repair) reads the path on which the routed repair stopped::

    Startpoint: engine_idle[6]_reg         (group 1, clock 1,265.6)
    Endpoint:   broadcast_hub[53]_reg      (group 1)
      engine_idle[6]_reg/QN                  1,330.8
      _40669_/Y (AND5x2)            121.7    1,511.8
      _40706_/Y (AND4x2)            108.4    1,687.8
      load_slew1026/Y (BUFx16f, 15 loads)    1,884.7
      _40787_/Y (OR3x4, 17.1 fF)    173.7    2,058.3
      hold19911/Y (BUFx2, RVT)       95.5    2,153.8
      _40788_/Y (OA21x2)             44.3    2,198.1   data arrival
                                             -140.5    slack (VIOLATED)

``hold19911`` is a hold buffer that the global route stage's repair put on the shared end of
this path, ahead of the OA21 gate into the register, where the engine-idle decision meets a
short path; it costs 95.5 ps at SS on a path with no setup room. The branch repair of this
run acts only where a hold endpoint has no setup room, and the global route stage (shared with
the engine) does not run it. Taking such buffers off the shared end and delaying the short
branch instead is the next change to the top's repairs; the routed repair's setup repair
(resizing and Vt swaps only, 191 cells) took the path to -80.9 ps.

Not run at this commit: the second routed repair, fill, the final database and GDS, the top's
sign-off, and its own target, chain, layout and scan simulation checks on the final database.

The result port's hold after the routed repair
----------------------------------------------

A scratch STA session on the routed repair's database and its extracted wires (SS and FF
loaded together, as the flow's repairs load them) reads ``res_ready`` into the result port's
registers at -12.9 ps hold at FF (``res_data[10]_reg/D``, the specification's budgets, no
extra margin) and -20.1 ps setup at SS (``u_formatter.res_last_reg/D``). The input delay is
referred to ``res_data[1]_reg/CLK``; that pin is clocked 96 ps before ``res_last_reg`` at FF
and 142 ps after it at SS in the same session, an order that a tree does not reverse between
corners. Whether this is the mixing of corners in one session that the sign-off tool's notes
describe, or a real spread of the port's registers, was not settled: sign-off times one corner
a session, and it was not run on this build at this commit.

The final database
------------------

The second routed repair's reroute of 1,518 nets ended with 0 violations; the routed repair
stage took 8,419 s in all, fill 48 s, the final database and GDS 444 s. The final stage's
report (SS and FF loaded together, the flow's figures) reads setup -126.91 ps at SS
(``u_decoder.held_data[24]_reg/D``), hold -4.22 ps at FF (``res_data[10]_reg/D``) and pins over
the 320 ps slew limit (worst ``wire4279/A``, 370.95 ps). The routed repairs' setup figures were
read before the second reroute; the final route moved the worst path to the decoder.

``make targets LEVEL=wendover_ime TARGETS_ODB=build/wendover_ime/6_final.odb`` at 32aba1d
fails 3 of its items (the rest pass, outline, notch, channels, engine row and E7 among them)::

    FAIL  pin_sides: 936 pins on their edges, 16 off them (scan_in[121] at (980.172, 0.200) um,
          not west from 181.440 to 268.164 um; ...)
    FAIL  engine_chains: 8 engines of 8073 scan flops in 20 chains each, 1 faults (E6 has 12 of
          its 20 chains at ports)
    FAIL  phase_share: 74085 scan flops by phase: 0 25.0%, 1 25.1%, 2 25.2%, 3 24.8%, limit 30%

CI runs the same check on the top's global placement, before the scan ports of the engines'
chains are stitched, and it passes there; on the final database 16 scan inputs stand on the
south edge under E6 and E6 has 12 chains at ports. Whether the stitch or the check is at fault
was not found in this session; ``phase_share`` reports a miss although every phase is under
the limit, which needs reading in the check itself. These are listed misses.

``make picture-final`` drew ``doc/images/wendover_ime_final.png`` from this database.

Partial sign-off of the final database
--------------------------------------

``signoff run signoff/wendover_ime.toml --only timing,routing,placement -j 14 --out
build/signoff/wendover_ime_025`` at 32aba1d (no sign-off: a partial run, started at the end of
the session; the full run, drc and lvs included, was not run)::

    PASS  placement    4 of 4 items passed
    FAIL  parasitics   0 of 3 items passed
            fail SS: 1 of 58591 loaded nets have no or partial parasitics (unrouted or open?): scan_tie_lo
    OPEN  electrical   10 of 19 items passed
            fail slew/func/SS: 13 pins over; worst wire4279/A 0.3709 ns (at most 0.32)
    OPEN  slack        45 of 54 items passed
            fail setup/func/SS: -0.089064 ns, ctu_data[24] to u_decoder.held_data[24]_reg/D; 76 of 23094 endpoints miss
            fail output_setup/func/SS: -0.001557 ns, u_core_reset.stages[1]_reg/QN to ctu_ready
            fail hold/func/FF: -0.038914 ns, res_ready to res_data[10]_reg/D; 65 of 23082 endpoints miss
            fail hold/func/TT: -0.023646 ns, res_ready to res_data[10]_reg/D; 29 endpoints
            fail hold/func/SS: -0.000668 ns, res_ready to u_formatter.res_last_reg/D; 1 endpoint
    PASS  corners      14 of 14 items passed

    PASS  constrained  26 of 26 items passed
    FAIL  clocks       26 of 33 items passed
            fail port_skew/func/SS/clk_core: 0.16432 ns (at most 0.04715), u_core_reset.stages[1]_reg/CLK at 0.9518, mean 1.116; 126 of 197 port registers over
            fail port_skew/func/SS/clk_fabric: 0.10735 ns (at most 0.0625), u_fabric_reset.stages[1]_reg/CLK at 0.3161, mean 0.4235; 1 of 4163 port registers over
            fail port_skew/capture/SS/clk_core: 0.087954 ns (at most 0.04715), u_decoder.ready_reg_reg/CLK at 1.028, mean 1.116; 125 of 196 port registers over
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          30 of 30 items passed

Capture mode misses as func does; shift passes slack. ``routing`` had not reported when this
record was written. The port skew misses are new with run 023's RTL: ``ctu_ready`` and
``ref_ready`` are now gated by their domain's reset, so the reset synchronizers' last stages
(``u_core_reset.stages[1]_reg``, ``u_fabric_reset.stages[1]_reg``) count among the port
registers, and the tree stage's port balancing did not take them in; they are clocked 164 ps
and 107 ps before the mean at SS. In func at SS 126 of the 197 core port registers are
beyond the limit of the mean as sign-off computes it with those registers included; the
other corners have 1 to 3. Not yet examined further. ``signoff/pending`` now gives these
figures for the slack and electrical rows (OPEN above was judged against run 022's rows) and
holds a row for ``parasitics``.
