# prs_tx: PRS transmit baseband

`prs_tx` is the PRS transmit baseband of a positioning beacon in sky130hd. It builds four PRS
layers to TS 38.211 on a 78 MHz core clock, turns each symbol into the time domain with one shared
512-point IFFT, and sends the layers with their cyclic prefix to the RF neighbours at 15.36 Msps
each on the 61.44 MHz sample clock. A timing unit aligns the frame count to the SoC's PPS and time
of day, sending each symbol early by the RF chain's group delay (TX_ADVANCE), and its DPLL steers
the RF synthesizer. The block is flat, with ten SRAM macros, and is configured over AXI4-Lite.

![Routed prs_tx](doc/images/prs_tx_routed.png)

The picture shows release 1.2, the routed design after its ECO rounds (route_08 with eco_15,
eco_16 and the touch-up round eco_17; release 1.3's latest layout, route_11 after its touch-up
round eco_46, is in doc/images/prs_tx_route11.png, route_12 after its route in doc/images/prs_tx_route12.png, and after its first ECO round
(eco_54) in doc/images/prs_tx_route12_eco54.png): the eight CP buffers in two columns on the
east side with their channels, the two IFFT delay lines mid-west, and the standard cells.

**Status: release 1.2 (`91bf69c`) is the last signed-off release. Release 1.3 is not signed
off.** Release 1.3 is the RTL of release 1.2 with the TX_ADVANCE register, the three fixes of
the port review (`3c72d7c`, `c54b5aa`) and the register file's reset mend (`7f333f2`), held to
a 0.5 ns slew on every pin. No layout of the current RTL (`7f333f2`) has a final database yet, so `make signoff` has not
run to its end on this commit, and no sign-off run judges the current RTL. Its layout is
route_12 (runs/route_12.rst; flow inputs of `a830341` up to the route), which repeats exactly
from an empty build folder: the route is clean, and on its extraction every clock's insertion
at ss is within 4.0 ns (clk_smp 3.726 ns, skew 0.501 ns). `make signoff` from a clean checkout
of this flow (`244ad7e`, run eco_54) takes route_12 through its first ECO round, which routes
every data net again around the kept trunk and clock wires, globally in one OpenROAD run and in
detail in the next: 0 violations at the 12th iteration and after each of its three antenna
rounds, and the round's database written. The second ECO round (eco_55) then routes its 1,767 changed nets
between the kept wires to 0 violations at the 11th iteration and through its antenna rounds,
and writes its database. The build was stopped in the touch-up round, so the touch-up, the
final stage, the hand-off views and the sign-off run have not finished on route_12, and where
`make signoff` ends on this commit is not known. route_11 (the RTL before `7f333f2`, flow inputs of `163becd`) is the last
layout with a final database: its `make signoff` (signoff_12, runs/route_11.rst) passed every
check of the sign-off command but electrical, and every own check but clk_smp's insertion and
skew at ss; `runs/signoff.csv` holds that run's recorded figures.

## RTL freeze

The RTL was frozen at commit `407b078`. Each change since names its reason in its commit:

- `f792307`, for a failing test: the gate-level OCC run of signoff_03 stopped because the scan
  chains drove the CP buffers' select pins in shift. Both selects of each CP buffer are held
  off while `scan_mode` is 1.
- `3c72d7c`, release 1.3's change: the TX_ADVANCE register, which had been kept as patches in
  `eco/advance/` for an ECO on release 1.2's database, is in `rtl/`, `tb/` and `model/`, and
  release 1.3 is laid out anew.
- `c54b5aa`, three faults of the port review (doc/design_review.rst, R18 to R20;
  runs/bench_04_port_review.rst): the DPLL's averager is put on the new scale at a load that
  changes AVG_SHIFT, the layer set copy waits for the synchronised aligned level after
  `rst_core_n`, and the views of another domain's reset pass a flop on the domain's own clock
  (`rtl/reset_view.sv`) before they reach clock-gate enables and handshakes.
- `7f333f2`, a fault found by the reset view check (doc/design_review.rst, R21): `rst_cfg_n`
  cleared COMMIT_PENDING and the pending DPLL_COMMIT asynchronously, so its assertion beside a
  refused write could raise the enable of a staging or held-set clock gate for a moment. Both
  flags clear from a retimed view of `rst_cfg_n` (`u_cfg_view`), and release 1.3 is laid out
  anew.

