handoff_01: hand-off views of route_05 with eco_07 and their Liberty check
==========================================================================

The hand-off views were written from the final database of route_05 with its ECO eco_07
(``build/final/prs_tx.odb``, sha256 ``5a17d76c``) and the extraction of signoff_04, with
``flow/handoff_views.sh`` and the scripts of this change. Ten OpenROAD sessions ran four at a
time on one thread each: the layout views, and one timing session for each mode and corner.
The whole build took 1 min 55 s. The extraction that ``make handoff`` now runs first
(``signoff run --only parasitics``, 3 threads) took 3 min 21 s on the same database, and its
three SPEF files equal signoff_04's apart from the date line.

The layout session checks the abstract that it writes: 232 signal pins on the edges and layers
of the specification's pin table, met1 to met4 obstructed, nothing on met5, and VPWR and VGND as
INOUT pins with 349 met4 strap shapes each. Two builds, one from each SPEF folder, gave equal
LEF, pin order, Liberty and SDC files.

Liberty check
-------------

``scripts/liberty_check.py`` times the flat block in one OpenROAD session for each mode and
corner (final database, that corner's SPEF, the mode's SDC) under the model's own conditions:
an ideal edge at every port, no driver, zero port delays and the SDC's 20 fF load. It compares
every setup, hold and clock-to-output arc of the model with the same figure of the flat block,
port by port and for both transitions, and fails beyond 1% or 0.5 ps, the rebuild tolerance. A
clock-to-output arc must agree with both the latest and the earliest path to its port, since
the SoC uses it for hold as well. Nine sessions ran four at a time in 4 min 27 s.

The first run failed with 1,180 differences, every one a clock-to-output arc:

::

  FAIL func ss_100C_1v60: output_max s_axi_arready rise rise: model 4.7164 ns, flat 4.6475 ns
  FAIL func ss_100C_1v60: output_max s_axi_awready rise rise: model 5.4794 ns, flat 5.4087 ns
  LIBERTY CHECK FAIL: 1180 failures

The models counted the 20 fF load twice. write_timing_model sets the port loads aside and times
the block again, but with extracted parasitics a changed load is not timed again, so each
arc's internal delay still held the 20 fF, and the load table added it a second time. A trial
with the SPEF read again after each load showed 4.573 ns at no load and 4.648 ns at 20 fF for
``s_axi_arready``, against 4.642 ns at no load in the model. The timing session now holds back
``set_load`` with the drivers and port delays, and reads the SPEF after the SDC.

.. list-table:: Latest clock-to-output, model against flat, func
   :header-rows: 1

   * - corner, ports
     - before (model / flat)
     - after (model / flat)
   * - ss_100C_1v60, ``s_axi_``
     - 6.035 / 5.979 ns, worst 73.9 ps apart
     - 5.976 / 5.979 ns, worst 5.6 ps apart
   * - ss_100C_1v60, ``tx_``
     - 7.802 / 7.746 ns, 71.8 ps
     - 7.743 / 7.746 ns, 6.2 ps
   * - tt_025C_1v80, ``syn_``
     - 5.932 / 5.889 ns, 42.6 ps
     - 5.887 / 5.889 ns, 2.7 ps
   * - ff_n40C_1v95, ``tx_``
     - 2.705 / 2.681 ns, 31.4 ps
     - 2.680 / 2.681 ns, 2.3 ps

The committed copies must equal a rebuild, and a second build from the same database did not:
write_timing_model orders a pin's timing groups by the clocks' places in memory, and the arcs
of ``rst_cfg_n`` to ``clk_cfg`` and ``clk_smp`` came out swapped. The session now sorts each
pin's timing groups by related pin and type, and two builds are then equal byte for byte.

The check after both fixes, ss_100C_1v60 (model / flat / flat with the SDC's 5% OCV in ns,
the largest over the ports, the earliest clock-to-output the least):

