# Arjuno-SPE

Arjuno-SPE is the spectral-to-color projection engine of a multispectral camera processor. It takes a
stream of 16-band, 12-bit pixels and projects each one onto three 16-bit color channels with a 3 x 16
matrix that is estimated per tile, on a 12 x 9 grid, from the previous frames' statistics and blended
per pixel from the four nearest tiles. The estimate fits each tile's mean spectrum to eight stored
illuminant spectra by a fixed-iteration nonnegative least-squares solve. Registers and the basis and
matrix sets are loaded over AXI4-Lite. The block is one flat level on ASAP7 with a seven-layer metal
stack (M8, M9, V7 and V8 removed), clocked at 1.1 GHz, with eleven SRAM macros.

![routed layout](runs/layout_routed.png)

The picture is the routed block (the final database of run signoff-7, release 1.1, `make
picture-routed`): the signal wires by layer (M2 and M3 dotted blue and green, M4 and M5 dotted
yellow and red, M6 violet, M7 white) with the supply straps left out, the statistics and matrix
macro pairs in the south band and the set memory on the north edge. The placed design is in
`runs/layout_placed.png` (run place-4).

The design is described in `doc/plan.rst` (specification, floorplan and clocking),
`doc/interface.rst` (ports, registers, collision rules), `doc/integration.rst` (what the SoC must do)
and `doc/design_review.rst` (review findings and the tests that cover them).

## Release 1.1

Release 1.1 is commit cf1f8a1: the flow of commit c15b827 on the frozen RTL (one comment line
of the global-route script reworded since), with its records and without the pending list. Its whole run, signoff-7
(`runs/signoff-7.rst`, status lines in `runs/signoff-7.txt`), started from an empty build
folder, ran the stages up to the tree step at d63cb18 (same inputs) and everything from the
global route on at c15b827, at 14 threads. `make signoff` ended in SIGNOFF FAIL on one item
only: the electrical pending row, which the command asked to remove because nothing under it
failed. Every other check passed, slack at every mode and corner among them, and every own
script passed. With the row removed, `signoff run signoff/arjuno_spe.toml --release` on the
same build (run release-2, status lines in `runs/release-2.txt`) ended in **SIGNOFF PASS**:
29 checks pass, the record check among them, which compares the figures with
`runs/signoff.csv` as signoff-7 wrote it. `signoff/pending` is removed, since nothing is
pending. **Release 1.1 is signed off.** A `make signoff` from a clean checkout without the
pending row has not been run as one call; detailed routing does not repeat exactly from run to
run (see Open), so its figures may differ slightly from these.

The release's changes over 1.0 are in the tree step (commit 48aacaf: far registers grouped with
a buffer each, late clock gates tapped through a tap buffer) and in the global route (commit
c15b827: nets with many loads over a wide box are split with a buffer for the far half, and the
AXI inputs' hold is repaired 23 ps early so that the shift-mode check is met, run groute-9).

Main's layout flow differs from the release's in global placement, global route, a
route-repair stage after detailed routing (commits e159538, 3e61d59, de7ad6b, db0ba9b, 5f34e83,
c683c27, a466a23 and 8ddda04) and the clock network's slew repair in the tree step and the
global route (commit e595cc4), and no whole run of it has signed off yet (see Open).

## Release 1.0

Release 1.0 is commit 25413c1. Its release run, release-1, is `make signoff THREADS=14
SIGNOFF_ARGS=--record` in a fresh clone of that commit with no build folder (4 h 03 min,
`runs/release-1.rst`). It ended in SIGNOFF OPEN, with clocks and electrical open, and was not
signed off. The whole run of commit 48aacaf (signoff-6, `runs/signoff-6.rst`) closed the clock
items and failed on shift-mode hold at two AXI inputs (-2.0 ps at FF), with electrical open on
31 loads of one net.

## Targets and results

Each figure names the run that made it, and `runs/runs.csv` gives each run's RTL commit (all of
them dd0c786, the frozen RTL). The sign-off figures are those of signoff-7, the whole run of
release 1.1 (commit c15b827); release 1.0's are in `runs/release-1.rst` and signoff-6's in
`runs/signoff-6.rst`.