| item | value |
|---|---|
| `IFFT_W` | 14 |
| placed standard cells (no taps, fill or diodes) | 38,292 at placement (run place_07); 43,366 at placement with the fitted wire values (place_08); 51,365 placed cells at sign-off with trunk, tree, pad, hold and repair buffers and the antenna diodes (signoff_08) |
| core outline | 2,835.44 um x 2,363.68 um, aspect 1.20 |
| die outline | 2,855.68 um x 2,385.44 um |
| starting utilisation | 45.98% (cells, taps and macros over the core) |

The outline follows from 46% starting utilisation at aspect 1.2, as derived in the
specification's floorplan section, and is held in `flow/settings.tcl`.

## Targets

The table is release 1.2's, the last signed-off release. Figures come from run signoff_08, the
sign-off run of release 1.2 on route_08 with its ECO rounds
(eco_15, eco_16 and eco_17), unless the run column says otherwise (runs in `runs/runs.csv`,
records in `runs/`; `runs/signoff.csv` now holds the figures of signoff_12, release 1.3's run). Clock-tree figures come from `scripts/clock_tree.sh` on the same database
with its extraction. SRAM timing rests on the typical-only view with a 10% derate, so those
figures are estimates.

| target | specification | measured | run |
|---|---|---|---|
| setup, every mode, ss_100C_1v60 with 5% OCV | slack >= 0 | +0.357 ns in func and capture (u_fft.stage6_re[1] to u_fft.u_twiddle32.pair_sum[13]); shift +3.065 ns | signoff_08 |
| hold, every mode, ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 | slack >= 0 | +0.383 ns at ss, +0.191 ns at tt, +0.097 ns at ff (u_fft.u_line32.line[658] to line[847]) | signoff_08 |
| skew within clk_core and within clk_smp, over the sinks behind each OCC | <= 0.6 ns | ss 0.370 and 0.283 ns, tt 0.218 and 0.168 ns, ff 0.151 and 0.121 ns | signoff_08 extraction, `scripts/clock_tree.sh` in `make checks` |
| insertion, corner pin through OCC to any sink | <= 4.0 ns | ss 3.836 ns (clk_core), 3.723 ns (clk_smp), 3.817 ns (clk_cfg), 3.823 ns (scan_clk in shift); tt 2.130 ns; ff 1.418 ns at most | same |
| clock edges (sign-off clocks check) | propagated, sharp, ports near the mean arrival | passes: every register clock pin within 150 ps at tt, worst u_dpll.fcw_nom[8]/CLK 143.0 ps; port skew within its limits | signoff_08 |
| slew, capacitance and fanout | Liberty and SDC limits | passes: worst slew 0.641 ns at ss (u_fft.u_dl256.u_macro/addr1[5]); capacitance and fanout within their limits | signoff_08 |
| static IR drop per rail | <= 2.5% | 1.04% VPWR, 0.51% VGND, fed at the assumed SoC met5 crossings | signoff_08 |
| scan: 8 chains within 10%, lockup latch at each OCC domain change | yes | 8 chains of 1,068 to 1,069 registers (0.1%), 2 lockup latches; shift simulation passes through every chain (1,197 shift cycles) | final netlist of signoff_08, `scripts/scan_chains.py`, `scripts/scan_shift.sh` |
| OCC capture: two pulses at the functional period, no runt, clean return to shift | yes | passes for both OCCs with zero delay and with the ss_100C_1v60 and ff_n40C_1v95 SDF of the extraction; the bench's gate-level OCC run passes on the final netlist | `scripts/occ_capture.sh`; signoff_08 gatesim |
| no control output unknown after reset (Icarus, four-state) | yes | passes: 9 control outputs, 312 samples | `scripts/four_state_reset.sh` |
| throughput, FIGURE feed_cycles | <= 2,048 | 2,048 | signoff_08 bench |
| DRC and LVS | clean | 0 DRC markers (236 KLayout rules); LVS clean | signoff_08 |
| antenna | none | none | signoff_08 |
| power, workload at tt_025C_1v80 | reported | 157.2 mW, 32.1 mW of it in the clock network | signoff_08 |
| placed cells | about 38,000 | 37,232 cells after synthesis; 51,365 placed at sign-off with scan, trunk, tree, pad, hold and repair buffers and antenna diodes | signoff_08 |
| starting utilisation, aspect | 46%, 1.0 to 1.4 | 45.98% at the start, 49.06% at sign-off; 1.20 | place_09, signoff_08 |
| coverage and mutants | 90% lines and branches; 85% of 30, 70% of 20 | 99.68% lines, 99.08% branches; 27 of 30, 17 of 20 | signoff_08 |
| hand-off views | LEF, Liberty per mode, SDC, pin order | rebuilt and equal to the committed copies in `views/` at `91bf69c` (11 files) | signoff_08 rebuilt |

Release 1.3's third layout, on the RTL before `7f333f2` (route_11 with eco_44, eco_45 and eco_46, flow inputs of `163becd`;
runs/route_11.rst). signoff_12 is `make signoff` on its final database: the sign-off command
ended SIGNOFF FAIL, with electrical open and clocks, rebuilt and record failing only on
pending rows that had nothing left to fail (the rows are removed since).

