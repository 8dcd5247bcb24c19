Global routing with more rounds, and the first routed database of the current flow
===================================================================================

grt_05 and route_04 were built by the flow of b49f7b2 from the clock and hold stages of
cts_06 (place_08 placement, trees of ``flow/cts.tcl``). Both ran on 8 threads.

What held global routing back
-----------------------------

runs/grt_03_congestion.rst had put the thousand overflows of grt_03 and grt_04 down to a
band of crowded cells beside the IFFT macros. Reading the congestion report item by item
shows something else. In grt_04's report, 1,330 of the 1,530 horizontal overflows were
seven gcells at x = 621 um on the east edge of ``u_dl256``, each with a usage of about
200 tracks against a capacity of 11, all on one clock net (``clk_core_tree_3_41_clk``,
whose level-3 buffer feeds one buffer below the macro and one above it). No other net
comes near that usage, and it did not appear again in the runs below; why the router
counted that net so was not found. Of the rest, most were gcells of capacity 0 with an overflow of one:
nets routed straight over a macro, where the SRAM views block met1 to met4 whole.

A first global route of the hold stage's database (4 threads, the flow's layer
adjustments, no timing loaded) with three extra rounds, as the flow ran it:

::

  total 873 in the report: 579 gcells over a macro (50 nets, eight of them across a
  whole macro, 59 to 62 gcells each), 143 horizontal and 151 vertical elsewhere

The eight nets are repair buffers' nets and clock tree nets whose pins lie below and
above one macro row (for example ``net21692`` from (2,453, 914) to (2,424, 1,352) um,
across ``u_ram_l1b``). The way round runs through a 60 um gap between two macros, and
three extra rounds do not reach it.

.. list-table:: First global route of the hold stage's database, by variant
   :header-rows: 1

   * - variant
     - overflow in the report
     - over a macro
     - time
   * - 3 extra rounds (as grt_04)
     - 873
     - 579 (50 nets)
     - 36 s
   * - 3 rounds, clock nets as signal nets on met1 to met4, no rule
     - 1,533
     - 970 (85 nets)
     - 8 s
   * - 3 rounds, met2 0.25 and met4 0.0 in place of 0.35 and 0.1
     - 815
     - 662 (46 nets)
     - 10 s
   * - 15 extra rounds
     - 12
     - 8 (8 nets, one gcell each)
     - 742 s
   * - 15 rounds, met2 0.25 and met4 0.0
     - 57
     - 0
     - 353 s
   * - the router's alternative solver (``-use_cugr``)
     - 18,479 in its own count (23,837 nets)
     - not read
     - 51 s

So most of the overflow came from too few extra rounds; the cells' density was not changed. The flow now gives the
first route 15 extra rounds (``grt_congestion_iterations``) and each incremental route
after repair 5 (``grt_incremental_iterations``). The incremental calls had named no
count, so they had run with the command's default of 50.

grt_05
------

In the flow, with timing loaded, the first route took 24 minutes and ended at 244
overflows in the router's layer table (217 of them on met4) and 20 gcells in its report
(10 over a macro, one gcell each). Repair then resized 259 cells and added 313
buffers for 304 slew and 32 capacitance misses, one for setup and 6 for hold. The stage
took 32 minutes. At global-route estimates, ss_100C_1v60 and ff_n40C_1v95:

::

  clk_core   max WNS 0.038177 ns, 0 failing endpoints
  clk_smp    max WNS 0.157424 ns, 0 failing endpoints
  clk_cfg    max WNS 4.327322 ns, 0 failing endpoints
  clk_core   min WNS 0.100779 ns, 0 failing endpoints
  clk_smp    min WNS 0.097544 ns, 0 failing endpoints
  clk_cfg    min WNS 0.032899 ns, 0 failing endpoints

134 pins stay over the 0.75 ns slew limit at the stage's estimates, among them twelve
leaf pins of scan-configuration registers at up to 2.11 ns and tree nets of clk_smp and
clk_core at up to 1.38 ns, where the tree's branch nets detour round the macros.

route_04
--------

.. list-table:: Detailed routing of grt_05 (route stage, 8 threads)
   :header-rows: 1

   * - pass
     - violations after the first round
     - end
     - time
   * - first detailed route
     - 37,129
     - 0
     - 30 min
   * - antenna round 1: 977 nets, 2,495 diodes, route again
     - 26,659
     - 0
     - 42 min
   * - antenna round 2: 48 nets, 76 diodes, route again
     - not read
     - 0
     - 20 min
   * - antenna round 3: 7 nets, 8 diodes, route again
     - 677
     - 0
     - 20 min

The stage took 154 minutes and ends with no router violation. OpenROAD's own antenna
check after the third round still lists one net (``net22912``, into the SCE pin of the
clock gate ``u_fft.u_clock_gate.u_cell_275``, met1 partial ratio 42.1); the sign-off
run judges it. The layout picture (``doc/images/prs_tx_routed.png``) comes from this
database.

What comes next
---------------

Three quarters of the stage went into rerouting after antenna repair. With the global
routes now nearly free of overflow, antenna repair can move back into the global-route
stage, where its incremental routes no longer meet GRT-0232, and the route stage keeps
one round as a catch. The clock nets that detour around the macros are the next cause to
remove: a tree whose groups do not straddle a macro row.
