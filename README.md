# prs_tx: PRS transmit baseband

`prs_tx` is the PRS transmit baseband of a positioning beacon in sky130hd. It builds four PRS
layers to TS 38.211 on a 78 MHz core clock, turns each symbol into the time domain with one shared
512-point IFFT, and sends the layers with their cyclic prefix to the RF neighbours at 15.36 Msps
each on the 61.44 MHz sample clock. A timing unit aligns the frame count to the SoC's PPS and time
of day, and its DPLL steers the RF synthesizer. The block is flat, with ten SRAM macros, and is
configured over AXI4-Lite.

![Routed prs_tx](doc/images/prs_tx_routed.png)

The picture shows the routed design (run route_04): the eight CP buffers in two columns on the
east side with their channels, the two IFFT delay lines mid-west, and the standard cells.

**Status: not signed off.** The current flow has routed the design with no router violation
(route_04, commit `b49f7b2`) and streamed it to GDS, and the whole sign-off run has been made on it
(signoff_03). DRC, LVS, equivalence, routing, IR drop and power pass. Setup misses by 0.435 ns on two SRAM read paths, hold misses at
every corner on a few dozen endpoints, and 512 pins break the slew limit at ss; one net breaks an
antenna rule, and the OCC run fails on the final netlist. Five trials of the ECO stage on route_04
(runs/eco_01.rst, from commit `534f047` and working copies of it) repaired setup, hold and slew on
the extracted parasitics but produced no routed database, so the final stage still reads route_04.

## RTL freeze

The RTL is frozen at commit `407b078`, the last commit that changed `rtl/` or `design.json`. From
here on an RTL change needs a reason from a report, a review or a failing test, named in its
commit.

| item | value |
|---|---|
| `IFFT_W` | 14 |
| placed standard cells (no taps, fill or diodes) | 38,292 at placement (run place_07); 43,366 at placement with the fitted wire values (place_08); 48,485 at sign-off with tree, hold and repair buffers and diodes (signoff_03) |
| core outline | 2,835.44 um x 2,363.68 um, aspect 1.20 |
| die outline | 2,855.68 um x 2,385.44 um |
| starting utilisation | 45.98% (cells, taps and macros over the core) |

The outline follows from 46% starting utilisation at aspect 1.2, as derived in the
specification's floorplan section, and is held in `flow/settings.tcl`.

## Targets

Figures come from run signoff_03, the whole sign-off run on the routed database route_04, built
by the flow of commit `b49f7b2`, unless the run column says otherwise (runs in `runs/runs.csv`
and `runs/signoff.csv`, records in `runs/`). Clock-tree figures come from `scripts/clock_tree.sh`
on route_04 with the signoff_03 extraction. SRAM timing rests on the typical-only view with a 10%
derate, so those figures are estimates.

