Release 1.3 laid out again: trunks routed first (route_10)
===========================================================

route_09 missed clock insertion because the global router detoured trunk nets, and its
touch-up round stopped on slow chains behind delay-cell repeaters (runs/route_09.rst).
This layout keeps the RTL, floorplan and clock plan of route_09 and changes the flow:

- ``1c058d6``: the electrical repairs take no delay cells as repeaters
  (``place_repeater_dont_use``: clkdlybuf4s*, dlygate*, dlymetal*). route_09's placement
  had 77 clkdlybuf4s25_1 as long-wire repeaters and eco_39's result 438; place_11 and its
  clock stage have none.
- ``f90d876``, ``4a52680``: a trunks stage between the global route and the detailed route.
  It takes every other net's guides off, routes the 162 trunk nets alone, globally and in
  detail, checks each against its detour limit (``flow/trunk_check.tcl``), and routes every
  other net globally again around the trunks' wires (``flow/trunk_grt.tcl``).
- ``dde6553``: the setup repairs of the grt stage and of the ECO rounds remove no buffers.
- ``a05349b``: the touch-up round buffers a chain of slow nets from its first net.

Every stage ran on 8 threads with inputs equal to those of ``61d2edd``. Synthesis,
floorplan and power grid are route_09's (their inputs are unchanged, so their stamps held);
the placement and the clock stage ran earlier in the session on the same inputs, and
``make handoff`` kept them by their stamps.

The grt stage stops on buffer removal
-------------------------------------

