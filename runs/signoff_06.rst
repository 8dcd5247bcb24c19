Sign-off run signoff_06 on route_06 with two ECO rounds
=======================================================

signoff_06 is the whole sign-off run of route_06 after the two ECO rounds of
``d8feb04`` (runs/clock_03_balance.rst, runs/eco_03_electrical.rst). ``make signoff``
ran in a clean clone of the repository, 8 threads. Its stages through detailed routing
are those of route_06 (flow of ``d0e5399``, unchanged since, so the clone kept them by
their input hashes); the ECO rounds eco_09 and eco_10, the final database, the GDS and
the hand-off views ran on ``d8feb04``, and the sign-off run and the checks on
``e9b9eb0``, which adds the released views of this hand-off build and the pending list.
The run ends::

   SIGNOFF PASS prs_tx: 30 passed; not applicable: frozen, levels, faults, record

Before that run, ``signoff run --only parasitics,electrical`` on the same final database
found no pin over a limit and failed only on the pending row, ``nothing fails under the
pending row prs_tx:electrical: remove the row``; the row was removed in ``e9b9eb0``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff_05 (route_06, eco_08)
     - signoff_06 (route_06, eco_09 and eco_10)
   * - verdict
     - SIGNOFF OPEN, electrical open
     - SIGNOFF PASS
   * - setup at ss, worst over the modes
     - +0.302 ns
     - +0.297 ns (func and capture, u_fft.u_stage7.rotate to u_fft.u_line4.line[16]); shift +2.946 ns
   * - hold at ss, tt, ff, worst over the modes
     - +0.239, +0.144, +0.065 ns
     - +0.349, +0.168, +0.085 ns
   * - slew pins over 0.75 ns at ss
     - 19, worst 0.839 ns
     - 0
   * - capacitance and fanout
     - pass
     - pass
   * - clocks check
     - passes
     - passes
   * - skew at ss, clk_core and clk_smp (own check)
     - 0.583 and 0.435 ns
     - 0.444 and 0.251 ns
   * - insertion at ss, clk_core, clk_smp, clk_cfg, scan_clk (own check)
     - 4.383, 4.494, 4.217, 4.224 ns
     - 4.306, 4.310, 4.269, 4.276 ns
   * - IR drop, VPWR and VGND
     - 0.94% and 0.51%
     - 0.95% and 0.51%
   * - power at tt_025C_1v80
     - 153.1 mW (28.1 mW in the clock network)
     - 154.1 mW (29.0 mW in the clock network)
   * - placed cells, utilisation
     - 50,131, 48.92%
     - 50,549, 48.96%
   * - routed wire, signal nets
     - 2.787 m
     - 2.792 m, 48,145 nets, 0 open, 0 router violations
   * - DRC, LVS, antenna, gate-level runs
     - clean, clean, none, 22 of 22
     - clean (236 KLayout rules), clean, none, 22 of 22
   * - coverage, mutants (all and control)
     - 99.68% and 99.08%, 27 of 30 and 17 of 20
     - the same
   * - rebuilt hand-off views
     - 11 of 11 equal
     - 11 of 11 equal

The final design has 418 more placed cells than signoff_05's, and power rose by 1.0 mW.

Own checks
----------

``make checks`` ran after the sign-off run in the same clone, on signoff_06's extraction,
and ended ``CHECKS FAIL: clock_tree``:

- clock tree: skew within 0.6 ns for clk_core and clk_smp at every corner (ss 0.444 and
  0.251 ns, tt 0.224 and 0.174 ns, ff 0.135 and 0.123 ns); insertion within 4.0 ns at tt
  (2.322 ns at most) and ff (1.499 ns), and over it at ss for every clock, 4.269 to
  4.310 ns. This is the one miss left; signoff/pending and runs/clock_03_balance.rst give
  its cause.
- scan chains: 8 chains of 1,068 to 1,069 flops (0.1%), 2 lockup latches;
- scan shift: passes through every chain in 1,197 shift cycles;
- OCC capture: both OCCs give two pulses at the functional period with zero delay and with
  the ss_100C_1v60 and ff_n40C_1v95 SDF of the extraction;
- four-state reset: 312 samples of 9 control outputs after reset, none unknown.

Hand-off views
--------------

The LEF and the pin order are unchanged; the nine Liberty models changed with the trees.
``scripts/liberty_check.py`` compared them with the flat block on the hand-off build's
extraction (4 jobs) and passed with no failure: the largest difference over all compared
arcs is 14.8 ps (``syn_`` clock to output in ``func`` at ss), and the SDC's on-chip
variation moves the flat figures by up to 0.635 ns at ss, which the models leave to the
SoC (doc/integration.rst).
