Trial groute-10: the late port register, and the router's marker
==================================================================

What ran: ``make signoff THREADS=14 SIGNOFF_ARGS=--record`` in a fresh clone of commit 5f34e83
with no build folder, started at 20:22; synthesis (1 min), global placement (6 min, jemalloc),
placement (3 min) and the tree step (22 min) ran once. The global route then ran five times on
that tree, each at 14 threads in the same clone after a ``git pull`` of the commit named
(through ``make signoff`` for the first three, ``make groute`` for the fourth and ``make
views`` for the fifth), since the stages up to the tree read the same files at every one of them (the commits change
``port_registers.tcl``, ``global_route.tcl``, ``route_repair.tcl``, ``eco.tcl`` and
``make/flow.mk``). RTL dd0c786. Nothing of this trial reached the sign-off command.

Port registers on signoff-9's data
----------------------------------

Read on signoff-9's build at SS against the mean of the 349 clk port registers, first on the
global route's second-round parasitics and then on the final extraction (own reading): the
eight latest registers moved 6 to 16 ps later from the one to the other
(``u_solver/column[0]_reg`` +20.4 to +32.7 ps, ``u_interp/fill_lower[500]_reg`` +15.2 to
+31.6 ps), the twelve earliest 0.3 to 3.4 ps later; the distance from the leaf buffer did not
sort them (``pixel_bands`` registers 12 to 28 um from theirs read 4 ps earlier on the
extraction). Sign-off read ``u_solver/column[0]_reg`` at +45.3 ps (SS) and +45.5 ps (FF).

On the same global route, the leaf buffer ``clkbuf_leaf_41_clk_regs`` (``BUFx16f``) drove
twelve registers at a mean of +20.0 ps, its own output at +18.4 ps, where the leaves of the
ungated tree within 10 um of ``u_solver/column[0]_reg`` lay 36 to 39 ps early: the whole leaf is
late, not only its far register (21.6 um out, the other loads at a median of 6.4 um).

Global routes
-------------

1. Commit 5f34e83: late window 12 ps (early 20 ps); single registers moved again before the
   second round's repair. First round: four ``fill_lower`` registers (+12.7 to +16.6 ps) moved
   to leaves at -0.6 to +0.5 ps; ``u_solver/column[0]_reg`` +14.5 ps with no nearer leaf.
   Second round: no move, ``column[0]`` +20.6 ps. End of stage: -29.9 to +20.7 ps about the
   mean, setup +8.61 ps, hold +13.98 ps (estimates). The detailed route that followed was
   stopped for the next change.
2. Commit b093fd3: a late register far out on its leaf gets a buffer of its own beside it (as
   the tree step does for far registers). First round: buffers for ``column[0]`` and three
   ``pixel_bands`` registers. The second round moved 18 registers before its repair (14 onto
   one of the new buffers' nets), and the resizer stopped on ``[ERROR EST-0104] inconsistent
   parasitics state``.
3. Commit a466a23: the balance in the first round only. Second round: ``column[0]`` at
   +33.3 ps, since the leaf's input net now ran 21.6 um further to the new buffer. Stopped.
4. Commit d42807c: the own buffer beside the leaf buffer, on its input net. Second round:
   ``column[0]`` at +29.5 ps. Stopped.
5. Commit 8ddda04: late leaf buffers of the ungated tree tapped again like the clock gates, no
   own buffer. First round: ``clkbuf_leaf_41_clk_regs`` (+14.5 ps) tapped through a tap buffer
   onto ``clknet_5_6_0_clk_regs``, and the same four ``fill_lower`` moves. Second round: latest
   ``pixel_bands[187]_reg`` at +16.3 ps. End of stage: -29.8 to +16.1 ps about a mean of
   284.1 ps, setup +8.67 ps, hold +13.87 ps, 115 nets split, 2,210 + 235 hold buffers, no
   overflow.

Router markers
--------------

The new stage ``route_repair.tcl`` (commit c683c27) was first run on the routed databases of
signoff-9 and signoff-8 (copies, outside the flow). On signoff-9's it moved ``net15540``'s
access to ``u_interp/g_vertical[1].g_lane[3].vertical_partial[28]_reg/SE`` from x = 271.737
to 272.025 um: the rule check found a short with ``_011301_``'s M3 wire at 271.989 um and no
marker at 272.025 um. On signoff-8's it cleared both markers (``net15540`` at 272.133 um after
four tracks with shorts, ``net15515`` at 271.305 um). The router's rule check over a 40 x 60 um
window round the repaired place then listed the same markers on both databases but the
repaired one (it also lists end-of-line markers that neither the router's final report nor
sign-off show, on both). The check reads the database once per session, so each trial is
written to disk and checked in a session of its own (43 s for the stage on signoff-9's
database).

After the fifth global route
----------------------------

``make views THREADS=14`` continued in the same clone at 8ddda04. The detailed route ended
with 0 violations after its 21st iteration (804,800 um, 1,117,045 vias, 23:56 to 00:57); the
route-repair stage then read an empty marker report and wrote the database unchanged
(``router markers 0, repaired 0``). The ECO stage started from -15.7 ps setup at SS (TNS
-52.8 ps) and +5.9 ps hold at FF on our extraction, with two pins over the slew limit, and
ended at +2.1 ps setup and +5.9 ps hold with 152 cells to SLVT; the two slew pins stayed
(``u_interp/fill_lower[66]_reg/D`` and ``_126335_/A1``, 345 ps against 320 on our extraction;
sign-off put the same register's input at 292 ps in signoff-9, where our extraction had read
none over). The run was stopped in the views stage at the end of the session; nothing of it
went through the sign-off command.

Reading
-------

The leaf retap takes the late register's whole leaf back (-29.8 to +16.1 ps at the end of the
global route, against -29.9 to +20.7 ps with the narrower window alone), where a buffer of its
own made it later twice. Whether that holds at sign-off, where signoff-9 read that register
25 ps later than the global route, is open until a whole run. The route-repair stage cleared
every marker it was given on the two earlier databases; this detailed route left none, so the
stage ran here without a marker to move.
