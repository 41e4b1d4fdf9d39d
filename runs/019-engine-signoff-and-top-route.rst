Run 019: the engine signed off, and the top's global route over the engines
==========================================================================

A new machine, so both levels were rebuilt from the committed files (bab3933 and on), the
engine at 8 threads and the top at 7. The engine reached SIGNOFF PASS. The top was rebuilt
with M7 open over the engines and with E7 moved to clear a global routing cause found here.

Engine setup and slew
---------------------

Rebuilt from bab3933, the engine's final database repeated run 018's: setup -11.4 ps at SS
and data pins over the 320 ps slew limit. Timed with the routed wires before the routed repair
(``5_2_route.spef``), it read -27.5 ps with 135 nets over the slew limit, the worst on flops
of the CTU buffers and the SAD array driving long routes::

    _48223_/A                             320.00  416.79  -96.79 (VIOLATED)
    u_ctu_buffers.g_buffer[0].u_buffer.write_data[34]_reg/QN  320.00  390.25  -70.25 (VIOLATED)

The global routes over the SAD array came out shorter than their detailed routes, so the repair
after global routing left these nets for the routed repair. A first attempt gave the routed
repair margins instead (15% slew, 20 ps setup): it inserted 232 buffers in 135 nets and
rerouted 6,993 nets around them, some of which detoured, and the final database read
-182.3 ps at SS (``candidate_rows[345]_reg`` driving 43.6 fF at 580 ps of slew). That
attempt was dropped.

The repair after global routing now keeps the margins (``route_margins`` in the engine's
settings: 20% slew and capacitance, 30 ps setup), and the routed repair none. The routed
repair then found 5 slew violations and 2 setup endpoints (-12.4 ps) and added 79 hold buffers.

.. list-table::
   :header-rows: 1

   * - final database, flow report
     - run 018
     - run 019, margins on the routed repair
     - run 019, margins after global routing
   * - setup at SS
     - -11.4 ps
     - -182.3 ps
     - +4.97 ps
   * - hold at FF
     - +8.15 ps
     - +4.63 ps
     - +9.29 ps
   * - slew violators at SS
     - several, 367 ps worst
     - many
     - none

Engine sign-off
---------------

``signoff run signoff/ime_engine.toml -j 6 --record`` at 63434f2 on that final database
ended::

    SIGNOFF PASS ime_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

in 1,339 s. Its figures: setup +4.974 ps at SS and hold +9.288 ps at FF in func and capture,
shift setup +3.713 ns; clock slew 27.5 ps, skew 74.8 ps, latency 262.3 ps at SS; static drop
0.320% (2.24 mV) against 0.4% at the workload's power (58.74 mW, typical SRAM models: an
estimate); 0 routing violations and drc clean; 96.7% of mutants caught. They are in
``runs/signoff.csv``.

The project's own scripts on the same database: ``make layout-check LEVEL=ime_engine``
passes (utilization 52.7%, SLVT 14.3%, insertion 263.5 to 343.8 ps at SS, mean 280.4 ps,
skew 80.3 ps; the 9 macro clock pins at 277.3 to 294.5 ps).

The functional IR drop at the peak of the workload, which sign-off does not judge, was measured
by a new script (``make ir-func``: activity of the busiest 64-cycle window of the sustained
workload, 1.25 times its power, typical SRAM power, SS, an estimate). On the signed-off engine
it reads 0.47% on VDD and 0.50% on VSS at 1.25 times 53.39 mW, against 0.5%: a pass with no
margin. On the dropped attempt's final database (same grid, 232 more buffers, 57.42 mW) it read
0.74% and 0.57%. With the placed top of this run, the top alone reads 2.44% and 2.59% against
2.5% (placement estimate), and both levels added 2.90% and 2.82% against 3%.