| target | specification | measured | run |
|---|---|---|---|
| setup, every mode, ss_100C_1v60 with 5% OCV | slack >= 0 | func and capture -0.435 ns (2 endpoints, an SRAM read net that a buffer drives round the macro row); shift met | signoff_03 |
| hold, every mode, ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 | slack >= 0 | -0.346 ns at ss into u_dl256 din0 (9 endpoints); -0.195 ns at tt (17) and -0.151 ns at ff (27 to 28) on scan-data pins | signoff_03 |
| skew within clk_core and within clk_smp | <= 0.6 ns | ss 1.366 and 0.764 ns, tt 0.703 and 0.450 ns, ff 0.440 and 0.293 ns | route_04, `scripts/clock_tree.sh` |
| insertion, corner pin through OCC to any sink | <= 4.0 ns | ss 4.731 ns (clk_core), 4.468 ns (clk_smp), 4.128 ns (clk_cfg), 4.394 ns (scan_clk in shift); tt 2.544 ns; ff 1.652 ns | same |
| static IR drop per rail | <= 2.5% | 1.04% VPWR, 0.74% VGND, fed at the assumed SoC met5 crossings | signoff_03 |
| scan: 8 chains within 10%, lockup latch at each OCC domain change | yes | 8 chains of 1,068 to 1,069 registers (0.1%), 2 lockup latches; shift simulation passes through every chain | route_04 netlist, `scripts/scan_chains.py`, `scripts/scan_shift.sh` |
| OCC capture: two pulses at the functional period, no runt, clean return to shift | yes | passes for both OCCs with zero delay and with the ss_100C_1v60 and ff_n40C_1v95 SDF of the sign-off extraction; the bench's gate-level OCC run fails on the final netlist (see below) | route_04, `scripts/occ_capture.sh`; signoff_03 |
| no control output unknown after reset (Icarus, four-state) | yes | passes: 9 control outputs, 312 samples | `scripts/four_state_reset.sh` at `b49f7b2` |
| throughput, FIGURE feed_cycles | <= 2,048 | 2,048 | signoff_03 bench |
| DRC and LVS | clean | 0 DRC markers; LVS clean | signoff_03 |
| antenna | none | 1 net (ratio 1,232 against 400) | signoff_03 |
| power, workload at tt_025C_1v80 | reported | 148.4 mW | signoff_03 |
| placed cells | about 38,000 | 43,366 at placement (38,292 before the fitted wire values); 48,485 at sign-off with tree, hold and repair buffers and 2,579 diodes | place_08, signoff_03 |
| starting utilisation, aspect | 46%, 1.0 to 1.4 | 45.98% at the start, 48.79% at sign-off; 1.20 | place_07, signoff_03 |
| coverage and mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.68% lines, 99.08% branches; 26 of 30, 17 of 20 | `make bench` at `8bf0be9`; mutants again in signoff_03 |

## What is closed and what is open

Closed:

- Specification (with floorplan, power, clock plan, scan and the outline's derivation),
  interface, review table and verification plan (`doc/`).
- Bit-exact Python model (`model/`), 51 checks.
- Full RTL at `IFFT_W` = 14, frozen (see above).
- Self-checking bench, 11 runs, passing on the RTL, with `FIGURE feed_cycles 2048`; mutants
  26 of 30 and 17 of 20, coverage 99.68% of lines and 99.08% of branches, both in CI.
- Four-state Icarus reset simulation: no control output unknown after reset.
- Constraints for `func`, `shift` and `capture`; `signoff run --early` passes on the placed design.
- Flow to GDS: synthesis, floorplan from the data flow, power grid with IR feed points, scan
  replacement and stitching by location, timing-driven placement with wire estimates fitted to
  the extraction (runs/wire_rc_01.rst), clock trees built by the flow with cloned gates, a load
  limit and a balancing pass (runs/cts_02_own_tree.rst), shift-mode hold repair, global routing
  with fifteen extra rounds and repair (runs/route_04.rst), detailed routing with three antenna
  rounds and fill, the GDS with the kit's layers, and the hand-off views. `make signoff` builds
  all of it from a clean checkout and runs the whole sign-off.
- On route_04 (signoff_03): DRC and LVS clean, equivalence proved, no routing violation, IR drop
  and power within limits. Crossings pass with the chain-end entry updated to the current
  stitching (checked with `--only crossings` on the same layout, runs/signoff_03.rst).
- Own checks on route_04: scan chain structure, scan shift through every chain, OCC capture with
  zero delay and with the ss and ff SDF, four-state reset; each was seen to fail on a damaged
  input.

Open (each with its figure in `signoff/pending` or the run records):

- Timing on route_04: setup -0.435 ns at ss on two SRAM read paths whose repair buffer drives
  747 fF round the macro row; hold -0.346 ns at ss into the u_dl256 write data, where the extracted clock
  reaches the macro later than the estimate, and -0.195 ns at tt and -0.151 ns at ff on scan-data pins. The ECO stage
  (`make eco`) now repairs at ss, tt and ff on the sign-off extraction. On route_04 its own
  report before routing reads func setup +0.218 ns, hold met at every corner in func and
  capture, one shift hold endpoint 0.039 ns short at ff, and 51 slew pins (runs/eco_01.rst).
  Routing the change failed in every trial: a full reroute (eco_01) was still in its antenna
  rounds after 2 h 50 min, and routing only the 756 changed nets around the kept wires left
  3,541 router violations (eco_05). The final stage does not read the ECO.
- Electrical on route_04: 512 pins over the slew limit at ss (61 at tt, 43 at ff), 7 over
  capacitance, SRAM read pins up to 33.7 fF against 27.56 fF. The worst sit on nets that global
  routing had first run over a macro and the detailed router took round it.
- Clock trees, extracted: insertion at ss 4.73 ns (clk_core), 4.47 ns (clk_smp), 4.13 ns
  (clk_cfg), 4.39 ns (scan_clk) against 4.0 ns; skew at ss 1.37 ns (clk_core) and 0.76 ns
  (clk_smp), at tt 0.70 ns (clk_core), against 0.6 ns; ff within both. Sign-off adds clk_core
  port-register skew 0.543 ns against 0.5 ns and 89 clock pins over 150 ps at tt. The trees were
  balanced on placement estimates, which give clk_core 0.444 ns of skew at ss on the same
  database; a few branch nets detour round the macro row. A trial balance on the extracted
  parasitics (eco_02) brought the clk_core registers within 3.694 to 4.210 ns before routing,
  but its rerouted clock nets congested the global route, and it is not in the repository.
- One antenna net (net22912, ratio 1,232 against 400) left after the route stage's three rounds.
- The bench's OCC run (test=occ) fails on the final netlist of route_04 in four of its runs: the
  SRAM model reports a CP buffer written while it is read. The stop falls in the first shift on
  `scan_clk` after the two captures, whose checks print and pass, while the shift's own message
  does not. In shift the chain registers drive the CP macros' selects with shifted data, and
  `scan_clk` clocks both ports. The synthesized netlist has no chains yet and passes. The planned
  change holds the CP selects off while `scan_mode` is 1, with a model check that fails without
  it; it touches the frozen RTL and needs the whole flow again, so it is not in this commit.
- Antenna repair after detailed routing took three reroutes, 82 of the route stage's 154
  minutes. With the global routes nearly free of overflow it can move back ahead of the detailed
  router; that has not been tried.
- `signoff/prs_tx.toml` adds clock and port entries for `shift` mode, because the OCC controllers
  run on the functional clocks there and the locked limits give those clocks no `shift` entry.
- Seven mutants survive, each with a written reason in runs/bench_02_mutants.rst; one, a missed
  negative saturation at IFFT stage 7, cannot be reached by PRS symbols. The new OCC run no longer
  reaches the `else if (running)` branch of `rtl/ifft512.sv` line 89, which the old shift phase
  covered.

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
| `make eco` | sign-off extraction of the routed database, then `flow/eco.tcl`: slew, capacitance, setup and hold repair on it and rerouting, into `build/eco/` (the final stage does not read it yet) |
| `make final`, `make gds`, `make handoff` | final database and netlist, GDS, hand-off views (netlists, abstract LEF, SPEF, Liberty per mode and corner, SDC, pin order) |
| `make checks` | the project's own checks on the final design: clock-tree insertion and skew per corner, scan chains, scan shift and OCC capture simulations, four-state reset |
| `make signoff` | everything above from a clean checkout, then `signoff run signoff/prs_tx.toml` and `make checks` |
| `make bench` | `signoff run signoff/prs_tx.toml --only lock,design,bench,mutants,coverage` |
| `make early` | `signoff run signoff/prs_tx.toml --early build/place/prs_tx.odb` |

`make ci` is what CI runs (`.ci/run`). It took 22 minutes on 8 threads from a clean clone of b49f7b2,
beside a sign-off run. From a clean checkout `make signoff` takes about four hours on 8 threads
(placement 7 minutes, clock stage 10, global routing 32, detailed routing with its antenna rounds
154, the sign-off run 33). Each flow stage saves its database under `build/` and reruns only when
the content of its inputs changes.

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
