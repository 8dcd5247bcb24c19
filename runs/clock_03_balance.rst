Clock balance on the extraction with pads taken out of late branches
=====================================================================

runs/clock_02_tree.rst left insertion at ss open after three routed tree designs,
with clk_core at 4.383 ns and clk_smp at 4.494 ns on route_06 with eco_08
(signoff_05). This record covers the fourth design: the same trees, balanced again
on the extraction in two ECO rounds, with the pads that the clock stage and the first
ECO put on branches that later ran late taken out again.

What limits the latest sinks
----------------------------

``scripts/clock_paths.tcl`` on the final database of signoff_05 with its ss_100C_1v60
SPEF gave the latest sink of each clock. Every one of them sits behind pads:

.. list-table::
   :header-rows: 1

   * - clock, latest sink
     - arrival (ns)
     - pads on its path
     - their delay (ns)
   * - clk_core, ``u_cpw.sat_increment[1]/CLK``
     - 4.383
     - ``clk_core_tree_4_29_pad_1``, ``clk_core_tree_5_117_eco_pad_1``, ``clk_core_leaf_27_pad_1``
     - 0.365, 0.429, 0.340
   * - clk_smp, ``u_cpr.read_word[131]/CLK``
     - 4.494
     - ``clk_smp_tree_2_2_pad_1``, ``clk_smp_tree_4_14_pad_1``, ``clk_smp_leaf_95_pad_1``
     - 0.380, 0.432, 0.430
   * - clk_cfg, ``held_fcw_nom[0]/CLK``
     - 4.217
     - eight pads in front of ``clk_cfg_tree_2_5``, ``clk_cfg_tree_3_10`` and a clock gate
     - 1.71 in all

The clock stage padded these branches on placement estimates, where they were early.
Extracted, they are the latest, and a pad behind a slow edge takes 0.34 to 0.45 ns. The
same SPEF, with each sink's arrival less the delay of every pad on its path, gives the
latest arrival that the trees reach with no pads at all:

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - arrivals (ns)
     - without pads (ns)
     - latest without pads
   * - clk_core
     - 6,867
     - 3.799 to 4.383
     - 2.823 to 4.082
     - ``u_fft.input_index[3]/CLK`` and 31 more behind ``clk_core_tree_4_30`` (0.37 pF,
       0.706 ns, 0.643 ns edge) and ``clk_core_tree_5_120``; the next branch ends at 3.838
   * - clk_smp
     - 962
     - 4.059 to 4.494
     - 2.610 to 4.286
     - ``u_cp.u_ram_l3a.u_macro/clk1`` and ten more in the east, behind
       ``clk_smp_tree_2_4``, ``_3_9`` and ``_4_32`` (0.38, 0.36 and 0.30 pF, 0.74 to
       0.78 ns each); the next branch ends at 3.799
   * - clk_cfg
     - 738
     - 3.881 to 4.217
     - 2.098 to 2.626
     - balanced to clk_core on purpose

So the trees themselves end 0.3 ns (clk_core) and 0.2 ns (clk_smp) earlier than
signoff_05 measured, and the balance put the rest on top.

Balance
-------

``flow/clock_eco.tcl`` with ``flow/clock_balance.tcl`` now works as follows, on the
sign-off extraction of the database it starts from:

- The target of each clock is its latest sink with every pad taken out, where taking a
  node's pads out costs the node the slower input edge that it then sees (0.40 ns of
  delay per ns of edge for buf_12 in the kit's ss_100C_1v60 Liberty with the derate).
  ``clk_cfg`` follows clk_core's target, as before.
- From the top level down, a node whose latest sink ends more than 0.03 ns after the
  target loses pads from its chain, last first, and a node whose latest sink ends more
  than 0.25 ns before the target gains pads until it lies within the upper half of that
  window. A pad that would overshoot the target is left to the levels below, unless the
  branch is more than 0.45 ns early.
