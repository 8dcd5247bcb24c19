Wire estimates against the sign-off extraction
==============================================

Run signoff_02 missed setup by 1.84 ns at ss_100C_1v60 and left 8,614 pins over the
0.75 ns slew limit, although every stage of route_02 had repaired slew and capacitance
on its own estimates. The clock trees took 5.68 ns where the placement estimate had
given 4.1 ns. All three pointed at the wire estimates, so we compared them with the
extraction.

Cause
-----

The flow estimated signal wires with ``set_wire_rc -layer met2`` and clock wires with
``-layer met4``, which take the technology LEF's values: 0.078 fF/um for met2 and
0.076 fF/um for met4. We timed route_02 twice in OpenSTA, once with those estimates and
once with the sign-off SPEF of ss_100C_1v60, and summed the wire capacitance of every net.

.. list-table:: route_02, wire capacitance
   :header-rows: 1

   * - nets
     - estimate (pF)
     - extracted (pF)
     - ratio
   * - 18,362 signal nets
     - 157.9
     - 426.1
     - 2.70
   * - 234 clock tree and trunk nets
     - 6.5
     - 16.6
     - 2.56
   * - 1,297 leaf clock nets
     - 5.8
     - 13.6
     - 2.36

The median ratio is 2.3 to 2.7 for nets of every size, so it is not a few long
detours. ``flow/wire_rc_fit.py`` fits each layer's capacitance per um to the routed
lengths in the DEF and the totals in the SPEF::

  $ flow/wire_rc_fit.py build/final/prs_tx.def ss_100C_1v60.spef
  32110 nets, routed length 2585 mm
  met1 0.1683 fF/um
  met2 0.1655 fF/um
  met3 0.1944 fF/um
  met4 0.1712 fF/um
  all layers 0.1846 fF/um

Coupling to neighbours, which the LEF values leave out, doubles the capacitance, and the
routes run 13% longer than the placement estimate.

Fix
---

``flow/corners.tcl`` now sets each layer's resistance and fitted capacitance, which the
global-route estimates use, and gives placement estimates 0.208 fF/um and 0.72 ohm/um for
signal wires (0.185 fF/um times 1.13, with the resistance of the met1 to met4 mix).
Clock wires take 0.18 fF/um and 0.18 ohm/um, since the tree nets run on met3 and met4.
``scripts/clock_tree.tcl`` uses the same values when it is given no SPEF.

The new clock nets of the clock stage were created as signal nets, so every estimate
had timed them as signal wires. They are now marked as clock nets.

Effect at placement
-------------------

.. list-table:: placement of the same netlist
   :header-rows: 1

   * - run
     - wire estimate
     - slew repairs
     - clk_core WNS (ns)
   * - place_07
     - LEF
     - (not recorded)
     - -0.02
   * - place_08
     - fitted
     - 4,698 slew and 233 capacitance violations found, 3,110 buffers
     - -0.84

The setup figure at placement is now closer to what extraction shows. place_08 also
keeps ``scan_clk`` from the placer's timing repair: in its first pass the placer had
buffered the net three times toward the OCC muxes while they stood up to 700 um north of
the pins, which added 1.9 ns to ``scan_clk`` in shift.

What was not checked
--------------------

The fit comes from one routed design at one corner. The typical and fast extractions
were not fitted, and met1 and met2 resistance stays the LEF's.
