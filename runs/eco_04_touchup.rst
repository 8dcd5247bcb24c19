Touch-up round: the two misses of signoff_07
============================================

signoff_07 failed two checks by small margins, each on one net that the second ECO
round (eco_13) had left over a limit. Both show only on the extraction of eco_13's
routed result, so we added a third round that works on that extraction and mends
nothing else.

Cause
-----

``electrical``: three pins at 0.773 ns against 0.75 ns at ss_100C_1v60, all on the
net of ``u_dpll.shift[1]`` (sdfrbp_1). Its loads are ``place17874`` (buf_4) beside the
driver and the scan input of ``u_dpll.fcw_nom[8]``. eco_13's repair upsized that flop
to sdfrbp_2 and the legaliser moved it from (258, 1665) to (229, 1600) um, which
doubled the net's wire:

.. list-table::
   :header-rows: 1

   * - database and extraction
     - wire (fF)
     - slew at Q, ss (ns)
   * - eco_12 result, extracted for eco_13
     - 23.7
     - 0.393
   * - eco_13 result (signoff_07)
     - 54.2
     - 0.773

eco_13 timed the changed net on its placement estimate and saw no miss.

``clocks``: eight ``u_regs`` register clock pins at 159.7 ps against 150 ps at
tt_025C_1v80, all on the leaf net of ``u_regs.u_snap_gate.u_cell_19`` (sdlclkp_4).
The net carries 31 fF of routed wire and 19 to 21 fF of pins, and the kit's tt
Liberty gives an sdlclkp_4 a 164 ps rising edge at 52 fF. The cell's CLK input edge
is 42 ps, so the edge is the leaf net's own. The clusters aim at about 40 fF, and
this one's wire came out half as long again as its estimate.

Fix
---

``make eco3`` extracts eco2's result as the other rounds do. ``flow/leaf_edges.tcl``
then lists every leaf net whose slowest register or macro clock pin is over 145 ps
at tt. It runs in a session with the tt corner alone, because a pin's slew in a
session of three corners is the largest of the three. ``flow/eco_touchup.tcl`` puts
a buf_8 at the driver of every data net with a pin over a limit at ss, and splits
each listed leaf net with a clone of its driver that takes the half of the sinks at
the far end of the net's longer axis. It times every mode again, with the changed
nets on estimates, and stops on any miss. ``flow/leaf_edges.tcl`` then checks the
split nets on their estimates, and the detailed route follows as in the other rounds.
The 5 ps margin under 150 ps covers the new nets' extraction. The list was seen to
fail the stage on eco_13's own extraction with ``LEAF_FAIL=1`` (one net, 0.1597 ns).

Trial eco_14
------------

We ran the round on the signoff_07 database (eco_13 result) at ``86ef78e``'s scripts,
4 threads, and ran ``signoff run --only parasitics,slack,clocks,electrical`` on it.
The round buffered one net and split one leaf:

.. code-block:: text

   leaf edges: u_regs.u_snap_gate.u_cell_19_gclk  0.1597  u_regs.fcw[16]/CLK  sky130_fd_sc_hd__sdlclkp_4  8
   touch-up: u_dpll.shift\[1\]$_DFF_PN0_.Q gets sky130_fd_sc_hd__buf_8 at u_dpll.shift\[1\]
   touch-up: u_regs.u_snap_gate.u_cell_19_gclk (sky130_fd_sc_hd__sdlclkp_4, 8 sinks) split, u_regs.u_snap_gate.u_cell_19_touchup takes 4 at 357.7, 1687.8 um
   leaf edges: u_regs.u_snap_gate.u_cell_19_gclk 0.0755 ns at u_regs.fcw[12]/CLK
   leaf edges: u_regs.u_snap_gate.u_cell_19_touchup_clk 0.1131 ns at u_regs.fcw[16]/CLK
   touch-up: 9 changed nets, 0 still with their wires, 0 nets with neither wire nor guide

The detailed route of the nine nets took 2 minutes 16 seconds and left no violation
and no antenna. The whole stage took about 20 minutes, most of it the extraction.

.. list-table::
   :header-rows: 1

   * - sign-off item
     - signoff_07 (eco_13)
     - eco_14
   * - electrical, slew at ss
     - fails, 3 pins, 0.773 ns
     - passes, worst 0.641 ns (an SRAM address pin)
   * - clocks, register clock edge at tt
     - fails, 8 pins, 159.7 ps
     - passes, worst 143.0 ps (``u_dpll.fcw_nom[8]/CLK``)
   * - setup at ss
     - +0.357 ns
     - +0.357 ns
   * - hold at ss, tt, ff
     - +0.383, +0.191, +0.097 ns
     - +0.383, +0.191, +0.097 ns

The other checks were not run on eco_14. The whole sign-off run on the new flow is
signoff_08 (runs/signoff_08.rst). The slowest pins that the round leaves are 143 ps,
7 ps under the limit, on leaf nets that it does not touch.
