PRS transmit baseband integration notes
=======================================

``prs_tx`` is a flat hard block in sky130hd of 2,855.68 um x 2,385.44 um with ten
SRAM macros. It routes on met1 to met4 and leaves met5 to the SoC, whose met5 grid
feeds the block's met4 supply straps. The SoC reads it by its abstract LEF and by
one Liberty model for each mode and corner. Four clocks and three domain resets
enter at the southwest corner, the AXI4-Lite slave and the PTP reference face
west, the sample bus and the synthesizer control face east, and the scan ports
sit on the south edge.

The figures in these notes come from release 1.2, route_08 with its two ECO
rounds and the touch-up round (eco_15, eco_16 and eco_17) and the extraction of
its hand-off build (runs/signoff_08.rst). Its sign-off run passes.
Figures that pass through an SRAM rest on its typical-only
view and are estimates.

Views
-----

``make handoff`` writes every view from the final database
(``build/final/prs_tx.odb``) into ``build/handoff``. It first runs the sign-off
command's own extraction of that database, so the SPEF files and the timing
models use the parasitics that sign-off judges. Each timing view is written in
an OpenROAD session of its own with only its corner loaded.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - notes
   * - layout
     - ``build/final/prs_tx.gds`` (``make gds``)
     - the kit's layers, SRAMs included
   * - abstract
     - ``prs_tx.lef``
     - pins on met2 and met3 at the die edge, met1 to met4 obstructed, VPWR and
       VGND as their met4 straps (USE POWER and GROUND)
   * - timing models
     - ``prs_tx_MODE_CORNER.lib``
     - ``func``, ``shift`` and ``capture`` at ss_100C_1v60, tt_025C_1v80 and
       ff_n40C_1v95, VPWR and VGND as pg_pins
   * - constraints
     - ``prs_tx_MODE_CORNER.sdc``
     - clocks, mode select and port budgets at the ports, for the SoC, one set
       for each corner
   * - netlists
     - ``prs_tx.v``, ``prs_tx.power.v``
     - without supplies (taps, fill and decap left out), and with supplies for
       LVS
   * - parasitics
     - ``prs_tx_CORNER.spef``
     - max RC at ss, nominal at tt, min RC at ff
   * - pin order
     - ``prs_tx_pins.csv``
     - every signal pin with its edge, layer and centre

The LEF, the Liberty models and the pin order are also kept under version
control in ``views/``. ``make release_views`` copies them there from the last
hand-off build, and sign-off compares the committed copies with the rebuilt ones
(within 1% or 0.5 ps for Liberty figures). Each generated file names its
generator in its first line.

Pins
----

The pins follow the specification's pin table. Every pin is a met2 or met3
rectangle that touches the die edge. ``prs_tx_pins.csv`` gives each pin's centre.

.. list-table:: Pin groups (positions in um along the edge, from the south or west end)
   :header-rows: 1

   * - group
     - edge
     - layer
     - pins
     - from
     - to
   * - ``clk_core``, ``clk_smp``, ``clk_cfg``, ``scan_clk``, ``rst_core_n``,
       ``rst_smp_n``, ``rst_cfg_n``, in this order
     - south
     - met2
     - 7
     - 39.79
     - 99.59
   * - ``scan_en``, ``scan_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``, each bus
       from bit 7
     - south
     - met2
     - 18
     - 119.83
     - 289.57
   * - ``ptp_tod[47:0]``, ``ptp_pps``
     - west
     - met3
     - 49
     - 39.78
     - 1,182.18
   * - ``s_axi_*``
     - west
     - met3
     - 106
     - 1,202.58
     - 2,344.98
   * - ``syn_fcw[23:0]``, ``syn_fcw_stb``
     - east
     - met3
     - 25
     - 39.78
     - 377.06
   * - ``tx_i``, ``tx_q``, ``tx_layer``, ``tx_sym``
     - east
     - met3
     - 27
     - 896.58
     - 1,862.86

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - frequency
     - driven by
     - inside the block
   * - ``clk_core``
     - 78 MHz
     - SoC PLL from the 26 MHz TCXO
     - clkbuf_8 at the pin, then its OCC (clock gate and mux) and a tree of four
       clkbuf_16 levels
   * - ``clk_smp``
     - 61.44 MHz
     - RF synthesizer, asynchronous to ``clk_core``
     - the same, with its own OCC
   * - ``clk_cfg``
     - 39 MHz
     - ``clk_core`` divided by 2 in the SoC PLL, edge-aligned with it
     - clkbuf_8 at the pin, then a mux that selects ``scan_clk`` while
       ``scan_mode`` is 1
   * - ``scan_clk``
     - 20 MHz
     - tester pin
     - reaches every tree through the muxes in ``shift``, and the ``clk_cfg``
       tree in ``capture``

