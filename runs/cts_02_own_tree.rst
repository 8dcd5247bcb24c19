Clock trees built by the flow
=============================

route_02 had a hand trunk from each OCC to the centre of its clusters and the tree
builder below it. Extracted, its trees took 5.68 ns (clk_core) and 5.70 ns (clk_smp) at
ss_100C_1v60 against the 4.0 ns cap, with 0.74 and 0.94 ns of skew against 0.6 ns.
The path to ``tx_q[3]`` had four trunk buffers (1.65 ns, the last driving only 12 fF),
then four levels from the tree builder (2.9 ns). One of those levels drove eleven
buffers over 3.7 mm of wire, 657 fF, with a slew of 1.0 ns:

::

     11    0.657    0.984    0.771    3.972 ^ clkbuf_2_3_0_clk_smp_tap/X (sky130_fd_sc_hd__clkbuf_16)
                   1.136    0.312    4.284 ^ clkbuf_leaf_22_clk_smp_tap/A (sky130_fd_sc_hd__clkbuf_16)

The tree builder had sized that level on wire estimates 2.6 times too low
(runs/wire_rc_01.rst), and it places its levels from the root at the trunk's end, so a
branch to the east edge doubled back over the distance that the trunk had covered.

Structure
---------

The trunk and the tree builder are replaced by one tree per clock from its mux,
written in ``flow/cts.tcl``. The leaf clusters stay as they were (one cloned gate or
clock buffer per 14 registers within 70 um, or per macro clock pin). Every leaf is four
clkbuf_16 levels below the mux. Each node splits its leaves by bisection and places its
children a fraction 1/(levels left) of the way toward their groups' centres, so a branch
to the far macros covers the distance in long steps. A group whose buffer would drive
more than 0.25 pF is halved and becomes one more child of its parent.

A balancing pass then times the trees on placement parasitics and slows early branches
level by level, first by smaller sizes (clkbuf_8 down to clkdlybuf4s50_2, while the slew
stays under 0.7 ns), then with clkbuf_2 cells in front. ``clk_cfg`` is balanced to the
latest ``clk_core`` leaf.

Steps
-----

All figures are ``scripts/clock_tree.sh`` at ss_100C_1v60 on placement parasitics with
the fitted wire values, insertion and skew behind the OCCs.

.. list-table::
   :header-rows: 1

   * - trees
     - clk_core (ns)
     - clk_smp (ns)
     - clk_cfg (ns)
   * - four levels, no load limit, no balancing
     - 4.36, 1.16
     - 4.53, 1.38
     - 2.86, 0.44
   * - load limit below level 2, balancing by size
     - 4.20, 0.53
     - 4.49, 0.48
     - 2.69, 0.29
   * - clk_cfg with four levels, balanced to clk_core
     - 4.20, 0.53
     - 4.49, 0.48
     - 4.14, 0.59
   * - padding, and every node measured before any is swapped
     - 4.22, 0.42
     - 4.34, 0.40
     - 4.21, 0.33
   * - load limit on the first buffer's children too, up to six
     - 4.09, 0.41
     - 4.21, 0.44
     - 4.10, 0.32

Five levels were slower (4.4 ns for both clocks), since each level costs about 0.45 ns at
ss and the loads hardly fell. Letting the first buffer take every child that the load
limit asked for gave it 15 children and 0.4 pF.

Two faults of the first balancing pass are worth knowing. A swapped master or a new cell
drops the estimated parasitics of every net it touches, including the parent net that it
shares with its siblings, so a sibling measured after the swap looked up to 0.4 ns early
and was slowed too. Every node is now measured before any is changed, and the estimate is
renewed each round. The balance target was also taken again at each level, so an
overshoot at one level raised the target of the next; it is now fixed per clock.

The tree nets, and at first the leaf nets too, were marked as clock nets so that the
estimates treat them as such. With 1,670 clock nets the global router, which keeps clock
nets on met3 and met4, ran into overflow on the leaf nets that reach register pins on
met1, and the run was stopped. Only the tree's own nets are clock nets now.

At tt_025C_1v80 and ff_n40C_1v95 every tree meets both limits. At ss the insertion stays
0.1 to 0.2 ns over the cap on placement parasitics: the clock pin and port buffer take
0.35 ns, the OCC gate and mux 0.63 ns, and each of the four levels 0.45 to 0.8 ns.
