Clock trees held to load and edge limits
========================================

runs/clock_01_paths.rst traced the 1.010 ns ``clk_core`` skew and most of the
insertion miss of signoff_04 to two kinds of tree node: nodes that took every
split their children asked for and carried up to 0.55 pF, and nodes that the
balancing pass had sized down to clkbuf_8 or clkbuf_4 on long nets, with edges of
0.7 to 0.9 ns. This record covers the tree that replaced them, the trials at the
clock stage that chose its settings, and the balance that the ECO now repeats on
the extraction.

Changes
-------

- Every level obeys the load limit (0.20 pF), and a split stops where the parent
  would pass 0.20 pF itself. Only the parents of the last level may carry up to
  0.50 pF, because their long nets gain little from one more child nearby while a
  loaded last level slows all of its leaves.
- The balancing pass sizes a node down by one step at most (buf_12 to buf_8) and
  only while its edge stays under 0.40 ns. Early branches get clkbuf_2 pads in
  front, and so do early leaf cells, since a clock gate takes about 0.15 ns more
  than a buffer leaf.
- Leaf clusters hold 10 registers within 60 um (14 within 70 um before), for leaf
  edges under 150 ps at tt_025C_1v80.
- Tree nodes are buf_12 and leaf and port buffers buf_8, which the kit's Liberty
  gives 0.05 ns less than clkbuf_16 and clkbuf_8 at these loads. buf_16 stays out,
  as the kit's list of cells not to use names it.
- ``clk_core`` gets five levels, ``clk_smp`` and ``clk_cfg`` keep four.
- ``flow/clock_eco.tcl`` repeats the balance in the ECO on the sign-off extraction,
  from the top level down to the leaves, and sends slow downsized nodes back to
  buf_12.

Trials at the clock stage
-------------------------

Each trial built the trees on the placed design of place_09 and timed them on
placement parasitics at ss_100C_1v60 with the derate. The figures are the
earliest and latest leaf-cell outputs after the balance, in ns.

.. list-table::
   :header-rows: 1

   * - trial
     - clk_core
     - clk_smp
     - clk_cfg
   * - cts_07 (route_05): clkbuf_16, limit on the children only, sizes down to clkdlybuf4s50_2
     - 3.792 to 4.168
     - 3.943 to 4.271
     - 3.809 to 4.164
   * - limit on every level, no size below clkbuf_8, edges under 0.40 ns, clusters of 10
     - 3.892 to 4.280
     - 4.017 to 4.453
     - 3.817 to 4.154
   * - same, five levels for clk_core
     - 3.795 to 4.232
     - 4.017 to 4.453
     - 3.661 to 4.114
   * - same, buf_12 nodes and buf_8 leaves
     - 3.688 to 4.163
     - 3.875 to 4.414
     - 3.587 to 4.064
   * - same, leaf cells padded
     - 3.820 to 4.163
     - not run
     - not run
   * - same, parents of the last level up to 0.50 pF (chosen)
     - 3.825 to 4.162
     - 4.028 to 4.360
     - 3.788 to 4.064
   * - chosen, but every parent up to 0.35 pF
     - 3.962 to 4.325
     - not run
     - not run
   * - chosen, but five levels for clk_smp
     - 3.825 to 4.162
     - 4.231 to 4.538
     - 3.788 to 4.064
   * - chosen, but eight children for the first buffer
     - 3.825 to 4.162
     - 4.014 to 4.405
     - 3.788 to 4.064

The worst tree edge fell from 0.80 ns (limit on every level with four levels) to
0.55 ns with five levels, and no node is now sized below buf_8. Padding the leaves
cut the ``clk_core`` spread from 0.48 to 0.34 ns. Higher parent limits on the
upper levels made every tree slower, since those nets are the long strides.

The latest leaf hardly moved. ``clk_smp``'s latest leaves are the CP read registers
and read clocks in the east, 4.6 mm from their mux, where four strides of about
1.5 mm (0.3 pF) take 0.65 to 0.85 ns each. ``clk_core``'s latest leaves are IFFT
registers 3.5 mm away behind five levels. With the front end at 0.94 ns and the
leaf gate at 0.5 ns, the specification's budget gives 4.0 to 4.2 ns here, and the
trials agree.

Routed and extracted
--------------------

The chosen tree went through the whole flow as route_06 (commit ``d0e5399``, the
same database from a clean clone and from the working build). ``scripts/clock_tree.sh``
on route_06 with its own extraction, before the ECO, and on the ECO's result
(eco_08) with the extraction of the hand-off build gave, in ns:

.. list-table::
   :header-rows: 1

   * - corner, clock
     - signoff_04 (route_05, eco_07)
     - route_06 before its ECO
     - route_06 with eco_08
     - limit
   * - ss, clk_core insertion, skew
     - 4.532, 1.010
     - 4.485, 0.959
     - 4.383, 0.583
     - 4.0, 0.6
   * - ss, clk_smp insertion, skew
     - 4.416, 0.591
     - 4.525, 0.633
     - 4.494, 0.435
     - 4.0, 0.6
   * - ss, clk_cfg insertion
     - 4.239
     - 4.172
     - 4.217
     - 4.0
   * - ss, scan_clk insertion (shift)
     - 4.259
     - 4.179
     - 4.224
     - 4.0
   * - tt, clk_core and clk_smp insertion, skew
     - 2.449 (core), 0.555 and 0.335
     - 2.382 and 2.434, 0.517 and 0.348
     - 2.350 and 2.421, 0.330 and 0.246
     - 4.0, 0.6
   * - ff, clk_core and clk_smp insertion, skew
     - 1.584 (core), 0.334 and 0.212
     - 1.520 and 1.558, 0.308 and 0.213
     - 1.509 and 1.551, 0.192 and 0.151
     - 4.0, 0.6

Skew is now within 0.6 ns for both clocks at every corner. Insertion at ss is
still 0.2 to 0.5 ns over the cap, and tt and ff are within it.

The tree as built spread more on extraction than on the estimates (``clk_core``
3.53 to 4.49 ns against leaf outputs of 3.83 to 4.16 ns at the clock stage).
``scripts/clock_paths.tcl`` on route_06 shows why: the latest sinks of both
clocks sit behind the balance's own pads and downsized nodes. A clkbuf_2 pad
behind a node with a 0.5 to 0.7 ns edge takes 0.36 to 0.45 ns, not the 0.30 ns it
is counted at, and a node sized down to buf_8 on a net that extraction reads at
258 fF takes 0.79 ns with a 0.68 ns edge::

   clk_core_tree_5_117/X      buf_8     3.849   0.791   0.682    19.2   257.8  fanout 5
   clk_core_leaf_27_pad_1/X   clkbuf_2  4.319   0.454   0.091     7.2     0.2  fanout 1
   clk_core_leaf_27/X         buf_8     4.485   0.166   0.041     2.5     3.1  fanout 1

The ECO sent two such nodes back to buf_12, which brought the latest
``clk_core`` sink from 4.485 to 4.276 ns on the extraction, then padded every
branch and leaf that ended more than 0.1 ns early (264, 37 and 61 pads for
``clk_core``, ``clk_smp`` and ``clk_cfg``). It expected 3.974 to 4.276 ns for
``clk_core``, and the routed result came to 3.800 to 4.383 ns, since the pads'
parent nets were routed again. ``clk_smp``'s latest sink (4.494 ns) is a branch with
three pads from the clock stage, about 1.25 ns in all, which no later step takes
out.

Insertion
---------

Three tree designs have now been routed and extracted, each with its cause:

.. list-table::
   :header-rows: 1

   * - design
     - latest sink at ss (ns)
     - what limits it
   * - hand trunk from each OCC with the tree builder below (route_02, runs/cts_02_own_tree.rst)
     - 5.68 (clk_core), 5.70 (clk_smp)
     - the tree builder sized its levels on wire estimates 2.6 times too low and
       doubled back over the trunk
   * - the flow's own four-level clkbuf_16 tree, balanced by sizing down (route_05)
     - 4.532 (clk_core), 4.416 (clk_smp)
     - overloaded and downsized nodes with 0.7 to 0.9 ns edges (runs/clock_01_paths.rst)
   * - the same tree held to load and edge limits with buf_12 nodes, padded leaves and
       the ECO's balance on the extraction (route_06 with eco_08)
     - 4.383 (clk_core), 4.494 (clk_smp)
     - the front end (0.91 ns) and leaf gate (0.5 ns) leave 2.6 ns for five levels or
       for four strides to the east, and the balance's pads on the latest branches
       overshoot by 0.1 ns each on extraction

The cap stays open in signoff/pending with these figures. Two steps are left that
the records support. The balance should count each pad at the delay that its
input edge gives, and the ECO should take pads out of branches that end late
before it pads the rest. Both lower the latest sink without a new tree. Beyond
that, the budget in the specification shows that a path of the front end, five
buf_12 levels and a clock gate needs nearly 4.0 ns at ss with the derate, so a
tree with fewer levels, such as separate strides for the far east, is the next
design to try.
