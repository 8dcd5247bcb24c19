# prs_tx: PRS transmit baseband

`prs_tx` is the PRS transmit baseband of a positioning beacon in sky130hd. It builds four PRS
layers to TS 38.211 on a 78 MHz core clock, turns each symbol into the time domain with one shared
512-point IFFT, and sends the layers with their cyclic prefix to the RF neighbours at 15.36 Msps
each on the 61.44 MHz sample clock. A timing unit aligns the frame count to the SoC's PPS and time
of day, and its DPLL steers the RF synthesizer. The block is flat, with ten SRAM macros, and is
configured over AXI4-Lite.

![Routed prs_tx](doc/images/prs_tx_routed.png)

The picture shows the routed design after its two ECO rounds (route_06 with eco_09 and eco_10): the eight CP buffers in
two columns on the east side with their channels, the two IFFT delay lines mid-west, and the
standard cells.

**Status: signed off, with one own target open.** The whole sign-off run on the current design
(signoff_06, on route_06 with its two ECO rounds eco_09 and eco_10) ends **SIGNOFF PASS**: 30
checks pass and none is open. The layout was built by `make signoff` in a clean clone. Its
synthesis to detailed routing ran on the flow of commit `d0e5399` (route_06, kept by the clone
from its earlier run, since nothing that those stages read has changed), the ECO rounds, final
database, GDS and hand-off views on `d8feb04`, and the sign-off run and the project's own checks
on `e9b9eb0`, which adds the released views of that build and the pending list. The RTL is that of
`f792307`. Setup and hold are met in every mode at ss, tt and ff (worst setup +0.297 ns at ss,
worst hold +0.085 ns at ff), and every slew, capacitance and fanout limit is met. The project's
own checks pass except one: the 4.0 ns clock insertion cap is missed at ss, by 0.27 to 0.31 ns
(4.269 to 4.310 ns), after four routed tree designs; tt and ff are within, and skew is within
0.6 ns at every corner. Release 1.1 is this state (see Release).

## RTL freeze

The RTL was frozen at commit `407b078`. One change has been made since, in commit `f792307`, for
a failing test: the gate-level OCC run of signoff_03 stopped because the scan chains drove the
CP buffers' select pins in shift. Both selects of each CP buffer are now held off while
`scan_mode` is 1 (`rtl/cp_buf.sv`, `rtl/prs_tx.sv`), and the SRAM model of the bench reports
any CP port selected in that state. `f792307` is now the last commit that changed `rtl/`. Any
further RTL change needs a reason from a report, a review or a failing test, named in its
commit.

| item | value |
|---|---|
| `IFFT_W` | 14 |
| placed standard cells (no taps, fill or diodes) | 38,292 at placement (run place_07); 43,366 at placement with the fitted wire values (place_08); 50,549 placed cells at sign-off with tree, pad, hold and repair buffers and the antenna diodes (signoff_06) |
| core outline | 2,835.44 um x 2,363.68 um, aspect 1.20 |
| die outline | 2,855.68 um x 2,385.44 um |
| starting utilisation | 45.98% (cells, taps and macros over the core) |

The outline follows from 46% starting utilisation at aspect 1.2, as derived in the
specification's floorplan section, and is held in `flow/settings.tcl`.

## Targets

Figures come from run signoff_06, the whole sign-off run on route_06 with its ECO rounds (eco_09 and eco_10), unless
the run column says otherwise (runs in `runs/runs.csv` and `runs/signoff.csv`, records in
`runs/`). Clock-tree figures come from `scripts/clock_tree.sh` on the same database with its
extraction. SRAM timing rests on the typical-only view with a 10% derate, so those figures are
estimates.