| target | limit | measured | run |
|---|---|---|---|
| throughput within a line | at least 366 Mpixel/s | 366.7 Mpixel/s | signoff-7 (bench, test=workload) |
| pixel latency | at most 12 cycles | 11 cycles, the same for every pixel | signoff-7 (bench) |
| bench runs | all pass | 12 of 12 | signoff-7 |
| mutants | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 caught; two survivors listed under Open | signoff-7 |
| coverage | 90% of lines and branches | 99.7% of lines, 99.6% of branches | signoff-7 |
| cells | about 49,000 (ceiling 98,000) | 88,383 after synthesis, 98,380 logic cells routed | signoff-7; vt-share |
| setup and hold slack at global route, both corners | 0 | -3.68 ps setup, +15.15 ps hold (estimates) | signoff-7 (global-route log) |
| setup and hold slack after detailed routing, own extraction | 0 | -53.0 ps setup at SS, +1.4 ps hold at FF, 0 pins over the slew limit (signoff-6: -89.9 ps, 32 pins) | signoff-7 (ECO log) |
| setup and hold slack after the ECO stage, own extraction | 0 | +2.5 ps setup at SS, +5.3 ps hold at FF (279 SLVT and 5 RVT swaps); shift hold +5.3 ps at FF with no swap | signoff-7 (ECO log) |
| setup and hold slack in sign-off, every mode and corner | 0 | setup +5.1 ps (func SS), hold +4.5 ps (func and shift FF) | signoff-7 |
| gate-level simulation, equivalence, LVS, routing, DRC, IR drop, power grid | pass | pass (DRC on the 111 of 551 windows that the command draws) | signoff-7 |
| sign-off verdict | SIGNOFF PASS | `make signoff`: SIGNOFF FAIL with 27 checks passing, failed only on the stale electrical pending row; `--release` on the same build after removing it: **SIGNOFF PASS**, 29 checks | signoff-7, release-2 |
| port register skew on `clk`, register clock-pin slew | 45.5 ps, 60 ps | 38.5 ps at SS; 24.1 ps at TT | signoff-7 |
| clock-network slew, every pin (`set_max_transition -clock_path`) | 60 ps at every corner | not met: 7 of 16,072 pins over at SS (worst 66.6 ps), 6 at TT, 6 at FF, on our extraction of the detailed route (signoff-11: 37, 21 and 22, worst 98.7 ps; a sign-off build of 5e5840a: 228, 174 and 169 pins, worst 118.1 ps at SS) | groute-11 (clock report), not through sign-off |
| data slew | 0.32 ns | 0 pins over; worst 0.295 ns at SS (signoff-6: 31 pins, 0.399 ns) | signoff-7 |
| power at TT on the workload | | 42.32 mW | signoff-7 |
| insertion delay, clk / through the divider | 350 / 420 ps | 308.8 / 289.7 ps at SS, 251.4 / 228.3 at TT, 222.2 / 195.8 at FF (latest register) | signoff-7, clock report |
| SRAM clock lead on the `clk` mean (R13) | about 50 ps at SS | +59.6 ps (`u_matrix_ram_5`) and +30.5 ps (`u_matrix_ram_4`); the other nine -17.6 to +6.9 ps | signoff-7, clock report |
| hold cells (R13) | 6,700 (corrected from 300) | 6,972 on the routed block (6,970 HB delay cells and 2 buffers), over the budget (signoff-6: 6,942; release-1: 6,648) | signoff-7, clock report |
| SLVT share | at most 25% of logic cells | 2.69% of 98,380 logic cells (fill, tap and decap left out), 4.45% by area | vt-share in signoff-7 |
| static IR drop | 3% per rail | 1.67% on VDD, 1.38% on VSS | signoff-7 |
| outline | 1.5:1 at 54% utilization | 1.5:1 at 54% at floorplan; die 53,173 um2 (goal at most 53,300) | check-floorplan; signoff-7 |
| routing layers | M2 to M7, nothing above M7 | routed on M2 to M7, 0 router violations, 834,030 um; nothing above M7 in the GDS (40,841,348 shapes) | signoff-7, check-gds-layers |

## Tools and commands

