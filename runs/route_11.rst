Release 1.3 laid out with larger sink regions (route_11)
=======================================================

route_10 missed clock insertion at ss by about 0.25 ns because far taps reached their
trunk through loaded hubs, and its touch-up round stopped on a222oi_1 multiplexers and a
trunk hub whose edges stayed over the 0.5 ns slew limit (runs/route_10.rst). This layout
keeps route_10's RTL, floorplan and placement (place_11) and changes the flow:

- ``6d01532``: the clock stage takes sink regions of up to 120/80/120 leaf cells within
  900 um, in place of 60/40/60 within 600 um (cts_10 in runs/route_10.rst).
- ``480cb1f``: a buffer that an ECO round puts at a driver is the largest of buf_8, buf_4
  and buf_2 whose input stays within the slew target (the limit less 15%) on its estimate,
  each size tried at its own nearest free place; the touch-up puts a repeater halfway to
  the far loads of a net whose driver is already a strong buffer.
- ``ae2c550``: the touch-up puts a weak driver's buffer right beside it, shifting up to 12
  cells along the row, or moves the driver to the nearest gap that holds it.
- ``c5b86b5``: the touch-up also splits any clock net over a limit at ss that is not a leaf
  net, with the clone at the nearest free place to the driver.
- ``163becd``: the touch-up repairs hold after its clock splits, and moves a weak
  driver with its buffer to the nearest gap that holds both.

Why the drive buffers changed
-----------------------------

On eco_42's extraction (route_10) 19 a222oi_1 outputs were over the slew limit. An
a222oi_1 rises in 0.278 ns into 0.5 fF at ss and in 0.417 ns into 3.3 fF, about 0.05 ns
for each further femtofarad, almost whatever its input edge (the kit's ss_100C_1v60
Liberty); buf_8 takes 6.9 fF at its input, buf_4 2.4 fF and buf_2 1.7 fF. The ECO rounds
had put a buf_8 at such a driver, which adds load rather than taking it off. The
touch-up's edits, run on eco_42's database and extraction without its route, in a
folder of their own:

.. list-table::
   :header-rows: 1

   * - touch-up edits
     - pins over the slew limit at ss on the round's estimates
   * - a buf_8 at each driver (route_10's eco_43)
     - 46
   * - sized buffers at the driver, repeaters for strong drivers (``480cb1f``)
     - 28; the legaliser put the buffers 4 to 39 um from their drivers
   * - each size at its own nearest free place
     - 20; the nearest free place still lay 6 to 28 um away in the register-file rows
   * - buffer beside the driver, cells shifted, or the driver moved (``ae2c550``)
     - 10, all on the trunk hub ``clk_smp_trunk_38_clk``; data inputs edges 0.395 to
       0.470 ns
   * - clock nets over a limit split (``c5b86b5``)
     - 0

The tap rows there are full between their taps: beside ``_31496_`` 0.92 um were free in a
27.6 um stretch between two taps, where a buf_2 needs 1.84 um.

Stages
------

Synthesis, floorplan, power grid and placement are route_10's (place_11). The clock stage,
shift-mode hold, global route and trunks stage ran on 6 threads (cts_10, in
runs/route_10.rst); their stamps held, so ``make`` kept them. The route and the ECO rounds
ran on 8 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - clock stage, shift hold (cts_10)
     - 3.3 min, 0.3 min
     - trunks of 60, 45 and 11 inverters to 38, 23 and 7 taps; setup +0.088 ns and hold
       +0.093 ns on estimates
   * - global route with repair
     - 4.8 min
     - 208 overflow units; clk_core -0.199 ns on 2 endpoints, hold met (+0.032 ns)
   * - trunks
     - 3 min
     - 116 trunk nets routed alone, each within its detour limit (the nearest 21.2 um
       under it); 52 overflow units around them, clk_core -0.160 ns
   * - detailed route (route_11)
     - 33 min
     - 0 violations after the first route (21,919 in its first iteration) and after
       antenna rounds of 975, 48 and 3 nets (2,396, 64 and 3 diodes); 3,054 mm of wire;
       every trunk net within its limit
   * - first ECO round (eco_44)
     - about 60 min
     - see below
   * - second ECO round (eco_45)
     - about 55 min
     - see below
   * - touch-up round (eco_46)
     - 40 min
     - see below

Clocks
------

``scripts/clock_tree.sh`` on each database with the extraction of it that the next round
read, at ss_100C_1v60 in func (scan_clk in shift):

.. list-table::
   :header-rows: 1

   * - database
     - clk_core insertion, skew
     - clk_smp insertion, skew
     - clk_cfg insertion
     - scan_clk insertion
   * - route_10 (for comparison)
     - 4.221, 0.595 ns
     - 4.241, 0.980 ns
     - 4.391 ns
     - 4.398 ns
   * - route_11
     - 3.719, 0.635 ns
     - 4.263, 1.031 ns
     - 3.463 ns
     - 3.915 ns
   * - eco_44
     - 3.730, 0.399 ns
     - 4.299, 0.790 ns
     - 3.821 ns
     - 3.951 ns
   * - eco_45
     - 3.727, 0.375 ns
     - 4.152, 0.394 ns
     - 3.736 ns
     - 3.804 ns

The larger sink regions took clk_core and clk_cfg within the limit on the route. clk_smp's
latest sinks (``u_cpr.read_word[46]`` and its neighbours) hang on one tree net,
``clk_smp_tree_2_19_clk``, a buf_12 driving three leaf buffers over a span of 687 um,
which the router laid in 1,980 um (1,995 um after eco_44): 398 fF of wire and a 0.73 ns
edge at its leaf buffers. It is the only tree net over 2.2 times its span; the next are
15-pin nets at 2.1 times. The trunks stage routes only the trunk nets, as on route_10,
where ``clk_smp_tree_2_47_clk`` was detoured the same way. A trial of the trunks stage on
this layout's global route that also routed the 290 tree nets first (in a folder of its
own, 4 threads) laid ``clk_smp_tree_2_19_clk`` in 811 um; 16 nets of 12 to 21 pins, and
one of 4 pins, were over the trunks' detour limit there (by 3 to 61 um and by 101 um), a
limit written for nets of few pins.

