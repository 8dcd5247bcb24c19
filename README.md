# prs_tx: PRS transmit baseband

`prs_tx` is the PRS transmit baseband of a positioning beacon in sky130hd. It builds four PRS
layers to TS 38.211 on a 78 MHz core clock, turns each symbol into the time domain with one shared
512-point IFFT, and sends the layers with their cyclic prefix to the RF neighbours at 15.36 Msps
each on the 61.44 MHz sample clock. A timing unit aligns the frame count to the SoC's PPS and time
of day, and its DPLL steers the RF synthesizer. The block is flat, with ten SRAM macros, and is
configured over AXI4-Lite.

![Routed prs_tx](doc/images/prs_tx_routed.png)

The picture shows release 1.2, the routed design after its ECO rounds (route_08 with eco_15,
eco_16 and the touch-up round eco_17):
the eight CP buffers in two columns on the east side with their channels, the two IFFT delay
lines mid-west, and the standard cells.

**Status: signed off, release 1.2.** `make signoff` on the release build (signoff_08, route_08
with its two ECO rounds eco_15 and eco_16 and the touch-up round eco_17) ends **SIGNOFF PASS**
with 30 checks passed and none open, and every one of the project's own checks passes
(`CHECKS PASS`). Clock insertion is within 4.0 ns at every corner (3.72 to 3.84 ns at ss) with
trunks of clkinv_16 repeaters (runs/clock_04_trunk.rst). The touch-up round mends the two misses of
signoff_07, a data net over the slew limit and a leaf clock net over the 150 ps edge
(runs/eco_04_touchup.rst). The build began in a clean clone of `432cd51` with an empty build
folder and ran its ECO rounds and hand-off on `b1b0b75`; the sign-off run and the own checks ran
on `91bf69c`, which adds the released views, and found every stage up to date by the content of its
inputs (runs/signoff_08.rst). The RTL is that of `f792307`. On the same build, the sign-off run
of this commit (signoff_09) also ends SIGNOFF PASS with the same 16 recorded figures, and
`make checks` passes (runs/eco_05_advance.rst).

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

Figures come from run signoff_08, the sign-off run of release 1.2 on route_08 with its ECO rounds
(eco_15, eco_16 and eco_17), unless the run column says otherwise (runs in `runs/runs.csv` and `runs/signoff.csv`,
records in `runs/`). Clock-tree figures come from `scripts/clock_tree.sh` on the same database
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
| hand-off views | LEF, Liberty per mode, SDC, pin order | rebuilt and equal to the committed copies in `views/` (11 files) | signoff_08 rebuilt |

**Release 1.3 (transmit advance) is not signed off.** It adds the TX_ADVANCE register at 0x05C
as an ECO on release 1.2's final database (runs/eco_05_advance.rst to runs/eco_07_advance.rst).
The ECO's route now converges: eco_34 (the ECO of `15810ca` and the route steps of `6fde923`,
run by hand with make's command lines) is clean after its detailed route and three antenna
rounds. The sign-off run of `prs_tx_advance` on it (signoff_10, not recorded) passes equivalence
with the resynthesised RTL, DRC, LVS, antenna, routing, IR drop, setup (+0.357 ns) and the
ECO's goals (249 cells added, 13 removed, none moved or resized, 1,697 nets routed again), and
misses three things that the ECO's placement of its new registers caused: 27 clock pins on
six leaves over the 150 ps edge at tt (459 ps at worst), one reset net over the slew and
capacitance limits, and hold by 0.127 ns on one release path whose leaf a new register joined.
Three trials since (eco_35 to eco_37) showed that the new registers cannot simply be kept
beside their leaves, since the register file has no free sites there, and picking their
leaves again after legalisation stopped the stage (eco_37); the next ECO is to pick each
leaf after legalisation without that failure, clone the new clock gates by cluster, and
fail the stage on a leaf over the edge limit before routing (runs/eco_07_advance.rst).
The committed ECO script is eco_35's, so `make advance` now builds eco_35, not eco_34.
There is no signed-off database, recorded run or committed hand-off of release 1.3, and no
uninterrupted `make signoff` of a release 1.3 commit.

## What is closed and what is open

Closed:

- Specification (with floorplan, power, clock plan and clock budget, scan and the outline's
  derivation), interface, review table, verification plan and integration notes (`doc/`).