The project needs the installed `signoff` command (the project's sign-off), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7` (default `/opt/orfs/flow`); the reduced-stack technology LEF, RC settings
and extraction rules are derived from it into `build/kit` by `flow/scripts/setup_kit.py`.

The test command is `make ci` (what `.ci/run` calls, as `make -k -j 4 ci THREADS=8 CHECK_JOBS=6`).
It runs the model tests, the four-state run, the copy check, the sign-off checks of the lock,
design, bench, mutants and coverage, synthesis and the flow through placement, `signoff run
--early` on the placed database, and the floorplan check (both modes and each supply's grid, in
sessions of their own). The functional checks run beside the flow.

CI took 2,114 s at the landing of commit 25413c1, 1,702 s at f12a174, 1,830 s at d63cb18,
2,061 s at 29dd6f6 and 1,813 s at 2bc50a3, three quarters of it in global placement. Timed line
by line and profiled (run gpl-time, `runs/gpl-time.rst`), the stage spent 755 of its 1,273 s in
the first timing-driven pass's rebuffering, taking apart the 5,303 buffers that synthesis
leaves; every later step then walks the merged nets pin by pin. Global placement now removes
those buffers first (variant F, commit e159538) and runs with jemalloc preloaded (commit
3e61d59), which wrote byte-identical databases a quarter faster than glibc's allocator. The
floorplan check's grid part runs per supply beside the mode sessions (commit f8384d3).
`.ci/run` in a fresh clone of commit de7ad6b, with an empty HOME, took 979 s beside the global
route of run signoff-9: synthesis 2.3 minutes, global placement 8.0, placement 3.4 and 2.3
minutes of checks after it, with the functional checks (mutants 731 s) done before placement.
In a fresh clone of commit 0bc180c, with nothing else running, it took 788 s: synthesis 1.8
minutes, global placement 5.5, placement 3.3 and 2.2 minutes of checks after it. CI at the
landing of commit 87a3ba2 passed in 762 s, at the landing of commit 5e5840a in 633 s, and at
the landing of commit 04ed077 in 777 s.

| command | what it does |
|---|---|
| `make model-test` | reference model tests (fit error against an exact NNLS, blend convergence, formats) |
| `make cases` | regenerates the bench vectors in `tests/cases` from the model |
| `make lint` | Verilator lint of the whole RTL |
| `make fourstate` | four-state Icarus run: no control output unknown after reset |
| `make copy-check` | the reset run of the testbench with a checker bound into the frame control: no configuration copy while `axi_rst_n` is asserted or being synchronized |
| `make synth`, `make cells` | flat synthesis, and the count by unit in `runs/cells_by_unit.csv` |
| `make floorplan pdn place` | floorplan, power grid, scan swap, global placement, chain stitch, repair and detailed placement |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets, in both modes, and checks that each supply's grid is connected (four sessions, side by side under `make -j`) |
| `make picture`, `make picture-routed` | `runs/layout_placed.png` from the placed database, `runs/layout_routed.png` from the final one |
| `make cts groute route eco final gds` | clock tree with the SRAM and divider taps and its structure check (`flow/scripts/cts.tcl`, `flow/scripts/check_tree.tcl`, runs cts-4 and cts-5), the clock network's slew repair in the tree step (upsizing) and the global route (upsizing, copies of a driver, repeaters; `flow/scripts/clock_slew.tcl`, run cts-8), global route with setup and hold repair and the port-register balance, detailed route on M2 to M7, the route-repair stage (`make route-repair`: moves a signal net's via access off a supply via stack where the router left a spacing marker, each move judged by the router's rule check), the ECO stage (by default threshold-voltage swaps on the routed wires, timed on our extraction: LVT to SLVT for setup and slew, LVT to RVT for hold in both modes; `ECO_MODE=reroute` repairs with sizing and buffers and routes again), fill and the final database, GDS through KLayout |
| `make views` | hand-off views in `build/views`: GDS, abstract LEF, netlists, SPEF, Liberty for SS, TT and FF (each from a session with that corner alone, without the port driving cell), SDC for both modes |
| `make scan-shift` | shifts a random pattern through all 16 chains of the laid-out netlist in Icarus |
| `make own-checks` | GDS layers (nothing above M7), SLVT share, clock report (insertion, SRAM clock lead, hold cells, and the slew of every clock-network pin against the SDC's 60 ps, at each corner) |
| `make signoff` | builds GDS and views, runs `signoff run signoff/arjuno_spe.toml` and then the own scripts; an own script that fails must stand in `signoff/pending` |

## Closed

- RTL freeze at commit dd0c786. A later RTL change needs a reason from a report, a review finding or
  a failing test.

- Specification, interface, integration notes and the review table (R1 to R15 and the five cases of
  the second review).
- Bit-exact reference model with its tests and the bench vectors.
- Full RTL at `NUM_MAC` 16, lint clean; the bench passes all twelve runs on it, with 99.7% line and
  99.6% branch coverage (coverage runs in CI).
- Reduced-stack kit set-up, constraints for the `func` and `shift` modes, own synthesis, floorplan,
  power grid, scan swap and stitching into 16 chains, placement with repair at both corners.
- The whole flow through make: clock tree (cts-1), global route without overflow (groute-1),
  detailed route (route-1), an ECO round that routes again to no router marker (eco-1), fill, GDS
  with nothing above M7, and the hand-off views (40 view checks pass).
- A first full sign-off run (signoff-1): the gate-level simulation of all twelve runs on both
  netlists, equivalence, routing, DRC on the drawn windows, LVS by tracing, grid, IR drop
  (1.43%), power and placement pass. Of the own scripts, the scan shift through all 16 chains of
  the final netlist, the four-state run, the floorplan check, the GDS layers, the SLVT share and
  the feed points pass; the clock report fails and stands in `signoff/pending`. With configuration
  entries for the ignored AXI inputs, the constant response bits and the reset synchronizers, and
  the stale pending rows removed, `make signoff` (signoff-2) reaches SIGNOFF OPEN: 26 checks pass,
  and slack, clocks and electrical are open, each with its figure in `signoff/pending`.
- The rewritten clock tree, routed (route-2) and signed off in its insertion: the latest `clk`
  register is at 320.6 ps at SS (limit 350) and the latest `clk_axi` register at 296.2 ps (limit
  420), and the own script clock-report passes at every corner for the first time (signoff-3);
  port register skew is 48.6 ps at SS (was 109.2) and clock slew 61.2 ps at TT on two pins (was
  134.2 on 14). The hold budget is corrected to 6,700 from the routed count (6,648), with the
  reason in the plan.
- The ECO stage swaps cells between LVT and SLVT on the routed wires (`flow/scripts/eco_vt.tcl`,
  run eco-4): 305 swaps, no reroute, setup from -64.7 to +2.5 ps on our extraction and met in the
  sign-off command's slack check at every mode and corner (slack-2), slew pins from 68 to 3.
- Slack closed in sign-off (signoff-5). The RVT abstracts match the LVT ones but for the implant
  layer, so the ECO stage also takes cells on short hold paths to RVT: the data cells, hold
  buffers and capturing registers, in the functional mode and, in a session of its own, in shift
  (run eco-6, 95 cells). Hold went from -6.4 ps (func FF) and -9.4 ps (shift FF, 21 endpoints)
  in signoff-4 to +2.1 and +1.0 ps, with setup unchanged at +7.7 ps.
- The release run (release-1): `make signoff` in a fresh clone of commit 25413c1 with no build
  folder runs every stage and both verdicts in 4 h 03 min at 14 threads; the command ends in
  SIGNOFF OPEN with 26 checks passing and every own script passes.
- Clocks closed in sign-off (signoff-6, commit 48aacaf, from an empty build folder): the tree
  step groups far registers with a buffer each and taps late clock gates up to 120 um away
  through a tap buffer (trial cts-7); port register skew on `clk` is 42.3 ps at SS (limit 45.5,
  48.3 in release-1) and clock-pin slew 24.1 ps at TT (limit 60, 63.3 in release-1).
- Slack and data slew closed in sign-off (signoff-7, commit c15b827). The global route splits
  nets with more than 20 loads over a box of 40 um or more that read over 130 ps there, giving
  the far half of the loads a buffer of its own, because such nets routed at up to 2.44 times
  their estimate (`net10314`: 176 ps estimated, 429 ps routed); 134 nets were split. It also
  repairs the AXI inputs' hold 23 ps early, the gap between the `clk_axi` and `clk` means at
  FF, since shift mode times these inputs against `clk` and no stage saw that check (run
  groute-9). Shift hold at FF went from -2.0 ps to +4.5 ps, and the pins over the slew limit
  from 31 to 0 (worst 0.295 ns).
- Own scripts for the scan shift through every chain, GDS layers, SLVT share and clock report,
  each seen to fail on a bad input.
- The configuration copy under `axi_rst_n` (second review, C3): `make copy-check` binds a checker
  into the frame control. It passes on the RTL, with three frame starts under the synchronized
  reset, and fails at offsets -1, 0 and 1 on a copy of the RTL with the block removed. The
  sign-off bench cannot carry it, because its design check refuses a bench that reaches inside the
  design, so it runs in CI and among the own scripts.
- Hand-off notes for integration and the review table, each row naming the run or check that
  covers it. The Liberty views carry a note that they are estimates on the typical-only SRAM
  views, and the view check fails a model without it.

## Open

Release 1.1 is signed off (run release-2), and nothing is pending for it. Main's layout flow
has moved on since (second item). What stays open:

- Clock-network slew. The SDC holds every pin of the clock network to 60 ps at every corner
  (`set_max_transition -clock_path`), tree buffer and clock gate pins as well as register clock
  pins, and neither the sign-off command's electrical check nor the flow's max-slew reports show
  those pins. A sign-off build of commit 5e5840a read, all on clock paths:
  `arjuno_spe:electrical:slew/func/SS` 228 pins over (worst `clkbuf_leaf_38_clk_regs/A`
  0.1181 ns, `clkbuf_4_1_0_u_former/clk_ring/A` 0.1144 ns), `arjuno_spe:electrical:slew/func/TT`
  174 pins (0.1157 ns), `arjuno_spe:electrical:slew/func/FF` 169 pins (0.1198 ns at
  `clkbuf_leaf_35_u_interp/lower_clock/A`), `arjuno_spe:electrical:slew/shift/SS` 228 pins
  (0.1181 ns), and two more electrical items. These stay listed as missed: no build of main's
  flow has been through the sign-off command since, and the command does not show these pins
  in any case. The flow repairs the clock network in the tree step (upsizing) and at global
  route (upsizing, copies of a driver halfway to its far loads, repeaters; passes before and
  after the repair rounds; `flow/scripts/clock_slew.tcl`), judging each net by its driver pin
  and its loads, and the clock report fails on any clock-network pin over 60 ps at its corner.
  Figures, all from our own clock report: run signoff-11 (commit e595cc4), on our extraction of
  its detailed route, 37 of 16,086 clock-network pins over 60 ps at SS (worst 98.7 ps), 21 at TT
  and 22 at FF; run signoff-12 (18fb8d8) ended its global route with 14 pins over 60 ps (worst
  73.6 ps, estimate) and setup -43.07 ps at three clock-gate enables; trial groute-11 (main's
  flow, commit db747fd, on signoff-12's tree) ended its global route with none over 60 ps
  (worst 56.0 ps), setup +7.40 ps and hold +8.81 ps, and on our extraction of its detailed
  route 7 pins over 60 ps at SS (worst 66.6 ps), 6 at TT (65.2 ps) and 6 at FF (68.3 ps): six of
  the seven at SS are the inputs of six leaf buffers on one dense `u_former/clk_matrix` net
  (`clkbuf_leaf_56` to `_61_u_former/clk_matrix/A`), which read at least 13 ps more there than on
  the global route. By our figures the limit is still missed at every corner, in both modes
  (shift times the same tree against the same limit). That route also kept one M3 spacing marker
  that the route-repair stage could not move
  (`runs/signoff-12.rst`, `runs/groute-11.rst`). db747fd's tree step, which also judges driver
  pins now, has not run; a whole `make signoff` of main from an empty build folder is the next
  step.

- The layout flow on main is not release 1.1's and is not signed off. Global placement removes
  the synthesis buffers first (variant F of run gpl-time), which brings `.ci/run` to 762 to
  979 s, and the global route balances the port registers on routed parasitics. Its last whole
  run, signoff-9 (`runs/signoff-9.rst`), passed slack (setup +9.5 ps, hold +7.9 ps), data slew,
  power and every own script, and ended in SIGNOFF FAIL on two items: port register skew on
  `clk` of 45.53 ps at FF against 45.45 (`u_solver/column[0]_reg` late), and one M3 spacing
  marker between the scan-enable net `net15540` and a VSS via pad, where the `SE` pin bar of an
  `SDFHx1` runs under a strap's via stack. Since then (trial groute-10, `runs/groute-10.rst`,
  on a tree built from an empty build folder): the whole leaf of that register was late
  (`clkbuf_leaf_41_clk_regs`, its twelve registers at +20 ps on the global route of signoff-9),
  so the balance now taps late leaf buffers of the ungated tree again like the clock gates, and
  holds late registers to 12 ps instead of 20; on that tree the global route ended at -29.8 to
  +16.1 ps about the port register mean (-29.9 to +20.7 ps with the 12 ps window alone). Two
  other remedies, a buffer of its own for the far register beside it or beside its leaf buffer,
  made it later (+33.3 and +29.5 ps) and are not in the flow. A route-repair stage after
  detailed routing moves a signal net's via access off a supply via stack where the router
  left a spacing marker, each move judged by the router's rule check in a session of its own;
  on copies of the routed databases of signoff-9 and signoff-8 it cleared the one and the two
  markers. On the trial's tree, after the leaf retap, the detailed route ended with no marker
  (the stage had none to move), and the ECO stage reached +2.1 ps setup and +5.9 ps hold on our
  extraction with two pins over the slew limit there (345 ps against 320 at
  `u_interp/fill_lower[66]_reg/D`, whose input sign-off read at 292 ps in signoff-9). None of
  this has been through the sign-off command yet. The whole run of commit e595cc4 (run
  signoff-11, with the clock-network slew repair) stopped in the ECO stage on an assertion in
  the timer: the stage read paths from a list of timing paths after swapping cells on earlier
  ones, and a swap rebuilds the tables those paths point into. Commit 18fb8d8 reads each list
  into instances before its first swap; on signoff-11's routed database the ECO stage then ran
  through (run eco-8, `runs/eco-8.rst`: 400 cells to SLVT and 63 to RVT, setup +4.8 ps and hold
  +5.2 ps on our extraction, from -30.9 and -3.2 ps), and that build went on to SIGNOFF PASS (28 checks; setup +11.6 ps, hold +4.8 ps). It is
  not a release: its flow is no commit's (e595cc4 up to the route, 18fb8d8's ECO), and the
  sign-off command's electrical check does not see the clock-network pins that miss 60 ps there
  (37 at SS by our clock report, item above). The next step is one
  `make signoff` from an empty build folder, and a release from it if it passes.
- Detailed routing does not repeat at a fixed thread count: release-1 and route-2 ran the same
  global route at 14 threads and differ by 30 um of wire, 22 ps of setup before the ECO and 32
  slew pins. Figures from a stage-by-stage build therefore need a run from an empty build folder
  before a release.
- The ECO stage does not time the TT corner. The flow's other shift-mode analyses (floorplan check,
  views) read the kit's clock-gate views, whose gated-clock condition makes OpenSTA stop the
  shift clock at every clock gate (`runs/eco-6.rst`).