ECO rounds
----------

The first round (eco_44) read route_11's extraction, where 928 pins were over the slew
limit at ss and shift-mode hold missed by 23 ps on 13 endpoints at ff. Its balance took
3.719, 3.854 and 3.719 ns as the targets of clk_core, clk_smp and clk_cfg and added 359, 96
and 43 pads; its repairs left func setup at +0.202 ns and hold met at every corner, with 9
pins over the slew limit on its estimates, all on clock nets. It changed 4,209 nets (1,023
in the clock network). Its detailed route stopped once on pins without access points
(DRT-1231, two ``layer_cfg`` reset pins) and ran through on the second attempt, with
antenna rounds after it.

The second round (eco_45) read eco_44's extraction: setup +0.180 ns, hold +0.083 ns at
ff, 62 pins over the slew limit. It buffered 24 nets at their drivers with the sized
buffers of ``480cb1f`` (buf_2 at a222oi_1 outputs, input edges 0.395 to 0.541 ns on its
estimates), moved clk_smp's target to 4.047 ns behind the detoured tree net and took 2
pads out; it changed 901 nets, and one DRT-1231 retry was needed. On its estimates 18
pins stayed over the slew limit, all on three clock nets: ``clk_smp_tree_2_19_clk``
(0.73 to 0.75 ns), the tap net ``clk_core_trunk_25_clk`` (0.56 to 0.57 ns) and the trunk
hub ``clk_smp_trunk_30_clk`` (0.50 to 0.53 ns).

The touch-up round (eco_46)
---------------------------

The touch-up read eco_45's extraction: setup +0.180 ns, hold +0.441, +0.197 and
+0.098 ns at ss, tt and ff, 60 pins over the slew limit at ss, and no leaf clock net over
145 ps at tt. It buffered 20 data nets (three by a repeater halfway to their far loads),
put each a222oi_1 buffer beside its driver (24 cells shifted along their rows; four
drivers moved 17 to 33 um to a gap, one of them together with its buffer), and split the
three clock nets above, each clone at the nearest free place to its driver.

Its first run stopped after the edits: on its estimates a scan path from the split tree
net (``u_cpr.read_word[36]`` to ``u_cpr.read_word[104]/SCD``) missed hold at ff by 14 ps,
and one a222oi_1 (``_31703_``) kept a 0.528 ns edge, since neither its rows nor those of
the nearest gap that held it had room beside it. ``163becd`` repairs hold in each mode
after the edits (15 hold buffers) and moves such a driver with its buffer to the nearest
gap that holds both (33 um). The second run left no timing miss and no pin over a limit in
any mode on its estimates (setup +0.212 ns, hold +0.101 ns at ff), changed 163 nets, and
routed them with one DRT-1231 retry; every trunk net stayed within its detour limit (118
nets, the nearest 23.0 um under it). The split took ``clk_smp_tree_2_19_clk`` from
1,990 um of wire to 683 um, and its clone's net is 429 um.

The sign-off run (signoff_12)
-----------------------------

``make signoff`` ran on the final database of eco_46 (the final stage, GDS and hand-off
build from it, the views copied into ``views/`` by ``make release_views`` first), on 8
threads, in 29 minutes for the sign-off command and 7 for the own checks. The command
ended SIGNOFF FAIL. It passed lock, design, size, structure, crossings, grid, placement,
antenna, parasitics, slack (all 66 items), corners, bench, coverage (99.68% of lines,
99.10% of branches), macros, constrained, sdc, exceptions, LVS, routing, equiv, power,
IR (0.82% drop), gatesim, rtl, mutants (28 of 30, 18 of 20), DRC (0 markers) and goals.
Three checks failed only on their pending rows, since nothing failed under them any more:
rebuilt (every hand-off view equal to the committed copies), clocks (every register clock
pin within 150 ps at tt, worst 144.2 ps; port skew within its limits) and record (the run
wrote its 16 figures to ``runs/signoff.csv``). Those rows are gone from
``signoff/pending``. One check is open:

