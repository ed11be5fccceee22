Global and detailed route on the rewritten tree (cts-6, groute-6 to groute-8, route-2)
=====================================================================================

The tree step with its hold repair restored (``flow/scripts/cts.tcl`` of 79dd91d) was run by
``make cts`` in the build folder at eight threads (run cts-6), and the global route stage after
it three times (groute-6 to groute-8), then the detail route stage on groute-8 (route-2). The global route figures are estimates from the global
routes (``estimate_parasitics -global_routing``), at SS for setup and clock arrival and at FF
for hold. Clock statistics come from the routes stored in ``6_1_groute_initial.odb``, before
any repair.

Tree step (cts-6)
-----------------

30 minutes at eight threads. The structure check passed::

   tree check: 11 macros, 62 clock gates, 13124 registers, 0 faults

Setup repair left -18.5 ps at ``u_input/u_input_gate/u_cell/ENA`` (674 endpoints at the start),
hold repair met 3,241 endpoints and ended at +5.0 ps, and the database holds 3,100 ``HB`` hold
cells. After the final detailed placement the functional mode reads -18.4 ps setup and -11.8 ps
hold on the placement estimate.

First global route of cts-6, before repair::

   clk      n=13135 mean=292.6 max=375.0 (u_interp/fill_lower[160]_reg/CLK) p99=345.4
   clk_axi  n=255   mean=283.1 max=313.2
   SRAM clock lead on the clk mean: +2.1 to +57.2 ps
   5 clock pins over 60 ps, worst 82.4 ps at u_solver/u_product_gate/u_cell/CLK
   setup -76.7 ps (314 endpoints), hold -24.3 ps (322 endpoints)

Hold repair on global-route parasitics (groute-6)
-------------------------------------------------

The stage as committed at 79dd91d repaired on global-route parasitics. Hold repair was still in
its first pass after about 40 minutes (first line ``-27.481 | -4483.334`` at
``u_interp/column_right[213]_reg/SI``) and was stopped. A stack sample showed where the time
goes::

   grt::FastRouteCore::getOverflow2D
   grt::FastRouteCore::run
   grt::GlobalRouter::updateDirtyRoutes
   est::EstimateParasitics::updateParasitics
   rsz::RepairHold::makeHoldDelay

Every hold buffer routes its nets again and counts the overflow of the whole grid.

The fix is to write the global-route parasitics as SPEF (``estimate_parasitics -global_routing
-spef_file``) and read them back over placement estimates, so that unchanged nets keep their
routed figures and changed nets are estimated until the incremental route. A trial on the
cts-6 database of the first global route:

.. list-table::
   :header-rows: 1

   * - step
     - setup (ps)
     - hold (ps)
     - time
   * - global-route estimate
     - -76.7
     - -24.3
     -
   * - SPEF read over placement estimates
     - -64.6
     - -24.3
     -
   * - after ``repair_design`` and setup repair at 20 ps
     - +20.1
     - -24.3
     - 5.5 min
   * - after hold repair at 15 ps (1,527 buffers)
     - +20.1
     - +0.3
     - 2.0 min
   * - incremental route, global-route estimate
     - -32.3
     - +0.6
     - 0.8 min

The SPEF view is 12 ps more optimistic on setup than the estimate it was written from. On the
worst path its wire loads are 1 to 5% lower (22.2 against 22.4 fF on the root buffer, 3.5
against 3.7 fF). The cause was not found. The incremental route has to be opened before the
repair: opened after it, the new nets had no routes (``EST-0026 Missing route to pin``).

groute-7 ran the stage with two such rounds and the default router, in 38 minutes at eight
threads. Round two started at -70.1 ps setup and -12.9 ps hold, so the first round's repair was
largely lost once its nets were routed. The stage ended at -51.0 ps setup (TNS -1,110 ps) and
-9.7 ps hold, with 30,268 um2 of cell area.

Resistance-aware route (groute-8)
---------------------------------

A trial on copies of the cts-6 database read the detour behind the latest sinks: the parent net
of four ``u_interp/lower_clock`` leaves (pin box 64 um) was routed 158 um, up on M5 and back,
around the congested M4 channel above the matrix RAMs, and its wire took 60 ps. With
``global_route -resistance_aware`` the same database routes as follows (first global route,
before repair):

.. list-table::
   :header-rows: 1

   * - first global route of cts-6
     - default
     - resistance-aware
   * - clk mean / latest / p99 (ps)
     - 292.6 / 375.0 / 345.4
     - 269.0 / 322.4 / 319.6
   * - clk_axi mean / latest (ps)
     - 283.1 / 313.2
     - 267.0 / 296.1
   * - SRAM clock lead (ps)
     - +2.1 to +57.2
     - +0.9 to +58.0
   * - clock pins over 60 ps (worst)
     - 5 (82.4)
     - 4 (89.6)
   * - setup WNS / TNS, hold WNS (ps)
     - -76.7 / -5,140 / -24.3
     - -25.2 / -712 / -16.6
   * - wire length (um)
     - 1,004,768
     - 1,001,387