| target | specification | measured | run |
|---|---|---|---|
| setup, every mode, ss_100C_1v60 with 5% OCV | slack >= 0 | +0.297 ns in func and capture (u_fft.u_stage7.rotate to u_fft.u_line4.line[16]); shift +2.95 ns | signoff_06 |
| hold, every mode, ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 | slack >= 0 | +0.349 ns at ss, +0.168 ns at tt, +0.085 ns at ff (held_kp[10] to held_avg_shift[0]) | signoff_06 |
| skew within clk_core and within clk_smp | <= 0.6 ns | ss 0.444 and 0.251 ns, tt 0.224 and 0.174 ns, ff 0.135 and 0.123 ns | signoff_06 extraction, `scripts/clock_tree.sh` in `make checks` |
| insertion, corner pin through OCC to any sink | <= 4.0 ns | **missed at ss:** 4.306 ns (clk_core), 4.310 ns (clk_smp), 4.269 ns (clk_cfg), 4.276 ns (scan_clk in shift); tt 2.322 ns; ff 1.499 ns | same |
| clock edges (sign-off clocks check) | propagated, sharp, ports near the mean arrival | passes | signoff_06 |
| slew, capacitance and fanout | Liberty and SDC limits | pass in every mode (signoff_05 had 19 data pins over 0.75 ns at ss) | signoff_06 |
| static IR drop per rail | <= 2.5% | 0.95% VPWR, 0.51% VGND, fed at the assumed SoC met5 crossings | signoff_06 |
| scan: 8 chains within 10%, lockup latch at each OCC domain change | yes | 8 chains of 1,068 to 1,069 registers (0.1%), 2 lockup latches; shift simulation passes through every chain (1,197 shift cycles) | final netlist of signoff_06, `scripts/scan_chains.py`, `scripts/scan_shift.sh` |
| OCC capture: two pulses at the functional period, no runt, clean return to shift | yes | passes for both OCCs with zero delay and with the ss_100C_1v60 and ff_n40C_1v95 SDF of the extraction; the bench's gate-level OCC run passes on the final netlist | `scripts/occ_capture.sh`; signoff_06 gatesim |
| no control output unknown after reset (Icarus, four-state) | yes | passes: 9 control outputs, 312 samples | `scripts/four_state_reset.sh` |
| throughput, FIGURE feed_cycles | <= 2,048 | 2,048 | signoff_06 bench |
| DRC and LVS | clean | 0 DRC markers (236 KLayout rules); LVS clean | signoff_06 |
| antenna | none | none | signoff_06 |
| power, workload at tt_025C_1v80 | reported | 154.1 mW, 29.0 mW of it in the clock network | signoff_06 |
| placed cells | about 38,000 | 37,232 cells after synthesis; 50,549 placed at sign-off with scan, tree, pad, hold and repair buffers and antenna diodes | signoff_06 |
| starting utilisation, aspect | 46%, 1.0 to 1.4 | 45.98% at the start, 48.96% at sign-off; 1.20 | place_09, signoff_06 |
| coverage and mutants | 90% lines and branches; 85% of 30, 70% of 20 | 99.68% lines, 99.08% branches; 27 of 30, 17 of 20 | signoff_06 |
| hand-off views | LEF, Liberty per mode, SDC, pin order | rebuilt and equal to the committed copies in `views/` (11 files) | signoff_06 rebuilt |

## What is closed and what is open

Closed:

- Specification (with floorplan, power, clock plan and clock budget, scan and the outline's
  derivation), interface, review table, verification plan and integration notes (`doc/`).
- Bit-exact Python model (`model/`), 51 checks.
- Full RTL at `IFFT_W` = 14, frozen (see above), with the CP selects held off in scan mode.
- Self-checking bench, 11 runs, passing on the RTL, with `FIGURE feed_cycles 2048`, and three
  reset-matrix runs (each reset at its minimum length in each cycle of the done and snapshot
  handshakes, and resets together) under `[[extra_bench]]`; mutants 27 of 30 and 17 of 20,
  coverage 99.68% of lines and 99.08% of branches, both in CI. The IFFT clock gate's mutant is
  now caught through the 256x32 model's count of clock edges (runs/bench_03_mutants.rst).
