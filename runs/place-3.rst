Placement run place-3
=====================

``make place`` in a clean clone at commit 123b1c1 (the port enable flops of
d8ad52a in), the same flow as place-2. Design area 29,036 um2 at 57%
utilization, 88,382 cells from synthesis, 13,112 scan flops in 16 chains of 819
or 820. The floorplan check passed in both modes. The tool's own lines::

   wns max -296.00
   tns max -1864.48
   worst slack max -296.00
   worst slack min -9.03

The core clock meets the trial bar: its worst endpoints are in
``u_former/weights`` at -8.3 ps (``place-3_worst_ends.txt``). The six AXI
handshake outputs still missed by 281 to 296 ps. The gate flop that
d8ad52a added is launched on ``clk``, and the outputs are timed against
``clk_axi`` with 1,000 ps outside, so the timer gives the path one core cycle
(909 ps) and the outside takes more than all of it. Moving it off the reset
tree was not the cure.

Fix (commit dd0c786): the AXI gate flop runs on ``clk_axi`` inside the divider,
with an asynchronous clear from the synchronized ``rst_n``, so the path has the
AXI cycle and the gate still reads 0 from the moment ``rst_n`` asserts while
``clk_axi`` is stopped. The bench passes all eleven runs on it. It has not been
placed yet, so the figure at the bar is open until the next run.
