# prs_tx: PRS transmit baseband

`prs_tx` is the PRS transmit baseband of a positioning beacon in sky130hd. It builds four PRS
layers to TS 38.211 on a 78 MHz core clock, turns each symbol into the time domain with one shared
512-point IFFT, and sends the layers with their cyclic prefix to the RF neighbours at 15.36 Msps
each on the 61.44 MHz sample clock. A timing unit aligns the frame count to the SoC's PPS and time
of day, and its DPLL steers the RF synthesizer. The block is flat, with ten SRAM macros, and is
configured over AXI4-Lite.

![Routed prs_tx](doc/images/prs_tx_routed.png)

The picture shows the routed design after its ECO (route_05 with eco_07): the eight CP buffers in
two columns on the east side with their channels, the two IFFT delay lines mid-west, and the
standard cells.

**Status: not signed off.** The whole sign-off run on the current design (signoff_04, on route_05
with its ECO, built by the flow of commit `fe637f4` from the RTL of `f792307`, judged with the
configuration and bench of `65aa64c`) ends SIGNOFF OPEN:
27 checks pass and two stay open. Setup and hold are met in every mode at ss, tt and ff (worst
setup +0.349 ns at ss, worst hold +0.067 ns at ff). DRC, LVS, equivalence, antenna, routing,
crossings, IR drop, power and every gate-level run pass, the OCC run included. Open are 27 pins
over the slew limit at ss (22 on the clock trees) and one SRAM read pin 0.17 fF over its
capacitance limit (electrical), and 88 clock pins over 150 ps of slew at tt (clocks). The
project's own clock check finds clk_core skew 1.010 ns at ss against 0.6 ns, and insertion at ss
of 4.24 to 4.53 ns against 4.0 ns.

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
| placed standard cells (no taps, fill or diodes) | 38,292 at placement (run place_07); 43,366 at placement with the fitted wire values (place_08); 45,698 at sign-off with tree, hold and repair buffers, and 2,854 diodes besides (signoff_04) |
| core outline | 2,835.44 um x 2,363.68 um, aspect 1.20 |
| die outline | 2,855.68 um x 2,385.44 um |
| starting utilisation | 45.98% (cells, taps and macros over the core) |

The outline follows from 46% starting utilisation at aspect 1.2, as derived in the
specification's floorplan section, and is held in `flow/settings.tcl`.

## Targets

Figures come from run signoff_04, the whole sign-off run on route_05 with its ECO (eco_07), built
by the flow of commit `fe637f4` from the RTL of `f792307`, unless the run column says otherwise
(runs in `runs/runs.csv` and `runs/signoff.csv`, records in `runs/`). Clock-tree figures come from
`scripts/clock_tree.sh` on the same database with the signoff_04 extraction. SRAM timing rests on the typical-only view with a 10%
derate, so those figures are estimates.

