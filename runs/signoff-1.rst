Sign-off run signoff-1
======================

``make signoff THREADS=12 SIGNOFF_ARGS=--record`` on the eco-1 database (RTL of dd0c786):
fill and final database, GDS, the hand-off views (40 view checks passed), then
``signoff run signoff/arjuno_spe.toml`` in both modes and at SS, TT and FF. The command took
78 minutes on 12 jobs and wrote ``runs/signoff.csv``. Its last line::

   SIGNOFF FAIL arjuno_spe (not signed off): 10 passed; failed: gatesim, equiv, rtl, placement,
   macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, record; open:
   structure, crossings, slack, clocks, electrical

Every check listed as failed failed only on its stale pending row ("nothing fails under the
pending row: remove the row"). Their own items passed. Those rows were written before any
final database existed and have been removed.

What passed
-----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - gatesim
     - all 12 bench runs on the synthesized and the final netlist, from three random starts and from all ones
   * - equiv, rtl
     - final netlist equal to the RTL with ``scan_en`` and ``test_mode`` at 0
   * - routing
     - 0 opens in 97,729 nets, 0 shorts, 0 rule violations, nothing above M7; 832,089 um of wire
   * - drc
     - 0 markers from 258 rules in 111 of the die's 551 windows; GDS and database agree
   * - lvs
     - metal and vias traced to the cell pins; the kit has no LVS deck and the SRAMs are black boxes
   * - ir
     - 1.43% (10.0 mV) on VDD and 1.20% (8.4 mV) on VSS, fed at the M7 strap ends
   * - power
     - 38.66 mW at TT on the workload run, 19.5 mW of it in the SRAMs
   * - placement, grid, macros, corners, parasitics, antenna
     - passed; 58.5% utilization, taps within 12.4 um

What is open
------------

* ``slack``: func setup -109.8 ps at SS on 6 endpoints, from ``pix_in_sof`` through
  ``hold19013`` (an ``HB4xp67`` from the tree step's hold repair, 215 ps after the new routing).
  Hold -59.6 ps at FF on 401 endpoints, led by the statistics RAM write data, whose macro
  clocks now arrive after the data launch (eco-1). In ``shift``, output setup -142.0 ps from
  ``axi_rst_n`` to ``s_axi_awready`` and output hold -0.5 ps at FF.
* ``clocks``: three port registers of ``clk`` (``former_matrix_write_data[263]_reg`` and two
  more) lie 109.2 ps from the port mean at SS, against 45.5 ps. The clock slew is 134.2 ps at TT on
  14 pins, against 60 ps. Mean clock arrival 297.6 ps at SS.
* ``electrical``: 49 pins over the 0.32 ns slew limit at SS, worst 0.44 ns.
* ``structure`` and ``crossings``: ten AXI address and protection inputs that the register
  file ignores, the low response bits that are always 0, and the two reset synchronizers had no
  entry in the configuration. The entries were added after this run, and both checks then
  passed when run alone on the same database (``--only structure,crossings``: 7 of 7 and 4 of 4
  items). The status lines of both runs are in ``runs/signoff-1.txt``.

Not run here: DRC on the remaining 440 windows (the command draws 111), and timing with
corner-specific extraction rules (one rule set serves SS and FF).

Own scripts
-----------

``make signoff-own`` on the same database: the four-state run, the scan shift through all 16
chains of the final netlist (1,672 shift cycles, 686 s), the floorplan check, the GDS layers
(40,376,219 shapes, 0 above M7), the SLVT share (0.88% of all cells) and the feed points pass.
The clock report fails: the latest ``clk`` register sees 546.2 ps at SS, 448.2 ps at TT and
394.6 ps at FF against 350 ps, the SRAM clocks range from 38.7 ps after to 48.2 ps ahead of the
mean at SS, and the database holds 4,810 hold cells.