- Bit-exact Python model (`model/`), 51 checks.
- Full RTL at `IFFT_W` = 14, frozen (see above), with the CP selects held off in scan mode.
- Self-checking bench, 11 runs, passing on the RTL, with `FIGURE feed_cycles 2048`, and four
  reset-matrix runs (each reset at its minimum length in each cycle of the done and snapshot
  handshakes, resets together, and `rst_smp_n` alone while the done toggle stands at 1, which
  changes nothing at the `tx_`, `syn_` and `s_axi_` ports beyond the documented reset effects)
  under `[[extra_bench]]`; mutants 27 of 30 and 17 of 20,
  coverage 99.68% of lines and 99.08% of branches, both in CI. The IFFT clock gate's mutant is
  now caught through the 256x32 model's count of clock edges (runs/bench_03_mutants.rst).
- Four-state Icarus reset simulation: no control output unknown after reset.
- Constraints for `func`, `shift` and `capture`; `signoff run --early` passes on the placed design.
  The locked limits give the functional clocks their `shift` entries.
- Flow to GDS: synthesis, floorplan from the data flow, power grid with IR feed points, scan
  replacement and stitching by location, timing-driven placement with wire estimates fitted to
  the extraction (runs/wire_rc_01.rst), clock trees built by the flow with cloned gates, trunks
  of clkinv_16 repeaters from each mux to the taps of its sink regions, one buffer level below
  each tap and padding for early branches and leaves (runs/clock_04_trunk.rst), shift-mode hold
  repair, global routing with repair, detailed routing
  with antenna rounds and fill, an ECO in two rounds, each on the sign-off extraction of the
  routed database before it, that balances the clock trees again (taking out pads that extraction
  turned into the latest branches, runs/clock_03_balance.rst), repairs slew, capacitance, setup
  and hold at ss, tt and ff (the second round buffering the drivers of nets that routed long,
  runs/eco_03_electrical.rst), and routes only the nets it changed, a touch-up round on the
  extraction of the second round's result that buffers any data net still over a limit and
  splits any leaf clock net over 145 ps at tt (runs/eco_04_touchup.rst), the GDS, and the
  hand-off views. `make signoff` builds all of it from a clean checkout
  and runs the whole sign-off and the project's own checks.
- Clock insertion within 4.0 ns at every corner (3.84 ns at most at ss), with skew within
  0.6 ns, on the trunk design (runs/clock_04_trunk.rst).
- The whole sign-off run of release 1.2 (signoff_08) passes all 30 checks:
  setup and hold in every mode at every corner, capacitance and fanout, DRC and LVS clean,
  equivalence, antenna, routing, crossings, IR drop, power, parasitics, the die-area goal, the
  rebuilt hand-off views and all 22 gate-level runs, the OCC run included.
- Own checks on the same database (`make checks`): clock insertion within 4.0 ns and skew within 0.6 ns at every corner, scan chain structure, scan shift through every chain, OCC capture with zero delay and with the ss and ff SDF, four-state reset; each was seen to fail on a damaged
  input.
- Hand-off views from one final database (`make handoff`): GDS, abstract LEF with the met4
  straps as supply pins, Liberty for each mode at ss, tt and ff written one corner a session,
  netlists, SPEF per corner, the SoC's SDC per mode and corner, and the pin order. The LEF, the
  Liberty models and the pin order are committed in `views/` (`make release_views`), and the
  Liberty models agree with the flat block within 14.5 ps (runs/handoff_01.rst for the method,
  runs/signoff_08.rst for the current views).

- Release 1.3 so far: TX_ADVANCE as patches in `eco/advance/` that `make advance_src` applies to
  a copy of the release's sources (RTL, model, bench, and the design's runs), with
  `rtl/`, `tb/`, `model/`, `flow/` and `constraints/` as at release 1.2. On the copy, the model's
  54 tests and all 17 bench runs pass (five of them the transmit-advance runs), and the
  development runs measured coverage at 99.6% of lines and 98.9% of branches and mutants at 26 of
  30 and 18 of 20. Specification, interface, review rows R15 to R17 and the verification plan
  carry the change, marked as from release 1.3. The ECO stage (`make advance`): resynthesis of the
  copy with the release's script, the changed registers found by proof (25 changed, 35 new),
  the points where the copy can reuse release nets or rectify a register from its release D net,
  each proved by SAT (`eco/advance/patch_points.py`: 39 release nets, 14 registers rectified),
  85 cone cells built into the release's final database with 13 dead gates removed, new loads
  of release nets on buffers at their drivers, the new flops scan-stitched with buffered scan
  enables and clocked from existing leaves, local repair with setup, hold and every electrical
  limit met on the estimates, and the incremental global route of 382 changed nets
  (runs/eco_06_advance.rst).
  The ECO keeps its new combinational cells off the 375 tiles where the release's wires
  take half of the tracks or more (`eco/advance/crowded.py`), gives those tiles the
  release's global-route adjustments so that new nets go round them, taps each reset tree
  and the scan-enable tree once, and routes in steps of their own sessions
  (`eco/advance/route.tcl`). On eco_34 the sign-off run passes equivalence with the
  resynthesised RTL, the RTL comparison, the 24 gate-level items, DRC, LVS, antenna,
  routing, crossings, IR drop (1.04%), power (157.2 mW), setup (+0.357 ns), the frozen
  placement and clock tree with their exceptions, and the goals (signoff_10).

