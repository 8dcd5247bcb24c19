# prs_tx: PRS transmit baseband

`prs_tx` is the PRS transmit baseband of a positioning beacon in sky130hd. It builds four PRS
layers to TS 38.211 on a 78 MHz core clock, turns each symbol into the time domain with one shared
512-point IFFT, and sends the layers with their cyclic prefix to the RF neighbours at 15.36 Msps
each on the 61.44 MHz sample clock. A timing unit aligns the frame count to the SoC's PPS and time
of day, and its DPLL steers the RF synthesizer. The block is flat, with ten SRAM macros, and is
configured over AXI4-Lite.

![Routed prs_tx](doc/images/prs_tx_routed.png)

The picture shows the routed design after its ECO (route_06 with eco_08): the eight CP buffers in
two columns on the east side with their channels, the two IFFT delay lines mid-west, and the
standard cells.

**Status: not signed off.** The whole sign-off run on the current design (signoff_05, on route_06
with its ECO eco_08) ends SIGNOFF OPEN: every check passes except electrical, which is open.
The layout was built by `make signoff` from a clean clone. Its synthesis to detailed routing ran
on the flow of commit `d0e5399`, and the clone took the commits up to `1feab27` before its ECO
and sign-off stages. Those commits change only the ECO, a bench model, the pending list and the
documents, and the working build gave the same route, final database and GDS byte for byte. The
RTL is that of `f792307`. Setup and hold are met in every mode at ss, tt and ff (worst setup
+0.302 ns at ss, worst hold +0.065 ns at ff). The clock network passes the sign-off clock
check, and the project's own clock check finds skew within 0.6 ns for clk_core and clk_smp at
every corner. Two targets stay open. At ss, 19 data pins are over the 0.75 ns slew limit
(worst 0.839 ns). The 4.0 ns insertion cap is also missed at ss, by 0.22 to 0.49 ns
(4.22 to 4.49 ns), after three routed tree designs. Release 1.0 is this state (see Release).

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
| placed standard cells (no taps, fill or diodes) | 38,292 at placement (run place_07); 43,366 at placement with the fitted wire values (place_08); 50,131 placed cells at sign-off with tree, pad, hold and repair buffers and the antenna diodes (signoff_05) |
| core outline | 2,835.44 um x 2,363.68 um, aspect 1.20 |
| die outline | 2,855.68 um x 2,385.44 um |
| starting utilisation | 45.98% (cells, taps and macros over the core) |

The outline follows from 46% starting utilisation at aspect 1.2, as derived in the
specification's floorplan section, and is held in `flow/settings.tcl`.

## Targets

Figures come from run signoff_05, the whole sign-off run on route_06 with its ECO (eco_08), unless
the run column says otherwise (runs in `runs/runs.csv` and `runs/signoff.csv`, records in
`runs/`). Clock-tree figures come from `scripts/clock_tree.sh` on the same database with its
extraction. SRAM timing rests on the typical-only view with a 10% derate, so those figures are
estimates.

| target | specification | measured | run |
|---|---|---|---|
| setup, every mode, ss_100C_1v60 with 5% OCV | slack >= 0 | +0.302 ns in func and capture (u_fft.u_stage7.rotate to u_fft.u_line4.line[16]); shift +2.96 ns | signoff_05 |
| hold, every mode, ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 | slack >= 0 | +0.239 ns at ss, +0.144 ns at tt, +0.065 ns at ff (shift, snap_ack_toggle to u_regs.u_snap_ack_sync.meta) | signoff_05 |
| skew within clk_core and within clk_smp | <= 0.6 ns | ss 0.583 and 0.435 ns, tt 0.330 and 0.246 ns, ff 0.192 and 0.151 ns | route_06 with eco_08, `scripts/clock_tree.sh` |
| insertion, corner pin through OCC to any sink | <= 4.0 ns | **missed at ss:** 4.383 ns (clk_core), 4.494 ns (clk_smp), 4.217 ns (clk_cfg), 4.224 ns (scan_clk in shift); tt 2.421 ns; ff 1.551 ns | same |
| clock edges (sign-off clocks check) | propagated, sharp, ports near the mean arrival | passes (signoff_04 had 88 register clock pins over 150 ps at tt) | signoff_05 |
| slew, capacitance and fanout | Liberty and SDC limits | **19 data pins over 0.75 ns at ss**, worst 0.839 ns; no clock pin; capacitance and fanout pass | signoff_05 |
| static IR drop per rail | <= 2.5% | 0.94% VPWR, 0.51% VGND, fed at the assumed SoC met5 crossings | signoff_05 |
| scan: 8 chains within 10%, lockup latch at each OCC domain change | yes | 8 chains of 1,068 to 1,069 registers (0.1%), 2 lockup latches; shift simulation passes through every chain (1,197 shift cycles) | final netlist of signoff_05, `scripts/scan_chains.py`, `scripts/scan_shift.sh` |
| OCC capture: two pulses at the functional period, no runt, clean return to shift | yes | passes for both OCCs with zero delay and with the ss_100C_1v60 and ff_n40C_1v95 SDF of the extraction; the bench's gate-level OCC run passes on the final netlist | `scripts/occ_capture.sh`; signoff_05 gatesim |
| no control output unknown after reset (Icarus, four-state) | yes | passes: 9 control outputs, 312 samples | `scripts/four_state_reset.sh` |
| throughput, FIGURE feed_cycles | <= 2,048 | 2,048 | signoff_05 bench |
| DRC and LVS | clean | 0 DRC markers (236 KLayout rules); LVS clean | signoff_05 |
| antenna | none | none | signoff_05 |
| power, workload at tt_025C_1v80 | reported | 153.1 mW, 28.1 mW of it in the clock network | signoff_05 |
| placed cells | about 38,000 | 37,232 cells after synthesis; 50,131 placed at sign-off with scan, tree, pad, hold and repair buffers and antenna diodes | signoff_05 |
| starting utilisation, aspect | 46%, 1.0 to 1.4 | 45.98% at the start, 48.92% at sign-off; 1.20 | place_09, signoff_05 |
| coverage and mutants | 90% lines and branches; 85% of 30, 70% of 20 | 99.68% lines, 99.08% branches; 27 of 30, 17 of 20 | signoff_05 |
| hand-off views | LEF, Liberty per mode, SDC, pin order | rebuilt and equal to the committed copies in `views/` (11 files) | signoff_05 rebuilt |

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
  with antenna rounds and fill, an ECO on the sign-off extraction that balances the clock trees
  again, repairs slew, capacitance, setup and hold at ss, tt and ff, and routes only the nets it
  changed, the GDS, and the hand-off views. `make signoff` builds all of it from a clean checkout
  and runs the whole sign-off and the project's own checks.
