Transmit advance: keeping the ECO off the release's crowded tiles
=================================================================

eco_29 (runs/eco_06_advance.rst) left its detailed route at 82 violations after 41
iterations, every one of them within 70 by 70 um of the register file. This record covers
the trials eco_31 to eco_37, which found why that area was hard and kept the patch out of
it, the detailed route that converged (eco_34), its sign-off run (signoff_10), and three
trials on the clock leaves that it missed.

Where the release has no room
-----------------------------

``eco/advance/crowded.py`` reads the release's final database and adds up the length of
its signal and clock wires on met1 to met4 in tiles of 10 by 10 um, then divides it by the
tiles' track length (tracks from each layer's pitch). Over the whole core the release's
wires take 13% of the tracks. The most used tiles all lie in the register file and around
it (x 150 to 350 um, y 1,550 to 1,800 um), at 60 to 69%, with met3 at 85 to 92% of its
tracks. 375 tiles stand at half of the tracks or more; the largest block of them, x 200
to 350 um by y 1,690 to 1,770 um, is where eco_29's route had left every violation.

Three things of eco_29 put new routing there:

- 21 of its new cells stood on those tiles, among them the reset and scan-enable
  buffers, which went to the mean of their registers.
- Four release nets of 22 to 52 pins that cross the area were routed again whole,
  because a new pin joined them: two reset leaves and two scan-enable leaves.
- The incremental global route, with zero adjustments so that the release's own wires fit,
  laid nets with no pin in the area straight across it on met1 and met2. In eco_31 the
  net ``held_tx_advance[2]$_DFF_P_.Q`` (three pins, none in the area) had 49 guide boxes
  there, 29 of them on met1.

What the ECO does now
---------------------

- Every new cell that no release pin holds (cone cells, new registers and clock gates, the
  reset and scan-enable buffers, and the repair's own buffers) moves to the nearest point
  outside the listed tiles, at most 80 um away, before each legalisation. The gates beside
  a changed register, the buffers beside a release driver and the scan-link buffers beside
  a release register stay where they are.
- The listed tiles keep the release's global-route adjustments (met1 0.45, met2 0.35,
  met3 and met4 0.1) in the incremental global route, 137 runs of tiles in all, while the
  rest of the core keeps zero: nets with no pin inside now go round them.
- A clock leaf counts 20 um further away for each of its pins on a listed tile when a new
  register picks its leaf.
- Each reset tree is tapped once, on the net of its fewest pins between the new
  registers' leaf and the root (``cfg_reset_n``, 3 pins, and ``smp_reset_n``, 4 pins),
  through a buf_2 beside the driver.
- All 35 new scan-enable pins take one buf_2 on the scan-enable net with no pin on a
  listed tile whose driver is nearest to them (net21774, 56 pins, 168 um away).

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - cells added, removed, nets routed again
     - detailed route (violations after each iteration)
   * - eco_29 (make, 7e9a2aa)
     - as in runs/eco_06_advance.rst
     - 252, 13, 382
     - 5,525, 3,977, 3,556, 2,573, 2,417; 946 after 10, 606 after 16, 82 after 41
   * - eco_29 again
     - the same global route routed again at 8 threads
     - 252, 13, 382
     - 5,525, 3,977, 3,556, 2,573, 2,417, 2,257, 2,068, the same as make's; stopped
   * - eco_31
     - new cells off the listed tiles; one tap for each reset tree, one for the scan enables
     - 249, 13, 376
     - 4,769, 3,108, 2,605, 1,677, 1,429; 604 after 10, 378 after 16, 471 after 18; stopped
   * - eco_32
     - eco_31, and the wires of the 2,428 release nets on tiles at 55% or more taken off
       for the routers to lay out again
     - 249, 13, 376 and 2,428 cleared
     - 16,319, 7,662, 6,301, 4,026; stopped
   * - eco_33
     - eco_31, the release's adjustments on the listed tiles in the incremental global
       route, the scan-enable tap off them, clock leaves with pins on them further away
     - 249, 13, 373
     - 4,738, 2,249, 2,142, 1,053, 672, 422, 309, 216, 143; 0 after iteration 16

eco_32 was stopped after four iterations, since it stood above eco_31 at every one.
eco_31 was stopped once eco_33 had passed it. eco_33 is the committed ECO (``15810ca``):
the ECO stage run again from that commit at 8 threads wrote a globally routed database with
the same SHA-256 as eco_33's.

Antenna rounds
--------------

After eco_33's first detailed route reached zero violations at iteration 16, the route
stage's antenna check (``flow/eco_route.tcl``, the release's) found 44 antenna
violations and the repair put in 58 diodes. The second detailed route inside the same
session started over from 4,513 violations and came down slowly (124 after its 24th
iteration, 29 after its 31st, about two minutes an iteration), so it was stopped.