| target | specification | measured | run |
|---|---|---|---|
| setup, every mode, ss with 5% OCV | slack >= 0 | +0.220 ns in func and capture; shift +0.802 ns | signoff_12 |
| hold, every mode, ss, tt and ff | slack >= 0 | +0.015 ns (shift, ff), +0.026 ns (func, ff), +0.089 ns at tt, +0.372 ns at ss | signoff_12 |
| insertion at ss | <= 4.0 ns | 3.756 ns (clk_core), 3.736 ns (clk_cfg), 3.948 ns (scan_clk); clk_smp 4.296 ns: misses | signoff_12 extraction, `scripts/clock_tree.sh` in `make checks` |
| insertion at tt and ff | <= 4.0 ns | at most 2.366 and 1.562 ns | same |
| skew within clk_core and clk_smp | <= 0.6 ns | 0.400 ns; clk_smp 0.667 ns at ss: misses (0.311 and 0.192 ns at tt and ff) | same |
| slew | 0.5 ns on every pin | 4 pins over at ss (worst 0.724 ns) and 2 at tt (0.502 ns), all on `clk_smp_trunk_29_clk`: open | signoff_12 |
| register clock edges, port skew | 150 ps at tt | passes: worst 144.2 ps | signoff_12 |
| trunk nets | within 1.1 times their span plus 20 um (half as much again above two pins) | all within it after the trunks stage, the route and each ECO round (118 after the touch-up, the nearest 23.0 um under) | route_11, eco_44 to eco_46 |
| DRC, LVS, antenna, IR, equivalence, gate-level simulation | clean | pass; 0 DRC markers; IR 0.82% | signoff_12 |
| scan | 8 chains within 10% | 8 chains of 1,072 to 1,073 flops, 2 lockup latches; shift passes over 1,201 cycles; OCC capture passes | signoff_12, `make checks` |
| coverage, mutants | 90%; 26 of 30, 14 of 20 | 99.68% lines, 99.10% branches; 28 of 30, 18 of 20 | signoff_12 |
| hand-off views | rebuilt equal to the committed copies | equal (`views/` holds release 1.3's views from this build) | signoff_12 rebuilt |
| power at tt | reported | 162.3 mW, 29.5 mW in the clock network | signoff_12 |
| placed cells, utilisation | about 38,000; 46% at the start | 37,196 after synthesis, 58,475 placed; 50.8% at sign-off | signoff_12 |
| reset views | none at a clock-gate enable | passes on the synthesised netlist: none from another domain, and the 114 paths of `rst_cfg_n` into its own staging and held-set gates can only lower the enable (the netlist of route_11 fails with 270 paths that can raise one) | `scripts/reset_views.py`, `make reset_views` |

## What is closed and what is open

Closed:

- Specification (with floorplan, power, clock plan and clock budget, scan and the outline's
  derivation), interface, review table, verification plan and integration notes (`doc/`),
  with the transmit advance and the fixes of review rows R18 to R20.
- Bit-exact Python model (`model/`), 55 tests, with the transmit advance and the averager's
  reseed at a change of AVG_SHIFT.
- Full RTL at `IFFT_W` = 14, with the changes since freeze listed above.
- Self-checking bench: the twelve runs of `design.json` (the transmit-advance shift run among
  them), with `FIGURE feed_cycles 2048`, and eleven runs under `[[extra_bench]]`: the reset
  matrix (each reset at its minimum length in each cycle of the done and snapshot handshakes,
  resets together, `rst_smp_n` alone while the done toggle stands at 1, `rst_core_n` alone
  with a COMMIT pending, and `rst_smp_n` early in a saturating build), four transmit-advance
  runs, and AVG_SHIFT lowered and raised while locked. The mutant check runs every listed run
  with no mutant on, so a failing extra run fails it. Each of the three runs added with and
  after `c54b5aa` fails on the RTL or the mutant that it was written for
  (runs/bench_04_port_review.rst). Coverage 99.6% of lines and 98.9% of branches, mutants 28
  of 30 and 18 of 20, both in CI (CI of `43dbd98`).
- Four-state Icarus reset simulation: no control output unknown after reset.
- Reset view check (`scripts/reset_views.py`): no view of another domain's reset reaches a
  clock-gate enable through logic, and a domain's own reset reaches one with unreset registers
  behind it only where the Liberty timing senses show that the assertion can only lower the
  enable; it fails on the netlists of the RTL before `c54b5aa` and before `7f333f2`.
- Constraints for `func`, `shift` and `capture`; `signoff run --early` passes on the placed design.
  The locked limits give the functional clocks their `shift` entries.
- Flow to GDS: synthesis, floorplan from the data flow, power grid with IR feed points, scan
  replacement and stitching by location, timing-driven placement with wire estimates fitted to
  the extraction (runs/wire_rc_01.rst), clock trees built by the flow with cloned gates, trunks
  of clkinv_16 repeaters from each mux to the taps of its sink regions, one buffer level below
  each tap and padding for early branches and leaves (runs/clock_04_trunk.rst), shift-mode hold
  repair, global routing with repair (electrical repairs take no delay cells as repeaters, and
  setup repairs remove no buffers), the trunk nets and the clock tree nets of at least 400 um
  span routed alone before every other net and checked against a detour limit, a second global
  route around them, detailed routing
  with antenna rounds and fill, an ECO in two rounds, each on the sign-off extraction of the
  routed database before it, that balances the clock trees again (taking out pads that extraction
  turned into the latest branches, runs/clock_03_balance.rst), repairs slew, capacitance, setup
  and hold at ss, tt and ff (the second round buffering the drivers of nets that routed long,
  runs/eco_03_electrical.rst; each such buffer sized to what its driver can drive and put at
  the nearest free place), routes the nets it changed globally and then, in the first round,
  every data net again globally and in detail around the kept trunk and clock wires, and in
  the second round the changed nets in detail between the kept wires (again in full where
  that leaves violations), a touch-up round on the
  extraction of the second round's result that buffers any data net still over a limit (a
  chain of them from its first net; a weak driver's buffer right beside it, shifting row
  neighbours or moving the driver, and a strong driver's net a repeater halfway to its far
  loads), splits any leaf clock net over 145 ps at tt and any other clock net over a limit at
  ss (a split hub's input net keeping its global route guides), and repairs the hold that the
  splits move (runs/eco_04_touchup.rst, runs/route_11.rst),
  the GDS, and the hand-off views. `make signoff` builds all of it from a clean checkout
  and runs the whole sign-off and the project's own checks.
- Release 1.2 (signoff_08): the whole sign-off run passes all 30 checks, and the own checks
  pass on the same database (see Release).
- The long clock tree nets routed with the trunks (`192e84b`): on route_12 every clock's
  insertion at ss is within 4.0 ns on the route's extraction, and clk_smp's skew 0.501 ns.
- The first ECO round routed in full in two OpenROAD runs (`3bcd549`, `01a0f9c`): on route_12
  it ends clean and writes its database from a clean checkout (eco_54), where the changed nets
  alone had stopped at a macro corner (eco_47, eco_48) and the full route in one run with
  DRT-0352 (eco_51); the second round after it routes its changed nets between the kept wires
  clean (eco_55).
- Release 1.3's third layout (route_11, runs/route_11.rst, the RTL before `7f333f2`) reaches a final database, hand-off
  views (in `views/`) and a whole `make signoff` (signoff_12), which passes every check of the
  sign-off command but electrical, and every own check but clk_smp's insertion and skew at ss.
  The a222oi_1 outputs that stopped route_10's touch-up, the detoured tree net behind clk_smp's
  latest sinks and the register clock edges at tt are mended there.

Open:

- Release 1.3 is not signed off. `make signoff` from a clean checkout of this commit builds
  route_12 and takes it through the first ECO round (eco_54, runs/route_12.rst). The second round
  (eco_55) routes its changed nets between the kept wires to 0 violations and writes its
  database; the build was stopped in the touch-up round.
  Still to run: the touch-up, the final stage, the hand-off views and `make signoff` with the
  own checks (the reset view check on the final netlist among them). Whether the touch-up
  routes its changed nets between the kept wires within 15 iterations, or falls back to the
  full route, is not known. On this machine a build from an empty folder reaches the first ECO
  round's database in about 4.2 hours and the second's in about 5.3 (eco_54, eco_55).
- The misses of signoff_12 on route_11 (electrical: 4 pins over 0.5 ns at ss, worst 0.724 ns,
  and 2 at tt, all loads of `clk_smp_trunk_29_clk`; own checks: clk_smp at ss 4.296 ns
  insertion and 0.667 ns skew) came from the touch-up's split of a trunk hub, whose
  incremental global route laid the trunk net ahead of it on met2 in place of met4. The
  touch-up now keeps that net's guides (`a830341`); on route_11's eco_45 that left no pin over
  the slew limit at ss in func mode, with clk_smp at 4.011 ns and a skew of 0.680 ns. It has
  not yet run in a whole build, and whether clk_smp's skew stays within 0.6 ns after such
  splits on route_12 is open. The clock stage's hubs still drive up to eight clkinv_16.
- The slew limit is 0.5 ns on every pin from release 1.3 on, since OpenSTA takes no limit on a
  single pin and the SRAM address and mask pins need it.
- The grt stage's setup repair stopped the incremental global route (GRT-0228) on place_11
  whenever it removed buffers, so the setup repairs of the grt stage and of the ECO rounds run
  with `-skip_buffer_removal`; the cause inside the router was not traced (runs/route_10.rst).
- A layer or DPLL write that the slave takes in the `clk_cfg` cycle in which `rst_cfg_n`
  asserts lowers its clock gate's enable inside the latch's setup window, so the word may take
  all, some or none of the written bits. The write gets no response, COMMIT_PENDING was clear
  when it was taken, and a COMMIT checks the staging set before any copy. A DPLL_COMMIT taken in
  that cycle may leave the held DPLL set torn; the reset clears the commit toggle and the valid
  flag, so `clk_smp` loads the held set again only after a later DPLL_COMMIT has written it.
- `+test=resets +part=abort` sees the clk_core view of `rst_smp_n` only through the abort of a
  running build; the spurious build that the view would stop after the release changes no
  port. With it the mutant run of `43dbd98` catches mutant 26 (that view stuck at 1), which
  the run of `965db0d` had left.
- The ECO rounds' balance can land later than it expects where the router lays the tree nets
  whose pins moved again: eco_12 (and eco_15) by 0.19 ns at clk_core's latest sink, eco_13 (and
  eco_16) by 0.03 to 0.04 ns (runs/clock_04_trunk.rst).