| target | specification | measured | run |
|---|---|---|---|
| setup, every mode, ss_100C_1v60 with 5% OCV | slack >= 0 | +0.349 ns in func and capture (u_fft.twiddle32_im[1] to u_fft.stage7_im[0]); shift +3.98 ns | signoff_04 |
| hold, every mode, ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 | slack >= 0 | +0.292 ns at ss, +0.154 ns at tt, +0.067 ns at ff (shift, held_pps_period[4] to pps_period[4]) | signoff_04 |
| skew within clk_core and within clk_smp | <= 0.6 ns | ss 1.010 and 0.591 ns, tt 0.555 and 0.335 ns, ff 0.334 and 0.212 ns | route_05 with eco_07, `scripts/clock_tree.sh` |
| insertion, corner pin through OCC to any sink | <= 4.0 ns | ss 4.532 ns (clk_core), 4.416 ns (clk_smp), 4.239 ns (clk_cfg), 4.259 ns (scan_clk in shift); tt 2.449 ns; ff 1.584 ns | same |
| static IR drop per rail | <= 2.5% | 1.06% VPWR, 0.66% VGND, fed at the assumed SoC met5 crossings | signoff_04 |
| scan: 8 chains within 10%, lockup latch at each OCC domain change | yes | 8 chains of 1,068 to 1,069 registers (0.1%), 2 lockup latches; shift simulation passes through every chain (1,197 shift cycles) | final netlist of signoff_04, `scripts/scan_chains.py`, `scripts/scan_shift.sh` |
| OCC capture: two pulses at the functional period, no runt, clean return to shift | yes | passes for both OCCs with zero delay and with the ss_100C_1v60 and ff_n40C_1v95 SDF of the sign-off extraction; the bench's gate-level OCC run passes on the final netlist | `scripts/occ_capture.sh`; signoff_04 gatesim |
| no control output unknown after reset (Icarus, four-state) | yes | passes: 9 control outputs, 312 samples | `scripts/four_state_reset.sh` at `65aa64c` |
| throughput, FIGURE feed_cycles | <= 2,048 | 2,048 | signoff_04 bench |
| DRC and LVS | clean | 0 DRC markers (236 KLayout rules); LVS clean | signoff_04 |
| antenna | none | none | signoff_04 |
| power, workload at tt_025C_1v80 | reported | 146.7 mW | signoff_04 |
| placed cells | about 38,000 | 37,232 cells after synthesis; 48,552 at sign-off with scan, tree, hold and repair buffers and 2,854 diodes (45,698 without the diodes) | signoff_04 |
| starting utilisation, aspect | 46%, 1.0 to 1.4 | 45.98% at the start, 48.65% at sign-off; 1.20 | place_09, signoff_04 |
| coverage and mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.68% lines, 99.08% branches; 26 of 30, 17 of 20 | signoff_04 |

## What is closed and what is open

Closed:

- Specification (with floorplan, power, clock plan, scan and the outline's derivation),
  interface, review table and verification plan (`doc/`).
- Bit-exact Python model (`model/`), 51 checks.
- Full RTL at `IFFT_W` = 14, frozen (see above), with the CP selects held off in scan mode.
- Self-checking bench, 11 runs, passing on the RTL, with `FIGURE feed_cycles 2048`; mutants
  26 of 30 and 17 of 20, coverage 99.68% of lines and 99.08% of branches, both in CI. The SRAM
  model's scan-mode check was seen to fail on an RTL without the CP select hold (test=occ at
  94,511 ns).
- Four-state Icarus reset simulation: no control output unknown after reset.
- Constraints for `func`, `shift` and `capture`; `signoff run --early` passes on the placed design.
- Flow to GDS: synthesis, floorplan from the data flow, power grid with IR feed points, scan
  replacement and stitching by location, timing-driven placement with wire estimates fitted to
  the extraction (runs/wire_rc_01.rst), clock trees built by the flow with cloned gates, a load
  limit and a balancing pass (runs/cts_02_own_tree.rst), drawn with the default width and
  spacing (runs/eco_02.rst), shift-mode hold repair, global routing with fifteen extra rounds and
  repair, detailed routing with antenna rounds and fill, an ECO on the sign-off extraction that
  repairs slew, capacitance, setup and hold at ss, tt and ff and routes only the nets it changed
  (runs/eco_02.rst, runs/route_05.rst), the GDS with the kit's layers, and the hand-off views.
  `make signoff` builds all of it from a clean checkout and runs the whole sign-off; the final
  stage reads the ECO's database.