``eco/advance/route.tcl`` now runs the ECO's detailed route and each antenna round in a
session of its own, from the database that the step before wrote. A new session's
detailed route takes the kept wires as they are and routes only the nets without wires.
The release's stages keep ``flow/eco_route.tcl`` unchanged. The route of eco_34, the same
globally routed database as eco_33, at 8 threads:

.. list-table::
   :header-rows: 1

   * - step
     - antenna violations, diodes
     - violations after each iteration
     - minutes
   * - detailed route
     -
     - 4,738, 2,249, 2,142, 1,053, 672, 422, 309, 216, 143, 143, 130, 129, 57, 46, 45, 45, 0
     - 20
   * - antenna round 1
     - 44, 58
     - 1,062, 483, 392, 261, 176, 139, 131, 125, 121, 121, 84, 35, 35, 5, 2, 2, 1, 1, 1, 1,
       1, 0
     - 18
   * - antenna round 2
     - 5, 5
     - 636, 270, 183, 61, 22, 22, 0
     - 5
   * - antenna round 3
     - 2, 2
     - 441, 84, 59, 4, 4, 0
     - 3

The finishing step's antenna check then found no net and no pin in violation, the fill went
in and the placement check passed. The detailed route's first pass repeats eco_33's count
for count, as the router is deterministic at a fixed thread count.

Sign-off run of eco_34 (signoff_10)
-----------------------------------

``make advance`` wrote eco_34's final database, netlist and GDS (121.8 MB), and
``make advance_handoff`` its extraction and hand-off views. ``signoff run
signoff/prs_tx_advance.toml`` on it, with its own output folder and without ``--record``
(signoff_10), passed lock, design, size, bench, coverage, mutants, equiv (the ECO's netlist
against the resynthesised RTL, with scan_en held at 0), rtl, gatesim, structure,
crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners,
parasitics, sdc, constrained, exceptions and goals, apart from the pending rows that
named them, which the run then failed as stale. Its figures:

.. list-table::
   :header-rows: 1

   * - figure
     - signoff_10 (eco_34)
     - signoff_08 (release 1.2)
   * - cells added, removed, resized, moved
     - 249, 13, 0, 0
     -
   * - nets routed again
     - 1,697
     -
   * - placed cells
     - 51,666
     - 51,365
   * - setup slack, ss
     - +0.357 ns
     - +0.357 ns
   * - hold slack, ss / tt / ff
     - -0.121 / -0.127 / -0.084 ns
     - +0.383 / +0.191 / +0.097 ns
   * - slowest register clock edge, tt
     - 459 ps (held_tx_advance[8]/CLK)
     - 143 ps
   * - power, workload at tt
     - 157.21 mW
     - 157.2 mW
   * - IR drop
     - 1.04%
     - 1.04% VPWR
   * - DRC, router violations
     - 0, 0
     - 0

Four checks did not pass:

- frozen, at first: the generated table wrote the new cells' names as glob patterns
  (``held_tx_advance[[]0[]]``), which matched none of the 35 new registers and clock
  gates, since the check takes brackets literally. ``eco/advance/frozen_table.py`` now
  writes the names as the check prints them; a run of the frozen check alone then passed
  (clock tree: 35 changes allowed, placement: 13).
- clocks: 27 clock pins on six leaves are over the 150 ps edge at tt. ``flow/leaf_edges.tcl``
  on the extraction lists them: the leaf of ``u_regs.u_held_gate.u_cell_17`` at 460 ps,
  both lane gates of the new register at 396 and 223 ps, and three more leaves at 163 to
  210 ps, each with a new register on it. Moved off the crowded tiles one by one, the new
  registers had spread: the eleven TX_ADVANCE register bits lie over 234 by 200 um, and
  ``held_tx_advance[8]`` joined a leaf whose other sinks stand 100 um away.
- slack: that leaf's clock reaches ``held_shift[4]``, a release register, 0.5 ns later
  than before, and hold from ``u_regs.shift_value[4]`` misses by 0.121 ns at ss,
  0.127 ns at tt and 0.084 ns at ff. Setup passes at +0.357 ns.
- electrical: the new reset net of ``cfg_reset_n``'s tap passes a hold delay cell
  (``hold22507``, dlygate4sd3_1) that drives 164 fF to the buffer ``wire22480`` at ss, with
  a 2.43 ns edge, because its route goes round the crowded tiles and is longer than the
  ECO's estimate.