- `signoff/prs_tx.toml` adds port entries for `shift` mode, where every port register runs on
  `scan_clk`, against the smallest functional budgets.
- Mutants 4, 13, 90 and 100 (and 30 and 107 in earlier draws) are proved unreachable from the
  ports in runs/bench_03_mutants.rst, 13 by a bound over every PRS input
  (`tb/ifft_stage_bound.py`).
- Equivalence with the RTL is not a full proof for release 1.2: its sign-off run proves 8,591
  of the 8,600 registers' next states. The other nine are bits 1 to 4 of the IFFT saturation
  count and bits 9 to 13 of the Gold generator's c_init product, which synthesis builds as a
  reordered adder tree and a Booth multiplier; the prover stops on them at its conflict limit,
  and 64 random runs of 20,000 cycles find no difference.
- The models in `views/` carry no on-chip variation, and their insertion counts only with
  propagated clocks (doc/integration.rst).
- The ECO's detailed route can stop on a pin without an access point (DRT-1231); the stage then
  takes the named nets' wires off and routes again in a new session. That retry worked on
  route_04, on the second round of route_06, on eco_38, and once in each of eco_44, eco_45 and
  eco_46; eco_41 and eco_42 needed none.
- The release 1.2 build is not one uninterrupted `make signoff` of its release commit
  (runs/signoff_08.rst); one uninterrupted `make signoff` of `4616583` has since reproduced its
  16 recorded figures.