- Four-state Icarus reset simulation: no control output unknown after reset.
- Constraints for `func`, `shift` and `capture`; `signoff run --early` passes on the placed design.
  The locked limits give the functional clocks their `shift` entries.
- Flow to GDS: synthesis, floorplan from the data flow, power grid with IR feed points, scan
  replacement and stitching by location, timing-driven placement with wire estimates fitted to
  the extraction (runs/wire_rc_01.rst), clock trees built by the flow with cloned gates, a load
  and edge limit on every level and padding for early branches and leaves
  (runs/clock_02_tree.rst), shift-mode hold repair, global routing with repair, detailed routing
  with antenna rounds and fill, an ECO in two rounds, each on the sign-off extraction of the
  routed database before it, that balances the clock trees again (taking out pads that extraction
  turned into the latest branches, runs/clock_03_balance.rst), repairs slew, capacitance, setup
  and hold at ss, tt and ff (the second round buffering the drivers of nets that routed long,
  runs/eco_03_electrical.rst), and routes only the nets it changed, the GDS, and the hand-off
  views. `make signoff` builds all of it from a clean checkout
  and runs the whole sign-off and the project's own checks.
- The whole sign-off run on route_06 with its two ECO rounds (signoff_06): SIGNOFF PASS, with
  setup and hold in every mode at every corner, slew, capacitance and fanout (signoff_05 had 19
  data pins over the slew limit), the clock check, DRC and LVS clean, equivalence, antenna,
  routing, crossings, IR drop, power, parasitics, the die-area goal, the rebuilt hand-off views
  and all 22 gate-level runs, the OCC run included.
- Own checks on the same database (`make checks`): clock skew within 0.6 ns at every corner,
  scan chain structure, scan shift through every chain, OCC capture with zero delay and with the
  ss and ff SDF, four-state reset; each was seen to fail on a damaged input.
- Hand-off views from one final database (`make handoff`): GDS, abstract LEF with the met4
  straps as supply pins, Liberty for each mode at ss, tt and ff written one corner a session,
  netlists, SPEF per corner, the SoC's SDC per mode and corner, and the pin order. The LEF, the
  Liberty models and the pin order are committed in `views/` (`make release_views`), and the
  Liberty models agree with the flat block within 14.8 ps (runs/handoff_01.rst for the method,
  runs/signoff_06.rst for the current views).

Open (each with its figure in `signoff/pending` or the run records):

- Clock insertion at ss (`scripts/clock_tree.sh`): 4.306 ns (clk_core), 4.310 ns (clk_smp),
  4.269 ns (clk_cfg) and 4.276 ns (scan_clk in shift) against 4.0 ns; tt and ff are within. Four
  tree designs have been routed and extracted (runs/clock_02_tree.rst, runs/clock_03_balance.rst).
  The balance no longer sets the figure: without any pads the trees end at 4.08 ns (clk_core) and
  4.29 ns (clk_smp) on the extraction, behind long tree nets of 0.30 to 0.38 pF and a 0.91 ns front
  end, with the clock pins and OCCs at the south-west corner, 4.2 mm from the latest clk_smp
  sink (the farthest lies 4.6 mm away). Splitting those nets did not help on estimates, and the one faster buffer is on the kit's
  list of cells not to use. A clock entry nearer the middle of the south edge, about a third
  shorter to the east, is the next design; it moves pins of the interface.
- The ECO rounds' balance lands about 0.1 ns later than it expects at the latest sinks, since the
  router lays the tree nets whose pins moved again (runs/clock_03_balance.rst).
- `signoff/prs_tx.toml` adds port entries for `shift` mode, where every port register runs on
  `scan_clk`, against the smallest functional budgets.
- Seven mutants in the draws of signoff_04 survived; one is now caught. The six left (4, 13, 30,
  90, 100, 107) are proved unreachable from the ports in runs/bench_03_mutants.rst, 13 by a bound
  over every PRS input (`tb/ifft_stage_bound.py`). The three reset-matrix runs are counted by the
  coverage and mutant checks only, since the bench's own 40 s budget is nearly used by its eleven
  runs. After a release of `rst_smp_n` the timing unit takes a done toggle that stands at 1 as a
  done, which has no effect at the ports and which the specification does not describe.
