# prs_tx: PRS transmit baseband

`prs_tx` is the PRS transmit baseband of a positioning beacon in sky130hd. It builds four PRS
layers to TS 38.211 on a 78 MHz core clock, turns each symbol into the time domain with one shared
512-point IFFT, and sends the layers with their cyclic prefix to the RF neighbours at 15.36 Msps
each on the 61.44 MHz sample clock. A timing unit aligns the frame count to the SoC's PPS and time
of day, and its DPLL steers the RF synthesizer. The block is flat, with ten SRAM macros, and is
configured over AXI4-Lite.

![Placed prs_tx](doc/images/prs_tx_placed.png)

The picture shows the placed design (run place_04): the eight CP buffers in two columns on the
east side with their channels, the two IFFT delay lines mid-west, and the standard cells.

**Status: not signed off.** The design is placed at its real clocks. Scan stitching, the clock
trees, routing and the full sign-off run are not done yet.

## Targets

Figures come from commit `407b078` (runs named in `runs/runs.csv`). Placement figures are at
ss_100C_1v60 with 5% OCV before the clock tree; SRAM timing rests on the typical-only view, so
those figures are estimates.

| target | specification | measured | run |
|---|---|---|---|
| setup, func and capture, ss_100C_1v60 | slack >= 0 after routing | clk_core -0.104 ns (1 endpoint, within the 5% allowed at placement), clk_smp +1.76 ns, clk_cfg +6.93 ns at placement (func) | place_04 |
| hold, every mode, ss and ff_n40C_1v95 | slack >= 0 after routing | not measured (no clock tree) | |
| skew within clk_core and within clk_smp | <= 0.6 ns | not measured (no clock tree) | |
| insertion, corner pin through OCC to any sink | <= 4.0 ns | not measured; budget in the specification | |
| static IR drop per rail | <= 2.5% | not measured | |
| scan: 8 chains within 10%, lockup latch at each OCC domain change | yes | not stitched | |
| OCC capture: two pulses at the functional period | yes | RTL assertion passes in `test=occ`; netlist simulation not run | bench |
| throughput, FIGURE feed_cycles | <= 2,048 | 2,048 | bench |
| placed cells | about 38,000 | 38,100 standard cells without taps | place_04 |
| starting utilisation, aspect | 46%, 1.0 to 1.4 | 45.98% (47.06% placed), 1.20 | place_04 |
| macro area | >= 2,657,000 um² | 2,657,733 um² | floorplan |

## What is closed and what is open

Closed:

- Specification, interface, review table and verification plan (`doc/`).
- Bit-exact Python model (`model/`), 51 checks.
- Full RTL at `IFFT_W` = 14, chosen from the measured cell count (`runs/size_ifft_w.rst`).
- Self-checking bench, 11 runs, passing on the RTL, with `FIGURE feed_cycles 2048`, and the
  mutant check passing (26 of 30, 16 of 20 in control logic).
- Four-state Icarus reset simulation: no control output unknown after reset.
- Constraints for `func`, `shift` and `capture`. `signoff run --early` passes on the placed design.
- Flow through detailed placement: synthesis, floorplan from the data flow, power grid, taps, scan
  flop replacement, timing-driven placement at the slow and fast corners.

Open (each with its figure in `signoff/pending` or the run records):

- Scan chains are not stitched: every flop is a scan flop, but its scan input and enable are still
  open (17,110 pins), so the structure check would fail and no scan simulation has run.
- Clock trees, routing, GDS and the full sign-off run are not done, so hold after the tree, skew,
  insertion, IR drop, DRC and LVS are not measured.
- Coverage is not yet measured; it joins CI at RTL freeze.
- At placement clk_core misses by 0.104 ns on one IFFT stage-5 endpoint, and the global-route
  estimate shows one overflow on met2. The run before, on the same RTL apart from a rewritten bit
  reverse, met by 0.216 ns with no overflow (place_03), so the margin is thin.
- At placement the worst slew is 0.87 ns against the 0.75 ns limit, and SRAM read-data pins
  exceed their 0.03 pF load limit by about 0.01 pF.
- The netlist simulations of the OCCs and of the scan chains are not written yet. The four-state
  reset simulation runs on the RTL only (`make four_state`).
- Three mutants of the first draw and four of the control draw survive, above both bars (26 of 30
  and 16 of 20). One of them, a missed negative saturation at IFFT stage 7, cannot be reached by
  PRS symbols: over 12,288 full-scale comb-2 symbols in the model, stage 7 peaked at 5,579 of
  8,191. Three others point at handshake corners that no run reaches yet and need better tests:
  a done that also marks the other buffer valid, an aborted build's outputs still written, and
  done raised before the last write of a build.
- `signoff/prs_tx.toml` adds clock and port entries for `shift` mode, because the OCC controllers
  run on the functional clocks there and the locked limits give those clocks no `shift` entry.

## Using it

The project needs these tools, all installed on the build machine: `signoff` (the sign-off
command), Yosys with read_slang, OpenROAD, Verilator 5, Python 3.11 with pytest, GNU make, and the
sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros under `$PDK_ROOT` (default `/opt/pdk`).

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, bench and mutants, four-state reset simulation, flow through placement, early sign-off, floorplan check |
| `make place` | synthesis, floorplan, power grid and placement into `build/` |
| `make bench` | `signoff run signoff/prs_tx.toml --only lock,design,bench,mutants` |
| `make early` | `signoff run signoff/prs_tx.toml --early build/place/prs_tx.odb` |
| `make check_floorplan` | holds the placed design to the floorplan targets |

`make ci` is what CI runs (`.ci/run`). It took 17 minutes on 8 threads from a clean clone. Each flow stage saves
its database under `build/` and reruns only when the content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `prs_tx` |
| `tb/` | the top-level testbench and the SRAM models it uses |
| `model/` | the bit-exact reference model, its tests and the case generator |
| `tests/cases/` | vectors written by `model/gen_cases.py` |
| `constraints/` | one SDC per mode and the shared environment |
| `flow/` | synthesis, floorplan, power grid and placement scripts with their settings |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface, design review, verification plan |
| `runs/` | run table and records |