::

  mode     interface  clock      arcs  setup                    hold                     clock to output, latest  clock to output, earliest   worst
  func     s_axi_     clk_cfg     416  5.533 / 5.533 / 6.167    2.296 / 2.296 / 2.563    5.976 / 5.979 / 6.278    4.642 / 4.644 / 4.412      5.6 ps
  func     ptp_       clk_core     36  -0.846 / -0.846 / -0.559 2.288 / 2.288 / 2.535    none                     none                       0.0 ps
  func     tx_        clk_smp     108  none                     none                     7.743 / 7.746 / 8.134    4.946 / 4.948 / 4.700      6.2 ps
  func     syn_       clk_smp     100  none                     none                     11.134 / 11.138 / 11.695 9.969 / 9.969 / 9.471     16.3 ps
  func     scan_      -             0  none                     none                     none                     none                       0.0 ps
  shift    s_axi_     scan_clk    416  5.496 / 5.496 / 6.131    2.333 / 2.333 / 2.602    6.013 / 6.016 / 6.317    4.679 / 4.681 / 4.447      5.6 ps
  shift    ptp_       scan_clk     36  -0.531 / -0.531 / -0.260 1.973 / 1.973 / 2.204    none                     none                       0.0 ps
  shift    tx_        scan_clk    108  none                     none                     7.434 / 7.437 / 7.809    4.637 / 4.638 / 4.407      6.2 ps
  shift    syn_       scan_clk     96  none                     none                     10.825 / 10.829 / 11.370 9.659 / 9.660 / 9.177      4.9 ps
  shift    scan_      scan_clk     64  -0.778 / -0.778 / -0.503 2.324 / 2.324 / 2.525    8.109 / 8.114 / 8.520    4.838 / 4.836 / 4.594      5.5 ps
  capture  s_axi_     scan_clk    416  5.496 / 5.496 / 6.131    2.333 / 2.333 / 2.602    6.013 / 6.016 / 6.317    4.679 / 4.681 / 4.447      5.6 ps
  capture  ptp_       clk_core     36  -0.846 / -0.846 / -0.559 2.288 / 2.288 / 2.535    none                     none                       0.0 ps
  capture  tx_        clk_smp     108  none                     none                     7.743 / 7.746 / 8.134    4.946 / 4.948 / 4.700      6.2 ps
  capture  syn_       clk_smp      96  none                     none                     11.134 / 11.138 / 11.695 9.969 / 9.969 / 9.471      4.9 ps
  capture  scan_      -             0  none                     none                     none                     none                       0.0 ps
  LIBERTY CHECK PASS: 0 failures

and ff_n40C_1v95, func and shift:

::

  func     s_axi_     clk_cfg     416  1.578 / 1.578 / 1.778    0.796 / 0.796 / 0.889    2.023 / 2.024 / 2.125    1.605 / 1.607 / 1.527      2.2 ps
  func     ptp_       clk_core     36  -0.415 / -0.415 / -0.319 0.811 / 0.811 / 0.898    none                     none                       0.0 ps
  func     tx_        clk_smp     108  none                     none                     2.680 / 2.681 / 2.815    1.735 / 1.737 / 1.650      2.3 ps
  func     syn_       clk_smp     100  none                     none                     3.747 / 3.748 / 3.935    3.420 / 3.421 / 3.250      5.8 ps
  shift    s_axi_     scan_clk    416  1.566 / 1.566 / 1.766    0.808 / 0.808 / 0.903    2.036 / 2.037 / 2.139    1.618 / 1.620 / 1.539      2.2 ps
  shift    ptp_       scan_clk     36  -0.319 / -0.319 / -0.227 0.715 / 0.715 / 0.797    none                     none                       0.0 ps
  shift    scan_      scan_clk     64  -0.354 / -0.354 / -0.257 0.839 / 0.839 / 0.907    2.885 / 2.886 / 3.031    1.699 / 1.700 / 1.615      2.2 ps

The whole table, tt included, is in the check's report (``liberty_check.rpt`` in its output
folder). Setup and hold agree to the picosecond. The latest clock-to-output agrees within
6.2 ps and the earliest within 16.3 ps (``syn_fcw_stb`` at ss, 0.15%). The third figure of each
cell is the flat block with the 5% derates of the SDC. It lies up to 0.64 ns away, because the
models carry no on-chip variation, which the integration notes leave to the SoC. The ``scan_``
interface has no arcs in ``func`` and ``capture``, where the SDC holds ``scan_in`` constant and
does not time ``scan_out``. ``syn_fcw_stb`` has none in the test modes, where it is held low.

