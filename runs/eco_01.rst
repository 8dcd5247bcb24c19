ECO trials on route_04
======================

We ran the ECO stage five times on route_04 with the signoff_03 configuration's extraction
of that database (``signoff run --only parasitics``, the first step of ``make eco``). None
of the five produced a routed database, so the final stage still reads route_04 and the
figures of signoff_03 stand. This record keeps what each trial showed. All ran on 8
threads, except eco_02 on 6.

.. list-table:: Trials
   :header-rows: 1

   * - run
     - flow
     - nets routed again
     - end
     - time
   * - eco_01
     - commit 534f047
     - 44,963 (every signal net, since more than 500 had changed)
     - stopped by hand during the reroute after the first antenna round
     - 2 h 50 min
   * - eco_02
     - working copy: 534f047 with a clock balance ahead of the repairs
     - 45,058, with 228 clock nets
     - DRT-0352 (congested guides) after the first antenna round
     - 1 h 58 min
   * - eco_03
     - working copy: 534f047 with a reroute limit of 2,000
     - 756
     - DRT-1231, a pin without an access point
     - 9 min
   * - eco_04
     - eco_03 with a retry on DRT-1231 that read the log
     - 756
     - DRT-1231 again: the log was not yet written when read
     - 9 min
   * - eco_05
     - eco_03 with the retry of the current ``flow/eco.tcl``
     - 756, and the reset net once more
     - 3,541 router violations after 64 rounds; stopped by hand
     - 22 min

Repairs on the extracted parasitics
-----------------------------------

The repairs ahead of routing are the same in eco_01, eco_03, eco_04 and eco_05. Their own
report (extracted parasitics, estimates on the nets that the ECO changed) reads:

::

  eco: func before    slow max WNS -0.435 ns, TNS -0.802 ns, 3 failing endpoints
  eco: shift before   slow min WNS -0.346 ns, TNS -1.868 ns, 9 failing endpoints
  eco: shift before   typical min WNS -0.195 ns, TNS -1.090 ns, 17 failing endpoints
  eco: shift before   fast min WNS -0.151 ns, TNS -1.049 ns, 28 failing endpoints
  eco: shift after    fast min WNS -0.039 ns, TNS -0.039 ns, 1 failing endpoints
  eco: func after     slow max WNS 0.218 ns, TNS 0.000 ns, 0 failing endpoints
  eco: func after     fast min WNS 0.1 ns, TNS 0.000 ns, 0 failing endpoints
  eco: func after     slow max_slew 51 pins
  eco: capture after  slow max WNS 0.218 ns, TNS 0.000 ns, 0 failing endpoints

Slew misses at ss fall from 512 pins to 51 and capacitance misses from 7 to 0; 34 nets get
a drive buffer at their driver. One shift-mode hold endpoint stays 0.039 ns short at ff
(RSZ-0064). These are estimates on an unrouted change, and no sign-off run has read them.

Routing the change
------------------

- **eco_01.** With more than ``eco_reroute_limit`` (500) changed nets the stage routes
  every signal net again. The first detailed route ended after 64 rounds with one met3
  spacing violation. The first antenna round then found 516 violations and added 1,309
  diodes, and the incremental global route inside ``repair_antennas`` ran for about an hour
  before the detailed router started again. With two more rounds to come, the run could not
  end in the time left, and it was stopped.
- **eco_03 to eco_05.** With the limit at 2,000 only the 756 changed nets are routed. The
  detailed router stopped at once on ``u_regs.sat_count_last[9]/RESET_B``, a pin of a
  register that the ECO had not changed, with DRT-1231. The retry in ``flow/eco.tcl`` catches
  the error, takes the pins from the router's messages (captured with
  ``utl::teeStringBegin``, since the log file is written later), removes the wires of their
  nets and routes again. In eco_05 it did so once, for the reset net ``net20792``. Each
  global route of the change around the kept wires ended congested (GRT-0115). The
  router then kept 3,541 violations through all 64 rounds (1,532 met3 spacing, 1,834
  shorts over met1 to met4), with no round improving on the last. The change routed around
  the kept wires does not fit, as an earlier trial with 3,500 changed nets had also shown.

The committed stage keeps the limit at 500 with the retry added, so it routes every signal
net again, as in eco_01; the retry has not yet been met in such a run. What remains open
is the time of the antenna rounds after a full detailed route.

Clock balance on the extracted trees (eco_02)
---------------------------------------------

The trees are balanced on placement estimates. On route_04 the two disagree: the
placement estimate gives clk_core a skew of 0.444 ns and an insertion of 4.130 ns at
ss_100C_1v60 (``scripts/clock_tree.sh`` with no SPEF), the extraction 1.366 ns and
4.731 ns. The extraction is faster on average (mean 3.86 against 3.98 ns) but a few branch
nets run round the macro row. ``clk_core_tree_3_40`` (a clkbuf_8 after balancing) drives
0.47 pF there with a 1.27 ns slew, against 0.69 ns of delay in the estimate.

eco_02 resized the tree buffers on the extracted parasitics toward the mean register
arrival of clk_core, late branches to the next larger size and early ones to the next
smaller unless the slew passed 0.70 ns. 184 buffers were resized in 13 rounds, before any
other repair:

.. list-table:: Register clock arrival at ss_100C_1v60, extracted, before routing the change
   :header-rows: 1

   * - clock
     - before
     - after
   * - clk_core
     - 3.365 to 4.731 ns
     - 3.694 to 4.210 ns
   * - clk_smp
     - 3.703 to 4.468 ns
     - 3.607 to 4.251 ns
   * - clk_cfg
     - 3.474 to 4.128 ns
     - 3.469 to 4.098 ns

The balance alone took func hold at ss from -0.346 to +0.169 ns. Insertion stays over
4.0 ns: the latest branch already has the largest buffer, and its 0.47 pF net slows the
next level too (0.78 ns for a clkbuf_16 with 0.11 pF). Every resized buffer's nets lost
their wires, and with 228 clock nets to route under the double-width rule the global route
took about 50 minutes and ended congested. The detailed router reached 0 violations, but
after the first antenna round it refused the congested guides (DRT-0352). The balance is
therefore not in the repository. It needs a route that keeps the clock nets' wires, or
the same balance in the flow on the global routes.

What was not run
----------------

No sign-off run, clock-tree script or netlist simulation has read any of these trials.
