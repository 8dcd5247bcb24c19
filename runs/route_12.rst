Release 1.3 laid out anew with the register file's reset mend (route_12)
=======================================================================

route_11 with its ECO rounds signed off on every check but electrical, and missed
clk_smp's insertion and skew at ss in the own clock-tree check, all from the touch-up's
split of one trunk hub (runs/route_11.rst). The register file then took a change of RTL:
COMMIT_PENDING and the pending DPLL_COMMIT clear from a retimed view of ``rst_cfg_n``
(doc/design_review.rst, R21), so the design was laid out anew from synthesis, on an empty
build folder, with these changes of the flow:

- ``192e84b``: the trunks stage also routes, alone and before the other nets, the clock
  tree nets whose pins span at least 400 um (``trunks_tree_span``), and the route and ECO
  rounds hold them to the trunks' detour limit.
- ``a830341``: a hub split in the touch-up keeps the global route guides of the net ahead of
  the hub, bridged to the clone's input pin.

Stages
------

Everything ran on 8 threads from ``make handoff`` on the flow inputs of ``a830341``, up to
the detailed route of the first ECO round (below).

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 0.3 min
     - 37,365 cells
   * - placement (place_12)
     - 11.6 min
     - 50% utilisation; clk_core -1.700 ns on 18 endpoints with ideal clocks (an
       IFFT stage 9 adder, ``u_fft.stage9_delayed_re[12]``), place_11 had -1.051 ns
   * - clock stage, shift hold (cts_11)
     - 2.7 min, 0.3 min
     - leaf outputs from 3.268 to 3.718 ns (clk_core), 3.381 to 3.763 ns (clk_smp),
       3.192 to 3.439 ns (clk_cfg) on the stage's estimate; setup +0.061 ns and hold
       +0.091 ns
   * - global route with repair
     - 5.3 min
     - 194 overflow units; setup +0.008 ns and hold +0.041 ns on its estimate
   * - trunks
     - 2.3 min
     - 133 nets routed alone, 112 trunk nets and 21 tree nets, each within its detour
       limit (the nearest 21.8 um under it); 57 overflow units around them, clk_core
       -0.327 ns on the estimate
   * - detailed route (route_12)
     - 44.5 min
     - 0 violations after the first route (16,230 in its first iteration) and after
       antenna rounds of 1,018, 51 and 7 nets (2,649, 55 and 8 diodes); 3,029 mm of wire;
       every trunk net within its limit (133, the nearest 21.8 um under it)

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
   * - route_11 (for comparison)
     - 3.719, 0.635 ns
     - 4.263, 1.031 ns
     - 3.463 ns
     - 3.915 ns
   * - route_12
     - 3.809, 0.709 ns
     - 3.726, 0.501 ns
     - 3.542 ns
     - 3.550 ns

ECO rounds
----------

The first round (eco_47) read route_12's extraction: setup +0.220 ns in func, hold met at
every corner in func and capture and 0 ps (one endpoint) at ff in shift, and 958 pins over
the slew limit at ss. Its balance took 3.809, 3.726 and 3.809 ns as the targets of
clk_core, clk_smp and clk_cfg and added 402, 67 and 33 pads; its repairs left func setup
at +0.230 ns, hold +0.101 ns at ff, and no pin over a limit on its estimates in any mode.
It changed 4,691 nets (1,119 in the clock network).

Its detailed route did not converge:

- The first run, on the flow of ``a830341``, came down from 23,159 violations in its first
  iteration to 98 by the 11th, 11 by the 21st and 9 by the 39th, and stayed at 9 through the
  46th, whose iterations took up to six minutes each on a few tiles. It was stopped there,
  90 minutes after it began.