The check was seen to fail on bad inputs. Besides the first run above, the ff_n40C_1v95 model
of ``func`` put in place of the ss_100C_1v60 one gave ``LIBERTY CHECK FAIL: 478 failures``
(exit 1), beginning with ``hold ptp_pps rise rise: model 0.8114 ns, flat 2.2880 ns``, and a
folder without the models stopped at once with ``LIBERTY CHECK FAIL: missing
.../prs_tx_func_ss_100C_1v60.lib``.

SoC constraints
---------------

A trial read each model into OpenSTA under a top that only connects the block to ports of the
same names, with the hand-off SDC of its mode and corner. That trial found two faults of the
SDC, both fixed. Output delays had been raised by the budget reference like the input delays,
where they must be lowered by it (``syn_`` read -0.683 ns of slack at ss). And with ideal
clocks OpenSTA leaves the clock tree paths out of the clock-to-output arcs (a ``syn_fcw_stb``
arc of 10.34 ns was timed as 6.32 ns), so the SDC now propagates the clocks. Every interface
then had positive slack in every mode and corner, for example at ss in ``func``: ``ptp_``
setup 2.705 and hold 1.259 ns, ``s_axi_`` inputs 4.076 and 1.432 ns, ``tx_`` 5.356 and
1.125 ns, ``syn_`` 2.764 and 6.147 ns, without on-chip variation. The buf_2 that the SDC puts
on the inputs costs them 25 to 40 ps of setup against the model's ideal edge.

Released views and the rebuilt check
------------------------------------

The LEF, the nine Liberty models and the pin order of this build are committed in ``views/``
as development copies, and ``[[rebuilt]]`` in ``signoff/prs_tx.toml`` compares them with
``build/handoff``. The check was run through a scratch copy of the configuration that pointed
``built`` at this build's folder: ``PASS rebuilt 11 of 11 items passed``. Against the first
build, whose models counted the load twice, it failed 9 of 11, for example
``prs_tx/s_axi_arready/timing/cell_rise/values (2.42755 against 2.47233)`` at tt.

Clock insertion
---------------

``scripts/clock_tree.sh`` on the same database and SPEF repeated signoff_04's figures: at ss
clk_core 3.523 to 4.532 ns (skew 1.010 ns), clk_smp up to 4.416 ns, clk_cfg up to 4.239 ns and
scan_clk in shift up to 4.259 ns, all over the 4.0 ns cap, so the script ends ``CLOCK TREE
FAIL``; tt and ff pass. The models state the same trees without on-chip variation and without a
driver at the pin, for example clk_core at ss from 0.212 to 4.226 ns with a mean of 3.572 ns
over the flip-flops.

Not checked
-----------

The reset pins' arcs (setup arcs of the reset synchronisers) are in the models but not
compared, since they belong to no interface. The GDS was not rebuilt, and no view was read by a
tool other than OpenROAD and OpenSTA. The SRAM arcs inside the block rest on the typical-only
view. The figures above hold for route_05 with eco_07.

Views of route_06 with eco_08
-----------------------------

``make handoff release_views`` on the final database of route_06 with eco_08 wrote the views
that are now committed in ``views/``, and a clean clone built the same files byte for byte. The
check ran again on them and passed (``LIBERTY CHECK PASS: 0 failures``), with the latest
clock-to-output within 14.7 ps of the flat block and setup and hold equal. Its ss rows for
``func``, as setup, hold and clock-to-output (model / flat / flat with derate, ns):

.. code-block:: text

  func     s_axi_     clk_cfg     416  5.518 / 5.518 / 6.150    2.251 / 2.251 / 2.508    5.869 / 5.873 / 6.166    4.759 / 4.762 / 4.524      6.3 ps
  func     ptp_       clk_core     36  -0.925 / -0.925 / -0.634 2.262 / 2.262 / 2.507    none                     none                       0.0 ps
  func     tx_        clk_smp     108  none                     none                     7.906 / 7.910 / 8.306    5.009 / 5.011 / 4.761      6.3 ps
  func     syn_       clk_smp     100  none                     none                     11.078 / 11.083 / 11.637 10.059 / 10.060 / 9.557   14.7 ps

signoff_05's rebuilt check compared the committed LEF, pin order and nine Liberty models with
the rebuilt ones and passed (11 of 11).