- The models in `views/` carry no on-chip variation, and their insertion counts only with
  propagated clocks (doc/integration.rst).
- The ECO's detailed route can stop on a pin without an access point (DRT-1231); the stage then
  takes the named nets' wires off and routes again in a new session. That retry worked on
  route_04 and on the second round of route_06 (eco_10, one clock pin of a padded gate).

## Release

Release 1.1 is the commit tagged `v1.1`. Its flow is that of `d8feb04`, with the two ECO
recipes of the Makefile merged into one in `aae70e6` (the same commands, and no stage of the
clean clone reran), and its views, pending list and sign-off configuration are those of
`e9b9eb0`; the later commits add only records and documents, and reword the project's own
insertion row of the pending list, which the sign-off command does not judge. It is judged by run signoff_06, `make signoff` in the clean clone described above,
which ended SIGNOFF PASS (30 checks passed, none open), and by `make checks` in the same run,
where every check passed except the clock insertion at ss (4.27 to 4.31 ns against 4.0 ns). The
release bars of `signoff run --release` were not run.

Release 1.0 (tag `v1.0`, signoff_05) ended SIGNOFF OPEN with electrical open.

## Using it

The project needs these tools, all installed on the build machine: `signoff` (the sign-off
command), Yosys with read_slang, OpenROAD, Verilator 5, Icarus Verilog, KLayout's Python module,
Python 3.11 with pytest, GNU make, and the sky130A PDK with sky130_fd_sc_hd and
sky130_sram_macros under `$PDK_ROOT` (default `/opt/pdk`).

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, bench, mutants and coverage, four-state reset simulation, flow through placement with scan stitching, early sign-off, floorplan and scan chain checks |
| `make place` | synthesis, floorplan, power grid, scan stitching and placement into `build/` |
| `make cts`, `make hold`, `make grt`, `make route` | clock trees with repair, shift-mode hold repair, global routing with repair, detailed routing with antenna repair and fill |
| `make eco`, `make eco2` | the two ECO rounds: sign-off extraction of the routed database, then `flow/eco.tcl`: the clock balance of `flow/clock_eco.tcl`, slew, capacitance, setup and hold repair on it and an incremental global route, then `flow/eco_route.tcl`: detailed route, antenna rounds and fill; the first round works on `build/route/`, the second (`ECO_ROUND=2`) on the first's result in `build/eco/`, and the final stage reads `build/eco2/` |
| `make final`, `make gds`, `make handoff` | final database and netlist, GDS, hand-off views (netlists, abstract LEF, SPEF, Liberty per mode and corner, SDC, pin order) from an extraction of the final database |
| `make release_views` | copies the hand-off LEF, Liberty models and pin order into `views/`, to be committed |
| `make checks` | the project's own checks on the final design: clock-tree insertion and skew per corner, scan chains, scan shift and OCC capture simulations, four-state reset |
| `make signoff` | everything above from a clean checkout, then `signoff run signoff/prs_tx.toml` and `make checks` |
| `make bench` | `signoff run signoff/prs_tx.toml --only lock,design,bench,mutants,coverage` |
| `make early` | `signoff run signoff/prs_tx.toml --early build/place/prs_tx.odb` |

`make ci` is what CI runs (`.ci/run`, which installs Icarus Verilog, make, Python and pytest
from the distribution where they are missing). It took 25 minutes on 4 threads from a clean clone
of `e5121c1` with an empty HOME. From a clean checkout `make signoff` takes about three
and a half hours on 8 threads (route_06 from a clean clone: synthesis and placement 13 minutes,
clock stage 7, global routing 4, detailed routing with its antenna rounds 58; from signoff_06:
the first ECO round 50, the second 37 with one retry of its detailed route, final database,
GDS and hand-off 6, the sign-off run 34 and the own checks 7). Each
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
| `runs/` | run table and records |