The first three runs of the grt stage on place_11 stopped at the first move of the setup
repair with ``[ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed``
(usage 65535, an edge usage below zero): with the trunks routed before the stage, with the
trunk nets and their cells dont_touch as well, and with the stage as it stood before the
trunks stage. route_09's placement had passed the same stage. Two copies of the stage on
place_11 then ran through:

.. list-table::
   :header-rows: 1

   * - setup repair at global route
     - clk_core setup after the incremental route, ss
     - hold, ff
   * - ``-skip_buffer_removal``, on global route estimates
     - -0.346 ns, 2 endpoints
     - -0.034 ns, 1 endpoint
   * - on placement estimates, then global route estimates again
     - -0.632 ns, 116 endpoints
     - -0.037 ns, 1 endpoint

The flow keeps the first (``dde6553``), and gives the ECO rounds' setup repairs, which also
run inside an incremental global route, the same flag. The cause inside the router was not
traced; a report in the tool's issue tracker describes edge usage falling below zero in the
incremental route during repair_timing, where undone moves restore their guides.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - placement (place_11)
     - 16 min
     - 50% utilisation; clk_core -1.051 ns with ideal clocks (97 endpoints); 0 overflow on
       the placement's global route estimate
   * - clock stage, shift hold
     - 4 min, 0.4 min
     - trunks of 87, 60 and 15 inverters to 59, 34 and 10 taps (as place_10); setup
       +0.047 ns and hold +0.091 ns on estimates
   * - global route with repair
     - 5 min
     - 252 overflow units; clk_core -0.346 ns on 2 endpoints, hold -0.034 ns on one
   * - trunks
     - 2.4 min and 1 min
     - 162 trunk nets routed alone with 0 violations, each within its detour limit (the
       nearest 21.2 um under it); the global route around them overflows 47 units (met2
       26, met4 12, met3 8, met1 1), clk_core -0.216 ns
   * - detailed route (route_10)
     - 56 min
     - 0 violations after the first route (16,132 violations in its first iteration,
       against 23,436 on route_09) and after antenna rounds of 47 and 3 nets, none left;
       3,101 mm of wire. The route stage's trunk check passes: 30 trunk nets took antenna
       diodes and grew by up to 90 um (``clk_core_trunk_29_clk``), all within their limit.

Clocks on route_10's extraction
-------------------------------

``scripts/clock_tree.sh`` on route_10 with its sign-off extraction (the first ECO round's
``extracted`` folder), against route_09 at the same stage:

.. list-table::
   :header-rows: 1

   * - ss_100C_1v60
     - route_09
     - route_10
   * - insertion clk_core
     - 4.737 ns
     - 4.221 ns (``u_nge.store[1][286]``)
   * - insertion clk_smp
     - 4.796 ns
     - 4.241 ns (``u_dpll.work[5]``)
   * - insertion clk_cfg
     - 4.227 ns
     - 4.391 ns (``u_regs.fcw[7]``)
   * - insertion scan_clk (shift)
     -
     - 4.398 ns

At tt and ff every clock is within its limits (at most 2.360 and 1.588 ns). The trunks
now run straight: ``clk_core_trunk_26_clk``, 3,238 um on route_09, is 903 um. Three
causes remain, read from ``scripts/clock_paths.tcl`` on the same extraction:

- Two tree nets below the taps were detoured as the trunks were on route_09:
  ``clk_smp_tree_2_47_clk`` routes 1,882 um for a span of 564 um (365 fF of wire, a
  0.69 ns edge at its clock gate) and is clk_smp's latest path, and
  ``clk_cfg_tree_2_26_clk`` routes 1,362 um for 437 um. The trunks stage routes only the
  trunk nets; the detour check, run on the tree nets, finds these two over its limit and
  six more a few micrometres over.
- clk_core's latest sink has no detour. Its path climbs the channel at x = 665 um
  through six clkinv_16 stages (``clk_core_trunk_1``, 25, 31, 33, 34 and 35) over about
  2.4 mm, one of them (``clk_core_trunk_33``) 10 um behind the one before it for the
  parity, and the loaded stages (four to six loads, up to 245 fF of pins) take 2.4 ns from
  the mux to the tap, about 1 ns/mm against the clock plan's 0.39 ns/mm for an unloaded
  trunk. The clock stage's estimate of clk_core's latest leaf output was already 4.257 ns.
- The ECO rounds' balance pads every branch up to the latest one and cannot make it
  earlier.

So this layout too misses the 4.0 ns insertion limit at ss, by about 0.25 ns, before any
ECO round.

ECO rounds
----------

The first round (eco_41) read route_10's extraction, where 843 pins were over the 0.5 ns
slew limit at ss and shift-mode hold missed by 0.244 ns on 12 endpoints. Its balance took
4.221 ns (clk_core and clk_cfg) and 4.241 ns (clk_smp) as targets and added 353, 178 and
110 pads. Its repairs left func setup at -0.046 ns on one endpoint and 10 pins over the
slew limit on its own estimates, with hold met at every corner. It changed 4,762 nets
(1,425 in the clock network); its detailed route ended with 0 violations, as did the
antenna rounds of 42 and 1 nets after it (30 router iterations in all, no DRT-1231 retry),
and the round took 78 minutes with its extraction.

The second round (eco_42) read eco_41's extraction, with 119 pins over the slew limit
and setup +0.016 ns. Its balance moved clk_smp's target to 3.759 ns and took 96 pads out of 48 branches, since
eco_41 had routed both detoured tree nets again, ``clk_smp_tree_2_47_clk`` in 602 um (1,882
um on route_10) and ``clk_cfg_tree_2_26_clk`` in 483 um (1,362 um). It changed 776 nets, and the round took 30 minutes.

``scripts/clock_tree.sh`` on the extraction of each round's result, at ss_100C_1v60 in
func (scan_clk in shift):

.. list-table::
   :header-rows: 1

   * - database
     - clk_core insertion, skew
     - clk_smp insertion, skew
     - clk_cfg insertion
     - scan_clk insertion
   * - route_10
     - 4.221, 0.595 ns
     - 4.241, 0.980 ns
     - 4.391 ns
     - 4.398 ns
   * - eco_41
     - 4.241, 0.297 ns
     - 4.245, 0.549 ns
     - 4.266 ns
     - 4.274 ns
   * - eco_42
     - 4.244, 0.278 ns
     - 3.823, 0.230 ns
     - 4.260 ns
     - 4.268 ns

At tt and ff every clock is within its limits after each round (eco_41: at most 2.348 and
1.586 ns, skew within 0.29 and 0.22 ns).

A sign-off run on eco_41 (signoff_11)
-------------------------------------

To see every other check of the new layout early, the sign-off command ran on eco_41's
database in a folder of its own (its GDS written by ``flow/gds.py``; not the flow's final
stage, not recorded), on 6 threads beside the second round. It passed lock, design, size,
structure, crossings, antenna, grid, coverage, placement, bench, power, parasitics, slack
(all 66 items: setup and hold in every mode and corner), corners, macros, LVS,
constrained, sdc, exceptions, routing, equiv, DRC, IR and rtl. It failed:

- electrical: 119 pins over the 0.5 ns slew at ss in every mode (worst ``wire45479/A``,
  0.856 ns), and one at tt (0.576 ns);
- clocks: 10 of 8,595 register clock pins over 150 ps at tt (worst
  ``u_dpll.accumulator[17]/CLK``, 150.5 ps).

Both are what the second and touch-up rounds exist for. It also failed rebuilt, since no
hand-off build of this database exists, and record, whose figures are release 1.2's
(signoff_11: setup +0.016 ns, hold +0.088 ns, cell area 692,890 um2, wire 3,037 mm,
power 167.3 mW), and it did not judge frozen, levels and faults, which have nothing to
judge in this configuration.

The touch-up round (eco_43) stops
---------------------------------

The touch-up round read eco_42's extraction: setup +0.044 ns, hold +0.385, +0.176 and
+0.100 ns at ss, tt and ff, 94 pins over the slew limit at ss, and one leaf clock net over
145 ps at tt (``u_dpll.u_accumulator_gate.u_cell_3_gclk``, 150.6 ps, the net of
signoff_11's worst clock pin). It buffered 26 data nets at their drivers, the chain rule of
``a05349b`` letting it past the nets behind slow inputs, and split the leaf net. On its
estimates 46 pins were still over the slew limit in every mode, so it stopped on its rule
that a touch-up leaves no miss, and the flow has no final database of route_10.

The 94 pins of eco_42's extraction, by net:

.. list-table::
   :header-rows: 1

   * - nets
     - pins
     - what
   * - 19
     - 38
     - a222oi_1 (one a2111oi_4) outputs into a single small buffer 3 to 47 um away
       (buf_1 or clkbuf_1 repeaters of the repair, or an ECO buffer), 0.57 to 0.73 ns
       at ss. They select among register values (``u_regs`` read-back values,
       ``stage_cfg``, ``u_dpll.integrator`` and ``accumulator``), and a222oi_1 has no
       stronger size in the library. A buf_8 at the same driver, the touch-up's only
       edit, adds load rather than taking it off.
   * - 6
     - 43
     - nets of 470 to 650 um with 12 loads behind a buf_8 of the ECO rounds, many of the
       loads antenna diodes (34 diode pins over the limit, 0.61 ns)
   * - 1
     - 10
     - ``clk_smp_trunk_38_clk``, a trunk hub with nine loads over 962 um, 0.57 ns at its
       loads; a clock net, which the touch-up leaves to the clock stage. The clock
       stage's own report already gave this net the slowest trunk edge, 0.536 ns on
       estimates.
   * - 1
     - 3
     - a buf_2 of the placement's port buffering over 218 um

Where this leaves release 1.3
-----------------------------

The trunk stage did what it was for: no trunk net was detoured in the route or in any ECO
round, clk_smp came within its limit after eco_42 (3.823 ns), and a sign-off run of
eco_41 passed every check but electrical and clocks, setup and hold in every mode and
corner included. Three things stand between this layout's flow and a signed-off
release 1.3:

- clock insertion at ss: 4.244 ns (clk_core), 4.260 ns (clk_cfg) and 4.268 ns (scan_clk)
  after eco_42. The clock stage's own estimate for clk_core's latest leaf was 4.257 ns,
  so the cause is the trunk plan, not the route: far taps reach their trunk through hubs
  that carry four to nine loads and a parity inverter beside the hub, six stages for
  2.4 mm. Counting a stage at a full spacing of wire in the tap's join cost (a trial of
  the clock stage alone on place_11) left clk_core's trunk as it was and moved clk_smp's
  latest leaf from 3.785 to 3.707 ns; the hubs themselves have to change.
- the slowest trunk edge over the 0.5 ns slew limit, on the same hubs.
- the a222oi_1 multiplexers, which no buffer at their output brings under 0.5 ns at ss;
  synthesis would have to leave a222oi_1 out, or the repair give them faster inputs.

Tree nets below the taps can still be detoured, as ``clk_smp_tree_2_47_clk`` and
``clk_cfg_tree_2_26_clk`` were on route_10; the trunks stage routes only the trunk nets.

Trials for the next layout
--------------------------

Each ran on spare cores beside the runs above, in a folder of its own, and was judged at the
stage that it changes.

.. list-table::
   :header-rows: 1

   * - trial, on place_11 unless named
     - taps (clk_core, clk_smp, clk_cfg)
     - latest leaf output at ss, clock stage estimate (clk_core, clk_smp, clk_cfg)
     - other
   * - route_10's clock stage (60/40/60 leaf cells within 600 um)
     - 59, 34, 10
     - 4.257, 3.785, 3.904 ns
     - slowest trunk edge 0.536 ns (``clk_smp_trunk_38``)
   * - a join counted at a full spacing per stage in place of half
     - 59, 34, 10
     - 4.257, 3.707 ns
     - clk_core's trunk unchanged
   * - 120/80/120 leaf cells within 600 um
     - 52, 33, 9
     - 4.038, 3.866, 3.741 ns
     - slowest trunk edge 0.536 ns
   * - 120/80/120 leaf cells within 900 um (``6d01532``)
     - 38, 23, 7
     - 3.601, 3.763, 3.394 ns
     - slowest trunk edge 0.496 ns, tree edge 0.392 ns; setup +0.088 ns and hold
       +0.093 ns after the stage's repair
   * - synthesis without a222oi_1, to placement
     -
     -
     - 37,309 cells; clk_core -1.560 ns on 101 endpoints with ideal clocks, against
       -1.051 ns on 97 for place_11

Fewer, larger sink regions take hubs off the far taps' paths: against route_10's clock
stage, the 900 um trial lowers the latest leaf on the stage's own estimate by 0.66 ns for
clk_core (to 3.601 ns), 0.02 ns for clk_smp and 0.51 ns for clk_cfg, and ``6d01532`` takes
it for the next layout. Its slowest trunk edge, 0.496 ns, leaves almost nothing under the
0.5 ns limit. Leaving a222oi_1 out of
synthesis costs 0.5 ns of setup at placement, so the a222oi_1 multiplexers' slow edges need
another mend.

The flow of ``6d01532`` then ran from the clock stage through the trunks stage on place_11 in a
build folder of its own, on 6 threads (cts_10): setup +0.088 ns and hold +0.093 ns after the
clock stage; at global route clk_core -0.199 ns on 2 endpoints and hold met (+0.047 ns at
ff), 208 overflow units; 116 trunk nets, each within its detour limit (the nearest 21.2 um
under it); and after the global route around the trunks 52 overflow units and clk_core
-0.160 ns, against -0.216 ns for route_10 at the same stage. It was not routed in detail.
