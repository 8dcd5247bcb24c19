# prs_tx: PRS transmit baseband

`prs_tx` is the PRS transmit baseband of a positioning beacon in sky130hd. It builds four PRS
layers to TS 38.211 on a 78 MHz core clock, turns each symbol into the time domain with one shared
512-point IFFT, and sends the layers with their cyclic prefix to the RF neighbours at 15.36 Msps
each on the 61.44 MHz sample clock. A timing unit aligns the frame count to the SoC's PPS and time
of day, and its DPLL steers the RF synthesizer. The block is flat, with ten SRAM macros, and is
configured over AXI4-Lite.

![Routed prs_tx](doc/images/prs_tx_routed.png)

The picture shows the routed design (run route_02): the eight CP buffers in two columns on the
east side with their channels, the two IFFT delay lines mid-west, and the standard cells.

**Status: not signed off.** The design has been routed and streamed to GDS (route_02), and the
whole sign-off run has been made twice. In the latest (signoff_02) 23 checks pass, among them DRC,
LVS, equivalence, routing, antennas, crossings, IR drop and power. Setup timing, the clock trees
and electrical limits are open there. Since then the flow estimates wires with values fitted to
the extraction, builds its own clock trees, and has a scripted ECO stage on the routed database.
The new flow has run through global routing (grt_04), which keeps about a thousand overflows.
Its detailed routing came down to about 200 violations after 41 rounds and was stopped, so no
routed database of it exists yet.

## RTL freeze

The RTL is frozen at commit `407b078`, the last commit that changed `rtl/` or `design.json`. From
here on an RTL change needs a reason from a report, a review or a failing test, named in its
commit.

| item | value |
|---|---|
| `IFFT_W` | 14 |
| placed standard cells (no taps, fill or diodes) | 38,292 at placement (run place_07); 44,223 at sign-off with clock gates, hold buffers and diodes (signoff_01) |
| core outline | 2,835.44 um x 2,363.68 um, aspect 1.20 |
| die outline | 2,855.68 um x 2,385.44 um |
| starting utilisation | 45.98% (cells, taps and macros over the core) |

The outline follows from 46% starting utilisation at aspect 1.2, as derived in the
specification's floorplan section, and is held in `flow/settings.tcl`.

## Targets

Figures come from run signoff_02, the whole sign-off run of commit `1f8da22` on the routed
database route_02 (built by the flow of `c8b80cf`), unless the run column says otherwise (runs in
`runs/runs.csv` and `runs/signoff.csv`, records in `runs/`). cts_06 is the clock stage of the
current flow (working tree after `8bf0be9`, committed as `78e8e2e`), timed on placement
parasitics with the fitted wire values. SRAM timing rests on the typical-only view with a 10%
derate, so those figures are estimates.

| target | specification | measured | run |
|---|---|---|---|
| setup, every mode, ss_100C_1v60 with 5% OCV | slack >= 0 | func and capture -1.844 ns (64 endpoints, behind nets that run around a macro); shift +3.916 ns | signoff_02 |
| hold, every mode, ss and ff_n40C_1v95 | slack >= 0 | func +0.034 ns at ff; shift -0.012 ns at ff (2 endpoints); capture +0.055 ns at ff | signoff_02 |
| skew within clk_core and within clk_smp | <= 0.6 ns | current trees: ss 0.422 and 0.440 ns, tt 0.213 and 0.285 ns, ff 0.158 and 0.218 ns on placement parasitics; route_02 extracted: ss 0.736 and 0.943 ns | cts_06; route_02 with the signoff_02 SPEF, `scripts/clock_tree.sh` |
| insertion, corner pin through OCC to any sink | <= 4.0 ns | current trees: ss 4.095 ns (clk_core), 4.214 ns (clk_smp), 4.097 ns (clk_cfg), 4.100 ns (scan_clk in shift); tt 2.385 ns; ff 1.635 ns on placement parasitics; route_02 extracted: ss 5.701 ns | same |
| static IR drop per rail | <= 2.5% | 0.80% VPWR, 0.61% VGND, fed at the assumed SoC met5 crossings | signoff_02 |
| scan: 8 chains within 10%, lockup latch at each OCC domain change | yes | 8 chains of 1,068 to 1,069 registers (0.1%), 2 lockup latches; shift simulation passes through every chain | route_02 netlist, `scripts/scan_chains.py`, `scripts/scan_shift.sh` |
| OCC capture: two pulses at the functional period, no runt, clean return to shift | yes | passes for both OCCs with zero delay and with the ss_100C_1v60 and ff_n40C_1v95 SDF of the sign-off extraction | route_02, `scripts/occ_capture.sh` |
| no control output unknown after reset (Icarus, four-state) | yes | passes: 9 control outputs, 312 samples | `make four_state` |
| throughput, FIGURE feed_cycles | <= 2,048 | 2,048 | signoff_02 bench |
| DRC and LVS | clean | 0 DRC markers; LVS clean | signoff_02 |
| antenna | none | none | signoff_02 |
| power, workload at tt_025C_1v80 | reported | 140.8 mW, 76.9 mW of it in the macros | signoff_02 |
| placed cells | about 38,000 | 43,366 at placement with the fitted wire values (38,292 before), 45,152 after the clock stage; 44,762 at sign-off of route_02 | place_08, cts_06, signoff_02 |
| starting utilisation, aspect | 46%, 1.0 to 1.4 | 45.98% at the start, 47.89% at sign-off; 1.20 | place_07, signoff_02 |
| coverage and mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.68% lines, 99.08% branches; 26 of 30, 17 of 20 | `make bench` at `8bf0be9` |