- On route_06 with its ECO (signoff_05): setup and hold in every mode at every corner, the
  sign-off clock check (signoff_04 had 88 register clock pins over 150 ps at tt and 22 tree pins
  over the slew limit), capacitance (the SRAM read pin of signoff_04 included), DRC and LVS clean,
  equivalence, antenna, routing, crossings, IR drop, power, parasitics, the die-area goal, the
  rebuilt hand-off views and all 22 gate-level runs, the OCC run included.
- Own checks on the same database (`make checks`): clock skew within 0.6 ns at every corner,
  scan chain structure, scan shift through every chain, OCC capture with zero delay and with the
  ss and ff SDF, four-state reset; each was seen to fail on a damaged input.
- Hand-off views from one final database (`make handoff`): GDS, abstract LEF with the met4
  straps as supply pins, Liberty for each mode at ss, tt and ff written one corner a session,
  netlists, SPEF per corner, the SoC's SDC per mode and corner, and the pin order. The LEF, the
  Liberty models and the pin order are committed in `views/` (`make release_views`), and the
  Liberty models agree with the flat block within 1% (runs/handoff_01.rst).

Open (each with its figure in `signoff/pending` or the run records):

- Electrical at ss (signoff_05): 19 data pins over the 0.75 ns slew limit, worst
  `u_regs.sat_count_last[8]/SCD` at 0.839 ns. The ECO repaired every slew miss of the extraction
  with a 15% margin on its estimates, and these nets came out of the detailed route longer than
  estimated. A second ECO round on the new extraction, or a larger margin for weak drivers on
  long nets, is the next step.
- Clock insertion at ss (`scripts/clock_tree.sh`): 4.383 ns (clk_core), 4.494 ns (clk_smp),
  4.217 ns (clk_cfg) and 4.224 ns (scan_clk in shift) against 4.0 ns; tt and ff are within.
  Three tree designs have been routed and extracted (runs/clock_02_tree.rst). The clock budget in
  the specification leaves about 2.6 ns for the tree behind the 0.94 ns front end and the 0.5 ns
  leaf gate. The balance's pads on the latest branches overshoot their counted 0.30 ns by about
  0.1 ns each on extraction, which the next balance should count and take back.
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
  route_04 and was not needed on route_05 or route_06.

## Release

Release 1.0 is the commit tagged `v1.0`. Its flow, constraints, bench and sign-off
configuration are those of `1feab27`, and the commit adds only records and documents. It is
judged by run signoff_05, `make signoff` in the clean clone described above, which ended
SIGNOFF OPEN (29 checks passed, electrical open), and by `make checks` in the same run, where
every check passed except the clock insertion at ss. Release 1.0 is not signed off.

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
| `make eco` | sign-off extraction of the routed database, then `flow/eco.tcl`: the clock balance of `flow/clock_eco.tcl`, slew, capacitance, setup and hold repair on it and an incremental global route, then `flow/eco_route.tcl`: detailed route, antenna rounds and fill, into `build/eco/`, which the final stage reads |
| `make final`, `make gds`, `make handoff` | final database and netlist, GDS, hand-off views (netlists, abstract LEF, SPEF, Liberty per mode and corner, SDC, pin order) from an extraction of the final database |
| `make release_views` | copies the hand-off LEF, Liberty models and pin order into `views/`, to be committed |
| `make checks` | the project's own checks on the final design: clock-tree insertion and skew per corner, scan chains, scan shift and OCC capture simulations, four-state reset |
| `make signoff` | everything above from a clean checkout, then `signoff run signoff/prs_tx.toml` and `make checks` |
| `make bench` | `signoff run signoff/prs_tx.toml --only lock,design,bench,mutants,coverage` |
| `make early` | `signoff run signoff/prs_tx.toml --early build/place/prs_tx.odb` |

`make ci` is what CI runs (`.ci/run`, which installs Icarus Verilog, make, Python and pytest
from the distribution where they are missing). It took 18 minutes on 4 threads, on a machine busy with a
flow run, from a clean clone of `1feab27` with an empty HOME. From a clean checkout `make signoff` takes about three
hours on 8 threads (route_06 from the clean clone: synthesis and placement 13 minutes, clock
stage 7, global routing 4, detailed routing with its antenna rounds 58, the ECO 45, hand-off 5,
the sign-off run about 35). Each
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
