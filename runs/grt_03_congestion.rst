Global routing of the current placement
=======================================

route_02 routed globally with no overflow. The placement of the current flow (place_08,
with wire estimates fitted to extraction) and its clock stage (cts_06) do not: the first
global route leaves about a thousand overflows after three extra rounds, and the run
stops later in the stage. No routed database of the current flow exists yet.

What the runs showed
--------------------

The first grt_03 run used the stock 50 extra rounds. At two minutes a round it had
reached round 8 after a quarter of an hour, so it was stopped. With ten rounds the first
route ended at 227 overflows (21 minutes), and the incremental route after repair then
stopped the stage:

::

  [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

With three rounds and ``-allow_congestion`` on the first route and on both ends of the
incremental route, repair ran through, but the incremental routes inside
``repair_antennas`` stopped on the same error after the first antenna round:

::

  [INFO GRT-0012] Found 952 antenna violations.
  [INFO GRT-0302] Inserted 346 jumpers for 320 nets.
  [INFO GRT-0012] Found 661 antenna violations.
  [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The router also dropped the double-spacing rule from 123 tree nets to relieve
congestion (GRT-0273).

.. list-table:: Overflow of the first global route on the cts_06 database, three extra rounds
   :header-rows: 1

   * - variant
     - total overflow
   * - as the flow runs it (clock nets on met3 and met4, rule on every tree net)
     - 951
   * - no non-default rule on the tree nets
     - 2,018
   * - rule on the first two tree levels only
     - 1,233
   * - clock nets on met1 to met4
     - 829
   * - clock nets on met2 to met4
     - 808
   * - met1 and met2 adjustments 0.3 and 0.25 in place of 0.45 and 0.35
     - 1,365

So neither the tree's routing rule nor its layers is the cause. The overflow gathers in a
band from y = 1,000 to 1,400 um, beside the two IFFT delay-line macros and at the mouths of
the channels between the CP macro rows, and in the DPLL at the west edge (x = 140 to
235 um, y = 1,380 to 1,580 um). The placement-stage estimate, which leaves the unbuilt
clock nets out, shows none. Since place_07 the placement carries about 5,000 more repair
buffers (43,366 cells against 38,292), because its estimates now see the wire that the
extraction finds, and the clock stage adds about 400 tree buffers and 1,700 clock nets.

With antenna repair moved to the route stage, whose rounds follow the detailed router, the
stage completes in 8 minutes on 4 threads, with slack at global-route estimates of
+0.024 ns (clk_core setup) and +0.028 ns (clk_core hold) and about 1,000 overflows left.

What comes next
---------------

The cause has to be taken out at placement: a lower target density or padding in the
band, and soft blockages at the channel mouths, judged by the global route of the clock
stage's database. Antenna repair could move wholly behind the detailed router, which the
route stage already repeats for up to three rounds.

What was not checked
--------------------

The detailed router (route_03, from grt_04) brought its violations from 35,141 after the
first pass to 3,413 after the third optimization round and 180 after the fortieth, then
rose again to 221 in the forty-first, about 90 minutes in. It was stopped there, so the
antenna rounds never ran and no routed database of the current flow exists. How the
congestion map changes with the placement density was not tried.
