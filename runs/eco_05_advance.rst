Transmit advance: the ECO on release 1.2's final database
=========================================================

Release 1.3 adds the TX_ADVANCE register (0x05C) to the frozen release 1.2 database as a
functional ECO. The RTL change is ``eco/advance/rtl.patch``: the register in the register
file with its two byte-lane clock gates, its held copy behind DPLL_COMMIT, the DPLL's copy
on ``clk_smp``, and the aligning load of the cycle-in-symbol count with PPS_LAT + A. The
frozen sources in ``rtl/`` and ``flow/`` are untouched, so ``make`` still builds release
1.2, and the ECO stage works on a copy of its final database. This record covers the
ECO stage of this session (eco_18, with the detailed route eco_19); the sign-off run of the
result is runs/signoff_09.rst.

Which registers change
----------------------

The patched copy is synthesised with the release's own script and settings. To find the
registers whose next state the patch changes, both RTLs go through the release's generic
synthesis up to the register naming (``eco/advance/generic.tcl``), and
``eco/advance/changed_registers.py`` compares them in two passes. The first is an
induction over both whole designs with Yosys's ``equiv_struct``, ``equiv_simple`` and
``equiv_induct``. It leaves 14 points unproven, which are where the two designs first
differ: ``u_regs.write_mapped``, ``u_regs.read_mapped`` and the 12 bits of the
cycle-in-symbol load value. The 126 registers and clock gates that these points or a new
cell reach through logic are then each proved against the release with both designs cut
at every register and kit cell. 25 of them differ:

