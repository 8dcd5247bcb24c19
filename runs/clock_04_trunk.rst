Clock trunks of inverter repeaters
==================================

runs/clock_03_balance.rst left insertion at ss open after four routed tree designs.
Without pads the buffer trees ended at 4.08 ns (clk_core) and 4.29 ns (clk_smp) on the
extraction of route_06. Their buf_12 strides drove 0.30 to 0.38 pF nets at 0.7 to
0.8 ns a level, which is 0.45 to 0.55 ns per millimetre. This record covers the fifth
design: a trunk of clkinv_16 repeaters from each mux to the taps of its sink regions,
and one buffer level from each tap to the leaf cells. It was built on the flow of
commit ``60282a6`` in run route_07.

Design
------

``flow/clock_trunk.tcl`` builds the trunks from the design: the mux outputs, the leaf
cells that the clustering leaves (clock gate clones and leaf buffers, one per macro
clock pin) and the macro outlines. The specification's clock plan gives the rules. A
clkinv_16 stage over about 900 um takes 0.35 ns at ss with a 0.25 ns edge on the
fitted wire values, or 0.39 ns/mm.

The joining rule was worked out on placement estimates with the clock stage's
balance left out, each version judged by the path of its latest leaf. The latest leaf
outputs in ns at the flow's slow corner (a dash where that clock's latest was not
read):

.. list-table::
   :header-rows: 1

   * - trunk version
     - clk_core
     - clk_smp
     - what set the latest leaf
   * - binary split of the regions, branch at the median of the parent and the two
       halves' centroids, two buffer levels per tap
     - 5.26
     - \-
     - branch points off the shortest path (a tap at 1,069, 892 um reached through
       1,343, 656 um), ten inversions
   * - taps joined farthest first to the nearest trunk cell, 800 um spacing, two
       buffer levels per tap
     - \-
     - 4.65
     - three inverters within 35 um at a tap for the parity, two buffer levels
   * - the same with 1,000 um spacing, one buffer level, inverter inputs counted in
       a net's load
     - 3.95
     - 3.95
     - nets with several joins (0.42 to 0.54 ns edges)
   * - joins costed in inverters as well as wire
     - 3.79
     - 4.17
     - short parity stages at a far tap
   * - one inverter may also drive up to 750 um to its tap, any net loaded where
       no other join is left
     - 4.05
     - \-
     - ten joins on the first stage (0.61 ns edge)
   * - kept: as above, a full net loaded up to 2,000 um only where a tap finds no
       other way
     - 3.84
     - 3.72
     - middle-distance taps that join through one or two extra inverters
   * - a second inverter at the mux for the taps within 1 mm
     - 4.03
     - 3.72
     - the mux2_4 with two inputs: 1.21 ns with a 0.40 ns edge
   * - the first stage closed to joins beyond its first limit
     - 4.05
     - 4.16
     - taps pushed off it took long detours

Before routing
--------------

The clock stage of route_07 reports the front end at ss and the slowest edges:

::

   front end clk_core: mux output 1.059 ns, first inverter input 1.059 ns with a 0.230 ns edge, 4.1 um from the mux
   front end clk_smp: mux output 1.079 ns, first inverter input 1.079 ns with a 0.229 ns edge, 5.0 um from the mux
   front end clk_cfg: mux output 0.715 ns, first inverter input 0.715 ns with a 0.230 ns edge, 5.5 um from the mux
   slowest edge on *_trunk_*: 0.508 ns at clk_smp_trunk_47
   slowest edge on *_tree_*: 0.376 ns at clk_smp_tree_2_21

Its trunks hold 86, 72 and 17 inverters to 59, 43 and 12 taps, with 2 to 6 inversions
from each mux. ``scripts/clock_tree.sh`` on the databases of the clock stage and of
global routing, with the fitted wire values, gave in ns:

.. list-table::
   :header-rows: 1

   * - stage, corner
     - clk_core insertion, skew
     - clk_smp insertion, skew
     - clk_cfg insertion
     - scan_clk insertion (shift)
   * - clock stage, ss_100C_1v60
     - 3.835, 0.434
     - 3.721, 0.380
     - 3.649
     - 3.645
   * - global route, ss_100C_1v60
     - 3.839, 0.425
     - 3.714, 0.375
     - 3.651
     - 3.647
   * - global route, tt_025C_1v80
     - 2.165, 0.305
     - 2.104, 0.232
     - 2.037
     - 2.035
   * - global route, ff_n40C_1v95
     - 1.507, 0.257
     - 1.476, 0.183
     - 1.397
     - 1.399