- A pad at the head of a chain is counted at 0.19 ns plus 0.42 times its input edge,
  less what the node gains from the sharper edge; further pads in a chain at 0.20 ns
  (the kit's Liberty at 9 fF with the derate). The clock stage counted every pad at
  0.30 ns.
- The balance runs once per round and is not timed again on estimates: a pad sits
  where its node sat, so the parent net keeps its route, while the estimator reads single
  tree nets at 0.6 to 2.5 times their extracted load (311 tree nets of route_06, median
  1.09).
- The ECO stage runs twice. The first round works on the route stage's result, the
  second (``eco2``) on the extraction of the first round's routed result, so the last
  spread is balanced on the wires as routed.

Trial that was not kept
-----------------------

Splitting the heavy nodes on the latest branches in two (the far half of a node's
children moved to a copy of it beside the node) was tried first. With all nets on
placement estimates, so that both sides are timed alike, ten nodes over 0.25 pF split
that way moved clk_core's latest unpadded sink from 4.074 to 4.077 ns and clk_smp's from
4.387 to 4.467 ns. The heavy nodes drive one long trunk to children that lie in the same
direction, so a copy carries the same trunk and adds a load to the parent. The split
was taken out again.

Expected figures
----------------

The balance's own figures, on the extraction it reads:

.. list-table::
   :header-rows: 1

   * - run
     - clk_core target, sinks (ns)
     - clk_smp target, sinks (ns)
     - clk_cfg target, sinks (ns)
     - pads added, removed
   * - round 1 on route_06
     - 4.126, 3.876 to 4.155
     - 4.301, 4.053 to 4.326
     - 4.126, 3.877 to 4.152
     - 457, 2
   * - round 2 on eco_08 (trial, for comparison)
     - 4.082, 3.832 to 4.112
     - 4.286, 4.036 to 4.303
     - 4.082, 3.831 to 4.111
     - 374, 18

Routed and extracted
--------------------

``scripts/clock_tree.sh`` on each routed result with its own extraction
(``signoff run --only parasitics``), in ns at ss_100C_1v60:

.. list-table::
   :header-rows: 1

   * - run
     - clk_core insertion, skew
     - clk_smp insertion, skew
     - clk_cfg insertion
     - scan_clk insertion (shift)
   * - route_06 with eco_08 (signoff_05, before)
     - 4.383, 0.583
     - 4.494, 0.435
     - 4.217
     - 4.224
   * - round 2 on eco_08, routed (trial)
     - 4.220, 0.469
     - 4.407, 0.452
     - 4.075
     - 4.082
   * - route_06, round 1 (eco_09), routed
     - 4.454, 0.645
     - 4.370, 0.378
     - 4.263
     - 4.270
   * - route_06, round 2 (eco_10), routed: the final design
     - 4.306, 0.444
     - 4.310, 0.251
     - 4.269
     - 4.276

The first round missed on one branch: ``clk_core_tree_5_117`` had been sized down by
the clock stage and went back to buf_12, and its net was then timed on the estimate,
which reads it at 104 fF where the extraction gives 258 fF. That branch was padded as
if it ended 0.3 ns early and ended last, at 4.454 ns. The second round reads it on the
extraction.

The trial of the second round on eco_08 shows the error of a round on extracted wires:
the latest sinks end about 0.1 ns after the balance expected (clk_core 4.220 against
4.112 ns, clk_smp 4.407 against 4.303 ns). The pads take what the model counts
(``u_fft.u_clock_gate.u_cell_909_eco_pad_362``: 0.373 ns with a 0.434 ns input edge,
0.372 ns counted). The rest comes from the tree nets whose pins the round moved and
that the router laid again: ``clk_core_tree_5_117_clk`` went from 183 to 213 fF and
``clk_core_tree_4_29_clk`` from 258 to 271 fF, and a pad at the far end of a long net
sees the net's own slow edge (0.725 ns before ``clk_smp_tree_4_24_pad_1``, which then
takes 0.479 ns).

The second round on eco_09 expected clk_core 3.895 to 4.161 ns, clk_smp 4.061 to
4.309 ns and clk_cfg 3.902 to 4.162 ns (172, 15 and 38 pads added, 4 removed); the routed
result ends 0.15 ns (clk_core) and 0.11 ns (clk_cfg) later than that and clk_smp as
expected.

At tt_025C_1v80 the final design reads clk_core 2.273 ns with 0.224 ns of skew, clk_smp
2.322 ns with 0.174 ns, clk_cfg 2.279 ns and scan_clk 2.284 ns; at ff_n40C_1v95
1.453, 1.499, 1.479 and 1.482 ns, with skews of 0.135 and 0.123 ns.

Against signoff_05, skew at ss fell from 0.583 to 0.444 ns (clk_core) and from 0.435 to
0.251 ns (clk_smp), and insertion at ss from 4.383 to 4.306 ns and from 4.494 to
4.310 ns. clk_cfg and scan_clk follow clk_core's target and rose by 0.05 ns.

Where insertion stands
----------------------

This is the fourth tree design that has been routed and extracted (the first three are
in runs/clock_02_tree.rst). The balance can no longer be what sets insertion: the
latest sinks of clk_core and clk_smp are within 0.2 ns of what their trees give with no
pads at all, 4.08 and 4.29 ns. Those figures come from the tree's long nets (0.30 to
0.38 pF at 0.7 to 0.8 ns a level, runs/clock_01_paths.rst) behind a 0.91 ns front end,
and from where the clocks enter: the four clock pins and the OCCs sit at the south-west
corner (the clk_smp mux at x = 69 um, y = 16 um), 4.2 mm by Manhattan distance from the
east CP buffers. Splitting the long nets did not help (see above), and buf_16, the one
faster buffer in the kit's Liberty at these loads (about 0.06 ns a level), is on the
kit's list of cells not to use. The next design to try is a clock entry nearer the
middle of the south edge, which would shorten the clk_smp path by about a third, and
needs the pins and the OCCs moved.