.. list-table::
   :header-rows: 1

   * - registers
     - why
   * - ``s_axi_rdata[10:0]``
     - the read multiplexer returns TX_ADVANCE at 0x05C
   * - ``s_axi_rresp[1]``, ``s_axi_bresp[1]``
     - 0x05C answers OKAY instead of SLVERR
   * - ``u_tmu.cycle_in_symbol[11:2]``, ``symbol_cycle[1:0]``
     - the aligning load adds A (the two low bits are named after the unit's port)

The 35 new cells are the 11 register flops ``u_regs.tx_advance_value``, the 11 held flops
``held_tx_advance``, the 11 DPLL flops ``tx_advance`` and the two lane gates
``u_regs.u_tx_advance.g_lane[0..1]``. The other 101 candidates, among them every layer
register's lane gate, ENABLE, REALIGN, the commit state and the DPLL commit gate, read the
changed address decode but are proved unchanged. A first attempt with one structural hash
over the generic netlists flagged 683 registers, since the generic synthesis restructures
unrelated logic (the FFT's sign-extension registers among them) when the RTL changes
elsewhere, and a single SAT pass over the cut designs could not prove those.

What the ECO did
----------------

``eco/advance/cones.tcl`` reads the resynthesised netlist and traces each changed or new
register back to registers, macros and ports: 525 cone cells and 443 nets that enter the
cones from the release. ``eco/advance/eco.tcl`` builds them into the final database:

- The cone cells are added with a prefix, each new flop as its scan flop, and the
  changed registers' D pins are moved to the new cones.
- A cone input from a release register or macro joins that pin's net. A clock, reset,
  scan enable or port joins the net of the nearest release pin that shares it in the
  resynthesised netlist, so that the new flops' clocks land on existing leaf nets
  (``u_regs.u_held_gate.u_cell_29``, ``u_dpll.u_settings_gate.u_cell_22`` and their
  neighbours) and the lane gates on a ``clk_cfg`` leaf of the register file.
- The 22 new reset pins take two buffers on the release's reset leaves.
- Walking back from the old D nets, 455 cells that no longer drove anything were removed:
  436 gates of the old next-state logic and 19 antenna diodes on their nets.
- Each new flop joins the scan chain after the nearest chain register of its clock domain
  whose successor is of that domain too, so no lockup latch changes.
- New cells go to the mean of their connections and are legalised with every release
  cell locked.
- Repair works with every release cell, every release net and every clock net dont_touch,
  except that hold repair may reconnect a release register's scan input. Electrical
  repair and legalisation alternate (eight rounds, 236 violators on the estimates after
  the first and 3 after the last), and a release net that the ECO loads and that breaks a
  limit gives its new loads to a buf_8 at its driver (54 nets).

.. code-block:: text

   advance: 525 cone cells, 33 registers and 2 clock gates added, 25 registers changed, 455 cells removed
   advance: 3 electrical violators after repair and legalisation 8
   advance: 988 cells added, 455 removed, 1589 nets routed again

Detailed routing
----------------

The first detailed route of the result (eco_19), with every other net keeping its wires,
did not converge. Its violations are shorts between the new routes and kept wires in the
register file:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 50203.    (0th iteration)
   Short                0      0  20914    146  17994      8   3547      5    796
   [INFO DRT-0199]   Number of violations = 43953.    (1st iteration)

We stopped it there. For a second attempt (eco_20), ``eco/advance/clear_region.py`` took
the wires off every release net that lies under a new cell on li1 to met1 or crosses a
changed net's global-route guide on the same layer, keeping its guides, and left clock
nets' wires in place unless a new cell sits under them. That freed 5,876 release nets,
with 1,065 clock nets in the region kept, for the router to lay out again with the
changed nets. It did no better:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 54221.    (0th iteration)
   Short                0      2  22664    137  18175     14   3560      4    702
   [INFO DRT-0199]   Number of violations = 52849.    (1st iteration)

Cause
-----

The ECO's incremental global route had already ended with congestion, which we had not
read before starting the detailed route:

.. code-block:: text

   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The new logic is packed into the register file, which was already the densest part of
the release's routing: 525 cone cells placed at the mean of their connections, and the
repair's 341 long-wire buffers, 54 isolating buffers and 31 sizing buffers around them.
The read multiplexer's cone reads about 300 register bits spread over the file, so its
cells cannot all sit near their inputs. The picture of the ECO's database shows the new
cells (highlighted) among the release's, while the rows north of the file are empty.

The ECO stage now stops when the incremental global route reports GRT-0115, writing the
congested database beside its records, so that no detailed route starts from an
overflowing global route. eco_21, the same stage with this check, stopped on it as it
should, with the same 988 cells added and 1,589 nets.

One idea was tried at the global route (eco_22, not kept): each new cell whose start fell
in a 20 um bin more than 55% full moved to the nearest bin with room, which sent 527 of
the 560 cone and register cells out of the register file's rows. The nets grew instead,
and the first electrical repair round put 777 buffers on 310 nets:

.. list-table::
   :header-rows: 1

   * - trial
     - cells added
     - nets routed again
     - misses on estimates
     - global route
   * - eco_21 (cells at their connections)
     - 988
     - 1,589
     - 9
     - GRT-0115
   * - eco_22 (cells moved to bins with room)
     - 1,564
     - 2,170
     - 60
     - GRT-0115

What follows
------------

The ECO is not finished. Moving single cells away from their connections only lengthens
the cone's nets, so the next trial keeps each cone together: the read multiplexer's tree
as one group in the free rows next to the register bits it reads (a fence for the
legaliser), fewer and shorter nets across the file's edge, and the global route judged
before any detailed route. ``prs_tx_advance`` therefore has no final database, sign-off run, own checks or
hand-off views yet, and every check that needs them is listed in ``signoff/pending``.

Release 1.2 at this commit
--------------------------

The ECO adds files and make targets and changes no input of release 1.2's stages, and the
project now holds its copy of the ECO's locked limits file. ``signoff run
signoff/prs_tx.toml --record`` on signoff_08's build at this session's working tree
(signoff_09, 6 threads) ends SIGNOFF PASS with 30 checks passed, and writes the same 16
figures as signoff_08 (``runs/signoff.csv`` is unchanged). ``make checks`` on the same
build ends CHECKS PASS, with clock insertion at ss of 3.836, 3.723, 3.817 and 3.823 ns and
skew of 0.370 and 0.283 ns, as in signoff_08.

What was run and what was not
-----------------------------

- Run: the changed-register proof, the cone reader and the ECO stage through its
  incremental global route (eco_18, at 8 threads, about 12 minutes), two detailed routes
  stopped after two iterations each (eco_19 and eco_20, about 25 and 30 minutes), the
  ECO stage again with the overflow check (eco_21, 9 minutes), and the trial eco_22.
- On the patched copy: ``signoff run signoff/prs_tx_advance.toml --only lock,design,bench``
  passes (17 runs, 35 s), and the gate-level runs on the resynthesised netlist pass (12 of
  the check's 13 items; the 13th needs the final netlist). The four-state reset
  simulation of the patched RTL passes.
- Not run: the ECO's detailed route to completion, its extraction, sign-off, own checks,
  hand-off views, and equivalence of an ECO netlist against the resynthesised one.
