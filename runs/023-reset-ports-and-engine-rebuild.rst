Run 023: resets at the ports and across the domains, and a rebuild of both levels
===============================================================================

Four faults of the RTL and one of the project's own checks were mended, each with a test that
failed before the mend, and both levels were rebuilt from synthesis on a new machine. The
engine's files are those of run 020. The engine's rebuild did not reproduce run 020's
database: its routed repair stopped at 894 routing violations, so neither level was signed
off in this run.

RTL and checks
--------------

.. list-table::
   :header-rows: 1

   * - fault
     - mend
     - test, before and after the mend
   * - ``ctu_ready``, ``res_valid``, ``ref_ready`` and ``refill_valid`` still high at the first
       edge of their own domain's reset, so a word moved while the logic behind the port was
       cleared
     - each port gated by the reset of its own logic, which is asserted with the pin
       (c94e818)
     - bench ``reset_ports`` (case ``reset_c``): "a refill_ request (6050006000200000) moved
       while rst_fabric_n was low", and in runs that skip the earlier phases the ``ref_``
       word, the held ``ctu_`` header and a ``res_`` word; passes after
   * - each reset's copy in the other domain fell with the pin into enables of registers that
       it does not clear
     - the copy registers the assertion (``REGISTER_ASSERTION``) (c94e818)
     - ``make reset-domains`` on the synthesized top: ``rst_core_n`` reached 136 ``clk_fabric``
       pins and ``rst_fabric_n`` 341 ``clk_core`` pins ("RESET DOMAINS FAIL: 477 pins");
       passes after
   * - ``cx - 1`` compared in eight bits, so a pass at ``cx`` 0 after ``cx`` 255 asked for a
       step slice
     - nine-bit comparison (c94e818)
     - bench ``row_wrap``: "slice request 4010002000000000 of pass 2 (0, 1) asks for 16
       columns from X 32, not a whole refill from X -32"; passes after
   * - ``survivor_latency`` sampled fabric signals on ``clk_core``
     - core cycles to the refill FIFO (at most 8) and fabric cycles to the port (at most 3),
       each in its own clock (c94e818)
     - bench ``clock_ratio`` at 2.74 and 1.25 ns and at 0.943 and 4.3 ns: the assertion fired
       at both; passes after. In the latency bench, bounds of 7 and 2 fire, 8 and 3 hold
   * - the floorplan and scan target check could not run on the top
     - ``tests/check_targets.tcl`` covers the top (3de93e2)
     - on the top's placed database all 18 targets pass; a copy with ``res_valid`` moved to the
       south edge and one with E7 in R0 each fail ("1 targets missed")

Two more changes came from run 022's sign-off: the survivor selector's 512 candidate
registers take an enable on the free-running clock instead of eight clock gates (e645043,
for its -91.8 ps setup miss), and the second routed repair lowers the input ports' minimum
delays by 15 ps before its hold repairs (05a2881, for the -8.6 ps and -9.4 ps port hold
misses). Neither has reached a routed database yet.

The bench passes 16 of 16 items (twelve runs, the eight earlier tests now two to a run),
with coverage and mutants (5 survivors, the same count as before). The latency bench gives 12.9 core
cycles at worst, as before. The four-state reset simulation of both netlists passes.

Latency sweep
-------------

``tests/latency/sweep.sh`` (at ec14791) runs the latency bench's row of twelve passes with
the cache answering after a fixed number of fabric cycles::

    sweep +cache_latency=2: pass period 3703.0 core cycles over passes 2 to 11, clk_fabric 1.250 ns
    sweep +cache_latency=100: pass period 3747.9 core cycles ...
    sweep +cache_latency=200: pass period 3880.8 core cycles ...
    sweep +cache_latency=300: pass period 4013.4 core cycles ...
    sweep +cache_latency=362: pass period 4095.1 core cycles ...
    sweep +cache_latency=363: pass period 4096.3 core cycles ...
    sweep +cache_latency=400: pass period 4145.3 core cycles ...
    sweep +cache_latency=472: pass period 4240.2 core cycles ...
    sweep +cache_latency=1 +fabric_period_ns=1.58: pass period 4086.6 core cycles ...
    sweep +cache_latency=1 +fabric_period_ns=1.59: pass period 4100.7 core cycles ...
    sweep +cache_latency=1 +fabric_period_ns=1.6: pass period 4116.8 core cycles ...

