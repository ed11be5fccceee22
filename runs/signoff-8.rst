Run signoff-8: the whole flow with the synthesis buffers removed before global placement
========================================================================================

What ran: ``make signoff THREADS=14 SIGNOFF_ARGS=--record`` in a fresh clone of commit e78f678
(the flow of release 1.1 with ``remove_buffers`` before ``global_placement``, variant F of run
gpl-time) with no build folder, started at 10:01. RTL dd0c786. Beside it ran two CI calls (a
fresh clone each, ``.ci/run`` with an empty HOME) during its global placement, placement and
tree stages. The sign-off command's figures went to ``runs/signoff.csv`` of that clone only;
the project's record stays signoff-7's.

Verdict line::

  SIGNOFF FAIL arjuno_spe (not signed off): 26 passed; failed: routing, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Stage times (file dates): synthesis 2 min, global placement 10.4 min (release 1.1's run: 22),
detailed placement 4 min, tree 28.5 min, global route 36 min, detailed route 69 min, ECO 7 min,
fill and GDS 8 min, views 14 min, sign-off command 60 min.

Stages
------

=======================================  =========================  ========================
figure                                   signoff-7 (release 1.1)    signoff-8 (variant F)
=======================================  =========================  ========================
global placement HPWL                    602,707 um                 588,414 um
after ``place.tcl``: setup, hold         -0.97 ps, -8.87 ps         -3.29 ps, -8.25 ps
after the tree stage: setup, hold        -26.17 ps, -26.26 ps       -10.82 ps, -6.07 ps
hold buffers, tree / global route        3,349 / 301 + 409          138 / 2,202 + 200
global route: nets split, setup, hold    134, -3.68, +15.15 ps      118, +8.07, +13.45 ps
global route overflow                    none                       none
detailed route                           834,030 um, 0 markers      804,928 um, 2 markers
before the ECO (own extraction, SS)      -53.0 ps, 0 slew pins      -18.4 ps, 2 slew pins
after the ECO (own extraction)           +2.5 / +5.3 ps, 0 pins     +8.7 / +7.8 ps, 2 pins
=======================================  =========================  ========================

The detailed route ended with two M3 spacing markers, each between a scan-enable leaf net
(``net15540``, ``net15515``, driven by placement buffers to 40 and 13 ``SE`` pins) and a VSS via
pad of the strap column at x = 271.4 to 271.9 um, at (271.73, 89.07) and (271.51, 39.98) um; it
held at 5 and then 2 markers from its 21st iteration to its 64th. The two slew pins on our
extraction are the loads of ``net13125``, a ``BUFx5`` at (156.7, 81.0) um driving two loads 90
um away (``u_interp/fill_lower[66]_reg/D`` at 331.5 ps); the ECO's one SLVT swap did not bring
them under 320 ps.

Sign-off command
----------------

Every other check passed, slack (48 of 48), electrical, drc (3 of 3, on 111 of 551 windows)
and gatesim (24 of 24) among them. The two failures::

  FAIL  clocks       10 of 13 items passed, 2271 s
        fail port_skew/func/SS/clk: 0.051223 ns (at most 0.04545), pixel_eol_reg/CLK at 0.1893, mean 0.2405; 3 of 349 port registers over
        fail port_skew/func/TT/clk: 0.048497 ns (at most 0.04545), u_solver/column[0]_reg/CLK at 0.2418, mean 0.1933; 1 of 349 port registers over
        fail port_skew/func/FF/clk: 0.049008 ns (at most 0.04545), u_solver/column[0]_reg/CLK at 0.2183, mean 0.1693; 1 of 349 port registers over
  FAIL  routing      5 of 6 items passed, 3617 s
        fail rules/Metal_Spacing/M3: 2 in build/signoff/arjuno_spe/routing/violations.txt: VSS and net15515 at 271.521 39.984 um, VSS and net15540 at 271.737 89.076 um

The routing failures are the detailed router's own two markers. Figures (the command's figures
line and timing reports): setup +12.2 ps at func SS (signoff-7: +5.1), hold +7.1 ps at FF in
both modes (+4.5), worst data slew 0.3067 ns at SS on ``u_interp/fill_lower[13]_reg/D``
(0.2952), none over 0.32 ns; power 42.15 mW (42.32); wire 804,930 um; cell area 14,472 um2;
56,108 timed endpoints.

Own scripts
-----------

Every own script passes (fourstate, copy-check, scan-shift, check-floorplan, check-gds-layers,
vt-share, clock-report, power-sources-check); ``make signoff`` exited 2 through the command's
verdict. Clock report: latest ``clk`` register 315.1 / 261.1 / 235.6 ps (SS / TT / FF; signoff-7
308.8 / 251.4 / 222.2), latest ``clk_axi`` register 296.2 / 234.1 / 201.6 ps; SRAM lead on the
``clk`` mean -20.6 to +24.4 ps at SS (signoff-7 -17.6 to +59.6); hold buffers 7,169, 73 of them
reaching an SRAM input (signoff-7: 6,972 and 54; budget 6,700). SLVT share 2.81% of 98,403 logic
cells.

Reading
-------

Variant F shortens global placement from 22 to 10 minutes in the whole run and gives a
placement with less wire and better timing at every stage up to sign-off's slack, but the
flow's later stages do not close it in one pass: the tree step's port-register grouping leaves
``pixel_eol_reg`` 51 ps before the port mean at SS and ``u_solver/column[0]_reg`` late at TT
and FF, the detailed route keeps two markers at scan-enable pins beside a strap column, and a
two-load net with a 90 um wire reads over the slew limit on our extraction. The flow therefore
keeps the placement of release 1.1; variant F waits until the tree step's port registers, the
router's last markers and long two-load nets are handled in the flow.