## Release

Releases are named by their commit, since a clone of the repository holds no tags.

- Release 1.3 (transmit advance, the fixes of R18 to R21) is not made yet; see the status
  above. `views/` holds the hand-off views of the signoff_12 build (route_11 on `163becd`, the
  RTL before `7f333f2`), not yet those of the current RTL,
  which the sign-off run found equal to a rebuild; release 1.2's views are those of `91bf69c`. The transmit-advance ECO on release 1.2's database that preceded it (runs/eco_05_advance.rst
  to runs/eco_07_advance.rst) was not signed off; its scripts and patches in `eco/advance/` run
  at `e6e248c`.
- Release 1.2 is commit `91bf69c`, on which `make signoff` ran; the commits after it up to
  `e6e248c` add only records, documents and the release 1.3 ECO beside it without changing an
  input of release 1.2's stages. It is judged by run signoff_08, which
  ended SIGNOFF PASS (30 checks passed, none open), and by `make checks` in the same run, where
  every check passed, clock insertion at every corner included. `signoff run --release` on the
  same build, with the release bars, also ended SIGNOFF PASS (31 checks, the recorded figures
  among them).
- Release 1.1 is commit `d1f2b67`. Its flow is that of `d8feb04`, with the two ECO recipes of
  the Makefile merged into one in `aae70e6`, and its views, pending list and sign-off
  configuration are those of `e9b9eb0`. It is judged by run signoff_06, `make signoff` in a clean
  clone, which ended SIGNOFF PASS (30 checks passed, none open), and by `make checks` in the same
  run, where every check passed except the clock insertion at ss (4.27 to 4.31 ns against
  4.0 ns).
