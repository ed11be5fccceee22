Run signoff-9: variant F with the port registers balanced at global route
========================================================================

What ran: ``make cts THREADS=14`` in a fresh clone of commit e159538 (release 1.1's flow with
``remove_buffers`` before ``global_placement``, variant F of run gpl-time) with no build folder,
started at 15:15; then, in the same clone, ``make signoff THREADS=14 SIGNOFF_ARGS=--record`` at
commit de7ad6b, which stopped in the global route (below), and again at commit db0ba9b from
17:03. Only the global-route script and its content stamp differ between e159538 and db0ba9b
in what the stages read, besides the global placement recipe of 3e61d59 (jemalloc), which ran
here with glibc and writes the same database (run gpl-time). Every file up to
``4_2_global.odb`` and ``placed.odb`` is byte for byte signoff-8's, and the tree stage's log
differs from signoff-8's in one mirrored instance. RTL dd0c786. The own scripts ran beside the
sign-off command (``make signoff-own THREADS=4``), and the sign-off command's figures went to
``runs/signoff.csv`` of that clone only.

Verdict line::

  SIGNOFF FAIL arjuno_spe (not signed off): 26 passed; failed: routing, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Port registers at global route
------------------------------

The new step (``flow/scripts/port_registers.tcl``, called from ``global_route.tcl``) takes the
clk registers on port paths as sign-off lists them (349; the tree step's own set of 561 held
clk_axi registers as well) and reads their arrivals on the first route's parasitics (SS, rise,
with derates). After the first repair round, a clock gate whose port registers lie more than
20 ps off their mean is tapped onto the ungated tree net, within 60 um, whose arrival (plus
30 ps for a tap buffer beyond 25 um) brings them back; a single register over 20 ps moves to a
nearer leaf of the same source if one lies within 25 um. The second round repairs on the new
routes. From the log::

  port registers, repair round 1: 349 at a mean of 280.4 ps, earliest pixel_eol_reg -70.2 ps, latest u_interp/fill_lower[500]_reg +17.2 ps
  port registers: gate u_former/u_accumulator_gate/u_cell off by -52.0 ps, tapped on clknet_3_6_0_clk_regs (193.2 ps, target 214.7 ps)
  port registers: gate u_former/u_product_gate/u_cell off by -51.8 ps, tapped on clknet_3_6_0_clk_regs (193.2 ps, target 214.5 ps)
  port registers: gate u_input/u_input_gate/u_cell off by -70.2 ps, tapped on clknet_5_13_0_clk_regs (231.0 ps, target 234.6 ps)
  port registers, repair round 2: 349 at a mean of 283.4 ps, earliest pix_out_data[3]_reg -30.8 ps, latest u_solver/column[0]_reg +20.4 ps
  port registers, global route: 349 at a mean of 284.5 ps, earliest pix_out_data[3]_reg -30.9 ps, latest u_solver/column[0]_reg +20.5 ps

Twenty-two single registers lay 20 to 28 ps early with no nearer leaf within 25 um and stayed.
On the final database and SPEF, read the same way at SS, the port registers span -27.5 to
+32.7 ps about their mean (``u_solver/column[0]_reg`` latest); signoff-8's span -71.2 to +38.6
ps on the same reading.

The first version (de7ad6b) balanced before each round's repair. The resizer then stopped on
``[ERROR EST-0104] inconsistent parasitics state`` at the first call after the new taps (the
wide-net split), 54 minutes into the stage, so the balance moved after the repair (db0ba9b).
A trial of the stage on signoff-8's tree (gr10, stopped after its second round) had ranked the
taps on the candidate's own arrival: both u_former gates went through a tap buffer onto a net
57 ps after their old tap and came 90 ps later, from -52 to +38 ps; the 30 ps tap-buffer term
comes from that.

Stages
------

=======================================  =========================  ========================
figure                                   signoff-8                  signoff-9
=======================================  =========================  ========================
after the tree stage: setup, hold        -10.82 ps, -6.07 ps        -10.82 ps, -6.07 ps
global route: nets split, setup, hold    118, +8.07, +13.45 ps      118, +8.51, +14.07 ps
hold buffers at global route             2,202 + 200                2,202 + 265
global route overflow                    none                       none
detailed route                           804,928 um, 2 markers      805,061 um, 1 marker
before the ECO (own extraction)          -18.4 ps, 2 slew pins      -18.6 ps setup, +8.4 ps hold, 0 slew pins
after the ECO (own extraction)           +8.7 / +7.8 ps, 2 pins     +3.5 / +8.4 ps, 0 pins (163 SLVT swaps)
=======================================  =========================  ========================

