Transmit advance: a smaller patch for the ECO
=============================================

The first ECO trials (runs/eco_05_advance.rst) copied the changed registers' whole fan-in
cones from the resynthesised netlist: 525 cells, 443 nets into the release and 988 cells
added after repair. The read multiplexer's cones read about 300 register bits across the
register file, their cells settled in its middle, and the detailed route did not converge
there. This record covers the trials eco_23 to eco_30, which cut the patch down to what
the change needs.

Reusing the release's logic
---------------------------

``eco/advance/patch_points.py`` finds where the copy can stop. It simulates both
gate-level netlists, the release's final netlist and the resynthesised one, on the same
random values of ports, register outputs and macro outputs (five batches of 65,536
patterns at input biases from 0.12 to 0.88), and lists two kinds of point:

- a net of the resynthesised netlist whose values equal those of a release net, where
  the copy stops and takes the release net;
- a changed register whose new next state is its release D net combined with a few new
  nets: a multiplexer with a select and a data net from its cone, one gate (OR, AND,
  with an inverted input, or XOR) with one such net, or a multiplexer whose select is an
  AND of register outputs and ports that hold one value wherever the new next state
  differs from the old one (a cube).

Each point that the copy uses is then proved with Yosys's SAT solver over its whole
combinational cone in both netlists. A point that fails or times out is dropped and the
cut is taken again. We checked the proof on a bad input: with the data and release
inputs of one rectifying multiplexer swapped, the proof ends ``model found: FAIL!``.
Equivalence of the ECO's final netlist with the resynthesised one remains sign-off's
check.

.. list-table::
   :header-rows: 1

   * - trial
     - points used
     - cone cells
     - nets from the release
   * - eco_21 (whole cones)
     - none
     - 525
     - 443
   * - eco_23 (equal nets, two-net rectifications)
     - 224 nets, 9 registers
     - 175
     - 292
   * - eco_26 to eco_29 (cubes as well)
     - 39 nets, 14 registers
     - 85
     - 115

With cubes, the read data of every bit becomes its release D net ORed with
``s_axi_araddr == 0x05C`` and the TX_ADVANCE bit, and ``s_axi_rresp[1]`` its release D
net with that address and a read accepted masked out. The cube gates share their address
terms, so the eleven bits take 16 gates. ``s_axi_bresp[1]`` and the cycle-in-symbol count
keep cones from the resynthesised netlist, cut at release nets. Only 13 release cells are
left without loads, against 455 before.

.. code-block:: text

   patch points: attempt 1: 53 points used, 0 not proved
   patch points: 39 release nets and 14 rectified registers used, 69 cells left to copy
   cones: 60 roots (14 rectified), 85 cone cells, 115 boundary nets

Taps on release nets
--------------------

The detailed route of eco_23 (eco_24) stood at 25,021 and 21,868 violations after two
iterations. Of the 13,751 markers in its report, 8,151 were on met1 and 8,991 lay within
150 by 50 um of the register file, and the nets named in them were mostly release nets
that the ECO had loaded and that the incremental route had therefore laid out again
whole, together with the repair's buffers at their drivers. The ECO now keeps those nets small and still:

- A release net that gains data loads of new cells gives them to one buf_2 beside its
  driver (78 nets on eco_29). The release net changes by one pin at its driver, and the
  repair may size and buffer the new branch.
- The new registers take their scan enable from a buffer on the net ahead of the
  scan-enable leaf's buffers, and the new clock gates their test enable from that net.
  The leaves themselves hold 50 to 55 pins each across the register file.
- Where a new register's scan output reaches a release register, a buffer beside that
  register drives its scan input, so that the new register's own net holds only new
  loads.
- Resets stay on their leaves: on eco_28 the net ahead of a reset leaf's buffers broke
  the slew limit (0.84 ns against 0.75) with two buffers on it.

A trial that blocked every free site under a release met1 wire for the legaliser
(eco_25, not kept) sent cells up to 260 um away, and the repair then stood at 555
electrical violators after eight rounds.

Two faults of the ECO stage showed up on the way. The resizer crashed (signal 11 in
``RepairDesign::repairDriver``, or ORD-2018) when the timer was cleared for func mode
after its first call, so the stage now keeps the release's func mode from the start and
estimates the new nets in place. And the old isolation of release nets inside the repair
loop passed pin names with escaped brackets to ``get_pins``, which found none of those
pins.

Global and detailed route
-------------------------

On estimates, eco_29 is at the release's figures in every mode, with no slew,
capacitance or fanout miss:

.. code-block:: text

   advance: 85 cone cells, 33 registers and 2 clock gates added, 25 registers changed, 13 cells removed
   advance: 0 electrical violators after repair and legalisation 1
   eco: advance func   slow max WNS 0.357 ns, TNS 0.000 ns, 0 failing endpoints
   eco: advance func   fast min WNS 0.097 ns, TNS 0.000 ns, 0 failing endpoints
   advance: 252 cells added, 13 removed, 382 nets routed again

