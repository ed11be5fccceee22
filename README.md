# Arjuno-SPE

Arjuno-SPE is the spectral-to-color projection engine of a multispectral camera processor. It takes a
stream of 16-band, 12-bit pixels and projects each one onto three 16-bit color channels with a 3 x 16
matrix that is estimated per tile, on a 12 x 9 grid, from the previous frames' statistics and blended
per pixel from the four nearest tiles. The estimate fits each tile's mean spectrum to eight stored
illuminant spectra by a fixed-iteration nonnegative least-squares solve. Registers and the basis and
matrix sets are loaded over AXI4-Lite. The block is one flat level on ASAP7 with a seven-layer metal
stack (M8, M9, V7 and V8 removed), clocked at 1.1 GHz, with eleven SRAM macros.

![placed layout](runs/layout_placed.png)

The picture is the placed design (run place-4): the south band holds the statistics and matrix
macro pairs with their channels, the set memory sits on the north edge.

The design is described in `doc/plan.rst` (specification, floorplan and clocking),
`doc/interface.rst` (ports, registers, collision rules), `doc/integration.rst` (what the SoC must do)
and `doc/design_review.rst` (review findings and the tests that cover them).

## Targets and results

Each figure names the run that made it, and `runs/runs.csv` gives each run's RTL commit. The bench,
mutant, coverage and layout figures are from the RTL of commit dd0c786, and the layout and sign-off
figures from the flow scripts of commit 715f56b (runs eco-1, signoff-1 and signoff-2; the figures
of signoff-1 are recorded in `runs/signoff.csv`, and signoff-2 gave the same). The figures
of the current tree and global route (cts-6, groute-8) are from the flow scripts of commit e5226cf,
on global-route estimates, and its detailed route (route-2) on our extraction before any ECO. The block is not
signed off: the last sign-off run (signoff-2) ended in SIGNOFF OPEN, with slack, clocks and
electrical open and listed in `signoff/pending` (see Open).

| target | limit | measured | run |
|---|---|---|---|
| throughput within a line | at least 366 Mpixel/s | 366.7 Mpixel/s | bench run test=workload (sign-off bench check) |
| pixel latency | at most 12 cycles | 11 cycles, the same for every pixel | bench run test=workload |
| bench runs | all pass | 12 of 12 | sign-off bench check |
| mutants | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 caught; two survivors listed under Open | sign-off mutants check |
| coverage | 90% of lines and branches | 99.7% of lines, 99.6% of branches | sign-off coverage check |
| cells | about 49,000 (ceiling 98,000) | 88,381 flat, 94,192 by unit | first-synthesis |
| setup slack at placement, SS, 5% OCV, 30 ps uncertainty | no worse than -45 ps (trial bar) | -0.97 ps, one endpoint | place-4 |
| setup and hold slack at global route, both corners | 0 | +3.42 ps setup, +15.05 ps hold (estimates, current flow); 0.00 ps and +3.96 ps on the cts-1 tree | groute-8; groute-1 |
| setup and hold slack after detailed routing, own extraction, before the ECO round | 0 | -64.65 ps setup at SS (60 endpoints), -2.57 ps hold at FF (current flow); -31.08 ps and -22.39 ps on the cts-1 tree | route-2; route-1 |
| setup and hold slack after the ECO round, own extraction | 0 | -96.91 ps setup, -59.89 ps hold | eco-1 |
| setup and hold slack in sign-off, every mode and corner | 0 | func: -109.8 ps setup at SS, -59.6 ps hold at FF; shift: -142.0 ps output setup at SS | signoff-1, signoff-2 |
| gate-level simulation, equivalence, LVS, routing, DRC | pass | pass (DRC on the 111 of 551 windows that the command draws) | signoff-1, signoff-2 |
| sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN: 26 checks pass, slack, clocks and electrical open | signoff-2 |
| port register skew on `clk`, clock slew | 45.5 ps, 60 ps | 109.2 ps at SS, 134.2 ps at TT (cts-1 tree); 4 clock pins over 60 ps at SS, worst 90.9 ps at a clock gate, on the global route of the current flow (estimate) | signoff-1; groute-8 |
| power at TT on the workload | | 38.66 mW | signoff-1 |
| insertion delay at SS, clk / through the divider | 350 / 420 ps | 546 / 347 ps on the final database of the cts-1 tree (missed on clk); 320.6 / 296.2 ps latest on the detailed route of the current flow, own extraction (325.8 / 297.1 ps on its global-route estimate) | signoff-1, clock report; route-2, groute-8 |
| hold cells (R13) | 300 budgeted | 4,810 on the final database (3,697 at the tree step); 6,646 at global route of the current flow (3,100 at its tree step) | signoff-1, clock report; groute-8 |
| SLVT share | at most 25% of logic cells | 0.89% of 95,905 logic cells (fill and tap cells left out), 0.72% by area | vt-share on the eco-1 final database |
| static IR drop | 3% per rail | 1.43% on VDD, 1.20% on VSS | signoff-1 |
| outline | 1.5:1 at 54% utilization | 1.5:1 at 54% at floorplan | check-floorplan |
| routing layers | M2 to M7, nothing above M7 | routed on M2 to M7 with no router marker; 0 GDS shapes above M7 in 40.4 M | eco-1, signoff-1, check-gds-layers |

