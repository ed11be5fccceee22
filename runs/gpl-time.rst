Run gpl-time: where global placement spends its time
====================================================

Global placement (``flow/scripts/global_place.tcl``) is about three quarters of CI (1,702 s at
the last landing), and CI cannot start the detailed placement, the floorplan check or the early
sign-off before it ends. This run timed it line by line.

How it was run: the stage's own script on the scan-swapped database of release-1
(``4_1_scan.odb``, commit 25413c1), OpenROAD on a pseudo-terminal so that its log is written
line by line, each line stamped with the time on arrival. Two threads, beside the release run
signoff-6 on the same machine. Variants C and D changed only the ``global_placement`` line and
were followed by the stitching and ``flow/scripts/place.tcl`` of the flow, to judge them at
placement.

Baseline (the flow's command): 1,273 s, and the same final line as release-1 at 14 threads
(iteration 729, overflow 0.0980, HPWL 6.027068e+05 um), so the stage repeats across thread
counts and does not scale with them (release-1: 25 min at 14 threads; CI: about 24 min at 8).

==========================================================  ===========  ==========
baseline, seconds from start                                 from         to
==========================================================  ===========  ==========
initial placement and Nesterov to overflow 0.634             0            57
timing-driven pass 1: parasitics and ``repair_design``       57           116
timing-driven pass 1: before the rebuffering table           116          274
timing-driven pass 1: rebuffering (84,561 driver pins;       274          1,029
5,535 buffers removed, 6,368 inserted)
of which the last 9,000 pins                                 547          1,029
routability passes (4 global routes, reverted to the first)  1,041        1,089
timing-driven pass 2 (rebuffering 70 s)                      1,100        1,264
==========================================================  ===========  ==========

The first timing-driven pass is 79% of the stage, and most of that is the resizer's first
rebuffering of the synthesised netlist. The routability passes take under a minute.

Variants, judged after ``place.tcl`` (release-1 after the same script: worst setup -0.97 ps,
design area 29,016 um2):

* C, ``-timing_driven_net_reweight_overflow {45 20}``, and D, ``{20}``: both took their only
  timing-driven pass at overflow 0.193 and gave the same database. The pass still rebuffered
  the whole netlist (940 s; 6,140 buffers removed, 8,212 inserted), so the stage took 1,136 s
  and 1,149 s against 1,273 s. After ``place.tcl``: worst setup -8.86 ps (TNS -44.68 ps), hold
  -7.94 ps, design area 29,215 um2. Two minutes saved for 8 ps of setup and 200 um2: not taken.

* E, ``scan_en`` (13,173 loads in the scan database, the largest signal net) set dont_touch for
  the placement and freed after it: ``make place THREADS=2`` in a copy of the build folder of
  commit c15b827, beside the global-route stage of that commit's whole run. The rebuffering
  table ended with the same 5,535 buffers removed and 6,368 inserted, placement finished at
  iteration 729 as before, and after ``place.tcl`` the figures were the baseline's (-0.97 ps
  setup, -8.87 ps hold, 29,016 um2). The make call took 1,659 s. The high-fanout scan enable
  is not what makes the first rebuffering slow.

The time is in the first rebuffering, whenever it runs; moving the timing-driven points does
not remove it. What is left for CI's aim changes the placement that every later stage starts
from (placement without timing-driven mode, or buffering before placement), and so needs a
whole layout run and sign-off to judge; it was not tried here.