- The SRAM clocks lead the register mean by +59.6 and +30.5 ps at SS in signoff-7
  (`u_matrix_ram_5`, `u_matrix_ram_4`; signoff-6 +56.9 and +27.4), the other nine by -17.6 to
  +6.9 ps, against the plan's 50 ps, because the tree step's tap search misses its targets by
  28 to 61 ps on its own estimate. The clock report shows the lead and does not judge it; hold
  at the SRAM inputs is met in sign-off (an estimate, since the SRAM views are typical only), at
  the cost of the 54 hold buffers that reach an SRAM input (15 in release-1).
- Hold cells: 6,972 in signoff-7 (6,942 in signoff-6) against the budget of 6,700, which was
  set from release-1's 6,648; the clock report lists the count and does not judge it. The
  budget is not corrected again here.
- Setup at global route is more optimistic than on the extraction of the detailed route: 68 ps
  (groute-8 against route-2), about 90 ps in release-1, 94 ps in signoff-6 and 49 ps in
  signoff-7 (-3.68 against -53.0 ps). The global route's setup margin is not set from it, and
  the ECO stage's threshold swaps carry that gap (279 swaps in signoff-7). The global route of
  signoff-7 ended at -3.68 ps on a path through two split buffers (`runs/signoff-7.rst`).
- The cell count is above the 49,000 estimate (see the plan's Sizes section).
- Two mutants survive the bench. Neither changes any port in any bench run, checked by hashing every
  port in every cycle on the mutated netlist: the former's result valid losing its reset (the core
  reset lasts at least seven cycles, and the flag is 0 by then either way), and the Gram exponent
  step writing intermediate values (the last write, which is the one used, is right).
- The bench's twelve runs take 33 to 48 s on a loaded machine against the sign-off command's
  40 s guide (48 s in signoff-1, 45 s in signoff-7, 44 s and 36 s in CI calls at commits e78f678
  and f8384d3); alone, the longest run (test=workload) takes 3.0 s of CPU.
