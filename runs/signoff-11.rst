Run signoff-11: clock-network slew repair
=========================================

What ran: ``make signoff THREADS=14 SIGNOFF_ARGS=--record`` in a fresh clone of commit e595cc4
(the clock-network slew repair of ``flow/scripts/clock_slew.tcl`` in the tree step and the
global route, and the clock report's clock-network line), started at 22:35 on 2026-12-27. The
build folder held the stages up to placement of a build of commit 5e5840a at 14 threads, copied
in (synthesis to ``placed.odb``, the kit files and the content stamps; e595cc4 changes no input
of those stages), so the run began at the tree step. RTL dd0c786.

Tree step
---------

From the log (placement estimate, worst over both corners)::

  clock slew (tree): 72 nets over 60 ps; 63 drivers upsized, 0 copied, 0 repeaters; 0 idle buffers removed
  clock slew (tree): 478 clock-network pins over 60 ps, worst 212.3 ps
  clk register arrival at SS: mean 365.3 ps
  port registers: 561, mean 377.2 ps, 179 moved to a leaf nearer the mean

The 63 drivers went from BUFx16f to BUFx24 and from ICGx5 to ICGx8DC; the other nine nets
were already driven by a BUFx24. The worst net, ``clknet_3_7_0_u_array/band_clock`` (five
loads over a 124.7 um box), read 212.3 ps before and after: its slew is wire. The register
mean after the late-branch balance is 365.2 ps (363.6 ps in the build of 5e5840a). After the
tree step's repair: setup -5.06 ps, hold -1.27 ps on its estimate, 256 hold buffers, 30,033 um2.

Global route
------------

The clock passes before the repair rounds, on the routed parasitics (target 50 ps)::

  clock slew (global route, pass 1): 266 clock-network pins over 50 ps, worst 118.1 ps
  clock slew (global route, pass 1): 30 nets over 50 ps; 3 drivers upsized, 26 copied, 1 repeaters; 0 idle buffers removed
  clock slew (global route, pass 2): 59 clock-network pins over 50 ps, worst 66.8 ps
  clock slew (global route, pass 2): 14 nets over 50 ps; 4 drivers upsized, 9 copied, 1 repeaters; 0 idle buffers removed
  clock slew (global route, pass 3): 24 clock-network pins over 50 ps, worst 64.5 ps
  clock slew (global route, pass 3): 4 nets over 50 ps; 0 drivers upsized, 4 copied, 0 repeaters; 0 idle buffers removed

The repeaters sit on ``clk_pin_root`` (53.8 ps before) and on ``clknet_tap_late_29263``. Then
the two repair rounds (68 wide nets split, the port-register balance with 12 changes in round
one), and in round two, after its hold repair::

  clock slew (global route, round 2): u_former\/clk_matrix 84.0 ps, 2 of 4 loads to u_former\/u_matrix_gate\/u_cell_slew42
  clock slew (global route, round 2): u_array\/product_clock 56.1 ps, 3 of 6 loads to u_array\/u_product_gate\/u_cell_slew43
  clock slew (global route, round 2): u_interp\/shift_clock 78.6 ps, 3 of 5 loads to u_interp\/u_shift_gate\/u_cell_slew44
  clock slew (global route, round 2): clknet_2_3_0_u_interp\/shift_clock 60.1 ps, clkbuf_2_3_0_u_interp\/shift_clock BUFx16f_ASAP7_75t_SL to BUFx24
  clock slew (global route, round 2): u_stats\/sum_clk 53.2 ps, 3 of 6 loads to u_stats\/u_sum_gate\/u_cell_slew45
  clock slew (global route, round 2): 5 nets over 50 ps; 1 drivers upsized, 4 copied, 0 repeaters; 0 idle buffers removed
  port registers, global route: 352 at a mean of 301.8 ps, earliest pix_out_data\[3\]_reg -21.5 ps, latest u_former\/product_low\[14\]_reg +21.9 ps
  clock slew (global route, end): 21 clock-network pins over 60 ps, worst 88.7 ps

Four of the five nets are clock-gate outputs that the passes before the rounds had left under
50 ps; the log does not say which pins are over at the end. End of the stage: setup -21.03 ps
(TNS -38.81 ps), hold +2.78 ps, 30,335 um2 (59%), no overflow on the first route. Only three
endpoints miss setup: the clock-gating checks at ``u_former/u_matrix_gate/u_cell_slew42/ENA``
(-21.03 ps) and ``u_former/u_matrix_gate/u_cell/ENA`` (-17.25 ps), that is the gate that round
two copied after its setup repair and the copy, and one register at -0.54 ps.

So the second round's clock pass undoes part of the work: it runs after the round's repair,
copies clock gates onto the nets that feed them, and nothing measures or repairs after it.

Detailed route and route repair
-------------------------------

The detailed route ended with one marker (M3 spacing between ``net15532`` at the ``SE`` pin of
``u_interp/column_fill[624]_reg`` and a VSS via, at x 249.8 um), 1 h 14 min at 14 threads
(peak 38.1 GB); the route-repair stage moved that access from x 249.813 to 250.245 um and left
no marker in its window.

Clock network on the detailed route
-----------------------------------

``flow/scripts/clock_report.tcl`` at each corner on the repaired route database and the ECO
stage's extraction of it (``6_2_route.spef``; the ECO stage changes no clock cell), run by
hand beside the ECO stage::

  corner  clock-network pins over 60 ps (of 16,086)  worst     clk latest  clk_axi latest
  SS      37                                          98.7 ps   318.4 ps    303.0 ps
  TT      21                                          95.9 ps   260.7 ps    242.0 ps
  FF      22                                          97.3 ps   232.9 ps    211.0 ps

The report's verdict is FAIL at every corner, on that line alone. The slowest pins at SS::

  u_former\/u_matrix_gate\/u_cell_slew42/CLK              98.7
  u_array\/u_product_gate\/u_cell_slew43/CLK              93.8
  u_stats\/u_sum_gate\/u_cell_slew45/CLK                  82.0
  clkbuf_slew_11/A                                        81.5
  clkbuf_slew_12/A                                        79.7
  u_array\/u_product_gate\/u_cell/CLK                     78.8
  u_former\/u_matrix_gate\/u_cell/CLK                     76.7
  clkbuf_slew_10/A                                        76.5
  u_stats\/u_sum_gate\/u_cell/CLK                         74.1
  u_stats\/u_record_gate\/u_cell/CLK                      73.7

The three worst are the clock gates that the second round copied and the next are their
originals: the copy's ``CLK`` pin hangs on the net that feeds the gate, and no pass looked at
that net after the copy. ``clkbuf_slew_10`` to ``_12`` are copies from the first pass (their
input wires on the nets above). Against the build of 5e5840a at sign-off (228, 174 and 169
pins, worst 118.1, 115.7 and 119.8 ps) the count fell by a factor of six to eight and the
worst by about 20 ps; the limit is not met.

The same report: SRAM lead on the ``clk`` mean -29.7 to +40.0 ps at SS (plan about 50), 7,565
hold buffers (budget 6,700; 7,234 in signoff-9), ``clk`` latest 318.4 ps at SS against 350.

ECO stage
---------

Before the ECO, on its extraction: setup -30.9 ps at SS (TNS -487.1 ps), hold +15.2 ps at SS
and -3.2 ps at FF (TNS -11.6 ps), one data pin over the slew limit. The threshold swaps took
386 cells to SLVT in the first setup pass (worst -30.89 ps) and 13 in the second (worst
-9.59 ps); in the third the stage stopped on an assertion in the timer
(``std::vector<sta::TableBlock<sta::Edge>*>::operator[]``, signal 6), and ``make`` ended there.
``make eco THREADS=14`` again in the same clone stopped at the same point, after the same two
passes with the same counts. Which swap leaves the timer's graph in that state was not
looked for. The run therefore has no final database, GDS, views or sign-off verdict, and the
electrical items stand as the sign-off build of 5e5840a read them.

Status
------

Not signed off, and not through the sign-off command. The clock-network slew falls from 228 to
37 pins over 60 ps at SS but is not met; the cause of what is left (the second round's gate
copies) is above. The ECO stage's stop blocks the rest of the run.
