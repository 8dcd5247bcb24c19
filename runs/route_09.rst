Release 1.3 laid out anew: route_09 and its ECO rounds
=======================================================

Release 1.3 is the RTL of release 1.2 with the transmit advance and the three
fixes of the port review, laid out from synthesis with the release's flow. The
build began with an empty build folder on the flow inputs of ``4ecf21f``, which
the later commits up to ``cf57d53`` leave unchanged, and ran ``make handoff`` on
8 threads (place_10 to route_09, then eco_38, eco_39 and the touch-up round
eco_40). The slew limit is 0.5 ns on every pin from this layout on.

The routed layout is in doc/images/prs_tx_route09.png.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 35 s
     - 37,206 cells
   * - placement (place_10)
     - 26 min, beside a CI run
     - 50% utilisation; clk_core -1.036 ns with ideal clocks (97 endpoints)
   * - clock stage
     - 5 min
     - trunks of 87, 60 and 15 inverters to 59, 34 and 10 taps; setup +0.068 ns
       and hold +0.091 ns on estimates
   * - global route
     - 14 min
     - 205 overflow units (met3 97, met4 93, met2 15); clk_core -0.096 ns on one
       endpoint after repair, hold +0.078 ns
   * - detailed route (route_09)
     - 74 min
     - 0 violations after the first route and after antenna rounds of 1,009, 57
       and 7 nets; 3,012 mm of wire

The trunks through the delay-line channel
-----------------------------------------

On the extraction of route_09 ``scripts/clock_tree.sh`` gives insertion at
ss_100C_1v60 of 4.737 ns (clk_core, ``u_fft.u_line16.line[13]``), 4.796 ns
(clk_smp, ``u_dpll.work[5]``) and 4.227 ns (clk_cfg), against 3.839, 3.714 and
3.651 ns for release 1.2 at the same stage, with skew of 1.103 and 1.547 ns.
The clock stage's estimates were 3.8 to 3.9 ns.

``scripts/clock_paths.tcl`` and ``scripts/clock_wires.py`` show the cause on
both latest paths. Their trunks run up x = 665 um through the 59 um channel
between the two IFFT delay lines (``u_fft.u_dl256`` ends at 624 um and
``u_fft.u_dl128`` starts at 684 um), which the trunk grid leaves open with its
8 um clearance. The channel's met3 and met4 are taken by the IFFT's own wires,
and the router laid the trunk nets around the macros:

::

   net                    pins  HPWL    routed   edge at the far end
   clk_core_trunk_26_clk  4     900 um  3238 um  0.863 ns
   clk_smp_trunk_38_clk   10    962 um  2908 um  1.312 ns
   clk_smp_trunk_58_clk   2     720 um  2011 um

