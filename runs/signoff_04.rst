Fourth whole sign-off run: route_05 with its ECO
================================================

route_05 and its ECO eco_07 were built by the flow of fe637f4 from the RTL of f792307
(runs/route_05.rst). ``make signoff NUM_THREADS=12`` found the final database, the GDS and the
hand-off views up to date and ran ``signoff run signoff/prs_tx.toml --record -j 12`` with the
configuration, pending rows and bench of 65aa64c. The run took 33 minutes:

::

  SIGNOFF OPEN prs_tx (not signed off): 27 passed; open: clocks, electrical; not applicable:
  frozen, rebuilt, levels, faults, record

An earlier run on the same layout, with the configuration of fe637f4, had failed crossings (the
chain-end entry named route_04's chain ends), macros (the 512x32 model named ``prs_tx`` and did
not build alone) and the pending rows of slack, gatesim and antenna, which no longer failed.
65aa64c mended those, and only the two open checks remain.

.. list-table:: signoff_03 (route_04) against signoff_04 (route_05 with eco_07)
   :header-rows: 1

   * - item
     - signoff_03
     - signoff_04
   * - func and capture setup, ss_100C_1v60
     - -0.435 ns, 2 endpoints
     - +0.349 ns (u_fft.twiddle32_im[1] to u_fft.stage7_im[0])
   * - hold, ss / tt / ff, worst mode
     - -0.346 / -0.195 / -0.151 ns
     - +0.292 / +0.154 / +0.067 ns
   * - pins over the 0.75 ns slew at ss
     - 512
     - 27 (22 on the clock trees)
   * - pins over capacitance at ss
     - 7
     - 1 (u_cp.u_ram_l0b.u_macro/dout1[16], 27.73 fF against 27.56 fF)
   * - clock-pin slew at tt, pins over 150 ps
     - 89 (worst 161.7 ps)
     - 88 (worst 158.4 ps)
   * - port-register skew
     - clk_core 0.543 ns (limit 0.5)
     - within
   * - antenna nets
     - 1
     - 0
   * - gate-level runs passing
     - 21 of 22
     - 22 of 22
   * - DRC, LVS
     - clean
     - clean (0 markers, 236 KLayout rules)
   * - IR drop, VPWR / VGND
     - 1.04% / 0.74%
     - 1.06% / 0.66%
   * - power, workload at tt
     - 148.4 mW
     - 146.7 mW
   * - placed cells (with diodes), utilisation
     - 48,485, 48.79%
     - 48,552, 48.65%
   * - wire length
     - 2.95 m
     - 2.78 m

Clock trees
-----------

``scripts/clock_tree.sh`` on the final database with this run's extraction (run beside it,
from the same SPEF files), behind the clock control, latest edge with the 5% derate:

::

  ss_100C_1v60 func clk_core insertion 3.522 to 4.532 ns, skew 1.010 ns   FAIL
  ss_100C_1v60 func clk_smp  insertion max 4.416 ns,      skew 0.591 ns   insertion FAIL
  ss_100C_1v60 func clk_cfg  insertion 3.650 to 4.239 ns, skew 0.588 ns   insertion FAIL
  ss_100C_1v60 shift scan_clk insertion max 4.259 ns                       FAIL
  tt_025C_1v80: clk_core 2.449 ns, skew 0.555 ns; every clock within
  ff_n40C_1v95: clk_core 1.584 ns, skew 0.334 ns; every clock within

On route_04 the same script read clk_core skew 1.366 ns and clk_smp 0.764 ns at ss, and
insertion 4.731 ns. The latest clk_core sink is ``u_fft.u_twiddle128.saved_sum_re[23]/CLK``.

``make checks`` stops at the clock check's failure, so its other checks were run one by one.
The scan chain, scan shift, OCC capture and four-state checks pass on this database (8 chains of 1,068 to 1,069 registers, 1,197 shift cycles, pulse pairs of both OCCs at
zero delay and with the ss and ff SDF, 312 samples of 9 control outputs).

Worst paths
-----------

The worst setup and hold path of each mode and corner, from the run's slack items (slack in
ns, 5% OCV; SRAM paths rest on the typical-only view):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - check
     - slack
     - path
   * - func, ss_100C_1v60
     - setup
     - +0.349
     - ``u_fft.twiddle32_im[1]/Q to u_fft.stage7_im[0]/D``
   * - func, ss_100C_1v60
     - hold
     - +0.292
     - ``u_cp.u_ram_l0a.write_addr[8]/Q to u_cp.u_ram_l0b.u_macro/addr0[8]``
   * - func, tt_025C_1v80
     - setup
     - +3.532
     - ``u_fft.u_dl128.u_macro/dout1[3] to u_fft.line128_data[3]/D``
   * - func, tt_025C_1v80
     - hold
     - +0.159
     - ``u_cp.u_ram_l0a.write_addr[8]/Q to u_cp.u_ram_l0b.u_macro/addr0[8]``
   * - func, ff_n40C_1v95
     - setup
     - +4.300
     - ``u_fft.u_dl128.u_macro/dout1[3] to u_fft.line128_data[3]/D``
   * - func, ff_n40C_1v95
     - hold
     - +0.096
     - ``u_fft.u_line32.line[317]/Q to u_fft.u_line32.line[457]/SCD``
   * - shift, ss_100C_1v60
     - setup
     - +3.977
     - ``rst_smp_n to ANTENNA_2675/DIODE``
   * - shift, ss_100C_1v60
     - hold
     - +0.292
     - ``u_cp.u_ram_l0a.write_addr[8]/Q to u_cp.u_ram_l0b.u_macro/addr0[8]``
   * - shift, tt_025C_1v80
     - setup
     - +8.111
     - ``rst_smp_n to ANTENNA_2675/DIODE``
   * - shift, tt_025C_1v80
     - hold
     - +0.154
     - ``held_pps_period[4]/Q to pps_period[4]/D``
   * - shift, ff_n40C_1v95
     - setup
     - +9.816
     - ``rst_smp_n to ANTENNA_2675/DIODE``
   * - shift, ff_n40C_1v95
     - hold
     - +0.067
     - ``held_pps_period[4]/Q to pps_period[4]/D``
   * - capture, ss_100C_1v60
     - setup
     - +0.349
     - ``u_fft.twiddle32_im[1]/Q to u_fft.stage7_im[0]/D``
   * - capture, ss_100C_1v60
     - hold
     - +0.292
     - ``u_cp.u_ram_l0a.write_addr[8]/Q to u_cp.u_ram_l0b.u_macro/addr0[8]``
   * - capture, tt_025C_1v80
     - setup
     - +3.532
     - ``u_fft.u_dl128.u_macro/dout1[3] to u_fft.line128_data[3]/D``
   * - capture, tt_025C_1v80
     - hold
     - +0.159
     - ``u_cp.u_ram_l0a.write_addr[8]/Q to u_cp.u_ram_l0b.u_macro/addr0[8]``
   * - capture, ff_n40C_1v95
     - setup
     - +4.300
     - ``u_fft.u_dl128.u_macro/dout1[3] to u_fft.line128_data[3]/D``
   * - capture, ff_n40C_1v95
     - hold
     - +0.096
     - ``u_fft.u_line32.line[317]/Q to u_fft.u_line32.line[457]/SCD``
