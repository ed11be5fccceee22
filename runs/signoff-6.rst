Run signoff-6: the whole flow with the tree-step change of trial cts-7
=====================================================================

What ran: ``make signoff THREADS=14 SIGNOFF_ARGS=--record`` in a fresh clone of commit 48aacaf
(the tree step and global route of trial cts-7 in the flow; RTL dd0c786) with no build folder:
synthesis, the whole layout flow, the views, the sign-off command and the own scripts in one
make call. Status lines in ``runs/signoff-6.txt``. Beside it on the same machine, at two
threads, ran the timing of global placement (run gpl-time) and short timing sessions on the
routed database.

Verdict line::

  SIGNOFF FAIL arjuno_spe (not signed off): 25 passed; failed: slack, clocks; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Clocks fail only on the pending row, which asks to be removed since nothing under it fails any
more: every clock item passes. Slack fails on one shift-mode hold path at FF. Electrical is open
(its pending row stands) with 31 pins, all on one net.

Stage times (file dates): synthesis 2 min, global placement 21 min, detailed placement 3 min,
tree 22 min, global route 37 min, detailed route 57 min (router 51 min, peak 32.9 GB), ECO 11
min, fill and GDS 7 min, views 13 min, sign-off command 45 min, own scripts 25 min. The make call
ended after 4 h 04 min with exit status 2, from the sign-off command's FAIL.

Clocks: closed
--------------

=======================================  ===================  ===================
sign-off figure                          release-1            signoff-6
=======================================  ===================  ===================
port register skew on ``clk`` (45.5 ps)  48.3 ps, 3 of 355    42.3 ps, passes
clock-pin slew at TT (60 ps)             63.3 ps, 2 pins      24.1 ps, passes
mean ``clk`` arrival, SS / TT / FF       247.3 ps at SS       245.3 / 196.1 /
                                                              171.0 ps
clock skew (report figure)                                    88.1 ps
=======================================  ===================  ===================

The tree step's log repeats trial cts-7 line for line (34 registers moved to a nearer leaf, 14
far-register buffers, late-branch rounds at 371.0, 364.9 and 356.1 ps, tree check 0 faults on
11 macros, 62 clock gates and 13,124 registers, -26.17 / -26.26 ps at its end). The record
branch now lands at the port register mean and ``pixel_sof_reg`` has a buffer of its own, as
the trial showed on global-route estimates; the routed figures confirm it.

Slack: one shift-hold path at FF
--------------------------------

Setup +6.9 ps (func SS), hold +6.3 ps func FF; shift hold -2.0 ps at FF on
``s_axi_awaddr[6]`` to ``u_axi_regs/write_window_address[4]_reg/D`` and -1.3 ps on
``s_axi_awaddr[9]`` to ``write_window_address[7]_reg/D`` (2 of 27,940 endpoints, 3.3 ps in
all). Release-1 met the same kind of path by +1.2 ps (``s_axi_awaddr[9]``), so the margin was
never more than a few ps.

The path, as the ECO stage's shift-mode session times it (``flow/scripts/eco_shift_hold.tcl``
on the database of the ECO stage, FF): the port budget counts from the register nearest the
mean clock arrival (``former_matrix_write_data[669]_reg/CLK`` at 158.7 ps), the data passes the
port buffer ``input13127`` (BUFx4, already RVT) and one OA211x2 (already RVT) and arrives at
205.5 ps, and the capture register's clock comes through the divider, the AXI register gate
and the far-register buffer ``clkbuf_far_1`` at 196.9 ps; with 8 ps of uncertainty and 2.5 ps
of hold time the slack is -1.8 ps. The ECO stage's shift round swapped 87 cells to RVT and then
found no cell left to swap: every cell on the path is RVT. In the functional mode the same
ports have +21 ps of hold at FF and +45.7 ps of setup at SS. No stage repairs shift-mode hold
before routing, so the fix needs a delay on these few port paths before routing, or a hold
cell by ECO after it.

Electrical: one net
-------------------

31 pins over 0.32 ns at every corner (worst 0.399 ns at SS, 0.419 ns at FF), all loads of one
net, ``net10314``: the placement buffer ``place10314`` (BUFx10, SLVT) drives 61 loads over a
box of 60 x 16 um with 185 um of wire. On the ECO stage's extraction (SS) the driver's output
has 42.4 ps of slew and the far loads 429 ps: the extracted net has 293 resistors summing to
10.3 kohm for 37.9 fF of wire. The same pins were over the limit in release-1 (0.350 ns at
``place10313/A``) behind two others, so this net is not new. The slew margin of the global
route cut the pins over the limit before the ECO from 100 (release-1) to 32, but left this net,
whose estimate at global route stayed under the margin's 224 ps while the routed figure is
about twice that.

Other figures
-------------

Every own script passes (fourstate, copy-check, scan-shift, check-floorplan, check-gds-layers,
vt-share, clock-report, power-sources-check). Power 42.29 mW at TT on the workload, IR drop
1.67% on VDD and 1.38% on VSS, 832,540 um of wire with 0 router violations, 0 DRC markers on
the windows drawn, 98,233 placed cells, utilisation 59.2%, SLVT 2.74% of logic cells.

Clock report (``make clock-report`` on the final database and SPEF):

=================================  ===========  ===========  ===========
figure                             SS           TT           FF
=================================  ===========  ===========  ===========
latest ``clk`` register (350)      302.0 ps     242.5 ps     215.1 ps
latest ``clk_axi`` register (420)  293.4 ps     231.9 ps     199.3 ps
SRAM lead on the ``clk`` mean      -6.4 to      -5.6 to      -4.3 to
                                   +56.9 ps     +44.4 ps     +38.5 ps
=================================  ===========  ===========  ===========

Hold buffers: 6,942 (6,940 HB4xp67 and two buffers), 54 of them reaching an SRAM input, against
6,648 and 15 in release-1 and a budget of 6,700. The global route inserted 301 and 241 hold
buffers in its two rounds.