The block times ``clk_cfg`` as a clock generated from ``clk_core``, so the SoC
must deliver the two edge-aligned, with the rising edges of ``clk_cfg`` on
every second rising edge of ``clk_core``. ``clk_core`` and ``clk_smp`` meet only
through synchronisers and the dual-clock buffers inside the block, and no path
at the ports runs between them. In ``shift`` the functional clocks keep running,
because they clock the OCC controllers (five flops each, beside the pins).

The insertion below runs from each clock pin to the clock pins of the
flip-flops and SRAMs behind the clock control, as ``scripts/clock_tree.sh``
measures it: latest edge with the 5% late derate, and a buf_2 driving the pin.
``scan_clk`` is measured in ``shift``, the others in ``func``.

.. list-table:: Clock insertion in ns, release 1.2 (signoff_08), extracted
   :header-rows: 1

   * - corner
     - ``clk_core`` min / mean / max
     - ``clk_smp``
     - ``clk_cfg``
     - ``scan_clk``
   * - ss_100C_1v60
     - 3.466 / 3.650 / 3.836
     - 3.441 / 3.583 / 3.723
     - 3.532 / 3.653 / 3.817
     - 3.090 / 3.330 / 3.823
   * - tt_025C_1v80
     - 1.912 / 1.999 / 2.130
     - 1.886 / 1.977 / 2.054
     - 1.931 / 2.006 / 2.084
     - 1.716 / 1.846 / 2.088
   * - ff_n40C_1v95
     - 1.267 / 1.339 / 1.418
     - 1.260 / 1.327 / 1.381
     - 1.288 / 1.341 / 1.391
     - 1.152 / 1.242 / 1.393

The specification's limit is 4.0 ns, which every corner meets. The
Liberty models carry the same trees without on-chip variation and with an ideal
edge at the pin. Each model states them in its header comment: the minimum,
mean and maximum over all clock pins, and the mean over the flip-flops that the
port budgets count from. The ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs of each clock pin give the earliest and latest sink, and every
clock-to-output arc includes the insertion. The minimum of 0.1 to 0.2 ns in the
models belongs to the OCC controller flops beside the pins.