Open (each with its figure in `signoff/pending` or the run records):

- Release 1.3: the ECO's routed database eco_34 misses three of the sign-off's limits
  (signoff_10, runs/eco_07_advance.rst, doc/images/prs_tx_advance_eco34.png). The ECO
  moved its new registers off the crowded tiles one by one, so they joined leaves up to
  230 um away: 27 clock pins on six leaves are over the 150 ps edge at tt (worst
  `held_tx_advance[8]/CLK`, 459 ps), and `held_shift[4]`, a release register on one of those
  leaves, misses hold by 0.121 ns at ss, 0.127 ns at tt and 0.084 ns at ff. One new reset net,
  behind a hold delay cell, routed longer than its estimate around the crowded tiles and is at
  2.43 ns and 164 fF at ss. The committed ECO no longer moves new registers and clock gates
  off the crowded tiles, but on its trial eco_35 six leaves are still over the limit on the
  estimates, moving the registers to their leaves before legalisation (eco_36) did not
  help, and picking their leaves again after legalisation (eco_37) stopped the stage; the
  next step is described in runs/eco_07_advance.rst. The pending rows of
  `prs_tx_advance` are these three checks, the views (built, not committed) and the record.
  The own checks on eco_34 (`make checks_advance`'s recipe, run directly) pass the frozen
  table, scan chains, scan shift, OCC capture and four-state reset, and fail the clock
  insertion: clk_cfg reaches 4.396 ns at ss on the new register's spread lane leaf
  (runs/eco_07_advance.rst).

- The release build is not one uninterrupted `make signoff` of the release commit. It began in
  a clean clone of `432cd51` with an empty build folder; make was stopped during detailed routing
  while the router ran on and wrote its database, and started again on `b1b0b75`, which adds the
  touch-up round and changes no input of the stages before the first ECO round. `make signoff`
  on `91bf69c` then rebuilt no stage. The route stage's layout picture was not drawn. route_08,
  eco_15 and eco_16 are bit-identical to route_07, eco_12 and eco_13 (runs/signoff_08.rst).
  One uninterrupted `make signoff` of `4616583` from an empty build folder on 8 threads has
  since reproduced the 16 recorded figures of runs/signoff.csv, in 5 hours 8 minutes to the
  verdict with detailed routing at 106 minutes; its one failed check was `lock`, since the
  project did not yet hold the ECO's locked limits file. The item stays open until the release
  1.3 run, which builds release 1.2 first.
- The ECO rounds' balance can land later than it expects where the router lays the tree nets
  whose pins moved again: eco_12 (and eco_15) by 0.19 ns at clk_core's latest sink, eco_13 (and
  eco_16) by 0.03 to 0.04 ns (runs/clock_04_trunk.rst).
- The slowest register clock edge at tt is 143.0 ps (`u_dpll.fcw_nom[8]/CLK`), 7 ps under the
  150 ps limit, on a leaf net that the touch-up round leaves alone since it is under its 145 ps.
- `signoff/prs_tx.toml` adds port entries for `shift` mode, where every port register runs on
  `scan_clk`, against the smallest functional budgets.
- Seven mutants in the draws of signoff_04 survived; one is now caught. The six left (4, 13, 30,
  90, 100, 107) are proved unreachable from the ports in runs/bench_03_mutants.rst, 13 by a bound
  over every PRS input (`tb/ifft_stage_bound.py`). The four reset-matrix runs are counted by the
  coverage and mutant checks only, since the bench's own 40 s budget is nearly used by its eleven
  runs.