- ``9bfffba`` ends the ECO route at its 30th iteration and routes the nets that the markers
  left then name again, with every other net fixed. The ECO session's edits and stamps were
  kept, and the detailed route ran again from the same globally routed database with the
  Makefile's command lines. It reached the same counts (10 violations on 15 nets at its 30th
  iteration) in 45 minutes. All ten lie within 30 um of the north-east corner of
  ``u_fft.u_dl128.u_macro`` (1,164, 1,395 um): eight shorts and a spacing violation on met1
  and met2 and one short on met4, between nets of IFFT stage 6 registers and of the repair
  buffers around them (``wire`` buffers of buf_6 to buf_12 and a clkbuf_16, ``place``
  buffers, hold delay cells and a clock pad). Most of those buffers were already there on
  route_12, which routed clean; ``wire46338`` (buf_8) is among the round's own. The trunks
  stage's global route had no overflow within 60 um of that corner. Why the round's edits
  leave this corner unroutable was not found.
- The repair rounds took the wires off the nets of the markers and routed them again: the
  first (15 nets) ended with 19 violations on 20 nets, the second with 22 on 21, and the
  third held 22 at its 30th iteration, when the run was stopped with the session's end
  near. So eco_47 has no routed database, and the repair rounds made the corner worse.

route_12 rebuilt, and the macro corner (eco_48, eco_49)
-------------------------------------------------------

The build folder of eco_47 was lost with its machine, so route_12 was built again from an
empty build folder on the flow inputs of ``a830341``, on 8 threads, up to the route. Every
figure came out as before: clk_core -1.700 ns on 18 endpoints at placement, 194 overflow
units at global route and 57 after the trunks, 133 trunk and tree nets within their limits
(the nearest 21.8 um under), and a clean route with antenna rounds of 1,018, 51 and 7 nets
(2,649, 55 and 8 diodes). The route took 57 minutes. The ECO session of the first round
(eco_48) repeated eco_47's: 958 slew pins at ss before it, pads 402, 67 and 33 to targets of
3.809, 3.726 and 3.809 ns, 4,691 changed nets (1,119 in the clock network), in 6.9 minutes.

- eco_48's detailed route on the flow of ``4694663`` (8 threads) reached 11 violations at
  its 21st iteration, the same counts at each iteration as eco_47, and the stage then stopped
  on its own misreading of the router's report (it expected spaces inside the markers'
  brackets). ``8826f23`` reads the report as the router writes it.
- The route again from the saved global route, on 14 threads and the flow of ``8826f23``,
  gave the same count at every iteration and the same 11 markers: ten shorts (eight on met1,
  one on met2 and one on met4) and one spacing violation, all between (1,131, 1,394) and
  (1,168, 1,414) um, at the north-east corner of ``u_fft.u_dl128.u_macro``. Its repair round
  took the wires off the 320 nets within 10 um of the markers and routed them again: that
  left 160 violations, all within about 40 um of the same corner, and the run was stopped
  in its second round.

What the corner is made of, read on eco_48's databases (``prs_tx_grt.odb`` and the database
before repair):

- The SRAM's ring stands 4.5 to 9.4 um outside the macro, with met3 sides along the top and
  met4 sides along the right. A net that turns the corner inside the ring, or crosses both
  sides near it, has only met1 and met2 there.
- The nets of the markers are long: buffered nets from the logic above the macro
  (x about 800 to 1,000 um, y 1,400 to 1,490 um) to cells right of and below it (x 1,168 to
  1,300 um, y 1,150 to 1,376 um), such as ``net43198`` from (944, 1,408) to (1,168, 1,313)
  and ``net45083`` from (1,243, 1,150) to (1,000, 1,408). They all run along the macro's top
  edge and turn its north-east corner. Four of them (``net44825``, ``net46333``,
  ``net43027`` and ``net42935``) are nets that the round changed and routed again.
- Within (1,140, 1,392) to (1,170, 1,420) um the round's global route has 177 nets with
  guides (303 met1 guides) where route_12's own has 164 (284), on the same 274 cell pins.
  The global router sees no overflow there; the detailed router cannot fit the changed nets
  between the kept wires at that corner.

