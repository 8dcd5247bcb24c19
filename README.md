# prs_tx: PRS transmit baseband

`prs_tx` is the PRS transmit baseband of a positioning beacon in sky130hd. It builds four PRS
layers to TS 38.211 on a 78 MHz core clock, turns each symbol into the time domain with one shared
512-point IFFT, and sends the layers with their cyclic prefix to the RF neighbours at 15.36 Msps
each on the 61.44 MHz sample clock. A timing unit aligns the frame count to the SoC's PPS and time
of day, sending each symbol early by the RF chain's group delay (TX_ADVANCE), and its DPLL steers
the RF synthesizer. The block is flat, with ten SRAM macros, and is configured over AXI4-Lite.

![Routed prs_tx](doc/images/prs_tx_routed.png)

The picture shows release 1.2, the routed design after its ECO rounds (route_08 with eco_15,
eco_16 and the touch-up round eco_17; release 1.3's latest layout, route_10 after its second ECO
round, is in doc/images/prs_tx_route10.png): the eight CP buffers in two columns on the east
side with their channels, the two IFFT delay lines mid-west, and the standard cells.

**Status: release 1.2 (`91bf69c`) is the last signed-off release. Release 1.3 is not signed
off.** Release 1.3 is the RTL of release 1.2 with the TX_ADVANCE register and the three fixes of
the port review (`3c72d7c`, `c54b5aa`), laid out anew from synthesis with the release's
floorplan and held to a 0.5 ns slew on every pin. Its second layout, route_10 with the ECO
rounds eco_41 and eco_42, was built on the flow inputs of `61d2edd` (runs/route_10.rst). The
commits after it change one flow input: `6d01532` gives the clock stage fewer, larger sink
regions for the next layout, which no layout has been routed with yet. Its clock trunk nets are routed alone before every other
net and came out straight, where route_09's router had detoured them, and a sign-off run on its
first ECO round (signoff_11, a trial on that round's database) passed every check but
electrical and clocks, setup and hold in every mode and corner included, besides the rebuilt
hand-off views and the recorded figures, which need the final database and its hand-off
build. Three misses remain,
so the flow has no final database of route_10 and no sign-off run of release 1.3 has been made
on one: clock insertion at ss is 4.24 to 4.27 ns after eco_42 against the 4.0 ns limit, because
the clock stage's trunks reach far taps through heavily loaded hubs (its own estimate was
already 4.257 ns); the same hubs give one trunk net a 0.57 ns edge; and 19 a222oi_1
multiplexers stay over the 0.5 ns slew at ss whatever buffer follows them, so the touch-up
round (eco_43) stopped with 46 pins still over the limit.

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

The table is release 1.2's, the last signed-off release. Figures come from run signoff_08, the
sign-off run of release 1.2 on route_08 with its ECO rounds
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

Release 1.3's second layout (route_10 with eco_41 and eco_42, flow inputs of `61d2edd`;
runs/route_10.rst). signoff_11 is the sign-off command run on eco_41's database in a folder of
its own before the flow's final stage: a trial, not a sign-off of the release.

| target | specification | measured | run |
|---|---|---|---|
| setup, every mode, ss with 5% OCV | slack >= 0 | +0.016 ns | signoff_11 |
| hold, every mode, ss, tt and ff | slack >= 0 | +0.088 ns | signoff_11 |
| insertion at ss | <= 4.0 ns | 4.244 ns (clk_core), 3.823 ns (clk_smp), 4.260 ns (clk_cfg), 4.268 ns (scan_clk): misses | eco_42's extraction, `scripts/clock_tree.sh` |
| insertion at tt and ff | <= 4.0 ns | at most 2.348 and 1.586 ns | eco_41's extraction, same |
| skew within clk_core and clk_smp | <= 0.6 ns | 0.278 and 0.230 ns at ss | eco_42's extraction, same |
| slew | 0.5 ns on every pin | 119 pins over at ss (worst 0.856 ns) on eco_41; 94 on eco_42's extraction; 46 left after the touch-up's edits on its estimates: misses | signoff_11, eco_42, eco_43 |
| register clock edges | 150 ps at tt | 10 pins over (worst 150.5 ps, `u_dpll.accumulator[17]/CLK`): misses; one leaf net over 145 ps on eco_42's extraction | signoff_11, eco_42 |
| trunk nets | within 1.1 times their span plus 20 um (half as much again above two pins) | all 162 within it after the trunks stage (the nearest 21.2 um under), the route and both ECO rounds; antenna diodes lengthened 30 of them by up to 90 um in the route and 41 by up to 109 um by eco_42 | route_10, eco_41, eco_42 |
| DRC, LVS, antenna, IR, equivalence, gate-level simulation | clean | pass | signoff_11 |
| scan | 8 chains within 10% | 8 chains of 1,072 to 1,073 registers, 2 lockup latches | place_11 (CI of `61d2edd`) |
| coverage, mutants | 90%; 26 of 30, 14 of 20 | 99.6% lines, 98.9% branches; 27 of 30, 18 of 20 | signoff_11 |
| reset views | none at a clock-gate enable | none from another domain; 114 paths of `rst_cfg_n` into its own domain's gates listed open | `scripts/reset_views.py` on the synthesised netlist |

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
  clock-gate enable through logic; it fails on the netlist of the RTL before `c54b5aa`.
- Constraints for `func`, `shift` and `capture`; `signoff run --early` passes on the placed design.
  The locked limits give the functional clocks their `shift` entries.