The incremental global route still ends with GRT-0115. It cannot move the release's
wires, which fill the register file's gcells, and neither zero layer adjustments nor 60
congestion iterations clear it: a global route of the 383 changed nets of eco_27 on the
routed database reports 185 overflowing edges at most two tracks deep with zero
adjustments, and 183 after 60 iterations. The detailed router may move the release's
wires, so the stage no longer stops there, and make fails it when the detailed route
leaves a violation.

The detailed route of eco_29, which make started from the stage's global route with
every other net keeping its wires, came down much further than any before it, but had not
converged when this record was written, after 42 of the router's 64 iterations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 5525.    (iteration 0)
   [INFO DRT-0199]   Number of violations = 2573.    (iteration 3)
   [INFO DRT-0199]   Number of violations = 946.     (iteration 10)
   [INFO DRT-0199]   Number of violations = 606.     (iterations 15 and 16)
   [INFO DRT-0199]   Number of violations = 363.     (iterations 22 to 24)
   [INFO DRT-0199]   Number of violations = 111.     (iterations 36 to 38)
   [INFO DRT-0199]   Number of violations = 82.      (iterations 40 and 41)

After the first iteration of eco_28, 3,304 of its 4,009 violations were shorts and 702
metal spacing, 2,423 on met1 and 1,400 on met2, and 2,889 lay within 150 by 150 um of the
register file (x 150 to 300 um, y 1,650 to 1,800 um). 947 of them touched a new cell. The
nets named most were the release's scan-enable leaves, which the ECO no longer changes but
whose kept wires cross that area, the clock leaves of the held register gate that the new
registers joined, the new lane clock and the new registers' outputs. Taking the wires off
all 1,378 non-clock release nets in that area for the router to lay out again (eco_30, on
eco_28's database, not kept) gave 7,464 violations at 80% of the first iteration, more
than with the wires kept.

A second detailed route of eco_29's global route, run beside make's with a report every
fourth iteration and identical counts, shows where the rest lies. After iteration 16 all
606 violations lie within 70 by 70 um (x 213 to 285 um, y 1,702 to
1,773 um), and 80% within 22 by 30 um around x 240, y 1,735. Four scan-enable and
test-enable leaves of the release (38 to 55 pins, driven by buf_12 and clkbuf_16 cells in
that area) and three reset and data buffer trees cross it, and the ECO put five of its own
buffers right beside it (the two reset buffers, a scan-enable buffer, a scan-link buffer
and a drive buffer, at x 223 to 228 um). A reset or scan-enable buffer goes to the mean of
its new registers, and the others beside the release pins that they serve. The next trial
keeps the ECO's buffers and registers out of that area.

The new cells of eco_29 (highlighted) lie among the release's in the register file. The
gates beside the read data and response registers, and the buffers at the drivers of the
AXI input ports, stand at the west edge:

.. image:: ../doc/images/prs_tx_advance_eco29.png

.. list-table::
   :header-rows: 1

   * - trial
     - cells added
     - cells removed
     - nets routed again
     - detailed route
   * - eco_19 (whole cones)
     - 988
     - 455
     - 1,589
     - 50,203, 43,953
   * - eco_24 (equal nets)
     - 455
     - 102
     - 794
     - 25,021, 21,868
   * - eco_26 (cubes, buffers at release drivers)
     - 241
     - 13
     - 372
     - 5,697, 3,627, 3,223, 2,698
   * - eco_27 (scan buffers, zero adjustments)
     - 252
     - 13
     - 383
     - 5,351, 3,397
   * - eco_28 (scan enables ahead of the leaves)
     - 252
     - 13
     - 381
     - 5,972, 4,009
   * - eco_29 (make, resets on their leaves)
     - 252
     - 13
     - 382
     - 5,525 after iteration 0, 606 after iteration 16, 82 after iteration 41; not converged

What was run and what was not
-----------------------------

- Run: the point finder and its proofs, with the bad-input check, the cone reader, the ECO
  stage seven times (eco_23 and eco_25 to eco_29, 4 to 9 minutes each at 4 to 8 threads),
  detailed routes of eco_23, eco_26, eco_27 and eco_28 stopped after two to four
  iterations, eco_30 on eco_28 with the area's wires taken off, two global routes of the
  changed nets alone to read the overflow, make's detailed route of eco_29, which was
  still running at 82 violations after iteration 41 when this record was written, and a
  second detailed route of the same global route with reports every fourth iteration.
- The final database's netlist script, the picture script, the scan-chain check and the
  scan-shift simulation were run once on eco_28's unrouted database to try the stages after
  the route; the chains passed (8 chains of 1,068 to 1,090 flops, 2.1% apart) and so did the
  shift through every chain. These are not results of the ECO.
- CI (``.ci/run``) passed on a clean clone of the commit with the new ECO scripts, with an
  empty HOME, in 18 minutes 29 seconds on 6 threads beside the detailed route.
- Not run: a converged detailed route of the ECO, so no final database, extraction,
  sign-off run of ``prs_tx_advance``, own checks on the ECO or hand-off views. Equivalence
  of an ECO netlist with the resynthesised one has still not been run at sign-off; the
  points' proofs cover the cut cones only.
