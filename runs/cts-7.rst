Trial cts-7: tree-step fixes for port register skew and clock slew
==================================================================

The two clock items left open in release-1 both come from the tree step:

* ``u_solver/record_high[241]_reg`` sits 48.3 ps after the port register mean at SS (limit 45.5).
  Its clock passes five levels of the register tree, the record gate
  (``u_solver/u_record_high_gate``, at (48, 92) um, tapped on ``clkbuf_5_0_0_clk_regs`` 44 um
  away) and two buffer levels of the gate's branch. The tree step's late-branch rule moves a
  late gate to an earlier ungated net only within 60 um, and the upper tree levels lie about
  90 um from this gate, so the rule left it where it was.
* ``pixel_sof_reg/CLK`` sees 63.3 ps of slew at TT (limit 60). The far-register rule had put one
  buffer, ``clkbuf_far_5``, at the centre of the three registers stranded from one leaf of the
  input branch: one at x = 71 um and two at x = 179 um, so the buffer drove about 93 um of wire
  to ``pixel_sof_reg``.

Changes tried (``runs/cts-7.diff``, against commit 25413c1):

1. Far registers: the stranded registers of a leaf are grouped (within 15 um of a group's
   centre), and each group gets its own BUFx12 at its centre.
2. Late branches: a net up to 120 um away, reached through a BUFx12 tap buffer (target moved
   15 ps earlier for its delay), is taken when it ranks better by 10 ps than the best net within
   60 um. A gate that leaves a tap buffer of its own removes it (``release_tap``).
3. A first variant also let late port registers move to the nets above the leaves of their
   branch. It put ``u_solver/gram[538]_reg`` on a trunk net of the Gram branch with 51.0 ps of
   clock slew at SS on the estimate, and was dropped.
4. Global route: ``repair_design -slew_margin 30``. On route-2, the 68 pins over 0.32 ns after
   detailed routing read 237 to 315 ps on the global-route parasitics of groute-8 (round two),
   1.2 to 1.42 times less; a margin of 30% aims at 224 ps (320 / 1.42). On groute-8, 604 pins
   lay between 224 and 320 ps, and 0 over 320.

How it was judged: the tree step up to the tree check (without its repair section) on the
placed database of signoff-5 (the same placement as release-1), then ``pin_access``,
``global_route -resistance_aware`` with the flow's layer adjustments, and clock figures on the
global-route parasitics at SS. ``mean_clock_arrival`` (the sign-off SDC helper) gives the port
register mean. Scripts of the trial were outside the repository, at 4 threads.

=======================================  ==========  ==========  ==========
global-route estimate, SS, ps            25413c1     changes     changes
                                                     1 to 3      1 and 2
=======================================  ==========  ==========  ==========
tree check faults                        0           0           0
port register mean (sign-off helper)     247.7       247.3       246.9
latest ``record_high`` register          326.2       246.5       246.2
``record_high[241]_reg``                 325.0       245.4       245.1
``pixel_sof_reg`` arrival                287.1       271.0       271.0
``pixel_sof_reg`` clock slew             48.5        19.2        19.2
latest ``clk`` register                  326.2       306.4       301.8
worst register clock slew                48.5        51.0        below 47.7
=======================================  ==========  ==========  ==========

On the estimate, both causes are gone: the record branch lands on the port mean, and the far
registers get clean edges. What is left:

* The group buffer for ``pixel_sof_reg`` (``clkbuf_far_7``) is fed from its leaf's input net,
  150 um away, and sees 88.4 ps of slew at its input on the estimate; another group buffer sees
  60.5 ps. The register pins are clean, but the long input wires load the tree net above them.
* ``u_axi_regs/write_window_*`` registers on ``clkbuf_far_1`` arrive at 296.6 ps (300.4 ps as
  the flow stands), about 50 ps after the port mean on this estimate; in release-1 they are not
  among the registers that the sign-off command finds over 45.5 ps, but their margin there is
  not known.
* The estimate at global route read ``record_high[241]_reg`` at 325.0 ps where the extraction
  of release-1 reads 295.6 ps; the trial compares trees on the same estimate, and only a route
  shows the sign-off figure.
Global route with all of it (changes 1, 2 and 4): ``make cts groute THREADS=11`` in a worktree
with the patch applied and a copy of release-1's build folder, so that only the tree step and
the global route ran again (tree check 0 faults). Against the same stages of release-1:

=======================================  ==========  ==========
global route, own estimates              release-1   cts-7
=======================================  ==========  ==========
before repair, setup / hold              -15.3 /     -13.8 /
                                         -16.7 ps    -20.1 ps
slew repair, round 1                     90 pins,    257 pins (30% margin),
                                         92 buffers  261 buffers
after two rounds, setup / hold           +3.42 /     +4.03 /
                                         +15.05 ps   +15.11 ps
overflow                                 0           0
design area                              30,213 um2  30,271 um2
=======================================  ==========  ==========

The trial itself routed nothing. Commit 48aacaf put the patch into the flow unchanged
(``flow/scripts/cts.tcl`` and ``flow/scripts/global_route.tcl``); run signoff-6 of that
commit, started from an empty build folder, gave the same tree-step log lines (34 registers
moved, 14 far-register buffers, late-branch rounds at 371.0, 364.9 and 356.1 ps, tree check
0 faults, -26.17 / -26.26 ps at the end of the tree step) as this trial.