At global route the high time at the sinks changes by -0.020 to +0.237 ns at ss,
and the slowest sink edge is 0.141 ns at tt_025C_1v80. Setup slack after the repair
at global route was +0.035 ns (clk_core) on the routed estimates and hold +0.031 ns.

Global routing ended with 88 overflow units (met3 68, met4 19, met2 1) against 222 for
route_06. Its congestion report names one region, a gcell at the top edge of
``u_fft.u_dl128`` (731 to 738 um, 1,394 to 1,401 um) on the read data pin
``macro_read_data[3]``, where the macro leaves no track. The incremental route of the
repair left no congestion report. The same kind of residual at the macro edges routed
clean in route_06, so detailed routing was started with it.

Detailed routing of route_07 took 72 minutes on 8 threads and ended with no router
violation.

First ECO round: pads in front of trunk inverters
-------------------------------------------------

On the extraction of route_07 the sinks ran from 3.393 to 3.948 ns (clk_core) and
3.230 to 4.028 ns (clk_smp), the latest behind the clock stage's pads. The first ECO
round (eco_11, flow of ``60282a6``) took 3.708 and 3.687 ns as targets, the latest sinks
without pads, and expected every sink within 3.458 to 3.737 ns. Its balance walked the
trunk inverters as nodes and padded early trunk branches in front of their inverters.
Routed and extracted (``scripts/clock_tree.sh`` with the extraction that the second
round reads), eco_11 gave at ss_100C_1v60:

.. list-table::
   :header-rows: 1

   * - clock
     - insertion (ns)
     - skew (ns)
     - high time change (ns)
   * - clk_core
     - 4.088 (``u_fft.u_dl256.write_address_q[3]``)
     - 0.800
     - -0.012 to +0.310
   * - clk_smp
     - 3.896 (``u_cp.u_ram_l1b.u_macro/clk1``)
     - 0.718
     - +0.003 to +0.402
   * - clk_cfg
     - 3.823
     - 0.487
     - +0.034 to +0.305

``scripts/clock_paths.tcl`` shows the cause on both latest paths. A clkbuf_2 pad drives
the 41 fF input of a clkinv_16, and takes 0.47 to 0.59 ns with a 0.35 ns edge, where the
balance counts 0.19 ns plus 0.42 times its 0.18 to 0.47 ns input edge::

   clk_core_trunk_52_eco_pad_39/X   clkbuf_2    8.870 -> 9.457  stage 0.587  slew 0.353  40.8 fF
   clk_smp_trunk_2_eco_pad_5/X      clkbuf_2    9.601 -> 10.066 stage 0.465  slew 0.350  40.8 fF
   clk_smp_trunk_32_eco_pad_302/X   clkbuf_2   11.180 -> 11.656 stage 0.475  slew 0.350  40.8 fF

(The arrivals above 5 ns are falling edges, one period later.) The pad model was fitted
to pads in front of buf_12 nodes, whose input is a fifth of that. The balance now puts
no pad in front of a trunk inverter (``flow/clock_balance.tcl``, ``36130a2``): an early
trunk branch is padded at its taps, in front of buf_12 or buf_8 nodes and leaf cells.
The second round of that run was stopped, and both rounds ran again on route_07 with
the fix.

Both rounds with the fix
------------------------

eco_12 and eco_13 ran on route_07 with the flow of ``36130a2``, in a copy of route_07's
build folder (``make handoff``; the stages through detailed routing kept by their input
hashes). Their balance, on the extraction that each reads:

.. list-table::
   :header-rows: 1

   * - round
     - clk_core target, sinks expected (ns)
     - clk_smp target, sinks expected (ns)
     - clk_cfg target, sinks expected (ns)
     - pads added, removed
   * - eco_12 on route_07
     - 3.708, 3.458 to 3.737
     - 3.687, 3.436 to 3.703
     - 3.708, 3.458 to 3.720
     - 385, 3
   * - eco_13 on eco_12
     - 3.821, 3.570 to 3.837
     - 3.690, 3.443 to 3.690
     - 3.821, 3.571 to 3.779
     - 579, 3