## What is closed and what is open

Closed:

- Specification (with floorplan, power, clock plan, scan and the outline's derivation),
  interface, review table and verification plan (`doc/`).
- Bit-exact Python model (`model/`), 51 checks.
- Full RTL at `IFFT_W` = 14, frozen (see above).
- Self-checking bench, 11 runs, passing on the RTL, with `FIGURE feed_cycles 2048`; mutants
  26 of 30 and 17 of 20, coverage 99.68% of lines and 99.08% of branches, both in CI. The OCC
  run holds on the RTL and on scan netlists: it passes in a gate-level run of the route_02
  netlist.
- Four-state Icarus reset simulation: no control output unknown after reset.
- Constraints for `func`, `shift` and `capture`; `signoff run --early` passes on the placed design.
- Flow to GDS: synthesis, floorplan from the data flow, power grid with IR feed points, scan
  replacement and stitching by location, timing-driven placement with wire estimates fitted to
  the extraction (runs/wire_rc_01.rst), clock trees built by the flow with cloned gates, a load
  limit and a balancing pass (runs/cts_02_own_tree.rst), shift-mode hold repair, global routing
  with repair and antenna repair, detailed routing and fill, the GDS with the kit's layers, and
  the hand-off views.
- On route_02: DRC and LVS clean, equivalence proved, no routing or antenna violation, crossings
  and IR drop within limits.
- Own checks: scan chain structure, scan shift, OCC capture with zero delay and with the ss and ff
  SDF, clock insertion and skew per corner; each was seen to fail on a damaged input.

Open (each with its figure in `signoff/pending` or the run records):

- Global routing of the current placement keeps about 1,000 overflows (0.04%) in a band beside
  the IFFT macros and in the DPLL after three extra rounds, where route_02's placement had none
  (runs/grt_03_congestion.rst). The detailed router then stalled near 200 violations (route_03,
  stopped), and antenna repair, now only after it, never ran. The
  placement now carries 5,000 more repair buffers, because its estimates see 2.6 times the wire
  that they saw before. A placement that removes the overflow has not been tried.
- The current clock trees miss the 4.0 ns insertion at ss by 0.10 to 0.21 ns on placement
  parasitics, and meet it at tt and ff. Skew is within 0.6 ns at every corner. They have not
  been routed and extracted yet, so the extracted figures in `signoff/pending` are still those
  of route_02 (5.70 ns, skew 0.94 ns).
- Setup misses by 1.844 ns at ss in func and capture on route_02, on nets that run around a
  macro and that repair had judged on the old estimates; shift hold misses by 0.012 ns on two
  endpoints at ff. `make eco` repairs them on the sign-off extraction of the routed database.
  On route_02 its trials reached func setup +0.052 ns, 55 slew pins and no capacitance pin on its
  own timing before rerouting, but its rerouting step has not yet finished cleanly, so the final
  stage does not read it.
- Electrical on route_02: 8,614 pins over the slew limit and 178 over capacitance at ss, SRAM read
  pins up to 86 fF against 27.6 fF. Clock pins: slew over 150 ps at tt on 68 pins, port-register
  skew over its limit for clk_smp (0.608 ns against 0.5 ns) and for scan_clk in shift.
- The OCC controllers of route_02 sit on bare clock pins; the current flow puts a buffer at each
  clock pin, with the controllers behind it.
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
| `make eco` | sign-off extraction of the routed database, then `flow/eco.tcl`: slew, capacitance, setup and hold repair on it and incremental rerouting, into `build/eco/` (the final stage does not read it yet) |
| `make final`, `make gds`, `make handoff` | final database and netlist, GDS, hand-off views (netlists, abstract LEF, SPEF, Liberty per mode and corner, SDC, pin order) |
| `make checks` | the project's own checks on the final design: clock-tree insertion and skew per corner, scan chains, scan shift and OCC capture simulations, four-state reset |
| `make signoff` | everything above from a clean checkout, then `signoff run signoff/prs_tx.toml` and `make checks` |
| `make bench` | `signoff run signoff/prs_tx.toml --only lock,design,bench,mutants,coverage` |
| `make early` | `signoff run signoff/prs_tx.toml --early build/place/prs_tx.odb` |

`make ci` is what CI runs (`.ci/run`). It took 15 minutes on 8 threads from a clean clone of 58e1a2f.
From a clean checkout `make signoff` takes about an hour and a half on 8 threads (placement 10
minutes, detailed routing with its antenna rounds 38, the sign-off run 27 on 12 cores). Each flow stage saves its database under
`build/` and reruns only when the content of its inputs changes.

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
