ECO run eco-1
=============

``make eco THREADS=10`` on the route-1 database (RTL of dd0c786), the first run of
``flow/scripts/eco.tcl``. It extracts the routed design, repairs slew, setup and hold on
those parasitics, legalizes the new cells with the others locked, and routes again.

Incremental routing
-------------------

The first attempt destroyed the wires of the 288 nets that the repair had touched and
ran ``detailed_route`` after ``global_route -end_incremental``. Its first pass climbed from
0 to 1,199,806 violations at 30% and 1,911,688 at 60%, so it was stopped. The step now
removes every signal wire and routes all nets again from the incremental guides. That
costs a full detailed route (67 minutes on 10 threads, 32 GB peak), and it converged to no
marker, as route-1 did.

Statistics RAM clocks
---------------------

Reading the clock paths showed that the tree step of cts-1 had tapped the four statistics
RAM clock gates onto ``clknet_0_u_solver/clk_record_high``, below the solver's record clock
gate, so those macros were clocked only while that gate was enabled. The ECO step now moves
an SRAM gate found below another clock gate to the ungated tree net, near it, whose arrival
is closest to the one it had::

   SRAM tap: u_stats_ram_0\/u_gate\/u_cell from clknet_0_u_solver\/clk_record_high to clknet_4_2__leaf_clk_regs (223.8 ps before)
   SRAM tap: u_stats_ram_2\/u_gate\/u_cell from clknet_0_u_solver\/clk_record_high to clknet_3_0_0_clk_regs (221.6 ps before)

Results
-------

The repair saw the moved taps without parasitics (``EST-0027``) and inserted 69 slew
buffers, 2 setup buffers, 39 resized cells and 41 hold buffers. After routing and
extraction:

.. list-table::
   :header-rows: 1

   * - figure
     - route-1
     - eco-1
   * - setup WNS / TNS at SS
     - -31.08 / -277.46 ps
     - -96.91 / -398.46 ps
   * - hold WNS at FF
     - -22.39 ps
     - -59.89 ps
   * - router markers
     - 0
     - 0

The round made timing worse, for two reasons seen in the paths:

* Hold at the statistics RAMs (-59.9 ps at FF). The four moved gates share long new clock
  wires, so the ``ICGx5`` takes 87 ps at FF and the macro clock now arrives 62 ps after
  the write-data flops, which sit behind the statistics sum gate. The repair had not seen
  those wires.
* Setup from ``pix_in_sof`` (-96.9 ps at SS). A hold cell of the tree step's repair
  (``hold19013``, ``HB4xp67``) drives 13 fF after the new routing and takes 215 ps.

A second round needs the taps chosen at the tree step with real wire estimates, and an
incremental route that does not reroute every net. Neither was run here. The fill, the
GDS, the views and the sign-off run below are on this database.