Routed and extracted, ``scripts/clock_tree.sh`` in ns (eco_12 with the extraction that
eco_13 reads, eco_13 with the extraction of the hand-off build):

.. list-table::
   :header-rows: 1

   * - run, corner
     - clk_core insertion, skew
     - clk_smp insertion, skew
     - clk_cfg insertion
     - scan_clk insertion (shift)
   * - eco_11, ss (pads before trunk inverters)
     - 4.088, 0.800
     - 3.896, 0.718
     - 3.823
     - 3.829
   * - eco_12, ss
     - 3.929, 0.503
     - 3.760, 0.377
     - 3.779
     - 3.785
   * - eco_13, ss_100C_1v60
     - 3.836, 0.370
     - 3.723, 0.283
     - 3.817
     - 3.823
   * - eco_13, tt_025C_1v80
     - 2.130, 0.218
     - 2.054, 0.168
     - 2.084
     - 2.088
   * - eco_13, ff_n40C_1v95
     - 1.418, 0.151
     - 1.381, 0.121
     - 1.391
     - 1.393

eco_12 landed 0.19 ns (clk_core) and 0.06 ns (clk_smp) after the latest sink it
expected; eco_13 landed as expected for clk_core, 0.03 ns later for clk_smp and
0.04 ns later for clk_cfg. At eco_13 the high time changes by -0.089 to +0.259 ns at ss, +0.015 to
+0.194 ns at tt and +0.004 to +0.120 ns at ff. The slowest sink edge at tt_025C_1v80 is
0.132 ns for clk_core and 0.143 ns for clk_smp, but 0.160 ns for clk_cfg, over the
150 ps that the clock plan aims at for register clock pins (0.276 ns at ss, within the
0.75 ns limit).

Latest sinks
------------

``scripts/clock_paths.tcl`` on the final database of eco_13 with its ss_100C_1v60
extraction, stage delays in ns (an inverter's output arrival above 5 ns is a falling
edge, one half period later):

.. list-table::
   :header-rows: 1

   * - clock, latest sink, arrival
     - front end to the mux output
     - trunk stages
     - tap level and leaf
   * - clk_core, ``u_fft.u_twiddle128.upper_im[6]``, 3.836
     - 1.035 (port buffer 0.208, OCC gate 0.306, mux 0.446)
     - trunk_1 0.550 (eight joins, 0.33 pF of pins, 0.43 ns edge), trunk_21 0.372,
       trunk_47 0.696 (0.38 pF), trunk_48 0.168
     - buf_12 0.541 with its wire (177 fF, 0.37 ns edge), clock gate 0.474
   * - clk_smp, ``u_dpll.fcw_nom[8]``, 3.723
     - 1.044
     - trunk_1 0.451, trunk_46 0.249, trunk_47 0.730 (0.50 pF, 0.50 ns edge),
       trunk_67 0.305
     - buf_8 0.407, clock gate 0.533
   * - clk_cfg, ``held_avg_shift[2]``, 3.817
     - 0.688 (no OCC gate)
     - four stages, 1.25
     - three pads before the tap buffer and three before the clock gate, which
       bring it to clk_core's target

The latest sinks are middle-distance taps behind trunk nets that joins have loaded, not
the farthest ones, and the balance brings the rest to them. Against a 0.35 ns stage
without joins, the loaded stages on these paths take 0.2 to 0.38 ns more. The first
stage carries every path of its clock and is the heaviest (eight joins on clk_core's).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure, ss_100C_1v60
     - route_06 with eco_09 and eco_10 (signoff_06)
     - route_07 with eco_12 and eco_13
   * - insertion clk_core, clk_smp, clk_cfg, scan_clk
     - 4.306, 4.310, 4.269, 4.276 ns
     - 3.836, 3.723, 3.817, 3.823 ns
   * - skew clk_core, clk_smp
     - 0.444, 0.251 ns
     - 0.370, 0.283 ns
   * - latest sink without pads, clk_core and clk_smp
     - 4.082, 4.286 ns
     - 3.821, 3.690 ns (targets of eco_13)
   * - clock cells: trunk inverters
     - none
     - 175
