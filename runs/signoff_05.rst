Sign-off run signoff_05 on route_06 with eco_08
===============================================

signoff_05 is the whole sign-off run of the layout that the rebuilt clock trees gave
(runs/clock_02_tree.rst). ``make signoff`` ran in a clean clone of the repository: synthesis,
placement, the clock stage, global and detailed routing on the flow of ``d0e5399``, the ECO on
``2688a4b`` (which moves the clock balance after the first hold repair), and the hand-off and
sign-off stages at ``1feab27``. The commits between change only the ECO, a bench model, the
pending list and documents, and the working build produced the same routed database, final
database, GDS and hand-off views byte for byte. The run ends::

   SIGNOFF OPEN prs_tx (not signed off): 29 passed; open: electrical; not applicable: frozen, levels, faults, record

A first run on the working build, with the same database, ended SIGNOFF FAIL only because
signoff/pending still listed the clocks check, which now passes::

   FAIL  clocks       27 of 28 items passed, 737 s
           fail pending/*: nothing fails under the pending row prs_tx:clocks: remove the row

The row was removed and the electrical and insertion rows renewed before this run.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff_04 (route_05, eco_07)
     - signoff_05 (route_06, eco_08)
   * - setup at ss, worst over the modes
     - +0.349 ns
     - +0.302 ns
   * - hold at ss, tt, ff
     - +0.292, +0.154, +0.067 ns
     - +0.239, +0.144, +0.065 ns
   * - clocks check
     - open: 88 register clock pins over 150 ps at tt
     - passes
   * - slew pins over 0.75 ns at ss
     - 27 (22 on the clock trees), worst 0.935 ns
     - 19, none on a clock net, worst 0.839 ns
   * - capacitance pins over their limit at ss
     - 1 (an SRAM read pin, 27.73 fF against 27.56 fF)
     - 0
   * - skew at ss, clk_core and clk_smp (own check)
     - 1.010 and 0.591 ns
     - 0.583 and 0.435 ns
   * - insertion at ss, latest sink (own check)
     - 4.532 ns
     - 4.494 ns
   * - IR drop, VPWR and VGND
     - 1.06% and 0.66%
     - 0.94% and 0.51%
   * - power at tt_025C_1v80
     - 146.7 mW
     - 153.1 mW (28.1 mW in the clock network)
   * - placed cells, utilisation
     - 48,552, 48.65%
     - 50,131 (2,843 antenna diodes), 48.92%
   * - mutants, all and control
     - 26 of 30, 17 of 20
     - 27 of 30, 17 of 20
   * - DRC, LVS, antenna, gate-level runs
     - clean, clean, none, 22 of 22
     - clean, clean, none, 22 of 22

Power rose by 6.4 mW, most of it in the 440 leaf cells that the smaller clusters added and the
about 1,000 pads of the two balances.

Electrical
----------

The 19 pins over the limit lie on a few data nets, each driven by a weak cell over a long
wire, for example::

   u_regs.sat_count_last[8]/SCD            0.750000    0.839048   -0.089048 (VIOLATED)
   u_regs.pps_period_value[4]/Q            0.750000    0.838841   -0.088841 (VIOLATED)
   place17944/X                            0.750000    0.810003   -0.060003 (VIOLATED)
   fcw_avg[14]/Q                           0.750000    0.767421   -0.017421 (VIOLATED)
   u_cpr.read_word[144]/SCD                0.750000    0.753924   -0.003924 (VIOLATED)

The ECO started from 406 pins over the limit on route_06's extraction and left none on its
own figures, with a repair margin of 15% on slew and 10% on capacitance. The nets it changed
are timed there on placement estimates, and their detailed routes came out longer. A second
round on the new extraction is the fix that the records support, and it is not yet in the flow.

Own checks
----------

``make checks`` ran after the sign-off run in the same clean clone, on signoff_05's
extraction, and ended ``CHECKS FAIL: clock_tree``. Scan chains pass (8 chains of 1,068 to
1,069), scan shift passes (1,197 cycles), OCC capture passes with zero delay and the ss and ff SDF, four-state reset
passes, and the clock check fails on insertion at ss only (runs/clock_02_tree.rst).
