Release run release-1 (release 1.0)
===================================

``make signoff THREADS=14 SIGNOFF_ARGS=--record`` in a fresh clone of commit 25413c1, with no
build folder: every stage from the kit and synthesis to the views, the sign-off command and the
own scripts ran in one make call. It took 4 h 03 min of wall time (the largest process peaked at 34.1 GB of
resident memory) and exited 0. The command's last line::

   SIGNOFF OPEN arjuno_spe (not signed off): 26 passed; open: clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own script passes: fourstate, copy-check, scan-shift, check-floorplan, check-gds-layers,
vt-share, clock-report and power-sources-check. The status lines are in ``runs/release-1.txt``
and the recorded figures in ``runs/signoff.csv``. **Release 1.0 is commit 25413c1, and it is not
signed off:** clocks and electrical stand in the pending list.

Stages (start of the make call 17:19 UTC):

===========================  =======  =====================================================
stage                        minutes  result
===========================  =======  =====================================================
kit, synthesis               2        88,383 cells
floorplan, grid              0.5
global placement             25
scan stitch, placement       3
clock tree                   22       tree check 0 faults
global route and repair      31       +3.42 ps setup, +15.05 ps hold on its estimates,
                                      as groute-8
detailed route               53       0 violations, 829,311 um (route-2: 829,281 um)
ECO                          13       315 LVT to SLVT, 95 LVT to RVT, no wire changed
fill, final, GDS             7
views                        12
sign-off command             51
own scripts                  26
===========================  =======  =====================================================

Up to the global route every figure in the logs equals that of the build folder of signoff-5,
which was built stage by stage (cts-6, groute-8). Detailed routing at the same thread count did not repeat route-2: the wire
length differs by 30 um, and on our extraction the routed block starts the ECO from -86.2 ps
setup and 100 pins over the slew limit, where route-2 started from -64.7 ps and 68 pins. The
ECO stage then ended at +3.1 ps setup, +6.1 ps hold (func FF), +1.9 ps shift hold (FF) and 36
slew pins (eco-6 on route-2: +2.5, +7.3, +1.7 ps and 3 pins).

==============================  ========================  ========================
sign-off figure                 signoff-5 (route-2)       release-1
==============================  ========================  ========================
setup, worst (func SS)          +7.7 ps                   +10.8 ps
hold, func FF                   +2.1 ps                   +1.9 ps
hold, shift FF                  +1.0 ps                   +1.2 ps
port register skew, clk, SS     48.6 ps (3 of 355)        48.3 ps (3 of 355)
clock slew, TT                  61.2 ps (2 pins)          63.3 ps (2 pins)
data slew over 0.32 ns, SS      3 pins, worst 0.414 ns    34 pins, worst 0.396 ns
power at TT, workload           42.22 mW                  42.22 mW
IR drop VDD / VSS               1.66% / 1.38%             1.66% / 1.38%
routed wire                     829,281 um                829,311 um, 0 violations
SLVT share of logic cells       2.72%                     2.73% (2,669 of 97,759)
verdict                         26 pass, 2 open           26 pass, 2 open
==============================  ========================  ========================

Clock report (own script, final parasitics): latest ``clk`` register 320.2 / 256.4 / 224.0 ps at
SS / TT / FF (limit 350), latest ``clk_axi`` register 296.2 / 233.8 / 200.8 ps (limit 420); SRAM
clock lead on the register mean at SS +59.3 ps (``u_matrix_ram_5``) and +30.2 ps
(``u_matrix_ram_4``), the other nine -8.4 to +5.0 ps; 6,648 hold buffers (budget 6,700).

Open, as in signoff-5:

* ``clocks``: ``u_solver/record_high[241]_reg`` at 295.6 ps against a port mean of 247.3 ps at
  SS (48.3 ps, limit 45.5); ``pixel_sof_reg/CLK`` at 63.3 ps of slew at TT (limit 60). Both
  causes are in the tree step (record gate tapped at the fifth level of the register tree;
  far-sink buffer between registers 100 um apart); see ``runs/cts-7.rst`` for the trial of a fix.
* ``electrical``: 34 pins over 0.32 ns at SS, 28 at TT and 30 at FF, worst 0.396 ns at
  ``_114294_/B``. On route-2 the routed slew of these pins was 1.2 to 1.42 times its
  global-route estimate, and the global-route repair aims at the limit itself.

Passed: lock, size, structure, design, crossings, equiv, bench (366.7 Mpixel/s, 11 cycles, 12
of 12 runs), placement, coverage (99.7% lines, 99.6% branches), grid, mutants (29 of 30 and 19
of 20), lvs (trace), parasitics, corners, macros, power, exceptions, constrained, sdc, rtl, drc
(0 markers on the 111 of 551 windows that the deck ran on), ir, gatesim (24 of 24), routing,
slack (48 of 48 items), goals.
