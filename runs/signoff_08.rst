Sign-off run signoff_08: release 1.2
====================================

signoff_08 is the sign-off run of release 1.2: the clock trunk design
(runs/clock_04_trunk.rst) through its two ECO rounds and the touch-up round that mends
the two misses of signoff_07 (runs/eco_04_touchup.rst). It ends::

   SIGNOFF PASS prs_tx: 30 passed; not applicable: frozen, levels, faults, record

and ``make checks`` in the same ``make signoff`` ends ``CHECKS PASS``.

How the build ran
-----------------

The build ran in a clean clone with an empty build folder on 8 threads. It began on
``432cd51`` with ``make eco2``. make was stopped during detailed routing while the
router ran on and wrote the route stage's database; the stage's layout picture was
therefore not drawn. The clone then moved to ``b1b0b75``, which adds the touch-up
round and the shared ECO session file and changes no input of the stages before the
first ECO round, and ``make handoff`` kept those stages by their input hashes and ran
the three ECO rounds, the final database, the GDS and the hand-off views.
``91bf69c`` adds the released views of this build, and ``make signoff`` on it rebuilt
no stage, ran the sign-off command with ``--record`` and then ``make checks``. An
uninterrupted ``make signoff`` of ``91bf69c`` from an empty folder was not run.

The build repeats the earlier one exactly. The databases of route_08, eco_15 and
eco_16 have the same SHA-256 as those of route_07, eco_12 and eco_13, and the
refactored ``flow/eco.tcl`` printed the same report lines in both rounds. The
touch-up round eco_17 made the edits of the trial eco_14 and wrote the same database.

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
   * - synthesis and placement
     - 11
   * - clock stage, hold, global routing
     - 6
   * - detailed routing with antenna rounds
     - 68
   * - first and second ECO rounds, with their extractions
     - 55 and 43
   * - touch-up round
     - 10
   * - final database, GDS, hand-off views
     - 4
   * - sign-off run, own checks
     - 28 and 5

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff_07 (route_07, eco_12 and eco_13)
     - signoff_08 (route_08, eco_15, eco_16 and eco_17)
   * - verdict
     - SIGNOFF FAIL, clocks and electrical
     - SIGNOFF PASS, 30 checks
   * - setup at ss, worst over the modes
     - +0.357 ns
     - +0.357 ns (func and capture, u_fft.stage6_re[1] to u_fft.u_twiddle32.pair_sum[13]); shift +3.065 ns
   * - hold at ss, tt, ff, worst over the modes
     - +0.383, +0.191, +0.097 ns
     - +0.383, +0.191, +0.097 ns
   * - slew at ss, worst pin
     - 0.773 ns, 3 pins over 0.75 ns
     - 0.641 ns (``u_fft.u_dl256.u_macro/addr1[5]``), none over
   * - register clock edge at tt, worst pin
     - 159.7 ps, 8 pins over 150 ps
     - 143.0 ps (``u_dpll.fcw_nom[8]/CLK``), none over
   * - insertion at ss, clk_core, clk_smp, clk_cfg, scan_clk (own check)
     - 3.836, 3.723, 3.817, 3.823 ns
     - the same
   * - skew at ss, clk_core and clk_smp (own check)
     - 0.370 and 0.283 ns
     - the same
   * - IR drop, VPWR and VGND
     - 1.04% and 0.51%
     - 1.04% and 0.51%
   * - power at tt_025C_1v80
     - 157.2 mW (32.1 mW in the clock network)
     - 157.2 mW (32.1 mW in the clock network)
   * - placed cells, cell area, utilisation
     - 51,363, 564,901 um2, 49.06%
     - 51,365, 564,938 um2, 49.06%
   * - routed wire, signal nets
     - 2.790 m, 49,071 nets
     - 2.790 m, 49,073 nets, 0 open, 0 router violations
   * - DRC, LVS, antenna, gate-level runs
     - clean, clean, none, 22 of 22
     - clean (236 KLayout rules), clean, none, 22 of 22
   * - rebuilt hand-off views
     - 11 of 11 equal
     - 11 of 11 equal

The two new cells are the buf_8 on the ``u_dpll.shift[1]`` net and the clone
``u_regs.u_snap_gate.u_cell_19_touchup``, which drives four of the eight registers of the
split leaf. The clock check's slowest ``clk_cfg`` sink edge at tt fell from 0.160 to
0.131 ns, and at ss from 0.276 to 0.225 ns, and its insertion figures did not move.

Own checks
----------

``make checks`` ran on signoff_08's extraction and ended ``CHECKS PASS``:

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

The LEF and the pin order are unchanged. In the nine Liberty models only
``clk_cfg``'s mean insertion and budget reference at ss in ``func`` moved in the third
decimal (3.348 to 3.349 ns), with arcs moving by fractions of a picosecond.
``scripts/liberty_check.py`` compared them with the flat block on the hand-off
build's extraction (3 jobs) and passed with no failure; the largest difference over
all compared arcs is 14.5 ps (``syn_`` clock to output in ``func`` at ss), as in
signoff_07.

Release bars
------------

``signoff run --release`` on the same build and commit, with its own output folder, ended
``SIGNOFF PASS prs_tx: 31 passed; not applicable: frozen, levels, faults``. At a release the
coverage and mutant checks count the design's own bench alone (99.7% of lines and 99.1% of
branches), and the record check compares the figures with ``runs/signoff.csv``.