Six trunk nets of route_09 cross the delay-line pair between their lower and
upper ends, three of them through the channel (``clk_smp_trunk_58_clk`` leaves
the channel's top for a tap west of ``u_fft.u_dl256``). The clock stage's estimates read
these nets along their span, so the tree was balanced for arrivals 0.5 to 0.9 ns
earlier than the routed ones.

The first ECO round (eco_38)
----------------------------

eco_38 works on the extraction of route_09. Its balance takes the latest arrival
without pads as each clock's target (4.566 ns for clk_core and clk_cfg, 4.796 ns
for clk_smp, against 3.708 and 3.687 ns in release 1.2's first round) and pads the
early branches up to it. Its repairs meet setup (+0.045 ns before, +0.056 ns after
in func at ss) and hold (+0.373 ns at ss), and take the pins over the new 0.5 ns
slew limit at ss from 740 to 32. Its detailed route needed a second attempt after
DRT-1231 on ``u_fft.u_clock_gate.u_cell_615/CLK`` and three antenna rounds, and
the round took 82 minutes with its extraction. On the extraction that the
second round reads, ``scripts/clock_tree.sh`` gives:

.. list-table::
   :header-rows: 1

   * - corner
     - clk_core insertion, skew
     - clk_smp insertion, skew
     - clk_cfg insertion
     - scan_clk insertion (shift)
   * - ss_100C_1v60
     - 4.595, 0.377
     - 4.798, 0.346
     - 4.748
     - 4.755
   * - tt_025C_1v80
     - 2.564, 0.268
     - 2.741, 0.303
     - 2.593
     - 2.598
   * - ff_n40C_1v95
     - 1.714, 0.192
     - 1.846, 0.232
     - 1.728
     - 1.738

Skew is back within 0.6 ns at every corner, and insertion at ss stays 0.6 to
0.8 ns over the 4.0 ns limit, since the balance can only add delay.

The second round (eco_39) on eco_38's extraction started from setup -0.031 ns
on two endpoints and 158 pins over the slew limit, and left setup +0.044 ns,
hold +0.351 ns at ss, +0.165 ns at tt and +0.100 ns at ff, and 31 pins over the
slew limit, all on its own estimates. Its targets were 4.570 ns (clk_core) and
4.798 ns (clk_smp). On the extraction that the touch-up round reads,
``scripts/clock_tree.sh`` gives insertion at ss of 4.603 ns (clk_core,
``u_nge.store[0][170]``), 4.791 ns (clk_smp, ``u_dpll.work[5]``) and 4.672 ns
(clk_cfg), with skew of 0.295 and 0.259 ns (0.244 and 0.223 ns at tt, 0.188 and
0.185 ns at ff). The ECO rounds cannot mend this layout's insertion: the trunks
themselves must route straight.

The touch-up round (eco_40) read eco_39's extraction, where 215 pins were over
the 0.5 ns slew limit at ss (31 on eco_39's estimates), setup was -0.018 ns on
one endpoint, and no leaf clock net was over 145 ps at tt (0 of 1,881). It
buffered 33 nets at their drivers and then stopped on its own rule::

   touch-up: eco_drive_net47004 follows from a violating input of _31525_

The round buffers only nets whose driver has no input over a limit, since a
buffer behind a slow input mends nothing, and the tighter limit leaves such
chains. So the flow did not reach the final database, and no sign-off run of
release 1.3 exists. The ECO rounds need to repair slew on the extraction with
a margin that covers the routed loads, or the touch-up round to take a chain
from its first net.

Trunks kept out of narrow channels (trial, not kept)
----------------------------------------------------

``5c15fe1`` gave the trunk grid a clearance of its own,
``cts_trunk_macro_clearance`` = 40 um, so that no trunk took a channel narrower
than about 80 um. That also closed the 60 to 66 um channels between the CP
buffers to trunks, which release 1.2's trunks used without detours. The tree
builder's 8 um clearance for taps and tree buffers stayed. A trial of that flow
(cts_09) ran from the clock stage on route_09's placement in a build folder of
its own. Its trunks hold 89, 66 and 15 inverters, none of them in the delay-line
channel, and the five trunk nets that cross the delay-line pair run at x = 95 um,
west of ``u_fft.u_dl256``, or at x = 1,213 to 1,215 um, east of ``u_fft.u_dl128``.
Global routing ended with 224 overflow units, and the detailed route with its
antenna rounds (991, 49 and 4 nets) routed clean in 87 minutes. On its extraction:

.. list-table::
   :header-rows: 1

   * - corner
     - clk_core insertion, skew
     - clk_smp insertion, skew
     - clk_cfg insertion, skew
   * - ss_100C_1v60
     - 4.602, 0.785
     - 4.255, 0.871
     - 5.043, 1.144
   * - tt_025C_1v80
     - 2.529, 0.475
     - 2.369, 0.512
     - 2.774, 0.656
   * - ff_n40C_1v95
     - 1.709, 0.344
     - 1.593, 0.342
     - 1.829, 0.421

The router now detoured the trunks in the strip between the core's west edge and
``u_fft.u_dl256``, which the IFFT's wires crowd as well::

   net                    pins  HPWL     routed
   clk_cfg_trunk_2_clk    4     766 um   2224 um
   clk_core_trunk_32_clk  4     1164 um  2304 um

The cause is therefore not one channel. Trunk nets get no priority over the
signal wires where those fill met3 and met4, and the clock stage's estimates,
which read each net along its span, never see the detours. The detours are
already in the global route of route_09: its guides give ``clk_core_trunk_26_clk``
3,836 um, ``clk_smp_trunk_38_clk`` 3,409 um and ``clk_smp_trunk_58_clk``
2,242 um, against 1,042 um for the straight ``clk_core_trunk_25_clk``, so the
global route stage can measure them. ``099f3df`` takes the clearance out again. The next layout needs trunk routes that stay straight, for
example trunk nets routed ahead of the signals on tracks of their own, judged
by the routed length of every trunk net against its span before the ECO rounds.