Every ``global_route`` call sets the mode afresh, so the stage names the flag on the incremental
routes as well, and so does the ECO stage. groute-8 is the stage with the flag, at 14 threads.

groute-8 took 44 minutes at 14 threads. The repair rounds, in the SPEF view and then on the
global-route estimate of the final database (functional mode)::

   round 1 start     setup -15.34 ps   hold -16.65 ps
   round 1           167 setup endpoints repaired to +20.2, 3,281 hold endpoints to +15.0
   round 2 start     setup  +5.64 ps   hold  -0.86 ps
   round 2           45 setup endpoints to +20.1, 349 hold endpoints to +15.0
   final estimate    setup  +3.42 ps   hold +15.05 ps   TNS 0.00   30,213 um2 (59%)

No overflow (usage 27.2%). The database holds 6,646 ``HB`` hold cells, 3,100 of them from the
tree step. Clock figures from the routes of the final database::

   clk      mean=269.8 max=325.8 (u_solver/record_high[231]_reg/CLK) p99=323.3
   clk_axi  mean=268.3 max=297.1
   SRAM clock lead on the clk mean: -0.3 to +61.1 ps, nine of eleven under 15 ps
   4 clock pins over 60 ps, worst 90.9 ps at u_solver/u_record_low_gate/u_cell/CLK

The latest sink is now 24 ps inside the 350 ps limit on the estimate. The SRAM clocks no longer
lead the registers by the planned 50 ps. The tree step already missed its SRAM targets on its own
estimate, by 28 to 61 ps late (``u_stats_ram_0`` at 369.5 ps against a target of 308.4 ps), with
only ``u_matrix_ram_5`` on target::

   u_stats_ram_0\/u_gate\/u_cell on clknet_leaf_0_clk, macro clock at 369.5 ps (target 308.4 ps)
   u_matrix_ram_5\/u_gate\/u_cell on clknet_leaf_9_clk, macro clock at 302.1 ps (target 308.4 ps)

Its tap model counts a flat 55 ps from the tap net to the macro pin, and the search judges the
error at the gate output rather than at the macro clock pin. The hold cells at the macro inputs
that the lead was meant to save are in the count above.

A second tree trial (late branches retapped up to 80 um with a buffer, rounds until nothing
moves, SRAM taps modelled with their wire and judged at the macro clock pin) reached 305.2 ps
latest with the flag on its first global route, but left two statistics RAMs only 2 to 4 ps ahead
of the mean and one gate clock pin at 104 ps of slew. It is not in the flow.

Detailed route (route-2)
------------------------

``make route`` on groute-8 at 14 threads took 62 minutes (peak 45.2 GB) and ended with no router
violation (38,073 after the first pass, 6,338 after the second). Our own extraction of
``6_2_route.odb`` (rules of the kit, one session) read in a separate timing session, functional
and shift paths together::

   RT slow setup -64.65 (TNS -952.9) hold 23.21 (TNS 0.0)
   RT fast setup 193.66 (TNS 0.0) hold -2.57 (TNS -2.6)
   RT setup violating endpoints 60, hold 1, slew pins 68
   RT clk n=13135 mean=267.2 max=320.6 (u_solver/record_high[208]_reg/CLK) p99=316.2
   RT clk_axi n=255 mean=261.4 max=296.2 (u_axi_regs/write_window_data[4]_reg/CLK)

.. list-table::
   :header-rows: 1

   * - figure
     - groute-8 (estimate)
     - route-2 (extracted)
   * - setup at SS (ps)
     - +3.42
     - -64.65
   * - hold at FF (ps)
     - +15.05
     - -2.57
   * - clk mean / latest at SS (ps)
     - 269.8 / 325.8
     - 267.2 / 320.6
   * - clk_axi latest (ps)
     - 297.1
     - 296.2

The clock figures hold from the estimate to extraction, and the latest ``clk`` register is
29 ps inside the 350 ps limit. Setup loses 68 ps, against 31 ps on the cts-1 tree. The worst path
is a clock gate enable, ``u_interp/prep_step[2]_reg`` to ``u_interp/g_fill[5].u_part_gate``,
whose gate is clocked early in the tree. The ECO stage was not run on route-2.

Not checked
-----------

Which part of the 68 ps setup loss comes from the SPEF view's optimism, from the repaired nets'
routes and from the detailed routes' layers was not analysed. No sign-off run was made on this
database.