The project's own checks on eco_34 (the recipe of ``make checks_advance``, run directly
with the parasitics of signoff_10, since make would have rebuilt the ECO stage after the
script change below) pass the frozen table, the scan chains (8 chains of 1,068 to 1,090
flops, 2.1% apart, 2 lockup latches), the scan shift through every chain (1,218 shift
cycles), the OCC capture with zero delay and with the ss and ff SDF, and the four-state
reset (312 samples of 9 control outputs). The clock-tree check fails: clk_cfg's insertion
reaches 4.396 ns at ss at ``u_regs.tx_advance_value[4]/CLK`` (scan_clk 4.401 ns in shift),
over the 4.0 ns limit, on the new register's spread lane leaf; clk_core (3.836 ns, skew
0.360 ns) and clk_smp (3.737 ns, skew 0.289 ns) are as in release 1.2.

The cause of the first three is the ECO's placement of its new registers. Two trials
looked for a fix in the ECO itself, each judged on the placement estimates of its global
route with ``flow/leaf_edges.tcl`` before any detailed route:

- eco_35 (``44fb5cb``): registers and clock gates are no longer moved off the crowded
  tiles, and the per-pin leaf penalty for crowded tiles is gone. Six leaves were still
  over 145 ps at tt on the estimates (lane 0 of the new register at 0.40 ns, the held
  gate ``u_cell_27``'s leaf at 0.20 ns). Its detailed route came to 5,378, 2,909, 2,452,
  1,550, 1,173, 1,098, 905, 720 and 431 violations after iterations 0 to 8, above eco_33's,
  and was stopped.
- eco_36 (trial, not kept): after the connections, each new register on a release leaf
  moved to the mean of that leaf's release sinks, and the registers of each new clock gate
  to their mean with the gate. Six leaves were again over (lane 0 at 0.41 ns): the
  legaliser moved the registers up to 138 um, since the register file has no free sites
  near those points, and lane 0's eight registers still lie over 190 by 240 um.

- eco_37 (trial, not kept): after legalisation, each new register and clock gate on a
  release clock net picked its leaf again by its legalised place (22 pins moved), and the
  new clock gates moved to the mean of their registers. The stage failed: the repair left
  three hold misses on the estimates (-0.011 ns at ff, one endpoint), and the incremental
  global route then stopped in the parasitic estimate of a net that no longer existed
  (STA-0361, net ``eco_touchup22476``; TypeError in ``estimate_parasitic_net``).

So the new registers cannot sit next to their leaves. The next ECO picks each new
register's leaf after legalisation, by its final place, gives each new clock gate a
clone for each cluster of its legalised registers (to be listed in the frozen table),
runs ``flow/leaf_edges.tcl`` on its global route and fails the stage on a leaf over the
limit, and follows the route with a touch-up round on the extraction for data nets over a
limit, as the release's third ECO round does.

What was run and what was not
-----------------------------

- Run: ``crowded.py`` on the release's final database; the ECO stage four times (eco_31 to
  eco_33, and once more from ``15810ca`` to compare databases), 4 to 7 minutes each;
  detailed routes of eco_31 and eco_32, stopped, eco_29's global route routed again and
  stopped after seven iterations, eco_33's detailed route with the release's route script,
  stopped in its first antenna round, and eco_34's route steps.
- eco_34 ran the stage's scripts by hand, with make's command lines and 8 threads, in
  folders of their own: the ECO's database is the one written from ``15810ca`` (the same
  SHA-256 as eco_33's), and the route steps those of ``eco/advance/route.tcl``. Their
  results were then put in make's build folder under make's stamp of the stage's inputs,
  and make went on from there (``make advance``, ``make advance_handoff``). An
  uninterrupted ``make`` of the ECO stage from that commit has not been run.
- ``make advance`` and ``make advance_handoff`` on eco_34, the sign-off run signoff_10 in
  an output folder of its own, a run of the frozen check alone after the table's fix, the
  own checks' recipe, ``flow/leaf_edges.tcl`` on the extraction, and
  ``eco/advance/compare_views.py`` between release 1.2's views and eco_34's (seen to fail on
  a missing view, and to report a table changed by hand by +100 ps).
- eco_35's ECO stage and its detailed route to iteration 8, and eco_36's ECO stage, each
  followed by ``flow/leaf_edges.tcl`` on the global route's estimates, and eco_37's ECO
  stage, which failed.
- Not run: a recorded sign-off run of the ECO, a committed copy of its views, and a route
  of eco_35 or eco_36 to the end.
- CI (``.ci/run``) passed on a clean clone of ``15810ca`` with an empty HOME, in 18 minutes
  13 seconds on 6 threads beside the detailed route.
