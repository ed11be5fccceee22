Trial cts-8: clock-network slew
===============================

The SDC holds every pin of the clock network to 60 ps of slew at every corner
(``set_max_transition -clock_path 60``), the tree buffers' and clock gates' pins as well as the
register clock pins. A sign-off build of commit 5e5840a read 228 clock-network pins over that
limit at SS, 174 at TT and 169 at FF (the same 228 in shift at SS); the worst were
``clkbuf_leaf_38_clk_regs/A`` at 118.1 ps (SS), ``clkbuf_4_1_0_u_former/clk_ring/A`` at
114.4 ps (SS) and ``clkbuf_leaf_35_u_interp/lower_clock/A`` at 113.5 ps (TT) and 119.8 ps (FF).
None of them is a register clock pin: the clock report and the sign-off command's clock check
read register pins only (24.1 ps at TT in signoff-7), and the timer's max-slew report in the
flow's stages lists data pins only (the tree step's report of run cts-8 below lists five data
pins and none of the 478 clock-network pins over 60 ps on the same estimate).

All runs below start from the placed database of a build of commit 5e5840a at 14 threads
(scratch folder ``t1``, not kept); the tree steps ran at 8 (first trial) and 14 threads, the
global route of the second trial at 4.

Where the slew comes from
-------------------------

Own trace of the clock network (from the ``clk`` port through buffers and the ``CLK`` pin of
clock gates) on the tree step's database before its repair, placement estimate (the tree
step's 1.6 times the M4 and M5 wire), worst over both corners: 1,429 nets, 82 with a load pin
over 60 ps, 145 over 45 ps. The worst nets:

=============================================  ====================  =====  =======  ======
net                                            driver                loads  box, um  ps
=============================================  ====================  =====  =======  ======
``clknet_3_7_0_u_array/band_clock``            BUFx16f               5      124.7    212.3
``clknet_3_1__leaf_u_interp/lower_clock``      BUFx24                11     69.9     204.8
``clknet_4_8_0_u_interp/shift_clock``          BUFx16f               11     68.8     200.4
``clk_pin_root``                               BUFx24 at the pin     2      113.4    164.6
``clknet_5_14_0_clk_regs``                     BUFx16f               9      113.8    154.0
``u_former/clk_ring``                          ICGx5 (output 142)    16     45.0     145.9
``clknet_tap_late_29263``                      BUFx12 tap buffer     1      107.2    150.3
=============================================  ====================  =====  =======  ======

So the slew is mostly wire: upper tree nets whose buffer loads lie 50 to 140 um apart, clock
gates that drive their whole branch since the tree step merges the builder's first buffer into
them, and tap buffers with one long wire to a clock gate. The estimate reads high against
sign-off: ``clkbuf_leaf_38_clk_regs/A`` 154.0 ps here and 118.1 ps at sign-off (SS),
``clkbuf_leaf_35_u_interp/lower_clock/A`` 204.8 ps here and 113.5 ps at sign-off (TT).

First trial: full repair on the tree step's estimate
----------------------------------------------------

Upsizing, copies of the driver for the far half of the loads and repeaters (``clock_slew.tcl``)
on the tree step's estimate, target 60 ps, four passes before the branches are balanced:

====  ==============  ========  ======  =========
pass  nets over 60    upsized   copies  repeaters
====  ==============  ========  ======  =========
1     72              63        8       1
2     57              2         55      0
3     38              11        25      2
4     24              1         23      0
====  ==============  ========  ======  =========

After the four passes 43 pins were still over 60 ps (worst 222.1 ps): each copy's input wire
lands on the net above it, and the repairs went on up the tree (``clknet_0_clk`` read 272.1 ps
in pass 4). The register mean at SS after the late-branch balance moved from 363.6 ps to
416.5 ps. Dropped: the tree step now only upsizes (below).

Second trial: upsizing in the tree step, repair at global route
----------------------------------------------------------------

The tree step upsizes the drivers of the nets over 60 ps on its estimate (72 nets, 63 drivers:
BUFx16f to BUFx24, ICGx5 to ICGx8DC; the other nine are BUFx24 already). On the tree step's
14-thread build the register mean at SS after the late-branch balance is 365.2 ps (363.6 ps
without it), and 478 pins still read over 60 ps on the estimate (worst 212.3 ps, the same
wire-bound net).

On the first global route of the tree of commit 5e5840a (no upsizing, own run of the
global-route stage at 4 threads), the routed parasitics read 322 clock-network pins over
50 ps and the worst at 118.4 ps, against 118.1 ps at sign-off for that build: the global-route
estimate of the clock network is close to sign-off, so the global route repairs at 50 ps,
10 ps inside the limit. Its first pass upsized 33 drivers, copied 4 and added 1 repeater
(at ``clk_pin_root``, 53.8 ps).

The clock report's clock-network line
-------------------------------------

``flow/scripts/clock_report.tcl`` traces the clock network the same way and fails on any pin
over 60 ps at its corner. On the placed database of the 5e5840a build (no tree: the ``clk``
port net drives every register) at SS on the placement estimate it failed, as it must:
13,260 clock-network pins, all over the limit, worst 20,563.9 ps. Its figures on the detailed
route of run signoff-11 are in ``runs/signoff-11.rst``.
