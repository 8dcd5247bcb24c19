Third whole sign-off run: the first of the current flow
=======================================================

route_04 was built by the flow of b49f7b2 (fitted wire values, trees of ``flow/cts.tcl``,
fifteen extra global-route rounds; runs/route_04.rst). ``make signoff NUM_THREADS=8``
then made the final database, the GDS and the hand-off views, and ran
``signoff run signoff/prs_tx.toml --record -j 8`` on them, with the configuration and
pending rows of b49f7b2. The run took 33 minutes:

::

  SIGNOFF FAIL prs_tx (not signed off): 23 passed; failed: gatesim, crossings, antenna;
  open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

DRC (0 markers), LVS, equivalence, routing (no open, short or rule break), IR drop (1.04%
on VPWR, 0.74% on VGND, fed at the assumed SoC met5 crossings), power (148.4 mW on the
workload run at tt_025C_1v80), bench, coverage, mutants and the rest pass.

.. list-table:: signoff_02 (route_02) against signoff_03 (route_04)
   :header-rows: 1

   * - item
     - signoff_02
     - signoff_03
   * - func and capture setup, ss_100C_1v60
     - -1.844 ns, 64 endpoints
     - -0.435 ns, 2 endpoints
   * - hold, ss_100C_1v60 (every mode)
     - met
     - -0.346 ns, 9 endpoints, into u_dl256 din0
   * - hold, tt_025C_1v80 and ff_n40C_1v95 (every mode)
     - shift ff -0.012 ns, 2 endpoints
     - -0.195 ns (tt, 17 endpoints) and -0.151 ns (ff, 27 to 28 endpoints)
   * - pins over the 0.75 ns slew, ss / tt / ff
     - 8,614 at ss
     - 512 / 61 / 43
   * - pins over capacitance at ss
     - 178
     - 7
   * - clock-pin slew at tt, pins over 150 ps
     - 68 (worst 173 ps)
     - 89 (worst 161.7 ps)
   * - port-register skew
     - clk_smp 0.608 ns; scan_clk 1.62 ns in shift
     - clk_core 0.543 ns (limit 0.5); clk_smp and scan_clk within
   * - antenna nets
     - 0
     - 1 (ratio 1,232 against 400)
   * - gate-level runs passing
     - 21 of 22
     - 21 of 22
   * - placed cells, utilisation
     - 44,762, 47.89%
     - 48,485, 48.79%
   * - wire length
     - 2.61 m
     - 2.95 m

Worst paths
-----------

Setup, func, ss_100C_1v60, from ``signoff/prs_tx/timing/func/ss_100C_1v60/setup.rpt``
(capture shows the same path). A repair buffer drives 747 fF on a net that the router
took round the macro row, and takes 3.86 ns:

::

     1    6.0298    0.0045    0.3995   10.7249 v u_fft.u_dl128.u_macro/dout1[20] (sky130_sram_1kbyte_1rw1r_32x256_8)
     1   22.8555    0.0844    0.2657   10.9906 v wire21480/X (sky130_fd_sc_hd__buf_4)
     1   74.3357    0.0850    0.2799   11.2705 v wire21479/X (sky130_fd_sc_hd__buf_12)
     2  747.3403    0.1436    0.3819   11.6524 v wire23094/X (sky130_fd_sc_hd__buf_12)
     1    8.1191    0.1377    3.8612   15.5136 v wire21478/X (sky130_fd_sc_hd__buf_6)
     ...
                                       -0.4349   slack (VIOLATED)

The worst slew pin (wire21501/A, 5.83 ns at ss) sits on ``net21500``, one of the nets
that the three-round global routes had run straight over ``u_dl128``
(runs/route_04.rst); routed round it, its wire is too long for its driver.

Hold, from the run's slack items:

::

  hold/func/ss_100C_1v60: -0.34551 ns, u_fft.u_dl256.write_data_q[8]/Q to u_fft.u_dl256.u_macro/din0[8]; 9 of 18500 endpoints
  hold/func/tt_025C_1v80: -0.19452 ns, u_fft.line256_data[25]/Q to u_fft.line256_data[23]/SCD; 17 of 18500 endpoints
  hold/func/ff_n40C_1v95: -0.15066 ns, u_fft.line256_data[25]/Q to u_fft.line256_data[23]/SCD; 27 of 18500 endpoints

shift and capture show the same paths. The flow repairs hold only at ff_n40C_1v95; the
SRAM's hold at ss and the scan-data paths at tt are left to it, and the ECO stage, which
repairs on the extracted parasitics, has not run on route_04.

Failed items
------------

- **crossings**: the capture-mode entry from the chain ends to ``scan_out`` named the
  chain ends of route_02's stitching. The placement of the current flow ends the chains
  on other registers. The entry in ``signoff/prs_tx.toml`` now names the new ends, and
  ``signoff run signoff/prs_tx.toml --only crossings`` on the same layout then passed
  (17 of 17). The whole run was not repeated.
- **antenna**: ``net22912`` on met2 at ``u_fft.u_clock_gate.u_cell_263/SCE``, ratio 1,232
  against 400. The route stage's third antenna round left it.
- **gatesim**: ``final/test=occ`` fails in seeds 1 to 3 and ``ones``. Both captures
  pass their checks. Then, at 80,912 ns, the bench's SRAM model reports that
  ``u_ram_l3a`` was written while it was being read. The synthesized netlist passes this
  run, and so did route_02's final netlist. The cause has not been found. One reading,
  which no run has confirmed: the model flags any write within 100 ns of a read on the
  other port once both ports have been idle. In shift and in a capture from shifted data,
  the SRAMs are clocked with their selects driven by chain registers (the scan shift run
  on route_04 notes 135 SRAM model reports during shift). A different chain order can
  then put a read and a write that close together. Whether the bench should judge that
  in test modes, or the design should hold the selects off there, is open. Both items
  are in ``signoff/pending`` with their figures.

Figures written to ``runs/signoff.csv`` by ``--record`` come from this run.
