Sign-off run signoff_07 on route_07 with two ECO rounds
=======================================================

signoff_07 is the whole sign-off run of route_07, the clock trunk design
(runs/clock_04_trunk.rst), after its ECO rounds eco_12 and eco_13. route_07 ran in a
clean clone of ``60282a6`` with an empty build folder, 8 threads, from synthesis to
detailed routing. The ECO rounds, the final database, the GDS and the hand-off views
ran on ``36130a2`` in a copy of that build folder, which kept the stages through
detailed routing by their input hashes. ``make signoff`` ran on ``d7e2980``, which adds
the released views of this hand-off build and empties the pending list, and rebuilt no
stage. The run ends::

   SIGNOFF FAIL prs_tx (not signed off): 28 passed; failed: clocks, electrical; not applicable: frozen, levels, faults, record

``make checks`` did not start, since the make target stops on the failed run; it was
run after it in the same clone and passed (see Own checks).

What failed
-----------

::

   FAIL  electrical   25 of 28 items passed
         fail slew/func/ss_100C_1v60: 3 pins over; worst u_dpll.fcw_nom[8]/SCD 0.7733 ns (at most 0.75), place17874/A 0.7732 ns (at most 0.75)
   FAIL  clocks       24 of 27 items passed
         fail slew/func/tt_025C_1v80: 159.73 ps (at most 150), u_regs.fcw[16]/CLK; 8 of 8557 pins over

Both repeat in shift and capture. The slew pins sit on the net of ``u_dpll.shift[1]``, an
sdfrbp_1 driving a repair buffer and a scan input 23 ps over the limit, which neither
ECO round buffered. The clock pins are ``clk_cfg`` register pins of ``u_regs``, 10 ps
over the 150 ps clock edge at tt_025C_1v80. The clock plan aims at 150 ps through its leaf
clusters of ten registers within 60 um, but no step of the flow holds a leaf net to it,
and signoff_06 met it by margin. Both are listed in ``signoff/pending`` with these
figures. Fixing them needs a third ECO round with a leaf split or a stronger gate for
those pins and a buffer on that net, and a new sign-off run; that was not run.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff_06 (route_06, eco_09 and eco_10)
     - signoff_07 (route_07, eco_12 and eco_13)
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL, clocks and electrical
   * - setup at ss, worst over the modes
     - +0.297 ns
     - +0.357 ns (func and capture, u_fft.stage6_re[1] to u_fft.u_twiddle32.pair_sum[13]); shift +3.065 ns
   * - hold at ss, tt, ff, worst over the modes
     - +0.349, +0.168, +0.085 ns
     - +0.383, +0.191, +0.097 ns
   * - slew pins over 0.75 ns at ss
     - 0
     - 3, worst 0.773 ns
   * - register clock pins over 150 ps at tt
     - 0
     - 8, worst 159.7 ps
   * - insertion at ss, clk_core, clk_smp, clk_cfg, scan_clk (own check)
     - 4.306, 4.310, 4.269, 4.276 ns
     - 3.836, 3.723, 3.817, 3.823 ns
   * - skew at ss, clk_core and clk_smp (own check)
     - 0.444 and 0.251 ns
     - 0.370 and 0.283 ns
   * - IR drop, VPWR and VGND
     - 0.95% and 0.51%
     - 1.04% and 0.51%
   * - power at tt_025C_1v80
     - 154.1 mW (29.0 mW in the clock network)
     - 157.2 mW (32.1 mW in the clock network)
   * - placed cells, utilisation
     - 50,549, 48.96%
     - 51,363, 49.06%
   * - routed wire, signal nets
     - 2.792 m
     - 2.790 m, 49,071 nets, 0 open, 0 router violations
   * - DRC, LVS, antenna, gate-level runs
     - clean, clean, none, 22 of 22
     - clean (236 KLayout rules), clean, none, 22 of 22
   * - coverage, mutants (all and control)
     - 99.68% and 99.08%, 27 of 30 and 17 of 20
     - the same, with the fourth reset-matrix run in both
   * - rebuilt hand-off views
     - 11 of 11 equal
     - 11 of 11 equal

The trunks add 175 inverters and the balance's pads more cells, 814 placed cells in all,
and the clock network takes 3.1 mW more.

Own checks
----------

``make checks`` ran after the sign-off run in the same clone, on signoff_07's extraction,
and ended ``CHECKS PASS``:

- clock tree: insertion within 4.0 ns for every clock at every corner (ss 3.836 ns for
  clk_core, 3.723 ns for clk_smp, 3.817 ns for clk_cfg, 3.823 ns for scan_clk in shift; tt
  2.130 ns and ff 1.418 ns at most) and skew within 0.6 ns for clk_core and clk_smp (ss 0.370
  and 0.283 ns, tt 0.218 and 0.168 ns, ff 0.151 and 0.121 ns);
- scan chains: 8 chains of 1,068 to 1,069 flops (0.1%), 2 lockup latches;
- scan shift: passes through every chain in 1,197 shift cycles;
- OCC capture: both OCCs give two pulses at the functional period with zero delay and with
  the ss_100C_1v60 and ff_n40C_1v95 SDF of the extraction;
- four-state reset: 312 samples of 9 control outputs after reset, none unknown.

Hand-off views
--------------

The LEF and the pin order are unchanged; the nine Liberty models changed with the trees.
``scripts/liberty_check.py`` compared them with the flat block on the hand-off build's
extraction (3 jobs) and passed with no failure: the largest difference over all compared arcs is 14.5 ps (``syn_`` clock to output in ``func`` at ss), within the 14.8 ps of signoff_06, and the SDC's on-chip variation moves the flat figures by up to 0.561 ns at ss.
