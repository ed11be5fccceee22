Hold by threshold-voltage swap to RVT (eco-6)
=============================================

Input: the routed database of route-2, as for eco-4. After the LVT-to-SLVT swaps of eco-4 the
sign-off command's slack check (slack-2) had met setup everywhere and left hold open in two
places::

   func  FF  -6.4 ps  1 endpoint   u_solver/gram[505]_reg QN -> u_interp/g_pixel[1].pixel_digits[6]_reg/SI
   shift FF  -9.4 ps  21 endpoints s_axi_awaddr[9] -> BUFx4 -> OA211x2 -> u_axi_regs/write_window_address[7]_reg/D

Both paths are short and built of LVT cells, so no LVT/SLVT swap slows them, and hold cells
would change nets, which no ECO route has managed yet (eco-3, eco-5).

Cause and fix
-------------

The RVT abstracts of the kit are those of LVT but for the implant layer names (``RVTN``/``RVTP``
against ``LVTN``/``LVTP``, 212 cells, compared line by line), so an LVT-to-RVT swap keeps every
wire, as the SLVT swap does. The kit set-up now also copies the RVT views (the twin of each LVT
Liberty file by date, since the platform holds two RVT FF views of the simple gates) and writes
them to ``kit_rvt.tcl``, which only the stages after routing read. The VT ECO takes the data
cells of a path short of the 5 ps hold margin to RVT from the endpoint back, hold buffers
included, and then the capturing register, keeping a swap only where the endpoint gains and the
worst setup stays at its floor.

Two things had hidden the shift paths from the flow:

* The ECO stage times in the functional constraints. Reading the shift constraints as a second
  mode (``read_sdc -mode shift``) crashed OpenSTA (signal 11 in ``Sdc::deleteException`` under
  ``Sta::setCmdMode``), so shift hold is timed in a separate session
  (``flow/scripts/eco_shift_hold.tcl``) on the database written so far; it lists its RVT
  candidates, and the ECO keeps those that leave the functional setup and hold at their floors.
* With ``scan_en`` constant at 1, OpenSTA drops the gated-clock arc of every ICG, whose
  condition is ``(ENA) + (!ENA * SE)``, although the test enable holds the gate open. The
  registers behind the AXI register gate then had no clock, and their paths were unconstrained
  (the path to ``write_window_address[7]_reg/D`` read "No paths found"). The shift session reads
  the sequential views without that condition; with it, our figure (-8.7 ps at FF, 19
  endpoints) came within 0.7 ps of the sign-off command's. The port reference register is chosen
  when the SDC is read, so the parasitics are read first.

Runs
----

Trial eco-6 in a folder of its own (``eco.tcl`` at 4 threads on route-2, kit copy with the RVT
views), our extraction throughout::

   VT ECO setup pass 1: worst -64.65 ps, 289 cells to SLVT
   VT ECO hold: 1 cells to RVT, worst hold 7.29 ps
   shift mode, before: setup 152.0 ps, hold 0.5 ps slow, -8.7 ps fast
   shift mode, with 62 cells to RVT: setup 152.0 ps, hold 13.9 ps slow, -0.9 ps fast
   VT ECO shift hold round 2: 0 cells listed, 0 to RVT
   VT ECO: 305 cells to SLVT, 0 SLVT to LVT, 63 LVT to RVT (net of reverted swaps)
   ECO result (VT swaps), slow: setup 2.5 ps (TNS 0.0), hold 23.2 ps (TNS 0.0)
   ECO result (VT swaps), fast: setup 193.7 ps (TNS 0.0), hold 7.3 ps (TNS 0.0)
   ECO result (VT swaps): 3 pins over the slew limit

The 62 shift swaps are 31 input buffers (BUFx4) of AXI inputs, 29 OA211 gates in front of the
write-window registers and 2 hold buffers.
One endpoint stayed at -0.9 ps with both of its cells in RVT. The Liberty hold constraint of
SDFHx1 for a falling D at the lowest slews is 3.7 ps in LVT and 0.7 ps in RVT at FF, so the
capturing register became the last candidate. The shift session alone, on the trial's
database, then took 8 write-window registers to RVT::

   shift mode, before: setup 152.0 ps, hold 13.9 ps slow, -0.9 ps fast
   shift mode, with 8 cells to RVT: setup 152.0 ps, hold 13.9 ps slow, 1.7 ps fast

The stage of commit af2eb8f, with the capturing registers among the candidates, then ran through
``make eco final gds views THREADS=4`` in a copy of the build folder (15 minutes for the ECO)::

   VT ECO setup pass 1: worst -64.65 ps, 289 cells to SLVT
   VT ECO hold: 2 cells to RVT, worst hold 7.29 ps
   shift mode, before: setup 152.0 ps, hold 0.5 ps slow, -8.7 ps fast
   shift mode, with 93 cells to RVT: setup 152.0 ps, hold 13.9 ps slow, 1.7 ps fast
   VT ECO shift hold round 2: 0 cells listed, 0 to RVT
   VT ECO slew: 16 drivers to SLVT
   VT ECO: 305 cells to SLVT, 0 SLVT to LVT, 95 LVT to RVT (net of reverted swaps)

The 95 RVT cells are 31 input buffers, 29 OA211 gates, 2 hold buffers and 33 scan registers.
The fill stage first stopped on ``DPL-0050 No fillers found for RVTN``: a filler beside a cell
takes its implant, so the RVT fillers were added (commit 71200c7). The views pass the view
check (43 of 43).

slack-3: ``signoff run signoff/arjuno_spe.toml --only slack -j 4`` on that final database. All
48 timing items pass::

   setup/func/SS   pass  0.007697 ns  u_interp/g_vertical[0].g_lane[0].vertical_partial[29]_reg/QN to u_interp/column_fill[526]_reg/D
   hold/func/FF    pass  0.002076 ns  scan_in[3] to u_array/product[363]_reg/SI
   hold/shift/TT   pass  0.007522 ns  pix_in_eol to pixel_eol_reg/D
   hold/shift/FF   pass  0.000962 ns  s_axi_awaddr[9] to u_axi_regs/write_window_address[7]_reg/D
   fail pending/*: nothing fails under the pending row arjuno_spe:slack: remove the row

so the slack row left the pending list.

============================  ===============  ===============  ===============
                              eco-4            eco-6 (make)     sign-off
============================  ===============  ===============  ===============
setup, worst                  +2.5 ps          +2.5 ps          +7.7 ps (slack-3)
hold, func FF                 -2.6 ps (1)      +7.3 ps          +2.1 ps (slack-3)
hold, shift FF                not timed        +1.7 ps          +1.0 ps (slack-3)
swaps                         305 to SLVT      305 SLVT, 95 RVT
============================  ===============  ===============  ===============

Before, in the sign-off (signoff-4): hold -6.4 ps in func at FF and -9.4 ps in shift at FF.

Open: the shift margin is 1.0 ps in the sign-off, against the 5 ps that the stage aims at on our
extraction; every cell on the remaining paths is RVT, so more needs a hold cell. The TT corner
is not timed in the ECO stage. The flow's other shift-mode analyses (the floorplan check, the
views) read the kit's views with the ICG condition and so do not see the clocks behind the clock
gates in shift.