eco_49 ran the first round's session again with ``fdbf7ec``, whose incremental global route
counts only 0.3 of met1 and met2 within 15 um of each macro corner
(``eco_ring_corner_box``, ``eco_ring_corner_capacity``). Its repairs and changed nets were
eco_48's (4,691), and the cut moved no net off the corner: within (1,150, 1,381) to
(1,178, 1,409) um its guides belong to 150 nets, against 148 in eco_48. Its detailed route
was stopped before its first iteration on that reading.

eco_50 is eco_49's globally routed database routed with ``d589279``: every routed signal net
that has guides loses its wires and is routed afresh with the changed ones, as in the route
stage, except the trunk and long tree nets that the ECO left unchanged (116 of 133), which
keep theirs; 51,711 nets lost their wires.
Its detailed route, on 14 threads, reported 33,743, 13,007, 10,767, 4,790, 2,842, 2,023,
1,548, 1,438, 1,276, 1,027, 549, 335 and 309 violations in turn, where the route stage's
first route had reported 23,375, 6,390, 4,572, 951, 272, 115, 55, 40, 37, 37, 18, 16, 16 and
0. The run was stopped there, about 60 minutes after it began, to land the work of the
session; where its violations lay was not read, and eco_50 has no routed database.

The next steps:

- run eco_50's detailed route to its end (``make eco`` on the flow of ``d589279``) and read
  where its violations lie. If they gather at the macro corners again, the corner needs
  room in the layout itself, which only a new placement gives (for instance cells kept out of
  the corner inside the ring of ``u_fft.u_dl128.u_macro``), and a new run of the same RTL is
  then the shorter way;
- then the second ECO round, the touch-up, the final stage and ``make signoff``.


route_12 built a third time, and the first ECO round routed in full (eco_51)
------------------------------------------------------------------------------

The build folder of eco_50 was lost with its machine, so route_12 was built again from an
empty build folder on a slower machine of the same kind: placement on 8 threads, every
later stage on 14 (runs on this flow repeat at either count). Every figure came out as
before: clk_core -1.700 ns on 18 endpoints at placement, setup +0.061 ns after the clock
stage and +0.008 ns after global routing on the estimates, 57 overflow units after the
trunks, 133 trunk and tree nets within their limits (the nearest 21.8 um under), and a clean
route with antenna rounds of 2,649, 55 and 8 diodes. Placement took 32.4 minutes, the clock
stage 7.4, global routing 19.9, the trunks 4.2 and the detailed route with its antenna rounds
107.6 (the first route alone about 22). The first ECO round's session (12.8 minutes, after a
4.8-minute extraction) repeated eco_48's: 958 slew pins at ss before it, pads 402, 67 and 33,
4,691 changed nets (1,119 in the clock network), setup +0.230 ns and hold +0.101 ns at ff on
its estimates.