## Tools and commands

The project needs the installed `signoff` command (the project's sign-off), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7` (default `/opt/orfs/flow`); the reduced-stack technology LEF, RC settings
and extraction rules are derived from it into `build/kit` by `flow/scripts/setup_kit.py`.

The test command is `make ci` (what `.ci/run` calls, as `make -k -j 4 ci THREADS=8 CHECK_JOBS=6`).
It runs the model tests, the four-state run, the copy check, the sign-off checks of the lock,
design, bench, mutants and coverage, synthesis and the flow through placement, `signoff run
--early` on the placed database, and the floorplan check. The functional checks run beside the
flow. Measured on 7 of the 15 cores under load, this took 2,782 s against 3,966 s one after
another, and global placement alone took 1,812 s of it (1,081 s in its first timing-driven pass).
CI on the machine at the landing of commit 1fc70f7 took 2,412 s.

| command | what it does |
|---|---|
| `make model-test` | reference model tests (fit error against an exact NNLS, blend convergence, formats) |
| `make cases` | regenerates the bench vectors in `tests/cases` from the model |
| `make lint` | Verilator lint of the whole RTL |
| `make fourstate` | four-state Icarus run: no control output unknown after reset |
| `make copy-check` | the reset run of the testbench with a checker bound into the frame control: no configuration copy while `axi_rst_n` is asserted or being synchronized |
| `make synth`, `make cells` | flat synthesis, and the count by unit in `runs/cells_by_unit.csv` |
| `make floorplan pdn place` | floorplan, power grid, scan swap, global placement, chain stitch, repair and detailed placement |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets, in both modes |
| `make picture` | `runs/layout_placed.png` |
| `make cts groute route eco final gds` | clock tree with the SRAM and divider taps and its structure check (`flow/scripts/cts.tcl`, `flow/scripts/check_tree.tcl`, runs cts-4 and cts-5), global route with setup and hold repair, detailed route on M2 to M7, the ECO stage on extracted parasitics, fill and the final database, GDS through KLayout |
| `make views` | hand-off views in `build/views`: GDS, abstract LEF, netlists, SPEF, Liberty for SS, TT and FF (each from a session with that corner alone, without the port driving cell), SDC for both modes |
| `make scan-shift` | shifts a random pattern through all 16 chains of the laid-out netlist in Icarus |
| `make own-checks` | GDS layers (nothing above M7), SLVT share, clock report (insertion, SRAM clock lead, hold cells) |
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

The open sign-off items are listed in `signoff/pending`. In short:

- Timing after the ECO round (signoff-1): func setup -109.8 ps at SS on six endpoints, from
  `pix_in_sof` through a hold cell of the tree step that now drives a longer wire; hold -59.6 ps at
  FF on 401 endpoints, led by the statistics RAM write data. Shift output setup (-142.0 ps from
  `axi_rst_n` to `s_axi_awready`) is +180.1 ps with the corrected shift constraints (run slack-1). The ECO round made timing worse than route-1: it repaired on
  the old routing's parasitics and then routed every net again, and the statistics RAM clock taps
  that it moved (the tree step had put them below the solver's record clock gate) ended on long
  wires. A second round with incremental routing has not been made to work (run eco-1).
- Clocks: three port registers of `clk` sit 109.2 ps from the port mean at SS (limit 45.5 ps),
  14 clock pins see 134.2 ps of slew at TT (limit 60 ps), and 49 data pins exceed the 0.32 ns
  slew limit.
- The `clk` insertion delay (546 ps at SS) and the hold cells (4,810) on the final database of
  the cts-1 tree. The tree step is now rewritten (runs cts-4 to cts-6): root at the pin, trunk
  levels on the double-spacing rule, 12-sink leaves, buffered SRAM and divider taps, port
  registers moved toward their mean, a clock slew of 60 ps in the constraints, hold repair, and a
  structure check at exit that fails when a macro is clocked through another gate (seen on
  route-1). Global route now repairs on its own parasitics read back as SPEF (hold repair on the
  live estimates had not finished its first pass in 40 minutes, groute-6) and routes in
  resistance-aware mode, which removed a 158 um detour of an interpolator clock net. On that
  global route (groute-8) `clk` has a mean of 269.8 ps and a latest register at 325.8 ps at SS,
  setup is +3.42 ps and hold +15.05 ps on the estimate. Routed in detail (route-2, no router
  violation) and extracted, the clock holds (latest 320.6 ps at SS) but setup is -64.65 ps on 60
  endpoints (worst a clock gate enable in the interpolator) and hold -2.57 ps on one, so setup
  loses 68 ps from the estimate against 31 ps on the old tree, and the 20 ps margin does not
  cover it. The ECO stage has not been run on route-2 (`runs/groute-8.rst`).
- The SRAM clocks lead the register mean by -0.3 to +61.1 ps on groute-8 (nine of eleven under
  15 ps) against the plan's 50 ps, because the tree step's tap search misses its targets by 28 to
  61 ps on its own estimate. The hold cells (6,646 at global route, 3,100 of them from the tree
  step) are far over the plan's 300. The budget is not corrected yet, since no routed count of
  this tree exists.
- The ECO stage (`flow/scripts/eco.tcl`) is rewritten: repair on extracted parasitics with the
  clock network untouched, only new and resized cells legalized, and every wire routed again from
  the kept guides. Routing only the changed nets stopped on DRT-1231 at scan-enable pins whose
  wires the route stage had split on gcell lines. The rewritten stage has not been run to the
  end: on route-1 its full reroute passed 40% of the first pass without DRT-1231.
- Global placement takes about 30 minutes of CI, mostly in its first timing-driven pass.
- Release 1.0 has not been made: no `make signoff` has run on the current flow scripts, and the
  block is not signed off.
- The cell count is above the 49,000 estimate (see the plan's Sizes section).
- Two mutants survive the bench. Neither changes any port in any bench run, checked by hashing every
  port in every cycle on the mutated netlist: the former's result valid losing its reset (the core
  reset lasts at least seven cycles, and the flag is 0 by then either way), and the Gram exponent
  step writing intermediate values (the last write, which is the one used, is right).
- The bench's twelve runs take 33 to 48 s, over the sign-off command's 40 s guide on a loaded
  machine (48 s in signoff-1).