Stage times (file dates): global placement 8.7 min (pinned to 7 cores beside two other
placements), detailed placement 4 min, tree 31 min, global route 32 min, detailed route 56 min,
ECO 6 min, fill and GDS 6 min, views 11 min, sign-off command 51 min.

The detailed route ended with one M3 spacing marker between ``net15540`` (a scan-enable leaf
net, driven by ``load_slew15557`` to 45 pins) and a VSS via pad at (271.728, 89.069) um, the
place of one of signoff-8's two markers; it stood from the 38th iteration to the 64th. Five
``SDFHx1`` registers of ``u_interp`` (``g_vertical[1].g_lane[2]`` and ``g_lane[3]``) sit round
the VSS strap column at x = 271.4 to 271.9 um there, with their ``SE`` pins on that net. Both
runs have the same placement up to the tree step, so the marker is tied to that placement and
not to the router's run-to-run variation.

Sign-off command
----------------

Every other check passed, slack (48 of 48), electrical (13 of 13), drc (3 of 3), gatesim (24 of
24), lvs, grid and ir among them. The two failures::

  FAIL  clocks       12 of 13 items passed, 2158 s
        fail port_skew/func/FF/clk: 0.045527 ns (at most 0.04545), u_solver/column[0]_reg/CLK at 0.2138, mean 0.1682; 1 of 349 port registers over
  FAIL  routing      5 of 6 items passed, 3033 s
        fail rules/Metal_Spacing/M3: 1 in build/signoff/arjuno_spe/routing/violations.txt: VSS and net15540 at 271.737 89.076 um

Port register skew on ``clk`` by corner (limit 45.45 ps):

============  ===================  ===================
corner        signoff-8            signoff-9
============  ===================  ===================
SS            51.2 ps (fail)       45.27 ps
TT            48.5 ps (fail)       44.73 ps
FF            49.0 ps (fail)       45.53 ps (fail)
============  ===================  ===================

In signoff-9 the figure at every corner is ``u_solver/column[0]_reg``, late; the early
branches are back inside the window. Our own reading at SS (above) put that register +32.7 ps
after a mean of 275.2 ps, where sign-off reads +45.3 ps after 239.4 ps, so our reading is not
a stand-in for the check at its margin. The balance reads the slow corner only and ran once,
when that register lay inside its 20 ps window.

Figures (the command's figures line and report): setup +9.5 ps at func SS (signoff-8 +12.2),
hold +7.9 ps at FF in both modes (+7.1), no data pin over 0.32 ns, clock-pin slew 22.4 ps at TT,
power 42.18 mW (42.15), IR drop 1.65%, wire 805,062 um, cell area 14,479 um2, 98,470 placed
cells, 56,108 timed endpoints.

Own scripts
-----------

Every own script passes (fourstate, copy-check, scan-shift, check-floorplan, check-gds-layers,
vt-share, clock-report, power-sources-check). ``make signoff`` was stopped once the command had
printed its verdict and written its report, since the own scripts had already run beside it.
Clock report: latest ``clk`` register 312.0 / 257.5 / 231.4 ps (SS / TT / FF), latest
``clk_axi`` register 294.1 / 232.2 / 199.8 ps; SRAM lead on the ``clk`` mean -17.9 to +27.0 ps
at SS; hold buffers 7,234, 73 of them reaching an SRAM input (budget 6,700). SLVT share 2.84%
of 98,470 logic cells.

Reading
-------

The port-register balance closes the early branches that failed signoff-8 and leaves one late
register 0.08 ps over the limit at FF. The router's marker stands where it stood in signoff-8,
so the same placement gives the same marker: the ``SE`` pin of ``SDFHx1`` is an M2 bar along
the cell's rail edge (18 nm high, across most of the cell), and at this spot it runs under the
VSS strap's via stack. The flow keeps variant F and the balance for CI's sake, and the next
steps are a late-register remedy that reads the fast corner (or an earlier leaf or a buffer of
its own for such a register) and a placement rule, or a scripted repair on the routed
database, for ``SE`` bars under a strap's via stack. Not tried here: ``detailed_route
-repair_pdn_vias``, which would remove the VSS via instead.
