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

============================================================  ======  ======
baseline, seconds from start                                  from    to
============================================================  ======  ======
initial placement and Nesterov to overflow 0.634              0       57
timing-driven pass 1: parasitics and ``repair_design``        57      116
timing-driven pass 1: before the rebuffering table            116     274
timing-driven pass 1: rebuffering (84,561 driver pins;        274     1,029
5,535 buffers removed, 6,368 inserted)
of which the last 9,000 pins                                  547     1,029
routability passes (4 global routes, reverted to the first)   1,041   1,089
timing-driven pass 2 (rebuffering 70 s)                       1,100   1,264
============================================================  ======  ======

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

Where the rebuffering spends its time (signoff-7's scan database, commit 29dd6f6's script, two
threads, under ``perf record -e cpu-clock -F 200``; thirty stack samples with gdb, one every 8 to
15 s, during the rebuffering table): the table's rate falls from 8,400 driver pins in 32 to 38 s
at the start to 8,400 pins in 508 s at the end, where it removes 2,721 buffers; 16 of the 30
samples are in ``EstimateParasitics::updateParasitics`` calling ``Sta::delaysInvalidFromFanin``,
which walks every pin connected to a net (``connectedPinIterator``), and 6 in
``Rebuffer::importBufferTree``. The flat profile of the rebuffering window: ``_int_malloc``
17.5%, ``dbNetITermItr::size`` 15.6%, ``_Rb_tree_increment`` 11.9%, ``dbNetwork::id`` 11.6%,
``malloc_consolidate`` 5.3%, all of them the pin sets of those walks. The slow part is therefore
the rebuffering taking the synthesised buffer trees apart (ABC's fanout buffering and ``insbuf``
leave 5,303 buffers): each removal merges a tree into its net, and every later step walks the
merged net pin by pin.

* F, on the same database, ``remove_buffers`` before ``global_placement`` (what the flow scripts of the installed
  OpenROAD flow do before a timing-driven placement): 5,303 buffers removed, the first pass's
  ``repair_design`` inserts 2,489 buffers in 556 nets (baseline 274 in 100), and its rebuffering
  takes 41 s (84,556 driver pins; 2,485 buffers removed, 6,323 inserted). The stage took 503 s
  at two threads against 1,273 s. Placement finished at iteration 757, HPWL 5.884138e+05 um
  (baseline 6.027068e+05), placed cell area 14,054 um2 (14,071), routability congestion 1.1809
  (1.1642). After the stitching and ``place.tcl`` (4 threads): repair started at -169.1 ps over
  333 endpoints (baseline -96.1 ps over 78) and ended at +0.03 ps with 353 cells resized (275 VT)
  against 171 (137 VT); after detailed placement worst setup -3.29 ps (TNS -11.88 ps), hold -8.25
  ps, design area 29,006 um2, legalised HPWL 638,574 um (baseline -0.97 ps, -0.97 ps, -8.87 ps,
  29,016 um2, 651,829 um). Taken into the flow in commit e78f678 and judged by its whole run,
  signoff-8 (``runs/signoff-8.rst``): better timing at every stage and global placement in 10
  minutes instead of 22, but sign-off failed on port register skew (51.2 ps at SS against 45.5)
  and the detailed route kept two spacing markers, so the change was taken out of the flow again.
  ``.ci/run`` in a fresh clone with it (and the split floorplan check) took 966 s.

Allocator. A fifth of the rebuffering window's samples are in glibc's allocator
(``_int_malloc``, ``malloc_consolidate``), so the stage was run again with jemalloc preloaded
(``LD_PRELOAD`` of the Debian package libjemalloc2). Release 1.1's ``global_place.tcl`` on the scan database of
signoff-8 (the same file as signoff-7's), 4 threads each, two runs side by side pinned to 4 cores
each and beside a whole run's placement stages:

==========================  ========  ==============================================
allocator                   stage     ``4_2_global.odb``
==========================  ========  ==============================================
glibc                       1,578 s   md5 a59f46897f632eeb97a5015fa0f119d1
jemalloc                    1,192 s   md5 a59f46897f632eeb97a5015fa0f119d1
==========================  ========  ==============================================

The same check with variant F's script at 14 threads (pinned to 8 cores beside a global-route
trial) took 407 s with jemalloc and wrote the database that the whole run signoff-9 had written
with glibc in 519 s (md5 e025ee34ef07f156d22bc7b810f5771d, pinned to 7 cores beside these runs).
Both pairs of databases are the same files, so the flow runs global placement on jemalloc.

The time was in the first rebuffering, whenever it ran; moving the timing-driven points does
not remove it; removing the synthesised buffers first does, at the price of a new placement. Any such change moves the placement
that every later stage starts from, so it is judged by a whole layout run and sign-off.
