Trial groute-11: clock passes that judge driver pins, halfway copies, closing passes
===================================================================================

What ran: in a fresh clone of commit 18fb8d8 with ``flow/scripts/clock_slew.tcl`` and
``flow/scripts/global_route.tcl`` changed as commit db747fd has them (db747fd differs only in
comments of ``clock_slew.tcl``, reworded after the run), the global route alone, started at
05:27 on 2026-12-28::

  KIT_DIR=build/kit OUT_DIR=build/flow SDC_FUNC=flow/sdc/arjuno_spe_func.sdc THREADS=4 \
    openroad -no_splash -threads 4 -exit flow/scripts/global_route.tcl

on ``5_cts.odb`` of run signoff-12 (the tree step of 18fb8d8), then the detailed route, the
route repair and the ECO stage by the same commands as ``make`` gives them (below). The tree is
therefore 18fb8d8's: db747fd's tree step also judges driver pins, and a build of db747fd from an
empty folder may upsize more drivers there. RTL dd0c786.

The changes against 18fb8d8:

* a clock net is judged by its driver pin as well as its loads;
* every copy of a driver stands halfway between the driver and the centroid of the loads it
  takes (18fb8d8: clock gates only; e595cc4: every copy at the centroid);
* the second round's clock pass inside its repair session is gone; the closing passes after
  the rounds do that work, and when they change anything one setup repair runs on the routes
  (``repair_timing -setup`` at the stage's 20 ps margin, buffers kept).

Global route
------------

From the log (routed parasitics, target 50 ps)::

  clock slew (global route, pass 1): 268 clock-network pins over 50 ps, worst 117.1 ps
  clock slew (global route, pass 1): 41 nets over 50 ps; 14 drivers upsized, 26 copied, 1 repeaters; 0 idle buffers removed
  clock slew (global route, pass 2): 32 clock-network pins over 50 ps, worst 60.0 ps
  clock slew (global route, pass 2): 11 nets over 50 ps; 3 drivers upsized, 7 copied, 1 repeaters; 0 idle buffers removed
  clock slew (global route, pass 3): 4 clock-network pins over 50 ps, worst 55.2 ps
  clock slew (global route, pass 3): 3 nets over 50 ps; 0 drivers upsized, 1 copied, 2 repeaters; 0 idle buffers removed
  port registers, repair round 1: 352 at a mean of 294.9 ps, earliest pixel_eol_reg -74.5 ps, latest u_array\/product\[139\]_reg +28.7 ps
  port registers: 12 changes
  port registers, repair round 2: 352 at a mean of 295.9 ps, earliest pix_out_data\[3\]_reg -26.8 ps, latest pixel_bands\[187\]_reg +20.5 ps
  clock slew (global route, closing pass 1): 4 clock-network pins over 50 ps, worst 51.0 ps
  clock slew (global route, closing pass 1): 2 nets over 50 ps; 0 drivers upsized, 2 copied, 0 repeaters; 0 idle buffers removed
  clock slew (global route, closing pass 2): 0 clock-network pins over 50 ps, worst 49.4 ps
  port registers, global route: 352 at a mean of 296.9 ps, earliest pix_out_data\[3\]_reg -26.6 ps, latest pixel_bands\[187\]_reg +20.7 ps
  clock slew (global route, end): 0 clock-network pins over 60 ps, worst 56.0 ps

Of the 14 upsized drivers in the first pass, 11 are the SRAM gates (``ICGx5`` to ``ICGx8DC``,
62.1 to 64.8 ps at their own ``GCLK`` pins); the other three (two tap buffers and
``u_axi_regs/u_register_gate``) are those that signoff-12's first pass upsized. The passes
before the rounds went from 268 to 4 pins over 50 ps (signoff-12: to 22, worst 64.5 ps). The
closing passes copied ``u_array/u_product_gate`` and one leaf buffer, and the setup repair after
them found 8 endpoints inside its margin (1 buffer, 12 cells resized).

End of the stage (in-session global-route estimate, functional mode): setup +7.40 ps, hold
+8.81 ps, 30,322 um2 (59%); signoff-12 ended at -43.07 ps and -6.48 ps with 14 clock-network
pins over 60 ps (73.6 ps) and port registers at -45.4..+20.9 ps.

Detailed route, route repair, ECO stage
---------------------------------------

The same commands as ``make route route-repair eco`` run (``flow/scripts/detail_route.tcl``,
``route_repair.tcl``, ``eco.tcl``, 14 threads, the environment of ``make/flow.mk``), started at
07:02 beside signoff-11's sign-off checks. The detailed route took 71 minutes (peak 37.7 GB),
802,251 um of wire, and ended with one marker: M3 spacing between ``net15515`` and a VSS via
pad at the ``SE`` pin of ``u_interp/g_vertical[0].g_lane[2].vertical_partial[28]_reg``
(x 271.5 um). The route-repair stage tried the tracks over that pin bar; each left a short
with ``u_matrix_ram_2/rdata[0]`` on M4 in its window, so it moved nothing::

  route_repair: router markers 1, repaired 0

The ECO stage on our extraction::

  before the ECO, slow: setup -30.5 ps (TNS -67.9), hold 25.5 ps (TNS 0.0)
  before the ECO, fast: setup 209.6 ps (TNS 0.0), hold 3.6 ps (TNS 0.0)
  VT ECO setup pass 1: worst -30.46 ps, 166 cells to SLVT
  VT ECO hold: 12 cells to RVT, worst hold 5.99 ps
  VT ECO: 166 cells to SLVT, 0 SLVT to LVT, 12 LVT to RVT (net of reverted swaps)
  ECO result (VT swaps), slow: setup 2.3 ps (TNS 0.0), hold 25.5 ps (TNS 0.0)
  ECO result (VT swaps), fast: setup 209.6 ps (TNS 0.0), hold 6.0 ps (TNS 0.0)
  ECO result (VT swaps): 0 pins over the slew limit

Clock network on the detailed route
-----------------------------------

``flow/scripts/clock_report.tcl`` at each corner on ``6_3_eco.odb`` and the ECO stage's
extraction of it (``6_3_eco.spef``)::

  corner  clock-network pins over 60 ps (of 16,072)  worst     clk latest  clk_axi latest
  SS      7                                           66.6 ps   309.3 ps    302.8 ps
  TT      6                                           65.2 ps   247.3 ps    242.0 ps
  FF      6                                           68.3 ps   218.3 ps    211.0 ps

(signoff-11: 37, 21 and 22 pins, worst 98.7, 95.9 and 97.3 ps.) The verdict is FAIL at every
corner on that line alone. Six of the seven pins at SS are inputs of leaf buffers on one net,
``clkbuf_leaf_56`` to ``_61_u_former/clk_matrix/A`` (62.9 to 66.6 ps). In signoff-11 these were
loads of ``clknet_3_4_0_u_former/clk_matrix``, one BUFx24 driving twelve leaf buffers in a box
of 27.9 um (half perimeter), and read up to 69.2 ps on that route. The seventh is
``clkbuf_leaf_1_clk/A`` (60.3 ps). Every clock-network pin read at most 49.4 ps on the last
closing pass's parasitics, so these pins read at least 13 ps more on the extraction than on
the global route (62.9 to 66.6 against at most 49.4), more than the 10 ps that the 50 ps target
leaves. Which part of the gap the
router's detours on that dense net give, and which the global-route estimate misses, was not
looked at; the remedy is not chosen yet.

The same report: SRAM lead on the ``clk`` mean -17.7 to +22.8 ps at SS (plan about 50), 7,481
hold buffers (budget 6,700).

Status
------

Not through the sign-off command: final, views and the checks were not run after this route,
for lack of time. The clock-network slew is not met (7 pins over at SS, worst
66.6 ps), and the route keeps one spacing marker. db747fd carries this global route's
changes into main's flow.
