Placement run place-4
=====================

``make place`` in a clean clone at commit 4cd5c3d (RTL of dd0c786, with the AXI
port gate on ``clk_axi``), the same flow as place-3. Design area 29,016 um2 at
57% utilization. The tool's own lines::

   wns max -0.97
   tns max -0.97
   worst slack max -0.97
   worst slack min -8.87

One endpoint is short, ``u_array/low_product[40]_reg`` by 0.97 ps
(``place-4_worst_path.txt``), and every other path meets at the slow corner with
5% OCV, 30 ps uncertainty, scan flops and clock gates in. The AXI handshake
outputs that missed by 281 to 296 ps in place-3 now meet. This is within the
trial bar of -45 ps. The hold figure is with ideal clocks, before the tree, and
is not judged here.

Not checked in this run: clock tree, routing, hold with a built tree.
