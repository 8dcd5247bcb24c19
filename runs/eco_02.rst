ECO routing on route_04: incremental global route, a fresh session per attempt, and the tree rule
==================================================================================================

This record follows runs/eco_01.rst. All runs here start from route_04 and the extraction
that ``signoff run --only parasitics`` made of it for the ECO stage. route_04 was built from
the RTL before the CP select change, so none of this is a sign-off of the current design.
What it settled is how the ECO stage routes its change, and why the clock stage now draws
its trees without a non-default rule. The repairs ahead of routing read as in eco_01: 756
nets changed, func setup +0.218 ns and hold met at ss, tt and ff in func and capture on the
stage's own estimate, one shift endpoint 0.039 ns short at ff, 51 slew pins at ss. That
part of the stage took 241 s on 6 threads.

.. list-table:: Trials (6 threads, except where named)
   :header-rows: 1

   * - run
     - flow
     - end
     - time
   * - eco_06a
     - ``flow/eco.tcl`` with the global route started before the first edit and ended
       after placement (``global_route -start_incremental`` / ``-end_incremental``), and
       the retry on DRT-1231 inside the same session
     - DRT-1231 at ``u_regs.sat_count_last[9]/RESET_B`` half way through the first round;
       the retry's detailed route then counted 37,136 violations after its first round,
       the count of a route from nothing; stopped by hand
     - 24 min
   * - eco_06b
     - the route split off into ``flow/eco_route.tcl``; after DRT-1231 the named net
       (``net20792``) loses its wires in the saved database (``flow/eco_unroute.tcl``)
       and the route runs again in a new session
     - second attempt: 7,419, 4,212 and 3,994 violations after rounds 0 to 2; stopped
     - 4 min to DRT-1231, then 7 min
   * - eco_06c
     - eco_06b's database, two rounds only, for the router's report
     - 4,212 violations: 3,097 met3 spacing, each naming one net only, a clock-tree net
       with the non-default rule (for example 90 on ``clk_core_tree_3_40_clk``); 3,188 of
       the 4,212 touch a tree net
     - 10 min
   * - (diagnosis)
     - route_04 itself, unchanged, read back and routed again (5 threads)
     - 1,465 violations 60% into the first round, on a database that the route stage had
       left with none; stopped
     - 12 min
   * - eco_06d
     - eco_06b's database with the non-default rule taken off every net before the route,
       three rounds
     - 4,142, 1,050, 880 and 194 violations after rounds 0 to 2
     - 9 min
   * - eco_06e
     - as eco_06d, the whole route session: detailed route, antenna rounds (14 nets and
       20 diodes, then 1 and 1), fill
     - no router violation and no antenna violation in OpenROAD's check
     - 20 min

The incremental global route took the congestion away: the stage's check after it found
none of the 756 changed nets still holding wires and no routable net without a wire or a
guide. In eco_03 to eco_05 a plain ``global_route`` after the edits had routed every net
again while the router also counted every kept wire as used, so it ended congested and gave
the unchanged nets guides apart from their wires.

The detailed route failed for another reason. A new session reads the clock trees' wide
wires back from the database, and with their rule of double width and spacing still on the
nets, the router counted spacing violations against them that it did not clear, even on an
unchanged route_04.

Sign-off on eco_06e
-------------------

``signoff run --only parasitics,slack,electrical,clocks,antenna`` on eco_06e's database (4
threads, the repository at 9bc5217 for the RTL that route_04 was built from):

::

  FAIL  parasitics   21 of 46520 loaded nets have no or partial parasitics (unrouted or
                     open?): clk_smp_tree_3_3_clk, clk_cfg_tree_3_9_clk, clk_cfg_tree_4_1_clk,
                     clk_smp_tree_4_5_clk, clk_core_tree_2_4_clk and 16 more
  OPEN  electrical   slew at ss_100C_1v60: 73 pins over (512 in signoff_03); worst
                     wire21478/A 5.252 ns
  OPEN  slack        setup func ss -0.625 ns (u_dl128 dout1[20]); hold func ss -0.258 ns,
                     shift tt -0.327 ns

Without the rule the router had redrawn parts of the trees, and it left 21 tree nets open.
``clk_smp_tree_3_3_clk``, for example, lost the met3 and met4 segments that join its driver
pin to the rest of the net. The router reported no violation for them. Its timing is
therefore not read as a result. The slew count, which depends little on the clock, fell from
512 to 73 pins.

What the flow took from this
----------------------------

- ``flow/eco.tcl`` starts the incremental global route before its first edit and ends it
  after placement. It checks that no changed net keeps its wires and that every routable
  net has wires or guides.
- The detailed route runs in ``flow/eco_route.tcl``. After DRT-1231, ``flow/eco_unroute.tcl``
  takes the wires off the named nets in the saved database, and the route runs again in a
  new session, five attempts at most (``make eco``).
- The clock stage no longer gives the tree nets a non-default rule (``flow/cts.tcl``). The
  rule's benefit, lower resistance on the trunks, is smaller than the cost of trees that no
  later route can read back. The trials of this record used route_04, which has the rule. On
  route_05, drawn without it, the ECO routed 496 changed nets to no router or antenna
  violation in 20 minutes, and sign-off's extraction found every net whole (runs/route_05.rst,
  runs/signoff_04.rst). Global routing of the trees also fell from 24 minutes to under one.