So 4,096 cycles a pass hold up to 362 fabric cycles (452.5 ns) of cache latency at 800 MHz,
and down to a fabric clock of 1.58 ns with a one-cycle cache. The documents give these
figures in place of the earlier estimates (590 ns, 620 MHz).

Engine rebuild
--------------

``make engine`` at c94e818 (engine stages at 8 threads, beside other work) ran synthesis to
detailed routing in the usual way; the detailed route ended with 0 violations (3,294 s). The
routed repair then found no setup violation and 79 hold endpoints short of its 10 ps margin
(worst +1.6 ps), and added 80 hold buffers and 1 slew buffer. Its detailed route of the 1,778
changed nets stopped at 30% of its first pass::

    Completing 30% with 894 violations.
    [ERROR DRT-1231] Pin u_shapes.g_lane\[0\].upper\[14\]_reg/SE does not have access point
    Detailed routing stopped (DRT-1231), so every signal net is routed again

The full reroute that the step falls back to ended after 64 passes at 894 violations
(478 shorts, 299 end-of-line keep-outs, 68 metal spacings, 31 end-of-line spacings, 12 cut
spacings, 6 cut shorts), mostly on M2 and M3 within 20 um of the west edge of the core, and
the stage went on to the final database and the views. Run 020's routed repair, from the same
files, had left 0 violations; its database and logs did not survive the change of machine, so
the point where the two builds part was not found. The pin access pass of the repair's router
reported no pin without an access point (``#stdCellPinNoAp = 0``). A trial that kept one free
site on each side of every new or resized cell stopped on the same pin, and was dropped. A
detailed route of the detailed-route stage's own database, read in a fresh session with
nothing changed (a scratch script, 6 threads), stops on the same pin at the same point
("Completing 30% with 9 violations", then DRT-1231). So the fault lies in reading the routed
database back into the router, not in what the repair changes: any routing session after the
detailed route stops there. Finding which wire of the routed database takes the pin's access
points is the next step.

The engine is therefore not signed off at this commit, and the top cannot be: its routed
database would hold this engine's GDS.

Top trial against that engine's views
-------------------------------------

To judge e645043 and the port budgets at placement and global route, the top was built from
synthesis against the views of that engine (whose abstract and timing models the violations
inside it hardly touch), with ``make top`` at 05a2881 (the top's stages at 4 threads, global
route at 7). These figures are the flow's own, not sign-off's:

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - synthesis, placement
     - synthesis 128 s, global placement 190 s; the target check passes (18 of 18)
   * - tree
     - port registers of ``clk_core`` within -26.1 to +20.9 ps of the mean and of
       ``clk_fabric`` within -28.1 to +21.5 ps after balancing; 50 far registers on 35 buffers;
       setup -281.5 ps after its repair (``res_ready`` into ``res_data``), 7,789 hold buffers
   * - global route
     - 0 overflow after extra iterations (2,427 s); setup -158.1 ps at the stage's report, all
       worst paths from ``res_ready`` into ``res_data``; 2,825 hold buffers
   * - survivor selector at global route
     - worst into the compare's ``beats`` registers -7.9 ps at SS (a scratch STA session on
       the stage's database, global-route parasitics), against run 022's -91.8 ps at sign-off
       and -63.3 ps as the whole top's worst at this stage

The top's detailed route then ended with 0 violations (17,423 after the first pass, then 17,
2, 0; 4,919 s at 14 threads, beside other work), and its stage report reads setup +17.4 ps at
SS on global-route parasitics. The routed repairs were started and stopped with the session,
so the trial has no routed-repair, extraction or sign-off figure.

The candidate registers' enable removes the selector's large miss. The ``res_ready`` paths
are now the worst: the input delay of 470 ps is referred to a register clock pin at 1,128 ps
(``chain_cost[167]_reg``, the one nearest the mean arrival), while the ``res_data`` registers
that it reaches are clocked at about 1,018 ps, and the path runs from the pin at the west
edge (x 0, y 443 um) to the formatter's ``output_open`` gate at x 130 um and back to the
``res_data`` registers at x 35 um, over about 340 ps of wire buffers. Moving that gate beside
the port registers, or taking ``res_ready`` straight to their enables, is the next change
there.