- electrical: 4 pins over the 0.5 ns slew at ss in each mode (worst
  ``clk_smp_trunk_30_touchup/A``, 0.724 ns) and 2 at tt (0.502 ns), all loads of the
  trunk net ``clk_smp_trunk_29_clk``.

Main figures: setup +0.220 ns (func and capture at ss), hold +0.015 ns (shift at ff),
+0.026 ns (func at ff) and +0.089 ns at tt; 58,475 placed cells, 681,654 um2 of cells,
50.8% utilisation; 3,005 mm of wire; 162.3 mW at tt, 29.5 mW of it in the clock network.

The own checks (``make checks``) passed scan chains (8 of 1,072 to 1,073 flops, 2 lockup
latches), scan shift (1,201 cycles), OCC capture (both OCCs, zero delay and the ss and ff
SDF), four-state reset and reset views (0 paths from another domain's reset; 270 paths of
``rst_cfg_n`` into its own domain's gates listed open on the final netlist, the same
hazard as the 114 on the synthesised one). ``scripts/clock_tree.sh`` failed at ss:

.. list-table::
   :header-rows: 1

   * - ss_100C_1v60
     - insertion
     - skew behind the OCC
   * - clk_core
     - 3.756 ns
     - 0.400 ns
   * - clk_smp
     - 4.296 ns (``u_cpr.read_word[20]``): over
     - 0.667 ns: over
   * - clk_cfg
     - 3.736 ns
     -
   * - scan_clk (shift)
     - 3.948 ns
     -

At tt and ff every clock is within its limits (at most 2.366 and 1.562 ns).

The touch-up rerouted a trunk net off the clock layers
------------------------------------------------------

Both misses come from one net. The touch-up split the trunk hub ``clk_smp_trunk_30_clk``
(eight clkinv_16 loads, 0.50 to 0.53 ns at ss on eco_45's extraction) with a clone beside
the hub, and the clone's input took a pin on the trunk net ahead of it,
``clk_smp_trunk_29_clk``, which runs 960 um north from ``clk_smp_trunk_29``. The
incremental global route laid that net again with 959 um of its guides on met2, where the
route stage had laid 947 um on met4 (the clock nets' layers are met3 and met4); extracted
at ss, its resistance rose from 296 to 1,636 ohm and its capacitance fell from 161 to 145 fF,
and its loads' edges went from 0.32 to 0.72 ns. Everything behind it in clk_smp
came later: the clock's mean insertion at ss rose from 3.883 to 4.025 ns.

A copy of the touch-up run to its global route, in a folder of its own, gave the same
met2 guides; giving the routing layers again just before the route's end changed
nothing, and the net's signal type was ``CLOCK`` throughout. Why the
incremental route leaves the clock layers for this net and not for the tree nets that
the ECO rounds routed again (``clk_smp_tree_2_19_clk`` stayed on met3 and met4 in eco_44)
was not found.

The tree-net split did what it was for: ``clk_smp_tree_2_19_clk`` went from 1,990 um of
wire to 683 um, and its clone's net is 429 um.

Where this leaves release 1.3
-----------------------------

route_11 with its three ECO rounds is the first layout of release 1.3 to reach a final
database, hand-off views and a whole sign-off run. Every check but electrical passes,
setup and hold in every mode and corner, DRC, LVS, IR and the recorded figures included,
and every own check but the clock-tree insertion and skew of clk_smp. Both misses come
from the touch-up's reroute of ``clk_smp_trunk_29_clk``. The next steps:

- keep a trunk net that the touch-up changes on the clock layers, for example by
  routing it alone first as the trunks stage does, or leave trunk hubs to the clock stage;
- give the clock stage's trunk hubs fewer loads (``clk_smp_trunk_30`` drives eight
  clkinv_16), so that no hub needs a split after routing;
- route the long tree nets with the trunks: a detoured tree net was clk_smp's latest
  path on both route_10 and route_11.

A trial: the touch-up keeping the guides of the net ahead of a split
--------------------------------------------------------------------

A copy of the touch-up in a folder of its own (not in the flow) saved, before each split
of a clock net other than a leaf net, the global route guides of the net ahead of the
driver, put them back after the incremental global route in place of the new ones, and
added a guide on li1 to met4 over the box of the driver's and the clone's input pins.
It ran on eco_45's database and extraction, with the flow's detailed route (one DRT-1231
retry, 0 violations, 118 trunk nets within their limit). On the extraction of its result:

- ``clk_smp_trunk_29_clk`` runs 946 um on met4 again (27 um on met2), and its loads'
  edges at ss are 0.360 to 0.364 ns; no pin is over the slew limit at ss in func mode.
- clk_smp at ss: insertion 4.011 ns (``u_cpr.read_word[20]``), 11 ps over the limit, and
  skew 0.680 ns behind the OCC; clk_core 3.753 ns, clk_cfg 3.734 ns, scan_clk 3.743 ns.

So keeping those guides mends the electrical miss, and clk_smp's insertion and skew still
miss, since the hub and tree splits made some branches earlier than the rest after the
second round's balance. The flow does not yet do either.