- On route_05 with its ECO (signoff_04): setup and hold in every mode at every corner, DRC and
  LVS clean, equivalence proved, antenna, routing, crossings (with the chain-end entry naming
  route_05's stitching), IR drop, power, parasitics and all 22 gate-level runs, the OCC run
  included.
- Own checks on the same database: scan chain structure, scan shift through every chain, OCC
  capture with zero delay and with the ss and ff SDF, four-state reset; each was seen to fail on
  a damaged input.

Open (each with its figure in `signoff/pending` or the run records):

- Electrical at ss (signoff_04): 27 pins over the 0.75 ns slew limit, worst
  `clk_core_tree_3_38/A` at 0.935 ns. 22 of them are on the clock trees: the output and twelve
  loads of `clk_core_tree_2_4` (a clkbuf_16 with twelve loads), and nets behind tree buffers
  that the clock stage downsized on placement estimates. The ECO leaves the clock network to the
  clock stage. The rest are an antenna diode (0.814 ns) and four data pins up to 0.766 ns, which
  the ECO's own estimate had not shown. One SRAM read pin, `u_cp.u_ram_l0b.u_macro/dout1[16]`,
  carries 27.73 fF against 27.56 fF.
- Clocks (signoff_04): 88 of 8,557 clock pins over 150 ps of slew at tt, worst 158.4 ps at
  `u_dpll.fcw_nom[20]/CLK`, on leaf nets.
- Clock trees, extracted (`scripts/clock_tree.sh`): clk_core skew at ss 1.010 ns against 0.6 ns
  (clk_smp 0.591 ns, and every clock at tt and ff, within); insertion at ss 4.53 ns (clk_core),
  4.42 ns (clk_smp), 4.24 ns (clk_cfg), 4.26 ns (scan_clk) against 4.0 ns, tt and ff within. The
  trees are balanced on placement estimates. A balance on the global routes was tried in the
  global-route stage (grt_06a): it spread clk_core from 3.943 to 4.515 ns to 3.831 to 4.535 ns,
  and the repair after it stopped with EST-0104, so it is not in the flow. The specification
  already states that the 4.0 ns cap needs a faster OCC path or fewer, stronger levels than
  sky130hd's largest clock buffer allows.
- `signoff/prs_tx.toml` adds port entries for `shift` mode, where every port register runs on
  `scan_clk`, against the smallest functional budgets. The locked limits give the functional
  clocks their `shift` entries.
- Seven mutants survive, each with a written reason in runs/bench_02_mutants.rst; one, a missed
  negative saturation at IFFT stage 7, cannot be reached by PRS symbols. The OCC run no longer
  reaches the `else if (running)` branch of `rtl/ifft512.sv` line 89, which an older shift phase
  covered. A mutant that drops the CP select hold on only one of the eleven select pins that
  test=occ does not drive in scan mode would survive the model's check (found in a trial
  before `f792307`); no survivor of the mutant run lies in `rtl/cp_buf.sv`.
- The ECO's detailed route can stop on a pin without an access point (DRT-1231); the stage then
  takes the named nets' wires off and routes again in a new session. That retry worked on
  route_04 (eco_06b) and was not needed on route_05.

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
| `make eco` | sign-off extraction of the routed database, then `flow/eco.tcl`: slew, capacitance, setup and hold repair on it and an incremental global route, then `flow/eco_route.tcl`: detailed route, antenna rounds and fill, into `build/eco/`, which the final stage reads |
| `make final`, `make gds`, `make handoff` | final database and netlist, GDS, hand-off views (netlists, abstract LEF, SPEF, Liberty per mode and corner, SDC, pin order) |
| `make checks` | the project's own checks on the final design: clock-tree insertion and skew per corner, scan chains, scan shift and OCC capture simulations, four-state reset |
| `make signoff` | everything above from a clean checkout, then `signoff run signoff/prs_tx.toml` and `make checks` |
| `make bench` | `signoff run signoff/prs_tx.toml --only lock,design,bench,mutants,coverage` |
| `make early` | `signoff run signoff/prs_tx.toml --early build/place/prs_tx.odb` |

`make ci` is what CI runs (`.ci/run`). It took 19 minutes on 8 threads from a clean clone of
`c7be164` with an empty HOME. From a clean checkout `make signoff` takes about two and a half
hours (runs/route_05.rst: placement 10 minutes, clock stage 6, global routing 4, detailed routing
with its antenna rounds 56 on 10 threads, the ECO 26 on 8, the sign-off run 33 on 12). Each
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
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, IR feed points and pending items |
| `doc/` | specification, interface, design review, verification plan |
| `runs/` | run table and records |