- Equivalence with the RTL is not a full proof: the sign-off run proves 8,591 of the 8,600
  registers' next states. The other nine are bits 1 to 4 of the IFFT saturation count
  (`u_fft.sat_events`, a sum of 24 flags, named `fft_sat_events` in the netlist) and bits 9 to 13
  of the Gold generator's c_init product (`u_nge.u_gold.product_high`). Synthesis builds them as
  a reordered adder tree and a Booth multiplier, and the prover stops on them at its conflict
  limit; no difference was found. The sign-off run compares them over 64 random runs of 20,000
  cycles with no difference. A trial outside the repository, with a solver held to the same
  conflict limit, closed all nine once the two sums were written as explicit adder rows. That is an
  RTL change after freeze and has not been made.
- The models in `views/` carry no on-chip variation, and their insertion counts only with
  propagated clocks (doc/integration.rst).
- The ECO's detailed route can stop on a pin without an access point (DRT-1231); the stage then
  takes the named nets' wires off and routes again in a new session. That retry worked on
  route_04 and on the second round of route_06 (eco_10, one clock pin of a padded gate).

## Release

Releases are named by their commit, since a clone of the repository holds no tags.

- Release 1.3 (transmit advance) is not made yet; see the status above.
- Release 1.2 is commit `91bf69c`, on which `make signoff` ran; the commits after it up to
  `4616583` add only records and documents, and the later ones add the release 1.3 ECO beside
  it without changing an input of release 1.2's stages. It is judged by run signoff_08, which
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
| `make cts`, `make hold`, `make grt`, `make route` | clock trees with repair, shift-mode hold repair, global routing with repair, detailed routing with antenna repair and fill |
| `make eco`, `make eco2` | the two ECO rounds: sign-off extraction of the routed database, then `flow/eco.tcl`: the clock balance of `flow/clock_eco.tcl`, slew, capacitance, setup and hold repair on it and an incremental global route, then `flow/eco_route.tcl`: detailed route, antenna rounds and fill; the first round works on `build/route/`, the second (`ECO_ROUND=2`) on the first's result in `build/eco/` |
| `make eco3` | the touch-up round on the extraction of `build/eco2/`: a buffer at the driver of each data net over a limit at ss, and a split of each leaf clock net with a sink edge over 145 ps at tt (`flow/leaf_edges.tcl` lists them and checks the split nets afterwards, `flow/eco_touchup.tcl` makes the edits), then the same detailed route; the final stage reads `build/eco3/` |
| `make final`, `make gds`, `make handoff` | final database and netlist, GDS, hand-off views (netlists, abstract LEF, SPEF, Liberty per mode and corner, SDC, pin order) from an extraction of the final database |
| `make release_views` | copies the hand-off LEF, Liberty models and pin order into `views/`, to be committed |
| `make checks` | the project's own checks on the final design: clock-tree insertion and skew per corner, scan chains, the reset view check, scan shift and OCC capture simulations, four-state reset |
| `make reset_views` | `scripts/reset_views.py` on the synthesised netlist: no view of another domain's reset that asserts asynchronously reaches a clock-gate enable |
| `make signoff` | everything above from a clean checkout, then `signoff run` of `signoff/prs_tx.toml` and `make checks`, each whatever the other gave; the target fails at the end if either failed |
| `make bench` | `signoff run signoff/prs_tx.toml --only lock,design,bench,mutants,coverage` |
| `make early` | `signoff run signoff/prs_tx.toml --early build/place/prs_tx.odb` |

`make ci` is what CI runs (`.ci/run`, which installs Icarus Verilog, make and Python from the
distribution where they are missing, and pytest from PyPI for the python3 on PATH). It took 19 minutes on 8 threads from a clean clone
of `2c8cd01` with an empty HOME, 18 minutes on 6 threads for `7e9a2aa` beside a detailed
route, 18 minutes on 6 threads for `15810ca` beside another, and 18 minutes on 8 threads for
`1ebf3e9`, the last commit before the one that adds this figure. From a clean checkout `make signoff` takes about three
hours and fifty minutes on 8 threads (the release build: synthesis and placement 11 minutes, clock
stage 3, global routing 3, detailed routing with its antenna rounds 68; the first ECO round 55,
the second 43, the touch-up round 10, final database, GDS and hand-off 4, the sign-off run 28
and the own checks 5). Each
flow stage saves its database under `build/` and reruns only when the content of its inputs
changes.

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
| `views/` | the released LEF, Liberty models and pin order, generated by `make release_views` |
| `eco/advance/` | the transmit-advance ECO on release 1.2's database, which the new layout of release 1.3 replaced: its RTL, model, bench and design patches, scripts and settings, outside the build and CI; they run at `e6e248c`, with `signoff/prs_tx_advance*.toml` |
| `runs/` | run table and records |