What changed for the SoC in release 1.2, against 1.1: the trees are now trunks of clkinv_16
repeaters with one buffer level at each tap (the specification's clock plan), and
the insertion at ss fell from 4.27 to 4.31 ns to 3.72 to 3.84 ns, at tt from 2.27
to 2.32 ns to 2.05 to 2.13 ns, and at ff from 1.45 to 1.50 ns to 1.38 to 1.42 ns. The
budget references below fell by 0.33 to 0.54 ns at ss. The outline, the macro
placement, the pins and their order, and therefore the LEF and the pin order file,
are those of 1.1. The Liberty models are released again with the new insertion.
The touch-up round of 1.2 splits one ``clk_cfg`` leaf and buffers one data net
inside the block, and moves no figure at the ports by more than 1 ps.

.. list-table:: Budget reference of the models in ns (mean insertion over the flip-flops, no on-chip variation)
   :header-rows: 1

   * - corner
     - ``clk_core``
     - ``clk_smp``
     - ``clk_cfg``
     - ``scan_clk`` in ``shift``
     - ``scan_clk`` in ``capture``
   * - ss_100C_1v60
     - 3.358
     - 3.266
     - 3.349
     - 3.068
     - 3.381
   * - tt_025C_1v80
     - 1.839
     - 1.802
     - 1.839
     - 1.701
     - 1.858
   * - ff_n40C_1v95
     - 1.234
     - 1.212
     - 1.232
     - 1.147
     - 1.243

The SoC balances its own registers on these interfaces to the block's mean
insertion, since the port budgets assume that its launching and capturing
registers see the clock at about the same time as the block's.

Port budgets
------------

The budgets count from the mean clock arrival at the block's registers. In the
hand-off SDC they count from the clock pin instead, because the SoC cannot name
the block's registers: each input delay is raised and each output delay lowered
by the budget reference of its corner. For example, at ss_100C_1v60 the ``ptp_``
inputs may arrive 7.0 + 3.692 = 10.692 ns after the ``clk_core`` edge at the pin,
and the ``tx_`` outputs have an output delay of 6.5 - 3.804 = 2.696 ns against
``clk_smp``. The minimum delays become 3.692 ns and -3.804 ns alike.

.. list-table::
   :header-rows: 1

   * - ports
     - clock in ``func`` and ``capture``
     - input delay max
     - output delay max
     - min
   * - ``s_axi_*``
     - ``clk_cfg``, ``scan_clk`` in ``capture``
     - 11.5 ns
     - 11.5 ns
     - 0
   * - ``ptp_*``
     - ``clk_core``
     - 7.0 ns
     -
     - 0
   * - ``tx_*``
     - ``clk_smp``
     -
     - 6.5 ns
     - 0
   * - ``syn_*``
     - ``clk_smp``
     -
     - 5.7 ns
     - 0
   * - ``scan_*``
     - ``scan_clk``
     - 20 ns
     - 20 ns
     - 0

In ``shift`` every port register runs on ``scan_clk`` and keeps its functional
budget against it. The specification assumes a ``sky130_fd_sc_hd__buf_2`` on
every input and 20 fF on every output. The SDC sets them, but no driver on a
clock pin, and the models are written without them, so the SoC's own drivers
and loads apply. The reset pins are bounded to 12.82 ns from the pin and have no
hold check.

The models were compared with the flat block at every corner and mode
(``scripts/liberty_check.py``, runs/handoff_01.rst; on the current views in
runs/signoff_08.rst). Setup and hold agree to the picosecond. Each
clock-to-output arc lies within 14.5 ps of both the latest and the earliest path
to its port, so the arcs serve hold at the SoC's receivers too. Four properties of the models matter at the SoC:

- They carry no on-chip variation. The block was closed with 5% early and late
  derates, which move its port figures by up to 0.56 ns at ss (the OCV column of
  the comparison). The SoC adds its own derate or the equivalent margin.
- They hold the block's clock insertion as clock tree paths. OpenSTA leaves it
  out of the clock-to-output arcs while the clock is ideal (a ``syn_fcw_stb`` arc
  of 10.34 ns read as 6.32 ns at ss in a trial), so the SoC times the block with
  propagated clocks, as the hand-off SDC sets.
- Setup and hold arcs are scalars for an ideal edge at the pins. A slow input or
  clock edge from the SoC adds its own delay: the buf_2 that the SDC puts on the
  inputs cost 25 to 40 ps of setup in the same trial.
- Each model holds one mode. The SoC switches between them with the mode.

Test modes and scan
-------------------

``scan_mode`` and ``scan_en`` select the mode. They change only while the clocks
are stopped, since the clock muxes have no glitch protection. The only exception
is the fall of ``scan_en`` that starts a capture, which the OCC controllers
expect while the functional clocks run and ``scan_clk`` is stopped low.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - ``clk_core`` and ``clk_smp`` registers
     - ``clk_cfg`` registers
   * - ``func``
     - 0
     - 0
     - functional clock
     - ``clk_cfg``
   * - ``shift``
     - 1
     - 1
     - ``scan_clk``
     - ``scan_clk``
   * - ``capture``
     - 1
     - 0
     - two pulses of the functional clock
     - ``scan_clk``

A test runs as follows:

1. With all clocks stopped, set ``scan_mode`` to 1 and ``scan_en`` to 1. From
   here on the reset pins drive every flop directly, because the reset
   synchronisers are bypassed.
2. Start ``clk_core`` and ``clk_smp`` at their functional frequencies and leave
   them running.
3. Shift with ``scan_clk`` for 1,069 cycles, the length of the longest chain,
   and stop it low.
4. Drop ``scan_en``. Each OCC controller samples the fall through two flops on
   its functional clock and then opens its gate for exactly two cycles, launch
   and capture, from the fourth rising edge after the fall. Keep ``scan_en`` low
   for at least 8 ``clk_smp`` cycles (130 ns) so that both OCCs have finished.
   The ``clk_cfg`` registers capture on a ``scan_clk`` pulse that the tester gives
   in that window.
5. Raise ``scan_en`` and shift the result out while the next pattern goes in.

.. list-table:: Scan chains
   :header-rows: 1

   * - chain
     - in, out
     - registers
     - domains in shift order
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - 1,068
     - ``clk_cfg`` 737, lockup latch, ``clk_core`` 331
   * - 1 to 6
     - ``scan_in[k]``, ``scan_out[k]``
     - 1,068 each
     - ``clk_core``
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - 1,069
     - ``clk_core`` 115, lockup latch, ``clk_smp`` 954

``scan_out`` is the last register of its chain ANDed with ``scan_mode``, so it is
0 in ``func``. While ``scan_mode`` is 1, ``syn_fcw_stb`` is held low, so the
synthesizer never loads a scan pattern, and the eight CP buffers are deselected.
Their read registers (``u_cpr.read_word``) then capture undefined data and must
be masked in every pattern. The ten OCC controller flops stay off the chains.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and released
by a two-flop synchroniser on the domain's clock, two cycles after the pin. The
clocks must run during a reset.

.. list-table::
   :header-rows: 1

   * - pin
     - domain
     - minimum length
   * - ``rst_core_n``
     - ``clk_core``
     - 8 ``clk_smp`` cycles (130.2 ns)
   * - ``rst_smp_n``
     - ``clk_smp``
     - 8 ``clk_smp`` cycles (130.2 ns)
   * - ``rst_cfg_n``
     - ``clk_cfg``
     - 8 ``clk_cfg`` cycles (205.1 ns)

The lengths cover the synchronisers of every domain that watches the reset.
The resets may be asserted and released in any order and in any cycle, alone or
together. A reset of one domain leaves the others running, as the specification
describes. No port accepts a transfer while the logic behind it is in reset, so
the AXI ready signals stay low while ``rst_cfg_n`` is asserted. After power-up
all three are held for their lengths with the clocks running. Each pin reaches
its synchronisers within one ``clk_core`` period (12.82 ns).

Power
-----

There is one 1.8 V domain. The block's supply pins are its met4 straps, 1.6 um
wide and 27.6 um apart for each net: VPWR from x = 36.92 um and VGND from
x = 23.12 um, from y = 10.64 um to 2,374.8 um, and interrupted at the SRAMs. The
abstract lists every strap segment as a pin shape. The SRAMs' own supplies (vccd1 and vssd1) are joined to VPWR and VGND
inside the block.

The SoC feeds the straps from its met5 grid. The block's IR analysis assumed
horizontal met5 straps, one VPWR and one VGND in every 180 um, with VPWR at
45 um and VGND at 135 um above the die's lower edge in each pitch, and a via
stack at every crossing with a met4 strap: 776 VPWR and 705 VGND feed points
(``signoff/power_sources.toml``). The SoC's grid must give at least these
crossings. With 4 mW assumed for each SRAM and the workload's activity, the
block draws 154.1 mW at tt_025C_1v80, and its static drop is 0.95% on VPWR and
0.51% on VGND against the specification's 2.5% per rail. The drops of the SoC's
grid come on top, so the SoC's share of the 2.5% is what the block leaves.

What rests on the typical-only SRAM view
----------------------------------------

The SRAM macros have only a typical view (TT, 1.8 V, 25 C). Sign-off and the
hand-off models use it at every corner, with a 10% derate in sign-off. No port
arc passes through an SRAM, since every macro output feeds a register, but
these figures rest on it and are estimates:

- the block's internal setup and hold at each macro, signed off with the 10%
  derate;
- the clock insertion and skew at the SRAM clock pins, which load the trees with
  the typical view's pin capacitance;
- the 4 mW per macro of the IR analysis and the block's power.

Release 1.3: transmit advance
-----------------------------

Release 1.3 adds one register and changes nothing else that the SoC sees. TX_ADVANCE at
0x05C (bits 10:0, read-write, reset 0) holds the RF chain's group delay in whole
``clk_smp`` cycles, and the block sends every symbol and sample that many cycles earlier
than the PPS alignment would, so that the PRS leaves the antenna aligned. Software writes
it with the other DPLL registers and applies it with DPLL_COMMIT, and a new value takes
effect at the next alignment (REALIGN, or ENABLE cleared and set). With TX_ADVANCE at 0
the block behaves as release 1.2 at every port, except that 0x05C answers OKAY where 1.2
answered SLVERR, so software can tell the two releases apart by that response. The
interface document gives the register, and the specification which symbols after an
alignment are sent as zeros for each value.

Release 1.3 also mends three faults of release 1.2 that show at the ports only in
the cases that they concern (doc/design_review.rst, R18 to R20): FCW_AVG keeps its
value across a DPLL_COMMIT that changes AVG_SHIFT, a COMMIT pending at a lone
``rst_core_n`` is copied at the next slot while the unit stays aligned, and no
view of another domain's reset reaches a clock-gate enable.

Release 1.3 is laid out anew from its RTL with the release's floorplan, so the
outline, the pins and the pin order stay those of release 1.2. Every pin is now
held to a 0.5 ns slew. Release 1.3 is not signed off yet. The views in
``views/`` are those of its latest sign-off build (signoff_12, route_11 with its
three ECO rounds, runs/route_11.rst), which the sign-off run found equal to a
rebuild; that run left one check open (electrical, on one clock trunk net), so
they are not released views. Release 1.2's views are those of its release
commit. The notes will give the largest changes against release 1.2's views once
release 1.3 is signed off.

Open items
----------

The whole sign-off run of release 1.2 (signoff_08) passes, and so do the
project's own checks, clock insertion within the specification's 4.0 ns at every
corner among them (at most 3.836 ns at ss).

For the hand-off itself:

- Release 1.2's copies in ``views/`` came from route_08 with eco_15, eco_16 and
  eco_17; the copies there now come from release 1.3's signoff_12 build, which is
  not signed off, and have not been compared with the flat block by
  ``scripts/liberty_check.py``.
  After any new layout they are rebuilt with ``make handoff release_views``, and the
  figures in these notes are renewed from that run.
- The models' limits above: no on-chip variation, insertion that counts only
  with propagated clocks, and scalar arcs for ideal edges.
- The hand-off SDC carries the port budgets at one corner each. The block's
  internal exceptions (crossings, derates, the SRAM pin limits) stay inside the
  block and are not in it.