- Release 1.0 is commit `3e5a483` (signoff_05), which ended SIGNOFF OPEN with electrical open.

## Using it

The project needs these tools, all installed on the build machine: `signoff` (the sign-off
command), Yosys with read_slang, OpenROAD, Verilator 5, Icarus Verilog, KLayout's Python module,
Python 3.11 with pytest, GNU make, and the sky130A PDK with sky130_fd_sc_hd and
sky130_sram_macros under `$PDK_ROOT` (default `/opt/pdk`).

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, bench, mutants and coverage, four-state reset simulation, flow through placement with scan stitching, early sign-off, floorplan and scan chain checks, and the reset view check on the synthesised netlist |
| `make place` | synthesis, floorplan, power grid, scan stitching and placement into `build/` |
| `make cts`, `make hold`, `make grt`, `make trunks`, `make route` | clock trees with repair, shift-mode hold repair, global routing with repair, the trunk nets routed alone and checked against their detour limit with a second global route around them, detailed routing with antenna repair and fill |
| `make eco`, `make eco2` | the two ECO rounds: sign-off extraction of the routed database, then `flow/eco.tcl`: the clock balance of `flow/clock_eco.tcl`, slew, capacitance, setup and hold repair on it and an incremental global route, then `flow/eco_route.tcl`: the route of the round's mode (`eco_route_first_mode` in `flow/settings.tcl`: in full, every data net routed again around the kept trunk and clock wires, globally in one OpenROAD run that writes its database and guide file and in detail in the next, which reads them back; in changed, only the changed nets, and the route again in full where that leaves violations), antenna rounds and fill, each detailed route ending at its 30th iteration at the latest in full and its 15th in changed; violations left in full are listed in the log and the stage writes its database for sign-off's drc check to judge; the first round works on `build/route/`, the second (`ECO_ROUND=2`) on the first's result in `build/eco/` |
| `make eco3` | the touch-up round on the extraction of `build/eco2/`: a buffer sized to its driver beside the driver of each data net over a limit at ss (a repeater halfway to the far loads where the driver is a strong buffer), a split of each leaf clock net with a sink edge over 145 ps at tt and of any other clock net over a limit at ss, and hold repair after the splits (`flow/leaf_edges.tcl` lists the leaf nets and checks the split ones afterwards, `flow/eco_touchup.tcl` makes the edits), then the detailed route in mode changed, as in the second round; the final stage reads `build/eco3/` |
| `make final`, `make gds`, `make handoff` | final database and netlist, GDS, hand-off views (netlists, abstract LEF, SPEF, Liberty per mode and corner, SDC, pin order) from an extraction of the final database |
| `make release_views` | copies the hand-off LEF, Liberty models and pin order into `views/`, to be committed |
| `make checks` | the project's own checks on the final design: clock-tree insertion and skew per corner, scan chains, the reset view check, scan shift and OCC capture simulations, four-state reset |
| `make reset_views` | `scripts/reset_views.py` on the synthesised netlist: no view of another domain's reset that asserts asynchronously reaches a clock-gate enable, and a domain's own reset reaches a gate with unreset registers behind it only where it can only lower the enable |
| `make signoff` | everything above from a clean checkout, then `signoff run` of `signoff/prs_tx.toml` and `make checks`, each whatever the other gave; the target fails at the end if either failed |
| `make bench` | `signoff run signoff/prs_tx.toml --only lock,design,bench,mutants,coverage` |
| `make early` | `signoff run signoff/prs_tx.toml --early build/place/prs_tx.odb` |