- Flow to GDS: synthesis, floorplan from the data flow, power grid with IR feed points, scan
  replacement and stitching by location, timing-driven placement with wire estimates fitted to
  the extraction (runs/wire_rc_01.rst), clock trees built by the flow with cloned gates, trunks
  of clkinv_16 repeaters from each mux to the taps of its sink regions, one buffer level below
  each tap and padding for early branches and leaves (runs/clock_04_trunk.rst), shift-mode hold
  repair, global routing with repair (electrical repairs take no delay cells as repeaters, and
  setup repairs remove no buffers), the trunk nets routed alone before every other net and
  checked against a detour limit, a second global route around them, detailed routing
  with antenna rounds and fill, an ECO in two rounds, each on the sign-off extraction of the
  routed database before it, that balances the clock trees again (taking out pads that extraction
  turned into the latest branches, runs/clock_03_balance.rst), repairs slew, capacitance, setup
  and hold at ss, tt and ff (the second round buffering the drivers of nets that routed long,
  runs/eco_03_electrical.rst), and routes only the nets it changed, a touch-up round on the
  extraction of the second round's result that buffers any data net still over a limit (a
  chain of them from its first net) and splits any leaf clock net over 145 ps at tt (runs/eco_04_touchup.rst), the GDS, and the
  hand-off views. `make signoff` builds all of it from a clean checkout
  and runs the whole sign-off and the project's own checks.
- Release 1.2 (signoff_08): the whole sign-off run passes all 30 checks, and the own checks
  pass on the same database, with the hand-off views in `views/` (see Release).

Open:

- Release 1.3 is not signed off (runs/route_10.rst). Its second layout has straight trunk nets,
  but three misses stop its flow before the final database:
  - Clock insertion at ss: 4.244 ns (clk_core), 4.260 ns (clk_cfg) and 4.268 ns (scan_clk)
    after eco_42, against 4.0 ns. The clock stage's estimate was already 4.257 ns: the trunk
    plan reached far taps through hubs with four to nine loads and a parity inverter beside a
    hub, six clkinv_16 stages for 2.4 mm on clk_core's latest path. With sink regions of up
    to 120/80/120 leaf cells within 900 um (`6d01532`), the clock stage on the same placement
    has 38, 23 and 7 taps and its latest leaves at 3.601, 3.763 and 3.394 ns, with the slowest
    trunk edge at 0.496 ns; the next layout is to be routed with it.
  - Slew at ss: the trunk hub `clk_smp_trunk_38_clk` (nine loads) has a 0.57 ns edge, and 19
    a222oi_1 multiplexers stay at 0.57 to 0.73 ns whatever buffer follows them; the touch-up
    round (eco_43) stopped with 46 pins over the limit on its estimates.
  - Register clock edges at tt: 10 pins over 150 ps on eco_41 (150.5 ps at worst); the
    touch-up split the one leaf net still over 145 ps on eco_42's extraction, but did not
    finish.
  Tree nets below the taps are not routed with the trunks, and two of them were detoured on
  route_10 (1.9 and 1.4 mm for 0.6 and 0.4 mm of span) until eco_41 routed them again in
  0.6 and 0.5 mm. The sign-off run, own checks, views
  and records of release 1.3 are still to be made; `views/` holds release 1.2's views, and
  `signoff/pending` lists the misses.
- The slew limit is 0.5 ns on every pin from release 1.3 on, since OpenSTA takes no limit on a
  single pin and the SRAM address and mask pins need it.
- The grt stage's setup repair stopped the incremental global route (GRT-0228) on place_11
  whenever it removed buffers, so the setup repairs of the grt stage and of the ECO rounds run
  with `-skip_buffer_removal`; the cause inside the router was not traced (runs/route_10.rst).
- `scripts/reset_views.py` lists 114 paths of `rst_cfg_n` into the clock gates of its own
  domain: the 56 layer word gates and the held DPLL set's gate, whose enables come from
  write-channel registers with an asynchronous reset while the registers behind them have no
  reset. An assertion during a write can tear the word written, and an enable glitch as those
  registers reset could reach a staging word during a copy in flight. This hazard is listed,
  not mended (runs/bench_04_port_review.rst).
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
  route_04, on the second round of route_06 and on eco_38; eco_41 and eco_42 needed none.
- The release 1.2 build is not one uninterrupted `make signoff` of its release commit
  (runs/signoff_08.rst); one uninterrupted `make signoff` of `4616583` has since reproduced its
  16 recorded figures.

## Release

Releases are named by their commit, since a clone of the repository holds no tags.

- Release 1.3 (transmit advance and the fixes of R18 to R20) is not made yet; see the status
  above. The transmit-advance ECO on release 1.2's database that preceded it (runs/eco_05_advance.rst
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
distribution where they are missing, and pytest from PyPI for the python3 on PATH). On this
build machine it took 22 minutes on 6 threads for `61d2edd` and `a05349b`, beside a layout run on
8 threads, 28 minutes on 8 threads for `98b95f2`, and 30 to 40 minutes on 6 threads for earlier
commits, each from a clean clone with an empty HOME. Release 1.3's second layout took 16 minutes
for placement, 4 for the clock stage, 5 for global routing, 3.5 for the trunks stage, 56 for
detailed routing with its antenna rounds, 78 for the first ECO round and 30 for the second, on 8
threads (runs/route_10.rst); release 1.2's whole `make signoff` took 3 hours 50 minutes to 5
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
| `views/` | the released LEF, Liberty models and pin order, generated by `make release_views` |
| `eco/advance/` | the transmit-advance ECO on release 1.2's database, which the new layout of release 1.3 replaced: its RTL, model, bench and design patches, scripts and settings, outside the build and CI; they run at `e6e248c`, with `signoff/prs_tx_advance*.toml` |
| `runs/` | run table and records |