eco_51 is that round's detailed route on the flow of ``57c165a``, in mode full
(``flow/eco_route.tcl``): 49,239 nets lost their wires and, with the 4,690 unwired nets that
the round changed, were routed globally in one route with 15 congestion rounds around the
2,588 trunk and clock nets that kept their wires (246 overflow units left, against 57 in the
trunks stage's own global route). The detailed route reported 18,216, 6,453, 4,794, 1,345,
423, 234, 185 and 143 violations in its first eight iterations, where the route stage's own
first route had reported 23,375, 6,390, 4,572, 951, 272, 115, 55 and 40, and eco_50 (the
changed nets' incremental guides kept) 33,743 to 1,438. It went on with 113, 71, 23, 17, 13,
9, 4 and 4, and reached 0 violations at its 17th iteration, 43 minutes after the session's
end, where the route of the changed nets alone (eco_47, eco_48) had stayed at 9 to 11
violations from its 21st iteration on.

The first antenna round then put 741 diodes on the nets that broke a rule, and its detailed
route stopped at once with DRT-0352 ("Input route guides are congested"): the global route of
the same session had ended with 246 overflow units (``-allow_congestion``), and the detailed
route after the antenna repair refused the guides that the first detailed route had taken.
The stage ended with an error about 58 minutes after the session's end, so eco_51 has no
database, and the second ECO round, the touch-up, the final stage and the sign-off run did
not start. The route stage does not meet this, since its global route runs in another
session (``flow/trunk_grt.tcl``) and its detailed route reads the guides from a file. Whether
the full mode passes its antenna rounds once its global route is saved and read back in a
new session, as in the route stage, is the next thing to try.

The first ECO round through, and the second round (eco_52, eco_53)
------------------------------------------------------------------

eco_52 is the first ECO round of route_12 on the flow of ``01a0f9c``, on 14 threads, from
eco_51's ECO session (the same 4,691 changed nets, setup +0.230 ns and hold +0.101 ns at ff
on its estimates). ``3bcd549`` runs mode full in two OpenROAD runs, as the route stage does:

- the global route run took the wires off 49,239 nets and routed them globally with the
  4,690 unwired nets that the round changed, around the 2,588 trunk and clock nets that kept
  their wires (246 overflow units, as in eco_51), and wrote its database and guide file in
  2.7 minutes;
- the detailed route run read them back. Its first route reported 23,570, 6,484, 4,655,
  1,072, 441, 274, 134, 67, 25, 24, 1 and 1 violations and reached 0 at its 12th iteration;
  the three antenna rounds put 741, 18 and 5 diodes on the nets that broke a rule, and the
  detailed route after each reached 0 violations (from 7,641, 354 and 96 in its first
  iteration). No antenna violation was left, check_placement passed after the fill, and the
  133 trunk and tree nets stayed within their detour limits (the nearest 21.8 um under). The
  run took 70 minutes, with a rehearsal of the CI run beside it. It was started by hand with
  the Makefile's command line on the global route run's database, and the stage's stamp was
  then brought up to date with ``make build/eco/inputs.sha``, so that ``make signoff`` went on
  from its database.

A first try of the same route on ``3bcd549`` had passed the same antenna rounds (741, 15 and
4 diodes) and then failed ``check_placement`` after the fill (DPL-0033): the ECO route set a
one-site placement padding on the ``conb_1`` tie cells, which the diodes that the antenna
rounds put beside five of them do not keep. The route stage sets no such padding, and the
ECO session sets it before its own legalisation and takes it off after; ``01a0f9c`` sets
none in the ECO route, and eco_52 is that run.

eco_53, the second ECO round (``make signoff`` on 14 threads, from eco_52's database), read
eco_52's extraction: func setup -0.303 ns, and 537 pins over the slew limit and
8 over the capacitance limit at ss in shift. Its balance took 3.722, 3.728 and 3.722 ns as
the targets of clk_core, clk_smp and clk_cfg (25, 19 and 19 pads added, 45 removed) and
buffered 213 nets at their drivers; its repairs left func setup +0.038 ns, capture +0.061 ns,
hold +0.358 ns at ss, +0.169 ns at tt and +0.101 ns at ff, and no pin over a limit, on its
estimates. It changed 1,767 nets (263 in the clock network). Its detailed route of the
changed nets reported 9,190, 2,907, 2,500, 759, 280, 162, 86, 36, 31 and 31 violations and
reached 0 at its 11th iteration, and its first antenna round (22 diodes) also reached 0.
The session ended during its second antenna round (4 diodes), and its build folder did not
survive into the next, so eco_53 has no database.

route_12 built a fourth time by ``make signoff`` from a clean checkout (eco_54, eco_55)
---------------------------------------------------------------------------------------

The build folder of eco_53 did not survive, so ``make signoff`` ran from a clean clone of
``244ad7e`` (the flow of ``01a0f9c``) on an empty build folder: placement on 8 threads,
every later stage on 14. Every figure came out as in the three builds before: clk_core
-1.700 ns on 18 endpoints at placement (47.7 minutes, with a rehearsal of the CI run beside
it), setup +0.061 ns and hold +0.091 ns after the clock stage (6.1 minutes), +0.008 ns and
+0.041 ns after global routing (26.8 minutes), 133 trunk and tree nets within their limits
(the nearest 21.8 um under) after the trunks (5.7 minutes), and a clean route in 85.1
minutes, whose first route reported 23,375 and 6,390 violations in its first two iterations
and whose antenna rounds put in 2,649, 55 and 8 diodes.

eco_54, the first ECO round, repeated eco_52 in every figure: the session (11.5 minutes,
after a 4-minute extraction) found 958 slew pins at ss and left func setup +0.230 ns and
hold +0.101 ns at ff with 4,691 changed nets (1,119 in the clock network), pads 402, 67 and
33 to targets of 3.809, 3.726 and 3.809 ns; the global route run of mode full took 2
minutes; the detailed route run reported 23,570 to 0 violations in 12 iterations, as eco_52
did, and its antenna rounds put in 741, 18 and 5 diodes with 0 violations after each. The
fill and ``check_placement`` passed, the 133 trunk and tree nets stayed within their limits
(the nearest 21.8 um under), and the stage wrote its database with no step by hand; the
detailed route run took 56 minutes. So the first ECO round now ends with a database
from a clean checkout, where ``make signoff`` of ``6588067`` had exited 2.
doc/images/prs_tx_route12_eco54.png is eco_54's database (``flow/picture.tcl``).

eco_55, the second ECO round in the same ``make signoff``, repeated eco_53 in every figure
that eco_53 recorded: on eco_54's extraction func setup -0.303 ns on one endpoint, and 537
pins over the slew limit and 8 over the capacitance limit at ss in shift; targets of 3.722,
3.728 and 3.722 ns (25, 19 and 19 pads added, 45 removed), 213 nets buffered at their drivers
(12 passed over behind a violating input); after its repairs func setup +0.038 ns, hold
+0.358 ns at ss, +0.169 ns at tt and +0.101 ns at ff, and no pin over a limit on its
estimates; 1,767 changed nets (263 in the clock network). The session took 17.4 minutes after
a 4-minute extraction. Its detailed route of the changed nets between the kept wires (mode
changed) reported 9,190 to 0 violations in 11 iterations, as eco_53 did; the antenna rounds
put in 22 and 4 diodes, the third found no violation, and the detailed route after each
reached 0. The 133 trunk and tree nets stayed within their limits (the nearest 21.8 um under),
and the stage wrote its database 40 minutes into its detailed route, 5.3 hours after the
build began. The touch-up round (eco_56) read eco_55's extraction: setup -0.059 ns on one
endpoint, 119 pins over the slew limit at ss, and 3 of 1,869 leaf clock nets with a sink edge
over 145 ps at tt (the clock gates of the snapshot, DPLL settings and accumulator registers,
153, 149 and 148 ps). Its session buffered 40 data nets (12 of them by a repeater) and split
the three leaf nets, and no other clock net, so no trunk hub was split as on route_11. The
build was stopped in that session's later steps, so eco_56 has no database.

Where this leaves release 1.3
-----------------------------

route_12 is the first layout of the RTL of ``7f333f2``, and it repeats exactly from an empty
build folder, through the first two ECO rounds. Routing the tree nets of at least 400 um span
with the trunks did what it was for: on the route's extraction clk_smp's insertion at ss is
3.726 ns and its skew 0.501 ns, where route_11 had 4.263 and 1.031 ns behind a detoured tree
net. The first ECO round, routed in full around the kept trunk and clock wires in two
OpenROAD runs, and the second, routed between the kept wires, both end clean with no step by
hand (eco_54, eco_55). The touch-up round with the kept guides of ``a830341``, the final
stage, the hand-off views and ``make signoff`` with its own checks have not finished on
route_12. route_11 (the RTL before ``7f333f2``, flow inputs of ``163becd``) remains the last
layout that finished, and release 1.2 (``91bf69c``) the last signed-off release.