`make ci` is what CI runs (`.ci/run`, which installs Icarus Verilog, make and Python from the
distribution where they are missing, and pytest from PyPI for the python3 on PATH). It took 59
minutes on 4 threads for `840941f` beside a layout run on 14, on the slower machine of
route_12's third build, where placement took 32 minutes on 8 threads and the route with its
antenna rounds 108 on 14 (runs/route_12.rst). On the earlier build machine it took 25 minutes on 8 threads for `6063601`, beside a 6-thread trial, 22 minutes
on 6 threads for `61d2edd` and `a05349b`, beside a layout run on 8 threads, 28 minutes on 8 threads for `98b95f2`, and 30 to 40 minutes on 6 threads for earlier
commits, each from a clean clone with an empty HOME. Release 1.3's third layout took 33 minutes
for detailed routing with its antenna rounds, about 60 for the first ECO round, 55 for the
second and 40 for the touch-up, on 8 threads, and its `make signoff` 29 minutes for the sign-off
command and 7 for the own checks (runs/route_11.rst); placement took 16 minutes and the stages
from the clock stage to the trunks stage 11 (runs/route_10.rst); release 1.2's whole `make signoff` took 3 hours 50 minutes to 5
hours 8 minutes. Each flow stage saves its database under `build/` and reruns only when the
content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `prs_tx` |
| `tb/` | the top-level testbench, the SRAM models it uses, and the four-state, scan shift and OCC capture benches |
| `model/` | the bit-exact reference model, its tests and the case generator |
| `tests/cases/` | vectors written by `model/gen_cases.py`, and a hand-written stitched test netlist |
| `constraints/` | one SDC per mode and the shared environment |
| `flow/` | synthesis, floorplan, power grid, scan, placement, clock tree, routing, GDS and hand-off scripts with their settings |
| `scripts/` | the project's own checks, the Liberty check and the clock path reports |
| `signoff/` | sign-off configuration, locked limits, IR feed points and pending items |
| `doc/` | specification, interface, design review, verification plan, integration notes |
| `views/` | the hand-off LEF, Liberty models and pin order of the last sign-off build (signoff_12, release 1.3, not signed off), generated by `make release_views` |
| `eco/advance/` | the transmit-advance ECO on release 1.2's database, which the new layout of release 1.3 replaced: its RTL, model, bench and design patches, scripts and settings, outside the build and CI; they run at `e6e248c`, with `signoff/prs_tx_advance*.toml` |
| `eco/route_repair/` | the ECO detailed route's repair rounds around the violations left and its met1 and met2 capacity cut at the macro corners, which no layout finished with: a patch of the flow files, generated by `git diff` and saying so, outside the build and CI; they run at `6588067` |
| `runs/` | run table and records |
